r23: release 1.1
================

Release 1.1 is run r23's layout: r22's placement, clock tree and routes
(the flow up to detailed routing is the same in both commits) with the ECO
of commit 2f83404 run again on the routed database. Two faults of r22
led to it:

- r22's sign-off failed ``electrical`` on one macro output,
  ``u_rxbuf.u_ram_b0_lo.u_macro/B_DOUT[11]`` at 66.11 fF against its 64 fF
  limit, in all three modes at the slow corner. The repair at global route
  had buffered the read data nets for the MBIST and data captures with
  ``wire*`` buffers (``sg13g2_buf_4``) placed up to 200 um from the macro
  pins, and the ECO's resizer leaves a net driven by a macro as it is. The
  ECO now moves every buffer that a macro output drives alone, and that
  lies more than 40 um from the pin, beside the pin in the channel, then
  legalizes it and lays its nets again (86 buffers on r23).
- A first attempt (commit 0ba8d65) moved the buffers but did not lay their
  nets again, because the list of moved buffers shared its name with the
  count of cells moved to the link supply; it was stopped before its second
  round and fixed in commit 2f83404.

ECO and timing
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - First ECO round: cells added / nets laid again
     - 40 / 469
     - 46 / 641 (86 buffers moved beside macro pins)
   * - Second ECO round
     - 5 cells / 402 nets (electrical)
     - skipped, no violation
   * - Setup / hold after the ECO, flow's extraction (ns)
     - +0.268 / +0.067
     - +0.294 / +0.055
   * - Sign-off setup / hold (ns)
     - +0.283 / +0.067
     - +0.294 / +0.0546
   * - Sign-off electrical
     - 1 pin over (66.11 of 64 fF)
     - pass
   * - Power (mW)
     - 124.55
     - 124.55
   * - Clock insertion / skew / worst slew (ns)
     - 2.138 / 0.494 / 0.328
     - 2.146 / 0.498 / 0.319

Sign-off
--------

``signoff run signoff/spfi_port.toml --release -j 6`` on a worktree of
commit 2f83404 inside the workspace, with r23's layout:

::

  PASS  electrical   28 of 28 items passed, 339 s
  PASS  slack        63 of 63 items passed, 341 s
  PASS  ir           3 of 3 items passed, 789 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: power_mw=124.55 setup_slack_ns=0.29364 hold_slack_ns=0.054631
  SIGNOFF PASS spfi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. The record check compared with r22's figures
in ``runs/signoff.csv``. Hold is 0.6 ps above release 1.0's +0.054056 ns,
so the target is met with almost no margin.

Own checks and views
--------------------

``make own_checks`` on the same layout:

::

  PASS check_scan_shift 8 chains, 6820 flops, lengths 1078/1073/1078/1078/1079/68/683/683 seen as described
  PASS check_mbist 12 macros pass, done 2581 core cycles after the start
  PASS clock_tree core_clk func slow insertion 2.146 ns skew 0.498 ns, worst clock slew 0.319 ns of 0.40
  PASS utilization 51.13% without the tree, delay cells and diodes (target 52%, window 51% to 53%)
  PASS views_liberty 9 models with their early models, 216 group slacks within 0.020 ns (worst 0.0034 ns)
  PASS views_timing 18 slacks within 0.01 ns of the sign-off
  PASS check_views 6 read-backs of build/flow/views

Every own check passed; ``make views`` wrote the 37 views in 9 min 19 s.

Report lines
------------

::

  drop (ir/*.log)
  VDD_CORE  Worstcase IR drop: 6.43e-03 V  Percentage drop : 0.54 %
  VDD_LINK  Percentage drop : 0.10 %
  VSS       Percentage drop : 0.57 %
  global route (r22, grt/grt.log)
  Total          1689825        418523           24.77%             0 /  0 /  0

Pictures: ``runs/img/r23_final.png`` (routed and filled, the release
layout) and ``runs/img/r22_place.png`` (the placement, which r23 shares).

Not run: ``make gds`` or ``make signoff`` on a clean checkout of commit
2f83404, so that the flow rebuilds this layout byte for byte is not shown.
