Pivot clamp patch and the ECO bench
===================================

The ECO revision is the frozen tree with ``eco/pivot_clamp.patch`` applied. ``make eco-tree`` takes ``git archive HEAD`` into ``build/eco/tree``, applies the patch with ``patch -p1 --fuzz=0`` and regenerates the copy's ``tests/cases`` with ``make cases``. The frozen RTL, bench, model and cases are not touched.

Patch
-----

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/zfp_lane_rsqrt.sv``
     - ``PIVOT_FLOOR`` (``'h100``). A pivot-kind operand below it (signed compare, norm flag 0) is replaced by the floor ahead of the range check and the pair count of stage 1. The new output ``clamped`` is ``pivot_valid`` and the compare.
   * - ``rtl/zfp_lane_regs.sv``
     - ``sticky_clamped`` on the ungated clock, set by ``clamped`` and cleared by a write of 1 to ``LANE_STATUS`` bit 2, with the same priority as bits 1 and 3. Bit 2 is read through the shared response register.
   * - ``rtl/zfp_lane.sv``
     - ``rsqrt_clamped`` from the reciprocal square root to the lane registers
   * - ``model/zfp_model.py``, ``model/zfp_cases.py``
     - ``PIVOT_FLOOR`` and ``STATUS_CLAMPED`` in the model. The cases are solved with the floor.
   * - ``tb/zfp_tb.sv``
     - R4 check at the end of ``+test=near_singular``
   * - ``doc/interface.rst``, ``doc/plan.rst``
     - ``LANE_STATUS`` bit 2 and the ECO revision's bit 3, the clamp line of the reciprocal square root

The R4 check waits 200 core cycles after the last status read of the sounding, so the lanes are idle and the rsqrt pipeline gates are closed. It then writes ``0x4`` to each lane's ``LANE_STATUS``, expects the other sticky bits unchanged in the write's response, and reads the register back with bit 2 clear. The run fails if no lane had bit 2 set by the sounding.

The check was tried once against a copy in which ``sticky_clamped`` takes a new value only while the lane is busy or a clamp arrives, which is how the flop behaves on a gated leaf. The write response still showed bit 2 clear, because it is computed from the next value, but the read-back failed on every lane::

   BENCH FAIL at 13498.232 ns: response to tag 14 word 2 (address 40) is 00000004, expected 00000000 under mask ffffffff

The change adds two flops, not one. The sticky bit needs ``reg_req_wdata[2]`` held for a cycle (``request_clear_clamped``) to be cleared in the same cycle as bits 1 and 3, because the request register holds only bits 1 and 3 of the write data. The sticky bit is set in stage 1, four cycles before ``rsqrt_range`` would be set for the same operation. No bench read falls in that window.

One patch serves both trees. It applies to HEAD without offsets, and to the first RTL release (``5653b23``) with the three hunks of ``rtl/zfp_lane.sv`` at offsets of 21 to 23 lines, with no fuzz in either.

Cases
-----

Only the near-singular case changes. The patched model finds pivots below the floor in 420 of its 512 tones, 240 of them below ``0x20``. The other three cases have no pivot below the floor (smallest pivots 925 in ``random``, 471 in ``second`` and 13,075 in ``extreme``).

.. list-table::
   :header-rows: 1

   * - File in the copy
     - Against the frozen file
   * - ``near_singular/precoder.hex``
     - 420 of 512 words differ
   * - ``near_singular/lane_status.hex``
     - ``04`` on every lane, was ``02``
   * - ``tone_vectors.hex``
     - 14 of 64 lines differ, all near-singular tones
   * - every other file
     - equal

With the clamp no multiply-accumulate result of the near-singular case saturates, so bit 1 is no longer set in any lane.

Bench
-----

``make eco-bench`` ran ``signoff run signoff/zfp_top.toml --only design,bench -j 2`` from the copy's root::

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        14 of 14 items passed, 224 s
   figures: bench_sounding_cycles=7433

Lane trace digests
------------------

``tests/trace/eco.digests`` was written by ``make eco-trace-write`` from ``5653b23`` with the patch and its regenerated cases. ``make eco-trace`` checks the HEAD copy against it, and ``make eco-digest-compare`` sets it beside ``tests/trace/base.digests``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Clamped tones in the model
     - Base and ECO digests
   * - ``workload``
     - random
     - 0
     - equal
   * - ``near_singular``
     - near_singular
     - 420
     - differ on all four lanes
   * - ``extreme``
     - extreme
     - 0
     - equal
   * - ``back_to_back``
     - random, second
     - 0
     - equal
   * - ``core_reset``, ``mac_reset``, ``collisions``
     - random
     - 0
     - equal
   * - ``stall_reset``, ``registers``
     - none
     - 0
     - equal
   * - ``stream_stalls``
     - second
     - 0
     - equal

The near-singular run differs for two reasons. Its ``pre_out_data`` carries the clamped precoders and its status reads return ``0x04`` in place of ``0x02``. It also runs the R4 sequence, which lengthens the trace from 11,651 to 11,903 cycles. Every run without a clamped pivot matches the first set, as the R5 rule asks.

The check of the HEAD copy and its fault run (``make eco-trace-fault``, one trace bit flipped in lane 1) gave::

   lane_trace: 40 digests match tests/trace/eco.digests
   lane_trace: mismatch: expected '+test=stream_stalls lane1 13758 7fa803b2717153c6', got '+test=stream_stalls lane1 13758 f238e21958649823'
   lane_trace: FAIL

``eco-digest-compare`` maps each run to its cases from the ``load_case`` calls of the bench task and counts clamped tones with the patched model. It fails if a run without one differs, and it did fail when one digest of the workload run was altered by hand.

Open
----

The lane-level sign-off (``signoff/zfp_lane.toml``), mutants and gate-level simulation were not run on the ECO revision. The trace targets run a copy of ``scripts/lane_trace.py`` placed under ``build/eco/trace``, because the script keeps its build folder beside itself.
