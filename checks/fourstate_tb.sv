// Four-state run of fre_top: no control output may be unknown once reset has acted
`timescale 1ps/1ps

module fourstate_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int PCLK_PERIOD = 5000;
  localparam int PCLK_OFFSET = 1300;
  localparam int DRIVE_DELAY = 100;
  localparam int SAMPLE_AHEAD = 50;

  // minimum reset lengths of the interface specification
  localparam int RST_CLK_CYCLES = 40;
  localparam int RST_PCLK_CYCLES = 8;
  localparam int PRESET_PCLK_CYCLES = 8;
  localparam int RST_CYCLES = RST_CLK_CYCLES * CLK_PERIOD >= RST_PCLK_CYCLES * PCLK_PERIOD ?
                              RST_CLK_CYCLES : (RST_PCLK_CYCLES * PCLK_PERIOD + CLK_PERIOD - 1) / CLK_PERIOD;

  // A domain is in reset from the second edge after its reset falls, so outputs are judged from
  // the third.
  localparam int ACTED_EDGE = 3;

  localparam int START_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 60;
  localparam int RESULT_TIMEOUT = 100;
  localparam int MAX_REPORTS = 20;

  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] SUM = 32'h42040000;
  localparam logic [7:0] TAG = 8'hA5;
  localparam logic [31:0] ID = 32'h46524501;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic          wr_valid;
  logic          wr_last;
  logic [1023:0] wr_data;
  logic          wr_ready;
  logic          cmd_valid;
  logic          cmd_first;
  logic          cmd_last;
  logic [31:0]   cmd_mask;
  logic [7:0]    cmd_tag;
  logic [31:0]   cmd_seed;
  logic          hold;
  logic          res_valid;
  logic [31:0]   res_data;
  logic [7:0]    res_tag;
  logic [2:0]    res_flags;
  logic          res_ready;
  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  logic [3:0]    pstrb;
  logic [2:0]    pprot;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  fre_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #PCLK_OFFSET;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int failures = 0;
  int clk_checked = 0;
  int pclk_checked = 0;
  int results = 0;
  int apb_reads = 0;
  bit clk_armed = 1'b0;
  bit pclk_armed = 1'b0;
  bit done = 1'b0;

  function automatic bit unknown(input logic [31:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FOURSTATE FAIL: %s at %0t ps", message, $time);
    end
  endtask

  // clk outputs, sampled just before each rising edge
  always @(posedge clk) begin
    #(CLK_PERIOD - SAMPLE_AHEAD);
    if (clk_armed) begin
      clk_checked++;
      if (unknown(wr_ready)) fail($sformatf("wr_ready is %b", wr_ready));
      if (unknown(res_valid)) fail($sformatf("res_valid is %b", res_valid));
      if (res_valid === 1'b1 && unknown(res_flags)) fail($sformatf("res_flags is %b while res_valid", res_flags));
      if (res_valid === 1'b1 && unknown(res_tag)) fail($sformatf("res_tag is %b while res_valid", res_tag));
    end
  end

  // pclk outputs
  always @(posedge pclk) begin
    #(PCLK_PERIOD - SAMPLE_AHEAD);
    if (pclk_armed) begin
      pclk_checked++;
      if (unknown(pready)) fail($sformatf("pready is %b", pready));
      if (unknown(pslverr)) fail($sformatf("pslverr is %b", pslverr));
    end
  end

  // Everything that a valid qualifies is unknown while its port is idle, so that unknown data
  // cannot pass unnoticed into control.
  task automatic idle_clk_inputs();
    wr_valid = 1'b0;
    wr_last = 1'bx;
    wr_data = 'x;
    cmd_valid = 1'b0;
    cmd_first = 1'bx;
    cmd_last = 1'bx;
    cmd_mask = 'x;
    cmd_tag = 'x;
    cmd_seed = 'x;
    hold = 1'b0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // The idle APB address and direction are held at 0, because pslverr is loaded from them in
  // every cycle that completes no transfer.
  task automatic idle_apb_inputs();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = 'x;
    pstrb = 'x;
    pprot = 'x;
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic error);
    @(posedge pclk);
    #DRIVE_DELAY;
    psel = 1'b1;
    paddr = address;
    pstrb = '0;
    pprot = '0;
    @(posedge pclk);
    #DRIVE_DELAY;
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    if (pslverr !== error || (!error && prdata !== expected)) begin
      fail($sformatf("read of 0x%03h gave %h with pslverr %b", address, prdata, pslverr));
    end
    apb_reads++;
    #DRIVE_DELAY;
    idle_apb_inputs();
  endtask

  // clk domain: unknown start, reset, idle, one row and one one-row vector
  initial begin
    repeat (START_CYCLES) @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    idle_clk_inputs();
    for (int edge_count = 1; edge_count <= RST_CYCLES; edge_count++) begin
      @(posedge clk);
      if (edge_count == ACTED_EDGE - 1) begin
        #1 clk_armed = 1'b1;
      end
    end
    #DRIVE_DELAY;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    #DRIVE_DELAY;
    wr_valid = 1'b1;
    wr_last = 1'b1;
    wr_data = {32{ONE}};
    do @(posedge clk); while (wr_ready !== 1'b1);
    #DRIVE_DELAY;
    idle_clk_inputs();

    @(posedge clk);
    #DRIVE_DELAY;
    cmd_valid = 1'b1;
    cmd_first = 1'b1;
    cmd_last = 1'b1;
    cmd_mask = '1;
    cmd_tag = TAG;
    cmd_seed = ONE;
    @(posedge clk);
    #DRIVE_DELAY;
    idle_clk_inputs();

    for (int cycle = 0; cycle < RESULT_TIMEOUT && results == 0; cycle++) begin
      @(posedge clk);
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        results++;
        if (res_data !== SUM || res_tag !== TAG || res_flags !== 3'b000) begin
          fail($sformatf("result %h tag %h flags %b", res_data, res_tag, res_flags));
        end
      end
    end
    repeat (TAIL_CYCLES) begin
      @(posedge clk);
      if (res_valid === 1'b1 && res_ready === 1'b1) results++;
    end
    done = 1'b1;
  end

  // pclk domain: reset, idle, then reads of ID and of an unlisted address
  initial begin
    #(START_CYCLES * CLK_PERIOD);
    @(posedge pclk);
    #DRIVE_DELAY;
    presetn = 1'b0;
    idle_apb_inputs();
    for (int edge_count = 1; edge_count <= PRESET_PCLK_CYCLES; edge_count++) begin
      @(posedge pclk);
      if (edge_count == ACTED_EDGE - 1) begin
        #1 pclk_armed = 1'b1;
      end
    end
    #DRIVE_DELAY;
    presetn = 1'b1;
    repeat (IDLE_CYCLES * CLK_PERIOD / PCLK_PERIOD) @(posedge pclk);
    apb_read(12'h000, ID, 1'b0);
    apb_read(12'h0FC, 32'd0, 1'b1);
  end

  initial begin
    wait (done);
    if (results != 1) fail($sformatf("%0d results handed over instead of 1", results));
    if (apb_reads != 2) fail($sformatf("%0d APB reads completed instead of 2", apb_reads));
    $display("FOURSTATE checked %0d clk and %0d pclk edges, %0d result, %0d APB reads",
             clk_checked, pclk_checked, results, apb_reads);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown or wrong outputs", failures);
    $finish;
  end

  initial begin
    #((START_CYCLES + RST_CYCLES + IDLE_CYCLES + RESULT_TIMEOUT + TAIL_CYCLES + 200) * CLK_PERIOD);
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
