// Feeder: the two SRAM banks with their write register, fill pointer and bank multiplexer.
// Written vectors go to bank A and bank B in turn through one write register, so a write reaches
// its SRAM on the edge after it is taken. The row command path supplies the read of each row. While
// the row path is frozen we read again the row that the tiles' input registers will take next, and
// that re-read has the SRAM port. A write that meets it waits in the write register with wr_ready low,
// unless the row is void because its vector failed after the row was sent.
module fre_feeder (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_enable,
  input  logic                 scan_en,

  // write port
  input  logic                 wr_valid,
  input  logic                 wr_last,
  input  logic [1023:0]        wr_data,
  output logic                 wr_ready,

  // row command path
  input  logic                 hold,
  input  logic                 frozen,
  input  logic                 read_valid,
  input  logic                 read_bank,
  input  logic [7:0]           read_address,
  input  logic                 paired_first,
  input  logic                 paired_open,
  input  logic                 paired_open_next,
  input  logic                 sent_void,
  output logic                 pairing_full,
  output logic                 next_written,
  output logic                 open_written,
  output logic [1:0][8:0]      length,
  output logic [1:0]           write_waiting,
  output logic [1:0][1:0]      bank_state,

  // tiles
  output logic [8*128-1:0]     row_data
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  logic                ready_q;
  logic                write_valid_q;
  logic                write_bank_q;
  logic [7:0]          write_address_q;
  logic                fill_bank_q;
  logic                written_end_q;
  logic                end_pending_q;
  logic                first_pending_q;
  logic [10:0]         ended_q;
  logic [10:0]         opened_q;
  logic signed [10:0]  pairing;
  logic                again_valid_q;
  logic                again_bank_q;
  logic [7:0]          again_address_q;
  logic                again_void_q;

  logic                accept;
  logic [7:0]          fill_row;
  logic                written_end;
  logic                reread;
  logic                blocked;
  logic                keep;
  logic                write_load;
  logic                select_b;
  logic                write_now;
  logic                again_valid_next;
  logic                again_bank_next;
  logic                write_valid_next;
  logic                write_bank_next;
  logic                blocked_next;
  logic                bank_free_next;
  logic [1:0]          bank_read;
  logic [1:0]          bank_write;
  logic [1:0]          bank_enable;
  logic [1:0][7:0]     bank_address;
  logic [1:0][1023:0]  bank_data;
  logic [1:0]          fill_state;
  logic [1:0]          other_state;

  // The port follows the synchronized reset directly, so it closes and opens in exactly the cycles
  // in which commands are ignored and taken again. ready_q itself resets to 1.
  assign wr_ready = ready_q & port_enable;
  assign accept = wr_valid & wr_ready;
  assign written_end = accept & (wr_last | (fill_row == 8'd255));

  // SRAM port arbitration. A void re-read yields to the write.
  assign reread = frozen & again_valid_q;
  assign blocked = reread & write_valid_q & (write_bank_q == again_bank_q) & ~again_void_q;
  assign keep = write_valid_q & blocked;
  assign write_now = write_valid_q & ~blocked;

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign bank_read[b] = (read_valid & (read_bank == 1'(b))) | (reread & (again_bank_q == 1'(b)));
    assign bank_write[b] = write_now & (write_bank_q == 1'(b));
    assign bank_enable[b] = bank_read[b] | bank_write[b];
    assign bank_address[b] = bank_write[b] ? write_address_q : (frozen ? again_address_q : read_address);
    assign write_waiting[b] = blocked & (write_bank_q == 1'(b));
  end

  // write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept | keep;
    end
  end

  // The next row's index is derived from the row last taken, so the port's enable only selects
  // between registers and never becomes the carry into an incrementer.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_address_q <= 8'd255;
      written_end_q <= 1'b1;
    end else if (accept) begin
      write_address_q <= fill_row;
      written_end_q <= written_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_bank_q <= fill_bank_q;
    end
  end

  assign fill_row = written_end_q ? 8'd0 : write_address_q + 8'd1;

  // The data register is clock gated per column instead of taking 1,024 enables. It loads whatever
  // is offered unless it keeps a waiting row, and write_valid_q alone says whether that row counts.
  assign write_load = wr_valid & ~keep;

  // fill bank and lengths
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank_q <= 1'b0;
    end else if (written_end) begin
      fill_bank_q <= ~fill_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (written_end) begin
      length[fill_bank_q] <= {1'b0, fill_row} + 9'd1;
    end
  end

  // Pairing: written vectors ended minus paired first rows. Both counts take their events one
  // cycle late from registers and add the pending one back, so no port input reaches an
  // incrementer. The difference never exceeds 2, and at its minimum (1,024 first rows ahead)
  // the command path pairs no further first row, so the counts and the bank pointer agree.
  assign pairing = (ended_q + {10'd0, end_pending_q}) - (opened_q + {10'd0, first_pending_q});
  assign pairing_full = (pairing == {1'b1, 10'd0});

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending_q <= 1'b0;
      first_pending_q <= 1'b0;
      ended_q <= 11'd0;
      opened_q <= 11'd0;
    end else begin
      end_pending_q <= written_end;
      first_pending_q <= paired_first;
      ended_q <= ended_q + {10'd0, end_pending_q};
      opened_q <= opened_q + {10'd0, first_pending_q};
    end
  end

  assign next_written = (pairing > 11'sd0);
  assign open_written = (pairing >= 11'sd0);

  // Ready for the next cycle. The fill bank is taken while the vector two before it is unclosed,
  // that is while pairing > 1 - open. The port inputs only select among compares of registers.
  always_comb begin
    case ({paired_open_next, written_end, paired_first})
      3'b100: bank_free_next = (pairing <= 11'sd0);
      3'b110: bank_free_next = (pairing <= -11'sd1);
      3'b101: bank_free_next = (pairing <= 11'sd1);
      3'b111: bank_free_next = (pairing <= 11'sd0);
      3'b000: bank_free_next = (pairing <= 11'sd1);
      3'b010: bank_free_next = (pairing <= 11'sd0);
      3'b001: bank_free_next = 1'b1;
      default: bank_free_next = (pairing <= 11'sd1);
    endcase
  end

  assign again_valid_next = frozen ? again_valid_q : read_valid;
  assign again_bank_next = frozen ? again_bank_q : read_bank;
  assign write_valid_next = accept | keep;
  assign write_bank_next = accept ? fill_bank_q : write_bank_q;
  assign blocked_next = hold & again_valid_next & write_valid_next & (again_bank_next == write_bank_next) & ~sent_void;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= bank_free_next & ~blocked_next;
    end
  end

  // row the tile input registers take next
  always_ff @(posedge clk) begin
    if (rst) begin
      again_valid_q <= 1'b0;
    end else if (!frozen) begin
      again_valid_q <= read_valid;
    end
  end

  // While frozen, the row re-read is the row last sent. The re-read at edge n is judged by sent_void
  // of cycle n-1, the value that ready_q was computed from, so the port and the arbitration agree.
  always_ff @(posedge clk) begin
    if (rst) begin
      again_void_q <= 1'b0;
    end else begin
      again_void_q <= sent_void;
    end
  end

  always_ff @(posedge clk) begin
    if (!frozen) begin
      again_bank_q <= read_bank;
      again_address_q <= read_address;
    end
  end

  // write data, SRAMs and bank multiplexer
  assign select_b = frozen ? again_bank_q : read_bank;

  for (genvar j = 0; j < 8; j++) begin : g_column
    logic         write_clk;
    logic [127:0] write_data_q;

    // Each column keeps its own pair of select flops beside its SRAMs, because one pair
    // driving all 1,024 multiplexer bits across the band arrived at the tiles 220 ps late.
    (* keep *) logic [1:0] select_q;

    (* keep *) always_ff @(posedge clk) begin
      select_q <= {select_b, ~select_b};
    end

    fre_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_load),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data_q <= wr_data[128*j +: 128];
    end

    fre_sram u_bank_a_sram (
      .clk(clk),
      .enable(bank_enable[0]),
      .write(bank_write[0]),
      .address(bank_address[0]),
      .write_data(write_data_q),
      .read_data(bank_data[0][128*j +: 128])
    );

    fre_sram u_bank_b_sram (
      .clk(clk),
      .enable(bank_enable[1]),
      .write(bank_write[1]),
      .address(bank_address[1]),
      .write_data(write_data_q),
      .read_data(bank_data[1][128*j +: 128])
    );

    assign row_data[128*j +: 128] = ({128{select_q[0]}} & bank_data[0][128*j +: 128]) | ({128{select_q[1]}} & bank_data[1][128*j +: 128]);
  end

  // bank state for the status register
  always_comb begin
    fill_state = (fill_row != 8'd0) ? FILLING : FREE;
    if (pairing > (paired_open ? 11'sd0 : 11'sd1)) begin
      fill_state = (paired_open && pairing == 11'sd1) ? READ : FULL;
    end
    other_state = FREE;
    if (pairing >= (paired_open ? 11'sd0 : 11'sd1)) begin
      other_state = (paired_open && pairing == 11'sd0) ? READ : FULL;
    end
  end

  assign bank_state[0] = fill_bank_q ? other_state : fill_state;
  assign bank_state[1] = fill_bank_q ? fill_state : other_state;

endmodule
