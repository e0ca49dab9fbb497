  // first tones of the running sounding against the case
  task automatic check_first_tones(input int slot, input int count);
    logic [8:0] tones[$];
    int tone;
    int waited;
    for (int index = 0; index < count; index++) begin
      tones.push_back(9'(index));
    end
    @(negedge core_clk);
    u_mapper.read_burst(tones);
    waited = 0;
    while (u_mapper.result_tones.size() < count) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > 100) begin
        fail("mapper reads did not all return");
      end
    end
    while (u_mapper.result_tones.size() != 0) begin
      tone = int'(u_mapper.result_tones.pop_front());
      if (u_mapper.result_words.pop_front() != precoder[slot][tone]) begin
        fail($sformatf("tone %0d: precoder word differs from the expected one", tone));
      end
    end
  endtask

  task automatic check_lane_registers(input int slot, input int tones, input logic [3:0] number, input logic [7:0] tag);
    int id;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4) | 32'(case_stickies[slot][lane]));
      read_register(lane_register(lane, TONE_COUNT), 32'(tones));
      read_register(lane_register(lane, LAST_TONE), {16'd0, number, 3'd0, 9'(508 + lane)});
    end
    transact(tag, id);
  endtask

  // Soundings on one set of stored feedback must all take the same number of
  // cycles, whether the lanes were idle before or a core reset cut the last one.
  task automatic run_lane_state();
    realtime start_time;
    logic [3:0] flags;
    logic [31:0] status;
    int first_cycles;
    int cycles;
    int id;
    load_case(0, "saturation");
    power_on_reset();
    junk_bits = 1'b1;

    send_all_feedback(0);
    flags = 4'hF;
    for (int round = 1; round <= 3; round++) begin
      repeat (19 * round) @(negedge core_clk);
      start_sounding(0, 8'hA0 + 8'(4 * round), flags, start_time);
      end_sounding(start_time, ~flags, round, status_word(1'b0, 1'b0, 1'b0, 4'h0, ~flags), 8'hA1 + 8'(4 * round),
                   cycles);
      if (round == 1) begin
        first_cycles = cycles;
      end else if (cycles != first_cycles) begin
        fail($sformatf("sounding %0d took %0d cycles, the first %0d", round, cycles, first_cycles));
      end
      check_all_tones(0, 0, round == 2);
      check_lane_registers(0, 128 * round, 4'(round), 8'hA2 + 8'(4 * round));
      flags = 4'h0;
    end

    // sticky bits against writes of other registers with the clear bits set
    for (int lane = 0; lane < 4; lane++) begin
      status = 32'(lane << 4) | 32'(case_stickies[0][lane]);
      write_register(lane_register(lane, TONE_COUNT), 32'hE, 32'h0);
      write_register(lane_register(lane, LAST_TONE), 32'hE, {16'd0, 4'd3, 3'd0, 9'(508 + lane)});
      write_register(lane_register(lane, 3), 32'hE, 32'h0);
      read_register(lane_register(lane, LANE_STATUS), status);
      write_register(lane_register(lane, LANE_STATUS), 32'h2, status & ~32'h2);
      read_register(lane_register(lane, LANE_STATUS), status & ~32'h2);
      write_register(lane_register(lane, LANE_STATUS), 32'hC, 32'(lane << 4));
      read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4));
      read_register(lane_register(lane, TONE_COUNT), 32'h0);
    end
    transact(8'hB0, id);

    // Core resets at every third cycle over three tone times. The units'
    // operand and result registers have no reset and keep what they held, and
    // the first tones of the next sounding must not see it.
    for (int offset = 0; offset < 171; offset += 3) begin
      write_register(REG_NOISE, 32'(case_noise[0]), 32'(case_noise[0]));
      write_register(REG_CTRL, 32'h1, 32'h0);
      transact(8'hC0, id);
      repeat (300) @(negedge core_clk);
      check_first_tones(0, 8);
      repeat (offset) @(negedge core_clk);
      pulse_core_reset(8);
      repeat (12) @(negedge core_clk);
    end

    start_sounding(0, 8'hC1, 4'h0, start_time);
    end_sounding(start_time, 4'hF, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'hF), 8'hC2, cycles);
    if (cycles != first_cycles) begin
      fail($sformatf("sounding after the resets took %0d cycles, the first %0d", cycles, first_cycles));
    end
    check_all_tones(0);
    check_lane_registers(0, 128, 4'd1, 8'hC3);
  endtask
