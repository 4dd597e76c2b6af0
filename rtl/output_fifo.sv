// Output FIFO of drained row words in stream order, eight entries for two rows.
// Entry {parity, k} holds word k (0..3) of a row of that parity. Only bytes 12 and 13 of
// word 3 are sent, so that entry is 16 bits wide. An entry is reserved when its read is
// requested, filled when the read returns, and freed when the aligner takes it. The
// aligner takes words 2 and 3 of a row together.
module output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [7:0]  reserve,
  output logic [7:0]  free,

  input  logic        lane0_write,
  input  logic [1:0]  lane0_word,
  input  logic        lane0_parity,
  input  logic [31:0] lane0_data,
  input  logic        lane1_write,
  input  logic [1:0]  lane1_word,
  input  logic        lane1_parity,
  input  logic [31:0] lane1_data,

  input  logic [2:0]  head,
  output logic        head_valid,
  output logic [47:0] head_data,
  input  logic        pop
);

  logic [7:0]  busy;
  logic [7:0]  filled;
  logic [7:0]  write;
  logic [7:0]  taken;
  logic        tail;
  logic [31:0] word_entry [2][3];
  logic [15:0] tail_entry [2];

  always_comb begin
    write = '0;
    if (lane0_write) begin
      write[{lane0_parity, lane0_word}] = 1'b1;
    end
    if (lane1_write) begin
      write[{lane1_parity, lane1_word}] = 1'b1;
    end
  end

  assign tail  = (head[1:0] == 2'd2);
  assign taken = pop ? ((8'(1) << head) | (tail ? 8'(1) << {head[2], 2'd3} : 8'h00)) : 8'h00;

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= '0;
      filled <= '0;
    end else if (clear) begin
      busy   <= '0;
      filled <= '0;
    end else begin
      busy   <= (busy | reserve) & ~taken;
      filled <= (filled | write) & ~taken;
    end
  end

  // Lane 0 fills entries 0 and 2 of a row, lane 1 entries 1 and 3.
  always_ff @(posedge clk) begin
    if (lane0_write && lane0_word == 2'd0) begin
      word_entry[lane0_parity][0] <= lane0_data;
    end
    if (lane0_write && lane0_word == 2'd2) begin
      word_entry[lane0_parity][2] <= lane0_data;
    end
    if (lane1_write && lane1_word == 2'd1) begin
      word_entry[lane1_parity][1] <= lane1_data;
    end
    if (lane1_write && lane1_word == 2'd3) begin
      tail_entry[lane1_parity] <= lane1_data[15:0];
    end
  end

  assign free       = ~busy;
  assign head_valid = filled[head] & (~tail | filled[{head[2], 2'd3}]);

  always_comb begin
    case (head[1:0])
      2'd0:    head_data = {16'h0000, word_entry[head[2]][0]};
      2'd1:    head_data = {16'h0000, word_entry[head[2]][1]};
      default: head_data = {tail_entry[head[2]], word_entry[head[2]][2]};
    endcase
  end

endmodule
