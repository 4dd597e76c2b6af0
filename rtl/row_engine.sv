// Row engine: decodes one row job at a time and corrects the row in its sector buffer.
// Three steps overlap on consecutive jobs: the solver (undo syndromes, then t iterations), the
// Chien search (11 cycles) and the correction writer (read-modify-write of the touched words).
// The solver and the writer share one flip syndrome unit, with the writer first. The engine runs
// on its own gated clock, which is enabled while a job waits or any step holds a row.
module row_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_buffer,
  input  logic [6:0]  job_row,
  input  logic [2:0]  job_t,
  input  logic [39:0] job_syn,
  input  logic [23:0] job_symbols,
  input  logic [2:0]  job_undo_count,
  input  logic [39:0] job_undo,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [6:0]  res_row,
  output logic        res_pass,
  output logic [2:0]  res_count,
  output logic [39:0] res_flips,
  output logic [39:0] res_syn,

  output logic        bank_req_valid,
  input  logic        bank_req_ready,
  output logic        bank_req_write,
  output logic [1:0]  bank_req_buffer,
  output logic [6:0]  bank_req_row,
  output logic [2:0]  bank_req_word,
  output logic [31:0] bank_req_data,
  input  logic        bank_rd_valid,
  input  logic [31:0] bank_rd_data
);

  logic engine_clk;
  logic solver_busy;
  logic chien_busy;
  logic writer_busy;

  // Clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (job_valid | solver_busy | chien_busy | writer_busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Flip syndrome unit, writer first
  // The position is chosen from both sides' next values and registered here, which keeps the
  // writer's request and the choice off the path into the power tables.
  logic        solver_power_request;
  logic [7:0]  solver_power_next;
  logic        writer_power_request;
  logic        writer_request_next;
  logic [7:0]  writer_power_next;
  logic [7:0]  power_position;
  logic        power_valid;
  logic        power_owner;
  logic [39:0] power_value;

  always_ff @(posedge engine_clk) begin
    power_position <= writer_request_next ? writer_power_next : solver_power_next;
  end

  flip_syndrome u_flip_syndrome (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .request_valid    (writer_power_request | solver_power_request),
    .request_owner    (writer_power_request),
    .request_position (power_position),
    .result_valid     (power_valid),
    .result_owner     (power_owner),
    .result_value     (power_value)
  );

  // Solver
  logic        locator_valid;
  logic        locator_ready;
  logic [47:0] locator;
  logic        locator_zero;
  logic        locator_lost;
  logic [1:0]  locator_buffer;
  logic [6:0]  locator_row;
  logic [2:0]  locator_t;
  logic [39:0] locator_syn;
  logic [2:0]  locator_undo_count;
  logic [39:0] locator_undo;

  ibm_solver u_ibm_solver (
    .clk                    (engine_clk),
    .rst_n                  (rst_n),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_buffer             (job_buffer),
    .job_row                (job_row),
    .job_t                  (job_t),
    .job_syn                (job_syn),
    .job_symbols            (job_symbols),
    .job_undo_count         (job_undo_count),
    .job_undo               (job_undo),
    .power_request_valid    (solver_power_request),
    .power_request_ready    (!writer_power_request),
    .power_position_next    (solver_power_next),
    .power_valid            (power_valid && !power_owner),
    .power_value            (power_value),
    .locator_valid          (locator_valid),
    .locator_ready          (locator_ready),
    .locator                (locator),
    .locator_zero           (locator_zero),
    .locator_lost           (locator_lost),
    .locator_buffer         (locator_buffer),
    .locator_row            (locator_row),
    .locator_t              (locator_t),
    .locator_syn            (locator_syn),
    .locator_undo_count     (locator_undo_count),
    .locator_undo           (locator_undo),
    .busy                   (solver_busy)
  );

  // Chien search
  logic        roots_valid;
  logic        roots_ready;
  logic [39:0] roots;
  logic [2:0]  root_count;
  logic [2:0]  degree;
  logic        zero;
  logic [1:0]  row_buffer;
  logic [6:0]  row;
  logic [2:0]  row_t;
  logic [39:0] row_syn;
  logic [2:0]  undo_count;
  logic [39:0] undo;

  chien_search u_chien_search (
    .clk                (engine_clk),
    .rst_n              (rst_n),
    .locator_valid      (locator_valid),
    .locator_ready      (locator_ready),
    .locator            (locator),
    .locator_zero       (locator_zero),
    .locator_lost       (locator_lost),
    .locator_buffer     (locator_buffer),
    .locator_row        (locator_row),
    .locator_t          (locator_t),
    .locator_syn        (locator_syn),
    .locator_undo_count (locator_undo_count),
    .locator_undo       (locator_undo),
    .roots_valid        (roots_valid),
    .roots_ready        (roots_ready),
    .roots              (roots),
    .root_count         (root_count),
    .degree             (degree),
    .zero               (zero),
    .buffer             (row_buffer),
    .row                (row),
    .t                  (row_t),
    .syndromes          (row_syn),
    .undo_count         (undo_count),
    .undo               (undo),
    .busy               (chien_busy)
  );

  // Read returns, registered on arrival because the banks stand far from the engine
  logic        read_valid;
  logic [31:0] read_data;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_rd_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (bank_rd_valid) begin
      read_data <= bank_rd_data;
    end
  end

  // Correction writer
  correction_writer u_correction_writer (
    .clk                    (engine_clk),
    .rst_n                  (rst_n),
    .roots_valid            (roots_valid),
    .roots_ready            (roots_ready),
    .roots                  (roots),
    .root_count             (root_count),
    .degree                 (degree),
    .zero                   (zero),
    .buffer                 (row_buffer),
    .row                    (row),
    .t                      (row_t),
    .syndromes              (row_syn),
    .undo_count             (undo_count),
    .undo                   (undo),
    .power_request_valid    (writer_power_request),
    .power_request_next     (writer_request_next),
    .power_position_next    (writer_power_next),
    .power_valid            (power_valid && power_owner),
    .power_value            (power_value),
    .res_valid              (res_valid),
    .res_ready              (res_ready),
    .res_row                (res_row),
    .res_pass               (res_pass),
    .res_count              (res_count),
    .res_flips              (res_flips),
    .res_syn                (res_syn),
    .bank_req_valid         (bank_req_valid),
    .bank_req_ready         (bank_req_ready),
    .bank_req_write         (bank_req_write),
    .bank_req_buffer        (bank_req_buffer),
    .bank_req_row           (bank_req_row),
    .bank_req_word          (bank_req_word),
    .bank_req_data          (bank_req_data),
    .bank_rd_valid          (read_valid),
    .bank_rd_data           (read_data),
    .busy                   (writer_busy)
  );

endmodule
