r02: cell count against NUM_VC
==============================

The flow's synthesis (``make synth`` with ``SYNTH_NUM_VC`` set) was run at
every accepted value of ``NUM_VC``. Logic cells are the mapped cells less
ABC buffers, ties and macros. The first column is the first script (FSM
recoding on, ripple adders) on commit 7d0c24c; the second is the script of
commit 7ec7dad (FSM recoding off, Kogge-Stone adders, counter events
registered).

.. list-table::
   :header-rows: 1

   * - NUM_VC
     - Logic cells, first script
     - Logic cells, final script
   * - 4
     - crash
     - 37,077
   * - 5
     - 39,809
     - 40,180
   * - 6
     - 40,651
     - 41,307
   * - 7
     - 43,917
     - 44,163
   * - 8
     - 43,973
     - 44,108

At 4 the first script crashed Yosys (signal 11 in ``fsm_extract``), so every
later run keeps FSM recoding off, which also keeps the RTL's state encoding
for the equivalence proofs.

Every value is above 30,000, so the nearest is ``NUM_VC`` = 4, which is now
the RTL's default (37,091 logic cells in r04, with the RTL of that commit).
The count falls by only 16% from 8 to 4 VCs because most of the logic does
not scale with the VC count: the two end-word maps (512 entries of 3 bits and
512 of 2 bits in flip-flops, about 9,000 cells together), the lane output
queue, the read-data capture registers and the packet counters. The plan's
estimate of 33,000 at 8 VCs left out most of the map logic.

Decision: ``NUM_VC`` = 4.
