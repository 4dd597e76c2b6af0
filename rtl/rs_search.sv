// Root search and Forney values over the 128 rows in row order. The solver loads Psi and Omega
// reversed (aligned to r and r - 1) and scaled to row 0, and each row multiplies lane i by
// alpha^-i, so the value is the Omega sum over the sum of the Psi lanes of opposite parity to r.
// A first pass counts the roots two rows per cycle, and a second pass after the status sends the
// values through a pipeline that never stalls and ends in a short queue.
module rs_search
  import shrew_gf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [127:0]        fold_erasures,
  input  logic                parity_odd,

  input  logic [8:0]          bank_write_psi,
  input  logic [7:0]          bank_write_omega,
  input  logic [64:0][7:0]    bank_data,
  input  logic                count_start,
  output logic                count_done,
  output logic [7:0]          root_count,
  input  logic                emit_start,
  output logic                emit_done,

  output logic                sol_valid,
  input  logic                sol_ready,
  output logic [6:0]          sol_row,
  output logic [7:0]          sol_value,
  output logic                sol_error
);

  localparam int QUEUE_DEPTH = 4;

  logic [64:0][7:0]  psi_bank;
  logic [63:0][7:0]  omega_bank;
  logic [127:0]      erasures;

  logic              counting;
  logic              count_valid;
  logic              count_last;
  logic              count_next_valid;
  logic              count_next_last;
  logic              scanning;
  logic              draining;
  logic              advance;
  logic [6:0]        row;

  // Bank controls, one register of each per group of eight lanes, kept apart in synthesis
  logic [8:0] counting_lane;
  logic [8:0] advance_psi;
  logic [7:0] advance_omega;
  logic       advance_map;
  logic       counting_next;
  logic       advance_next;

  for (genvar g = 0; g < 9; g++) begin : g_psi_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counting_lane[g] <= 1'b0;
        advance_psi[g] <= 1'b0;
      end else begin
        counting_lane[g] <= counting_next;
        advance_psi[g] <= advance_next;
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_omega_control
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        advance_omega[g] <= 1'b0;
      end else begin
        advance_omega[g] <= advance_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_map <= 1'b0;
    end else begin
      advance_map <= advance_next;
    end
  end

  // Banks
  logic [64:0][7:0] psi_stepped;

  for (genvar i = 0; i <= 64; i++) begin : g_psi
    logic [7:0] stepped_twice;

    rs_alpha_multiplier #(.EXPONENT(-i)) u_step (
      .value   (psi_bank[i]),
      .product (psi_stepped[i])
    );

    rs_alpha_multiplier #(.EXPONENT(-2 * i)) u_step_twice (
      .value   (psi_bank[i]),
      .product (stepped_twice)
    );

    always_ff @(posedge clk) begin
      if (bank_write_psi[i / 8]) begin
        psi_bank[i] <= bank_data[i];
      end else if (counting_lane[i / 8]) begin
        psi_bank[i] <= stepped_twice;
      end else if (advance_psi[i / 8]) begin
        psi_bank[i] <= psi_stepped[i];
      end
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_omega
    logic [7:0] stepped;

    rs_alpha_multiplier #(.EXPONENT(-i)) u_step (
      .value   (omega_bank[i]),
      .product (stepped)
    );

    always_ff @(posedge clk) begin
      if (bank_write_omega[i / 8]) begin
        omega_bank[i] <= bank_data[i];
      end else if (advance_omega[i / 8]) begin
        omega_bank[i] <= stepped;
      end
    end
  end

  // Bank sums
  logic [7:0] psi_even;
  logic [7:0] psi_odd_lanes;
  logic [7:0] psi_odd;
  logic [7:0] omega_value;

  always_comb begin
    psi_even = 8'h00;
    psi_odd_lanes = 8'h00;
    omega_value = 8'h00;
    for (int i = 0; i <= 64; i++) begin
      if (i % 2 == 1) begin
        psi_odd_lanes = psi_odd_lanes ^ psi_bank[i];
      end else begin
        psi_even = psi_even ^ psi_bank[i];
      end
    end
    for (int i = 0; i < 64; i++) begin
      omega_value = omega_value ^ omega_bank[i];
    end
  end

  // Sum of the lanes stepped once, for the second row of a counting step, in groups of eight
  // lanes with a register stage of their own
  logic [8:0][7:0] next_partial;
  logic [8:0][7:0] next_group;
  logic [7:0]      psi_next;

  always_comb begin
    next_partial = '0;
    for (int i = 0; i <= 64; i++) begin
      next_partial[i / 8] = next_partial[i / 8] ^ psi_stepped[i];
    end
  end

  always_ff @(posedge clk) begin
    next_group <= next_partial;
  end

  always_comb begin
    psi_next = 8'h00;
    for (int g = 0; g < 9; g++) begin
      psi_next = psi_next ^ next_group[g];
    end
  end

  // Sums of both passes, registered before the compare
  logic       sum_valid;
  logic [6:0] sum_row;
  logic       sum_erased;
  logic [7:0] sum_even;
  logic [7:0] sum_odd_lanes;
  logic [7:0] sum_next;
  logic [7:0] sum_omega;

  always_ff @(posedge clk) begin
    sum_row <= row;
    sum_erased <= erasures[0];
    sum_even <= psi_even;
    sum_odd_lanes <= psi_odd_lanes;
    sum_next <= psi_next;
    sum_omega <= omega_value;
  end

  logic is_root;
  logic is_root_next;

  assign is_root = (sum_even == sum_odd_lanes);
  assign is_root_next = (sum_next == 8'h00);
  assign psi_odd = parity_odd ? sum_even : sum_odd_lanes;

  // Erasure map copy, shifted out one row per scanned row
  always_ff @(posedge clk) begin
    if (start) begin
      erasures <= fold_erasures;
    end else if (advance_map) begin
      erasures <= {1'b0, erasures[127:1]};
    end
  end

  // Value pipeline into the queue
  logic       first_valid;
  logic [6:0] first_row;
  logic [7:0] first_odd;
  logic [7:0] first_omega;
  logic       first_erased;

  logic       second_valid;
  logic [6:0] second_row;
  logic [7:0] second_inverse;
  logic [7:0] second_numerator;
  logic       second_erased;

  logic [7:0] odd_inverse;

  rs_inverse u_inverse (
    .value   (first_odd),
    .inverse (odd_inverse)
  );

  always_ff @(posedge clk) begin
    first_row <= sum_row;
    first_odd <= psi_odd;
    first_omega <= sum_omega;
    first_erased <= sum_erased;

    second_row <= first_row;
    second_inverse <= odd_inverse;
    second_numerator <= first_omega;
    second_erased <= first_erased;
  end

  // Output queue, head in the sol_* registers
  logic [QUEUE_DEPTH-1:0][15:0] queue;
  logic [2:0]                   queue_count;
  logic [7:0]                   value;
  logic                         push;
  logic                         pop;
  logic [1:0]                   push_slot;
  logic [2:0]                   in_flight;

  assign value = gf_reduce(gf_clmul(second_numerator, second_inverse));
  assign push = second_valid;
  assign pop = sol_valid & sol_ready;
  assign push_slot = 2'(pop ? queue_count - 3'd1 : queue_count);
  assign {sol_row, sol_value, sol_error} = queue[0];

  always_ff @(posedge clk) begin
    if (pop) begin
      queue <= {16'h0000, queue[QUEUE_DEPTH-1:1]};
    end
    if (push) begin
      queue[push_slot] <= {second_row, value, ~second_erased};
    end
  end

  // A row is scanned only if the queue could take it after all rows in flight, counting each row
  // of the sum stage as a root and ignoring pops in this cycle. This keeps sol_ready out of the
  // bank controls.
  assign in_flight = queue_count + {2'd0, sum_valid} + {2'd0, first_valid} + {2'd0, second_valid}
                     + {2'd0, advance};
  assign counting_next = count_start | (counting & row != 7'd63);
  assign advance_next = (emit_start | (scanning & ~(advance & row == 7'd127)))
                        & (in_flight < 3'(QUEUE_DEPTH));

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count_valid <= 1'b0;
      count_last <= 1'b0;
      count_next_valid <= 1'b0;
      count_next_last <= 1'b0;
      scanning <= 1'b0;
      draining <= 1'b0;
      advance <= 1'b0;
      row <= '0;
      root_count <= '0;
      count_done <= 1'b0;
      emit_done <= 1'b0;
      sum_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      queue_count <= '0;
      sol_valid <= 1'b0;
    end else begin
      emit_done <= 1'b0;

      count_valid <= counting;
      count_last <= counting && row == 7'd63;
      count_next_valid <= count_valid;
      count_next_last <= count_last;
      count_done <= count_next_last;
      counting <= counting_next;
      if (count_start) begin
        row <= '0;
        root_count <= '0;
      end else begin
        if (count_valid || count_next_valid) begin
          root_count <= root_count + {7'd0, count_valid & is_root}
                        + {7'd0, count_next_valid & is_root_next};
        end
        if (counting) begin
          row <= row + 7'd1;
        end
      end

      advance <= advance_next;
      if (emit_start) begin
        scanning <= 1'b1;
        draining <= 1'b1;
        row <= '0;
      end else if (advance) begin
        row <= row + 7'd1;
        if (row == 7'd127) begin
          scanning <= 1'b0;
        end
      end

      sum_valid <= advance;
      first_valid <= sum_valid & is_root;
      second_valid <= first_valid;
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
      sol_valid <= push | (queue_count > {2'd0, pop});

      // Done once the last row has left the pipeline and the queue
      if (draining && !scanning && !sum_valid && !first_valid && !second_valid
          && queue_count == 3'd0) begin
        draining <= 1'b0;
        emit_done <= 1'b1;
      end
    end
  end

endmodule
