Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan against the requirements added cases R1 to R6, and the
specification work added S1 to S3. Rows P1 to P5 are changes to the frozen
RTL, each made for a line of a sign-off report, a failing bench run or a
failing check. Change P5 (clock gating) changes the clock structure, so its
plan was reviewed in the same way before its RTL, and G1 to G5 are the
faults that review showed. Rows E1 and E2 are faults found after release
1.1 by reading the RTL against the interface note, fixed by the functional
ECO of release 1.2 on the frozen layout, and rows E3 and E4 faults of
release 1.2, fixed by the functional ECO of release 1.3 on release 1.2's
layout. Each
row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it.
A run named here is a run of the testbench (``+test=NAME``) unless it is a
flow or sign-off run. Every bench run named here passed at commit e70cb13,
and those of rows P1 to P4 on the changed RTL. Checks that need a layout
ran on run r14.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All VCs interleave 64-byte packets. The end marker sits in word 8, and
       its flags reach the arbiter two or three cycles after the next grant
       was due, so every VC switch idles and a packet takes 11 to 12 cycles.
       The receive output has the same loop.
     - high
     - End-word maps in flip-flops beside both buffers, read when the read is
       issued.
     - ``workload`` (figure at most 900); ``rxframe`` (8-byte packets on all
       VCs, one beat per cycle)
   * - 2
     - VC 5 has 2 words of credit, and arbitration grants four cycles before
       the first word leaves, so 4 words go out against 2 credits and
       overwrite the reserved word.
     - high
     - Credit is spent at arbitration, and a cycle is granted only if its
       credit covers the words that it starts.
     - scheduler model; ``rxframe`` (far end advertising one FCT at a time)
   * - 3
     - The far end streams 60-byte packets round robin. Every last cycle is
       full, no lane slot is free, and no FCT is sent while data flows.
     - high
     - An FCT request that has waited 16 cycles takes the first slot of the
       next cycle ahead of data.
     - ``rxframe`` (60-, 62- and 63-byte packets both ways)
   * - 4
     - A code error in cycle 3 of a 64-byte packet ends it with EEP, but
       cycles 4 to 9 carry no VCS and are delivered as a new good packet.
     - high
     - Every framing or code error restarts the link, and received data is
       discarded until the handshake completes.
     - ``errors`` (a code error at every character of a packet)
   * - 5
     - A lost FCT, or a link-off while the far end holds 56 unused credits,
       leaks credit for good or doubles it after power-up.
     - high
     - INIT/READY restart on link reset, framing or code error, 64 cycles of
       no valid, or INIT received. Only FCTs after the far end's handshake
       count.
     - credit model; ``errors``, ``linkoff``
   * - 6
     - A clock trunk from a north-edge root cannot cross the macro rows and
       detours about 1.2 mm, so insertion reaches 3.4 to 4.0 ns.
     - high
     - A 70 um corridor through every macro row, ``core_clk`` mid-west with
       the root in the clamp strip, a trunk along the central band.
     - floorplan check; ``check_clock_tree`` (r14: insertion 2.050 ns,
       skew 0.448 ns)
   * - 7
     - A write-stage flop with 0.33 ns clock-to-output drives ``A_DIN`` with
       1.05 ns of hold. The whole 0.6 ns skew window as macro offset still
       leaves -0.17 ns.
     - medium
     - Macros clocked about 0.25 ns early and one hold delay cell per
       distinct macro input net.
     - sign-off hold at slow and fast corners (r14: +0.054 ns)
   * - 8
     - In ``shift`` the clamps are on after reset, so every link chain reads
       0, and power-control flops on a chain toggle the clamps.
     - medium
     - ``test_mode`` forces the clamps open and ``link_iso`` low, and the
       power-control flops stay off the chains.
     - ``check_scan_shift``; floorplan check (chains)
   * - 9
     - At 6 VCs, 85-word regions overrun bank 0, TDEST 7 addresses past the
       buffer, and a VCS naming VC 10 lands in VC 2.
     - medium
     - Regions of ``2 * floor(256 / NUM_VC)`` words; TDEST at or above
       ``NUM_VC`` dropped and counted; a VC number at or above ``NUM_VC`` is
       a framing error.
     - ``txrules``, ``errors``
   * - 10
     - The PCS takes characters 15 cycles in 16, so a paced loopback reads
       960 against a goal of 900.
     - medium
     - The figure is measured with valid and ready high; a paced run checks
       function.
     - ``workload``, ``paced``
   * - 11
     - Adding each macro's full power on top of its simulated power counts
       half of it twice.
     - low
     - Add full power less the lowest simulated power of the macro type.
     - sign-off power and ir (r14, peak workload)
   * - R1
     - The link is off and ``VDD_LINK`` removed. After fixed waits the
       clamps open onto an unpowered domain, and only then does
       ``link_iso`` fall and the board start the supply.
     - high
     - ``link_pwr_req`` out and ``link_pwr_good`` in. The sequencer waits for
       power good before it starts the link clock, runs the link reset and
       opens the clamps.
     - ``linkoff`` (power good late and dropping)
   * - R2
     - Port B is reset and its current VC returns to 0 while port A keeps VC
       3. A's next packet is also for VC 3 and carries no VCS, so B stores it
       in VC 0.
     - high
     - The first cycle with data or an end marker after every restart starts
       with VCS, and the receiver treats data before it as a framing error.
     - ``errors`` (first data cycle without VCS)
   * - R3
     - A one-bit transmit map cannot tell a 64-byte packet (ends in cycle 9)
       from a 70-byte one (needs cycle 10), since both set the same bit.
     - high
     - Two more bits per transmit map entry give the byte pair of the end
       marker.
     - scheduler model; ``rxframe`` (a 64-byte and a 70-byte packet end in
       their own cycles; every length from 1 to 70)
   * - R4
     - TDEST may change between beats. A VC 1 packet without TLAST followed
       by a long VC 0 packet deadlocks against the far end's packet-locked
       receive output.
     - high
     - TDEST must stay constant within a packet. A change ends the open
       packet with EEP and counts an error.
     - ``txrules``
   * - R5
     - With ``VDD_LINK`` at 0 V, core nets into the link region stay high and
       back-power the domain through antenna diodes on its supply.
     - high
     - Every core-to-link signal is gated low by ``u_iso`` while the link is
       off. The link reset and clock are driven low by the core instead. A
       check on the final netlist that no ungated core net has a diode on
       ``VDD_LINK`` is still to be written with the routing stage.
     - not built yet (routing stage)
   * - R6
     - Repeated restarts give away the receive word reserved for EEP: 8 FCTs
       after a drain advertise 64 words, and a third restart has no room.
     - high
     - An FCT is requested only while region less 1, less stored words, less
       outstanding credit is at least 8.
     - credit model; ``errors`` (fill, restart, drain, refill, restart)
   * - S1
     - With the read pointers and arbitration in the link domain, a link
       power-off loses the pointers of packets that are kept, and every VC
       switch waits for a round trip through the clamps.
     - high
     - Arbitration, read pointers and transmit credit in the core
       (``spfi_tx_sched``); the link renders the cycle.
     - ``linkoff`` (packets kept across link-off), ``workload``
   * - S2
     - The receive output cannot tell at read time that the next word holds
       only an end marker, so a packet of a multiple of 8 bytes costs a
       bubble.
     - medium
     - A second receive map bit marks an end marker at byte 0.
     - ``workload``, ``rxframe``
   * - S3
     - The word generator's read latency is four cycles, so a two-entry
       skid on ``lane_tx_ready`` overflows.
     - medium
     - An 8-entry output queue with credits back to the scheduler.
     - ``paced``
   * - M1
     - A side that restarts drops the far end's VCS as a framing error in
       INIT, so every restart caused a second one.
     - medium
     - VCS received in INIT and READY is dropped like data.
     - credit model (fault variant fails, corrected model passes); ``errors``
       (VCS-led data cycles during INIT give exactly one restart)
   * - M2
     - Descriptors and FCTs issued against the old run are still queued when
       the link runs again, and a far end's late READY and FCTs carry a side
       into RUN with credit of a dropped run: double credit.
     - high
     - INIT is held for 1,024 cycles after a restart; queued descriptors are
       dropped in INIT and READY.
     - credit model; ``errors`` (INIT then READY with no hold, and stale READY
       and FCT after our restart: no credit counted until new FCTs arrive)
   * - M3
     - An FCT in the far end's first RUN cycle reaches the core before
       ``link_run`` and is lost.
     - medium
     - ``fct_rx_*`` are registered at R3 in step with ``link_run``.
     - credit model; ``errors`` (FCTs in the far end's first RUN cycle count
       exactly)
   * - M4
     - After an error end marker fills the reserved word, ``R - 1 - stored``
       wraps in unsigned arithmetic and requests an FCT the buffer cannot
       take.
     - high
     - The request compares ``stored + outstanding + 8 <= R - 1``.
     - credit model; ``errors`` (reserved word over repeated restarts)
   * - M5
     - An end marker in the first byte of its pair renders the pad byte as a
       data character and starts an extra packet at the far end.
     - high
     - ``txd_data_len`` ends at the end marker.
     - scheduler model; ``rxframe`` (every length from 1 to 70)
   * - P1
     - Run r07, ``func`` at the slow corner: one always-on register in
       ``u_pwrctl`` drives all 351 clamps along the 2 mm clamp strip, and
       its path through the receive clamps and the write stage's parity
       misses setup at ``u_rxbuf.bank1_wr_flag[15]`` by 0.296 ns (12
       endpoints).
     - high
     - Four copies of the clamp register in ``u_pwrctl``, one per clamp
       group, loaded under the same condition and kept apart in synthesis,
       so that each can stand beside its group. No timing exception.
     - four distinct copies in the synthesized netlist; ``linkoff``,
       ``regs``; ``check_isolation``; sign-off setup (r14: +0.226 ns)
   * - P2
     - Run r07, ``linkoff`` at the slow corner: the parity compare of the
       captured transmit read data is one cone from the capture registers
       at the macro pins to ``u_txbuf.evt_tx_parity``, -0.197 ns (3
       endpoints).
     - medium
     - Byte compares registered beside the capture registers; the event and
       ``ERR`` bit 10 follow one cycle later.
     - bench runs that read ``ERR`` find bit 10 clear;
       ``check_parity_faults`` sets it from a flipped parity bit in a macro
       model on the final netlist; sign-off setup (r14: +0.226 ns)
   * - P3
     - A simulation starts with the link reset already low, so it never
       falls, and OFF keeps the link clock stopped. ``test_mode`` then
       releases the reset, starts the clock and opens the clamps at once,
       and the link's unreset output words reach the receive buffer
       (``regs`` from random starts, 21 of 400 seeds).
     - medium
     - Test mode keeps the link reset and the clamps for 16 cycles of the
       running link clock, as RESET does, so every release of the link
       reset follows 16 clock edges with the reset held.
     - ``regs`` from random starts (400 seeds pass); ``power_on`` (both
       resets low from time zero)
   * - P4
     - ``check_mbist_faults`` on the netlist: a stuck address bit 3 in
       ``u_txbuf.u_ram_b0_hi`` passes the memory test, since its four passes
       of write and read leave rows with equal backgrounds holding equal
       data.
     - medium
     - March C- in ``spfi_mbist`` (six elements, reads on port B and writes
       on port A, 2,560 cycles of access).
     - ``check_mbist_faults`` (stuck cells, aliases of like and unlike
       background, stuck address bits 0, 3 and 7, each found in exactly its
       macro, on the netlist synthesized in run r13); ``mbist``; ``check_mbist``
   * - P5
     - Run r18, the power report of release 1.0.1 on bench run ``peak``:
       167.9 mW, of which 40.7 mW in registers and 37.7 mW in the clock
       network. Every flip-flop is clocked in every cycle, and 4,986 of them
       load through an enable, most of them in few cycles (the end-word maps'
       2,560 flip-flops change in about one cycle in 32).
     - medium
     - 111 clock gates on the idle register groups, 99 in the core and 12 in
       the link (see "Clock gating" in the specification), each on a gated
       branch of its zone in the clock tree.
     - every bench run; sign-off power on the release 1.1 layout;
       ``check_clock_tree``; ``check_scan_shift``
   * - G1
     - Bench run ``power_on`` from a random start
       (``+verilator+rand+reset+2``) with the counters gated by their load
       conditions alone: 8 of seeds 1 to 60 read a counter as nonzero after
       reset (seed 5: ``TX_PKTS`` reads 0xbb38b012). A simulation that starts
       in reset sees no falling edge, the gate's enable is low, and the
       gated flip-flops get no clock edge to reset them.
     - medium
     - The enables of the core's gated groups also hold the gate open while
       the core reset is asserted. The link's gated groups (skid entries,
       hold bytes) are written before they are read and need no such term.
     - ``power_on``, ``regs`` and ``resets`` from random starts (100 seeds of
       ``power_on`` passed on the changed RTL)
   * - G2
     - The plan gated the register file by its write strobes. ``start_reg``
       of ``CTRL`` is loaded in every cycle and would stay set after one
       start, and ``ERR``, ``RESTARTS``, ``TX_DROPPED`` and ``TX_FMT_ERR``
       are also changed by hardware events, which a gate opened only for the
       write would lose.
     - medium
     - Each register's gate opens for its write and for every event that
       changes it. ``CTRL`` and ``read_select`` stay ungated.
     - ``mbist``, ``errors``, ``txrules``, ``regs``
   * - G3
     - A gate hangs on the gated branch of one zone, and balancing pads whole
       branches only. On r14's placement 73 of 95 planned groups spread over
       two or three zones, the MBIST captures of one buffer over three channel
       sides, and a trial layout (run r19) put
       ``u_mbist.tx_capture[67]`` at 3.19 ns of insertion after global route,
       five tree levels below its gate, against a 3.0 ns limit and 0.15 ns of
       skew headroom.
     - high
     - The MBIST captures have one gate per macro (12 in place of 2), and
       the early gates of each gated branch are padded in front of their
       clock pin to the branch's latest gate before the branches are
       balanced.
     - per-gate lines of the clock tree's ``balance.txt``;
       ``check_clock_tree`` on the release 1.1 layout
   * - G4
     - An MBIST capture gate opened on ``S_RUN`` misses the last read, whose
       capture edge ends ``S_DRAIN``, and ``MBIST_FAIL`` then reads 0xFFF.
       The plan also said that every gated flip-flop has a reset, which the
       MBIST captures and the APB response do not.
     - low
     - The captures' gates open on ``compare_1``, the cycle after each read.
       The specification names the gated groups without a reset.
     - ``mbist``, ``check_mbist``, ``check_mbist_faults``,
       ``check_x_after_reset``
   * - G5
     - The plan's figures: about 4,300 gated flip-flops and 15 to 20 mW of
       clock power recovered. The listed groups hold 4,645 bits, and the
       leaf buffers that feed them draw 16.4 of the 24.3 mW of leaf power, so
       13.7 to 20.9 mW is the range. A closed gate still draws about 2.8 uW.
     - low
     - The specification gives the counts from the synthesized netlist
       (4,601 flip-flops behind 111 gates), and the result is taken from the
       sign-off's power run.
     - sign-off power on the release 1.1 layout
   * - E1
     - After reset, ``CTRL`` = 1 with power good and looped-back lanes.
       The link enters INIT from OFF 3 cycles before the clamps open, so its
       restart event is clamped, and ``RESTARTS`` reads 0 after every
       functional link-up (1 after a test-mode start). The note says that a
       restart and entering INIT from OFF are the same event. No bench run
       read the count before clearing it.
     - medium
     - ``RESTARTS`` also counts the clamps' opening in functional use
       (``link_start`` from ``spfi_pwrctl`` into the count's gate). The
       interface note defines the count, including the clamps closing
       (not counted) and test mode.
     - ``linkoff`` (counts after each power-up and link-off),
       ``power_on`` (test mode, then a power-up); both fail on release 1.1
   * - E2
     - 1-byte packets back to back on VCs 0 to 3, then ``CTRL`` = 0. The
       cycles that the scheduler decided in the 3 cycles before the clamps
       closed reach closed clamps and never enter the link, but their end
       markers are counted: ``TX_PKTS`` added up to 400 against 396 end
       markers taken from the lanes.
     - medium
     - The transmit event enters ``u_counters`` only while the clamps are
       open (AND with ``link_up``). The note defines ``TX_PKTS`` as the end
       markers that entered the link, with the one cycle that a link-off
       can still lose at the lanes.
     - ``linkoff`` (1-byte packets across a link-off, per-VC and summed
       counts against the lanes); fails on release 1.1
   * - E3
     - Link in RUN, then a cycle with a code error on one lane. In the
       1,024-cycle INIT hold that follows, the far end (still in RUN) sends
       ``30 31 32 33 34 35 READY 00``, then eight data bytes without VCS.
       The classifier took any clean READY outside RUN as the start of RUN,
       so the data cycle missed its VCS: ``ERR`` read 0x005 and
       ``RESTARTS`` 2, where the note asks for 0x001 and 1. The same with a
       READY cycle or a VCS and READY cycle before the data.
     - medium
     - READY counts towards RUN in the classifier only in the READY state
       (``ready_to_run`` from ``rx_ready_seen`` and ``link_state``), as in
       the restart state machine.
     - ``errors`` (READY in the hold in three forms, one and two cycles
       after the code error); fails on release 1.2
   * - E4
     - An APB write of ``CTRL`` = 1 (or a clear of 0x104), and
       ``apb_rst_n`` falling 10 to 40 ns after the setup phase. The APB
       reset cleared the request fields with the request while
       ``core_clk`` could still see the request for two edges, so the core
       copied cleared or mixed fields: a read of 0x000 in zero-delay
       simulation, and with wire skew a write of 0 to ``CTRL`` that powers
       the link down.
     - high
     - The request fields have no reset and load only with the request, so
       they stay put while the core can see it. The crossing's waiver gives
       that reason. The response fields were read for the same cause and
       already have no reset.
     - ``make eco2_apb_reset`` (the bridge alone in Icarus, 240 resets
       swept across the crossing, accesses against issued transfers and
       field stability while the request can be seen); fails on release
       1.2
