// Row syndromes S1, S3, S5, S7 and S9 from the five row words of each row.
// Each word is mapped to a partial syndrome per power and folded in by Horner's
// rule with a step of alpha^(32i). Word 4 carries only three bytes, so the sum
// ends one byte too high and a last multiply by alpha^(-8i) brings it back.
module syndrome_gen
  import shrew_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rw_valid,
  input  logic [6:0]  rw_row,
  input  logic [2:0]  rw_word,
  input  logic [31:0] rw_data,

  output logic        syn_valid,
  output logic [6:0]  syn_row,
  output logic [39:0] syn_value
);

  // alpha^(i*p) for every bit of a word, with lane m at positions 8*(3-m)+b
  function automatic logic [255:0] word_map_table(input int power);
    logic [255:0] table_bits;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      table_bits[8 * bit_index +: 8] = gf_alpha_pow(power * (8 * (3 - bit_index / 8) + bit_index % 8));
    end
    return table_bits;
  endfunction

  logic       mapped_valid;
  logic [2:0] mapped_word;
  logic [6:0] mapped_row;
  logic       finish_valid;
  logic [6:0] finish_row;

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
      finish_valid <= 1'b0;
      syn_valid <= 1'b0;
    end else begin
      mapped_valid <= rw_valid;
      finish_valid <= mapped_valid & (mapped_word == 3'd4);
      syn_valid <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rw_valid) begin
      mapped_word <= rw_word;
      mapped_row <= rw_row;
    end
    if (mapped_valid) begin
      finish_row <= mapped_row;
    end
    if (finish_valid) begin
      syn_row <= finish_row;
    end
  end

  // One lane per odd power
  for (genvar index = 0; index < 5; index++) begin : g_power
    localparam int POWER = 2 * index + 1;
    localparam logic [255:0] WORD_MAP = word_map_table(POWER);
    localparam logic [7:0] STEP = gf_alpha_pow(32 * POWER);
    localparam logic [7:0] ALIGN = gf_alpha_pow(-8 * POWER);

    logic [7:0] partial;
    logic [7:0] mapped;
    logic [7:0] sum;

    // Word map
    always_comb begin
      partial = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (rw_data[bit_index]) begin
          partial = partial ^ WORD_MAP[8 * bit_index +: 8];
        end
      end
    end

    // Horner step, restarting at word 0
    always_ff @(posedge clk) begin
      if (rw_valid) begin
        mapped <= partial;
      end
      if (mapped_valid) begin
        sum <= ((mapped_word == 3'd0) ? 8'h00 : gf_mul(sum, STEP)) ^ mapped;
      end
      if (finish_valid) begin
        syn_value[8 * index +: 8] <= gf_mul(sum, ALIGN);
      end
    end
  end

endmodule
