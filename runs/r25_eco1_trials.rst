r25: trials of the functional ECO
=================================

These runs built the ECO stage (``make eco1``) on release 1.1's final
database (r23's, and r24's once it was rebuilt, which is the same). The
patch never changed: ``flow/eco_patch.py`` compared the patched RTL's
netlist with the release's final netlist and found exactly the two
endpoints of the fix,

::

  changed endpoints 2
     u_counters.tx_event$_DFF_PN0_ D
     u_regs.u_restarts_gate.u_cell GATE
  new cells 5
     eco1_cell_0 sg13g2_nand2_1 _17139_     eco1_cell_3 sg13g2_o21ai_1 _17109_
     eco1_cell_1 sg13g2_inv_1 _17140_       eco1_cell_4 sg13g2_nand3b_1 _17110_
     eco1_cell_2 sg13g2_inv_1 u_pwrctl._51_

although ABC had mapped the whole flat module anew (90 logic cells fewer
than release 1.1, the reset buffer of ``u_core_rst_sync`` built from other
gates). A first comparison by structure had called 9,725 of 24,977
endpoints changed for that reason, so the patch compares simulated values
instead. With 256 uniform random patterns it missed the RESTARTS enable,
whose new term is one in about a thousand patterns, and with 32,768 it
matched ``restarts != 0xFFFF`` to nets that are almost always one. The
patterns are now drawn in slices with a probability of a one from 0.02 to
0.98 (16,384 in all), which tells both apart.

What each trial showed
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - Seen
     - Fix that followed
   * - New cells at the middle of all pins of their nets, in fill runs,
       ``global_route -start_incremental`` after the edits
     - ``eco1_cell_4`` stood 190 um from its load, pulled by the reset
       tree's pins. The global router kept the old guides of a net that had
       gained a pin, and the detailed router left 10 Metal5 shorts with the
       grid straps after 60 iterations.
     - The incremental global route starts before any edit; the middle is
       taken over the drivers of a cell's inputs and the loads of its output.
   * - The same, legalized with fill taken out
     - Setup -1.843 ns on the RESTARTS enable: the new ``o21ai_1`` and
       ``nand3b_1`` stood 370 um apart and drove 0.14 pF at 2.1 ns of slew.
     - A cell stands beside its load, or beside its inputs in a stronger
       size when they all come from one spot; an input from a net that ends
       more than 150 um away gets a ``sg13g2_buf_4``.
   * - Plain ``detailed_route`` on the patched database (``make eco1``)
     - Through the new cells +2.166 ns of setup, but the block read +0.134 ns
       of setup (release +0.294) and +0.017 to +0.055 ns of hold. The DEF
       showed 422 nets with other wires, the clock tree's among them; the
       router's first pass reported 1,900 Metal1 spacing faults over the
       whole die that its own checker (``check_drc``) does not find on the
       same database, and rerouted round them. ``-no_pin_access`` stopped
       on an assertion in pin access.
     - The touched nets are laid in a scratch session from the DEF in which
       every other net is a special net with its wires as special wires,
       and their routes are written back into the database.
   * - Scratch-session routing
     - Two shorts on Metal2 between a held net (``counter_rdata[4]``) and
       the pin of a new cell under its wire.
     - Nets with a Metal1 or Metal2 wire within 0.5 um of a new cell are
       laid again too (10 on the release layout).
   * - Fill taken out and placed again before routing
     - 139 fill cells got other names: a new cell inside a long gap shifts
       the fill after it by its width.
     - A new cell takes the place of fill cells that cover its width, the
       nearest run to its place, and new fill closes what is left.
   * - Sign-off of that layout (commit 311ab22)
     - 28 checks passed, ``equiv`` and ``rtl`` among them. ``frozen``
       failed on its except list (fill cells are not counted as placed
       cells, so naming them failed), ``goals`` on 29 nets laid again
       against a bound of 20 that had left out the nets crossing new cells,
       and ``record`` for want of a row. The reset input of the new enable
       came from a reset copy 900 um away behind a new buffer, since the
       patch listed only 20 copies of a net.
     - Except list of the two swept gates, every copy listed, goals from
       the fix's size (10 cells, 50 nets).

Figures of the signed-off trial (before the last fix):

::

  cells_added 7  cells_removed 2  cells_moved 0  cells_resized 0  nets_rerouted 29
  setup_slack_ns 0.293641  hold_slack_ns 0.05495  power_mw 124.554  ir_drop_pct 0.5675  drc_violations 0

The flow's own timing session read the release layout's worst slacks
(+0.294 / +0.055 ns) on every trial from the scratch-session routing on,
and +2.105 / +0.447 ns through the new cells.
