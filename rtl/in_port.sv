// Channel input port: skid register and FIFO write side on ch_clk, parser,
// profile registers and byte aligner on core_clk.
// Each side is reset by its own domain's reset, and the FIFO tells each side
// when the other one has closed. The skid register then drops the rest of a
// packet that a core reset interrupted, and the parser turns a channel reset
// under a loading sector into a reset-abort record.
module in_port (
  input  logic        ch_clk,
  input  logic        core_clk,
  input  logic        ch_rst_n,
  input  logic        core_rst_sync_n,
  input  logic        test_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [31:0] in_data,

  output logic        sec_start_valid,
  input  logic        sec_start_ready,
  output logic [15:0] sec_start_tag,
  output logic [1:0]  sec_start_profile,
  output logic        sec_start_prof_ok,
  output logic [6:0]  sec_start_r1,
  output logic [6:0]  sec_start_r2,
  output logic [6:0]  sec_start_r3,
  output logic        sec_start_lone,
  output logic        sec_last_valid,
  output logic        sec_end_valid,
  output logic [1:0]  sec_end_kind,

  output logic        rw_valid,
  output logic [6:0]  rw_row,
  output logic [2:0]  rw_word,
  output logic [31:0] rw_data
);

  logic        channel_rst_n;

  logic        write_live;
  logic        write_closing;
  logic        skid_valid;
  logic        skid_ready;
  logic [32:0] skid_word;

  logic        fifo_valid;
  logic        fifo_ready;
  logic [32:0] fifo_word;
  logic        fifo_abort;

  logic        align_valid;
  logic        align_ready;
  logic        align_pending;
  logic        align_clear;

  // Channel reset synchronizer
  reset_sync u_rst_channel (
    .clk      (ch_clk),
    .rst_n_in (ch_rst_n),
    .test_mode(test_mode),
    .rst_n_out(channel_rst_n)
  );

  // Channel side
  in_skid u_in_skid (
    .clk          (ch_clk),
    .rst_n        (channel_rst_n),
    .enable       (write_live),
    .closing      (write_closing),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_last      (in_last),
    .in_data      (in_data),
    .out_valid    (skid_valid),
    .out_ready    (skid_ready),
    .out_word     (skid_word)
  );

  async_fifo u_async_fifo (
    .write_clk    (ch_clk),
    .write_rst_n  (channel_rst_n),
    .write_valid  (skid_valid),
    .write_ready  (skid_ready),
    .write_word   (skid_word),
    .write_live   (write_live),
    .write_closing(write_closing),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_sync_n),
    .read_valid   (fifo_valid),
    .read_ready   (fifo_ready),
    .read_word    (fifo_word),
    .read_abort   (fifo_abort)
  );

  // Core side
  packet_parser u_packet_parser (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .fifo_abort       (fifo_abort),
    .word_valid       (fifo_valid),
    .word_ready       (fifo_ready),
    .word             (fifo_word),
    .align_valid      (align_valid),
    .align_ready      (align_ready),
    .align_pending    (align_pending),
    .align_clear      (align_clear),
    .sec_start_valid  (sec_start_valid),
    .sec_start_ready  (sec_start_ready),
    .sec_start_tag    (sec_start_tag),
    .sec_start_profile(sec_start_profile),
    .sec_start_prof_ok(sec_start_prof_ok),
    .sec_start_r1     (sec_start_r1),
    .sec_start_r2     (sec_start_r2),
    .sec_start_r3     (sec_start_r3),
    .sec_start_lone   (sec_start_lone),
    .sec_last_valid   (sec_last_valid),
    .sec_end_valid    (sec_end_valid),
    .sec_end_kind     (sec_end_kind)
  );

  byte_aligner u_byte_aligner (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .clear   (align_clear),
    .in_valid(align_valid),
    .in_ready(align_ready),
    .in_data (fifo_word[31:0]),
    .pending (align_pending),
    .rw_valid(rw_valid),
    .rw_row  (rw_row),
    .rw_word (rw_word),
    .rw_data (rw_data)
  );

endmodule
