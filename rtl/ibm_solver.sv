// Simplified inversionless Berlekamp-Massey solver of the row engine.
// Undo positions go first through the flip syndrome unit, whose powers turn the base syndromes into
// the received ones. The error syndromes then run t iterations, one per cycle, over six locator
// coefficients. Beside the locators we keep their sums against the later syndromes, as in the
// reformulated solver, so an iteration is one multiply and add and its discrepancy is the lowest sum.
module ibm_solver
  import shrew_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_buffer,
  input  logic [6:0]  job_row,
  input  logic [2:0]  job_t,
  input  logic [39:0] job_syn,
  input  logic [23:0] job_symbols,
  input  logic [2:0]  job_undo_count,
  input  logic [39:0] job_undo,

  output logic        power_request_valid,
  input  logic        power_request_ready,
  output logic [7:0]  power_position_next,
  input  logic        power_valid,
  input  logic [39:0] power_value,

  output logic        locator_valid,
  input  logic        locator_ready,
  output logic [47:0] locator,
  output logic        locator_zero,
  output logic        locator_lost,
  output logic [1:0]  locator_buffer,
  output logic [6:0]  locator_row,
  output logic [2:0]  locator_t,
  output logic [39:0] locator_syn,
  output logic [2:0]  locator_undo_count,
  output logic [39:0] locator_undo,

  output logic        busy
);

  typedef enum logic [2:0] {
    SOLVER_IDLE,
    SOLVER_UNDO,
    SOLVER_LOAD,
    SOLVER_ITERATE,
    SOLVER_DONE
  } solver_state_t;

  solver_state_t state;
  logic [2:0]    undo_index;
  logic [2:0]    iteration;

  // Job fields
  logic [1:0]    buffer;
  logic [6:0]    row;
  logic [2:0]    t;
  logic [39:0]   syndromes;
  logic [23:0]   symbols;
  logic [2:0]    undo_count;
  logic [39:0]   undo;

  // Iteration registers
  logic [7:0]        lambda [6];
  logic [7:0]        previous [6];
  logic [7:0]        gamma;
  logic signed [4:0] k;
  logic [7:0]        lambda_sum [5];
  logic [7:0]        previous_sum [1:4];
  logic              zero;

  assign job_ready = state == SOLVER_IDLE;
  assign busy = state != SOLVER_IDLE;

  // Undo positions to the flip syndrome unit, each registered ahead of its request
  logic [2:0] undo_index_next;

  assign undo_index_next = undo_index + 3'd1;

  // The row engine registers the next position next to the flip syndrome unit.
  logic [7:0] power_position;

  always_comb begin
    power_position_next = power_position;
    if (job_valid && job_ready) begin
      power_position_next = job_undo[7:0];
    end else if (power_request_valid && power_request_ready) begin
      case (undo_index_next)
        3'd1:    power_position_next = undo[15:8];
        3'd2:    power_position_next = undo[23:16];
        3'd3:    power_position_next = undo[31:24];
        default: power_position_next = undo[39:32];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    power_position <= power_position_next;
  end

  assign power_request_valid = state == SOLVER_UNDO && undo_index != undo_count;

  // Error syndromes
  logic [7:0] error_1;
  logic [7:0] error_2;
  logic [7:0] error_3;
  logic [7:0] error_4;
  logic [7:0] error_5;
  logic [7:0] error_6;
  logic [7:0] error_7;
  logic [7:0] error_8;
  logic [7:0] error_9;

  assign error_1 = syndromes[7:0];
  assign error_3 = syndromes[15:8];
  assign error_5 = t >= 3'd3 ? syndromes[23:16] ^ symbols[7:0] : 8'h00;
  assign error_7 = t >= 3'd4 ? syndromes[31:24] ^ symbols[15:8] : 8'h00;
  assign error_9 = t >= 3'd5 ? syndromes[39:32] ^ symbols[23:16] : 8'h00;
  assign error_2 = gf_sq(error_1);
  assign error_4 = gf_sq(error_2);
  assign error_6 = gf_sq(error_3);
  assign error_8 = gf_sq(error_4);

  // Locator and discrepancy update
  logic [7:0] discrepancy;
  logic       swap;
  logic [7:0] lambda_next [6];
  logic [7:0] lambda_sum_next [4];

  assign discrepancy = lambda_sum[0];
  assign swap = discrepancy != 8'h00 && k >= 0;

  assign lambda_next[0] = gf_reduce(gf_clmul(gamma, lambda[0]));

  for (genvar j = 1; j < 6; j++) begin : g_lambda
    assign lambda_next[j] = gf_reduce(gf_clmul(gamma, lambda[j]) ^ gf_clmul(discrepancy, previous[j - 1]));
  end

  for (genvar m = 0; m < 4; m++) begin : g_sum
    assign lambda_sum_next[m] = gf_reduce(gf_clmul(gamma, lambda_sum[m + 1]) ^ gf_clmul(discrepancy, previous_sum[m + 1]));
  end

  // With six coefficients the x^2 shift drops the previous locator's terms from degree 3 up,
  // but its sum still holds them. That matters only in the third iteration, whose shifted sum
  // the fifth still uses. The previous locator is then x^3 or x^4, so we take the dropped E3 or
  // E2 out with a mask rather than a multiply.
  logic [7:0] previous_sum_shifted;

  assign previous_sum_shifted = iteration == 3'd2
                              ? previous_sum[1] ^ (previous[3][0] ? error_3 : 8'h00) ^ (previous[4][0] ? error_2 : 8'h00)
                              : previous_sum[1];

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SOLVER_IDLE;
      undo_index <= '0;
      iteration <= '0;
    end else begin
      case (state)
        SOLVER_IDLE: begin
          if (job_valid && job_undo_count == 3'd0) begin
            state <= SOLVER_LOAD;
          end else if (job_valid) begin
            state <= SOLVER_UNDO;
          end
          undo_index <= '0;
        end

        // The last power arrives in the cycle after its request, so it is added at the same
        // edge that leaves this state.
        SOLVER_UNDO: begin
          if (power_request_valid && power_request_ready) begin
            undo_index <= undo_index_next;
          end
          if (undo_index == undo_count) begin
            state <= SOLVER_LOAD;
          end
        end

        SOLVER_LOAD: begin
          state <= SOLVER_ITERATE;
          iteration <= '0;
        end

        SOLVER_ITERATE: begin
          iteration <= iteration + 3'd1;
          if (iteration == t - 3'd1) begin
            state <= SOLVER_DONE;
          end
        end

        SOLVER_DONE: begin
          if (locator_ready) begin
            state <= SOLVER_IDLE;
          end
        end

        default: begin
          state <= SOLVER_IDLE;
        end
      endcase
    end
  end

  // Job fields and received syndromes
  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      buffer <= job_buffer;
      row <= job_row;
      t <= job_t;
      syndromes <= job_syn;
      symbols <= job_symbols;
      undo_count <= job_undo_count;
      undo <= job_undo;
    end else if (power_valid) begin
      syndromes <= syndromes ^ power_value;
    end
  end

  // Iterations
  always_ff @(posedge clk) begin
    if (state == SOLVER_LOAD) begin
      for (int j = 0; j < 6; j++) begin
        lambda[j] <= j == 0 ? 8'h01 : 8'h00;
        previous[j] <= j == 0 ? 8'h01 : 8'h00;
      end
      gamma <= 8'h01;
      k <= '0;
      lambda_sum[0] <= error_1;
      lambda_sum[1] <= error_3;
      lambda_sum[2] <= error_5;
      lambda_sum[3] <= error_7;
      lambda_sum[4] <= error_9;
      previous_sum[1] <= error_2;
      previous_sum[2] <= error_4;
      previous_sum[3] <= error_6;
      previous_sum[4] <= error_8;
      zero <= (error_1 | error_3 | error_5 | error_7 | error_9) == 8'h00;
    end else if (state == SOLVER_ITERATE) begin
      for (int j = 0; j < 6; j++) begin
        lambda[j] <= lambda_next[j];
      end
      for (int m = 0; m < 4; m++) begin
        lambda_sum[m] <= lambda_sum_next[m];
      end
      lambda_sum[4] <= 8'h00;
      previous_sum[4] <= 8'h00;

      if (swap) begin
        previous[0] <= 8'h00;
        for (int j = 1; j < 6; j++) begin
          previous[j] <= lambda[j - 1];
        end
        for (int m = 1; m < 4; m++) begin
          previous_sum[m] <= lambda_sum[m];
        end
        gamma <= discrepancy;
        k <= -k;
      end else begin
        previous[0] <= 8'h00;
        previous[1] <= 8'h00;
        for (int j = 2; j < 6; j++) begin
          previous[j] <= previous[j - 2];
        end
        previous_sum[1] <= previous_sum_shifted;
        k <= k + 5'sd2;
      end
    end
  end

  // Lost terms
  // A nonzero term above degree 5 would give the locator a degree that no
  // row can pass with, so the row fails instead of keeping a truncated locator.
  logic lambda_lost;
  logic previous_lost;

  always_ff @(posedge clk) begin
    if (state == SOLVER_LOAD) begin
      lambda_lost <= 1'b0;
      previous_lost <= 1'b0;
    end else if (state == SOLVER_ITERATE) begin
      lambda_lost <= lambda_lost | (discrepancy != 8'h00 && (previous_lost || previous[5] != 8'h00));
      if (swap) begin
        previous_lost <= lambda_lost | (lambda[5] != 8'h00);
      end else begin
        previous_lost <= previous_lost | (previous[4] != 8'h00) | (previous[5] != 8'h00);
      end
    end
  end

  // Locator to the Chien search
  assign locator_valid = state == SOLVER_DONE;
  assign locator = {lambda[5], lambda[4], lambda[3], lambda[2], lambda[1], lambda[0]};
  assign locator_zero = zero;
  assign locator_lost = lambda_lost;
  assign locator_buffer = buffer;
  assign locator_row = row;
  assign locator_t = t;
  assign locator_syn = syndromes;
  assign locator_undo_count = undo_count;
  assign locator_undo = undo;

endmodule
