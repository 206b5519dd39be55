// Control outputs after reset
`timescale 1ns / 1ps

module xcheck_tb;

  // Run options
  int unsigned hold_cycles = 40;
  int unsigned check_cycles = 200;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  always #6.6665 clk = ~clk;
  always #10.0 apb_pclk = ~apb_pclk;

  // Idle inputs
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
  logic        frm_ready = 1'b1;
  logic [31:0] frm_data;
  logic [3:0]  frm_keep;
  logic        frm_first;
  logic        frm_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  biebrza_src dut (.*);

  // Control outputs
  localparam int OUTPUTS = 8;
  string names [OUTPUTS];
  logic [OUTPUTS-1:0] unknown;

  assign unknown = {$isunknown(scan_out), $isunknown(apb_pslverr), $isunknown(apb_pready),
                    $isunknown(irq), $isunknown(frm_keep), $isunknown(frm_last),
                    $isunknown(frm_first), $isunknown(frm_valid)};

  // Sample on both edges of each clock while checking is on
  bit          checking = 1'b0;
  string       phase = "";
  int unsigned samples = 0;
  int unsigned misses [OUTPUTS];
  real         first_miss [OUTPUTS];
  string       first_phase [OUTPUTS];
  int unsigned failures = 0;

  task automatic sample();
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (misses[i] == 0) begin
            first_miss[i] = $realtime;
            first_phase[i] = phase;
          end
          misses[i]++;
        end
      end
    end
  endtask

  always @(clk) begin
    #1.0 sample();
  end

  always @(apb_pclk) begin
    #1.0 sample();
  end

  // Report each output and clear the counts
  task automatic report();
    $display("xcheck: %0s: %0d samples", phase, samples);
    if (samples == 0) begin
      $display("xcheck: FAIL: %0s: no samples taken", phase);
      failures++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (misses[i] != 0) begin
        $display("xcheck: FAIL: %0s is x or z in %0d of %0d samples, first at %0.3f ns (%0s)",
                 names[i], misses[i], samples, first_miss[i], first_phase[i]);
        failures++;
      end else begin
        $display("xcheck: ok: %0s known in every sample", names[i]);
      end
      misses[i] = 0;
    end
    samples = 0;
  endtask

  // Hold the chosen resets low, release them, and check the outputs
  task automatic run_phase(input string name, input bit core, input bit apb);
    phase = name;
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (apb) apb_presetn = 1'b0;
    $display("xcheck: %0s: asserted at %0.3f ns", name, $realtime);
    repeat (hold_cycles) @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("xcheck: %0s: released at %0.3f ns, %0d clk cycles later", name, $realtime, hold_cycles);
    checking = 1'b1;
    repeat (check_cycles) @(negedge clk);
    checking = 1'b0;
    report();
  endtask

  initial begin
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    names = '{"frm_valid", "frm_first", "frm_last", "frm_keep", "irq", "apb_pready", "apb_pslverr", "scan_out"};
    for (int i = 0; i < OUTPUTS; i++) begin
      misses[i] = 0;
    end

    // Power up with every register unknown, then apply each reset
    run_phase("both resets", 1'b1, 1'b1);
    run_phase("rst_n alone", 1'b1, 1'b0);
    run_phase("apb_presetn alone", 1'b0, 1'b1);

    if (failures != 0) begin
      $display("xcheck: FAILED with %0d misses", failures);
    end else begin
      $display("xcheck: PASSED");
    end
    $finish;
  end

endmodule
