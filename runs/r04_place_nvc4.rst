r04: placement at NUM_VC 4
==========================

The flow from synthesis to detailed placement on commit 7ec7dad
(``NUM_VC`` = 4), ``make check_floorplan`` with 4 threads. Run times:
synthesis about 45 s, floorplan 4 s, scan 1 s, grid 3 s, placement about
140 s.

.. image:: img/r04_place.png
   :width: 400

Link cells (green) fill the west region, the clamps sit in the strip beside
it (orange frame), and the core cells (blue) gather in the channels, the
corridor, the central band and the east column.

Synthesis gave 37,091 logic cells (11,774 ABC buffers and 2 ties aside) and
6,815 flip-flops. After placement with scan flops the core holds 1,773,950
um2 of cells and macros in 3,456,116 um2, 51.3%. The floorplan check passed
every item (utilization, regions, macro orientations and pairs, halos,
keep-outs, pin sides, layers, eight chains with 6,802 scan flops and the
``u_pwrctl`` flops left out).

Placed timing at the slow corner (func SDC, scan flops and the link clock
gate in, 5% derates, 0.2 ns setup uncertainty, ideal clocks, placement
parasitics)::

    Startpoint: u_pwrctl.clamp_on$_DFFE_PN1P_
    Endpoint: scan_out[6] (output port clocked by core_clk)
      0.284 ^ u_pwrctl.clamp_on/Q
      ...   eight buffers of the 351-load clamp enable tree
      3.842 ^ u_iso.u_l2c[175].u_cell/X (sg13g2_and2_2)
      4.306 ^ scan_out[6] (out)
      4.300   data required time (3.0 ns output budget)
     -0.006   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (NUM_VC 8)
     - r04 (NUM_VC 4)
   * - Logic cells
     - 44,108
     - 37,091
   * - Die (um)
     - 1775.5 x 2130.6
     - 1716.5 x 2059.8
   * - WNS (ns)
     - -0.256
     - -0.006
   * - TNS (ns)
     - -3.858
     - -0.006

The counter paths of r03 are gone; the worst path is now the clamp enable
into a link scan output through a clamp, 6 ps short. The clamp enable is
static in use and held by case analysis in ``linkoff``, and the scan output
budget in ``func`` only keeps the port constrained, so this path does not
bind. It is left for the clock tree run, where the tree sets the launch time.

This meets the trial-netlist target of -0.375 ns. Not run: clock tree,
global and detailed routing, extraction, sign-off timing, IR drop.

The floorplan check (``flow/check_floorplan.tcl``) was seen to fail on a
copy of a placed database with one bank-1 macro turned to R0 and
``s_axis_tvalid`` moved to the west edge: macro orientation, macro pairs,
rows inside a halo and pin sides failed, and make stopped with an error.
