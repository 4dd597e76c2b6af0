// Outer-code fold: syndromes, erasure locator and erasure map of one level, in row order.
// Every row multiplies syndrome T(j) by alpha^j and adds the symbol (Horner, row 0 first). The
// locator is built over the inverse row locators, prod (1 + x / X_i), which is the erasure locator
// reversed up to a constant, as the solver wants it. It is kept scaled to the current row, so that
// an erased row only adds the next lower coefficient; after row 127 the scale is 1.
module rs_fold (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fold_clear,
  input  logic [6:0]          fold_r,
  input  logic                fold_valid,
  input  logic [7:0]          fold_symbol,
  input  logic                fold_erased,

  output logic [63:0][7:0]    syndromes,
  output logic [64:1][7:0]    locator,
  output logic [127:0]        erasures,
  output logic [7:0]          erasure_count,
  output logic [6:0]          parity_count
);

  // Rows are applied one cycle after they arrive, so a clear always lands before the row that
  // comes with it and the lanes need no clear gating. The solver copies one cycle late to match.
  logic       row_valid;
  logic [7:0] row_symbol;
  logic       row_erased;
  logic [7:0] lane_valid;
  logic [7:0] lane_erased;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= fold_valid;
    end
  end

  // Row strobes per group of eight lanes, kept apart in synthesis
  for (genvar g = 0; g < 8; g++) begin : g_lane_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[g] <= 1'b0;
        lane_erased[g] <= 1'b0;
      end else begin
        lane_valid[g] <= fold_valid;
        if (fold_valid) begin
          lane_erased[g] <= fold_erased;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      row_symbol <= fold_erased ? 8'h00 : fold_symbol;
      row_erased <= fold_erased;
    end
  end

  // Syndrome lanes
  for (genvar j = 1; j <= 64; j++) begin : g_syndrome
    logic [7:0] stepped;

    rs_alpha_multiplier #(.EXPONENT(j)) u_step (
      .value   (syndromes[j - 1]),
      .product (stepped)
    );

    always_ff @(posedge clk) begin
      if (fold_clear) begin
        syndromes[j - 1] <= 8'h00;
      end else if (lane_valid[(j - 1) / 8]) begin
        syndromes[j - 1] <= stepped ^ row_symbol;
      end
    end
  end

  // Scaled reversed erasure locator lanes
  logic [64:0][7:0] locator_stepped;

  assign locator_stepped[0] = 8'h01;

  for (genvar j = 1; j <= 64; j++) begin : g_locator
    localparam int G = (j - 1) / 8;

    rs_alpha_multiplier #(.EXPONENT(-j)) u_step (
      .value   (locator[j]),
      .product (locator_stepped[j])
    );

    always_ff @(posedge clk) begin
      if (fold_clear) begin
        locator[j] <= 8'h00;
      end else if (lane_valid[G]) begin
        locator[j] <= locator_stepped[j] ^ (lane_erased[G] ? locator_stepped[j - 1] : 8'h00);
      end
    end
  end

  // Erasure map, row 0 ends at index 0
  always_ff @(posedge clk) begin
    if (row_valid) begin
      erasures <= {row_erased, erasures[127:1]};
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_count <= '0;
      parity_count <= '0;
    end else if (fold_clear) begin
      erasure_count <= '0;
      parity_count <= fold_r;
    end else if (row_valid) begin
      erasure_count <= erasure_count + {7'd0, row_erased};
    end
  end

endmodule
