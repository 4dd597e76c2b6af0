// Shrew-GCD decoder top level
module shrew_gcd #(
  parameter int ENGINES = 1
) (
  input  logic        core_clk,
  input  logic        ch_clk,
  input  logic        core_rst_n,
  input  logic        ch_rst_n,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_data,
  input  logic        out_ready,

  output logic        stat_valid,
  output logic [31:0] stat_data,
  input  logic        stat_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic core_rst_sync_n;

  // records and rows from the input port
  logic        sec_start_valid;
  logic        sec_start_ready;
  logic [15:0] sec_start_tag;
  logic [1:0]  sec_start_profile;
  logic        sec_start_prof_ok;
  logic [6:0]  sec_start_r1;
  logic [6:0]  sec_start_r2;
  logic [6:0]  sec_start_r3;
  logic        sec_start_lone;
  logic        sec_last_valid;
  logic        sec_end_valid;
  logic [1:0]  sec_end_kind;
  logic        rw_valid;
  logic [6:0]  rw_row;
  logic [2:0]  rw_word;
  logic [31:0] rw_data;

  logic        syn_valid;
  logic [6:0]  syn_row;
  logic [39:0] syn_value;

  // engines
  logic [ENGINES-1:0]       job_valid;
  logic [ENGINES-1:0]       job_ready;
  logic [1:0]               job_buffer;
  logic [6:0]               job_row;
  logic [2:0]               job_t;
  logic [39:0]              job_syn;
  logic [23:0]              job_symbols;
  logic [2:0]               job_undo_count;
  logic [39:0]              job_undo;
  logic [ENGINES-1:0]       res_valid;
  logic [ENGINES-1:0]       res_ready;
  logic [ENGINES-1:0][6:0]  res_row;
  logic [ENGINES-1:0]       res_pass;
  logic [ENGINES-1:0][2:0]  res_count;
  logic [ENGINES-1:0][39:0] res_flips;
  logic [ENGINES-1:0][39:0] res_syn;
  logic [ENGINES-1:0]       bank_req_valid;
  logic [ENGINES-1:0]       bank_req_ready;
  logic [ENGINES-1:0]       bank_req_write;
  logic [ENGINES-1:0][1:0]  bank_req_buffer;
  logic [ENGINES-1:0][6:0]  bank_req_row;
  logic [ENGINES-1:0][2:0]  bank_req_word;
  logic [ENGINES-1:0][31:0] bank_req_data;
  logic [ENGINES-1:0]       bank_rd_valid;
  logic [ENGINES-1:0][31:0] bank_rd_data;

  // outer decoder
  logic        fold_clear;
  logic [6:0]  fold_r;
  logic        fold_valid;
  logic [7:0]  fold_symbol;
  logic        fold_erased;
  logic        solve_valid;
  logic        solve_ready;
  logic        sol_status_valid;
  logic        sol_ok;
  logic        sol_clean;
  logic        sol_valid;
  logic        sol_ready;
  logic [6:0]  sol_row;
  logic [7:0]  sol_value;
  logic        sol_error;
  logic        sol_done;

  // drain
  logic        drain_valid;
  logic        drain_release;
  logic [1:0]  drain_buffer;
  logic        drain_payload;
  logic        drain_prof_ok;
  logic [6:0]  drain_r1;
  logic [6:0]  drain_r2;
  logic [6:0]  drain_r3;
  logic [7:0]  drain_limit;
  logic        drain_pause;
  logic        status_valid;
  logic [31:0] status_word;
  logic [7:0]  drain_next;
  logic        drain_paused;
  logic        drain_done;
  logic [1:0]  dr_req_valid;
  logic [1:0]  dr_req_ready;
  logic [1:0]  dr_buffer;
  logic [8:0]  dr_addr0;
  logic [8:0]  dr_addr1;
  logic [1:0]  dr_rd_valid;
  logic [31:0] dr_rd_data0;
  logic [31:0] dr_rd_data1;

  // buffers and stores
  logic [1:0]  load_buffer;
  logic        st_wr_valid;
  logic        st_wr_store;
  logic [9:0]  st_wr_addr;
  logic [7:0]  st_wr_data;
  logic        st_rd_valid;
  logic        st_rd_store;
  logic [9:0]  st_rd_addr;
  logic        st_rd_data_valid;
  logic [7:0]  st_rd_data;

  logic [5:0]       bank_enable;
  logic [5:0]       bank_write;
  logic [5:0][8:0]  bank_address;
  logic [5:0][31:0] bank_write_data;
  logic [5:0][31:0] bank_read_data;
  logic [1:0]       store_write_enable;
  logic [1:0][9:0]  store_write_address;
  logic [1:0][7:0]  store_write_data;
  logic [1:0]       store_read_enable;
  logic [1:0][9:0]  store_read_address;
  logic [1:0][7:0]  store_read_data;

  assign scan_out = 8'd0;

  // Core reset; the channel reset is synchronized inside the input port
  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  in_port u_in_port (
    .ch_clk            (ch_clk),
    .core_clk          (core_clk),
    .ch_rst_n          (ch_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .test_mode         (test_mode),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_last           (in_last),
    .in_data           (in_data),
    .sec_start_valid   (sec_start_valid),
    .sec_start_ready   (sec_start_ready),
    .sec_start_tag     (sec_start_tag),
    .sec_start_profile (sec_start_profile),
    .sec_start_prof_ok (sec_start_prof_ok),
    .sec_start_r1      (sec_start_r1),
    .sec_start_r2      (sec_start_r2),
    .sec_start_r3      (sec_start_r3),
    .sec_start_lone    (sec_start_lone),
    .sec_last_valid    (sec_last_valid),
    .sec_end_valid     (sec_end_valid),
    .sec_end_kind      (sec_end_kind),
    .rw_valid          (rw_valid),
    .rw_row            (rw_row),
    .rw_word           (rw_word),
    .rw_data           (rw_data)
  );

  syndrome_gen u_syndrome_gen (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .rw_valid  (rw_valid),
    .rw_row    (rw_row),
    .rw_word   (rw_word),
    .rw_data   (rw_data),
    .syn_valid (syn_valid),
    .syn_row   (syn_row),
    .syn_value (syn_value)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    row_engine u_engine (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .job_valid       (job_valid[engine]),
      .job_ready       (job_ready[engine]),
      .job_buffer      (job_buffer),
      .job_row         (job_row),
      .job_t           (job_t),
      .job_syn         (job_syn),
      .job_symbols     (job_symbols),
      .job_undo_count  (job_undo_count),
      .job_undo        (job_undo),
      .res_valid       (res_valid[engine]),
      .res_ready       (res_ready[engine]),
      .res_row         (res_row[engine]),
      .res_pass        (res_pass[engine]),
      .res_count       (res_count[engine]),
      .res_flips       (res_flips[engine]),
      .res_syn         (res_syn[engine]),
      .bank_req_valid  (bank_req_valid[engine]),
      .bank_req_ready  (bank_req_ready[engine]),
      .bank_req_write  (bank_req_write[engine]),
      .bank_req_buffer (bank_req_buffer[engine]),
      .bank_req_row    (bank_req_row[engine]),
      .bank_req_word   (bank_req_word[engine]),
      .bank_req_data   (bank_req_data[engine]),
      .bank_rd_valid   (bank_rd_valid[engine]),
      .bank_rd_data    (bank_rd_data[engine])
    );
  end

  rs_decoder u_rs_decoder (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .fold_clear       (fold_clear),
    .fold_r           (fold_r),
    .fold_valid       (fold_valid),
    .fold_symbol      (fold_symbol),
    .fold_erased      (fold_erased),
    .solve_valid      (solve_valid),
    .solve_ready      (solve_ready),
    .sol_status_valid (sol_status_valid),
    .sol_ok           (sol_ok),
    .sol_clean        (sol_clean),
    .sol_valid        (sol_valid),
    .sol_ready        (sol_ready),
    .sol_row          (sol_row),
    .sol_value        (sol_value),
    .sol_error        (sol_error),
    .sol_done         (sol_done)
  );

  stage_sequencer #(
    .ENGINES (ENGINES)
  ) u_stage_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .sec_start_valid   (sec_start_valid),
    .sec_start_ready   (sec_start_ready),
    .sec_start_tag     (sec_start_tag),
    .sec_start_profile (sec_start_profile),
    .sec_start_prof_ok (sec_start_prof_ok),
    .sec_start_r1      (sec_start_r1),
    .sec_start_r2      (sec_start_r2),
    .sec_start_r3      (sec_start_r3),
    .sec_start_lone    (sec_start_lone),
    .sec_last_valid    (sec_last_valid),
    .sec_end_valid     (sec_end_valid),
    .sec_end_kind      (sec_end_kind),
    .syn_valid         (syn_valid),
    .syn_row           (syn_row),
    .syn_value         (syn_value),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_buffer        (job_buffer),
    .job_row           (job_row),
    .job_t             (job_t),
    .job_syn           (job_syn),
    .job_symbols       (job_symbols),
    .job_undo_count    (job_undo_count),
    .job_undo          (job_undo),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_row           (res_row),
    .res_pass          (res_pass),
    .res_count         (res_count),
    .res_flips         (res_flips),
    .res_syn           (res_syn),
    .fold_clear        (fold_clear),
    .fold_r            (fold_r),
    .fold_valid        (fold_valid),
    .fold_symbol       (fold_symbol),
    .fold_erased       (fold_erased),
    .solve_valid       (solve_valid),
    .solve_ready       (solve_ready),
    .sol_status_valid  (sol_status_valid),
    .sol_ok            (sol_ok),
    .sol_clean         (sol_clean),
    .sol_valid         (sol_valid),
    .sol_ready         (sol_ready),
    .sol_row           (sol_row),
    .sol_value         (sol_value),
    .sol_error         (sol_error),
    .sol_done          (sol_done),
    .drain_valid       (drain_valid),
    .drain_release     (drain_release),
    .drain_buffer      (drain_buffer),
    .drain_payload     (drain_payload),
    .drain_prof_ok     (drain_prof_ok),
    .drain_r1          (drain_r1),
    .drain_r2          (drain_r2),
    .drain_r3          (drain_r3),
    .drain_limit       (drain_limit),
    .drain_pause       (drain_pause),
    .status_valid      (status_valid),
    .status_word       (status_word),
    .drain_next        (drain_next),
    .drain_paused      (drain_paused),
    .drain_done        (drain_done),
    .load_buffer       (load_buffer),
    .st_wr_valid       (st_wr_valid),
    .st_wr_store       (st_wr_store),
    .st_wr_addr        (st_wr_addr),
    .st_wr_data        (st_wr_data),
    .st_rd_valid       (st_rd_valid),
    .st_rd_store       (st_rd_store),
    .st_rd_addr        (st_rd_addr),
    .st_rd_data_valid  (st_rd_data_valid),
    .st_rd_data        (st_rd_data)
  );

  bank_switch #(
    .ENGINES (ENGINES)
  ) u_bank_switch (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .load_buffer         (load_buffer),
    .rw_valid            (rw_valid),
    .rw_row              (rw_row),
    .rw_word             (rw_word),
    .rw_data             (rw_data),
    .bank_req_valid      (bank_req_valid),
    .bank_req_ready      (bank_req_ready),
    .bank_req_write      (bank_req_write),
    .bank_req_buffer     (bank_req_buffer),
    .bank_req_row        (bank_req_row),
    .bank_req_word       (bank_req_word),
    .bank_req_data       (bank_req_data),
    .bank_rd_valid       (bank_rd_valid),
    .bank_rd_data        (bank_rd_data),
    .dr_req_valid        (dr_req_valid),
    .dr_req_ready        (dr_req_ready),
    .dr_buffer           (dr_buffer),
    .dr_addr0            (dr_addr0),
    .dr_addr1            (dr_addr1),
    .dr_rd_valid         (dr_rd_valid),
    .dr_rd_data0         (dr_rd_data0),
    .dr_rd_data1         (dr_rd_data1),
    .st_wr_valid         (st_wr_valid),
    .st_wr_store         (st_wr_store),
    .st_wr_addr          (st_wr_addr),
    .st_wr_data          (st_wr_data),
    .st_rd_valid         (st_rd_valid),
    .st_rd_store         (st_rd_store),
    .st_rd_addr          (st_rd_addr),
    .st_rd_data_valid    (st_rd_data_valid),
    .st_rd_data          (st_rd_data),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_read_data      (bank_read_data),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .store_read_enable   (store_read_enable),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data)
  );

  // Sector buffers: buffer b is banks 2b and 2b+1
  sector_bank u_bank0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sector_bank u_bank1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  sector_bank u_bank2 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  sector_bank u_bank3 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  sector_bank u_bank4 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  sector_bank u_bank5 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  // Syndrome stores
  syndrome_store u_store0 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_enable  (store_write_enable[0]),
    .write_address (store_write_address[0]),
    .write_data    (store_write_data[0]),
    .read_enable   (store_read_enable[0]),
    .read_address  (store_read_address[0]),
    .read_data     (store_read_data[0])
  );

  syndrome_store u_store1 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_enable  (store_write_enable[1]),
    .write_address (store_write_address[1]),
    .write_data    (store_write_data[1]),
    .read_enable   (store_read_enable[1]),
    .read_address  (store_read_address[1]),
    .read_data     (store_read_data[1])
  );

  out_port u_out_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .drain_valid   (drain_valid),
    .drain_release (drain_release),
    .drain_buffer  (drain_buffer),
    .drain_payload (drain_payload),
    .drain_prof_ok (drain_prof_ok),
    .drain_r1      (drain_r1),
    .drain_r2      (drain_r2),
    .drain_r3      (drain_r3),
    .drain_limit   (drain_limit),
    .drain_pause   (drain_pause),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .drain_next    (drain_next),
    .drain_paused  (drain_paused),
    .drain_done    (drain_done),
    .dr_req_valid  (dr_req_valid),
    .dr_req_ready  (dr_req_ready),
    .dr_buffer     (dr_buffer),
    .dr_addr0      (dr_addr0),
    .dr_addr1      (dr_addr1),
    .dr_rd_valid   (dr_rd_valid),
    .dr_rd_data0   (dr_rd_data0),
    .dr_rd_data1   (dr_rd_data1),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .stat_valid    (stat_valid),
    .stat_data     (stat_data),
    .stat_ready    (stat_ready)
  );

endmodule
