  // New feedback for users 0 and 2 follows the start at once. The running
  // sounding must still be solved from the words stored before its start, and
  // the next one from the new words.
  task automatic run_feedback_refresh();
    realtime start_time;
    realtime sent_time;
    logic [3:0] number;
    int cycles;
    int id;
    bit cut;
    load_case(0, "random");
    load_case(1, "refresh");
    power_on_reset();
    junk_bits = 1'b1;

    send_all_feedback(0);

    // start, then the new feedback with no wait for the response
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hF, 4'h0));
    write_register(REG_NOISE, 32'(case_noise[0]), 32'(case_noise[0]));
    write_register(REG_CTRL, 32'h1, 32'h0);
    send_config(8'hB1, id);
    start_time = u_source.last_beat_time;
    send_feedback(1, 0, 0, 512, cut);
    send_feedback(1, 2, 300, 512, cut);
    sent_time = u_source.last_beat_time;
    $display("%0.3f ns: new feedback of users 0 and 2 taken %0d core cycles after the start", $realtime,
             int'((sent_time - start_time) / core_period));
    wait_packet(id);

    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'h5, 4'h0), 32'h0000_0FF6);
    transact(8'hB2, id);

    // old channels in the first sounding
    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'h5, 4'h0), 8'hB3, cycles);
    check_all_tones(0);
    check_lanes(0, 128, 8'hB4, number);

    // new channels in the next one, users 1 and 3 missing
    start_sounding(1, 8'hB5, 4'h5, start_time);
    end_sounding(start_time, 4'hA, 2, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'hA), 8'hB6, cycles);
    check_all_tones(1, 0, 1'b1);
    check_lanes(1, 256, 8'hB7, number);
  endtask

  // Every tone of the strong case has pivots near 8.0 and column norms whose
  // raw value lies below 0x100, the pivot floor. A clamp that also caught the
  // norms would change every precoder word and set LANE_STATUS bit 2, which
  // check_lanes expects clear in both revisions.
  task automatic run_small_norms();
    realtime start_time;
    logic [3:0] number;
    int cycles;
    load_case(0, "strong");
    power_on_reset();
    junk_bits = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (case_stickies[0][lane] != 8'h0) begin
        fail($sformatf("the strong case expects sticky bits %02h in lane %0d", case_stickies[0][lane], lane));
      end
    end

    send_all_feedback(0);
    start_sounding(0, 8'hC1, 4'hF, start_time);
    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0), 8'hC2, cycles);
    check_all_tones(0, 20, 1'b1);
    check_lanes(0, 128, 8'hC3, number);
  endtask

