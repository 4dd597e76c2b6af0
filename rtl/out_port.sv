// Output port: drains one record at a time from its sector buffer to the host.
// The reader fetches the rows over both bank lanes as far as drain_limit allows, the outer
// symbol unit forms each row's S5, S7 and S9 on the way, and the aligner packs data bytes and
// information symbols into 512 payload words. The status word follows with out_last and
// enters the status FIFO in the same cycle. Reads are issued only against free output FIFO
// entries, so the host may stall at any time without a word being lost. A record may be fetched
// ahead of drain_release, which then lets its first word out in the next cycle.
module out_port (
  input  logic        clk,
  input  logic        rst_n,

  // record from the sequencer
  input  logic        drain_valid,
  input  logic        drain_release,
  input  logic [1:0]  drain_buffer,
  input  logic        drain_payload,
  input  logic        drain_prof_ok,
  input  logic [6:0]  drain_r1,
  input  logic [6:0]  drain_r2,
  input  logic [6:0]  drain_r3,
  input  logic [7:0]  drain_limit,
  input  logic        drain_pause,
  input  logic        status_valid,
  input  logic [31:0] status_word,
  output logic [7:0]  drain_next,
  output logic        drain_paused,
  output logic        drain_done,

  // bank reads
  output logic [1:0]  dr_req_valid,
  input  logic [1:0]  dr_req_ready,
  output logic [1:0]  dr_buffer,
  output logic [8:0]  dr_addr0,
  output logic [8:0]  dr_addr1,
  input  logic [1:0]  dr_rd_valid,
  input  logic [31:0] dr_rd_data0,
  input  logic [31:0] dr_rd_data1,

  // host DMA
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready,

  // firmware status
  output logic        stat_valid,
  output logic [31:0] stat_data,
  input  logic        stat_ready
);

  logic             active;
  logic             start;
  logic             abandon;
  logic [1:0]       flush_count;
  logic             record_clear;
  logic             status_capture;
  logic             payload;
  logic             prof_ok;
  logic [2:0][7:0]  symbol_limit;
  logic             status_pending;
  logic [31:0]      status_held;
  logic             reader_enable;

  logic [7:0]       slot_free;
  logic [7:0]       slot_reserve;
  logic [1:0]       symbol_free;
  logic [1:0]       symbol_reserve;
  logic [2:0]       return_word0;
  logic             return_parity0;
  logic [2:0]       return_word1;
  logic             return_parity1;
  logic [2:0]       head;
  logic             head_valid;
  logic [47:0]      head_data;
  logic             pop;
  logic [1:0]       symbol_ready;
  logic [1:0][23:0] symbols;
  logic [1:0]       symbol_release;

  logic             push_ok;
  logic             payload_push;
  logic [31:0]      payload_data;
  logic             payload_done;
  logic             status_full;
  logic             status_push;
  logic             push;
  logic [31:0]      push_data;
  logic             skid_valid;
  logic [31:0]      skid_data;
  logic             skid_last;
  logic             head_free;

  // Record control. The cycle in which drain_done is high is skipped, because the
  // sequencer still shows the finished record then.
  assign start = drain_valid & ~active & ~drain_done & (flush_count == 2'd0);

  // A record that loses drain_valid before its release is abandoned. Reads already granted
  // return up to three cycles later, so the clear is held until the last of them has landed.
  assign abandon      = active & ~drain_valid;
  assign record_clear = drain_done | abandon | (flush_count != 2'd0);

  // The status word may come while a record still waits out a flush, and is kept for it.
  assign status_capture = status_valid & (active | drain_valid) & ~drain_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      drain_done     <= 1'b0;
      status_pending <= 1'b0;
      flush_count    <= '0;
    end else begin
      drain_done <= status_push;
      if (start) begin
        active <= 1'b1;
      end else if (status_push || abandon) begin
        active <= 1'b0;
      end
      if (abandon) begin
        flush_count <= 2'd3;
      end else if (flush_count != 2'd0) begin
        flush_count <= flush_count - 2'd1;
      end
      if (status_push || abandon) begin
        status_pending <= 1'b0;
      end else if (status_capture) begin
        status_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dr_buffer       <= drain_buffer;
      payload         <= drain_payload;
      prof_ok         <= drain_prof_ok;
      symbol_limit[0] <= 8'd128 - {1'b0, drain_r1};
      symbol_limit[1] <= 8'd128 - {1'b0, drain_r2};
      symbol_limit[2] <= 8'd128 - {1'b0, drain_r3};
    end
    if (status_capture && !status_pending) begin
      status_held <= status_word;
    end
  end

  // The first reads go out in the cycle after drain_valid is seen.
  assign reader_enable = start ? drain_payload : (active & payload);

  drain_reader u_drain_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (reader_enable),
    .clear          (record_clear),
    .drain_limit    (drain_limit),
    .drain_pause    (drain_pause),
    .slot_free      (slot_free),
    .slot_reserve   (slot_reserve),
    .symbol_free    (symbol_free),
    .symbol_reserve (symbol_reserve),
    .dr_req_valid   (dr_req_valid),
    .dr_req_ready   (dr_req_ready),
    .dr_addr0       (dr_addr0),
    .dr_addr1       (dr_addr1),
    .dr_rd_valid    (dr_rd_valid),
    .return_word0   (return_word0),
    .return_parity0 (return_parity0),
    .return_word1   (return_word1),
    .return_parity1 (return_parity1),
    .drain_next     (drain_next),
    .drain_paused   (drain_paused)
  );

  outer_symbol_unit u_outer_symbol_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (record_clear),
    .lane0_valid     (dr_rd_valid[0]),
    .lane0_word      (return_word0),
    .lane0_parity    (return_parity0),
    .lane0_data      (dr_rd_data0),
    .lane1_valid     (dr_rd_valid[1]),
    .lane1_word      (return_word1),
    .lane1_parity    (return_parity1),
    .lane1_data      (dr_rd_data1),
    .reserve         (symbol_reserve),
    .free            (symbol_free),
    .release_symbols (symbol_release),
    .ready           (symbol_ready),
    .symbols         (symbols)
  );

  output_fifo u_output_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (record_clear),
    .reserve      (slot_reserve),
    .free         (slot_free),
    .lane0_write  (dr_rd_valid[0] & (return_word0 != 3'd4)),
    .lane0_word   (return_word0[1:0]),
    .lane0_parity (return_parity0),
    .lane0_data   (dr_rd_data0),
    .lane1_write  (dr_rd_valid[1]),
    .lane1_word   (return_word1[1:0]),
    .lane1_parity (return_parity1),
    .lane1_data   (dr_rd_data1),
    .head         (head),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop)
  );

  output_aligner u_output_aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (active & payload),
    .clear          (record_clear),
    .prof_ok        (prof_ok),
    .symbol_limit   (symbol_limit),
    .head           (head),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop),
    .symbol_ready   (symbol_ready),
    .symbols        (symbols),
    .symbol_release (symbol_release),
    .push_ok        (push_ok),
    .push           (payload_push),
    .push_data      (payload_data),
    .done           (payload_done)
  );

  // The status word waits for the payload, a free output place and a free status entry.
  assign status_push = active & status_pending & (payload_done | ~payload) & push_ok & ~status_full;
  assign push        = payload_push | status_push;
  assign push_data   = status_push ? status_held : payload_data;

  status_fifo u_status_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (status_push),
    .push_data  (status_held),
    .full       (status_full),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (stat_ready)
  );

  // Output register with one skid entry. New words are pushed only while the skid entry is
  // empty, so out_ready steers just these registers, and only once the record is released.
  // The data registers load whenever they are free, because their valid bits already tell
  // whether a word was pushed, and so the push decision stays off their enables.
  assign push_ok   = ~skid_valid & drain_release;
  assign head_free = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else if (head_free) begin
      out_valid  <= skid_valid | push;
      out_last   <= skid_valid ? skid_last : status_push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_last  <= status_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
    end
  end

endmodule
