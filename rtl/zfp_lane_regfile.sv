module zfp_lane_regfile
  import zfp_pkg::*;
#(
  parameter logic [LANE_MULTIPLIERS*3*3*32-1:0] CMAC_READS = '1,
  parameter logic [3*32-1:0]                    RSQRT_READS = '1,
  parameter logic [2:0]                         STORE_AGES = '1,
  parameter logic [LANE_MULTIPLIERS*32-1:0]     CMAC_WRITES = '1,
  parameter logic [31:0]                        RSQRT_WRITES = '1
) (
  input  logic                                                  clock,
  input  logic                                                  reset_n,
  input  logic                                                  scan_en,

  input  logic                                                  frame_advance,
  input  logic                                                  frame_restart,

  input  logic [LANE_MULTIPLIERS-1:0][2:0][2:0][SLOT_ENTRIES-1:0] cmac_read_select,
  output logic [LANE_MULTIPLIERS-1:0][2:0][ENTRY_BITS-1:0]      cmac_read_data,

  input  logic [2:0][SLOT_ENTRIES-1:0]                          rsqrt_read_select,
  output logic [PART_BITS-1:0]                                  rsqrt_read_data,

  input  logic [2:0]                                            store_read_age,
  output logic [15:0][ENTRY_BITS-1:0]                           store_read_data,

  input  logic [LANE_MULTIPLIERS-1:0]                           cmac_write_valid,
  input  logic [LANE_MULTIPLIERS-1:0][1:0]                      cmac_write_slot,
  input  logic [LANE_MULTIPLIERS-1:0][ENTRY_ADDR_BITS-1:0]      cmac_write_entry,
  input  logic [LANE_MULTIPLIERS-1:0][ENTRY_BITS-1:0]           cmac_write_data,

  input  logic                                                  rsqrt_write_valid,
  input  logic [1:0]                                            rsqrt_write_slot,
  input  logic [ENTRY_ADDR_BITS-1:0]                            rsqrt_write_entry,
  input  logic [PART_BITS-1:0]                                  rsqrt_write_data,

  input  logic                                                  load,
  input  logic [1:0]                                            load_slot,
  input  logic [3:0][CHANNEL_BITS-1:0]                          load_channel,
  input  logic [3:0][LOADING_BITS-1:0]                          load_loading
);

  // the masks hold one bit per age and entry, 32 entries to an age
  function automatic logic cmac_reads(int unit, int operand, int age, int entry);
    return CMAC_READS[((unit*3+operand)*3+age)*32+entry];
  endfunction

  function automatic logic rsqrt_reads(int age, int entry);
    return RSQRT_READS[age*32+entry];
  endfunction

  // entries of each age that some port reads
  function automatic logic [3*32-1:0] viewed();
    logic [3*32-1:0] used;
    used = RSQRT_READS;
    for (int age = 0; age < 3; age++) begin
      for (int unit = 0; unit < LANE_MULTIPLIERS; unit++) begin
        for (int operand = 0; operand < 3; operand++) begin
          used[age*32+:32] = used[age*32+:32] | CMAC_READS[((unit*3+operand)*3+age)*32+:32];
        end
      end
      if (STORE_AGES[age])
        used[age*32+:16] = '1;
    end
    return used;
  endfunction

  localparam logic [3*32-1:0] VIEWED = viewed();

  localparam int PAIRS = 3 * SLOT_ENTRIES;

  // the user whose lambda the load writes into this entry, or -1
  function automatic int diagonal_user(int entry);
    for (int user = 0; user < 4; user++) begin
      if (entry == 16 + user * (user + 1) / 2 + user)
        return user;
    end
    return -1;
  endfunction

  // values are kept flat, (slot or age) * 30 + entry, so that loops can index them
  logic [PAIRS*ENTRY_BITS-1:0]        value;
  logic [SLOT_ENTRIES*ENTRY_BITS-1:0] load_value;
  logic [SLOT_ENTRIES-1:0]            loaded;

  // load image: H shifted to 17 fraction bits, lambda on the diagonal
  for (genvar entry = 0; entry < SLOT_ENTRIES; entry++) begin : g_load
    localparam int USER = entry / 4;
    localparam int ANTENNA = entry % 4;
    localparam int DIAGONAL_USER = diagonal_user(entry);

    if (entry < 16) begin : g_channel
      assign load_value[entry*ENTRY_BITS+:PART_BITS] = {{2{load_channel[USER][24*ANTENNA+11]}}, load_channel[USER][24*ANTENNA+:12], 6'b0};
      assign load_value[entry*ENTRY_BITS+PART_BITS+:PART_BITS] = {{2{load_channel[USER][24*ANTENNA+23]}}, load_channel[USER][24*ANTENNA+12+:12], 6'b0};
      assign loaded[entry] = 1'b1;
    end else if (DIAGONAL_USER >= 0) begin : g_loading
      assign load_value[entry*ENTRY_BITS+:ENTRY_BITS] = {{PART_BITS{1'b0}}, load_loading[DIAGONAL_USER]};
      assign loaded[entry] = 1'b1;
    end else begin : g_none
      assign load_value[entry*ENTRY_BITS+:ENTRY_BITS] = '0;
      assign loaded[entry] = 1'b0;
    end
  end

  // entries, one clock gate each
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar entry = 0; entry < SLOT_ENTRIES; entry++) begin : g_entry
      logic [LANE_MULTIPLIERS-1:0]               cmac_hit;
      logic                                      rsqrt_hit;
      logic                                      load_hit;
      logic                                      write_enable;
      logic [LANE_MULTIPLIERS:0][ENTRY_BITS-1:0] merged;
      logic                                      entry_clock;
      logic [ENTRY_BITS-1:0]                     stored;

      assign rsqrt_hit = RSQRT_WRITES[entry] && rsqrt_write_valid && rsqrt_write_slot == slot && rsqrt_write_entry == entry;
      assign load_hit = loaded[entry] && load && load_slot == slot;
      assign merged[0] = ({ENTRY_BITS{load_hit}} & load_value[entry*ENTRY_BITS+:ENTRY_BITS]) | {{PART_BITS{1'b0}}, {PART_BITS{rsqrt_hit}} & rsqrt_write_data};

      for (genvar unit = 0; unit < LANE_MULTIPLIERS; unit++) begin : g_unit
        assign cmac_hit[unit] = CMAC_WRITES[unit*32+entry] && cmac_write_valid[unit] && cmac_write_slot[unit] == slot && cmac_write_entry[unit] == entry;
        assign merged[unit+1] = merged[unit] | ({ENTRY_BITS{cmac_hit[unit]}} & cmac_write_data[unit]);
      end

      assign write_enable = |cmac_hit || rsqrt_hit || load_hit;

      zfp_clock_gate u_gate (
        .clock       (clock),
        .enable      (write_enable),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      // the entry holds the complement, so that the QN output of the kit's
      // flop gives the value without an inverter on each bit
      always_ff @(posedge entry_clock) begin
        stored <= ~merged[LANE_MULTIPLIERS];
      end

      assign value[(slot*SLOT_ENTRIES+entry)*ENTRY_BITS+:ENTRY_BITS] = ~stored;
    end
  end

  // age views: the slot of each age's tone, selected once for every port
  logic [PAIRS*ENTRY_BITS-1:0] view;

  for (genvar age = 0; age < 3; age++) begin : g_view
    for (genvar entry = 0; entry < SLOT_ENTRIES; entry++) begin : g_entry
      localparam int PAIR = age * SLOT_ENTRIES + entry;
      localparam logic [2:0] FIRST = 3'b001 << ((3 - age) % 3);

      if (VIEWED[age*32+entry]) begin : g_viewed
        logic [2:0] view_slot;

        // each view keeps its own one-hot slot, which rotates with the frame,
        // so that no select drives more than one entry
        always_ff @(posedge clock) begin
          if (!reset_n || frame_restart)
            view_slot <= FIRST;
          else if (frame_advance)
            view_slot <= {view_slot[1:0], view_slot[2]};
        end

        assign view[PAIR*ENTRY_BITS+:ENTRY_BITS] = ({ENTRY_BITS{view_slot[0]}} & value[entry*ENTRY_BITS+:ENTRY_BITS])
                                                 | ({ENTRY_BITS{view_slot[1]}} & value[(SLOT_ENTRIES+entry)*ENTRY_BITS+:ENTRY_BITS])
                                                 | ({ENTRY_BITS{view_slot[2]}} & value[(2*SLOT_ENTRIES+entry)*ENTRY_BITS+:ENTRY_BITS]);
      end else begin : g_unviewed
        assign view[PAIR*ENTRY_BITS+:ENTRY_BITS] = '0;
      end
    end
  end

  // operand reads over the age and entry pairs that each port uses
  for (genvar unit = 0; unit < LANE_MULTIPLIERS; unit++) begin : g_read
    for (genvar operand = 0; operand < 3; operand++) begin : g_operand
      logic [PAIRS-1:0]      select;
      logic [ENTRY_BITS-1:0] data;

      assign select = cmac_read_select[unit][operand];
      assign cmac_read_data[unit][operand] = data;

      always_comb begin
        data = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
          if (cmac_reads(unit, operand, pair / SLOT_ENTRIES, pair % SLOT_ENTRIES))
            data = data | ({ENTRY_BITS{select[pair]}} & view[pair*ENTRY_BITS+:ENTRY_BITS]);
        end
      end
    end
  end

  logic [PAIRS-1:0] rsqrt_select;

  assign rsqrt_select = rsqrt_read_select;

  always_comb begin
    rsqrt_read_data = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (rsqrt_reads(pair / SLOT_ENTRIES, pair % SLOT_ENTRIES))
        rsqrt_read_data = rsqrt_read_data | ({PART_BITS{rsqrt_select[pair]}} & view[pair*ENTRY_BITS+:PART_BITS]);
    end
  end

  // store read of the output entries; with the store at a single age its word
  // register alone takes the view, because a select would drive 640 gates
  localparam bit STORE_SINGLE_AGE = STORE_AGES == 3'b001 || STORE_AGES == 3'b010 || STORE_AGES == 3'b100;

  for (genvar entry = 0; entry < 16; entry++) begin : g_store
    logic [ENTRY_BITS-1:0] data;

    always_comb begin
      data = '0;
      for (int age = 0; age < 3; age++) begin
        if (STORE_AGES[age] && STORE_SINGLE_AGE)
          data = view[(age*SLOT_ENTRIES+entry)*ENTRY_BITS+:ENTRY_BITS];
        else if (STORE_AGES[age])
          data = data | ({ENTRY_BITS{store_read_age[age]}} & view[(age*SLOT_ENTRIES+entry)*ENTRY_BITS+:ENTRY_BITS]);
      end
    end

    assign store_read_data[entry] = data;
  end

endmodule
