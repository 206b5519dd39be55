// Sample input stage

module src_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             smp0_valid,
  input  logic [2:0]       smp0_chan,
  input  logic [23:0]      smp0_data,
  input  logic             smp1_valid,
  input  logic [2:0]       smp1_chan,
  input  logic [23:0]      smp1_data,
  input  logic             smp2_valid,
  input  logic [2:0]       smp2_chan,
  input  logic [23:0]      smp2_data,
  input  logic [61:0]      ptp_time,
  input  logic [61:0]      ptp_early,
  input  logic [2:0]       cfg_en,
  input  logic [3:0]       engine_read,
  input  logic [3:0][8:0]  engine_addr,
  output logic [3:0]       hist_cs,
  output logic [3:0]       hist_we,
  output logic [3:0][8:0]  hist_addr,
  output logic [3:0][31:0] hist_wdata,
  output logic             queue_low,
  output logic [2:0]       newest_valid,
  output logic [2:0][6:0]  newest_place,
  output logic [2:0][61:0] newest_time,
  output logic [2:0]       previous_valid,
  output logic [2:0][6:0]  previous_place,
  output logic [2:0][61:0] previous_time,
  output logic [2:0]       written_valid,
  output logic [2:0][6:0]  written_place,
  output logic [2:0][7:0]  run_length,
  output logic [2:0]       st_primed,
  output logic [2:0]       st_input_ok
);

  localparam int          DEPTH  = 4;
  localparam logic [6:0]  LAST   = 7'd79;
  localparam logic [30:0] GAP    = 31'd12000;
  localparam logic [30:0] SECOND = 31'd1_000_000_000;

  // Time of the aligned word
  logic [31:0] now_sec;
  logic [29:0] now_ns;

  assign now_sec = ptp_time[61:30];
  assign now_ns  = ptp_time[29:0];

  // Sample ports by stream
  logic [2:0]  port_valid;
  logic [2:0]  port_chan [3];
  logic [23:0] port_data [3];

  assign port_valid   = {smp2_valid, smp1_valid, smp0_valid};
  assign port_chan[0] = smp0_chan;
  assign port_chan[1] = smp1_chan;
  assign port_chan[2] = smp2_chan;
  assign port_data[0] = smp0_data;
  assign port_data[1] = smp1_data;
  assign port_data[2] = smp2_data;

  // Write queues, one for each stream and bank, indexed 4 x stream + bank
  logic [11:0] queue_filled;
  logic [11:0] queue_full;
  logic [11:0] queue_pop;
  logic [2:0]  queue_count_next [12];
  logic [31:0] queue_head [12];

  for (genvar s = 0; s < 3; s++) begin : g_stream

    // Register at the west edge and align with the time stage in two more stages
    logic [2:0]  delay_valid;
    logic [2:0]  delay_chan [3];
    logic [23:0] delay_data [3];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else begin
        delay_valid <= {delay_valid[1:0], port_valid[s]};
      end
    end

    always_ff @(posedge clk) begin
      delay_chan[0] <= port_chan[s];
      delay_data[0] <= port_data[s];
      delay_chan[1] <= delay_chan[0];
      delay_data[1] <= delay_data[0];
      delay_chan[2] <= delay_chan[1];
      delay_data[2] <= delay_data[1];
    end

    // Sample state
    logic        have_sample;
    logic        complete;
    logic        broken;
    logic [3:0]  next_chan;
    logic [6:0]  place;
    logic [7:0]  run_count;
    logic        previous_known;
    logic [61:0] newest_q;
    logic [61:0] previous_q;
    logic [6:0]  previous_place_q;

    // Decode the aligned word
    logic [2:0]  chan;
    logic        word;
    logic        start;
    logic        follow;
    logic        push;
    logic        complete_now;
    logic [1:0]  bank;
    logic [6:0]  start_place;
    logic [6:0]  word_place;
    logic [31:0] push_word;

    assign chan         = delay_chan[2];
    assign bank         = chan[1:0];
    assign word         = delay_valid[2] && cfg_en[s];
    assign start        = word && (chan == 3'd0);
    assign follow       = word && (chan != 3'd0) && have_sample && !complete && ({1'b0, chan} == next_chan);
    assign push         = (start || follow) && !queue_full[4 * s + int'(bank)];
    assign complete_now = follow && push && (chan == 3'd7) && !broken;

    // Place the word in the ring
    assign start_place = (!have_sample || (place == LAST)) ? 7'd0 : place + 7'd1;
    assign word_place  = start ? start_place : place;
    assign push_word   = {chan[2], word_place, delay_data[2]};

    // Check the gap to the previous sample one cycle ahead, with the time of the next cycle.
    // A sample that starts in between leaves gap_ok stale, but is incomplete then, so the run breaks anyway.
    logic [31:0] early_sec;
    logic [29:0] early_ns;
    logic [31:0] last_sec;
    logic [29:0] last_ns;
    logic [30:0] gap_same;
    logic [30:0] gap_next;
    logic        gap_ok;
    logic        run_continues;

    assign early_sec = ptp_early[61:30];
    assign early_ns  = ptp_early[29:0];
    assign last_sec  = newest_q[61:30];
    assign last_ns   = newest_q[29:0];
    assign gap_same  = {1'b0, early_ns} - {1'b0, last_ns};
    assign gap_next  = {1'b0, early_ns} + SECOND - {1'b0, last_ns};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap_ok <= 1'b0;
      end else if (early_sec == last_sec) begin
        gap_ok <= $signed(gap_same) <= $signed(GAP);
      end else if (early_sec == last_sec + 32'd1) begin
        gap_ok <= gap_next <= GAP;
      end else begin
        gap_ok <= early_sec < last_sec;
      end
    end

    assign run_continues = have_sample && complete && gap_ok;

    // Follow the sample rules, clearing the stream while it is disabled
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        have_sample    <= 1'b0;
        complete       <= 1'b0;
        broken         <= 1'b0;
        next_chan      <= '0;
        place          <= '0;
        previous_known <= 1'b0;
        run_count      <= '0;
      end else if (!cfg_en[s]) begin
        have_sample    <= 1'b0;
        complete       <= 1'b0;
        broken         <= 1'b0;
        next_chan      <= '0;
        place          <= '0;
        previous_known <= 1'b0;
        run_count      <= '0;
      end else if (start) begin
        have_sample    <= 1'b1;
        complete       <= 1'b0;
        broken         <= !push;
        next_chan      <= 4'd1;
        place          <= start_place;
        previous_known <= have_sample;
        if (!run_continues) begin
          run_count <= 8'd1;
        end else if (run_count != 8'hFF) begin
          run_count <= run_count + 8'd1;
        end
      end else if (word && have_sample) begin
        if (follow && push) begin
          next_chan <= next_chan + 4'd1;
          if (complete_now) begin
            complete <= 1'b1;
          end
        end else begin
          broken <= 1'b1;
        end
      end
    end

    // Sample times, clocked only when a sample starts
    logic time_clk;

    clock_gate u_time_gate (
      .clk     (clk),
      .enable  (start),
      .scan_en (scan_en),
      .gclk    (time_clk)
    );

    always_ff @(posedge time_clk) begin
      newest_q         <= {now_sec, now_ns};
      previous_q       <= newest_q;
      previous_place_q <= place;
    end

    assign newest_valid[s]   = have_sample;
    assign newest_place[s]   = place;
    assign newest_time[s]    = newest_q;
    assign previous_valid[s] = previous_known;
    assign previous_place[s] = previous_place_q;
    assign previous_time[s]  = previous_q;
    assign run_length[s]     = run_count;

    // Queue the word for its bank
    for (genvar b = 0; b < 4; b++) begin : g_queue
      logic [2:0]  count;
      logic [1:0]  write_ptr;
      logic [1:0]  read_ptr;
      logic        arrive;
      logic [31:0] entry [DEPTH];

      assign arrive = push && (bank == 2'(b));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count     <= '0;
          write_ptr <= '0;
          read_ptr  <= '0;
        end else begin
          count <= queue_count_next[4 * s + b];
          if (arrive) begin
            write_ptr <= write_ptr + 2'd1;
          end
          if (queue_pop[4 * s + b]) begin
            read_ptr <= read_ptr + 2'd1;
          end
        end
      end

      // Clock each entry only when it is filled
      for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        clock_gate u_entry_gate (
          .clk     (clk),
          .enable  (arrive && (write_ptr == 2'(i))),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        logic [31:0] entry_q;

        always_ff @(posedge entry_clk) begin
          entry_q <= push_word;
        end

        assign entry[i] = entry_q;
      end

      assign queue_count_next[4 * s + b] = count + {2'd0, arrive} - {2'd0, queue_pop[4 * s + b]};
      assign queue_filled[4 * s + b]     = count != 3'd0;
      assign queue_full[4 * s + b]       = count == 3'(DEPTH);
      assign queue_head[4 * s + b]       = entry[read_ptr];
    end

    // Track the newest complete sample until its words leave the queues
    logic       pending_valid;
    logic [6:0] pending_place;
    logic [2:0] pending_count [4];
    logic       written_now;
    logic       written_known;
    logic [6:0] written_place_q;

    assign written_now = pending_valid && (pending_count[0] == 3'd0) && (pending_count[1] == 3'd0)
                         && (pending_count[2] == 3'd0) && (pending_count[3] == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid   <= 1'b0;
        pending_place   <= '0;
        written_known   <= 1'b0;
        written_place_q <= '0;
        for (int b = 0; b < 4; b++) begin
          pending_count[b] <= '0;
        end
      end else if (!cfg_en[s]) begin
        pending_valid <= 1'b0;
        written_known <= 1'b0;
      end else begin
        if (complete_now) begin
          pending_valid <= 1'b1;
          pending_place <= place;
          for (int b = 0; b < 4; b++) begin
            pending_count[b] <= queue_count_next[4 * s + b];
          end
        end else if (written_now) begin
          pending_valid <= 1'b0;
        end else begin
          for (int b = 0; b < 4; b++) begin
            if (queue_pop[4 * s + b] && (pending_count[b] != 3'd0)) begin
              pending_count[b] <= pending_count[b] - 3'd1;
            end
          end
        end
        if (written_now) begin
          written_known   <= 1'b1;
          written_place_q <= pending_place;
        end
      end
    end

    assign written_valid[s] = written_known;
    assign written_place[s] = written_place_q;

    logic        written_clk;
    logic [61:0] written_time;

    clock_gate u_written_gate (
      .clk     (clk),
      .enable  (written_now),
      .scan_en (scan_en),
      .gclk    (written_clk)
    );

    always_ff @(posedge written_clk) begin
      written_time <= {now_sec, now_ns};
    end

    // Status levels
    logic [31:0] age_sec;
    logic [29:0] age_ns;
    logic [30:0] age_same;
    logic [30:0] age_next;
    logic        recent;
    logic        primed;
    logic        input_ok;

    assign age_sec  = written_time[61:30];
    assign age_ns   = written_time[29:0];
    assign age_same = {1'b0, now_ns} - {1'b0, age_ns};
    assign age_next = {1'b0, now_ns} + SECOND - {1'b0, age_ns};

    always_comb begin
      if (now_sec == age_sec) begin
        recent = $signed(age_same) < $signed(GAP);
      end else if (now_sec == age_sec + 32'd1) begin
        recent = age_next < GAP;
      end else begin
        recent = now_sec < age_sec;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        primed   <= 1'b0;
        input_ok <= 1'b0;
      end else begin
        input_ok <= cfg_en[s] && written_known && recent;
        primed   <= cfg_en[s] && have_sample
                    && ((complete && (run_count >= 8'd64)) || (run_count >= 8'd65));
      end
    end

    assign st_primed[s]   = primed;
    assign st_input_ok[s] = input_ok;
  end

  // Write each bank in the cycles that the engine leaves free, lower streams first
  for (genvar b = 0; b < 4; b++) begin : g_port
    logic        write;
    logic [1:0]  stream;
    logic [31:0] head;
    logic [8:0]  base;

    always_comb begin
      write  = 1'b0;
      stream = 2'd0;
      for (int s = 2; s >= 0; s--) begin
        if (queue_filled[4 * s + b]) begin
          write  = !engine_read[b];
          stream = 2'(s);
        end
      end
    end

    assign queue_pop[b]     = write && (stream == 2'd0);
    assign queue_pop[4 + b] = write && (stream == 2'd1);
    assign queue_pop[8 + b] = write && (stream == 2'd2);

    assign head          = queue_head[4 * int'(stream) + b];
    assign base          = (stream == 2'd0) ? 9'd0 : (stream == 2'd1) ? 9'd160 : 9'd320;
    assign hist_cs[b]    = engine_read[b] || write;
    assign hist_we[b]    = write;
    assign hist_addr[b]  = engine_read[b] ? engine_addr[b] : base + (head[31] ? 9'd80 : 9'd0) + {2'b00, head[30:24]};
    assign hist_wdata[b] = {8'h00, head[23:0]};
  end

  // Let the engine start an instant only while every queue is empty
  // The flag is registered from the queues' next counts. Each count takes its
  // next value in every cycle and resets to zero, so the register equals the
  // empty test of the present counts in every cycle, while the engine's start
  // decision no longer begins at the counts here (run record 023).
  logic queue_low_next;
  logic queue_low_q;

  always_comb begin
    queue_low_next = 1'b1;
    for (int q = 0; q < 12; q++) begin
      if (queue_count_next[q] != 3'd0) begin
        queue_low_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_low_q <= 1'b1;
    end else begin
      queue_low_q <= queue_low_next;
    end
  end

  assign queue_low = queue_low_q;

endmodule
