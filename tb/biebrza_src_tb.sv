// Biebrza-SRC top-level testbench

`include "acc_range.svh"
`include "acc_step.svh"
`include "apb_crossing.svh"

module biebrza_src_tb;

  // Run options
  string           test_name = "";
  int unsigned     seed = 1;
  real             period_ns = 13.333;
  real             apb_period_ns = 20.0;
  real             apb_phase_ns = 0.0;
  real             reset_min_ns = 0.0;
  real             apb_reset_min_ns = 0.0;
  longint unsigned watchdog_cycles = 400_000;
  int              errors = 0;
  int              error_limit = 50;
  bit              monitors_on = 1'b0;

  // Clocks and resets
  logic            clk = 1'b0;
  logic            apb_pclk = 1'b0;
  logic            rst_n = 1'b1;
  logic            apb_presetn = 1'b1;
  longint unsigned cycle = 0;
  longint unsigned apb_cycle = 0;

  // Block ports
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
  logic [1:0]  ptp_sync;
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

  // Register map
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_CTRL            = 16'h0004;
  localparam logic [15:0] REG_STATUS          = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS      = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE      = 16'h0010;
  localparam logic [15:0] REG_LOOP            = 16'h0014;
  localparam logic [15:0] REG_LATENCY         = 16'h0018;
  localparam logic [15:0] REG_CONFREV         = 16'h001C;
  localparam logic [15:0] REG_SRC_MAC_HI      = 16'h0020;
  localparam logic [15:0] REG_SRC_MAC_LO      = 16'h0024;
  localparam logic [15:0] REG_COEF_COUNT      = 16'h0028;
  localparam logic [15:0] REG_ENGINE_CYCLES   = 16'h002C;
  localparam logic [15:0] REG_ENGINE_INSTANTS = 16'h0030;
  localparam logic [15:0] REG_COEF            = 16'h2000;

  localparam logic [15:0] SREG_SCFG       = 16'h00;
  localparam logic [15:0] SREG_APPID      = 16'h04;
  localparam logic [15:0] SREG_VLAN       = 16'h08;
  localparam logic [15:0] SREG_DST_MAC_HI = 16'h0C;
  localparam logic [15:0] SREG_DST_MAC_LO = 16'h10;
  localparam logic [15:0] SREG_DROPS      = 16'h14;
  localparam logic [15:0] SREG_SVID       = 16'h20;
  localparam logic [15:0] SREG_GAIN       = 16'h80;
  localparam logic [15:0] SREG_OFFSET     = 16'h84;

  localparam int STATUS_COEF_VALID = 6;

  function automatic logic [15:0] stream_reg(int stream, logic [15:0] offset);
    return 16'h0100 + 16'(stream * 'h100) + offset;
  endfunction

  function automatic logic [15:0] svid_reg(int stream, int index);
    return stream_reg(stream, SREG_SVID + 16'(4 * index));
  endfunction

  function automatic logic [15:0] gain_reg(int stream, int chan);
    return stream_reg(stream, SREG_GAIN + 16'(8 * chan));
  endfunction

  function automatic logic [15:0] offset_reg(int stream, int chan);
    return stream_reg(stream, SREG_OFFSET + 16'(8 * chan));
  endfunction

  function automatic logic [15:0] coef_reg(int index);
    return REG_COEF + 16'(4 * index);
  endfunction

  // Random numbers
  // Own generators keep a run repeatable for a given +seed, and the driver
  // loop has its own so that test code does not shift its sequence.
  longint unsigned test_rng = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned drive_rng = 64'hD1B5_4A32_D192_ED03;

  function automatic int unsigned random_word();
    test_rng ^= test_rng << 13;
    test_rng ^= test_rng >> 7;
    test_rng ^= test_rng << 17;
    return test_rng[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic int unsigned drive_random();
    drive_rng ^= drive_rng << 13;
    drive_rng ^= drive_rng >> 7;
    drive_rng ^= drive_rng << 17;
    return drive_rng[63:32];
  endfunction

  // Text for messages
  function automatic string choose(bit condition, string if_true, string if_false);
    if (condition)
      return if_true;
    return if_false;
  endfunction

  // Error reporting
  task automatic fail(string msg);
    errors++;
    $display("ERROR: %s (cycle %0d, %0.3f ns)", msg, cycle, $realtime / 1ns);
    if (errors >= error_limit) begin
      $display("bench: stopping after %0d errors", errors);
      finish_test();
    end
  endtask

  task automatic finish_test();
    $display("%s", acc_range_pkg::summary());
    $display("%s", acc_step_pkg::summary());
    $display("%s", apb_crossing_pkg::summary());
    $display("bench: %s finished at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Clock generators
  // Edges are placed from absolute times, so 13.333 ns does not drift with
  // the rounding of each half period.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    test_rng ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    drive_rng ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    void'(random_word());
    apb_phase_ns = real'(random_range(100, 19_900)) / 1000.0;
    reset_min_ns = 32.0 * period_ns;
    if (8.0 * apb_period_ns > reset_min_ns)
      reset_min_ns = 8.0 * apb_period_ns;
    // apb_presetn: 200 clk cycles with three lanes (136 with four, so 200
    // serves both) and 8 apb_pclk cycles
    apb_reset_min_ns = 200.0 * period_ns;
    if (8.0 * apb_period_ns > apb_reset_min_ns)
      apb_reset_min_ns = 8.0 * apb_period_ns;
    fork
      begin
        real edge_ns;
        edge_ns = 0.0;
        forever begin
          edge_ns += period_ns / 2.0;
          #(edge_ns * 1ns - $realtime);
          clk = ~clk;
        end
      end
      begin
        real edge_ns;
        edge_ns = apb_phase_ns;
        #(edge_ns * 1ns);
        forever begin
          apb_pclk = ~apb_pclk;
          edge_ns += apb_period_ns / 2.0;
          #(edge_ns * 1ns - $realtime);
        end
      end
    join_none
  end

  // PTP time and input drive
  // In cycle c, which is ended by the rising edge at which `cycle` == c, the
  // bench drives ptp_time = (ptp_base_sec, ptp_base_ns) + floor(40 x
  // (c - ptp_base_cycle) / 3) ns, nanoseconds carried into seconds at 10^9.
  // The base in force is the last one scheduled by ptp_set for a cycle at or
  // before c. The values for cycle c + 1 are computed at the edge that ends
  // cycle c and driven as nonblocking assignments, so the block never samples
  // a value in the cycle of its change. ptp_sync follows ptp_sync_value at once.
  longint unsigned ptp_base_cycle = 0;
  int unsigned     ptp_base_sec = 1000;
  int unsigned     ptp_base_ns = 0;
  logic [1:0]      ptp_sync_value = 2'd2;
  longint unsigned driven_cycle = 0;

  typedef struct {
    longint unsigned at_cycle;
    int unsigned     sec;
    int unsigned     ns;
  } ptp_step_t;

  ptp_step_t ptp_steps[$];

  assign ptp_sync = ptp_sync_value;

  function automatic logic [63:0] ptp_formula(longint unsigned base_cycle, int unsigned base_sec,
                                              int unsigned base_ns, longint unsigned at_cycle);
    longint unsigned total_ns;
    longint unsigned seconds;
    total_ns = 64'(base_ns) + (64'd40 * (at_cycle - base_cycle)) / 64'd3;
    seconds = 64'(base_sec) + total_ns / 64'd1_000_000_000;
    return {seconds[31:0], 32'(total_ns % 64'd1_000_000_000)};
  endfunction

  // Value driven in cycle at_cycle, with every step scheduled so far
  function automatic logic [63:0] ptp_at(longint unsigned at_cycle);
    longint unsigned base_cycle = ptp_base_cycle;
    int unsigned base_sec = ptp_base_sec;
    int unsigned base_ns = ptp_base_ns;
    foreach (ptp_steps[i])
      if (ptp_steps[i].at_cycle <= at_cycle) begin
        base_cycle = ptp_steps[i].at_cycle;
        base_sec = ptp_steps[i].sec;
        base_ns = ptp_steps[i].ns;
      end
    return ptp_formula(base_cycle, base_sec, base_ns, at_cycle);
  endfunction

  task automatic ptp_set(longint unsigned at_cycle, int unsigned sec, int unsigned ns);
    ptp_step_t step;
    int place;
    if (at_cycle <= driven_cycle) begin
      fail($sformatf("ptp_set for cycle %0d, which is already driven", at_cycle));
      return;
    end
    if (ns >= 1_000_000_000) begin
      fail($sformatf("ptp_set with %0d ns", ns));
      return;
    end
    step.at_cycle = at_cycle;
    step.sec = sec;
    step.ns = ns;
    place = ptp_steps.size();
    while (place > 0 && ptp_steps[place - 1].at_cycle > at_cycle)
      place--;
    ptp_steps.insert(place, step);
  endtask

  // Sample words
  typedef struct {
    longint unsigned at_cycle;
    logic [2:0]      chan;
    logic [23:0]     data;
  } sample_word_t;

  // Words pushed into a fixed array of queues are lost in Verilator 5.046, so the
  // queues are kept in an associative array keyed by stream.
  sample_word_t smp_queue[int][$];

  function automatic int smp_waiting(int stream);
    return smp_queue.exists(stream) ? smp_queue[stream].size() : 0;
  endfunction

  task automatic smp_push(int stream, longint unsigned at_cycle, int chan, int data);
    sample_word_t word;
    int place;
    if (stream < 0 || stream > 2 || chan < 0 || chan > 7) begin
      fail($sformatf("smp_push with stream %0d, channel %0d", stream, chan));
      return;
    end
    if (at_cycle <= driven_cycle) begin
      fail($sformatf("smp_push of stream %0d for cycle %0d, which is already driven", stream, at_cycle));
      return;
    end
    word.at_cycle = at_cycle;
    word.chan = 3'(chan);
    word.data = 24'(data);
    place = smp_waiting(stream);
    while (place > 0 && smp_queue[stream][place - 1].at_cycle > at_cycle)
      place--;
    if (place > 0 && smp_queue[stream][place - 1].at_cycle == at_cycle) begin
      fail($sformatf("smp_push: two words of stream %0d in cycle %0d", stream, at_cycle));
      return;
    end
    smp_queue[stream].insert(place, word);
  endtask

  // Frame port readiness
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t frm_ready_mode = READY_ALWAYS;
  int          frm_ready_pct = 50;

  // Drive the values of the coming cycle
  initial
    ptp_time = ptp_formula(ptp_base_cycle, ptp_base_sec, ptp_base_ns, 0);

  always @(posedge clk) begin
    longint unsigned next_cycle;
    logic [2:0]  valid;
    logic [2:0]  chan [3];
    logic [23:0] data [3];

    next_cycle = cycle + 1;
    cycle <= next_cycle;
    driven_cycle = next_cycle;

    // apply due PTP steps
    while (ptp_steps.size() > 0 && ptp_steps[0].at_cycle <= next_cycle) begin
      ptp_base_cycle = ptp_steps[0].at_cycle;
      ptp_base_sec = ptp_steps[0].sec;
      ptp_base_ns = ptp_steps[0].ns;
      void'(ptp_steps.pop_front());
    end
    ptp_time <= ptp_formula(ptp_base_cycle, ptp_base_sec, ptp_base_ns, next_cycle);

    // take due sample words, noise on idle inputs
    for (int s = 0; s < 3; s++) begin
      valid[s] = 1'b0;
      chan[s] = 3'(drive_random());
      data[s] = 24'(drive_random());
      if (smp_waiting(s) > 0 && smp_queue[s][0].at_cycle == next_cycle) begin
        valid[s] = 1'b1;
        chan[s] = smp_queue[s][0].chan;
        data[s] = smp_queue[s][0].data;
        void'(smp_queue[s].pop_front());
      end
    end
    smp0_valid <= valid[0];
    smp0_chan <= chan[0];
    smp0_data <= data[0];
    smp1_valid <= valid[1];
    smp1_chan <= chan[1];
    smp1_data <= data[1];
    smp2_valid <= valid[2];
    smp2_chan <= chan[2];
    smp2_data <= data[2];

    case (frm_ready_mode)
      READY_ALWAYS: frm_ready <= 1'b1;
      READY_RANDOM: frm_ready <= (drive_random() % 100) < frm_ready_pct;
      default:      frm_ready <= 1'b0;
    endcase
  end

  always @(posedge apb_pclk)
    apb_cycle <= apb_cycle + 1;

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic wait_until_cycle(longint unsigned target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // APB master
  // One process drives every access, and apb_access hands it a request and
  // waits for the reply. Verilator inlines tasks at each call, so the
  // protocol is kept out of the hundreds of calls to keep the C++ small.
  // Signals change 1 ns after a rising edge and are sampled at the edge. An
  // APB reset abandons an access at once, which then returns err = 1 with
  // apb_abandoned set. apb_setup_ns and apb_done_ns record when the setup
  // phase was driven and at which edge the access completed.
  int          apb_timeout = 2000;
  bit          apb_abandoned = 1'b0;
  real         apb_setup_ns = 0.0;
  real         apb_done_ns = 0.0;
  int          apb_requests = 0;
  int          apb_replies = 0;
  bit          apb_request_write = 1'b0;
  logic [15:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_reply_rdata = '0;
  logic        apb_reply_err = 1'b0;

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    wait (apb_requests == apb_replies);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_requests++;
    wait (apb_replies == apb_requests);
    rdata = apb_reply_rdata;
    err = apb_reply_err;
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_serve(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic err);
    int waits;
    waits = 0;
    rdata = '0;
    err = 1'b1;
    apb_abandoned = 1'b1;

    // start after the APB reset, just after a rising edge
    while (apb_presetn !== 1'b1)
      @(posedge apb_presetn);
    @(posedge apb_pclk);
    #1ns;
    if (!apb_presetn) begin
      apb_idle();
      return;
    end

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : random_word();
    apb_setup_ns = $realtime / 1ns;
    @(posedge apb_pclk or negedge apb_presetn);
    if (!apb_presetn) begin
      apb_idle();
      return;
    end
    #1ns;
    if (!apb_presetn) begin
      apb_idle();
      return;
    end

    // access phase until apb_pready
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk or negedge apb_presetn);
      if (!apb_presetn) begin
        apb_idle();
        return;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > apb_timeout) begin
        fail($sformatf("APB %s at 0x%04h: no apb_pready after %0d cycles",
                       choose(write, "write", "read"), addr, waits));
        apb_idle();
        return;
      end
    end
    if (waits == 0)
      fail($sformatf("APB %s at 0x%04h completed without a wait state", choose(write, "write", "read"), addr));
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_abandoned = 1'b0;
    apb_done_ns = $realtime / 1ns;
    if (err === 1'b1 && rdata !== '0)
      fail($sformatf("APB read at 0x%04h returned 0x%08h with apb_pslverr", addr, rdata));
    #1ns;
    apb_idle();
  endtask

  initial
    forever begin
      logic [31:0] rdata;
      logic        err;
      wait (apb_requests != apb_replies);
      apb_serve(apb_request_write, apb_request_addr, apb_request_wdata, rdata, err);
      apb_reply_rdata = rdata;
      apb_reply_err = err;
      apb_replies++;
    end

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused, err);
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, output logic err);
    apb_access(1'b0, addr, '0, data, err);
  endtask

  // Register helpers that expect success
  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic err;
    apb_write(addr, data, err);
    if (err !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%04h failed", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    apb_read(addr, data, err);
    if (err !== 1'b0)
      fail($sformatf("read of 0x%04h failed", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    logic err;
    apb_read(addr, data, err);
    if (err !== 1'b0)
      fail($sformatf("%s: read of 0x%04h failed", what, addr));
    else if (data !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic reg_expect_error(bit write, logic [15:0] addr, logic [31:0] data, string what);
    logic [31:0] rdata;
    logic err;
    apb_access(write, addr, data, rdata, err);
    if (err !== 1'b1)
      fail($sformatf("%s: %s at 0x%04h completed without apb_pslverr", what, choose(write, "write", "read"), addr));
  endtask

  // Coefficients
  // Tests fill coef_image (from $readmemh or coef_fill) before load_coefficients.
  logic [31:0] coef_image [0:1023];

  task automatic coef_fill(int unsigned pattern);
    for (int i = 0; i < 1024; i++)
      coef_image[i] = {16'(i * 7 + pattern), 16'(pattern ^ (i * 13))};
  endtask

  task automatic load_coefficients();
    logic [31:0] count;
    for (int i = 0; i < 1024; i++)
      reg_write(coef_reg(i), coef_image[i]);
    reg_expect(REG_COEF_COUNT, 1024, "coefficient load");
    reg_read(REG_STATUS, count);
    if (!count[STATUS_COEF_VALID])
      fail("STATUS.COEF_VALID is 0 after loading 1,024 words");
  endtask

  // Resets
  // Each asserts its resets at the time of the call and holds them for the
  // given time exactly, so callers place the start away from clock edges.
  task automatic reset_low(bit core, bit apb, real low_ns);
    if (core)
      rst_n = 1'b0;
    if (apb)
      apb_presetn = 1'b0;
    #(low_ns * 1ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      apb_presetn = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    reset_low(1'b1, 1'b0, cycles * period_ns);
  endtask

  task automatic apb_reset(int cycles);
    reset_low(1'b0, 1'b1, cycles * apb_period_ns);
  endtask

  // Minimum length of the resets (Specification, reset lengths): rst_n
  // 32 clk and 8 apb_pclk cycles, apb_presetn 200 clk and 8 apb_pclk cycles.
  // Both together are held for the longer of the two. The power-on reset of
  // bench_start is the one exception (see there).
  task automatic reset_min(bit core, bit apb);
    reset_low(core, apb, apb ? apb_reset_min_ns : reset_min_ns);
  endtask

  // Ports held while their logic is in reset
  always @(negedge rst_n) begin
    #1ps;
    if (frm_valid !== 1'b0)
      fail("frm_valid did not fall at once with rst_n");
  end

  always @(negedge apb_presetn) begin
    #1ps;
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
      fail("apb_pready or apb_pslverr high just after apb_presetn fell");
  end

  always @(posedge apb_pclk)
    if (monitors_on) begin
      if (!apb_presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        fail("apb_pready or apb_pslverr high during the APB reset");
      if (apb_prdata !== '0 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready))
        fail($sformatf("apb_prdata is 0x%08h outside the last cycle of a read", apb_prdata));
    end

  // Frame structure
  // Returns an empty string for a well-formed frame, else the first fault.
  typedef byte unsigned octets_t[$];

  typedef struct {
    int          appid;
    bit          test;
    int          noasdu;
    int          svid_len;
    int          smpcnt [4];
    int          smpsynch [4];
    logic [31:0] confrev;
  } frame_info_t;

  function automatic int ber_length(input octets_t f, inout int pos, output string fault);
    int length;
    fault = "";
    if (pos >= f.size()) begin
      fault = "frame ends inside a length";
      return 0;
    end
    if (f[pos] < 8'h80) begin
      length = int'(f[pos]);
      pos += 1;
    end else if (f[pos] == 8'h81 && pos + 1 < f.size()) begin
      length = int'(f[pos + 1]);
      if (length < 128)
        fault = "length not in the shortest form";
      pos += 2;
    end else if (f[pos] == 8'h82 && pos + 2 < f.size()) begin
      length = int'({f[pos + 1], f[pos + 2]});
      if (length < 256)
        fault = "length not in the shortest form";
      pos += 3;
    end else begin
      fault = $sformatf("bad length octet 0x%02h", f[pos]);
      length = 0;
    end
    return length;
  endfunction

  function automatic string frame_parse(input octets_t f, output frame_info_t info);
    int pos;
    int length;
    int size;
    string fault;
    info = '{default: 0};
    size = f.size();
    if (size < 26)
      return $sformatf("frame of %0d octets", size);
    if ({f[12], f[13]} != 16'h8100)
      return "TPID is not 0x8100";
    if ({f[16], f[17]} != 16'h88BA)
      return "EtherType is not 0x88BA";
    info.appid = int'({f[18], f[19]});
    if (18 + int'({f[20], f[21]}) != size)
      return $sformatf("Length field %0d does not fit a frame of %0d octets", {f[20], f[21]}, size);
    if ({f[22], f[23]} != 16'h0000 && {f[22], f[23]} != 16'h8000)
      return "Reserved 1 is neither 0 nor 0x8000";
    info.test = f[22][7];
    if ({f[24], f[25]} != 16'h0000)
      return "Reserved 2 is not 0";

    // savPdu and noASDU
    pos = 26;
    if (f[pos] != 8'h60)
      return "savPdu tag is not 0x60";
    pos++;
    length = ber_length(f, pos, fault);
    if (fault != "")
      return {"savPdu: ", fault};
    if (pos + length != size)
      return "savPdu length does not reach the end of the frame";
    if (pos + 3 > size || f[pos] != 8'h80 || f[pos + 1] != 8'h01)
      return "noASDU is not 0x80 0x01";
    info.noasdu = int'(f[pos + 2]);
    if (info.noasdu < 1 || info.noasdu > 4)
      return $sformatf("noASDU is %0d", info.noasdu);
    pos += 3;
    if (pos >= size || f[pos] != 8'hA2)
      return "seqASDU tag is not 0xA2";
    pos++;
    length = ber_length(f, pos, fault);
    if (fault != "")
      return {"seqASDU: ", fault};
    if (pos + length != size)
      return "seqASDU length does not reach the end of the frame";

    // ASDUs
    for (int a = 0; a < info.noasdu; a++) begin
      int asdu_end;
      if (pos + 4 > size || f[pos] != 8'h30)
        return $sformatf("ASDU %0d tag is not 0x30", a);
      pos++;
      length = ber_length(f, pos, fault);
      if (fault != "")
        return $sformatf("ASDU %0d: %s", a, fault);
      asdu_end = pos + length;
      if (asdu_end > size)
        return $sformatf("ASDU %0d runs past the frame", a);
      if (f[pos] != 8'h80)
        return $sformatf("ASDU %0d svID tag is not 0x80", a);
      if (a == 0)
        info.svid_len = int'(f[pos + 1]);
      else if (int'(f[pos + 1]) != info.svid_len)
        return $sformatf("ASDU %0d svID length differs", a);
      if (info.svid_len < 1 || info.svid_len > 34)
        return $sformatf("svID length %0d", info.svid_len);
      if (length != 81 + info.svid_len)
        return $sformatf("ASDU %0d length %0d with a %0d-octet svID", a, length, info.svid_len);
      pos += 2 + info.svid_len;
      if (f[pos] != 8'h82 || f[pos + 1] != 8'h02)
        return $sformatf("ASDU %0d smpCnt tag is not 0x82 0x02", a);
      info.smpcnt[a] = int'({f[pos + 2], f[pos + 3]});
      pos += 4;
      if (f[pos] != 8'h83 || f[pos + 1] != 8'h04)
        return $sformatf("ASDU %0d confRev tag is not 0x83 0x04", a);
      if (a == 0)
        info.confrev = {f[pos + 2], f[pos + 3], f[pos + 4], f[pos + 5]};
      else if ({f[pos + 2], f[pos + 3], f[pos + 4], f[pos + 5]} != info.confrev)
        return $sformatf("ASDU %0d confRev differs", a);
      pos += 6;
      if (f[pos] != 8'h85 || f[pos + 1] != 8'h01)
        return $sformatf("ASDU %0d smpSynch tag is not 0x85 0x01", a);
      info.smpsynch[a] = int'(f[pos + 2]);
      if (info.smpsynch[a] > 2)
        return $sformatf("ASDU %0d smpSynch is %0d", a, info.smpsynch[a]);
      pos += 3;
      if (f[pos] != 8'h87 || f[pos + 1] != 8'h40)
        return $sformatf("ASDU %0d seqData tag is not 0x87 0x40", a);
      pos += 2 + 64;
      if (pos != asdu_end)
        return $sformatf("ASDU %0d ends at octet %0d, its length says %0d", a, pos, asdu_end);
    end
    if (pos != size)
      return "octets after the last ASDU";
    return "";
  endfunction

  // Frame monitor
  // Frames are filed by their APPID field (octets 18 and 19 from 0) with the
  // cycle of their first word, the first fault that frame_parse finds in
  // them ("" for none) and the fields it reads. A frame cut by a core reset
  // is counted and dropped.
  octets_t         frames[int][$];
  longint unsigned frame_cycles[int][$];
  string           frame_faults[int][$];
  frame_info_t     frame_infos[int][$];
  int              frames_total = 0;
  int              frames_aborted = 0;
  longint unsigned frm_valid_cycles = 0;

  octets_t         frame_octets;
  longint unsigned frame_start = 0;
  bit              frame_open = 1'b0;
  bit              frame_hold = 1'b0;
  logic [37:0]     frame_held = '0;

  task automatic frames_clear();
    frames.delete();
    frame_cycles.delete();
    frame_faults.delete();
    frame_infos.delete();
  endtask

  task automatic frame_take_word();
    int octets;
    int appid;
    frame_info_t info;
    if (!frame_open) begin
      if (frm_first !== 1'b1) begin
        fail($sformatf("frame word 0x%08h outside a frame without frm_first", frm_data));
        return;
      end
      frame_open = 1'b1;
      frame_start = cycle;
      frame_octets.delete();
    end else if (frm_first === 1'b1) begin
      fail("frm_first inside a frame");
    end

    // check frm_keep and the octets beyond it
    if (frm_last !== 1'b1 && frm_keep !== 4'b1111)
      fail($sformatf("frm_keep %b on a word that is not the last", frm_keep));
    case (frm_keep)
      4'b1000: octets = 1;
      4'b1100: octets = 2;
      4'b1110: octets = 3;
      4'b1111: octets = 4;
      default: begin
        fail($sformatf("frm_keep %b is not a valid last-word code", frm_keep));
        octets = 4;
      end
    endcase
    if (octets < 4 && (frm_data & (32'hFFFF_FFFF >> (8 * octets))) !== '0)
      fail($sformatf("octets beyond frm_keep %b are not zero in 0x%08h", frm_keep, frm_data));
    for (int i = 0; i < octets; i++)
      frame_octets.push_back(frm_data[31 - 8 * i -: 8]);

    // file a complete frame
    if (frm_last === 1'b1) begin
      appid = -1;
      if (frame_octets.size() >= 20)
        appid = int'({frame_octets[18], frame_octets[19]});
      else
        fail($sformatf("frame of %0d octets is shorter than its header", frame_octets.size()));
      frames[appid].push_back(frame_octets);
      frame_cycles[appid].push_back(frame_start);
      frame_faults[appid].push_back(frame_parse(frame_octets, info));
      frame_infos[appid].push_back(info);
      frames_total++;
      frame_open = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (!monitors_on) begin
      frame_open = 1'b0;
      frame_hold = 1'b0;
    end else if (!rst_n) begin
      if (frm_valid !== 1'b0)
        fail("frm_valid high during the core reset");
      if (irq !== 1'b0)
        fail("irq high during the core reset");
      if (frame_open)
        frames_aborted++;
      frame_open = 1'b0;
      frame_hold = 1'b0;
    end else begin
      if (frm_valid === 1'b1)
        frm_valid_cycles++;
      if (frame_hold && (frm_valid !== 1'b1 || {frm_first, frm_last, frm_keep, frm_data} !== frame_held))
        fail("frame word changed or withdrawn before it was taken");
      if (frame_open && frm_valid !== 1'b1) begin
        fail("frm_valid fell inside a frame");
        frame_open = 1'b0;
      end
      if (frm_valid === 1'b1 && frm_ready)
        frame_take_word();
      frame_hold = frm_valid === 1'b1 && !frm_ready;
      frame_held = {frm_first, frm_last, frm_keep, frm_data};
    end
  end

  // Accumulator range
  // The checker in acc_range.svh records the first accumulator whose integer
  // part is 80 or more, and the run ends with it.
  initial begin
    wait (acc_range_pkg::failed);
    fail(acc_range_pkg::failure);
    finish_test();
  end

  // Accumulator steps
  // The checker in acc_step.svh records the first update of an accumulator
  // that differs from the step or the reload of the loop, and the run ends
  // with it.
  initial begin
    wait (acc_step_pkg::failed);
    fail(acc_step_pkg::failure);
    finish_test();
  end

  // Core reset crossing
  // The checker in apb_crossing.svh records the first change of the core
  // reset state at the APB slave away from an apb_pclk edge, and the run
  // ends with it.
  initial begin
    wait (apb_crossing_pkg::failed);
    fail(apb_crossing_pkg::failure);
    finish_test();
  end

  // Watchdog
  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_test();
    end

  // Bring the block out of reset
  // Both resets start high and fall after four clk cycles, so that the
  // reset synchronizers have risen and every flip-flop with an asynchronous
  // reset sees a falling edge, which a two-state simulation needs even where
  // a clock gate is closed. Monitors judge the block from that fall on. Both
  // resets rise after their minimum time, and an access in the first 8
  // apb_pclk cycles after rst_n rises may be refused, so tests start after them.
  // This power-on reset holds both resets for the minimum of rst_n only, 32
  // clk cycles, which is below the 200 clk cycles that the Specification
  // gives apb_presetn: the cycle numbers of the committed cases count from
  // its end. README lists this under Open.
  task automatic bench_start();
    #(4.0 * period_ns * 1ns + 3.1ns);
    monitors_on = 1'b1;
    reset_low(1'b1, 1'b1, reset_min_ns);
    wait_apb_cycles(10);
  endtask

  `include "tests_datapath.svh"
  `include "tests_control.svh"

  // The fault runs are built only by make bench-faults, since their code
  // slows every run of sign-off's bench
`ifdef BENCH_FAULTS
  `include "tests_faults.svh"
`endif

  // Test dispatch
  // Each run is its own process, which keeps the C++ that Verilator emits
  // for one process small enough to compile quickly.
  typedef enum int {
    RUN_NONE, RUN_WORKLOAD, RUN_PTP_STEP, RUN_SMPCNT_WRAP, RUN_STOP_RESTART, RUN_TIMING_SPREAD,
    RUN_BACKPRESSURE, RUN_APB_CONFIG, RUN_CORE_RESET, RUN_APB_RESET, RUN_BOTH_RESETS, RUN_RESET_SWEEP, RUN_EXPIRY_BACKLOG,
    RUN_INPUT_FAULT, RUN_LATENCY_CUT, RUN_FLUSH_SESSION, RUN_ENGINE_PAIRS
  } run_t;

  run_t run = RUN_NONE;

  initial begin
    #1ps;
    $display("bench: test %s, seed %0d, clk %0.3f ns, apb_pclk %0.1f ns from %0.3f ns",
             test_name, seed, period_ns, apb_period_ns, apb_phase_ns);
    bench_start();
    case (test_name)
      "workload":       run = RUN_WORKLOAD;
      "ptp_step":       run = RUN_PTP_STEP;
      "smpcnt_wrap":    run = RUN_SMPCNT_WRAP;
      "stop_restart":   run = RUN_STOP_RESTART;
      "timing_spread":  run = RUN_TIMING_SPREAD;
      "backpressure":   run = RUN_BACKPRESSURE;
      "expiry_backlog": run = RUN_EXPIRY_BACKLOG;
      "apb_config":     run = RUN_APB_CONFIG;
      "core_reset":     run = RUN_CORE_RESET;
      "apb_reset":      run = RUN_APB_RESET;
      "both_resets":    run = RUN_BOTH_RESETS;
      "reset_sweep":    run = RUN_RESET_SWEEP;
`ifdef BENCH_FAULTS
      "input_fault":    run = RUN_INPUT_FAULT;
      "latency_cut":    run = RUN_LATENCY_CUT;
      "flush_session":  run = RUN_FLUSH_SESSION;
      "engine_pairs":   run = RUN_ENGINE_PAIRS;
`endif
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_test();
      end
    endcase
  end

  initial begin
    wait (run == RUN_WORKLOAD);
    test_workload();
    finish_test();
  end

  initial begin
    wait (run == RUN_PTP_STEP);
    test_ptp_step();
    finish_test();
  end

  initial begin
    wait (run == RUN_SMPCNT_WRAP);
    test_smpcnt_wrap();
    finish_test();
  end

  initial begin
    wait (run == RUN_STOP_RESTART);
    test_stop_restart();
    finish_test();
  end

  initial begin
    wait (run == RUN_TIMING_SPREAD);
    test_timing_spread();
    finish_test();
  end

  initial begin
    wait (run == RUN_BACKPRESSURE);
    test_backpressure();
    finish_test();
  end

  initial begin
    wait (run == RUN_EXPIRY_BACKLOG);
    test_expiry_backlog();
    finish_test();
  end

  initial begin
    wait (run == RUN_APB_CONFIG);
    test_apb_config();
    finish_test();
  end

  initial begin
    wait (run == RUN_CORE_RESET);
    test_core_reset();
    finish_test();
  end

  initial begin
    wait (run == RUN_APB_RESET);
    test_apb_reset();
    finish_test();
  end

  initial begin
    wait (run == RUN_BOTH_RESETS);
    test_both_resets();
    finish_test();
  end

  initial begin
    wait (run == RUN_RESET_SWEEP);
    test_reset_sweep();
    finish_test();
  end

`ifdef BENCH_FAULTS
  initial begin
    wait (run == RUN_INPUT_FAULT);
    test_input_fault();
    finish_test();
  end

  initial begin
    wait (run == RUN_LATENCY_CUT);
    test_latency_cut();
    finish_test();
  end

  initial begin
    wait (run == RUN_FLUSH_SESSION);
    test_flush_session();
    finish_test();
  end

  initial begin
    wait (run == RUN_ENGINE_PAIRS);
    test_engine_pairs();
    finish_test();
  end
`endif

endmodule
