// Row command path: the cmd_q and hold_q port registers, the issue-rule checks and the contexts.
// Each command is checked in the cycle it arrives, against flags that were prepared from registers
// in the cycle before, so the port inputs pass only a few gates before cmd_q. cmd_q drives the SRAM
// read and all eight tiles directly. What the checks found goes one cycle later, as registered
// events, to the result queue and the status counters.
module fre_control #(
  parameter int CONTEXTS = fre_pkg::CONTEXTS
) (
  input  logic                 clk,
  input  logic                 rst,

  // command port
  input  logic                 cmd_valid,
  input  logic                 cmd_first,
  input  logic                 cmd_last,
  input  logic [31:0]          cmd_mask,
  input  logic [7:0]           cmd_tag,
  input  logic [31:0]          cmd_seed,
  input  logic                 hold,

  // row broadcast
  output logic                 row_valid,
  output logic                 row_first,
  output logic                 row_last,
  output logic [31:0]          row_mask,
  output logic [1:0]           row_context,
  output logic                 hold_q,

  // feeder
  output logic                 read_bank,
  output logic [7:0]           read_address,
  output logic                 open_q,
  output logic                 paired_first,
  output logic                 paired_open,
  output logic                 paired_open_next,
  input  logic                 pairing_full,
  input  logic                 next_written,
  input  logic                 open_written,
  input  logic [1:0][8:0]      length,
  input  logic [1:0]           write_waiting,
  output logic                 sent_void,

  // merge
  output logic                 seed_push,
  output logic [31:0]          seed,

  // result queue
  input  logic                 queue_full,
  output logic                 allocate,
  output logic                 allocate_failed,
  output logic                 allocate_drained,
  output logic [7:0]           allocate_tag,
  output logic                 open_failed,
  output logic                 open_drained,

  // status
  output logic [5:0]           error_event,
  output logic                 dropped_event
);

  localparam logic [2:0] GAP = 3'd5;
  localparam int CONTEXT_LAST = CONTEXTS - 1;

  logic                first_bank_q;
  logic                open_bank_q;
  logic                open_fail_q;
  logic                open_drop_q;
  logic                open_paired_q;
  logic [1:0]          open_context_q;
  logic [8:0]          last_row_q;
  logic [1:0]          next_context_q;
  logic [2:0]          drain_gap_q;
  logic [2:0]          context_gap_q [CONTEXTS];
  logic                first_q;
  logic                command_q;
  logic                sent_last_q;
  logic                void_q;
  logic [31:0]         seed_port_q;
  logic [31:0]         vector_seed_q;

  logic                hold_in;
  logic                command;
  logic                next_row;
  logic                orphan_row;
  logic                drain_ok;
  logic                context_ok;
  logic                early;
  logic [8:0]          next_index;
  logic                beyond;
  logic                first_fail;
  logic                next_fail;
  logic                first_sent;
  logic                next_sent;
  logic                sent;
  logic                drained;
  logic [1:0]          context_now;
  logic [1:0]          context_after;
  logic [5:0]          errors;
  logic                allocate_now;
  logic                first_now;
  logic                open_next;

  // A gap counter holds the non-held cycles since a drained last row, up to the cycle before. The
  // cycle before itself is added here from hold_q, so the check needs no port input.
  function automatic logic gap_done(input logic [2:0] gap, input logic held);
    return (gap >= GAP) | ((gap == GAP - 3'd1) & ~held);
  endfunction

  function automatic logic [2:0] gap_step(input logic [2:0] gap, input logic held);
    return (gap >= GAP || held) ? gap : gap + 3'd1;
  endfunction

  // flags prepared from registers
  assign drain_ok = gap_done(drain_gap_q, hold_q);

  always_comb begin
    context_ok = 1'b1;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (next_context_q == 2'(c)) begin
        context_ok = gap_done(context_gap_q[c], hold_q);
      end
    end
  end

  // A first row must also fail as early while the last row of its written vector still waits in
  // the write register behind a re-read, because its read would meet the write. A void re-read never
  // holds a write, so that takes a drained last row and then commands under hold just before this
  // first row, and the vector also breaks a rule of its own.
  assign early = ~next_written | write_waiting[first_bank_q];
  assign next_index = last_row_q[8] ? last_row_q : last_row_q + 9'd1;
  assign beyond = next_index[8] | (paired_open & open_written & (next_index >= length[open_bank_q]));
  assign context_after = (next_context_q == 2'(CONTEXT_LAST)) ? 2'd0 : next_context_q + 2'd1;

  // command decode
  assign hold_in = hold & ~rst;
  assign command = cmd_valid & ~rst;
  assign first_now = command & cmd_first;
  assign next_row = command & ~cmd_first & open_q;
  assign orphan_row = command & ~cmd_first & ~open_q;

  assign first_fail = early | ~context_ok | hold_in | (cmd_last & ~drain_ok);
  assign first_sent = ~first_fail & ~queue_full;
  assign next_fail = hold_in | beyond | (cmd_last & ~drain_ok);
  assign next_sent = ~open_fail_q & ~open_drop_q & ~next_fail;
  assign sent = first_now ? first_sent : (next_row & next_sent);
  assign drained = sent & cmd_last;
  assign context_now = first_now ? next_context_q : open_context_q;
  assign allocate_now = first_now & ~queue_full;

  assign open_next = first_now ? ~cmd_last : (open_q & ~(next_row & cmd_last));

  // A first row that comes while the paired first rows are at their limit ahead of the writer is
  // paired with no written vector. It fails as early (next_written is low), and the bank pointer
  // and the feeder's counts both pass it by, so they keep the same pairing at any lead.
  assign paired_first = first_now & ~pairing_full;
  assign paired_open = open_q & open_paired_q;
  assign paired_open_next = first_now ? (~cmd_last & ~pairing_full) : (paired_open & ~(next_row & cmd_last));

  // Every condition is checked on its own, so one command can set several bits. The rows after
  // the first of a vector dropped for a full queue are not checked.
  assign errors[0] = (first_now & early) | (next_row & ~open_drop_q & beyond);
  assign errors[1] = (first_now & (~context_ok | (cmd_last & ~drain_ok))) | (next_row & ~open_drop_q & cmd_last & ~drain_ok);
  assign errors[2] = first_now & queue_full;
  assign errors[3] = hold_in & cmd_valid & ~(next_row & open_drop_q);
  assign errors[4] = first_now & open_q;
  assign errors[5] = orphan_row;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      first_q <= 1'b0;
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      seed_push <= 1'b0;
    end else begin
      hold_q <= hold;
      first_q <= first_now;
      row_valid <= sent;
      row_first <= cmd_first;
      row_last <= cmd_last;
      seed_push <= drained;
    end
  end

  always_ff @(posedge clk) begin
    row_mask <= cmd_mask;
    row_context <= context_now;
    read_bank <= first_now ? first_bank_q : open_bank_q;
    read_address <= first_now ? 8'd0 : next_index[7:0];
  end

  // The seed port register loads every cycle, and the vector keeps its copy from the cycle after
  // its first row, so the fast port inputs see no enable.
  always_ff @(posedge clk) begin
    seed_port_q <= cmd_seed;
  end

  always_ff @(posedge clk) begin
    if (first_q) begin
      vector_seed_q <= seed_port_q;
    end
  end

  assign seed = row_first ? seed_port_q : vector_seed_q;

  // open vector
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      open_fail_q <= 1'b0;
      open_drop_q <= 1'b0;
      open_paired_q <= 1'b0;
      first_bank_q <= 1'b0;
      next_context_q <= 2'd0;
    end else begin
      open_q <= open_next;
      if (first_now) begin
        open_fail_q <= first_fail;
        open_drop_q <= queue_full;
        open_paired_q <= ~pairing_full;
      end else if (next_row && !open_drop_q && next_fail) begin
        open_fail_q <= 1'b1;
      end
      if (paired_first) begin
        first_bank_q <= ~first_bank_q;
      end
      if (first_now && first_sent) begin
        next_context_q <= context_after;
      end
    end
  end

  // The open vector keeps the index of its last row command, so a row command only selects
  // between registers and never becomes the carry into an incrementer.
  always_ff @(posedge clk) begin
    if (first_now) begin
      open_bank_q <= first_bank_q;
      open_context_q <= next_context_q;
    end
    if (first_now) begin
      last_row_q <= 9'd0;
    end else if (next_row) begin
      last_row_q <= next_index;
    end
  end

  // The row last sent becomes void when a command that is not sent comes while its vector is still
  // open, because such a command always fails that vector. A frozen re-read of a void row feeds only
  // the failed vector, so the feeder lets a waiting write go ahead of it. The flag follows the
  // commands one cycle late from cmd_q, so it is fed from registers only.
  assign sent_void = ~row_valid & (void_q | (~sent_last_q & command_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      command_q <= 1'b0;
      sent_last_q <= 1'b1;
      void_q <= 1'b0;
    end else begin
      command_q <= first_now | next_row;
      if (row_valid) begin
        sent_last_q <= row_last;
      end
      void_q <= sent_void;
    end
  end

  // drain spacing
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_gap_q <= GAP;
    end else if (drained) begin
      drain_gap_q <= 3'd0;
    end else begin
      drain_gap_q <= gap_step(drain_gap_q, hold_q);
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    always_ff @(posedge clk) begin
      if (rst) begin
        context_gap_q[c] <= GAP;
      end else if (drained && context_now == 2'(c)) begin
        context_gap_q[c] <= 3'd0;
      end else begin
        context_gap_q[c] <= gap_step(context_gap_q[c], hold_q);
      end
    end
  end

  // events for the result queue and the status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      allocate <= 1'b0;
      allocate_failed <= 1'b0;
      allocate_drained <= 1'b0;
      open_failed <= 1'b0;
      open_drained <= 1'b0;
      error_event <= 6'd0;
      dropped_event <= 1'b0;
    end else begin
      allocate <= allocate_now;
      allocate_failed <= first_fail;
      allocate_drained <= first_now & drained;
      open_failed <= (first_now | next_row & next_fail) & open_q & ~open_drop_q & ~open_fail_q;
      open_drained <= next_row & drained;
      error_event <= errors;
      dropped_event <= first_now & queue_full;
    end
  end

  always_ff @(posedge clk) begin
    allocate_tag <= cmd_tag;
  end

endmodule
