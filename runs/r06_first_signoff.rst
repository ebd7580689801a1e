r06: first routed layout and the first whole sign-off run
=========================================================

The flow of commit 9987c70 with the fixes of r05: link region 215 um wide
(``FLOORPLAN_LINK_DENSITY`` 0.36), the link clock spine with four slice
branches, channel branches split at the corridor under two hubs, and the
branches balanced again on global-route parasitics. Four threads up to
global routing, eight for detailed routing. Run times: placement 137 s,
clock tree 110 s, global routing with repair and antennas 406 s, detailed
routing with three antenna rounds 1,491 s, fill 15 s, GDS 4 minutes. Then
``signoff run`` whole with ``-j 8`` (about 45 minutes) and ``make
own_checks``.

.. image:: img/r06_final.png
   :width: 400

Global route
------------

No overflow, after 6 of the extra iterations (18 in r05), and the routed
wire length fell from 4,418,870 um to 4,012,171 um::

    Layer     Resource   Demand   Usage (%)
    Metal2     195274     90925     46.56%
    Metal3     391104    150425     38.46%
    Metal4     486319     97691     20.09%
    Metal5     616656     72677     11.79%

Balancing on routed wires added 34 delay buffers. Before repair the slow
corner read WNS -1.348 ns (r05: -4.405 ns), after repair -0.107 ns with hold
at +0.054 ns.

Detailed route
--------------

Zero violations after four optimization iterations; 2,986,694 um of wire and
373,227 vias. Antenna rounds found 10, 2 and 1 nets and ended clean, with
121 diodes in all.

Clock tree on the routed layout (``check_clock_tree``, nominal extraction)::

    func slow  core_clk  6795 sinks  insertion 2.169  skew 0.341  macro lead 0.143  slew 0.289
    func fast  core_clk  6795 sinks  insertion 0.988  skew 0.181  macro lead 0.037  slew 0.245
    func slow  apb_clk     68 sinks  insertion 0.508  skew 0.011

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, placement, grid, macros,
       corners, sdc, constrained, exceptions
     - pass (mutants 28 of 30 and 18 of 20)
   * - equiv, rtl, crossings, antenna, parasitics, clocks, power
     - pass; they failed only on their rows in the pending list, now removed
   * - structure
     - 21 unread ``apb_pwdata`` bits and ``m_axis_tdest[2]`` constant at
       ``NUM_VC`` = 4; now listed under ``[[allow]]`` with their reasons
   * - slack
     - setup -2.277 ns at the slow corner (217 of 14,737 endpoints, 52.4 ns in
       all), hold -0.140 ns slow and -0.056 ns fast (19 and 25 endpoints, all
       at receive macro data inputs)
   * - electrical
     - 132 pins over their slew limit at the slow corner (worst 3.878 ns on a
       2.507 ns limit), 21 over their capacitance limit
   * - routing, lvs
     - one short, ``VSS`` to ``VDD_LINK`` on Metal5 at (206.375, 27.250) um
   * - ir
     - not measured: the tap places in the configuration were those of r04,
       and the wider link region had moved the straps
   * - gatesim
     - the ``linkoff`` run fails from one random start (seed 2) on both the
       synthesized and the final netlist; every other run and start passes

The worst setup path runs from a transmit capture register beside the
macro pins to the parity check, through a ``sg13g2_xnor2_1`` that drives
0.214 pF with a slew of 2.74 ns::

    u_txbuf.capture_data1[53]/Q   0.107 pF  0.679  0.791
    _13235_/Y (sg13g2_xnor2_1)    0.214 pF  2.742  2.097
    _13255_/Y (sg13g2_nand4_1)    0.121 pF  2.179  2.118
    u_txbuf.evt_tx_parity/D                        -2.277 slack

Own checks on the final netlist and layout: all ten pass (scan shift, MBIST,
isolation, X after reset, receive latency 5 cycles, clock tree, link
clocking, TopMetal2, utilization 51.47% without the tree, delay cells and
diodes and 53.41% with them, link diodes).

Diagnosis and fixes
-------------------

- The short comes from the grid stage's ``VSS`` bridges between the link
  and core grids: near the bottom of the core the two grids' Metal5 straps
  are not in step, and one bridge landed on a ``VDD_LINK`` strap. A bridge
  that comes within the layer's spacing of another net's Metal5 shape is
  now left out (67 of 338 in r07; 271 remain).
- The tap places are now written by ``make power_sources`` into an included
  file, from the grid stage's own tap list.
- Slew, capacitance, setup and hold left after routing go to a new ECO
  stage on the routed database: extraction in a session of its own (an
  extraction in the ECO session itself dropped the router's patches and
  the router then stopped on non-orthogonal wires), repair with the
  extracted wires, only new and resized cells moving, and an incremental
  detailed route. A first try on this database (stopped before its route)
  took setup from -1.480 to -1.020 ns at nominal RC and hold from -0.142 to
  +0.030 ns. Since sign-off times the slow corner at maximum RC, which cost
  the long nets up to 0.8 ns more than the nominal extraction, setup is
  repaired with a 0.3 ns margin.
- The ``linkoff`` start-state failure is investigated separately.
