// Output byte aligner: packs the drained rows into 32-bit payload words.
// Each row leaves as three chunks taken from the output FIFO head: words 0 and 1, then word 2
// with bytes 12 and 13 and the row's information symbols (six to nine bytes). Chunks join a
// carry of up to twelve bytes, and a word leaves whenever four bytes are there. Three chunks
// per row keep up with one word per cycle even for rows without symbols. A valid profile
// fills exactly 512 words. Without one the rows give 448 words, and 64 zero words follow.
module output_aligner (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable,
  input  logic             clear,
  input  logic             prof_ok,
  input  logic [2:0][7:0]  symbol_limit,

  // output FIFO head
  output logic [2:0]       head,
  input  logic             head_valid,
  input  logic [47:0]      head_data,
  output logic             pop,

  // outer symbols by row parity
  input  logic [1:0]       symbol_ready,
  input  logic [1:0][23:0] symbols,
  output logic [1:0]       symbol_release,

  // payload words
  input  logic             push_ok,
  output logic             push,
  output logic [31:0]      push_data,
  output logic             done
);

  logic [7:0]   row;
  logic [1:0]   word;
  logic [6:0]   pad_count;
  logic [95:0]  carry_data;
  logic [3:0]   carry_count;

  logic         rows_done;
  logic         row_end;
  logic [1:0]   present;
  logic [3:0]   row_chunk_count;
  logic [3:0]   row_room;
  logic [3:0]   row_room_pushing;
  logic [23:0]  row_symbols;
  logic [7:0]   first_symbol;
  logic [7:0]   second_symbol;
  logic [3:0]   chunk_count;
  logic [71:0]  chunk_raw;
  logic [71:0]  chunk_mask;
  logic [71:0]  chunk_data;
  logic         in_rows;
  logic         padding;
  logic         chunk_valid;
  logic [4:0]   sum_count;
  logic         fits;
  logic         fits_pushing;
  logic         accept;
  logic [4:0]   total_count;
  logic [127:0] combined;

  assign rows_done = row[7];
  assign row_end   = (word == 2'd2);
  assign head      = {row[0], word};

  // Information symbols of this row, packed to the front. The symbol flags are registered a
  // cycle after the row changes, which is early enough because a row ends two words later.
  logic [2:0] present_next;

  for (genvar level = 0; level < 3; level++) begin : g_present
    assign present_next[level] = prof_ok & ({1'b0, row[6:0]} < symbol_limit[level]);
  end

  always_ff @(posedge clk) begin
    present          <= present_next[1:0];
    row_chunk_count  <= 4'd6 + 4'(present_next[0]) + 4'(present_next[1]) + 4'(present_next[2]);
    row_room         <= 4'd6 - 4'(present_next[0]) - 4'(present_next[1]) - 4'(present_next[2]);
    row_room_pushing <= 4'd10 - 4'(present_next[0]) - 4'(present_next[1]) - 4'(present_next[2]);
  end

  assign row_symbols   = symbols[row[0]];
  assign first_symbol  = present[0] ? row_symbols[7:0] : (present[1] ? row_symbols[15:8] : row_symbols[23:16]);
  assign second_symbol = (present[0] & present[1]) ? row_symbols[15:8] : row_symbols[23:16];

  // chunk at the head
  assign in_rows     = enable & ~rows_done;
  assign padding     = enable & rows_done & ~prof_ok & ~pad_count[6];
  assign chunk_valid = in_rows ? head_valid & (~row_end | symbol_ready[row[0]]) : padding;
  assign chunk_count = (in_rows & row_end) ? row_chunk_count : 4'd4;
  assign chunk_raw   = {row_symbols[23:16], second_symbol, first_symbol, head_data};

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      chunk_mask[8*index +: 8] = (4'(index) < chunk_count) ? 8'hff : 8'h00;
    end
  end

  assign chunk_data = padding ? '0 : (chunk_raw & chunk_mask);

  // Take the chunk only if the carry can hold what remains after this cycle's word. The room
  // left for a row end chunk is registered with its symbol flags, so the test is one compare
  // of the carry count. A chunk holds at least four bytes, so taking one always allows a push.
  assign fits         = (in_rows & row_end) ? carry_count <= row_room : carry_count <= 4'd8;
  assign fits_pushing = (in_rows & row_end) ? carry_count <= row_room_pushing : carry_count <= 4'd12;
  assign accept       = chunk_valid & (push_ok ? fits_pushing : fits);
  assign sum_count    = 5'(carry_count) + 5'(chunk_count);
  assign total_count  = accept ? sum_count : 5'(carry_count);
  assign push         = push_ok & (accept | (carry_count >= 4'd4));

  // Bytes of the carry above its count are always zero, and at most sixteen bytes are held.
  // A push with fewer than four carried bytes always takes the chunk, so the pushed word is
  // formed without the accept decision.
  assign combined  = {32'h0, carry_data} | (accept ? (128'(chunk_data) << (8 * carry_count)) : 128'h0);
  assign push_data = carry_data[31:0] | 32'(128'(chunk_data) << (8 * carry_count));

  assign pop               = accept & in_rows;
  assign symbol_release[0] = pop & row_end & ~row[0];
  assign symbol_release[1] = pop & row_end & row[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row         <= '0;
      word        <= '0;
      pad_count   <= '0;
      carry_data  <= '0;
      carry_count <= '0;
    end else begin
      if (clear) begin
        row         <= '0;
        word        <= '0;
        pad_count   <= '0;
        carry_data  <= '0;
        carry_count <= '0;
      end else begin
        if (pop) begin
          word <= row_end ? 2'd0 : word + 2'd1;
          if (row_end) begin
            row <= row + 8'd1;
          end
        end
        if (accept && padding) begin
          pad_count <= pad_count + 7'd1;
        end
        carry_data  <= push ? combined[127:32] : combined[95:0];
        carry_count <= 4'(total_count - (push ? 5'd4 : 5'd0));
      end
    end
  end

  assign done = rows_done & (prof_ok | pad_count[6]) & (carry_count == 4'd0);

endmodule
