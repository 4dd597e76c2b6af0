// GF(2^8) inverse by table (inverse of 0 is taken as 1)
module rs_inverse
  import shrew_gf_pkg::*;
(
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  function automatic logic [2047:0] build_table();
    logic [2047:0] entries;
    logic [7:0] power;
    logic [7:0] power_inverse;
    logic [7:0] alpha_inverse;
    entries = '0;
    alpha_inverse = gf_alpha_pow(254);
    entries[7:0] = 8'h01;
    power = 8'h01;
    power_inverse = 8'h01;
    for (int e = 0; e < 255; e++) begin
      entries[8 * power +: 8] = power_inverse;
      power = gf_mul(power, 8'h02);
      power_inverse = gf_mul(power_inverse, alpha_inverse);
    end
    return entries;
  endfunction

  localparam logic [2047:0] INVERSE_TABLE = build_table();

  assign inverse = INVERSE_TABLE[8 * value +: 8];

endmodule
