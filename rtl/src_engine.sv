// Engine control

module src_engine #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       head_valid,
  input  logic [2:0]       head_missing,
  input  logic [2:0]       head_inaccurate,
  input  logic [2:0][1:0]  head_sync,
  input  logic [2:0][15:0] head_smpcnt,
  input  logic [2:0][6:0]  head_place,
  input  logic [2:0][4:0]  head_phase,
  input  logic [2:0][11:0] head_weight,
  output logic [2:0]       take_head,
  input  logic [2:0]       expired_valid,
  input  logic [2:0]       expired_inaccurate,
  input  logic [2:0][1:0]  expired_sync,
  input  logic [2:0][15:0] expired_smpcnt,
  output logic [2:0]       take_expired,
  input  logic [2:0]       newest_valid,
  input  logic [2:0][6:0]  newest_place,
  input  logic [2:0]       written_valid,
  input  logic [2:0][6:0]  written_place,
  input  logic [2:0][7:0]  run_length,
  input  logic             queue_low,
  input  logic             scale_free,
  input  logic             scale_ready,
  input  logic             coef_wait,
  output logic             desc_load,
  output logic [1:0]       desc_stream,
  output logic [15:0]      desc_smpcnt,
  output logic [1:0]       desc_sync,
  output logic             desc_missing,
  output logic             desc_old,
  output logic             desc_inaccurate,
  output logic             coef_tap_valid,
  output logic [4:0]       coef_phase,
  output logic [5:0]       coef_tap,
  output logic [11:0]      coef_weight,
  output logic [3:0]       hist_read,
  output logic [3:0][8:0]  hist_addr,
  output logic             tap_valid,
  output logic             tap_first,
  output logic             tap_last,
  output logic [1:0]       tap_pass,
  output logic             ev_engine_busy,
  output logic             ev_engine_instant,
  output logic [2:0]       ev_missing
);

  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam bit BACK_TO_BACK = LANES < 4;
  localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);
  localparam logic [7:0] PRIME_COUNT = 8'd64;

  function automatic logic [6:0] ring_distance(input logic [6:0] newer, input logic [6:0] older);
    logic [7:0] diff;
    diff = {1'b0, newer} - {1'b0, older};
    if (diff[7]) begin
      diff = diff + 8'd80;
    end
    return diff[6:0];
  endfunction

  // Check every stream's oldest waiting instant
  // An instant fires with n0 at most 52 samples ahead of the newest started
  // sample, so it lies 28 or more places behind that sample in the ring until
  // its window opens. Between 16 and 27 places behind, its window has passed.
  // The flags are registered to keep the distances off the take decision, and
  // are used only once the head has been visible for a cycle.
  localparam logic [6:0] WINDOW     = 7'd16;
  localparam logic [6:0] PASSED_END = 7'd28;

  logic [2:0] ready_next;
  logic [2:0] passed_next;
  logic [2:0] old_next;
  logic [2:0] ready;
  logic [2:0] passed;
  logic [2:0] old_data;
  logic [2:0] head_seen;
  logic [2:0] head_usable;
  logic [2:0] candidate;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [6:0] started;
      logic [6:0] behind;
      logic [6:0] ahead;
      logic [8:0] limit;

      started = ring_distance(newest_place[s], head_place[s]);
      behind  = ring_distance(written_place[s], head_place[s]);
      ahead   = ring_distance(newest_place[s], written_place[s]);

      ready_next[s]  = newest_valid[s] && written_valid[s] && (started < WINDOW) && (behind <= started);
      passed_next[s] = newest_valid[s] && (started >= WINDOW) && (started < PASSED_END);

      // The run at sample n0 counts from the present run's start
      limit       = {1'b0, PRIME_COUNT} + {2'b00, behind} + {2'b00, ahead};
      old_next[s] = !newest_valid[s] || ({1'b0, run_length[s]} < limit);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready     <= '0;
      passed    <= '0;
      old_data  <= '0;
      head_seen <= '0;
    end else begin
      ready     <= ready_next;
      passed    <= passed_next;
      old_data  <= old_next;
      head_seen <= head_valid & ~take_head;
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      head_usable[s] = head_valid[s] && head_seen[s];
      candidate[s]   = expired_valid[s]
                       || (head_valid[s] && head_missing[s])
                       || (head_usable[s] && (passed[s] || (ready[s] && (BACK_TO_BACK || queue_low))));
    end
  end

  // Take instants in stream order
  logic       running;
  logic       run_end;
  logic       slot_open;
  logic [1:0] pick;
  logic       take;
  logic       take_missing;

  // With fewer than four lanes every bank is idle in one pass of each
  // instant, so the next instant can start right after the last tap. A
  // waiting coefficient access gets one cycle without a tap first.
  assign slot_open = !running || (BACK_TO_BACK && run_end && !coef_wait);

  // Expired instants go first. Each stream holds only one, and a backlog of
  // another stream's instants could otherwise outlast a grid period.
  always_comb begin
    pick = 2'd0;
    if (expired_valid[0]) begin
      pick = 2'd0;
    end else if (expired_valid[1]) begin
      pick = 2'd1;
    end else if (expired_valid[2]) begin
      pick = 2'd2;
    end else if (candidate[0]) begin
      pick = 2'd0;
    end else if (candidate[1]) begin
      pick = 2'd1;
    end else begin
      pick = 2'd2;
    end
    take_missing = expired_valid[pick] || head_missing[pick] || passed[pick];

    // Instants published without computation need an empty scaling stage
    if (take_missing) begin
      take = !running && scale_free && (candidate != 3'b000);
    end else begin
      take = slot_open && scale_ready && (candidate != 3'b000);
    end

    take_expired = '0;
    take_head    = '0;
    if (take) begin
      if (expired_valid[pick]) begin
        take_expired[pick] = 1'b1;
      end else begin
        take_head[pick] = 1'b1;
      end
    end
  end

  // Describe the instant to the scaling stage
  assign desc_load       = take;
  assign desc_stream     = pick;
  assign desc_missing    = take_missing;
  assign desc_old        = !take_missing && old_data[pick];
  assign desc_smpcnt     = expired_valid[pick] ? expired_smpcnt[pick] : head_smpcnt[pick];
  assign desc_sync       = expired_valid[pick] ? expired_sync[pick] : head_sync[pick];
  assign desc_inaccurate = expired_valid[pick] ? expired_inaccurate[pick] : head_inaccurate[pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_missing <= '0;
    end else begin
      ev_missing <= '0;
      if (take && take_missing) begin
        ev_missing[pick] <= 1'b1;
      end
    end
  end

  // Step through the taps, one a cycle, with the coefficient reads first
  logic [1:0] run_stream;
  logic [6:0] run_place;
  logic [1:0] run_pass;
  logic [5:0] run_tap;

  assign run_end = (run_pass == LAST_PASS) && (run_tap == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      run_stream  <= '0;
      run_place   <= '0;
      run_pass    <= '0;
      run_tap     <= '0;
      coef_phase  <= '0;
      coef_weight <= '0;
    end else if (take && !take_missing) begin
      running     <= 1'b1;
      run_stream  <= pick;
      run_place   <= head_place[pick];
      run_pass    <= '0;
      run_tap     <= '0;
      coef_phase  <= head_phase[pick];
      coef_weight <= head_weight[pick];
    end else if (running) begin
      run_tap <= run_tap + 6'd1;
      if (run_tap == 6'd63) begin
        run_pass <= run_pass + 2'd1;
      end
      if (run_end) begin
        running <= 1'b0;
      end
    end
  end

  assign coef_tap_valid = running;
  assign coef_tap       = run_tap;

  // Delay the taps to the history reads, three cycles behind
  logic [2:0]      delay_valid;
  logic [2:0]      delay_end;
  logic [1:0][1:0] delay_stream;
  logic [1:0][6:0] delay_place;
  logic [1:0][1:0] delay_pass;
  logic [1:0][5:0] delay_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_end   <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], running};
      delay_end   <= {delay_end[1:0], running && run_end};
    end
  end

  always_ff @(posedge clk) begin
    delay_stream <= {delay_stream[0], run_stream};
    delay_place  <= {delay_place[0], run_place};
    delay_pass   <= {delay_pass[0], run_pass};
    delay_tap    <= {delay_tap[0], run_tap};
  end

  // Address each bank that a lane reads in this pass
  logic [3:0]      read_next;
  logic [3:0][8:0] addr_next;

  always_comb begin
    logic [7:0] place_diff;
    logic [6:0] place;

    place_diff = {1'b0, delay_place[1]} - {2'b00, delay_tap[1]};
    if (place_diff[7]) begin
      place_diff = place_diff + 8'd80;
    end
    place = place_diff[6:0];

    for (int b = 0; b < 4; b++) begin
      logic [3:0] first;
      logic [1:0] offset;
      logic [3:0] chan;
      logic [8:0] base;

      first  = 4'(delay_pass[1] * LANES);
      offset = 2'(4'(b) - first);
      chan   = first + {2'b00, offset};
      base   = 9'(delay_stream[1] * 160) + (chan[2] ? 9'd80 : 9'd0);
      read_next[b] = delay_valid[1] && (int'(offset) < LANES) && (chan < 4'd8);
      addr_next[b] = base + {2'b00, place};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_read <= '0;
      hist_addr <= '0;
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last  <= 1'b0;
      tap_pass  <= '0;
    end else begin
      hist_read <= read_next;
      hist_addr <= addr_next;
      tap_valid <= delay_valid[1];
      tap_first <= delay_valid[1] && (delay_tap[1] == 6'd0);
      tap_last  <= delay_valid[1] && (delay_tap[1] == 6'd63);
      tap_pass  <= delay_pass[1];
    end
  end

  // Count the engine's cycles
  // A cycle counts when it issues a tap, or when a computable instant waits
  // right after such a cycle. The count is delayed to the history reads.
  logic       computable;
  logic       busy_issue;
  logic       busy_last;
  logic [2:0] busy_delay;

  assign computable = |(head_usable & ready & ~head_missing);
  assign busy_issue = running || (computable && busy_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_last         <= 1'b0;
      busy_delay        <= '0;
      ev_engine_busy    <= 1'b0;
      ev_engine_instant <= 1'b0;
    end else begin
      busy_last         <= busy_issue;
      busy_delay        <= {busy_delay[1:0], busy_issue};
      ev_engine_busy    <= busy_delay[2];
      ev_engine_instant <= delay_valid[2] && delay_end[2];
    end
  end

endmodule
