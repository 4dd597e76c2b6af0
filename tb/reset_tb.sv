// Four-state reset testbench of the RTL top
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 12.0;
  localparam real CH_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 200;
  localparam int CONTROLS = 12;
  localparam int ERROR_PRINT_LIMIT = 10;

  // Ports
  // The host holds out_ready and stat_ready at the value of +ready (0 by default).
  logic core_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ch_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [31:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [31:0] out_data;
  logic out_ready = 1'b0;
  logic stat_valid;
  logic [31:0] stat_data;
  logic stat_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  shrew_gcd dut (
    .core_clk   (core_clk),
    .ch_clk     (ch_clk),
    .core_rst_n (core_rst_n),
    .ch_rst_n   (ch_rst_n),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (stat_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(CH_PERIOD_NS / 2) ch_clk = ~ch_clk;

  // Control outputs
  wire [CONTROLS-1:0] controls = {scan_out, stat_valid, out_last, out_valid, in_ready};
  string names [CONTROLS] = '{"in_ready", "out_valid", "out_last", "stat_valid", "scan_out[0]", "scan_out[1]",
                              "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
                              "scan_out[7]"};

  // Checks, at every falling edge of either clock after the release
  bit released = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  real first_unknown_ns [CONTROLS];
  int out_data_unknown = 0;
  int stat_data_unknown = 0;
  int errors_printed = 0;

  task automatic check(input string clock);
    logic [CONTROLS-1:0] sample;

    sample = controls;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (sample[i] !== 1'b0 && sample[i] !== 1'b1) begin
        if (unknown[i] == 0) begin
          first_unknown_ns[i] = $realtime;
        end
        unknown[i]++;
        if (errors_printed < ERROR_PRINT_LIMIT) begin
          $display("unknown: %s is %b at %0.1f ns (%s falling edge)", names[i], sample[i], $realtime, clock);
          errors_printed++;
        end
      end
    end
    if ($isunknown(out_data)) begin
      out_data_unknown++;
    end
    if ($isunknown(stat_data)) begin
      stat_data_unknown++;
    end
  endtask

  always @(negedge core_clk) begin
    if (released) begin
      check("core_clk");
    end
  end

  always @(negedge ch_clk) begin
    if (released) begin
      check("ch_clk");
    end
  end

  initial begin
    int ready;
    bit failed;

    ready = 0;
    void'($value$plusargs("ready=%d", ready));
    out_ready = (ready != 0);
    stat_ready = (ready != 0);

    // Both resets are released together, 3 ns after a falling edge of core_clk.
    repeat (RESET_CYCLES) @(negedge core_clk);
    #3;
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #1;

    // report
    $display("reset sim: out_ready and stat_ready at %0d, reset released at %0.1f ns, %0d samples over %0d core cycles",
             ready, RESET_CYCLES * CORE_PERIOD_NS + 3.0, samples, RUN_CYCLES);
    failed = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) begin
        $display("%-12s known in every sample, %b at the end", names[i], controls[i]);
      end else begin
        $display("%-12s unknown in %0d samples, first at %0.1f ns", names[i], unknown[i], first_unknown_ns[i]);
        failed = 1'b1;
      end
    end
    $display("note: out_data has unknown bits in %0d samples and stat_data in %0d, which are not judged",
             out_data_unknown, stat_data_unknown);
    if (failed) begin
      $display("RESET SIM FAIL");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
