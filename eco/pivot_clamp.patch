diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -278,7 +278,7 @@
      - ``LANE_STATUS``
      - R, W1C
      - 0 (bits 5:4 read the lane number)
-     - bit 0 busy (R: a tone is held or in flight), bit 1 saturated (W1C: a multiply-accumulate result was saturated), bit 2 reserved (reads 0), bit 3 rsqrt_range (W1C: a reciprocal square root input was 0 or negative), bits 5:4 ``lane_id`` (R)
+     - bit 0 busy (R: a tone is held or in flight), bit 1 saturated (W1C: a multiply-accumulate result was saturated), bit 2 clamped (W1C: a Cholesky pivot below the floor was replaced by the floor), bit 3 rsqrt_range (W1C: a norm input of the reciprocal square root was 0 or negative), bits 5:4 ``lane_id`` (R)
    * - 1
      - ``TONE_COUNT``
      - R, write clears
@@ -295,6 +295,8 @@
      -
      - read 0, writes ignored
 
+This is the ECO revision (``zfp_lane_eco``). The pivot floor is ``0x100``, which is 2^-7 in the pivot's format of 15 fraction bits. In the base revision bit 2 is reserved and reads 0, and a pivot at or below zero sets bit 3.
+
 Sounding
 --------
 
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -105,6 +105,7 @@
 
 ::
 
+   if f = 15 and x < 2^8:  x = 2^8, and LANE_STATUS.clamped is set
    if x <= 0:  y = 2^19 - 1, and LANE_STATUS.rsqrt_range is set
    else:
      z  = leading zeros of x[18:0]           (x > 0, so x[19] = 0)
@@ -119,6 +120,8 @@
 
 with ``B[i] = round(2^16 * sqrt(128 / i))`` for ``i`` = 32 to 128 and ``D[i] = B[i] - B[i+1]``, rounding half away from zero.
 
+The first line is the pivot clamp of the ECO revision, with the floor ``2^8`` (2^-7 with 15 fraction bits) compared as a signed value. The base revision has no such line.
+
 Tone program
 ~~~~~~~~~~~~
 
diff -ruN a/model/zfp_cases.py b/model/zfp_cases.py
--- a/model/zfp_cases.py
+++ b/model/zfp_cases.py
@@ -203,7 +203,7 @@
     failures = []
     for name, noise, maker, seed in CASES:
         channels, codes = maker(seed)
-        result = model.solve_sounding(channels, codes, noise)
+        result = model.solve_sounding(channels, codes, noise, model.PIVOT_FLOOR)
         write_case(arguments.output / name, noise, channels, codes, result)
         solved[name] = (channels, codes, result)
         line, worst, flagged, small_pivots = describe(name, noise, channels, result)
diff -ruN a/model/zfp_model.py b/model/zfp_model.py
--- a/model/zfp_model.py
+++ b/model/zfp_model.py
@@ -21,8 +21,12 @@
 READ_OFFSET = 2
 
 STATUS_SATURATED = 0x02
+STATUS_CLAMPED = 0x04
 STATUS_RSQRT_RANGE = 0x08
 
+# pivot floor of the ECO revision, 2^-7 with 15 fraction bits
+PIVOT_FLOOR = 0x100
+
 
 def to_signed(value, bits):
     value &= (1 << bits) - 1
@@ -293,7 +297,8 @@
     norms: list = field(default_factory=list)
 
     def status(self):
-        return (STATUS_SATURATED if self.saturated else 0) | (STATUS_RSQRT_RANGE if self.rsqrt_range else 0)
+        return ((STATUS_SATURATED if self.saturated else 0) | (STATUS_CLAMPED if self.clamped else 0)
+                | (STATUS_RSQRT_RANGE if self.rsqrt_range else 0))
 
 
 PROGRAM = tone_program()
diff -ruN a/rtl/zfp_lane.sv b/rtl/zfp_lane.sv
--- a/rtl/zfp_lane.sv
+++ b/rtl/zfp_lane.sv
@@ -267,6 +267,7 @@
   logic [ENTRY_ADDR_BITS-1:0]                          rsqrt_write_entry;
   logic [PART_BITS-1:0]                                rsqrt_write_data;
   logic                                                rsqrt_range_error;
+  logic                                                rsqrt_clamped;
 
   zfp_lane_regfile #(
     .CMAC_READS   (CMAC_READS),
@@ -337,7 +338,8 @@
     .write_slot        (rsqrt_write_slot),
     .write_entry       (rsqrt_write_entry),
     .write_data        (rsqrt_write_data),
-    .range_error       (rsqrt_range_error)
+    .range_error       (rsqrt_range_error),
+    .clamped           (rsqrt_clamped)
   );
 
   // precoder store and east read
@@ -382,6 +384,7 @@
     .busy              (busy),
     .saturated         (|cmac_saturated),
     .range_error       (rsqrt_range_error),
+    .clamped           (rsqrt_clamped),
     .tone_done         (done_pulse),
     .done_tone_address (done_tone_address),
     .done_sounding     (done_sounding)
diff -ruN a/rtl/zfp_lane_regs.sv b/rtl/zfp_lane_regs.sv
--- a/rtl/zfp_lane_regs.sv
+++ b/rtl/zfp_lane_regs.sv
@@ -16,6 +16,7 @@
   input  logic                       busy,
   input  logic                       saturated,
   input  logic                       range_error,
+  input  logic                       clamped,
   input  logic                       tone_done,
   input  logic [LANE_TONE_BITS-1:0]  done_tone_address,
   input  logic [3:0]                 done_sounding
@@ -30,6 +31,7 @@
   logic        request_write;
   logic [3:0]  request_address;
   logic        request_clear_saturated;
+  logic        request_clear_clamped;
   logic        request_clear_range;
 
   always_ff @(posedge clock) begin
@@ -43,11 +45,13 @@
     request_write <= reg_req_write;
     request_address <= reg_req_addr;
     request_clear_saturated <= reg_req_wdata[1];
+    request_clear_clamped <= reg_req_wdata[2];
     request_clear_range <= reg_req_wdata[3];
   end
 
   // registers
   logic        sticky_saturated;
+  logic        sticky_clamped;
   logic        sticky_range;
   logic [15:0] tone_count;
   logic [8:0]  last_tone;
@@ -55,6 +59,7 @@
   logic        status_write;
   logic        count_write;
   logic        next_saturated;
+  logic        next_clamped;
   logic        next_range;
   logic [15:0] next_count;
   logic [8:0]  next_last_tone;
@@ -65,6 +70,7 @@
 
   // an event in the cycle of a write that clears it is kept
   assign next_saturated = (sticky_saturated && !(status_write && request_clear_saturated)) || saturated;
+  assign next_clamped = (sticky_clamped && !(status_write && request_clear_clamped)) || clamped;
   assign next_range = (sticky_range && !(status_write && request_clear_range)) || range_error;
   assign next_count = (count_write ? 16'd0 : tone_count) + 16'(tone_done);
   assign next_last_tone = tone_done ? {done_tone_address, lane_id} : last_tone;
@@ -73,12 +79,14 @@
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       sticky_saturated <= 1'b0;
+      sticky_clamped <= 1'b0;
       sticky_range <= 1'b0;
       tone_count <= 16'd0;
       last_tone <= 9'd0;
       last_sounding <= 4'd0;
     end else begin
       sticky_saturated <= next_saturated;
+      sticky_clamped <= next_clamped;
       sticky_range <= next_range;
       tone_count <= next_count;
       last_tone <= next_last_tone;
@@ -87,13 +95,12 @@
   end
 
   // response two cycles after the request, with the value after this cycle;
-  // one data register serves every lane register, and bit 2 of LANE_STATUS
-  // reads 0 through it
+  // one data register serves every lane register
   logic [31:0] response;
 
   always_comb begin
     case (request_address)
-      LANE_STATUS: response = {26'd0, lane_id, next_range, 1'b0, next_saturated, busy};
+      LANE_STATUS: response = {26'd0, lane_id, next_range, next_clamped, next_saturated, busy};
       TONE_COUNT:  response = {16'd0, next_count};
       LAST_TONE:   response = {16'd0, next_last_sounding, 3'd0, next_last_tone};
       default:     response = 32'd0;
diff -ruN a/rtl/zfp_lane_rsqrt.sv b/rtl/zfp_lane_rsqrt.sv
--- a/rtl/zfp_lane_rsqrt.sv
+++ b/rtl/zfp_lane_rsqrt.sv
@@ -16,7 +16,8 @@
   output logic [1:0]                  write_slot,
   output logic [ENTRY_ADDR_BITS-1:0]  write_entry,
   output logic [PART_BITS-1:0]        write_data,
-  output logic                        range_error
+  output logic                        range_error,
+  output logic                        clamped
 );
 
   localparam int MANTISSA_BITS = PART_BITS - 1;
@@ -29,6 +30,9 @@
   localparam int PRODUCT_BITS = STEP_BITS + FRACTION_BITS;
   localparam logic [PART_BITS-1:0] LARGEST = {1'b0, {(PART_BITS-1){1'b1}}};
 
+  // pivot floor, 2^-7 with 15 fraction bits
+  localparam logic signed [PART_BITS-1:0] PIVOT_FLOOR = 'h100;
+
   typedef struct packed {
     logic [1:0]                  slot;
     logic [ENTRY_ADDR_BITS-1:0]  destination;
@@ -46,8 +50,9 @@
     pivot_target <= '{issue_slot, issue_destination};
   end
 
-  // stage 1 holds only the range check and the count, so that a pivot clamp
-  // can later be inserted ahead of the count without a new cycle
+  // stage 1: pivot clamp, range check and count
+  logic                        clamp;
+  logic signed [PART_BITS-1:0] operand;
   logic                     nonpositive;
   logic [2*PAIRS-1:0]       padded;
   logic [PAIRS-1:0]         pairs;
@@ -59,10 +64,16 @@
   logic [3:0]               first_zero_pairs;
   logic [MANTISSA_BITS-1:0] first_magnitude;
 
-  assign nonpositive = pivot[PART_BITS-1] || pivot[MANTISSA_BITS-1:0] == '0;
+  // a pivot below the floor, zero and negative ones included, takes the floor
+  // in its place, so only a norm can reach the range flag
+  assign clamp = !norm && pivot < PIVOT_FLOOR;
+  assign operand = clamp ? PIVOT_FLOOR : pivot;
+  assign clamped = pivot_valid && clamp;
+
+  assign nonpositive = operand[PART_BITS-1] || operand[MANTISSA_BITS-1:0] == '0;
 
   // e is the leading zero count rounded down to even, so pairs are counted
-  assign padded = {pivot[MANTISSA_BITS-1:0], 1'b0};
+  assign padded = {operand[MANTISSA_BITS-1:0], 1'b0};
 
   for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
     assign pairs[pair] = |padded[2*pair+:2];
@@ -88,7 +99,7 @@
     first_target <= pivot_target;
     first_nonpositive <= nonpositive;
     first_zero_pairs <= zero_pairs;
-    first_magnitude <= pivot[MANTISSA_BITS-1:0];
+    first_magnitude <= operand[MANTISSA_BITS-1:0];
   end
 
   // stage 2: normalize, and exponent k = (e + f - 23) / 2 with f = 11 or 15
diff -ruN a/tb/zfp_tb.sv b/tb/zfp_tb.sv
--- a/tb/zfp_tb.sv
+++ b/tb/zfp_tb.sv
@@ -749,8 +749,11 @@
   task automatic run_near_singular();
     realtime start_time;
     int cycles;
+    int id;
+    int clamped_lanes;
     bit cut;
     logic [3:0] number;
+    logic [31:0] status;
     load_case(0, "near_singular");
     power_on_reset();
     junk_bits = 1'b1;
@@ -764,6 +767,22 @@
 
     check_all_tones(0, 30, 1'b1);
     check_lanes(0, 128, 8'h13, number);
+
+    // clamped bit, cleared while the lanes are idle
+    repeat (200) @(negedge core_clk);
+    clamped_lanes = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      status = 32'(lane << 4) | 32'(case_stickies[0][lane]);
+      if (status[2]) begin
+        clamped_lanes = clamped_lanes + 1;
+      end
+      write_register(lane_register(lane, LANE_STATUS), 32'h4, status & ~32'h4);
+      read_register(lane_register(lane, LANE_STATUS), status & ~32'h4);
+    end
+    if (clamped_lanes == 0) begin
+      fail("no lane clamped a pivot in the near-singular case");
+    end
+    transact(8'h14, id);
   endtask
 
   task automatic run_extreme();
