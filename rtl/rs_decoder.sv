// Errors-and-erasures Reed-Solomon decoder for the outer codes A1..A3 (length 128, r <= 64).
// The fold runs on the free clock, since the sequencer folds the next level while a solve runs.
// A solve copies the folded state, then the solver and the search run on a gated clock that is
// enabled from the solve request until the solver is idle again.
module rs_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       fold_clear,
  input  logic [6:0] fold_r,
  input  logic       fold_valid,
  input  logic [7:0] fold_symbol,
  input  logic       fold_erased,

  input  logic       solve_valid,
  output logic       solve_ready,

  output logic       sol_status_valid,
  output logic       sol_ok,
  output logic       sol_clean,
  output logic       sol_valid,
  input  logic       sol_ready,
  output logic [6:0] sol_row,
  output logic [7:0] sol_value,
  output logic       sol_error,
  output logic       sol_done
);

  logic [63:0][7:0]  fold_syndromes;
  logic [64:1][7:0]  fold_locator;
  logic [127:0]      fold_erasures;
  logic [7:0]        fold_erasure_count;
  logic [6:0]        fold_parity_count;

  rs_fold u_fold (
    .clk           (clk),
    .rst_n         (rst_n),
    .fold_clear    (fold_clear),
    .fold_r        (fold_r),
    .fold_valid    (fold_valid),
    .fold_symbol   (fold_symbol),
    .fold_erased   (fold_erased),
    .syndromes     (fold_syndromes),
    .locator       (fold_locator),
    .erasures      (fold_erasures),
    .erasure_count (fold_erasure_count),
    .parity_count  (fold_parity_count)
  );

  // Solve handshake and clock enable
  logic        running;
  logic        solve_start;
  logic [10:0] copy_start;
  logic        solver_idle;
  logic        solve_clk;

  assign solve_ready = ~running;
  assign solve_start = solve_valid & ~running;

  // The fold applies each row a cycle after it arrives, so the solver copies the folded state one
  // cycle after the handshake. The solver reports idle in the cycle that shows sol_done, and the
  // enable stays up for that cycle, so the gated registers return sol_done to 0 before the clock
  // stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (solve_start) begin
      running <= 1'b1;
    end else if (solver_idle && !copy_start[9]) begin
      running <= 1'b0;
    end
  end

  // The copy strobe loads over two thousand state registers at once, so it is duplicated for each
  // lane group of the solver, for the solver control and for the search. Synthesis must keep the
  // copies apart.
  for (genvar k = 0; k < 11; k++) begin : g_copy_start
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_start[k] <= 1'b0;
      end else begin
        copy_start[k] <= solve_start;
      end
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (solve_valid | running),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  // Solver and search
  logic [8:0]        bank_write_psi;
  logic [7:0]        bank_write_omega;
  logic [64:0][7:0]  bank_data;
  logic              count_start;
  logic              count_done;
  logic [7:0]        root_count;
  logic              emit_start;
  logic              emit_done;
  logic              parity_odd;

  rs_solver u_solver (
    .clk                (solve_clk),
    .rst_n              (rst_n),
    .start              (copy_start[9:0]),
    .fold_syndromes     (fold_syndromes),
    .fold_locator       (fold_locator),
    .fold_erasure_count (fold_erasure_count),
    .fold_parity_count  (fold_parity_count),
    .bank_write_psi     (bank_write_psi),
    .bank_write_omega   (bank_write_omega),
    .bank_data          (bank_data),
    .parity_odd         (parity_odd),
    .count_start        (count_start),
    .count_done         (count_done),
    .root_count         (root_count),
    .emit_start         (emit_start),
    .emit_done          (emit_done),
    .sol_status_valid   (sol_status_valid),
    .sol_ok             (sol_ok),
    .sol_clean          (sol_clean),
    .sol_done           (sol_done),
    .idle               (solver_idle)
  );

  rs_search u_search (
    .clk              (solve_clk),
    .rst_n            (rst_n),
    .start            (copy_start[10]),
    .fold_erasures    (fold_erasures),
    .parity_odd       (parity_odd),
    .bank_write_psi   (bank_write_psi),
    .bank_write_omega (bank_write_omega),
    .bank_data        (bank_data),
    .count_start      (count_start),
    .count_done       (count_done),
    .root_count       (root_count),
    .emit_start       (emit_start),
    .emit_done        (emit_done),
    .sol_valid        (sol_valid),
    .sol_ready        (sol_ready),
    .sol_row          (sol_row),
    .sol_value        (sol_value),
    .sol_error        (sol_error)
  );

endmodule
