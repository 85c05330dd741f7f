// Lane accumulator. Each context holds ten 32-bit limb values and a deferred carry of -1, 0 or +1
// owed to each of limbs 1 to 9, so every limb adds its value, its part of the addend and the carry
// from below in one 34-bit add, and nothing ripples further in the same cycle. A first row starts
// from zero instead of the stored context. The drain takes segment 0 of a finished context from the
// limb sums as they are written and reads segments 1 to 4 in place through the read port.
module fre_lane_accumulator #(
  parameter int CONTEXTS = fre_pkg::CONTEXTS
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                hold,
  input  logic                add_valid,
  input  logic                add_first,
  input  logic                add_last,
  input  logic [CONTEXTS-1:0] add_context,
  input  logic [CONTEXTS-1:0] add_keep,
  input  logic                add_term,
  input  logic [31:0]         add_low,
  input  logic [23:0]         add_high,
  input  logic [7:0]          add_limb,
  input  logic [4:0]          add_flags,
  output logic [63:0]         next_value,
  output logic [1:0]          next_carry,
  input  logic [CONTEXTS-1:0] read_context,
  input  logic [3:0]          read_segment,
  output logic [63:0]         read_value,
  output logic [1:0]          read_carry_low,
  output logic [1:0]          read_carry_high,
  output logic [4:0]          read_flags
);

  localparam int LIMBS = 10;
  localparam int SEGMENTS = 5;

  // Entry i of carry_out is owed to limb i + 1, and entry i of limb_carry is owed by limb i - 1.
  logic [CONTEXTS-1:0][LIMBS-1:0][31:0] limb_value;
  logic [CONTEXTS-1:0][LIMBS-2:0][1:0]  carry_out;
  logic [CONTEXTS-1:0][LIMBS-1:0][1:0]  limb_carry;
  logic [CONTEXTS-1:0][4:0]             context_flags;

  // stored context, or zero for a first row
  logic [CONTEXTS:0][LIMBS-1:0][31:0] value_chain;
  logic [CONTEXTS:0][LIMBS-1:0][1:0]  carry_chain;
  logic [CONTEXTS:0][4:0]             flags_chain;
  logic [LIMBS-1:0][31:0]             base_value;
  logic [LIMBS-1:0][1:0]              base_carry;
  logic [4:0]                         base_flags;

  assign value_chain[0] = '0;
  assign carry_chain[0] = '0;
  assign flags_chain[0] = '0;

  for (genvar c = 0; c < CONTEXTS; c++) begin : stored
    assign value_chain[c + 1] = value_chain[c] | (limb_value[c] & {LIMBS * 32{add_keep[c]}});
    assign carry_chain[c + 1] = carry_chain[c] | (limb_carry[c] & {LIMBS * 2{add_keep[c]}});
    assign flags_chain[c + 1] = flags_chain[c] | (context_flags[c] & {5{add_keep[c]}});
  end

  assign base_value = value_chain[CONTEXTS];
  assign base_carry = carry_chain[CONTEXTS];
  assign base_flags = flags_chain[CONTEXTS];

  // limb adds
  logic [LIMBS-1:0]       low_select;
  logic [LIMBS-1:0]       high_select;
  logic [33:0]            low_addend;
  logic [33:0]            high_addend;
  logic [LIMBS-1:0][33:0] limb_sum;
  logic [4:0]             next_flags;

  assign low_select = {2'b00, add_limb};
  assign high_select = {1'b0, add_limb, 1'b0};
  assign low_addend = {2'b00, add_low};
  assign high_addend = {{10{add_high[23]}}, add_high};

  // A carry c is stored in two's complement as c[0] - 2 c[1]. One carry-save step takes the
  // -2 c[1] term, so each limb needs a single two-operand add with c[0] in the free lowest bit.
  for (genvar i = 0; i < LIMBS; i++) begin : limbs
    logic [33:0] value;
    logic [33:0] addend;
    logic [33:0] minus;
    logic [33:0] partial_sum;
    logic [32:0] partial_carry;

    assign value = {2'b00, base_value[i]};
    assign addend = ({34{low_select[i]}} & low_addend) | ({34{high_select[i]}} & high_addend);
    assign minus = {{33{base_carry[i][1]}}, 1'b0};
    assign partial_sum = value ^ addend ^ minus;
    assign partial_carry = (value[32:0] & addend[32:0]) | (value[32:0] & minus[32:0]) | (addend[32:0] & minus[32:0]);
    assign limb_sum[i] = partial_sum + {partial_carry, base_carry[i][0]};
  end

  assign next_flags = base_flags | add_flags;
  assign next_value = {limb_sum[1][31:0], limb_sum[0][31:0]};
  assign next_carry = limb_sum[0][33:32];

  // context registers, one clock gate per limb pair
  for (genvar c = 0; c < CONTEXTS; c++) begin : contexts
    logic update;

    // A masked element leaves the context as it is, so the context is not clocked, except on a
    // first row, which clears it, and on a last row, whose limb sums the drain takes as segment 0.
    assign update = ~hold & add_valid & add_context[c] & (add_first | add_last | add_term);

    assign limb_carry[c] = {carry_out[c], 2'b00};

    for (genvar j = 0; j < SEGMENTS; j++) begin : segments
      logic        segment_clock;
      logic [63:0] pair_value;
      logic [1:0]  pair_carry;

      fre_clock_gate segment_gate (
        .clk(clk),
        .enable(update),
        .test_enable(scan_en),
        .gated_clk(segment_clock)
      );

      always_ff @(posedge segment_clock) begin
        pair_value <= {limb_sum[2 * j + 1][31:0], limb_sum[2 * j][31:0]};
        pair_carry <= limb_sum[2 * j][33:32];
      end

      assign limb_value[c][2 * j] = pair_value[31:0];
      assign limb_value[c][2 * j + 1] = pair_value[63:32];
      assign carry_out[c][2 * j] = pair_carry;

      // The carry out of limb 9 falls outside the 320-bit sum and is dropped.
      if (j < SEGMENTS - 1) begin : upper_carry
        logic [1:0] carry;

        always_ff @(posedge segment_clock) begin
          carry <= limb_sum[2 * j + 1][33:32];
        end

        assign carry_out[c][2 * j + 1] = carry;
      end
      else begin : top_segment
        logic [4:0] flags;

        always_ff @(posedge segment_clock) begin
          flags <= next_flags;
        end

        assign context_flags[c] = flags;
      end
    end
  end

  // read port for segments 1 to 4
  localparam int PAIRS = CONTEXTS * (SEGMENTS - 1);

  logic [PAIRS:0][63:0]   read_value_chain;
  logic [PAIRS:0][1:0]    read_low_chain;
  logic [PAIRS:0][1:0]    read_high_chain;
  logic [CONTEXTS:0][4:0] read_flags_chain;

  assign read_value_chain[0] = '0;
  assign read_low_chain[0] = '0;
  assign read_high_chain[0] = '0;
  assign read_flags_chain[0] = '0;

  for (genvar c = 0; c < CONTEXTS; c++) begin : read_contexts
    for (genvar k = 0; k < SEGMENTS - 1; k++) begin : read_segments
      localparam int N = c * (SEGMENTS - 1) + k;
      localparam int LOW = 2 * k + 2;
      logic pick;

      assign pick = read_context[c] & read_segment[k];
      assign read_value_chain[N + 1] = read_value_chain[N] | ({64{pick}} & {limb_value[c][LOW + 1], limb_value[c][LOW]});
      assign read_low_chain[N + 1] = read_low_chain[N] | ({2{pick}} & limb_carry[c][LOW]);
      assign read_high_chain[N + 1] = read_high_chain[N] | ({2{pick}} & limb_carry[c][LOW + 1]);
    end

    assign read_flags_chain[c + 1] = read_flags_chain[c] | ({5{read_context[c]}} & context_flags[c]);
  end

  assign read_value = read_value_chain[PAIRS];
  assign read_carry_low = read_low_chain[PAIRS];
  assign read_carry_high = read_high_chain[PAIRS];
  assign read_flags = read_flags_chain[CONTEXTS];

endmodule
