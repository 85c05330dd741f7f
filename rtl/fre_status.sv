// Counters, sticky bits and the clk side of the snapshot and clear handshakes.
// Both handshakes use a level request from pclk and a level acknowledge from here. After a reset we
// act on a request only once it has been seen low, so a request left over from before the reset is
// never taken. The snapshot register keeps its value while the acknowledge is high.
module fre_status (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // events
  input  logic [5:0]           error_event,
  input  logic                 row_sent,
  input  logic                 hold_cycle,
  input  logic                 dropped_event,
  input  logic                 handover,
  input  logic [2:0]           handover_flags,

  // live state
  input  logic                 open,
  input  logic [1:0][1:0]      bank_state,
  input  logic [3:0]           outstanding,

  // handshakes with the pclk side
  input  logic                 snapshot_request,
  input  logic                 clear_request,
  output logic                 snapshot_acknowledge,
  output logic                 clear_acknowledge,
  output logic [145:0]         snapshot
);

  logic [1:0]        request;
  logic [1:0]        seen_low_q;
  logic              snapshot_act;
  logic              clear_act;
  logic [5:0]        error_q;
  logic [2:0]        flags_q;
  logic [3:0][31:0]  count_q;
  logic [3:0]        count_event;
  logic              snapshot_clk;

  fre_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .d({clear_request, snapshot_request}),
    .q(request)
  );

  assign snapshot_act = request[0] & seen_low_q[0] & ~snapshot_acknowledge;
  assign clear_act = request[1] & seen_low_q[1] & ~clear_acknowledge;

  // handshakes
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low_q <= 2'b00;
      snapshot_acknowledge <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else begin
      seen_low_q <= seen_low_q | ~request;
      if (!request[0]) begin
        snapshot_acknowledge <= 1'b0;
      end else if (snapshot_act) begin
        snapshot_acknowledge <= 1'b1;
      end
      if (!request[1]) begin
        clear_acknowledge <= 1'b0;
      end else if (clear_act) begin
        clear_acknowledge <= 1'b1;
      end
    end
  end

  // counters: reductions, rows, hold cycles, dropped
  assign count_event = {dropped_event, hold_cycle, row_sent, handover};

  for (genvar i = 0; i < 4; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[i] <= 32'd0;
      end else if (clear_act) begin
        count_q[i] <= {31'd0, count_event[i]};
      end else begin
        count_q[i] <= count_q[i] + {31'd0, count_event[i]};
      end
    end
  end

  // sticky bits
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 6'd0;
      flags_q <= 3'd0;
    end else if (clear_act) begin
      error_q <= error_event;
      flags_q <= handover ? handover_flags : 3'd0;
    end else begin
      error_q <= error_q | error_event;
      flags_q <= flags_q | (handover ? handover_flags : 3'd0);
    end
  end

  // snapshot register
  fre_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_act),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {count_q[3], count_q[2], count_q[1], count_q[0], flags_q, error_q, outstanding, bank_state[1], bank_state[0], open};
  end

endmodule
