r12: scan output gates with pin buffers, failed on the clock trunk
==================================================================

Run r11's gates with its two faults fixed: a chain net that carries its
port's name is renamed before the port moves, and each AND gate drives its
pin through a ``buf_2`` (commit 01d769d). Stage figures: placement -0.074
ns, clock tree -0.014 ns, global route -2.116 ns before repair and -0.026
ns after, routed and extracted -0.040 ns; the first ECO added 36 cells and
left hold at -0.066 ns on its own wires, so the second round repaired too
(21 cells).

.. image:: img/r12_place.png
   :width: 500

Everything that r11 failed now passes: the sign-off's structure, equiv,
rtl and electrical checks, and the own checks ``check_scan_shift``,
``check_isolation`` and ``check_x_after_reset`` (all control outputs known
after reset). The whole sign-off on a clean checkout of 01d769d failed on
hold::

    FAIL  slack        60 of 63 items passed
      fail hold/func/fast_1p32V_m40C: -0.086507 ns, u_txbuf.u_sched.capture_desc[0]$_DFF_PN0_/Q
           to u_txbuf.u_sched.end_select[2]$_DFF_PN0_/D; 12 of 14767 endpoints miss

and ``check_clock_tree`` failed: skew 0.845 ns (at most 0.6) and six tree
pins over the 0.40 ns slew limit, worst 0.788 ns at
``clock_delay_clock_branch_channel1807_west_3923073/A``.

Cause: that buffer hangs on the north hub's net, one of the trunk nets
with the double-width rule, which every ECO round takes up and lays again
whole (the r07 fix for nets that an incremental route broke open). This
time both rounds laid it again, and the second route of the net detoured;
it also carries six antenna diodes, which the ECO takes off and puts back.
In r10 the second round had nothing to repair and left the trunk alone.

Decision: the gates were taken out again (commit 7d869e8), so the flow is
r10's. Before they come back, the ECO must stop laying the trunk nets
again unless their pins changed, or the clock tree must be checked after
each round.
