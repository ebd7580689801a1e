spfi_port specification
=======================

``spfi_port`` is one port of the router chip's SpaceFibre virtual-channel
interface. It takes eight characters per ``core_clk`` cycle from four 2.5
Gbaud lanes, sorts them into per-VC receive buffers and delivers whole packets
on a 64-bit AXI4-Stream. In the other direction it packs AXI4-Stream beats
into per-VC transmit buffers and sends them on the lanes against credit from
the far end. It is one flat level in IHP SG13G2 at 133 MHz with 12 two-port
SRAM macros. The lane-side logic sits on ``VDD_LINK``, which the board
switches off together with the PHYs for cold sparing.

The ports, registers and link format are given in the interface note
(``doc/interface.rst``), and this note does not repeat them. Where this note
departs from the architecture plan it says why.

Names
-----

.. list-table::
   :header-rows: 1

   * - What
     - Name
   * - Top module, one flat level
     - ``spfi_port``
   * - Clocks
     - ``core_clk`` (7.5 ns), ``apb_clk`` (20 ns, asynchronous)
   * - Resets
     - ``core_rst_n``, ``apb_rst_n``
   * - Timing modes
     - ``func``, ``linkoff``, ``shift``
   * - Supply nets
     - ``VDD_CORE``, ``VDD_LINK``, ``VSS``
   * - Power domains
     - ``PD_CORE`` (top), ``PD_LINK`` (instance ``u_link``)
   * - Clamp array
     - instance ``u_iso``
   * - Sizing parameter
     - ``NUM_VC``

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``spfi_link``
     - link
     - wrapper of the link domain, instance ``u_link``
   * - ``spfi_lane_rx``
     - link
     - pin registers (R1), valid and code-error checks
   * - ``spfi_rx_classify``
     - link
     - character classes, control-word decode, prefix and suffix counts (R2)
   * - ``spfi_rx_realign``
     - link
     - per-VC hold, one-hot rotation to byte 0, up to two words out (R3)
   * - ``spfi_tx_wordgen``
     - link
     - restart state machine, rendering of the transmit cycle (VCS, FCT,
       data, end marker, FILL, INIT, READY) and striping
   * - ``spfi_lane_tx``
     - link
     - 8-entry output queue and pin registers for ``lane_tx_ready``
   * - ``spfi_iso``
     - core
     - clamps on every link-to-core signal and gates on every core-to-link
       signal, instance ``u_iso``
   * - ``spfi_tx_pack``
     - core
     - ``s_axis`` skid register, TKEEP and TDEST checks, compaction of the
       last beat, one or two words per beat
   * - ``spfi_txbuf``
     - core
     - transmit write stage, end-word map, per-VC pointers, read stage and
       read-data capture, six macros
   * - ``spfi_tx_sched``
     - core
     - VC arbitration against credit, the transmit credit counters, FCT
       placement and the cycle descriptor (inside ``spfi_txbuf``)
   * - ``spfi_rxbuf``
     - core
     - receive write stage (R4), end-word map, per-VC pointers, read stage
       and capture, six macros
   * - ``spfi_rx_out``
     - core
     - round robin over VCs at packet boundaries, TLAST lookahead, output
       queue for ``m_axis_tready``
   * - ``spfi_credit``
     - core
     - FCT requests from stored words and outstanding credit
   * - ``spfi_counters``
     - core
     - per-VC packet counters
   * - ``spfi_apb``
     - core (``apb_clk``)
     - APB slave, four-phase request and acknowledge into ``core_clk``
   * - ``spfi_regs``
     - core
     - register file and read capture
   * - ``spfi_mbist``
     - core
     - memory test of all 12 macros through their BIST ports
   * - ``spfi_pwrctl``
     - core
     - power sequencer, always-on clamp, link clock and link reset control
   * - ``spfi_sram_2p_256x32``, ``spfi_sram_2p_256x16``
     - core
     - macro wrappers (``A_DLY``, ``B_DLY`` and the write masks tied high)
   * - ``spfi_sync``, ``spfi_rst_sync``, ``spfi_clkgate``, ``spfi_clamp``
     - either
     - synchronizer, reset synchronizer, clock gate and clamp cell wrappers

Transmit arbitration in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan puts VC arbitration and the transmit credit counters in the word
generator, in the link domain. We moved both into ``spfi_tx_sched`` in the
core for two reasons. The per-VC read pointers must survive a link power-off,
since whole unsent packets are kept, so they live in the core. Arbitration
reads those pointers and the end-word map in every cycle, and with the
pointers on the other side of the clamps every VC switch would wait for a
round trip through them. The scheduler now decides each transmit cycle
completely (VCS, FCT slots, data position and length), and the word
generator in the link renders it. The link keeps the restart state machine,
so the core learns of a restart from ``link_run``, which reads 0 whenever the
clamps are on. Credit is zeroed at every restart, so nothing of value is lost
when the counters sit in the core.

Buffer format
-------------

Each buffer holds 512 words of 80 bits in two banks of 256. A bank is two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (data bits 31:0 and 63:32) and one
``RM_IHPSG13_2P_256x16_c2_bm_bist`` (bits 7:0 end-marker flags, bits 15:8
byte parity). Port A writes and port B reads.

VC v owns ``R = 2 * floor(256 / NUM_VC)`` words. Word w (0 to R-1) of VC v
lies in bank ``w[0]`` at address ``v * R/2 + w[7:1]``. Two consecutive words
of a region are always in different banks, so either side can write or read
words n and n+1 in one cycle. Pointers are a word index (0 to R-1) and a wrap
bit, and the number of stored words is computed from both.

A packet starts at byte 0 of a word. Its end marker (EOP 0xFD or EEP 0xFE)
is stored as the byte that follows its last data byte, with its flag bit set.
Bytes after the end marker in the last word are zero. The parity bit of a
byte is the even parity of the byte and its flag, so a word of zeros has
parity zero.

End-word maps
~~~~~~~~~~~~~

Beside each buffer a map in flip-flops holds a few bits per word, written by
the write stage for every word written.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Bits per word
     - Meaning
   * - transmit
     - 3
     - end marker in this word; byte pair (0 to 3) that holds it
   * - receive
     - 2
     - end marker in this word; end marker at byte 0

The transmit scheduler always sends from an even byte offset, so the pair
is enough to tell in which cycle a packet ends. The receive output needs to
know at read time whether the next word holds only an end marker, so that it
can place TLAST on the current word and skip the next.

Receive path
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register
   * - R1
     - ``spfi_lane_rx``
     - pin registers of data, K flags, valid and code error
   * - R2
     - ``spfi_rx_classify``
     - classes, cycle VC, FCT and handshake decode, counts, error
   * - R3
     - ``spfi_rx_realign``
     - up to two words, their VC and flags
   * - R4
     - ``spfi_rxbuf``
     - write stage registers on the macro pins
   * - 5
     - macro
     - write edge

A word is written at most 5 cycles after its last character was at the
pins.

Classification (R2)
~~~~~~~~~~~~~~~~~~~

Each character gets one class: data, end marker, fill (FILL and every
character of a control word), or error. The classifier decodes VCS (slot 0
only), up to four FCTs, INIT and READY, and checks every framing rule that
can be judged within one cycle. It registers, per position, the number of
data characters before it and before the end marker (prefix), and the number
after the end marker (suffix), so that R3 needs no counting.

Realignment (R3)
~~~~~~~~~~~~~~~~

Each VC has a hold of up to 7 bytes and a residual count. The cycle's VC is
registered at R2, so R3 selects the residual from a register. The data of
the cycle before the end marker, and the end marker itself as a flagged
byte, is appended to the residual bytes by a one-hot rotation. A full word,
or the last word of a packet, goes out. At most two words leave in a cycle,
both from the same packet. Data after the end marker starts a new packet of
the same VC and goes into the hold at byte 0, and can never fill a word in
the same cycle. The residual count feeds its own rotation select in the same
cycle. This loop is not pipelined, and everything else is kept out of it.

R3 writes only in RUN and only for cycles without an error.

Write stage (R4)
~~~~~~~~~~~~~~~~

The write stage takes the VC's write pointer, computes parity and the bank
of each word, and registers the macro pins. It updates the receive map and
tells ``spfi_credit`` how many words each VC received.

When ``link_run`` falls (a restart or the clamps closing), the write stage
writes a word that holds only EEP into every VC that has an open packet,
that is, one whose last written word holds no end marker, at one VC per
cycle. The reserved word of the region guarantees room for it.

Receive output
~~~~~~~~~~~~~~

``spfi_rx_out`` serves one VC until the end of its packet, then picks the
next VC that holds data, round robin. It reads words n and n+1 of the VC in
one cycle and decides from the map, at read time, whether word n is the
packet's last beat. If word n+1 holds only an end marker, word n carries
TLAST with TKEEP 0xFF and the read pointer moves by two. A middle word is
read only once word n+1 has been written, so the lookahead is always known.
TKEEP and TUSER of the last beat come from the flags of the read data. The
output queue has room for every read in flight, so ``m_axis_tready`` never
stalls a read that has been issued.

Transmit path
-------------

``spfi_tx_pack`` takes a beat from its skid register when the VC's transmit
region has room for two words. A full beat is one word. The last beat is one
word holding its bytes and the end marker, or two words when it has eight
bytes. The write stage of ``spfi_txbuf`` writes the words and the transmit
map.

Scheduler
~~~~~~~~~

``spfi_tx_sched`` issues one cycle descriptor per core cycle while the link
output queue has room, counted by credits that the link returns as it pops
entries. For the VC that it picks it reads words n and n+1 at the VC's read
pointer in the same cycle. The descriptor and the captured read data reach
the link together.

- The current VC continues while its packet is unfinished, its next words are
  written and its credit covers the cycle.
- Otherwise the next eligible VC is picked round robin from the VC after the
  current one. A VC is eligible when it is not being discarded, has at least
  two words stored (or one word that holds the end marker), and has credit
  for the word that the cycle starts, if any.
- A cycle of a new VC starts with VCS. So does the first data cycle after a
  restart.
- The scheduler knows the byte offset (0, 2, 4 or 6) of each VC in its
  current word, and from the transmit map whether the end marker lies within
  the cycle. After the end marker it places FILL to an even position and
  FCTs.
- An FCT request that has waited 16 cycles goes ahead of data in the next
  cycle. At most two FCTs are placed per cycle.
- One credit is spent for each word whose first byte the cycle sends, at the
  moment of arbitration.
- While ``link_run`` is low the scheduler issues idle descriptors only, and
  credit is zero. When ``link_run`` falls, every VC whose read pointer is
  inside a packet is marked for discard. The scheduler then advances those
  pointers, without sending, to the word after the packet's end marker,
  waiting for the packer where the packet is not yet complete.

Cycle descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``txd_valid``
     - 1
     - an entry for the output queue
   * - ``txd_vcs``, ``txd_vc``
     - 1, 3
     - VCS in slot 0, and its VC
   * - ``txd_fct_valid``, ``txd_fct_vc``, ``txd_fct_slot``
     - 2, 6, 4
     - up to two FCTs, each with its VC and slot (0 to 3)
   * - ``txd_data_pos``
     - 3
     - first character of data (0, 2 or 4)
   * - ``txd_data_len``
     - 4
     - characters of data and end marker (0 to 8)
   * - ``txd_offset``
     - 3
     - byte of words n and n+1 that goes to character ``txd_data_pos``
   * - ``txr_data0``, ``txr_data1``
     - 64 each
     - words n and n+1
   * - ``txr_flag0``, ``txr_flag1``
     - 8 each
     - their end-marker flags

Character c of the rendered cycle is VCS code or parameter for c = 0, 1 when
``txd_vcs`` is set; FCT code or parameter in a slot named by a valid FCT;
byte ``txd_offset + c - txd_data_pos`` of the 16 bytes of words n and n+1
(with its flag as K flag) for ``txd_data_pos <= c < txd_data_pos +
txd_data_len``; and FILL elsewhere. In INIT and READY the word generator
renders INIT or READY cycles instead, whatever the descriptor says.

Credit and FCT requests
-----------------------

``spfi_credit`` keeps, per VC, the count of outstanding credit and the
number of FCTs requested but not yet placed. It requests an FCT while
``R - 1 - stored - outstanding >= 8``, with ``outstanding`` counting the
queued FCTs too, and adds 8 to ``outstanding`` for each request. Each word
received from the link takes one from ``outstanding``. Both counts are
zeroed while ``link_run`` is low, and stored words are still counted, so
that the first FCTs after a restart advertise exactly the free space less
the reserved word. It keeps the age of the oldest request for the urgency
rule.

Restart state machine
---------------------

The four states, their transitions and the actions at a restart are given
in the interface note. The state machine sits in ``spfi_tx_wordgen``. It
takes from the receive side, each cycle: a framing or code error, INIT
received, READY received, and the 64-cycle valid time-out. ``link_run`` is
high in RUN. It leaves the link registered at R3, so that the core sees it
fall no earlier than the last write of the old run.

Internal interfaces
-------------------

Link to core, through the clamps of ``u_iso`` (each reads 0 while the clamps
are on):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rxw_valid``
     - 2
     - words 0 and 1 valid (word 1 only with word 0)
   * - ``rxw_vc``
     - 3
     - their VC
   * - ``rxw_data0``, ``rxw_data1``
     - 64 each
     - the words
   * - ``rxw_flag0``, ``rxw_flag1``
     - 8 each
     - end-marker flag per byte
   * - ``link_run``
     - 1
     - handshake complete, registered in step with ``rxw_*``
   * - ``link_state``
     - 2
     - 0 OFF, 1 INIT, 2 READY, 3 RUN
   * - ``fct_rx_valid``, ``fct_rx_vc``
     - 4, 12
     - FCT received in RUN, per slot
   * - ``txq_pop``
     - 1
     - the output queue sent an entry (a credit back to the scheduler)
   * - ``link_evt``
     - 6
     - one-cycle events: 0 code error, 1 lane alignment, 2 framing, 3 valid
       time-out, 4 INIT received in RUN, 5 restart
   * - ``scan_out[7:6]``
     - 2
     - link scan chains

Core to link, through the gates of ``u_iso`` (each held 0 while the clamps
are on): the cycle descriptor and read data above, ``scan_in[7:6]``,
``scan_en`` and ``test_mode``. The link clock comes from ``spfi_clkgate`` and
the link reset from ``spfi_pwrctl``, both in the core.

Inside the core:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``spfi_credit``
     - ``spfi_tx_sched``
     - ``fct_req[NUM_VC-1:0]`` (a request is pending), ``fct_urgent``
   * - ``spfi_tx_sched``
     - ``spfi_credit``
     - ``fct_ack_valid[1:0]``, ``fct_ack_vc0``, ``fct_ack_vc1`` (at most one
       per VC per cycle)
   * - ``spfi_rxbuf``
     - ``spfi_credit``
     - stored words per VC, words received per VC in the cycle
   * - ``spfi_tx_pack``, ``spfi_tx_sched``, ``spfi_rx_out``
     - ``spfi_counters``, ``spfi_regs``
     - packet and error events
   * - ``spfi_mbist``
     - both buffers
     - BIST enable and port signals, shared by the six macros of a buffer;
       the raw read data of every macro back
   * - ``spfi_pwrctl``
     - ``u_iso``, ``spfi_clkgate``, ``u_link``
     - clamp enable, link clock enable, link reset

Clocks and resets
-----------------

``core_clk`` clocks both domains. The link subtree hangs below
``spfi_clkgate`` of the core domain, at the domain boundary. ``apb_clk``
clocks only the APB side of ``spfi_apb``.

``core_rst_n`` passes ``spfi_rst_sync`` (asserted at once, released after two
``core_clk`` edges) and resets every core flip-flop. The link reset is held
by ``spfi_pwrctl`` until the power sequence releases it, so a core reset also
resets the link and leaves it OFF. ``apb_rst_n`` passes its own synchronizer
on ``apb_clk`` and resets the APB side of the bridge alone.

A core reset alone: the bridge sees it through a two-stage synchronizer on
``apb_clk`` and answers every transfer with ``apb_pslverr`` until the
release has passed that synchronizer. An APB reset alone: the core side of
the handshake sees the request fall and drops its acknowledge, and the APB
side starts a new transfer only once it has seen the acknowledge low.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until every synchronizer and handshake that it clears has
seen it.

- The core reset must reach the APB side of the bridge through two
  ``apb_clk`` stages (up to 3 cycles, 60 ns), so that a transfer in flight is
  ended with an error rather than answered by a core that forgets it.
- The four-phase handshake must settle: a request already synchronized into
  ``core_clk`` is dropped when the core resets, and its acknowledge, which
  is cleared by the reset, takes another two ``apb_clk`` stages to be seen
  low (up to 3 cycles).
- The APB reset must clear the request flop, and the core side must see it
  low through two ``core_clk`` stages (3 cycles, 22.5 ns) before the APB
  side may raise it again.

The longest chain is 6 ``apb_clk`` cycles. With 2 cycles of margin for the
reset's own asynchronous assertion and release we set 8 ``apb_clk`` cycles
(160 ns), which is also 22 ``core_clk`` cycles, for both resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Notes
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - clamps either way, lane budgets apply
   * - ``linkoff``
     - as ``func``, clamp enable 1, link clock gate off
     - link-to-core paths cut at the clamps
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, both clocks 40 ns
     - clock gates open, resets held off, clamps open

``test_mode`` forces the clamps open and ``link_iso`` low. The flip-flops of
``spfi_pwrctl`` stay off the scan chains, so shifting cannot toggle the
clamps or ask the board to switch the supply.

Memory test
-----------

``spfi_mbist`` drives the BIST ports of all 12 macros in parallel. For each
macro it runs four passes over the 256 addresses: write a background, read
and compare, write its complement, read and compare. The background is
0x5555 or 0xAAAA by address bit 0, so neighbouring rows and columns differ.
Each change of ``A_BIST_EN`` and ``B_BIST_EN`` has one cycle with both memory
enables low before and after it, as the datasheet requires. A macro fails if
any compare differs. The order of bits in ``MBIST_FAIL`` is: 0 to 5 the
transmit buffer (bank 0 low, high, flags, bank 1 low, high, flags), 6 to 11
the receive buffer in the same order. At the end both buffers' pointers and
maps are cleared.

Power domains and isolation
---------------------------

``PD_LINK`` holds ``u_link``. Every link-to-core signal passes an AND clamp
of ``u_iso`` on ``VDD_CORE``, which forces 0. Every core-to-link signal
passes an AND gate of ``u_iso`` too, so that no core net stays high against
an unpowered domain and back-powers it through a diode. The clamp enable
comes from an always-on register of ``spfi_pwrctl`` that resets to clamps
on. The sequencer asks for the supply with ``link_pwr_req``, waits for the
synchronized ``link_pwr_good``, and only then starts the link clock, runs the
link reset and opens the clamps. The lane outputs belong to the link domain
and are the only outputs that may be unknown with the link off.

Scan
----

Eight chains: 0 to 4 in the core domain on ``core_clk``, 5 holds the
``apb_clk`` registers of the bridge, 6 and 7 are in the link domain. Each
chain stays within one domain and one clock, so no lockup latch is needed.
No chain ends on a synchronizer's first stage. The link chains enter and
leave through ``u_iso``.

Models
------

Two Murphi models are run by ``make model``. Their findings are recorded in
this section.
