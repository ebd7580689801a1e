spfi_port test access
=====================

``spfi_port`` has two test features: eight scan chains through every flip-flop
but those of the power sequencer, and a memory test of the 12 buffer macros
that runs from APB. The scan chains are stitched by the placement stage and
described in DEF ``SCANCHAINS`` form. The memory test is the RTL unit
``spfi_mbist`` and needs no test pin. The ports and registers named here are
specified in the interface note (spfi_port interface).

Scan
----

Pins and settings
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Functional use
   * - ``test_mode``
     - 1, raised 16 ``core_clk`` cycles before the first shift
     - 0
   * - ``scan_en``
     - 1 while shifting, 0 for the capture cycle
     - 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain i from ``scan_in[i]`` to ``scan_out[i]``
     - unused
   * - ``core_clk``, ``apb_clk``
     - 25 MHz (40 ns) each
     - 133 MHz and 50 MHz
   * - ``core_rst_n``, ``apb_rst_n``
     - 1
     - as in the interface note
   * - ``VDD_LINK``
     - on
     - either

``test_mode`` drives ``link_iso`` low, opens the link clock gate and stops
the power sequencer as soon as it rises. The link reset and the clamps are
held for 16 ``core_clk`` edges more, so that the link registers see their
reset on a running clock, and only on the 16th edge is the link reset
released and every clamp opened. Until then chains 6 and 7 shift nothing,
so the tester must clock 16 cycles with ``test_mode`` high before it starts
to shift. From then on the link domain shifts like the core. ``VDD_LINK``
must be on for test, because two chains lie in the link domain and enter
and leave it through the gates of ``u_iso``. The timing of shift is the
``shift`` mode of the constraints: both clocks at 40 ns and 10 ns of budget
on each side of the scan pins.

From release 1.1 on, 3,801 core and 800 link flip-flops are clocked
through 111 clock gates of their register groups (``sg13g2_slgcp_1``).
``scan_en`` is every gate's test enable, straight from the pin for the 99
core gates and through the core-to-link path of ``u_iso`` for the 12 link
gates, so while ``scan_en`` is high every gated flip-flop is clocked on every
edge and shifts like any other. In the capture cycle (``scan_en`` low) a
gate passes the edge only if its functional enable is set, so a gated
flip-flop whose group does not load in that cycle keeps its shifted value.
The ``shift`` mode of the constraints holds ``scan_en`` at 1, which times
every gated flip-flop's shift paths with its gate open.

No gate stands at the ``scan_out`` pins. Each pin is driven from the last
flip-flop of its chain through buffers only, and for chains 6 and 7 through
a clamp of ``u_iso`` as well, so it follows that flip-flop in every cycle,
whatever ``scan_en`` is. The tester may compare ``scan_out`` whenever it
shifts. Chains 6 and 7 read 0 while the clamps are on. Every chain ends on
a flip-flop that is known from the core reset on (see Chains). In
functional use ``check_x_after_reset`` saw every ``scan_out`` of the r14
final netlist known from the second ``core_clk`` edge of the reset to the
end of its watch, 200 cycles after the release.

Chains
~~~~~~

Each chain stays within one power domain and one clock, so the chains need no
lockup latch. The order of the flip-flops along a chain follows their
placement, so it changes with every layout and is read from the scan
description of that layout.

The placement stage ends each chain on the flip-flop of its own kind (core,
``apb_clk`` or link) nearest to the chain's tail that settles after reset.
A flip-flop settles when it has a reset and everything that reaches its D
input, or the enable of the clock gate that clocks it, through logic is a
port, a tie or a flip-flop that settles in turn. A flip-flop without a
reset settles only as a synchronizer stage whose D comes from a port or
straight from a settling flip-flop. No chain ends on the first stage of a
synchronizer, nor on a flip-flop whose output reaches a reset pin directly
or through buffers. Where no flip-flop of its kind settles, as in the link
domain of r14, a chain ends on its last flip-flop with a reset whose D input
no macro output reaches. The link flip-flops are reset by the link reset,
which the power sequencer holds from the core reset on.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Flip-flops on r14
     - Last flip-flop on r14
   * - 0
     - core
     - ``core_clk``
     - 1,078
     - ``u_core_rst_sync.stage2$_DFF_PN0_``
   * - 1
     - core
     - ``core_clk``
     - 1,077
     - ``u_counters.rx_event_err$_DFF_PN0_``
   * - 2
     - core
     - ``core_clk``
     - 1,078
     - ``u_counters.rx_event$_DFF_PN0_``
   * - 3
     - core
     - ``core_clk``
     - 1,077
     - ``u_counters.rx_event_vc[0]$_DFF_PN0_``
   * - 4
     - core
     - ``core_clk``
     - 1,076
     - ``u_counters.rx_event_vc[1]$_DFF_PN0_``
   * - 5
     - core
     - ``apb_clk`` (APB side of the bridge)
     - 68
     - ``u_apb.u_apb_rst_sync.stage2$_DFF_PN0_``
   * - 6
     - link
     - ``core_clk`` through the link clock gate
     - 683
     - ``u_link.u_lane_tx.g_entry[4].stored[51]$_DFFE_PN0P_``
   * - 7
     - link
     - ``core_clk`` through the link clock gate
     - 683
     - ``u_link.u_lane_tx.g_entry[6].stored[51]$_DFFE_PN0P_``

Chains 0 to 5 end on flip-flops that settle (the second stages of the core
and APB reset synchronizers and four packet event registers of the
counters), and chains 6 and 7 on entries of the lane output queue. The two
reset synchronizer stages reach the reset pins through the test-mode
bypass, not through buffers only, so the rule against reset drivers did not
exclude them; they stay on the chains in any case, and in test mode the
bypass takes the resets from the pins. The
placement stage lists the chain ends in its scan chain summary, and the
scan description holds the same order.

The 32 flip-flops of ``u_pwrctl`` are on no chain, and the 8 chains hold
the other 6,820 (r14). The 32 are the four copies of the clamp register,
the link clock enable, the link reset release, the power request, three
bits of sequencer state, a four-bit wait counter, the two stages of the
power good synchronizer and the 16 stages that count the cycles of test
mode. Shifting them would close the clamps or ask the board to switch the
supply.

The hand-off views hold two scan files:

- ``spfi_port.scandef``, the scan description that the layout flow writes:
  one chain per ``- chainN`` entry, with ``PARTITION`` naming the clock,
  ``START PIN scan_in[N]``, the ``ORDERED`` flip-flops in shift order from
  the scan input, each as ``(IN SCD) (OUT Q)``, and ``STOP PIN scan_out[N]``.
- ``spfi_port_scan.rst``, the chain table of that layout, written by
  ``flow/views_scan.tcl`` during ``make views``. For every chain it gives the
  scan pins, the length, the first and last flip-flop, and the domain and
  clock, which the script reads from the supply pin and the clock net of each
  flip-flop of the chain in the final database. It lists the flip-flops that
  are on no chain. The script stops the view build when a chain spans two
  domains or two clocks.

The chip top times the scan ports at the shift clock with the shift-mode
timing models ``spfi_port_shift_{slow,typ,fast}.lib`` and their early models,
and the SDC ``spfi_port_shift_<corner>.sdc``, which leaves 10 ns of the 40 ns
shift clock outside the block on every scan pin. The read-back of the views
holds each scan group through the models within 4.0 ps of the block timed
with its derates (r16).

A shift of a marker through every chain of the final netlist is checked by
``check_scan_shift``, which saw every chain of r14 at the length that its
scan description gives (6,820 flip-flops in all).

Memory test
-----------

``spfi_mbist`` tests all 12 macros at once through their BIST ports, with
the write side on port A and the reads on port B. Each macro gets March C-
over its 256 addresses, B being the background (0x5555 on even and 0xAAAA
on odd addresses) and ~B its complement:

1. upward, write B,
2. upward, read B and write ~B,
3. upward, read ~B and write B,
4. downward, read B and write ~B,
5. downward, read ~B and write B,
6. downward, read B.

In elements 2 to 5 the read of an address takes one cycle and its write the
next, so an element takes 512 cycles and the first and last 256 each.

The read data of every macro is captured in a register with no logic in
front of it and compared two cycles after the read. A macro fails when any
compare differs in any bit, and its ``MBIST_FAIL`` bit stays set until the
next start.

Starting and reading
~~~~~~~~~~~~~~~~~~~~

Software writes 1 to ``MBIST_START`` (``CTRL`` bit 1) and polls ``STATUS``
until ``MBIST done`` is set.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``CTRL`` (0x004)
     - 1 ``MBIST_START``
     - write 1 to ask for a test; reads 0
   * - ``STATUS`` (0x008)
     - 8 busy, 9 done, 10 pass, 11 refused
     - busy while the test runs; done and pass when it ends; refused when the
       start was not taken
   * - ``MBIST_FAIL`` (0x014)
     - 11:0
     - one bit per macro, 1 for a failing macro

A new start clears done, pass, refused and ``MBIST_FAIL``. The bits of
``MBIST_FAIL`` are in this order:

.. list-table::
   :header-rows: 1

   * - Bits
     - Buffer
     - Macros
   * - 0, 1, 2
     - transmit, bank 0
     - ``u_txbuf.u_ram_b0_lo``, ``_hi``, ``_flag``
   * - 3, 4, 5
     - transmit, bank 1
     - ``u_txbuf.u_ram_b1_lo``, ``_hi``, ``_flag``
   * - 6, 7, 8
     - receive, bank 0
     - ``u_rxbuf.u_ram_b0_lo``, ``_hi``, ``_flag``
   * - 9, 10, 11
     - receive, bank 1
     - ``u_rxbuf.u_ram_b1_lo``, ``_hi``, ``_flag``

What must hold
~~~~~~~~~~~~~~

The start is taken only while the link is OFF with the clamps on, both
buffers are empty and no ``s_axis`` packet is open. Otherwise ``MBIST
refused`` is set and nothing else happens. The conditions are checked again
after 8 cycles, since a beat taken in the cycle of the start still drains
into the buffer. While the test runs:

- ``core_clk`` runs and ``core_rst_n`` stays high. A core reset ends the test
  without a result.
- ``test_mode`` and ``scan_en`` stay low.
- The port holds ``s_axis_tready`` and ``m_axis_tvalid`` low, and a write of
  ``LINK_ON`` takes effect only after the test.

At the end the pointers and end-word maps of both buffers are cleared, so
the buffers are empty whatever the macros hold.

Sequence and length
~~~~~~~~~~~~~~~~~~~

Every macro runs the same sequence in the same cycles, so the test takes as
long for all 12 as for one.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - start taken, user sides held
     - 1
   * - wait for the buffers to drain, conditions checked again
     - 8
   * - BIST enables raised, then one idle cycle with both memory enables low
     - 2
   * - six march elements: 256 + 4 x 512 + 256
     - 2,560
   * - BIST enables dropped after an idle cycle, buffers cleared, done set
     - 3
   * - total
     - 2,574

We measured the length with the memory-test bench of ``check_mbist`` (a
write of ``MBIST_START`` over APB, then ``STATUS`` polled until done): 2,581
core cycles from the end of the write to the read that shows done, on the
netlist synthesized from the March C- RTL (run r13), with all 12 macros
passing. ``check_mbist`` counted the same 2,581 cycles on the final
netlist of r14, with all 12 macros passing. The bench's ``mbist`` run on
the RTL saw busy end 2,544 to 2,592 cycles after its start write, depending
on where its polling read fell. The 7 cycles over the table's 2,574 are the
APB write, the synchronization into ``core_clk`` and the polling. At
133 MHz the test takes 19.4 us.
