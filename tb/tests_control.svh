// Control and reset runs

  // Sample traffic
  // A generator pushes one input instant per input period, eight words 11
  // cycles apart, until its stream's generation number changes.
  int  generator_epoch [3] = '{0, 0, 0};
  real generator_period [3] = '{600.0, 600.0, 600.0};

  function automatic int sample_value(int stream, int chan, int number);
    return ((number * 2731 + chan * 40_009 + stream * 1_000_003) % 1_000_000) - 500_000;
  endfunction

  task automatic sample_generator(int stream, int epoch);
    real start;
    int  number;
    start = real'(cycle) + 50.0 + 37.0 * stream;
    number = 0;
    while (generator_epoch[stream] == epoch) begin
      longint unsigned first;
      first = longint'(start);
      wait_until_cycle(first - 30);
      if (generator_epoch[stream] != epoch)
        break;
      for (int chan = 0; chan < 8; chan++)
        smp_push(stream, first + 11 * chan, chan, sample_value(stream, chan, number));
      number++;
      start += generator_period[stream];
    end
  endtask

  task automatic generator_start(int stream, real ppm);
    generator_epoch[stream]++;
    generator_period[stream] = 8000.0 / period_ns * (1.0 + ppm * 1.0e-6);
    fork
      automatic int s = stream;
      automatic int e = generator_epoch[stream];
      sample_generator(s, e);
    join_none
  endtask

  task automatic generator_stop(int stream);
    generator_epoch[stream]++;
  endtask

  // Stream set-up
  function automatic int stream_appid(int stream);
    return 'h4000 + 'h10 * stream;
  endfunction

  function automatic logic [31:0] svid_word(int stream, int index);
    string text;
    text = $sformatf("BSRC-MU01-STREAM%0d-SV-%0d--------------", stream, stream);
    return {text[4 * index], text[4 * index + 1], text[4 * index + 2], text[4 * index + 3]};
  endfunction

  int frame_noasdu [3] = '{1, 1, 1};
  int frames_checked [3] = '{0, 0, 0};
  int frame_last_smpcnt [3] = '{-1, -1, -1};

  task automatic stream_setup(int stream, int noasdu, int svid_len);
    reg_write(stream_reg(stream, SREG_SCFG), (32'(svid_len) << 16) | 32'(noasdu));
    reg_write(stream_reg(stream, SREG_APPID), 32'(stream_appid(stream)));
    for (int i = 0; i < 9; i++)
      reg_write(svid_reg(stream, i), svid_word(stream, i));
    frame_noasdu[stream] = noasdu;
  endtask

  // Start a new smpCnt sequence for each stream, after an enable or a reset
  task automatic frames_sequence_restart();
    for (int s = 0; s < 3; s++) begin
      frame_last_smpcnt[s] = -1;
      frames_checked[s] = frames_of(s);
    end
  endtask

  function automatic int frames_of(int stream);
    if (!frames.exists(stream_appid(stream)))
      return 0;
    return frames[stream_appid(stream)].size();
  endfunction

  // Frame checks
  // Every new frame of a stream must be well formed, carry the stream's
  // NOASDU, start at a multiple of it and follow the previous frame's smpCnt.
  int frames_foreign = 0;
  bit frame_gaps_allowed = 1'b0;

  string frames_when = "";
  int    frames_checks = 0;
  int    frames_checks_done = 0;

  task automatic check_frames(string when);
    frames_when = when;
    frames_checks++;
    wait (frames_checks_done == frames_checks);
  endtask

  initial
    forever begin
      frame_info_t info;
      string when;
      int appid;
      int count;
      wait (frames_checks != frames_checks_done);
      when = frames_when;
      for (int s = 0; s < 3; s++) begin
        appid = stream_appid(s);
        for (int i = frames_checked[s]; i < frames_of(s); i++) begin
          info = frame_infos[appid][i];
          if (frame_faults[appid][i] != "") begin
            fail($sformatf("%s: stream %0d frame %0d from cycle %0d: %s", when, s, i, frame_cycles[appid][i],
                           frame_faults[appid][i]));
            frame_last_smpcnt[s] = -1;
            continue;
          end
          if (info.noasdu != frame_noasdu[s])
            fail($sformatf("%s: stream %0d frame %0d has %0d ASDUs, NOASDU is %0d", when, s, i, info.noasdu,
                           frame_noasdu[s]));
          if (info.smpcnt[0] % info.noasdu != 0)
            fail($sformatf("%s: stream %0d frame %0d starts at smpCnt %0d", when, s, i, info.smpcnt[0]));
          for (int a = 1; a < info.noasdu; a++)
            if (info.smpcnt[a] != (info.smpcnt[0] + a) % 48_000)
              fail($sformatf("%s: stream %0d frame %0d ASDU %0d has smpCnt %0d after %0d", when, s, i, a,
                             info.smpcnt[a], info.smpcnt[0]));
          if (!frame_gaps_allowed && frame_last_smpcnt[s] >= 0
              && info.smpcnt[0] != (frame_last_smpcnt[s] + info.noasdu) % 48_000)
            fail($sformatf("%s: stream %0d frame %0d starts at smpCnt %0d, the one before at %0d", when, s, i,
                           info.smpcnt[0], frame_last_smpcnt[s]));
          frame_last_smpcnt[s] = info.smpcnt[0];
        end
        frames_checked[s] = frames_of(s);
      end

      // no frame of any other APPID
      count = 0;
      foreach (frames[key])
        if (key != stream_appid(0) && key != stream_appid(1) && key != stream_appid(2))
          count += frames[key].size();
      if (count != frames_foreign) begin
        fail($sformatf("%s: %0d frames with an unknown APPID", when, count - frames_foreign));
        frames_foreign = count;
      end
      frames_checks_done++;
    end

  // Frames of a stream with samples
  // The first instants of a stream, before its first sample, are sent at
  // once without computation. The later ones are computed about 33 input
  // periods after their time, so ten frames of a NOASDU 1 stream need about
  // 28,000 cycles from the enable.
  int traffic_frames = 10;
  int traffic_cycles = 40_000;

  task automatic wait_frames(int stream, int count, int limit, string when);
    longint unsigned deadline;
    deadline = cycle + limit;
    while (frames_of(stream) < count && cycle < deadline)
      @(posedge clk);
    if (frames_of(stream) < count)
      fail($sformatf("%s: stream %0d sent %0d frames within %0d cycles, expected %0d", when, stream,
                     frames_of(stream), limit, count));
  endtask

  // Wait until a frame is being sent, then to a random word inside it
  task automatic wait_inside_frame(int limit);
    longint unsigned deadline;
    deadline = cycle + limit;
    while (!(frame_open && frm_valid === 1'b1) && cycle < deadline)
      @(posedge clk);
    if (!frame_open)
      fail("no frame was being sent");
  endtask

  // Register table
  // Reset value and writable bits of every register but COEF
  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;
    bit          read_only;
    bit          static_stream;
    bit          static_global;
    string       name;
  } register_t;

  register_t registers [$];

  function automatic register_t make_register(logic [15:0] addr, logic [31:0] reset, logic [31:0] mask,
                                              bit read_only, bit static_stream, bit static_global, string name);
    register_t r;
    r.addr = addr;
    r.reset = reset;
    r.mask = mask;
    r.read_only = read_only;
    r.static_stream = static_stream;
    r.static_global = static_global;
    r.name = name;
    return r;
  endfunction

  initial begin
    registers.push_back(make_register(REG_ID, 32'h4253_5243, '0, 1, 0, 0, "ID"));
    registers.push_back(make_register(REG_CTRL, '0, 32'h7, 0, 0, 0, "CTRL"));
    registers.push_back(make_register(REG_STATUS, '0, '0, 1, 0, 0, "STATUS"));
    registers.push_back(make_register(REG_IRQ_STATUS, '0, '0, 0, 0, 0, "IRQ_STATUS"));
    registers.push_back(make_register(REG_IRQ_ENABLE, '0, 32'h1FFF, 0, 0, 0, "IRQ_ENABLE"));
    registers.push_back(make_register(REG_LOOP, 32'h0A04, 32'h0F0F, 0, 0, 0, "LOOP"));
    registers.push_back(make_register(REG_LATENCY, '0, 32'h3FFF, 0, 0, 0, "LATENCY"));
    registers.push_back(make_register(REG_CONFREV, 32'h1, '1, 0, 0, 1, "CONFREV"));
    registers.push_back(make_register(REG_SRC_MAC_HI, '0, 32'hFFFF, 0, 0, 1, "SRC_MAC_HI"));
    registers.push_back(make_register(REG_SRC_MAC_LO, '0, '1, 0, 0, 1, "SRC_MAC_LO"));
    registers.push_back(make_register(REG_COEF_COUNT, '0, '0, 1, 0, 0, "COEF_COUNT"));
    registers.push_back(make_register(REG_ENGINE_CYCLES, '0, '0, 1, 0, 0, "ENGINE_CYCLES"));
    registers.push_back(make_register(REG_ENGINE_INSTANTS, '0, '0, 1, 0, 0, "ENGINE_INSTANTS"));
    for (int s = 0; s < 3; s++) begin
      registers.push_back(make_register(stream_reg(s, SREG_SCFG), 32'h0022_0001, 32'h003F_0107, 0, 1, 0,
                                        $sformatf("SCFG%0d", s)));
      registers.push_back(make_register(stream_reg(s, SREG_APPID), 32'h4000, 32'hFFFF, 0, 1, 0,
                                        $sformatf("APPID%0d", s)));
      registers.push_back(make_register(stream_reg(s, SREG_VLAN), 32'h8000, 32'hFFFF, 0, 1, 0,
                                        $sformatf("VLAN%0d", s)));
      registers.push_back(make_register(stream_reg(s, SREG_DST_MAC_HI), 32'h010C, 32'hFFFF, 0, 1, 0,
                                        $sformatf("DST_MAC_HI%0d", s)));
      registers.push_back(make_register(stream_reg(s, SREG_DST_MAC_LO), 32'hCD04_0000, '1, 0, 1, 0,
                                        $sformatf("DST_MAC_LO%0d", s)));
      registers.push_back(make_register(stream_reg(s, SREG_DROPS), '0, '0, 1, 0, 0, $sformatf("DROPS%0d", s)));
      for (int i = 0; i < 9; i++)
        registers.push_back(make_register(svid_reg(s, i), '0, '1, 0, 1, 0, $sformatf("SVID%0d[%0d]", s, i)));
      for (int c = 0; c < 8; c++)
        registers.push_back(make_register(gain_reg(s, c), 32'h0001_0000, 32'h00FF_FFFF, 0, 0, 0,
                                          $sformatf("GAIN%0d[%0d]", s, c)));
      for (int c = 0; c < 8; c++)
        registers.push_back(make_register(offset_reg(s, c), '0, '1, 0, 0, 0, $sformatf("OFFSET%0d[%0d]", s, c)));
    end
  end

  // Registers written in the pattern loops; CTRL is refused before the coefficients
  function automatic bit plain_register(register_t r);
    return !r.read_only && r.addr != REG_IRQ_STATUS && r.addr != REG_CTRL;
  endfunction

  // Read every register and compare with its reset value
  task automatic check_reset_values(string when);
    foreach (registers[i])
      reg_expect(registers[i].addr, registers[i].reset, $sformatf("%s, %s", when, registers[i].name));
  endtask

  // A short form for the sweeps
  task automatic check_some_reset_values(string when);
    reg_expect(REG_CTRL, '0, {when, ", CTRL"});
    reg_expect(REG_LOOP, 32'h0A04, {when, ", LOOP"});
    reg_expect(REG_LATENCY, '0, {when, ", LATENCY"});
    reg_expect(REG_COEF_COUNT, '0, {when, ", COEF_COUNT"});
    reg_expect(stream_reg(1, SREG_APPID), 32'h4000, {when, ", APPID1"});
    reg_expect(offset_reg(2, 7), '0, {when, ", OFFSET2[7]"});
  endtask

  // Compare the irq pin with IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq(string when);
    logic [31:0] status;
    logic [31:0] enable;
    logic expected;
    reg_read(REG_IRQ_STATUS, status);
    reg_read(REG_IRQ_ENABLE, enable);
    expected = |(status & enable & 32'h1FFF);
    wait_cycles(4);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", when, irq, status, enable));
  endtask

  // Step PTP time forward
  task automatic ptp_step_forward(longint unsigned at_cycle, longint unsigned step_ns);
    logic [63:0] now;
    longint unsigned total_ns;
    now = ptp_at(at_cycle);
    total_ns = 64'(now[31:0]) + step_ns;
    ptp_set(at_cycle, now[63:32] + 32'(total_ns / 64'd1_000_000_000), 32'(total_ns % 64'd1_000_000_000));
  endtask

  // Coefficient words written in order from first to last
  task automatic coef_load_range(int first, int last);
    for (int i = first; i <= last; i++)
      reg_write(coef_reg(i), coef_image[i]);
  endtask

  task automatic coef_count_expect(int expected, string when);
    logic [31:0] status;
    reg_expect(REG_COEF_COUNT, expected, when);
    reg_read(REG_STATUS, status);
    if (status[STATUS_COEF_VALID] !== (expected == 1024))
      fail($sformatf("%s: STATUS.COEF_VALID is %b with COEF_COUNT %0d", when, status[STATUS_COEF_VALID], expected));
  endtask

  // +test=apb_config
  task automatic test_apb_config();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] patterns [4];
    watchdog_cycles = 150_000;

    $display("apb_config: reset values");
    check_reset_values("after reset");

    $display("apb_config: read-only registers refuse writes");
    foreach (registers[i])
      if (registers[i].read_only) begin
        reg_expect_error(1, registers[i].addr, 32'hFFFF_FFFF, {"write to ", registers[i].name});
        reg_expect(registers[i].addr, registers[i].reset, {"after a refused write, ", registers[i].name});
      end

    $display("apb_config: unmapped addresses");
    begin
      logic [15:0] unmapped [19] = '{16'h0034, 16'h0038, 16'h00FC, 16'h0118, 16'h011C, 16'h0144, 16'h017C,
                                   16'h01C0, 16'h01FC, 16'h0218, 16'h02C0, 16'h0344, 16'h0400, 16'h1000,
                                   16'h1FFC, 16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_expect_error(0, unmapped[i], '0, "read of an unmapped address");
        reg_expect_error(1, unmapped[i], 32'h5A5A_5A5A ^ 32'(i), "write to an unmapped address");
      end
    end
    check_reset_values("after unmapped writes");

    $display("apb_config: address bits 1:0 are ignored");
    for (int b = 1; b < 4; b++)
      reg_expect(REG_ID + 16'(b), 32'h4253_5243, "ID at an unaligned address");
    reg_write(REG_LATENCY + 16'd3, 32'h0000_1357);
    reg_expect(REG_LATENCY, 32'h0000_1357, "LATENCY written at an unaligned address");

    $display("apb_config: write and read back");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
    foreach (patterns[p]) begin
      foreach (registers[i])
        if (plain_register(registers[i]))
          reg_write(registers[i].addr, patterns[p] ^ 32'(i * 32'h0101_0101));
      foreach (registers[i])
        if (plain_register(registers[i]))
          reg_expect(registers[i].addr, (patterns[p] ^ 32'(i * 32'h0101_0101)) & registers[i].mask,
                     $sformatf("pattern %0d, %s", p, registers[i].name));
    end

    $display("apb_config: restore the reset values");
    foreach (registers[i])
      if (plain_register(registers[i]))
        reg_write(registers[i].addr, registers[i].reset);
    check_reset_values("after restoring");

    $display("apb_config: IRQ_STATUS ignores writes of 1 to clear bits");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, '0, "IRQ_STATUS after writing ones");

    $display("apb_config: out-of-range NOASDU and SVID_LEN read back as written");
    reg_write(stream_reg(0, SREG_SCFG), 32'h0000_0000);
    reg_expect(stream_reg(0, SREG_SCFG), 32'h0000_0000, "SCFG with NOASDU 0, SVID_LEN 0");
    reg_write(stream_reg(0, SREG_SCFG), 32'h0023_0007);
    reg_expect(stream_reg(0, SREG_SCFG), 32'h0023_0007, "SCFG with NOASDU 7, SVID_LEN 35");

    $display("apb_config: svID load");
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        reg_write(svid_reg(s, i), svid_word(s, i));
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 9; i++)
        reg_expect(svid_reg(s, i), svid_word(s, i), $sformatf("svID of stream %0d, word %0d", s, i));

    $display("apb_config: CTRL enable refused before the coefficients are loaded");
    reg_write(REG_CTRL, 32'hFFFF_FFF8);
    reg_expect(REG_CTRL, '0, "CTRL after writing bits that do not exist");
    reg_expect_error(1, REG_CTRL, 32'h1, "enable with COEF_COUNT 0");
    reg_expect_error(1, REG_CTRL, 32'h7, "enable of every stream with COEF_COUNT 0");
    reg_expect(REG_CTRL, '0, "CTRL after refused enables");

    $display("apb_config: COEF_COUNT counts writes in order");
    coef_fill(seed);
    reg_write(coef_reg(5), 32'h1234_5678);
    coef_count_expect(0, "after writing word 5 first");
    reg_expect(coef_reg(5), 32'h1234_5678, "word 5 written out of order");
    reg_write(coef_reg(0), coef_image[0]);
    coef_count_expect(1, "after writing word 0");
    reg_write(coef_reg(0), coef_image[0]);
    coef_count_expect(1, "after writing word 0 again");
    reg_write(coef_reg(2), coef_image[2]);
    coef_count_expect(1, "after writing word 2 before word 1");
    reg_write(coef_reg(1), coef_image[1]);
    coef_count_expect(2, "after writing word 1");
    reg_write(coef_reg(512), 32'h0BAD_F00D);
    coef_count_expect(2, "after writing word 512 out of order");
    coef_load_range(2, 1022);
    coef_count_expect(1023, "after writing words up to 1022");
    reg_expect_error(1, REG_CTRL, 32'h1, "enable with COEF_COUNT 1023");
    reg_write(coef_reg(1023), coef_image[1023]);
    coef_count_expect(1024, "after writing word 1023");
    reg_write(coef_reg(17), coef_image[17]);
    coef_count_expect(1024, "after writing word 17 again");

    $display("apb_config: coefficient readback");
    for (int i = 0; i < 1024; i++)
      reg_expect(coef_reg(i), coef_image[i], $sformatf("coefficient word %0d", i));

    $display("apb_config: writes while stream 0 is enabled");
    for (int s = 0; s < 3; s++)
      stream_setup(s, 1, 20);
    reg_write(REG_CONFREV, 32'h0000_0042);
    reg_write(REG_SRC_MAC_HI, 32'h0000_0200);
    reg_write(REG_SRC_MAC_LO, 32'h0000_0001);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL after enabling stream 0");
    reg_expect_error(1, coef_reg(100), ~coef_image[100], "coefficient write while stream 0 is enabled");
    reg_expect_error(1, coef_reg(1023), ~coef_image[1023], "coefficient write while stream 0 is enabled");
    reg_expect(coef_reg(100), coef_image[100], "word 100 after a refused write");
    reg_expect(coef_reg(1023), coef_image[1023], "word 1023 after a refused write");
    coef_count_expect(1024, "after refused coefficient writes");
    foreach (registers[i])
      if (registers[i].static_global || (registers[i].static_stream && registers[i].addr < stream_reg(1, 0))) begin
        reg_read(registers[i].addr, data);
        reg_expect_error(1, registers[i].addr, ~data, {"static write while enabled, ", registers[i].name});
        reg_expect(registers[i].addr, data, {"after a refused static write, ", registers[i].name});
      end
    reg_write(stream_reg(1, SREG_VLAN), 32'h0000_A123);
    reg_expect(stream_reg(1, SREG_VLAN), 32'h0000_A123, "VLAN of disabled stream 1 while stream 0 runs");
    reg_write(gain_reg(0, 3), 32'h0002_0000);
    reg_expect(gain_reg(0, 3), 32'h0002_0000, "GAIN of running stream 0");
    reg_write(offset_reg(0, 6), 32'hFFFF_FF00);
    reg_expect(offset_reg(0, 6), 32'hFFFF_FF00, "OFFSET of running stream 0");
    reg_write(REG_LOOP, 32'h0000_0903);
    reg_expect(REG_LOOP, 32'h0000_0903, "LOOP while stream 0 runs");
    reg_write(REG_LOOP, 32'h0000_0A04);
    reg_write(REG_LATENCY, 32'h0000_0000);
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h3, "CTRL after enabling stream 1");
    reg_expect_error(1, stream_reg(1, SREG_VLAN), 32'h0000_8000, "VLAN of running stream 1");
    reg_expect(stream_reg(1, SREG_VLAN), 32'h0000_A123, "VLAN of stream 1 after a refused write");

    $display("apb_config: coefficient reads while streams run");
    begin
      int words [6] = '{0, 31, 511, 512, 700, 1023};
      foreach (words[i])
        reg_expect(coef_reg(words[i]), coef_image[words[i]],
                   $sformatf("coefficient word %0d while streams run", words[i]));
    end

    $display("apb_config: STATUS and INPUT_OK");
    reg_read(REG_STATUS, status);
    if (status[9:7] !== 3'b000 || status[6] !== 1'b1)
      fail($sformatf("STATUS 0x%08h with no samples, expected COEF_VALID and no INPUT_OK", status));
    generator_start(0, 300.0);
    wait_cycles(2000);
    reg_read(REG_STATUS, status);
    if (status[7] !== 1'b1 || status[9:8] !== 2'b00)
      fail($sformatf("STATUS 0x%08h while stream 0 has samples, expected INPUT_OK 001", status));
    generator_stop(0);
    while (smp_waiting(0) > 0)
      @(posedge clk);
    wait_cycles(1000);
    reg_read(REG_STATUS, status);
    if (status[9:7] !== 3'b000)
      fail($sformatf("STATUS 0x%08h 13 us after the last sample, expected no INPUT_OK", status));

    $display("apb_config: interrupt status and the irq pin");
    reg_read(REG_IRQ_STATUS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%04h: RELOAD[0] not set after stream 0 had samples", status));
    if (status[7] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%04h: MISSING[1] not set while stream 1 has no samples", status));
    check_irq("IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0080);
    check_irq("MISSING[1] enabled");
    if (irq !== 1'b1)
      fail("irq low with MISSING[1] set and enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0000_1000);
    check_irq("TIME_STEP enabled");
    ptp_step_forward(cycle + 20, 64'd1_000_000);
    wait_cycles(300);
    reg_read(REG_IRQ_STATUS, status);
    if (status[12] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%04h: TIME_STEP not set after a step of PTP time", status));
    check_irq("TIME_STEP set");
    if (irq !== 1'b1)
      fail("irq low with TIME_STEP set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_read(REG_IRQ_STATUS, data);
    if (data[12] !== 1'b1)
      fail("TIME_STEP cleared by a write of 0");
    reg_write(REG_IRQ_STATUS, 32'h0FFF);
    reg_read(REG_IRQ_STATUS, data);
    if (data[12] !== 1'b1)
      fail("TIME_STEP cleared by a write of 1 to the other bits");
    reg_write(REG_IRQ_STATUS, 32'h1000);
    reg_read(REG_IRQ_STATUS, data);
    if (data[12] !== 1'b0)
      fail("TIME_STEP still set after writing 1 to it");
    check_irq("TIME_STEP cleared");
    if (irq !== 1'b0)
      fail("irq high after TIME_STEP was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000);

    $display("apb_config: coefficient writes after the streams are disabled");
    reg_write(REG_CTRL, 32'h0);
    reg_write(coef_reg(100), ~coef_image[100]);
    reg_expect(coef_reg(100), ~coef_image[100], "word 100 written with every stream disabled");
    reg_write(stream_reg(0, SREG_APPID), 32'h0000_4321);
    reg_expect(stream_reg(0, SREG_APPID), 32'h0000_4321, "APPID after stream 0 is disabled");
  endtask

  // Outcome of an access cut by a reset
  // A completed access must show its full effect. A cut write may have its
  // full effect or none, never another value.
  task automatic expect_one_of(logic [15:0] addr, logic [31:0] old_value, logic [31:0] new_value,
                               output bit performed, input string when);
    logic [31:0] value;
    reg_read(addr, value);
    performed = value === new_value;
    if (value !== old_value && value !== new_value)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (not done) or 0x%08h (done)", when, addr,
                     value, old_value, new_value));
  endtask

  // Forked branches
  // Every fork is a join_none followed by a wait for a count of finished
  // branches, because Verilator 5.046 with --output-split-cfuncs can place the
  // sync object of a fork ... join outside the function that uses it. Results
  // leave a branch through these module variables, since Verilator may give a
  // forked process its own copy of automatic variables.
  int          branches_done = 0;
  int          inner_branches_done = 0;
  logic        branch_err = 1'b0;
  logic [31:0] branch_data = '0;
  bit          branch_abandoned = 1'b0;
  real         branch_reset_ns = 0.0;

  // Start the reset at a time measured from the start of the next APB cycle
  // in which the access drives its setup phase.
  task automatic reset_during_access(bit core, bit apb, real delay_ns, output real start_ns);
    @(posedge apb_pclk);
    #(1ns + delay_ns * 1ns);
    start_ns = $realtime / 1ns;
    reset_min(core, apb);
  endtask

  // Length of an undisturbed access in ns, from setup to the completing edge
  task automatic measure_access(logic [15:0] addr, logic [31:0] data, output real length_ns);
    reg_write(addr, data);
    length_ns = apb_done_ns - apb_setup_ns;
  endtask

  // Frame slots
  // Streams without samples publish each instant at once, so with NOASDU 1
  // every enabled stream starts a frame at every instant. frm_ready is held
  // low from about 350 cycles after the frames of one instant begin, for four
  // grid periods exactly, so the frames of four instants start while it is
  // low. Eight of them take the eight slots and the others are dropped.
  int slot_rounds = 0;

  task automatic fill_every_slot(int streams);
    int drops_before [3];
    int frames_before [3];
    int newest;
    int kept;
    int missing;
    int dropped;
    logic [31:0] value;
    longint unsigned deadline;
    string when;
    slot_rounds++;
    when = $sformatf("slot round %0d", slot_rounds);

    // start just after the frames of one instant
    deadline = cycle + 4000;
    while (!(frm_valid === 1'b1 && frm_first === 1'b1 && frm_ready) && cycle < deadline)
      @(posedge clk);
    wait_cycles(350);
    if (frame_open || frm_valid === 1'b1)
      fail($sformatf("%s: frames still being sent 350 cycles after an instant", when));
    newest = frame_infos[stream_appid(0)][frames_of(0) - 1].smpcnt[0];
    for (int s = 0; s < streams; s++) begin
      frames_before[s] = frames_of(s);
      reg_read(stream_reg(s, SREG_DROPS), value);
      drops_before[s] = int'(value);
    end

    // hold frm_ready low for four grid periods
    frm_ready_mode = READY_LOW;
    #(3125.0 * period_ns * 1ns);
    frm_ready_mode = READY_ALWAYS;
    wait_cycles(1000);

    // the first eight frames of the four instants are sent, the rest dropped
    kept = 0;
    missing = 0;
    for (int k = 1; k <= 4; k++)
      for (int s = 0; s < streams; s++) begin
        bit found;
        found = 1'b0;
        for (int i = frames_before[s]; i < frames_of(s); i++)
          if (frame_infos[stream_appid(s)][i].smpcnt[0] == (newest + k) % 48_000)
            found = 1'b1;
        if (found)
          kept++;
        else
          missing++;
      end
    dropped = 0;
    for (int s = 0; s < streams; s++) begin
      reg_read(stream_reg(s, SREG_DROPS), value);
      dropped += int'(value) - drops_before[s];
    end
    $display("core_reset: %s, %0d frames kept and %0d dropped while frm_ready was low", when, kept, dropped);
    if (kept != 8)
      fail($sformatf("%s: %0d of the frames that started while frm_ready was low were sent, expected 8", when, kept));
    if (dropped != missing)
      fail($sformatf("%s: DROPS counted %0d frames, %0d did not arrive", when, dropped, missing));
  endtask

  // +test=core_reset
  task automatic test_core_reset();
    logic err;
    real reset_ns;
    int aborted;
    int restart_count [3];
    longint unsigned valid_cycles;
    watchdog_cycles = 250_000;

    $display("core_reset: start traffic on three streams");
    coef_fill(seed + 1);
    load_coefficients();
    stream_setup(0, 1, 12);
    stream_setup(1, 2, 20);
    stream_setup(2, 4, 34);
    generator_start(0, 400.0);
    reg_write(REG_CTRL, 32'h7);
    frames_sequence_restart();
    wait_frames(0, traffic_frames, traffic_cycles, "start");
    wait_frames(1, 3, 1000, "start");
    wait_frames(2, 2, 1000, "start");
    check_frames("start");

    $display("core_reset: reset inside a frame, with a write waiting for the core");
    wait_inside_frame(8000);
    aborted = frames_aborted;
    branches_done = 0;
    fork
      begin
        apb_write(offset_reg(0, 1), 32'h1357_9BDF, branch_err);
        branches_done++;
      end
      begin
        reset_during_access(1, 0, 1.5 * apb_period_ns, branch_reset_ns);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    err = branch_err;
    reset_ns = branch_reset_ns;
    if (reset_ns < apb_done_ns - 3.0 * apb_period_ns && err !== 1'b1)
      fail($sformatf("write completed without apb_pslverr after the core reset started %0.1f ns earlier",
                     apb_done_ns - reset_ns));
    if (frames_aborted != aborted + 1)
      fail("the frame being sent did not end at the core reset");

    $display("core_reset: access in the first cycle after the reset");
    apb_write(REG_LATENCY, 32'h0000_2468, err);
    wait_apb_cycles(8);
    reg_expect(REG_LATENCY, err ? 32'h0 : 32'h0000_2468, "LATENCY after a write right after the core reset");
    reg_write(REG_LATENCY, 32'h0);
    check_reset_values("after the core reset");
    frames_sequence_restart();
    valid_cycles = frm_valid_cycles;
    wait_cycles(2000);
    if (frm_valid_cycles != valid_cycles)
      fail("frames sent after the core reset before any stream was enabled");

    $display("core_reset: accesses during the core reset");
    branches_done = 0;
    fork
      begin
        core_reset(200);
        branches_done++;
      end
      begin
        #(3ns);
        reg_expect_error(0, REG_ID, '0, "read of ID during the core reset");
        reg_expect_error(1, REG_LATENCY, 32'h0000_0111, "write of LATENCY during the core reset");
        reg_expect_error(1, coef_reg(0), 32'h0000_0111, "coefficient write during the core reset");
        if (rst_n !== 1'b0)
          fail("the accesses during the core reset outlasted it");
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    wait_apb_cycles(8);
    reg_expect(REG_LATENCY, '0, "LATENCY after a write during the core reset");
    coef_count_expect(0, "after the coefficient write during the core reset");

    $display("core_reset: reset during a coefficient load");
    coef_fill(seed + 2);
    coef_load_range(0, 299);
    coef_count_expect(300, "after 300 words");
    branches_done = 0;
    fork
      begin
        apb_write(coef_reg(300), coef_image[300], branch_err);
        branches_done++;
      end
      begin
        reset_during_access(1, 0, 0.5 * apb_period_ns, branch_reset_ns);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    err = branch_err;
    reset_ns = branch_reset_ns;
    if (reset_ns < apb_done_ns - 3.0 * apb_period_ns && err !== 1'b1)
      fail("coefficient write completed without apb_pslverr after the core reset started");
    wait_apb_cycles(8);
    coef_count_expect(0, "after a core reset during the coefficient load");
    reg_expect_error(1, REG_CTRL, 32'h1, "enable after a core reset during the coefficient load");
    coef_load_range(0, 1022);
    coef_count_expect(1023, "after reloading words 0 to 1022");
    reg_expect_error(1, REG_CTRL, 32'h1, "enable with 1,023 words reloaded");
    reg_expect(REG_CTRL, '0, "CTRL after refused enables");
    reg_write(coef_reg(1023), coef_image[1023]);
    coef_count_expect(1024, "after reloading all words");

    $display("core_reset: restart after the reset");
    stream_setup(0, 1, 12);
    stream_setup(1, 2, 20);
    stream_setup(2, 4, 34);
    for (int s = 0; s < 3; s++)
      restart_count[s] = frames_of(s);
    reg_write(REG_CTRL, 32'h7);
    frames_sequence_restart();
    wait_frames(2, restart_count[2] + 1, 8000, "restart");
    wait_frames(1, restart_count[1] + 2, 1000, "restart");
    wait_frames(0, restart_count[0] + 1, 1000, "restart");
    check_frames("restart");

    $display("core_reset: every frame slot taken, twice");
    reg_write(REG_CTRL, 32'h0);
    generator_stop(0);
    while (smp_waiting(0) > 0)
      @(posedge clk);
    for (int s = 0; s < 3; s++)
      stream_setup(s, 1, 12);
    reg_write(REG_CTRL, 32'h7);
    frame_gaps_allowed = 1'b1;
    frames_sequence_restart();
    for (int s = 0; s < 3; s++)
      restart_count[s] = frames_of(s);
    wait_frames(2, restart_count[2] + 2, 4000, "slots");
    for (int round = 0; round < 2; round++)
      fill_every_slot(3);
    check_frames("slots");
    frame_gaps_allowed = 1'b0;
    frames_sequence_restart();

    $display("core_reset: reset with frames waiting for frm_ready");
    frm_ready_mode = READY_LOW;
    wait_cycles(2500);
    if (frm_valid !== 1'b1)
      fail("no frame waiting while frm_ready is low");
    #(3.7ns);
    core_reset(32);
    frm_ready_mode = READY_ALWAYS;
    valid_cycles = frm_valid_cycles;
    wait_cycles(2000);
    if (frm_valid_cycles != valid_cycles)
      fail("frames that waited before the core reset were sent after it");
    wait_apb_cycles(8);
    coef_count_expect(0, "after the second core reset");
    check_frames("end");
    core_reset_on_waiting_write();
  endtask

  // Core reset 0.2 ns before an apb_pclk edge while a LOOP write waits
  // for the core. The write must complete, with apb_pslverr unless it was
  // already completing at that edge, before the reset's minimum APB time
  // ends. LOOP then holds its reset value, and accesses from the ninth
  // apb_pclk cycle after the release are served.
  task automatic core_reset_on_waiting_write();
    logic err;
    logic [31:0] value;
    real reset_ns;
    real release_ns;
    $display("core_reset: core reset 0.2 ns before an apb_pclk edge while a LOOP write waits");
    reg_write(REG_LOOP, 32'h0000_0305);
    branches_done = 0;
    fork
      begin
        apb_write(REG_LOOP, 32'h0000_0A07, branch_err);
        branches_done++;
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        @(posedge apb_pclk);
        #(apb_period_ns * 1ns - 0.2ns);
        branch_reset_ns = $realtime / 1ns;
        branch_abandoned = apb_pready === 1'b1;
        core_reset(64);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    err = branch_err;
    reset_ns = branch_reset_ns;
    release_ns = $realtime / 1ns;
    $display("core_reset: rst_n fell at %0.3f ns, the write completed at %0.3f ns with apb_pslverr %b",
             reset_ns, apb_done_ns, err);
    if (branch_abandoned || apb_done_ns < reset_ns)
      fail("the LOOP write was not waiting for the core when rst_n fell");
    else if (apb_done_ns > reset_ns + apb_period_ns && err !== 1'b1)
      fail($sformatf("LOOP write completed %0.1f ns after rst_n fell without apb_pslverr", apb_done_ns - reset_ns));
    if (apb_done_ns > reset_ns + 8.0 * apb_period_ns)
      fail($sformatf("LOOP write waiting at the core reset completed %0.1f ns after rst_n fell, beyond 8 apb_pclk cycles",
                     apb_done_ns - reset_ns));

    // access in the first cycle after the release may be refused
    apb_write(REG_LATENCY, 32'h0000_0123, err);
    $display("core_reset: write in the first apb_pclk cycle after the release %s",
             choose(err, "refused", "served"));
    while ($realtime / 1ns < release_ns + 8.0 * apb_period_ns)
      @(posedge apb_pclk);
    reg_expect(REG_LATENCY, err ? 32'h0 : 32'h0000_0123, "LATENCY after a write right after the core reset");
    reg_expect(REG_LOOP, 32'h0000_0A04, "LOOP after a core reset that met a waiting write");
    reg_write(REG_LOOP, 32'h0000_0A07);
    reg_expect(REG_LOOP, 32'h0000_0A07, "LOOP written after the core reset");
  endtask

  // +test=apb_reset
  task automatic test_apb_reset();
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [31:0] count;
    logic err;
    logic err_next;
    bit performed;
    bit abandoned;
    real length_ns;
    real reset_ns;
    int span;
    int word;
    int cuts;
    int done;
    watchdog_cycles = 200_000;

    $display("apb_reset: coefficient write cut in each APB cycle");
    coef_fill(seed + 3);
    measure_access(coef_reg(0), coef_image[0], length_ns);
    span = int'(length_ns / apb_period_ns) + 2;
    $display("apb_reset: a coefficient write takes %0.1f ns, %0d cut points", length_ns, span);
    word = 1;
    cuts = 0;
    done = 0;
    for (int k = 0; k < span; k++) begin
      logic [31:0] first_data;
      logic [31:0] second_data;
      string when;
      when = $sformatf("coefficient write cut in APB cycle %0d", k);
      reg_read(coef_reg(word), old_value);
      first_data = ~old_value ^ 32'(k);
      second_data = first_data ^ 32'h00FF_FF00;

      // cut the write of word COEF_COUNT, then access at once
      branches_done = 0;
      fork
        begin
          apb_write(coef_reg(word), first_data, branch_err);
          branch_abandoned = apb_abandoned;
          branches_done++;
        end
        begin
          reset_during_access(0, 1, k * apb_period_ns + real'(random_range(15, 185)) / 10.0, branch_reset_ns);
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      err = branch_err;
      abandoned = branch_abandoned;
      reset_ns = branch_reset_ns;
      if (k % 2 == 0) begin
        apb_write(coef_reg(word + 1), second_data, err_next);
        if (err_next !== 1'b0)
          fail({when, ": write in the first cycle after the APB reset failed"});
      end else begin
        apb_read(coef_reg(word), read_value, err_next);
        if (err_next !== 1'b0)
          fail({when, ": read in the first cycle after the APB reset failed"});
      end

      // check the cut write against the count and the words
      expect_one_of(coef_reg(word), old_value, first_data, performed, when);
      if (!abandoned && err === 1'b0 && !performed)
        fail({when, ": completed write has no effect"});
      if (!abandoned && err !== 1'b0)
        fail({when, ": write completed with apb_pslverr"});
      cuts += abandoned;
      done += performed;
      reg_read(REG_COEF_COUNT, count);
      if (k % 2 == 0) begin
        reg_expect(coef_reg(word + 1), second_data, {when, ", word after it"});
        if (count != (performed ? word + 2 : word))
          fail($sformatf("%s: COEF_COUNT %0d with word %0d %s", when, count, word, choose(performed, "written", "not written")));
      end else begin
        if (read_value !== (performed ? first_data : old_value))
          fail($sformatf("%s: first read returned 0x%08h", when, read_value));
        if (count != (performed ? word + 1 : word))
          fail($sformatf("%s: COEF_COUNT %0d with word %0d %s", when, count, word, choose(performed, "written", "not written")));
      end
      word = int'(count);
    end
    $display("apb_reset: %0d of %0d coefficient writes cut, %0d took effect", cuts, span, done);

    $display("apb_reset: finish the coefficient load and start traffic");
    coef_fill(seed + 3);
    coef_load_range(0, 1023);
    coef_count_expect(1024, "after the coefficient load");
    stream_setup(0, 1, 8);
    stream_setup(1, 2, 34);
    generator_start(0, -500.0);
    reg_write(REG_CTRL, 32'h3);
    frames_sequence_restart();
    wait_frames(0, traffic_frames, traffic_cycles, "traffic start");
    wait_frames(1, 3, 1000, "traffic start");
    check_frames("traffic start");

    $display("apb_reset: register write cut in each APB cycle, frames flowing");
    measure_access(offset_reg(0, 0), 32'h0, length_ns);
    span = int'(length_ns / apb_period_ns) + 2;
    cuts = 0;
    done = 0;
    for (int k = 0; k < span; k++) begin
      logic [15:0] first_addr;
      logic [15:0] second_addr;
      logic [31:0] first_data;
      logic [31:0] second_data;
      logic [31:0] first_old;
      logic [31:0] second_old;
      string when;
      when = $sformatf("register write cut in APB cycle %0d", k);
      first_addr = offset_reg(k % 2, k % 8);
      second_addr = k % 3 == 0 ? gain_reg(1 - k % 2, 1 + k % 7) : offset_reg(1 - k % 2, (k + 3) % 8);
      reg_read(first_addr, first_old);
      reg_read(second_addr, second_old);
      first_data = 32'h1111_1111 * (k % 15 + 1);
      second_data = 32'hEEEE_EEEE ^ 32'(k);
      if (second_addr[2] == 1'b0)
        second_data &= 32'h00FF_FFFF;

      branches_done = 0;
      fork
        begin
          apb_write(first_addr, first_data, branch_err);
          branch_abandoned = apb_abandoned;
          branches_done++;
        end
        begin
          reset_during_access(0, 1, k * apb_period_ns + real'(random_range(15, 185)) / 10.0, branch_reset_ns);
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      err = branch_err;
      abandoned = branch_abandoned;
      reset_ns = branch_reset_ns;
      if (k % 2 == 0) begin
        apb_write(second_addr, second_data, err_next);
        if (err_next !== 1'b0)
          fail({when, ": write in the first cycle after the APB reset failed"});
      end else begin
        apb_read(first_addr, read_value, err_next);
        if (err_next !== 1'b0)
          fail({when, ": read in the first cycle after the APB reset failed"});
      end

      expect_one_of(first_addr, first_old, first_data, performed, when);
      if (!abandoned && err !== 1'b0)
        fail({when, ": write completed with apb_pslverr"});
      if (!abandoned && !performed)
        fail({when, ": completed write has no effect"});
      cuts += abandoned;
      done += performed;
      if (k % 2 == 0)
        reg_expect(second_addr, second_data, {when, ", the write after it"});
      else begin
        reg_expect(second_addr, second_old, {when, ", a register it did not address"});
        if (read_value !== (performed ? first_data : first_old))
          fail($sformatf("%s: first read returned 0x%08h", when, read_value));
      end
      check_frames(when);
    end
    $display("apb_reset: %0d of %0d register writes cut, %0d took effect", cuts, span, done);

    $display("apb_reset: reset alone in mid-traffic");
    wait_inside_frame(4000);
    #(2.3ns);
    reset_min(0, 1);
    reg_expect(REG_CTRL, 32'h3, "CTRL after an APB reset");
    reg_expect(stream_reg(1, SREG_SCFG), 32'h0022_0002, "SCFG1 after an APB reset");
    reg_expect(stream_reg(0, SREG_APPID), stream_appid(0), "APPID0 after an APB reset");
    coef_count_expect(1024, "after an APB reset");
    count = frames_of(0) + frames_of(1);
    apb_reset(2000);
    if (frames_of(0) + frames_of(1) < count + 3)
      fail($sformatf("%0d frames during an APB reset of 40 us", frames_of(0) + frames_of(1) - count));
    wait_frames(0, frames_of(0) + 3, 4000, "after the APB resets");
    wait_frames(1, frames_of(1) + 2, 4000, "after the APB resets");
    check_frames("after the APB resets");
    if (frames_aborted != 0)
      fail("a frame was cut although only the APB side was reset");
  endtask

  // Random state before a reset
  task automatic random_state(int round);
    int loaded;
    int mask;

    // configuration and coefficients
    reg_write(REG_LOOP, random_word() & 32'h0F0F);
    reg_write(REG_LATENCY, random_word() & 32'h3FFF);
    reg_write(REG_IRQ_ENABLE, random_word() & 32'h1FFF);
    reg_write(REG_CONFREV, random_word());
    for (int s = 0; s < 3; s++) begin
      stream_setup(s, random_range(1, 4), random_range(1, 34));
      reg_write(gain_reg(s, random_range(1, 7)), random_word() & 32'h00FF_FFFF);
      reg_write(offset_reg(s, random_range(0, 7)), random_word());
    end
    coef_fill(random_word());
    loaded = random_range(0, 3) == 0 ? random_range(1, 1023) : 1024;
    coef_load_range(0, loaded - 1);

    // streams, samples and the frame port
    mask = loaded == 1024 ? random_range(1, 7) : 0;
    if (mask != 0)
      reg_write(REG_CTRL, mask);
    for (int s = 0; s < 3; s++)
      if (random_range(0, 1) == 1)
        generator_start(s, real'(random_range(0, 1600)) - 800.0);
    frm_ready_mode = ready_mode_t'(random_range(0, 2));
    frm_ready_pct = random_range(10, 90);
    $display("both_resets: round %0d, %0d coefficient words, CTRL %b, frm_ready %s", round, loaded, 3'(mask),
             frm_ready_mode.name());
    wait_cycles(random_range(500, 4000));
  endtask

  // +test=both_resets
  task automatic test_both_resets();
    logic err_first;
    real lead_ns;
    longint unsigned valid_cycles;
    int rounds;
    watchdog_cycles = 300_000;
    rounds = 3;

    // frames may be dropped while frm_ready is low, so smpCnt may skip
    frame_gaps_allowed = 1'b1;

    $display("both_resets: state after the first reset");
    check_reset_values("after the power-up reset");

    for (int round = 0; round < rounds; round++) begin
      string when;
      when = $sformatf("round %0d", round);
      random_state(round);
      lead_ns = round == 0 ? 0.0 : real'(random_range(0, 4000)) / 10.0;

      // both resets at their minimum length, the first one with an access waiting
      branches_done = 0;
      fork
        begin
          if (round % 2 == 1)
            apb_write(REG_LATENCY, 32'h0000_0ABC, branch_err);
          else
            apb_read(REG_CONFREV, branch_data, branch_err);
          branches_done++;
        end
        begin
          @(posedge apb_pclk);
          #((1.0 + real'(random_range(0, 120)) / 10.0) * 1ns);
          if (round % 3 == 0)
            reset_min(1, 1);
          else begin
            inner_branches_done = 0;
            fork
              begin
                reset_min(round % 3 == 1, round % 3 == 2);
                inner_branches_done++;
              end
              begin
                #(lead_ns * 1ns);
                reset_min(round % 3 == 2, round % 3 == 1);
                inner_branches_done++;
              end
            join_none
            wait (inner_branches_done == 2);
          end
          branches_done++;
        end
      join_none
      wait (branches_done == 2);

      // access in the first cycle after both resets end
      frm_ready_mode = READY_ALWAYS;
      for (int s = 0; s < 3; s++)
        generator_stop(s);
      apb_write(REG_LATENCY, 32'h0000_0DEF, err_first);
      valid_cycles = frm_valid_cycles;
      wait_apb_cycles(8);
      reg_expect(REG_LATENCY, err_first ? 32'h0 : 32'h0000_0DEF, {when, ", LATENCY written right after the resets"});
      reg_write(REG_LATENCY, 32'h0);
      check_reset_values(when);
      coef_count_expect(0, when);
      wait_cycles(1500);
      if (frm_valid_cycles != valid_cycles)
        fail({when, ": frames sent after both resets"});
      check_frames(when);
      frames_clear();
      frames_foreign = 0;
      frames_sequence_restart();
    end
  endtask

  // +test=reset_sweep
  task automatic test_reset_sweep();
    real length_ns;
    real reset_ns;
    int span;
    watchdog_cycles = 200_000;

    measure_access(REG_LATENCY, 32'h0, length_ns);
    span = int'(length_ns / period_ns) + 3;
    $display("reset_sweep: an access takes %0.1f ns, %0d clk cycles swept", length_ns, span);

    for (int kind = 0; kind < 3; kind++)
      for (int write = 1; write >= 0; write--)
        for (int k = 0; k < span; k++)
          for (int half = 0; half < 2; half++) begin
            bit core;
            bit apb;
            bit abandoned;
            bit performed;
            logic err;
            logic err_first;
            logic [31:0] data;
            logic [31:0] old_latency;
            logic [31:0] value;
            real delay_ns;
            real first_setup_ns;
            real first_done_ns;
            string when;
            core = kind != 1;
            apb = kind != 0;
            when = $sformatf("%s reset in clk cycle %0d%s of a %s", choose(kind == 0, "core", choose(kind == 1, "APB", "both")),
                             k, choose(half == 1, "b", "a"), choose(write == 1, "write", "read"));
            old_latency = 32'h0000_0100 + 32'(k);
            reg_write(REG_LATENCY, old_latency);
            reg_write(REG_IRQ_ENABLE, 32'h0000_0ACE);
            delay_ns = (k + (half ? 0.55 : 0.05) + real'(random_range(0, 40)) / 100.0) * period_ns;

            // cut the access
            branches_done = 0;
            fork
              begin
                if (write)
                  apb_write(REG_LATENCY, 32'h0000_2000 + 32'(k), branch_err);
                else
                  apb_read(REG_LATENCY, branch_data, branch_err);
                branch_abandoned = apb_abandoned;
                branches_done++;
              end
              begin
                reset_during_access(core, apb, delay_ns, branch_reset_ns);
                branches_done++;
              end
            join_none
            wait (branches_done == 2);
            err = branch_err;
            data = branch_data;
            abandoned = branch_abandoned;
            reset_ns = branch_reset_ns;

            // outcome of the cut access
            if (!abandoned && core && reset_ns < apb_done_ns - 3.0 * apb_period_ns && err !== 1'b1)
              fail($sformatf("%s: completed without apb_pslverr %0.1f ns after the core reset started", when,
                             apb_done_ns - reset_ns));
            if (!abandoned && !core && err !== 1'b0)
              fail({when, ": completed with apb_pslverr"});
            if (!abandoned && !write && err === 1'b0 && !(core && reset_ns < apb_done_ns) && data !== old_latency)
              fail($sformatf("%s: read returned 0x%08h", when, data));

            // access in the first cycle after the reset
            if (write)
              apb_write(REG_IRQ_ENABLE, 32'h0000_0BEE, err_first);
            else
              apb_read(REG_LATENCY, value, err_first);
            if (!core && err_first !== 1'b0)
              fail({when, ": access in the first cycle after the APB reset failed"});
            first_setup_ns = apb_setup_ns - (reset_ns + reset_min_ns);
            first_done_ns = apb_done_ns - (reset_ns + reset_min_ns);
            wait_apb_cycles(8);

            // registers
            if (core) begin
              reg_expect(REG_LATENCY, '0, {when, ", LATENCY"});
              reg_expect(REG_IRQ_ENABLE, write && err_first === 1'b0 ? 32'h0000_0BEE : 32'h0,
                         $sformatf("%s, IRQ_ENABLE written %0.1f ns after the reset ended, answered %s at %0.1f ns",
                                   when, first_setup_ns, choose(err_first === 1'b1, "with apb_pslverr", "OKAY"), first_done_ns));
              if (!write && err_first === 1'b0 && value !== '0)
                fail($sformatf("%s: first read after the reset returned 0x%08h", when, value));
              if (k % 4 == 0 && !half)
                check_some_reset_values(when);
            end else begin
              if (write) begin
                expect_one_of(REG_LATENCY, old_latency, 32'h0000_2000 + 32'(k), performed, when);
                if (!abandoned && !performed)
                  fail({when, ": completed write has no effect"});
                reg_expect(REG_IRQ_ENABLE, 32'h0000_0BEE, {when, ", IRQ_ENABLE"});
              end else begin
                reg_expect(REG_LATENCY, old_latency, {when, ", LATENCY"});
                reg_expect(REG_IRQ_ENABLE, 32'h0000_0ACE, {when, ", IRQ_ENABLE"});
                if (value !== old_latency)
                  fail($sformatf("%s: first read after the reset returned 0x%08h", when, value));
              end
            end
          end
  endtask
