Loches-ZFP interface
====================

Loches-ZFP computes one regularized zero-forcing precoder for each of 512 tones from four users' channel feedback. Feedback and configuration arrive as packets on a 128-bit AXI4-Stream, responses leave on a 32-bit AXI4-Stream, and the TX spatial mapper reads precoders by tone address on the east port. This page gives everything that is visible at the ports and in the registers. The reference model (``model/zfp_model.py``) is bit-exact to it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``mac_clk``
     - in
     - 1
     -
     - stream clock, 600 MHz, asynchronous to ``core_clk``
   * - ``mac_rst_n``
     - in
     - 1
     -
     - stream domain reset, active low, asserted asynchronously
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 128, 1, 1
     - ``mac_clk``
     - feedback and configuration packets
   * - ``s_axis_tready``
     - out
     - 1
     - ``mac_clk``
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 32, 1, 1
     - ``mac_clk``
     - response packets
   * - ``m_axis_tready``
     - in
     - 1
     - ``mac_clk``
     -
   * - ``core_clk``
     - in
     - 1
     -
     - solver clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core domain reset, active low, asserted asynchronously
   * - ``map_rd_en``, ``map_rd_addr``
     - in
     - 1, 9
     - ``core_clk``
     - precoder read request, tone address
   * - ``map_rd_data``, ``map_rd_valid``
     - out
     - 384, 1
     - ``core_clk``
     - precoder word, 8 cycles after the request
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 40
     - test
     - scan shift enable (also the clock gates' test enable), chain inputs
   * - ``scan_out``
     - out
     - 40
     - test
     - chain outputs

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``mac_clk`` with ``tvalid`` and ``tready`` both high, and ``tvalid``, ``tdata`` and ``tlast`` of a presented response word never change until it transfers. ``scan_en`` must be 0 in functional operation.

Number formats
--------------

Every value is two's complement. A complex value is a pair (I, Q).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Fraction bits
   * - channel element at the stream port, precoder element at the mapper port
     - 12 + 12
     - 11
   * - noise loading ``lambda`` sent to the lanes
     - 20, unsigned
     - 15
   * - ``NOISE`` register
     - 16, unsigned
     - 15

Element ``k`` (0 to 3) of a 96-bit channel vector sits at bits ``24k+11:24k`` (I) and ``24k+23:24k+12`` (Q).

Packets on ``s_axis``
---------------------

Every packet starts with a header beat. ``tlast`` marks its last beat. Bits not named are ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Feedback packet
     - Configuration packet
   * - 7:0
     - type ``0x01``
     - type ``0x02``
   * - 9:8
     - user ``u``
     -
   * - 15:8
     -
     - tag, echoed in the response header
   * - 24:16
     - first tone ``t0``
     -

A header with another type, and every beat up to and including its ``tlast``, is discarded, ``STATUS.packet_error`` is set and ``PACKET_ERRORS`` counts it. No response is sent.

Feedback packet
~~~~~~~~~~~~~~~

Each beat after the header carries one tone of user ``u``, for tones ``t0``, ``t0+1`` and onwards, counted modulo 512.

.. list-table:: Feedback beat
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - channel vector ``H[u][0..3]`` of the tone (12-bit I/Q, 11 fraction bits)
   * - 99:96
     - delta SNR code ``s`` (0 to 15)

When the packet's last beat transfers, the user's feedback flag is set (``STATUS.feedback``). A header beat with ``tlast`` writes nothing but still sets the flag. A beat is written into the feedback store within 16 ``core_clk`` cycles of leaving the receive FIFO. During a sounding a beat may wait in the receive FIFO first, as described under "Sounding".

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Each beat after the header is one command. Commands execute in order.

.. list-table:: Command beat
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - 1 = write, 0 = read
   * - 15:8
     - register address
   * - 63:32
     - write data

Packets on ``m_axis``
---------------------

Every response packet starts with a header word. Its bits 31:24 give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Header bits 23:0
     - Words after the header
   * - ``0xA1``
     - response to a configuration packet
     - 15:8 the packet's tag, other bits 0
     - one per command, in order: a read gives the register's value; a write gives the register's value after the write
   * - ``0xD0``
     - sounding done (alone, with ``tlast``)
     - 15:12 users whose feedback flag was clear at the start, 11:0 ``SOUNDING_COUNT`` after this sounding
     - none
   * - ``0xE0``
     - abort word (alone, with ``tlast``)
     - 0
     - none

A configuration packet of ``N`` beats gives a response of ``N`` words, the last with ``tlast``. Response packets never interleave: a sounding done packet that becomes due during a response waits for its ``tlast``. The abort word is described under resets.

Top registers
-------------

Unmapped addresses read as 0 and ignore writes. Counters wrap.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x00``
     - ``ID``
     - R
     - ``0x5A46_5001``
     - block identifier
   * - ``0x01``
     - ``CTRL``
     - W
     - 0
     - bit 0: write 1 to start a sounding. Reads 0.
   * - ``0x02``
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - ``0x03``
     - ``NOISE``
     - RW
     - ``0x0400``
     - bits 15:0, noise reference (15 fraction bits); taken at each start
   * - ``0x04``
     - ``SOUNDING_COUNT``
     - R
     - 0
     - bits 15:0, completed soundings
   * - ``0x05``
     - ``PACKET_ERRORS``
     - R, write clears
     - 0
     - bits 15:0, discarded packets
   * - ``0x06``
     - ``SOUNDING_CYCLES``
     - R
     - 0
     - bits 15:0, ``core_clk`` cycles from the start to the last precoder write of the last sounding
   * - ``0x40 + 16k + r``
     - lane ``k`` register ``r``
     -
     -
     - lane registers, below

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Access
     - Function
   * - 0
     - R
     - busy: a sounding is running
   * - 1
     - W1C
     - start_ignored: a start was written while busy (it is ignored)
   * - 2
     - W1C
     - packet_error: a packet of unknown type was discarded
   * - 7:4
     - R
     - feedback: user ``u``'s flag (bit ``4+u``), set by the end of a feedback packet for ``u``, cleared at each start
   * - 11:8
     - R
     - missing: users whose flag was clear at the last start

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - ``r``
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``LANE_STATUS``
     - R, W1C
     - 0 (bits 5:4 read the lane number)
     - bit 0 busy (R: a tone is held or in flight), bit 1 saturated (W1C: a multiply-accumulate result was saturated), bit 2 reserved (reads 0), bit 3 rsqrt_range (W1C: a reciprocal square root input was 0 or negative), bits 5:4 ``lane_id`` (R)
   * - 1
     - ``TONE_COUNT``
     - R, write clears
     - 0
     - bits 15:0, tones written by this lane
   * - 2
     - ``LAST_TONE``
     - R
     - 0
     - bits 8:0 tone number of the last precoder written, bits 15:12 its sounding number
   * - others
     -
     -
     -
     - read 0, writes ignored

Sounding
--------

A write of 1 to ``CTRL`` bit 0 while idle starts a sounding: ``NOISE`` is taken, the missing field and the done header's missing bits are set to the users whose flag is clear, the flags are cleared, and tones 0 to 511 are solved in order, tone ``t`` by lane ``t mod 4``. Tones whose feedback was never written give undefined precoders. When all 512 precoders are written, ``SOUNDING_COUNT`` increments, ``SOUNDING_CYCLES`` is updated, busy clears and a sounding done packet is sent. A sounding completes within 8,400 ``core_clk`` cycles of its start. Its sounding number is ``(SOUNDING_COUNT + 1) mod 16``, taken at the start, which equals the low four bits of the count in its done header. ``SOUNDING_CYCLES`` counts from the cycle in which the start command executes to the cycle of the last precoder write.

A sounding is solved from the feedback store as it stood when its start command executed. Every feedback beat ahead of the start command on ``s_axis`` is written before the sounding reads its tone, and no beat behind the start command reaches the sounding. A feedback beat for tone ``t`` that arrives while the running sounding has not yet read tone ``t`` waits in the receive FIFO until that read, and is then written. Tones are read in order, so the beat waits only until the sounding has passed ``t``, and every waiting beat is written before the sounding completes. The next sounding uses the new words. Packets behind a waiting beat wait as well, because packets are taken in stream order. ``s_axis_tready`` then falls once the receive FIFO is full, and the responses to configuration packets behind the beat are delayed by the same time.

A command's response word shows only that command's own effect. A write to ``LANE_STATUS`` or ``TONE_COUNT`` answers with the register at the end of its cycle, so a lane event of that cycle (a sticky bit set again, a precoder written) is kept and shows in the response. A sounding completes in the cycle after its last precoder write, and busy, ``SOUNDING_COUNT`` and ``SOUNDING_CYCLES`` change at the end of that cycle. A start written in the cycle in which a sounding completes counts as a start while busy. If a sounding completes while the done packet of the previous one is still waiting, only the newer done packet is sent.

The length of a sounding depends neither on the channel data and ``NOISE`` nor on traffic on either stream, so every sounding gives the same ``SOUNDING_CYCLES``.

Noise loading
~~~~~~~~~~~~~

User ``u``'s loading for a tone is ``lambda = min((NOISE * T[s]) >> 14, 2^20 - 1)``, with ``T[s] = round(2^14 * 10^(-(s - 8) / 10))``, rounding half away from zero.

Precoder
~~~~~~~~

For each tone the solver forms ``A = H H^H + diag(lambda)``, factors ``A = L L^H``, solves ``L Y = H`` and ``L^H X = Y``, and returns ``W = X^H`` with each user's column scaled to unit norm. The arithmetic, rounding and saturation are those of the lane program in the design plan (section "Lane program"), which the reference model executes step by step. Element ``W[k][u]`` (antenna ``k``, user ``u``) of the 384-bit precoder word sits at index ``e = 4k + u``: I at bits ``24e+11:24e``, Q at ``24e+23:24e+12``.

Mapper port
-----------

When ``map_rd_en`` is high in cycle ``n``, ``map_rd_valid`` is high in cycle ``n+8`` and ``map_rd_data`` holds the precoder word of tone ``map_rd_addr``. A read can be issued every cycle. ``map_rd_data`` is 0 in cycles where ``map_rd_valid`` is low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - mapper read and precoder write of one tone, the read's SRAM access in the same cycle as the write
     - the read returns the word before the write
   * - mapper read of a tone during a sounding
     - the word of the latest write that completed before the read's SRAM access; the order against the solver is free
   * - feedback write and dispatch read of one feedback SRAM in one cycle
     - the dispatch read goes first and the write waits one cycle
   * - feedback packet for a tone during a sounding
     - the beat waits until that sounding has read the tone, and is then written. The sounding uses the word stored at its start, and the next sounding uses the new one.
   * - configuration packet behind a waiting feedback beat
     - waits for it, since packets are taken in stream order
   * - configuration writes during a sounding
     - take effect at once; ``NOISE`` is used from the next start
   * - start while busy
     - ignored, ``STATUS.start_ignored`` set; the command's response word is written normally
   * - start with missing feedback
     - the sounding runs on the stored words; the done header and ``STATUS.missing`` name the users
   * - back-to-back lane and top register accesses in one packet
     - executed one at a time in packet order; responses in order

Resets
------

An output that changes at the Nth edge has its new value from that edge on, and a response word that becomes valid at the 3rd ``mac_clk`` edge counts as presented by it.

Each reset is asserted asynchronously at its port and must be held for at least 4 cycles of each running clock. ``core_rst_n`` is synchronized over two edges of ``core_clk``. The top's core registers are reset from the 3rd rising edge after ``core_rst_n`` falls to the 2nd after it rises. The lanes and the mapper port get the synchronized reset through two more registers, so they are reset from the 5th rising edge after ``core_rst_n`` falls to the 4th after it rises.

A ``map_rd_en`` sampled at the 4th rising edge of ``core_clk`` before ``core_rst_n`` falls or earlier, or at the 5th rising edge after it rises or later, is served. One sampled in between gets no ``map_rd_valid``, and ``map_rd_data`` stays 0. Those sampled up to the 4th rising edge after the fall are still in flight when the reset reaches the read path at the 5th, and they are dropped. The later ones are ignored. ``mac_rst_n`` does not affect the mapper port.

Each reset is also synchronized over two edges of ``mac_clk`` for the stream side. ``s_axis_tready`` is low from the 3rd ``mac_clk`` edge after either reset falls. It rises again no earlier than the 3rd and no later than the 10th ``mac_clk`` edge after the later reset's release, when both domains are out of reset, with both clocks at their rated frequencies.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - every core register returns to its reset value, a running sounding is abandoned (no done packet), response words not yet presented on ``m_axis`` by the 3rd ``mac_clk`` edge after the fall are discarded. The feedback and precoder SRAMs keep their contents.
   * - ``mac_rst_n``
     - both FIFOs are emptied, ``m_axis_tvalid`` drops at the 3rd ``mac_clk`` edge after the fall, and the core side abandons the packet it was parsing (commands already executed stay executed). Core registers and a running sounding are not affected; a sounding done packet that falls due while the stream is in reset is lost.
   * - either
     - both halves of each FIFO are held in reset until both domains are out of reset; until then ``s_axis_tready`` is low and nothing is read from the receive FIFO.

A response word already presented on ``m_axis`` stays presented across a core reset until it transfers. If a core reset leaves a response packet open on ``m_axis`` (its last transferred or presented word had no ``tlast``), the abort word follows, so that every response packet ends with ``tlast``. A done packet is lost if it falls due while either FIFO is held in reset, or if it was waiting behind a response packet that a ``mac_rst_n`` abandons. After a core reset alone, the receive side discards beats up to and including the next ``tlast`` if the reset cut a packet on ``s_axis``; a packet that starts after the reset is taken whole. After ``mac_rst_n`` the next beat starts a new packet.

The first beat after a reset ends may be presented in the first cycle: it transfers once ``s_axis_tready`` rises.

The minimum pulse length lets each reset cross into the other domain before it ends. A shorter pulse that covers a rising edge of both clocks has the same effect, but it can end before it has crossed, and a beat or response word that transfers before the 3rd ``mac_clk`` edge after the fall is then lost together with its packet. A pulse that covers a rising edge of one clock only is acted on by that clock's domain as described above. The other domain takes it as the other reset: the stream side takes a pulse that it missed as a ``core_rst_n``, and the core side takes one that it missed as a ``mac_rst_n``. After any shorter pulse both FIFOs are emptied and ``s_axis_tready`` rises again within 16 ``mac_clk`` cycles of the fall, with both clocks at their rated frequencies.
