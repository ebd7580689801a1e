r10: chains ending on a flop with a reset, second SIGNOFF PASS
==============================================================

Run r09 with one change to the scan stitching: a chain ends on its last flop
that has a reset and is not a synchronizer's first stage (r09's chain 0
ended on an MBIST capture register without a reset). Flow of commit d32f95d
on the RTL of 6b717f5. Run times: placement 111 s, clock tree 84 s, global
routing 311 s, detailed routing 1,047 s, ECO 722 s, second ECO 29 s (repair
skipped), fill 16 s.

.. image:: img/r10_place.png
   :width: 500

.. image:: img/r10_final.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Note
   * - placement, ideal clocks
     - -0.074
     - 
   * - clock tree
     - -0.013
     - hold +0.051
   * - global route, before and after repair
     - -2.124, -0.089
     - TNS -0.163 after repair, 96 diodes
   * - detailed route, extracted at the sign-off's corners
     - -0.528
     - TNS -4.170, hold +0.037
   * - first ECO
     - +0.072
     - 37 cells added, 191 nets routed again
   * - second ECO
     - +0.072
     - nothing to repair

The second ECO round first stopped in repair_design (RSZ-0074, a net whose
tree the resizer could not build from the first round's global routes).
It now estimates from placement, and passes a database with no violation
on unchanged.

Sign-off on a clean checkout of d32f95d (``-j 10 --record``)::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  ir           drop/VSS 0.83642 %, drop/VDD_CORE 0.74517 %, drop/VDD_LINK 0.13258 %
    PASS  power        189.9 mW on the run test=workload
    PASS  drc          3 of 3 items passed, 1522 s
    figures: setup_slack_ns=0.072426 hold_slack_ns=0.04968 logic_cells=37211
    SIGNOFF PASS spfi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks: ten of eleven pass (clock insertion 2.106 ns, skew 0.509 ns,
tree slew 0.265 ns; utilization 51.87%; views read back). 
``check_x_after_reset`` fails again, now after reset: chain 0 ended on
``u_txbuf.capture_data0[20]``, a capture register that takes unknown macro
data once reads start, so ``scan_out[0]`` is unknown (198 samples). A
chain can end on any flop that the stitching reaches last, so the fix is at
the pins: each ``scan_out`` passes an AND with ``scan_en`` (run r11).
