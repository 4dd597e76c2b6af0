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

  input  logic [9:0]          start,
  input  logic [63:0][7:0]    fold_syndromes,
  input  logic [64:1][7:0]    fold_locator,
  input  logic [7:0]          fold_erasure_count,
  input  logic [6:0]          fold_parity_count,

  output logic [8:0]          bank_write_psi,
  output logic [7:0]          bank_write_omega,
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

  localparam int DOT_GROUPS = 13;

  typedef enum logic [4:0] {
    IDLE,
    CHECK,
    BM_PRODUCT,
    BM_SUM,
    BM_DOT,
    BM_UPDATE,
    BM_END,
    BM_LOWEST,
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

  // Operand selects, registered copies of the state decode in every lane group. They are set from
  // every transition into their states, so the decode stays out of the multiplier paths. This must
  // follow any change to the transitions in the control block below.
  localparam int LANE_GROUPS = 9;

  logic [LANE_GROUPS-1:0]      select_update;
  logic [LANE_GROUPS-1:0]      select_support;
  logic [LANE_GROUPS-1:0]      select_shifted;
  logic [LANE_GROUPS-1:0]      select_scale;
  logic [LANE_GROUPS-1:0]      select_scale_omega;
  logic [LANE_GROUPS-1:0]      select_psi;
  logic [LANE_GROUPS-1:0]      select_plain;
  logic [LANE_GROUPS-1:0][7:0] correction_lane;
  logic [LANE_GROUPS-1:0]      psi_write;
  logic [LANE_GROUPS-1:0]      support_write;
  logic [LANE_GROUPS-1:0]      syndrome_shift;
  logic [LANE_GROUPS-2:0]      omega_shift;

  logic [64:0][7:0]  operand_a;
  logic [64:0][7:0]  operand_b;
  logic [64:0][14:0] wide;
  logic [64:0][7:0]  product;

  for (genvar i = 0; i <= 64; i++) begin : g_lane
    localparam int G = i / 8;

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

    assign operand_a[i] = ({8{select_update[G]}} & correction_lane[G])
                        | ({8{select_scale_omega[G]}} & omega_lane)
                        | ({8{select_psi[G]}} & psi[i]);
    assign operand_b[i] = ({8{select_support[G]}} & support_lane)
                        | ({8{select_scale[G]}} & ROW_ZERO[8 * i +: 8])
                        | ({8{select_shifted[G]}} & syndrome_above)
                        | ({8{select_plain[G]}} & syndrome[i]);

    assign wide[i] = gf_clmul(operand_a[i], operand_b[i]);
    assign product[i] = gf_reduce(wide[i]);
  end

  // Dot product, summed unreduced in groups of five lanes and registered, then reduced
  logic [DOT_GROUPS-1:0][14:0] partial;
  logic [14:0]                 partial_sum;
  logic [7:0]                  dot;

  always_ff @(posedge clk) begin
    for (int g = 0; g < DOT_GROUPS; g++) begin
      partial[g] <= ((wide[5 * g] ^ wide[5 * g + 1]) ^ (wide[5 * g + 2] ^ wide[5 * g + 3]))
                    ^ wide[5 * g + 4];
    end
  end

  always_comb begin
    partial_sum = '0;
    for (int g = 0; g < DOT_GROUPS; g++) begin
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

  // Lowest nonzero lane of Psi, which is aligned to r after the last step. Groups of eight lanes
  // are resolved and registered first, then the lowest live group is picked.
  logic [8:0]      lane_group_live;
  logic [8:0][2:0] lane_group_index;
  logic [8:0]      group_live;
  logic [8:0][2:0] group_index;
  logic [6:0]      lowest_found;
  logic [6:0]      lowest_lane;

  always_comb begin
    for (int g = 0; g < 9; g++) begin
      lane_group_live[g] = 1'b0;
      lane_group_index[g] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (8 * g + k <= 64 && psi[(8 * g + k) % 65] != 8'h00) begin
          lane_group_live[g] = 1'b1;
          lane_group_index[g] = 3'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == BM_END) begin
      group_live <= lane_group_live;
      group_index <= lane_group_index;
    end
  end

  always_comb begin
    lowest_found = 7'd0;
    for (int g = 8; g >= 0; g--) begin
      if (group_live[g]) begin
        lowest_found = {4'(g), group_index[g]};
      end
    end
  end

  // The degree of Lambda is r - f - lowest, so the capacity check 2 deg(Lambda) > r - f becomes
  // r - f > 2 lowest
  logic [6:0] degree_found;
  logic [6:0] lambda_found;
  logic       capacity_fail;

  assign degree_found = parity - lowest_lane;
  assign lambda_found = span - lowest_lane;
  assign capacity_fail = {1'b0, span} > {lowest_lane, 1'b0};

  // Lane controls for the next state
  logic       enter_update;
  logic       enter_shifted;
  logic       enter_scale_psi;
  logic       enter_scale_omega;
  logic       enter_shift;
  logic [7:0] correction_next;

  assign enter_update = (state == BM_DOT);
  assign enter_shifted = (state == BM_SUM) || (state == BM_UPDATE && remaining != 7'd1);
  assign enter_scale_psi = (state == BM_CHECK && !capacity_fail)
                           || (state == STATUS && sol_ok && psi_degree != 7'd0);
  assign enter_scale_omega = (state == RELOAD_PSI);
  assign enter_shift = (state == BM_CHECK && !capacity_fail) || (state == LOAD_PSI)
                       || (state == OMEGA && remaining != 7'd1);
  assign correction_next = gf_reduce(gf_clmul(discrepancy, gamma_inverse));

  // Synthesis must keep the copies apart, or it merges them back into one register.
  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_update[g] <= 1'b0;
        select_support[g] <= 1'b0;
        select_shifted[g] <= 1'b0;
        select_scale[g] <= 1'b0;
        select_scale_omega[g] <= 1'b0;
        select_psi[g] <= 1'b1;
        select_plain[g] <= 1'b1;
        correction_lane[g] <= '0;
        psi_write[g] <= 1'b0;
        support_write[g] <= 1'b0;
        syndrome_shift[g] <= 1'b0;
        bank_write_psi[g] <= 1'b0;
      end else begin
        select_update[g] <= enter_update;
        select_support[g] <= enter_update;
        select_shifted[g] <= enter_shifted;
        select_scale[g] <= enter_scale_psi | enter_scale_omega;
        select_scale_omega[g] <= enter_scale_omega;
        select_psi[g] <= ~(enter_update | enter_scale_omega);
        select_plain[g] <= ~(enter_update | enter_shifted | enter_scale_psi | enter_scale_omega);
        if (state == BM_DOT) begin
          correction_lane[g] <= correction_next;
        end
        psi_write[g] <= enter_update;
        support_write[g] <= enter_update & branch;
        syndrome_shift[g] <= enter_shift;
        bank_write_psi[g] <= (state == LOAD_PSI) || (state == RELOAD_PSI);
      end
    end
  end

  for (genvar g = 0; g < LANE_GROUPS - 1; g++) begin : g_omega_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        omega_shift[g] <= 1'b0;
        bank_write_omega[g] <= 1'b0;
      end else begin
        omega_shift[g] <= omega_write;
        bank_write_omega[g] <= (state == RELOAD_OMEGA);
      end
    end
  end

  // Syndromes below r, for the error-free shortcut. They are checked on the folded state and
  // registered per group of eight lanes as it is copied, to keep the 64-lane sum out of the
  // control.
  logic [7:0] copy_live;
  logic [7:0] live_groups;
  logic       syndromes_live;

  always_comb begin
    copy_live = '0;
    for (int i = 0; i < 64; i++) begin
      if (7'(i) < fold_parity_count && fold_syndromes[i] != 8'h00) begin
        copy_live[i / 8] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start[9]) begin
      live_groups <= copy_live;
    end
  end

  assign syndromes_live = |live_groups;

  // Omega entry lane r - 1
  logic [63:0] omega_entry;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      omega_entry[i] = (parity == 7'(i + 1));
    end
  end

  // Each Omega coefficient is registered before it shifts in, which keeps the dot product sum off
  // the 64-lane write.
  logic [7:0] omega_dot;

  always_ff @(posedge clk) begin
    if (omega_write) begin
      omega_dot <= dot;
    end
  end

  // Datapath
  for (genvar i = 0; i <= 64; i++) begin : g_state
    localparam int G = i / 8;

    logic [7:0] syndrome_entry;
    logic [7:0] syndrome_below;
    logic [7:0] psi_entry;
    logic [7:0] psi_below;

    if (i == 0) begin : g_bottom
      assign syndrome_entry = fold_syndromes[0];
      assign syndrome_below = 8'h00;
      assign psi_entry = 8'h01;
      assign psi_below = 8'h00;
    end else if (i < 64) begin : g_middle
      assign syndrome_entry = fold_syndromes[i];
      assign syndrome_below = syndrome[i - 1];
      assign psi_entry = fold_locator[i];
      assign psi_below = psi[i - 1];
    end else begin : g_top
      assign syndrome_entry = 8'h00;
      assign syndrome_below = syndrome[63];
      assign psi_entry = fold_locator[64];
      assign psi_below = psi[63];
    end

    always_ff @(posedge clk) begin
      if (start[G]) begin
        syndrome[i] <= syndrome_entry;
      end else if (syndrome_shift[G]) begin
        syndrome[i] <= syndrome_below;
      end

      // The update and the copy never coincide. Giving the update priority keeps the product
      // path down to one mux.
      if (psi_write[G]) begin
        psi[i] <= psi_below ^ product[i];
      end else if (start[G]) begin
        psi[i] <= psi_entry;
      end
    end

    if (i < 64) begin : g_low
      logic [7:0] omega_above;

      if (i < 63) begin : g_inner
        assign omega_above = omega[i + 1];
      end else begin : g_last
        assign omega_above = 8'h00;
      end

      always_ff @(posedge clk) begin
        if (start[G]) begin
          support[i] <= psi_entry;
        end else if (support_write[G]) begin
          support[i] <= psi_below;
        end

        if (start[G]) begin
          omega[i] <= 8'h00;
        end else if (omega_shift[G]) begin
          omega[i] <= omega_entry[i] ? omega_dot : omega_above;
        end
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
    end else begin
      count_start <= 1'b0;
      emit_start <= 1'b0;
      sol_status_valid <= 1'b0;
      sol_done <= 1'b0;
      omega_write <= (state == OMEGA);
      if (count_done) begin
        count_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start[9]) begin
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
          state <= BM_LOWEST;
        end

        BM_LOWEST: begin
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
