module zfp_lane
  import zfp_pkg::*;
  import zfp_program_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [1:0]    lane_id,
  input  logic          tone_in_valid,
  input  logic [7:0]    tone_in_tag,
  input  logic [127:0]  tone_in_data,
  output logic          tone_out_valid,
  output logic [7:0]    tone_out_tag,
  output logic [127:0]  tone_out_data,
  output logic          tone_credit,
  output logic          tone_done,
  input  logic          pre_rd_en,
  input  logic [8:0]    pre_rd_addr,
  input  logic          pre_in_valid,
  input  logic [383:0]  pre_in_data,
  output logic          pre_out_valid,
  output logic [383:0]  pre_out_data,
  input  logic          reg_req_valid,
  input  logic          reg_req_write,
  input  logic [1:0]    reg_req_lane,
  input  logic [3:0]    reg_req_addr,
  input  logic [31:0]   reg_req_wdata,
  output logic          reg_rsp_valid,
  output logic [31:0]   reg_rsp_data,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // register file ports are built only for the age and entry pairs that the
  // program reads, the write ports only for the entries it writes, and each
  // multiply-accumulate unit only for the shifts it is given
  localparam int FRAME = LANE_MULTIPLIERS == 2 ? FRAME_M2 : LANE_MULTIPLIERS == 3 ? FRAME_M3 : FRAME_M4;

  function automatic logic [CMAC_ENTRY_BITS-1:0] cmac_entry(int unit, int phase);
    if (LANE_MULTIPLIERS == 2)
      return CMAC_M2[unit][phase];
    else if (LANE_MULTIPLIERS == 3)
      return CMAC_M3[unit][phase];
    else
      return CMAC_M4[unit][phase];
  endfunction

  function automatic logic [RSQRT_ENTRY_BITS-1:0] rsqrt_entry(int phase);
    if (LANE_MULTIPLIERS == 2)
      return RSQRT_M2[phase];
    else if (LANE_MULTIPLIERS == 3)
      return RSQRT_M3[phase];
    else
      return RSQRT_M4[phase];
  endfunction

  function automatic logic [STORE_ENTRY_BITS-1:0] store_entry(int phase);
    if (LANE_MULTIPLIERS == 2)
      return STORE_M2[phase];
    else if (LANE_MULTIPLIERS == 3)
      return STORE_M3[phase];
    else
      return STORE_M4[phase];
  endfunction

  // a field of a table entry: valid bit, age, or entry number
  function automatic int field(logic [CMAC_ENTRY_BITS-1:0] entry, int low, int width);
    return int'(32'(entry) >> low) & ((1 << width) - 1);
  endfunction

  // the age of the tone when the operands are read, two cycles after issue
  function automatic int read_age(int age, int phase);
    return age + (phase >= FRAME - 2 ? 1 : 0);
  endfunction

  function automatic logic [LANE_MULTIPLIERS*3*3*32-1:0] cmac_reads();
    logic [LANE_MULTIPLIERS*3*3*32-1:0] used;
    logic [CMAC_ENTRY_BITS-1:0]         entry;
    used = '0;
    for (int unit = 0; unit < LANE_MULTIPLIERS; unit++) begin
      for (int phase = 0; phase < FRAME; phase++) begin
        entry = cmac_entry(unit, phase);
        for (int operand = 0; operand < 3; operand++) begin
          if (field(entry, 29, 1) == 1 && field(entry, 22 - 5 * operand, 5) != ZERO_ENTRY)
            used[((unit*3+operand)*3+read_age(field(entry, 27, 2), phase))*32+field(entry, 22 - 5 * operand, 5)] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  function automatic logic [LANE_MULTIPLIERS*32-1:0] cmac_writes();
    logic [LANE_MULTIPLIERS*32-1:0] used;
    logic [CMAC_ENTRY_BITS-1:0]     entry;
    used = '0;
    for (int unit = 0; unit < LANE_MULTIPLIERS; unit++) begin
      for (int phase = 0; phase < FRAME; phase++) begin
        entry = cmac_entry(unit, phase);
        if (field(entry, 29, 1) == 1)
          used[unit*32+field(entry, 7, 5)] = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic logic [LANE_MULTIPLIERS*32-1:0] cmac_shifts();
    logic [LANE_MULTIPLIERS*32-1:0] used;
    logic [CMAC_ENTRY_BITS-1:0]     entry;
    used = '0;
    for (int unit = 0; unit < LANE_MULTIPLIERS; unit++) begin
      for (int phase = 0; phase < FRAME; phase++) begin
        entry = cmac_entry(unit, phase);
        if (field(entry, 29, 1) == 1)
          used[unit*32+field(entry, 0, 5)] = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic logic [3*32-1:0] rsqrt_reads();
    logic [3*32-1:0]            used;
    logic [CMAC_ENTRY_BITS-1:0] entry;
    used = '0;
    for (int phase = 0; phase < FRAME; phase++) begin
      entry = CMAC_ENTRY_BITS'(rsqrt_entry(phase));
      if (field(entry, 13, 1) == 1)
        used[read_age(field(entry, 11, 2), phase)*32+field(entry, 6, 5)] = 1'b1;
    end
    return used;
  endfunction

  function automatic logic [31:0] rsqrt_writes();
    logic [31:0]                used;
    logic [CMAC_ENTRY_BITS-1:0] entry;
    used = '0;
    for (int phase = 0; phase < FRAME; phase++) begin
      entry = CMAC_ENTRY_BITS'(rsqrt_entry(phase));
      if (field(entry, 13, 1) == 1)
        used[field(entry, 1, 5)] = 1'b1;
    end
    return used;
  endfunction

  function automatic logic [2:0] store_ages();
    logic [2:0]                 used;
    logic [CMAC_ENTRY_BITS-1:0] entry;
    used = '0;
    for (int phase = 0; phase < FRAME; phase++) begin
      entry = CMAC_ENTRY_BITS'(store_entry(phase));
      if (field(entry, 2, 1) == 1)
        used[read_age(field(entry, 0, 2), phase)] = 1'b1;
    end
    return used;
  endfunction

  localparam logic [LANE_MULTIPLIERS*3*3*32-1:0] CMAC_READS = cmac_reads();
  localparam logic [LANE_MULTIPLIERS*32-1:0]     CMAC_WRITES = cmac_writes();
  localparam logic [LANE_MULTIPLIERS*32-1:0]     CMAC_SHIFTS = cmac_shifts();
  localparam logic [3*32-1:0]                    RSQRT_READS = rsqrt_reads();
  localparam logic [31:0]                        RSQRT_WRITES = rsqrt_writes();
  localparam logic [2:0]                         STORE_AGES = store_ages();

  // the top's synchronized reset, registered once more at the lane
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // tone input
  logic                            held;
  logic                            load;
  logic [1:0]                      load_slot;
  logic [3:0][CHANNEL_BITS-1:0]    held_channel;
  logic [3:0][LOADING_BITS-1:0]    held_loading;
  logic [LANE_TONE_BITS-1:0]       held_tone_address;
  logic [3:0]                      held_sounding;

  zfp_lane_input u_input (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .lane_id        (lane_id),
    .tone_in_valid  (tone_in_valid),
    .tone_in_tag    (tone_in_tag),
    .tone_in_data   (tone_in_data),
    .tone_out_valid (tone_out_valid),
    .tone_out_tag   (tone_out_tag),
    .tone_out_data  (tone_out_data),
    .tone_credit    (tone_credit),
    .load           (load),
    .held           (held),
    .channel        (held_channel),
    .loading        (held_loading),
    .tone_address   (held_tone_address),
    .sounding       (held_sounding)
  );

  // sequencer
  logic                                                busy;
  logic                                                frame_advance;
  logic                                                frame_restart;
  logic [LANE_MULTIPLIERS-1:0][2:0][2:0][SLOT_ENTRIES-1:0] cmac_read_select;
  logic [LANE_MULTIPLIERS-1:0]                         cmac_valid;
  logic [LANE_MULTIPLIERS-1:0][1:0]                    cmac_slot;
  logic [LANE_MULTIPLIERS-1:0][ENTRY_ADDR_BITS-1:0]    cmac_destination;
  logic [LANE_MULTIPLIERS-1:0]                         cmac_conj;
  logic [LANE_MULTIPLIERS-1:0]                         cmac_neg;
  logic [LANE_MULTIPLIERS-1:0][4:0]                    cmac_shift;
  logic [2:0][SLOT_ENTRIES-1:0]                        rsqrt_read_select;
  logic                                                rsqrt_valid;
  logic [1:0]                                          rsqrt_slot;
  logic [ENTRY_ADDR_BITS-1:0]                          rsqrt_destination;
  logic                                                rsqrt_norm;
  logic [2:0]                                          store_read_age;
  logic                                                store_valid;
  logic [LANE_TONE_BITS-1:0]                           store_tone_address;
  logic [3:0]                                          store_sounding;

  zfp_lane_sequencer #(
    .CMAC_READS  (CMAC_READS),
    .RSQRT_READS (RSQRT_READS),
    .STORE_AGES  (STORE_AGES)
  ) u_sequencer (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .held               (held),
    .held_tone_address  (held_tone_address),
    .held_sounding      (held_sounding),
    .load               (load),
    .load_slot          (load_slot),
    .busy               (busy),
    .frame_advance      (frame_advance),
    .frame_restart      (frame_restart),
    .cmac_read_select   (cmac_read_select),
    .cmac_valid         (cmac_valid),
    .cmac_slot          (cmac_slot),
    .cmac_destination   (cmac_destination),
    .cmac_conj          (cmac_conj),
    .cmac_neg           (cmac_neg),
    .cmac_shift         (cmac_shift),
    .rsqrt_read_select  (rsqrt_read_select),
    .rsqrt_valid        (rsqrt_valid),
    .rsqrt_slot         (rsqrt_slot),
    .rsqrt_destination  (rsqrt_destination),
    .rsqrt_norm         (rsqrt_norm),
    .store_read_age     (store_read_age),
    .store_valid        (store_valid),
    .store_tone_address (store_tone_address),
    .store_sounding     (store_sounding)
  );

  // register file
  logic [LANE_MULTIPLIERS-1:0][2:0][ENTRY_BITS-1:0]    cmac_read_data;
  logic [PART_BITS-1:0]                                rsqrt_read_data;
  logic [15:0][ENTRY_BITS-1:0]                         store_read_data;
  logic [LANE_MULTIPLIERS-1:0]                         cmac_write_valid;
  logic [LANE_MULTIPLIERS-1:0][1:0]                    cmac_write_slot;
  logic [LANE_MULTIPLIERS-1:0][ENTRY_ADDR_BITS-1:0]    cmac_write_entry;
  logic [LANE_MULTIPLIERS-1:0][ENTRY_BITS-1:0]         cmac_write_data;
  logic [LANE_MULTIPLIERS-1:0]                         cmac_saturated;
  logic                                                rsqrt_write_valid;
  logic [1:0]                                          rsqrt_write_slot;
  logic [ENTRY_ADDR_BITS-1:0]                          rsqrt_write_entry;
  logic [PART_BITS-1:0]                                rsqrt_write_data;
  logic                                                rsqrt_range_error;

  zfp_lane_regfile #(
    .CMAC_READS   (CMAC_READS),
    .RSQRT_READS  (RSQRT_READS),
    .STORE_AGES   (STORE_AGES),
    .CMAC_WRITES  (CMAC_WRITES),
    .RSQRT_WRITES (RSQRT_WRITES)
  ) u_regfile (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .frame_advance     (frame_advance),
    .frame_restart     (frame_restart),
    .cmac_read_select  (cmac_read_select),
    .cmac_read_data    (cmac_read_data),
    .rsqrt_read_select (rsqrt_read_select),
    .rsqrt_read_data   (rsqrt_read_data),
    .store_read_age    (store_read_age),
    .store_read_data   (store_read_data),
    .cmac_write_valid  (cmac_write_valid),
    .cmac_write_slot   (cmac_write_slot),
    .cmac_write_entry  (cmac_write_entry),
    .cmac_write_data   (cmac_write_data),
    .rsqrt_write_valid (rsqrt_write_valid),
    .rsqrt_write_slot  (rsqrt_write_slot),
    .rsqrt_write_entry (rsqrt_write_entry),
    .rsqrt_write_data  (rsqrt_write_data),
    .load              (load),
    .load_slot         (load_slot),
    .load_channel      (held_channel),
    .load_loading      (held_loading)
  );

  // multiply-accumulate units
  for (genvar unit = 0; unit < LANE_MULTIPLIERS; unit++) begin : g_cmac
    zfp_lane_cmac #(
      .SHIFTS (CMAC_SHIFTS[unit*32+:32])
    ) u_cmac (
      .clock             (core_clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .issue_valid       (cmac_valid[unit]),
      .issue_slot        (cmac_slot[unit]),
      .issue_destination (cmac_destination[unit]),
      .issue_conj        (cmac_conj[unit]),
      .issue_neg         (cmac_neg[unit]),
      .issue_shift       (cmac_shift[unit]),
      .read_data         (cmac_read_data[unit]),
      .write_valid       (cmac_write_valid[unit]),
      .write_slot        (cmac_write_slot[unit]),
      .write_entry       (cmac_write_entry[unit]),
      .write_data        (cmac_write_data[unit]),
      .saturated         (cmac_saturated[unit])
    );
  end

  // reciprocal square root
  zfp_lane_rsqrt u_rsqrt (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .issue_valid       (rsqrt_valid),
    .issue_slot        (rsqrt_slot),
    .issue_destination (rsqrt_destination),
    .issue_norm        (rsqrt_norm),
    .read_data         (rsqrt_read_data),
    .write_valid       (rsqrt_write_valid),
    .write_slot        (rsqrt_write_slot),
    .write_entry       (rsqrt_write_entry),
    .write_data        (rsqrt_write_data),
    .range_error       (rsqrt_range_error)
  );

  // precoder store and east read
  logic                       done_pulse;
  logic [LANE_TONE_BITS-1:0]  done_tone_address;
  logic [3:0]                 done_sounding;

  zfp_lane_store u_store (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .lane_id            (lane_id),
    .issue_valid        (store_valid),
    .issue_tone_address (store_tone_address),
    .issue_sounding     (store_sounding),
    .read_data          (store_read_data),
    .tone_done          (done_pulse),
    .done_tone_address  (done_tone_address),
    .done_sounding      (done_sounding),
    .pre_rd_en          (pre_rd_en),
    .pre_rd_addr        (pre_rd_addr),
    .pre_in_valid       (pre_in_valid),
    .pre_in_data        (pre_in_data),
    .pre_out_valid      (pre_out_valid),
    .pre_out_data       (pre_out_data)
  );

  assign tone_done = done_pulse;

  // lane registers
  zfp_lane_regs u_regs (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .lane_id           (lane_id),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_lane      (reg_req_lane),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_data      (reg_rsp_data),
    .busy              (busy),
    .saturated         (|cmac_saturated),
    .range_error       (rsqrt_range_error),
    .tone_done         (done_pulse),
    .done_tone_address (done_tone_address),
    .done_sounding     (done_sounding)
  );

endmodule
