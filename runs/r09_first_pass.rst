r09: the RTL after freeze on the fitted flow, first SIGNOFF PASS
=================================================================

The RTL of commit 6b717f5 (clamp register copies, transmit parity
registered, link reset held on test-mode entry) through the flow of commit
ed8ae56: wire parasitics fitted to r07's extraction, each clamp register
copy placed beside its group, a relay for the far macro leaves, repair
margins of 20% on slew and capacitance, and two ECO rounds on the routed
database. Four threads up to global routing, eight for routing and the
ECO. Run times: placement 116 s, clock tree 87 s, global routing 324 s,
detailed routing 934 s, ECO 480 s, second ECO 451 s, fill 17 s.

.. image:: img/r09_place.png
   :width: 500

.. image:: img/r09_final.png
   :width: 400

The clamp register copies stood at y 369, 519, 1684 and 1196 um in the
strip, at the mean height of their clamps. The maps and the placement of
the units are as in r08.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Note
   * - placement, ideal clocks
     - -0.074
     - TNS -0.583
   * - clock tree
     - -0.013
     - hold +0.051
   * - global route, before repair
     - -2.175
     - fitted parasitics
   * - global route, after repair
     - +0.008
     - 82 diodes
   * - detailed route, extracted at the sign-off's corners
     - -0.356
     - TNS -4.904, hold +0.003
   * - first ECO
     - +0.248
     - 51 cells added, 183 nets routed again
   * - second ECO
     - 
     - 3 cells added, 133 nets routed again

Sign-off
--------

``signoff run signoff/spfi_port.toml -j 10 --record`` on a clean checkout of
commit 3f6637d with the build folder linked::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
      slew/func/slow_1p08V_125C: 0 pins over; worst
           u_txbuf.u_ram_b0_hi.u_macro/A_BIST_DIN[31] 0.5108 ns (at most 0.5952)
    PASS  ir           3 of 3 items passed
      drop/VSS 0.8355 %, drop/VDD_CORE 0.74542 %, drop/VDD_LINK 0.13267 % (at most 1.6)
    PASS  power        189.9 mW on the run test=workload
    PASS  mutants      27 of 30 and 18 of 20 caught
    PASS  drc          3 of 3 items passed, 1210 s
    figures: setup_slack_ns=0.24582 hold_slack_ns=0.045184 synth_cells=48932
    SIGNOFF PASS spfi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against r07: setup from -0.296 to +0.246 ns, hold from +0.007 to +0.045
ns, slew and capacitance misses from 40 and 15 to none.

Own checks (``make own_checks`` on the same layout): ten of eleven pass.
``check_clock_tree`` reads insertion 2.030 ns, skew 0.531 ns and a worst
tree slew of 0.319 ns (0.528 ns in r07) with the relay on the far macro
leaves. ``check_x_after_reset`` fails: 220 unknown samples on ``scan_out``.
Chain 0 ended on ``u_mbist.tx_capture[22]``, an MBIST capture register
without a reset, so ``scan_out[0]`` stays unknown until MBIST runs. The
chain stitching now ends each chain on a flop with a reset; run r10 lays
the block out again with that rule.
