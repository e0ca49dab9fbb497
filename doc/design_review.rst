Loches-ZFP design review
========================

Before design work began, the plan was reviewed by reviewers who had no part in it. Each looked for one kind of failure across the whole design (ordinary operation, limits and errors, or budgets) and reported only faults shown with a concrete failing case. The table keeps the result and the fix now in the plan. R10 and R11 are later changes of the architecture and floorplan and have not yet had an independent review. R12 to R17 came from a second reading of the plan against the requirements, in which each case was worked through by hand. Each was then run as a directed test on the design, and the fix column gives what the design does now.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. A reset of one domain desynchronizes the asynchronous FIFOs.
     - The MAC side has written 5 beats and the core side has read 3 when ``core_rst_n`` alone is asserted mid-packet. The read pointer restarts at 0 while the write pointer stays at 5, and ``s_axis_tready`` stays high for the 2 to 3 ``mac_clk`` cycles the reset takes to cross. Beats are accepted in reset, stale beats are replayed afterwards and a mid-packet beat is parsed as a header. Resetting one pointer alone is also a multi-bit Gray jump.
     - high
     - Either reset, synchronized into both domains, holds both halves of each FIFO in reset, and each half runs again only after it has seen the other half clear its pointer. ``s_axis_tready`` and the not-empty flag stay low until then. The receive side discards the rest of a cut packet up to its ``tlast``.
     - ``+test=core_reset``, ``+test=mac_reset``, ``+test=resets_alone``
   * - R2. A core reset with a stalled response stream breaks AXI4-Stream.
     - A response word is presented with ``m_axis_tready`` low when ``core_rst_n`` alone is asserted. Sending nothing during reset would drop ``tvalid`` before the handshake, which the protocol forbids.
     - medium
     - A presented word stays valid until it transfers, because its output register is reset by ``mac_rst_n`` only. A core reset discards only words not yet presented, and an abort word follows a held word without ``tlast``.
     - ``+test=stall_reset``, with the protocol assertion checked in every run
   * - R3. 100 ps of reserved slack cannot absorb the pivot clamp.
     - The clamp puts a compare with the floor, a select buffer and a 2:1 gate per bit in series on the pivot path, about 210 ps at SS in LVT before wires (150 ps for a power-of-two floor, 170 ps in SLVT). No cycle can be added, because the lane trace must stay cycle-exact, and the clock tree is frozen.
     - high
     - The first stage after the pivot register is kept light and holds at least 250 ps of setup slack at SS with OCV in the base revision.
     - a trial clamp on the placed lane, recorded in runs/, and the pivot path slack in every ``make lane-place`` run
   * - R4. The sticky flop misses its clear on a gated leaf.
     - A sounding sets the bit, the lane goes idle and the pivot group's clock gate closes, and software then clears the bit. The flop sees no edge, so the next read still returns 1.
     - medium
     - The pivot register and ``LANE_STATUS`` are on an ungated leaf inside the late change's region. Bit 2 sits where its response flop is shared with other registers' bits. The change still adds two flops, the sticky bit and bit 2 of the registered write data, which the base revision does not keep.
     - ``+test=near_singular`` on the ECO revision: set, idle, clear, read back
   * - R5. The ECO revision cannot match the base trace digests.
     - The near-singular run clamps pivots in the ECO revision, so ``pre_out_data`` and the status read differ from the first release by design, and that revision has no reference of its own.
     - medium
     - A second set of digests is taken from the first release with the clamp patch applied. Each revision matches its own set, and the two sets are equal on every run in which no pivot falls below the floor.
     - ``make trace`` on both revisions, which must also fail on a deliberately altered trace
   * - R6. Balancing the lane clock pins against top registers breaks hold at the boundary.
     - With each lane pin balanced like a top flop, every lane register is late by the lane's insertion delay, about 200 ps at SS and 100 ps at FF. Dispatch into lane 0's ``tone_in`` and the last spine stage into ``reg_req`` then miss hold by about 86 ps at FF, and mending this at the top takes about 900 hold cells.
     - medium
     - The lane's insertion is held to at most 200 ps at SS, and the top's tree treats each lane clock pin as a sink carrying that delay from the lane's timing view. The design does not do this now: the tree builder's balancing overshot behind the top's clock gates and cost about 19,000 hold buffers, so the top's tree balances the lane pins as plain sinks and hold repair mends the boundary (4,642 hold buffers at the tree step, runs/top_tree_insertion.rst).
     - the flat timing script at FF, reporting top-to-lane and lane-to-lane paths separately
   * - R7. The outline misses 3:1 with lanes of 68 x 168 um.
     - The lanes and the spine set the core height at 176 um, which gives 2.3:1 at the target utilizations. At 3:1 (core about 461 x 154 um) the west region is about 112 x 154 um, and no R0 or MY arrangement of eight 16.72 x 84 um SRAMs fits it.
     - medium
     - The lane is about 78 x 146 um. The feedback SRAMs are turned to R90 as one column, and their pin access is tried first on the top. The fallback is one row (core about 516 x 154 um, 3.3:1, top near 39%) with the same lane. Superseded by R11 and R14: the turned column failed pin access, and no turned orientation is allowed.
     - runs/r7_feedback_sram_pin_access.rst, the top floorplan check in ``make top-place``
   * - R8. Two tones in flight cannot sustain 64 cycles a tone.
     - A tone's dependent chain of five reciprocal square roots and about fifteen dependent multiplies takes about 126 cycles with a dependent-issue distance of 5 cycles and an 8-cycle reciprocal square root. With two tones in flight the tone time is at least half the latency, and with the other tone competing for the multipliers it came to about 68 cycles a tone, about 8,900 cycles a sounding. At four multipliers the chain alone exceeds two tone times of 48 cycles.
     - high
     - Three tones in flight. The budget is a dependent-issue distance of at most 5 cycles, a reciprocal square root of at most 8 cycles and a tone latency of at most three tone times. The tone time at another multiplier count follows from the schedule, and the bound of 8,400 cycles includes the last tone's latency.
     - ``make program`` (tone time and latency per multiplier count), ``+test=workload`` (``FIGURE sounding_cycles``), and ``make trace`` with an assertion bound into each lane that a busy lane pulses ``tone_done`` every 57 cycles in every run of the testbench
   * - R9. OR-merged lane register responses can collide.
     - On a bus pipelined with one stage per lane, a read of lane 3 issued in cycle ``c`` and a read of lane 1 issued in ``c+4`` both return in ``c+9``, and the OR corrupts both. Other spacings reorder the responses on ``m_axis``.
     - medium
     - Control keeps one lane register access outstanding and waits for ``reg_rsp_valid`` before the next.
     - ``+test=registers``
   * - R10. The lane issue decision (architecture change, not yet independently reviewed).
     - The plan's dynamic register scoreboard issued in one cycle of 1,176 ps through a scoreboard compare, a select and a fanout to several hundred enables. This loop was the customer's named timing risk.
     - medium (architecture change)
     - The tone program is modulo-scheduled, and its register hazards are resolved and checked when it is generated by ``model/zfp_schedule.py``. ``make program`` fails on a violated read-after-write, write-after-read or write-after-write rule. At run time the scoreboard tracks only which of the three tone slots are occupied, so issue is a table look-up and one compare per unit.
     - ``make program`` (schedule checker), ``+test=workload``, ``+test=near_singular``, ``+test=extreme`` and ``+test=back_to_back`` against the bit-exact model, ``make trace``
   * - R11. The lane outline (floorplan change, not yet independently reviewed).
     - The first RTL release synthesizes to 69,587 cells and 9,261 um2 of cells per lane, against the plan's 27,000 cells and 4,050 um2. At the plan's 146 um height the lane is 159 um wide at 50%, and the top core becomes 832 x 156 um, 5.3:1 against the specification's "about 3:1".
     - medium (floorplan change)
     - The lane's shape is solved from the top's aspect ratio: with the measured lane area at 50% and the top's west region, channels, east strip and spine, a lane of 112 x 208 um gives a top core of 652 x 218 um (2.99:1). The feedback SRAMs stand in two rows of four in R0 and MY, since the turned column failed pin access (R7).
     - ``scripts/check_floorplan.tcl``, ``scripts/check_top_floorplan.tcl``, runs/lane_synthesis_size.rst

   * - R12. New feedback overwrites the channels of a running sounding.
     - A sounding is started and user 0's next feedback packet follows at once. The stream writes a tone every 1.4 cycles and dispatch reads one every 16, so user 0's words are replaced while dispatch is near tone 45, and most later tones mix user 0's new channel with the old channels of users 1 to 3. No error is raised.
     - high
     - A feedback beat waits in the receive FIFO until the running sounding has read its tone, and packets behind it wait too, so a sounding sees the store as it stood at its start (Loches-ZFP interface, sections "Sounding" and "Requests that meet"). Before the fix 511 of 512 precoders were wrong.
     - ``+test=collisions,feedback_refresh``
   * - R13. The pivot clamp would also clamp column norms.
     - Each tone sends four pivots and four column norms through one reciprocal square root. With strong, orthogonal users every pivot is far above the floor while every unnormalized column has a squared norm below it. A clamp after the input register would raise the norms, leave the columns off unit length and set the sticky bit.
     - high
     - The operand carries a registered norm flag in the base revision, and the clamp and its sticky bit act on pivots only. Four proofs on the patched unit and the netlist's kept flag back this.
     - ``+test=near_singular,small_norms`` on both revisions
   * - R14. Turned feedback SRAMs cannot be made.
     - The R90 column of R7 turns the bit cells' gates, fins and lower metals against the process's fixed directions. The planned trial checks only pin access, which abstract macros can pass.
     - high
     - Only R0, MX, MY and R180 are used. The SRAMs stand in two upright rows of four, and the outline was derived again around them (R11). The top's utilization is then 26.9% against the starting 52%, which stays open.
     - ``scripts/check_top_floorplan.tcl`` (orientations), runs/r7_feedback_sram_pin_access.rst
   * - R15. The FIFO reset release rule deadlocks.
     - A half that leaves reset only after seeing the other half out of reset never leaves it while both are held. The obvious repair, watching only the two synchronized resets, replays 5 held beats after a short ``core_rst_n`` because the MAC half's cleared pointer crosses two cycles late.
     - high
     - Each half steps through run, hold, clear and done, with its state synchronized into the other domain, and a stop of either half stops the other. A pulse that only one domain catches stopped the stream before this last rule was added.
     - ``+test=resets_alone`` (pulses at the minimum, at 1.7 ns and caught by one domain, at nine phases, on both FIFOs)
   * - R16. After ``mac_rst_n`` alone neither side finds the packet boundary.
     - ``mac_rst_n`` cuts a feedback packet after beat 100. If the boundary tracker restarts idle, a resumed packet's data is parsed as a header; if it restarts discarding, the next good packet is lost. ``zfp_control`` is still inside the old packet.
     - medium
     - After ``mac_rst_n`` the next beat starts a new packet, and the core parser returns to a header when its FIFO restarts. The design already did this.
     - ``+test=resets_alone`` (feedback and configuration packets cut, a whole packet sent in the first cycle after)
   * - R17. The mapper port cannot refuse a read while the core is in reset.
     - ``map_rd_en`` is asserted in the first core cycle after ``core_rst_n`` rises, while the lanes are still in reset. The port has no ready signal.
     - medium
     - The interface gives the window exactly: reads sampled from the 3rd edge before the reset falls to the 4th edge after it rises get no ``map_rd_valid`` and read 0, and every other read returns its word 8 cycles later. The design already did this.
     - ``+test=resets_alone`` (``map_rd_en`` held every cycle across a core and a MAC reset)

One objection was checked and not taken. It held that sign-off reads only a figure named ``cycles``. Sign-off turns a testbench line ``FIGURE name value`` into the figure ``bench_name``, so ``FIGURE sounding_cycles`` is read as ``bench_sounding_cycles``.
