// The stage sequencer takes a registered sec_start_ready alone as the start handshake, and copies the
// header flags a cycle late. Both rest on the parser holding sec_start_valid and its flags until ready.
module parser_handshake (
  input logic        clk,
  input logic        rst_n,
  input logic        fifo_abort,
  input logic        word_valid,
  input logic [32:0] word,
  input logic        align_ready,
  input logic        align_pending,
  input logic        sec_start_ready
);

  logic        word_ready;
  logic        align_valid;
  logic        align_clear;
  logic        sec_start_valid;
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

  packet_parser u_parser (.*);

  // previous cycle
  logic started;
  logic waiting;
  logic last_lone;
  logic last_prof_ok;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    waiting <= rst_n && sec_start_valid && !sec_start_ready;
    last_lone <= sec_start_lone;
    last_prof_ok <= sec_start_prof_ok;
  end

  // properties
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && waiting && rst_n) begin
      assert (sec_start_valid);
      assert (sec_start_lone == last_lone);
      assert (sec_start_prof_ok == last_prof_ok);
    end
  end

endmodule
