r08: wire parasitics fitted to the extraction, on the frozen RTL
================================================================

Run r07 read -0.006 ns after placement and -0.107 ns after global routing,
and then -1.596 ns on the routed, extracted wires. This run finds where the
difference went and carries the flow of commit 9b177a0 and its fixes on the
RTL of e70cb13 (r07's synthesized netlist, grid and floorplan) through every
stage to a filled layout, in a build folder of its own. Four threads up to
global routing, eight for routing and the ECO.

.. image:: img/r08_place.png
   :width: 500

The placed picture colours each register by its unit (other cells grey).
The channels hold the receive write stage (south) and the transmit capture
registers (north), the two end-word maps fill the middle and south-east of
the core, and the west half of the central band stays empty, as in r04.

Where the 1.6 ns went
---------------------

The worst routed path of r07 ran from ``u_txbuf.capture_data1[53]`` to
``u_txbuf.evt_tx_parity``. Clock arrivals at its ends differed by 0.03 ns
between global routing and extraction, so the clock tree does not explain
it. The data path grew by 1.82 ns, 1.1 ns of it on one net
(``_13235_/Y``, an ``xnor2_1`` driving 330 um from one north channel to the
other). The net crosses a macro row, so its global route runs east to the
corridor, north and back west, about 1,020 um on Metal5 and Metal4. The
global route had the detour; its estimate put 0.113 pF on it, and the
extraction 0.239 pF.

``flow/rc_fit.py`` fitted per-layer figures to r07's sign-off extraction
(slow corner, 23,626 routed nets over 20 um)::

    Metal2 1.63e-4 pF/um  Metal3 1.75e-4  Metal4 1.62e-4  Metal5 2.02e-4
    wires 0.44 ohm/um on every layer, cuts 20 ohm

The platform's figures put Metal5 at 0.86e-4 pF/um and the wires at 2.5
ohm/um. Against the extraction, the estimates of r07 read:

.. list-table::
   :header-rows: 1

   * - Net size (extracted)
     - Nets
     - Extracted / placement estimate
     - Extracted / global-route estimate
   * - under 0.01 pF
     - 36,346
     - 1.03
     - 0.64
   * - 0.01 to 0.03 pF
     - 8,390
     - 1.06
     - 0.87
   * - 0.03 to 0.1 pF
     - 2,862
     - 1.10
     - 1.08
   * - over 0.1 pF
     - 719
     - 1.44
     - 1.41

The long nets, which carry the critical paths and the slew misses, were
read at about 70% of their load at both stages. ``flow/rc.tcl`` now sets the
fitted figures for the global-route estimate, with the fast corner scaled
by 0.786 as the sign-off scales it, and placement wires at 1.2 times the
mean extracted capacitance. The ECO reads its extraction scaled to the
sign-off's corners (1.12 and 0.88).

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r07 WNS
     - r08 WNS
   * - placement (ideal clocks)
     - -0.006
     - -0.082
   * - clock tree
     - -0.002
     - +0.002
   * - global route, before repair
     - 
     - -2.241
   * - global route, after repair
     - -0.107
     - -0.012
   * - detailed route, extracted
     - -1.596
     - -0.458 (one endpoint)
   * - ECO (own view)
     - +0.142
     - +0.157

The ECO then added 88 cells and routed 266 nets again. ``signoff run
--only slack,electrical,clocks`` on the filled result (a configuration in
the build folder that points at it)::

    PASS  slack        57 of 57 items passed
    FAIL  electrical   22 of 28 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst
           u_txbuf.u_ram_b0_flag.u_macro/A_WEN 0.6383 ns (at most 0.5952)
    PASS  clocks       24 of 24 items passed
    figures: setup_slack_ns=0.18795 hold_slack_ns=0.014568

Three faults were found on the way and fixed in the flow: the resizer
dropped a core buffer inside the link region, which legalization could not
move out (new core cells now start east of the strip); diodes of the global
route's antenna repair stood outside their region (each diode now takes the
domain of where it stands, after every antenna round); and the ECO's
resizer counted five diodes as fanout and split their net with a
``buf_1`` that drove a macro's enables across a macro row at 2.05 ns
(the diodes now leave their nets during the repair).

The first ECO's two slew misses at a flag macro's enables, 7% over at the
slow corner, are what its own routing left; a second ECO round on the
first one's database is added as a stage (``make eco2``). Not run on this
layout: DRC, LVS, drop, gate-level and the own checks, since the RTL was
changed before the next run.
