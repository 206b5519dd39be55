// Scaling stage

module src_scale #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   desc_load,
  input  logic [1:0]             desc_stream,
  input  logic [15:0]            desc_smpcnt,
  input  logic [1:0]             desc_sync,
  input  logic [2:0]             stream_flush,
  input  logic                   desc_missing,
  input  logic                   desc_old,
  input  logic                   desc_inaccurate,
  output logic                   scale_free,
  output logic                   scale_ready,
  input  logic                   tap_last,
  input  logic [1:0]             tap_pass,
  input  logic [LANES-1:0][47:0] lane_result,
  input  logic [2:0]             cfg_test,
  input  logic [575:0]           cfg_gain,
  input  logic [767:0]           cfg_offset,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [1:0]             res_stream,
  output logic [2:0]             res_chan,
  output logic [31:0]            res_value,
  output logic [31:0]            res_quality,
  output logic [15:0]            res_smpcnt,
  output logic [1:0]             res_smpsynch,
  output logic                   res_stale,
  output logic [2:0]             ev_overflow
);

  localparam logic [11:0] Q_INVALID      = 12'h001;
  localparam logic [11:0] Q_QUESTIONABLE = 12'h003;
  localparam logic [11:0] Q_OVERFLOW     = 12'h004;
  localparam logic [11:0] Q_FAILURE      = 12'h040;
  localparam logic [11:0] Q_OLD_DATA     = 12'h080;
  localparam logic [11:0] Q_INACCURATE   = 12'h200;
  localparam logic [11:0] Q_TEST         = 12'h800;

  localparam int         PASSES     = (8 + LANES - 1) / LANES;
  localparam int         LAST_FIRST = (PASSES - 1) * LANES;
  localparam logic [1:0] LAST_PASS  = 2'(PASSES - 1);

  // Delay the end of each pass to the cycle in which the lanes hold their sums
  logic [4:0]      pass_end;
  logic [4:0][1:0] pass_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end   <= '0;
      pass_index <= '0;
    end else begin
      pass_end   <= {pass_end[3:0], tap_last};
      pass_index <= {pass_index[3:0], tap_pass};
    end
  end

  // Instant being taken in, and the next one while its sums are computed
  logic       occupied;
  logic [3:0] next_chan;
  logic [1:0] in_stream;
  logic [15:0] in_smpcnt;
  logic [1:0] in_sync;
  logic       in_stale;
  logic       in_missing;
  logic       in_old;
  logic       in_inaccurate;
  logic       pending;
  logic [1:0] pending_stream;
  logic [15:0] pending_smpcnt;
  logic [1:0] pending_sync;
  logic       pending_stale;
  logic       pending_missing;
  logic       pending_old;
  logic       pending_inaccurate;
  logic [47:0] sums [8];
  logic [7:0] sum_ready;
  logic [7:0] sum_write;
  logic [7:0] sum_taken;
  logic       fill_set;
  logic       drain_set;

  // Channel c ends in pass c / LANES. The mask is built bit by bit, because
  // Yosys's read_slang kept only the first of several indexed writes in a loop.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      sum_write[c] = pass_end[4] && (int'(pass_index[4]) == c / LANES);
    end
  end

  // Filter sums, each clocked only when its lane delivers it
  // The channels of the last pass have two sets, used in turn by successive
  // instants. The next instant's last pass can then end while the last
  // channels of the one before still wait for the multiplier.
  for (genvar c = 0; c < 8; c++) begin : g_sum
    localparam int LANE = c % LANES;

    if (c < LAST_FIRST) begin : g_single
      logic        sum_clk;
      logic [47:0] sum_q;
      logic        present;

      clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (sum_write[c]),
        .scan_en (scan_en),
        .gclk    (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        sum_q <= lane_result[LANE];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          present <= 1'b0;
        end else begin
          present <= (present && !sum_taken[c]) || sum_write[c];
        end
      end

      assign sums[c]      = sum_q;
      assign sum_ready[c] = present;
    end else begin : g_double
      logic [1:0]       sum_clk;
      logic [1:0][47:0] sum_q;
      logic [1:0]       present;

      for (genvar k = 0; k < 2; k++) begin : g_set
        clock_gate u_sum_gate (
          .clk     (clk),
          .enable  (sum_write[c] && (fill_set == 1'(k))),
          .scan_en (scan_en),
          .gclk    (sum_clk[k])
        );

        always_ff @(posedge sum_clk[k]) begin
          sum_q[k] <= lane_result[LANE];
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            present[k] <= 1'b0;
          end else begin
            present[k] <= (present[k] && !(sum_taken[c] && (drain_set == 1'(k))))
                          || (sum_write[c] && (fill_set == 1'(k)));
          end
        end
      end

      assign sums[c]      = sum_q[drain_set];
      assign sum_ready[c] = present[drain_set];
    end
  end

  // Multiplier control
  logic        multiply_start;
  logic        multiply_busy;
  logic        multiply_done;
  logic [3:0]  multiply_count;
  logic        chan_invalid;
  logic        leave;
  logic        load_now;
  logic        promote;

  assign chan_invalid   = in_missing || in_old;
  // Old-data instants are computed too, so wait for their sums before freeing the stage
  assign multiply_start = occupied && !next_chan[3] && !multiply_busy && !multiply_done
                          && (in_missing || sum_ready[next_chan[2:0]]);
  assign leave          = multiply_start && (next_chan == 4'd7);
  assign load_now       = desc_load && (!occupied || leave);
  assign promote        = leave && pending;
  assign scale_free     = !occupied;

  // The next instant may start once every sum of the earlier passes has
  // entered the multiplier, because its own sums overwrite them
  assign scale_ready = !occupied
                       || (!pending && (in_missing || (next_chan >= 4'(LAST_FIRST))));

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      sum_taken[c] = multiply_start && !in_missing && (next_chan == 4'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_set  <= 1'b0;
      drain_set <= 1'b0;
    end else begin
      if (pass_end[4] && (pass_index[4] == LAST_PASS)) begin
        fill_set <= !fill_set;
      end
      if (sum_taken[7]) begin
        drain_set <= !drain_set;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (desc_load && !load_now) begin
      pending <= 1'b1;
    end else if (promote) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_load) begin
      pending_stream     <= desc_stream;
      pending_smpcnt     <= desc_smpcnt;
      pending_sync       <= desc_sync;
      pending_missing    <= desc_missing;
      pending_old        <= desc_old;
      pending_inaccurate <= desc_inaccurate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied      <= 1'b0;
      next_chan     <= '0;
      in_stream     <= '0;
      in_smpcnt     <= '0;
      in_sync       <= '0;
      in_missing    <= 1'b0;
      in_old        <= 1'b0;
      in_inaccurate <= 1'b0;
    end else begin
      if (load_now) begin
        occupied      <= 1'b1;
        next_chan     <= '0;
        in_stream     <= desc_stream;
        in_smpcnt     <= desc_smpcnt;
        in_sync       <= desc_sync;
        in_missing    <= desc_missing;
        in_old        <= desc_old;
        in_inaccurate <= desc_inaccurate;
      end else if (promote) begin
        next_chan     <= '0;
        in_stream     <= pending_stream;
        in_smpcnt     <= pending_smpcnt;
        in_sync       <= pending_sync;
        in_missing    <= pending_missing;
        in_old        <= pending_old;
        in_inaccurate <= pending_inaccurate;
      end else if (multiply_start) begin
        next_chan <= next_chan + 4'd1;
        if (next_chan == 4'd7) begin
          occupied <= 1'b0;
        end
      end
    end
  end

  // Mark the instant stale when its stream is flushed, and the waiting one too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_stale      <= 1'b0;
      pending_stale <= 1'b0;
    end else begin
      if (load_now) begin
        in_stale <= 1'b0;
      end else if (promote) begin
        in_stale <= pending_stale || stream_flush[pending_stream];
      end else if (stream_flush[in_stream]) begin
        in_stale <= 1'b1;
      end
      if (desc_load && !load_now) begin
        pending_stale <= 1'b0;
      end else if (stream_flush[pending_stream]) begin
        pending_stale <= 1'b1;
      end
    end
  end

  // Channel in the multiplier
  logic [1:0]  mul_stream;
  logic [2:0]  mul_chan;
  logic [15:0] mul_smpcnt;
  logic [1:0]  mul_sync;
  logic        mul_stale;
  logic        mul_missing;
  logic        mul_old;
  logic        mul_inaccurate;
  logic [33:0] mul_operand;
  logic [24:0] mul_gain;
  logic [31:0] mul_offset;
  logic [57:0] mul_product;
  logic        output_free;
  logic [4:0]  setting;

  assign setting     = {in_stream, 3'b000} + {2'b00, next_chan[2:0]};
  assign output_free = !res_valid || res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy  <= 1'b0;
      multiply_done  <= 1'b0;
      multiply_count <= '0;
    end else begin
      if (multiply_start) begin
        multiply_busy  <= !chan_invalid;
        multiply_done  <= chan_invalid;
        multiply_count <= 4'd11;
      end else if (multiply_busy) begin
        multiply_count <= multiply_count - 4'd1;
        if (multiply_count == 4'd0) begin
          multiply_busy <= 1'b0;
          multiply_done <= 1'b1;
        end
      end else if (multiply_done && output_free) begin
        multiply_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      mul_stale <= in_stale || stream_flush[in_stream];
    end else if (stream_flush[mul_stream]) begin
      mul_stale <= 1'b1;
    end
  end

  // One radix-4 Booth digit of the gain a cycle, most significant first
  logic [57:0] product_next;

  always_comb begin
    logic [2:0]  digit;
    logic        negate;
    logic [57:0] multiple;

    digit  = mul_gain[24:22];
    negate = digit[2] && !(digit[1] && digit[0]);
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: multiple = 58'($signed(mul_operand));
      3'b011, 3'b100:                 multiple = 58'($signed(mul_operand)) << 1;
      default:                        multiple = '0;
    endcase
    product_next = {mul_product[55:0], 1'b0, negate} + (multiple ^ {58{negate}});
  end

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      mul_stream     <= in_stream;
      mul_chan       <= next_chan[2:0];
      mul_smpcnt     <= in_smpcnt;
      mul_sync       <= in_sync;
      mul_missing    <= in_missing;
      mul_old        <= in_old;
      mul_inaccurate <= in_inaccurate;
      mul_operand    <= sums[next_chan[2:0]][47:14];
      mul_gain       <= {cfg_gain[24*setting +: 24], 1'b0};
      mul_offset     <= cfg_offset[32*setting +: 32];
      mul_product    <= '0;
    end else if (multiply_busy) begin
      mul_gain    <= {mul_gain[22:0], 2'b00};
      mul_product <= product_next;
    end
  end

  // Add the offset and saturate to INT32
  logic signed [42:0] value_wide;
  logic [31:0]        value;
  logic               overflow;
  logic [11:0]        quality;

  always_comb begin
    value_wide = $signed(mul_product[57:16]) + 43'($signed(mul_offset));
    overflow   = 1'b0;
    if (value_wide > 43'sh0_7FFF_FFFF) begin
      value    = 32'h7FFF_FFFF;
      overflow = 1'b1;
    end else if (value_wide < -43'sh0_8000_0000) begin
      value    = 32'h8000_0000;
      overflow = 1'b1;
    end else begin
      value = value_wide[31:0];
    end

    quality = '0;
    if (mul_missing) begin
      quality = Q_INVALID | Q_FAILURE;
    end else if (mul_old) begin
      quality = Q_INVALID | Q_OLD_DATA;
    end else if (overflow) begin
      quality = Q_QUESTIONABLE | Q_OVERFLOW;
    end
    if (mul_inaccurate) begin
      quality = quality | Q_INACCURATE;
      if (!mul_missing && !mul_old) begin
        quality = quality | Q_QUESTIONABLE;
      end
    end
    if (cfg_test[mul_stream]) begin
      quality = quality | Q_TEST;
    end
  end

  // Hold each result until the assembler takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_stream   <= '0;
      res_chan     <= '0;
      res_value    <= '0;
      res_quality  <= '0;
      res_smpcnt   <= '0;
      res_smpsynch <= '0;
      ev_overflow  <= '0;
    end else begin
      ev_overflow <= '0;
      if (multiply_done && output_free) begin
        res_valid    <= 1'b1;
        res_stream   <= mul_stream;
        res_chan     <= mul_chan;
        res_value    <= (mul_missing || mul_old) ? 32'd0 : value;
        res_quality  <= {20'd0, quality};
        res_smpcnt   <= mul_smpcnt;
        res_smpsynch <= mul_sync;
        if (overflow && !mul_missing && !mul_old) begin
          ev_overflow[mul_stream] <= 1'b1;
        end
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_stale <= 1'b0;
    end else if (multiply_done && output_free) begin
      res_stale <= mul_stale || stream_flush[mul_stream];
    end else if (stream_flush[res_stream]) begin
      res_stale <= 1'b1;
    end
  end

endmodule
