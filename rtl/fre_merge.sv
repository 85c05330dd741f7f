// Top segment merge with the seed queue.
//
// The tile partials arrive as five 64-bit segments in consecutive cycles, lowest first. A carry-save
// tree reduces segment j of the eight tiles and of the seed term to two rows, which are registered,
// and in the next cycle one carry-propagate add resolves them with the carry out of segment j-1 and
// shifts the result into the top of the 320-bit sum. The seeds wait in a four-entry queue in drain
// order, and the aligner computes each seed segment one cycle before the tree needs it.
module fre_merge (
  input  logic               clk,
  input  logic               rst,
  input  logic               seed_push,
  input  logic [31:0]        seed,
  input  logic [7:0]         part_valid,
  input  logic [7:0]         part_first,
  input  logic [8*64-1:0]    part_data,
  input  logic [8*5-1:0]     part_flags,
  output logic               sum_valid,
  output logic [319:0]       sum,
  output logic [4:0]         sum_flags
);

  localparam int WIDTH = 68;

  logic [31:0]      queue [4];
  logic [1:0]       head_q;
  logic [1:0]       tail_q;
  logic [2:0]       count_q;
  logic [2:0]       segment_q;
  logic             head_loaded_q;
  logic [63:0]      seed_segment_q;
  logic             seed_plus_one_q;
  logic [4:0]       seed_flags_q;
  logic [WIDTH-1:0] tree_sum_q;
  logic [WIDTH-1:0] tree_carry_q;
  logic             resolve_valid_q;
  logic             resolve_last_q;
  logic [3:0]       carry_q;
  logic [319:0]     sum_q;
  logic [4:0]       sum_flags_q;
  logic             sum_valid_q;

  logic             start;
  logic             last;
  logic             seed_load;
  logic [31:0]      align_seed;
  logic [2:0]       align_index;
  logic [63:0]      align_segment;
  logic             align_negative;
  logic [4:0]       align_flags;
  logic [4:0]       tile_flags;
  logic [WIDTH-1:0] row [9];
  logic [WIDTH-1:0] level1_sum [3];
  logic [WIDTH-1:0] level1_carry [3];
  logic [WIDTH-1:0] level2_sum [2];
  logic [WIDTH-1:0] level2_carry [2];
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;
  logic [WIDTH-1:0] level4_sum;
  logic [WIDTH-1:0] level4_carry;
  logic [WIDTH-1:0] total;

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // segment sequence
  // The tiles move in lockstep, so tile 0 stands for all eight.
  assign start = part_valid[0] && part_first[0] && (segment_q == 3'd0);
  assign last = segment_q == 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_q <= 3'd0;
    end else if (start || last) begin
      segment_q <= start ? 3'd1 : 3'd0;
    end else if (segment_q != 3'd0) begin
      segment_q <= segment_q + 3'd1;
    end
  end

  // seed queue
  always_ff @(posedge clk) begin
    if (seed_push) begin
      queue[tail_q] <= seed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (seed_push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (last) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'd0, seed_push} - {2'd0, last};
    end
  end

  // seed aligner, one segment ahead
  // While idle we first load segment 0 of the head seed and then keep it, with segment 1
  // ready at the aligner for the cycle in which segment 0 enters the tree. During segment 4
  // the aligner already turns to segment 0 of the next seed.
  always_comb begin
    if (segment_q == 3'd0) begin
      align_index = head_loaded_q ? 3'd1 : 3'd0;
    end else if (last) begin
      align_index = 3'd0;
    end else begin
      align_index = segment_q + 3'd1;
    end
  end

  assign align_seed = queue[last ? head_q + 2'd1 : head_q];

  fre_seed_align u_seed_align (
    .seed     (align_seed),
    .index    (align_index),
    .segment  (align_segment),
    .negative (align_negative),
    .flags    (align_flags)
  );

  assign seed_load = (segment_q != 3'd0) || !head_loaded_q || start;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_loaded_q <= 1'b0;
    end else if (last) begin
      head_loaded_q <= count_q > 3'd1;
    end else if (segment_q == 3'd0 && !head_loaded_q) begin
      head_loaded_q <= count_q != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      seed_segment_q <= align_segment;
      seed_plus_one_q <= align_negative && (align_index == 3'd0);
    end
  end

  // carry-save tree
  for (genvar k = 0; k < 8; k++) begin : g_row
    assign row[k] = {4'd0, part_data[64*k +: 64]};
  end
  assign row[8] = {4'd0, seed_segment_q};

  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign level1_sum[k] = csa_sum(row[3*k], row[3*k+1], row[3*k+2]);
  end
  assign level1_carry[0] = csa_carry(row[0], row[1], row[2]);
  assign level1_carry[1] = csa_carry(row[3], row[4], row[5]);

  // The +1 of a negative seed takes the empty bit 0 of a carry row.
  assign level1_carry[2] = csa_carry(row[6], row[7], row[8]) | {{(WIDTH-1){1'b0}}, seed_plus_one_q};

  assign level2_sum[0] = csa_sum(level1_sum[0], level1_sum[1], level1_sum[2]);
  assign level2_carry[0] = csa_carry(level1_sum[0], level1_sum[1], level1_sum[2]);
  assign level2_sum[1] = csa_sum(level1_carry[0], level1_carry[1], level1_carry[2]);
  assign level2_carry[1] = csa_carry(level1_carry[0], level1_carry[1], level1_carry[2]);

  assign level3_sum = csa_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = csa_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign level4_sum = csa_sum(level3_sum, level3_carry, level2_carry[1]);
  assign level4_carry = csa_carry(level3_sum, level3_carry, level2_carry[1]);

  // The tile wires and the tree take most of a cycle, so the two rows are registered here.
  always_ff @(posedge clk) begin
    tree_sum_q <= level4_sum;
    tree_carry_q <= level4_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid_q <= 1'b0;
      resolve_last_q <= 1'b0;
    end else begin
      resolve_valid_q <= start || (segment_q != 3'd0);
      resolve_last_q <= last;
    end
  end

  // carry-propagate add with the running carry
  assign total = tree_sum_q + tree_carry_q + {{(WIDTH-4){1'b0}}, carry_q};

  always_ff @(posedge clk) begin
    carry_q <= (resolve_valid_q && !resolve_last_q) ? total[67:64] : 4'd0;
  end

  // Segments shift in from the top, so sum holds the whole value in the cycle after segment 4.
  always_ff @(posedge clk) begin
    sum_q <= {total[63:0], sum_q[319:64]};
  end

  // flags
  // The tiles hold their flags for all five segments, and the next vector can start at the
  // edge at which sum_valid rises, so the flags are taken with segment 4.
  always_comb begin
    tile_flags = 5'd0;
    for (int k = 0; k < 8; k++) begin
      tile_flags = tile_flags | part_flags[5*k +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seed_flags_q <= align_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      sum_flags_q <= tile_flags | seed_flags_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= resolve_last_q;
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum = sum_q;
  assign sum_flags = sum_flags_q;

endmodule
