// In-order result queue with the result port registers.
// Every first row that is not dropped takes the next of eight records, and records leave in order
// into a two-register output stage, the port register and a spare behind it. A failed vector
// completes its record with the error result at once. A drained vector's record index waits in a
// small queue until the round stage returns its sum, and a sum for the record at the head passes
// straight into the output stage. The records move on from registered occupancy only, so res_ready
// selects nothing but the two output registers.
module fre_result_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,

  // records from the row command path
  output logic         queue_full,
  input  logic         allocate,
  input  logic         allocate_failed,
  input  logic         allocate_drained,
  input  logic [7:0]   allocate_tag,
  input  logic         open_failed,
  input  logic         open_drained,

  // rounded sums in drain order
  input  logic         result_valid,
  input  logic [31:0]  result,
  input  logic [2:0]   result_flags,

  // result port
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic [7:0]   res_tag,
  output logic [2:0]   res_flags,
  input  logic         res_ready,

  // status
  output logic [3:0]   outstanding,
  output logic         handover,
  output logic [2:0]   handover_flags
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [2:0] INVALID = 3'b001;

  logic [7:0]   busy_q;
  logic [7:0]   done_q;
  logic [7:0]   error_q;
  logic [7:0]   tag_q [8];
  logic [31:0]  data_q [8];
  logic [2:0]   flags_q [8];
  logic [2:0]   head_q;
  logic [2:0]   tail_q;
  logic [2:0]   order_q [4];
  logic [1:0]   order_head_q;
  logic [1:0]   order_tail_q;
  logic [3:0]   allocated_q;
  logic [3:0]   returned_q;
  logic [3:0]   count;
  logic         valid_q;
  logic         spare_valid_q;
  logic [42:0]  spare_q;

  logic         handshake;
  logic [2:0]   last_index;
  logic [2:0]   arrive_index;
  logic         push;
  logic [2:0]   push_index;
  logic         head_ready;
  logic [42:0]  head_value;
  logic         move;

  function automatic logic record_ready(input logic [2:0] k, input logic [7:0] busy, input logic [7:0] done,
                                        input logic arriving, input logic [2:0] arrive);
    return busy[k] & (done[k] | (arriving & (arrive == k)));
  endfunction

  // Gated by the synchronized reset for the same reason as wr_ready, so no result is handed over
  // in a cycle that the reset has already claimed.
  assign res_valid = valid_q & port_enable;
  assign handshake = res_valid & res_ready;
  assign last_index = tail_q - 3'd1;
  assign arrive_index = order_q[order_head_q];

  // head record as {tag, data, flags}
  assign head_ready = record_ready(head_q, busy_q, done_q, result_valid, arrive_index);
  assign move = head_ready & ~(valid_q & spare_valid_q);

  always_comb begin
    head_value = {tag_q[head_q], data_q[head_q], flags_q[head_q]};
    if (error_q[head_q]) begin
      head_value = {tag_q[head_q], QUIET_NAN, INVALID};
    end else if (result_valid && arrive_index == head_q) begin
      head_value = {tag_q[head_q], result, result_flags};
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (handshake) begin
      valid_q <= spare_valid_q | move;
      spare_valid_q <= spare_valid_q & move;
    end else begin
      valid_q <= valid_q | move;
      spare_valid_q <= spare_valid_q | (valid_q & move);
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      {res_tag, res_data, res_flags} <= spare_valid_q ? spare_q : head_value;
      spare_q <= head_value;
    end else begin
      if (!valid_q) begin
        {res_tag, res_data, res_flags} <= head_value;
      end
      if (!spare_valid_q) begin
        spare_q <= head_value;
      end
    end
  end

  // record pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      busy_q <= 8'd0;
      done_q <= 8'd0;
      error_q <= 8'd0;
    end else begin
      if (open_failed) begin
        done_q[last_index] <= 1'b1;
        error_q[last_index] <= 1'b1;
      end
      if (result_valid) begin
        done_q[arrive_index] <= 1'b1;
      end
      if (allocate) begin
        busy_q[tail_q] <= 1'b1;
        done_q[tail_q] <= allocate_failed;
        error_q[tail_q] <= allocate_failed;
        tail_q <= tail_q + 3'd1;
      end
      if (move) begin
        busy_q[head_q] <= 1'b0;
        head_q <= head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tag_q[tail_q] <= allocate_tag;
    end
    if (result_valid) begin
      data_q[arrive_index] <= result;
      flags_q[arrive_index] <= result_flags;
    end
  end

  // record order of the drained vectors
  assign push = open_drained | (allocate & allocate_drained);
  assign push_index = open_drained ? last_index : tail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head_q <= 2'd0;
      order_tail_q <= 2'd0;
    end else begin
      if (push) begin
        order_tail_q <= order_tail_q + 2'd1;
      end
      if (result_valid) begin
        order_head_q <= order_head_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order_q[order_tail_q] <= push_index;
    end
  end

  // Outstanding results, counted at the start of a cycle from the registered first rows and
  // handovers of the cycle before, so that a handover frees its place only for the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_q <= 4'd0;
      returned_q <= 4'd0;
      handover <= 1'b0;
    end else begin
      allocated_q <= allocated_q + {3'd0, allocate};
      returned_q <= returned_q + {3'd0, handover};
      handover <= handshake;
    end
  end

  assign count = (allocated_q + {3'd0, allocate}) - (returned_q + {3'd0, handover});

  always_ff @(posedge clk) begin
    handover_flags <= res_flags;
  end

  assign queue_full = (count == 4'd8);
  assign outstanding = count;

endmodule
