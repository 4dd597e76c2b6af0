// Asynchronous FIFO of 16 words of 33 bits with Gray-coded pointers, written
// on ch_clk and read on core_clk. Each side is reset only by its own domain's
// reset and learns of the other side's reset through a synchronized flag
// handshake. A side that sees the other one close stops using the FIFO at
// once, clears its own pointer on its own clock, and reopens only after both
// sides have cleared and the pointer synchronizers have settled.
module async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [32:0] write_word,
  output logic        write_live,
  output logic        write_closing,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [32:0] read_word,
  output logic        read_abort
);

  // Opening waits at least as many cycles as the pointer synchronizers have
  // stages, so a pointer captured around its jump to 0 is never used.
  localparam int FLUSH = 4;

  localparam logic [1:0] READ_IDLE = 2'b00;
  localparam logic [1:0] READ_ACK = 2'b01;
  localparam logic [1:0] READ_OPEN = 2'b11;

  typedef enum logic [1:0] {
    CLOSED,
    READY,
    LIVE
  } write_state_t;

  logic [32:0] storage [16];

  write_state_t write_state;
  logic         write_flag;
  logic [2:0]   write_settle;
  logic [1:0]   read_state_synced;
  logic         read_ack_seen;
  logic         read_open_seen;
  logic [4:0]   write_binary;
  logic [4:0]   write_binary_next;
  logic [4:0]   write_gray;
  logic [4:0]   read_gray_synced;
  logic         write_push;

  logic [1:0]   read_state;
  logic [2:0]   read_settle;
  logic         write_flag_synced;
  logic [4:0]   read_binary;
  logic [4:0]   read_binary_next;
  logic [4:0]   read_gray;
  logic [4:0]   write_gray_synced;
  logic         read_open;
  logic         read_pop;

  // Write side
  assign read_ack_seen = read_state_synced == READ_ACK;
  assign read_open_seen = read_state_synced == READ_OPEN;

  assign write_live = write_state == LIVE;
  assign write_closing = write_live & ~read_open_seen;
  assign write_ready = write_live & read_open_seen & (write_gray != {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign write_push = write_valid & write_ready;
  assign write_binary_next = write_binary + 5'd1;

  // A core reset takes read_state from OPEN to IDLE in one step, so the
  // synchronizer can show ACK for one cycle on the way. CLOSED therefore
  // waits for ACK on two cycles in a row.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_state <= CLOSED;
      write_flag <= 1'b0;
      write_settle <= '0;
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      case (write_state)
        READY: begin
          write_settle <= '0;
          if (read_open_seen && write_settle == 3'(FLUSH - 1)) begin
            write_state <= LIVE;
          end else if (read_open_seen) begin
            write_settle <= write_settle + 3'd1;
          end else if (!read_ack_seen) begin
            // A core reset here sends the read side back to IDLE, which
            // waits for write_flag to fall.
            write_state <= CLOSED;
            write_flag <= 1'b0;
          end
        end

        LIVE: begin
          if (!read_open_seen) begin
            write_state <= CLOSED;
            write_flag <= 1'b0;
            write_binary <= '0;
            write_gray <= '0;
          end else if (write_push) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
          end
        end

        // CLOSED, and the unused code
        default: begin
          write_settle <= '0;
          if (read_ack_seen && write_settle == 3'd0) begin
            write_settle <= 3'd1;
          end else if (read_ack_seen) begin
            write_state <= READY;
            write_flag <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary[3:0]] <= write_word;
    end
  end

  sync_chain #(
    .WIDTH      (5),
    .STAGES     (4),
    .RESET_VALUE(5'd0)
  ) u_sync_read_pointer (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  // Reset to OPEN, so that after a channel reset only a real ACK counts
  sync_chain #(
    .WIDTH      (2),
    .STAGES     (2),
    .RESET_VALUE(READ_OPEN)
  ) u_sync_read_state (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_state),
    .q    (read_state_synced)
  );

  // Read side
  assign read_open = read_state == READ_OPEN;
  assign read_abort = read_open & ~write_flag_synced;
  assign read_pop = read_open & write_flag_synced & (read_gray != write_gray_synced) & (~read_valid | read_ready);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_state <= READ_IDLE;
      read_settle <= '0;
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      case (read_state)
        READ_ACK: begin
          read_settle <= '0;
          if (write_flag_synced && read_settle == 3'(FLUSH - 1)) begin
            read_state <= READ_OPEN;
          end else if (write_flag_synced) begin
            read_settle <= read_settle + 3'd1;
          end
        end

        READ_OPEN: begin
          if (read_abort) begin
            read_state <= READ_ACK;
            read_binary <= '0;
            read_gray <= '0;
            read_valid <= 1'b0;
          end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
            read_valid <= 1'b1;
          end else if (read_ready) begin
            read_valid <= 1'b0;
          end
        end

        // IDLE, and the unused code 10
        default: begin
          if (!write_flag_synced) begin
            read_state <= READ_ACK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pop) begin
      read_word <= storage[read_binary[3:0]];
    end
  end

  sync_chain #(
    .WIDTH      (5),
    .STAGES     (4),
    .RESET_VALUE(5'd0)
  ) u_sync_write_pointer (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  // Reset to 1, so that after a core reset only a real 0 counts
  sync_chain #(
    .WIDTH      (1),
    .STAGES     (2),
    .RESET_VALUE(1'b1)
  ) u_sync_write_flag (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_flag),
    .q    (write_flag_synced)
  );

endmodule
