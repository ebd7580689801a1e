r05: first clock tree and global route
======================================

The first pass past placement, on the r04 floorplan (link region 130 um
wide at 60% density), with the new clock tree, global routing and antenna
stages. Four threads. Run times: clock tree 110 s, global routing with
repair and antennas 441 s (pin access about 5 minutes of it).

Clock tree
----------

The trunk was built by hand as planned: root buffer and link clock gate in
the clamp strip at the height of the ``core_clk`` pin, two ``sg13g2_buf_16``
along the central band to the corridor, and one branch buffer for each of
the four channels, the band and the east column. The tree builder grew each
branch alone. Measured with placement parasitics, the branches then ended
far apart, because the builder balances only within a branch::

    strip          mean 0.788
    link           mean 1.979
    band           mean 2.005
    channel148     mean 2.107
    east           mean 2.331

Early branches were padded with ``sg13g2_buf_2`` delay stages in two rounds
until every branch mean met the latest one, and the macro branches were
padded to 0.25 ns ahead of it. After two rounds the register branches
stood between 2.320 and 2.422 ns and the macros at 2.084 and 2.119 ns.
Timing repair after the tree, with the SDC read again, left WNS +0.001 ns
and hold +0.050 ns (placement parasitics), and put 725 hold buffers on
the macro inputs, near the plan's estimate of about 600.

Global route
------------

Global routing finished without overflow, but only after 18 of the extra
iterations that remove it::

    Layer     Resource   Demand   Usage (%)
    Metal2     196909     95134     48.31%
    Metal3     391104    160072     40.93%
    Metal4     484129    109245     22.57%
    Metal5     617098     93249     15.11%

Timing on the routed estimate fell to WNS -4.405 ns and TNS -1420 ns before
repair, -0.861 ns and -14.5 ns after it. The worst paths had small cells
driving 0.3 to 0.4 pF inside the link region::

    u_link._1483_/Y (sg13g2_inv_1)     0.392 pF  slew 2.464  1.596
    u_link._1521_/Y (sg13g2_nor2b_1)   0.314 pF  slew 4.003  2.983

A net of five pins there had a half perimeter of 300 um. We compared the
routed length of every net with a pin in the link domain to its half
perimeter: 964,159 um against 505,110 um, a ratio of 1.91, with single nets
routed at 10 to 20 times their half perimeter. The congestion report of a
second global route named vertical congestion at x = 50 to 137 um and
y = 510 to 540 um, over the classifier and realigner. The link region's
vertical tracks were full, and its nets detoured east over the macros on
Metal5.

The clock means also moved apart on routed wires. With global-route
parasitics the register sinks spread from 2.094 to 3.006 ns and the macro
sinks from 1.942 to 2.257 ns, a skew of 1.06 ns and an insertion delay just
over the 3.0 ns limit. The link branch (1,368 sinks over the full height of
the region, 10 to 11 levels deep) was both the latest and the widest.

Fixes for the next run
----------------------

- The link region is widened from 130 to 215 um (``FLOORPLAN_LINK_DENSITY``
  0.60 to 0.36), near the plan's 200 um.
- Buffer trees that feed only link cells join the link domain, so that they
  can lie inside the wider region. Their input is a core net held low while
  the link is off, which the isolation rules already require.
- The link subtree gets a spine: one buffer beside the gate feeds a branch
  at the middle of each of four slices of the region.
- Channel branches are split at the corridor, and two hubs at the corridor's
  band crossing feed them, so that each branch covers a smaller area.
- Branches are balanced again after global routing, on routed wires.
- Clock nets and hand-placed buffers get names of their own (a net with the
  name of its driver broke Icarus on the netlist).

Not checked in this run: detailed routing (the first attempt stopped at an
option that this OpenROAD no longer takes), DRC, and every sign-off item.
