// Data-path runs

  // Case files from model/make_cases.py
  localparam int DP_COMMANDS = 4096;
  localparam int DP_SAMPLES = 16384;
  localparam int DP_FRAME_WORDS = 131072;

  localparam int DP_WRITE = 1;
  localparam int DP_READ = 2;
  localparam int DP_RANGE = 3;
  localparam int DP_PTP = 4;
  localparam int DP_SYNC = 5;
  localparam int DP_READY = 6;
  localparam int DP_COEF = 7;
  localparam int DP_MARK = 8;
  localparam int DP_END = 9;

  logic [31:0] dp_commands [0:5 * DP_COMMANDS - 1];
  logic [63:0] dp_samples0 [0:DP_SAMPLES - 1];
  logic [63:0] dp_samples1 [0:DP_SAMPLES - 1];
  logic [63:0] dp_samples2 [0:DP_SAMPLES - 1];
  logic [31:0] dp_expected0 [0:DP_FRAME_WORDS - 1];
  logic [31:0] dp_expected1 [0:DP_FRAME_WORDS - 1];
  logic [31:0] dp_expected2 [0:DP_FRAME_WORDS - 1];

  // +dp_dump prints every received frame for offline diagnosis
  bit          dp_dump = 1'b0;
  logic [31:0] dp_engine_cycles;
  logic [31:0] dp_engine_instants;
  bit          dp_marked = 1'b0;

  function automatic logic [31:0] dp_expected_word(int stream, int index);
    if (index < 0 || index >= DP_FRAME_WORDS)
      return '0;
    case (stream)
      0: return dp_expected0[index];
      1: return dp_expected1[index];
      default: return dp_expected2[index];
    endcase
  endfunction

  function automatic logic [63:0] dp_sample_word(int stream, int index);
    case (stream)
      0: return dp_samples0[index];
      1: return dp_samples1[index];
      default: return dp_samples2[index];
    endcase
  endfunction

  // Expected frame records
  // A record is a header word {kind, alternatives, octets}, the frame's
  // octets packed first octet high, then each alternative as
  // {offset, wildcard bit 12, length} and its octets. Kind 1 is a frame that
  // must arrive, kind 2 one that may be missing, kind 0 ends the list.
  typedef struct {
    int kind;
    int octets;
    int data;
    int alternatives;
    int first_alternative;
    int next;
  } dp_record_t;

  function automatic dp_record_t dp_record(int stream, int position);
    dp_record_t record;
    logic [31:0] header;
    int place;
    header = dp_expected_word(stream, position);
    record.kind = int'(header[31:24]);
    record.alternatives = int'(header[23:16]);
    record.octets = int'(header[15:0]);
    record.data = position + 1;
    record.first_alternative = position + 1 + (record.octets + 3) / 4;
    place = record.first_alternative;
    for (int a = 0; a < record.alternatives; a++) begin
      logic [31:0] word;
      word = dp_expected_word(stream, place);
      place += 1 + (word[12] ? 0 : (int'(word[11:0]) + 3) / 4);
    end
    record.next = place;
    return record;
  endfunction

  function automatic byte unsigned dp_octet(int stream, int first_word, int index);
    logic [31:0] word;
    word = dp_expected_word(stream, first_word + index / 4);
    return word[31 - 8 * (index % 4) -: 8];
  endfunction

  // Index of the first octet that no accepted reading explains, or -1
  function automatic int dp_mismatch(int stream, dp_record_t record, octets_t got);
    bit covered [];
    int place;
    if (got.size() != record.octets)
      return got.size() < record.octets ? got.size() : record.octets;
    covered = new[record.octets];

    // check each alternative's region against the frame or the alternative
    place = record.first_alternative;
    for (int a = 0; a < record.alternatives; a++) begin
      logic [31:0] word;
      int offset;
      int length;
      word = dp_expected_word(stream, place);
      offset = int'(word[31:16]);
      length = int'(word[11:0]);
      for (int i = offset; i < offset + length && i < record.octets; i++)
        covered[i] = 1'b1;
      place += 1 + (word[12] ? 0 : (length + 3) / 4);
    end
    for (int i = 0; i < record.octets; i++)
      if (!covered[i] && got[i] != dp_octet(stream, record.data, i))
        return i;

    // a covered region must match the primary octets or one alternative
    for (int i = 0; i < record.octets; i++) begin
      bit matched;
      int length;
      if (!covered[i])
        continue;
      length = 0;
      while (i + length < record.octets && covered[i + length])
        length++;
      matched = 1'b1;
      for (int k = i; k < i + length; k++)
        if (got[k] != dp_octet(stream, record.data, k))
          matched = 1'b0;
      place = record.first_alternative;
      for (int a = 0; a < record.alternatives && !matched; a++) begin
        logic [31:0] word;
        int offset;
        word = dp_expected_word(stream, place);
        offset = int'(word[31:16]);
        if (offset >= i && offset < i + length) begin
          if (word[12]) begin
            matched = 1'b1;
          end else begin
            bit same;
            same = 1'b1;
            for (int k = 0; k < int'(word[11:0]); k++)
              if (got[offset + k] != dp_octet(stream, place + 1, k))
                same = 1'b0;
            matched = same;
          end
        end
        place += 1 + (word[12] ? 0 : (int'(word[11:0]) + 3) / 4);
      end
      if (!matched) begin
        for (int k = i; k < i + length; k++)
          if (got[k] != dp_octet(stream, record.data, k))
            return k;
        return i;
      end
      i += length - 1;
    end
    return -1;
  endfunction

  function automatic int dp_smpcnt(octets_t f);
    frame_info_t info;
    string fault;
    fault = frame_parse(f, info);
    return fault == "" ? info.smpcnt[0] : -1;
  endfunction

  function automatic string dp_hex(octets_t f);
    string text;
    text = "";
    foreach (f[i])
      text = {text, $sformatf("%02h", f[i])};
    return text;
  endfunction

  function automatic octets_t dp_primary(int stream, dp_record_t record);
    octets_t f;
    for (int i = 0; i < record.octets; i++)
      f.push_back(dp_octet(stream, record.data, i));
    return f;
  endfunction

  // Compare one stream's frames with the model's, in order
  task automatic dp_compare(int stream);
    logic [31:0] header;
    int appid;
    int position;
    int matched;
    int skipped;
    int missing;
    int differing;
    dp_record_t record;
    octets_t got [$];

    header = dp_expected_word(stream, 0);
    if (header[31:24] !== 8'h5F) begin
      fail($sformatf("stream %0d: expected frame file has no header", stream));
      return;
    end
    appid = int'(header[15:0]);
    if (frames.exists(appid))
      got = frames[appid];
    position = 1;
    matched = 0;
    skipped = 0;
    differing = 0;
    foreach (got[k]) begin
      string fault;
      frame_info_t info;
      int at;
      fault = frame_parse(got[k], info);
      if (fault != "")
        fail($sformatf("stream %0d frame %0d (smpCnt %0d): %s", stream, k, dp_smpcnt(got[k]), fault));
      if (dp_dump)
        $display("datapath: frame %0d %0d %s", stream, frame_cycles[appid][k], dp_hex(got[k]));
      forever begin
        record = dp_record(stream, position);
        if (record.kind == 0) begin
          fail($sformatf("stream %0d: frame %0d (smpCnt %0d, first word in cycle %0d) is not expected",
                         stream, k, dp_smpcnt(got[k]), frame_cycles[appid][k]));
          return;
        end
        at = dp_mismatch(stream, record, got[k]);
        if (at < 0) begin
          matched++;
          position = record.next;
          break;
        end
        if (record.kind == 2 && dp_smpcnt(got[k]) != dp_smpcnt(dp_primary(stream, record))) begin
          skipped++;
          position = record.next;
          continue;
        end

        // a frame of another instant: look a few frames ahead for it
        if (dp_smpcnt(got[k]) != dp_smpcnt(dp_primary(stream, record))) begin
          int ahead;
          int found;
          ahead = record.next;
          found = -1;
          for (int n = 0; n < 8 && found < 0; n++) begin
            dp_record_t later;
            later = dp_record(stream, ahead);
            if (later.kind == 0)
              break;
            if (dp_mismatch(stream, later, got[k]) < 0)
              found = ahead;
            ahead = later.next;
          end
          if (found < 0) begin
            fail($sformatf("stream %0d: frame %0d (smpCnt %0d, first word in cycle %0d) arrived where the model expects smpCnt %0d",
                           stream, k, dp_smpcnt(got[k]), frame_cycles[appid][k],
                           dp_smpcnt(dp_primary(stream, record))));
            differing++;
            break;
          end
          while (position != found) begin
            record = dp_record(stream, position);
            if (record.kind == 1)
              fail($sformatf("stream %0d: frame with smpCnt %0d did not arrive before the frame with smpCnt %0d",
                             stream, dp_smpcnt(dp_primary(stream, record)), dp_smpcnt(got[k])));
            else
              skipped++;
            position = record.next;
          end
          continue;
        end

        // report the difference and take the frame as the model's
        fail($sformatf("stream %0d: frame %0d (smpCnt %0d, first word in cycle %0d) differs from the model's (smpCnt %0d) at octet %0d: 0x%02h, expected 0x%02h",
                       stream, k, dp_smpcnt(got[k]), frame_cycles[appid][k],
                       dp_smpcnt(dp_primary(stream, record)), at,
                       at < got[k].size() ? got[k][at] : 0,
                       at < record.octets ? dp_octet(stream, record.data, at) : 0));
        if (differing < 2) begin
          $display("datapath: received %s", dp_hex(got[k]));
          $display("datapath: expected %s", dp_hex(dp_primary(stream, record)));
        end
        differing++;
        position = record.next;
        break;
      end
    end

    // every remaining required frame is missing
    missing = 0;
    forever begin
      record = dp_record(stream, position);
      if (record.kind == 0)
        break;
      if (record.kind == 1) begin
        if (missing == 0)
          fail($sformatf("stream %0d: frame with smpCnt %0d did not arrive", stream,
                         dp_smpcnt(dp_primary(stream, record))));
        missing++;
      end else begin
        skipped++;
      end
      position = record.next;
    end
    $display("datapath: stream %0d (APPID 0x%04h): %0d frames match the model, %0d differ, %0d optional frames absent, %0d missing",
             stream, appid, matched, differing, skipped, missing);
  endtask

  // Engine counters while the engine is idle
  // An instant, and a run of back-to-back instants, counts in every cycle,
  // so a counter that stands still for ENGINE_IDLE cycles means that no
  // instant is under way. ENGINE_CYCLES is read again after ENGINE_INSTANTS
  // and must still stand, else the search starts over.
  localparam int ENGINE_IDLE = 40;
  localparam int ENGINE_IDLE_LIMIT = 8000;

  task automatic engine_idle_counters(string when, output logic [31:0] cycles_now,
                                      output logic [31:0] instants_now, output bit found);
    longint unsigned deadline;
    logic [31:0] after;
    real still_from;
    deadline = cycle + ENGINE_IDLE_LIMIT;
    found = 1'b0;
    reg_read(REG_ENGINE_CYCLES, cycles_now);
    still_from = apb_setup_ns / period_ns;
    while (cycle < deadline) begin
      reg_read(REG_ENGINE_CYCLES, after);
      if (after != cycles_now) begin
        cycles_now = after;
        still_from = apb_setup_ns / period_ns;
        continue;
      end
      if (apb_setup_ns / period_ns - still_from < real'(ENGINE_IDLE))
        continue;

      // take the instants, then make sure the engine stayed idle
      reg_read(REG_ENGINE_INSTANTS, instants_now);
      reg_read(REG_ENGINE_CYCLES, after);
      if (after == cycles_now) begin
        found = 1'b1;
        return;
      end
      cycles_now = after;
      still_from = apb_setup_ns / period_ns;
    end
    fail($sformatf("%s: ENGINE_CYCLES never stood still for %0d cycles within %0d cycles", when, ENGINE_IDLE,
                   ENGINE_IDLE_LIMIT));
  endtask

  // Engine counters at the start and end of the measured window
  task automatic dp_mark(int which);
    logic [31:0] cycles_now;
    logic [31:0] instants_now;
    longint unsigned spent;
    longint unsigned count;
    bit found;
    engine_idle_counters("datapath", cycles_now, instants_now, found);
    if (!found)
      return;
    if (which == 0) begin
      dp_engine_cycles = cycles_now;
      dp_engine_instants = instants_now;
      dp_marked = 1'b1;
      $display("datapath: engine window opens at cycle %0d with the engine idle (ENGINE_CYCLES %0d, ENGINE_INSTANTS %0d)",
               cycle, cycles_now, instants_now);
      return;
    end
    if (!dp_marked) begin
      fail("engine window closed before it was opened");
      return;
    end
    spent = 64'(cycles_now - dp_engine_cycles);
    count = 64'(instants_now - dp_engine_instants);
    $display("datapath: engine window closes at cycle %0d with the engine idle: %0d cycles for %0d instants",
             cycle, spent, count);
    if (count == 0) begin
      fail("the engine computed no instant in the measured window");
      return;
    end
    $display("FIGURE instant_cycles %0d", (spent + count - 1) / count);
  endtask

  // Run one case
  task automatic dp_run(string name);
    string directory;
    longint unsigned finish;
    int index;
    directory = {"tests/cases/", name, "/"};
    dp_dump = $test$plusargs("dp_dump");

    // load the case
    for (int i = 0; i < 5 * DP_COMMANDS; i++)
      dp_commands[i] = '0;
    for (int i = 0; i < DP_FRAME_WORDS; i++) begin
      dp_expected0[i] = '0;
      dp_expected1[i] = '0;
      dp_expected2[i] = '0;
    end
    $readmemh({directory, "cmd.hex"}, dp_commands);
    $readmemh({directory, "smp0.hex"}, dp_samples0);
    $readmemh({directory, "smp1.hex"}, dp_samples1);
    $readmemh({directory, "smp2.hex"}, dp_samples2);
    $readmemh({directory, "frames0.hex"}, dp_expected0);
    $readmemh({directory, "frames1.hex"}, dp_expected1);
    $readmemh({directory, "frames2.hex"}, dp_expected2);

    // find the end and arm the watchdog
    finish = 0;
    for (int i = 0; i < DP_COMMANDS; i++)
      if (dp_commands[5 * i + 1] == DP_END) begin
        finish = dp_commands[5 * i];
        break;
      end
    if (finish == 0) begin
      fail({"case ", name, " has no end command"});
      return;
    end
    watchdog_cycles = finish + 40_000;
    $display("datapath: case %s runs to cycle %0d", name, finish);

    // queue every sample word
    for (int s = 0; s < 3; s++) begin
      int words;
      words = 0;
      for (int i = 0; i < DP_SAMPLES; i++) begin
        logic [63:0] word;
        word = dp_sample_word(s, i);
        if (word === '1)
          break;
        if ($isunknown(word)) begin
          fail($sformatf("stream %0d sample file ends without its end mark", s));
          break;
        end
        smp_push(s, longint'(word[63:32]), int'(word[26:24]), int'(word[23:0]));
        words++;
      end
      $display("datapath: stream %0d: %0d sample words queued", s, words);
    end

    // execute the commands at their cycles
    index = 0;
    forever begin
      logic [31:0] at;
      logic [31:0] op;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] data;
      logic err;
      at = dp_commands[5 * index];
      op = dp_commands[5 * index + 1];
      a = dp_commands[5 * index + 2];
      b = dp_commands[5 * index + 3];
      c = dp_commands[5 * index + 4];
      index++;
      if ($isunknown(op) || index > DP_COMMANDS) begin
        fail("case command list ends without an end command");
        return;
      end

      // skip ahead by time, then align to the clock
      if (at > cycle + 4)
        #(real'(at - cycle - 3) * period_ns * 1ns);
      wait_until_cycle(at);
      case (op)
        DP_WRITE: begin
          apb_write(a[15:0], b, err);
          if (err !== 1'b0)
            fail($sformatf("write of 0x%08h to 0x%04h failed", b, a[15:0]));
          if (c != 0 && cycle > c)
            fail($sformatf("write to 0x%04h planned for cycles %0d to %0d ended in cycle %0d",
                           a[15:0], at, c, cycle));
          if (a[15:0] == REG_CTRL || c != 0)
            $display("datapath: cycle %0d: 0x%08h written to 0x%04h", cycle, b, a[15:0]);
        end
        DP_READ: begin
          apb_read(a[15:0], data, err);
          if (err !== 1'b0)
            fail($sformatf("read of 0x%04h failed", a[15:0]));
          else if ((data & b) != b || (data & ~c) != 0)
            fail($sformatf("0x%04h reads 0x%08h, expected every bit of 0x%08h and none outside 0x%08h",
                           a[15:0], data, b, c));
          else
            $display("datapath: cycle %0d: 0x%04h reads 0x%08h as the model allows", cycle, a[15:0], data);
        end
        DP_RANGE: begin
          apb_read(a[15:0], data, err);
          if (err !== 1'b0)
            fail($sformatf("read of 0x%04h failed", a[15:0]));
          else if (data[15:0] < b || data[15:0] > c)
            fail($sformatf("0x%04h reads %0d, expected %0d to %0d", a[15:0], data[15:0], b, c));
          else
            $display("datapath: cycle %0d: 0x%04h reads %0d, expected %0d to %0d",
                     cycle, a[15:0], data[15:0], b, c);
        end
        DP_PTP: begin
          ptp_set(longint'(a), b, c);
          if (at != 0)
            $display("datapath: cycle %0d: PTP time steps to %0d s %0d ns in cycle %0d", cycle, b, c, a);
        end
        DP_SYNC: begin
          #1ns;
          ptp_sync_value = a[1:0];
          if (cycle > c)
            fail($sformatf("ptp_sync change planned for cycle %0d came in cycle %0d", at, cycle));
          $display("datapath: cycle %0d: ptp_sync %0d", cycle, a[1:0]);
        end
        DP_READY: begin
          #1ns;
          frm_ready_mode = ready_mode_t'(a);
          frm_ready_pct = int'(b);
          $display("datapath: cycle %0d: frm_ready %s", cycle,
                   a == 0 ? "always high" : a == 1 ? $sformatf("random, %0d%%", b) : "held low");
        end
        DP_COEF: begin
          $readmemh("tests/cases/coef.hex", coef_image);
          $display("datapath: cycle %0d: loading coefficients", cycle);
          load_coefficients();
          $display("datapath: cycle %0d: coefficients loaded", cycle);
        end
        DP_MARK:
          dp_mark(int'(a));
        DP_END:
          break;
        default: begin
          fail($sformatf("unknown case command %0d", op));
          return;
        end
      endcase
    end

    // compare every stream's frames with the model's
    $display("datapath: cycle %0d: comparing frames", cycle);
    foreach (frames[appid])
      if (appid != int'(dp_expected0[0][15:0]) && appid != int'(dp_expected1[0][15:0])
          && appid != int'(dp_expected2[0][15:0]))
        fail($sformatf("%0d frames with APPID 0x%04h, which no stream uses", frames[appid].size(), appid));
    for (int s = 0; s < 3; s++)
      dp_compare(s);
  endtask

  // One process runs the case, so its tasks are built once
  string dp_case = "";
  bit    dp_done = 1'b0;

  initial begin
    wait (dp_case != "");
    dp_run(dp_case);
    dp_done = 1'b1;
  end

  task automatic dp_launch(string name);
    dp_case = name;
    wait (dp_done);
  endtask

  task automatic test_workload();
    dp_launch("workload");
  endtask

  task automatic test_ptp_step();
    dp_launch("ptp_step");
  endtask

  task automatic test_smpcnt_wrap();
    dp_launch("smpcnt_wrap");
  endtask

  task automatic test_expiry_backlog();
    dp_launch("expiry_backlog");
  endtask

  task automatic test_stop_restart();
    dp_launch("stop_restart");
  endtask

  task automatic test_timing_spread();
    dp_launch("timing_spread");
  endtask

  task automatic test_backpressure();
    dp_launch("backpressure");
  endtask
