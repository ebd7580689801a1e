spfi_port integration
=====================

``spfi_port`` is one port of the router chip's SpaceFibre virtual-channel
interface, a flat block with 12 SRAM macros. The chip top places it four
times. Each copy has its own lane supply ``VDD_LINK``, which the board
switches together with that port's PHYs, while ``VDD_CORE`` and ``VSS`` come
from the chip grid. This note gives what the chip top needs to place, feed,
clock and test the block. The ports and registers are specified in the
interface note (spfi_port interface), and every figure below names the run
that gave it. The figures are from run r23, the layout of release 1.1,
unless a row says otherwise. The sign-off passed on r23 with ``--release``,
with a worst setup slack of +0.294 ns at the slow corner and a worst hold
slack of +0.0546 ns at the fast corner.

Release 1.3 is a functional ECO on release 1.2's layout (run r28), which
repairs two faults of release 1.2: READY received in the INIT hold no longer
arms the VCS check, and the bridge's request fields keep their values
through an APB reset (interface note, "Restart handshake" and "Where requests
meet"). For the chip top nothing changes at the pins: the outline, pins,
taps, grid, clock tree and every placed cell stay where release 1.2 has
them, and the ECO adds 2 gates and 24 tie cells in fill space and lays 37
nets again (the sign-off's frozen table). The views must be replaced by
release 1.3's, since the netlists, SPEF and GDS changed. Of the 195 arcs of
the nine timing models, none moved by more than 4.9 ps against release 1.2
(``scan_apb`` setup at the slow corner; ``apb`` setup 2.7 ps), by
``flow/views_compare.py`` on both releases' views. The port budget table
(Port budgets) was not recomputed on release 1.3's layout. Power (124.553 mW), the drop on each rail and the clock figures
measured on release 1.3 (run r28) equal release 1.2's.

Release 1.2 is a functional ECO on release 1.1's layout (run r26), which
corrects two register counts (``RESTARTS`` and ``TX_PKTS``, see the
interface note). For the chip top nothing changes at the pins: the outline,
pins, taps, grid, clock tree and every placed cell stay where release 1.1
has them, and the ECO adds 5 gates and 1 buffer in fill space and lays 25
nets again (the sign-off's frozen table). The views must still be replaced by release 1.2's, since the
netlists, SPEF and GDS changed. The timing models changed by less than 1 ps
on every arc but one (the table below), and the port budget slacks
(Port budgets) are recomputed on release 1.2's layout. Power (124.553 mW
against 124.554 mW) and the drop on each rail are release 1.1's, and the tap
currents were not computed again.

.. list-table:: Worst arc of each port group, release 1.2 against 1.1, in ns
   :header-rows: 1

   * - Group and arc
     - Release 1.1, func slow
     - Release 1.2, func slow
     - Largest change, nine models
   * - ``lane_rx`` setup
     - -0.5629
     - -0.5628
     - +0.1 ps (func slow)
   * - ``lane_rx`` hold
     - 1.4260
     - 1.4259
     - -0.1 ps (func slow)
   * - ``lane_tx_ready`` setup
     - 1.6960
     - 1.6961
     - +0.1 ps (func slow)
   * - ``lane_tx_ready`` hold
     - 0.8819
     - 0.8818
     - -0.1 ps (func slow)
   * - ``lane_tx`` output
     - 4.9746
     - 4.9745
     - -0.1 ps (func slow)
   * - ``s_axis`` setup
     - 1.1241
     - 1.1241
     - +0.0 ps (func slow)
   * - ``s_axis`` hold
     - 1.1726
     - 1.1726
     - -0.0 ps (func typ)
   * - ``s_axis_tready`` output
     - 4.4039
     - 4.4039
     - -0.0 ps (shift typ)
   * - ``m_axis_tready`` setup
     - 1.1806
     - 1.1807
     - +0.0 ps (func slow)
   * - ``m_axis_tready`` hold
     - 1.0389
     - 1.0389
     - -0.0 ps (func fast)
   * - ``m_axis`` output
     - 4.4612
     - 4.4612
     - -0.0 ps (func typ)
   * - ``apb`` setup
     - 2.8468
     - 2.8468
     - +0.0 ps (func slow)
   * - ``apb`` hold
     - -0.2858
     - -0.2858
     - +0.0 ps (func slow)
   * - ``apb`` output
     - 2.7398
     - 2.7398
     - +0.0 ps (func slow)
   * - ``scan_core`` setup
     - 0.0383
     - 0.0384
     - +0.1 ps (func slow)
   * - ``scan_core`` hold
     - 1.0068
     - 1.0068
     - -0.0 ps (func slow)
   * - ``scan_core`` output
     - 7.0359
     - 7.0402
     - +4.3 ps (func slow)
   * - ``scan_apb`` setup
     - 0.4180
     - 0.4180
     - +0.0 ps (func slow)
   * - ``scan_apb`` hold
     - -0.2046
     - -0.2046
     - +0.0 ps (func slow)
   * - ``scan_apb`` output
     - 2.3813
     - 2.3813
     - +0.0 ps (func slow)
   * - ``core_reset`` setup
     - -1.4363
     - -1.4363
     - +0.0 ps (func slow)
   * - ``apb_reset`` setup
     - 0.0387
     - 0.0387
     - +0.0 ps (func slow)
   * - ``power_good`` setup
     - -1.0018
     - -1.0021
     - -0.3 ps (func slow)
   * - ``power`` output
     - 6.0355
     - 5.9737
     - -61.8 ps (func slow)

The one change over 5 ps is the clock-to-output of ``link_iso``, whose
worst path runs from the clamp register ``u_pwrctl.clamp_on[3]`` through
the ``sg13g2_buf_1`` that copies ``link_up`` (net ``net20642``). The ECO's
new buffer for the ``TX_PKTS`` gate takes its input from that net, so the
net was laid again, and its new route carries 146 fF against 159 fF: the
buffer is 45 ps faster and the arc 62 ps shorter at the slow corner (flat
timing of both layouts with their views' SPEF), and the link-off models
show the same change. Of the other 189 arcs compared, the clock-to-output
of the core chains' ``scan_out`` pins moved most, by 4.3 ps in the
functional slow model. The columns give
the functional slow model, and the last one the largest change over all
nine models with the model that shows it. ``flow/views_compare.py`` wrote
the figures from both releases' views.

Release 1.1 changes the block inside the same outline and pins, and the
chip top sees these changes:

- 111 clock gates (``sg13g2_slgcp_1``) inside the block clock the register
  groups that load in few cycles, 99 on ``VDD_CORE`` and 12 in the link
  region below the link gate. The top needs no setting for them, and
  ``scan_en`` opens them all in scan shift (test access note).
- Power at the peak workload is 124.6 mW against 167.9 mW, so the taps
  carry about a quarter less current (IR drop table below).
- The link region is 16.32 um narrower, so the core's grid moved with it.
  Of the taps over the core, the ``VSS`` taps and two ``VDD_CORE`` taps moved
  16.32 um west and the eastern ``VDD_CORE`` tap 29.28 um east (Supplies and
  taps); the ``VDD_LINK`` taps did not move. The north-edge pins (APB,
  resets, power control, test and scan) stand above the corridor and moved
  16.32 um west with it; the lane and stream pins did not move.
- The clock tree has the gate level, insertion is 2.146 ns and the mean
  arrival at the registers moved (Clocks), so the port budgets count from
  a new mean.
- Every view is new and must replace release 1.0.1's (Views). The
  timing models, SDC, SPEF and netlists are written by the same procedures
  as in release 1.0.1.

Release 1.0.1 kept r14's layout byte for byte (run r17 rebuilt it from
its release commit) and changed the hand-off views only. Compared with
release 1.0, the SPEF is now the sign-off's extraction, both netlists hold
the antenna diodes, the timing models carry the block's derates, early
models and supply pins, the shift mode has models, the SDC is written per
corner, and the abstract's pins carry antenna figures (see Views).

Outline and pins
----------------

The die is 1716.96 um wide and 2060.35 um high (r14). The outline is fixed
in the flow settings, so that later runs keep it. The core area, with the
rows, lies 10.08 um inside the west and east edges, 11.34 um inside the
south edge and 11.59 um inside the north edge. The block uses Metal1 to
Metal5 for signals and Metal5 and TopMetal1 for its grid. Its abstract view
obstructs Metal1 to TopMetal1 over the whole outline but the bottom 10.71 um,
where the block has no shape.

Every signal pin is a 0.8 by 0.2 um rectangle at the die edge. The pins of
an interface are spread evenly over their own stretch of one edge, in bus
order, and the lane pins go lane by lane (data, K flags, valid, then code
error or ready of each lane). Lanes are on the west edge, transmit in the
north half and receive in the south half, with ``core_clk`` between them.
The streams are on the east edge, ``s_axis`` north and ``m_axis`` south. APB,
power control, resets and test are on the north edge above the core
corridor, alternating between Metal2 and Metal4. No pin is on the south
edge.

The table is printed by ``doc/pin_map.tcl`` from the final database of run
r23 (``make openroad_script SCRIPT=doc/pin_map.tcl``, with ``PIN_MAP_ODB``
naming that database). Positions are pin centres in um from the south-west
corner of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Pins
     - Layers
     - Span along the edge (um)
   * - north
     - ``apb_*``
     - in, out
     - 83
     - Metal2, Metal4
     - 947.52 to 1016.16
   * - north
     - ``core_rst_n``
     - in
     - 1
     - Metal4
     - 1017.12
   * - north
     - ``link_*``
     - in, out
     - 3
     - Metal2, Metal4
     - 1018.08 to 1019.52
   * - north
     - ``test_mode``
     - in
     - 1
     - Metal4
     - 1020.48
   * - north
     - ``scan_*``
     - in, out
     - 17
     - Metal2, Metal4
     - 1021.44 to 1034.88
   * - west
     - ``lane_tx_*``
     - in, out
     - 80
     - Metal3
     - 1056.30 to 2044.14
   * - west
     - ``core_clk``
     - in
     - 1
     - Metal3
     - 1030.26
   * - west
     - ``lane_rx_*``
     - in
     - 80
     - Metal3
     - 16.38 to 1003.80
   * - east
     - ``s_axis_*``
     - in, out
     - 79
     - Metal3
     - 1056.30 to 2044.14
   * - east
     - ``m_axis_*``
     - in, out
     - 79
     - Metal3
     - 16.38 to 1003.80

The lane pins connect to cells on ``VDD_LINK`` and every other pin to cells
on ``VDD_CORE`` (r14 database). The lane wiring on the chip top must
therefore stay between this port and PHYs on the same switched supply.

Supplies and taps
-----------------

The block has three supply nets on 1.2 V rails: ``VDD_CORE``, ``VDD_LINK``
(the link region, full height on the west, 10.08 to 207.84 um) and the
shared ``VSS``. The grid ends in TopMetal1 straps, 4.0 um wide and running
north to south, one of each net every 45.6 um. The chip connects to the
block only at the taps, which are points on those straps in two rows near
one quarter and three quarters of the core height. The drop analysis feeds
each net at exactly these points, so the chip's TopMetal2 grid must reach
every tap through TopVia2.

.. list-table::
   :header-rows: 1

   * - Net
     - x of the taps (um)
     - Rows, y (um)
     - Taps
   * - ``VDD_CORE``
     - 464.44, 966.04, 1467.64
     - 515.09, 1545.26
     - 6
   * - ``VDD_LINK``
     - 79.48, 170.68
     - 515.09, 1545.26
     - 4
   * - ``VSS``
     - 147.88, 578.44, 1308.04
     - 515.09, 1545.26
     - 6

The tap places come from the grid stage's tap list and are kept in the
sign-off configuration, from which the drop analysis reads them. Each x is
the centre of the TopMetal1 strap that holds the tap in the r23 database,
and every tap point of the configuration lies on its strap. In release 1.0
the ``VDD_CORE`` taps stood at x = 480.76, 982.36 and 1438.36 um and the
``VSS`` taps at 147.88, 594.76 and 1324.36 um.

IR drop and what the taps must carry
------------------------------------

The requirements allow 2% of static drop on each rail at 1.25 times the peak
workload. Static drop scales with current, so the block's limit is 1.6%
(19 mV) at the peak itself, measured from ideal sources at the taps. This is
the block's share of the chip's drop budget. Whatever the chip grid loses
between its supply and the taps adds to it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Current (mA)
     - Per tap (mA)
     - Worst drop in the block
     - At 1.25 times
   * - ``VDD_CORE``
     - 114.9
     - 95.7
     - 12.5 to 18.7
     - 6.43 mV (0.54%)
     - 8.04 mV
   * - ``VDD_LINK``
     - 9.7
     - 8.0
     - 1.7 to 2.3
     - 1.23 mV (0.10%)
     - 1.54 mV
   * - ``VSS``
     - 124.6
     - 103.8
     - 13.3 to 21.2
     - 6.81 mV (0.57%)
     - 8.51 mV

Power and drop are the sign-off's on r23: 124.6 mW in all at the typical
corner on the peak workload (bench run ``peak``, a 20 us window after
link-up), and the drop per rail from ideal sources at the taps. The power
of a rail is its current at 1.2 V. The current of a tap is the sum over the
grid segments that meet the tap's node in the current file of that drop
analysis, and the taps of a rail add up to its current. The last column
scales the drop linearly. In release 1.0 (r14) the block drew 167.9 mW,
151 mW of it on ``VDD_CORE``, and dropped 0.61%, 0.12% and 0.75%.

The simulated workload cannot access every macro in every cycle, so the
analysis adds to every macro its type's full read and write power at
133 MHz (8.11 mW for a 256x32 and 4.41 mW for a 256x16 macro, from the
typical Liberty) less the lowest simulated power of an instance of that
type on the same run (2.015 and 1.124 mW on r22 and r23, as on r14), that
is 6.10 and 3.29 mW. The 12 macros take 82.8 mW in all.

The chip grid must therefore:

- carry these currents into every tap, 1.25 times them at the design point,
  and four times the ``VDD_CORE`` and ``VSS`` figures for the four ports,
- feed each port's four ``VDD_LINK`` taps from that port's own lane supply,
- keep each supply less ``VSS`` at every tap at or above 1.08 V (the slow
  corner at which the block is timed) plus the block's own drop on both
  rails. For ``VDD_CORE`` that is 1.128 V with the block at its limit at
  1.25 times the peak, or 1.097 V with the r23 figures.

Power-up and power-down
-----------------------

``VDD_CORE`` stays on whenever the block runs, and the UPF has no state with
it off. The board switches ``VDD_LINK``, handshaking with the port on three
pins on the north edge:

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Meaning for the board
   * - ``link_pwr_req``
     - out
     - The port asks for ``VDD_LINK``.
   * - ``link_pwr_good``
     - in
     - ``VDD_LINK`` is within its range. Asynchronous, taken by a two-stage
       synchronizer on ``core_clk``.
   * - ``link_iso``
     - out
     - The clamps are on. ``VDD_LINK`` may be removed only while
       ``link_iso`` is high and ``link_pwr_req`` is low.

After the core reset the link is off, with the clamps on, the link clock
stopped, the link reset held and ``link_pwr_req`` low. The clamp enable is
held in four copies of one always-on register, one beside each clamp group
of the strip, and all copies hold the same value in every cycle.
``link_iso`` comes from the copy of group 3. Software starts the
link by writing ``LINK_ON`` and the sequencer of ``spfi_pwrctl`` does the
rest. The cycles below are ``core_clk`` cycles as the RTL has them. The
bench run ``linkoff`` checks that the clamps open 20 to 45 cycles after
power good rises.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - What happens
   * - request
     - 0
     - ``LINK_ON`` is seen and ``link_pwr_req`` rises.
   * - wait
     - any
     - The port waits for ``link_pwr_good``, seen 2 or 3 cycles after it
       rises. ``LINK_ON`` written 0 here ends the wait and drops
       ``link_pwr_req``.
   * - link reset
     - P
     - Power good is seen. The link clock starts, with the link reset held
       for 16 cycles.
   * - release
     - P + 16
     - The link reset is released and the link starts its restart
       handshake, holding INIT for 1,024 cycles. The clamps stay on for 4
       cycles.
   * - on
     - P + 20
     - The clamps open and ``link_iso`` falls.
   * - isolate
     - Q
     - ``LINK_ON`` is seen at 0, or power good is seen low. The clamps close
       and ``link_iso`` rises.
   * - halt
     - Q + 2
     - The link reset is asserted, with the clock still running.
   * - stop
     - Q + 4
     - The link clock stops.
   * - off
     - Q + 5
     - ``link_pwr_req`` falls. The board may now remove ``VDD_LINK``.

When power good falls while ``LINK_ON`` stays 1, the port powers down as
above and asks again at once, so ``link_pwr_req`` is low for one cycle only.
Power good falling during the link reset or the release starts the
power-down without the clamps ever opening.

``test_mode`` forces ``link_iso`` low and opens the link clock gate at once,
and the sequencer takes no step while it is high. Where the sequencer holds
the link reset, test mode releases it and opens the clamps only on the 16th
``core_clk`` edge after ``test_mode`` rises, so that the link registers see
their reset on a running clock. When ``test_mode`` falls, the link reset and
the clamps return to the sequencer's state at once.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Drives
   * - ``core_clk``
     - 7.5 ns (133 MHz), 40 ns in scan shift
     - west, mid-height
     - both domains, every port but APB
   * - ``apb_clk``
     - 20 ns (50 MHz), 40 ns in scan shift
     - north
     - the APB side of the bridge, asynchronous to ``core_clk``

The ``core_clk`` pin feeds a root buffer in the clamp strip with no buffer on
the way. The link subtree hangs below a clock gate beside the root, and the
trunk runs east along the central band to the corridor and the east column.
A hub at each end of the corridor's band crossing drives the branches of
the near channel and the macro branch of its half. The far channel of each
half hangs on a relay buffer in the corridor, on a trunk net of its own,
and the far macro leaves hang on a relay of the macro branch.
The requirements hold the tree to 3.0 ns of insertion and 0.6 ns of skew at
the slow corner over every clock pin, macros included, and both neighbours
register their data on ``core_clk`` and balance to those figures.

.. list-table::
   :header-rows: 1

   * - Figure (r23)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` mean arrival at the registers
     - 2.104 ns
     - 1.331 ns
     - 0.895 ns
   * - ``core_clk`` latest clock pin (insertion)
     - 2.146 ns
     -
     - 1.009 ns
   * - ``core_clk`` skew over all 6,832 clock pins
     - 0.498 ns
     -
     - 0.239 ns
   * - ``core_clk`` port registers from the mean, at most
     - 0.079 ns
     - 0.072 ns
     - 0.057 ns
   * - ``apb_clk`` mean arrival at the registers
     - 0.605 ns
     - 0.378 ns
     - 0.246 ns

The mean arrivals and the port registers' spread are the sign-off's
(``clocks``, with its extracted parasitics), and insertion and skew are the
project's clock tree check on its own extraction (``check_clock_tree``, over
6,784 register and 48 macro clock pins; the 111 gates of the register
groups are tree cells, not sinks). The macros' clock pins lead the
registers by 0.219 ns at the slow corner, by design, and the worst clock
slew in the tree is 0.319 ns there. The port budgets below count from the
mean arrival, so the chip's tree should deliver the neighbours' register
clocks at the arrival of the ``core_clk`` pin plus the mean arrival of the
table, at each corner. In link-off the link subtree stops and the mean is
2.104 ns at the slow corner and 0.899 ns at the fast one.
Release 1.0's means were 2.025, 1.281 and 0.862 ns, with 2.050 ns of
insertion and 0.448 ns of skew.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released inside the block through two-stage synchronizers on their own
clocks. ``core_rst_n`` resets the core and, through the sequencer, leaves
the link off. ``apb_rst_n`` resets the APB side of the bridge alone. Each
must be held low for at least 8 ``apb_clk`` cycles (160 ns) with both clocks
running. The specification (spfi_port specification, section Minimum
reset length) derives that figure from the synchronizers and the APB
handshake that a reset must clear. Both resets are taken asynchronously, so
the chip's reset tree needs no timing against either clock. The link reset
is internal and follows the power sequence. In scan shift the tester
holds both reset pins high, and ``test_mode`` also holds the synchronized
resets off.

Port budgets
------------

Every interface is registered at the pins on both sides, so each port path
is one flop-to-flop transfer across the boundary. The requirements give the
share of the period that lies outside the block, and the block keeps the
rest less the 0.2 ns setup uncertainty, that is 4.3 ns for the lanes,
3.9 ns for the streams and 9.8 ns for APB. The delays count from the mean
clock arrival at the block's registers, and the minimum delays are zero.
The SDC drives every input with ``sg13g2_buf_2`` and loads every output
with 20 fF.

For a neighbour this means:

- its clock-to-output and the chip wire into an input may take the outside
  budget, plus the setup slack of the table,
- an input may change before the mean arrival by at most the hold slack of
  the table,
- the chip wire and its setup time after an output may take the outside
  budget, plus the setup slack,
- its hold time, plus the lateness of its clock against the block's mean
  arrival, may reach the hold slack of an output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, in and out
     - Worst setup slack, slow
     - Worst hold slack, fast
   * - ``lane_rx_*``
     - ``core_clk``
     - 3.0 ns
     - 2.824 ns
     - 0.118 ns
   * - ``lane_tx_ready``
     - ``core_clk``
     - 3.0 ns
     - 0.565 ns
     - 0.339 ns
   * - ``lane_tx_*`` outputs
     - ``core_clk``
     - 3.0 ns
     - 2.632 ns
     - 0.129 ns
   * - ``s_axis_*`` inputs
     - ``core_clk``
     - 3.4 ns
     - 0.737 ns
     - 0.221 ns
   * - ``s_axis_tready``
     - ``core_clk``
     - 3.4 ns
     - 2.802 ns
     - 0.302 ns
   * - ``m_axis_*`` outputs
     - ``core_clk``
     - 3.4 ns
     - 2.745 ns
     - 0.186 ns
   * - ``m_axis_tready``
     - ``core_clk``
     - 3.4 ns
     - 0.681 ns
     - 0.244 ns
   * - APB inputs
     - ``apb_clk``
     - 10 ns
     - 6.531 ns
     - 0.207 ns
   * - APB outputs
     - ``apb_clk``
     - 10 ns
     - 8.744 ns
     - 0.181 ns

The slacks are the worst path from or to each group on release 1.2's
layout (run r26), in the flat timing of the block that the views' read-back
(``check_views_liberty``) sets against each model: the views' netlist, SPEF
(the sign-off's extraction, capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one) and functional SDC with its 5% derates,
propagated clocks, and the clock ports without the SDC's driving cell, as
the models have them. Release 1.0's table came from a session of our own
on r14's layout with that driving cell, so the two differ in both layout
and method.

The chip top may lend a neighbour what a group has spare,
but ``lane_tx_ready`` and ``m_axis_tready`` have little, since each fans out
to every output register of its interface. ``link_iso``, ``link_pwr_req``,
``link_pwr_good`` and the reset pins have no budget and are bounded at
7.5 ns, being levels or synchronized. In scan shift the scan pins have
10 ns against the 40 ns shift clock.

Scan and memory test
--------------------

The scan chains, their lengths and order, the shift settings and the memory
test are described in the test access note (spfi_port test access). In
short, ``test_mode`` and ``scan_en`` high select eight chains that are
shifted at 25 MHz on both clocks, with both reset pins high and
``VDD_LINK`` on, since two chains lie in the link domain. The tester holds
``test_mode`` high for 16 ``core_clk`` cycles before the first shift, since
the link chains are held in reset behind closed clamps until then. The
memory test runs from APB while the link is off and tests all 12 macros in
about 2,580 core cycles (March C-; the figure of the final netlist is in
the test access note).
``test_mode`` must be low in functional use, and so must ``scan_en``, which
opens every clock gate of the register groups. No gate stands at the
``scan_out`` pins, so each follows the last flip-flop of its chain in every
mode (chains 6 and 7 through their clamps), and each is known from the core
reset on (``check_x_after_reset`` on r14).

TopMetal2
---------

TopMetal2 belongs to the chip. The block draws nothing on it, the fill
leaves it out, and the project's check found no shape on it in the r14 GDS
(``check_topmetal2``). The chip may route TopMetal2 over the whole block.
Its own straps there must keep the kit's TM2.bR rule (5 um between lines
wider than 5 um that run side by side for more than 50 um), which the chip
checks, and they reach the block only through TopVia2 at the taps.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/flow/views/``, with a manifest of the files and their sizes, and
``check_views`` reads them back in six parts: every file present, each
timing model against the block timed flat with its derates, flat timing
with the views' netlist, SPEF and SDC against the sign-off's slacks, the
abstract's pins, taps and antenna figures, both netlists against the layout
and the kit, and the UPF against the supply of every cell. Each part but
the file list is seen to fail on a damaged copy of its view
(``check_views_fails``, ten cases). The figures below are from the views of
r23's layout (release 1.1) unless they name release 1.0.1's (r14's layout,
run r16).

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``spfi_port.gds``, the flow's GDS
   * - abstract
     - ``spfi_port.lef``, signal pins on their edges with their antenna
       figures, supply pins at the 16 taps on TopMetal1
   * - timing models
     - ``spfi_port_{slow,typ,fast}.lib`` for ``func``,
       ``spfi_port_linkoff_{slow,typ,fast}.lib`` for ``linkoff`` and
       ``spfi_port_shift_{slow,typ,fast}.lib`` for ``shift``, each with an
       early model ``..._early.lib``
   * - parasitics
     - ``spfi_port_{slow,typ,fast}.spef``, the sign-off's extraction
   * - constraints
     - ``spfi_port_{func,linkoff,shift}_{slow,typ,fast}.sdc``, as read on the
       final database with that corner's parasitics
   * - netlists
     - ``spfi_port.v`` and ``spfi_port.pwr.v`` (with the supply
       connections), every instance but the fill cells
   * - power intent
     - ``spfi_port.upf``
   * - scan
     - ``spfi_port.scandef`` and its chain table ``spfi_port_scan.rst``
   * - list
     - ``manifest.txt``, each view with its size in bytes

Timing models
~~~~~~~~~~~~~

Each model carries the block's own on-chip variation, the 5% derates of
its constraints (late 1.05 and early 0.95 on cell and net delays, clock
paths included). OpenSTA's ``write_timing_model`` ignores the session's
derates, so the views write every cell and net arc of the block with its
derated delay annotated, check that the annotated session times as the
derated one, and write the model from it. The chip top must therefore set
no derate on the block's instance. Where the top derates the whole design,
it sets the derate of that instance back to 1.0 (``set_timing_derate
-early 1.0`` and ``-late 1.0``, with ``-cell_delay``, on the instance), or
the block is derated twice.

A Liberty arc holds one delay table, which the model writer fills from the
late paths. Each model therefore has an early model with the same checks
and the early delays, which the top reads as the minimum library
(``read_liberty -min``, or ``-liberty_min`` of its scene). A top that reads
the model alone takes output hold from the late delays, about 0.26 ns
optimistic on ``m_axis`` at the slow corner.

Through the models, every port group's setup and hold slack lies within
3.4 ps of the block timed flat with its derates, over all nine models (the
read-back's limit is 20 ps). The models leave out the driving cell on the
clock ports, since the model writer would count it into every arc, and the
read-back compares them with the block timed the same way. The link-off
models carry the arcs with the clamps on and the link clock stopped, and
the shift models the scan ports at the 40 ns shift clock. The chip top
times each mode with its own model.

Every model has ``pg_pin`` groups for ``VDD_CORE``, ``VDD_LINK`` and
``VSS`` at the corner's voltage, and each pin names its supplies. The 160
lane pins are on ``VDD_LINK``, the other 264 on ``VDD_CORE``. An output
takes the supply of the cell that drives it, and an input that of the
cells it reaches, ``VDD_CORE`` if any of them is on it. ``scan_in[6:7]``
and ``scan_out[6:7]`` are on ``VDD_CORE``, since they pass the clamps. The
read-back compares every pin with the power-aware netlist.

Parasitics, constraints and netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPEF is the sign-off's extraction, written by the procedure that the
flow's ECO uses: the kit's nominal rules with the technology LEF's cut
resistances, and capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one through the file's capacitance unit. The three files equal
the sign-off's apart from their date line. The SDC is written per mode and
corner after that corner's parasitics are read, since the port budgets
count from the register whose clock arrival is nearest the mean, and the
parasitics decide which one that is.

Both netlists hold every instance of the layout except the fill cells
(``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``), which contain no device, so
they include the antenna diodes that the SPEF names (50,559 instances in
release 1.0.1). The power-aware netlist is the one for the chip's LVS and
power-aware checks.

Flat timing of the block with the views' netlist, SPEF and SDC gives the
sign-off's worst setup and hold slack in every mode at every corner (18
figures, each within 10 ps; 0.1 ps at most in release 1.0.1).

Antenna figures
~~~~~~~~~~~~~~~

Every connected signal pin of the abstract carries its antenna figures
from the final layout: ``ANTENNAGATEAREA`` on inputs (the gate area on the
pin's net), ``ANTENNADIFFAREA`` on outputs (the driver's diffusion, and any
diode), and ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` for
each layer, in um2. A layer's figure is the merged area of the pin's whole
net on that layer inside the block, the most that a wire joined at the pin
can see there. No port net carries a diode. The block's own ratio of metal
to gate area reaches 94 at ``scan_in[6]``, against the kit's limit of 200,
so the chip's wire into such an input must stay within the rest. The 21
unused ``apb_pwdata[31:11]`` pins carry no figures.

Known limits
------------

- The models derate the delay tables at the load points of the Liberty
  tables, and the part of an output delay that follows the load is taken
  from the driving cell's table without the derate. Through the models,
  output setup reads up to 4.0 ps better than the block (r16, slow corner;
  3.4 ps on r23 over every group).
- The models hold no driving cell on the clock ports. Timed with the
  ``sg13g2_buf_2`` on the clock port that the block's SDC sets,
  ``m_axis_tready`` setup reads 17 ps less (slow corner); the chip's own
  clock tree stands in its place.
- The reset pins, ``link_pwr_good``, ``link_iso`` and ``link_pwr_req`` are
  bounded inside the block at 7.5 ns without clock latency, which a model's
  arcs, counted from the clock, cannot express. The read-back prints their
  slacks through the models but does not compare them, and the top treats
  them as levels.
- The models must be timed with propagated clocks, as the read-back times
  them against neighbour registers clocked through a tree.
- Power, drop and tap currents leave out glitch power, since the sign-off
  takes its activity from a simulation without cell delays.
- The SRAM internals are the kit's and were not checked by DRC or LVS, and
  the sign-off DRC did not check density (r14, r23).
- The extraction rules are nominal only. The sign-off forms the slow and
  fast corners by scaling capacitance by 1.12 and 0.88 and leaves
  resistance at nominal, and the views' SPEF does the same.
- A pin's antenna figures count the whole net inside the block on each
  layer, also where it joins the pin only through a higher layer (45 pins),
  and no ratio of the block's own below the pin layer
  (``ANTENNAMAXAREACAR``) is written.
- An input that reaches cells of both domains would take ``VDD_CORE`` as
  its supply in the models. No port of r14 or r23 does, so that rule has
  not been exercised.
- When power good falls while ``LINK_ON`` stays 1, ``link_pwr_req`` is low
  for one core cycle (7.5 ns) before the port asks again. A board that must
  see the request fall before it restores the supply will miss it.
- ``LINK_ON`` written 0 while the link reset runs lets the sequence reach
  ON, so ``link_iso`` is low for one core cycle before the power-down.
- The clamps close 2 or 3 cycles after ``link_pwr_good`` falls. The board
  must drop power good before ``VDD_LINK`` leaves its range, or the core may
  take wrong values from the link in those cycles.
- The UPF has no state with ``VDD_CORE`` off, so ``VDD_LINK`` must never be
  on without ``VDD_CORE``.
- The restart hold of 1,024 cycles is correct only while the round trip
  through the PCS, the lanes and the far end stays below about 1,000
  cycles.
