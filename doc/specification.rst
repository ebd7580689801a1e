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

The ports, registers and link format are given in the interface note, and this note does not repeat
them. Where this note departs from the architecture plan it says why.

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
     - power sequencer, always-on clamp registers, link clock and link reset
       control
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
cycle. The reserved word of the region guarantees room for it. The words
are written one VC per cycle, lowest VC first, from the cycle after
``link_run`` falls, and ``spfi_credit`` holds its counts at zero until the
last one is written, so the first FCTs of the next run count them as
stored. A data cycle that would take the reserved word, or that arrives
while these words are written, is dropped whole and sets the receive
overflow bit of ``ERR``.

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
txd_data_len``; and FILL elsewhere. ``txd_data_len`` ends at the end marker
itself, not at the end of its byte pair, so the byte after an end marker is
never sent as data.

The descriptor fields leave registers, except that ``txr_*`` pass one 2:1
bank mux after the capture registers (word n can lie in either bank) and
``txd_data_len`` is trimmed to the end marker from the captured flags, about
1.1 ns of logic. The link's render register absorbs both. In INIT and READY the word generator
renders INIT or READY cycles instead, whatever the descriptor says.

Read parity check
~~~~~~~~~~~~~~~~~

The read stage checks the byte parity of every word that it captures from
the transmit macros. The check of each byte, over its data, flag and parity
bits, is registered beside the capture registers in the cycle after the
capture, and the event for bit 10 of ``ERR`` is formed from those eight
bits per word one cycle later. ``ERR`` bit 10 is therefore set on the third ``core_clk`` edge
after the edge that captured the word. A failed check only sets the bit.
The word is sent as read.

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
are on): the cycle descriptor and read data above, ``scan_in[7:6]`` and
``scan_en``. The link has no ``test_mode`` input, since nothing in it
depends on the mode. The link clock comes from ``spfi_clkgate`` and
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
     - one clamp enable per clamp group, link clock enable, link reset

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

The link reset is not a pin. ``spfi_pwrctl`` drives it, and it must clear
every register of ``u_link``, which runs on the gated link clock. Every
release of the link reset therefore follows 16 edges of the running link
clock with the reset held: in RESET of the power sequence, and at the entry
to test mode while the sequencer holds the reset (see "Power sequencer").
A core reset, HALT, DOWN and OFF hold the link reset with the link clock
stopped or about to stop, and none of them releases it.

The link registers are reset asynchronously, so in silicon the reset level
clears them without a clock. The clocked edges also make a simulation agree
with that. A simulation that starts with the link reset already low sees no
falling edge, and only a clock edge with the reset held resets the link
registers there. The link's gated groups (lane skid entries and realigner
holds) get no such edge, since their gates stay closed in reset. Each of
their bytes is written before it is read, so their start value is never
seen. The core's gated groups are read before they are written (counters,
maps, ``ERR``), so their gates also open while the core reset is asserted.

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
     - as ``func``, every clamp on, link clock gate off
     - link-to-core paths cut at the clamps
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, both clocks 40 ns
     - clock gates open, resets held off, clamps open

``test_mode`` forces ``link_iso`` low and opens the link clock gate at once.
It opens the clamps and releases the link reset after 16 cycles, so the
``shift`` mode holds from the 17th ``core_clk`` edge after ``test_mode``
rises. The flip-flops of ``spfi_pwrctl`` stay off the scan chains, so
shifting cannot toggle the clamps or ask the board to switch the supply.

Memory test
-----------

``spfi_mbist`` drives the BIST ports of all 12 macros in parallel. For each
macro it runs March C- over the 256 addresses, with B the background and ~B
its complement: up w(B); up r(B), w(~B); up r(~B), w(B); down r(B), w(~B);
down r(~B), w(B); down r(B). The background is 0x5555 or 0xAAAA by address
bit 0, so neighbouring rows and columns differ. Reads use port B and writes
port A; in the elements that read and write, the read and the write of an
address take one cycle each, the write in the cycle after the read. The
march elements find a stuck cell, a cell that two addresses share and a stuck
address bit whatever the backgrounds of the two rows, which the four passes
of write and read before the change in "Changes after the freeze" did not.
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
an unpowered domain and back-powers it through a diode. The lane outputs
belong to the link domain and are the only outputs that may be unknown with
the link off.

Clamp groups
~~~~~~~~~~~~

The clamps are split into four groups by where their signals go or come
from, and each group has its own enable ``iso_n[g]`` (low for clamps on).
Each enable comes from its own copy of the always-on clamp register in
``spfi_pwrctl``, so that the placement can put each copy beside its group in
the clamp strip.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Clamps
     - Far end
   * - 0
     - ``rxw_data0[31:0]``, ``rxw_data1[31:0]``, ``rxw_flag0``, ``rxw_flag1``
     - 80
     - write stage of the low data and flag macros of the receive buffer
   * - 1
     - ``rxw_data0[63:32]``, ``rxw_data1[63:32]``, ``rxw_valid``, ``rxw_vc``
     - 69
     - write stage of the high data macros, and the write stage's steering
       and address logic at the corridor
   * - 2
     - ``txr_data0``, ``txr_data1``, ``txr_flag0``, ``txr_flag1``
     - 144
     - read capture registers of the transmit buffer
   * - 3
     - ``link_run``, ``link_state``, ``fct_rx_*``, ``txq_pop``, ``link_evt``,
       ``scan_out[7:6]``, the cycle descriptor ``txd_*``, ``scan_en``,
       ``scan_in[7:6]``
     - 58
     - scheduler, credit, registers and scan

Every copy resets to clamps on and is loaded from the one sequencer state
under the same condition, so all copies hold the same value in every cycle.
``link_iso`` and ``link_up`` come from the copy of group 3. Synthesis would
merge the equal copies into one register, so the RTL marks them to be kept.
With one register for all 351 clamps, its net ran the full 2 mm of the
strip, and its path through the receive clamps into the write stage missed
setup (see "RTL freeze").

The link clock and the link reset do not pass ``u_iso``. The sequence must
release the link reset while the clamps are still on, and a gate would hold
it asserted. Both are instead driven low whenever the link is off: the clock
by ``spfi_clkgate``, whose enable comes from ``spfi_pwrctl``, and the reset
by a register of ``spfi_pwrctl``. Neither can therefore back-power the
unpowered domain.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer asks for the supply with ``link_pwr_req``, waits for
``link_pwr_good`` through a two-stage synchronizer, and only then starts the
link clock, runs the link reset and opens the clamps. Software only sets
``LINK_ON``. The state reads in ``STATUS`` bits 7:5.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Clamps
     - Link clock
     - Link reset
     - ``link_pwr_req``
     - Next state
   * - 0
     - OFF
     - on
     - stopped
     - asserted
     - 0
     - POWER_UP once ``LINK_ON`` is 1 and no memory test runs or starts
   * - 1
     - POWER_UP
     - on
     - stopped
     - asserted
     - 1
     - RESET when power good is seen, OFF if ``LINK_ON`` is 0 first
   * - 2
     - RESET
     - on
     - running
     - asserted
     - 1
     - RELEASE after 16 cycles
   * - 3
     - RELEASE
     - on
     - running
     - released
     - 1
     - ON after 4 cycles
   * - 4
     - ON
     - open
     - running
     - released
     - 1
     - ISOLATE when ``LINK_ON`` is 0 or power good falls
   * - 5
     - ISOLATE
     - on
     - running
     - released
     - 1
     - HALT after 2 cycles
   * - 6
     - HALT
     - on
     - running
     - asserted
     - 1
     - DOWN after 2 cycles
   * - 7
     - DOWN
     - on
     - stopped
     - asserted
     - 1
     - OFF after 1 cycle

We settled the cases that the interface note leaves open as follows.

- Waiting for the supply is not a step of the sequence. ``LINK_ON``
  written 0 in POWER_UP drops ``link_pwr_req`` at once and returns to OFF,
  so that a board that never gives power cannot hold the request high.
- Power good falling in RESET or RELEASE leads to ISOLATE, as it does in ON.
  The clamps are still on there, so the core sees no restart.
- With ``LINK_ON`` still 1, OFF moves on to POWER_UP in the next cycle, so
  ``link_pwr_req`` is low for one cycle between two attempts.
- ``test_mode`` forces ``link_iso`` low and opens the link clock gate at
  once. The sequencer takes no step while ``test_mode`` is high, because
  scan shifting changes ``CTRL`` and must not move ``link_pwr_req``.
- Test mode releases the link reset and opens every clamp only once
  ``test_mode`` has been high for 16 cycles, with the link clock running
  from the first. Where the sequencer holds the link reset (OFF, POWER_UP,
  RESET, HALT and DOWN), the link registers thus see it on 16 clock edges,
  as in RESET. A 16-stage shift register in ``spfi_pwrctl`` counts the
  cycles. It fills with ones while ``test_mode`` is high and clears while
  it is low, so it needs no reset, which test mode holds off. When
  ``test_mode`` falls, the link reset and the clamps follow the sequencer's
  registers again at once.
- ``link_up`` tells the transmit scheduler that the clamps are open. It comes
  from the clamp register of group 3 and ignores ``test_mode``.

Scan
----

Eight chains: 0 to 4 in the core domain on ``core_clk``, 5 holds the
``apb_clk`` registers of the bridge, 6 and 7 are in the link domain. Each
chain stays within one domain and one clock, so no lockup latch is needed.
No chain ends on a synchronizer's first stage. The link chains enter and
leave through ``u_iso``. A chain may pass through registers behind
different clock gates of its domain, since ``scan_en`` opens every gate in
shift. The placement stage threads each chain by location
and writes the chains in shift order as the scan description
(``spfi_port.scandef``, DEF ``SCANCHAINS`` with the clock as the partition),
which the later stages carry to ``build/flow/final/``.

A scan test holds ``test_mode`` high for 16 ``core_clk`` cycles before the
first shift, because until then the link reset is held and the clamps and
gates of ``u_iso`` are closed.

Floorplan and clocking
----------------------

The floorplan follows the data flow: lanes enter on the west into the link
region, words cross the clamp strip into the write stages in the macro
channels, and packets leave through the east column. All sizes below are
derived by ``flow/floorplan.tcl`` from the synthesized netlist, and the
figures are those of run r06 (``NUM_VC`` = 4).

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - r06
   * - Core area
     - (placed cell area + macro area) / 0.52
     - 1696.8 x 2037.4 um, 51.3% after placement with scan
   * - Die
     - core plus a 10 um margin, height 1.2 times the width
     - 1716.96 x 2060.35 um
   * - Link region
     - full height, wide enough for the link cells at 36% density
     - 215.5 um, link rows at 33.5%
   * - Clamp strip
     - just east of the link region, at least 20 um
     - 20.2 um, holds ``u_iso``, ``u_pwrctl`` and the link clock gate
   * - Macro channels
     - about 100 um between facing rows, pins towards the channel
     - 101.2 um
   * - Corridor
     - about 70 um through every macro row
     - 70.5 um, x 973.6 to 1044.0 um
   * - Central band
     - between the transmit and receive pairs
     - 505.6 um high
   * - East column
     - what remains east of the macros, at least 100 um
     - 234.9 um

The plan put the link cells at up to 60% density, which gave a region 130 um
wide (r04). Its nets then routed at 1.9 times their half perimeter and
detoured over the macros (run r05), so the region is sized for 36%, close to
the plan's 200 um.

The transmit buffer's macros are in the north half and the receive buffer's
in the south half, each as two pairs of facing rows: bank 0 (orientation R0,
pins down) over bank 1 (MX, pins up). One pair holds the low data and flag
macros with the corridor between them, the other the high data macros. Each
macro has an 8 um halo with its rows cut, and the gap between back-to-back
rows is a hard keep-out. The cell area came out 22% above the plan's 0.65 mm2
(r02), so the die is larger than the plan's 1,625 x 1,950 um.

Pins: lanes on the west edge (transmit in the north half, receive in the
south half), ``core_clk`` mid-west between them, ``s_axis`` on the north half
and ``m_axis`` on the south half of the east edge, and APB, test, power and
reset pins on the north edge above the corridor.

Signals route on Metal2 to Metal5. The grid has Metal1 rails, Metal5 straps of
1.2 um that cross the macros' Metal4 supply pins, and TopMetal1 straps at a
45.6 um pitch, for ``VDD_CORE``, ``VDD_LINK`` (link region only) and ``VSS``.
Nothing is drawn on TopMetal2. The supply taps are TopMetal1 points in two
rows at one quarter and three quarters of the core height: three
``VDD_CORE`` over the core region, two ``VDD_LINK`` over the link region and
three ``VSS`` per row. ``build/flow/pdn/pdn.txt`` lists their positions for
the drop analysis.

Clock tree
~~~~~~~~~~

The clock targets are at most 3.0 ns of insertion and 0.6 ns of skew at the
slow corner over every clock pin, the 48 macro clock pins included.
``flow/cts.tcl`` builds the top of the tree by hand and lets the tree builder
grow the branches:

- The ``core_clk`` pin's net crosses the link region with no buffer to the
  root buffer in the clamp strip. The link clock gate stands beside the root.
- Below the gate, one buffer in the link region feeds a branch at the middle
  of each of four slices of the region, so every cell below the gate is on
  ``VDD_LINK`` and no core register is clocked through one.
- Two ``sg13g2_buf_16`` carry the trunk east along the central band to the
  corridor. There the trunk feeds the band's branch, one branch for each half
  of the east column and two hubs, one at each end of the corridor's band
  crossing.
- Each hub feeds one branch for each side of the corridor in the near
  channel of its half, a relay in the corridor for the two branches of the
  far channel, and the macro branch of its half. The macro branch drives one
  leaf buffer for each pair of facing macros, in the channel in line with
  their clock pins (eight pins a leaf), the far pairs through a relay of
  their own.
- The trunk, hub, channel relay and spine nets route at double width and
  spacing. Clock nets use Metal3 to Metal5.

Register groups that load in few cycles sit behind clock gates of their own
(see "Clock gating" below). The gates are one more level of the tree. In each
zone (the band, a side of the corridor in one channel, a half of the east
column, a slice of the link region) the gates' clock pins hang on a branch of
their own, ``clock_branch_<zone>_gated`` (``sg13g2_buf_8``), fed from the same
driver as the zone's register branch, and the builder grows a tree below each
gate. A gated register thus sees the branch, the builder's tree to its gate,
the gate and the gate's own tree, about one gate delay more than an ungated
register of the zone before balancing. The builder adds no dummy loads.

The builder balances each branch alone, so the script measures each branch's
mean sink arrival and puts ``sg13g2_buf_2`` delay stages in front of the early
branches until they meet the latest one; the macro branches are padded to
0.25 ns ahead of it. This is done twice on placement parasitics after the
tree, and once more on global-route parasitics, since routed clock wires
move the means by up to 0.3 ns. Hold at the macro inputs is then met by the
resizer's hold repair. ``check_clock_tree`` measures insertion, skew and
slew on the routed layout (see Sign-off scripts below).

Drop budget
~~~~~~~~~~~

The static drop limit is 2% at 1.25 times the peak workload, that is 1.6% at
the peak (19 mV on a 1.2 V rail), on each of ``VDD_CORE``, ``VDD_LINK`` and
``VSS``. The peak workload is bench run ``peak``: 1-byte packets at line
rate in both directions with a new VC in every cycle and ``m_axis`` always
ready, taken over 20 us from 400 cycles after link-up. The simulated
workload cannot access every macro in every cycle, so the analysis adds to
every macro, per type, the full read and write power at 133 MHz (8.11 mW
for a 256x32 and 4.41 mW for a 256x16 macro, from ``make macro_power``)
less the lowest simulated power of an instance of that type on the peak
run (2.015 and 1.124 mW on runs r14 and r23), that is 6.10 and 3.29 mW.
On run r14 the power was 167.9 mW and the drop 0.75% on ``VSS``, 0.61% on
``VDD_CORE`` and 0.12% on ``VDD_LINK``, fed at the tap rows, against the
1.6% limit. With the clock gates of release 1.1 (run r23) the power is
124.6 mW and the drop 0.57% on ``VSS``, 0.54% on ``VDD_CORE`` and 0.10% on ``VDD_LINK``.

RTL freeze
----------

The RTL is frozen at commit e70cb13, the RTL that runs r06 and r07 laid
out. A later change to ``rtl/`` needs a reason from a sign-off report, a
review or a failing test, and the reason is recorded with the change in the
commit and in the design review table.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Run r07 left two setup misses at the slow corner whose cause lies in the
structure of the RTL, and a bench run from a random start showed the link
leaving a reset that had never acted on it. We changed the RTL for each of
them, and each has a row of the design review table (P1 to P3). A planted
memory fault that the memory test passed over is the reason for the fourth
change (P4). The fifth (P5) is release 1.1's power reduction, made for the
power report of release 1.0.1. The sixth (E1 and E2) is release 1.2's
correction of two register counts, made after the chip top had taken
release 1.1, and so made as a functional ECO on release 1.1's layout. The
seventh (E3 and E4) is release 1.3's repair of two faults of release 1.2,
made as a functional ECO on release 1.2's layout.

1. **Copies of the clamp register** (``spfi_pwrctl``, ``spfi_iso``,
   ``spfi_port`` and the UPF). From the r07 sign-off report::

      fail setup/func/slow_1p08V_125C: -0.29595 ns, u_pwrctl.clamp_on/Q to
           u_rxbuf.bank1_wr_flag[15]/D; 12 of 14737 endpoints miss, by 1.499 ns in all

   One always-on register drove the enables of all 351 clamps along the
   strip, and the clamped receive words then pass the write stage's parity
   into the flag registers of bank 1. The register now has one copy per
   clamp group (see "Clamp groups"), without a timing exception. The
   synthesized netlist holds them as ``u_pwrctl.clamp_on[0]$_DFFE_PN1P_``
   to ``u_pwrctl.clamp_on[3]$_DFFE_PN1P_``, copy g for group g.

2. **Registered transmit parity check** (``spfi_txbuf``). From the same
   report::

      fail setup/linkoff/slow_1p08V_125C: -0.19729 ns, u_txbuf.capture_data1[49]/Q to
           u_txbuf.evt_tx_parity/D; 3 of 11780 endpoints miss

   The byte compares are now registered beside the capture registers, and
   ``ERR`` bit 10 is set one cycle later than before (see "Read parity
   check").

3. **Link reset on a running clock when test mode starts**
   (``spfi_pwrctl``). Bench run ``regs`` from a random start
   (``+verilator+rand+reset+2``) failed for 21 of the Verilator seeds 1 to 400,
   for example::

      ERROR at 15963.8 ns, cycle 2129, in test_mode: m_axis delivered 4 bytes on
      VC 0 with tuser 1, but nothing is expected there

   In those seeds ``rst_release`` of ``u_pwrctl`` started at 0, so the link
   reset was low from time zero and never fell, while OFF kept the link
   clock stopped. No register of ``u_link`` was reset. ``test_mode`` then
   opened the link clock gate, released the link reset and opened the clamps
   in the same instant, and the random words of the realigner's output
   registers were written into the receive buffer. Test mode now keeps the
   reset and the clamps for 16 cycles of the running link clock (see
   "Minimum reset length" and "Power sequencer"). With the change all 400
   seeds pass. In 112 of them the link reset has no falling edge before test
   mode, and a probe in a scratch copy of the RTL counted at least 16 link
   clock edges with the reset held before its release in every seed.

4. **March C- in the memory test** (``spfi_mbist``). The check
   ``check_mbist_faults`` plants faults in the kit's SRAM model on the
   netlist. With the four passes of write and read, a stuck address bit 3 in
   ``u_txbuf.u_ram_b0_hi`` went unseen (rows that differ only in bit 3 have
   the same background, so reading either returns what was written)::

      FAIL check_mbist_faults address_bit_escape: u_txbuf.u_ram_b0_hi alone
           should fail, MBIST reports failing: none

   The test now runs March C- (see "Memory test"), 2,560 cycles of macro
   access in place of 1,024. On the netlist synthesized from the changed
   RTL, the same check finds every planted fault in exactly its macro:
   stuck cells in a 256x32 and a 256x16 macro, aliases between rows of
   unlike and of like background, and stuck address bits 0, 3 and 7.

5. **Clock gating of idle register groups** (``spfi_txbuf``,
   ``spfi_rxbuf``, ``spfi_counters``, ``spfi_rx_out``, ``spfi_tx_pack``,
   ``spfi_regs``, ``spfi_apb``, ``spfi_mbist``, ``spfi_lane_tx``,
   ``spfi_rx_realign``). From the sign-off's power run of release 1.0.1 on
   bench run ``peak``, split by ``make power_report`` (run r18)::

      power_mw 167.86: macros 82.79, registers 40.67, clock network 37.65, combinational 6.74
      registers 6852, with an enable 4986 (29.07 mW of 40.67 mW)
      u_txbuf.g_map_vc.g_map_row.entry0  768 bits  4.46 mW  0.0000 Q toggles a cycle

   Every flip-flop was clocked in every cycle, and its clock pin alone drew
   about 5.8 uW. The groups in the table below now sit behind gates of their
   own (see "Clock gating").

6. **Two register counts, as an ECO on the frozen layout** (``spfi_pwrctl``,
   ``spfi_regs``, ``spfi_port``; release 1.2). Reading the RTL against the
   interface note showed two counts that the note does not allow, and the
   bench run ``linkoff``, with checks added for them, fails on release 1.1's
   RTL::

      ERROR ... in power-up: RESTARTS after the first power-up: register 0x010 reads
            0x00000000, expected 0x00000001 under mask 0x0000ffff
      ERROR ... in 1-byte packets across a link-off: TX_PKTS add up to 400 against 396
            end markers taken from the lanes, not 0 to 1 more

   ``RESTARTS`` missed the entry to INIT at every functional power-up,
   because the link's restart event comes while the clamps are still closed,
   and ``TX_PKTS`` counted the end markers of the cycles that reach the
   clamps after they closed at a link-off. ``spfi_pwrctl`` now gives
   ``link_start``, high in the cycle before the clamps open in functional
   use, which opens the ``RESTARTS`` gate as the link's restart event does,
   and the transmit event enters ``u_counters`` only while ``link_up`` is
   high. The interface note defines both counts ("Restarts and transmitted
   packets"). The chip top had integrated release 1.1, so ``rtl/``, the
   bench and the flow's scripts stay as they were, the changes are patches
   in ``eco/eco1/``, and the patched RTL's netlist comes into release 1.1's
   database as new cells (see "Functional ECO").

7. **READY in the INIT hold and the bridge's request fields, as an ECO on
   release 1.2's layout** (``spfi_rx_classify``, ``spfi_link``,
   ``spfi_apb``; release 1.3). Two checks, added to the bench run
   ``errors`` and as the bridge's own Icarus bench, fail on release 1.2's
   RTL::

      ERROR ... in READY between data characters 2 cycles after a code error, then
            data without VCS: ERR reads 0x005, expected 0x001
      write of 1 to CTRL (0x004): 120 trials, 85 done as issued, 35 dropped,
            155 violations (35 accesses not issued, 120 request changes the core could see, ...)

   The classifier took a clean READY received outside RUN as the start of
   RUN, so a data cycle without VCS in the INIT hold counted as a framing
   error and a second restart. READY now counts only in the READY state,
   as in the restart state machine. The APB reset cleared the request
   fields with the request while ``core_clk`` could still see the request
   for two edges, so the core could copy cleared or mixed fields. The
   fields now have no reset and load only with the request. The response
   fields, the other multi-bit crossing, already had no reset. As for
   change 6, ``rtl/``, the bench and the flow's scripts stay as they were,
   and the changes are patches in ``eco/eco2/``, applied after those of
   ``eco/eco1/``.

Clock gating
~~~~~~~~~~~~

A register group whose load condition is idle in most cycles of the peak
workload is clocked through its own ``spfi_clkgate`` (``sg13g2_slgcp_1``,
a latch-based gate). The gate's enable is the OR of every condition that
loads the group, and also holds the gate open while the group's reset is
asserted (see "Minimum reset length"). Where the gate opens only for one
load, the group loads on every edge that it gets. The MBIST captures and the
APB response have no reset, as before, and their gates open only for their
loads. The test enable is
``scan_en``, straight from the pin for core gates and through the
core-to-link path for link gates, so every gate is open in scan shift.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flip-flops
     - Enable
   * - transmit end-word map
     - 32 (per VC, bank and 16 rows)
     - 1,536
     - bank write of the VC into the 16 rows
   * - receive end-word map
     - 32 (per VC, bank and 16 rows)
     - 1,024
     - bank write of the VC into the 16 rows, error end markers included
   * - per-VC counters and the read register
     - 13
     - 416
     - the counter's clear or increment; an access
   * - receive output queue
     - 4 (per entry)
     - 304
     - a beat written to the entry
   * - packer spare entry
     - 1
     - 77
     - a push while the head is held
   * - ``ERR`` and the event counts
     - 4
     - 91
     - the register's write or its event
   * - APB response
     - 1
     - 33
     - the response of an access
   * - MBIST capture registers
     - 12 (per macro)
     - 320
     - a compare cycle of the test
   * - transmit lane skid entries (link)
     - 8 (per entry)
     - 576
     - a write of the entry
   * - realigner hold bytes (link)
     - 4 (per VC)
     - 224
     - an update of the VC's hold

Core gates sit on ``VDD_CORE`` and take only core or clamped link signals,
and link gates sit inside ``u_link`` below the link gate, so no core register
is clocked through a ``VDD_LINK`` cell and link-off leaves every core gate's
enable defined. The gate's latch closes at the rising edge at the gate,
which is about one gate and one tree level earlier than at its registers,
and the clock-gating setup check there is timed like any other path.

Functional ECO
~~~~~~~~~~~~~~

A change after the chip top has taken a release is made on that release's
layout, so that the top sees no change at the pins and no new placement.
``rtl/``, the bench and the flow's stage scripts stay as release 1.1 has
them, and ``make gds`` keeps building release 1.1. Each ECO's RTL and bench
changes are patches in ``eco/ecoN/``, applied in order after those of the
ECOs before it. ``make eco1`` builds release 1.2 from release 1.1's final
database, and ``make eco2_gds`` builds release 1.3 from release 1.2's.
Both run the steps of ``eco/eco.mk``:

#. The patches are applied to copies of ``rtl/`` and ``tb/`` under
   ``build/ecoN/source``, and the patched RTL is synthesized by
   ``flow/synth.tcl`` with the release's settings.
#. ``flow/eco_patch.py`` compares that netlist with the released final
   netlist. Registers, macros, clock gates, clamps and ports are start points
   that both share by name (a register whose inferred type changed with its
   reset keeps the released name). Every net gets a simulated value over
   16,384 random patterns of the start points, drawn in slices with a
   probability of a one from 0.02 to 0.98. An input of a register, macro,
   clock gate or output port whose value differs has changed, and the
   others are proved unchanged by ABC (a miter of the two netlists cut at
   the start points). The cone of each changed input is copied back to the
   first released nets that are proved equal to the new ones, so only the
   gates in between are new, and a tie gives each pin a cell of its own.
   The whole patched netlist is then proved equal to the new one at every
   input before the patch is written. Scan outputs, which the flow rewires
   after synthesis, are left out.
#. Where the new RTL reads a new wire in place of a register's output
   (release 1.3: ``ready_to_run`` in place of ``rx_ready_seen`` in the
   classifier), copying every register cone that the change reaches would
   take dozens of gates, since synthesis maps the changed logic afresh. The
   patched RTL is therefore synthesized once more with that wire kept, and
   the gates that read the register's output for that purpose move to the
   wire. Each such gate is tried alone and moves only when no other input
   then differs, and the final proof has the last word.
#. ``flow/eco_cells.tcl`` adds the new gates and nets to the released
   database, moves the changed pins onto them and removes the gates that are
   left without loads. Each new gate stands beside the load that its cone
   serves, in the load's power domain (a link gate in the link region, in
   the link group, on ``VDD_LINK``), except one whose inputs all come from
   one spot far from it, which stands beside its inputs in a stronger size.
   An input whose net ends more than 150 um away gets a ``sg13g2_buf_4`` of
   its own beside that net, and no net is given more than the SDC's fanout
   of 8. A new cell takes the place of fill cells that abut in one row and
   cover its width, the nearest such run, so that no cell of the release
   moves, and new fill closes what is left of the run. For release 1.3, a
   run under or within 0.5 um of a Metal1 or Metal2 wire counts as 50 um
   further away (``flow/eco_covered.py``), since such a wire would have to
   be laid again.
#. The nets whose pins changed are laid in a scratch session from the
   patched DEF (``flow/eco_hold.py``, ``eco_route.tcl``), in which every
   other routed net is a special net with its wires as special wires, so
   that the router cannot move them. A net with a Metal1 or Metal2 wire
   within 0.5 um of a new cell would block that cell's pins, so it is laid
   again too. Jumpers on the global routes keep long new wires within the
   antenna rule without new cells. The routes are written back into the
   database (``flow/eco_wires.py``, ``eco_splice.tcl``), where an antenna
   fault stops the ECO. Metal fill on Metal1 to Metal5 is taken off for the
   router and laid again in the finishing step, and TopMetal1, which carries
   the grid, keeps its own.
#. The finished layout is extracted as the sign-off extracts it, and
   functional timing at the slow and fast corners must meet the ECO's setup
   and hold goals (+0.226 and +0.054 ns) on the whole block and through the
   new cells before the GDS is written.

The equivalence of the result with the patched RTL is the sign-off's
``equiv`` and ``rtl`` checks, and ``[frozen]`` in
``signoff/spfi_port_eco1.toml`` and ``spfi_port_eco2.toml`` compares each
layout with the release before it.

Sign-off scripts
----------------

``signoff`` is the project's sign-off. The scripts below cover the targets
that it does not measure. ``make signoff`` rebuilds the layout, runs the
command and then each script, and fails where one fails. Every script ends
on a ``PASS`` or ``FAIL`` line, fails when it cannot run, and has a target
with the ``_fails`` suffix that runs it on a planted fault and passes only
if the script fails there.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Planted fault
   * - ``check_scan_shift``
     - Icarus on the final netlist in shift mode: a numbered marker and a
       0011 pattern appear at each ``scan_out`` after exactly the chain's
       length in the scan description, for all eight chains
     - one chain flop skipped
   * - ``check_mbist``
     - Icarus on the final netlist: MBIST started over APB passes on all 12
       macros within 2,000 to 5,000 cycles
     - a macro's BIST data bit tied low
   * - ``check_isolation``
     - Icarus on the final netlist: with the clamps on, every output of every
       ``VDD_LINK`` cell is forced unknown while core traffic and register
       accesses run; no core flop, macro output or output port other than
       ``lane_tx_*`` is ever unknown, and the link comes back after power-up
     - one clamp bypassed
   * - ``check_x_after_reset``
     - Icarus, final netlist and RTL: from unknown flops, both resets held for
       the minimum length; every control output is known during reset and
       for 200 cycles after it
     - the reset of ``u_pwrctl.pwr_req`` removed
   * - ``check_rx_latency``
     - Icarus, final netlist and RTL: a word is written to a receive macro at
       most 5 cycles after its last character was at the lane pins
     - one extra lane register stage
   * - ``check_clock_tree``
     - each mode at the slow and fast corners, extracted wires: insertion at
       most 3.0 ns and skew at most 0.6 ns over every clock pin (macros
       included) for ``core_clk`` at the slow corner, and slew at every pin of
       the tree at most ``clock_max_slew`` (0.40 ns) at every corner
     - the trunk's centre buffer made the weakest buffer
   * - ``check_link_clocking``
     - no core register, gate or macro is clocked through a ``VDD_LINK`` cell,
       and every link register is clocked through the link clock gate
     - a core flop moved onto a link clock net
   * - ``check_topmetal2``
     - no shape on TopMetal2 in the GDS, and the kit's TM2.bR spacing measured
     - two wide TopMetal2 lines 3 um apart
   * - ``check_utilization``
     - cells and macros over the core area, without the clock tree, delay
       cells and diodes that come after placement, within 52% +/- 1 point
       (the figure with them is printed beside it)
     - a core cut by a tenth
   * - ``check_link_diodes``
     - no antenna diode on ``VDD_LINK`` sits on a net driven from the core
       unless that net is held low while the link is off
     - a diode on ``core_clk`` in the link region
   * - ``check_mbist_faults``
     - Icarus on the final netlist with the kit's SRAM model given one fault
       in one macro: MBIST over APB reports exactly that macro failing, for a
       stuck cell in a 256x32 and a 256x16 macro, two address aliases (rows
       of unlike and of like background), stuck address bits 0, 3 and 7, and
       no macro without a fault
     - a bit flipped on port A's read data, which the test never reads
   * - ``check_parity_faults``
     - Icarus on the final netlist: a parity bit flipped in the read data of
       a transmit and of a receive macro sets ``ERR`` bit 10 or 9 on the
       stated edge after the capture, and no bit without a fault
     - the flip put on port A, which the port never reads

Models
------

Two Murphi models check the link protocol before its RTL is written: one of
the messages between two ports, and one of the transmit scheduler cycle by
cycle. They are run by ``make model`` (which calls ``make -C model``)
outside CI, and need the Debian package ``rumur``. The generated C is
compiled with ``-O2 -mcx16``, every verifier runs on 4 threads and is
stopped after 300 s, and work files go to ``build/models/run``. Each
verifier prints its state count and either "No error found" or the failing
property with a trace.

.. list-table::
   :header-rows: 1

   * - Target in ``model/``
     - What it does
   * - ``make`` (``all``)
     - runs the credit model for safety and for progress and the scheduler
       model, all with the corrected rules, and fails on any error (about
       8 minutes)
   * - ``make faults``
     - runs each rule as first written and five models with a deliberate
       fault, and fails unless every one of them reports an error (about 1
       minute)

Credit and restart model
~~~~~~~~~~~~~~~~~~~~~~~~

``model/spfi_credit.m`` holds two ports at 2 VCs. Side 0 sends packets,
side 1 stores them and returns FCTs, and both run the INIT and READY
handshake. Each side has its link state machine, its core's view of
``link_run``, the link-to-core path (``rxw_*``, ``fct_rx_*`` and
``link_run``) and the core-to-link path with the output queue, each as an
in-order queue. Side 0 holds the transmit credit counters, the per-VC
packet position and the VCS rule of ``spfi_tx_sched``. Side 1 holds
``outstanding``, the queued FCT requests and the stored words of
``spfi_credit`` and ``spfi_rxbuf``, with the error end marker written at
``link_run`` falling. The lane in each direction is an in-order queue of
words and FCTs, and an INIT or READY run stands for one or more characters,
since a side in INIT or READY sends its code in every cycle. The receive
side reads a word at any time, except the last word written of an open
packet.

Faults are free: either side restarts on an error in any state but OFF, a
link reset puts a side in OFF for any time, and a character in flight is
lost, which its receiver sees as a code error. A side whose far end is OFF
restarts when its lane is empty (the 64-cycle time-out). Every received
character that a state does not expect stops the model with an error.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Full size
   * - VCs
     - 2
     - 8
   * - Receive region (words)
     - 4
     - 64
   * - Words per FCT
     - 2
     - 8
   * - Advertised after a restart, empty buffer
     - 2 (one FCT)
     - 56 (seven FCTs)
   * - Words of a packet
     - 1 or 2
     - 1 to any
   * - Words and FCTs in flight per lane
     - 3 (2 in the liveness run)
     - any (pipelines, PCS and cable)
   * - Entries in each link-to-core and core-to-link path
     - 1
     - a few registers, and the 8-entry output queue
   * - Faults (errors, link resets, lost characters)
     - 2 (1 in the liveness run)
     - any

The region keeps the two properties that matter at full size: one word is
reserved, and the spare below one FCT is one word less than an FCT
(``63 = 7 * 8 + 7``).

The model checks, in every state:

- credit balance: with both links and both cores in RUN and no INIT or
  error in flight, the sender's credit plus the words in flight plus 8 (here
  2) for every FCT in flight or queued equals ``outstanding`` at the
  receiver,
- credit never above ``R - 1``, and no word ever received with
  ``outstanding`` at zero (receive overflow),
- room for the error end marker: a VC with an open packet has
  ``stored + outstanding <= R - 1``,
- order per VC: words of a packet arrive in order, a packet never repeats,
  and a word that is not the first of its packet never starts a packet,
- every word is taken for the VC it was sent on, and data after a restart
  starts with VCS,
- progress (liveness): from every state, once faults stop, both sides
  reach RUN and a packet ends on each VC. Rumur's liveness pass is slow, so
  this run allows one fault and uses a shorter lane.

It leaves out the cycle format (slots, FILL, the two-word rendering), the
realigner's partial words, data in the direction from side 1 to side 0
(the two directions share only the handshake, and lane delays are already
free), the APB side and the power sequencer's timing. The error end markers
at ``link_run`` falling are written in one step. That is safe because the
INIT hold below lasts far longer than the ``NUM_VC`` cycles they take.

Credit model results
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
     - States
     - Time (4 threads)
     - Result
   * - safety, corrected rules
     - up to 2
     - 23,242,466
     - 138 s
     - no error
   * - liveness, corrected rules (2 in flight per lane)
     - up to 1
     - 3,991,020
     - 159 to 199 s
     - no error
   * - VCS outside RUN an error (as first written)
     - up to 2
     - 14,610
     - under 1 s
     - VCS received in INIT
   * - no hold for the core
     - up to 2
     - 31,141
     - under 1 s
     - credit balance broken (double credit)
   * - no hold for the lane round trip
     - up to 2
     - 3,326,610
     - 17 s
     - credit above the region (double credit)
   * - FCTs ahead of ``link_run``
     - up to 2
     - 1,123
     - under 1 s
     - credit balance broken (credit lost)
   * - side 0 never sends on VC 1 (check of the progress property)
     - up to 1
     - 64,431
     - 1 s
     - liveness violated

The first error found, and the states searched before it, differ from run
to run, since 4 threads search at once, but each of these runs fails.

Scheduler model
~~~~~~~~~~~~~~~

``model/spfi_sched.m`` steps ``spfi_tx_sched`` one core cycle at a time.
Before each cycle the inputs are chosen freely: the packer writes one word
on one VC or none, an FCT arrives for one VC or none, ``spfi_credit`` asks
for an FCT on one VC or none, and the link pops one output-queue entry or
none. The cycle then does what the "Scheduler" section states, and nothing
more:

- the current VC continues inside its packet, without VCS, while the words
  that the cycle reads are written and its credit covers the word that the
  cycle starts,
- otherwise the next eligible VC is taken round robin from the VC after the
  current one, with VCS,
- an FCT request that has waited ``URGENT_AGE`` cycles takes the slot before
  the data, and other requests take the free slots after the end marker or
  of an idle cycle, two FCTs a cycle at most and one per VC,
- credit is spent at arbitration for the word whose first byte the cycle
  sends,
- the end of the packet is found from the transmit map (end flag and byte
  pair) of words n and n+1 only, and a map entry of a word not yet written
  is never read (the model stops if it is),
- a descriptor goes to the output queue only with queue credit, and a pop
  returns its credit in the next cycle,
- ``link_run`` may fall once. Credit and requests are cleared, a VC inside a
  packet is marked for discard and skips that packet once the packer has
  finished it, and ``link_run`` rises again only with the queue empty (the
  INIT hold of rule 2).

The far end reads each cycle character by character and counts a word at
every packet byte whose index is a multiple of 8.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Full size
   * - VCs
     - 2
     - 8
   * - Transmit region (words), packets stored per VC
     - 4, 1
     - 64, any
   * - Packet length (bytes)
     - 1 to 16 on VC 0, 1 and 8 on VC 1
     - 1 to any
   * - Words per FCT, far-end region
     - 2, 4
     - 8, 64
   * - Output queue entries
     - 2
     - 8
   * - FCT request urgent after (cycles)
     - 2
     - 16
   * - FCT requests pending per VC
     - 1
     - up to 7

Lengths 1 to 16 put the end marker at every byte and pair of the first,
second and third word, and at every even offset and data position.

The model checks in every cycle:

- credit never goes below zero, and with ``link_run`` high the credit plus
  the words started by queued descriptors equals what the far end has
  advertised and not yet received,
- the far end counts exactly the words that the cycle spent credit on, so
  every packet costs ``ceil((L + 1) / 8)`` credits,
- the packet ends in the cycle that the map predicts, and in no other,
- no data character follows the end marker in the cycle,
- queue credit, queue entries and pops on their way back add up to the
  queue depth,
- a VC with data and credit waits at most 2 cycles in which the scheduler
  issues, and an FCT request at most ``URGENT_AGE`` (2) such cycles. Both
  bounds are tight: the model fails with either limit one lower. At full
  size a VC waits at most until the packet in progress ends, and an FCT
  request at most 16 cycles.

It leaves out the read data itself (only byte positions are followed), the
packer's two-word beats (it writes one word a cycle), more than one stored
packet and more than one pending FCT request per VC, a second restart, and
the link's rendering beyond the character classes. Ages and waits count
only cycles in which the queue lets the scheduler issue, since nothing
leaves in the others.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (4 threads)
     - Result
   * - corrected rules
     - 1,061,373
     - 126 s
     - no error
   * - data up to ``txd_data_len`` whatever the flags (as first written)
     - 19
     - under 1 s
     - data character after the end marker
   * - fixed priority instead of round robin
     - 39,102
     - 1 s
     - VC with data and credit starves
   * - grant without credit for the word started
     - 13
     - under 1 s
     - credit below zero
   * - no urgent FCT
     - 42,902
     - 2 s
     - FCT request waited too long
   * - ``txq_pop`` not returned
     - 445
     - under 1 s
     - queue credit not conserved

Corrected rules
~~~~~~~~~~~~~~~

The models found faults in three rules as first written (1, 2 and 5) and
settled a point that the specification left open (3). Rule 4 guards the
RTL against an arithmetic hazard that the model avoids by its form. The RTL
must follow the rules below. The
interface note's "Restart handshake" and "Framing rules" sections are to be
changed to match.

1. **VCS outside RUN is dropped.** A side in INIT or READY drops VCS as it
   drops data, FCTs and end markers. It is not a framing error, and it does
   not set the cycle VC. The far end's old run sends VCS right after a
   restart as a matter of course, so with VCS as an error every restart
   caused a second one.

2. **INIT is held.** After a restart from OFF, READY or RUN a side stays in
   INIT for ``INIT_HOLD = 1024`` cycles, sending INIT. Every character
   received during the hold is dropped, INIT and READY included. A framing,
   code or time-out error during the hold is a restart in INIT and does not
   start the hold again. When the hold has ended, INIT or READY received
   moves the side to READY as before. The hold has two jobs:

   - The scheduler sees ``link_run`` some cycles late, so descriptors that it
     issued against the old run (data against old credit, FCTs against the
     old ``outstanding``) can still be in the output queue when the link is
     in RUN again. Without the hold the model gets to RUN again within two
     handshake characters and renders such an FCT in the new run, so the far
     end holds 8 words of credit that were never advertised. The hold must
     exceed the ``link_run`` delay into the core, the descriptor path back
     and the 8-entry output queue (about 14 cycles).
   - The far end can still be answering our previous run. In the model the
     far end is in READY when we restart, takes our last READY, enters RUN
     and sends FCTs, and only then sees our INIT. We take its READY run into
     RUN and its FCTs as credit, and that credit is spent against the far
     end's next run, which ends with credit above the region. The hold must
     cover the round trip from our first INIT at the pins to the last
     character that the far end sent before it saw it. 1024 cycles
     (7.7 us) covers a round trip of about 1000 cycles, far end's pipeline
     included.

   In INIT and READY the word generator takes one descriptor from the
   output queue in every cycle that the PCS takes characters, drops it and
   returns ``txq_pop`` for it, so that the queue is empty before RUN.

3. **FCTs travel with** ``link_run``. ``fct_rx_valid`` and ``fct_rx_vc`` are
   registered at R3 in step with ``link_run`` and ``rxw_*``. An FCT in the
   far end's first RUN cycle otherwise reaches the core while its
   ``link_run`` still reads low, the credit is held at zero and the 8 words
   are lost until the next restart.

4. **The request compare does not wrap.** After an error end marker fills
   the reserved word, ``stored`` can equal ``R``. ``spfi_credit`` must test
   ``stored + outstanding + 8 <= R - 1`` rather than
   ``R - 1 - stored - outstanding >= 8`` in unsigned arithmetic, which would
   ask for an FCT that the buffer cannot take.

5. **Nothing but FILL or FCT follows the end marker.** The transmit map
   holds only the byte pair of the end marker, so a length taken from the
   map counts to the end of that pair. When the end marker stands first in
   its pair, the byte after it is padding, and rendered as data (0x00) it
   starts a new packet at the far end. ``txd_data_len`` must therefore end
   at the end marker: the scheduler counts pairs from the map and takes one
   character off when the flag of the captured read data shows the end
   marker in the even byte of its pair. The scheduler model finds the fault
   with a 2-byte packet in its first cycle.

We also tried letting only INIT (not READY) end INIT, without a hold. It is
not enough, because the far end's INIT can be as old as its READY. A
restart number in the parameter byte of INIT and READY would remove the
round-trip limit, but a link reset clears it in the link domain and the
numbers then repeat, so we kept the timed hold.

Decisions
~~~~~~~~~

- A side in OFF drops everything it receives, since its receive path is in
  reset.
- A packet counts as sent once the scheduler has issued its first cycle,
  even if that cycle is dropped in the output queue at the restart. The
  rest of it is discarded, so such a packet may never arrive.
- The per-VC hold and residual count of the realigner are cleared at every
  restart, so a partial word of the old run never joins a packet of the
  new one.
- READY received in RUN and INIT received in READY stay ignored, as in the
  interface note.
- The current VC continues inside its packet when the words that its cycle
  reads are written. The rule of two stored words applies only when a VC is
  picked.
- Two FCTs in one cycle are for different VCs, since ``spfi_credit`` takes
  one acknowledge per VC and cycle.
- The urgency count of ``spfi_credit`` goes on while requests of the VC
  remain after one is placed, so a second waiting request is placed in the
  next cycle. The scheduler model holds one request per VC and does not
  reach this case.
- The scheduler issues a descriptor in every cycle with queue credit, empty
  or carrying FCTs only if there is no data, and a pop returns its credit
  one cycle later.

Bench cases
~~~~~~~~~~~

Each counterexample gives one case for the testbench, with the far-end
model driving the lanes.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - VCS during INIT
     - With both sides in RUN and the far end sending a packet on VC 1, a
       code error on one lane in mid-packet. The far end keeps sending data
       cycles that start with VCS for 10 more cycles before it answers the
       INIT.
     - ``RESTARTS`` goes up by exactly one, ``ERR`` shows the code error and
       no framing error, and the link reaches RUN again.
   * - Short INIT and READY
     - Bring the link to RUN with empty buffers. As soon as the port's first
       FCTs leave, the far end sends INIT and then READY without a pause, so
       that without the hold the port would be back in RUN within a few
       cycles.
     - The port stays in INIT for ``INIT_HOLD`` cycles. In the new run it
       sends no more than 7 FCTs per VC before the far end sends data, and
       no data cycle before the far end's new FCTs.
   * - Stale READY and FCT
     - With the port in RUN and packets waiting on VC 0, a code error
       restarts the port. Right after it the far end sends a READY run, one
       FCT for VC 0 and then INIT, as a far end does that entered RUN on the
       port's old READY and only then saw its INIT.
     - The port drops the READY and the FCT during its hold. It sends no
       word on VC 0 until the far end advertises again after the new
       handshake, and never more words than advertised in that run.
   * - FCT in the first RUN cycle
     - The far end places an FCT for each VC in its first RUN cycle, right
       after its last READY, and sends nothing more.
     - The port sends 8 words on each VC that has data, and then stops.
   * - End marker first in its pair
     - Packets of 2, 4, 6, 8, 10 and 16 bytes on one VC and then another,
       each on a new VC so that the data starts after VCS.
     - Every character after an end marker in its cycle is FILL or FCT, and
       the far end receives each packet once and no other packet.
