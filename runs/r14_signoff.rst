r14: channel relays, one ECO round, SIGNOFF PASS
================================================

The RTL and placement of r13 (placement stage copied, since its inputs did
not change) with the flow of commit ecc88ce: the far channel of each half
now hangs on a relay buffer of the trunk's kind in the corridor, on a trunk
net of its own, and the ECO lays the trunk again whole as in r10.

.. image:: img/r14_final.png
   :width: 500

The placed picture is r13's (``img/r13_place.png``).

Stage figures (slow corner, setup WNS; hold in brackets):

.. list-table::
   :header-rows: 1

   * - Stage
     - r13
     - r14
   * - placement
     - -0.061
     - -0.061 (same database)
   * - clock tree
     - +0.004
     - -0.000 (+0.050)
   * - global route, after repair
     - -0.001 (-0.031)
     - +0.011 (+0.050)
   * - routed, extracted
     - -0.190 (-0.028)
     - -0.635 (+0.042)
   * - ECO round 1, on its own wires
     - -0.002 (+0.024)
     - +0.226 (+0.045)
   * - ECO round 2
     - not run
     - skipped, nothing to repair

Global route ended with no overflow (``grt.log``, final congestion
report)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          197190         91742           46.52%             0 /  0 /  0
    Metal3          390478        147883           37.87%             0 /  0 /  0
    Metal4          484813        101311           20.90%             0 /  0 /  0
    Metal5          613641         76833           12.52%             0 /  0 /  0
    Total          1686122        417769           24.78%             0 /  0 /  0

The routed figure of r14 is worse than r13's on a few long nets of the
register read path, for example::

    6    0.273    1.714    1.491    3.636 ^ u_regs.read_select[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    1    0.260    2.484    2.608    8.776 v _32383_/Y (sg13g2_nand2_1)

The ECO's repair took them (40 cells added, 175 nets laid again, one
antenna round), and its own view of setup (+0.226 ns) equalled the
sign-off's.

Clock tree (``check_clock_tree``, slow corner over every clock pin):

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion
     - Skew
     - Worst slew
   * - r13 routed
     - 2.007 ns
     - 0.501 ns
     - 0.380 ns (macro relay input), 0.267 ns far channel branch
   * - r13 after ECO round 1
     - not kept
     - not kept
     - 0.488 ns, failed
   * - r14 routed
     - 2.053 ns
     - 0.452 ns
     - 0.182 ns
   * - r14 final
     - 2.050 ns
     - 0.448 ns
     - 0.182 ns

Sign-off on a clean checkout of 756d476, ``signoff run
signoff/spfi_port.toml --record``: SIGNOFF PASS, 29 checks passed (frozen,
rebuilt, levels, faults and record not applicable)::

    figures: setup_slack_ns=0.22611 hold_slack_ns=0.054056 power_mw=167.86
             die_area_um2=3.5375e+06 wire_length_um=3.0321e+06
    drop/VSS       0.74958 % (at most 1.6), 8.99 mV
    drop/VDD_LINK  0.12167 % (at most 1.6), 1.46 mV
    drop/VDD_CORE  0.61375 % (at most 1.6), 7.37 mV at u_txbuf.u_ram_b0_lo.u_macro

Power comes from bench run ``peak`` (20 us window after link-up), with
each macro's full access power less the lowest simulated instance power of
its type added (6.10 mW for a 256x32, 3.29 mW for a 256x16 macro): 167.9
mW, 82.8 mW of it in the macros. Logic cells 37,220, coverage 100% lines
and branches, mutants 27 of 30 and 19 of 20.

Every own check passed on the same layout (``make own_checks``, 13
targets), among them ``check_x_after_reset``, ``check_scan_shift`` (8
chains, 6,820 flops), ``check_mbist`` (2,581 cycles), ``check_mbist_faults``
(8 cases), ``check_parity_faults``, ``check_utilization`` (51.99%) and
``check_views`` on the views that ``make views`` wrote from this layout.
