// Syndrome powers alpha^(i*p), i = 1, 3, 5, 7, 9, of one flipped row position per cycle.
// The first step registers alpha^p and alpha^(3p), each the product of two 16-entry tables on the
// position nibbles. The second step forms the higher powers from alpha^(3p) with one multiply each.
// The owner bit tells the solver and the writer apart, which share this unit.
module flip_syndrome
  import shrew_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic        request_owner,
  input  logic [7:0]  request_position,

  output logic        result_valid,
  output logic        result_owner,
  output logic [39:0] result_value
);

  // alpha^(scale * e) for e = 0..15 at [8*e]
  function automatic logic [127:0] nibble_table(input int scale);
    logic [127:0] table_bits;
    for (int e = 0; e < 16; e++) begin
      table_bits[8 * e +: 8] = gf_alpha_pow(scale * e);
    end
    return table_bits;
  endfunction

  localparam logic [127:0] LOW_POWERS_1 = nibble_table(1);
  localparam logic [127:0] HIGH_POWERS_1 = nibble_table(16);
  localparam logic [127:0] LOW_POWERS_3 = nibble_table(3);
  localparam logic [127:0] HIGH_POWERS_3 = nibble_table(48);

  logic [7:0] power_1;
  logic [7:0] power_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_owner <= 1'b0;
    end else begin
      result_valid <= request_valid;
      result_owner <= request_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      power_1 <= gf_reduce(gf_clmul(LOW_POWERS_1[8 * request_position[3:0] +: 8], HIGH_POWERS_1[8 * request_position[7:4] +: 8]));
      power_3 <= gf_reduce(gf_clmul(LOW_POWERS_3[8 * request_position[3:0] +: 8], HIGH_POWERS_3[8 * request_position[7:4] +: 8]));
    end
  end

  // Higher powers
  logic [7:0] power_2;
  logic [7:0] power_4;
  logic [7:0] power_6;

  assign power_2 = gf_sq(power_1);
  assign power_4 = gf_sq(power_2);
  assign power_6 = gf_sq(power_3);

  assign result_value = {
    gf_reduce(gf_clmul(power_3, power_6)),
    gf_reduce(gf_clmul(power_3, power_4)),
    gf_reduce(gf_clmul(power_3, power_2)),
    power_3,
    power_1
  };

endmodule
