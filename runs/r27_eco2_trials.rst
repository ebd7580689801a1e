r27: trials of release 1.3's ECO
================================

These runs built release 1.3's ECO (``make eco2_gds``) on release 1.2's
final database, which ``make eco1`` had rebuilt on this machine byte for
byte as r26's (DEF 04346ae0..., database 44417592..., GDS b9bc5aff...;
release 1.1 under it as r24's). The RTL fix is two lines in the classifier
and the removal of the request fields' reset in the bridge. What the
trials changed is the patch finder and the placement of the new cells.

The patch
---------

The first comparison of the patched RTL's netlist with the released one,
by simulated values alone, found the 24 request-field reset pins and no
change at all in the classifier:

::

  changed endpoints 24
     u_apb.request_addr[0]$_DFFE_PN0P_ RESET_B   ...   u_apb.request_write$_DFFE_PN0P_ RESET_B
  u_link.u_rx_classify.r2_valid$_DFF_PN0_  D: 0 ones in 16,384 patterns on both sides

A received cycle is clean only when all eight characters are legal, which
random characters almost never are, so every register input behind the
framing check reads the same in both netlists. ``flow/eco_patch.py`` now
proves every register input whose values agree with ABC (a miter of the two
netlists cut at registers, macros and ports, ``fraig``), and that found the
five classifier registers that change (``r2_valid``, ``rx_err_frame``,
``rx_init_seen``, ``rx_ready_seen``, ``vc_known``). Copying their cones back
would have taken 97 gates and 989 refuted net matches, because synthesis
had mapped the classifier afresh and few of its new nets equal released
ones. The patched RTL is therefore synthesized once more with the new wire
``ready_to_run`` kept, and the gates that read ``rx_ready_seen`` for that
purpose move to it: two gates (an inverter and a ``nor3``) instead of 97.
Each of the register's gate loads is tried alone and moves only when no
other input then differs. In one trial (r27d) the candidates still held the
scan input of the next register in the chain, which no functional input
sees, so it moved too and would have broken chain shifting; only gate
inputs are candidates now, and the patch moves two of the three.
Before a patch is written, the whole patched netlist is proved equal to the
new one at every input. Rebuilding release 1.2 with the changed finder gave
the same patch (857 reused nets proved, none refuted) and r26's layout byte
for byte.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - Seen
     - Fix that followed
   * - r27a: ties and gates in the nearest fill runs, scratch routing as
       in release 1.2
     - 101 nets to the router, 41 of them laid again because their Metal1
       or Metal2 wires crossed a new cell (5 ``apb_clk`` leaf nets among
       them); antenna faults on 4 nets (two 500 um buffered inputs of the
       ``nor3``, ``u_link.rx_ready_seen`` and a released net)
     - jumpers on the global routes in the scratch session
   * - r27b: with ``repair_antennas -jumper_only`` after global routing
     - 10 jumpers on 9 nets; 2 released nets still fail after detailed
       routing (``net22348`` and ``net20782``, Metal3 and Metal4 ratios of
       220 to 385 against 200)
     - jumpers again after detailed routing
   * - r27c: three rounds of jumpers after detailed routing
     - the same 2 nets fail in every round, and the router adds no jumper
     - new cells kept off fill under existing wires, so that fewer nets
       are laid again
   * - r27d: fill runs within 0.5 um of a Metal1 or Metal2 wire count
       50 um further away (``flow/eco_covered.py``, 75,228 of 128,380 fill
       cells)
     - 2 nets laid again instead of 41, 62 nets in all, no antenna fault,
       timing gate passed; the scan input moved (above)
     - gate inputs only as candidates
   * - r27e: the final patch
     - 26 cells (2 gates, 24 ties), nothing moved or removed, 60 nets to
       the router, 2 laid again, no antenna fault; ``nets_rerouted`` 35
     - the layout of release 1.3 (run r28)

The timing gate on the extracted layout (``build/eco2/flow/timing``):

::

  func slow setup through new cells 3.294 limit 0.226, block 0.2936
  func fast hold through new cells 0.485 limit 0.054, block 0.0550

  u_link.u_tx_wordgen.link_state[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.498   2.733 ^
  eco2_cell_1/Y (sg13g2_nor3_1)                     cap 0.066  slew 1.305  4.088 ^
  u_link._2763_/Y (sg13g2_a22oi_1) ...

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Nets to the router
     - Laid again over new cells
     - Antenna faults
   * - r27a
     - 28 (26 and 2 buffers)
     - 101
     - 41
     - 4 nets
   * - r27c
     - 28
     - 101
     - 41
     - 2 nets
   * - r27d
     - 28
     - 62
     - 2
     - none
   * - r27e
     - 26
     - 60
     - 2
     - none

Left as it is: the ``nor3_1`` that now stands beside ``link_state`` drives
the two moved gates, one near the transmit state machine and one 500 um
south in the classifier, with a slew of 1.3 ns (the Liberty limit holds and
the path keeps 3.29 ns of setup slack). The ECO has no resizer step that
would size it up.
