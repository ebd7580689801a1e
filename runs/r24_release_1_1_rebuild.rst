r24: release 1.1 rebuilt
========================

Release 1.2 is an ECO on release 1.1's layout as the committed flow builds
it, so this run first rebuilt release 1.1 from the committed files: ``make
gds`` in an empty build folder on commit 83f7429, whose ``rtl/``,
``constraints/`` and flow scripts are release 1.1's (commit 2f83404) and the
locked copies. Then ``make signoff`` on commit a606ad5, which splits the
sign-off configuration into ``signoff/spfi_port.toml`` and the shared
``signoff/spfi_port.common.toml`` for the ECO's configuration and changes
nothing that the flow reads.

Layout
------

The stages took 50 min 16 s together at the flow's thread counts (detailed
routing 28 min 17 s, the first ECO round 12 min 12 s, with other runs on
the machine). ``make layout_digest`` printed:

::

  debc8c83ce0e5f29bbcd601de97dfaa76595be4f0203bd266ec79982ca0f03ea  spfi_port.final.def
  e5c5e53c0d5e82728477cd1bb4bae93aa8f0a051f8af3b1dd92777cc7934694c  spfi_port.final.odb
  b2f31d422307b79a04ae1553aaf7ba536d5614e2936f4bdc36ac9d4f2bea5c06  build/flow/final/spfi_port.gds  (7849633 records, dates left out)

All three equal run r23's (checksums of r23's DEF, database and GDS taken
the same way), so release 1.1 rebuilds byte for byte from its commit's
flow, and r23's sign-off report, views and own-check results describe this
layout too.

Sign-off
--------

``make signoff`` (the command without ``--release``, then every own check):

::

  SIGNOFF PASS spfi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are r23's: setup slack +0.293641 ns (func, slow), hold slack
+0.054631 ns (shift, fast), 124.55 mW, IR drop 0.57% (``VSS``). The own
checks passed (SIGN-OFF PASSED at the end of ``make signoff``), among them:

::

  PASS check_scan_shift 8 chains, 6820 flops, lengths 1078/1073/1078/1078/1079/68/683/683 seen as described, 25 s
  PASS check_mbist 12 macros pass, done 2581 core cycles after the start, 11 s
  PASS clock_tree core_clk func slow insertion 2.146 ns skew 0.498 ns, worst clock slew 0.319 ns of 0.40 over 3 modes and 2 corners
  PASS utilization 51.13% without the tree, delay cells and diodes (target 52%, window 51% to 53%), 53.41% with them

The ECO's flow times each of its layouts in a session of its own
(``flow/eco1_timing.tcl``). On this layout, with the same extraction, that
session read +0.294 ns of setup and +0.055 ns of hold, the sign-off's
figures, so its block-wide figures on the ECO's layout compare with the
sign-off's.
