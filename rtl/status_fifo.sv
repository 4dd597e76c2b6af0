// Four-entry status FIFO whose head entry is the stat_valid and stat_data register
module status_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,

  output logic        stat_valid,
  output logic [31:0] stat_data,
  input  logic        stat_ready
);

  logic [2:0]       count;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0][31:0] entry;
  logic             pop;
  logic             ring_empty;
  logic             head_load;
  logic             ring_write;
  logic             ring_read;

  assign pop        = stat_valid & stat_ready;
  assign ring_empty = (count <= 3'd1);
  assign full       = (count == 3'd4);

  // The head takes the oldest ring entry, or the new word when the ring is empty.
  assign head_load  = pop | ~stat_valid;
  assign ring_read  = pop & ~ring_empty;
  assign ring_write = push & ~(head_load & ring_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid    <= 1'b0;
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (head_load) begin
        stat_valid <= ~ring_empty | push;
      end
      count <= count + 3'(push) - 3'(pop);
      if (ring_read) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (ring_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  // The head and the free ring entry load without waiting for push, which only moves the
  // valid bit and the pointers. A ring entry is free whenever the FIFO is not full.
  always_ff @(posedge clk) begin
    if (head_load) begin
      stat_data <= ring_empty ? push_data : entry[read_pointer];
    end
    if (!full) begin
      entry[write_pointer] <= push_data;
    end
  end

endmodule
