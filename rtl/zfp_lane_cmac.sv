module zfp_lane_cmac
  import zfp_pkg::*;
#(
  parameter logic [31:0] SHIFTS = '1
) (
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           scan_en,

  input  logic                           issue_valid,
  input  logic [1:0]                     issue_slot,
  input  logic [ENTRY_ADDR_BITS-1:0]     issue_destination,
  input  logic                           issue_conj,
  input  logic                           issue_neg,
  input  logic [4:0]                     issue_shift,
  input  logic [2:0][ENTRY_BITS-1:0]     read_data,

  output logic                           write_valid,
  output logic [1:0]                     write_slot,
  output logic [ENTRY_ADDR_BITS-1:0]     write_entry,
  output logic [ENTRY_BITS-1:0]          write_data,
  output logic                           saturated
);

  // the datapath is as wide as c * 2^s needs for the largest shift in SHIFTS
  function automatic int largest_shift();
    int largest;
    largest = 0;
    for (int shift = 0; shift < 32; shift++) begin
      if (SHIFTS[shift])
        largest = shift;
    end
    return largest;
  endfunction

  localparam int DIGITS = PART_BITS / 2;
  localparam int SUM_BITS = (2 * PART_BITS + 1 > PART_BITS + largest_shift() ? 2 * PART_BITS + 1 : PART_BITS + largest_shift()) + 1;
  localparam int ROWS = 2 * (DIGITS + 1) + 3;
  localparam int KEPT_ROWS = 4;
  localparam int SHIFTED_BITS = 2 * PART_BITS;

  typedef logic [SUM_BITS-1:0] row_t;

  // every booth row carries an offset of 2^20 that keeps it positive, and
  // this constant takes the offsets of both products back out
  function automatic row_t offsets();
    row_t total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (row_t'(2) << (PART_BITS + 2 * digit));
    end
    return -total;
  endfunction

  localparam row_t OFFSETS = offsets();

  // radix-4 booth rows of x * y, negated when negate is set; the +1 of a
  // negative row goes into a free bit of the next row, the last one into an
  // extra row
  function automatic logic [(DIGITS+1)*SUM_BITS-1:0] booth(input logic [PART_BITS-1:0] x, input logic [PART_BITS-1:0] y, input logic negate);
    logic [(DIGITS+1)*SUM_BITS-1:0] rows;
    logic [PART_BITS:0]             multiple;
    logic [PART_BITS:0]             inverted;
    row_t                           row;
    logic                           low;
    logic                           one;
    logic                           two;
    logic                           negative;
    logic                           carry;
    carry = 1'b0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      low = digit == 0 ? 1'b0 : y[2*digit-1];
      one = y[2*digit] ^ low;
      two = y[2*digit+1] ? !y[2*digit] && !low : y[2*digit] && low;
      negative = y[2*digit+1] ^ negate;
      multiple = one ? {x[PART_BITS-1], x} : two ? {x, 1'b0} : '0;
      inverted = multiple ^ {(PART_BITS+1){negative}};
      row = row_t'({!inverted[PART_BITS], inverted[PART_BITS-1:0]}) << (2 * digit);
      if (digit > 0)
        row = row | (row_t'(carry) << (2 * digit - 2));
      rows[digit*SUM_BITS+:SUM_BITS] = row;
      carry = negative;
    end
    rows[DIGITS*SUM_BITS+:SUM_BITS] = row_t'(carry) << (2 * DIGITS - 2);
    return rows;
  endfunction

  // carry-save reduction of count rows to target rows; the last rows skip the
  // first levels
  function automatic logic [ROWS*SUM_BITS-1:0] compress(input logic [ROWS*SUM_BITS-1:0] rows, input int count, input int target);
    logic [ROWS*SUM_BITS-1:0] next;
    row_t                     first;
    row_t                     second;
    row_t                     third;
    while (count > target) begin
      next = '0;
      for (int group = 0; group < count / 3; group++) begin
        first = rows[3*group*SUM_BITS+:SUM_BITS];
        second = rows[(3*group+1)*SUM_BITS+:SUM_BITS];
        third = rows[(3*group+2)*SUM_BITS+:SUM_BITS];
        next[2*group*SUM_BITS+:SUM_BITS] = first ^ second ^ third;
        next[(2*group+1)*SUM_BITS+:SUM_BITS] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next[(2*(count/3)+rest)*SUM_BITS+:SUM_BITS] = rows[(3*(count/3)+rest)*SUM_BITS+:SUM_BITS];
      end
      rows = next;
      count = 2 * (count / 3) + count % 3;
    end
    return rows;
  endfunction

  logic                              operand_clock;
  logic                              product_clock;
  logic                              sum_clock;

  logic                              operand_valid;
  logic [1:0]                        operand_slot;
  logic [ENTRY_ADDR_BITS-1:0]        operand_destination;
  logic                              operand_conj;
  logic                              operand_neg;
  logic [4:0]                        operand_shift;
  logic [ENTRY_BITS-1:0]             operand_a;
  logic [ENTRY_BITS-1:0]             operand_b;
  logic [ENTRY_BITS-1:0]             operand_c;

  logic                              product_valid;
  logic [1:0]                        product_slot;
  logic [ENTRY_ADDR_BITS-1:0]        product_destination;
  logic [31:0]                       product_shift;
  logic [KEPT_ROWS*SUM_BITS-1:0]     product_i;
  logic [KEPT_ROWS*SUM_BITS-1:0]     product_q;

  logic                              sum_valid;
  logic [1:0]                        sum_slot;
  logic [ENTRY_ADDR_BITS-1:0]        sum_destination;
  logic [1:0][SHIFTED_BITS-1:0]      sum;

  // operand registers, read at t+2
  zfp_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (issue_valid),
    .scan_en     (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_slot <= issue_slot;
    operand_destination <= issue_destination;
    operand_conj <= issue_conj;
    operand_neg <= issue_neg;
    operand_shift <= issue_shift;
    operand_a <= read_data[0];
    operand_b <= read_data[1];
    operand_c <= read_data[2];
  end

  // stage 1: c * 2^s +/- P + rounding as booth rows, compressed to four
  // c - ((P + h) >> s) equals (c * 2^s - P + h - 1) >> s with h = 2^(s-1), so
  // neg only flips the booth signs and lowers the rounding constant by one
  logic [31:0]              shift;
  row_t                     round;
  row_t                     constants;
  row_t                     accumulator_i;
  row_t                     accumulator_q;
  logic [ROWS*SUM_BITS-1:0] rows_i;
  logic [ROWS*SUM_BITS-1:0] rows_q;

  // one-hot shift over the values in SHIFTS; rounding below bit s, and the
  // offset of the c row from bit s + 19 up
  always_comb begin
    round = '0;
    constants = '0;
    accumulator_i = '0;
    accumulator_q = '0;
    for (int value = 0; value < 32; value++) begin
      shift[value] = SHIFTS[value] && operand_shift == 5'(value);
      if (SHIFTS[value]) begin
        round = round | ({SUM_BITS{shift[value]}} & (operand_neg ? ((row_t'(1) << value) - 1'b1) >> 1 : (row_t'(1) << value) >> 1));
        constants = constants | ({SUM_BITS{shift[value]}} & ~((row_t'(1) << (PART_BITS - 1 + value)) - 1'b1));
        accumulator_i = accumulator_i | ({SUM_BITS{shift[value]}} & (row_t'({!operand_c[PART_BITS-1], operand_c[PART_BITS-2:0]}) << value));
        accumulator_q = accumulator_q | ({SUM_BITS{shift[value]}} & (row_t'({!operand_c[ENTRY_BITS-1], operand_c[ENTRY_BITS-2:PART_BITS]}) << value));
      end
    end
    constants = constants | round;
  end

  assign rows_i = {accumulator_i, constants, OFFSETS,
                   booth(operand_a[ENTRY_BITS-1:PART_BITS], operand_b[ENTRY_BITS-1:PART_BITS], !operand_conj ^ operand_neg),
                   booth(operand_a[PART_BITS-1:0], operand_b[PART_BITS-1:0], operand_neg)};
  assign rows_q = {accumulator_q, constants, OFFSETS,
                   booth(operand_a[PART_BITS-1:0], operand_b[ENTRY_BITS-1:PART_BITS], operand_conj ^ operand_neg),
                   booth(operand_a[ENTRY_BITS-1:PART_BITS], operand_b[PART_BITS-1:0], operand_neg)};

  zfp_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (operand_valid),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_slot <= operand_slot;
    product_destination <= operand_destination;
    product_shift <= shift;
    product_i <= (KEPT_ROWS*SUM_BITS)'(compress(rows_i, ROWS, KEPT_ROWS));
    product_q <= (KEPT_ROWS*SUM_BITS)'(compress(rows_q, ROWS, KEPT_ROWS));
  end

  // stage 2: last carry-save levels, carry-propagate add and arithmetic shift
  logic [2*SUM_BITS-1:0]      pair_i;
  logic [2*SUM_BITS-1:0]      pair_q;
  logic signed [SUM_BITS-1:0] total_i;
  logic signed [SUM_BITS-1:0] total_q;
  logic [SHIFTED_BITS-1:0]    shifted_i;
  logic [SHIFTED_BITS-1:0]    shifted_q;

  assign pair_i = (2*SUM_BITS)'(compress((ROWS*SUM_BITS)'(product_i), KEPT_ROWS, 2));
  assign pair_q = (2*SUM_BITS)'(compress((ROWS*SUM_BITS)'(product_q), KEPT_ROWS, 2));
  assign total_i = pair_i[0+:SUM_BITS] + pair_i[SUM_BITS+:SUM_BITS];
  assign total_q = pair_q[0+:SUM_BITS] + pair_q[SUM_BITS+:SUM_BITS];

  always_comb begin
    shifted_i = '0;
    shifted_q = '0;
    for (int value = 0; value < 32; value++) begin
      if (SHIFTS[value]) begin
        shifted_i = shifted_i | ({SHIFTED_BITS{product_shift[value]}} & SHIFTED_BITS'(total_i >>> value));
        shifted_q = shifted_q | ({SHIFTED_BITS{product_shift[value]}} & SHIFTED_BITS'(total_q >>> value));
      end
    end
  end

  zfp_clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (product_valid),
    .scan_en     (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_slot <= product_slot;
    sum_destination <= product_destination;
    sum[0] <= shifted_i;
    sum[1] <= shifted_q;
  end

  // stage 3: saturate, written at the end of t+5
  logic [1:0]                part_saturated;
  logic [1:0][PART_BITS-1:0] result;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic high;
    logic low;

    assign high = !sum[part][SHIFTED_BITS-1] && sum[part][SHIFTED_BITS-2:PART_BITS-1] != '0;
    assign low = sum[part][SHIFTED_BITS-1] && sum[part][SHIFTED_BITS-2:PART_BITS-1] != '1;

    always_comb begin
      if (high)
        result[part] = {1'b0, {(PART_BITS-1){1'b1}}};
      else if (low)
        result[part] = {1'b1, {(PART_BITS-1){1'b0}}};
      else
        result[part] = sum[part][PART_BITS-1:0];
    end

    assign part_saturated[part] = high || low;
  end

  assign write_valid = sum_valid;
  assign write_slot = sum_slot;
  assign write_entry = sum_destination;
  assign write_data = {result[1], result[0]};
  assign saturated = sum_valid && |part_saturated;

  // valid chain
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

endmodule
