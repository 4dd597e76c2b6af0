// Outer-code solver. Berlekamp-Massey starts from the erasure locator over the plain syndromes, so
// it yields the errata locator Psi directly, held reversed and aligned to the current step: an
// update is then a shift plus a correction term, and a discrepancy is a lane dot product with the
// fixed syndromes. A step takes two cycles, because the next discrepancy is built from the dot
// product of the shifted Psi and a kept dot product of the correction polynomial. Omega comes from
// the same lanes while the syndromes shift up, and so do the scaled search banks.
module rs_solver
  import shrew_gf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [63:0][7:0]    fold_syndromes,
  input  logic [64:1][7:0]    fold_locator,
  input  logic [7:0]          fold_erasure_count,
  input  logic [6:0]          fold_parity_count,

  output logic                bank_write_psi,
  output logic                bank_write_omega,
  output logic [64:0][7:0]    bank_data,
  output logic                parity_odd,
  output logic                count_start,
  input  logic                count_done,
  input  logic [7:0]          root_count,
  output logic                emit_start,
  input  logic                emit_done,

  output logic                sol_status_valid,
  output logic                sol_ok,
  output logic                sol_clean,
  output logic                sol_done,
  output logic                idle
);

  localparam int GROUPS = 13;

  typedef enum logic [4:0] {
    IDLE,
    CHECK,
    BM_PRODUCT,
    BM_SUM,
    BM_DOT,
    BM_UPDATE,
    BM_END,
    BM_CHECK,
    LOAD_PSI,
    OMEGA,
    OMEGA_DRAIN,
    WAIT_COUNT,
    STATUS,
    RELOAD_PSI,
    RELOAD_OMEGA,
    EMIT,
    DONE
  } state_t;

  state_t state;

  // Working polynomials
  logic [64:0][7:0] syndrome;
  logic [64:0][7:0] psi;
  logic [63:0][7:0] support;
  logic [63:0][7:0] omega;

  // Control registers
  logic [7:0]        erasures;
  logic [6:0]        parity;
  logic [6:0]        remaining;
  logic [6:0]        span;
  logic [7:0]        correction;
  logic [7:0]        gamma_inverse;
  logic [7:0]        discrepancy;
  logic [7:0]        support_dot;
  logic signed [7:0] balance;
  logic              branch_taken;
  logic [6:0]        psi_degree;
  logic [6:0]        lambda_degree;
  logic              count_seen;
  logic              omega_write;

  // Lane operands
  // Lane i times X^i at row 0, where X = alpha^127
  function automatic logic [519:0] build_row_zero();
    logic [519:0] powers;
    for (int i = 0; i <= 64; i++) begin
      powers[8 * i +: 8] = gf_alpha_pow(127 * i);
    end
    return powers;
  endfunction

  localparam logic [519:0] ROW_ZERO = build_row_zero();

  // Operand selects, registered copies of the state decode. They are set from every transition
  // into their states, so the decode stays out of the multiplier paths. This must follow any
  // change to the transitions in the control block below.
  logic select_update;
  logic select_shifted;
  logic select_scale;
  logic select_scale_omega;
  logic select_psi;
  logic select_plain;

  logic [64:0][7:0]  operand_a;
  logic [64:0][7:0]  operand_b;
  logic [64:0][14:0] wide;
  logic [64:0][7:0]  product;

  for (genvar i = 0; i <= 64; i++) begin : g_lane
    logic [7:0] support_lane;
    logic [7:0] omega_lane;
    logic [7:0] syndrome_above;

    if (i < 64) begin : g_low
      assign support_lane = support[i];
      assign omega_lane = omega[i];
      assign syndrome_above = syndrome[i + 1];
    end else begin : g_top
      assign support_lane = 8'h00;
      assign omega_lane = 8'h00;
      assign syndrome_above = 8'h00;
    end

    assign operand_a[i] = ({8{select_update}} & correction)
                        | ({8{select_scale_omega}} & omega_lane)
                        | ({8{select_psi}} & psi[i]);
    assign operand_b[i] = ({8{select_update}} & support_lane)
                        | ({8{select_scale}} & ROW_ZERO[8 * i +: 8])
                        | ({8{select_shifted}} & syndrome_above)
                        | ({8{select_plain}} & syndrome[i]);

    assign wide[i] = gf_clmul(operand_a[i], operand_b[i]);
    assign product[i] = gf_reduce(wide[i]);
  end

  // Dot product, summed unreduced in groups of five lanes and registered, then reduced
  logic [GROUPS-1:0][14:0] partial;
  logic [14:0]             partial_sum;
  logic [7:0]              dot;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= ((wide[5 * g] ^ wide[5 * g + 1]) ^ (wide[5 * g + 2] ^ wide[5 * g + 3]))
                    ^ wide[5 * g + 4];
    end
  end

  always_comb begin
    partial_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      partial_sum = partial_sum ^ partial[g];
    end
  end

  assign dot = gf_reduce(partial_sum);

  // Bank data and write strobes are registered on the way to the search. The writes then land a
  // cycle after the scale states, which is still before the search acts on a count or emit start.
  always_ff @(posedge clk) begin
    bank_data <= product;
  end

  assign parity_odd = parity[0];

  // Berlekamp-Massey step decisions. We use the Massey form with the inverse of the discrepancy
  // at the last length change, which gives the inversionless result up to a scale factor. The next
  // discrepancy is the dot product of the shifted Psi plus the correction times the dot product
  // of the correction polynomial, which only changes on a length change.
  logic       branch;
  logic [7:0] discrepancy_inverse;
  logic [7:0] discrepancy_next;

  assign branch = (discrepancy != 8'h00) && (balance >= 0);
  assign discrepancy_next = dot ^ gf_reduce(gf_clmul(correction, support_dot));

  rs_inverse u_inverse (
    .value   (discrepancy),
    .inverse (discrepancy_inverse)
  );

  // Lowest nonzero lane of Psi, which is aligned to r after the last step, as a binary tree with
  // node k over nodes 2k and 2k + 1 and the lanes as leaves 128 to 255
  logic [255:2]      node_live;
  logic [255:1][6:0] node_index;
  logic [6:0]        lowest_found;
  logic [6:0]        lowest_lane;

  for (genvar k = 128; k < 256; k++) begin : g_leaf
    if (k - 128 <= 64) begin : g_lane
      assign node_live[k] = (psi[k - 128] != 8'h00);
    end else begin : g_pad
      assign node_live[k] = 1'b0;
    end
    assign node_index[k] = 7'(k - 128);
  end

  for (genvar k = 1; k < 128; k++) begin : g_node
    if (k > 1) begin : g_live
      assign node_live[k] = node_live[2 * k] | node_live[2 * k + 1];
    end
    assign node_index[k] = (node_live[2 * k] || !node_live[2 * k + 1]) ? node_index[2 * k]
                                                                       : node_index[2 * k + 1];
  end

  assign lowest_found = node_index[1];

  // The degree of Lambda is r - f - lowest, so the capacity check 2 deg(Lambda) > r - f becomes
  // r - f > 2 lowest
  logic [6:0] degree_found;
  logic [6:0] lambda_found;
  logic       capacity_fail;

  assign degree_found = parity - lowest_lane;
  assign lambda_found = span - lowest_lane;
  assign capacity_fail = {1'b0, span} > {lowest_lane, 1'b0};

  // Operand selects for the next state
  logic enter_update;
  logic enter_shifted;
  logic enter_scale_psi;
  logic enter_scale_omega;

  assign enter_update = (state == BM_DOT);
  assign enter_shifted = (state == BM_SUM) || (state == BM_UPDATE && remaining != 7'd1);
  assign enter_scale_psi = (state == BM_CHECK && !capacity_fail)
                           || (state == STATUS && sol_ok && psi_degree != 7'd0);
  assign enter_scale_omega = (state == RELOAD_PSI);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_update <= 1'b0;
      select_shifted <= 1'b0;
      select_scale <= 1'b0;
      select_scale_omega <= 1'b0;
      select_psi <= 1'b1;
      select_plain <= 1'b1;
    end else begin
      select_update <= enter_update;
      select_shifted <= enter_shifted;
      select_scale <= enter_scale_psi | enter_scale_omega;
      select_scale_omega <= enter_scale_omega;
      select_psi <= ~(enter_update | enter_scale_omega);
      select_plain <= ~(enter_update | enter_shifted | enter_scale_psi | enter_scale_omega);
    end
  end

  // Syndromes below r, for the error-free shortcut, with the lane mask decoded at the start
  logic [63:0] parity_lanes;
  logic        syndromes_live;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 64; i++) begin
        parity_lanes[i] <= (7'(i) < fold_parity_count);
      end
    end
  end

  always_comb begin
    syndromes_live = 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (parity_lanes[i] && syndrome[i] != 8'h00) begin
        syndromes_live = 1'b1;
      end
    end
  end

  // Omega entry lane r - 1
  logic [63:0] omega_entry;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      omega_entry[i] = (parity == 7'(i + 1));
    end
  end

  // Datapath
  logic psi_update;
  logic syndrome_shift;

  assign psi_update = (state == BM_UPDATE);
  assign syndrome_shift = (state == LOAD_PSI) || (state == OMEGA);

  always_ff @(posedge clk) begin
    if (start) begin
      syndrome <= {8'h00, fold_syndromes};
    end else if (syndrome_shift) begin
      syndrome <= {syndrome[63:0], 8'h00};
    end

    if (start) begin
      psi <= {fold_locator, 8'h01};
    end else if (psi_update) begin
      psi[0] <= product[0];
      for (int i = 1; i <= 64; i++) begin
        psi[i] <= psi[i - 1] ^ product[i];
      end
    end

    if (start) begin
      support <= {fold_locator[63:1], 8'h01};
    end else if (psi_update && branch_taken) begin
      support <= {psi[62:0], 8'h00};
    end

    if (start) begin
      omega <= '0;
    end else if (omega_write) begin
      for (int i = 0; i < 64; i++) begin
        omega[i] <= omega_entry[i] ? dot : ((i == 63) ? 8'h00 : omega[(i + 1) % 64]);
      end
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      erasures <= '0;
      parity <= '0;
      remaining <= '0;
      span <= '0;
      correction <= '0;
      gamma_inverse <= '0;
      discrepancy <= '0;
      lowest_lane <= '0;
      support_dot <= '0;
      balance <= '0;
      branch_taken <= 1'b0;
      psi_degree <= '0;
      lambda_degree <= '0;
      count_seen <= 1'b0;
      omega_write <= 1'b0;
      count_start <= 1'b0;
      emit_start <= 1'b0;
      sol_status_valid <= 1'b0;
      sol_ok <= 1'b0;
      sol_clean <= 1'b0;
      sol_done <= 1'b0;
      bank_write_psi <= 1'b0;
      bank_write_omega <= 1'b0;
    end else begin
      count_start <= 1'b0;
      emit_start <= 1'b0;
      sol_status_valid <= 1'b0;
      sol_done <= 1'b0;
      omega_write <= (state == OMEGA);
      bank_write_psi <= (state == LOAD_PSI) || (state == RELOAD_PSI);
      bank_write_omega <= (state == RELOAD_OMEGA);
      if (count_done) begin
        count_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            erasures <= fold_erasure_count;
            parity <= fold_parity_count;
            count_seen <= 1'b0;
            state <= CHECK;
          end
        end

        CHECK: begin
          remaining <= parity - 7'(erasures);
          span <= parity - 7'(erasures);
          gamma_inverse <= 8'h01;
          balance <= '0;
          psi_degree <= '0;
          lambda_degree <= '0;
          if (erasures > {1'b0, parity}) begin
            sol_ok <= 1'b0;
            state <= STATUS;
          end else if (erasures == 8'd0 && !syndromes_live) begin
            sol_ok <= 1'b1;
            state <= STATUS;
          end else if (erasures == {1'b0, parity}) begin
            state <= BM_END;
          end else begin
            state <= BM_PRODUCT;
          end
        end

        // Berlekamp-Massey, the first discrepancy directly and then two cycles per step
        BM_PRODUCT: begin
          state <= BM_SUM;
        end

        BM_SUM: begin
          discrepancy <= dot;
          support_dot <= dot;
          state <= BM_DOT;
        end

        BM_DOT: begin
          correction <= gf_reduce(gf_clmul(discrepancy, gamma_inverse));
          branch_taken <= branch;
          if (branch) begin
            gamma_inverse <= discrepancy_inverse;
            balance <= -balance - 8'sd1;
          end else begin
            balance <= balance + 8'sd1;
          end
          state <= BM_UPDATE;
        end

        BM_UPDATE: begin
          discrepancy <= discrepancy_next;
          if (branch_taken) begin
            support_dot <= dot;
          end
          remaining <= remaining - 7'd1;
          if (remaining == 7'd1) begin
            state <= BM_END;
          end else begin
            state <= BM_DOT;
          end
        end

        BM_END: begin
          lowest_lane <= lowest_found;
          state <= BM_CHECK;
        end

        BM_CHECK: begin
          psi_degree <= degree_found;
          lambda_degree <= lambda_found;
          if (capacity_fail) begin
            sol_ok <= 1'b0;
            state <= STATUS;
          end else begin
            state <= LOAD_PSI;
          end
        end

        // Root count in the search while Omega is formed here
        LOAD_PSI: begin
          count_start <= 1'b1;
          remaining <= parity;
          state <= OMEGA;
        end

        OMEGA: begin
          remaining <= remaining - 7'd1;
          if (remaining == 7'd1) begin
            state <= OMEGA_DRAIN;
          end
        end

        OMEGA_DRAIN: begin
          state <= WAIT_COUNT;
        end

        WAIT_COUNT: begin
          if (count_seen || count_done) begin
            sol_ok <= (root_count == {1'b0, psi_degree});
            state <= STATUS;
          end
        end

        STATUS: begin
          sol_status_valid <= 1'b1;
          sol_clean <= sol_ok && erasures == 8'd0 && lambda_degree == 7'd0;
          if (sol_ok && psi_degree != 7'd0) begin
            state <= RELOAD_PSI;
          end else begin
            state <= DONE;
          end
        end

        // Values
        RELOAD_PSI: begin
          state <= RELOAD_OMEGA;
        end

        RELOAD_OMEGA: begin
          emit_start <= 1'b1;
          state <= EMIT;
        end

        EMIT: begin
          if (emit_done) begin
            state <= DONE;
          end
        end

        DONE: begin
          sol_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle = (state == IDLE);

endmodule
