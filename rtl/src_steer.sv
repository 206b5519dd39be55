// Steering, grid and waiting instants

module src_steer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [61:0]       ptp_time,
  input  logic [1:0]        ptp_sync,
  input  logic [2:0]        cfg_en,
  input  logic [3:0]        cfg_kp,
  input  logic [3:0]        cfg_ki,
  input  logic [13:0]       cfg_latency,
  input  logic [2:0]        newest_valid,
  input  logic [2:0][6:0]   newest_place,
  input  logic [2:0][61:0]  newest_time,
  input  logic [2:0]        previous_valid,
  input  logic [2:0][6:0]   previous_place,
  input  logic [2:0][61:0]  previous_time,
  output logic [2:0]        head_valid,
  output logic [2:0]        head_missing,
  output logic [2:0]        head_inaccurate,
  output logic [2:0][1:0]   head_sync,
  output logic [2:0][15:0]  head_smpcnt,
  output logic [2:0][6:0]   head_place,
  output logic [2:0][4:0]   head_phase,
  output logic [2:0][11:0]  head_weight,
  input  logic [2:0]        take_head,
  output logic [2:0]        expired_valid,
  output logic [2:0]        expired_inaccurate,
  output logic [2:0][1:0]   expired_sync,
  output logic [2:0][15:0]  expired_smpcnt,
  input  logic [2:0]        take_expired,
  output logic [2:0]        stream_flush,
  output logic [2:0]        st_settled,
  output logic [2:0]        ev_reload,
  output logic              ev_time_step
);

  // Data path constants in 8.40 format
  localparam logic [46:0] NOMINAL      = 47'h014D_5555_5555;
  localparam logic [48:0] MODULUS      = 49'd80 << 40;
  localparam logic [48:0] STEP_SUM     = 49'(NOMINAL);
  localparam logic [48:0] STEP_WRAP    = 49'(NOMINAL) - MODULUS;
  localparam logic [47:0] GROUP_DELAY  = 48'h1FFC_0000_0000;
  localparam logic signed [45:0] TRIM_MIN   = 46'sh0080_0000_0000 - 46'sh014D_5555_5555;
  localparam logic signed [45:0] TRIM_MAX   = 46'sh0280_0000_0000 - 46'sh014D_5555_5555;
  localparam logic signed [44:0] INTEG_MIN  = -45'sh100_0000_0000;
  localparam logic signed [44:0] INTEG_MAX  = 45'sh100_0000_0000;
  localparam logic signed [48:0] RELOAD_LIMIT = 49'sh200_0000_0000;
  localparam logic signed [48:0] SETTLE_LIMIT = 49'sh4_0000_0000;
  localparam logic [6:0]  SETTLE_COUNT = 7'd64;
  localparam logic [19:0] DT3_MAX      = 20'hF_FFFF;

  // A stream whose newest sample is this old has lost its input. Its target
  // would run ahead far enough to alias in the ring, so it gets none.
  localparam logic [19:0] DT3_LOST     = 20'h1_0000;

  // Grid constants in thirds of a nanosecond
  localparam logic [31:0] GRID_T3      = 32'd31250;
  localparam logic [33:0] SECOND_T3    = 34'd3_000_000_000;
  localparam logic [16:0] LAST_INSTANT = 17'd95999;
  localparam logic [15:0] LAST_SMPCNT  = 16'd47999;
  localparam logic [16:0] HALF_SECOND  = 17'd48000;

  localparam int WAIT_LIMIT = 48;
  localparam int ROW_BITS   = 80;
  localparam int SLICE_BITS = 26;

  function automatic logic [97:0] carry_save_49(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
    logic [48:0] sum;
    logic [48:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [95:0] carry_save_48(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Stream enables and flushes

  logic [2:0] enable_q;
  logic [2:0] enable_change;
  logic       restart;
  logic [2:0] flush;

  assign enable_change = cfg_en ^ enable_q;
  assign flush         = enable_change | {3{restart}};

  // Send the flushes out one cycle late. An instant taken in the cycle of a
  // flush is then already held by the scaling stage, and none is taken after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q     <= '0;
      stream_flush <= '0;
    end else begin
      enable_q     <= cfg_en;
      stream_flush <= flush;
    end
  end

  // Grid instants

  typedef enum logic [2:0] {
    GRID_START,
    GRID_DIVIDE,
    GRID_ALIGN,
    GRID_SET,
    GRID_RUN
  } grid_state_t;

  grid_state_t grid_state;
  logic [2:0]  start_wait;
  logic [1:0]  settle_wait;
  logic [3:0]  busy_count;
  logic        busy;
  logic [31:0] grid_sec;
  logic [31:0] grid_sec_next;
  logic [31:0] grid_sec_prev;
  logic [31:0] grid_t3;
  logic [16:0] grid_instant;
  logic [15:0] grid_smpcnt;
  logic        fire;

  // Multiply nanoseconds by three
  logic [31:0] time_t3;
  logic [31:0] time_sec;
  logic [1:0]  time_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_t3   <= '0;
      time_sec  <= '0;
      time_sync <= '0;
    end else begin
      time_t3   <= {2'b00, ptp_time[29:0]} + {1'b0, ptp_time[29:0], 1'b0};
      time_sec  <= ptp_time[61:30];
      time_sync <= ptp_sync;
    end
  end

  // Compare with the next instant
  logic signed [33:0] compare_base;
  logic               compare_same;
  logic               compare_next;
  logic               compare_prev;
  logic [31:0]        compare_t3;
  logic [31:0]        compare_sec;
  logic [1:0]         compare_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_base <= '0;
      compare_same <= 1'b0;
      compare_next <= 1'b0;
      compare_prev <= 1'b0;
      compare_t3   <= '0;
      compare_sec  <= '0;
      compare_sync <= '0;
    end else begin
      compare_base <= $signed({2'b00, time_t3}) - $signed({2'b00, grid_t3});
      compare_same <= time_sec == grid_sec;
      compare_next <= time_sec == grid_sec_next;
      compare_prev <= time_sec == grid_sec_prev;
      compare_t3   <= time_t3;
      compare_sec  <= time_sec;
      compare_sync <= time_sync;
    end
  end

  // Decide on a firing or a restart
  logic reached;
  logic stepped;
  logic decide;

  always_comb begin
    reached = 1'b0;
    stepped = 1'b0;
    if (compare_same) begin
      reached = (compare_base >= 0) && (compare_base <= $signed({2'b00, GRID_T3}));
      stepped = (compare_base > $signed({2'b00, GRID_T3})) || (compare_base < -$signed({2'b00, GRID_T3}));
    end else if (compare_next) begin
      reached = compare_base <= $signed({2'b00, GRID_T3}) - $signed(SECOND_T3);
      stepped = !reached;
    end else if (compare_prev) begin
      stepped = compare_base < $signed(SECOND_T3) - $signed({2'b00, GRID_T3});
    end else begin
      stepped = 1'b1;
    end
  end

  assign decide  = (grid_state == GRID_RUN) && (settle_wait == 2'd0);
  assign fire    = decide && reached && !stepped && !busy;
  assign restart = decide && stepped;

  // Find the first instant at or after the time of a restart
  logic [31:0] divide_t3;
  logic [31:0] divide_sec;
  logic [16:0] divide_low;
  logic [16:0] divide_quotient;
  logic [14:0] divide_remainder;
  logic [4:0]  divide_count;
  logic [15:0] divide_trial;
  logic        divide_fits;
  logic        divide_round;
  logic        divide_up;
  logic [16:0] start_instant;

  assign divide_trial  = {divide_remainder, divide_low[16]};
  assign divide_fits   = divide_trial >= GRID_T3[15:0];
  assign divide_round  = divide_remainder != 15'd0;
  assign start_instant = divide_quotient + {16'd0, divide_round};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_state       <= GRID_START;
      start_wait       <= '0;
      settle_wait      <= '0;
      grid_sec         <= '0;
      grid_t3          <= '0;
      grid_instant     <= '0;
      grid_smpcnt      <= '0;
      divide_t3        <= '0;
      divide_sec       <= '0;
      divide_low       <= '0;
      divide_quotient  <= '0;
      divide_remainder <= '0;
      divide_count     <= '0;
      divide_up        <= 1'b0;
      ev_time_step     <= 1'b0;
    end else begin
      ev_time_step <= restart;
      if (settle_wait != 2'd0) begin
        settle_wait <= settle_wait - 2'd1;
      end
      case (grid_state)
        GRID_START: begin
          // Wait until the time pipeline holds real values
          start_wait <= start_wait + 3'd1;
          if (start_wait == 3'd7) begin
            divide_t3        <= compare_t3;
            divide_sec       <= compare_sec;
            divide_low       <= compare_t3[16:0];
            divide_remainder <= compare_t3[31:17];
            divide_quotient  <= '0;
            divide_count     <= 5'd17;
            grid_state       <= GRID_DIVIDE;
          end
        end
        GRID_DIVIDE: begin
          divide_low      <= {divide_low[15:0], 1'b0};
          divide_quotient <= {divide_quotient[15:0], divide_fits};
          if (divide_fits) begin
            divide_remainder <= 15'(divide_trial - GRID_T3[15:0]);
          end else begin
            divide_remainder <= divide_trial[14:0];
          end
          divide_count <= divide_count - 5'd1;
          if (divide_count == 5'd1) begin
            grid_state <= GRID_ALIGN;
          end
        end
        GRID_ALIGN: begin
          // Round the time down to a multiple of the grid period
          divide_t3       <= divide_t3 - {17'd0, divide_remainder};
          divide_quotient <= start_instant;
          divide_up       <= divide_round;
          grid_state      <= GRID_SET;
        end
        GRID_SET: begin
          settle_wait <= 2'd3;
          grid_state  <= GRID_RUN;
          if (divide_quotient > LAST_INSTANT) begin
            grid_instant <= '0;
            grid_smpcnt  <= '0;
            grid_t3      <= '0;
            grid_sec     <= divide_sec + 32'd1;
          end else begin
            grid_instant <= divide_quotient;
            grid_smpcnt  <= (divide_quotient >= HALF_SECOND) ? 16'(divide_quotient - HALF_SECOND) : divide_quotient[15:0];
            grid_t3      <= divide_t3 + (divide_up ? GRID_T3 : 32'd0);
            grid_sec     <= divide_sec;
          end
        end
        default: begin
          if (restart) begin
            divide_t3        <= compare_t3;
            divide_sec       <= compare_sec;
            divide_low       <= compare_t3[16:0];
            divide_remainder <= compare_t3[31:17];
            divide_quotient  <= '0;
            divide_count     <= 5'd17;
            grid_state       <= GRID_DIVIDE;
          end else if (fire) begin
            settle_wait <= 2'd3;
            if (grid_instant == LAST_INSTANT) begin
              grid_instant <= '0;
              grid_t3      <= '0;
              grid_sec     <= grid_sec + 32'd1;
            end else begin
              grid_instant <= grid_instant + 17'd1;
              grid_t3      <= grid_t3 + GRID_T3;
            end
            if (grid_smpcnt == LAST_SMPCNT) begin
              grid_smpcnt <= '0;
            end else begin
              grid_smpcnt <= grid_smpcnt + 16'd1;
            end
          end
        end
      endcase
    end
  end

  // Keep the neighbouring seconds one cycle behind, covered by settle_wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_sec_next <= 32'd1;
      grid_sec_prev <= '1;
    end else begin
      grid_sec_next <= grid_sec + 32'd1;
      grid_sec_prev <= grid_sec - 32'd1;
    end
  end

  // Hold off firings until the loop update of the last one is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (fire) begin
      busy_count <= 4'd11;
    end else if (busy_count != 4'd0) begin
      busy_count <= busy_count - 4'd1;
    end
  end

  assign busy = busy_count != 4'd0;

  // Accumulators and the one-cycle update

  logic [2:0][46:0]        acc;
  logic [2:0][41:0]        trim;
  logic [2:0][41:0]        integ;
  logic [2:0][6:0]         settle;
  logic [2:0]              reload_pending;
  logic [2:0][46:0]        acc_next;

  // Add the step and select the wrapped sum by its sign
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [48:0] acc_wide;
      logic [48:0] trim_wide;
      logic [97:0] sum_save;
      logic [97:0] wrap_save;
      logic [46:0] sum;
      // verilator lint_off UNUSEDSIGNAL
      logic [48:0] wrapped;
      // verilator lint_on UNUSEDSIGNAL

      acc_wide  = {2'b00, acc[s]};
      trim_wide = 49'($signed(trim[s]));
      sum_save  = carry_save_49(acc_wide, trim_wide, STEP_SUM);
      wrap_save = carry_save_49(acc_wide, trim_wide, STEP_WRAP);
      sum       = 47'(sum_save[48:0] + sum_save[97:49]);
      wrapped   = wrap_save[48:0] + wrap_save[97:49];
      acc_next[s] = wrapped[48] ? sum[46:0] : wrapped[46:0];
    end
  end

  // Record the fired instant
  logic [31:0]       fire_t3;
  logic [33:0]       fire_t3_next_second;
  logic [31:0]       fire_sec;
  logic [15:0]       fire_smpcnt;
  logic [1:0]        fire_sync;
  logic [2:0][46:0]  fire_acc;
  logic [2:0]        fire_settled;
  logic [2:0]        fire_enabled;
  logic [2:0]        fire_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_t3      <= '0;
      fire_t3_next_second <= '0;
      fire_sec     <= '0;
      fire_smpcnt  <= '0;
      fire_sync    <= '0;
      fire_acc     <= '0;
      fire_settled <= '0;
      fire_enabled <= '0;
    end else if (fire) begin
      fire_t3     <= grid_t3;
      fire_t3_next_second <= {2'b00, grid_t3} + SECOND_T3;
      fire_sec    <= grid_sec;
      fire_smpcnt <= grid_smpcnt;
      fire_sync   <= compare_sync;
      fire_acc    <= acc;
      fire_enabled <= cfg_en;
      for (int s = 0; s < 3; s++) begin
        fire_settled[s] <= settle[s] == SETTLE_COUNT;
      end
    end
  end

  // Mark a stream of the fired instant stale at every flush until the next firing.
  // Firings are held off until the loop has written back, so one flag a stream
  // covers the whole loop pipeline and the row push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_stale <= '0;
    end else if (fire) begin
      fire_stale <= flush;
    end else begin
      fire_stale <= fire_stale | flush;
    end
  end

  // Loop update, one stream a cycle through a shared pipeline

  logic       launch_valid;
  logic [1:0] launch_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid  <= 1'b0;
      launch_stream <= '0;
    end else if (fire) begin
      launch_valid  <= 1'b1;
      launch_stream <= 2'd0;
    end else if (launch_valid) begin
      launch_valid  <= launch_stream != 2'd2;
      launch_stream <= launch_stream + 2'd1;
    end
  end

  // Stage 1: subtract the seconds of both candidate samples and triple their nanoseconds
  logic             s1_valid;
  logic [1:0]       s1_stream;
  logic [1:0]       s1_known;
  logic [1:0][32:0] s1_sec_diff;
  logic [1:0][31:0] s1_time_t3;
  logic [1:0][6:0]  s1_place;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_stream <= launch_stream;
    for (int c = 0; c < 2; c++) begin
      logic [61:0] sample_time;

      sample_time    = (c == 0) ? newest_time[launch_stream] : previous_time[launch_stream];
      s1_known[c]    <= (c == 0) ? newest_valid[launch_stream] : previous_valid[launch_stream];
      s1_sec_diff[c] <= {1'b0, fire_sec} - {1'b0, sample_time[61:30]};
      s1_time_t3[c]  <= {2'b00, sample_time[29:0]} + {1'b0, sample_time[29:0], 1'b0};
      s1_place[c]    <= (c == 0) ? newest_place[launch_stream] : previous_place[launch_stream];
    end
  end

  // Stage 2: measure dt3 from the newest sample before the instant
  logic        s2_valid;
  logic [1:0]  s2_stream;
  logic        s2_target;
  logic [19:0] s2_dt3;
  logic [6:0]  s2_place;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0]       earlier;
    logic [1:0][19:0] distance;

    for (int c = 0; c < 2; c++) begin
      logic signed [33:0] diff_same;
      logic signed [33:0] diff_next;
      logic [32:0]        sec_diff;

      sec_diff  = s1_sec_diff[c];
      diff_same = $signed({2'b00, fire_t3}) - $signed({2'b00, s1_time_t3[c]});
      diff_next = $signed(fire_t3_next_second) - $signed({2'b00, s1_time_t3[c]});
      if (sec_diff == 33'd0) begin
        earlier[c]   = diff_same > 0;
        distance[c] = (diff_same > $signed({14'd0, DT3_MAX})) ? DT3_MAX : diff_same[19:0];
      end else if (sec_diff == 33'd1) begin
        earlier[c]   = diff_next > 0;
        distance[c] = (diff_next > $signed({14'd0, DT3_MAX})) ? DT3_MAX : diff_next[19:0];
      end else begin
        earlier[c]   = !sec_diff[32];
        distance[c] = DT3_MAX;
      end
      earlier[c] = earlier[c] && s1_known[c];
    end
    s2_stream <= s1_stream;
    s2_target <= earlier[0] ? (distance[0] < DT3_LOST) : (earlier[1] && (distance[1] < DT3_LOST));
    s2_dt3    <= earlier[0] ? distance[0] : distance[1];
    s2_place  <= earlier[0] ? s1_place[0] : s1_place[1];
  end

  // Stage 3: compress dt3 x RATE, the sample place, the group delay and the latency
  logic        s3_valid;
  logic [1:0]  s3_stream;
  logic        s3_target;
  logic [47:0] s3_sum;
  logic [47:0] s3_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  logic [16:0][47:0] target_rows;
  logic [11:0][47:0] level_a;
  logic [7:0][47:0]  level_b;
  logic [5:0][47:0]  level_c;
  logic [3:0][47:0]  level_d;
  logic [2:0][47:0]  level_e;
  logic [1:0][47:0]  level_f;

  always_comb begin
    // RATE = 45,812,984 has ones in bits 3-7, 10, 11, 16, 17, 19, 20, 21, 23 and 25
    target_rows[0]  = {28'd0, s2_dt3} << 3;
    target_rows[1]  = {28'd0, s2_dt3} << 4;
    target_rows[2]  = {28'd0, s2_dt3} << 5;
    target_rows[3]  = {28'd0, s2_dt3} << 6;
    target_rows[4]  = {28'd0, s2_dt3} << 7;
    target_rows[5]  = {28'd0, s2_dt3} << 10;
    target_rows[6]  = {28'd0, s2_dt3} << 11;
    target_rows[7]  = {28'd0, s2_dt3} << 16;
    target_rows[8]  = {28'd0, s2_dt3} << 17;
    target_rows[9]  = {28'd0, s2_dt3} << 19;
    target_rows[10] = {28'd0, s2_dt3} << 20;
    target_rows[11] = {28'd0, s2_dt3} << 21;
    target_rows[12] = {28'd0, s2_dt3} << 23;
    target_rows[13] = {28'd0, s2_dt3} << 25;
    target_rows[14] = {1'b0, s2_place, 40'd0};
    target_rows[15] = GROUP_DELAY;
    target_rows[16] = {4'd0, cfg_latency, 30'd0};

    for (int g = 0; g < 5; g++) begin
      {level_a[2*g+1], level_a[2*g]} = carry_save_48(target_rows[3*g], target_rows[3*g+1], target_rows[3*g+2]);
    end
    level_a[10] = target_rows[15];
    level_a[11] = target_rows[16];

    for (int g = 0; g < 4; g++) begin
      {level_b[2*g+1], level_b[2*g]} = carry_save_48(level_a[3*g], level_a[3*g+1], level_a[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level_c[2*g+1], level_c[2*g]} = carry_save_48(level_b[3*g], level_b[3*g+1], level_b[3*g+2]);
    end
    level_c[4] = level_b[6];
    level_c[5] = level_b[7];

    for (int g = 0; g < 2; g++) begin
      {level_d[2*g+1], level_d[2*g]} = carry_save_48(level_c[3*g], level_c[3*g+1], level_c[3*g+2]);
    end

    {level_e[1], level_e[0]} = carry_save_48(level_d[0], level_d[1], level_d[2]);
    level_e[2] = level_d[3];

    {level_f[1], level_f[0]} = carry_save_48(level_e[0], level_e[1], level_e[2]);
  end

  always_ff @(posedge clk) begin
    s3_stream <= s2_stream;
    s3_target <= s2_target;
    s3_sum    <= level_f[0];
    s3_carry  <= level_f[1];
  end

  // Stage 4: add the two rows
  logic        s4_valid;
  logic [1:0]  s4_stream;
  logic        s4_target;
  logic [47:0] s4_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_stream <= s3_stream;
    s4_target <= s3_target;
    s4_raw    <= s3_sum + s3_carry;
  end

  // Stage 5: wrap the target to the ring
  logic        s5_valid;
  logic [1:0]  s5_stream;
  logic        s5_target;
  logic [46:0] s5_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] whole;

    whole = s4_raw[47:40];
    if (whole >= 8'd160) begin
      whole = whole - 8'd160;
    end else if (whole >= 8'd80) begin
      whole = whole - 8'd80;
    end
    s5_stream   <= s4_stream;
    s5_target   <= s4_target;
    s5_position <= {whole[6:0], s4_raw[39:0]};
  end

  // Stage 6: subtract the target and form the reloaded accumulator
  logic        s6_valid;
  logic [1:0]  s6_stream;
  logic        s6_target;
  logic [46:23] s6_position;
  logic [48:0] s6_error;
  logic [47:0] s6_reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_stream   <= s5_stream;
    s6_target   <= s5_target;
    s6_position <= s5_position[46:23];
    s6_error    <= {2'b00, fire_acc[s5_stream]} - {2'b00, s5_position};
    s6_reload   <= {1'b0, s5_position} + {1'b0, NOMINAL};
  end

  // Stage 7: wrap the error, decide on a reload and shift by the gains
  logic        s7_valid;
  logic [1:0]  s7_stream;
  logic        s7_target;
  logic        s7_reload;
  logic        s7_settle;
  logic [46:23] s7_position;
  logic [46:0] s7_acc;
  logic [43:0] s7_integral;
  logic [43:0] s7_proportional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [8:0]  whole;
    logic signed [48:0] error;
    logic [7:0]         reload_whole;

    whole = $signed(s6_error[48:40]);
    if (whole >= 9'sd40) begin
      whole = whole - 9'sd80;
    end else if (whole < -9'sd40) begin
      whole = whole + 9'sd80;
    end
    error = $signed({whole, s6_error[39:0]});

    reload_whole = s6_reload[47:40];
    if (reload_whole >= 8'd80) begin
      reload_whole = reload_whole - 8'd80;
    end

    s7_stream       <= s6_stream;
    s7_target       <= s6_target;
    s7_position     <= s6_position;
    s7_reload       <= s6_target && (reload_pending[s6_stream] || (error > RELOAD_LIMIT) || (error < -RELOAD_LIMIT));
    s7_settle       <= (error < SETTLE_LIMIT) && (error > -SETTLE_LIMIT);
    s7_acc          <= {reload_whole[6:0], s6_reload[39:0]};
    s7_integral     <= 44'(error >>> cfg_ki);
    s7_proportional <= 44'(error >>> cfg_kp);
  end

  // Stage 8: update and clamp the integral
  logic        s8_valid;
  logic [1:0]  s8_stream;
  logic        s8_target;
  logic        s8_reload;
  logic        s8_settle;
  logic [46:23] s8_position;
  logic [46:0] s8_acc;
  logic [43:0] s8_proportional;
  logic [41:0] s8_integ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [44:0] total;

    total = 45'($signed(integ[s7_stream])) + 45'($signed(s7_integral));
    if (total > INTEG_MAX) begin
      total = INTEG_MAX;
    end else if (total < INTEG_MIN) begin
      total = INTEG_MIN;
    end
    s8_stream       <= s7_stream;
    s8_target       <= s7_target;
    s8_reload       <= s7_reload;
    s8_settle       <= s7_settle;
    s8_position     <= s7_position;
    s8_acc          <= s7_acc;
    s8_proportional <= s7_proportional;
    s8_integ        <= total[41:0];
  end

  // Stage 9: clamp the trim and write the state back
  logic signed [45:0] trim_total;
  logic [41:0]        trim_new;
  logic               write_back;
  logic [46:23]       instant_position;
  // verilator lint_off UNUSEDSIGNAL
  logic [46:0]        fired_acc;
  // verilator lint_on UNUSEDSIGNAL
  logic [SLICE_BITS-1:0] slice;

  always_comb begin
    logic [95:0] trim_save;
    logic [45:0] trim_sum;

    // Negate both terms as inverted operands plus two
    trim_save  = carry_save_48(~{{4{s8_proportional[43]}}, s8_proportional},
                               ~{{6{s8_integ[41]}}, s8_integ},
                               48'd2);
    trim_sum   = 46'(trim_save[47:0] + trim_save[95:48]);
    trim_total = $signed(trim_sum);
    if (trim_total > TRIM_MAX) begin
      trim_new = TRIM_MAX[41:0];
    end else if (trim_total < TRIM_MIN) begin
      trim_new = TRIM_MIN[41:0];
    end else begin
      trim_new = trim_total[41:0];
    end

    write_back       = s8_valid && fire_enabled[s8_stream] && cfg_en[s8_stream]
                       && !fire_stale[s8_stream] && !flush[s8_stream];
    fired_acc        = fire_acc[s8_stream];
    instant_position = s8_reload ? s8_position : fired_acc[46:23];
    slice = {!s8_target,
             s8_reload || !fire_settled[s8_stream],
             instant_position[46:40],
             instant_position[39:35],
             instant_position[34:23]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc            <= '0;
      trim           <= '0;
      integ          <= '0;
      settle         <= '0;
      reload_pending <= '1;
      ev_reload      <= '0;
    end else begin
      ev_reload <= '0;
      for (int s = 0; s < 3; s++) begin
        if (!cfg_en[s]) begin
          acc[s]            <= '0;
          trim[s]           <= '0;
          integ[s]          <= '0;
          settle[s]         <= '0;
          reload_pending[s] <= 1'b1;
        end else if (write_back && (s8_stream == 2'(s)) && s8_target) begin
          if (s8_reload) begin
            acc[s]            <= s8_acc;
            trim[s]           <= '0;
            integ[s]          <= '0;
            settle[s]         <= '0;
            reload_pending[s] <= 1'b0;
            ev_reload[s]      <= 1'b1;
          end else begin
            trim[s]  <= trim_new;
            integ[s] <= s8_integ;
            if (!s8_settle) begin
              settle[s] <= '0;
            end else if (settle[s] != SETTLE_COUNT) begin
              settle[s] <= settle[s] + 7'd1;
            end
          end
        end else if (fire) begin
          acc[s] <= acc_next[s];
        end
        if (restart) begin
          reload_pending[s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      st_settled[s] = cfg_en[s] && (settle[s] == SETTLE_COUNT);
    end
  end

  // Waiting instants, one row of all three streams per firing

  logic [1:0][SLICE_BITS-1:0] slice_hold;
  logic [1:0]                 slice_hold_valid;
  logic [2:0]                 push;
  logic                       row_push;
  logic [ROW_BITS-1:0]        row_data;
  logic [5:0]                 write_row;
  logic [ROW_BITS-1:0]        queue_row [WAIT_LIMIT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_hold_valid <= '0;
    end else if (s8_valid && (s8_stream != 2'd2)) begin
      slice_hold_valid[s8_stream[0]] <= write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid && (s8_stream != 2'd2)) begin
      slice_hold[s8_stream[0]] <= slice;
    end
  end

  assign row_push = s8_valid && (s8_stream == 2'd2);
  always_comb begin
    push[2] = row_push && write_back;
    for (int s = 0; s < 2; s++) begin
      push[s] = row_push && slice_hold_valid[s] && cfg_en[s]
                && !fire_stale[s] && !flush[s];
    end
  end
  assign row_data = {fire_sync, slice, slice_hold[1], slice_hold[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
    end else if (row_push) begin
      write_row <= (write_row == 6'(WAIT_LIMIT - 1)) ? 6'd0 : write_row + 6'd1;
    end
  end

  for (genvar r = 0; r < WAIT_LIMIT; r++) begin : g_row
    logic row_clk;

    clock_gate u_row_gate (
      .clk     (clk),
      .enable  (row_push && (write_row == 6'(r))),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    logic [ROW_BITS-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= row_data;
    end

    assign queue_row[r] = row_q;
  end

  // Per stream head, count and the expired instant
  logic [2:0][5:0]  head_row;
  logic [2:0][5:0]  queue_count;

  for (genvar s = 0; s < 3; s++) begin : g_stream
    // Each stream reads its own slice and the shared sync field
    // verilator lint_off UNUSEDSIGNAL
    logic [ROW_BITS-1:0]   row;
    // verilator lint_on UNUSEDSIGNAL
    logic [SLICE_BITS-1:0] head_slice;
    logic                  expire;
    logic                  remove;
    logic [5:0]            remaining;
    logic [5:0]            next_row;

    logic [SLICE_BITS+1:0] head_q;
    logic                  head_fresh;

    assign row        = queue_row[head_row[s]];
    assign head_slice = row[SLICE_BITS*s +: SLICE_BITS];

    // Show the engine a registered copy of the head, hidden for the cycle after it changes
    always_ff @(posedge clk) begin
      head_q <= {row[79:78], head_slice};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_fresh <= 1'b0;
      end else begin
        head_fresh <= !(remove || push[s] || flush[s]);
      end
    end

    assign head_valid[s]      = (queue_count[s] != 6'd0) && head_fresh;
    assign head_missing[s]    = head_q[25];
    assign head_inaccurate[s] = head_q[24];
    assign head_place[s]      = head_q[23:17];
    assign head_phase[s]      = head_q[16:12];
    assign head_weight[s]     = head_q[11:0];
    assign head_sync[s]       = head_q[27:26];

    // Publish the oldest instant once WAIT_LIMIT later instants have fired
    assign expire    = push[s] && (queue_count[s] == 6'(WAIT_LIMIT)) && !take_head[s];
    assign remove    = take_head[s] || expire;
    assign remaining = queue_count[s] - {5'd0, remove};
    assign next_row  = (head_row[s] == 6'(WAIT_LIMIT - 1)) ? 6'd0 : head_row[s] + 6'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[s]        <= '0;
        head_row[s]           <= '0;
        head_smpcnt[s]        <= '0;
        expired_valid[s]      <= 1'b0;
        expired_inaccurate[s] <= 1'b0;
        expired_sync[s]       <= '0;
        expired_smpcnt[s]     <= '0;
      end else if (flush[s]) begin
        queue_count[s]   <= '0;
        expired_valid[s] <= 1'b0;
      end else begin
        queue_count[s] <= remaining + {5'd0, push[s]};
        if (remaining == 6'd0) begin
          head_row[s]    <= write_row;
          head_smpcnt[s] <= fire_smpcnt;
        end else if (remove) begin
          head_row[s]    <= next_row;
          head_smpcnt[s] <= (head_smpcnt[s] == LAST_SMPCNT) ? 16'd0 : head_smpcnt[s] + 16'd1;
        end
        if (expire) begin
          expired_valid[s]      <= 1'b1;
          expired_inaccurate[s] <= head_slice[24];
          expired_sync[s]       <= row[79:78];
          expired_smpcnt[s]     <= head_smpcnt[s];
        end else if (take_expired[s]) begin
          expired_valid[s] <= 1'b0;
        end
      end
    end
  end

endmodule
