  // s_axis_tready around each reset pulse
  bit ready_watch = 1'b0;
  int fall_edges = 1 << 20;
  int rise_edges = 1 << 20;
  int ready_low_edge = 0;
  int ready_back_edge = 0;
  int ready_back_fall = 0;
  bit pulse_short = 1'b0;
  bit pulse_glitch = 1'b0;
  realtime core_edge_time = 0.0;
  realtime mac_edge_time = 0.0;

  always @(negedge core_rst_n or negedge mac_rst_n) begin
    fall_edges = 0;
    ready_low_edge = 0;
    ready_back_edge = 0;
  end

  always @(posedge mac_clk) begin
    fall_edges = fall_edges + 1;
    rise_edges = (core_rst_n && mac_rst_n) ? rise_edges + 1 : 0;
    mac_edge_time = $realtime;
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  // Checked on the falling edge, so the count is that of the rising edge
  // that set tready. A pulse that one domain alone sees may reach the
  // stream side later than the 3rd edge.
  always @(negedge mac_clk) begin
    if (ready_watch && fall_edges < 1 << 19) begin
      if (fall_edges >= 3 && ready_low_edge == 0 && !s_axis_tready) begin
        ready_low_edge = fall_edges;
      end
      if (!pulse_glitch && fall_edges >= 3 && (!core_rst_n || !mac_rst_n || rise_edges <= 2) && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d mac_clk edges after a reset fell, %0d after its release", fall_edges,
                       rise_edges));
      end
      if (core_rst_n && mac_rst_n && ready_low_edge != 0 && ready_back_edge == 0 && s_axis_tready) begin
        ready_back_edge = rise_edges;
        ready_back_fall = fall_edges;
      end
      if (!pulse_short && core_rst_n && mac_rst_n && rise_edges == 10 && ready_back_edge == 0) begin
        fail("s_axis_tready still low 10 mac_clk cycles after the reset's release");
      end
      if (pulse_short && fall_edges == 16 && ready_back_edge == 0) begin
        fail($sformatf("s_axis_tready still low %0d mac_clk cycles after a short reset pulse fell", fall_edges));
      end
    end
  end

  // With seen_by 0 the pulse starts at the offset after a falling mac_clk
  // edge. With 1 or 2 it is a 0.3 ns pulse around a rising edge of core_clk
  // or mac_clk at least 0.45 ns from every rising edge of the other clock,
  // which only that clock's domain sees.
  task automatic pulse_port(input bit core, input int seen_by, input real offset, input real width);
    real own;
    real other;
    real phase;
    pulse_short = seen_by != 0 || width < 4 * mac_period;
    pulse_glitch = seen_by != 0;
    if (seen_by == 0) begin
      @(negedge mac_clk);
      #(offset);
    end else begin
      own = seen_by == 1 ? core_period : mac_period;
      other = seen_by == 1 ? mac_period : core_period;
      width = 0.3;
      do begin
        if (seen_by == 1) begin
          @(posedge core_clk);
        end else begin
          @(posedge mac_clk);
        end
        phase = $realtime + own - (seen_by == 1 ? mac_edge_time : core_edge_time);
        phase = phase - other * $floor(phase / other);
      end while (phase < 0.45 || other - phase < 0.45);
      #(own - 0.15);
    end

    if (core) begin
      mark_at_risk(RISK_CORE);
      core_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;
    end else begin
      mark_at_risk(seen_by == 1 ? RISK_CORE : RISK_MAC);
      mac_rst_n = 1'b0;
      #(width);
      mac_rst_n = 1'b1;
    end

    // A mac pulse shorter than the minimum drops a held m_axis word only
    // once it has crossed, after the port has risen again, so the stream
    // checks are off until then.
    if (pulse_short && !core && seen_by != 1) begin
      armed = 1'b0;
      while (fall_edges < 3) begin
        @(negedge mac_clk);
      end
      armed = 1'b1;
    end
  endtask

  // Kind 0 leaves beats in the receive FIFO behind a full response FIFO,
  // kind 1 fills only the response FIFO, and kind 2 also blocks the source
  // in mid-packet. The first and last commands write NOISE, and only the
  // first may execute. A pulse that the core domain misses leaves the core
  // registers alone, and the stream side takes one that it misses itself as
  // a core reset.
  task automatic fifo_pulse(input bit core, input int seen_by, input int kind, input real offset, input real width,
                            input logic [7:0] tag);
    logic [31:0] first_noise;
    logic [31:0] noise;
    int reads;
    int stalled;
    int id;
    int waited;

    first_noise = {16'd0, tag, 8'h35};
    reads = kind == 0 ? 13 : (kind == 1 ? 6 : 21);
    u_sink.accept_limit = int'(u_sink.words_taken);
    write_register(REG_NOISE, first_noise, first_noise);
    for (int index = 0; index < reads; index++) begin
      read_register(REG_ID, ID_VALUE);
    end
    if (kind != 1) begin
      write_register(REG_NOISE, 32'h0000_7E57, 32'h0000_7E57);
    end
    stalled = packets_sent;
    fork
      begin
        int unused;
        send_config(tag, unused);
      end
    join_none

    repeat (60) @(negedge mac_clk);
    if ((kind == 2) != (u_source.beats_remaining != 0)) begin
      fail($sformatf("bench packet with tag %02h has %0d beats left before the reset", tag, u_source.beats_remaining));
    end
    if (!m_axis_tvalid || m_axis_tlast || m_axis_tdata != response_header(tag)) begin
      fail($sformatf("the response header of tag %02h is not held on m_axis", tag));
    end

    ready_watch = 1'b1;
    pulse_port(core, seen_by, offset, width);
    noise = (core && seen_by != 2) ? NOISE_RESET : first_noise;

    // A pulse shorter than the specification's minimum can end before it
    // has crossed, and a word or beat that transfers until then is dropped
    // with its packet. Both sides wait for the crossing, as the minimum would.
    waited = 0;
    while (ready_low_edge == 0) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 20) begin
        fail("s_axis_tready never fell after the reset pulse");
      end
    end
    u_sink.accept_limit = -1;

    // next packet from the first cycle after, or behind the cut one
    read_register(REG_NOISE, noise);
    read_register(REG_STATUS, 32'h0);
    read_register(REG_PACKET_ERRORS, 32'h0);
    read_register(REG_ID, ID_VALUE);
    transact(tag + 8'h01, id);
    waited = 0;
    while (u_source.locked || ready_back_edge == 0) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 400) begin
        fail("bench source still busy after the reset");
      end
    end
    ready_watch = 1'b0;
    $display("%0.3f ns: %s pulse of %0.2f ns seen by %s, kind %0d: tready low from edge %0d to edge %0d after the fall",
             $realtime, core ? "core_rst_n" : "mac_rst_n", seen_by != 0 ? 0.3 : width,
             seen_by == 0 ? "both domains" : (seen_by == 1 ? "the core domain" : "the mac domain"), kind, ready_low_edge,
             ready_back_fall);
    if (seen_by == 0 && ready_low_edge != 3) begin
      fail($sformatf("s_axis_tready fell at mac_clk edge %0d after the reset fell", ready_low_edge));
    end
    if (packet_state[stalled] != ((!core && seen_by != 1) ? PACKET_LOST : PACKET_ABORTED)) begin
      fail($sformatf("response to tag %02h ended in state %0d", tag, packet_state[stalled]));
    end
  endtask

  task automatic fifo_resets();
    logic [7:0] tag;
    int id;
    tag = 8'h20;
    read_register(REG_ID, ID_VALUE);
    read_register(REG_NOISE, NOISE_RESET);
    transact(8'h1F, id);
    for (int core = 1; core >= 0; core--) begin
      for (int short_pulse = 0; short_pulse < 2; short_pulse++) begin
        for (int phase = 0; phase < 9; phase++) begin
          fifo_pulse(core[0], 0, phase % 3, 0.1 + 0.18 * phase, short_pulse != 0 ? 1.7 : 6.7, tag);
          tag = tag + 8'h02;
        end
      end

      // pulses that one domain alone sees, with no mac pulse in mid-packet
      // because the bench source would see it
      for (int seen_by = 1; seen_by <= 2; seen_by++) begin
        for (int index = 0; index < 3; index++) begin
          fifo_pulse(core[0], seen_by, core ? index : index % 2, 0.0, 0.3, tag);
          tag = tag + 8'h02;
        end
      end
    end
  endtask

  // feedback of user 1 with the second case's channel, cut by mac_rst_n after
  // its 100th tone
  task automatic cut_feedback();
    int accepted;
    int waited;
    accepted = int'(u_source.beats_accepted);
    fork
      begin
        bit cut;
        send_feedback(1, 1, 0, 512, cut);
        if (!cut) begin
          fail("bench feedback packet was not cut by the mac reset");
        end
      end
    join_none
    waited = 0;
    while (u_source.beats_accepted < accepted + 101) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail("bench could not send 100 feedback beats");
      end
    end
    if (u_source.beats_accepted != accepted + 101) begin
      fail("bench missed beat 100 of the feedback packet");
    end
    #0.29;
    mark_at_risk(RISK_MAC);
    mac_rst_n = 1'b0;
    repeat (6) @(negedge mac_clk);
    mac_rst_n = 1'b1;
  endtask

  task automatic run_resets_alone();
    realtime start_time;
    logic [8:0] tones[$];
    logic [31:0] noise;
    int cycles;
    int first_id;
    int id;
    int accepted;
    int waited;
    int fall_edge;
    int rise_edge;
    int issue_edge;
    int served;
    bit cut;
    load_case(0, "random");
    load_case(1, "second");
    power_on_reset();
    junk_bits = 1'b1;

    fifo_resets();
    ready_watch = 1'b1;

    // feedback cut by mac_rst_n, then a configuration packet
    send_feedback(0, 0, 0, 512, cut);
    send_feedback(0, 2, 0, 512, cut);
    send_feedback(0, 3, 0, 512, cut);
    cut_feedback();
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hD, 4'h0));
    read_register(REG_PACKET_ERRORS, 32'h0);
    transact(8'hC1, id);

    // cut again, then the whole packet from the first cycle after
    cut_feedback();
    send_feedback(0, 1, 300, 512, cut);
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hF, 4'h0));
    read_register(REG_PACKET_ERRORS, 32'h0);
    transact(8'hC2, id);

    // configuration packet cut by mac_rst_n
    noise = {16'd0, case_noise[0]};
    write_register(REG_NOISE, noise, noise);
    for (int index = 0; index < 40; index++) begin
      read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hF, 4'h0));
    end
    write_register(REG_NOISE, 32'h0000_7777, 32'h0000_7777);
    first_id = packets_sent;
    accepted = int'(u_source.beats_accepted);
    fork
      begin
        int unused;
        send_config(8'hC3, unused);
      end
    join_none
    waited = 0;
    while (u_source.beats_accepted < accepted + 20) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 400) begin
        fail("bench could not send 20 beats of the configuration packet");
      end
    end
    #0.31;
    mark_at_risk(RISK_MAC);
    mac_rst_n = 1'b0;
    repeat (6) @(negedge mac_clk);
    mac_rst_n = 1'b1;
    read_register(REG_NOISE, noise);
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hF, 4'h0));
    read_register(REG_PACKET_ERRORS, 32'h0);
    transact(8'hC4, id);
    if (packet_state[first_id] != PACKET_LOST) begin
      fail("the response to the configuration packet cut by the mac reset was not dropped");
    end

    // the feedback after the cuts is whole
    start_sounding(0, 8'hC5, 4'hF, start_time);
    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0), 8'hC6, cycles);
    check_all_tones(0);

    // mapper reads every cycle across a core reset
    for (int index = 0; index < 48; index++) begin
      tones.push_back(9'((37 * index + 5) % 512));
    end
    @(negedge core_clk);
    issue_edge = int'(u_mapper.cycle);
    fork
      u_mapper.read_burst(tones);
    join_none
    repeat (12) @(negedge core_clk);
    #0.37;
    mark_at_risk(RISK_CORE);
    core_rst_n = 1'b0;
    fall_edge = int'(u_mapper.cycle);
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    rise_edge = int'(u_mapper.cycle);
    repeat (40) @(negedge core_clk);

    // served up to the 4th edge before the fall's first edge, and from the
    // 4th edge after the release's first edge
    served = 0;
    foreach (tones[index]) begin
      if (issue_edge + index <= fall_edge - 4 || issue_edge + index >= rise_edge + 4) begin
        if (u_mapper.result_tones.size() == 0 || u_mapper.result_tones[0] != tones[index]) begin
          fail($sformatf("no map_rd_valid for the read of tone %0d sampled at edge %0d (fall %0d, release %0d)",
                         tones[index], issue_edge + index, fall_edge, rise_edge));
        end
        void'(u_mapper.result_tones.pop_front());
        if (u_mapper.result_words.pop_front() != precoder[0][tones[index]]) begin
          fail($sformatf("tone %0d read around the core reset returned a wrong word", tones[index]));
        end
        served = served + 1;
      end
    end
    if (u_mapper.result_tones.size() != 0) begin
      fail($sformatf("%0d mapper reads in or around the core reset were served", u_mapper.result_tones.size()));
    end
    $display("%0.3f ns: core_rst_n from edge %0d to %0d, %0d of %0d reads served", $realtime, fall_edge, rise_edge,
             served, tones.size());

    // mapper reads every cycle across a mac reset
    @(negedge core_clk);
    fork
      u_mapper.read_burst(tones);
    join_none
    repeat (12) @(negedge core_clk);
    #0.19;
    mark_at_risk(RISK_MAC);
    mac_rst_n = 1'b0;
    repeat (6) @(negedge mac_clk);
    mac_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    foreach (tones[index]) begin
      if (u_mapper.result_tones.size() == 0 || u_mapper.result_tones.pop_front() != tones[index]
          || u_mapper.result_words.pop_front() != precoder[0][tones[index]]) begin
        fail($sformatf("read of tone %0d across the mac reset was lost or wrong", tones[index]));
      end
    end
  endtask
