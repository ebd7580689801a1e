r29: release 1.3 from a clean checkout
======================================

A clone of the workspace at commit 47133fb, with an empty build folder on
this machine, ran ``make eco2_release``: release 1.1 (``make gds``),
release 1.2 on it (``make eco1``), release 1.3 on release 1.2's final
database (``make eco2_gds``), then ``signoff run
signoff/spfi_port_eco2.toml --release`` beside ``make eco2_views``, every
own check, the views' read-backs and the bridge checks.

Every layout equals the workspace's byte for byte (the GDS digested with
its header dates left out):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF
     - Final database
     - GDS
   * - Release 1.1 (r24)
     - debc8c83...
     - e5c5e53c...
     - b2f31d42...
   * - Release 1.2 (r26)
     - 04346ae0...
     - 44417592...
     - b9bc5aff...
   * - Release 1.3 (r28)
     - 648748cd...
     - 3bf6886b...
     - 5a70ad0e...

::

  func slow setup through new cells 3.294 limit 0.226, block 0.2936
  func fast hold through new cells 0.485 limit 0.054, block 0.0550
  PASS  lock         3 of 3 items passed
  PASS  frozen       7 of 7 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS spfi_port_eco2: 31 passed; not applicable: rebuilt, levels, faults
  PASS check_scan_shift 8 chains, 6820 flops, lengths 1078/1073/1078/1078/1079/68/683/683 seen as described
  PASS check_views 6 read-backs of build/eco2/flow/views
  PASS eco2_apb_reset
  PASS eco2_apb_reset_fails release 1.2's bridge fails the check
  RELEASE 1.3 PASSED

The chain took 6,749 s (1 h 52 min) with 8 threads a stage; every own
check passed (MBIST and parity faults, isolation, X after reset, receive
latency, scan shift, MBIST, clock tree with insertion 2.145 ns, skew
0.497 ns and worst slew 0.319 ns, link clocking, TopMetal2, utilization
51.13%, link diodes, the six view read-backs), and the lock check passed,
since the clone lies beside the locked files. Commit 47133fb is release
1.3's release commit.

The sign-off's figures equal r28's (``record``: 18 of 18 within their
bounds; setup +0.293642 ns, hold +0.054971 ns, 124.553 mW).
