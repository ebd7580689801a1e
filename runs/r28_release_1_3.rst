r28: release 1.3
================

Release 1.3 is release 1.2's layout (r26's, rebuilt on this machine byte for
byte, on release 1.1 rebuilt as r24's) with the functional ECO of ``make
eco2_gds`` (commit 66614ed and the record commit after it): READY received
in the INIT hold no longer arms the VCS check, and the bridge's request
fields keep their values through an APB reset (review rows E3 and E4).

Failing checks before the fix
-----------------------------

The bench of ``eco/eco2/tb.patch`` on release 1.2's RTL (``signoff run
--only bench`` with a design file that names ``build/eco1/source/rtl``):
run ``errors`` failed with 12 errors, the other 14 items passed. The pair
of lines repeats for each of the six cases (three forms, one and two cycles
after the code error)::

  ERROR at 1555573.3 ns, cycle 207410, in READY between data characters 2 cycles after a code error,
        then data without VCS: RESTARTS after ...: register 0x010 reads 0x00000002, expected 0x00000001
  ERROR at 1555753.3 ns, cycle 207434, in READY between data characters 2 cycles after a code error,
        then data without VCS: ...: ERR reads 0x005, expected 0x001
  ...
  BENCH FAIL: 12 errors in run errors

``make eco2_apb_reset_fails`` runs the bridge bench on release 1.2's
``spfi_apb.v`` and passes because the check fails there::

  write of 1 to CTRL (0x004): 120 trials, 85 done as issued, 35 dropped, 155 violations
        (35 accesses not issued, 120 request changes the core could see, 0 normal transfers failed)
  write of 0 to RX_PKTS[0] (0x104): 120 trials, 85 done as issued, 35 dropped, 155 violations (...)
  PASS eco2_apb_reset_fails release 1.2's bridge fails the check

The 35 accesses are reads of 0x000 (the cleared fields). Zero-delay
simulation cannot show the mixed fields that wire skew gives, so the bench
also flags every change of the fields while the core side can still see the
request, which is the cause: all 120 trials of each write do so.

With the patched RTL the bench passes, 15 of 15 items, and the bridge
check gives 120 of 120 trials done as issued for each write. A first form
of the bridge patch, with the load condition on a wire of its own, made
``power_on`` fail under Verilator (an APB read of 0x000 with
``apb_pslverr`` at 433 ns): the bench drives ``psel`` from a task with a
nonblocking assignment that Verilator turns into a blocking one, and the
new wire saw the old ``psel`` at that edge. The condition is written inline
in the patch.

Sign-off
--------

``signoff run signoff/spfi_port_eco2.toml --record`` on the layout of run
r27e (the last trial of ``runs/r27_eco2_trials.rst``)::

  PASS  frozen       7 of 7 items passed         ports, pins, pin_order, outline, placement,
                                                 clock_tree, layer/TopMetal1: 0 changes
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  slack        63 of 63 items passed
  PASS  mutants      2 of 2 items passed         27 of 30, 18 of 20
  PASS  ir           3 of 3 items passed         VSS 0.567 %, VDD_CORE 0.536 %, VDD_LINK 0.1025 %
  PASS  goals        7 of 7 items passed         cells_added 26 (at most 28), nets_rerouted 37 (at most 140),
                                                 power_mw 124.55, setup 0.29364, hold 0.054971
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spfi_port_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r26)
     - Release 1.3 (r28)
   * - Cells added, removed, moved, resized (against the release before)
     - 6, 2, 0, 0
     - 26, 0, 0, 0
   * - Nets laid again
     - 25
     - 37
   * - Setup, hold (worst, three modes, two corners)
     - +0.293641, +0.05497 ns
     - +0.293642, +0.054971 ns
   * - Power at the peak workload
     - 124.553 mW
     - 124.553 mW
   * - Logic cells of the patched RTL's netlist
     - 34,531
     - 34,536
   * - Clock insertion, skew, worst slew (own check)
     - 2.145, 0.497, 0.319 ns
     - 2.145, 0.497, 0.319 ns

Routing of the ECO's nets in the scratch session (``build/eco2/flow/eco2/route/route.log``),
with every other net held as a special net::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          192072           289            0.15%             0 /  0 /  0
  Metal3          391749            87            0.02%             0 /  0 /  0
  Total          1686321           376            0.02%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3355 um
  [INFO DRT-0199]   Number of violations = 0.

Every own check passed on the ECO's layout (``make eco2_own_checks``: MBIST
and parity faults, isolation, X after reset, receive latency, scan shift
through 8 chains of 6,820 flip-flops, MBIST, clock tree, link clocking,
TopMetal2, utilization 51.13%, link diodes, and the views' read-backs), and
``make eco2_apb_reset`` passed. The views' timing read-back needs the
sign-off's report and ran again once the sign-off had ended (``make
eco2_check_views``); in the first own-checks run it failed for that reason
alone. A separate ``make eco2_views`` started beside the own checks
collided with them (the own checks build the views when they are missing,
and both makes rewrote a stage's settings file); the settings rule now
writes to a file of the shell's own.

Not run here: the sign-off with ``--release`` and the whole chain from a
clean checkout, which the clean-checkout run of the release commit does.
