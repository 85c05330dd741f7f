// Self-checking top testbench of fre_top
`timescale 1ns / 1ps

module fre_tb;
  import fre_tb_pkg::*;

  // Engine ports
  logic clk;
  logic rst_n;
  logic wr_valid;
  logic wr_last;
  logic [1023:0] wr_data;
  logic wr_ready;
  logic cmd_valid;
  logic cmd_first;
  logic cmd_last;
  logic [31:0] cmd_mask;
  logic [7:0] cmd_tag;
  logic [31:0] cmd_seed;
  logic hold;
  logic res_valid;
  logic [31:0] res_data;
  logic [7:0] res_tag;
  logic [2:0] res_flags;
  logic res_ready;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  fre_top dut (.*);

  // Run settings
  string test_name;
  int unsigned run_seed;
  real clk_period;
  real pclk_period;
  real clk_reset_min_ns;
  int contexts;
  int failures;
  real watchdog_ns;

  localparam int RING = 64;
  localparam int PAIRING_LIMIT = 1024;
  localparam int CASE_WORDS = 1 << 18;

  // Random streams
  logic [63:0] test_random;
  logic [63:0] writer_random;
  logic [63:0] command_random;
  logic [63:0] apb_random;
  logic [63:0] junk_random;



  // Failure reporting
  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL [%0.3f ns, clk cycle %0d] %s", $realtime, cycle, message);
    if (failures == 40) begin
      $display("BENCH FAIL: stopping after %0d failed checks in test %s", failures, test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in test %s", failures, test_name);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Plan of vectors, indexed by written and first-row order since reset
  // ------------------------------------------------------------------



  plan_t plan[$];
  logic [7:0] next_tag;





  task automatic push_vector(input plan_t vector);
    vector.tag = next_tag;
    next_tag = next_tag + 8'd1;
    plan.push_back(vector);
  endtask

  // Element of a written row
  function automatic logic [31:0] plan_element(input plan_t vector, input int row, input int lane);
    logic [31:0] word;
    int kind;
    if (vector.data_kind == DATA_CASE) return case_words[vector.case_offset + 4 + row * 33 + 1 + lane];
    if (vector.data_kind == DATA_LONE_SPECIAL) begin
      if (row == 0 && lane == vector.special_lane) return vector.special_word;
      if (vector.special_word == 32'h0) return NEGATIVE_ZERO;
      return random_finite(writer_random, vector.centre, vector.width);
    end

    // Terms that cancel row by row, leaving borrows to ripple through the limbs
    if (vector.data_kind == DATA_CANCEL && below(writer_random, 100) >= 4) begin
      kind = vector.centre + (lane % 4) * 8;
      if (kind > 254) kind = 254;
      return {(row + lane) % 2 == 1, kind[7:0], 23'(lane * 32'h9E37_79B1 + vector.width)};
    end
    if (vector.special_rate > 0 && below(writer_random, 1000) < vector.special_rate) begin
      case (below(writer_random, 5))
        0: return CANONICAL_NAN;
        1: return 32'h7F80_0001;
        2: return POSITIVE_INF;
        3: return NEGATIVE_INF;
        default: return 32'hFFC0_0001;
      endcase
    end
    kind = int'(below(writer_random, 100));
    if (kind < 2) return 32'h0;
    if (kind < 4) return NEGATIVE_ZERO;
    if (kind < 7) return {next_random(writer_random) % 2 == 1, 8'h00, next_random(writer_random) % (1 << 23)};
    if (vector.data_kind == DATA_WIDE) return random_finite(writer_random, 127, 127);
    word = random_finite(writer_random, vector.centre, vector.width);
    return word;
  endfunction

  function automatic logic [31:0] plan_mask(input plan_t vector, input int row);
    logic [31:0] mask;
    case (vector.mask_kind)
      MASK_FULL: return 32'hFFFF_FFFF;
      MASK_CASE: return case_words[vector.case_offset + 4 + row * 33];
      MASK_ZERO_FIRST: if (row == 0) return 32'h0;
      default: ;
    endcase
    mask = 32'h0;
    for (int lane = 0; lane < 32; lane++) begin
      if (below(command_random, 1000) < vector.mask_density) mask[lane] = 1'b1;
    end
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // Directed cases written by model/gen_cases.py
  // ------------------------------------------------------------------

  logic [31:0] case_words[CASE_WORDS];
  int case_offsets[$];

  task automatic load_cases(input string file_name);
    int offset;
    int rows;
    for (int index = 0; index < CASE_WORDS; index++) case_words[index] = 32'h0;
    $readmemh(file_name, case_words);
    case_offsets.delete();
    offset = 0;
    forever begin
      rows = int'(case_words[offset]);
      if (rows == 0) break;
      if (rows > 256 || offset + 4 + rows * 33 >= CASE_WORDS) begin
        fail($sformatf("%s: malformed case at word %0d", file_name, offset));
        break;
      end
      case_offsets.push_back(offset);
      offset = offset + 4 + rows * 33;
    end
    if (case_offsets.size() == 0) fail($sformatf("%s: no cases read", file_name));
    $display("cases: %0d from %s", case_offsets.size(), file_name);
  endtask

  // The bench's own sum of a case must agree with the Python model
  function automatic void check_case_model(input int offset);
    sum_t total;
    special_t special;
    logic [31:0] word;
    logic [2:0] flags;
    int rows;
    rows = int'(case_words[offset]);
    total = '0;
    special = '0;
    add_term(total, special, case_words[offset + 1]);
    for (int row = 0; row < rows; row++) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (case_words[offset + 4 + row * 33][lane]) add_term(total, special, case_words[offset + 4 + row * 33 + 1 + lane]);
      end
    end
    round_result(total, special, word, flags);
    if (word != case_words[offset + 2] || flags != case_words[offset + 3][2:0]) begin
      fail($sformatf("case at word %0d: bench model gives %08h/%03b, Python model %08h/%03b",
                     offset, word, flags, case_words[offset + 2], case_words[offset + 3][2:0]));
    end
  endfunction

  function automatic plan_t case_vector(input int offset);
    plan_t vector;
    vector = default_vector(int'(case_words[offset]));
    vector.data_kind = DATA_CASE;
    vector.mask_kind = MASK_CASE;
    vector.case_offset = offset;
    vector.seed = case_words[offset + 1];
    return vector;
  endfunction

  // ------------------------------------------------------------------
  // Model of the clk domain, stepped at every clk edge
  // ------------------------------------------------------------------

  longint cycle;
  logic rst_sample_1;
  logic rst_sample_2;
  int rst_samples;
  bit clk_judging;
  bit clk_in_reset;
  realtime clk_reset_enter_time;
  realtime clk_reset_exit_time;
  bit clk_reset_seen;
  longint clk_reset_exit_cycle;

  // Written vectors
  logic [1023:0] bank_rows[2][256];
  int written_count;
  int written_row;
  int written_rows[RING];

  // Vectors
  int first_count;
  bit vector_open;
  int open_index;
  int open_row;
  bit open_failed;
  bit open_dropped;
  bit open_paired;
  bit open_has_entry;
  int unsigned open_serial;
  int open_context;
  sum_t open_total;
  special_t open_special;
  longint first_cycle[RING];
  longint last_cycle_of[RING];
  bit outcome_failed[RING];
  bit outcome_dropped[RING];
  realtime edge_time[4096];

  // Reads, re-reads and the write register. Only rows sent to the tiles are read, so the rows of a
  // failed vector from its failing row on, and every row of a dropped one, are skipped. A row that
  // was read becomes void once a later command has failed its vector, and a void re-read at edge n
  // holds no write when that command came in cycle n-2 or earlier.
  localparam int READ_NONE = 0;
  localparam int READ_KNOWN = 1;
  localparam int READ_SKIPPED = 2;
  int read_kind;
  int read_bank;
  int next_read_kind;
  int next_read_bank;
  int read_vector;
  int next_read_vector;
  longint fail_cycle[RING];
  bit frozen_next;
  bit write_pending;
  int write_bank;
  int write_vector;
  bit write_last;
  bit write_waits;

  // Drain and contexts
  bit drain_valid;
  int drain_nonheld;
  int next_context;
  bit context_used[4];
  bit context_closed[4];
  bit context_drained[4];
  int context_nonheld[4];

  // Results expected in order
  typedef struct {
    int unsigned serial;
    logic [7:0] tag;
    bit closed;
    bit failed;
    logic [31:0] data;
    logic [2:0] flags;
    longint last_cycle;
    longint head_cycle;
    bit seen;
    longint seen_cycle;
    bit reported;
    bit late;
    int index;
    longint hold_at_last;
  } expected_t;

  expected_t expected[$];
  int unsigned next_serial;
  int unsigned head_serial;

  // Registers
  logic [5:0] model_error;
  logic [2:0] model_flags;
  logic [31:0] model_reductions;
  logic [31:0] model_rows;
  logic [31:0] model_hold_cycles;
  logic [31:0] model_dropped;

  // Output checks and measurements
  longint hold_total;
  int ready_stuck;
  bit previous_valid;
  bit previous_ready;
  logic [31:0] previous_data;
  logic [7:0] previous_tag;
  logic [2:0] previous_flags;
  int latency_max;
  int latency_count;
  longint handshake_cycles[$];
  logic [2:0] handshake_flags[$];
  int results_seen;
  longint last_ready_low_cycle;
  bit wr_ready_sampled;
  int latency_misses;
  int skipped_rereads;
  int void_rereads;
  int latency_histogram[64];
  bit trace;

  // Snapshot history for APB reads
  localparam int HISTORY = 1024;
  register_state_t history_state[HISTORY];
  realtime history_time[HISTORY];
  int history_count;
  register_state_t last_pushed;
  bit history_push_request;
  realtime pclk_reset_exit_time;
  bit pclk_reset_seen;

  function automatic void set_error(input int bit_index);
    model_error[bit_index] = 1'b1;
  endfunction

  function automatic void reset_model();
    written_count = 0;
    written_row = 0;
    first_count = 0;
    vector_open = 1'b0;
    open_index = 0;
    open_row = 0;
    open_failed = 1'b0;
    open_dropped = 1'b0;
    open_paired = 1'b0;
    open_has_entry = 1'b0;
    open_context = -1;
    drain_valid = 1'b0;
    drain_nonheld = 0;
    read_kind = READ_NONE;
    read_bank = 0;
    next_read_kind = READ_NONE;
    next_read_bank = 0;
    read_vector = 0;
    next_read_vector = 0;
    frozen_next = 1'b0;
    write_pending = 1'b0;
    write_waits = 1'b0;
    next_context = 0;
    for (int context_index = 0; context_index < 4; context_index++) begin
      context_used[context_index] = 1'b0;
      context_closed[context_index] = 1'b1;
      context_drained[context_index] = 1'b0;
      context_nonheld[context_index] = 0;
    end
    expected.delete();
    head_serial = next_serial;
    model_error = '0;
    model_flags = '0;
    model_reductions = '0;
    model_rows = '0;
    model_hold_cycles = '0;
    model_dropped = '0;
    hold_total = 0;
    last_ready_low_cycle = -100;
    ready_stuck = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    plan.delete();
    reset_drivers();
  endfunction

  // The next clk edge records the cleared state for the snapshot checks
  function automatic void clear_model();
    history_push_request = 1'b1;
    model_error = '0;
    model_flags = '0;
    model_reductions = '0;
    model_rows = '0;
    model_hold_cycles = '0;
    model_dropped = '0;
  endfunction

  function automatic void bank_state(input int bank, output logic [1:0] state, output bit known);
    int index;
    known = 1'b1;
    if (written_row > 0 && written_count % 2 == bank) begin
      state = BANK_FILLING;
      if (first_count > written_count) known = 1'b0;
      return;
    end
    index = (written_count % 2 == bank) ? written_count - 2 : written_count - 1;
    if (first_count > (index < 0 ? bank : index + 2)) known = 1'b0;
    if (index < 0) begin
      state = BANK_FREE;
    end else if (first_count <= index) begin
      state = BANK_FULL;
    end else if (vector_open && open_paired && open_index == index) begin
      state = BANK_READ;
    end else begin
      state = BANK_FREE;
    end
  endfunction

  function automatic register_state_t current_state();
    register_state_t state;
    logic [1:0] bank_a;
    logic [1:0] bank_b;
    bit known_a;
    bit known_b;
    bank_state(0, bank_a, known_a);
    bank_state(1, bank_b, known_b);
    state.status = {4'(expected.size()), bank_b, bank_a, vector_open};
    state.bank_known = {known_b, known_a};
    state.error = model_error;
    state.flags = model_flags;
    state.reductions = model_reductions;
    state.rows = model_rows;
    state.hold_cycles = model_hold_cycles;
    state.dropped = model_dropped;
    return state;
  endfunction

  function automatic void push_history(input bit force_push);
    register_state_t state;
    state = current_state();
    if (!force_push && history_count > 0 && state == last_pushed) return;
    history_state[history_count % HISTORY] = state;
    history_time[history_count % HISTORY] = $realtime;
    history_count++;
    last_pushed = state;
  endfunction

  function automatic bit write_ready_expected();
    if (written_row > 0) return 1'b1;
    if (written_count < 2) return 1'b1;
    return first_count > written_count - 2 && !(vector_open && open_paired && open_index == written_count - 2);
  endfunction

  function automatic bit context_free(input int context_index);
    if (!context_used[context_index]) return 1'b1;
    if (!context_closed[context_index]) return 1'b0;
    return !context_drained[context_index] || context_nonheld[context_index] >= 5;
  endfunction

  function automatic bit drain_rule_met();
    return !drain_valid || drain_nonheld >= 5;
  endfunction

  function automatic int entry_position(input int unsigned serial);
    return int'(serial - head_serial);
  endfunction

  function automatic void accumulate_row(input int index, input int row, input logic [31:0] mask);
    for (int lane = 0; lane < 32; lane++) begin
      if (mask[lane]) add_term(open_total, open_special, bank_rows[index % 2][row][32 * lane +: 32]);
    end
    model_rows = model_rows + 1;
  endfunction

  function automatic void close_vector();
    int position;
    bit drained;
    drained = open_has_entry && !open_failed;
    if (open_has_entry) begin
      position = entry_position(open_serial);
      if (position >= 0 && position < expected.size()) begin
        expected[position].closed = 1'b1;
        expected[position].failed = open_failed;
        expected[position].last_cycle = cycle;
        expected[position].hold_at_last = hold_total;
        if (open_failed) begin
          expected[position].data = CANONICAL_NAN;
          expected[position].flags = FLAG_INVALID;
        end else begin
          round_result(open_total, open_special, expected[position].data, expected[position].flags);
        end
      end
    end
    if (drained) begin
      drain_valid = 1'b1;
      drain_nonheld = 0;
    end
    if (open_context >= 0) begin
      context_closed[open_context] = 1'b1;
      context_drained[open_context] = drained;
      context_nonheld[open_context] = 0;
    end
    if (open_paired) begin
      last_cycle_of[open_index % RING] = cycle;
      outcome_failed[open_index % RING] = open_failed;
      outcome_dropped[open_index % RING] = open_dropped;
    end
    vector_open = 1'b0;
  endfunction

  // A vector can fail before its last row, and its error result may then come before the row
  function automatic void mark_open_failed();
    int position;
    if (!open_failed && open_paired) fail_cycle[open_index % RING] = cycle;
    open_failed = 1'b1;
    position = entry_position(open_serial);
    if (open_has_entry && position >= 0 && position < expected.size()) expected[position].failed = 1'b1;
  endfunction

  function automatic void take_command(input int outstanding);
    bit late_write;
    bit early;
    bit beyond;
    bit context_busy;
    bit drain_broken;
    expected_t entry;
    if (cmd_first) begin
      if (vector_open) begin
        set_error(ERROR_OPEN);
        mark_open_failed();
        close_vector();
      end
      vector_open = 1'b1;

      // A first row at the pairing limit takes no written vector, so the next one takes W n instead
      open_paired = first_count - written_count < PAIRING_LIMIT;
      open_index = open_paired ? first_count : -1;
      if (open_paired) begin
        first_count++;
        first_cycle[open_index % RING] = cycle;
      end
      open_row = 1;
      open_failed = 1'b0;
      open_dropped = 1'b0;
      open_has_entry = 1'b0;
      open_context = -1;
      // The last row of W n may still wait behind a re-read after a command under hold
      late_write = open_paired && write_pending && write_vector == open_index && write_last && write_waits;
      early = !open_paired || written_count <= open_index || late_write;
      context_busy = !context_free(next_context);
      drain_broken = cmd_last && !drain_rule_met();
      if (early) set_error(ERROR_EARLY);
      if (hold) set_error(ERROR_HOLD);
      if (context_busy || drain_broken) set_error(ERROR_DRAIN);
      if (outstanding >= QUEUE_DEPTH) begin
        set_error(ERROR_QUEUE);
        open_dropped = 1'b1;
        model_dropped = model_dropped + 1;
        if (open_paired) outcome_dropped[open_index % RING] = 1'b1;
      end else begin
        open_failed = early || hold || context_busy || drain_broken;
        if (open_paired) fail_cycle[open_index % RING] = open_failed ? cycle : 64'h7FFF_FFFF_FFFF_FFFF;
        open_has_entry = 1'b1;
        open_serial = next_serial;
        next_serial++;
        entry.serial = open_serial;
        entry.tag = cmd_tag;
        entry.closed = 1'b0;
        entry.failed = open_failed;
        entry.data = CANONICAL_NAN;
        entry.flags = FLAG_INVALID;
        entry.last_cycle = 0;
        entry.head_cycle = expected.size() == 0 ? cycle : 64'h7FFF_FFFF_FFFF_FFFF;
        entry.seen = 1'b0;
        entry.seen_cycle = 0;
        entry.reported = 1'b0;
        entry.late = 1'b0;
        entry.index = open_index;
        entry.hold_at_last = 0;
        expected.push_back(entry);
        if (!open_failed) begin
          open_context = next_context;
          next_context = (next_context + 1) % contexts;
          context_used[open_context] = 1'b1;
          context_closed[open_context] = 1'b0;
          context_drained[open_context] = 1'b0;
          open_total = '0;
          open_special = '0;
          add_term(open_total, open_special, cmd_seed);
          accumulate_row(open_index, 0, cmd_mask);
        end
      end
    end else if (!vector_open) begin
      set_error(ERROR_ORPHAN);
      if (hold) set_error(ERROR_HOLD);
      return;
    end else if (!open_dropped) begin
      // While W n is still written, or for a vector with none, only a 257th row is beyond
      beyond = open_paired && written_count > open_index ? open_row >= written_rows[open_index % RING]
                                                         : open_row >= 256;
      if (beyond) set_error(ERROR_EARLY);
      if (hold) set_error(ERROR_HOLD);
      drain_broken = cmd_last && !drain_rule_met();
      if (drain_broken) set_error(ERROR_DRAIN);
      if (beyond || hold || drain_broken) mark_open_failed();
      if (!open_failed) accumulate_row(open_index, open_row, cmd_mask);
      open_row++;
    end else begin
      open_row++;
    end
    if (!hold) begin
      if (!open_paired) next_read_kind = READ_NONE;
      else if (open_dropped || open_failed) next_read_kind = READ_SKIPPED;
      else next_read_kind = READ_KNOWN;
      next_read_bank = open_index % 2;
      next_read_vector = open_index;
    end
    if (cmd_last) close_vector();
  endfunction

  // res_valid of a vector rises at R+16, the read of its last row being R = n+1, so it is first
  // sampled high 18 cycles after its last row command
  localparam int RESULT_SAMPLE = 18;

  // Report the first wrong latency, and count the others
  function automatic void latency_miss(input longint cycles, input bit late);
    latency_misses++;
    if (latency_misses == 1 && late)
      fail($sformatf("tag %02h: no res_valid %0d cycles after the last row command, expected by %0d plus %0d held cycles",
                     expected[0].tag, cycles, RESULT_SAMPLE, held_since_last()));
    else if (latency_misses == 1)
      fail($sformatf("tag %02h: res_valid %0d cycles after the last row command, expected %0d plus up to %0d held cycles",
                     expected[0].tag, cycles, RESULT_SAMPLE, held_since_last()));
  endfunction

  // The timing of a drained vector's result is known when nothing is ahead of it and res_ready stays high
  function automatic bit latency_applies();
    return expected[0].closed && !expected[0].failed
           && last_ready_low_cycle < expected[0].last_cycle
           && expected[0].head_cycle <= expected[0].last_cycle + RESULT_SAMPLE - 4;
  endfunction

  // Held cycles since the last row, each of which may delay the result by one cycle
  function automatic longint held_since_last();
    return hold_total - expected[0].hold_at_last;
  endfunction

  function automatic void check_result();
    if (previous_valid && !previous_ready) begin
      if (!res_valid) fail("res_valid fell without a handshake");
      else if (res_data != previous_data || res_tag != previous_tag || res_flags != previous_flags)
        fail($sformatf("result changed while waiting: %08h/%02h/%03b to %08h/%02h/%03b", previous_data,
                       previous_tag, previous_flags, res_data, res_tag, res_flags));
    end
    if (expected.size() > 0 && !expected[0].seen && !expected[0].late && latency_applies()
        && cycle > expected[0].last_cycle + RESULT_SAMPLE + held_since_last()) begin
      latency_miss(cycle - expected[0].last_cycle, 1'b1);
      expected[0].late = 1'b1;
    end
    if (!res_valid) return;
    if ($isunknown({res_data, res_tag, res_flags})) fail("res_data, res_tag or res_flags unknown while res_valid");
    if (expected.size() == 0) begin
      if (!previous_valid || previous_ready)
        fail($sformatf("result %08h tag %02h with no vector outstanding", res_data, res_tag));
      return;
    end
    if (!expected[0].seen) begin
      expected[0].seen = 1'b1;
      expected[0].seen_cycle = cycle;
      if (!expected[0].closed && !expected[0].failed) begin
        fail($sformatf("tag %02h: result before its last row", expected[0].tag));
      end else begin
        if (latency_applies()) begin
          if (!expected[0].late && (cycle < expected[0].last_cycle + RESULT_SAMPLE
                                    || cycle > expected[0].last_cycle + RESULT_SAMPLE + held_since_last()))
            latency_miss(cycle - expected[0].last_cycle, 1'b0);
          if (held_since_last() == 0 && cycle - expected[0].last_cycle < 64) latency_histogram[cycle - expected[0].last_cycle]++;
          if (held_since_last() == 0) begin
            // From the read at n+1 to the rise one cycle before the sample
            if (int'(cycle - expected[0].last_cycle - 2) > latency_max) latency_max = int'(cycle - expected[0].last_cycle - 2);
            latency_count++;
          end
        end
      end
    end
    if (!expected[0].reported && (res_tag != expected[0].tag || res_data != expected[0].data
                                  || res_flags != expected[0].flags)) begin
      fail($sformatf("vector %0d: result %08h tag %02h flags %03b, expected %08h tag %02h flags %03b%s%s",
                     expected[0].index, res_data, res_tag, res_flags, expected[0].data, expected[0].tag,
                     expected[0].flags, expected[0].failed ? " (failed vector)" : "",
                     expected[0].index < 0 ? " (unpaired)" : ""));
      expected[0].reported = 1'b1;
    end
    if (res_ready) begin
      model_reductions = model_reductions + 1;
      model_flags = model_flags | expected[0].flags;
      handshake_cycles.push_back(cycle);
      handshake_flags.push_back(expected[0].flags);
      results_seen++;
      void'(expected.pop_front());
      head_serial++;
      if (expected.size() > 0) expected[0].head_cycle = cycle;
    end
  endfunction

  function automatic void model_step();
    bit in_reset;
    bit ready_expected;
    bit read_void;
    int outstanding;
    cycle++;
    edge_time[cycle % 4096] = $realtime;
    in_reset = rst_samples >= 2 && !rst_sample_2;
    if (rst_samples >= 2 && !rst_sample_2) clk_judging = 1'b1;
    rst_sample_2 = rst_sample_1;
    rst_sample_1 = rst_n;
    rst_samples++;
    if (!clk_judging) return;

    // Reset of the clk domain
    if (trace && in_reset != clk_in_reset) $display("trace %0d: clk domain %s reset", cycle, in_reset ? "enters" : "leaves");
    if (in_reset) begin
      if (!clk_in_reset) begin
        clk_in_reset = 1'b1;
        clk_reset_enter_time = $realtime;
      end
      reset_model();
      if (wr_ready !== 1'b0) fail("wr_ready is not low in reset");
      if (res_valid !== 1'b0) fail("res_valid is not low in reset");
      return;
    end
    if (clk_in_reset) begin
      clk_in_reset = 1'b0;
      clk_reset_seen = 1'b1;
      clk_reset_exit_time = $realtime;
      clk_reset_exit_cycle = cycle;
      push_history(1'b1);
    end

    // A frozen edge re-reads the row that the frozen input register takes next, and a write of the
    // same bank waits behind it with wr_ready low unless the row is void
    if (!frozen_next) begin
      read_kind = next_read_kind;
      read_bank = next_read_bank;
      read_vector = next_read_vector;
    end
    read_void = read_kind == READ_KNOWN && fail_cycle[read_vector % RING] <= cycle - 2;
    write_waits = write_pending && frozen_next && read_kind == READ_KNOWN && !read_void && read_bank == write_bank;
    if (write_pending && frozen_next && read_kind == READ_SKIPPED && read_bank == write_bank) skipped_rereads++;
    if (write_pending && frozen_next && read_kind == READ_KNOWN && read_void && read_bank == write_bank) begin
      void_rereads++;
      if (trace) $display("trace %0d: write goes ahead of a void re-read of vector %0d", cycle, read_vector);
    end

    // Outputs
    ready_expected = write_ready_expected() && !write_waits;
    if ($isunknown(wr_ready) || $isunknown(res_valid)) fail("wr_ready or res_valid unknown");
    wr_ready_sampled = wr_ready;
    if (wr_ready && !write_ready_expected()) fail($sformatf("wr_ready high while W%0d has no free bank", written_count));
    if (wr_ready != ready_expected)
      fail($sformatf("wr_ready %0b, expected %0b for W%0d row %0d%s", wr_ready, ready_expected, written_count, written_row,
                     write_waits ? " behind a re-read" : ""));
    if (ready_expected && !wr_ready) ready_stuck++;
    else ready_stuck = 0;
    if (ready_stuck == 24) fail($sformatf("wr_ready stuck low for W%0d row %0d", written_count, written_row));
    outstanding = expected.size();
    if (!res_ready) last_ready_low_cycle = cycle;
    check_result();
    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_tag = res_tag;
    previous_flags = res_flags;

    if (trace) begin
      if (cmd_valid) $display("trace %0d: command first %0b last %0b tag %02h hold %0b (V%0d open %0b)", cycle, cmd_first,
                              cmd_last, cmd_tag, hold, first_count, vector_open);
      else if (hold) $display("trace %0d: hold", cycle);
      if (wr_valid) $display("trace %0d: write W%0d row %0d last %0b ready %0b", cycle, written_count, written_row,
                             wr_last, wr_ready);
      if (res_valid) $display("trace %0d: result %08h tag %02h flags %03b ready %0b", cycle, res_data, res_tag,
                              res_flags, res_ready);
    end

    // Row commands, then writes, so a write that ends W n in this cycle is late for a first row here
    next_read_kind = READ_NONE;
    if (cmd_valid) take_command(outstanding);
    if (!write_waits) write_pending = 1'b0;
    if (wr_valid && wr_ready) begin
      write_pending = 1'b1;
      write_bank = written_count % 2;
      write_vector = written_count;
      write_last = wr_last || written_row == 255;
      bank_rows[written_count % 2][written_row] = wr_data;
      written_row++;
      if (wr_last || written_row == 256) begin
        written_rows[written_count % RING] = written_row;
        written_count++;
        written_row = 0;
      end
    end

    frozen_next = hold;

    // Hold and non-held cycle counts
    if (hold) begin
      model_hold_cycles = model_hold_cycles + 1;
      hold_total++;
    end else begin
      drain_nonheld++;
      for (int context_index = 0; context_index < 4; context_index++) context_nonheld[context_index]++;
    end
    push_history(history_push_request);
    history_push_request = 1'b0;
  endfunction

  always @(posedge clk) model_step();

  // ------------------------------------------------------------------
  // Drivers of the clk ports, changed at the falling edge
  // ------------------------------------------------------------------

  localparam int WRITER_AUTO = 1;
  localparam int WRITER_MANUAL = 2;
  localparam int COMMAND_AUTO = 1;
  localparam int COMMAND_MANUAL = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_MANUAL = 3;

  int writer_mode;
  int writer_gap_rate;
  bit writer_release;
  bit offer_valid;
  int offer_vector;
  int offer_row;
  logic [1023:0] offer_data;

  int command_mode;
  int command_vector;
  int command_row;
  int command_orphans;
  int command_gap;
  int row_gap_rate;
  int vector_gap_rate;

  int ready_mode;
  int ready_low_rate;
  int ready_burst;

  int hold_rate;
  int hold_burst;
  longint hold_window_start[$];
  longint hold_window_end[$];

  function automatic void reset_drivers();
    offer_valid = 1'b0;
    command_vector = 0;
    command_row = 0;
    command_orphans = 0;
    command_gap = 0;
    hold_burst = 0;
    hold_window_start.delete();
    hold_window_end.delete();
    writer_release = 1'b0;
  endfunction

  function automatic bit hold_planned(input longint at_edge);
    for (int index = 0; index < hold_window_start.size(); index++) begin
      if (at_edge >= hold_window_start[index] && at_edge <= hold_window_end[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_writer();
    plan_t vector;
    if (writer_mode == WRITER_MANUAL) return;
    wr_valid = 1'b0;
    wr_last = next_random(junk_random) % 2 == 1;
    if (writer_mode != WRITER_AUTO || clk_in_reset || written_count >= plan.size()) begin
      if (!offer_valid) wr_data = {32{next_random(junk_random)}};
      return;
    end
    vector = plan[written_count];
    if (vector.write_pause > 0 && written_row >= vector.write_pause && !writer_release) return;
    if (!offer_valid || offer_vector != written_count || offer_row != written_row) begin
      if (writer_gap_rate > 0 && chance(writer_random, writer_gap_rate)) begin
        offer_valid = 1'b0;
        return;
      end
      for (int lane = 0; lane < 32; lane++) offer_data[32 * lane +: 32] = plan_element(vector, written_row, lane);
      offer_valid = 1'b1;
      offer_vector = written_count;
      offer_row = written_row;
    end
    wr_valid = 1'b1;
    wr_data = offer_data;
    wr_last = written_row == vector.rows - 1 && !(vector.wr_last_low && written_row == 255);
  endfunction

  function automatic void junk_command();
    cmd_valid = 1'b0;
    cmd_first = next_random(junk_random) % 2 == 1;
    cmd_last = next_random(junk_random) % 2 == 1;
    cmd_mask = next_random(junk_random);
    cmd_tag = 8'(next_random(junk_random));
    cmd_seed = next_random(junk_random);
  endfunction

  function automatic bit first_row_allowed(input plan_t vector);
    if (vector.early) begin
      if (written_count < command_vector) return 1'b0;
      if (written_count == command_vector && written_row < vector.early_rows) return 1'b0;
    end else if (written_count <= command_vector) begin
      return 1'b0;
    end
    if (expected.size() >= QUEUE_DEPTH) return 1'b0;
    if (vector.tight) return 1'b1;
    // A vector left open is closed by this first row, which frees its context
    if (!(vector_open && open_context == next_context) && !context_free(next_context)) return 1'b0;
    if (vector.command_rows == 1 && !vector.no_last && !drain_rule_met()) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_commands(input longint at_edge);
    plan_t vector;
    bit last_row;
    junk_command();
    if (command_mode != COMMAND_AUTO || clk_in_reset || command_vector >= plan.size()) return;
    vector = plan[command_vector];
    last_row = command_row == vector.command_rows - 1 && !vector.no_last;
    if (hold && command_row != vector.hold_row) return;
    if (command_row == 0) begin
      if (command_orphans < vector.orphans) begin
        if (vector_open || hold) return;
        cmd_valid = 1'b1;
        cmd_first = 1'b0;
        command_orphans++;
        return;
      end
      if (command_gap > 0) begin
        command_gap--;
        return;
      end
      if (!first_row_allowed(vector)) return;
    end else begin
      if (last_row && !vector.tight && !drain_rule_met()) return;
      if (row_gap_rate > 0 && chance(command_random, row_gap_rate)) return;
    end
    cmd_valid = 1'b1;
    cmd_first = command_row == 0;
    cmd_last = last_row;
    cmd_mask = plan_mask(vector, command_row);
    cmd_tag = vector.tag;
    cmd_seed = vector.seed;
    if (command_row == vector.hold_row) begin
      hold = 1'b1;
      if (vector.hold_after > 0) begin
        hold_window_start.push_back(at_edge + 1);
        hold_window_end.push_back(at_edge + vector.hold_after);
      end
    end
    if (command_row == 0 && vector.hold_length > 0) begin
      hold_window_start.push_back(at_edge + vector.command_rows - 1 + vector.hold_offset);
      hold_window_end.push_back(at_edge + vector.command_rows - 2 + vector.hold_offset + vector.hold_length);
    end
    command_row++;
    if (command_row == vector.command_rows) begin
      command_vector++;
      command_row = 0;
      command_orphans = 0;
      if (command_vector < plan.size()) command_gap = plan[command_vector].gap;
      if (vector_gap_rate > 0 && chance(command_random, vector_gap_rate)) command_gap += int'(below(command_random, 12));
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW: res_ready = 1'b0;
      READY_RANDOM: begin
        if (ready_burst > 0) begin
          ready_burst--;
          res_ready = 1'b0;
        end else if (chance(command_random, ready_low_rate)) begin
          ready_burst = int'(below(command_random, 40));
          res_ready = 1'b0;
        end else begin
          res_ready = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk) begin
    if (command_mode != COMMAND_MANUAL) begin
      hold = hold_planned(cycle + 1);
      if (hold_rate > 0) begin
        if (hold_burst > 0) begin
          hold_burst--;
          hold = 1'b1;
        end else if (chance(command_random, hold_rate)) begin
          hold_burst = int'(below(command_random, 4));
          hold = 1'b1;
        end
      end
      drive_commands(cycle + 1);
    end
    drive_writer();
    drive_ready();
    while (hold_window_end.size() > 0 && hold_window_end[0] < cycle) begin
      void'(hold_window_start.pop_front());
      void'(hold_window_end.pop_front());
    end
  end

  // ------------------------------------------------------------------
  // APB side
  // ------------------------------------------------------------------

  logic presetn_sample_1;
  logic presetn_sample_2;
  int presetn_samples;
  bit pclk_judging;
  bit pclk_in_reset;
  bit apb_background;
  bit apb_busy;
  int apb_reads;

  always @(posedge pclk) begin
    bit in_reset;
    in_reset = presetn_samples >= 2 && !presetn_sample_2;
    if (in_reset) pclk_judging = 1'b1;
    presetn_sample_2 = presetn_sample_1;
    presetn_sample_1 = presetn;
    presetn_samples++;
    if (pclk_judging) begin
      if (in_reset && pready !== 1'b0) fail("pready is not low in reset");
      if (trace && in_reset != pclk_in_reset) $display("trace %0.3f ns: pclk domain %s reset", $realtime, in_reset ? "enters" : "leaves");
      if (!in_reset && pclk_in_reset) begin
        pclk_reset_exit_time = $realtime;
        pclk_reset_seen = 1'b1;
      end
      pclk_in_reset = in_reset;
    end
  end

  // A snapshot may be up to 16 pclk cycles old; four clk cycles cover the register stage inside
  function automatic realtime snapshot_window();
    return 16.0 * pclk_period + 4.0 * clk_period;
  endfunction

  function automatic bit state_matches(input register_state_t state, input logic [11:0] address,
                                       input logic [31:0] value);
    case ({address[11:2], 2'b00})
      ADDR_STATUS: begin
        if (value[31:10] != 0 || value[1] != state.status[0] || value[9:6] != state.status[8:5]) return 1'b0;
        if (state.bank_known[0] && value[3:2] != state.status[2:1]) return 1'b0;
        if (state.bank_known[1] && value[5:4] != state.status[4:3]) return 1'b0;
        return 1'b1;
      end
      ADDR_ERROR: return value == {26'h0, state.error};
      ADDR_FLAGS: return value == {29'h0, state.flags};
      ADDR_REDUCTIONS: return value == state.reductions;
      ADDR_ROWS: return value == state.rows;
      ADDR_HOLD_CYCLES: return value == state.hold_cycles;
      ADDR_DROPPED: return value == state.dropped;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string describe_state(input register_state_t state, input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_STATUS: return $sformatf("status %03h", {state.status, 1'b0});
      ADDR_ERROR: return $sformatf("%02h", state.error);
      ADDR_FLAGS: return $sformatf("%01h", state.flags);
      ADDR_REDUCTIONS: return $sformatf("%0d", state.reductions);
      ADDR_ROWS: return $sformatf("%0d", state.rows);
      ADDR_HOLD_CYCLES: return $sformatf("%0d", state.hold_cycles);
      ADDR_DROPPED: return $sformatf("%0d", state.dropped);
      default: return "?";
    endcase
  endfunction

  // Does a snapshot register read agree with the clk state at some time within the window?
  function automatic bit snapshot_ok(input logic [11:0] address, input logic [31:0] value, input realtime sample_time,
                                     output string seen);
    realtime lower;
    int index;
    lower = sample_time - snapshot_window();
    if (clk_in_reset || (clk_reset_seen && clk_reset_exit_time >= lower)) begin
      if (clk_reset_enter_time - snapshot_window() < lower) lower = clk_reset_enter_time - snapshot_window();
    end
    if (pclk_reset_seen && pclk_reset_exit_time >= sample_time - snapshot_window()) begin
      if ({address[11:2], 2'b00} == ADDR_STATUS ? value[31:1] == 0 : value == 0) return 1'b1;
    end
    seen = "";
    if (history_count == 0) return 1'b1;
    for (index = history_count - 1; index >= 0 && index > history_count - HISTORY; index--) begin
      if (history_time[index % HISTORY] > sample_time) continue;
      if (state_matches(history_state[index % HISTORY], address, value)) return 1'b1;
      if (seen.len() < 60) seen = {seen, " ", describe_state(history_state[index % HISTORY], address)};
      if (history_time[index % HISTORY] <= lower) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit clk_reset_bit_ok(input logic value, input realtime sample_time);
    realtime lower;
    lower = sample_time - 5.0 * pclk_period;
    if (value) return clk_in_reset || (clk_reset_seen && clk_reset_exit_time >= lower);
    return !(clk_in_reset && clk_reset_enter_time < lower);
  endfunction

  // Transfers are served one at a time by apb_server, so their code and judging exist once
  int unsigned apb_requests;
  int unsigned apb_served;
  bit request_write;
  bit request_judge;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic [31:0] served_data;
  logic served_error;
  realtime served_time;

  function automatic void judge_read(input logic [11:0] address, input logic [31:0] value, input logic error,
                                     input realtime sample_time);
    string seen;
    logic [11:0] base;
    base = {address[11:2], 2'b00};
    if (error !== (base > ADDR_DROPPED)) fail($sformatf("pslverr %0b reading %s", error, register_name(address)));
    case (base)
      ADDR_ID: if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
      ADDR_CONFIG: if (value != {24'h0, 4'd7, 2'b00, 2'(contexts)}) fail($sformatf("CONFIG reads %08h", value));
      ADDR_CONTROL: if (value[31:1] != 0) fail($sformatf("CONTROL reads %08h", value));
      default: begin
        if (base > ADDR_DROPPED) begin
          if (value != 0) fail($sformatf("%s reads %08h, expected 0", register_name(address), value));
        end else begin
          if (!snapshot_ok(address, value, sample_time, seen))
            fail($sformatf("%s reads %08h, recent model states:%s", register_name(address), value, seen));
          if (base == ADDR_STATUS && !clk_reset_bit_ok(value[0], sample_time))
            fail($sformatf("STATUS.clk_reset reads %0b", value[0]));
        end
      end
    endcase
  endfunction

  // The setup phase starts at the falling pclk edge after a request
  task automatic apb_server();
    int waits;
    forever begin
      wait (apb_requests != apb_served);
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : next_random(apb_random);
      pstrb = request_write ? request_strobe : 4'h0;
      pprot = 3'(next_random(apb_random));
      @(negedge pclk);
      penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1) break;
        if (!pclk_in_reset && waits == 0)
          fail($sformatf("pready low in the access phase to %s", register_name(request_address)));
        waits++;
        if (waits > 64) begin
          fail("APB transfer never completed");
          break;
        end
      end
      served_data = prdata;
      served_error = pslverr;
      served_time = $realtime;
      if ($isunknown(prdata) && !request_write) fail($sformatf("prdata unknown reading %s", register_name(request_address)));
      if ($isunknown(pslverr)) fail("pslverr unknown");
      if (!request_write) apb_reads++;
      if (trace) $display("trace %0.3f ns: APB %s %03h data %08h pslverr %0b after %0d waits", $realtime,
                          request_write ? "write" : "read", request_address, request_write ? request_data : served_data,
                          served_error, waits);
      if (request_judge) judge_read(request_address, served_data, served_error, served_time);
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      apb_served++;
    end
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit judge, output logic [31:0] read_data,
                              output logic error, output realtime sample_time);
    request_write = write;
    request_judge = judge;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    apb_requests++;
    wait (apb_served == apb_requests);
    read_data = served_data;
    error = served_error;
    sample_time = served_time;
  endtask

  // Background reads of random registers, judged against the model
  task automatic apb_background_loop();
    logic [31:0] value;
    logic error;
    realtime sample_time;
    logic [11:0] addresses[11];
    addresses = '{ADDR_ID, ADDR_CONFIG, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR, ADDR_FLAGS, ADDR_REDUCTIONS,
                  ADDR_ROWS, ADDR_HOLD_CYCLES, ADDR_DROPPED, 12'h028};
    forever begin
      @(negedge pclk);
      if (apb_background && !pclk_in_reset && pclk_judging) begin
        apb_busy = 1'b1;
        bus_transfer(1'b0, addresses[below(apb_random, 11)] | 12'(below(apb_random, 4)), 32'h0, 4'h0, 1'b1, value,
                     error, sample_time);
        apb_busy = 1'b0;
        repeat (below(apb_random, 4)) @(negedge pclk);
      end
    end
  endtask

  task automatic apb_take();
    apb_background = 1'b0;
    while (apb_busy) @(negedge pclk);
  endtask

  // Register jobs of the tests, run one at a time by apb_job_server
  localparam int JOB_READ = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_CHECK = 2;
  localparam int JOB_EXPECT = 3;
  localparam int JOB_CHECK_ALL = 4;
  localparam int JOB_CLEAR = 5;
  localparam int JOB_EXPECT_ERROR = 6;

  int unsigned jobs_requested;
  int unsigned jobs_done;
  int job_kind;
  logic [11:0] job_address;
  logic [31:0] job_data;
  logic [3:0] job_strobe;
  string job_text;
  logic [31:0] job_value;
  logic job_error;
  realtime job_time;

  // Wait until the snapshots have caught up with a quiet clk domain
  task automatic settle();
    @(posedge clk);
    #(snapshot_window() + 2.0 * pclk_period);
  endtask

  task automatic apb_job_server();
    logic [31:0] value;
    logic error;
    realtime sample_time;
    int polls;
    logic [11:0] addresses[8];
    addresses = '{ADDR_STATUS, ADDR_ERROR, ADDR_FLAGS, ADDR_REDUCTIONS, ADDR_ROWS, ADDR_HOLD_CYCLES, ADDR_DROPPED,
                  ADDR_CONTROL};
    forever begin
      wait (jobs_requested != jobs_done);
      case (job_kind)
        JOB_READ, JOB_WRITE, JOB_CHECK, JOB_EXPECT: begin
          bus_transfer(job_kind == JOB_WRITE, job_address, job_data, job_strobe, job_kind >= JOB_CHECK, value, error,
                       sample_time);
          if (job_kind == JOB_EXPECT && value != job_data)
            fail($sformatf("%s reads %08h, expected %08h", register_name(job_address), value, job_data));
        end
        JOB_CHECK_ALL: begin
          apb_take();
          settle();
          foreach (addresses[index]) bus_transfer(1'b0, addresses[index], 32'h0, 4'h0, 1'b1, value, error, sample_time);
          if (value != 0) fail("CONTROL.clear pending while idle");
        end
        JOB_CLEAR: begin
          // The clk domain must be quiet while the clear is pending
          apb_take();
          bus_transfer(1'b1, ADDR_CONTROL, 32'h1, 4'h1, 1'b0, value, error, sample_time);
          if (error) fail("pslverr writing CONTROL");
          polls = 0;
          do begin
            bus_transfer(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 1'b1, value, error, sample_time);
            polls++;
          end while (value[0] && polls < 40);
          if (value[0]) fail("CONTROL.clear still pending after 40 reads");
          clear_model();
        end
        JOB_EXPECT_ERROR: begin
          apb_take();
          settle();
          if (model_error != job_data[5:0])
            fail($sformatf("%s: bench model has ERROR %02h, the case expects %02h", job_text, model_error, job_data[5:0]));
          bus_transfer(1'b0, ADDR_ERROR, 32'h0, 4'h0, 1'b1, value, error, sample_time);
          if (value != job_data)
            fail($sformatf("%s: ERROR reads %02h, expected %02h", job_text, value, job_data[5:0]));
        end
        default: fail("unknown register job");
      endcase
      job_value = value;
      job_error = error;
      job_time = sample_time;
      jobs_done++;
    end
  endtask

  task automatic apb_job(input int kind, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input string text);
    job_kind = kind;
    job_address = address;
    job_data = data;
    job_strobe = strobe;
    job_text = text;
    jobs_requested++;
    wait (jobs_done == jobs_requested);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error,
                          output realtime sample_time);
    apb_job(JOB_READ, address, 32'h0, 4'h0, "");
    value = job_value;
    error = job_error;
    sample_time = job_time;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                              output realtime sample_time);
    apb_job(write ? JOB_WRITE : JOB_READ, address, data, strobe, "");
    read_data = job_value;
    error = job_error;
    sample_time = job_time;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic error);
    apb_job(JOB_WRITE, address, data, strobe, "");
    error = job_error;
  endtask

  // Read a register and judge it against the model
  task automatic apb_check(input logic [11:0] address, output logic [31:0] value);
    apb_job(JOB_CHECK, address, 32'h0, 4'h0, "");
    value = job_value;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] wanted);
    apb_job(JOB_EXPECT, address, wanted, 4'h0, "");
  endtask

  task automatic check_all_registers();
    apb_job(JOB_CHECK_ALL, 12'h0, 32'h0, 4'h0, "");
  endtask

  // Write CONTROL.clear and wait for it to act
  task automatic apb_clear();
    apb_job(JOB_CLEAR, 12'h0, 32'h0, 4'h0, "");
  endtask

  task automatic expect_error_bits(input logic [5:0] wanted, input string what);
    apb_job(JOB_EXPECT_ERROR, 12'h0, {26'h0, wanted}, 4'h0, what);
  endtask


  // ------------------------------------------------------------------
  // Sequencing helpers
  // ------------------------------------------------------------------

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic bit idle();
    return written_count >= plan.size() && first_count >= plan.size() && !vector_open && expected.size() == 0
           && (command_mode != COMMAND_AUTO || command_vector >= plan.size());
  endfunction

  task automatic wait_idle(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: not finished after %0d cycles (W%0d row %0d, V%0d, %0d results outstanding)", what,
                       limit_cycles, written_count, written_row, first_count, expected.size()));
        return;
      end
    end
  endtask

  // Hand the command port to the automatic driver, from the next vector to open
  task automatic resume_auto();
    @(negedge clk);
    #0.01;
    if (vector_open) fail("automatic commands resumed while a vector is open");
    command_vector = first_count;
    command_row = 0;
    command_orphans = 0;
    command_gap = 0;
    command_mode = COMMAND_AUTO;
  endtask

  task automatic run_plan(input int limit_cycles, input string what);
    writer_mode = WRITER_AUTO;
    if (command_mode != COMMAND_AUTO) resume_auto();
    wait_idle(limit_cycles, what);
  endtask

  // Failure pattern of vectors from base on, as the bench model decided it (F failed, D dropped, - exact)
  task automatic expect_outcomes(input int base, input string pattern, input string what);
    string seen;
    seen = "";
    for (int index = 0; index < pattern.len(); index++) begin
      if (outcome_dropped[(base + index) % RING]) seen = {seen, "D"};
      else if (outcome_failed[(base + index) % RING]) seen = {seen, "F"};
      else seen = {seen, "-"};
    end
    if (seen != pattern) fail($sformatf("%s: bench model outcomes %s, the case expects %s", what, seen, pattern));
  endtask

  // clk domain reset of the given length, from a falling clk edge
  task automatic pulse_rst_n(input real length_ns);
    realtime release_time;
    @(negedge clk);
    rst_n = 1'b0;
    release_time = $realtime + length_ns;
    while ($realtime < release_time - clk_period / 4.0) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic begin_rst_n(input real length_ns);
    fork
      pulse_rst_n(length_ns);
    join_none
    wait (rst_n === 1'b0);
  endtask

  task automatic begin_presetn(input int length_cycles);
    fork
      pulse_presetn(length_cycles);
    join_none
    wait (presetn === 1'b0);
  endtask

  task automatic pulse_presetn(input int length_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Minimum rst_n, counted in whole clk cycles
  function automatic real clk_reset_length();
    return clk_period * $ceil(clk_reset_min_ns / clk_period - 0.001);
  endfunction

  // After rst_n has fallen: a one-row write and an orphan command in the first cycle that takes a
  // transfer, and the first row of that vector in the next cycle, the earliest that rule 1 allows.
  // With held set, hold is high in the first two cycles instead and both commands follow.
  task automatic first_cycle_access(input bit held);
    plan_t vector;
    int saved_writer;
    int saved_command;
    wait (rst_n === 1'b1);
    vector = default_vector(1);
    vector.mask_kind = MASK_FULL;
    saved_writer = writer_mode;
    saved_command = command_mode;
    writer_mode = WRITER_MANUAL;
    command_mode = COMMAND_MANUAL;
    @(negedge clk);
    @(negedge clk);
    if (!clk_in_reset) fail("clk domain out of reset before the third edge with rst_n high");
    wr_valid = 1'b1;
    wr_last = 1'b1;
    for (int lane = 0; lane < 32; lane++) wr_data[32 * lane +: 32] = random_finite(test_random, 127, 10);
    junk_command();
    cmd_valid = !held;
    cmd_first = 1'b0;
    hold = held;
    @(negedge clk);
    if (clk_in_reset) fail("clk domain still in reset at the third edge with rst_n high");
    wr_valid = 1'b0;
    junk_command();
    if (written_count != 1) fail("the write in the first cycle after reset was not taken");
    if (held) begin
      @(negedge clk);
      hold = 1'b0;
      cmd_valid = 1'b1;
      cmd_first = 1'b0;
      @(negedge clk);
      junk_command();
      if (model_hold_cycles != 2) fail("hold in the first cycles after reset was not counted");
    end
    if (!model_error[ERROR_ORPHAN]) fail("the command in the first cycles after reset was not taken");
    push_vector(vector);
    command_now(1'b1, 1'b1, plan[0].tag, 1'b0);
    cmd_mask = 32'hFFFF_FFFF;
    @(negedge clk);
    junk_command();
    if (first_count != 1 || expected.size() != 1 || expected[0].failed)
      fail("the first row in the cycle after the first write was not taken as a legal vector");
    writer_mode = saved_writer;
    if (saved_command == COMMAND_AUTO) resume_auto();
    else command_mode = saved_command;
  endtask

  // After presetn has fallen: an APB read whose setup phase is the first cycle out of reset. The
  // first snapshot after the reset needs a request and an acknowledge across both clocks, so this
  // read must still find ROWS at zero, whatever the engine has counted.
  task automatic first_cycle_read();
    logic [31:0] value;
    logic error;
    realtime sample_time;
    wait (presetn === 1'b1);
    @(negedge pclk);
    apb_read(ADDR_ROWS, value, error, sample_time);
    if (value != 0 || error) fail($sformatf("first read after presetn: ROWS %08h pslverr %0b", value, error));
    apb_read(ADDR_ID, value, error, sample_time);
    if (value != ID_VALUE || error) fail($sformatf("second read after presetn: ID %08h pslverr %0b", value, error));
    apb_read(ADDR_CONTROL, value, error, sample_time);
    if (value != 0 || error) fail($sformatf("third read after presetn: CONTROL %08h pslverr %0b", value, error));
  endtask

  task automatic drive_idle_inputs();
    wr_valid = 1'b0;
    wr_last = 1'b0;
    wr_data = '0;
    junk_command();
    hold = 1'b0;
    res_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // Both resets from time zero, at their minimum lengths
  task automatic start_clean();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(clk_reset_length() + 0.1);
    rst_n = 1'b1;
    presetn = 1'b1;
    first_cycle_access(1'b0);
    wait (pclk_judging && !pclk_in_reset);
    pclk_cycles(2);
    read_config();
  endtask

  // The model follows the context count that CONFIG reports. Only the vector of the first cycles
  // after reset, which took context 0, may have opened before.
  task automatic read_config();
    logic [31:0] value;
    logic error;
    realtime sample_time;
    apb_read(ADDR_CONFIG, value, error, sample_time);
    if (value[1:0] == 2'd0 || value[7:4] != 4'd7 || value[31:8] != 0 || value[3:2] != 0 || error)
      fail($sformatf("CONFIG reads %08h", value));
    if (value[1:0] != 2'd0) contexts = int'(value[1:0]);
    $display("CONFIG contexts %0d", contexts);
    if (first_count > 1) fail("CONFIG read after the second vector opened");
    next_context = first_count % contexts;
  endtask

  // Drive one command at the next falling edge
  task automatic command_cycle(input bit first, input bit last, input logic [7:0] tag, input bit with_hold);
    @(negedge clk);
    command_now(first, last, tag, with_hold);
  endtask

  function automatic void command_now(input bit first, input bit last, input logic [7:0] tag, input bit with_hold);
    cmd_valid = 1'b1;
    cmd_first = first;
    cmd_last = last;
    cmd_mask = next_random(command_random) | 32'h0001_0001;
    cmd_tag = tag;
    cmd_seed = random_finite(command_random, 127, 20);
    hold = with_hold;
  endfunction

  task automatic quiet_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      junk_command();
      hold = 1'b0;
    end
  endtask

  task automatic hold_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      junk_command();
      hold = 1'b1;
    end
  endtask

  // Rows of plan vector index, one per cycle
  task automatic send_vector(input int index, input int rows, input bit last);
    for (int row = 0; row < rows; row++) command_cycle(row == 0, last && row == rows - 1, plan[index].tag, 1'b0);
  endtask

  task automatic wait_written(input int count);
    int waited;
    waited = 0;
    while (written_count < count) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("W%0d never ended", count - 1));
        return;
      end
    end
  endtask

  // Stop at the falling edge before the edge that takes the last row of W index
  task automatic wait_last_write(input int index);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      #0.01;
      junk_command();
      hold = 1'b0;
      if (written_count == index && wr_valid && wr_last && wr_ready) return;
      if (++waited > 3000) begin
        fail($sformatf("the last row of W%0d was never offered", index));
        return;
      end
    end
  endtask

  // Change writer_release away from the falling edge, where the writer reads it
  task automatic release_writer();
    @(posedge clk);
    writer_release = 1'b1;
  endtask

  task automatic push_rows(input int rows, input int count);
    for (int index = 0; index < count; index++) push_vector(random_vector(test_random, rows));
  endtask

  // Legal vectors through the automatic driver, then back to manual commands
  task automatic legal_vectors(input int count, input int rows);
    push_rows(rows, count);
    run_plan(count * (rows + 40) + 400, "legal vectors");
    command_mode = COMMAND_MANUAL;
    quiet_cycles(1);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_cases(input string files[$]);
    foreach (files[file_index]) begin
      load_cases(files[file_index]);
      foreach (case_offsets[case_index]) begin
        check_case_model(case_offsets[case_index]);
        push_vector(case_vector(case_offsets[case_index]));
        while (plan.size() - first_count > 24) @(posedge clk);
      end
      run_plan(200000, files[file_index]);
    end
    check_all_registers();
  endtask

  // Each special value alone in each element and in every context, and +0 alone among -0 terms. It
  // sits in row 0, so its flag is kept in the lane's context while rows 1 and 2 are added. Vectors
  // take the contexts in turn, so each case is sent once for every context.
  task automatic lone_specials();
    logic [31:0] words[5];
    plan_t vector;
    words = '{POSITIVE_INF, NEGATIVE_INF, CANONICAL_NAN, 32'hFF80_0001, 32'h0000_0000};
    foreach (words[kind]) begin
      for (int lane = 0; lane < 32; lane++) begin
        for (int context_index = 0; context_index < contexts; context_index++) begin
          vector = default_vector(3);
          vector.data_kind = DATA_LONE_SPECIAL;
          vector.mask_kind = MASK_FULL;
          vector.special_lane = lane;
          vector.special_word = words[kind];
          vector.seed = words[kind] == 32'h0 ? NEGATIVE_ZERO : random_finite(test_random, 127, 20);
          push_vector(vector);
        end
      end
      run_plan(4000, "lone special values");
    end
    check_all_registers();
  endtask

  // A held close fails a vector with a command under hold right after its last row was read, and
  // the hold lasts into the cycle that takes the refill's first row, which then meets a void
  // re-read. The vector after it is short, so the writer already waits for the bank. The command
  // is the vector's own last row or, when the vector is left open, the next first row.
  task automatic random_traffic(input int count, input bit errors, input int held_close_rate);
    plan_t vector;
    int short_rows;
    bit held_first;
    bit left_open;
    short_rows = 0;
    held_first = 1'b0;
    left_open = 1'b0;
    for (int index = 0; index < count; index++) begin
      vector = random_vector(test_random, random_length(test_random));
      if (chance(test_random, 80)) vector.command_rows = 1 + int'(below(test_random, vector.rows));
      if (chance(test_random, 20)) vector.gap = int'(below(test_random, 40));
      if (vector.rows == 256 && chance(test_random, 300)) vector.wr_last_low = 1'b1;

      // Short vector after a held close
      if (short_rows > 0) begin
        vector.rows = 1 + int'(below(test_random, short_rows));
        vector.command_rows = vector.rows;
        vector.gap = 0;
        if (held_first) begin
          vector.hold_row = 0;
          vector.hold_after = 1 + int'(below(test_random, 3));
        end
        short_rows = 0;
        held_first = 1'b0;
      end else if (index < count - 2 && chance(test_random, held_close_rate)) begin
        if (vector.rows < 6) vector.rows = 6 + int'(below(test_random, 27));
        vector.command_rows = vector.rows;
        short_rows = vector.rows / 2 < 8 ? vector.rows / 2 : 8;
        held_first = chance(test_random, 500);
        if (held_first) begin
          vector.no_last = 1'b1;
        end else begin
          vector.hold_row = vector.command_rows - 1;
          vector.hold_after = 1 + int'(below(test_random, 3));
        end
      end else if (errors && index < count - 1 && chance(test_random, 150)) begin
        case (below(test_random, 6))
          0: begin
            vector.early = 1'b1;
            vector.early_rows = int'(below(test_random, vector.rows));
          end
          1: vector.command_rows = vector.rows + 1 + int'(below(test_random, 3));
          2: vector.tight = 1'b1;
          3: vector.hold_row = int'(below(test_random, vector.command_rows));
          4: begin
            vector.no_last = 1'b1;
            vector.command_rows = 1 + int'(below(test_random, vector.rows));
          end
          // Orphans wait until no vector is open, which never comes after a vector left open
          default: if (!left_open) vector.orphans = 1 + int'(below(test_random, 3));
        endcase
      end
      left_open = vector.no_last;
      push_vector(vector);
      while (plan.size() - first_count > 12) @(posedge clk);
    end
  endtask

  task automatic test_random_traffic(input int count, input bit errors, input bit stress, input int held_close_rate);
    writer_gap_rate = stress ? 200 : 60;
    row_gap_rate = stress ? 60 : 20;
    vector_gap_rate = 100;
    hold_rate = stress ? 25 : 8;
    ready_mode = READY_RANDOM;
    ready_low_rate = stress ? 60 : 15;
    writer_mode = WRITER_AUTO;
    if (command_mode != COMMAND_AUTO) resume_auto();
    apb_background = 1'b1;
    random_traffic(count, errors, held_close_rate);
    hold_rate = 0;
    ready_mode = READY_HIGH;
    wait_idle(400000, "random traffic");
    $display("random traffic: %0d writes went ahead of a void re-read", void_rereads);
    if (void_rereads == 0) fail("random traffic: no write went ahead of a void re-read");
    check_all_registers();
    apb_clear();
    check_all_registers();
    if (errors) failed_rows_at_switch();
  endtask

  // Failed vectors with a hold around their last command while the writer waits to refill their
  // bank. Their rows from the failing one on are never read, so no write may wait behind a re-read
  // of them, and ROWS counts only the rows before the failure.
  task automatic failed_rows_at_switch();
    plan_t vector;
    int lengths[4];
    lengths = '{1, 2, 3, 5};
    writer_gap_rate = 0;
    row_gap_rate = 0;
    vector_gap_rate = 0;
    apb_background = 1'b1;
    foreach (lengths[length_index]) begin
      for (int offset = -1; offset <= 3; offset++) begin
        for (int kind = 0; kind < 3; kind++) begin
          vector = random_vector(test_random, lengths[length_index]);
          vector.hold_offset = offset;
          vector.hold_length = 1 + int'(below(test_random, 2));
          case (kind)
            0: vector.hold_row = int'(below(test_random, vector.rows));
            1: vector.command_rows = vector.rows + 1;
            default: begin
              vector.early = 1'b1;
              vector.early_rows = int'(below(test_random, vector.rows));
            end
          endcase
          push_vector(vector);
          push_vector(random_vector(test_random, lengths[length_index]));
        end
      end
    end
    run_plan(40000, "failed vectors at the bank switch");
    $display("failed vectors at the bank switch: %0d writes met a held row that was not read", skipped_rereads);
    if (skipped_rereads == 0) fail("no write met a held row of a failed vector");
    check_all_registers();
  endtask

  // Back-to-back vectors of one length at the fastest legal rate
  task automatic back_to_back(input int rows, input int count);
    int start;
    longint spacing;
    plan_t vector;
    start = plan.size();
    for (int index = 0; index < count; index++) begin
      vector = random_vector(test_random, rows);
      if (index % 3 == 0) vector.mask_kind = MASK_FULL;
      push_vector(vector);
    end
    run_plan(count * (rows + 8) + 400, $sformatf("%0d-row vectors", rows));
    // One context makes each first row wait for the previous vector's drain
    spacing = contexts == 1 ? rows + 4 : (rows > 5 ? rows : 5);
    for (int index = start + 3; index < start + count; index++) begin
      if (first_cycle[index % RING] - first_cycle[(index - 1) % RING] != spacing) begin
        fail($sformatf("%0d-row vectors: first rows %0d cycles apart, the rules allow %0d", rows,
                       first_cycle[index % RING] - first_cycle[(index - 1) % RING], spacing));
        break;
      end
    end
    if (rows == 5) begin
      $display("five-row vectors: %0d rows in %0d cycles", (count - 3) * 5,
               last_cycle_of[(start + count - 1) % RING] - first_cycle[(start + 3) % RING] + 1);
    end
  endtask

  task automatic test_back_to_back();
    int lengths[4];
    plan_t vector;
    lengths = '{1, 4, 5, 256};
    ready_mode = READY_HIGH;
    latency_count = 0;
    back_to_back(1, 40);
    back_to_back(4, 40);
    back_to_back(5, 60);
    back_to_back(256, 5);
    for (int index = 0; index < 40; index++) begin
      vector = random_vector(test_random, lengths[below(test_random, 4)]);
      push_vector(vector);
    end
    run_plan(20000, "mixed lengths");
    if (latency_count < 100) fail($sformatf("result latency measured on only %0d vectors", latency_count));
    check_all_registers();
  endtask

  task automatic test_workload();
    plan_t vector;
    int count;
    longint first;
    longint last;
    int elements_per_kcycle;
    int expected_per_kcycle;
    count = 14;
    ready_mode = READY_HIGH;
    for (int index = 0; index < count; index++) begin
      vector = default_vector(256);
      vector.data_kind = DATA_WIDE;
      vector.mask_kind = MASK_FULL;
      vector.seed = random_finite(test_random, 127, 60);
      push_vector(vector);
    end
    handshake_cycles.delete();
    latency_max = 0;
    latency_count = 0;
    run_plan(count * 300 + 400, "workload");
    if (handshake_cycles.size() != count) begin
      fail($sformatf("workload: %0d results for %0d vectors", handshake_cycles.size(), count));
    end else begin
      first = handshake_cycles[2];
      last = handshake_cycles[count - 1];
      elements_per_kcycle = int'((longint'(count - 3) * 8192 * 1000) / (last - first));
      $display("FIGURE elements_per_kcycle %0d", elements_per_kcycle);
      $display("FIGURE latency_cycles %0d", latency_max);
      // One context makes each 256-row vector wait four cycles for the drain
      expected_per_kcycle = contexts == 1 ? 8192 * 1000 / 260 : 32000;
      if (elements_per_kcycle < expected_per_kcycle)
        fail($sformatf("workload: %0d elements per 1,000 cycles, expected %0d", elements_per_kcycle,
                       expected_per_kcycle));
      if (latency_count < count - 1)
        fail($sformatf("workload: latency measured on %0d of %0d vectors", latency_count, count));
    end
    check_all_registers();
  endtask

  // Hold in every cycle position around the bank switch, with the writer waiting
  task automatic test_hold();
    plan_t vector;
    int lengths[5];
    lengths = '{1, 2, 5, 7, 3};
    ready_mode = READY_HIGH;
    foreach (lengths[length_index]) begin
      for (int offset = -3; offset <= 7; offset++) begin
        for (int length = 1; length <= 3; length++) begin
          if (offset <= 1 - lengths[length_index]) continue;
          vector = random_vector(test_random, lengths[length_index]);
          vector.mask_kind = MASK_FULL;
          vector.hold_offset = offset;
          vector.hold_length = length;
          push_vector(vector);
        end
      end
      run_plan(20000, $sformatf("hold around %0d-row vectors", lengths[length_index]));
    end

    // Around the switch between full banks
    for (int offset = -2; offset <= 4; offset++) begin
      for (int length = 1; length <= 3; length += 2) begin
        vector = random_vector(test_random, 256);
        vector.mask_kind = MASK_FULL;
        vector.hold_offset = offset;
        vector.hold_length = length;
        push_vector(vector);
      end
    end
    run_plan(8000, "hold around 256-row vectors");
    hold_rate = 40;
    ready_mode = READY_RANDOM;
    ready_low_rate = 20;
    for (int index = 0; index < 60; index++) push_vector(random_vector(test_random, random_length(test_random) % 40 + 1));
    run_plan(40000, "random hold");
    hold_rate = 0;
    ready_mode = READY_HIGH;
    check_all_registers();
  endtask

  // ------------------------------------------------------------------
  // Broken issue rules
  // ------------------------------------------------------------------

  // Called at the falling edge before cycle m+2 (taken low) or m+3 (taken high) of a void re-read
  // case. The refill's one row must be taken in cycle m+2, and wr_ready must be high in cycle m+3
  // although the row path is frozen at that edge.
  task automatic expect_refill(input int base, input bit taken, input string what);
    if (written_count != base + (taken ? 3 : 2))
      fail($sformatf("%s: W%0d %s in cycle %0d", what, base + 2, taken ? "not taken" : "already taken", cycle));
    if (!taken) return;
    @(posedge clk);
    #0.01;
    if (!wr_ready_sampled) fail($sformatf("%s: wr_ready low in cycle %0d behind a void re-read", what, cycle));
  endtask

  task automatic close_scenario(input logic [5:0] wanted, input string what);
    quiet_cycles(30);
    legal_vectors(2, 3);
    expect_error_bits(wanted, what);
    check_all_registers();
    apb_clear();
    check_all_registers();
  endtask

  // rst_n alone with both ports quiet, so written vectors and first rows are numbered from 0 again
  task automatic restart_numbering();
    command_mode = COMMAND_MANUAL;
    quiet_cycles(1);
    begin_rst_n(clk_reset_length());
    wait (rst_n === 1'b1);
    do @(negedge clk); while (clk_in_reset);
    if (written_count != 0 || first_count != 0 || plan.size() != 0) fail("bench model: numbering not restarted by rst_n");
  endtask

  // First rows of one-row vectors (or of open vectors), each as soon as fewer than eight results
  // are outstanding
  task automatic early_vectors(input int count, input bit last);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      junk_command();
      hold = 1'b0;
      if (expected.size() < QUEUE_DEPTH) begin
        command_now(1'b1, last, next_tag, 1'b0);
        next_tag = next_tag + 8'd1;
        sent++;
      end
    end
    quiet_cycles(1);
  endtask

  // With res_ready low, one-row first rows every cycle until one meets eight outstanding results
  task automatic drop_at_full_queue();
    logic [31:0] dropped_before;
    dropped_before = model_dropped;
    ready_mode = READY_LOW;
    forever begin
      @(negedge clk);
      command_now(1'b1, 1'b1, next_tag, 1'b0);
      next_tag = next_tag + 8'd1;
      if (expected.size() >= QUEUE_DEPTH) break;
    end
    quiet_cycles(1);
    ready_mode = READY_HIGH;
    if (model_dropped != dropped_before + 1) fail("bench model: no first row dropped at a full queue");
  endtask

  task automatic wait_results(input string what);
    int waited;
    waited = 0;
    while (expected.size() > 0) begin
      @(negedge clk);
      if (++waited > 2000) begin
        fail($sformatf("%s: %0d results still outstanding", what, expected.size()));
        return;
      end
    end
  endtask

  // One-row written vectors with full masks, offered back to back. Each must be taken in the cycle
  // after the one before.
  task automatic stream_one_row_vectors(input int count, input string what);
    plan_t vector;
    int start;
    start = written_count;
    for (int index = 0; index < count; index++) begin
      vector = random_vector(test_random, 1);
      vector.mask_kind = MASK_FULL;
      vector.special_rate = 0;
      push_vector(vector);
    end
    wait_written(start + 1);
    for (int index = 2; index <= count; index++) begin
      @(negedge clk);
      if (written_count != start + index) begin
        fail($sformatf("%s: W%0d not taken in the cycle after W%0d ended", what, start + index - 1, start + index - 2));
        return;
      end
    end
  endtask

  // STATUS[5:1] once the snapshots have caught up with a quiet engine, judged by the model and
  // against the value that the case expects
  task automatic expect_status(input logic [5:1] wanted, input string what);
    logic [31:0] value;
    apb_take();
    settle();
    apb_check(ADDR_STATUS, value);
    if (value[5:1] != wanted) fail($sformatf("%s: STATUS reads %03h, expected %02h in bits 5 to 1", what, value, {wanted, 1'b0}));
  endtask

  // Pairing limit: first rows far ahead of the writer, one beyond the limit in the last two cases
  task automatic pairing_cases();
    int start;
    longint cycles;
    int elements_per_kcycle;
    logic [7:0] tag;

    // 513 early first rows pair with W0 to W512, so W0 to W514 are taken back to back, and
    // 256-row vectors after them run on both ports without a gap
    restart_numbering();
    early_vectors(513, 1'b1);
    stream_one_row_vectors(515, "515 written vectors after 513 early first rows");
    start = plan.size();
    back_to_back(256, 6);
    cycles = first_cycle[(start + 5) % RING] - first_cycle[(start + 2) % RING];
    elements_per_kcycle = int'(longint'(3 * 256 * 32 * 1000) / cycles);
    $display("256-row vectors after 513 early first rows: %0d elements per 1,000 cycles", elements_per_kcycle);
    if (elements_per_kcycle < (contexts == 1 ? 8192 * 1000 / 260 : 32000))
      fail($sformatf("256-row vectors after 513 early first rows: %0d elements per 1,000 cycles", elements_per_kcycle));
    close_scenario(6'b000001, "515 written vectors after 513 early first rows");

    // The same first rows with W0 to W512 written: both banks are free, and a first row for W513
    // fails as early
    restart_numbering();
    early_vectors(513, 1'b1);
    stream_one_row_vectors(513, "513 written vectors after 513 early first rows");
    wait_results("513 early first rows");
    expect_status({BANK_FREE, BANK_FREE, 1'b0}, "513 written vectors after 513 early first rows");
    expect_error_bits(6'b000001, "513 early first rows");
    apb_clear();
    @(negedge clk);
    command_now(1'b1, 1'b1, next_tag, 1'b0);
    next_tag = next_tag + 8'd1;
    cmd_mask = 32'hFFFF_FFFF;
    cmd_seed = 32'h0;
    quiet_cycles(1);
    expect_outcomes(513, "F", "first row for W513 before it is written");
    wait_results("first row for W513 before it is written");
    expect_status({BANK_FREE, BANK_FREE, 1'b0}, "first row for W513 before it is written");
    legal_vectors(3, 4);
    close_scenario(6'b000001, "first row for W513 before it is written");

    // 1,024 early first rows, one of them dropped, which still pairs. The next is beyond the limit,
    // like those that fill the queue again and one more that is dropped. Once the writer has caught
    // up, the next first row takes W1024.
    restart_numbering();
    early_vectors(600, 1'b1);
    drop_at_full_queue();
    early_vectors(PAIRING_LIMIT - first_count, 1'b1);
    tag = next_tag;
    early_vectors(1, 1'b1);
    if (first_count != PAIRING_LIMIT || open_paired) fail("bench model: a first row beyond the pairing limit was paired");
    drop_at_full_queue();
    if (first_count != PAIRING_LIMIT) fail("bench model: a dropped first row beyond the pairing limit was paired");
    wait_results("first rows beyond the pairing limit");

    // An odd count beyond the limit, so a bank pointer that also counted them would point at W1025
    if ((next_tag - tag) % 2 == 0) early_vectors(1, 1'b1);
    wait_results("first rows beyond the pairing limit");
    expect_error_bits(6'b000101, "first rows beyond the pairing limit");
    stream_one_row_vectors(PAIRING_LIMIT + 2, "written vectors after first rows beyond the pairing limit");
    expect_status({BANK_FULL, BANK_FULL, 1'b0}, "written vectors after first rows beyond the pairing limit");
    run_plan(400, "first rows after the writer caught up");
    expect_outcomes(PAIRING_LIMIT, "--", "first rows after the writer caught up");
    close_scenario(6'b000101, "first rows beyond the pairing limit");

    // A first row beyond the limit that closes the open paired V1023 and stays open while the writer
    // catches up. Its rows are beyond only at the 257th, and closing it frees no bank for W1026.
    restart_numbering();
    early_vectors(PAIRING_LIMIT - 1, 1'b1);
    early_vectors(1, 1'b0);
    tag = next_tag;
    early_vectors(1, 1'b0);
    if (first_count != PAIRING_LIMIT || open_paired || !vector_open || model_error != 6'b010001)
      fail("bench model: the first row beyond the pairing limit did not close V1023 and open unpaired");
    expect_outcomes(PAIRING_LIMIT - 1, "F", "first row beyond the pairing limit while V1023 is open");
    wait_results("first row beyond the pairing limit while V1023 is open");
    check_all_registers();
    stream_one_row_vectors(PAIRING_LIMIT + 2, "written vectors while a vector beyond the pairing limit is open");
    expect_status({BANK_FULL, BANK_FULL, 1'b1}, "written vectors while a vector beyond the pairing limit is open");
    expect_error_bits(6'b010001, "first row beyond the pairing limit while V1023 is open");
    apb_clear();
    push_rows(2, 2);
    for (int row = 1; row < 256; row++) command_cycle(1'b0, 1'b0, tag, 1'b0);
    quiet_cycles(1);
    expect_error_bits(6'b000000, "256 rows of a vector beyond the pairing limit");
    command_cycle(1'b0, 1'b1, tag, 1'b0);
    quiet_cycles(4);
    if (written_count != PAIRING_LIMIT + 2) fail("bench model: W1026 taken before the first row for W1024");
    expect_status({BANK_FULL, BANK_FULL, 1'b0}, "257 rows of a vector beyond the pairing limit");
    expect_error_bits(6'b000001, "257 rows of a vector beyond the pairing limit");
    run_plan(2000, "vectors after a vector beyond the pairing limit");
    expect_outcomes(PAIRING_LIMIT, "----", "vectors after a vector beyond the pairing limit");
    close_scenario(6'b000001, "257 rows of a vector beyond the pairing limit");
  endtask

  task automatic test_rules();
    int base;
    writer_mode = WRITER_AUTO;
    ready_mode = READY_HIGH;
    legal_vectors(2, 4);
    apb_clear();

    // Rule 1: a first row in the cycle that takes wr_last fails, one cycle later it is exact
    base = plan.size();
    push_rows(3, 2);
    plan[base + 1].write_pause = 2;
    wait_last_write(base);
    command_now(1'b1, 1'b0, plan[base].tag, 1'b0);
    command_cycle(1'b0, 1'b0, plan[base].tag, 1'b0);
    command_cycle(1'b0, 1'b1, plan[base].tag, 1'b0);
    quiet_cycles(8);
    release_writer();
    wait_last_write(base + 1);
    writer_release = 1'b0;
    quiet_cycles(1);
    send_vector(base + 1, 3, 1'b1);
    close_scenario(6'b000001, "first row in the cycle of wr_last");
    expect_outcomes(base, "F---", "first row in the cycle of wr_last");

    // Twelve commands for a ten-row bank
    base = plan.size();
    push_rows(10, 1);
    wait_written(base + 1);
    send_vector(base, 12, 1'b1);
    close_scenario(6'b000001, "twelve commands for ten rows");
    expect_outcomes(base, "F--", "twelve commands for ten rows");

    // 258 row commands for 256 written rows, then 257 while the 256 rows are still written
    base = plan.size();
    push_rows(256, 1);
    wait_written(base + 1);
    send_vector(base, 258, 1'b1);
    close_scenario(6'b000001, "258 commands for 256 rows");
    expect_outcomes(base, "F--", "258 commands for 256 rows");
    base = plan.size();
    push_rows(256, 1);
    plan[base].write_pause = 100;
    wait (written_count == base && written_row == 100);
    send_vector(base, 257, 1'b1);
    quiet_cycles(4);
    release_writer();
    wait_written(base + 1);
    writer_release = 1'b0;
    close_scenario(6'b000001, "257 commands while 256 rows are written");
    expect_outcomes(base, "F--", "257 commands while 256 rows are written");

    // An early vector whose bank is still filling: rows 11 to 20 arrive after all of its commands
    base = plan.size();
    push_rows(20, 1);
    plan[base].write_pause = 10;
    wait (written_count == base && written_row == 10);
    send_vector(base, 20, 1'b1);
    quiet_cycles(4);
    release_writer();
    wait_written(base + 1);
    writer_release = 1'b0;
    legal_vectors(3, 20);
    close_scenario(6'b000001, "early vector while its bank fills");
    expect_outcomes(base, "F-----", "early vector while its bank fills");

    // Last rows four cycles apart, then five
    base = plan.size();
    push_rows(1, 4);
    wait_written(base + 2);
    send_vector(base, 1, 1'b1);
    quiet_cycles(3);
    send_vector(base + 1, 1, 1'b1);
    quiet_cycles(8);
    wait_written(base + 4);
    send_vector(base + 2, 1, 1'b1);
    quiet_cycles(4);
    send_vector(base + 3, 1, 1'b1);
    close_scenario(6'b000010, "last rows four cycles apart");
    expect_outcomes(base, "-F--", "last rows four and five cycles apart");

    // One-row vectors at cycles 0, 1, 5, 6 and 10
    base = plan.size();
    push_rows(1, 5);
    wait_written(base + 2);
    send_vector(base, 1, 1'b1);
    send_vector(base + 1, 1, 1'b1);
    quiet_cycles(3);
    send_vector(base + 2, 1, 1'b1);
    send_vector(base + 3, 1, 1'b1);
    quiet_cycles(3);
    send_vector(base + 4, 1, 1'b1);
    close_scenario(6'b000010, "one-row vectors at 0, 1, 5, 6, 10");
    expect_outcomes(base, "-F-F-", "one-row vectors at 0, 1, 5, 6, 10");

    // Multi-row vectors whose last rows are four, then five cycles apart
    base = plan.size();
    push_rows(3, 1);
    push_rows(4, 1);
    push_rows(3, 1);
    push_rows(5, 1);
    wait_written(base + 2);
    send_vector(base, 3, 1'b1);
    send_vector(base + 1, 4, 1'b1);
    quiet_cycles(8);
    wait_written(base + 4);
    send_vector(base + 2, 3, 1'b1);
    send_vector(base + 3, 5, 1'b1);
    close_scenario(6'b000010, "three-row then four-row vector");
    expect_outcomes(base, contexts == 1 ? "-F-F" : "-F--", "three-row then four-row vector");

    // Held cycles do not count towards the five
    base = plan.size();
    push_rows(1, 4);
    wait_written(base + 2);
    send_vector(base, 1, 1'b1);
    hold_cycles(2);
    quiet_cycles(3);
    send_vector(base + 1, 1, 1'b1);
    quiet_cycles(8);
    wait_written(base + 4);
    send_vector(base + 2, 1, 1'b1);
    hold_cycles(1);
    quiet_cycles(4);
    send_vector(base + 3, 1, 1'b1);
    close_scenario(6'b000010, "held cycles between last rows");
    expect_outcomes(base, "-F--", "held cycles between last rows");

    // A first row while its context is still draining, after a vector that failed at its last row.
    // The third vector refills the first one's bank, so it has three rows to end in time. Five
    // vectors take a context per round, so with two contexts the two rounds test both.
    for (int round = 0; round < 2; round++) begin
      base = plan.size();
      push_rows(1, 1);
      push_rows(2, 1);
      push_rows(3, 1);
      push_rows(1, 1);
      wait_written(base + 2);
      send_vector(base, 1, 1'b1);
      send_vector(base + 1, 2, 1'b1);
      quiet_cycles(1);
      send_vector(base + 2, 3, 1'b1);
      quiet_cycles(1);
      send_vector(base + 3, 1, 1'b1);
      close_scenario(6'b000010, "first row while its context drains");
      expect_outcomes(base, contexts == 3 ? "-F-F--" : "-FF---", "first row while its context drains");
    end

    // Eight results outstanding: a ninth first row is dropped and returns nothing
    ready_mode = READY_LOW;
    base = plan.size();
    push_rows(2, 8);
    resume_auto();
    while (first_count < base + 8 || vector_open) @(posedge clk);
    command_mode = COMMAND_MANUAL;
    quiet_cycles(40);
    if (expected.size() != 8) fail($sformatf("queue case: %0d results outstanding, expected 8", expected.size()));
    push_rows(2, 1);
    wait_written(base + 9);
    command_cycle(1'b1, 1'b0, plan[base + 8].tag, 1'b0);
    command_cycle(1'b0, 1'b0, plan[base + 8].tag, 1'b1);
    command_cycle(1'b0, 1'b0, plan[base + 8].tag, 1'b0);
    command_cycle(1'b0, 1'b1, plan[base + 8].tag, 1'b0);
    quiet_cycles(12);

    // A handshake in the cycle of a first row frees nothing for it
    ready_mode = READY_MANUAL;
    push_rows(2, 1);
    wait_written(base + 10);
    @(negedge clk);
    res_ready = 1'b1;
    command_now(1'b1, 1'b0, plan[base + 9].tag, 1'b0);
    @(negedge clk);
    res_ready = 1'b0;
    command_now(1'b0, 1'b1, plan[base + 9].tag, 1'b0);
    quiet_cycles(12);
    push_rows(2, 1);
    wait_written(base + 11);
    send_vector(base + 10, 2, 1'b1);
    quiet_cycles(30);
    if (expected.size() != 8) fail($sformatf("queue case: %0d results outstanding, expected 8", expected.size()));

    // One cycle after a handshake the place is free
    push_rows(2, 1);
    wait_written(base + 12);
    @(negedge clk);
    junk_command();
    res_ready = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;
    command_now(1'b1, 1'b0, plan[base + 11].tag, 1'b0);
    command_cycle(1'b0, 1'b1, plan[base + 11].tag, 1'b0);
    quiet_cycles(30);
    if (expected.size() != 8) fail($sformatf("queue case: %0d results outstanding, expected 8", expected.size()));
    ready_mode = READY_HIGH;
    close_scenario(6'b000100, "ninth outstanding first row");
    expect_outcomes(base, "--------DD--", "ninth outstanding first row");
    if (model_dropped != 0) fail("bench model: DROPPED not cleared");

    // A command under hold just after a bank switch, so the refill's one row waits behind the
    // re-read of the drained bank when its vector's first row comes
    base = plan.size();
    push_rows(1, 3);
    wait_written(base + 2);
    send_vector(base, 1, 1'b1);
    command_cycle(1'b1, 1'b1, plan[base + 1].tag, 1'b1);
    command_cycle(1'b1, 1'b1, plan[base + 2].tag, 1'b0);
    close_scenario(6'b001011, "first row while its write waits behind a re-read");
    expect_outcomes(base, "-FF--", "first row while its write waits behind a re-read");
    base = plan.size();
    push_rows(1, 3);
    wait_written(base + 2);
    send_vector(base, 1, 1'b1);
    command_cycle(1'b1, 1'b1, plan[base + 1].tag, 1'b1);
    hold_cycles(1);
    command_cycle(1'b1, 1'b1, plan[base + 2].tag, 1'b0);
    close_scenario(6'b001011, "first row while its write waits behind two re-reads");
    expect_outcomes(base, "-FF--", "first row while its write waits behind two re-reads");

    // A void re-read. The last row of a two-row vector fails under hold and releases its bank, and
    // the next vector comes under hold in the cycle that takes the refill's one row. The re-read at
    // the next edge is of the failed vector's first row, so the write goes ahead of it and the
    // refill's own vector is exact.
    base = plan.size();
    push_rows(2, 1);
    push_rows(1, 2);
    wait_written(base + 2);
    command_cycle(1'b1, 1'b0, plan[base].tag, 1'b0);
    command_cycle(1'b0, 1'b1, plan[base].tag, 1'b1);
    command_cycle(1'b1, 1'b1, plan[base + 1].tag, 1'b1);
    expect_refill(base, 1'b0, "void re-read after a last row under hold");
    command_cycle(1'b1, 1'b1, plan[base + 2].tag, 1'b0);
    expect_refill(base, 1'b1, "void re-read after a last row under hold");
    close_scenario(6'b001000, "void re-read after a last row under hold");
    expect_outcomes(base, "FF---", "void re-read after a last row under hold");

    // The same with the vector closed as open by a first row under hold, and two held cycles
    base = plan.size();
    push_rows(2, 1);
    push_rows(1, 2);
    wait_written(base + 2);
    command_cycle(1'b1, 1'b0, plan[base].tag, 1'b0);
    command_cycle(1'b1, 1'b1, plan[base + 1].tag, 1'b1);
    hold_cycles(1);
    expect_refill(base, 1'b0, "void re-read after a first row while open");
    hold_cycles(1);
    expect_refill(base, 1'b1, "void re-read after a first row while open");
    command_cycle(1'b1, 1'b1, plan[base + 2].tag, 1'b0);
    close_scenario(6'b011000, "void re-read after a first row while open");
    expect_outcomes(base, "FF---", "void re-read after a first row while open");

    // Commands while hold is high: on a first row, a middle row and a last row
    base = plan.size();
    push_rows(1, 1);
    push_rows(3, 2);
    wait_written(base + 2);
    command_cycle(1'b1, 1'b1, plan[base].tag, 1'b1);
    quiet_cycles(8);
    command_cycle(1'b1, 1'b0, plan[base + 1].tag, 1'b0);
    command_cycle(1'b0, 1'b0, plan[base + 1].tag, 1'b1);
    command_cycle(1'b0, 1'b1, plan[base + 1].tag, 1'b0);
    quiet_cycles(8);
    wait_written(base + 3);
    command_cycle(1'b1, 1'b0, plan[base + 2].tag, 1'b0);
    command_cycle(1'b0, 1'b0, plan[base + 2].tag, 1'b0);
    command_cycle(1'b0, 1'b1, plan[base + 2].tag, 1'b1);
    close_scenario(6'b001000, "commands while hold is high");
    expect_outcomes(base, "FFF--", "commands while hold is high");

    // A first row while a vector is open
    base = plan.size();
    push_rows(10, 1);
    push_rows(4, 1);
    wait_written(base + 2);
    send_vector(base, 4, 1'b0);
    send_vector(base + 1, 4, 1'b1);
    close_scenario(6'b010000, "first row while a vector is open");
    expect_outcomes(base, "F---", "first row while a vector is open");

    // Rows with no vector open
    base = plan.size();
    command_cycle(1'b0, 1'b0, 8'h00, 1'b0);
    quiet_cycles(2);
    command_cycle(1'b0, 1'b1, 8'h00, 1'b0);
    close_scenario(6'b100000, "rows with no vector open");
    expect_outcomes(base, "--", "rows with no vector open");

    // One command that breaks two rules
    base = plan.size();
    push_rows(6, 2);
    wait_written(base + 2);
    send_vector(base, 3, 1'b0);
    command_cycle(1'b1, 1'b0, plan[base + 1].tag, 1'b1);
    for (int row = 1; row < 6; row++) command_cycle(1'b0, row == 5, plan[base + 1].tag, 1'b0);
    close_scenario(6'b011000, "first row while open, with hold high");
    expect_outcomes(base, "FF--", "first row while open, with hold high");

    pairing_cases();
  endtask

  // ------------------------------------------------------------------
  // APB registers
  // ------------------------------------------------------------------

  task automatic test_apb();
    logic [31:0] value;
    logic error;
    realtime sample_time;
    logic [11:0] read_only[9];
    logic [11:0] unlisted[9];
    logic [9:1] status;
    plan_t vector;
    int base;
    int polls;
    longint last_hold;
    realtime write_time;
    realtime zero_time;
    realtime act_time;
    longint act_cycle;
    int offset;
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ERROR, ADDR_FLAGS, ADDR_REDUCTIONS, ADDR_ROWS,
                  ADDR_HOLD_CYCLES, ADDR_DROPPED};
    unlisted = '{12'h028, 12'h02C, 12'h030, 12'h100, 12'h400, 12'h7FC, 12'hFFC, 12'hFFF, 12'h02A};
    apb_take();
    settle();

    // Every register after reset, with the low address bits ignored
    for (int offset = 0; offset < 4; offset++) begin
      apb_expect(ADDR_ID | 12'(offset), ID_VALUE);
      apb_expect(ADDR_CONFIG | 12'(offset), {24'h0, 4'd7, 2'b00, 2'(contexts)});
      apb_expect(ADDR_CONTROL | 12'(offset), 32'h0);
      apb_expect(ADDR_ERROR | 12'(offset), 32'h20);
    end
    foreach (read_only[index]) apb_check(read_only[index], value);

    // Every listed register with one more address bit set is unlisted
    foreach (read_only[index]) begin
      for (int bit_index = 6; bit_index < 12; bit_index++) begin
        apb_read(read_only[index] | 12'(1 << bit_index), value, error, sample_time);
        if (value != 0 || error !== 1'b1)
          fail($sformatf("read of %03h: %08h pslverr %0b", read_only[index] | 12'(1 << bit_index), value, error));
      end
    end

    // Unlisted addresses
    foreach (unlisted[index]) begin
      apb_read(unlisted[index], value, error, sample_time);
      if (value != 0 || error !== 1'b1) fail($sformatf("read of %03h: %08h pslverr %0b", unlisted[index], value, error));
      apb_write(unlisted[index], 32'hFFFF_FFFF, 4'hF, error);
      if (error !== 1'b1) fail($sformatf("write of %03h: pslverr %0b", unlisted[index], error));
    end

    // STATUS with a full bank, a filling bank, a bank being read and a result held back
    ready_mode = READY_LOW;
    command_mode = COMMAND_MANUAL;
    base = plan.size();
    push_rows(3, 1);
    push_rows(4, 1);
    plan[base + 1].write_pause = 2;
    writer_mode = WRITER_AUTO;
    wait (written_count == base + 1 && written_row == 2);
    settle();
    apb_check(ADDR_STATUS, value);
    status = base % 2 == 0 ? {4'd0, BANK_FILLING, BANK_FULL, 1'b0} : {4'd0, BANK_FULL, BANK_FILLING, 1'b0};
    if (value[9:1] != status) fail($sformatf("STATUS with one bank full and one filling reads %03h", value));
    command_cycle(1'b1, 1'b0, plan[base].tag, 1'b0);
    quiet_cycles(1);
    settle();
    apb_check(ADDR_STATUS, value);
    status = base % 2 == 0 ? {4'd1, BANK_FILLING, BANK_READ, 1'b1} : {4'd1, BANK_READ, BANK_FILLING, 1'b1};
    if (value[9:1] != status) fail($sformatf("STATUS with a bank being read reads %03h", value));
    command_cycle(1'b0, 1'b0, plan[base].tag, 1'b0);
    command_cycle(1'b0, 1'b1, plan[base].tag, 1'b0);
    quiet_cycles(30);
    settle();
    apb_check(ADDR_STATUS, value);
    status = base % 2 == 0 ? {4'd1, BANK_FILLING, BANK_FREE, 1'b0} : {4'd1, BANK_FREE, BANK_FILLING, 1'b0};
    if (value[9:1] != status) fail($sformatf("STATUS with a result held back reads %03h", value));
    ready_mode = READY_HIGH;
    release_writer();
    wait_written(base + 2);
    writer_release = 1'b0;
    run_plan(2000, "status vectors");

    // Counters and sticky bits from known traffic
    command_mode = COMMAND_MANUAL;
    quiet_cycles(1);
    hold_cycles(7);
    quiet_cycles(2);
    command_cycle(1'b0, 1'b0, 8'h00, 1'b0);
    quiet_cycles(2);
    load_cases("tests/cases/rounding.hex");
    foreach (case_offsets[index]) begin
      if (case_words[case_offsets[index] + 3][2:0] == (FLAG_OVERFLOW | FLAG_INEXACT)) begin
        push_vector(case_vector(case_offsets[index]));
        break;
      end
    end
    legal_vectors(3, 2);
    check_all_registers();
    if (model_hold_cycles != 7) fail("bench model: seven held cycles expected");
    if (!model_flags[1]) fail("bench model: the overflow case set no FLAGS.overflow");
    apb_expect(ADDR_HOLD_CYCLES, 32'd7);
    apb_expect(ADDR_ERROR, 32'h20);
    apb_expect(ADDR_REDUCTIONS, model_reductions);
    apb_expect(ADDR_ROWS, model_rows);
    apb_expect(ADDR_FLAGS, {29'h0, model_flags});
    apb_expect(ADDR_DROPPED, 32'd0);

    // Writes to read-only registers have no effect
    foreach (read_only[index]) begin
      apb_write(read_only[index], 32'hFFFF_FFFF, 4'hF, error);
      if (error !== 1'b1) fail($sformatf("write of %s: pslverr %0b", register_name(read_only[index]), error));
    end
    check_all_registers();
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CONFIG, {24'h0, 4'd7, 2'b00, 2'(contexts)});

    // CONTROL writes that do not clear
    apb_write(ADDR_CONTROL, 32'h0, 4'hF, error);
    if (error) fail("pslverr writing 0 to CONTROL");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE, error);
    if (error) fail("pslverr writing CONTROL without pstrb[0]");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF, error);
    check_all_registers();
    apb_expect(ADDR_ERROR, 32'h20);

    // A clear under a long hold, with a second write while it is pending. HOLD_CYCLES then
    // gives the cycle in which the clear acted, because the hold in that cycle counts after it.
    hold_cycles(20);
    apb_transfer(1'b1, ADDR_CONTROL | 12'h1, 32'h1, 4'h1, value, error, write_time);
    apb_write(ADDR_CONTROL, 32'h1, 4'h1, error);
    polls = 0;
    zero_time = 0.0;
    do begin
      apb_read(ADDR_CONTROL, value, error, sample_time);
      polls++;
    end while (value[0] && polls < 40);
    zero_time = sample_time;
    if (value[0]) fail("CONTROL.clear never returned to 0");
    repeat (20) begin
      apb_read(ADDR_CONTROL, value, error, sample_time);
      if (value[0]) fail("CONTROL.clear reads 1 again after the clear");
    end
    @(negedge clk);
    last_hold = cycle;
    junk_command();
    hold = 1'b0;
    settle();
    apb_read(ADDR_HOLD_CYCLES, value, error, sample_time);
    act_cycle = last_hold - longint'(value) + 1;
    if (value == 0 || act_cycle > cycle || cycle - act_cycle >= 4000) begin
      fail($sformatf("HOLD_CYCLES reads %0d after a clear under hold", value));
    end else begin
      act_time = edge_time[act_cycle % 4096];
      if (act_time < write_time) fail("the clear acted before its write");
      if (zero_time < act_time) fail("CONTROL.clear read 0 before the clear acted");
      if (zero_time > act_time + 11.0 * pclk_period)
        fail($sformatf("CONTROL.clear read 0 %0.1f ns after the clear acted", zero_time - act_time));
      $display("clear acted %0.1f ns after its write, CONTROL read 0 %0.1f ns later", act_time - write_time,
               zero_time - act_time);
    end
    clear_model();
    model_hold_cycles = value;
    check_all_registers();
    apb_expect(ADDR_ERROR, 32'h0);
    apb_expect(ADDR_REDUCTIONS, 32'h0);
    apb_expect(ADDR_ROWS, 32'h0);
    apb_expect(ADDR_FLAGS, 32'h0);

    // The same clear while eight waiting results are handed over one a cycle around the cycle in
    // which it acts. The results from that cycle on count after the clear.
    offset = int'((act_time - write_time) / clk_period);
    ready_mode = READY_LOW;
    base = plan.size();
    push_rows(1, 8);
    resume_auto();
    while (first_count < base + 8 || vector_open) @(posedge clk);
    command_mode = COMMAND_MANUAL;
    quiet_cycles(40);
    ready_mode = READY_MANUAL;
    hold_cycles(4);
    handshake_cycles.delete();
    handshake_flags.delete();
    fork
      apb_transfer(1'b1, ADDR_CONTROL, 32'h1, 4'h1, value, error, write_time);
      begin
        wait (psel && penable && pwrite);
        @(posedge pclk);
        repeat (offset > 4 ? offset - 4 : 0) @(negedge clk);
        @(negedge clk);
        res_ready = 1'b1;
      end
    join
    do begin
      apb_read(ADDR_CONTROL, value, error, sample_time);
    end while (value[0] && $realtime < write_time + 40.0 * pclk_period);
    @(negedge clk);
    last_hold = cycle;
    hold = 1'b0;
    settle();
    ready_mode = READY_HIGH;
    apb_read(ADDR_HOLD_CYCLES, value, error, sample_time);
    act_cycle = last_hold - longint'(value) + 1;
    if (handshake_cycles.size() != 8 || act_cycle < handshake_cycles[0] || act_cycle > handshake_cycles[7])
      fail($sformatf("clear at cycle %0d did not meet the eight handovers", act_cycle));
    clear_model();
    model_hold_cycles = value;
    foreach (handshake_cycles[index]) begin
      if (handshake_cycles[index] >= act_cycle) begin
        model_reductions = model_reductions + 1;
        model_flags = model_flags | handshake_flags[index];
      end
    end
    check_all_registers();

    // An error after the clear stays
    command_cycle(1'b0, 1'b1, 8'h00, 1'b0);
    quiet_cycles(1);
    pclk_cycles(40);
    check_all_registers();
    apb_expect(ADDR_ERROR, 32'h20);
    apb_clear();
    check_all_registers();
    apb_expect(ADDR_ERROR, 32'h0);
    apb_expect(ADDR_HOLD_CYCLES, 32'h0);

    // Reads during traffic
    apb_background = 1'b1;
    for (int index = 0; index < 30; index++) push_vector(random_vector(test_random, 1 + index % 9));
    hold_rate = 20;
    run_plan(6000, "traffic under APB reads");
    hold_rate = 0;
    check_all_registers();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic start_traffic(input int count);
    writer_gap_rate = 30;
    row_gap_rate = 10;
    ready_mode = READY_RANDOM;
    ready_low_rate = 20;
    hold_rate = 10;
    for (int index = 0; index < count; index++) push_vector(random_vector(test_random, random_length(test_random) % 64 + 1));
    writer_mode = WRITER_AUTO;
    if (command_mode != COMMAND_AUTO) resume_auto();
  endtask

  task automatic stop_traffic(input string what);
    hold_rate = 0;
    ready_mode = READY_HIGH;
    wait_idle(40000, what);
  endtask

  // Random clk inputs while the domain is in reset, until rst_n rises
  task automatic junk_during_reset();
    fork
      begin
        while (!clk_in_reset) @(negedge clk);
        while (clk_in_reset && rst_n !== 1'b1) begin
          @(negedge clk);
          #0.01;
          cmd_valid = next_random(junk_random) % 2 == 1;
          cmd_first = next_random(junk_random) % 2 == 1;
          cmd_last = next_random(junk_random) % 2 == 1;
          hold = next_random(junk_random) % 2 == 1;
          res_ready = next_random(junk_random) % 2 == 1;
        end
      end
    join_none
  endtask

  // Random APB writes of CONTROL.clear while the pclk domain is in reset
  task automatic junk_apb_during_reset();
    while (!pclk_in_reset) @(negedge pclk);
    while (pclk_in_reset && presetn !== 1'b1) begin
      @(negedge pclk);
      psel = 1'b1;
      penable = next_random(junk_random) % 2 == 1;
      pwrite = 1'b1;
      paddr = ADDR_CONTROL;
      pwdata = 32'h1;
      pstrb = 4'hF;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic test_reset();
    real length;
    logic [31:0] value;
    logic error;

    // From a random start: inputs toggle before either reset has acted
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (150) begin
      @(negedge clk);
      wr_valid = next_random(junk_random) % 2 == 1;
      wr_last = next_random(junk_random) % 2 == 1;
      wr_data = {32{next_random(junk_random)}};
      cmd_valid = next_random(junk_random) % 2 == 1;
      cmd_first = next_random(junk_random) % 2 == 1;
      hold = next_random(junk_random) % 2 == 1;
      res_ready = next_random(junk_random) % 2 == 1;
      psel = next_random(junk_random) % 2 == 1;
      penable = next_random(junk_random) % 2 == 1;
      pwrite = next_random(junk_random) % 2 == 1;
      paddr = 12'(next_random(junk_random));
      pwdata = next_random(junk_random);
      pstrb = 4'(next_random(junk_random));
    end
    psel = 1'b0;
    penable = 1'b0;
    command_mode = COMMAND_MANUAL;
    writer_mode = WRITER_AUTO;

    // Both together at their minimum lengths, then a write, a command and a read in the first cycles
    begin_presetn(8);
    begin_rst_n(clk_reset_length());
    junk_during_reset();
    fork
      first_cycle_access(1'b0);
      first_cycle_read();
    join
    read_config();
    ready_mode = READY_HIGH;
    legal_vectors(4, 3);
    check_all_registers();

    // rst_n alone in mid-traffic, at the minimum length and longer, with reads during the reset
    for (int trial = 0; trial < 6; trial++) begin
      start_traffic(40);
      apb_background = 1'b1;
      clk_cycles(100 + int'(below(test_random, 400)));
      length = trial % 2 == 0 ? clk_reset_length() : clk_reset_length() + clk_period * below(test_random, 60);
      begin_rst_n(length);
      junk_during_reset();
      first_cycle_access(trial % 2 == 1);
      start_traffic(10);
      stop_traffic("traffic after rst_n");
      check_all_registers();
    end

    // STATUS.clk_reset and frozen snapshots during a long rst_n
    legal_vectors(2, 2);
    command_cycle(1'b0, 1'b0, 8'h00, 1'b0);
    quiet_cycles(1);
    check_all_registers();
    begin_rst_n(clk_reset_length() * 3.0);
    #(clk_reset_length());
    apb_check(ADDR_STATUS, value);
    if (!value[0]) fail("STATUS.clk_reset reads 0 during rst_n");
    apb_expect(ADDR_ERROR, 32'h20);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_CONTROL, 32'h1, 4'h1, error);
    apb_expect(ADDR_CONTROL, 32'h0);
    first_cycle_access(1'b0);
    settle();
    apb_check(ADDR_STATUS, value);
    if (value[0]) fail("STATUS.clk_reset reads 1 after rst_n");
    pclk_cycles(30);
    apb_expect(ADDR_CONTROL, 32'h0);
    apb_expect(ADDR_ERROR, 32'h20);
    apb_expect(ADDR_REDUCTIONS, 32'h1);
    run_plan(2000, "vector after a long rst_n");

    // presetn alone in mid-traffic: the engine keeps running, and writes in reset do nothing
    for (int trial = 0; trial < 6; trial++) begin
      start_traffic(20);
      clk_cycles(50 + int'(below(test_random, 300)));
      apb_take();
      begin_presetn(trial % 2 == 0 ? 8 : 8 + int'(below(test_random, 20)));
      junk_apb_during_reset();
      first_cycle_read();
      apb_background = 1'b1;
      stop_traffic("traffic over presetn");
      check_all_registers();
    end

    // Both in mid-traffic, at random lengths above the minimum
    for (int trial = 0; trial < 4; trial++) begin
      start_traffic(30);
      apb_background = 1'b1;
      clk_cycles(100 + int'(below(test_random, 300)));
      apb_take();
      begin_presetn(8 + int'(below(test_random, 4)));
      begin_rst_n(clk_reset_length() + clk_period * below(test_random, 30));
      junk_during_reset();
      fork
        first_cycle_access(trial % 2 == 0);
        first_cycle_read();
      join
      start_traffic(10);
      stop_traffic("traffic after both resets");
      check_all_registers();
    end
  endtask

  // ------------------------------------------------------------------
  // Resets in each cycle of the clk and pclk handshakes
  // ------------------------------------------------------------------

  // Known non-zero counters and sticky bits, with the engine quiet
  task automatic make_known_state();
    command_mode = COMMAND_MANUAL;
    ready_mode = READY_HIGH;
    quiet_cycles(1);
    hold_cycles(2);
    command_cycle(1'b0, 1'b0, 8'h00, 1'b0);
    quiet_cycles(1);
    legal_vectors(1, 2);
    check_all_registers();
  endtask

  // After presetn cut into a clear: the counters are either all cleared or all kept
  task automatic expect_clear_outcome(input string what);
    logic [31:0] values[6];
    logic [11:0] addresses[6];
    logic error;
    realtime sample_time;
    bit kept;
    bit cleared;
    addresses = '{ADDR_ERROR, ADDR_FLAGS, ADDR_REDUCTIONS, ADDR_ROWS, ADDR_HOLD_CYCLES, ADDR_DROPPED};
    apb_take();
    settle();
    foreach (addresses[index]) apb_read(addresses[index], values[index], error, sample_time);
    kept = values[0] == {26'h0, model_error} && values[1] == {29'h0, model_flags} && values[2] == model_reductions
           && values[3] == model_rows && values[4] == model_hold_cycles && values[5] == model_dropped;
    cleared = 1'b1;
    foreach (values[index]) if (values[index] != 0) cleared = 1'b0;
    if (cleared) begin
      clear_model();
    end else if (!kept) begin
      fail($sformatf("%s: counters partly cleared: ERROR %02h FLAGS %0h REDUCTIONS %0d ROWS %0d HOLD %0d DROPPED %0d",
                     what, values[0], values[1], values[2], values[3], values[4], values[5]));
    end
  endtask

  task automatic test_handshake();
    logic error;
    int offsets;

    // rst_n in each clk cycle of the snapshot handshake
    offsets = int'($ceil(20.0 * pclk_period / clk_period));
    for (int offset = 0; offset < offsets; offset++) begin
      make_known_state();
      @(posedge pclk);
      repeat (offset) @(negedge clk);
      begin_rst_n(clk_reset_length());
      first_cycle_access(1'b0);
      legal_vectors(1, 1);
      check_all_registers();
    end

    // presetn in each pclk cycle of the snapshot handshake
    for (int offset = 0; offset < 20; offset++) begin
      make_known_state();
      apb_take();
      @(posedge clk);
      repeat (offset) @(negedge pclk);
      repeat (offset % 4) @(negedge clk);
      pulse_presetn(8);
      first_cycle_read();
      check_all_registers();
    end

    // presetn in each pclk cycle of a clear: the clear acts whole or not at all, and never later
    for (int offset = 0; offset < 16; offset++) begin
      make_known_state();
      apb_take();
      apb_write(ADDR_CONTROL, 32'h1, 4'h1, error);
      repeat (offset) @(negedge pclk);
      repeat (offset % 3) @(negedge clk);
      pulse_presetn(8);
      first_cycle_read();
      apb_expect(ADDR_CONTROL, 32'h0);
      expect_clear_outcome($sformatf("presetn %0d pclk cycles into a clear", offset));
      command_cycle(1'b0, 1'b0, 8'h00, 1'b0);
      quiet_cycles(1);
      check_all_registers();
      pclk_cycles(30);
      expect_error_bits(model_error, $sformatf("error after presetn %0d pclk cycles into a clear", offset));
      apb_clear();
      expect_error_bits(6'b000000, "clear after presetn");
    end

    // rst_n in each clk cycle of a clear: the clear is cancelled and an error in the first cycle stays
    offsets = int'($ceil(14.0 * pclk_period / clk_period));
    for (int offset = 0; offset < offsets; offset++) begin
      make_known_state();
      apb_take();
      apb_write(ADDR_CONTROL, 32'h1, 4'h1, error);
      repeat (offset) @(negedge clk);
      begin_rst_n(clk_reset_length());
      first_cycle_access(1'b0);
      settle();
      apb_expect(ADDR_CONTROL, 32'h0);
      pclk_cycles(20);
      expect_error_bits(6'b100000, $sformatf("error in the first cycle after rst_n %0d cycles into a clear", offset));
      legal_vectors(1, 1);
      apb_clear();
      expect_error_bits(6'b000000, "clear after rst_n");
    end

    // presetn alone after one and after two clears
    for (int clears = 1; clears <= 2; clears++) begin
      make_known_state();
      repeat (clears) apb_clear();
      command_cycle(1'b0, 1'b0, 8'h00, 1'b0);
      legal_vectors(1, 2);
      check_all_registers();
      pulse_presetn(8);
      first_cycle_read();
      pclk_cycles(30);
      expect_error_bits(6'b100000, $sformatf("presetn after %0d clears", clears));
      check_all_registers();
    end

    // rst_n alone after one and after two clears
    for (int clears = 1; clears <= 2; clears++) begin
      make_known_state();
      repeat (clears) apb_clear();
      make_known_state();
      begin_rst_n(clk_reset_length());
      first_cycle_access(1'b0);
      pclk_cycles(40);
      expect_error_bits(6'b100000, $sformatf("rst_n after %0d clears", clears));
      legal_vectors(1, 1);
      check_all_registers();
      apb_clear();
      expect_error_bits(6'b000000, $sformatf("clear after rst_n after %0d clears", clears));
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  task automatic configure();
    failures = 0;
    cycle = 0;
    clk_period = 1.176;
    pclk_period = 5.0;
    run_seed = 1;
    contexts = 2;
    test_name = "special";
    if (!$value$plusargs("test=%s", test_name)) test_name = "special";
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    clk_reset_min_ns = 40.0 * clk_period > 8.0 * pclk_period ? 40.0 * clk_period : 8.0 * pclk_period;
    test_random = seed_state(run_seed, 1);
    writer_random = seed_state(run_seed, 2);
    command_random = seed_state(run_seed, 3);
    apb_random = seed_state(run_seed, 4);
    junk_random = seed_state(run_seed, 5);
    rst_samples = 0;
    rst_sample_1 = 1'b1;
    rst_sample_2 = 1'b1;
    clk_judging = 1'b0;
    clk_in_reset = 1'b0;
    clk_reset_seen = 1'b0;
    clk_reset_enter_time = 0.0;
    clk_reset_exit_time = 0.0;
    presetn_samples = 0;
    presetn_sample_1 = 1'b1;
    presetn_sample_2 = 1'b1;
    pclk_judging = 1'b0;
    pclk_in_reset = 1'b0;
    pclk_reset_seen = 1'b0;
    pclk_reset_exit_time = 0.0;
    history_count = 0;
    history_push_request = 1'b0;
    next_serial = 0;
    head_serial = 0;
    next_tag = 8'h01;
    writer_mode = WRITER_AUTO;
    writer_gap_rate = 0;
    command_mode = COMMAND_MANUAL;
    row_gap_rate = 0;
    vector_gap_rate = 0;
    ready_mode = READY_HIGH;
    ready_low_rate = 0;
    ready_burst = 0;
    hold_rate = 0;
    apb_requests = 0;
    apb_served = 0;
    jobs_requested = 0;
    jobs_done = 0;
    apb_background = 1'b0;
    apb_busy = 1'b0;
    apb_reads = 0;
    latency_max = 0;
    latency_count = 0;
    latency_misses = 0;
    skipped_rereads = 0;
    void_rereads = 0;
    for (int cycles = 0; cycles < 64; cycles++) latency_histogram[cycles] = 0;
    results_seen = 0;
    reset_model();
    drive_idle_inputs();
    watchdog_ns = 2.0e6;
  endtask

  initial begin
    configure();
    $display("test %s seed %0d, clk period %0.3f ns", test_name, run_seed, clk_period);
    fork
      begin
        clk = 1'b0;
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        pclk = 1'b0;
        #0.37;
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
      apb_background_loop();
      apb_server();
      apb_job_server();
    join_none

    if (test_name == "reset") begin
      test_reset();
    end else begin
      start_clean();
      ready_mode = READY_HIGH;
      run_plan(1000, "first vector");
      case (test_name)
        "special": begin
          test_cases('{"tests/cases/special.hex", "tests/cases/rounding.hex"});
          lone_specials();
        end
        "carry": test_cases('{"tests/cases/carry.hex"});
        "random": test_random_traffic(500, 1'b0, 1'b0, 20);
        "errors": test_random_traffic(500, 1'b1, 1'b0, 40);
        "stress": test_random_traffic(300, 1'b0, 1'b1, 30);
        "backtoback": test_back_to_back();
        "workload": test_workload();
        "hold": test_hold();
        "rules": test_rules();
        "apb": test_apb();
        "handshake": test_handshake();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    apb_take();
    if (latency_misses > 0) begin
      for (int cycles = 0; cycles < 64; cycles++)
        if (latency_histogram[cycles] > 0)
          $display("%0d results without hold came %0d cycles after the last row command", latency_histogram[cycles], cycles);
      fail($sformatf("%0d results came at the wrong cycle", latency_misses));
    end
    $display("COVER void_reread %0d", void_rereads);
    $display("test %s: %0d results, %0d APB reads, %0d clk cycles", test_name, results_seen, apb_reads, cycle);
    finish_run();
  end

endmodule
