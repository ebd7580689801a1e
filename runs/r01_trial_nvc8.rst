r01: first full netlist at NUM_VC 8
===================================

The first run of the whole flow (synthesis, floorplan, scan, grid, global and
detailed placement) on the complete RTL, commit 7d0c24c, NUM_VC 8, 4 threads.

Synthesis gave 57,456 cells, of which 13,469 were ABC buffers, 2 ties and
12 macros, so 43,973 logic cells and 7,773 flip-flops. The floorplan sized
the die to 1775 x 2130 um for 52% utilization, and every stage passed its own
checks (no unconstrained endpoint, no unmatched constraint, no illegal macro,
all three supplies connected).

Placed timing at the slow corner with scan flops, the clock gate, 5% derates
and 0.2 ns of uncertainty, ideal clocks::

    Startpoint: u_txbuf.u_sched.txd_vc[2]$_DFF_PN0_
    Endpoint: u_counters.g_vc[3].tx_count[31]$_DFFE_PN0P_
      1.127 ^ txd_vc[2]/Q (sg13g2_sdfrbpq_1)  fanout 3, 1.22 ns slew
      ... 24 levels of nand4/nor3 carry chain ...
      7.320   data arrival time
      6.934   data required time
     -0.386   slack (VIOLATED)

The worst paths all ran from the scheduler's packet event through the VC
decode into the shared 32-bit incrementer of ``spfi_counters``. ABC had
mapped the increment as a ripple of nand4 and nor3 stages.

Fix for the next run: the counter events are registered inside
``spfi_counters`` before the increment, and synthesis maps adders as
Kogge-Stone trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r03 (after the fix)
   * - WNS (ns)
     - -0.386
     - -0.256
   * - TNS (ns)
     - -25.749
     - -3.858

Not run: clock tree, routing, sign-off timing.
