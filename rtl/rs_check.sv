// Stage 1 check of the outer codes A2 and A3.
// Every row folds its a2 and a3 into two banks of syndrome lanes, T(j) times alpha^j plus the symbol
// (Horner, row 0 first), exactly as the A1 fold in the RS decoder does. A code is clean when its first r
// lanes are all zero, so lanes above r2 or r3 are masked out of the zero check.
module rs_check (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       check_clear,
  input  logic [6:0] check_r2,
  input  logic [6:0] check_r3,
  input  logic       check_valid,
  input  logic [7:0] check_a2,
  input  logic [7:0] check_a3,

  output logic       clean,
  output logic       settled
);

  logic             row_valid;
  logic             lanes_changed;
  logic             row_first;
  logic             first;
  logic [7:0]       row_a2;
  logic [7:0]       row_a3;
  logic             mask_load;
  logic [6:0]       parity2;
  logic [6:0]       parity3;
  logic [63:0]      used2;
  logic [63:0]      used3;
  logic [63:0][7:0] syndromes2;
  logic [63:0][7:0] syndromes3;
  logic [63:0]      live2;
  logic [63:0]      live3;

  // Input register, so the symbols reach the 128 lanes from a local flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      lanes_changed <= 1'b0;
      first <= 1'b1;
      mask_load <= 1'b0;
    end else begin
      row_valid <= check_valid;
      lanes_changed <= row_valid;
      mask_load <= check_clear;
      if (check_clear) begin
        first <= 1'b1;
      end else if (check_valid) begin
        first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      row_first <= first;
      row_a2 <= check_a2;
      row_a3 <= check_a3;
    end
    // lanes 1 to r of each code, kept as masks so the zero check starts from flops
    if (check_clear) begin
      parity2 <= check_r2;
      parity3 <= check_r3;
    end
    if (mask_load) begin
      used2 <= ~({64{1'b1}} << parity2);
      used3 <= ~({64{1'b1}} << parity3);
    end
  end

  // Syndrome lanes. The first row after a clear loads its symbols instead of adding them, so the lanes
  // need no clear of their own and map to plain enable flops.
  for (genvar j = 1; j <= 64; j++) begin : g_lane
    logic [7:0] stepped2;
    logic [7:0] stepped3;

    rs_alpha_multiplier #(.EXPONENT(j)) u_step2 (
      .value   (syndromes2[j - 1]),
      .product (stepped2)
    );

    rs_alpha_multiplier #(.EXPONENT(j)) u_step3 (
      .value   (syndromes3[j - 1]),
      .product (stepped3)
    );

    always_ff @(posedge clk) begin
      if (row_valid) begin
        syndromes2[j - 1] <= (row_first ? 8'h00 : stepped2) ^ row_a2;
        syndromes3[j - 1] <= (row_first ? 8'h00 : stepped3) ^ row_a3;
      end
    end

    assign live2[j - 1] = used2[j - 1] & (syndromes2[j - 1] != 8'h00);
    assign live3[j - 1] = used3[j - 1] & (syndromes3[j - 1] != 8'h00);
  end

  // Zero check, final once no row is on its way through the lanes
  assign settled = ~check_valid & ~row_valid & ~lanes_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean <= 1'b1;
    end else begin
      clean <= live2 == 64'd0 && live3 == 64'd0;
    end
  end

endmodule
