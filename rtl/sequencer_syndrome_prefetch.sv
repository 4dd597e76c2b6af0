// Syndrome prefetch of the stage sequencer.
// While the outer decoder works on a solve, the store's read port is idle. The prefetch walks the rows of
// the sector in that stage and reads the five syndrome bytes of each failed row, which every successful
// solve returns as an erased row, into a small queue in row order. A recovered symbol for the row at the
// head of the queue then makes a job without store reads.
module sequencer_syndrome_prefetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        restart,
  input  logic        restart_store,
  input  logic        active,
  output logic        owner,

  // row status of the owner's store, answered a cycle after the row is given
  output logic [6:0]  scan_row,
  input  logic [2:0]  scan_state,
  input  logic [7:0]  scan_floor,

  // store read port, lowest priority
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_grant,
  input  logic [7:0]  read_data,

  output logic        head_valid,
  output logic        head_complete,
  output logic [6:0]  head_row,
  output logic [39:0] head_syn,
  input  logic        pop
);

  localparam logic [2:0] FAILED = 3'd5;
  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [7:0]  pointer;
  logic [7:0]  probe;
  logic        known;
  logic        fresh;
  logic [2:0]  held_state;
  logic [2:0]  row_state;
  logic        consume;
  logic [2:0]  byte_index;
  logic        reading;
  logic        found;

  logic        entry_valid [DEPTH];
  logic        entry_complete [DEPTH];
  logic [6:0]  entry_row [DEPTH];
  logic [4:0][7:0] entry_syn [DEPTH];
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;

  logic [3:0]  line_valid;
  logic [3:0]  line_last;
  logic [INDEX_BITS-1:0] line_entry [4];
  logic [2:0]  line_byte [4];

  logic        room;
  logic        start_row;
  logic        issue;

  // The scan looks for the next failed row while the current one is being read, so the reads of
  // consecutive failed rows follow each other without a gap. The table is asked for the row after the
  // pointer, and a jump to the floor costs one cycle for its lookup. The pointer's state is held without
  // following writes, which is safe because rows at or above the floor keep their state until the symbol
  // stream reaches them.
  assign scan_row = probe[6:0];
  assign row_state = fresh ? scan_state : held_state;
  assign found = active & known & ~pointer[7] & pointer >= scan_floor & row_state == FAILED;
  assign room = count != (INDEX_BITS+1)'(DEPTH);
  assign start_row = ~restart & found & room & (~reading | (read_grant & byte_index == 3'd4));
  assign consume = start_row | (active & known & ~pointer[7] & ~found);
  assign read_request = reading;
  assign read_address = {entry_row[tail - 1'b1], byte_index};
  assign issue = reading & read_grant;

  assign head_valid = entry_valid[head];
  assign head_complete = entry_complete[head];
  assign head_row = entry_row[head];
  assign head_syn = entry_syn[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 1'b0;
      pointer <= 8'd128;
      probe <= 8'd0;
      known <= 1'b0;
      fresh <= 1'b0;
      byte_index <= 3'd0;
      reading <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
      line_valid <= 4'd0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_valid[entry] <= 1'b0;
        entry_complete[entry] <= 1'b0;
      end
    end else begin
      line_valid <= {line_valid[2:0], issue & ~restart};
      fresh <= 1'b0;

      if (restart) begin
        owner <= restart_store;
        pointer <= 8'd0;
        probe <= 8'd0;
        known <= 1'b0;
        reading <= 1'b0;
        head <= '0;
        tail <= '0;
        count <= '0;
        line_valid <= 4'd0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          entry_valid[entry] <= 1'b0;
        end
      end else begin
        if (line_valid[3] && line_last[3]) begin
          entry_complete[line_entry[3]] <= 1'b1;
        end

        if (issue) begin
          byte_index <= byte_index + 3'd1;
          if (byte_index == 3'd4) begin
            reading <= 1'b0;
          end
        end

        if (start_row) begin
          entry_valid[tail] <= 1'b1;
          entry_complete[tail] <= 1'b0;
          tail <= tail + 1'b1;
          reading <= 1'b1;
          byte_index <= 3'd0;
        end

        // rows that the symbol stream has already passed are not fetched
        if (!known) begin
          probe <= probe + 8'd1;
          known <= 1'b1;
          fresh <= 1'b1;
        end else if (consume && pointer < scan_floor) begin
          pointer <= scan_floor;
          probe <= scan_floor;
          known <= 1'b0;
        end else if (consume) begin
          pointer <= pointer + 8'd1;
          probe <= probe + 8'd1;
          fresh <= 1'b1;
        end

        if (pop) begin
          entry_valid[head] <= 1'b0;
          head <= head + 1'b1;
        end
        count <= count + (INDEX_BITS+1)'(start_row) - (INDEX_BITS+1)'(pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    held_state <= row_state;
    if (start_row) begin
      entry_row[tail] <= pointer[6:0];
    end
    line_entry[0] <= tail - 1'b1;
    line_byte[0] <= byte_index;
    line_last[0] <= byte_index == 3'd4;
    for (int stage = 1; stage < 4; stage++) begin
      line_entry[stage] <= line_entry[stage - 1];
      line_byte[stage] <= line_byte[stage - 1];
      line_last[stage] <= line_last[stage - 1];
    end
    // Byte lanes are written by element index because Yosys turns a computed +: write into a negative
    // part-select that Verilator reads wrongly.
    if (line_valid[3]) begin
      entry_syn[line_entry[3]][line_byte[3]] <= read_data;
    end
  end

endmodule
