// Simplified inversionless Berlekamp-Massey solver of the row engine.
// Undo positions go first through the flip syndrome unit, whose powers turn the base syndromes into
// the received ones. The error syndromes then run t iterations, one per cycle, over six locator
// coefficients, and each cycle forms the next discrepancy from the updated locator and registers it.
// A leading pass with an empty correction term loads E1 as the first discrepancy, so no load
// multiplexer sits in front of that register.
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
  output logic [7:0]  power_request_position,
  input  logic        power_valid,
  input  logic [39:0] power_value,

  output logic        locator_valid,
  input  logic        locator_ready,
  output logic [47:0] locator,
  output logic        locator_zero,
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
  logic [7:0]        discrepancy;
  logic signed [4:0] k;
  logic [7:0]        window [6];
  logic [7:0]        future [10];
  logic              zero;

  assign job_ready = state == SOLVER_IDLE;
  assign busy = state != SOLVER_IDLE;

  // Undo positions to the flip syndrome unit
  always_comb begin
    case (undo_index)
      3'd0:    power_request_position = undo[7:0];
      3'd1:    power_request_position = undo[15:8];
      3'd2:    power_request_position = undo[23:16];
      3'd3:    power_request_position = undo[31:24];
      default: power_request_position = undo[39:32];
    endcase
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

  // Locator update
  logic [7:0] lambda_next [6];
  logic [7:0] window_next [6];
  logic [7:0] discrepancy_next;

  assign lambda_next[0] = gf_reduce(gf_clmul(gamma, lambda[0]));

  for (genvar j = 1; j < 6; j++) begin : g_lambda
    assign lambda_next[j] = gf_reduce(gf_clmul(gamma, lambda[j]) ^ gf_clmul(discrepancy, previous[j - 1]));
  end

  // Next discrepancy
  logic [14:0] products [6];

  assign window_next[0] = future[0];
  assign window_next[1] = future[1];

  for (genvar j = 2; j < 6; j++) begin : g_window
    assign window_next[j] = window[j - 2];
  end

  for (genvar j = 0; j < 6; j++) begin : g_product
    assign products[j] = gf_clmul(lambda_next[j], window_next[j]);
  end

  assign discrepancy_next = gf_reduce(((products[0] ^ products[1]) ^ (products[2] ^ products[3])) ^ (products[4] ^ products[5]));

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
            undo_index <= undo_index + 3'd1;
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
          if (iteration == t) begin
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
        previous[j] <= 8'h00;
        window[j] <= 8'h00;
      end
      gamma <= 8'h01;
      k <= '0;
      future[0] <= error_1;
      future[1] <= 8'h00;
      future[2] <= error_3;
      future[3] <= error_2;
      future[4] <= error_5;
      future[5] <= error_4;
      future[6] <= error_7;
      future[7] <= error_6;
      future[8] <= error_9;
      future[9] <= error_8;
      zero <= (error_1 | error_3 | error_5 | error_7 | error_9) == 8'h00;
    end else if (state == SOLVER_ITERATE) begin
      for (int j = 0; j < 6; j++) begin
        lambda[j] <= lambda_next[j];
        window[j] <= window_next[j];
      end
      for (int i = 0; i < 8; i++) begin
        future[i] <= future[i + 2];
      end
      future[8] <= 8'h00;
      future[9] <= 8'h00;

      // leading pass forms only the discrepancy
      if (iteration == 3'd0) begin
        previous[0] <= 8'h01;
      end else if (discrepancy != 8'h00 && k >= 0) begin
        previous[0] <= 8'h00;
        for (int j = 1; j < 6; j++) begin
          previous[j] <= lambda[j - 1];
        end
        gamma <= discrepancy;
        k <= -k;
      end else begin
        previous[0] <= 8'h00;
        previous[1] <= 8'h00;
        for (int j = 2; j < 6; j++) begin
          previous[j] <= previous[j - 2];
        end
        k <= k + 5'sd2;
      end
    end
  end

  // Its value outside the iterations is never used.
  always_ff @(posedge clk) begin
    discrepancy <= discrepancy_next;
  end

  // Locator to the Chien search
  assign locator_valid = state == SOLVER_DONE;
  assign locator = {lambda[5], lambda[4], lambda[3], lambda[2], lambda[1], lambda[0]};
  assign locator_zero = zero;
  assign locator_buffer = buffer;
  assign locator_row = row;
  assign locator_t = t;
  assign locator_syn = syndromes;
  assign locator_undo_count = undo_count;
  assign locator_undo = undo;

endmodule
