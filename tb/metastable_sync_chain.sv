// Bench replacement of sync_chain with a metastable first stage
module sync_chain #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  timeunit 1ns;
  timeprecision 1ps;

  real window_ns = 1.0;
  real changed_at [WIDTH];
  logic [WIDTH-1:0] previous_d;
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stage [STAGES - 1];
  int held = 0;

  initial begin
    void'($value$plusargs("window_ns=%f", window_ns));
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1000.0;
    end
    previous_d = d;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== previous_d[i]) begin
        changed_at[i] = $realtime;
      end
    end
    previous_d = d;
  end

  // A bit that changed within the window before the edge resolves to either value, so it may stay one cycle late.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      for (int i = 0; i < STAGES - 1; i++) begin
        stage[i] <= RESET_VALUE;
      end
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== meta[i] && $realtime - changed_at[i] < window_ns && $urandom % 2 == 1) begin
          held++;
        end else begin
          meta[i] <= d[i];
        end
      end
      stage[0] <= meta;
      for (int i = 1; i < STAGES - 1; i++) begin
        stage[i] <= stage[i - 1];
      end
    end
  end

  assign q = stage[STAGES - 2];

endmodule
