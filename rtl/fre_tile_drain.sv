// Tile carry-resolve drain. When the accumulate stage takes a last row, the capture register takes
// segment 0 of every lane from the limb sums being written, and in each of the next four cycles it
// reads the next limb pair of the finished context in place. One cycle after each capture the four
// lanes' pairs, the deferred carries that fall into the segment and the running carry of the segment
// below are added, the low 64 bits go out on part_data and the rest is the next running carry.
module fre_tile_drain #(
  parameter int CONTEXTS = fre_pkg::CONTEXTS
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                start,
  input  logic [CONTEXTS-1:0] start_context,
  input  logic [3:0][63:0]    lane_next_value,
  input  logic [3:0][1:0]     lane_next_carry,
  input  logic [3:0][63:0]    lane_read_value,
  input  logic [3:0][1:0]     lane_read_carry_low,
  input  logic [3:0][1:0]     lane_read_carry_high,
  input  logic [3:0][4:0]     lane_flags,
  output logic [CONTEXTS-1:0] read_context,
  output logic [3:0]          read_segment,
  output logic                part_valid,
  output logic                part_first,
  output logic [63:0]         part_data,
  output logic [4:0]          part_flags
);

  localparam int LANES = 4;

  // segment sequence, with summing[j] set in the cycle that adds segment j
  logic [4:0] summing;
  logic       reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      summing <= '0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
    end
    else begin
      summing <= {summing[3:0], start};
      part_valid <= |summing;
      part_first <= summing[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_context <= start_context;
    end
  end

  // Segment j + 1 is read while segment j is added.
  assign read_segment = summing[3:0];
  assign reading = |summing[3:0];

  // capture register
  logic                   capture_enable;
  logic                   capture_clock;
  logic [LANES-1:0][63:0] captured_value;
  logic [LANES-1:0][1:0]  captured_low;
  logic [LANES-1:0][1:0]  captured_high;

  assign capture_enable = start | reading;

  fre_clock_gate capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (reading) begin
      captured_value <= lane_read_value;
      captured_low <= lane_read_carry_low;
      captured_high <= lane_read_carry_high;
    end
    else begin
      captured_value <= lane_next_value;
      captured_low <= '0;
      captured_high <= lane_next_carry;
    end
  end

  // segment sum
  localparam logic [67:0] NEGATIVE_BIAS = 68'hF_FFFF_FFFB_FFFF_FFFB;

  function automatic logic [135:0] carry_save(input logic [67:0] a, input logic [67:0] b, input logic [67:0] c);
    logic [67:0] sum;
    logic [67:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [3:0]  running_carry;
  logic [3:0]  carry_in;
  logic [3:0]  low_total;
  logic [3:0]  high_total;
  logic [67:0] small_total;
  logic [67:0] first_sum;
  logic [67:0] first_carry;
  logic [67:0] second_sum;
  logic [67:0] second_carry;
  logic [67:0] third_sum;
  logic [67:0] third_carry;
  logic [67:0] fourth_sum;
  logic [67:0] fourth_carry;
  logic [67:0] segment_sum;
  logic [4:0]  vector_flags;

  assign carry_in = summing[0] ? 4'd0 : running_carry;

  // The small carries are added with a bias that keeps them non-negative, so they join the wide
  // sum without sign extension. NEGATIVE_BIAS takes the bias, 4 * 2^32 + 5, out again.
  assign low_total = 4'd5 + carry_in + {{2{captured_low[0][1]}}, captured_low[0]} + {{2{captured_low[1][1]}}, captured_low[1]} + {{2{captured_low[2][1]}}, captured_low[2]} + {{2{captured_low[3][1]}}, captured_low[3]};
  assign high_total = 4'd4 + {{2{captured_high[0][1]}}, captured_high[0]} + {{2{captured_high[1][1]}}, captured_high[1]} + {{2{captured_high[2][1]}}, captured_high[2]} + {{2{captured_high[3][1]}}, captured_high[3]};
  assign small_total = {32'd0, high_total, 28'd0, low_total};

  // carry-save reduction to two operands, with the late small total last
  assign {first_carry, first_sum} = carry_save({4'd0, captured_value[0]}, {4'd0, captured_value[1]}, NEGATIVE_BIAS);
  assign {second_carry, second_sum} = carry_save(first_sum, first_carry, {4'd0, captured_value[2]});
  assign {third_carry, third_sum} = carry_save(second_sum, second_carry, {4'd0, captured_value[3]});
  assign {fourth_carry, fourth_sum} = carry_save(third_sum, third_carry, small_total);
  assign segment_sum = fourth_sum + fourth_carry;

  assign vector_flags = lane_flags[0] | lane_flags[1] | lane_flags[2] | lane_flags[3];

  // output registers
  logic drain_enable;
  logic drain_clock;

  assign drain_enable = |summing;

  fre_clock_gate drain_gate (
    .clk(clk),
    .enable(drain_enable),
    .test_enable(scan_en),
    .gated_clk(drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    part_data <= segment_sum[63:0];
    running_carry <= segment_sum[67:64];
    part_flags <= vector_flags;
  end

endmodule
