// Channel input register with a skid entry behind a registered in_ready.
// Words are captured straight from the pins and handed to the FIFO write side.
// When the FIFO closes under a core reset, both entries are emptied and the
// rest of an interrupted packet is dropped, up to and including its in_last,
// so the parser always starts on a header.
module in_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        closing,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [31:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [32:0] out_word
);

  logic        accept;
  logic        dropping;
  logic        store;
  logic        main_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [32:0] skid_word;
  logic        mid_packet;
  logic        packet_open;

  // Packet tracking
  // mid_packet follows the port and is cleared only by the channel reset.
  // packet_open says that the FIFO has seen the start of the current packet
  // and is also cleared when the FIFO closes.
  assign accept = in_valid & in_ready;
  assign dropping = mid_packet & ~packet_open;
  assign store = accept & ~dropping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_packet <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      if (accept) begin
        mid_packet <= ~in_last;
      end
      if (closing) begin
        packet_open <= 1'b0;
      end else if (store) begin
        packet_open <= ~in_last;
      end
    end
  end

  // Main and skid entries
  assign main_free = ~out_valid | out_ready;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | store);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (closing) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | store;
      end
      skid_valid <= skid_valid_next;
      in_ready <= enable & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      out_word <= skid_valid ? skid_word : {in_last, in_data};
    end
    if (!main_free && store) begin
      skid_word <= {in_last, in_data};
    end
  end

endmodule
