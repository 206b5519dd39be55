// Fault runs of make bench-faults

  // Sample sources
  // A source drives one input instant a period at 125 kS/s, with channel c
  // at c x source_spacing cycles from channel 0 and a constant value for
  // each channel. Channel 0 comes source_lag cycles after the start.
  // Stream 0 leaves out channel 7 in source_skip_count samples from sample
  // number source_skip_first.
  int source_epoch [3] = '{0, 0, 0};
  int source_spacing [3] = '{11, 11, 11};
  int source_lag [3] = '{50, 87, 124};
  int source_number [3] = '{0, 0, 0};
  int source_skip_first = -1;
  int source_skip_count = 0;

  function automatic int source_value(int stream, int chan);
    return (stream + 1) * 150_000 + chan * 61_000 - 300_000;
  endfunction

  task automatic source_run(int stream, int epoch);
    real start;
    start = real'(cycle) + real'(source_lag[stream]);
    while (source_epoch[stream] == epoch) begin
      longint unsigned first;
      int number;
      first = longint'(start);
      wait_until_cycle(first - 30);
      if (source_epoch[stream] != epoch)
        break;
      number = source_number[stream];
      for (int chan = 0; chan < 8; chan++)
        if (!(stream == 0 && chan == 7 && number >= source_skip_first
              && number < source_skip_first + source_skip_count))
          smp_push(stream, first + longint'(source_spacing[stream] * chan), chan, source_value(stream, chan));
      source_number[stream]++;
      start += 8000.0 / period_ns;
    end
  endtask

  task automatic source_start(int stream, int spacing);
    source_epoch[stream]++;
    source_spacing[stream] = spacing;
    fork
      automatic int s = stream;
      automatic int e = source_epoch[stream];
      source_run(s, e);
    join_none
  endtask

  // Samples of stream 0 as seen at the ports
  // Each record holds the cycle of channel 0 and of the last word accepted
  // in order, the timestamp in thirds of a nanosecond and whether channels
  // 0 to 7 all came in order.
  typedef struct {
    longint unsigned start;
    longint unsigned last;
    longint unsigned t3;
    bit              complete;
  } input_sample_t;

  input_sample_t input_samples [$];
  bit            input_watch = 1'b0;
  int            input_next_chan = 8;

  function automatic longint unsigned ptp_t3(logic [63:0] value);
    return 64'd3 * (64'(value[63:32]) * 64'd1_000_000_000 + 64'(value[31:0]));
  endfunction

  always @(posedge clk)
    if (input_watch && rst_n && smp0_valid === 1'b1) begin
      if (smp0_chan == 3'd0) begin
        input_sample_t record;
        record.start = cycle;
        record.last = cycle;
        record.t3 = ptp_t3(ptp_time);
        record.complete = 1'b0;
        input_samples.push_back(record);
        input_next_chan = 1;
      end else if (int'(smp0_chan) == input_next_chan && input_samples.size() > 0) begin
        input_samples[input_samples.size() - 1].last = cycle;
        if (smp0_chan == 3'd7)
          input_samples[input_samples.size() - 1].complete = 1'b1;
        input_next_chan++;
      end else begin
        input_next_chan = 8;
      end
    end

  // Grid instants
  // Instant K counts from PTP time zero and lies at K x 31,250 thirds of a
  // nanosecond, so its smpCnt is K mod 48,000.
  localparam longint unsigned GRID_T3 = 31_250;
  localparam longint unsigned POSITION_RATE = 45_812_984;
  localparam longint unsigned POSITION_GROUP_DELAY = 64'h1FFC_0000_0000;

  function automatic longint unsigned instant_at_or_after(logic [63:0] value);
    return (ptp_t3(value) + GRID_T3 - 1) / GRID_T3;
  endfunction

  function automatic int instant_smpcnt(longint unsigned instant);
    return int'(instant % 64'd48_000);
  endfunction

  // Newest sample n0 of an instant of stream 0, LATENCY 0, as an index of
  // input_samples, for a session whose sample 0 has index first. Returns -1
  // when the instant has no target, or when its position lies within 1/32
  // sample of a sample boundary, where the loop's small error could move n0.
  function automatic int instant_newest(longint unsigned instant, int first);
    longint unsigned t3;
    longint unsigned dt3;
    longint unsigned position;
    longint unsigned fraction;
    int a;
    t3 = instant * GRID_T3;
    a = -1;
    for (int i = input_samples.size() - 1; i >= first && a < 0; i--)
      if (input_samples[i].t3 < t3)
        a = i;
    if (a < 0)
      return -1;
    dt3 = t3 - input_samples[a].t3;
    if (dt3 >= 64'd65_536)
      return -1;
    position = (64'(a - first) << 40) + dt3 * POSITION_RATE + POSITION_GROUP_DELAY;
    fraction = position & ((64'd1 << 40) - 1);
    if (fraction < (64'd1 << 35) || fraction > (64'd1 << 40) - (64'd1 << 35))
      return -1;
    return first + int'(position >> 40);
  endfunction

  // ASDUs as received
  typedef struct packed {
    logic [7:0][31:0] values;
    logic [7:0][31:0] qualities;
    longint unsigned  arrived;
    int               smpcnt;
  } asdu_t;

  asdu_t asdus [int][$];
  int    asdu_frames [3] = '{0, 0, 0};

  function automatic int asdus_of(int stream);
    return asdus.exists(stream) ? asdus[stream].size() : 0;
  endfunction

  // Octet index of the first value of an ASDU in a frame that frame_parse passed
  function automatic int asdu_data_place(octets_t f, int asdu);
    int place;
    int length;
    string fault;
    place = 27;
    void'(ber_length(f, place, fault));
    place += 4;
    void'(ber_length(f, place, fault));
    for (int a = 0; a < asdu; a++) begin
      place++;
      length = ber_length(f, place, fault);
      place += length;
    end
    place++;
    length = ber_length(f, place, fault);
    return place + length - 64;
  endfunction

  // File the ASDUs of every new frame of a stream. Every frame must be well
  // formed and hold NOASDU consecutive instants from a multiple of NOASDU.
  task automatic asdu_collect(int stream, string when);
    int appid;
    appid = stream_appid(stream);
    for (int i = asdu_frames[stream]; i < frames_of(stream); i++) begin
      frame_info_t info;
      octets_t f;
      info = frame_infos[appid][i];
      f = frames[appid][i];
      if (frame_faults[appid][i] != "") begin
        fail($sformatf("%s: stream %0d frame from cycle %0d: %s", when, stream, frame_cycles[appid][i],
                       frame_faults[appid][i]));
        continue;
      end
      if (info.noasdu != frame_noasdu[stream])
        fail($sformatf("%s: stream %0d frame from cycle %0d has %0d ASDUs, NOASDU is %0d", when, stream,
                       frame_cycles[appid][i], info.noasdu, frame_noasdu[stream]));
      if (info.smpcnt[0] % info.noasdu != 0)
        fail($sformatf("%s: stream %0d frame from cycle %0d starts at smpCnt %0d, not a multiple of %0d", when,
                       stream, frame_cycles[appid][i], info.smpcnt[0], info.noasdu));
      for (int a = 1; a < info.noasdu; a++)
        if (info.smpcnt[a] != (info.smpcnt[a - 1] + 1) % 48_000)
          fail($sformatf("%s: stream %0d frame from cycle %0d holds smpCnt %0d and %0d", when, stream,
                         frame_cycles[appid][i], info.smpcnt[a - 1], info.smpcnt[a]));
      for (int a = 0; a < info.noasdu; a++) begin
        asdu_t record;
        int place;
        place = asdu_data_place(f, a);
        for (int c = 0; c < 8; c++) begin
          record.values[c] = {f[place + 8 * c], f[place + 8 * c + 1], f[place + 8 * c + 2], f[place + 8 * c + 3]};
          record.qualities[c] = {f[place + 8 * c + 4], f[place + 8 * c + 5], f[place + 8 * c + 6],
                                 f[place + 8 * c + 7]};
        end
        record.arrived = frame_cycles[appid][i];
        record.smpcnt = info.smpcnt[a];
        asdus[stream].push_back(record);
      end
    end
    asdu_frames[stream] = frames_of(stream);
  endtask

  // Quality of every channel, or all ones when the channels differ
  function automatic logic [31:0] asdu_quality(asdu_t record);
    for (int c = 1; c < 8; c++)
      if (record.qualities[c] != record.qualities[0])
        return '1;
    return record.qualities[0];
  endfunction

  // Empty for a good ASDU whose values are the source's, within the
  // prototype's DC gain error, else what is wrong
  function automatic string asdu_good(int stream, asdu_t record);
    if (asdu_quality(record) != '0)
      return $sformatf("quality 0x%03h", record.qualities[0]);
    for (int c = 0; c < 8; c++) begin
      int expected;
      int got;
      int error;
      expected = source_value(stream, c);
      got = int'(record.values[c]);
      error = got > expected ? got - expected : expected - got;
      if (error > (expected < 0 ? -expected : expected) / 128 + 2)
        return $sformatf("channel %0d value %0d, expected about %0d", c, got, expected);
    end
    return "";
  endfunction

  // Empty for an invalid ASDU of the given quality with every value 0
  function automatic string asdu_invalid(asdu_t record, logic [31:0] quality);
    if (asdu_quality(record) != quality)
      return $sformatf("quality 0x%03h", record.qualities[0]);
    for (int c = 0; c < 8; c++)
      if (record.values[c] != '0)
        return $sformatf("channel %0d value %0d", c, int'(record.values[c]));
    return "";
  endfunction

  // Poll STATUS until its stream bits read the expected value
  task automatic status_wait(logic [31:0] expected, int limit, string when);
    logic [31:0] status;
    longint unsigned deadline;
    deadline = cycle + longint'(limit);
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & 32'h3F) == expected) begin
        $display("%s: cycle %0d: STATUS reads 0x%03h", when, cycle, status);
        return;
      end
      if (cycle >= deadline) begin
        fail($sformatf("%s: STATUS reads 0x%03h %0d cycles on, expected 0x%03h in bits 5:0", when, status, limit,
                       expected));
        return;
      end
      wait_cycles(1000);
    end
  endtask

  // Coefficients of the prototype, so that a good value equals the input
  task automatic fault_coefficients(string when);
    $display("%s: cycle %0d: loading the prototype's coefficients", when, cycle);
    $readmemh("tests/cases/coef.hex", coef_image);
    load_coefficients();
  endtask

  // +test=input_fault
  // Stream 0 loses channel 7 of 20 samples in a row. Instants whose newest
  // sample lies among them may be published without computation (0x041),
  // later ones are old data (0x081) until the new run holds 64 complete
  // samples, and then the values are good again for good.
  localparam int FAULT_SAMPLES = 20;
  localparam int FAULT_RECOVERY = 40_000;
  localparam int FAULT_TAIL = 30_000;
  localparam int FAULT_FAILURES = 16;

  task automatic test_input_fault();
    longint unsigned deadline;
    longint unsigned clean;
    longint unsigned primed;
    int first;
    int start;
    int failures;
    int old;
    int good_before;
    int good_after;
    int back;
    string fault;
    watchdog_cycles = 260_000;
    input_watch = 1'b1;

    fault_coefficients("input_fault");
    stream_setup(0, 1, 12);
    reg_write(REG_CTRL, 32'h1);
    source_start(0, 75);
    $display("input_fault: cycle %0d: stream 0 enabled, NOASDU 1, LATENCY 0, words 75 cycles apart", cycle);
    status_wait(32'h009, 90_000, "input_fault");

    // wait for good values
    deadline = cycle + 40_000;
    forever begin
      wait_cycles(500);
      asdu_collect(0, "input_fault");
      if (asdus_of(0) > 0 && asdu_good(0, asdus[0][asdus_of(0) - 1]) == "")
        break;
      if (cycle >= deadline) begin
        fail("input_fault: no good values within 40,000 cycles of STATUS 0x009");
        return;
      end
    end
    start = asdus_of(0) - 1;
    $display("input_fault: cycle %0d: good values from smpCnt %0d", cycle, asdus[0][start].smpcnt);

    // twenty samples without channel 7, numbered as input_samples since
    // the source started with the watch on
    first = source_number[0] + 2;
    source_skip_first = first;
    source_skip_count = FAULT_SAMPLES;
    while (input_samples.size() <= first + FAULT_SAMPLES)
      wait_cycles(100);
    clean = input_samples[first + FAULT_SAMPLES].start;
    for (int i = first; i < first + FAULT_SAMPLES; i++)
      if (input_samples[i].complete)
        fail($sformatf("input_fault: sample %0d of the fault was complete at the ports", i - first));
    $display("input_fault: samples from cycle %0d to %0d lacked channel 7, the input is clean from cycle %0d",
             input_samples[first].start, input_samples[first + FAULT_SAMPLES - 1].last, clean);

    // run until good values are back, then for the tail
    deadline = clean + FAULT_RECOVERY + 500;
    back = -1;
    while (cycle < deadline && back < 0) begin
      wait_cycles(500);
      asdu_collect(0, "input_fault");
      for (int i = start + 1; i < asdus_of(0) && back < 0; i++)
        if (asdu_good(0, asdus[0][i]) == "" && asdu_good(0, asdus[0][i - 1]) != "")
          back = i;
    end
    if (back < 0 || asdus[0][back].arrived > clean + FAULT_RECOVERY)
      fail($sformatf("input_fault: no good values within %0d cycles after the input is clean in cycle %0d",
                     FAULT_RECOVERY, clean));
    if (back >= 0)
      $display("input_fault: cycle %0d: good values back at smpCnt %0d in cycle %0d, %0d cycles after the input is clean",
               cycle, asdus[0][back].smpcnt, asdus[0][back].arrived, asdus[0][back].arrived - clean);
    wait_cycles(FAULT_TAIL);
    asdu_collect(0, "input_fault");

    // the new run holds 64 complete samples once sample 63 of it is complete
    primed = input_samples[first + FAULT_SAMPLES + 63].last;
    good_before = 0;
    failures = 0;
    old = 0;
    good_after = 0;
    for (int i = start; i < asdus_of(0); i++) begin
      asdu_t record;
      record = asdus[0][i];
      fault = asdu_good(0, record);
      if (back < 0 || i < back) begin
        if (fault == "" && old == 0 && failures == 0) begin
          good_before++;
          continue;
        end
        if (asdu_invalid(record, 32'h041) == "") begin
          failures++;
          if (failures == FAULT_FAILURES + 1)
            fail($sformatf("input_fault: more than %0d ASDUs published without computation, the %0dth at smpCnt %0d in cycle %0d",
                           FAULT_FAILURES, failures, record.smpcnt, record.arrived));
        end else if (asdu_invalid(record, 32'h081) == "") begin
          old++;
        end else begin
          fail($sformatf("input_fault: ASDU smpCnt %0d in cycle %0d after the fault began has %s, expected 0x041 or 0x081 with value 0",
                         record.smpcnt, record.arrived, fault == "" ? "good values" : asdu_invalid(record, 32'h081)));
        end
      end else begin
        if (fault == "") begin
          good_after++;
          continue;
        end
        fail($sformatf("input_fault: ASDU smpCnt %0d in cycle %0d, after good values were back, has %s",
                       record.smpcnt, record.arrived, fault));
        break;
      end
    end
    if (back >= 0 && asdus[0][back].arrived < primed)
      fail($sformatf("input_fault: good values in cycle %0d, before the new run held 64 complete samples in cycle %0d",
                     asdus[0][back].arrived, primed));
    if (old == 0)
      fail("input_fault: no old data (0x081) after the fault");
    $display("input_fault: ASDUs from smpCnt %0d: %0d good, %0d failure (0x041), %0d old data (0x081), %0d good after",
             asdus[0][start].smpcnt, good_before, failures, old, good_after);
    status_wait(32'h009, 0, "input_fault: at the end");
  endtask

  // +test=latency_cut
  // Three settled streams at LATENCY 0x3FFF. Writing 0x0E57 moves every
  // target 12.4 samples back, so every stream reloads and settles again.
  localparam int CUT_LIMIT = 100_000;
  localparam int CUT_TAIL = 8_000;

  task automatic test_latency_cut();
    longint unsigned written;
    watchdog_cycles = 300_000;

    fault_coefficients("latency_cut");
    for (int s = 0; s < 3; s++)
      stream_setup(s, 1, 8 + 9 * s);
    reg_write(REG_LATENCY, 32'h3FFF);
    reg_write(REG_CTRL, 32'h7);
    for (int s = 0; s < 3; s++)
      source_start(s, 11);
    $display("latency_cut: cycle %0d: three streams enabled, NOASDU 1, LATENCY 0x3FFF", cycle);
    status_wait(32'h03F, 90_000, "latency_cut");

    reg_write(REG_LATENCY, 32'h0E57);
    written = cycle;
    $display("latency_cut: cycle %0d: LATENCY 0x0E57 written", written);
    while (cycle < written + CUT_LIMIT + CUT_TAIL) begin
      wait_cycles(6_000);
      for (int s = 0; s < 3; s++)
        asdu_collect(s, "latency_cut");
      $display("latency_cut: cycle %0d: %0d, %0d and %0d ASDUs", cycle, asdus_of(0), asdus_of(1), asdus_of(2));
    end

    // every stream good from within the limit to the end
    for (int s = 0; s < 3; s++) begin
      int last_bad;
      int good;
      int counts [5];
      last_bad = -1;
      counts = '{0, 0, 0, 0, 0};
      for (int i = 0; i < asdus_of(s); i++) begin
        logic [31:0] quality;
        if (asdus[s][i].arrived <= written)
          continue;
        quality = asdu_quality(asdus[s][i]);
        case (quality)
          32'h000: counts[0]++;
          32'h203: counts[1]++;
          32'h041: counts[2]++;
          32'h241: counts[3]++;
          default: counts[4]++;
        endcase
        if (asdu_good(s, asdus[s][i]) != "")
          last_bad = i;
      end
      $display("latency_cut: stream %0d after the write: %0d good, %0d 0x203, %0d 0x041, %0d 0x241, %0d other",
               s, counts[0], counts[1], counts[2], counts[3], counts[4]);
      if (last_bad >= 0 && asdus[s][last_bad].arrived >= written + CUT_LIMIT) begin
        fail($sformatf("latency_cut: stream %0d ASDU smpCnt %0d in cycle %0d, %0d cycles after the LATENCY write, has %s",
                       s, asdus[s][last_bad].smpcnt, asdus[s][last_bad].arrived, asdus[s][last_bad].arrived - written,
                       asdu_good(s, asdus[s][last_bad])));
        continue;
      end
      good = asdus_of(s) - last_bad - 1;
      if (good < 8) begin
        fail($sformatf("latency_cut: stream %0d sent %0d good ASDUs after the LATENCY write", s, good));
        continue;
      end
      if (last_bad < 0) begin
        $display("latency_cut: stream %0d stayed good after the write", s);
        continue;
      end
      $display("latency_cut: stream %0d good again from smpCnt %0d in cycle %0d, %0d cycles after the write",
               s, asdus[s][last_bad + 1].smpcnt, asdus[s][last_bad + 1].arrived,
               asdus[s][last_bad + 1].arrived - written);
    end
    status_wait(32'h03F, 0, "latency_cut: at the end");
  endtask

  // +test=flush_session
  // Stream 0 with NOASDU 2. A new session (CTRL 0 then 1) or a new grid (two
  // forward PTP steps) begins while the engine computes the first instant of
  // a frame. The frames of the old session that were complete are sent, and
  // the first frame of the new one starts at its first even instant.
  localparam int FLUSH_SESSIONS = 5;
  localparam int FLUSH_STEPS = 12;
  localparam int FLUSH_FIRST_LIMIT = 30_000;

  int    flush_next_frame = 0;
  int    flush_previous = -1;
  bit    flush_started = 1'b1;
  int    flush_boundary = 0;
  int    flush_lowest = 0;
  int    flush_highest = 0;
  string flush_when = "flush_session";

  // Check the frames that arrived since the last call. Until the new session
  // starts, the old one's frames follow on. The first frame at or above the
  // boundary starts the new session, and the frames after it follow on.
  task automatic flush_check();
    int appid;
    asdu_collect(0, flush_when);
    appid = stream_appid(0);
    for (int i = flush_next_frame; i < frames_of(0); i++) begin
      int count;
      if (frame_faults[appid][i] != "")
        continue;
      count = frame_infos[appid][i].smpcnt[0];
      if (!flush_started && count >= flush_boundary) begin
        flush_started = 1'b1;
        if (count < flush_lowest || count > flush_highest)
          fail($sformatf("%s: the first frame after it starts at smpCnt %0d in cycle %0d, expected %0d", flush_when,
                         count, frame_cycles[appid][i], flush_lowest));
        else
          $display("%s: first frame after it at smpCnt %0d in cycle %0d", flush_when, count, frame_cycles[appid][i]);
      end else if (flush_previous >= 0 && count != flush_previous + 2) begin
        fail($sformatf("%s: frame from cycle %0d starts at smpCnt %0d, the one before at %0d", flush_when,
                       frame_cycles[appid][i], count, flush_previous));
      end
      flush_previous = count;
    end
    flush_next_frame = frames_of(0);
  endtask

  // Wait for the first frame of the new session or grid
  task automatic flush_first();
    longint unsigned deadline;
    deadline = cycle + FLUSH_FIRST_LIMIT;
    flush_check();
    while (!flush_started && cycle < deadline) begin
      wait_cycles(200);
      flush_check();
    end
    if (!flush_started) begin
      fail($sformatf("%s: no frame at or after smpCnt %0d within %0d cycles", flush_when, flush_boundary,
                     FLUSH_FIRST_LIMIT));
      flush_started = 1'b1;
    end
  endtask

  // Start checking a new session or grid
  task automatic flush_expect(string when, longint unsigned boundary, longint unsigned lowest,
                              longint unsigned highest);
    flush_check();
    flush_when = when;
    flush_started = 1'b0;
    flush_boundary = instant_smpcnt(boundary);
    flush_lowest = instant_smpcnt(lowest + lowest % 2);
    flush_highest = instant_smpcnt(highest + highest % 2);
  endtask

  // After the first frame of the session, find the next even instant whose
  // newest sample has not started, and return that sample's index and the
  // cycle of its last word
  task automatic flush_target(int session, longint unsigned from, output longint unsigned instant,
                              output int newest, output longint unsigned last);
    longint unsigned deadline;
    flush_first();
    deadline = cycle + 30_000;
    newest = -1;
    while (newest < 0) begin
      longint unsigned reached;
      reached = instant_at_or_after(ptp_time);
      for (longint unsigned k = from; k < reached && newest < 0; k++) begin
        int n;
        n = k % 2 == 0 ? instant_newest(k, session) : -1;
        if (n >= int'(input_samples.size())) begin
          instant = k;
          newest = n;
        end
      end
      if (newest < 0) begin
        if (cycle >= deadline) begin
          fail("flush_session: no even instant with a target within 30,000 cycles");
          return;
        end
        wait_cycles(400);
      end
    end
    while (input_samples.size() <= newest)
      wait_cycles(40);
    last = input_samples[newest].start + longint'(7 * source_spacing[0]);
  endtask

  task automatic test_flush_session();
    longint unsigned instant;
    longint unsigned last;
    longint unsigned from;
    int session;
    int newest;
    watchdog_cycles = 450_000;
    input_watch = 1'b1;

    fault_coefficients("flush_session");
    stream_setup(0, 2, 12);
    from = instant_at_or_after(ptp_time);
    reg_write(REG_CTRL, 32'h1);
    flush_expect("flush_session: enable", from, from, instant_at_or_after(ptp_at(cycle + 6)));
    session = input_samples.size();
    source_start(0, 11);
    $display("flush_session: cycle %0d: stream 0 enabled, NOASDU 2", cycle);

    // CTRL 0 and 1 back to back
    for (int trial = 0; trial < FLUSH_SESSIONS; trial++) begin
      int delay;
      longint unsigned write_start;
      longint unsigned write_end;
      longint unsigned lowest;
      delay = trial * 160 / (FLUSH_SESSIONS - 1);
      flush_target(session, from, instant, newest, last);
      wait_until_cycle(last + longint'(delay));
      flush_check();
      write_start = cycle;
      lowest = instant_at_or_after(ptp_time);
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      write_end = cycle;
      flush_expect($sformatf("flush_session: session %0d", trial + 1), lowest, lowest,
                   instant_at_or_after(ptp_at(write_end + 6)));
      if (input_samples[newest].last != last || !input_samples[newest].complete)
        fail($sformatf("flush_session: sample %0d did not end in cycle %0d", newest - session, last));
      if (input_samples.size() > newest + 1)
        fail("flush_session: a sample started between the CTRL writes");
      $display("%s: cycle %0d to %0d: CTRL 0 and 1, %0d cycles after sample %0d of instant smpCnt %0d ended",
               flush_when, write_start, write_end, write_start - last, newest - session, instant_smpcnt(instant));
      session = input_samples.size();
      from = lowest;
    end

    // two forward steps of PTP time, 4 cycles apart
    for (int trial = 0; trial < FLUSH_STEPS; trial++) begin
      longint unsigned step_cycle [2];
      longint unsigned landing;
      longint unsigned boundary;
      logic [31:0] status;
      int delay;
      delay = 4 + trial * 120 / (FLUSH_STEPS - 1);
      flush_target(session, from, instant, newest, last);
      step_cycle[0] = last + longint'(delay);
      step_cycle[1] = step_cycle[0] + 4;
      boundary = instant_at_or_after(ptp_at(step_cycle[0]));

      // land each step 1.5 to 7.5 us before an instant
      for (int i = 0; i < 2; i++) begin
        longint unsigned now;
        longint unsigned target;
        logic [63:0] value;
        value = ptp_at(step_cycle[i]);
        now = 64'(value[63:32]) * 64'd1_000_000_000 + 64'(value[31:0]);
        target = (3 * (now + 64'(random_range(310_000, 390_000))) + GRID_T3 - 1) / GRID_T3;
        landing = target * GRID_T3 / 3 - 64'(random_range(1_500, 7_500));
        ptp_set(step_cycle[i], int'(landing / 64'd1_000_000_000), int'(landing % 64'd1_000_000_000));
        $display("flush_session: steps %0d: PTP time steps %0d ns forward in cycle %0d", trial + 1,
                 landing - now, step_cycle[i]);
      end
      landing = (3 * landing + GRID_T3 - 1) / GRID_T3;
      wait_until_cycle(step_cycle[0] - 2);
      flush_expect($sformatf("flush_session: steps %0d", trial + 1), boundary, landing, landing);
      wait_until_cycle(step_cycle[1] + 2);
      if (input_samples[newest].last != last || !input_samples[newest].complete)
        fail($sformatf("flush_session: sample %0d did not end in cycle %0d", newest - session, last));
      $display("%s: %0d cycles after sample %0d of instant smpCnt %0d ended, new grid from smpCnt %0d",
               flush_when, delay, newest - session, instant_smpcnt(instant), instant_smpcnt(landing));
      wait_cycles(50);
      reg_read(REG_IRQ_STATUS, status);
      if (status[12] !== 1'b1)
        fail($sformatf("%s: IRQ_STATUS 0x%04h without TIME_STEP", flush_when, status));
      reg_write(REG_IRQ_STATUS, 32'h1000);
      from = landing;
    end
    flush_first();
    wait_cycles(2000);
    flush_check();
  endtask

  // +test=engine_pairs
  // Streams 0 and 1 at one rate with identical word timing, so that their
  // instants are computable within a few cycles of each other and run back
  // to back. ENGINE_CYCLES is read back to back over PAIR_INSTANTS instants,
  // from one idle engine to the next.
  localparam int PAIR_INSTANTS = 256;
  localparam int PAIR_SETTLE = 40_000;
  localparam int PAIR_JITTER = 4;
  localparam int PAIR_FRAME_SPACING = 193;

  real         pair_times [$];
  logic [31:0] pair_counts [$];

  task automatic pair_read();
    logic [31:0] value;
    reg_read(REG_ENGINE_CYCLES, value);
    pair_times.push_back(apb_setup_ns / period_ns);
    pair_counts.push_back(value);
  endtask

  task automatic test_engine_pairs();
    logic [31:0] cycles_start;
    logic [31:0] instants_start;
    logic [31:0] cycles_end;
    logic [31:0] instants_end;
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned finish;
    longint unsigned spent;
    longint unsigned count;
    longint unsigned counted_total;
    real lower_total;
    real upper_total;
    int spans;
    int pairs;
    int held;
    int faults;
    int checked;
    int widest;
    int frame_pairs;
    int arrived [int];
    bit found;
    watchdog_cycles = 400_000;

    fault_coefficients("engine_pairs");
    stream_setup(0, 1, 12);
    stream_setup(1, 1, 12);
    reg_write(REG_CTRL, 32'h3);
    source_lag[1] = source_lag[0];
    source_start(0, 11);
    source_start(1, 11);
    $display("engine_pairs: cycle %0d: streams 0 and 1 enabled with identical word timing, NOASDU 1", cycle);
    status_wait(32'h01B, 90_000, "engine_pairs");

    // wait for good values on both streams
    finish = cycle + PAIR_SETTLE;
    forever begin
      bit good;
      wait_cycles(500);
      good = 1'b1;
      for (int s = 0; s < 2; s++) begin
        asdu_collect(s, "engine_pairs");
        if (asdus_of(s) == 0 || asdu_good(s, asdus[s][asdus_of(s) - 1]) != "")
          good = 1'b0;
      end
      if (good)
        break;
      if (cycle >= finish) begin
        fail($sformatf("engine_pairs: no good values on both streams within %0d cycles of STATUS 0x01B", PAIR_SETTLE));
        return;
      end
    end
    $display("engine_pairs: cycle %0d: good values on both streams", cycle);

    // open the window on an idle engine
    engine_idle_counters("engine_pairs", cycles_start, instants_start, found);
    if (!found)
      return;
    window_start = cycle;
    for (int s = 0; s < 2; s++)
      asdu_collect(s, "engine_pairs");
    pair_times.delete();
    pair_counts.delete();
    pair_times.push_back(apb_setup_ns / period_ns);
    pair_counts.push_back(cycles_start);
    $display("engine_pairs: cycle %0d: window opens with the engine idle (ENGINE_CYCLES %0d, ENGINE_INSTANTS %0d)",
             cycle, cycles_start, instants_start);

    // read back to back, then close the window on an idle engine
    finish = cycle + longint'(real'(PAIR_INSTANTS / 2) * 781.25);
    while (cycle < finish)
      pair_read();
    forever begin
      logic [31:0] standing;
      standing = pair_counts[pair_counts.size() - 1];
      pair_read();
      if (pair_counts[pair_counts.size() - 1] != standing)
        continue;
      engine_idle_counters("engine_pairs", cycles_end, instants_end, found);
      if (!found)
        return;
      if (cycles_end == standing)
        break;
      fail("engine_pairs: the engine ran between the back-to-back reads and the closing read");
      return;
    end
    pair_times.push_back(apb_setup_ns / period_ns);
    pair_counts.push_back(cycles_end);
    window_end = cycle;
    spent = 64'(cycles_end - cycles_start);
    count = 64'(instants_end - instants_start);
    $display("engine_pairs: cycle %0d: window closes with the engine idle: %0d cycles for %0d instants, %0d reads",
             cycle, spent, count, pair_counts.size());

    if (count < 64'(PAIR_INSTANTS) - 4) begin
      fail($sformatf("engine_pairs: %0d instants in the window, expected about %0d", count, PAIR_INSTANTS));
      return;
    end

    // split the reads into busy spans and check each one against the time
    // that passed. A span runs from the first read that moved to the last.
    spans = 0;
    pairs = 0;
    held = 0;
    faults = 0;
    checked = 0;
    widest = 0;
    counted_total = 0;
    lower_total = 0.0;
    upper_total = 0.0;
    for (int i = 1; i < pair_counts.size(); i++) begin
      int first;
      int last;
      int counted;
      int instants;
      real lower;
      real upper;
      if (pair_counts[i] == pair_counts[i - 1])
        continue;
      first = i;
      last = i;
      while (last + 1 < pair_counts.size() && pair_counts[last + 1] != pair_counts[last])
        last++;
      i = last;
      spans++;
      counted = int'(pair_counts[last] - pair_counts[first - 1]);
      counted_total += 64'(counted);
      instants = int'((real'(counted) * real'(count)) / real'(spent));
      held += instants;
      if (instants >= 2)
        pairs++;
      if (counted > widest)
        widest = counted;

      // the span lies between the still reads on each side
      lower = last > first ? pair_times[last - 1] - pair_times[first] : 0.0;
      upper = pair_times[last] - pair_times[first - 1];
      lower_total += lower;
      upper_total += upper;
      if (real'(counted) < lower - real'(PAIR_JITTER) || real'(counted) > upper + real'(PAIR_JITTER)) begin
        fail($sformatf("engine_pairs: ENGINE_CYCLES advanced %0d in a busy span that lasted %0.1f to %0.1f cycles (reads at cycles %0.1f to %0.1f)",
                       counted, lower, upper, pair_times[first - 1], pair_times[last]));
        faults++;
        continue;
      end

      // reads inside the span advance by the cycles that passed
      for (int k = first + 1; k < last; k++) begin
        real passed;
        int advanced;
        passed = pair_times[k] - pair_times[first];
        advanced = int'(pair_counts[k] - pair_counts[first]);
        checked++;
        if (real'(advanced) < passed - real'(PAIR_JITTER) || real'(advanced) > passed + real'(PAIR_JITTER)) begin
          fail($sformatf("engine_pairs: ENGINE_CYCLES advanced %0d in %0.1f cycles inside one busy span (reads at cycles %0.1f and %0.1f)",
                         advanced, passed, pair_times[first], pair_times[k]));
          faults++;
          break;
        end
      end
    end
    $display("engine_pairs: %0d busy spans, %0d of them with two instants or more, %0d instants in all, longest %0d cycles, %0d reads inside spans compared",
             spans, pairs, held, widest, checked);
    if (counted_total != spent)
      fail($sformatf("engine_pairs: the busy spans count %0d cycles, the window %0d", counted_total, spent));
    if (held != int'(count))
      fail($sformatf("engine_pairs: the busy spans hold %0d instants, ENGINE_INSTANTS advanced %0d", held, count));
    if (pairs < int'(count) / 2 - 2)
      fail($sformatf("engine_pairs: only %0d of %0d busy spans ran two instants back to back", pairs, spans));

    // the register's quotient is the cycles the spans took, an instant
    $display("engine_pairs: the spans took %0.1f to %0.1f cycles at the ports, %0.2f to %0.2f an instant",
             lower_total, upper_total, lower_total / real'(count), upper_total / real'(count));
    $display("engine_pairs: ENGINE_CYCLES / ENGINE_INSTANTS = %0d / %0d = %0.2f", spent, count,
             real'(spent) / real'(count));
    $display("FIGURE pair_instant_cycles %0d", (spent + count - 1) / count);
    if (real'(spent) < lower_total - real'(PAIR_JITTER * spans) || real'(spent) > upper_total + real'(PAIR_JITTER * spans))
      fail($sformatf("engine_pairs: ENGINE_CYCLES advanced %0d in the window, the spans took %0.1f to %0.1f cycles",
                     spent, lower_total, upper_total));
    if ((spent + count - 1) / count > 64'(PAIR_FRAME_SPACING))
      fail($sformatf("engine_pairs: %0d cycles an instant back to back, at most %0d allowed", (spent + count - 1) / count,
                     PAIR_FRAME_SPACING));

    // frames of one instant of both streams come out back to back
    wait_cycles(2_000);
    for (int s = 0; s < 2; s++)
      asdu_collect(s, "engine_pairs");
    for (int i = 0; i < asdus_of(0); i++)
      if (asdus[0][i].arrived > window_start && asdus[0][i].arrived < window_end)
        arrived[asdus[0][i].smpcnt] = i;
    frame_pairs = 0;
    faults = 0;
    widest = 0;
    for (int i = 0; i < asdus_of(1); i++) begin
      int spacing;
      asdu_t first;
      asdu_t second;
      if (!arrived.exists(asdus[1][i].smpcnt))
        continue;
      first = asdus[0][arrived[asdus[1][i].smpcnt]];
      second = asdus[1][i];
      spacing = int'(second.arrived) - int'(first.arrived);
      if (spacing < 0)
        spacing = -spacing;
      frame_pairs++;
      if (spacing > widest)
        widest = spacing;
      if (spacing > PAIR_FRAME_SPACING && faults < 8) begin
        fail($sformatf("engine_pairs: frames of smpCnt %0d came out in cycles %0d and %0d, %0d apart, at most %0d allowed",
                       second.smpcnt, first.arrived, second.arrived, spacing, PAIR_FRAME_SPACING));
        faults++;
      end
      if (asdu_good(0, first) != "" || asdu_good(1, second) != "") begin
        fail($sformatf("engine_pairs: smpCnt %0d: stream 0 %s, stream 1 %s", second.smpcnt,
                       asdu_good(0, first) == "" ? "good" : asdu_good(0, first),
                       asdu_good(1, second) == "" ? "good" : asdu_good(1, second)));
        faults++;
      end
    end
    $display("engine_pairs: %0d pairs of frames, at most %0d cycles apart", frame_pairs, widest);
    if (frame_pairs < PAIR_INSTANTS / 2 - 4)
      fail($sformatf("engine_pairs: %0d pairs of frames in the window, expected about %0d", frame_pairs,
                     PAIR_INSTANTS / 2));
  endtask
