// Accumulator tile of four lanes. Each row command moves down a four-stage command pipeline beside
// the lanes' input register and aligners and reaches the accumulate stage four edges after the
// tile takes it. hold stops the whole row path through clock-gate enables, and the drain, which is
// never stopped, sends the finished partial as five 64-bit segments after a last row.
module fre_tile #(
  parameter int CONTEXTS = fre_pkg::CONTEXTS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] row_data,
  input  logic         row_valid,
  input  logic [3:0]   row_mask,
  input  logic         row_first,
  input  logic         row_last,
  input  logic [1:0]   row_context,
  input  logic         hold,
  output logic         part_valid,
  output logic         part_first,
  output logic [63:0]  part_data,
  output logic [4:0]   part_flags,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int LANES = 4;

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 2'b00;

  // context decode
  logic [CONTEXTS-1:0] row_select;

  for (genvar c = 0; c < CONTEXTS; c++) begin : decode
    assign row_select[c] = (CONTEXTS == 1) || (row_context == 2'(c));
  end

  // command pipeline
  logic                command_enable;
  logic                command_clock;
  logic                command_valid;
  logic                command_first;
  logic                command_last;
  logic [3:0]          command_mask;
  logic [CONTEXTS-1:0] command_select;
  logic                input_valid;
  logic                input_first;
  logic                input_last;
  logic [3:0]          input_mask;
  logic [CONTEXTS-1:0] input_select;
  logic                align1_valid;
  logic                align1_first;
  logic                align1_last;
  logic [CONTEXTS-1:0] align1_select;
  logic                align2_valid;
  logic                align2_first;
  logic                align2_last;
  logic [CONTEXTS-1:0] align2_select;

  // The gate opens during reset so that the valid bits clear even while hold is high.
  assign command_enable = ~hold | rst;

  fre_clock_gate command_gate (
    .clk(clk),
    .enable(command_enable),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (rst) begin
      command_valid <= 1'b0;
      input_valid <= 1'b0;
      align1_valid <= 1'b0;
      align2_valid <= 1'b0;
    end
    else begin
      command_valid <= row_valid;
      input_valid <= command_valid;
      align1_valid <= input_valid;
      align2_valid <= align1_valid;
    end
  end

  always_ff @(posedge command_clock) begin
    command_first <= row_first;
    command_last <= row_last;
    command_mask <= row_mask;
    command_select <= row_select;
    input_first <= command_first;
    input_last <= command_last;
    input_mask <= command_mask;
    input_select <= command_select;
    align1_first <= input_first;
    align1_last <= input_last;
    align1_select <= input_select;
    align2_first <= align1_first;
    align2_last <= align1_last;
    align2_select <= align1_select;
  end

  // lanes
  logic [CONTEXTS-1:0]    read_context;
  logic [3:0]             read_segment;
  logic [LANES-1:0][63:0] lane_next_value;
  logic [LANES-1:0][1:0]  lane_next_carry;
  logic [LANES-1:0][63:0] lane_read_value;
  logic [LANES-1:0][1:0]  lane_read_carry_low;
  logic [LANES-1:0][1:0]  lane_read_carry_high;
  logic [LANES-1:0][4:0]  lane_flags;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    fre_lane #(
      .CONTEXTS(CONTEXTS)
    ) lane_unit (
      .clk(clk),
      .scan_en(scan_en),
      .hold(hold),
      .row_element(row_data[32 * lane +: 32]),
      .command_valid(command_valid),
      .command_term(command_mask[lane]),
      .input_valid(input_valid),
      .input_term(input_mask[lane]),
      .align1_valid(align1_valid),
      .align1_first(align1_first),
      .align1_context(align1_select),
      .align2_valid(align2_valid),
      .align2_first(align2_first),
      .align2_last(align2_last),
      .align2_context(align2_select),
      .next_value(lane_next_value[lane]),
      .next_carry(lane_next_carry[lane]),
      .read_context(read_context),
      .read_segment(read_segment),
      .read_value(lane_read_value[lane]),
      .read_carry_low(lane_read_carry_low[lane]),
      .read_carry_high(lane_read_carry_high[lane]),
      .read_flags(lane_flags[lane])
    );
  end

  // drain
  logic drain_start;

  assign drain_start = ~hold & align2_valid & align2_last;

  fre_tile_drain #(
    .CONTEXTS(CONTEXTS)
  ) drain (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(drain_start),
    .start_context(align2_select),
    .lane_next_value(lane_next_value),
    .lane_next_carry(lane_next_carry),
    .lane_read_value(lane_read_value),
    .lane_read_carry_low(lane_read_carry_low),
    .lane_read_carry_high(lane_read_carry_high),
    .lane_flags(lane_flags),
    .read_context(read_context),
    .read_segment(read_segment),
    .part_valid(part_valid),
    .part_first(part_first),
    .part_data(part_data),
    .part_flags(part_flags)
  );

endmodule
