// One lane of the tile: its aligner and its accumulator contexts
module fre_lane #(
  parameter int CONTEXTS = fre_pkg::CONTEXTS
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                hold,
  input  logic [31:0]         row_element,
  input  logic                command_valid,
  input  logic                command_term,
  input  logic                input_valid,
  input  logic                input_term,
  input  logic                align1_valid,
  input  logic                align1_first,
  input  logic [CONTEXTS-1:0] align1_context,
  input  logic                align2_valid,
  input  logic                align2_first,
  input  logic                align2_last,
  input  logic [CONTEXTS-1:0] align2_context,
  output logic [63:0]         next_value,
  output logic [1:0]          next_carry,
  input  logic [CONTEXTS-1:0] read_context,
  input  logic [3:0]          read_segment,
  output logic [63:0]         read_value,
  output logic [1:0]          read_carry_low,
  output logic [1:0]          read_carry_high,
  output logic [4:0]          read_flags
);

  logic [CONTEXTS-1:0] addend_keep;
  logic                addend_term;
  logic [31:0]         addend_low;
  logic [23:0]         addend_high;
  logic [7:0]          addend_limb;
  logic [4:0]          addend_flags;

  fre_lane_aligner #(
    .CONTEXTS(CONTEXTS)
  ) aligner (
    .clk(clk),
    .scan_en(scan_en),
    .hold(hold),
    .row_element(row_element),
    .command_valid(command_valid),
    .command_term(command_term),
    .input_valid(input_valid),
    .input_term(input_term),
    .align1_valid(align1_valid),
    .align1_first(align1_first),
    .align1_context(align1_context),
    .addend_keep(addend_keep),
    .addend_term(addend_term),
    .addend_low(addend_low),
    .addend_high(addend_high),
    .addend_limb(addend_limb),
    .addend_flags(addend_flags)
  );

  fre_lane_accumulator #(
    .CONTEXTS(CONTEXTS)
  ) accumulator (
    .clk(clk),
    .scan_en(scan_en),
    .hold(hold),
    .add_valid(align2_valid),
    .add_first(align2_first),
    .add_last(align2_last),
    .add_context(align2_context),
    .add_keep(addend_keep),
    .add_term(addend_term),
    .add_low(addend_low),
    .add_high(addend_high),
    .add_limb(addend_limb),
    .add_flags(addend_flags),
    .next_value(next_value),
    .next_carry(next_carry),
    .read_context(read_context),
    .read_segment(read_segment),
    .read_value(read_value),
    .read_carry_low(read_carry_low),
    .read_carry_high(read_carry_high),
    .read_flags(read_flags)
  );

endmodule
