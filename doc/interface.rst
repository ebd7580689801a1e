spfi_port interface
===================

This note gives what is seen at the pins and registers of ``spfi_port``.
A testbench can be written from it alone. Internal structure is in the
specification, and only the parts that show at the ports are repeated here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 133 MHz (7.5 ns). Clocks every port except APB.
   * - ``core_rst_n``
     - in
     - Active low, asserted asynchronously, released through a
       synchronizer. Resets the core domain and, through the power
       controller, the link domain.
   * - ``apb_clk``
     - in
     - 50 MHz (20 ns), asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - Active low, asserted asynchronously. Resets the APB bridge alone.

Each reset must be held low for at least 8 ``apb_clk`` cycles (160 ns) with
both clocks running. The derivation is in the specification.

While ``core_rst_n`` is low, and until its release has passed the
two-stage reset synchronizer, ``s_axis_tready`` and ``m_axis_tvalid`` are low,
``link_iso`` is high and ``link_pwr_req`` is low. ``lane_tx_valid`` is low
too while ``VDD_LINK`` is on; with it off the lane outputs are unknown, as
they are whenever the link is unpowered.
An APB transfer that starts while the core is in reset completes with
``apb_pslverr`` high and ``apb_prdata`` zero. A transfer that is in flight when
the core reset is asserted also completes with ``apb_pslverr`` high, unless
the bridge had already taken its response.
The bridge sees the release of the core reset through the core's reset
synchronizer and then a two-stage synchronizer on ``apb_clk``. A transfer
whose setup phase ends at the fourth rising edge of ``apb_clk`` after
``core_rst_n`` rises, or later, is served normally. One that ends at the
third edge is served or refused with ``apb_pslverr``, depending on where
``core_rst_n`` rises against the two clocks, and one that ends earlier is
refused. The bridge leaves its own reset at the second rising edge of
``apb_clk`` after ``apb_rst_n`` rises and takes a transfer already under way
at the third, so after an APB reset a transfer whose setup phase ends earlier
is judged as one that ends at that edge. A synchronizer whose first stage
resolves late adds one edge to these counts. The counts are read from the
RTL. The bench run ``resets`` checks that a transfer started in the first
cycle after each reset completes, with the error allowed after a core reset.

While ``apb_rst_n`` is low the bridge holds ``apb_pready`` low. The core
domain keeps running and its traffic is not disturbed.

Lane side
---------

Lane ``l`` (0 to 3) carries characters ``2l`` (bits ``16l+7:16l``) and
``2l+1`` (bits ``16l+15:16l+8``). Character ``c`` has K flag ``kflag[c]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lane_rx_data``
     - in
     - 64
     - received characters
   * - ``lane_rx_kflag``
     - in
     - 8
     - one K flag per character
   * - ``lane_rx_valid``
     - in
     - 4
     - per lane; a cycle is taken only when all four are high
   * - ``lane_rx_code_err``
     - in
     - 4
     - per lane; the PCS saw a code error in this cycle's characters
   * - ``lane_tx_data``
     - out
     - 64
     - transmitted characters, same layout
   * - ``lane_tx_kflag``
     - out
     - 8
     - one K flag per character
   * - ``lane_tx_valid``
     - out
     - 4
     - all four bits are always equal
   * - ``lane_tx_ready``
     - in
     - 4
     - the PCS takes the cycle's characters at a rising edge where all four
       ``lane_tx_ready`` bits and ``lane_tx_valid`` are high

All lane outputs come from registers at the pins and hold their value while
``lane_tx_ready`` is low. The lane inputs are registered at the pins.

Characters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Character
     - Code (K flag 1)
     - Byte
     - Meaning
   * - data
     - K flag 0
     - any
     - one byte of a packet
   * - EOP
     - K29.7
     - 0xFD
     - end of packet
   * - EEP
     - K30.7
     - 0xFE
     - end of packet in error
   * - FILL
     - K28.3
     - 0x7C
     - no content
   * - VCS
     - K28.0
     - 0x1C
     - VC select, followed by a parameter byte
   * - FCT
     - K28.2
     - 0x5C
     - 8 words of credit for a VC, followed by a parameter byte
   * - INIT
     - K28.4
     - 0x9C
     - restart handshake, followed by a parameter byte of zero
   * - READY
     - K28.6
     - 0xDC
     - restart handshake, followed by a parameter byte of zero

VCS, FCT, INIT and READY are control words. A control word fills one lane
slot: the code stands at an even character position ``2l`` and the parameter
byte, with K flag 0, at ``2l+1``. The parameter byte of VCS and FCT holds the
VC number in bits 2:0, and bits 7:3 must be zero.

Framing rules
~~~~~~~~~~~~~

The receiver checks every rule below, and any violation is a framing error.

- All four ``lane_rx_valid`` bits are equal. Unequal bits are a lane
  alignment error.
- No ``lane_rx_code_err`` bit is high in a taken cycle.
- Every K character is one of the eight above. A control-word code stands at
  an even position and is followed by a parameter byte with K flag 0.
- VCS stands only in slot 0 (characters 0 and 1).
- A cycle holds at most one end marker (EOP or EEP).
- The VC number of VCS and FCT is below ``NUM_VC``, and the spare parameter
  bits are zero. The parameter byte of INIT and READY is zero. An INIT or
  READY with a nonzero parameter byte is a framing error alone (``ERR`` bit
  2), and it is not taken as INIT or READY.
- After every restart, the first cycle received in RUN that carries data or
  an end marker starts with VCS.

A cycle belongs to the VC that its VCS names, or else to the VC of the
previous taken cycle. Data after an end marker in the same cycle starts the
next packet of the same VC. FILL and control words may stand between data
characters, and are dropped. Data is sent only against credit, and one credit
is one word (8 bytes) of the far end's receive buffer, counted as described
under "Credit" below.

The transmitter keeps a narrower form. It switches VC only at a cycle
boundary, starts each cycle that changes VC with VCS, and sends only FILL and
FCT after an end marker in the same cycle. The characters of a transmitted
cycle are, in order: VCS in slot 0 when the cycle changes VC; at most one
urgent FCT (below); the data characters and end marker; FILL up to the next
even position; up to two FCTs in total per cycle; FILL. A cycle with no data
is FILL with up to two FCTs. Every cycle in which the link is running carries
characters (``lane_tx_valid`` high).

A packet of L bytes therefore takes ``ceil((L + 3) / 8)`` cycles when it
starts with VCS and nothing else waits, so a 64-byte packet on a new VC takes 9
cycles, and its last cycle has room for two FCTs.

An FCT request that has waited 16 cycles is urgent. It takes the first free
slot of the next cycle, ahead of data, so that no packet length can starve
the return of credit.

Words and credit
~~~~~~~~~~~~~~~~

A packet of L bytes is counted as ``ceil((L + 1) / 8)`` words: its bytes
followed by its end marker, packed 8 to a word from the packet's first byte.
A transmitter spends one credit of a VC in each cycle that sends the first
character of a word of that VC. It sends a cycle of a VC only when that VC's
credit covers the words that the cycle starts. Credit received by FCT counts
only in the running state (below). Credit is zeroed at every restart.

The receive buffer of each VC holds ``2 * floor(256 / NUM_VC)`` words, one of
which is reserved for an error end marker. A port advertises credit for VC v
in FCTs of 8 words, and requests an FCT only while
``region - 1 - stored - outstanding >= 8``, where ``stored`` is the number of
words of VC v in its receive buffer, and ``outstanding`` is the credit that it
has advertised (or asked to advertise) and not yet received data for.
``outstanding`` is zeroed at every restart. With 8 VCs a port therefore
advertises 56 words per VC after a restart with empty buffers. A VC's transmit
credit holds at most 127 words, so the far end may have at most 15 FCTs (120
words) of a VC outstanding. A far end that advertises by the rule above, with
``NUM_VC`` from 4 to 8, never has more.

Restart handshake
~~~~~~~~~~~~~~~~~

The link runs a four-state handshake. The state shows in the ``STATUS``
register.

.. list-table::
   :header-rows: 1

   * - State
     - Sends each cycle
     - Leaves on
   * - OFF
     - nothing (``lane_tx_valid`` low)
     - link reset released: INIT
   * - INIT
     - INIT in slot 0, FILL elsewhere
     - after the hold, INIT or READY received: READY
   * - READY
     - READY in slot 0, FILL elsewhere
     - READY received: RUN
   * - RUN
     - data cycles
     - INIT received: INIT

From INIT, READY and RUN a side also goes to INIT (a restart) on a framing
error, a code error, a lane alignment error, or when ``lane_rx_valid`` has been
low on all four lanes for 64 consecutive cycles, and again after every further
64 such cycles. Each of these time-outs is a restart that sets bit 3 of
``ERR`` and is counted in ``RESTARTS``. A restart and entering INIT from OFF
are the same event. At a restart a side:

- zeroes its transmit credit for every VC and its ``outstanding`` count,
- ends every packet of which some word is in its receive buffer with a word
  that holds only EEP (see "Restart and the receive buffer"),
- drops the unsent rest of every partly sent packet, and keeps whole unsent
  packets for later,
- discards received data, VCS, FCTs and end markers until it is in RUN again.

After a restart from OFF, READY or RUN a side holds INIT for 1,024 cycles
and drops every character that it receives, INIT and READY included. An
error during the hold restarts the side in INIT without starting the hold
again. The hold covers the round trip to the far end and the cycles that the
core takes to see ``link_run`` fall, so that no FCT or data cycle of an old
run reaches the new one. The link therefore needs about 1,030 cycles after a
restart before it runs again. The hold is correct only while the round trip
through the PCS, the lanes and the far end's pipeline stays below about 1,000
cycles, which the board must respect.

In INIT and READY every cycle at the pins is the handshake cycle, and the
cycles that the core had queued are dropped. At least one READY cycle leaves
the pins before the first RUN cycle, even when the PCS took nothing while the
side was in READY.

FCTs and VCS received in INIT and READY are ignored. INIT received in READY
and READY received in RUN are ignored.

Restart and the receive buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bytes of a packet that have not yet filled a word when the restart happens
are lost. A packet of which no word had been written is dropped without
trace. A packet with at least one word in the buffer is ended with a word
that holds EEP at byte 0, and is delivered with ``m_axis_tuser`` high on its
last beat. Packets whose end marker was written before the restart are kept.
The words of a cycle are written together: the cycle in which the error is
seen, and every later cycle until RUN, write nothing.

On the transmit side, a packet of which some characters left the port before
the restart is not sent again. The characters that were still in the
pipeline are lost: at most 9 cycles, the 8 of the link's queue and the one
held at the pins while ``lane_tx_ready`` is low. A packet whose end marker
was issued in the last 9 cycles before the restart may therefore not arrive
at the far end. A
packet whose first cycle was issued in those cycles may not arrive either,
whatever its length, since the rest of it is discarded.

User side
---------

Both streams are AXI4-Stream on ``core_clk`` with 64-bit data, registered at
the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tdata``
     - in
     - 64
     - byte b in bits 8b+7:8b; byte 0 is sent first
   * - ``s_axis_tkeep``
     - in
     - 8
     - valid bytes
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tdest``
     - in
     - 3
     - VC of the packet
   * - ``s_axis_tuser``
     - in
     - 1
     - on the last beat: end the packet with EEP instead of EOP
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - byte b in bits 8b+7:8b
   * - ``m_axis_tkeep``
     - out
     - 8
     - 0xFF on every beat but the last, which has the low k bytes
   * - ``m_axis_tlast``
     - out
     - 1
     -
   * - ``m_axis_tdest``
     - out
     - 3
     - VC of the packet
   * - ``m_axis_tuser``
     - out
     - 1
     - on the last beat: the packet ended with EEP
   * - ``m_axis_tvalid``
     - out
     - 1
     -
   * - ``m_axis_tready``
     - in
     - 1
     -

Transmit rules (``s_axis``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every beat but the last has ``tkeep`` 0xFF. The last beat has a nonzero
  ``tkeep`` whose ones are contiguous, and its bytes are moved down to byte 0.
- ``tdest`` is read on every beat and must stay the same from a packet's
  first beat to its last. ``tuser`` is read on the last beat only, and its
  value on every other beat is ignored (read from the RTL, since the bench
  drives it low there).
- A beat that breaks either rule ends the open packet with EEP, whatever
  ``tuser`` says, sets the matching bit of ``ERR``, adds one to
  ``TX_FMT_ERR``, and the rest of the packet up to and including the beat
  with ``tlast`` is taken and dropped. The beats of a dropped rest are not
  checked, so they set no ``ERR`` bit and count nothing. A beat that changes
  ``tdest`` and also breaks the ``tkeep`` rule sets only the ``tdest``
  change bit (read from the RTL).
- When the faulty beat is the first of its packet, the packet is written as
  EEP alone and sent as a packet of zero bytes, which the far end drops.
  ``TX_PKTS`` counts it. The bench run ``txrules`` sends such packets, and
  the count is read from the RTL.
- A packet whose first beat has ``tdest`` at or above ``NUM_VC`` is taken
  with ``s_axis_tready`` high and counted in ``TX_DROPPED``, and the rest of
  it up to ``tlast`` is dropped like the rest of a faulty packet.
- A packet is kept in the transmit buffer until sent. Each VC's transmit
  region holds ``2 * floor(256 / NUM_VC)`` words, and a beat enters it only
  when the region has room for two words, so a region never overflows.
- Beats pass a skid register of two entries on their way to the buffer.
  ``s_axis_tready`` is low only while both entries are full, during the core
  reset and while the memory test holds the port, and it does not follow the
  room of a region. The port therefore takes up to two beats beyond the room
  of a VC. They wait in the skid register until room appears, and every
  later beat, of any VC, waits behind them. The bench run ``txrules`` checks,
  with the link off, that a VC takes at most two words beyond its region
  before ``s_axis_tready`` stays low.
- Packets are accepted while the link is off. They are sent once the link
  runs.

Receive rules (``m_axis``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Packets of one VC leave in the order received. A packet is never
  interleaved with another: ``tdest`` is constant from a packet's first beat
  to ``tlast``.
- Between packets the output picks the next VC that holds data, round robin
  from the VC after the last one served, and from VC 0 after a core reset. A
  VC holds data when its next word holds an end marker or two of its words
  are stored.
- A packet may start leaving before its end has arrived.
- A packet of zero bytes (an end marker alone) is dropped, and its VC counts
  as served.
- ``m_axis_tvalid`` stays high, and the beat unchanged, until
  ``m_axis_tready`` is high.
- Bytes beyond ``tkeep`` on the last beat are zero.

APB and registers
-----------------

AMBA APB (no ``pprot`` or ``pstrb``) on ``apb_clk``, 12-bit addresses, 32-bit
data. The bridge starts a transfer at the end of its setup phase and passes
it to ``core_clk`` and back by a four-phase handshake, so ``apb_pready`` is
low for several wait states. A transfer completes with ``apb_pslverr`` high,
``apb_prdata`` zero and nothing written in two cases:

- its address is not in the table below, that is, bits 1:0 are not zero, or
  it lies in 0x020 to 0x0FC, at 0x10C + 16v, at a counter of a VC at or above
  ``NUM_VC``, or at 0x180 and above,
- the core is in reset, as given under "Clocks and resets".

Writes to read-only registers are accepted and ignored, and no other access
gives an error. Reads have no side effect.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states
   * - Read or write, after at least one idle ``apb_clk`` cycle, in the table
       or not
     - 4 or 5
   * - Read or write whose setup phase follows the previous transfer's last
       cycle directly
     - 5 or 6
   * - Any transfer while the bridge sees the core in reset
     - 2

The count within each row follows the phase of ``apb_clk`` against
``core_clk``. A transfer that follows another directly waits one cycle more,
because the bridge starts only once it has seen the previous acknowledge
fall. After an APB reset, a transfer whose setup phase ends before the third
rising edge of ``apb_clk`` waits the cycles up to that edge in addition, one
wait state more when its setup phase ends at the second edge and two more at
the first. In silicon each of the two synchronizers of the handshake can add a cycle when
its first stage resolves late. These counts are read from the RTL. The bench
runs ``regs`` and ``resets`` check only that every transfer has at least 2
wait states and that each case ends with or without ``apb_pslverr`` as
above.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x5346, 15:8 version 0x01, 3:0 ``NUM_VC``
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``LINK_ON``: 1 asks for the link on, 0 for off. 1 ``MBIST_START``:
       writing 1 asks for a memory test, and it reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 1:0 link state (0 OFF, 1 INIT, 2 READY, 3 RUN), 2 ``link_iso``,
       3 ``link_pwr_req``, 4 power good (synchronized), 7:5 sequencer state,
       8 MBIST busy, 9 MBIST done, 10 MBIST pass, 11 MBIST refused
   * - 0x00C
     - ``ERR``
     - RW1C
     - sticky: 0 code error, 1 lane alignment, 2 framing, 3 valid timeout,
       4 INIT received in RUN, 5 receive overflow, 6 ``s_axis`` TKEEP,
       7 ``s_axis`` TDEST change, 8 ``s_axis`` TDEST range, 9 receive parity,
       10 transmit parity
   * - 0x010
     - ``RESTARTS``
     - RO, clear on write
     - 15:0 entries to INIT since the count was cleared (below, saturates)
   * - 0x014
     - ``MBIST_FAIL``
     - RO
     - 11:0 one bit per macro (order in the specification)
   * - 0x018
     - ``TX_DROPPED``
     - RO, clear on write
     - packets dropped for ``tdest`` at or above ``NUM_VC``
   * - 0x01C
     - ``TX_FMT_ERR``
     - RO, clear on write
     - packets ended with EEP for a ``tkeep`` or ``tdest`` fault
   * - 0x100 + 16v
     - ``TX_PKTS[v]``
     - RO, clear on write
     - packets of VC v whose end marker entered the link (below)
   * - 0x104 + 16v
     - ``RX_PKTS[v]``
     - RO, clear on write
     - packets of VC v delivered on ``m_axis`` (``tlast`` taken)
   * - 0x108 + 16v
     - ``RX_ERR[v]``
     - RO, clear on write
     - of those, packets with ``m_axis_tuser`` high

Bits that the table does not name read 0, and writes to them are ignored.
Counters are 32 bits and wrap. A write of any value to a clear-on-write
register clears it, and no register clears on read. A read returns the value
of the register in the core cycle in which the bridge samples it, and that
value is held until the APB side has taken it. The outcome of a clear or a
read that meets an event is given under "Where requests meet".

Restarts and transmitted packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RESTARTS`` counts the link's entries to INIT that the core sees:

- one at each power-up, in the cycle in which the clamps open (``link_iso``
  falls). The link enters INIT from OFF 3 cycles earlier, behind the closed
  clamps, and that entry is counted once, here,
- one for each restart that the link makes while the clamps are open, for
  an error, for INIT received in RUN or for the valid timeout.

With looped-back lanes a power-up therefore adds exactly 1. A restart made
in the cycles between the link's entry to INIT and the clamps' opening is
not counted. The clamps closing (``LINK_ON`` written 0, or power good lost)
ends the run for the core as a restart does, but the link goes to OFF and
not to INIT, so it is not counted, and the power-up that follows adds 1. In
test mode the clamps open together with the link reset's release, so the
entry from OFF reaches the core as the link's own restart and is counted
once as well.

``TX_PKTS[v]`` counts the packets of VC v whose end marker (EOP or EEP)
entered the link, that is, whose cycle passed the clamps while they were
open. The scheduler decides a cycle 3 cycles before it reaches the link, so
the cycles that it decides in the last 3 cycles before the clamps close
reach closed clamps. They do not enter the link and are not counted, and
their packets are lost like the unsent rest of a partly sent packet and are
not sent again. In test mode the scheduler issues nothing, so ``TX_PKTS``
does not change.

An end marker that entered the link is counted even when a restart or the
link reset comes before it leaves on the lanes. With ``lane_tx_ready`` high
a cycle leaves on the lanes 3 cycles after it entered the link, and at a
link-off the link reset comes 2 cycles after ``link_iso`` rises, so an end
marker that entered in the cycle before ``link_iso`` rose is counted and
never sent. While ``lane_tx_ready`` is low the link's queue holds up to 8
cycles more, and these are lost too. After traffic with a link-off and a new
link-up, with ``lane_tx_ready`` high throughout, each ``TX_PKTS[v]`` is at
least the end markers of VC v that left on the lanes, and the sum over all
VCs exceeds theirs by exactly the end marker that entered in that cycle (0
or 1, since at most one packet ends in a cycle).

Power and test
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``link_iso``
     - out
     - High while the clamps are on and ``test_mode`` is low. The board may
       switch ``VDD_LINK`` off only while it is high and ``link_pwr_req`` is
       low.
   * - ``link_pwr_req``
     - out
     - High while the port asks for ``VDD_LINK``.
   * - ``link_pwr_good``
     - in
     - Asynchronous. High when ``VDD_LINK`` is within its range.
   * - ``scan_en``, ``test_mode``
     - in
     - Low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. Chains 0 to 4 are in the core domain on
       ``core_clk``, chain 5 holds the ``apb_clk`` registers, and 6 and 7 are
       in the link domain.

The power sequence after reset, and after ``LINK_ON`` is written 0, leaves the
link off with the clamps on. Writing ``LINK_ON`` to 1 raises ``link_pwr_req``.
Once ``link_pwr_good`` is seen high, the link clock starts with the link
reset held for 16 cycles, the link reset is released, and 4 cycles later the
clamps open and ``link_iso`` falls. Writing ``LINK_ON`` to 0 closes the
clamps and raises ``link_iso`` at once, asserts the link reset 2 cycles
later, stops the link clock 2 cycles after that, and then drops
``link_pwr_req``. If ``link_pwr_good`` falls while the link is on, the clamps
close at once and the sequence continues as for an off request, while
``LINK_ON`` stays 1 and the port asks for power again. For the core the
clamps closing is a restart: its transmit side drops the rest of partly sent
packets and its receive side ends open packets with EEP, as listed under
"Restart handshake". ``RESTARTS`` does not count it (see "Restarts and
transmitted packets").

``test_mode`` high forces ``link_iso`` low at once, since ``VDD_LINK`` must
be on for test. The clamps open, and a link reset that the power sequence
holds is released, once ``test_mode`` has been high for 16 ``core_clk``
cycles. Until then the link chains (6 and 7) shift nothing, so a scan test
holds ``test_mode`` high for 16 cycles before its first shift. When
``test_mode`` falls, the link reset and the clamps follow the power sequence
again at once.

Memory test
~~~~~~~~~~~

``MBIST_START`` is taken only while the sequencer is in OFF (``STATUS`` bits
7:5 read 0), the transmit and receive buffers are empty, and no ``s_axis``
packet is open. Otherwise ``MBIST refused`` is set and nothing else happens.
While the test runs ``s_axis_tready`` and ``m_axis_tvalid`` are low, and
``LINK_ON`` is obeyed only after it ends. The test takes about 2,580 core
cycles, sets ``MBIST done``, ``MBIST pass`` when every macro passed, and
``MBIST_FAIL``. The buffers are empty afterwards. A start that is taken clears
done, pass, refused and ``MBIST_FAIL``. A start refused at once changes only
``MBIST refused``, and one refused at the second check (below) has also
cleared done, pass and ``MBIST_FAIL``.

Where requests meet
-------------------

The last column names the bench run that shows the outcome, or says that it
is read from the RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Case
     - Outcome
     - Shown by
   * - A read and a write of one buffer word in one cycle
     - Cannot happen. A word is read no earlier than the cycle after the one
       in which it was written.
     - RTL
   * - Two VCs in one cycle on ``s_axis``, ``m_axis`` or the lanes
     - Each interface carries one VC per cycle. On the lanes a cycle's VC is
       fixed by its VCS.
     - RTL
   * - Beats of two VCs on ``s_axis`` when the first lacks room
     - The second waits behind the first (see "Transmit rules").
     - ``txrules``
   * - Two VCs with data and credit for the same transmit cycle
     - The VC of the last data cycle goes on while its packet is unfinished.
       Otherwise the next VC with data and credit is taken round robin from
       the one after it, and from VC 1 after a core reset.
     - RTL
   * - FCT requests of several VCs in one cycle
     - At most two FCTs leave per cycle, for different VCs. A request that
       has waited 15 cycles goes first, then the others round robin from the
       VC after the last FCT placed.
     - RTL
   * - An FCT received for a VC in the cycle in which its credit is spent
     - Both count. The credit grows by 8 words for each FCT and falls by the
       words that the cycle starts.
     - RTL
   * - FCT and data in one received cycle
     - Both are taken. The credit applies to transmit decisions from the
       next cycle on, and the data belongs to the cycle's VC.
     - ``rxframe``
   * - Two or more FCTs for one VC in one received cycle
     - Each adds 8 words.
     - RTL
   * - An error in a cycle that also holds an end marker
     - The restart wins and the cycle writes nothing.
     - ``errors``
   * - A restart with open packets on several VCs
     - Their EEP words are written one VC per cycle, lowest VC first.
     - RTL
   * - Restart during a two-word write
     - The two words of one cycle are written together or not at all.
     - RTL
   * - INIT in a received cycle that also holds data, end markers or FCTs
     - The cycle writes nothing and its FCTs are dropped.
     - RTL
   * - A code error and a framing fault in one received cycle
     - Only the code error bit of ``ERR`` is set.
     - RTL
   * - APB access during the core reset
     - Completes with ``apb_pslverr`` high. A write that reached the
       registers before the reset is cleared by it.
     - ``resets``
   * - APB access during the APB reset
     - Not served (``apb_pready`` low).
     - ``resets``
   * - APB reset while a write is already on its way into ``core_clk``
     - The transfer is dropped, and the write may still be done.
     - RTL
   * - Clear-on-write and a counter event in one cycle
     - The clear wins and the event is lost. A write reaches the core
       through the handshake, so software cannot choose its cycle, and an
       event close to a clear may be counted and cleared, lost, or counted
       after the clear.
     - RTL
   * - A read of a register and an event on it in one cycle
     - The read returns the value before the event, and the event is
       counted.
     - RTL
   * - Two events of one kind for the counters in one cycle
     - Cannot happen. At most one packet ends in a cycle on each side.
     - RTL
   * - A write of 1 to an ``ERR`` bit and a new error of that kind in one
       cycle
     - The bit stays set.
     - RTL
   * - ``MBIST_START`` during traffic, with data in either buffer, with an
       open ``s_axis`` packet, or with the link not OFF
     - Refused, as above. The ``LINK_ON`` bit of the same write is followed
       as usual.
     - ``mbist``, the ``LINK_ON`` bit from the RTL
   * - ``MBIST_START`` in the cycle in which ``s_axis`` takes a beat
     - The start is taken, and the conditions are checked a second time 8
       cycles later, which the beat fails. The test is refused,
       ``s_axis_tready`` is low for those cycles, and the beat is then sent
       as usual.
     - ``mbist``, the cycle count from the RTL
   * - ``MBIST_START`` while a test runs
     - Ignored, and ``MBIST refused`` is not set.
     - RTL
   * - ``MBIST_START`` and ``LINK_ON`` 1 in one write, with the link OFF
     - The test runs first, and the sequencer follows ``LINK_ON`` once it
       has ended.
     - ``mbist``
   * - ``LINK_ON`` written during a memory test
     - The link is OFF throughout the test. A 0 changes nothing, and a 1 is
       followed once the test has ended.
     - ``mbist`` for a 1, RTL for a 0
   * - ``link_pwr_good`` changing during a memory test
     - Ignored, since the sequencer stays in OFF.
     - RTL
   * - ``LINK_ON`` written 0 while the sequencer waits for power good
     - The wait ends and ``link_pwr_req`` falls.
     - ``linkoff``
   * - ``LINK_ON`` written 0 in RESET or RELEASE
     - The sequence goes on to ON, the clamps open for one core cycle, and
       the power-down follows.
     - RTL
   * - ``LINK_ON`` changed during the power-down
     - The power-down finishes, then the new request is followed.
     - ``linkoff``
   * - ``link_pwr_good`` falling in RESET or RELEASE
     - The power-down starts at once and the clamps never open.
     - ``linkoff``
