module zfp_dispatch (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [15:0]  noise,
  input  logic [3:0]   sounding_number,
  output logic         read_enable,
  output logic [8:0]   read_tone,
  output logic         reading,
  output logic [8:0]   read_front,
  input  logic [399:0] read_data,
  input  logic [3:0]   tone_credit,
  output logic         tone_valid,
  output logic [7:0]   tone_tag,
  output logic [127:0] tone_data
);

  localparam int USERS = 4;
  localparam int LANES = 4;
  localparam logic [8:0] LAST_TONE = 9'd511;

  // T[s] = round(2^14 * 10^(-(s - 8) / 10))
  function automatic logic [16:0] loading_scale(input logic [3:0] delta_snr);
    case (delta_snr)
      4'd0:   return 17'd103376;
      4'd1:   return 17'd82115;
      4'd2:   return 17'd65226;
      4'd3:   return 17'd51811;
      4'd4:   return 17'd41155;
      4'd5:   return 17'd32690;
      4'd6:   return 17'd25967;
      4'd7:   return 17'd20626;
      4'd8:   return 17'd16384;
      4'd9:   return 17'd13014;
      4'd10:  return 17'd10338;
      4'd11:  return 17'd8211;
      4'd12:  return 17'd6523;
      4'd13:  return 17'd5181;
      4'd14:  return 17'd4115;
      default: return 17'd3269;
    endcase
  endfunction

  logic        active;
  logic [8:0]  next_tone;
  logic [3:0]  credits;
  logic [3:0]  returned;
  logic [1:0]  spacing;
  logic        issue;
  logic [15:0] noise_held;
  logic [3:0]  sounding_held;

  logic        fetched;
  logic [8:0]  fetched_tone;
  logic        fetch_clock;
  logic        held_valid;
  logic [8:0]  held_tone;
  logic [1:0]  user;
  logic [95:0] channel [USERS];
  logic [3:0]  code [USERS];

  logic        select_clock;
  logic        select_valid;
  logic [1:0]  select_user;
  logic [8:0]  select_tone;
  logic [95:0] select_channel;
  logic [16:0] select_scale;

  logic        product_clock;
  logic        product_valid;
  logic [1:0]  product_user;
  logic [8:0]  product_tone;
  logic [95:0] product_channel;
  logic [21:0] product_low;
  logic [21:0] product_middle;
  logic [20:0] product_high;
  logic [32:0] product;
  logic [19:0] loading;

  logic        beat_clock;

  // tone issue, in tone order, one credit per lane
  assign issue = (start || active) && credits[next_tone[1:0]] && spacing == 2'd0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      next_tone <= '0;
      credits <= '1;
      returned <= '0;
      spacing <= '0;
      read_enable <= 1'b0;
      noise_held <= '0;
      sounding_held <= '0;
    end else begin
      returned <= tone_credit;
      read_enable <= issue;
      for (int lane = 0; lane < LANES; lane++)
        credits[lane] <= (credits[lane] && !(issue && next_tone[1:0] == 2'(lane))) || returned[lane];
      if (start) begin
        noise_held <= noise;
        sounding_held <= sounding_number;
      end
      if (issue) begin
        active <= next_tone != LAST_TONE;
        next_tone <= next_tone + 1'b1;
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue)
      read_tone <= next_tone;
  end

  // read_front is the next tone to issue, and a tone is read in the cycle
  // after its issue. Tone 0 issues with the start, because every credit is
  // back by the end of the previous sounding, so start or active covers the
  // whole read.
  assign reading = start || active;
  assign read_front = next_tone;

  // four user words of a tone, read together
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fetched <= 1'b0;
      held_valid <= 1'b0;
      user <= '0;
    end else begin
      fetched <= read_enable;
      held_valid <= fetched || (held_valid && user != 2'd3);
      if (fetched)
        user <= '0;
      else if (held_valid)
        user <= user + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable)
      fetched_tone <= read_tone;
  end

  zfp_clock_gate u_fetch_gate (
    .clock       (core_clk),
    .enable      (fetched),
    .scan_en     (scan_en),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    held_tone <= fetched_tone;
    for (int index = 0; index < USERS; index++) begin
      channel[index] <= read_data[100*index+:96];
      code[index] <= read_data[100*index+96+:4];
    end
  end

  // one user a cycle
  zfp_clock_gate u_select_gate (
    .clock       (core_clk),
    .enable      (held_valid),
    .scan_en     (scan_en),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_user <= user;
    select_tone <= held_tone;
    select_channel <= channel[user];
    select_scale <= loading_scale(code[user]);
  end

  // noise loading, the multiply split in three parts of the scale
  zfp_clock_gate u_product_gate (
    .clock       (core_clk),
    .enable      (select_valid),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_user <= select_user;
    product_tone <= select_tone;
    product_channel <= select_channel;
    product_low <= noise_held * select_scale[5:0];
    product_middle <= noise_held * select_scale[11:6];
    product_high <= noise_held * select_scale[16:12];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      select_valid <= held_valid;
      product_valid <= select_valid;
    end
  end

  // NOISE * T[0] >> 14 stays below 2^19, so the clamp at 2^20 - 1 never acts
  // and is left out
  assign product = {product_high, 12'd0} + {5'd0, product_middle, 6'd0} + 33'(product_low);
  assign loading = {1'b0, product[32:14]};

  // tone beat to lane 0
  zfp_clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (product_valid),
    .scan_en     (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    tone_tag <= {sounding_held, product_user, product_tone[1:0]};
    tone_data <= {5'd0, product_tone[8:2], loading, product_channel};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      tone_valid <= 1'b0;
    else
      tone_valid <= product_valid;
  end

endmodule
