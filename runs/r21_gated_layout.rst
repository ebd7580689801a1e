r21: first routed layout with clock gates
==========================================

Run r21 built commit c6c88ce with ``make gds``: the gated RTL (111 gates,
the MBIST captures per macro) and the clock tree with per-gate padding, on
r14's placement scripts. The whole sign-off then ran with ``--record``.

Result
------

The sign-off passed every check but the drop analysis::

  PASS  power        4 of 4 items passed, 445 s
  PASS  slack        63 of 63 items passed, 458 s
  ERROR ir           1 of 3 items passed, 723 s
          error drop/VSS: power.sources: ['TopMetal1', 596.2, 515.09] lies on no wire of VSS
  PASS  goals        3 of 3 items passed, 0 s
  figures: power_mw=124.02 setup_slack_ns=0.060551 hold_slack_ns=0.038842
  SIGNOFF FAIL spfi_port (not signed off): 28 passed; failed: ir

Power fell from 167.86 to 124.02 mW, below the 150 mW goal. Two faults
remained:

- The floorplan sizes the link region from the link's cell area, and the
  lane skid entries lost their enable multiplexers with the gates, so the
  region came out 16.32 um narrower (197.76 against 214.08 um) and the
  macros, corridor and core grid moved west with it. The core's taps moved
  (16.32 um west, the eastern ``VDD_CORE`` tap 29.28 um east), and the tap
  list that the sign-off reads was r14's. ``make
  power_sources`` now writes the new places.
- Setup and hold slack (+0.061 and +0.039 ns) are below release 1.0's
  (+0.226 and +0.054 ns), which release 1.1 must keep. The ECO repaired to
  its margins of 0.1 and 0.05 ns, and the flow's extraction after the round
  read the sign-off's slacks within 1 ps, so the margins are now 0.25 and
  0.065 ns.

The detailed route kept what global route promised: setup went from
-0.049 ns after global route to +0.047 ns extracted, which r14 lost by
0.646 ns. The fix of the global route's repair (slew held to half the
kit's limit) is one of the two causes found; r22 adds the other, the
register file's placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r21
   * - Power, peak workload (mW)
     - 167.86
     - 124.02
   * - of which registers / clock network / combinational (mW)
     - 40.67 / 37.65 / 6.74
     - 16.81 / 18.82 / 5.59
   * - Macros, simulated plus drop-budget addition (mW)
     - 82.79
     - 82.80
   * - Logic cells (sign-off ``size``)
     - 37,220
     - 34,621
   * - Placed cells
     - 50,547
     - 47,824
   * - Cell area (um2) / sign-off utilization
     - 861,539 / 53.85%
     - 838,498 / 53.19%
   * - Wire length (m) / vias
     - 3.032 / 379,119
     - 2.970 / 361,669
   * - Setup WNS at placement / clock tree / global route (ns)
     - -0.061 / -0.000 / +0.011
     - -0.086 / +0.002 / -0.049
   * - Setup / hold WNS routed and extracted, before the ECO (ns)
     - -0.635 / +0.042
     - +0.047 / -0.112
   * - ECO cells added / nets laid again
     - 40 / 175
     - 42 / 455
   * - Sign-off setup / hold (ns)
     - +0.226 / +0.054
     - +0.061 / +0.039

The ECO's 455 nets are mostly hold repairs at gated registers (the fast
corner's worst was ``u_txbuf.u_sched.end_select[6]`` into
``u_txbuf.capture_flag1[4]``, -0.112 ns) and the trunk nets, which every
round lays again whole. The own checks, the clock tree's insertion and skew
among them, were not run on r21, since r22 replaced it.

With the new tap places, ``signoff run --only ir`` on r21's layout passed:
``VDD_CORE`` 0.53%, ``VDD_LINK`` 0.09% and ``VSS`` 0.56% of drop (r14:
0.61%, 0.12% and 0.75%), against the 1.6% limit.
