// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 9;
  parameter int CHECKED_BITS = 256;
  parameter int MAX_LENGTH = 4096;

  localparam int MAX_CYCLES = MAX_LENGTH + CHECKED_BITS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        irq;
  logic        smp0_valid = 1'b0;
  logic [2:0]  smp0_chan = '0;
  logic [23:0] smp0_data = '0;
  logic        smp1_valid = 1'b0;
  logic [2:0]  smp1_chan = '0;
  logic [23:0] smp1_data = '0;
  logic        smp2_valid = 1'b0;
  logic [2:0]  smp2_chan = '0;
  logic [23:0] smp2_data = '0;
  logic [63:0] ptp_time = '0;
  logic [1:0]  ptp_sync = '0;
  logic        frm_valid;
  logic        frm_ready = 1'b0;
  logic [31:0] frm_data;
  logic [3:0]  frm_keep;
  logic        frm_first;
  logic        frm_last;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  biebrza_src dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .irq         (irq),
    .smp0_valid  (smp0_valid),
    .smp0_chan   (smp0_chan),
    .smp0_data   (smp0_data),
    .smp1_valid  (smp1_valid),
    .smp1_chan   (smp1_chan),
    .smp1_data   (smp1_data),
    .smp2_valid  (smp2_valid),
    .smp2_chan   (smp2_chan),
    .smp2_data   (smp2_data),
    .ptp_time    (ptp_time),
    .ptp_sync    (ptp_sync),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .frm_keep    (frm_keep),
    .frm_first   (frm_first),
    .frm_last    (frm_last),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift clocks, both at 50 ns and in phase
  always #25 clk = ~clk;
  always #25 apb_pclk = ~apb_pclk;

  int length [CHAINS];
  int inverted [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [30:0] pattern [CHAINS];
  int cycles;
  int failures;

  // Read each chain's length and inversion from the command line
  initial begin
    int longest;
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_shift: FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL: chain %0d has %0d flip-flops, the testbench takes %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern[chain] = 31'h1234567 * (chain + 1) + 31'h5a5a5a5;
    end
    cycles = longest + CHECKED_BITS;
  end

  // Drive the next bit of a PRBS31 sequence while the clocks are low, and
  // sample scan_out just before, for the edge that has passed
  initial begin
    #1;
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);
    $fflush;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
        sent[chain][cycle] = pattern[chain][30];
        scan_in[chain] = pattern[chain][30];
        pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
        $fflush;
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycles - 1] = scan_out[chain];
    end
    check();
    if (failures > 0) begin
      $display("scan_shift: FAILED: %0d of %0d chains", failures, CHAINS);
      $finish;
    end
    $display("scan_shift: PASSED: %0d chains", CHAINS);
    $finish;
  end

  // A bit sent before edge n leaves the chain of length L after edge n + L - 1,
  // so the sample after that edge must equal it, inverted where the chain
  // takes Q_N an odd number of times
  function automatic bit comes_out_after(int chain, int delay, int from);
    for (int cycle = from; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay + 1] ^ inverted[chain][0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check();
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_miss;
      int delay_found;
      first_miss = -1;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        if (first_miss < 0 && seen[chain][cycle] !== (sent[chain][cycle - length[chain] + 1] ^ inverted[chain][0])) begin
          first_miss = cycle;
        end
      end
      if (first_miss < 0) begin
        $display("scan_shift: chain %0d length %0d PASS, %0d bits checked", chain, length[chain],
                 cycles - length[chain] + 1);
        continue;
      end
      failures++;

      // Look for the length at which the pattern does come out
      delay_found = 0;
      for (int delay = 1; delay <= cycles - CHECKED_BITS / 2 && delay_found == 0; delay++) begin
        if (comes_out_after(chain, delay, cycles - CHECKED_BITS / 2)) begin
          delay_found = delay;
        end
      end
      if (delay_found > 0) begin
        $display("scan_shift: chain %0d length %0d FAIL, first miss after edge %0d (got %b), the pattern comes out after %0d edges",
                 chain, length[chain], first_miss + 1, seen[chain][first_miss], delay_found);
      end else begin
        $display("scan_shift: chain %0d length %0d FAIL, first miss after edge %0d (got %b), the pattern does not come out",
                 chain, length[chain], first_miss + 1, seen[chain][first_miss]);
      end
    end
  endtask

endmodule
