// Simulation models of the two OpenRAM macros, with unknown contents

// Like the kit's model, each port registers its inputs at the rising edge,
// and reads and writes at the falling edge. The read data is unknown from
// the rising edge on, so a capture register at that edge takes the data of
// the cycle before and nothing else.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  initial begin
    dout0 = {32{1'bx}};
    dout1 = {32{1'bx}};
  end

  // port 0, read and write
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= {32{1'bx}};
  end

  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) memory[address0][7:0] <= data0[7:0];
      if (mask0[1]) memory[address0][15:8] <= data0[15:8];
      if (mask0[2]) memory[address0][23:16] <= data0[23:16];
      if (mask0[3]) memory[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // port 1, read only
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= {32{1'bx}};
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input            clk0,
  input            csb0,
  input            web0,
  input      [0:0] wmask0,
  input      [9:0] addr0,
  input      [7:0] din0,
  output reg [7:0] dout0,
  input            clk1,
  input            csb1,
  input      [9:0] addr1,
  output reg [7:0] dout1
);

  reg [7:0] memory [0:1023];

  reg       select0;
  reg       write0;
  reg       mask0;
  reg [9:0] address0;
  reg [7:0] data0;
  reg       select1;
  reg [9:0] address1;

  initial begin
    dout0 = {8{1'bx}};
    dout1 = {8{1'bx}};
  end

  // port 0, read and write
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0[0];
    address0 <= addr0;
    data0 <= din0;
    dout0 <= {8{1'bx}};
  end

  always @(negedge clk0) begin
    if (select0 && write0 && mask0) begin
      memory[address0] <= data0;
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // port 1, read only
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= {8{1'bx}};
  end

  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule
