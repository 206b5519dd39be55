// SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_dout_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_pending;

  // Port 1 is held inactive because its pins face away from the logic
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (macro_dout_unused)
  );

  // Capture read data in the cycle after a read only
  always_ff @(posedge clk) begin
    read_pending <= cs && !we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
