// Accumulator step check

package acc_step_pkg;

  localparam int      STREAMS = 3;
  localparam longint  ONE = 64'd1 << 40;
  localparam longint  MODULUS = 64'd80 << 40;
  localparam longint  HALF_RING = 64'd40 << 40;
  localparam longint  NOMINAL = 64'h014D_5555_5555;
  localparam longint  GROUP_DELAY = 64'h1FFC_0000_0000;
  localparam longint  RATE = 64'd45_812_984;
  localparam longint  STEP_MIN = ONE / 2;
  localparam longint  STEP_MAX = 5 * ONE / 2;
  localparam longint  RELOAD_LIMIT = 2 * ONE;
  localparam longint  DT3_MAX = 64'h0F_FFFF;
  localparam longint  DT3_LOST = 64'h1_0000;
  localparam longint  SECOND_T3 = 64'd3_000_000_000;
  localparam int      WRITE_WINDOW = 12;

  int unsigned     bound = 0;
  longint unsigned steps = 0;
  longint unsigned reloads = 0;
  longint unsigned kept = 0;
  longint unsigned untargeted = 0;
  longint unsigned discarded = 0;
  longint          step_low = 64'h7FFF_FFFF_FFFF_FFFF;
  longint          step_high = 0;
  bit              failed = 1'b0;
  string           failure = "";

  function automatic real samples(longint value);
    return real'(value) / real'(ONE);
  endfunction

  function automatic longint ring(longint value);
    longint wrapped;
    wrapped = value % MODULUS;
    if (wrapped < 0)
      wrapped += MODULUS;
    return wrapped;
  endfunction

  // One line for the end of a test
  function automatic string summary();
    string range;
    if (bound == 0)
      return "acc_step: not checked, no checker is bound into src_steer in this build";
    range = (steps == 0) ? "none" : $sformatf("%0.6f to %0.6f samples", samples(step_low), samples(step_high));
    return $sformatf("acc_step: %0d steps, %0d reloads, %0d kept, %0d without target, %0d discarded; net step %s",
                     steps, reloads, kept, untargeted, discarded, range);
  endfunction

endpackage

module acc_step_check (
  input logic             clk,
  input logic             rst_n,
  input logic [2:0]       cfg_en,
  input logic [13:0]      cfg_latency,
  input logic             fire,
  input logic [31:0]      grid_sec,
  input logic [31:0]      grid_t3,
  input logic             ev_time_step,
  input logic [2:0]       newest_valid,
  input logic [2:0][6:0]  newest_place,
  input logic [2:0][61:0] newest_time,
  input logic [2:0][46:0] acc,
  input logic [2:0][41:0] trim
);

  import acc_step_pkg::*;

  typedef struct {
    logic [6:0]  place;
    logic [61:0] stamp;
  } sample_t;

  // A firing whose loop update is still to be written back
  typedef struct {
    bit          live;
    bit          has_target;
    bit          reload_due;
    bit          written;
    bit          dropped;
    longint      fired_cycle;
    longint      fired_acc;
    bit          fired_pending;
    longint      reload_acc;
    bit          other_latency;
    bit          other_target;
    bit          other_due;
    longint      other_reload_acc;
    logic [31:0] sec;
    logic [31:0] t3;
  } firing_t;

  bit              reset_seen = 1'b0;
  bit              armed = 1'b0;
  longint          cycle = 0;
  logic [2:0]      en_q = '0;
  logic [2:0]      en_q2 = '0;
  logic            fire_q = 1'b0;
  logic [31:0]     sec_q = '0;
  logic [31:0]     t3_q = '0;
  logic [13:0]     latency_q = '0;
  logic [2:0][46:0] acc_q = '0;
  logic [2:0][41:0] trim_q = '0;
  bit [2:0]        pending = '1;
  sample_t         newest [STREAMS];
  sample_t         previous [STREAMS];
  int              known [STREAMS] = '{default: 0};
  firing_t         firing [STREAMS];

  initial
    acc_step_pkg::bound++;

  task automatic report(int s, string text);
    if (acc_step_pkg::failed)
      return;
    acc_step_pkg::failure = $sformatf("acc_step: stream %0d %s at %0.3f ns", s, text, $realtime / 1ns);
    acc_step_pkg::failed = 1'b1;
  endtask

  // Thirds of a nanosecond from a sample's timestamp to an instant, -1 if not before it
  function automatic longint distance(sample_t sample, logic [31:0] sec, logic [31:0] t3);
    longint sample_sec;
    longint sample_t3;
    sample_sec = longint'(sample.stamp[61:30]);
    sample_t3 = 3 * longint'(sample.stamp[29:0]);
    if (sample_sec > longint'(sec))
      return -1;
    if (longint'(sec) - sample_sec >= 2)
      return DT3_MAX + 1;
    return (longint'(sec) - sample_sec) * SECOND_T3 + longint'(t3) - sample_t3;
  endfunction

  // Target position of an instant from the two newest samples, -1 without one
  function automatic longint target_of(int s, logic [31:0] sec, logic [31:0] t3, logic [13:0] latency);
    longint dt3;
    dt3 = -1;
    if (known[s] >= 1)
      dt3 = distance(newest[s], sec, t3);
    if (dt3 > 0) begin
      if (dt3 >= DT3_LOST)
        return -1;
      return ring(longint'(newest[s].place) * ONE + dt3 * RATE + GROUP_DELAY + (longint'(latency) << 30));
    end
    if (known[s] >= 2)
      dt3 = distance(previous[s], sec, t3);
    if (dt3 > 0 && dt3 < DT3_LOST)
      return ring(longint'(previous[s].place) * ONE + dt3 * RATE + GROUP_DELAY + (longint'(latency) << 30));
    return -1;
  endfunction

  // Reload rule of the loop
  function automatic bit reload_due(bit pending_at_firing, longint position, longint target);
    longint error;
    error = ring(position - target + HALF_RING) - HALF_RING;
    return pending_at_firing || error > RELOAD_LIMIT || error < -RELOAD_LIMIT;
  endfunction

  // Judge a firing once its write-back window has passed
  task automatic close_firing(int s);
    if (!firing[s].live)
      return;
    firing[s].live = 1'b0;
    if (firing[s].dropped) begin
      acc_step_pkg::discarded++;
    end else if (firing[s].written) begin
      acc_step_pkg::reloads++;
    end else if (firing[s].other_latency && !(firing[s].other_target && firing[s].other_due)) begin
      acc_step_pkg::kept++;
    end else if (!firing[s].has_target) begin
      acc_step_pkg::untargeted++;
    end else if (firing[s].reload_due) begin
      // A reload whose value equals the stepped one leaves no change to see
      if (longint'(acc_q[s]) == firing[s].reload_acc) begin
        pending[s] = 1'b0;
        acc_step_pkg::reloads++;
      end else
        report(s, $sformatf("was not reloaded within %0d cycles of its firing (accumulator 0x%012h, reload to 0x%012h expected)",
                            WRITE_WINDOW, acc_q[s], firing[s].reload_acc));
    end else begin
      acc_step_pkg::kept++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      armed = 1'b0;
    end else if (reset_seen && !acc_step_pkg::failed) begin
      cycle++;

      // Follow the samples of each stream since its enable
      for (int s = 0; s < STREAMS; s++) begin
        if (!cfg_en[s] || !newest_valid[s]) begin
          known[s] = 0;
        end else if (known[s] == 0 || newest[s].place != newest_place[s] || newest[s].stamp != newest_time[s]) begin
          previous[s] = newest[s];
          newest[s] = '{place: newest_place[s], stamp: newest_time[s]};
          if (known[s] < 2)
            known[s]++;
        end
      end

      if (armed) begin
        for (int s = 0; s < STREAMS; s++) begin
          longint stored;
          longint held;
          longint net;
          longint expected;
          longint target;
          bit     flush;

          stored = longint'(acc[s]);
          held = longint'(acc_q[s]);

          // Discard the loop update on a restart or an enable change
          flush = ev_time_step || (en_q[s] != en_q2[s]) || !en_q[s];
          if (flush) begin
            pending[s] = 1'b1;
            if (firing[s].live && !firing[s].written)
              firing[s].dropped = 1'b1;
          end

          if (firing[s].live && (fire_q || cycle - firing[s].fired_cycle > WRITE_WINDOW))
            close_firing(s);

          // Accept the update with either value of a latency written while it is in flight
          if (firing[s].live && latency_q != cfg_latency && !firing[s].other_latency) begin
            target = target_of(s, firing[s].sec, firing[s].t3, cfg_latency);
            firing[s].other_latency = 1'b1;
            firing[s].other_target = target >= 0;
            if (target >= 0) begin
              firing[s].other_due = reload_due(firing[s].fired_pending, firing[s].fired_acc, target);
              firing[s].other_reload_acc = ring(target + NOMINAL);
            end
          end

          if (!en_q[s]) begin
            // Disabled stream, nothing to check
          end else if (fire_q) begin
            net = NOMINAL + longint'($signed(trim_q[s]));
            expected = ring(held + net);
            acc_step_pkg::steps++;
            if (net < acc_step_pkg::step_low)
              acc_step_pkg::step_low = net;
            if (net > acc_step_pkg::step_high)
              acc_step_pkg::step_high = net;
            if (held >= MODULUS)
              report(s, $sformatf("accumulator 0x%012h (%0.6f samples) not below 80 at a firing", acc_q[s], samples(held)));
            else if (net < STEP_MIN || net > STEP_MAX)
              report(s, $sformatf("net step %0.6f samples (trim 0x%011h) outside 0.5 to 2.5", samples(net), trim_q[s]));
            else if (stored != expected)
              report(s, $sformatf("%s: 0x%012h + step 0x%012h gives 0x%012h (%0.6f samples), 0x%012h stored",
                                  (held + net >= MODULUS) ? "wrap" : "step", acc_q[s], net, expected,
                                  samples(expected), acc[s]));

            // Decide on a reload as the loop must
            target = target_of(s, sec_q, t3_q, latency_q);
            firing[s] = '{live: 1'b1, has_target: target >= 0, reload_due: 1'b0, written: 1'b0, dropped: flush,
                          fired_cycle: cycle, fired_acc: held, fired_pending: pending[s], reload_acc: -1,
                          other_latency: 1'b0, other_target: 1'b0, other_due: 1'b0, other_reload_acc: -1,
                          sec: sec_q, t3: t3_q};
            if (target >= 0) begin
              firing[s].reload_due = reload_due(pending[s], held, target);
              firing[s].reload_acc = ring(target + NOMINAL);
            end
          end else if (stored != held) begin
            if (!firing[s].live || firing[s].dropped || firing[s].written)
              report(s, $sformatf("accumulator changed from 0x%012h to 0x%012h with no firing or reload due", acc_q[s], acc[s]));
            else if (!(firing[s].has_target && firing[s].reload_due) && !(firing[s].other_target && firing[s].other_due))
              report(s, $sformatf("reloaded to 0x%012h though no reload was due (%s)", acc[s],
                                  firing[s].has_target ? "error within 2 samples, none pending" : "no target"));
            else if (!(firing[s].has_target && firing[s].reload_due && stored == firing[s].reload_acc)
                     && !(firing[s].other_target && firing[s].other_due && stored == firing[s].other_reload_acc))
              report(s, $sformatf("reloaded to 0x%012h (%0.6f samples), target plus step 0x%012h (%0.6f samples) expected",
                                  acc[s], samples(stored), firing[s].reload_acc, samples(firing[s].reload_acc)));
            else begin
              firing[s].written = 1'b1;
              pending[s] = 1'b0;
            end
          end
        end
      end

      armed = 1'b1;
    end

    // Keep this cycle's values for the next edge
    en_q2 = en_q;
    en_q = cfg_en;
    fire_q = fire;
    sec_q = grid_sec;
    t3_q = grid_t3;
    latency_q = cfg_latency;
    acc_q = acc;
    trim_q = trim;
    if (rst_n !== 1'b1) begin
      pending = '1;
      for (int s = 0; s < STREAMS; s++) begin
        known[s] = 0;
        firing[s].live = 1'b0;
      end
    end
  end

endmodule
