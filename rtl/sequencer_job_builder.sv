// Job builder of the stage sequencer.
// A request names a row and how it is decoded again: a stage 1 row whose syndromes wait in the store, an
// erased row of a later stage, or an error row whose flips must be undone. A waiting or erased row takes the
// five syndrome bytes of its record, in which the symbols of earlier levels are already added, and the new
// symbol from the request; an error row takes a1..a3 and its flips. The outer decoder gives an error row the
// error value, which the builder adds to the row's own symbol. The builder reads the bytes of the
// row's store record that the job needs, one per cycle, into one of two assembly slots, so the reads of one job
// overlap the tail of the previous one. Finished jobs leave in request order.
module sequencer_job_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_store,
  input  logic [1:0]  request_buffer,
  input  logic [6:0]  request_row,
  input  logic [1:0]  request_kind,
  input  logic [1:0]  request_level,
  input  logic [7:0]  request_symbol,
  input  logic [2:0]  request_count,
  input  logic        request_syn_valid,
  input  logic [39:0] request_syn,

  // store read port, shared with the fold feeder, which goes first
  output logic        read_valid,
  output logic        read_store,
  output logic [9:0]  read_address,
  input  logic        read_grant,
  input  logic [7:0]  read_data,

  output logic        job_out_valid,
  input  logic        job_out_ready,
  output logic        job_out_store,
  output logic [1:0]  job_out_buffer,
  output logic [6:0]  job_out_row,
  output logic [1:0]  job_out_kind,
  output logic [1:0]  job_out_level,
  output logic [2:0]  job_out_t,
  output logic [39:0] job_out_syn,
  output logic [23:0] job_out_symbols,
  output logic [2:0]  job_out_undo_count,
  output logic [39:0] job_out_undo,

  output logic [1:0]  busy
);

  localparam logic [1:0] KIND_FETCH = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // Assembly slots
  logic        slot_valid [2];
  logic        slot_done [2];
  logic        slot_store [2];
  logic [1:0]  slot_buffer [2];
  logic [6:0]  slot_row [2];
  logic [1:0]  slot_kind [2];
  logic [1:0]  slot_level [2];
  logic [4:0][7:0] slot_syn [2];
  logic [2:0][7:0] slot_symbols [2];
  logic [2:0]  slot_undo_count [2];
  logic [4:0][7:0] slot_undo [2];
  logic        fill_slot;
  logic        out_slot;

  // Read issue
  logic        issue_valid;
  logic        issue_slot;
  logic        issue_store;
  logic [6:0]  issue_row;
  logic [7:0]  issue_mask;
  logic [2:0]  issue_byte;
  logic        issue_last;
  logic        issue_done;
  logic        accept;
  logic [7:0]  request_mask;

  // Read return line
  logic [3:0]  line_valid;
  logic [3:0]  line_slot;
  logic [3:0]  line_last;
  logic [2:0]  line_byte [4];
  logic        return_slot;
  logic [2:0]  return_byte;

  // Record bytes a job needs; prefetched syndromes need none
  always_comb begin
    if (request_syn_valid) begin
      request_mask = 8'h00;
    end else if (request_kind == KIND_ERROR) begin
      request_mask = 8'h07 | 8'(((8'd1 << request_count) - 8'd1) << 3);
    end else begin
      request_mask = 8'h1F;
    end
  end

  always_comb begin
    issue_byte = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (issue_mask[bit_index]) begin
        issue_byte = 3'(bit_index);
      end
    end
  end

  assign issue_last = (issue_mask & (issue_mask - 8'd1)) == 8'd0;
  assign issue_done = issue_valid & issue_last & read_grant;
  assign read_valid = issue_valid;
  assign read_store = issue_store;
  assign read_address = {issue_row, issue_byte};
  // A request waits until the previous job's reads are all issued, not just granted, so that the grant,
  // which follows the fold feeder's read, does not reach the slot enables in the same cycle.
  assign request_ready = ~slot_valid[fill_slot] & ~issue_valid;
  assign accept = request_valid & request_ready;

  assign return_slot = line_slot[3];
  assign return_byte = line_byte[3];

  assign job_out_valid = slot_valid[out_slot] & slot_done[out_slot];
  assign job_out_store = slot_store[out_slot];
  assign job_out_buffer = slot_buffer[out_slot];
  assign job_out_row = slot_row[out_slot];
  assign job_out_kind = slot_kind[out_slot];
  assign job_out_level = slot_level[out_slot];
  assign job_out_t = slot_kind[out_slot] == KIND_FETCH ? 3'd2 : {1'b0, slot_level[out_slot]} + 3'd2;
  assign job_out_syn = slot_syn[out_slot];
  assign job_out_symbols = slot_symbols[out_slot];
  assign job_out_undo_count = slot_undo_count[out_slot];
  assign job_out_undo = slot_undo[out_slot];

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
      slot_done[0] <= 1'b0;
      slot_done[1] <= 1'b0;
      fill_slot <= 1'b0;
      out_slot <= 1'b0;
      issue_valid <= 1'b0;
      line_valid <= 4'd0;
    end else begin
      line_valid <= {line_valid[2:0], issue_valid & read_grant};

      if (line_valid[3] & line_last[3]) begin
        slot_done[return_slot] <= 1'b1;
      end

      if (job_out_valid & job_out_ready) begin
        slot_valid[out_slot] <= 1'b0;
        slot_done[out_slot] <= 1'b0;
        out_slot <= ~out_slot;
      end

      if (accept) begin
        slot_valid[fill_slot] <= 1'b1;
        slot_done[fill_slot] <= request_syn_valid;
        fill_slot <= ~fill_slot;
        issue_valid <= ~request_syn_valid;
      end else if (issue_done) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // Issue state and return line
  always_ff @(posedge clk) begin
    line_slot <= {line_slot[2:0], issue_slot};
    line_last <= {line_last[2:0], issue_last};
    line_byte[0] <= issue_byte;
    for (int stage = 1; stage < 4; stage++) begin
      line_byte[stage] <= line_byte[stage - 1];
    end

    if (accept) begin
      issue_slot <= fill_slot;
      issue_store <= request_store;
      issue_row <= request_row;
      issue_mask <= request_mask;
    end else if (read_grant) begin
      issue_mask <= issue_mask & (issue_mask - 8'd1);
    end
  end

  // Slot fill: bytes 0..4 are the syndromes of a waiting or erased row; an error row has a1..a3 in bytes
  // 0..2, which are also its settled symbols, and its flips from byte 3. Byte lanes are written by element
  // index because Yosys turns a computed +: write into a negative part-select that Verilator reads wrongly.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_store[fill_slot] <= request_store;
      slot_buffer[fill_slot] <= request_buffer;
      slot_row[fill_slot] <= request_row;
      slot_kind[fill_slot] <= request_kind;
      slot_level[fill_slot] <= request_level;
      slot_syn[fill_slot] <= request_syn_valid ? request_syn : 40'd0;
      slot_undo[fill_slot] <= 40'd0;
      slot_undo_count[fill_slot] <= request_kind == KIND_ERROR ? request_count : 3'd0;
      slot_symbols[fill_slot] <= 24'd0;
      if (request_kind != KIND_FETCH) begin
        slot_symbols[fill_slot][request_level - 2'd1] <= request_symbol;
      end
    end

    if (line_valid[3]) begin
      if (slot_kind[return_slot] == KIND_ERROR) begin
        if (return_byte < 3'd3) begin
          slot_syn[return_slot][return_byte + 3'd2] <= read_data;
          if ({1'b0, return_byte} < {2'b0, slot_level[return_slot]} - 3'd1) begin
            slot_symbols[return_slot][return_byte] <= read_data;
          end else if ({1'b0, return_byte} == {2'b0, slot_level[return_slot]} - 3'd1) begin
            slot_symbols[return_slot][return_byte] <= slot_symbols[return_slot][return_byte] ^ read_data;
          end
        end else begin
          slot_undo[return_slot][return_byte - 3'd3] <= read_data;
        end
      end else begin
        slot_syn[return_slot][return_byte] <= read_data;
      end
    end
  end

  always_comb begin
    busy = 2'b00;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_valid[slot]) begin
        busy[slot_store[slot]] = 1'b1;
      end
    end
  end

endmodule
