// Asynchronous FIFO, 16 words of 33 bits, Gray-coded pointers.
// The write side runs on ch_clk and the read side on core_clk. Storage is
// read across the clock boundary only at entries that the synchronized write
// pointer has already covered, and the read side presents the head word from
// a register. A flag set when the read side leaves reset is synchronized to
// the write side, so the channel is only admitted once both sides run.
module async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [32:0] write_word,
  output logic        write_open,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [32:0] read_word
);

  logic [32:0] storage [16];

  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_synced;
  logic       write_push;

  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_synced;
  logic       read_pop;
  logic       read_open;

  // Write side
  assign write_ready = write_gray != {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_push = write_valid & write_ready;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary[3:0]] <= write_word;
    end
  end

  sync_2ff #(
    .WIDTH(5)
  ) u_sync_read_pointer (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_read_open (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_open),
    .q    (write_open)
  );

  // Read side
  assign read_pop = (read_gray != write_gray_synced) & (~read_valid | read_ready);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_open <= 1'b0;
    end else begin
      read_open <= 1'b1;
      if (read_pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pop) begin
      read_word <= storage[read_binary[3:0]];
    end
  end

  sync_2ff #(
    .WIDTH(5)
  ) u_sync_write_pointer (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

endmodule
