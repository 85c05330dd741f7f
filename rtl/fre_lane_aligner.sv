// Lane aligner. The input register takes the lane's element, A1 unpacks and classifies it, finds the
// bit position s of its significand and applies the sign, and A2 shifts the signed significand by
// s mod 32. The result is a signed 56-bit addend, split into an unsigned low word for limb s div 32
// and a signed high part for the limb above it. Masked elements and special values add zero.
module fre_lane_aligner #(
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
  output logic [CONTEXTS-1:0] addend_keep,
  output logic                addend_term,
  output logic [31:0]         addend_low,
  output logic [23:0]         addend_high,
  output logic [7:0]          addend_limb,
  output logic [4:0]          addend_flags
);

  // input register
  logic        input_enable;
  logic        input_clock;
  logic [31:0] element;

  assign input_enable = ~hold & command_valid & command_term;

  fre_clock_gate input_gate (
    .clk(clk),
    .enable(input_enable),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    element <= row_element;
  end

  // A1 unpack and classify
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        special;
  logic        fraction_zero;
  logic        finite;
  logic        negative;
  logic        is_nan;
  logic [4:0]  element_flags;
  logic [23:0] significand;
  logic [24:0] signed_significand;
  logic [7:0]  position;

  assign exponent = element[30:23];
  assign fraction = element[22:0];
  assign special = &exponent;
  assign fraction_zero = ~|fraction;
  assign finite = input_term & ~special;
  assign negative = finite & element[31];
  assign is_nan = input_term & special & ~fraction_zero;

  assign element_flags[0] = is_nan;
  assign element_flags[1] = is_nan & ~fraction[22];
  assign element_flags[2] = input_term & special & fraction_zero & ~element[31];
  assign element_flags[3] = input_term & special & fraction_zero & element[31];
  assign element_flags[4] = input_term & (element != 32'h8000_0000);

  // A subnormal keeps its fraction at s = 0, and a normal value puts 1.f at s = e - 1.
  assign significand = finite ? {|exponent, fraction} : 24'd0;
  assign signed_significand = negative ? -{1'b0, significand} : {1'b0, significand};
  assign position = (finite & |exponent) ? exponent - 8'd1 : 8'd0;

  logic        align1_enable;
  logic        align1_clock;
  logic        align1_term;
  logic [24:0] align1_significand;
  logic [2:0]  align1_limb;
  logic [4:0]  align1_offset;
  logic [4:0]  align1_flags;

  assign align1_enable = ~hold & input_valid;

  fre_clock_gate align1_gate (
    .clk(clk),
    .enable(align1_enable),
    .test_enable(scan_en),
    .gated_clk(align1_clock)
  );

  always_ff @(posedge align1_clock) begin
    align1_term <= input_term;
    align1_significand <= signed_significand;
    align1_limb <= position[7:5];
    align1_offset <= position[4:0];
    align1_flags <= element_flags;
  end

  // A2 shift and limb select
  logic [55:0] shifted;
  logic        align2_enable;
  logic        align2_clock;

  assign shifted = {{31{align1_significand[24]}}, align1_significand} << align1_offset;
  assign align2_enable = ~hold & align1_valid;

  fre_clock_gate align2_gate (
    .clk(clk),
    .enable(align2_enable),
    .test_enable(scan_en),
    .gated_clk(align2_clock)
  );

  // Each lane keeps its own copy of the context select, because it fans out to every limb.
  always_ff @(posedge align2_clock) begin
    addend_keep <= align1_first ? '0 : align1_context;
    addend_term <= align1_term;
    addend_low <= shifted[31:0];
    addend_high <= shifted[55:32];
    addend_limb <= 8'd1 << align1_limb;
    addend_flags <= align1_flags;
  end

endmodule
