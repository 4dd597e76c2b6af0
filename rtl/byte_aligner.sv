// Byte aligner from the packed sector stream to row words.
// Rows are 19 bytes packed across 32-bit little-endian words, so up to seven
// bytes are held here. A row word leaves as soon as its bytes are in (four
// bytes, or three for word 4), at most one per cycle, and a new stream word is
// taken whenever at most three bytes remain after that.
module byte_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        pending,

  output logic        rw_valid,
  output logic [6:0]  rw_row,
  output logic [2:0]  rw_word,
  output logic [31:0] rw_data
);

  logic [7:0] held [7];
  logic [7:0] held_next [7];
  logic [2:0] held_count;
  logic [2:0] need;
  logic [2:0] used;
  logic [2:0] remain;
  logic       take;
  logic [2:0] word_index;
  logic [6:0] row_index;

  // Emit and take decisions
  assign need = (word_index == 3'd4) ? 3'd3 : 3'd4;
  assign pending = held_count >= need;
  assign used = pending ? need : 3'd0;
  assign remain = held_count - used;
  assign in_ready = remain <= 3'd3;
  assign take = in_valid & in_ready;

  // Byte shuffle
  always_comb begin
    for (int q = 0; q < 7; q++) begin
      if (q < int'(remain)) begin
        held_next[q] = held[q + int'(used)];
      end else begin
        held_next[q] = in_data[8 * ((q - int'(remain)) % 4) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 7; q++) begin
      held[q] <= held_next[q];
    end
  end

  // Counts and row position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      word_index <= '0;
      row_index <= '0;
    end else if (clear) begin
      held_count <= '0;
      word_index <= '0;
      row_index <= '0;
    end else begin
      held_count <= remain + (take ? 3'd4 : 3'd0);
      if (pending) begin
        if (word_index == 3'd4) begin
          word_index <= '0;
          row_index <= row_index + 7'd1;
        end else begin
          word_index <= word_index + 3'd1;
        end
      end
    end
  end

  // Row word output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_valid <= 1'b0;
    end else begin
      rw_valid <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      rw_row <= row_index;
      rw_word <= word_index;
      rw_data[23:0] <= {held[2], held[1], held[0]};
      rw_data[31:24] <= (word_index == 3'd4) ? 8'h00 : held[3];
    end
  end

endmodule
