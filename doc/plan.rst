Loches-ZFP design plan
======================

Loches-ZFP is a row of stages from west to east: stream receive, feedback store, dispatch, four solver lanes and the mapper port. The lanes (``zfp_lane``, instances ``u_lane0`` to ``u_lane3``) are identical hardened partitions. Everything else belongs to ``zfp_top``. The ports, registers and packet formats are given in the Loches-ZFP interface description.

Lane program
------------

Each lane solves one tone every ``T`` cycles and keeps three tones in flight. The work of a tone is a fixed list of operations, the lane program. The program is modulo-scheduled offline by the reference model's scheduler (``model/zfp_schedule.py``), which writes it as a constant table, ``rtl/zfp_program_pkg.sv`` (generated, not edited by hand). Register hazards are resolved when the program is generated: the scheduler places every operation no earlier than its operands' writes allow and proves it (``make program`` fails otherwise). At run time the sequencer only checks which tone slots are occupied, so the issue decision is one table look-up and one compare per unit in one cycle.

Frames and slots
~~~~~~~~~~~~~~~~

Time in the lane is divided into frames of ``T`` cycles (phase 0 to ``T-1``). A tone enters at phase 0 of a frame and is in flight for three frames (its age 0, 1 and 2). Three tone slots ``s`` (0 to 2) hold the tones in flight. The tone that enters in frame ``f`` takes slot ``f mod 3``. An operation of age ``j`` issued in frame ``f`` therefore works on slot ``(f - j) mod 3``.

The lane is idle until the tone input holds a complete tone. It then starts frame 0 on the next cycle. At each phase 0 the held tone, if there is one, is loaded into the entering slot, and the slot is marked occupied for three frames; otherwise the slot stays empty and its operations are suppressed. When no slot is occupied and no tone is held at a frame's end, the lane returns to idle and the next frame count starts again at 0.

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

Counted from the issue cycle ``t`` (the cycle in which the sequencer reads the table for the current phase):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Multiply-accumulate
     - Reciprocal square root
     - Store
   * - ``t``
     - issue register loaded
     - issue register loaded
     - issue register loaded
   * - ``t+1``
     - fanout registers loaded (decoded entry selects)
     - fanout
     - fanout
   * - ``t+2``
     - operands ``a``, ``b``, ``c`` read into operand registers
     - operand read into the pivot register
     - 16 entries read and rounded into the store data register
   * - ``t+3``
     - stage 1
     - stage 1 (clamp position, leading zeros)
     - SRAM write (address and data present at the end of ``t+3``), ``tone_done``
   * - ``t+4``
     - stage 2
     - stage 2 (normalize)
     -
   * - ``t+5``
     - stage 3, result written at the end of ``t+5``
     - stage 3 (table)
     -
   * - ``t+6``
     -
     - stage 4 (multiply)
     -
   * - ``t+7``
     -
     - stage 5 (interpolate, scale), result written at the end of ``t+7``
     -

A register entry written at the end of cycle ``w`` is read correctly by an operation issued at ``t' >= w - 1`` (its read is in ``t'+2 >= w+1``); a read in cycle ``w`` itself returns the old value. The dependent-issue distance is 4 cycles after a multiply-accumulate and 6 after a reciprocal square root. The load of a new tone writes its slot at the end of phase 0. Every read and write of a tone falls within cycles 0 to ``3T-1`` counted from its load cycle.

Register file
~~~~~~~~~~~~~

Each slot has 30 entries of one complex value (20-bit I, 20-bit Q). Entry addresses 30 and 31 are not implemented. Address 31 reads as zero and serves as the zero operand. The program never names address 30. Entries are reused in place:

.. list-table::
   :header-rows: 1

   * - Entry
     - Holds, in turn
   * - ``4u + k`` (0 to 15)
     - ``H[u][k]``, forward partial sums, ``Y[u][k]``, back partial sums, ``X[u][k]``, scaled ``X[u][k] r'_u``
   * - ``16 + tri(i, j)``, ``i >= j`` (16 to 25)
     - ``A[i][j]``, Cholesky partial sums, ``L[i][j]``; on the diagonal ``lambda_i``, ``A[i][i]``, pivot ``d_i``, then ``r_i = 1/sqrt(d_i)``
   * - ``26 + u`` (26 to 29)
     - user norm ``n_u``, then ``r'_u = 1/sqrt(n_u)``

with ``tri(i, j) = i(i+1)/2 + j``. The load writes ``H`` into entries 0 to 15 (each 12-bit element shifted left by 6 into the 17-fraction-bit format) and ``lambda_i`` into the I part of entry ``16 + tri(i, i)`` (Q = 0). No other entry is written by the load.

Fixed-point formats (fraction bits): ``H`` and forward partial sums 17, ``A``, ``L`` and pivots 15, ``r_i`` and ``r'_u`` 14, ``Y``, back partial sums and ``X`` 14, ``n_u`` 11, scaled output 17.

Multiply-accumulate operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation names entries ``a``, ``b``, ``c`` and ``d``, a flag ``conj`` (use the conjugate of ``b``), a flag ``neg`` (subtract the product) and a shift ``s`` (1 to 31). With ``b' = conj(b)`` if ``conj`` else ``b``:

::

   P.I = a.I * b'.I - a.Q * b'.Q          (exact)
   P.Q = a.I * b'.Q + a.Q * b'.I          (exact)
   p   = (P + 2^(s-1)) >>> s              (each part, arithmetic shift)
   R   = sat20(c - p) if neg else sat20(c + p)
   d  <- R

``sat20`` clamps to ``[-2^19, 2^19 - 1]``. A clamp sets ``LANE_STATUS.saturated``.

Reciprocal square root operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation names entries ``x`` and ``d`` and an input format ``f`` (15 for a pivot, 11 for a norm). Only the I part of ``x`` is read. The result ``y`` (14 fraction bits) goes to the I part of ``d``, with Q = 0.

::

   if x <= 0:  y = 2^19 - 1, and LANE_STATUS.rsqrt_range is set
   else:
     z  = leading zeros of x[18:0]           (x > 0, so x[19] = 0)
     e  = z rounded down to even
     m  = (x << e)[18:0]                     (m[18:17] != 0)
     i  = m[18:12]                           (32 to 127)
     q  = m[11:2]                            (10 bits)
     y0 = B[i] - ((D[i] * q + 512) >> 10)
     k  = (e + f - 23) / 2
     y  = (y0 + 2^(-k-1)) >> -k   if k < 0
          min(y0 << k, 2^19 - 1)  if k >= 0

with ``B[i] = round(2^16 * sqrt(128 / i))`` for ``i`` = 32 to 128 and ``D[i] = B[i] - B[i+1]``, rounding half away from zero.

Tone program
~~~~~~~~~~~~

Shifts follow from the formats. ``L[i][i]`` below means entry ``16 + tri(i, i)``, which holds ``r_i`` once its pivot is done.

.. list-table::
   :header-rows: 1

   * - Step
     - Operations (``d <- c -/+ a * b'``, shift)
     - Count
   * - Gram
     - for ``i >= j``, ``k`` = 0 to 3: ``A[i][j] <- A[i][j] + H[i][k] * conj(H[j][k])``, s = 19; for ``i > j`` the ``k = 0`` operation takes ``c`` = 31 (zero)
     - 40
   * - pivot ``j``
     - for ``k < j``: ``A[j][j] <- A[j][j] - L[j][k] * conj(L[j][k])``, s = 15; then ``r_j = rsqrt(A[j][j])``, f = 15
     - 6 + 4 rsqrt
   * - column ``j``
     - for ``i > j``, ``k < j``: ``A[i][j] <- A[i][j] - L[i][k] * conj(L[j][k])``, s = 15; then ``L[i][j] <- 0 + A[i][j] * r_j``, s = 14
     - 4 + 6
   * - forward, column ``k``
     - for ``i`` = 0 to 3: for ``j < i``: ``H[i][k] <- H[i][k] - L[i][j] * Y[j][k]``, s = 12; then ``Y[i][k] <- 0 + H[i][k] * r_i``, s = 17
     - 40
   * - back, column ``k``
     - for ``i`` = 3 to 0: for ``j > i``: ``Y[i][k] <- Y[i][k] - X[j][k] * conj(L[j][i])``, s = 15; then ``X[i][k] <- 0 + Y[i][k] * r_i``, s = 14
     - 40
   * - norm, user ``u``
     - for ``k`` = 0 to 3: ``n_u <- n_u + X[u][k] * conj(X[u][k])``, s = 17, the ``k = 0`` operation with ``c`` = 31; then ``r'_u = rsqrt(n_u)``, f = 11; then ``X[u][k] <- 0 + X[u][k] * r'_u``, s = 11
     - 32 + 4 rsqrt
   * - store
     - ``W[k][u] = conj(X[u][k])``: I = ``sat12((X.I + 32) >>> 6)``, Q = ``sat12((-X.Q + 32) >>> 6)`` (21-bit negate)
     - 1

Within a step the order of the accumulations is as listed (``k`` or ``j`` ascending), so the result is exact whatever the schedule. ``sat12`` clamps to ``[-2048, 2047]``.

Program table
~~~~~~~~~~~~~

``zfp_program_pkg`` gives, for each supported multiplier count ``M`` (2 to 4), the frame length ``T(M)`` and one entry per phase for each multiply-accumulate unit, the reciprocal square root unit and the store. ``LANE_MULTIPLIERS`` in ``zfp_pkg`` selects one.

.. list-table:: Multiply-accumulate entry (30 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 29
     - valid
   * - 28:27
     - age ``j``
   * - 26:22
     - ``a``
   * - 21:17
     - ``b``
   * - 16:12
     - ``c``
   * - 11:7
     - ``d``
   * - 6
     - ``conj``
   * - 5
     - ``neg``
   * - 4:0
     - ``s``

.. list-table:: Reciprocal square root entry (14 bits) and store entry (3 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 13, 2
     - valid
   * - 12:11, 1:0
     - age ``j``
   * - 10:6
     - ``x`` (rsqrt)
   * - 5:1
     - ``d`` (rsqrt)
   * - 0
     - norm (1: f = 11, 0: f = 15; a pivot)

Tone chain and lane interface
-----------------------------

Dispatch sends each tone as four beats on lane 0's ``tone_in``, one per user in user order, on consecutive or separate cycles. Each lane takes the beats whose tag names it and forwards the others through one register.

.. list-table:: Tone beat
   :header-rows: 1

   * - Field
     - Bits
   * - ``tone_in_data[95:0]``
     - ``H[u][0..3]``
   * - ``tone_in_data[115:96]``
     - ``lambda_u`` (20 bits, 15 fraction bits)
   * - ``tone_in_data[122:116]``
     - tone address in the lane, ``t >> 2``
   * - ``tone_in_data[127:123]``
     - 0
   * - ``tone_in_tag[1:0]``
     - destination lane, ``t mod 4``
   * - ``tone_in_tag[3:2]``
     - user ``u``
   * - ``tone_in_tag[7:4]``
     - sounding number modulo 16

A tone is complete when the user-3 beat arrives. Each lane has one tone credit. Dispatch holds one credit per lane, sends a lane a tone only while holding its credit, and gets it back on a one-cycle ``tone_credit`` pulse, which the lane gives when its held tone is loaded into a slot. The lane pulses ``tone_done`` for one cycle in the cycle of each precoder write.

The lane register bus carries one access at a time. Control presents ``reg_req_*`` for one cycle; the addressed lane answers with a one-cycle ``reg_rsp_valid`` and ``reg_rsp_data`` two cycles later, and the other lanes drive zeros, so the top ORs the four responses.

East read path, counting the cycle in which ``map_rd_en`` is high as ``n``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - end of ``n``
     - top east input register
   * - end of ``n+1``
     - each lane's read address register (``pre_rd_en``, ``pre_rd_addr`` from the spine)
   * - end of ``n+2+k``
     - lane ``k``'s SRAMs take the address (the lane delays its read by ``lane_id`` cycles)
   * - end of ``n+3+k``
     - lane ``k``'s precoder chain register: its own word if ``pre_rd_addr[1:0] = lane_id``, else ``pre_in``
   * - end of ``n+7``
     - top east output register

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - top level
     - ``zfp_top``
     - both
     - instances, reset synchronizers, the registered lane reset, scan ports
   * - stream receive
     - ``zfp_stream_rx``
     - ``mac_clk`` to ``core_clk``
     - asynchronous FIFO of ``s_axis`` beats (128 data bits and ``tlast``), packet tracking on the MAC side
   * - response transmit
     - ``zfp_stream_tx``
     - ``core_clk`` to ``mac_clk``
     - asynchronous FIFO of 32-bit response words, ``m_axis`` output register, abort word
   * - packet and register control
     - ``zfp_control``
     - ``core_clk``
     - packet parser, top registers, lane register bus master, response packets, sounding start and done, feedback hold during a sounding
   * - feedback store
     - ``zfp_feedback``
     - ``core_clk``
     - eight ``fakeram_256x128``. User ``u`` keeps tones 0 to 255 in SRAM ``2u`` and tones 256 to 511 in SRAM ``2u+1``, so the four users of a tone are read in one cycle.
   * - dispatch
     - ``zfp_dispatch``
     - ``core_clk``
     - reads a tone's four user words, converts delta SNR to noise loading, sends four beats a tone into lane 0's tone chain, keeps one credit per lane, reports its read front to control
   * - mapper port
     - ``zfp_map_port``
     - ``core_clk``
     - east input register, read address broadcast on the spine, east output register
   * - lane
     - ``zfp_lane`` (``u_lane0`` to ``u_lane3``)
     - ``core_clk``
     - hardened partition, one tone every ``T`` cycles, 128 tones of precoders
   * - lane tone input
     - ``zfp_lane_input``
     - ``core_clk``
     - takes its own beats off the tone chain, forwards the others through one register, holds the next tone
   * - lane sequencer
     - ``zfp_lane_sequencer``
     - ``core_clk``
     - frame, phase and slot counters, slot occupancy, program table look-up, issue and registered fanout
   * - lane register file
     - ``zfp_lane_regfile``
     - ``core_clk``
     - three slots of 30 entries in flip-flops, operand and store read ports, one clock gate per entry group
   * - complex multiply-accumulate
     - ``zfp_lane_cmac`` (``LANE_MULTIPLIERS`` copies)
     - ``core_clk``
     - three-stage complex multiply with accumulate and saturation
   * - reciprocal square root
     - ``zfp_lane_rsqrt``
     - ``core_clk``
     - pivot register, light first stage, normalize, table, multiply, interpolate and scale
   * - precoder store
     - ``zfp_lane_store``
     - ``core_clk``
     - rounding and packing of the precoder word, six ``fakeregfile_128x64``, delayed read, precoder chain register
   * - lane registers
     - ``zfp_lane_regs``
     - ``core_clk``
     - ``LANE_STATUS``, ``TONE_COUNT``, ``LAST_TONE``, register bus responder
   * - single-port SRAM
     - ``zfp_sram_sp``
     - ``core_clk``
     - wrapper of one ``fakeram_256x128``
   * - two-port SRAM
     - ``zfp_sram_2p``
     - ``core_clk``
     - wrapper of one ``fakeregfile_128x64``, ``rclk`` and ``wclk`` both on ``core_clk``
   * - clock gate
     - ``zfp_clock_gate``
     - either
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
   * - synchronizer
     - ``zfp_sync``
     - receiving clock
     - two flops per bit, for the FIFO Gray pointers
   * - reset synchronizer
     - ``zfp_reset_sync``
     - its own domain
     - two flops, one per domain

Every kit cell and macro is instantiated inside one of the five wrappers and nowhere else. ``zfp_pkg`` holds the word sizes and ``LANE_MULTIPLIERS``. ``zfp_program_pkg`` holds the generated program tables.

Feedback during a sounding
--------------------------

The feedback store holds one copy of each user's channels in single-port SRAMs. Dispatch reads a tone's four words about every 14 cycles (four lanes at ``T`` = 57), and the stream can deliver a tone of one user about every 1.4 cycles. A sounding must see the store as it stood at its start, so a feedback beat for tone ``t`` is not taken from the receive FIFO while the running sounding has still to read ``t``.

Control compares the tone of the waiting beat with the read front of dispatch, the next tone that dispatch will issue. The beat is held while dispatch is reading (``start`` or ``active``) and its tone is not below the front. A tone below the front was issued at least one cycle earlier and is read in the cycle after its issue, while a beat that is taken is written from the store's pending register one cycle later at the earliest. A write therefore never lands ahead of the read of its tone. Tone 0 issues in the start cycle, because every credit is back by the end of the previous sounding, and ``start`` or ``active`` covers the whole read.

The beat is held in the receive FIFO rather than in the store's pending register, which keeps the stream order for every beat, a packet's last beat included. Packets behind it wait, and the user's flag is set only when the last beat is taken.

No extra logic orders a start behind earlier writes. A beat is written one cycle after it is taken unless a dispatch read of the same SRAM half takes that cycle, and dispatch reads only during a sounding, when a start is ignored. A start command also comes at least two beats (a header and the command) after any feedback beat.

Holding every feedback write from the start until dispatch has read tone 511 would be simpler. It was not chosen because it holds a packet for tones already read for up to about 7,200 cycles, and every configuration packet behind it for as long. With the hold per tone, feedback for the next sounding follows right behind dispatch, and a refresh of the whole store (2,052 beats at 600 MHz, about 2,900 core cycles) overlaps the running sounding instead of following it. The hold per tone costs a 9-bit compare of two registers ahead of ``beat_ready`` and no state.

The hold never slows a sounding, since dispatch reads keep their priority over writes. ``SOUNDING_CYCLES`` is 7,433 in every bench run, as before the hold, ``+test=feedback_refresh`` included, where new feedback for users 0 and 2 follows the start at once. A held beat for tone ``t`` waits until about ``14t`` cycles after the start, and at most about 7,200 cycles.

Schedule and throughput
-----------------------

The tone program of a lane contains the following operations:

.. list-table::
   :header-rows: 1

   * - Step
     - Multiply-accumulates
     - Reciprocal square roots
   * - Gram
     - 40
     -
   * - Cholesky (pivots 6, columns 10)
     - 16
     - 4
   * - forward
     - 40
     -
   * - back
     - 40
     -
   * - norm and scaling
     - 32
     - 4
   * - tone
     - 168
     - 8

With ``M`` multiply-accumulate units a frame cannot be shorter than ``168/M`` cycles, which is 84, 56 and 42 cycles for ``M`` = 2, 3 and 4. The single reciprocal square root unit is busy 8 cycles of a frame.

A tone's longest dependent chain runs through the four pivots and then through user 0, whose back substitution finishes last and is followed by that user's norm and scaling. It holds 26 multiply-accumulates and 5 reciprocal square roots in series. At the dependent-issue distances of the pipeline the store can issue no earlier than ``26 x 4 + 5 x 6 = 134`` cycles after the load and reads its entries in cycle 136. The latency of a tone, counted from its load cycle through its last register-file access, is therefore at least 137 cycles even with idle units. This is more than two tone times at ``T`` = 64, so the lane keeps three tones in flight and fills each tone's waits with the other two tones' work.

.. list-table:: Lane budget
   :header-rows: 1

   * - Item
     - Budget
     - As built
   * - dependent-issue distance after a multiply-accumulate
     - at most 5 cycles
     - 4 cycles
   * - dependent-issue distance after a reciprocal square root
     - at most 8 cycles
     - 6 cycles
   * - tone latency
     - at most ``3T``
     - from the schedule

The tone time at a given ``M`` is the shortest frame for which the scheduler finds a valid program. It is at least the larger of ``168/M`` and a third of the latency, and the latency is at least 137 cycles, so no frame is shorter than 46 cycles.

A sounding ends with the last precoder write of lane 3. That lane loads its first tone 27 cycles after the start command and its 128th tone ``127T`` cycles later. The store's SRAM write comes one cycle after its read, so a tone's precoder is written ``L`` cycles after its load cycle:

::

   sounding cycles  = 27 + 127 T + L = 27 + 128 T + (L - T)
                   <= 27 + 130 T                          (L <= 3T)
                    = 27 + 8,320 = 8,347                  (T = 64)

This meets the specification's 8,400 cycles at ``M`` = 3 with ``T`` at most 64. At ``M`` = 2 the frame is at least 84 cycles and 128 of them alone take 10,752 cycles, so two multipliers per lane cannot meet the specification. The workload run of the testbench prints the measured figure as ``FIGURE sounding_cycles N``, which sign-off reads as ``bench_sounding_cycles``.

.. list-table:: Schedule per multiplier count, the figures printed by ``make program``
   :header-rows: 1

   * - ``M``
     - Tone time ``T``
     - Latency ``L``
     - Operations
     - Sounding cycles ``27 + 127T + L``
   * - 2
     - 84
     - 242
     - 177
     - 10,937 (measured with ``LANE_MULTIPLIERS`` = 2)
   * - 3
     - 57
     - 167
     - 177
     - 7,433 (measured)
   * - 4
     - 51
     - 153
     - 177
     - 6,657 (derived, not measured)

Operations count the 168 multiply-accumulates, 8 reciprocal square roots and the store of one tone. The scheduler found no valid program one cycle shorter at ``M`` = 3 or 4, though it does not prove that none exists. ``LANE_MULTIPLIERS`` is 3: two multipliers miss the sounding limit, and three give a tone every 57 cycles.

Floorplan
---------

The top's core is 645.6 x 215.2 um, long from west to east (3.00:1), and each lane is 110 x 205 um. From west to east the core holds the west region, the four lanes with 8 um channels between them, and the east strip. The spine, a top-level strip 8 um tall, runs along the north edge of the lane row.

The plan first sized the lane for 27,000 cells, which gave a lane of 78 x 146 um and a top core of 461 x 154 um. The first RTL release synthesizes to 69,587 cells and 9,261 um2 of cells per lane, mostly in the register file's read ports and the three multiply-accumulate units (runs/lane_synthesis_size.rst). At the planned height of 146 um such a lane is 159 um wide, and the top would be 5.3:1. The lane's shape is therefore solved from the top's aspect ratio, as below, and fixed at RTL freeze from the measured areas.

Sizes
~~~~~

Utilization is cell and macro area over core area. It is measured on the floorplan database built from the synthesized netlist with scan flops. At the top the lane outlines are taken out of the core area, and the channels and the spine stay in it. The starting targets are 50% in the lane and 52% at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - lane cells with scan flops
     - about 9,460 um2
     - frozen RTL, synthesized (65,282 cells), with the growth of each flop into its scan twin
   * - lane SRAMs
     - 1,686 um2
     - 6 x 8.36 x 33.6 um
   * - lane core needed
     - about 22,300 um2
     - (cells + SRAMs) / 0.50, 11,142 um2 of cells and SRAMs
   * - lane die taken
     - 110 x 205 um
     - height from the top's aspect ratio, width from the area, each rounded up to a whole micron
   * - top core
     - 645.6 x 215.2 um
     - west region, 4 lanes of 110 um, 3 channels of 8 um, east strip of 12 um; lane height, spine and scan band
   * - top aspect
     - 3.00:1
     - the specification's "about 3:1"

The lane width ``w`` and height ``h`` follow from two conditions: ``w x h`` is the lane core needed, and the top core, ``W = west + 4w + 3 x 8 + 12`` wide and ``H = h + 8 + 2`` tall, is 3:1. With the west region of the top's floorplan this gives a lane die of ``w`` = 110 um and ``h`` = 205 um for the frozen RTL (``flow/lane/outline.tcl``, which also writes the size that the top's floorplan checks the lane's abstract against). The first release, 4% larger, had given 112 x 208 um.

Feedback SRAMs
~~~~~~~~~~~~~~

The eight ``fakeram_256x128`` (16.72 x 84 um, pins on one side edge on M4, obstructing M1 to M4) were first planned as one column turned to R90 and MXR90 in a 112 x 154 um west region, because no R0 or MY arrangement fits that region. Their nets, placed and routed alone in that outline, failed the router's pin access in every turned orientation (DRT-0073, runs/r7_feedback_sram_pin_access.rst). In R0 and MY every pin was reached and the nets routed with no violation. The SRAMs therefore stand in R0 and MY, pairs with their pin edges facing a shared channel. With the taller core of the measured lane they fit as two rows of four, which keeps the west region narrow.

Lane
~~~~

The tone input sits at the lane's west edge. The register file and the sequencer take the middle with the multiply-accumulate units on either side, and the reciprocal square root unit is placed next to the sequencer. The six ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on one side edge on M4) stand in two columns of three at the east side, in R0 or MY with their pins facing west. The vertical channel that the pins face has room for about five buffers per pin row. The precoder chain registers sit between the SRAMs and the east edge. A region of about 15 x 15 um around the reciprocal square root's first stage is kept at 35% density for the late change.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layers
     - Ports
   * - top
     - west
     - M4, M6
     - ``mac_clk``, ``mac_rst_n``, ``s_axis_*``, ``m_axis_*`` (168 pins)
   * - top
     - north
     - M5
     - ``core_clk`` at the middle, ``core_rst_n``
   * - top
     - east
     - M4, M6
     - ``map_rd_en``, ``map_rd_addr``, ``map_rd_data``, ``map_rd_valid`` (395 pins)
   * - top
     - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out`` (81 pins)
   * - lane
     - west
     - M4, M6
     - ``tone_in_*``, ``pre_in_*`` (522 pins)
   * - lane
     - east
     - M4, M6
     - ``tone_out_*``, ``pre_out_*`` (522 pins)
   * - lane
     - north
     - M5
     - ``core_clk`` at the middle, ``core_rst_n``, ``lane_id``, ``tone_credit``, ``tone_done``, ``pre_rd_*``, ``reg_*`` (89 pins)
   * - lane
     - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out`` (17 pins)

Each side edge of a lane carries 137 tone chain pins and 385 precoder chain pins, 522 pins on 208 um of edge on M4 and M6. Bit ``i`` of a chain has its west and east pins at the same height, so chain wires cross a channel straight.

Chains between lanes and the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No top-level wire runs east to west over a lane. Lanes route on M1 to M6, and M7, the only further layer of the top, runs vertically. Traffic between the west region and the east strip therefore passes through the lanes as registered chains, and what cannot wait for a chain uses the spine.

.. list-table::
   :header-rows: 1

   * - Path
     - Direction
     - Contents
   * - tone chain
     - west to east
     - ``tone_in_*`` to ``tone_out_*``, 128 data bits, valid and tag, registered once per lane. Lane 3's ``tone_out_*`` is left open.
   * - precoder chain
     - west to east
     - ``pre_in_*`` to ``pre_out_*``, 384 data bits and valid, registered once per lane at the east edge. Lane 0's ``pre_in_*`` is tied to zero and lane 3's ``pre_out_*`` feeds the east output register.
   * - spine
     - along the north edge of the lanes
     - read address broadcast from the east input register to the four lanes in one cycle, lane register bus (requests west to east, responses OR-merged east to west), four tone credits, four tone-done pulses, ``core_clk`` trunk

The east read takes 8 cycles through every lane, as given under "Tone chain and lane interface", and the top has no 4:1 multiplexer of 384-bit buses.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Enters
     - Clocks
   * - ``core_clk``
     - 850 MHz
     - 1.176 ns
     - middle of the north edge, trunk along the spine
     - every register outside the MAC domain, the lanes and all SRAMs
   * - ``mac_clk``
     - 600 MHz
     - 1.666 ns
     - west edge
     - write side of the receive FIFO, read side of the response FIFO and their synchronizers, all within 30 um of the west edge

The two clocks are asynchronous. In shift mode both run at 10 ns with ``scan_en`` = 1. The only crossings are the FIFO Gray pointers and the reset handshakes, each through a ``zfp_sync`` or ``zfp_reset_sync``. FIFO data is read in the receiving domain only after its pointer has crossed.

Clock gating
~~~~~~~~~~~~

Register-file entry groups, pipeline groups and SRAM interfaces are gated through ``zfp_clock_gate``, an ``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``. The pivot register of ``zfp_lane_rsqrt`` and the ``LANE_STATUS`` register are on an ungated leaf, because the sticky bit of the late change must see a clearing write while the lane is idle and the pivot group's gate is closed.

Clock trees
~~~~~~~~~~~

Each lane's clock pin is at the middle of its north edge next to the spine. The lane's own tree is held to at most 200 ps of insertion delay at SS. The top's tree balances each lane clock pin as a plain sink (``clock_tree_synthesis -no_insertion_delay``), so every lane register is late against the top's registers by the lane's insertion, which the lane's timing view carries in its arcs; the hold misses this leaves on the paths into the lanes (design review R6) are mended by the top's hold repair after the tree. The tree builder's balancing against the views' clock tree path, the first choice of this plan, put chains of delay buffers on the top's register tree and overshot behind its clock gates, which cost about 19,000 hold buffers on the rebuilt lane's views against 4,642 without it (runs/top_tree_insertion.rst). Paths between the top and the lanes and from lane to lane are checked at FF in the flat timing run.

Insertion is counted from the clock's edge at the port, through the SDC's port driver, to each register clock pin, midway between the early and late arrival so that the 5% derates cancel. The lane's limit of 200 ps applies to its latest register. Skew is the latest minus the earliest register of a clock, and the plan sets no limit on it. SRAM clock pins are listed apart and are not counted in either figure. At the top each lane clock pin counts as one sink, whose registers span the pin's arrival plus the shortest to the pin's arrival plus the longest clock tree path of the lane's timing view.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Reaches
   * - ``core_rst_n``
     - ``zfp_reset_sync`` on ``core_clk``
     - the top's core registers, and each lane through one register at the top and one inside the lane
   * - ``mac_rst_n``
     - ``zfp_reset_sync`` on ``mac_clk``
     - the MAC domain

Every register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The synchronizer samples the port reset like any asynchronous input, so assertion also takes two edges to arrive. Only control state is reset. Datapath registers are not.

Either reset, synchronized into both domains, holds both halves of each asynchronous FIFO in reset through a handshake. Each half has four states in Gray order (run, hold, clear and done), and its state is synchronized into the other domain. A half goes from run to hold on either synchronized reset, or when it sees the other half in hold or clear, so a reset pulse that only one domain catches still stops both halves. In hold it neither writes nor reads. Once it sees the other half out of run it goes to clear and clears its pointer. It stays in clear while its own domain sees a reset, and until it sees the other half in clear or done. In done it waits until it has seen the other half in done or run at two successive edges, by which time the other half's cleared pointer has crossed, and then it runs again. No half waits for the other to be out of reset, so a reset of both domains cannot hold them, and with both resets seen at once a half goes straight to clear. ``s_axis_tready`` and the core side's not-empty flag are low outside run. The MAC half takes a stop that reaches it only through the core half's state as a core reset, because the source on ``s_axis`` has not seen it.

A reset crosses into the other domain in two edges of that clock. The specification's minimum pulse of 4 cycles of each clock makes sure that it has crossed before it ends, so that a beat presented after the release belongs to new traffic. The ``m_axis`` output register is reset by ``mac_rst_n`` alone, so a word that is already presented stays valid across a core reset until it transfers. The MAC side tracks packet boundaries so that the receive side can discard the rest of a packet cut by a reset. The behaviour seen at the ports is given in the Loches-ZFP interface, section "Resets".

Timing budget
-------------

Setup is checked at SS, 0.63 V, 100 C with 5% OCV on launch clock, data and capture clock. Taking 200 ps of clock path beyond the common point, the clock derate costs 10 ps at launch and 10 ps at capture. A register-to-register path then leaves about 950 ps for logic and wire:

::

     1,176 ps  core_clk period
   -    35 ps  setup uncertainty
   -    30 ps  setup of a scan flop
   -    20 ps  5% of 200 ps of clock path, late at launch and early at capture
   = 1,091 ps  for the data path at +5%
   / 1.05   =  1,039 ps
   -    90 ps  clock-to-output of a scan flop
   =   949 ps  for logic and wire

Hold is checked at FF with 8 ps of uncertainty. The SRAM views are typical only and are derated by 10%.

.. list-table:: Main paths
   :header-rows: 1

   * - Path
     - Plan
   * - lane issue decision
     - one cycle, in which the program table is read at the registered phase and each unit's entry is compared with its slot's occupancy into the issue register. The fanout to the operand selects and write enables is a registered stage of its own.
   * - complex multiply-accumulate
     - three stages after the operand registers
   * - SRAM read
     - 240 ps from the clock (218 ps plus 10%), then at most 650 ps to a register
   * - spine address
     - one cycle over up to 330 um of buffered M4 and M6 wire, about 300 ps
   * - chain hop
     - lane flop, channel, across the next lane to its east-edge register, about 250 ps
   * - west ports
     - 800 ps outside of 1,666 ps, which leaves about 830 ps after uncertainty, with a register at the pin each way
   * - east ports
     - 470 ps outside of 1,176 ps, which leaves about 670 ps after uncertainty, with a register at the pin each way
   * - feedback hold
     - a 9-bit compare of the beat's tone in control with the read front of dispatch, both registers, ahead of ``beat_ready`` and the receive FIFO's read
   * - pivot into the reciprocal square root
     - registered, into a light first stage that keeps at least 250 ps of setup slack at SS with OCV in the base revision. The late change adds a compare with the floor, a select buffer and a 2:1 gate per bit, about 210 ps in LVT before wires.

Flops and clock buffers are LVT. SLVT is used only on paths that need it, at most 28% of cells by count (the specification's limit) and planned under 20%.

Timing closure after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Misses that remain on a routed database are closed by a scripted ECO on it (``flow/common/eco_timing.tcl``; ``make top-route-eco``, ``make lane-route-eco``). Timing in the ECO is taken at SS and FF with parasitics extracted by the flow's RCX rules, and with each mode's SDC read as sign-off reads it, one mode a session: shift first, then func. The endpoints are found by the script: every endpoint under the margin at either corner.

* Slew and capacitance are repaired by ``repair_design``.
* A setup endpoint is closed by sizing. LVT cells on its worst path go to their SLVT twins, from the endpoint back, until it keeps the setup margin. A swap that leaves a hold path through the cell under the hold margin is undone. The twins have the same footprint and pins.
* A hold endpoint gets delay cells (``HB1xp67``, ``HB2xp67`` or ``HB4xp67``, LVT) at its pin until it keeps the hold margin at both corners. A delay cell that would leave the endpoint's setup under its margin is taken out again.
* Unchanged cells keep their places, and only new and resized cells are legalized; the script stops if an unchanged cell moved.
* Every signal net is routed again, global and detailed, since the detailed router routes every net from its guide and old wires stood in its way.

The routed database is kept as ``5_route_base.odb``, and the ECO always starts from it.

Power
-----

The static drop budget is 3% of each rail, shared between the levels because their drops add. At the nominal 0.70 V this is:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Fed at
   * - lane
     - 1.0%
     - 7 mV
     - its M6 straps, where the top's M7 straps cross them
   * - top
     - 2.0%
     - 14 mV
     - its M7 straps, where the SoC's M8 straps cross them (taken as one every 40 um)

Lanes strap on M5 and M6 and the top on M6 and M7. The top's vertical M7 straps pass over the lanes, and the vias where they cross a lane's horizontal M6 straps are the lane's only feed.

For the static drop the SoC's M8 straps are taken as horizontal lines above the top's core, VDD at 20 + 40k um and VSS at 40 + 40k um from the core's lower edge (k = 0, 1, 2 and so on, up to the core's upper edge). The top is fed at every point where such a line crosses an M7 strap of its net inside the core. A lane is fed at every crossing of a top M7 strap with one of its M6 straps of the same net, where each strap spans the other's whole width. The lane is signed off with the points of ``u_lane0``, the westmost lane. The other lanes see the same M6 rows under M7 straps shifted by the lane spacing modulo the M7 pitch, so their number of points can differ by one strap. Feed points are given in each level's own die coordinates, and ``make power-sources`` writes them from the two floorplan databases.

.. list-table:: Power at TT, from the recorded sign-offs of 2026-12-24 with the testbench's workload
   :header-rows: 1

   * - Part
     - Logic (mW)
     - SRAM (mW, estimate)
     - Total (mW)
   * - one lane (lane sign-off, runs/lane_rebuild_scan_en.rst)
     - 46.1
     - 6 x 2 = 12
     - 58.1
   * - four lanes (derived)
     - 184.6
     - 48
     - 232.6
   * - top's own (derived: block - four lanes)
     - about 23
     - 8 x 4 = 32
     - about 55
   * - block, ``zfp_top`` with its four lanes (top sign-off, runs/top_rebuild.rst)
     - 207.3
     - 80
     - 287.3, about 410 mA at 0.70 V
   * - three blocks (derived)
     -
     -
     - about 862

The top's recorded figure covers the whole block, since sign-off counts each lane instance at the lane's own run's power. The SRAM figures are 2 mW per ``fakeregfile_128x64`` and 4 mW per ``fakeram_256x128``. They rest on typical-only SRAM models, so the SRAM power and the drop computed from it are estimates. The activity for logic power comes from the testbench's workload run.

Scan and test
-------------

Every functional flop is replaced by an ASAP7 scan flop after synthesis by a script on the database, because ``scan_replace`` does not work on this kit. Chains are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - lane
     - 8 on its south edge
     - lane ``scan_in[7:0]``, ``scan_out[7:0]``
   * - top, own flops
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - top, lane ``k``
     - 8, passed through
     - ``scan_in[8k+15:8k+8]``, ``scan_out[8k+15:8k+8]``
   * - block
     - 40
     - ``scan_in[39:0]``, ``scan_out[39:0]``

A chain never mixes clocks, so the MAC-domain flops have chains of their own. A chain never ends on the first stage of a synchronizer, to avoid sending a value captured from an asynchronous input straight to a scan output. Shift runs at 100 MHz in mode ``shift``, with both clocks at 10 ns and ``scan_en`` = 1. The mode times ``scan_en`` as an input that switches between shift and capture, at 40% of the period like every other port, to every SE pin and clock gate test enable. Because ``scan_en`` is also the test enable of every clock gate, gated flops shift as well. The flow writes the flop order of every chain, and a shift simulation through every chain is run on the final netlists.

RTL freeze
----------

The RTL is frozen at commit ``0ef10ca``: ``rtl/``, ``models/`` and the generated ``rtl/zfp_program_pkg.sv`` as they stand there. The lane's RTL has not changed since the cycle-exact restructuring that followed the first release (``5653b23``), and the lane's layouts from this freeze on are built from it. The last top-level changes before the freeze came from the second reading of the plan (design review R12 and R15). A later RTL change needs a reason from a report, a review or a failing test, and is listed here with it. The pivot clamp is not an RTL change of the frozen design: it is the patch in ``eco/`` and a script on the frozen lane's database.

Late change
-----------

After netlist freeze the lane takes one functional change, the pivot clamp. When a Cholesky pivot falls below a fixed floor, as it does when two users have nearly parallel channels, the lane replaces it with the floor before the reciprocal square root. The floor value is approved only after interoperability testing, so the base revision ships without the clamp. Both revisions are delivered and signed off under the same limits, the base as ``zfp_lane`` and ``zfp_top`` and the ECO revision as ``zfp_lane_eco`` and ``zfp_top_eco``.

In the ECO revision a pivot-kind input ``x`` of the reciprocal square root (norm flag 0) with ``x < floor`` (signed compare) is replaced by the floor before the range check and the leading-zero count. The clamp sets bit 2 of ``LANE_STATUS`` (clamped, W1C), which the base revision reserves and reads as 0. A pivot at or below zero is clamped as well, so in the ECO revision ``rsqrt_range`` is set only by a norm. Norm inputs are never clamped.

The change is about 60 gates and two flops, the sticky bit and bit 2 of the registered write data. At most 300 lane cells may be added or moved. The clock tree, the macros, the pins and the top stay frozen. The clamp RTL is a patch in ``eco/`` that is applied to a copy, and the ECO itself is a script on the routed lane database, so the frozen design's RTL and scripts still rebuild the base revision.

The base revision is prepared for it:

* The pivot reaches ``zfp_lane_rsqrt`` through a register, and the first stage after it is kept light, with at least 250 ps of setup slack at SS with OCV. The clamp's compare, select buffer and 2:1 gates were estimated at about 210 ps. A trial clamp of 28 cells in the placed lane took 167.6 ps, and the pivot path kept 662 ps of its 815 ps of slack (runs/r3_trial_clamp.rst).
* The reserved bit 2 of ``LANE_STATUS`` sits where its response flop is shared with other registers' bits, so the change needs no response flop. The base revision's request register keeps only write-data bits 1 and 3, though, so the clamp patch adds a second flop for bit 2 of a clearing write, which keeps the clear of bit 2 in step with bits 1 and 3. The change therefore adds two flops, not the one that was planned.
* The pivot register and the status register are on an ungated clock leaf, so the new flop joins a leaf that clocks every cycle. The ECO script joins it to the nearest scan chain and writes the new chain order.
* The low-density region around the first stage (see Floorplan) lets the clamp be placed without moving its neighbours.

The ECO revision's layout is the frozen lane database with the patch applied by script. The patched RTL is synthesized with the lane's own settings. Every register, macro and output port input whose function differs between the frozen and the patched netlist gets the fan-in cone of the patched netlist. Nets that the frozen netlist has with the same structure are taken from the database, so only new logic is added, and cells left without loads are removed. The new registers keep their netlist names (``u_regs/sticky_clamped``, ``u_regs/request_clear_clamped``) and become scan flops. Each takes the clock leaf of the nearest register on the same clock and joins the scan chain right after the nearest flop on that leaf, and the ECO revision has its own chain file. New cells are placed in the clamp region while every frozen cell stays where it is. A new load that breaks a slew or capacitance limit gets a buffer beside its driver, and a patched register input below the flow's 15 ps hold margin gets delay buffers. An input port that only the ECO revision reads (``reg_req_wdata[2]``) gets a buffer at its pin, and its path keeps 70 ps of hold margin inside the lane, because the frozen top has no hold buffers on a bit that no base lane register reads. Only the nets whose pins change are routed again.

The lane's port trace is checked against digests by ``make trace``. For every testbench run, a digest of each lane's port trace is kept from the first RTL release that passes the whole testbench (commit ``5653b23``, digests in ``tests/trace/base.digests``), and a second set from that release with the clamp patch applied (``tests/trace/eco.digests``, ``make eco-trace``). Every later base revision must match the first set and every ECO revision the second. A run added to the testbench later takes its lines in both sets from the revision that adds it, traced with and without the patch (``make eco-trace-write`` traces the patched copy), and a write must leave every older line unchanged. The one exception so far is ``+test=collisions``, whose resent feedback waits for dispatch since feedback began to wait during a sounding, so its lines were written again. The two sets are equal on every run in which no pivot falls below the floor.
