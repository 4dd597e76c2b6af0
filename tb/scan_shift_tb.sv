// Scan shift testbench for a netlist of shrew_gcd
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int RANDOM_BITS = 4096;
  localparam int ERROR_PRINT_LIMIT = 10;

  // Chain lengths and polarities, traced from the netlist by scripts/scan_shift.py
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  // Ports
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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  // Both clocks at 20 MHz, in phase
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) ch_clk = ~ch_clk;

  // Shift streams, one bit of each chain per entry
  // Each chain gets its own pseudo-random bits, then a single one in zeros
  // and a single zero in ones, each run as long as the longest chain.
  logic [CHAINS-1:0] stream [$];

  task automatic build_streams();
    logic [15:0] state [CHAINS];
    logic [CHAINS-1:0] bits;
    int random_bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    random_bits = (2 * longest > RANDOM_BITS) ? 2 * longest : RANDOM_BITS;
    for (int i = 0; i < random_bits; i++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = state[chain][0];
        state[chain] = {state[chain][0] ^ state[chain][2] ^ state[chain][3] ^ state[chain][5], state[chain][15:1]};
      end
      stream.push_back(bits);
    end
    stream.push_back('1);
    for (int i = 0; i < longest; i++) begin
      stream.push_back('0);
    end
    stream.push_back('0);
    for (int i = 0; i < longest; i++) begin
      stream.push_back('1);
    end
  endtask

  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors_printed = 0;
  bit failed = 1'b0;

  initial begin
    int value;
    int total_cycles;
    int position;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sent;
    logic expected;

    // chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = 0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value;
      end
      if (length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    build_streams();

    // reset, with the clocks running
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // shift
    // The bit driven at falling edge k leaves a chain of n flops at falling edge k + n.
    total_cycles = stream.size() + longest;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      bits = (cycle < stream.size()) ? stream[cycle] : '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < stream.size()) begin
          sent = stream[position];
          expected = sent[chain] ^ (invert[chain] != 0);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            failed = 1'b1;
            if (errors_printed < ERROR_PRINT_LIMIT) begin
              $display("mismatch: chain %0d, shift cycle %0d, bit %0d of the stream, scan_out %b, expected %b",
                       chain, cycle, position, scan_out[chain], expected);
              errors_printed++;
            end
          end
        end
        scan_in[chain] = bits[chain];
      end
    end

    // report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches", chain, length[chain],
               checked[chain], mismatches[chain]);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
