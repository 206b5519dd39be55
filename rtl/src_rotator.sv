// History rotator

module src_rotator #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tap_valid,
  input  logic [1:0]            tap_pass,
  input  logic [3:0][31:0]      bank_rdata,
  output logic [LANES-1:0][23:0] lane_sample
);

  // Delay the pass to the cycle of the read data
  logic [1:0]      delay_valid;
  logic [1:0][1:0] delay_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_pass  <= '0;
    end else begin
      delay_valid <= {delay_valid[0], tap_valid};
      delay_pass  <= {delay_pass[0], tap_pass};
    end
  end

  // Lane l of pass q reads channel q x LANES + l from bank (q x LANES + l) mod 4
  logic [LANES-1:0][23:0] lane_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0]  bank;
      // verilator lint_off UNUSEDSIGNAL
      logic [31:0] word;
      // verilator lint_on UNUSEDSIGNAL

      bank         = 2'(delay_pass[1] * LANES + l);
      word         = bank_rdata[bank];
      lane_next[l] = word[23:0];
    end
  end

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (delay_valid[1]),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    lane_sample <= lane_next;
  end

endmodule
