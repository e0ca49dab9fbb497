module zfp_tb;
  import zfp_tb_pkg::*;

  localparam int MAX_PACKETS = 256;
  localparam int MAX_WORDS = 80;
  localparam int RISK_NONE = 0;
  localparam int RISK_CORE = 1;
  localparam int RISK_MAC = 2;
  localparam int PACKET_OUTSTANDING = 0;
  localparam int PACKET_COMPLETE = 1;
  localparam int PACKET_ABORTED = 2;
  localparam int PACKET_LOST = 3;

  real core_period = 1.176;
  real mac_period = 1.666;
  string test_name = "workload";

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic armed = 1'b0;

  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic map_rd_en;
  logic [8:0] map_rd_addr;
  logic [383:0] map_rd_data;
  logic map_rd_valid;
  logic [39:0] scan_out;

  zfp_top dut (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .map_rd_en     (map_rd_en),
    .map_rd_addr   (map_rd_addr),
    .map_rd_data   (map_rd_data),
    .map_rd_valid  (map_rd_valid),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  zfp_tb_source u_source (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  zfp_tb_sink u_sink (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .armed         (armed),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  zfp_tb_mapper u_mapper (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .armed        (armed),
    .map_rd_en    (map_rd_en),
    .map_rd_addr  (map_rd_addr),
    .map_rd_data  (map_rd_data),
    .map_rd_valid (map_rd_valid)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(mac_period / 2.0);
      mac_clk = ~mac_clk;
    end
  end

  // reset windows
  // Core registers are in reset from the 5th core_clk edge after the port
  // falls. The stream side is allowed 3 more mac_clk edges to follow, and
  // mac_rst_n acts at the 3rd mac_clk edge after it falls.
  int core_low_cycles = 0;
  int mac_low_cycles = 0;
  int core_reset_seen = 0;

  always @(posedge core_clk) begin
    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;
  end

  always @(posedge mac_clk) begin
    mac_low_cycles <= mac_rst_n ? 0 : mac_low_cycles + 1;
    core_reset_seen <= (!core_rst_n && core_low_cycles >= 5) ? core_reset_seen + 1 : 0;
  end

  always @(posedge mac_clk) begin
    if (armed) begin
      if (s_axis_tvalid && s_axis_tready && !mac_rst_n && mac_low_cycles >= 3) begin
        fail("s_axis beat accepted while mac_rst_n is in effect");
      end
      if (s_axis_tvalid && s_axis_tready && !core_rst_n && core_reset_seen >= 3) begin
        fail("s_axis beat accepted while core_rst_n is in effect");
      end
      if (m_axis_tvalid && !mac_rst_n && mac_low_cycles >= 3) begin
        fail("m_axis_tvalid high while mac_rst_n is in effect");
      end
    end
  end

  // case data
  // Each entry carries one spare top bit that is set beforehand and cleared
  // by $readmemh, so a short or missing file is caught.
  logic [103:0] channel_file [0:2047];
  logic [387:0] precoder_file [0:511];
  logic [19:0] noise_file [0:0];
  logic [11:0] sticky_file [0:3];

  logic [99:0] channel [0:1][0:2047];
  logic [383:0] precoder [0:1][0:511];
  logic [15:0] case_noise [0:1];
  logic [7:0] case_stickies [0:1][0:3];

  task automatic load_case(input int slot, input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (channel_file[index]) begin
      channel_file[index] = {1'b1, 103'd0};
    end
    foreach (precoder_file[index]) begin
      precoder_file[index] = {1'b1, 387'd0};
    end
    noise_file[0] = 20'h80000;
    foreach (sticky_file[index]) begin
      sticky_file[index] = 12'h800;
    end

    $readmemh({folder, "channel.hex"}, channel_file);
    $readmemh({folder, "precoder.hex"}, precoder_file);
    $readmemh({folder, "noise.hex"}, noise_file);
    $readmemh({folder, "lane_status.hex"}, sticky_file);

    foreach (channel_file[index]) begin
      if (channel_file[index][103:100] != 4'd0) begin
        fail($sformatf("%schannel.hex has no valid line %0d", folder, index));
      end
      channel[slot][index] = channel_file[index][99:0];
    end
    foreach (precoder_file[index]) begin
      if (precoder_file[index][387:384] != 4'd0) begin
        fail($sformatf("%sprecoder.hex has no valid line %0d", folder, index));
      end
      precoder[slot][index] = precoder_file[index][383:0];
    end
    if (noise_file[0][19:16] != 4'd0) begin
      fail($sformatf("%snoise.hex has no valid line", folder));
    end
    case_noise[slot] = noise_file[0][15:0];
    foreach (sticky_file[index]) begin
      if (sticky_file[index][11:8] != 4'd0) begin
        fail($sformatf("%slane_status.hex has no valid line %0d", folder, index));
      end
      case_stickies[slot][index] = sticky_file[index][7:0] & 8'h0E;
    end
    $display("case %s in slot %0d, NOISE %04h", name, slot, case_noise[slot]);
  endtask

  // beats
  bit junk_bits = 1'b0;

  function automatic logic [127:0] spare_bits();
    if (!junk_bits) begin
      return '0;
    end
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] feedback_header(input int user, input int first_tone);
    logic [127:0] beat;
    beat = spare_bits();
    beat[7:0] = 8'h01;
    beat[9:8] = 2'(user);
    beat[24:16] = 9'(first_tone);
    return beat;
  endfunction

  function automatic logic [127:0] config_header(input logic [7:0] tag);
    logic [127:0] beat;
    beat = spare_bits();
    beat[7:0] = 8'h02;
    beat[15:8] = tag;
    return beat;
  endfunction

  function automatic logic [127:0] command_beat(input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [127:0] beat;
    beat = spare_bits();
    beat[0] = write;
    beat[15:8] = address;
    beat[63:32] = data;
    return beat;
  endfunction

  // feedback packets
  task automatic send_feedback(input int slot, input int user, input int first_tone, input int count, output bit cut);
    logic [127:0] beats[$];
    logic [127:0] beat;
    int tone;
    beats.push_back(feedback_header(user, first_tone));
    for (int index = 0; index < count; index++) begin
      tone = (first_tone + index) % 512;
      beat = spare_bits();
      beat[99:0] = channel[slot][4 * tone + user];
      beats.push_back(beat);
    end
    u_source.send(beats, cut);
  endtask

  task automatic send_all_feedback(input int slot);
    bit cut;
    for (int user = 0; user < 4; user++) begin
      send_feedback(slot, user, 0, 512, cut);
    end
  endtask

  // configuration packets
  logic [127:0] stage_beats[$];
  logic [31:0] stage_values[$];
  logic [31:0] stage_masks[$];
  logic [7:0] stage_addresses[$];

  logic [7:0] packet_tag [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_state [MAX_PACKETS];
  int packet_risk [MAX_PACKETS];
  logic [7:0] packet_addresses [MAX_PACKETS][MAX_WORDS];
  logic [31:0] expected_words [MAX_PACKETS][MAX_WORDS];
  logic [31:0] expected_masks [MAX_PACKETS][MAX_WORDS];
  logic [31:0] received_words [MAX_PACKETS][MAX_WORDS];
  int outstanding[$];
  int packets_sent = 0;

  task automatic read_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask = ALL_BITS);
    stage_beats.push_back(command_beat(1'b0, address, 32'(spare_bits())));
    stage_values.push_back(value);
    stage_masks.push_back(mask);
    stage_addresses.push_back(address);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [31:0] value,
                                input logic [31:0] mask = ALL_BITS);
    stage_beats.push_back(command_beat(1'b1, address, data));
    stage_values.push_back(value);
    stage_masks.push_back(mask);
    stage_addresses.push_back(address);
  endtask

  task automatic send_config(input logic [7:0] tag, output int id);
    logic [127:0] beats[$];
    bit cut;
    if (packets_sent == MAX_PACKETS || stage_beats.size() >= MAX_WORDS) begin
      fail("bench packet tables are full");
    end
    id = packets_sent;
    packets_sent = packets_sent + 1;
    packet_tag[id] = tag;
    packet_length[id] = stage_beats.size() + 1;
    packet_state[id] = PACKET_OUTSTANDING;
    packet_risk[id] = RISK_NONE;
    packet_addresses[id][0] = 8'h00;
    expected_words[id][0] = response_header(tag);
    expected_masks[id][0] = ALL_BITS;
    foreach (stage_values[index]) begin
      packet_addresses[id][index + 1] = stage_addresses[index];
      expected_words[id][index + 1] = stage_values[index];
      expected_masks[id][index + 1] = stage_masks[index];
    end
    outstanding.push_back(id);

    beats.push_back(config_header(tag));
    foreach (stage_beats[index]) begin
      beats.push_back(stage_beats[index]);
    end
    stage_beats.delete();
    stage_values.delete();
    stage_masks.delete();
    stage_addresses.delete();
    u_source.send(beats, cut);
  endtask

  task automatic wait_packet(input int id);
    int waited;
    waited = 0;
    while (packet_state[id] == PACKET_OUTSTANDING) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 8000) begin
        fail($sformatf("no response to the configuration packet with tag %02h", packet_tag[id]));
      end
    end
    if (packet_state[id] != PACKET_COMPLETE) begin
      fail($sformatf("the response to the configuration packet with tag %02h was not complete", packet_tag[id]));
    end
  endtask

  task automatic transact(input logic [7:0] tag, output int id);
    send_config(tag, id);
    wait_packet(id);
  endtask

  task automatic mark_at_risk(input int risk);
    foreach (outstanding[index]) begin
      packet_risk[outstanding[index]] = risk;
    end
  endtask

  // response packets
  logic [31:0] done_headers[$];
  realtime done_times[$];

  task automatic check_response(input logic [32:0] words[$]);
    logic [7:0] tag;
    logic [31:0] last_word;
    int id;
    int length;
    int checked;
    bit aborted;
    tag = words[0][15:8];
    while (outstanding.size() != 0 && packet_risk[outstanding[0]] != RISK_NONE && packet_tag[outstanding[0]] != tag) begin
      packet_state[outstanding[0]] = PACKET_LOST;
      void'(outstanding.pop_front());
    end
    if (outstanding.size() == 0) begin
      fail($sformatf("response packet %08h with no configuration packet waiting for it", words[0][31:0]));
    end
    id = outstanding.pop_front();
    if (words[0][31:0] != response_header(packet_tag[id])) begin
      fail($sformatf("response header %08h, expected %08h", words[0][31:0], response_header(packet_tag[id])));
    end

    // A core reset may cut a response after any word already presented,
    // and the abort word then ends it.
    length = words.size();
    last_word = words[length - 1][31:0];
    aborted = 1'b0;
    if (packet_risk[id] == RISK_CORE && last_word == ABORT_WORD && length >= 2 && length <= packet_length[id]) begin
      if (length < packet_length[id] || expected_masks[id][length - 1] != ALL_BITS
          || expected_words[id][length - 1] != ABORT_WORD) begin
        aborted = 1'b1;
      end
    end
    if (!aborted && length != packet_length[id]) begin
      fail($sformatf("response to tag %02h has %0d words, expected %0d", packet_tag[id], length, packet_length[id]));
    end

    checked = aborted ? length - 1 : length;
    for (int index = 0; index < checked; index++) begin
      received_words[id][index] = words[index][31:0];
      if (((words[index][31:0] ^ expected_words[id][index]) & expected_masks[id][index]) != 0) begin
        fail($sformatf("response to tag %02h word %0d (address %02h) is %08h, expected %08h under mask %08h",
                       packet_tag[id], index, packet_addresses[id][index], words[index][31:0],
                       expected_words[id][index], expected_masks[id][index]));
      end
    end
    packet_state[id] = aborted ? PACKET_ABORTED : PACKET_COMPLETE;
    if (aborted) begin
      $display("%0.3f ns: response to tag %02h aborted after %0d words", $realtime, packet_tag[id], length - 1);
    end
  endtask

  task automatic take_packet();
    logic [32:0] words[$];
    realtime arrival;
    arrival = u_sink.packet_times.pop_front();
    do begin
      words.push_back(u_sink.packet_words.pop_front());
    end while (!words[words.size() - 1][32]);

    case (words[0][31:24])
      KIND_DONE: begin
        if (words.size() != 1) begin
          fail($sformatf("sounding done packet of %0d words", words.size()));
        end
        done_headers.push_back(words[0][31:0]);
        done_times.push_back(arrival);
      end
      KIND_RESPONSE: begin
        check_response(words);
      end
      default: begin
        fail($sformatf("response packet of unknown kind, first word %08h", words[0][31:0]));
      end
    endcase
  endtask

  initial begin
    forever begin
      @(negedge mac_clk);
      while (u_sink.packet_times.size() != 0) begin
        take_packet();
      end
    end
  end

  // soundings
  task automatic wait_done(output logic [31:0] header, output realtime arrival);
    int waited;
    waited = 0;
    while (done_headers.size() == 0) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > SOUNDING_LIMIT + 4000) begin
        fail("no sounding done packet");
      end
    end
    header = done_headers.pop_front();
    arrival = done_times.pop_front();
  endtask

  // Checks the done packet and the registers it updates, and returns the
  // SOUNDING_CYCLES value. The start and done packets give an outer bound on it.
  task automatic end_sounding(input realtime start_time, input logic [3:0] missing, input int count,
                              input logic [31:0] status, input logic [7:0] tag, output int cycles);
    logic [31:0] header;
    logic [31:0] expected;
    realtime arrival;
    int id;
    wait_done(header, arrival);
    expected = {KIND_DONE, 8'h00, missing, 12'(count)};
    if (header != expected) begin
      fail($sformatf("sounding done header %08h, expected %08h", header, expected));
    end

    read_register(REG_SOUNDING_CYCLES, 32'h0, 32'h0);
    read_register(REG_SOUNDING_COUNT, 32'(count & 16'hFFFF));
    read_register(REG_STATUS, status);
    transact(tag, id);
    cycles = int'(received_words[id][1]);
    check_cycles(cycles, start_time, arrival);
  endtask

  task automatic check_lanes(input int slot, input int tones, input logic [7:0] tag, output logic [3:0] number);
    int id;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4) | 32'(case_stickies[slot][lane]));
      read_register(lane_register(lane, TONE_COUNT), 32'(tones & 16'hFFFF));
      read_register(lane_register(lane, LAST_TONE), 32'(508 + lane), 32'hFFFF_0FFF);
    end
    transact(tag, id);
    number = received_words[id][3][15:12];
    for (int lane = 1; lane < 4; lane++) begin
      if (received_words[id][3 * lane + 3][15:12] != number) begin
        fail("LAST_TONE sounding numbers differ between lanes");
      end
    end
  endtask

  // mapper reads
  task automatic check_all_tones(input int slot, input int gap_percent = 0, input bit shuffle = 1'b0);
    logic [8:0] tones[$];
    logic [8:0] swap;
    int other;
    int tone;
    int waited;
    int wrong;
    for (int index = 0; index < 512; index++) begin
      tones.push_back(9'(index));
    end
    if (shuffle) begin
      for (int index = 511; index > 0; index--) begin
        other = $urandom_range(index);
        swap = tones[index];
        tones[index] = tones[other];
        tones[other] = swap;
      end
    end

    @(negedge core_clk);
    u_mapper.read_burst(tones, gap_percent);
    waited = 0;
    while (u_mapper.result_tones.size() < 512) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > 100) begin
        fail("mapper reads did not all return");
      end
    end

    wrong = 0;
    while (u_mapper.result_tones.size() != 0) begin
      tone = int'(u_mapper.result_tones.pop_front());
      if (u_mapper.result_words.pop_front() != precoder[slot][tone]) begin
        if (wrong < 4) begin
          $display("tone %0d: precoder word differs from the expected one", tone);
        end
        wrong = wrong + 1;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%0d of 512 precoder words wrong", wrong));
    end
  endtask

  // The poller reads the tones around the lowest one not yet written, to
  // follow a running sounding. Every answer must be the old word of the tone
  // or its new one, and once new it stays new.
  bit written [0:511];
  bit old_known [0:511];
  logic [383:0] old_words [0:511];
  int poll_slot = 0;
  bit poll_active = 1'b0;
  bit poll_running = 1'b0;

  function automatic int first_unwritten();
    for (int tone = 0; tone < 512; tone++) begin
      if (!written[tone]) begin
        return tone;
      end
    end
    return 512;
  endfunction

  task automatic poll_setup(input int slot, input int old_slot);
    poll_slot = slot;
    for (int tone = 0; tone < 512; tone++) begin
      written[tone] = 1'b0;
      old_known[tone] = (old_slot >= 0);
      old_words[tone] = (old_slot >= 0) ? precoder[old_slot][tone] : '0;
    end
  endtask

  task automatic judge_tone(input int tone, input logic [383:0] word);
    if (written[tone]) begin
      if (word != precoder[poll_slot][tone]) begin
        fail($sformatf("tone %0d lost its new precoder word", tone));
      end
    end else if (word == precoder[poll_slot][tone]) begin
      written[tone] = 1'b1;
    end else if (!old_known[tone]) begin
      old_known[tone] = 1'b1;
      old_words[tone] = word;
    end else if (word != old_words[tone]) begin
      fail($sformatf("tone %0d read neither its old nor its new precoder word", tone));
    end
  endtask

  task automatic poll_tones();
    logic [8:0] tones[$];
    int low;
    int waited;
    poll_running = 1'b1;
    while (poll_active) begin
      low = first_unwritten();
      if (low == 512) begin
        @(negedge core_clk);
        continue;
      end
      tones.delete();
      for (int tone = (low < 8 ? 0 : low - 8); tone < low + 56 && tone < 512; tone++) begin
        tones.push_back(9'(tone));
      end
      @(negedge core_clk);
      u_mapper.read_burst(tones);
      waited = 0;
      while (u_mapper.result_tones.size() < tones.size()) begin
        @(negedge core_clk);
        waited = waited + 1;
        if (waited > 100) begin
          fail("mapper reads did not all return");
        end
      end
      while (u_mapper.result_tones.size() != 0) begin
        judge_tone(int'(u_mapper.result_tones.pop_front()), u_mapper.result_words.pop_front());
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic start_polling(input int slot, input int old_slot);
    poll_setup(slot, old_slot);
    poll_active = 1'b1;
    fork
      poll_tones();
    join_none
  endtask

  task automatic stop_polling();
    poll_active = 1'b0;
    while (poll_running) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_written(input int tones, input int limit);
    int waited;
    waited = 0;
    while (first_unwritten() < tones) begin
      @(negedge core_clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("tone %0d never returned its new precoder word", first_unwritten()));
      end
    end
  endtask

  // resets
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    #0.31;
    mac_rst_n = 1'b1;
    repeat (7) @(negedge core_clk);
    #0.17;
    core_rst_n = 1'b1;
    repeat (12) @(negedge mac_clk);
    armed = 1'b1;
  endtask

  task automatic finish_run();
    repeat (300) @(negedge mac_clk);
    if (u_mapper.pending() != 0 || u_mapper.result_tones.size() != 0) begin
      fail("mapper reads left over");
    end
    if (u_sink.packet_times.size() != 0 || u_sink.partial_words.size() != 0) begin
      fail("response words left over");
    end
    while (outstanding.size() != 0) begin
      if (packet_risk[outstanding[0]] == RISK_NONE) begin
        fail($sformatf("no response to the configuration packet with tag %02h", packet_tag[outstanding[0]]));
      end
      packet_state[outstanding[0]] = PACKET_LOST;
      void'(outstanding.pop_front());
    end
    if (done_headers.size() != 0) begin
      fail($sformatf("unexpected sounding done packet %08h", done_headers[0]));
    end
    $display("%0.3f ns: test %s done", $realtime, test_name);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic logic [31:0] status_word(input bit busy, input bit ignored, input bit error,
                                              input logic [3:0] feedback, input logic [3:0] missing);
    return {20'd0, missing, feedback, 1'b0, error, ignored, busy};
  endfunction

  task automatic check_cycles(input int cycles, input realtime start_time, input realtime arrival);
    int external;
    external = int'($floor((arrival - start_time) / core_period));
    $display("%0.3f ns: SOUNDING_CYCLES %0d, start to done packet %0d core cycles", $realtime, cycles, external);
    if (cycles == 0 || cycles > external || cycles > SOUNDING_LIMIT) begin
      fail($sformatf("SOUNDING_CYCLES %0d is 0, above %0d or above the %0d core cycles from start to done packet",
                     cycles, SOUNDING_LIMIT, external));
    end
  endtask

  task automatic wait_resolved(input int id, input int expected_state);
    int waited;
    waited = 0;
    while (packet_state[id] == PACKET_OUTSTANDING) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 4000) begin
        fail($sformatf("no response to the configuration packet with tag %02h", packet_tag[id]));
      end
    end
    if (packet_state[id] != expected_state) begin
      fail($sformatf("response to tag %02h ended in state %0d, expected %0d", packet_tag[id], packet_state[id],
                     expected_state));
    end
  endtask

  task automatic send_unknown(input logic [7:0] kind, input int count);
    logic [127:0] beats[$];
    logic [127:0] beat;
    bit cut;
    beat = spare_bits();
    beat[7:0] = kind;
    beats.push_back(beat);
    for (int index = 0; index < count; index++) begin
      case (index % 3)
        0: beats.push_back(config_header(8'h77));
        1: beats.push_back(command_beat(1'b0, REG_ID, 32'h0));
        default: beats.push_back(feedback_header(index % 4, index));
      endcase
    end
    u_source.send(beats, cut);
  endtask

  // Sends NOISE and the start, then checks STATUS after it. The packet start
  // is used as the start time, which only loosens the SOUNDING_CYCLES bound.
  task automatic start_sounding(input int slot, input logic [7:0] tag, input logic [3:0] flags, output realtime start_time);
    int id;
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, flags, 4'h0), 32'h0000_00F1);
    write_register(REG_NOISE, 32'(case_noise[slot]), 32'(case_noise[slot]));
    write_register(REG_CTRL, 32'h1, 32'h0);
    send_config(tag, id);
    start_time = u_source.last_beat_time;
    wait_packet(id);
    read_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 4'h0, ~flags), 32'h0000_0FF1);
    transact(tag + 8'h80, id);
  endtask

  task automatic run_workload();
    realtime start_time;
    int cycles;
    logic [3:0] number;
    load_case(0, "random");
    power_on_reset();

    send_all_feedback(0);
    start_sounding(0, 8'h01, 4'hF, start_time);
    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0), 8'h02, cycles);
    $display("FIGURE sounding_cycles %0d", cycles);

    check_all_tones(0);
    check_lanes(0, 128, 8'h03, number);
  endtask

  task automatic run_near_singular();
    realtime start_time;
    int cycles;
    bit cut;
    logic [3:0] number;
    load_case(0, "near_singular");
    power_on_reset();
    junk_bits = 1'b1;

    // reverse user order, wrapping packets
    for (int user = 3; user >= 0; user--) begin
      send_feedback(0, user, 256 + 64 * user, 512, cut);
    end
    start_sounding(0, 8'h11, 4'hF, start_time);
    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0), 8'h12, cycles);

    check_all_tones(0, 30, 1'b1);
    check_lanes(0, 128, 8'h13, number);
  endtask

  task automatic run_extreme();
    realtime start_time;
    int cycles;
    int id;
    bit cut;
    logic [3:0] number;
    logic [31:0] status;
    load_case(0, "extreme");
    power_on_reset();
    junk_bits = 1'b1;

    // quarter packets, then a header alone
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int user = 0; user < 4; user++) begin
        send_feedback(0, user, 128 * quarter, 128, cut);
      end
    end
    send_feedback(0, 1, 7, 0, cut);

    start_sounding(0, 8'h21, 4'hF, start_time);
    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0), 8'h22, cycles);
    check_all_tones(0, 0, 1'b1);
    check_lanes(0, 128, 8'h23, number);

    // sticky bits, write 1 to clear
    for (int lane = 0; lane < 4; lane++) begin
      status = 32'(lane << 4) | 32'(case_stickies[0][lane]);
      write_register(lane_register(lane, LANE_STATUS), 32'h0, status);
      write_register(lane_register(lane, LANE_STATUS), 32'h31, status);
      write_register(lane_register(lane, LANE_STATUS), 32'h2, status & ~32'h2);
      read_register(lane_register(lane, LANE_STATUS), status & ~32'h2);
      write_register(lane_register(lane, LANE_STATUS), 32'h8, 32'(lane << 4));
      read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4));
    end
    transact(8'h24, id);
  endtask

  int trail_sent = 0;
  bit trail_running = 1'b0;

  // Feedback of the next case follows the write front of the running
  // sounding. A tone's precoder is written only after its feedback was
  // dispatched, so the new words cannot reach this sounding.
  task automatic trail_feedback(input int slot);
    int ready;
    bit cut;
    trail_running = 1'b1;
    while (trail_sent < 512) begin
      ready = first_unwritten();
      if (ready - trail_sent >= 16 || (ready > trail_sent && ready >= 496)) begin
        for (int user = 0; user < 4; user++) begin
          send_feedback(slot, user, trail_sent, ready - trail_sent, cut);
        end
        trail_sent = ready;
      end else begin
        @(negedge mac_clk);
      end
    end
    trail_running = 1'b0;
  endtask

  task automatic run_back_to_back();
    realtime first_start;
    realtime second_start;
    realtime arrival;
    logic [31:0] header;
    logic [3:0] first_number;
    logic [3:0] second_number;
    int cycles;
    int id;
    int waited;
    load_case(0, "random");
    load_case(1, "second");
    power_on_reset();
    junk_bits = 1'b1;

    send_all_feedback(0);
    start_sounding(0, 8'h31, 4'hF, first_start);
    start_polling(0, -1);
    trail_sent = 0;
    fork
      trail_feedback(1);
    join_none

    // next NOISE during the first sounding
    wait_written(8, 2000);
    write_register(REG_NOISE, 32'(case_noise[1]), 32'(case_noise[1]));
    read_register(REG_NOISE, 32'(case_noise[1]));
    read_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 4'h0, 4'h0), 32'h0000_0F07);
    transact(8'h32, id);

    wait_done(header, arrival);
    if (header != {KIND_DONE, 8'h00, 4'h0, 12'd1}) begin
      fail($sformatf("first sounding done header %08h", header));
    end
    wait_written(512, 400);
    waited = 0;
    while (trail_running) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 1000) begin
        fail("bench could not send the last feedback");
      end
    end
    stop_polling();

    // first results and second start
    read_register(REG_SOUNDING_CYCLES, 32'h0, 32'h0);
    read_register(REG_SOUNDING_COUNT, 32'd1);
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hF, 4'h0));
    for (int lane = 0; lane < 4; lane++) begin
      read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4) | 32'(case_stickies[0][lane]));
      read_register(lane_register(lane, LAST_TONE), 32'(508 + lane), 32'hFFFF_0FFF);
      write_register(lane_register(lane, LANE_STATUS), 32'hA, 32'(lane << 4));
      write_register(lane_register(lane, TONE_COUNT), 32'hFFFF, 32'h0);
    end
    write_register(REG_CTRL, 32'h1, 32'h0);
    start_polling(1, 0);
    send_config(8'h33, id);
    second_start = u_source.last_beat_time;
    wait_packet(id);
    check_cycles(int'(received_words[id][1]), first_start, arrival);
    first_number = received_words[id][5][15:12];
    for (int lane = 1; lane < 4; lane++) begin
      if (received_words[id][5 + 4 * lane][15:12] != first_number) begin
        fail("LAST_TONE sounding numbers differ between lanes");
      end
    end
    read_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 4'h0, 4'h0));
    read_register(REG_NOISE, 32'(case_noise[1]));
    transact(8'h34, id);

    end_sounding(second_start, 4'h0, 2, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0), 8'h35, cycles);
    stop_polling();
    check_all_tones(1);
    check_lanes(1, 128, 8'h36, second_number);
    if (second_number != first_number + 4'd1) begin
      fail($sformatf("LAST_TONE sounding number went from %0d to %0d", first_number, second_number));
    end
  endtask

  task automatic run_core_reset();
    realtime start_time;
    logic [8:0] tones[$];
    logic [3:0] number;
    int cycles;
    int first_id;
    int id;
    int accepted;
    int waited;
    bit cut;
    load_case(0, "random");
    power_on_reset();
    junk_bits = 1'b1;

    send_all_feedback(0);
    start_sounding(0, 8'h41, 4'hF, start_time);
    start_polling(0, -1);
    wait_written(12, 2000);
    stop_polling();

    // responses queued, feedback packet under way
    u_sink.ready_percent = 10;
    for (int index = 0; index < 30; index++) begin
      case (index % 3)
        0: read_register(REG_ID, ID_VALUE);
        1: read_register(REG_NOISE, 32'(case_noise[0]));
        default: read_register(lane_register(index % 4, LANE_STATUS), 32'((index % 4) << 4), 32'hFFFF_FFF0);
      endcase
    end
    send_config(8'h42, first_id);
    accepted = int'(u_source.beats_accepted);
    fork
      begin
        bit dropped;
        send_feedback(0, 1, 0, 512, dropped);
      end
    join_none
    waited = 0;
    while (u_source.beats_accepted < accepted + 9) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 4000) begin
        fail("bench could not start the feedback packet before the reset");
      end
    end

    // core reset
    #0.23;
    mark_at_risk(RISK_CORE);
    core_rst_n = 1'b0;
    $display("%0.3f ns: core_rst_n low after edge %0d", $realtime, u_mapper.cycle);
    repeat (20) @(negedge core_clk);
    for (int tone = 0; tone < 12; tone++) begin
      tones.push_back(9'(tone));
    end
    core_rst_n = 1'b1;
    $display("%0.3f ns: core_rst_n high after edge %0d, tones 0 to 11 read from the next edge on", $realtime,
             u_mapper.cycle);
    u_mapper.read_burst(tones);
    u_sink.ready_percent = 100;

    // precoder words kept across the reset
    repeat (10) @(negedge core_clk);
    if (u_mapper.result_tones.size() != 8 || u_mapper.reads_ignored != 4) begin
      fail($sformatf("%0d of 12 mapper reads after the core reset returned, expected the last 8",
                     u_mapper.result_tones.size()));
    end
    for (int tone = 4; tone < 12; tone++) begin
      id = int'(u_mapper.result_tones.pop_front());
      if (id != tone || u_mapper.result_words.pop_front() != precoder[0][id]) begin
        fail($sformatf("tone %0d lost its precoder word across the core reset", tone));
      end
    end

    // reset values
    read_register(REG_ID, ID_VALUE);
    read_register(REG_CTRL, 32'h0);
    read_register(REG_STATUS, 32'h0);
    read_register(REG_NOISE, NOISE_RESET);
    read_register(REG_SOUNDING_COUNT, 32'h0);
    read_register(REG_PACKET_ERRORS, 32'h0);
    read_register(REG_SOUNDING_CYCLES, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4));
      read_register(lane_register(lane, TONE_COUNT), 32'h0);
    end
    transact(8'h43, id);
    $display("%0.3f ns: response to tag 42 ended in state %0d", $realtime, packet_state[first_id]);

    // abandoned sounding, then a start on the stored words
    send_feedback(0, 2, 0, 512, cut);
    start_sounding(0, 8'h44, 4'h4, start_time);
    end_sounding(start_time, 4'hB, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'hB), 8'h45, cycles);
    check_all_tones(0);
    check_lanes(0, 128, 8'h46, number);
  endtask

  task automatic run_mac_reset();
    realtime start_time;
    logic [3:0] number;
    int cycles;
    int first_id;
    int id;
    int accepted;
    int waited;
    load_case(0, "random");
    power_on_reset();
    junk_bits = 1'b1;

    send_all_feedback(0);
    start_sounding(0, 8'h51, 4'hF, start_time);
    start_polling(0, -1);
    wait_written(16, 3000);

    // mac reset during a configuration packet
    u_sink.ready_percent = 50;
    write_register(REG_NOISE, 32'h1357, 32'h1357);
    for (int index = 0; index < 60; index++) begin
      read_register(REG_ID, ID_VALUE);
    end
    first_id = packets_sent;
    fork
      begin
        int cut_id;
        send_config(8'h52, cut_id);
      end
    join_none
    waited = 0;
    while (u_sink.partial_words.size() < 3) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail("no response words before the mac reset");
      end
    end
    if (u_source.beats_remaining < 8) begin
      fail("bench sent the whole packet before the mac reset");
    end
    #0.29;
    mark_at_risk(RISK_MAC);
    mac_rst_n = 1'b0;
    repeat (6) @(negedge mac_clk);
    u_sink.ready_percent = 100;

    // next packet from the first cycle after
    read_register(REG_NOISE, 32'h1357);
    read_register(REG_ID, ID_VALUE);
    read_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 4'h0, 4'h0));
    read_register(REG_PACKET_ERRORS, 32'h0);
    read_register(REG_SOUNDING_COUNT, 32'h0);
    mac_rst_n = 1'b1;
    transact(8'h53, id);
    if (packet_state[first_id] != PACKET_LOST) begin
      fail("the response to the packet cut by the mac reset was not dropped");
    end

    // mac reset over the end of the sounding
    wait_written(480, 9000);
    accepted = int'(u_source.beats_accepted);
    fork
      begin
        bit dropped;
        send_feedback(0, 3, 0, 512, dropped);
      end
    join_none
    wait_written(500, 2000);
    if (u_source.beats_accepted < accepted + 2 || u_source.beats_remaining < 8) begin
      fail("bench feedback packet was not under way at the second mac reset");
    end
    #0.41;
    mark_at_risk(RISK_MAC);
    mac_rst_n = 1'b0;
    wait_written(512, 2000);
    repeat (500) @(negedge core_clk);

    // done packet lost, cut packet sets no flag
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0));
    read_register(REG_SOUNDING_COUNT, 32'h1);
    read_register(REG_SOUNDING_CYCLES, 32'h0, 32'hFFFF_0000);
    read_register(REG_NOISE, 32'h1357);
    @(negedge mac_clk);
    mac_rst_n = 1'b1;
    transact(8'h54, id);
    cycles = int'(received_words[id][3]);
    if (cycles == 0 || cycles > SOUNDING_LIMIT) begin
      fail($sformatf("SOUNDING_CYCLES %0d", cycles));
    end
    repeat (400) @(negedge mac_clk);
    if (done_headers.size() != 0) begin
      fail("a done packet that fell due during the mac reset was sent");
    end

    stop_polling();
    check_all_tones(0);
    check_lanes(0, 128, 8'h55, number);
  endtask

  task automatic pulse_core_reset(input int cycles);
    #0.37;
    mark_at_risk(RISK_CORE);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_presented();
    int waited;
    waited = 0;
    while (!m_axis_tvalid) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 400) begin
        fail("no response word presented");
      end
    end
    repeat (20) @(negedge mac_clk);
  endtask

  task automatic run_stall_reset();
    int id;
    power_on_reset();
    junk_bits = 1'b1;

    read_register(REG_ID, ID_VALUE);
    transact(8'h61, id);

    // header held without tlast
    u_sink.accept_limit = int'(u_sink.words_taken);
    read_register(REG_ID, ID_VALUE);
    read_register(REG_NOISE, NOISE_RESET);
    read_register(REG_STATUS, 32'h0);
    read_register(REG_SOUNDING_COUNT, 32'h0);
    send_config(8'h62, id);
    wait_presented();
    if (m_axis_tdata != response_header(8'h62) || m_axis_tlast) begin
      fail("the held word is not the response header");
    end
    pulse_core_reset(8);
    repeat (30) @(negedge mac_clk);
    u_sink.accept_limit = -1;
    wait_resolved(id, PACKET_ABORTED);

    // last word held, so no abort word
    u_sink.accept_limit = int'(u_sink.words_taken);
    send_config(8'h63, id);
    wait_presented();
    if (m_axis_tdata != response_header(8'h63) || !m_axis_tlast) begin
      fail("the held word is not the one-word response");
    end
    pulse_core_reset(6);
    repeat (30) @(negedge mac_clk);
    u_sink.accept_limit = -1;
    wait_resolved(id, PACKET_COMPLETE);

    // third word held
    u_sink.accept_limit = int'(u_sink.words_taken) + 2;
    read_register(REG_ID, ID_VALUE);
    read_register(REG_NOISE, NOISE_RESET);
    read_register(REG_STATUS, 32'h0);
    read_register(REG_ID, ID_VALUE);
    read_register(REG_ID, ID_VALUE);
    send_config(8'h64, id);
    wait_presented();
    if (m_axis_tdata != NOISE_RESET || m_axis_tlast) begin
      fail("the held word is not the third response word");
    end
    pulse_core_reset(10);
    repeat (30) @(negedge mac_clk);
    u_sink.accept_limit = -1;
    wait_resolved(id, PACKET_ABORTED);

    // normal traffic after the resets
    write_register(REG_NOISE, 32'h0123, 32'h0123);
    read_register(REG_STATUS, 32'h0);
    read_register(REG_ID, ID_VALUE);
    transact(8'h65, id);
  endtask

  task automatic run_registers();
    logic [7:0] unmapped [0:11];
    logic [31:0] last_tone [0:3];
    int base;
    int lane;
    int id;
    bit cut;
    unmapped = '{8'h07, 8'h08, 8'h3F, 8'h80, 8'h90, 8'hA1, 8'hFF, 8'h43, 8'h4F, 8'h5A, 8'h63, 8'h7F};
    power_on_reset();
    junk_bits = 1'b1;

    // reset values
    read_register(REG_ID, ID_VALUE);
    read_register(REG_CTRL, 32'h0);
    read_register(REG_STATUS, 32'h0);
    read_register(REG_NOISE, NOISE_RESET);
    read_register(REG_SOUNDING_COUNT, 32'h0);
    read_register(REG_PACKET_ERRORS, 32'h0);
    read_register(REG_SOUNDING_CYCLES, 32'h0);
    read_register(lane_register(3, LANE_STATUS), 32'h30);
    read_register(lane_register(0, LANE_STATUS), 32'h00);
    read_register(REG_ID, ID_VALUE);
    read_register(lane_register(1, LANE_STATUS), 32'h10);
    read_register(lane_register(2, LANE_STATUS), 32'h20);
    read_register(lane_register(2, TONE_COUNT), 32'h0);
    read_register(REG_NOISE, NOISE_RESET);
    read_register(lane_register(0, TONE_COUNT), 32'h0);
    read_register(lane_register(3, LANE_STATUS), 32'h30);
    read_register(lane_register(1, TONE_COUNT), 32'h0);
    read_register(lane_register(3, TONE_COUNT), 32'h0);
    base = stage_values.size() + 1;
    for (int index = 0; index < 4; index++) begin
      read_register(lane_register(index, LAST_TONE), 32'h0, 32'h0);
    end
    foreach (unmapped[index]) begin
      read_register(unmapped[index], 32'h0);
    end
    transact(8'h00, id);
    for (int index = 0; index < 4; index++) begin
      last_tone[index] = received_words[id][base + index];
    end

    // writes
    write_register(REG_NOISE, 32'hABCD_1234, 32'h1234);
    read_register(REG_NOISE, 32'h1234);
    write_register(REG_ID, 32'h0, ID_VALUE);
    write_register(REG_SOUNDING_COUNT, 32'h5, 32'h0);
    write_register(REG_SOUNDING_CYCLES, 32'h7, 32'h0);
    write_register(REG_CTRL, 32'hFFFF_FFFE, 32'h0);
    read_register(REG_STATUS, 32'h0);
    write_register(lane_register(1, LANE_STATUS), ALL_BITS, 32'h10);
    write_register(lane_register(3, TONE_COUNT), 32'h55, 32'h0);
    write_register(lane_register(0, TONE_COUNT), 32'h0, 32'h0);
    for (int index = 0; index < 4; index++) begin
      write_register(lane_register(index, LAST_TONE), 32'hFFFF, last_tone[index]);
    end
    foreach (unmapped[index]) begin
      write_register(unmapped[index], ALL_BITS, 32'h0);
      read_register(unmapped[index], 32'h0);
    end
    write_register(REG_NOISE, 32'h0, 32'h0);
    read_register(REG_NOISE, 32'h0);
    write_register(REG_NOISE, 32'hFFFF, 32'hFFFF);
    read_register(REG_STATUS, 32'h0);
    write_register(REG_NOISE, NOISE_RESET, NOISE_RESET);
    transact(8'hFF, id);

    // header alone
    transact(8'h5C, id);

    // unknown types
    send_unknown(8'h81, 4);
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b1, 4'h0, 4'h0));
    read_register(REG_PACKET_ERRORS, 32'h1);
    transact(8'h71, id);
    send_unknown(8'h00, 0);
    send_unknown(8'h12, 2);
    send_unknown(8'h03, 1);
    read_register(REG_PACKET_ERRORS, 32'h4);
    write_register(REG_STATUS, 32'h0, status_word(1'b0, 1'b0, 1'b1, 4'h0, 4'h0));
    write_register(REG_STATUS, 32'hFFFF_FFF9, status_word(1'b0, 1'b0, 1'b1, 4'h0, 4'h0));
    write_register(REG_STATUS, 32'h4, 32'h0);
    read_register(REG_STATUS, 32'h0);
    write_register(REG_PACKET_ERRORS, ALL_BITS, 32'h0);
    read_register(REG_PACKET_ERRORS, 32'h0);
    transact(8'h72, id);

    // feedback flags
    send_feedback(0, 2, 100, 3, cut);
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'h4, 4'h0));
    transact(8'h73, id);
    send_feedback(0, 0, 511, 2, cut);
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'h5, 4'h0));
    read_register(REG_PACKET_ERRORS, 32'h0);
    transact(8'h74, id);

    // lanes and top interleaved
    for (int index = 0; index < 64; index++) begin
      lane = (3 * index) % 4;
      case (index % 4)
        0: read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4));
        1: read_register(REG_NOISE, NOISE_RESET);
        2: write_register(lane_register(lane, TONE_COUNT), 32'h1, 32'h0);
        default: read_register(lane_register(lane, LAST_TONE), last_tone[lane]);
      endcase
    end
    transact(8'h75, id);
  endtask

  task automatic run_collisions();
    realtime start_time;
    logic [3:0] number;
    int cycles;
    int id;
    int waited;
    bit resent;
    load_case(0, "random");
    power_on_reset();
    junk_bits = 1'b1;

    // start, and a second start while busy
    send_all_feedback(0);
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hF, 4'h0));
    write_register(REG_NOISE, 32'(case_noise[0]), 32'(case_noise[0]));
    write_register(REG_CTRL, 32'h1, 32'h0);
    write_register(REG_CTRL, 32'h1, 32'h0);
    read_register(REG_STATUS, status_word(1'b1, 1'b1, 1'b0, 4'h0, 4'h0));
    write_register(REG_STATUS, 32'h2, status_word(1'b1, 1'b0, 1'b0, 4'h0, 4'h0));
    read_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 4'h0, 4'h0));
    read_register(REG_SOUNDING_COUNT, 32'h0);
    send_config(8'h81, id);
    start_time = u_source.packet_start_time;
    wait_packet(id);

    // configuration during the sounding
    start_polling(0, -1);
    wait_written(40, 3000);
    write_register(REG_NOISE, 32'h7FFF, 32'h7FFF);
    read_register(REG_NOISE, 32'h7FFF);
    read_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 4'h0, 4'h0), 32'h0000_0F07);
    write_register(REG_CTRL, 32'h1, 32'h0);
    read_register(REG_STATUS, status_word(1'b1, 1'b1, 1'b0, 4'h0, 4'h0), 32'h0000_0F07);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4) | 32'h1, 32'h0000_0031);
    end
    read_register(REG_SOUNDING_COUNT, 32'h0);
    write_register(REG_STATUS, 32'h2, status_word(1'b1, 1'b0, 1'b0, 4'h0, 4'h0), 32'h0000_0F07);
    transact(8'h82, id);

    // Unchanged feedback during the sounding meets its reads. Each beat waits
    // until dispatch has read its tone, so the packets end after the sounding.
    resent = 1'b0;
    fork
      begin
        bit unused;
        for (int round = 0; round < 2; round++) begin
          send_feedback(0, 1, 128 + 256 * round, 512, unused);
          send_feedback(0, 3, 384 + 256 * round, 512, unused);
        end
        resent = 1'b1;
      end
    join_none

    waited = 0;
    while (!resent) begin
      @(negedge mac_clk);
      waited = waited + 1;
      if (waited > 10000) begin
        fail("bench could not resend the feedback");
      end
    end
    read_register(REG_STATUS, status_word(1'b0, 1'b0, 1'b0, 4'hA, 4'h0), 32'h0000_0FF6);
    transact(8'h83, id);

    // one done packet, NOISE from the start
    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'hA, 4'h0), 8'h84, cycles);
    stop_polling();
    check_all_tones(0);
    check_lanes(0, 128, 8'h85, number);

    // start with users 0 and 2 missing
    read_register(REG_NOISE, 32'h7FFF);
    read_register(REG_SOUNDING_COUNT, 32'h1);
    start_sounding(0, 8'h86, 4'hA, start_time);
    end_sounding(start_time, 4'h5, 2, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h5), 8'h87, cycles);
    check_all_tones(0, 20, 1'b1);
    check_lanes(0, 256, 8'h88, number);
  endtask

  task automatic run_stream_stalls();
    realtime start_time;
    logic [3:0] number;
    int cycles;
    int id;
    int lane;
    load_case(0, "second");
    power_on_reset();
    junk_bits = 1'b1;
    u_source.gap_percent = 40;
    u_sink.ready_percent = 35;

    send_all_feedback(0);
    start_sounding(0, 8'h91, 4'hF, start_time);
    start_polling(0, -1);

    // long responses near the end
    wait_written(470, 9000);
    for (int burst = 0; burst < 3; burst++) begin
      for (int index = 0; index < 40; index++) begin
        lane = (index + burst) % 4;
        case (index % 3)
          0: read_register(REG_ID, ID_VALUE);
          1: read_register(lane_register(lane, LANE_STATUS), 32'(lane << 4), 32'hFFFF_FFF0);
          default: read_register(REG_NOISE, 32'(case_noise[0]));
        endcase
      end
      send_config(8'h92 + 8'(burst), id);
    end

    end_sounding(start_time, 4'h0, 1, status_word(1'b0, 1'b0, 1'b0, 4'h0, 4'h0), 8'h96, cycles);
    stop_polling();
    check_all_tones(0, 50, 1'b1);
    check_lanes(0, 128, 8'h97, number);
  endtask

  `include "zfp_tb_resets.svh"
  `include "zfp_tb_directed.svh"
  `include "zfp_tb_lane_tests.svh"

  function automatic real watchdog_of(string name);
    case (name)
      "back_to_back": return 60000.0;
      "lane_state": return 100000.0;
      "core_reset", "mac_reset", "collisions", "stream_stalls": return 50000.0;
      "registers", "stall_reset": return 10000.0;
      default: return 35000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "near_singular": run_near_singular();
      "extreme": run_extreme();
      "back_to_back": run_back_to_back();
      "core_reset": run_core_reset();
      "mac_reset": run_mac_reset();
      "stall_reset": run_stall_reset();
      "registers": run_registers();
      "collisions": run_collisions();
      "stream_stalls": run_stream_stalls();
      "resets_alone": run_resets_alone();
      "feedback_refresh": run_feedback_refresh();
      "small_norms": run_small_norms();
      "lane_state": run_lane_state();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // a run may name several tests, separated by commas, run in order
  initial begin
    string names[$];
    real watchdog_ns;
    int first;
    void'($value$plusargs("test=%s", test_name));
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (names[name_index]) begin
      watchdog_ns += watchdog_of(names[name_index]);
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    foreach (names[name_index]) begin
      run_test(names[name_index]);
    end
    finish_run();
  end

endmodule
