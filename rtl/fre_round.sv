// Normalize and round the 320-bit sum to FP32.
//
// Stage 1 takes the magnitude and marks its nonzero 32-bit blocks, stage 2 picks the pair of blocks
// around the leading one, stage 3 finds the leading one in the upper block and shifts out the
// significand and the round bit, and stage 4 rounds to nearest even and picks the special results.
// The leading-one search always sees bit 23 of the magnitude as set, so a sum below 2^23 takes the
// subnormal window with exponent field 0 and comes out exact.
module fre_round (
  input  logic         clk,
  input  logic         rst,
  input  logic         sum_valid,
  input  logic [319:0] sum,
  input  logic [4:0]   sum_flags,
  output logic         result_valid,
  output logic [31:0]  result,
  output logic [2:0]   result_flags
);

  // stage 1, magnitude
  logic         negative;
  logic [290:0] magnitude;
  logic [319:0] padded;
  logic [9:0]   block_nonzero;

  logic         valid1_q;
  logic [290:0] magnitude_q;
  logic [9:0]   block_nonzero_q;
  logic         negative1_q;
  logic         nan1_q;
  logic         invalid1_q;
  logic         infinity1_q;
  logic         infinity_negative1_q;
  logic         not_negative_zero1_q;

  // |S| < 2^291, so bits 291 and up only repeat the sign.
  assign negative = sum[319];
  assign magnitude = negative ? -sum[290:0] : sum[290:0];

  // The padded magnitude has a zero below bit 0, where the round bit of the lowest window falls.
  assign padded = {28'd0, magnitude, 1'b0};

  for (genvar i = 0; i < 10; i++) begin : g_block
    assign block_nonzero[i] = |padded[32*i +: 32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    block_nonzero_q <= block_nonzero;
    negative1_q <= negative;
    nan1_q <= sum_flags[0] || (sum_flags[2] && sum_flags[3]);
    invalid1_q <= sum_flags[1] || (sum_flags[2] && sum_flags[3]);
    infinity1_q <= sum_flags[2] ^ sum_flags[3];
    infinity_negative1_q <= sum_flags[3];
    not_negative_zero1_q <= sum_flags[4];
  end

  // stage 2, leading block
  logic [319:0] padded1;
  logic [9:0]   search_nonzero;
  logic [9:0]   select;
  logic         above;
  logic [63:0]  pair;
  logic [3:0]   block;
  logic         sticky_blocks;
  logic         lower;
  logic         zero;

  logic         valid2_q;
  logic [63:0]  pair_q;
  logic [3:0]   block_q;
  logic         sticky_blocks_q;
  logic         sign2_q;
  logic         nan2_q;
  logic         invalid2_q;
  logic         infinity2_q;

  assign padded1 = {28'd0, magnitude_q, 1'b0};
  assign search_nonzero = {block_nonzero_q[9:1], 1'b1};
  assign zero = block_nonzero_q == 10'd0;

  always_comb begin
    above = 1'b0;
    for (int i = 9; i >= 0; i--) begin
      select[i] = search_nonzero[i] && !above;
      above = above || search_nonzero[i];
    end
  end

  // The window can reach into the block below the leading one. Every block under that pair only
  // counts for the sticky bit.
  always_comb begin
    pair = {padded1[31:0], 32'd0} & {64{select[0]}};
    block = 4'd0;
    sticky_blocks = 1'b0;
    for (int i = 1; i < 10; i++) begin
      pair = pair | (padded1[32*i-32 +: 64] & {64{select[i]}});
      block = block | (4'(i) & {4{select[i]}});
    end
    lower = 1'b0;
    for (int i = 2; i < 10; i++) begin
      lower = lower || block_nonzero_q[i-2];
      sticky_blocks = sticky_blocks || (select[i] && lower);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    pair_q <= pair;
    block_q <= block;
    sticky_blocks_q <= sticky_blocks;
    sign2_q <= infinity1_q ? infinity_negative1_q : (zero ? !not_negative_zero1_q : negative1_q);
    nan2_q <= nan1_q;
    invalid2_q <= invalid1_q;
    infinity2_q <= infinity1_q;
  end

  // stage 3, leading one and shift
  logic [31:0]  upper;
  logic [4:0]   offset;
  logic [15:0]  upper_half;
  logic [7:0]   upper_quarter;
  logic [3:0]   upper_eighth;
  logic [63:0]  shift16;
  logic [63:0]  shift8;
  logic [63:0]  shift4;
  logic [63:0]  shift2;
  logic [63:0]  shift1;
  logic [30:0]  below_window;
  logic         sticky_pair;

  logic         valid3_q;
  logic [23:0]  significand_q;
  logic         round_q;
  logic         sticky_q;
  logic [8:0]   exponent_q;
  logic         sign3_q;
  logic         nan3_q;
  logic         invalid3_q;
  logic         infinity3_q;

  assign upper = pair_q[63:32] | {7'd0, block_q == 4'd0, 24'd0};

  // leading one by halving
  assign offset[4] = upper[31:16] != 16'd0;
  assign upper_half = offset[4] ? upper[31:16] : upper[15:0];
  assign offset[3] = upper_half[15:8] != 8'd0;
  assign upper_quarter = offset[3] ? upper_half[15:8] : upper_half[7:0];
  assign offset[2] = upper_quarter[7:4] != 4'd0;
  assign upper_eighth = offset[2] ? upper_quarter[7:4] : upper_quarter[3:0];
  assign offset[1] = upper_eighth[3:2] != 2'd0;
  assign offset[0] = offset[1] ? upper_eighth[3] : upper_eighth[1];

  // Shift by the high offset bits first, since they settle first.
  assign shift16 = offset[4] ? {16'd0, pair_q[63:16]} : pair_q;
  assign shift8 = offset[3] ? {8'd0, shift16[63:8]} : shift16;
  assign shift4 = offset[2] ? {4'd0, shift8[63:4]} : shift8;
  assign shift2 = offset[1] ? {2'd0, shift4[63:2]} : shift4;
  assign shift1 = offset[0] ? {1'd0, shift2[63:1]} : shift2;

  // The window is pair bits offset+32 down to offset+8, and everything below it is sticky.
  assign below_window = ~(31'h7FFFFFFF << offset);
  assign sticky_pair = (pair_q[7:0] != 8'd0) || ((pair_q[38:8] & below_window) != 31'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3_q <= 1'b0;
    end else begin
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    significand_q <= shift1[32:9];
    round_q <= shift1[8];
    sticky_q <= sticky_pair || sticky_blocks_q;
    exponent_q <= {block_q, offset} - 9'd24;
    sign3_q <= sign2_q;
    nan3_q <= nan2_q;
    invalid3_q <= invalid2_q;
    infinity3_q <= infinity2_q;
  end

  // stage 4, round to nearest even
  // The hidden bit adds into the exponent field, so a carry out of the significand
  // raises the exponent and a subnormal that rounds up becomes normal.
  logic         round_up;
  logic [31:0]  rounded;
  logic         overflow;
  logic         inexact;

  logic         valid4_q;
  logic [31:0]  result_q;
  logic [2:0]   result_flags_q;

  assign round_up = round_q && (sticky_q || significand_q[0]);
  assign rounded = {exponent_q, 23'd0} + {8'd0, significand_q} + {31'd0, round_up};
  assign overflow = rounded[31] || (rounded[30:23] == 8'hFF);
  assign inexact = round_q || sticky_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_q <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
    end
  end

  always_ff @(posedge clk) begin
    if (nan3_q) begin
      result_q <= 32'h7FC00000;
      result_flags_q <= {2'b00, invalid3_q};
    end else if (infinity3_q) begin
      result_q <= {sign3_q, 31'h7F800000};
      result_flags_q <= 3'b000;
    end else if (overflow) begin
      result_q <= {sign3_q, 31'h7F800000};
      result_flags_q <= 3'b110;
    end else begin
      result_q <= {sign3_q, rounded[30:0]};
      result_flags_q <= {inexact, 2'b00};
    end
  end

  assign result_valid = valid4_q;
  assign result = result_q;
  assign result_flags = result_flags_q;

endmodule
