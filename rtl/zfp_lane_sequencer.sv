module zfp_lane_sequencer
  import zfp_pkg::*;
  import zfp_program_pkg::*;
#(
  parameter logic [LANE_MULTIPLIERS*3*3*32-1:0] CMAC_READS = '1,
  parameter logic [3*32-1:0]                    RSQRT_READS = '1,
  parameter logic [2:0]                         STORE_AGES = '1
) (
  input  logic                                                    clock,
  input  logic                                                    reset_n,

  input  logic                                                    held,
  input  logic [LANE_TONE_BITS-1:0]                               held_tone_address,
  input  logic [3:0]                                              held_sounding,
  output logic                                                    load,
  output logic [1:0]                                              load_slot,
  output logic                                                    busy,
  output logic                                                    frame_advance,
  output logic                                                    frame_restart,

  output logic [LANE_MULTIPLIERS-1:0][2:0][2:0][SLOT_ENTRIES-1:0] cmac_read_select,
  output logic [LANE_MULTIPLIERS-1:0]                             cmac_valid,
  output logic [LANE_MULTIPLIERS-1:0][1:0]                        cmac_slot,
  output logic [LANE_MULTIPLIERS-1:0][ENTRY_ADDR_BITS-1:0]        cmac_destination,
  output logic [LANE_MULTIPLIERS-1:0]                             cmac_conj,
  output logic [LANE_MULTIPLIERS-1:0]                             cmac_neg,
  output logic [LANE_MULTIPLIERS-1:0][4:0]                        cmac_shift,

  output logic [2:0][SLOT_ENTRIES-1:0]                            rsqrt_read_select,
  output logic                                                    rsqrt_valid,
  output logic [1:0]                                              rsqrt_slot,
  output logic [ENTRY_ADDR_BITS-1:0]                              rsqrt_destination,
  output logic                                                    rsqrt_norm,

  output logic [2:0]                                              store_read_age,
  output logic                                                    store_valid,
  output logic [LANE_TONE_BITS-1:0]                               store_tone_address,
  output logic [3:0]                                              store_sounding
);

  localparam int FRAME = LANE_MULTIPLIERS == 2 ? FRAME_M2 : LANE_MULTIPLIERS == 3 ? FRAME_M3 : FRAME_M4;
  localparam int PHASE_BITS = $clog2(FRAME);
  localparam int PAIRS = 3 * SLOT_ENTRIES;

  // program table of the configured multiplier count
  logic [PHASE_BITS-1:0]                            phase;
  logic [LANE_MULTIPLIERS-1:0][CMAC_ENTRY_BITS-1:0] cmac_entry;
  logic [RSQRT_ENTRY_BITS-1:0]                      rsqrt_entry;
  logic [STORE_ENTRY_BITS-1:0]                      store_entry;

  if (LANE_MULTIPLIERS == 2) begin : g_table
    for (genvar unit = 0; unit < 2; unit++) begin : g_unit
      assign cmac_entry[unit] = CMAC_M2[unit][phase];
    end
    assign rsqrt_entry = RSQRT_M2[phase];
    assign store_entry = STORE_M2[phase];
  end else if (LANE_MULTIPLIERS == 3) begin : g_table
    for (genvar unit = 0; unit < 3; unit++) begin : g_unit
      assign cmac_entry[unit] = CMAC_M3[unit][phase];
    end
    assign rsqrt_entry = RSQRT_M3[phase];
    assign store_entry = STORE_M3[phase];
  end else begin : g_table
    for (genvar unit = 0; unit < 4; unit++) begin : g_unit
      assign cmac_entry[unit] = CMAC_M4[unit][phase];
    end
    assign rsqrt_entry = RSQRT_M4[phase];
    assign store_entry = STORE_M4[phase];
  end

  // frames and slots
  logic                       running;
  logic                       first_phase;
  logic                       late_phase;
  logic                       last_phase;
  logic                       carry_on;
  logic [1:0]                 frame_slot;
  logic [2:0]                 slot_occupied;
  logic [LANE_TONE_BITS-1:0]  slot_tone_address [3];
  logic [3:0]                 slot_sounding [3];
  logic [1:0]                 age_slot [4];
  logic [3:0]                 age_occupied;

  // the entering slot is written at the end of phase 0, so during phase 0 its
  // occupancy is the held tone itself
  assign age_slot[0] = frame_slot;
  assign age_slot[1] = frame_slot == 2'd0 ? 2'd2 : frame_slot - 2'd1;
  assign age_slot[2] = frame_slot == 2'd2 ? 2'd0 : frame_slot + 2'd1;
  assign age_slot[3] = 2'd0;
  assign age_occupied[0] = first_phase ? held : slot_occupied[age_slot[0]];
  assign age_occupied[1] = slot_occupied[age_slot[1]];
  assign age_occupied[2] = slot_occupied[age_slot[2]];
  assign age_occupied[3] = 1'b0;

  assign last_phase = phase == PHASE_BITS'(FRAME - 1);
  assign carry_on = held || age_occupied[0] || age_occupied[1];
  assign load = first_phase && held;
  assign load_slot = frame_slot;
  assign busy = held || |age_occupied;
  assign frame_advance = running && last_phase && carry_on;
  assign frame_restart = running && last_phase && !carry_on;

  logic                  next_running;
  logic                  next_first_phase;
  logic [PHASE_BITS-1:0] next_phase;
  logic [1:0]            next_frame_slot;

  always_comb begin
    next_running = running;
    next_first_phase = 1'b0;
    next_phase = phase;
    next_frame_slot = frame_slot;
    if (!running) begin
      next_running = held;
      next_first_phase = held;
    end else if (!last_phase) begin
      next_phase = phase + 1'b1;
    end else if (carry_on) begin
      next_first_phase = 1'b1;
      next_phase = '0;
      next_frame_slot = age_slot[2];
    end else begin
      next_running = 1'b0;
      next_phase = '0;
      next_frame_slot = 2'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      first_phase <= 1'b0;
      late_phase <= 1'b0;
      phase <= '0;
      frame_slot <= 2'd0;
    end else begin
      running <= next_running;
      first_phase <= next_first_phase;
      late_phase <= next_phase >= PHASE_BITS'(FRAME - 2);
      phase <= next_phase;
      frame_slot <= next_frame_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      slot_occupied <= 3'b000;
    else if (running && last_phase && !carry_on)
      slot_occupied <= 3'b000;
    else if (first_phase)
      slot_occupied[frame_slot] <= held;
  end

  always_ff @(posedge clock) begin
    if (load) begin
      slot_tone_address[frame_slot] <= held_tone_address;
      slot_sounding[frame_slot] <= held_sounding;
    end
  end

  // an operation issued in the last two phases reads in the next frame, where
  // its tone is one age older
  logic issue_late;

  always_ff @(posedge clock) begin
    issue_late <= late_phase;
  end

  // multiply-accumulate issue and fanout
  for (genvar unit = 0; unit < LANE_MULTIPLIERS; unit++) begin : g_cmac
    logic                       issue_valid;
    logic [1:0]                 issue_age;
    logic [1:0]                 issue_slot;
    logic [CMAC_ENTRY_BITS-4:0] issue_fields;
    logic [1:0]                 read_age;

    always_ff @(posedge clock) begin
      if (!reset_n)
        issue_valid <= 1'b0;
      else
        issue_valid <= cmac_entry[unit][29] && age_occupied[cmac_entry[unit][28:27]];
    end

    always_ff @(posedge clock) begin
      issue_age <= cmac_entry[unit][28:27];
      issue_slot <= age_slot[cmac_entry[unit][28:27]];
      issue_fields <= cmac_entry[unit][26:0];
    end

    assign read_age = issue_age + 2'(issue_late);

    for (genvar operand = 0; operand < 3; operand++) begin : g_operand
      logic [PAIRS-1:0] select;

      for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        assign select[pair] = CMAC_READS[(unit*3+operand)*96+(pair/SLOT_ENTRIES)*32+pair%SLOT_ENTRIES] && issue_valid && read_age == 2'(pair / SLOT_ENTRIES) && issue_fields[22-5*operand+:5] == ENTRY_ADDR_BITS'(pair % SLOT_ENTRIES);
      end

      always_ff @(posedge clock) begin
        cmac_read_select[unit][operand] <= select;
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n)
        cmac_valid[unit] <= 1'b0;
      else
        cmac_valid[unit] <= issue_valid;
    end

    always_ff @(posedge clock) begin
      cmac_slot[unit] <= issue_slot;
      cmac_destination[unit] <= issue_fields[11:7];
      cmac_conj[unit] <= issue_fields[6];
      cmac_neg[unit] <= issue_fields[5];
      cmac_shift[unit] <= issue_fields[4:0];
    end
  end

  // reciprocal square root issue and fanout
  logic                        issue_rsqrt_valid;
  logic [1:0]                  issue_rsqrt_age;
  logic [1:0]                  issue_rsqrt_slot;
  logic [RSQRT_ENTRY_BITS-4:0] issue_rsqrt_fields;
  logic [1:0]                  rsqrt_read_age;
  logic [PAIRS-1:0]            rsqrt_select;

  always_ff @(posedge clock) begin
    if (!reset_n)
      issue_rsqrt_valid <= 1'b0;
    else
      issue_rsqrt_valid <= rsqrt_entry[13] && age_occupied[rsqrt_entry[12:11]];
  end

  always_ff @(posedge clock) begin
    issue_rsqrt_age <= rsqrt_entry[12:11];
    issue_rsqrt_slot <= age_slot[rsqrt_entry[12:11]];
    issue_rsqrt_fields <= rsqrt_entry[10:0];
  end

  assign rsqrt_read_age = issue_rsqrt_age + 2'(issue_late);

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_rsqrt_pair
    assign rsqrt_select[pair] = RSQRT_READS[(pair/SLOT_ENTRIES)*32+pair%SLOT_ENTRIES] && issue_rsqrt_valid && rsqrt_read_age == 2'(pair / SLOT_ENTRIES) && issue_rsqrt_fields[10:6] == ENTRY_ADDR_BITS'(pair % SLOT_ENTRIES);
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      rsqrt_valid <= 1'b0;
    else
      rsqrt_valid <= issue_rsqrt_valid;
  end

  always_ff @(posedge clock) begin
    rsqrt_read_select <= rsqrt_select;
    rsqrt_slot <= issue_rsqrt_slot;
    rsqrt_destination <= issue_rsqrt_fields[5:1];
    rsqrt_norm <= issue_rsqrt_fields[0];
  end

  // store issue and fanout
  logic       issue_store_valid;
  logic [1:0] issue_store_age;
  logic [1:0] issue_store_slot;
  logic [1:0] store_age;

  always_ff @(posedge clock) begin
    if (!reset_n)
      issue_store_valid <= 1'b0;
    else
      issue_store_valid <= store_entry[2] && age_occupied[store_entry[1:0]];
  end

  always_ff @(posedge clock) begin
    issue_store_age <= store_entry[1:0];
    issue_store_slot <= age_slot[store_entry[1:0]];
  end

  assign store_age = issue_store_age + 2'(issue_late);

  always_ff @(posedge clock) begin
    if (!reset_n)
      store_valid <= 1'b0;
    else
      store_valid <= issue_store_valid;
  end

  for (genvar age = 0; age < 3; age++) begin : g_store_age
    always_ff @(posedge clock) begin
      store_read_age[age] <= STORE_AGES[age] && issue_store_valid && store_age == 2'(age);
    end
  end

  always_ff @(posedge clock) begin
    store_tone_address <= slot_tone_address[issue_store_slot];
    store_sounding <= slot_sounding[issue_store_slot];
  end

endmodule
