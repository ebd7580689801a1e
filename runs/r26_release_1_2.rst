r26: release 1.2
================

Release 1.2 is release 1.1's layout (run r24, byte for byte r23's) with the
functional ECO of ``make eco1`` (commit 0761d86): ``RESTARTS`` counts the
entry to INIT at every power-up, and ``TX_PKTS`` counts only end markers
that entered the link (review rows E1 and E2, interface note "Restarts and
transmitted packets").

Failing checks before the fix
-----------------------------

The bench of ``eco/eco1/tb.patch`` on release 1.1's RTL (``signoff run
--only bench`` with the patched bench and ``rtl/``): run ``linkoff`` failed
with 6 errors and ``power_on`` with 1, the other 13 items passed.

::

  ERROR at 9433.3 ns, cycle 1258, in power-up: RESTARTS after the first power-up: register 0x010 reads 0x00000000, expected 0x00000001 under mask 0x0000ffff
  ERROR at 15733.3 ns, cycle 2098, in link off in traffic: RESTARTS after the link-off: register 0x010 reads 0x00000000, expected 0x00000001 under mask 0x0000ffff
  ERROR at 39853.3 ns, cycle 5314, in late power good: RESTARTS after the second power-up: register 0x010 reads 0x00000000, expected 0x00000002 under mask 0x0000ffff
  ERROR at 58153.3 ns, cycle 7754, in 1-byte packets across a link-off: TX_PKTS add up to 400 against 396 end markers taken from the lanes, not 0 to 1 more
  ERROR at 58333.3 ns, cycle 7778, in 1-byte packets across a link-off: RESTARTS after the third power-up: register 0x010 reads 0x00000000, expected 0x00000003 under mask 0x0000ffff
  ERROR at 80653.3 ns, cycle 10754, in power good drops while on: RESTARTS after the power-up that follows a loss of power good: register 0x010 reads 0x00000000, expected 0x00000004 under mask 0x0000ffff
  ERROR at 13813.3 ns, cycle 1842, in link-up after the power-on start: RESTARTS after test mode and a power-up: register 0x010 reads 0x00000001, expected 0x00000002 under mask 0x0000ffff

With the patched RTL the bench passes, 15 of 15 items, its 11 runs in
4.2 s of simulation. On the patched RTL the 1-byte run reads 397 packets
counted against 396 end markers taken from the lanes, the one cycle that
the link reset cuts off at a link-off.

Mutant 111 (``~in_run`` inverted in ``u_lane_tx.next_pops``) was applied
by hand to the patched RTL, and every run passes with it. It differs at
the pins only when the port enters RUN without the PCS having taken a
READY cycle: the entry that it drops is then always a FILL (credit is still
zero, and the FCT request is registered a cycle after ``link_run``), so
the pins show one FILL fewer after the READY cycle and the rest one cycle
earlier. Data, FCTs, VCS, handshake cycles and the far end's credit are
the same, and the interface note allows FILL anywhere and sets no start-up
latency, so no check that follows the note tells it apart. ``power_on``
now checks the far end's credit after such a handshake (120 words per VC),
which both RTLs pass.

The ECO
-------

::

  changed endpoints 2                       (flow/eco_patch.py)
     u_counters.tx_event$_DFF_PN0_ D
     u_regs.u_restarts_gate.u_cell GATE
  cell_added eco1_buffer_0 sg13g2_buf_4 for eco1_cell_0/A from net20642
  cell_added eco1_cell_2 sg13g2_inv_4 from u_pwrctl._51_
  cell_removed _17176_ sg13g2_nand2_1
  cell_removed _17175_ sg13g2_a21oi_1
  48738 nets held as special nets, 46 left to the router, 10 of them laid again for wires over new cells
  nets_spliced 23  nets_replaced 10  antenna faults none
  func slow setup through new cells 2.105 limit 0.226, block 0.2936   (flow/eco1_timing.tcl)
  func fast hold through new cells 0.447 limit 0.054, block 0.0550

The five gates of the patch (``nand2_1`` and ``inv_1`` for the transmit
event, ``inv_4``, ``o21ai_1`` and ``nand3b_1`` for the RESTARTS enable)
and one ``buf_4`` stand in fill space: the inverter of ``link_start``
beside ``u_pwrctl`` in the clamp strip's neighbourhood at (234, 1062) um,
the buffer that taps the ``link_up`` copy at (670, 1436) um, and the other
four beside ``u_counters.tx_event`` and the RESTARTS gate at (745 to 777,
1225 to 1255) um. The new cells took 17 s and the routing in the scratch
session 84 s.

Pictures of the three windows, the new cells outlined in red, the routing
layers shown: ``runs/img/r26_eco1_cells_0.png`` (the inverter), ``_1``
(the buffer) and ``_2`` (the other four).
The whole routed layout is ``runs/img/r26_final.png`` (``flow/picture_gds.py``
on the ECO's GDS).

Sign-off
--------

``signoff run signoff/spfi_port_eco1.toml --record`` (SIGNOFF PASS, 30
checks, which wrote the configuration's rows of ``runs/signoff.csv``), then
``--release`` on the same layout. The frozen table against release 1.1's
database:

::

  PASS  frozen       8 of 8 items passed
        ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, clock_tree 0, layer/TopMetal1 0,
        frozen.except allows 2 changes (the swept gates)
  cells_added 6  cells_removed 2  cells_moved 0  cells_resized 0  nets_rerouted 25
  PASS  equiv        6852 of 6852 registers' next states proved equal to the synthesised netlist
  PASS  rtl          6932 of 6932 registers' next states proved equal to the RTL
  PASS  goals        cells_added 6 (at most 10), nets_rerouted 25 (at most 50), power_mw 124.55 (at most 150),
                     setup_slack_ns 0.29364 (at least 0.226), hold_slack_ns 0.05497 (at least 0.054)

Timing, setup / hold in ns, extracted, every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.1 (r23)
     - Release 1.2 (r26)
   * - func slow
     - +0.2936 / +0.0917
     - +0.2936 / +0.0917
   * - func typ
     - +1.9474 / +0.1457
     - +1.9474 / +0.1458
   * - func fast
     - +2.6778 / +0.0547
     - +2.6778 / +0.0550
   * - linkoff slow
     - +0.2936 / +0.0917
     - +0.2936 / +0.0917
   * - linkoff typ
     - +1.9456 / +0.1457
     - +1.9456 / +0.1458
   * - linkoff fast
     - +2.6733 / +0.0547
     - +2.6733 / +0.0550
   * - shift slow
     - +4.3195 / +0.0917
     - +4.3195 / +0.0917
   * - shift typ
     - +5.6896 / +0.1457
     - +5.6896 / +0.1458
   * - shift fast
     - +6.4094 / +0.0546
     - +6.4094 / +0.0550

Power and drop:

::

  power_mw 124.553 (release 1.1 124.554), clock network 19.066, macros 82.786
  drop/VSS       0.56742 % (at most 1.6), 6.81 mV at place20052 (639.724, 1856.36)
  drop/VDD_CORE  0.536 % (at most 1.6), 6.43 mV at u_txbuf.u_ram_b0_lo.u_macro (604.375, 1941.41)
  drop/VDD_LINK  0.1025 % (at most 1.6), 1.23 mV at clkbuf_leaf_16_clock_branch_link1_net (201.84, 687.452)

Clock tree (``check_clock_tree``): insertion 2.145 ns and skew 0.497 ns at
the slow corner (release 1.1: 2.146 and 0.498), worst clock slew 0.319 ns;
the clock leaf net ``clknet_leaf_11_clock_branch_band_net`` is one of the
nets laid again, since its Metal2 wire crossed a new cell.

Own checks on the ECO's layout (``make eco1_own_checks``): every gate-level
and layout check passed (scan shift through all 8 chains, isolation, x
after reset, receive latency, MBIST and its faults, parity faults, clock
tree, link clocking, TopMetal2, utilization 51.13%, link diodes). The run
was stopped before the views' part, which ``make eco1_views`` then wrote
anew (636 s), because the command line's ``SCAN_DESCRIPTION`` had started
release 1.1's flow again from its scan stage (the own checks no longer set
it). The whole chain, views and read-backs included, ran from a clean
checkout (below).

Clean checkout
--------------

A clone of commit 0761d86 in an empty build folder ran ``make
eco1_release``. It built release 1.1 (stages 58 min together, detailed
routing 30 min 53 s) with the final DEF and database of r24, and the ECO,
whose layout digest is this run's:

::

  04346ae0111fc9e91d070fbec9e912e963c4124c6399da46b6b47e1760173c53  spfi_port.final.def
  44417592d3e91eef776d100e388ffb59db729ffcb308158569858c2cdae49561  spfi_port.final.odb
  b9bc5aff9cb0571223e9e403a318ee7db410b7fa95db89d11ba3d33cb7efd05d  build/eco1/flow/final/spfi_port.gds  (7850454 records, dates left out)

The views were written (666 s), but the sign-off's make stopped at once:

::

  rm: cannot remove 'build/flow/synth/settings.txt.new': No such file or directory
  make[1]: *** [Makefile:64: build/flow/synth/settings.txt] Error 1

The recipe ran the sign-off's make and the views' make side by side, and
both rewrote the flow's settings files. Commit 8699adf calls the command
directly there. In the same clone, checked out at 8699adf, ``make
eco1_release`` rebuilt nothing up to the GDS (the digest above again), and
ended on ``RELEASE 1.2 PASSED`` in 48 min 35 s:

::

  SIGNOFF PASS spfi_port_eco1: 31 passed; not applicable: rebuilt, levels, faults
  PASS check_views 6 read-backs of build/eco1/flow/views

Not run or left open
--------------------

- No repair step of the resizer runs in the ECO: the new cells are sized and
  buffered by rule, and ``flow/eco1_timing.tcl`` stops the flow if the
  finished layout misses the goals. It met them here with 2.1 ns of setup
  to spare through the new cells.
- The detailed router's first pass on the released database reported 1,900
  Metal1 spacing faults that its own checker does not find on the same
  database; the cause was not found, and the scratch session avoids it.
