// APB4 registers in the pclk domain.
// Read data and the error response are registered at the end of the setup phase, so every transfer
// completes in its first access cycle. We take a fresh snapshot from the clk side whenever the last
// one is complete, and forward a clear as a level request. Both requests drop while the clk domain
// is in reset, and a clear pending at that time is cancelled.
module fre_apb_regs #(
  parameter int CONTEXTS = fre_pkg::CONTEXTS
) (
  input  logic           pclk,
  input  logic           rst,
  input  logic           port_enable,
  input  logic           scan_en,

  // APB4
  input  logic [11:0]    paddr,
  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [31:0]    pwdata,
  input  logic [3:0]     pstrb,
  output logic [31:0]    prdata,
  output logic           pready,
  output logic           pslverr,

  // clk side
  input  logic           clk_running,
  input  logic           snapshot_acknowledge,
  input  logic           clear_acknowledge,
  input  logic [145:0]   snapshot,
  output logic           snapshot_request,
  output logic           clear_request
);

  localparam logic [31:0] ID = 32'h46524501;
  localparam logic [31:0] CONFIG = {24'd0, 4'd7, 2'd0, 2'(CONTEXTS)};

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CONFIG_INDEX = 10'h001;
  localparam logic [9:0] CONTROL_INDEX = 10'h002;
  localparam logic [9:0] STATUS_INDEX = 10'h003;
  localparam logic [9:0] ERROR_INDEX = 10'h004;
  localparam logic [9:0] FLAGS_INDEX = 10'h005;
  localparam logic [9:0] REDUCTIONS_INDEX = 10'h006;
  localparam logic [9:0] ROWS_INDEX = 10'h007;
  localparam logic [9:0] HOLD_CYCLES_INDEX = 10'h008;
  localparam logic [9:0] DROPPED_INDEX = 10'h009;

  logic [145:0]  snapshot_q;
  logic          clear_pending_q;
  logic          clk_running_sync;
  logic          snapshot_acknowledge_sync;
  logic          clear_acknowledge_sync;
  logic          clk_reset;
  logic [9:0]    index;
  logic [31:0]   read_value;
  logic          read_error;
  logic          write_error;
  logic          clear_write;
  logic          clear_done;
  logic          snapshot_load;
  logic          snapshot_clk;

  fre_sync #(
    .WIDTH(3)
  ) u_clk_sync (
    .clk(pclk),
    .d({clk_running, clear_acknowledge, snapshot_acknowledge}),
    .q({clk_running_sync, clear_acknowledge_sync, snapshot_acknowledge_sync})
  );

  assign clk_reset = ~clk_running_sync;
  assign pready = port_enable;

  // address decode
  assign index = paddr[11:2];

  always_comb begin
    read_error = 1'b0;
    case (index)
      ID_INDEX: read_value = ID;
      CONFIG_INDEX: read_value = CONFIG;
      CONTROL_INDEX: read_value = {31'd0, clear_pending_q};
      STATUS_INDEX: read_value = {22'd0, snapshot_q[8:0], clk_reset};
      ERROR_INDEX: read_value = {26'd0, snapshot_q[14:9]};
      FLAGS_INDEX: read_value = {29'd0, snapshot_q[17:15]};
      REDUCTIONS_INDEX: read_value = snapshot_q[49:18];
      ROWS_INDEX: read_value = snapshot_q[81:50];
      HOLD_CYCLES_INDEX: read_value = snapshot_q[113:82];
      DROPPED_INDEX: read_value = snapshot_q[145:114];
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  assign write_error = (index != CONTROL_INDEX);

  // Loaded in every cycle that does not complete a transfer, and without reset, so a transfer
  // that waited through a reset completes with the right data.
  always_ff @(posedge pclk) begin
    if (!(penable && pready)) begin
      prdata <= pwrite ? 32'd0 : read_value;
      pslverr <= pwrite ? write_error : read_error;
    end
  end

  // clear request
  assign clear_write = psel & penable & pready & pwrite & (index == CONTROL_INDEX) & pstrb[0] & pwdata[0];
  assign clear_done = clear_request & clear_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (rst || clk_reset) begin
      clear_pending_q <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      clear_pending_q <= clear_pending_q ? ~clear_done : clear_write;
      if (clear_done) begin
        clear_request <= 1'b0;
      end else if (clear_pending_q && !clear_acknowledge_sync) begin
        clear_request <= 1'b1;
      end
    end
  end

  // snapshot request and copy
  always_ff @(posedge pclk) begin
    if (rst || clk_reset) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~snapshot_acknowledge_sync;
    end
  end

  assign snapshot_load = rst | (snapshot_request & snapshot_acknowledge_sync & ~clk_reset);

  fre_clock_gate u_snapshot_gate (
    .clk(pclk),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot_q <= 146'd0;
    end else begin
      snapshot_q <= snapshot;
    end
  end

endmodule
