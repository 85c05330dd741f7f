// Exact reduction arithmetic, register map and helpers of the FRE testbench
package fre_tb_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_INF = 32'h7F80_0000;
  localparam logic [31:0] NEGATIVE_INF = 32'hFF80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] MAX_FINITE = 32'h7F7F_FFFF;
  localparam logic [2:0] FLAG_INVALID = 3'b001;
  localparam logic [2:0] FLAG_OVERFLOW = 3'b010;
  localparam logic [2:0] FLAG_INEXACT = 3'b100;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_FLAGS = 12'h014;
  localparam logic [11:0] ADDR_REDUCTIONS = 12'h018;
  localparam logic [11:0] ADDR_ROWS = 12'h01C;
  localparam logic [11:0] ADDR_HOLD_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_DROPPED = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4652_4501;
  localparam int QUEUE_DEPTH = 8;

  // ERROR bits
  localparam int ERROR_EARLY = 0;
  localparam int ERROR_DRAIN = 1;
  localparam int ERROR_QUEUE = 2;
  localparam int ERROR_HOLD = 3;
  localparam int ERROR_OPEN = 4;
  localparam int ERROR_ORPHAN = 5;

  // Bank states of STATUS
  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;
  localparam logic [1:0] BANK_READ = 2'd3;

  // Sums are kept in units of 2^-149, wide enough for 8,193 largest values
  typedef logic signed [335:0] sum_t;

  typedef struct packed {
    logic nan;
    logic signaling;
    logic positive_inf;
    logic negative_inf;
    logic not_negative_zero;
  } special_t;

  // Snapshot state of the clk domain as the registers show it
  typedef struct packed {
    logic [8:0] status;        // STATUS[9:1]
    logic [1:0] bank_known;    // STATUS bank A and bank B fields are defined
    logic [5:0] error;
    logic [2:0] flags;
    logic [31:0] reductions;
    logic [31:0] rows;
    logic [31:0] hold_cycles;
    logic [31:0] dropped;
  } register_state_t;

  // The simulator inlines every call of a task or function. The pure helpers below are kept as calls
  // with no_inline_task, which keeps the generated bench small enough to compile in about a minute.
  function automatic void add_term(inout sum_t total, inout special_t special, input logic [31:0] word);
    // verilator no_inline_task
    logic [7:0] exponent;
    logic [22:0] mantissa;
    sum_t magnitude;
    exponent = word[30:23];
    mantissa = word[22:0];
    if (word != NEGATIVE_ZERO) special.not_negative_zero = 1'b1;
    if (exponent == 8'hFF) begin
      if (mantissa != 0) begin
        special.nan = 1'b1;
        if (!mantissa[22]) special.signaling = 1'b1;
      end else if (word[31]) begin
        special.negative_inf = 1'b1;
      end else begin
        special.positive_inf = 1'b1;
      end
    end else begin
      if (exponent == 0) magnitude = sum_t'(mantissa);
      else magnitude = sum_t'({1'b1, mantissa}) <<< (exponent - 1);
      if (word[31]) total = total - magnitude;
      else total = total + magnitude;
    end
  endfunction

  function automatic void round_result(input sum_t total, input special_t special,
                                       output logic [31:0] word, output logic [2:0] flags);
    // verilator no_inline_task
    logic sign;
    logic [335:0] magnitude;
    logic [335:0] remainder;
    logic [335:0] half;
    logic [24:0] significand;
    int lead;
    int shift;
    int exponent;
    flags = 3'b000;
    if (special.nan || (special.positive_inf && special.negative_inf)) begin
      word = CANONICAL_NAN;
      if (special.signaling || (special.positive_inf && special.negative_inf)) flags = FLAG_INVALID;
      return;
    end
    if (special.positive_inf) begin
      word = POSITIVE_INF;
      return;
    end
    if (special.negative_inf) begin
      word = NEGATIVE_INF;
      return;
    end
    if (total == 0) begin
      word = special.not_negative_zero ? 32'h0 : NEGATIVE_ZERO;
      return;
    end
    sign = total < 0;
    magnitude = sign ? 336'(-total) : 336'(total);
    if (magnitude < (336'd1 << 24)) begin
      word = {sign, magnitude[30:0]};
      return;
    end
    lead = 0;
    for (int bit_index = 335; bit_index >= 24; bit_index--) begin
      if (magnitude[bit_index]) begin
        lead = bit_index;
        break;
      end
    end
    shift = lead - 23;
    significand = 25'(magnitude >> shift);
    remainder = magnitude & ((336'd1 << shift) - 1);
    half = 336'd1 << (shift - 1);
    if (remainder > half || (remainder == half && significand[0])) begin
      significand = significand + 1;
      if (significand[24]) begin
        significand = significand >> 1;
        shift = shift + 1;
      end
    end
    if (remainder != 0) flags = FLAG_INEXACT;
    exponent = shift + 1;
    if (exponent >= 255) begin
      word = {sign, 31'h7F80_0000};
      flags = FLAG_OVERFLOW | FLAG_INEXACT;
      return;
    end
    word = {sign, exponent[7:0], significand[22:0]};
  endfunction

  // xorshift generator, so every simulator draws the same stream
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    // verilator no_inline_task
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic logic [63:0] seed_state(input int unsigned seed, input int unsigned stream);
    // verilator no_inline_task
    logic [63:0] state;
    state = {32'h9E37_79B9 ^ seed, 32'h7F4A_7C15 ^ (stream * 32'h0101_0101 + 32'h1234_5678)};
    for (int index = 0; index < 8; index++) void'(next_random(state));
    return state;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    // verilator no_inline_task
    case ({address[11:2], 2'b00})
      ADDR_ID: return "ID";
      ADDR_CONFIG: return "CONFIG";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_ERROR: return "ERROR";
      ADDR_FLAGS: return "FLAGS";
      ADDR_REDUCTIONS: return "REDUCTIONS";
      ADDR_ROWS: return "ROWS";
      ADDR_HOLD_CYCLES: return "HOLD_CYCLES";
      ADDR_DROPPED: return "DROPPED";
      default: return $sformatf("unlisted %03h", address);
    endcase
  endfunction

  // Plan of one vector, as the drivers send it
  localparam int DATA_RANDOM = 0;
  localparam int DATA_CASE = 1;
  localparam int DATA_WIDE = 2;
  localparam int DATA_CANCEL = 3;
  localparam int DATA_LONE_SPECIAL = 4;

  localparam int MASK_FULL = 0;
  localparam int MASK_RANDOM = 1;
  localparam int MASK_CASE = 2;
  localparam int MASK_ZERO_FIRST = 3;

  typedef struct {
    int rows;
    int command_rows;
    bit no_last;
    bit early;
    int early_rows;
    bit tight;
    int hold_row;
    int hold_after;
    int orphans;
    int gap;
    int write_pause;
    bit wr_last_low;
    logic [31:0] seed;
    logic [7:0] tag;
    int data_kind;
    int centre;
    int width;
    int special_rate;
    int case_offset;
    int mask_kind;
    int mask_density;
    int hold_offset;
    int hold_length;
    int special_lane;
    logic [31:0] special_word;
  } plan_t;

  function automatic int unsigned below(inout logic [63:0] state, input int unsigned limit);
    // verilator no_inline_task
    return next_random(state) % limit;
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int unsigned per_thousand);
    // verilator no_inline_task
    return (next_random(state) % 1000) < per_thousand;
  endfunction

  function automatic plan_t default_vector(input int rows);
    // verilator no_inline_task
    plan_t vector;
    vector.rows = rows;
    vector.command_rows = rows;
    vector.no_last = 1'b0;
    vector.early = 1'b0;
    vector.early_rows = 0;
    vector.tight = 1'b0;
    vector.hold_row = -1;
    vector.hold_after = 0;
    vector.orphans = 0;
    vector.gap = 0;
    vector.write_pause = 0;
    vector.wr_last_low = 1'b0;
    vector.seed = 32'h3F80_0000;
    vector.tag = 8'h00;
    vector.data_kind = DATA_RANDOM;
    vector.centre = 127;
    vector.width = 20;
    vector.special_rate = 0;
    vector.case_offset = 0;
    vector.mask_kind = MASK_RANDOM;
    vector.mask_density = 700;
    vector.hold_offset = 0;
    vector.hold_length = 0;
    vector.special_lane = 0;
    vector.special_word = 32'h0;
    return vector;
  endfunction

  function automatic logic [31:0] random_finite(inout logic [63:0] state, input int centre, input int width);
    // verilator no_inline_task
    int exponent;
    exponent = centre - width + int'(below(state, 2 * width + 1));
    if (exponent < 1) exponent = 1;
    if (exponent > 254) exponent = 254;
    return {next_random(state) % 2 == 1, exponent[7:0], next_random(state) % (1 << 23)};
  endfunction

  function automatic plan_t random_vector(inout logic [63:0] state, input int rows);
    // verilator no_inline_task
    plan_t vector;
    vector = default_vector(rows);
    vector.centre = 20 + int'(below(state, 215));
    vector.width = 1 + int'(below(state, 40));
    if (chance(state, 100)) vector.data_kind = DATA_WIDE;
    else if (chance(state, 170)) vector.data_kind = DATA_CANCEL;
    if (chance(state, 30)) vector.special_rate = 2 + int'(below(state, 10));
    case (below(state, 6))
      0: vector.mask_kind = MASK_FULL;
      1: vector.mask_kind = MASK_ZERO_FIRST;
      default: vector.mask_kind = MASK_RANDOM;
    endcase
    vector.mask_density = 50 + int'(below(state, 951));
    case (below(state, 8))
      0: vector.seed = 32'h0;
      1: vector.seed = NEGATIVE_ZERO;
      default: vector.seed = random_finite(state, vector.centre, vector.width);
    endcase
    return vector;
  endfunction

  function automatic int random_length(inout logic [63:0] state);
    // verilator no_inline_task
    case (below(state, 20))
      0, 1, 2, 3, 4, 5, 6, 7: return 1 + int'(below(state, 8));
      8, 9, 10, 11, 12, 13: return 9 + int'(below(state, 56));
      14, 15, 16, 17, 18: return 65 + int'(below(state, 191));
      default: return 256;
    endcase
  endfunction


endpackage
