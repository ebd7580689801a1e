r07: grid fix, ECO round and the second whole sign-off run
==========================================================

The r06 flow with the fixes that r06 called for: ``VSS`` bridges that would
touch another net are left out of the grid (67 of 338), the tap places come
from the grid stage, and a new ECO stage repairs the routed database. Four
threads up to global routing, eight for detailed routing and the ECO.
Run times: placement 134 s, clock tree 105 s, global routing 379 s,
detailed routing 1,524 s, ECO 512 s, fill 19 s. Then ``signoff run`` whole
with ``-j 10`` and ``make own_checks``.

.. image:: img/r07_final.png
   :width: 400

ECO
---

The ECO reads the routed wires extracted in a session of their own, with
the global routes' estimate loaded first so that the resizer can buffer
along Steiner trees, and repairs with a 0.3 ns setup margin::

    before (nominal RC)   setup -1.596 ns  TNS -3.318   hold -0.249 ns  TNS -5.339
    repair_design         50 slew, 7 fanout, 8 capacitance: 45 buffers in 65 nets
    repair_timing setup   16 cells upsized, 3 buffers; worst +0.142 ns in its own view
    repair_timing hold    worst +0.031 ns
    route                 222 cells added, 503 nets laid again, 0 violations, one antenna round

Two faults of the first ECO try were found by the sign-off run on its
output and fixed before this one. The incremental route broke seven nets of
the trunk's non-default rule open (``core_clk`` among them), so those nets
are now laid again whole. The rerouted nets broke the antenna ratio on 16
nets, so antenna rounds now follow the ECO's route, and the finishing stage
gives each diode of the last round the domain of the region that it stands
in (one stood outside the link region and stopped the fill's placement
check).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r06
     - r07
   * - slack, setup (worst, slow corner)
     - -2.277 ns, 217 endpoints
     - -0.296 ns in func, 12 endpoints; -0.197 ns in linkoff, 3 endpoints
   * - slack, hold
     - -0.140 ns slow, -0.056 ns fast
     - met at every corner
   * - electrical, slow corner
     - 132 slew and 21 capacitance misses
     - 40 slew and 15 capacitance misses
   * - routing, lvs
     - one Metal5 short ``VSS`` to ``VDD_LINK``
     - pass
   * - ir
     - not measured (stale taps); 0.81% on ``VSS`` with the right taps
     - pass
   * - gatesim
     - ``linkoff`` fails from one random start
     - pass, after the bench's allowance for packets lost at a restart was
       corrected
   * - structure
     - unread ``apb_pwdata`` bits and one constant output unlisted
     - pass, both listed with reasons

Lines of the sign-off report::

    OPEN  slack        55 of 57 items passed
      fail setup/func/slow_1p08V_125C: -0.29595 ns, u_pwrctl.clamp_on/Q to
           u_rxbuf.bank1_wr_flag[15]/D; 12 of 14737 endpoints miss, by 1.499 ns in all
      fail setup/linkoff/slow_1p08V_125C: -0.19729 ns, u_txbuf.capture_data1[49]/Q to
           u_txbuf.evt_tx_parity/D; 3 of 11780 endpoints miss
    OPEN  electrical   13 of 28 items passed
      fail slew/func/slow_1p08V_125C: 40 pins over; worst _15540_/A0 3.557 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 15 pins over; worst place20227/X 347.2 fF (at most 300)
    PASS  clocks       24 of 24 items passed
    PASS  ir           3 of 3 items passed
      drop/VSS 0.80942 % (at most 1.6), drop/VDD_CORE 0.74275 %, drop/VDD_LINK 0.13842 %
    PASS  drc          3 of 3 items passed, 1290 s

The remaining setup misses are the clamp enable of ``u_pwrctl`` through the
clamps into the receive write stage, which crosses from the clamp strip to
the channels, and the transmit parity check, whose capture registers sit
beside the macro pins far from the comparison.

Own checks: nine of ten pass. ``check_clock_tree`` reads insertion
2.168 ns and skew 0.372 ns at the slow corner, both within their limits,
but a slew of 0.528 ns at ``clock_macro_leaf0/A`` and 0.477 ns at
``clock_macro_leaf2/A`` against the 0.40 ns of the SDC: the far transmit
channel's two macro leaves hang on the macro branch through one long net.
In r06 the worst tree pin read 0.289 ns; why these two grew in r07 is not
diagnosed yet.

Next steps, not run: a repeater on the far macro leaves, and a second ECO
round, or a clamp-enable tree with a register stage in the strip, for the
last setup misses.

Later finding (r08 work): the 67 bridges left out were not straps out of
step. The grid stage took the rail via pads on ``VSS`` for straps and drew
bars from them; the 68 real strap bridges were all drawn in r06 and r07.
