// SRAM macro simulation model

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input               clk0,
  input               csb0,
  input               web0,
  input        [3:0]  wmask0,
  input        [8:0]  addr0,
  input        [31:0] din0,
  output logic [31:0] dout0,
  input               clk1,
  input               csb1,
  input        [8:0]  addr1,
  output logic [31:0] dout1
);

  // Parameters of the kit's view, so that an instance that sets them elaborates
  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter VERBOSE = 0;
  parameter T_HOLD = 1;

  logic [31:0] mem [0:511];

  logic        csb0_reg = 1'b1;
  logic        web0_reg = 1'b1;
  logic [3:0]  wmask0_reg = '0;
  logic [8:0]  addr0_reg = '0;
  logic [31:0] din0_reg = '0;
  logic        csb1_reg = 1'b1;
  logic [8:0]  addr1_reg = '0;

  // Fill with noise so that unwritten words are never silently zero
  initial begin
    for (int i = 0; i < 512; i++)
      mem[i] = $urandom;
    dout0 = $urandom;
    dout1 = $urandom;
  end

  // Register inputs
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // Write and read at the falling edge
  // The kit's model drives X from just after the rising edge until read data
  // arrives after the falling edge. Noise stands in for X here, so a capture
  // in the wrong cycle or after a cycle without a read gets a wrong value.
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++)
        if (wmask0_reg[b])
          mem[addr0_reg][8*b +: 8] = din0_reg[8*b +: 8];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= mem[addr0_reg];
    else
      dout0 <= $urandom;
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= mem[addr1_reg];
    else
      dout1 <= $urandom;
  end

endmodule
