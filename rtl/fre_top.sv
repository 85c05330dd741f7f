// FRE top level: reset synchronizers, feeder, row command path, eight tiles, merge, round, result
// queue and registers.
module fre_top (
  input  logic          clk,
  input  logic          rst_n,
  // write port (valid/ready), north edge
  input  logic          wr_valid,
  input  logic          wr_last,
  input  logic [1023:0] wr_data,
  output logic          wr_ready,
  // row command (no ready), north edge
  input  logic          cmd_valid,
  input  logic          cmd_first,
  input  logic          cmd_last,
  input  logic [31:0]   cmd_mask,
  input  logic [7:0]    cmd_tag,
  input  logic [31:0]   cmd_seed,
  // hold and result, south edge
  input  logic          hold,
  output logic          res_valid,
  output logic [31:0]   res_data,
  output logic [7:0]    res_tag,
  output logic [2:0]    res_flags,
  input  logic          res_ready,
  // APB4, west edge
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  input  logic [3:0]    pstrb,
  input  logic [2:0]    pprot,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  // scan, west edge
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // The tiles are hardened at the package's size, so the size is set there for every level.
  localparam int CONTEXTS = fre_pkg::CONTEXTS;

  logic                clk_running;
  logic                rst;
  logic                tile_rst_q;
  logic                pclk_running;
  logic                prst;

  logic                row_valid;
  logic                row_first;
  logic                row_last;
  logic [31:0]         row_mask;
  logic [1:0]          row_context;
  logic                hold_q;
  logic [8*128-1:0]    row_data;

  logic                read_bank;
  logic [7:0]          read_address;
  logic                open;
  logic                paired_first;
  logic                paired_open;
  logic                paired_open_next;
  logic                pairing_full;
  logic                next_written;
  logic                open_written;
  logic [1:0][8:0]     length;
  logic [1:0]          write_waiting;
  logic                sent_void;
  logic [1:0][1:0]     bank_state;

  logic                seed_push;
  logic [31:0]         seed;
  logic [7:0]          part_valid;
  logic [7:0]          part_first;
  logic [8*64-1:0]     part_data;
  logic [8*5-1:0]      part_flags;
  logic                sum_valid;
  logic [319:0]        sum;
  logic [4:0]          sum_flags;
  logic                result_valid;
  logic [31:0]         result;
  logic [2:0]          result_flags;

  logic                queue_full;
  logic                allocate;
  logic                allocate_failed;
  logic                allocate_drained;
  logic [7:0]          allocate_tag;
  logic                open_failed;
  logic                open_drained;
  logic [3:0]          outstanding;
  logic                handover;
  logic [2:0]          handover_flags;
  logic [5:0]          error_event;
  logic                dropped_event;

  logic                snapshot_request;
  logic                clear_request;
  logic                snapshot_acknowledge;
  logic                clear_acknowledge;
  logic [145:0]        snapshot;

  // resets
  fre_sync u_clk_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(clk_running)
  );

  fre_sync u_pclk_reset_sync (
    .clk(pclk),
    .d(presetn),
    .q(pclk_running)
  );

  assign rst = ~clk_running;
  assign prst = ~pclk_running;

  always_ff @(posedge clk) begin
    tile_rst_q <= rst;
  end

  // row command path
  fre_control #(
    .CONTEXTS(CONTEXTS)
  ) u_control (
    .clk(clk),
    .rst(rst),
    .cmd_valid(cmd_valid),
    .cmd_first(cmd_first),
    .cmd_last(cmd_last),
    .cmd_mask(cmd_mask),
    .cmd_tag(cmd_tag),
    .cmd_seed(cmd_seed),
    .hold(hold),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_mask(row_mask),
    .row_context(row_context),
    .hold_q(hold_q),
    .read_bank(read_bank),
    .read_address(read_address),
    .open_q(open),
    .paired_first(paired_first),
    .paired_open(paired_open),
    .paired_open_next(paired_open_next),
    .pairing_full(pairing_full),
    .next_written(next_written),
    .open_written(open_written),
    .length(length),
    .write_waiting(write_waiting),
    .sent_void(sent_void),
    .seed_push(seed_push),
    .seed(seed),
    .queue_full(queue_full),
    .allocate(allocate),
    .allocate_failed(allocate_failed),
    .allocate_drained(allocate_drained),
    .allocate_tag(allocate_tag),
    .open_failed(open_failed),
    .open_drained(open_drained),
    .error_event(error_event),
    .dropped_event(dropped_event)
  );

  // feeder
  fre_feeder u_feeder (
    .clk(clk),
    .rst(rst),
    .port_enable(clk_running),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_last(wr_last),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .hold(hold),
    .frozen(hold_q),
    .read_valid(row_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .paired_first(paired_first),
    .paired_open(paired_open),
    .paired_open_next(paired_open_next),
    .sent_void(sent_void),
    .pairing_full(pairing_full),
    .next_written(next_written),
    .open_written(open_written),
    .length(length),
    .write_waiting(write_waiting),
    .bank_state(bank_state),
    .row_data(row_data)
  );

  // tiles
  for (genvar j = 0; j < 8; j++) begin : g_tile
    fre_tile u_tile (
      .clk(clk),
      .rst(tile_rst_q),
      .row_data(row_data[128*j +: 128]),
      .row_valid(row_valid),
      .row_mask(row_mask[4*j +: 4]),
      .row_first(row_first),
      .row_last(row_last),
      .row_context(row_context),
      .hold(hold_q),
      .part_valid(part_valid[j]),
      .part_first(part_first[j]),
      .part_data(part_data[64*j +: 64]),
      .part_flags(part_flags[5*j +: 5]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*j +: 2]),
      .scan_out(scan_out[2*j +: 2])
    );
  end

  assign scan_out[16] = 1'b0;

  // merge and round
  fre_merge u_merge (
    .clk(clk),
    .rst(rst),
    .seed_push(seed_push),
    .seed(seed),
    .part_valid(part_valid),
    .part_first(part_first),
    .part_data(part_data),
    .part_flags(part_flags),
    .sum_valid(sum_valid),
    .sum(sum),
    .sum_flags(sum_flags)
  );

  fre_round u_round (
    .clk(clk),
    .rst(rst),
    .sum_valid(sum_valid),
    .sum(sum),
    .sum_flags(sum_flags),
    .result_valid(result_valid),
    .result(result),
    .result_flags(result_flags)
  );

  // results
  fre_result_queue u_result_queue (
    .clk(clk),
    .rst(rst),
    .port_enable(clk_running),
    .queue_full(queue_full),
    .allocate(allocate),
    .allocate_failed(allocate_failed),
    .allocate_drained(allocate_drained),
    .allocate_tag(allocate_tag),
    .open_failed(open_failed),
    .open_drained(open_drained),
    .result_valid(result_valid),
    .result(result),
    .result_flags(result_flags),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_tag(res_tag),
    .res_flags(res_flags),
    .res_ready(res_ready),
    .outstanding(outstanding),
    .handover(handover),
    .handover_flags(handover_flags)
  );

  // status and registers
  fre_status u_status (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .error_event(error_event),
    .row_sent(row_valid),
    .hold_cycle(hold_q),
    .dropped_event(dropped_event),
    .handover(handover),
    .handover_flags(handover_flags),
    .open(open),
    .bank_state(bank_state),
    .outstanding(outstanding),
    .snapshot_request(snapshot_request),
    .clear_request(clear_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .clear_acknowledge(clear_acknowledge),
    .snapshot(snapshot)
  );

  fre_apb_regs #(
    .CONTEXTS(CONTEXTS)
  ) u_apb_regs (
    .pclk(pclk),
    .rst(prst),
    .port_enable(pclk_running),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk_running(clk_running),
    .snapshot_acknowledge(snapshot_acknowledge),
    .clear_acknowledge(clear_acknowledge),
    .snapshot(snapshot),
    .snapshot_request(snapshot_request),
    .clear_request(clear_request)
  );

endmodule
