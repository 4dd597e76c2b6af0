// Outer symbols of the drained rows: S5, S7 and S9 of each row as it is read.
// A syndrome is linear in the row bits, so each lane folds its own words in Horner form
// as they arrive (lane 0: words 0, 2, 4; lane 1: words 1, 3). The two final lane sums of a
// row are kept by row parity and added at the output. A parity is taken when word 4 of its
// row is requested and given back when the aligner has sent the row's symbols.
module outer_symbol_unit
  import shrew_gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             lane0_valid,
  input  logic [2:0]       lane0_word,
  input  logic             lane0_parity,
  input  logic [31:0]      lane0_data,
  input  logic             lane1_valid,
  input  logic [2:0]       lane1_word,
  input  logic             lane1_parity,
  input  logic [31:0]      lane1_data,

  input  logic [1:0]       reserve,
  output logic [1:0]       free,
  input  logic [1:0]       release_symbols,
  output logic [1:0]       ready,
  output logic [1:0][23:0] symbols
);

  // Column q of a word map is the weight alpha^(power * p) of word bit q, where
  // p = 16 - 8 * (q / 8) + q % 8 + offset. Offset 0 places a lane-0 word as word 4 of the
  // row, and lane 1 adds 32 to place its words one word further up.
  function automatic logic [255:0] word_map(input int power, input int offset);
    logic [255:0] columns;
    for (int q = 0; q < 32; q++) begin
      columns[8*q +: 8] = gf_alpha_pow(power * (16 - 8 * (q / 8) + q % 8 + offset));
    end
    return columns;
  endfunction

  function automatic logic [7:0] apply_map(input logic [255:0] columns, input logic [31:0] word);
    logic [7:0] sum;
    sum = '0;
    for (int q = 0; q < 32; q++) begin
      if (word[q]) begin
        sum = sum ^ columns[8*q +: 8];
      end
    end
    return sum;
  endfunction

  logic [31:0]      lane0_bits;
  logic             lane0_last;
  logic             lane1_last;
  logic [2:0][7:0]  lane0_sum;
  logic [2:0][7:0]  lane1_sum;
  logic [2:0][7:0]  lane0_fold;
  logic [2:0][7:0]  lane1_fold;
  logic [1:0]       busy;
  logic [1:0]       lane0_done;

  // Word 4 has no byte 19, so its top lane is masked.
  assign lane0_bits = (lane0_word == 3'd4) ? {8'h00, lane0_data[23:0]} : lane0_data;
  assign lane0_last = lane0_valid & (lane0_word == 3'd4);
  assign lane1_last = lane1_valid & (lane1_word == 3'd3);

  // Horner step per lane and syndrome
  for (genvar index = 0; index < 3; index++) begin : g_syndrome
    localparam int             POWER      = 5 + 2 * index;
    localparam logic [255:0]   LANE0_MAP  = word_map(POWER, 0);
    localparam logic [255:0]   LANE1_MAP  = word_map(POWER, 32);
    localparam logic [7:0]     STEP       = gf_alpha_pow(64 * POWER);

    logic [7:0] lane0_carry;
    logic [7:0] lane1_carry;

    assign lane0_carry       = (lane0_word == 3'd0) ? 8'h00 : gf_mul(lane0_sum[index], STEP);
    assign lane1_carry       = (lane1_word == 3'd1) ? 8'h00 : gf_mul(lane1_sum[index], STEP);
    assign lane0_fold[index] = lane0_carry ^ apply_map(LANE0_MAP, lane0_bits);
    assign lane1_fold[index] = lane1_carry ^ apply_map(LANE1_MAP, lane1_data);

    always_ff @(posedge clk) begin
      if (lane0_valid) begin
        lane0_sum[index] <= lane0_fold[index];
      end
      if (lane1_valid) begin
        lane1_sum[index] <= lane1_fold[index];
      end
    end
  end

  // Lane sums by row parity. Each lane keeps its own final sum, so a read word passes through
  // no more logic than its Horner step before it is registered.
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic        lane0_hit;
    logic        lane1_hit;
    logic [23:0] lane0_symbols;
    logic [23:0] lane1_symbols;

    assign lane0_hit = lane0_last & (lane0_parity == 1'(parity));
    assign lane1_hit = lane1_last & (lane1_parity == 1'(parity));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[parity]       <= 1'b0;
        lane0_done[parity] <= 1'b0;
      end else if (clear || release_symbols[parity]) begin
        busy[parity]       <= 1'b0;
        lane0_done[parity] <= 1'b0;
      end else begin
        busy[parity]       <= busy[parity] | reserve[parity];
        lane0_done[parity] <= lane0_done[parity] | lane0_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (lane0_hit) begin
        lane0_symbols <= lane0_fold;
      end
      if (lane1_hit) begin
        lane1_symbols <= lane1_fold;
      end
    end

    assign symbols[parity] = lane0_symbols ^ lane1_symbols;

    // Lane 1 ends a row with word 3, which the aligner already waits for in the output FIFO.
    assign ready[parity] = lane0_done[parity];
  end

  assign free = ~busy;

endmodule
