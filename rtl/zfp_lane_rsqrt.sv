module zfp_lane_rsqrt
  import zfp_pkg::*;
  import zfp_program_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        issue_valid,
  input  logic [1:0]                  issue_slot,
  input  logic [ENTRY_ADDR_BITS-1:0]  issue_destination,
  input  logic                        issue_norm,
  input  logic [PART_BITS-1:0]        read_data,

  output logic                        write_valid,
  output logic [1:0]                  write_slot,
  output logic [ENTRY_ADDR_BITS-1:0]  write_entry,
  output logic [PART_BITS-1:0]        write_data,
  output logic                        range_error
);

  localparam int MANTISSA_BITS = PART_BITS - 1;
  localparam int PAIRS = (MANTISSA_BITS + 1) / 2;
  localparam int INDEX_BITS = 7;
  localparam int FRACTION_BITS = 10;
  localparam int KEPT_BITS = INDEX_BITS + FRACTION_BITS;
  localparam int BASE_BITS = 18;
  localparam int STEP_BITS = 12;
  localparam int PRODUCT_BITS = STEP_BITS + FRACTION_BITS;
  localparam logic [PART_BITS-1:0] LARGEST = {1'b0, {(PART_BITS-1){1'b1}}};

  typedef struct packed {
    logic [1:0]                  slot;
    logic [ENTRY_ADDR_BITS-1:0]  destination;
  } target_t;

  // pivot register, on the ungated clock
  logic                        pivot_valid;
  logic signed [PART_BITS-1:0] pivot;
  logic                        norm;
  target_t                     pivot_target;

  always_ff @(posedge clock) begin
    pivot <= read_data;
    norm <= issue_norm;
    pivot_target <= '{issue_slot, issue_destination};
  end

  // stage 1 holds only the range check and the count, so that a pivot clamp
  // can later be inserted ahead of the count without a new cycle
  logic                     nonpositive;
  logic [2*PAIRS-1:0]       padded;
  logic [PAIRS-1:0]         pairs;
  logic [3:0]               zero_pairs;
  logic                     first_valid;
  logic                     first_norm;
  target_t                  first_target;
  logic                     first_nonpositive;
  logic [3:0]               first_zero_pairs;
  logic [MANTISSA_BITS-1:0] first_magnitude;

  assign nonpositive = pivot[PART_BITS-1] || pivot[MANTISSA_BITS-1:0] == '0;

  // e is the leading zero count rounded down to even, so pairs are counted
  assign padded = {pivot[MANTISSA_BITS-1:0], 1'b0};

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign pairs[pair] = |padded[2*pair+:2];
  end

  always_comb begin
    casez (pairs)
      10'b1?????????: zero_pairs = 4'd0;
      10'b01????????: zero_pairs = 4'd1;
      10'b001???????: zero_pairs = 4'd2;
      10'b0001??????: zero_pairs = 4'd3;
      10'b00001?????: zero_pairs = 4'd4;
      10'b000001????: zero_pairs = 4'd5;
      10'b0000001???: zero_pairs = 4'd6;
      10'b00000001??: zero_pairs = 4'd7;
      10'b000000001?: zero_pairs = 4'd8;
      default:        zero_pairs = 4'd9;
    endcase
  end

  always_ff @(posedge clock) begin
    first_norm <= norm;
    first_target <= pivot_target;
    first_nonpositive <= nonpositive;
    first_zero_pairs <= zero_pairs;
    first_magnitude <= pivot[MANTISSA_BITS-1:0];
  end

  // stage 2: normalize, and exponent k = (e + f - 23) / 2 with f = 11 or 15
  logic                     second_clock;
  logic [KEPT_BITS-1:0]     normalized;
  logic                     second_valid;
  target_t                  second_target;
  logic                     second_nonpositive;
  logic [KEPT_BITS-1:0]     second_mantissa;
  logic signed [3:0]        second_exponent;

  assign normalized = KEPT_BITS'((first_magnitude << {first_zero_pairs, 1'b0}) >> (MANTISSA_BITS - KEPT_BITS));

  zfp_clock_gate u_second_gate (
    .clock       (clock),
    .enable      (first_valid),
    .scan_en     (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_target <= first_target;
    second_nonpositive <= first_nonpositive;
    second_mantissa <= normalized;
    second_exponent <= $signed(first_zero_pairs) - (first_norm ? 4'sd6 : 4'sd4);
  end

  // stage 3: table look-up on the top seven mantissa bits (32 to 127)
  logic                     third_clock;
  logic [INDEX_BITS-1:0]    table_index;
  logic                     third_valid;
  target_t                  third_target;
  logic                     third_nonpositive;
  logic signed [3:0]        third_exponent;
  logic [BASE_BITS-1:0]     third_base;
  logic [STEP_BITS-1:0]     third_step;
  logic [FRACTION_BITS-1:0] third_fraction;

  assign table_index = second_mantissa[KEPT_BITS-1:FRACTION_BITS];

  zfp_clock_gate u_third_gate (
    .clock       (clock),
    .enable      (second_valid),
    .scan_en     (scan_en),
    .gated_clock (third_clock)
  );

  always_ff @(posedge third_clock) begin
    third_target <= second_target;
    third_nonpositive <= second_nonpositive;
    third_exponent <= second_exponent;
    third_base <= RSQRT_BASE[table_index];
    third_step <= RSQRT_DIFF[table_index];
    third_fraction <= second_mantissa[FRACTION_BITS-1:0];
  end

  // stage 4: interpolation product, and the rounding of a right shift (k < 0)
  // added to the base ahead of time
  logic                 fourth_clock;
  logic                 fourth_valid;
  target_t              fourth_target;
  logic                 fourth_nonpositive;
  logic signed [3:0]    fourth_exponent;
  logic [BASE_BITS-1:0] fourth_base;
  logic [STEP_BITS-1:0] fourth_correction;
  logic [BASE_BITS-1:0] round;

  assign round = third_exponent < 0 ? (BASE_BITS'(1) << 3'(-third_exponent)) >> 1 : '0;

  zfp_clock_gate u_fourth_gate (
    .clock       (clock),
    .enable      (third_valid),
    .scan_en     (scan_en),
    .gated_clock (fourth_clock)
  );

  always_ff @(posedge fourth_clock) begin
    fourth_target <= third_target;
    fourth_nonpositive <= third_nonpositive;
    fourth_exponent <= third_exponent;
    fourth_base <= third_base + round;
    fourth_correction <= STEP_BITS'((PRODUCT_BITS'(third_step) * PRODUCT_BITS'(third_fraction) + PRODUCT_BITS'(512)) >> FRACTION_BITS);
  end

  // stage 5: interpolate and scale by 2^k, written at the end of t+7
  logic [BASE_BITS-1:0] estimate;
  logic [BASE_BITS-1:0] rounded;
  logic [BASE_BITS+4:0] widened;
  logic [PART_BITS-1:0] scaled;

  assign estimate = fourth_base - BASE_BITS'(fourth_correction);
  assign rounded = estimate >> 3'(-fourth_exponent);
  assign widened = (BASE_BITS+5)'(estimate) << fourth_exponent[2:0];

  always_comb begin
    if (fourth_nonpositive)
      scaled = LARGEST;
    else if (fourth_exponent < 0)
      scaled = PART_BITS'(rounded);
    else if (widened > (BASE_BITS+5)'(LARGEST))
      scaled = LARGEST;
    else
      scaled = PART_BITS'(widened);
  end

  assign write_valid = fourth_valid;
  assign write_slot = fourth_target.slot;
  assign write_entry = fourth_target.destination;
  assign write_data = scaled;
  assign range_error = fourth_valid && fourth_nonpositive;

  // valid chain
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pivot_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      fourth_valid <= 1'b0;
    end else begin
      pivot_valid <= issue_valid;
      first_valid <= pivot_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
      fourth_valid <= third_valid;
    end
  end

endmodule
