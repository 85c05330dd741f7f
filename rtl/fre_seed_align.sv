// One 64-bit segment of the seed as a 320-bit two's complement term
module fre_seed_align (
  input  logic [31:0] seed,
  input  logic [2:0]  index,
  output logic [63:0] segment,
  output logic        negative,
  output logic [4:0]  flags
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic        special;
  logic        zero;
  logic [23:0] significand;
  logic [7:0]  shift;
  logic [86:0] shifted;
  logic [2:0]  home;
  logic [63:0] magnitude;

  // unpack
  assign sign = seed[31];
  assign exponent = seed[30:23];
  assign mantissa = seed[22:0];
  assign special = &exponent;
  assign zero = (exponent == 8'd0) && (mantissa == 23'd0);

  // significand and its bit position
  assign significand = special ? 24'd0 : {exponent != 8'd0, mantissa};
  assign shift = (exponent == 8'd0) ? 8'd0 : exponent - 8'd1;

  // The significand starts in segment shift[7:6] and may spill into the next one.
  assign shifted = {63'd0, significand} << shift[5:0];
  assign home = {1'b0, shift[7:6]};

  always_comb begin
    if (index == home) begin
      magnitude = shifted[63:0];
    end else if (index == home + 3'd1) begin
      magnitude = {41'd0, shifted[86:64]};
    end else begin
      magnitude = 64'd0;
    end
  end

  // A negative seed is inverted here and gets its +1 as the carry into segment 0. A zero, NaN or
  // Inf seed with the sign set wraps to 0 over the 320 bits, so the sign needs no qualifier.
  assign negative = sign;
  assign segment = magnitude ^ {64{negative}};

  // flags: NaN, signaling NaN, +Inf, -Inf, not -0
  assign flags[0] = special && (mantissa != 23'd0);
  assign flags[1] = special && (mantissa != 23'd0) && !mantissa[22];
  assign flags[2] = special && (mantissa == 23'd0) && !sign;
  assign flags[3] = special && (mantissa == 23'd0) && sign;
  assign flags[4] = !(sign && zero);

endmodule
