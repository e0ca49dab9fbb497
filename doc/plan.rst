Loches-ZFP design plan
======================

Loches-ZFP is a row of stages from west to east: stream receive, feedback store, dispatch, four solver lanes and the mapper port. The lanes (``zfp_lane``, instances ``u_lane0`` to ``u_lane3``) are identical hardened partitions. Everything else belongs to ``zfp_top``. The ports, registers and packet formats are in the interface description (doc/interface.rst).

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

Each slot has 30 entries of one complex value (20-bit I, 20-bit Q). Entry address 31 reads as zero and is never written. Entries are reused in place:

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
