// Frame assembler

module src_assemble (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [1:0]   res_stream,
  input  logic [2:0]   res_chan,
  input  logic [31:0]  res_value,
  input  logic [31:0]  res_quality,
  input  logic [15:0]  res_smpcnt,
  input  logic [1:0]   res_smpsynch,
  input  logic         res_stale,
  input  logic [2:0]   stream_flush,
  input  logic [2:0]   cfg_en,
  input  logic [8:0]   cfg_noasdu,
  input  logic [2:0]   cfg_test,
  input  logic [17:0]  cfg_svid_len,
  input  logic [47:0]  cfg_appid,
  input  logic [47:0]  cfg_vlan,
  input  logic [143:0] cfg_dst_mac,
  input  logic [815:0] cfg_svid,
  input  logic [47:0]  cfg_src_mac,
  input  logic [31:0]  cfg_confrev,
  output logic [2:0]   ev_drop,
  output logic         frame_done,
  output logic [2:0]   frame_slot,
  output logic [6:0]   frame_words,
  output logic [3:0]   frame_last_keep,
  input  logic [7:0]   slot_busy,
  output logic         wr_req,
  output logic         wr_bank,
  output logic [8:0]   wr_addr,
  output logic [31:0]  wr_data,
  output logic [3:0]   wr_mask,
  input  logic         wr_gnt
);

  localparam int STREAMS = 3;

  // Sequencer steps, one chunk of up to four octets each
  localparam logic [5:0] STEP_MAC_0      = 6'd0;
  localparam logic [5:0] STEP_MAC_1      = 6'd1;
  localparam logic [5:0] STEP_MAC_2      = 6'd2;
  localparam logic [5:0] STEP_VLAN       = 6'd3;
  localparam logic [5:0] STEP_APPID      = 6'd4;
  localparam logic [5:0] STEP_LENGTH     = 6'd5;
  localparam logic [5:0] STEP_SAV_TAG    = 6'd6;
  localparam logic [5:0] STEP_SAV_LENGTH = 6'd7;
  localparam logic [5:0] STEP_NOASDU     = 6'd8;
  localparam logic [5:0] STEP_SEQ_LENGTH = 6'd9;
  localparam logic [5:0] STEP_ASDU       = 6'd10;
  localparam logic [5:0] STEP_SVID       = 6'd11;
  localparam logic [5:0] STEP_SMPCNT     = 6'd20;
  localparam logic [5:0] STEP_CONFREV    = 6'd21;
  localparam logic [5:0] STEP_SMPSYNCH   = 6'd22;
  localparam logic [5:0] STEP_SEQDATA    = 6'd23;
  localparam logic [5:0] STEP_VALUES     = 6'd24;
  localparam logic [5:0] STEP_LAST_VALUE = 6'd39;
  localparam logic [5:0] STEP_FLUSH      = 6'd40;

  // Keep mask of a count of octets
  function automatic logic [3:0] octet_mask(input logic [2:0] count);
    case (count)
      3'd0:    octet_mask = 4'b0000;
      3'd1:    octet_mask = 4'b1000;
      3'd2:    octet_mask = 4'b1100;
      3'd3:    octet_mask = 4'b1110;
      default: octet_mask = 4'b1111;
    endcase
  endfunction

  // Octets of a BER length in the shortest form
  function automatic logic [1:0] length_octets(input logic [8:0] length);
    if (length < 9'd128) begin
      length_octets = 2'd1;
    end else if (length < 9'd256) begin
      length_octets = 2'd2;
    end else begin
      length_octets = 2'd3;
    end
  endfunction

  // BER length, left-aligned
  function automatic logic [31:0] length_chunk(input logic [8:0] length, input logic [1:0] octets);
    case (octets)
      2'd1:    length_chunk = {length[7:0], 24'd0};
      2'd2:    length_chunk = {8'h81, length[7:0], 16'd0};
      default: length_chunk = {8'h82, 7'd0, length, 8'd0};
    endcase
  endfunction

  // Residue modulo 3, from the base-4 digits
  function automatic logic [1:0] modulo_3(input logic [15:0] value);
    logic [4:0] digit_sum;
    logic [2:0] folded;
    digit_sum = '0;
    for (int i = 0; i < 8; i++) begin
      digit_sum = digit_sum + {3'd0, value[2 * i +: 2]};
    end
    folded = {2'd0, digit_sum[4]} + {1'd0, digit_sum[3:2]} + {1'd0, digit_sum[1:0]};
    case (folded)
      3'd1, 3'd4, 3'd7: modulo_3 = 2'd1;
      3'd2, 3'd5:       modulo_3 = 2'd2;
      default:          modulo_3 = 2'd0;
    endcase
  endfunction

  // Index of the lowest free slot of a bank, 3 when slots 0 to 2 are taken
  function automatic logic [1:0] lowest_free(input logic [2:0] free);
    if (free[0]) begin
      lowest_free = 2'd0;
    end else if (free[1]) begin
      lowest_free = 2'd1;
    end else if (free[2]) begin
      lowest_free = 2'd2;
    end else begin
      lowest_free = 2'd3;
    end
  endfunction

  // Configuration by stream
  logic [2:0]   noasdu [STREAMS];
  logic [5:0]   svid_len [STREAMS];
  logic [15:0]  appid [STREAMS];
  logic [15:0]  vlan [STREAMS];
  logic [47:0]  dst_mac [STREAMS];
  logic [31:0]  svid [STREAMS][9];

  for (genvar s = 0; s < STREAMS; s++) begin : g_config
    assign noasdu[s]   = cfg_noasdu[3 * s +: 3];
    assign svid_len[s] = cfg_svid_len[6 * s +: 6];
    assign appid[s]    = cfg_appid[16 * s +: 16];
    assign vlan[s]     = cfg_vlan[16 * s +: 16];
    assign dst_mac[s]  = cfg_dst_mac[48 * s +: 48];
    assign svid[s][8]  = {cfg_svid[272 * s +: 16], 16'd0};

    for (genvar w = 0; w < 8; w++) begin : g_svid
      assign svid[s][w] = cfg_svid[272 * s + 240 - 32 * w +: 32];
    end
  end

  // Result buffers
  logic        write_buffer;
  logic        read_buffer;
  logic [1:0]  buffer_full;
  logic        buffer_release;
  logic        result_take;
  logic [2:0]  result_noasdu;
  logic [1:0]  result_phase;
  logic [63:0] result_pair [2][8];
  logic [1:0]  meta_stream [2];
  logic [15:0] meta_smpcnt [2];
  logic [1:0]  meta_smpsynch [2];
  logic        meta_stale [2];
  logic [1:0]  meta_phase [2];

  assign res_ready     = !buffer_full[write_buffer];
  assign result_take   = res_valid && res_ready;
  assign result_noasdu = noasdu[res_stream];

  // Find the instant's place in its frame
  always_comb begin
    case (result_noasdu)
      3'd2:    result_phase = {1'b0, res_smpcnt[0]};
      3'd3:    result_phase = modulo_3(res_smpcnt);
      3'd4:    result_phase = res_smpcnt[1:0];
      default: result_phase = 2'd0;
    endcase
  end

  // Register the flushes. A result taken in the cycle of stream_flush is not
  // marked yet, so flush_seen marks it in its buffer one cycle later.
  logic [2:0] flush_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= '0;
    end else begin
      flush_seen <= stream_flush;
    end
  end

  // Store the results of an instant
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [1:0]  stored_stream;
    logic [15:0] stored_smpcnt;
    logic [1:0]  stored_smpsynch;
    logic        stored_stale;
    logic [1:0]  stored_phase;

    always_ff @(posedge clk) begin
      if (result_take && write_buffer == 1'(b) && res_chan == 3'd0) begin
        stored_stream   <= res_stream;
        stored_smpcnt   <= res_smpcnt;
        stored_smpsynch <= res_smpsynch;
        stored_phase    <= result_phase;
      end
    end

    // Mark the instant stale when its stream is flushed
    always_ff @(posedge clk) begin
      if (result_take && write_buffer == 1'(b) && res_chan == 3'd0) begin
        stored_stale <= res_stale;
      end else if (flush_seen[stored_stream]) begin
        stored_stale <= 1'b1;
      end
    end

    assign meta_stream[b]   = stored_stream;
    assign meta_smpcnt[b]   = stored_smpcnt;
    assign meta_smpsynch[b] = stored_smpsynch;
    assign meta_stale[b]    = stored_stale;
    assign meta_phase[b]    = stored_phase;

    for (genvar c = 0; c < 8; c++) begin : g_channel
      logic [63:0] pair;

      always_ff @(posedge clk) begin
        if (result_take && write_buffer == 1'(b) && res_chan == 3'(c)) begin
          pair <= {res_value, res_quality};
        end
      end

      assign result_pair[b][c] = pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      read_buffer  <= 1'b0;
      buffer_full  <= '0;
    end else begin
      if (result_take && res_chan == 3'd7) begin
        buffer_full[write_buffer] <= 1'b1;
        write_buffer              <= !write_buffer;
      end
      if (buffer_release) begin
        buffer_full[read_buffer] <= 1'b0;
        read_buffer              <= !read_buffer;
      end
    end
  end

  // Sequencer and frame state
  logic        seq_busy;
  logic [5:0]  seq_step;
  logic [1:0]  seq_stream;
  logic [2:0]  seq_slot;
  logic        seq_last;
  logic [2:0]  active;
  logic [2:0]  stream_slot [STREAMS];
  logic [1:0]  next_phase [STREAMS];
  logic [7:0]  held;
  logic        last_bank;
  logic        advance;
  logic        abort;
  logic        step_end;
  logic [5:0]  step_next;
  logic [5:0]  svid_last_step;

  // Evaluate the waiting instant
  logic [1:0]  start_stream;
  logic [1:0]  start_phase;
  logic [2:0]  start_noasdu;
  logic        start_ready;
  logic        result_ok;
  logic        frame_open;
  logic        continue_frame;
  logic        start_frame;
  logic        allocate;
  logic        drop_frame;
  logic        abandon;
  logic [7:0]  slot_free;
  logic [3:0]  preferred_free;
  logic [2:0]  other_free;
  logic        free_bank;
  logic [2:0]  free_slot;

  assign start_stream   = meta_stream[read_buffer];
  assign start_phase    = meta_phase[read_buffer];
  assign start_noasdu   = noasdu[start_stream];
  assign start_ready    = !seq_busy && buffer_full[read_buffer];
  assign result_ok      = (start_stream != 2'd3) && !meta_stale[read_buffer] && !flush_seen[start_stream] && cfg_en[start_stream];
  assign frame_open     = active[start_stream] && !flush_seen[start_stream];
  assign continue_frame = result_ok && frame_open && (start_phase != 2'd0) && (start_phase == next_phase[start_stream]);
  assign start_frame    = result_ok && (start_phase == 2'd0);
  assign abandon        = start_ready && result_ok && frame_open && !continue_frame;

  // Choose a free slot, alternating banks
  assign slot_free      = ~(held | slot_busy);
  assign preferred_free = last_bank ? slot_free[3:0] : slot_free[7:4];
  assign other_free     = last_bank ? slot_free[6:4] : slot_free[2:0];
  assign free_bank      = (|preferred_free) ? !last_bank : last_bank;
  assign free_slot      = {free_bank, lowest_free((|preferred_free) ? preferred_free[2:0] : other_free)};
  assign allocate       = start_ready && start_frame && (|slot_free);
  assign drop_frame     = start_ready && start_frame && !(|slot_free);

  // Step through the frame
  assign advance        = !wr_req || wr_gnt;
  assign abort          = seq_busy && flush_seen[seq_stream];
  assign svid_last_step = STEP_ASDU + 6'((svid_len[seq_stream] + 6'd3) >> 2);

  always_comb begin
    step_end  = 1'b0;
    step_next = seq_step + 6'd1;
    if (seq_step >= STEP_SVID && seq_step < STEP_SMPCNT && seq_step == svid_last_step) begin
      step_next = STEP_SMPCNT;
    end
    if (seq_step == STEP_LAST_VALUE && !seq_last) begin
      step_end = 1'b1;
    end
    if (seq_step == STEP_FLUSH) begin
      step_end = 1'b1;
    end
  end

  assign buffer_release = (seq_busy && (abort || (advance && step_end))) || (start_ready && !allocate && !continue_frame);

  // Frame state updates
  logic [2:0] release_stream;
  logic [2:0] complete_stream;
  logic [7:0] release_mask;
  logic [7:0] done_mask;
  logic [7:0] allocate_mask;

  always_comb begin
    release_mask = '0;
    for (int s = 0; s < STREAMS; s++) begin
      release_stream[s]  = active[s] && (flush_seen[s] || (abandon && start_stream == 2'(s)));
      complete_stream[s] = seq_busy && !abort && advance && seq_step == STEP_FLUSH && seq_stream == 2'(s);
      if (release_stream[s]) begin
        release_mask[stream_slot[s]] = 1'b1;
      end
    end
    allocate_mask = '0;
    if (allocate) begin
      allocate_mask[free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_busy   <= 1'b0;
      seq_step   <= '0;
      seq_stream <= '0;
      seq_slot   <= '0;
      seq_last   <= 1'b0;
      active     <= '0;
      held       <= '0;
      last_bank  <= 1'b1;
      ev_drop    <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        stream_slot[s] <= '0;
        next_phase[s]  <= '0;
      end
    end else begin
      ev_drop <= '0;
      held    <= (held & ~release_mask & ~done_mask) | allocate_mask;
      active  <= active & ~release_stream & ~complete_stream;

      if (seq_busy) begin
        if (abort || (advance && step_end)) begin
          seq_busy <= 1'b0;
        end else if (advance) begin
          seq_step <= step_next;
        end
      end else if (start_ready) begin
        if (allocate || continue_frame) begin
          seq_busy                 <= 1'b1;
          seq_step                 <= allocate ? STEP_MAC_0 : STEP_ASDU;
          seq_stream               <= start_stream;
          seq_slot                 <= allocate ? free_slot : stream_slot[start_stream];
          seq_last                 <= ({1'b0, start_phase} == start_noasdu - 3'd1);
          next_phase[start_stream] <= start_phase + 2'd1;
        end
        if (allocate) begin
          active[start_stream]      <= 1'b1;
          stream_slot[start_stream] <= free_slot;
          last_bank                 <= free_slot[2];
        end
        if (drop_frame) begin
          ev_drop[start_stream] <= 1'b1;
        end
      end
    end
  end

  // Frame lengths of the current stream
  // The configuration is static while a stream is enabled, so these registers
  // settle three cycles after the stream changes, before the header needs them.
  logic [8:0] asdu_octets;
  logic [8:0] seq_length;
  logic [1:0] seq_octets;
  logic [8:0] sav_length;
  logic [1:0] sav_octets;
  logic [8:0] frame_length;

  assign asdu_octets = 9'd83 + {3'd0, svid_len[seq_stream]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_length   <= '0;
      seq_octets   <= 2'd1;
      sav_length   <= '0;
      sav_octets   <= 2'd1;
      frame_length <= '0;
    end else begin
      seq_length   <= (noasdu[seq_stream][0] ? asdu_octets : 9'd0) + (noasdu[seq_stream][1] ? {asdu_octets[7:0], 1'b0} : 9'd0) + (noasdu[seq_stream][2] ? {asdu_octets[6:0], 2'b0} : 9'd0);
      seq_octets   <= length_octets(seq_length);
      sav_length   <= seq_length + {7'd0, length_octets(seq_length)} + 9'd4;
      sav_octets   <= length_octets(sav_length);
      frame_length <= sav_length + {7'd0, length_octets(sav_length)} + 9'd9;
    end
  end

  // Build the chunk of the current step
  logic [31:0] chunk_data;
  logic [2:0]  chunk_count;
  logic [3:0]  svid_word;
  logic [7:0]  svid_remaining;
  logic [3:0]  value_index;
  logic [63:0] value_pair;
  logic [47:0] step_dst_mac;
  logic [5:0]  step_svid_len;

  assign step_dst_mac   = dst_mac[seq_stream];
  assign step_svid_len  = svid_len[seq_stream];
  assign svid_word      = 4'(seq_step - STEP_SVID);
  assign svid_remaining = {2'd0, step_svid_len} - {2'd0, svid_word, 2'd0};
  assign value_index    = 4'(seq_step - STEP_VALUES);
  assign value_pair     = result_pair[read_buffer][value_index[3:1]];

  always_comb begin
    chunk_count = 3'd4;
    chunk_data  = '0;
    case (seq_step)
      STEP_MAC_0:      chunk_data = step_dst_mac[47:16];
      STEP_MAC_1:      chunk_data = {step_dst_mac[15:0], cfg_src_mac[47:32]};
      STEP_MAC_2:      chunk_data = cfg_src_mac[31:0];
      STEP_VLAN:       chunk_data = {16'h8100, vlan[seq_stream]};
      STEP_APPID:      chunk_data = {16'h88BA, appid[seq_stream]};
      STEP_LENGTH:     chunk_data = {7'd0, frame_length, cfg_test[seq_stream], 15'd0};
      STEP_SAV_TAG: begin
        chunk_data  = {16'h0000, 8'h60, 8'h00};
        chunk_count = 3'd3;
      end
      STEP_SAV_LENGTH: begin
        chunk_data  = length_chunk(sav_length, sav_octets);
        chunk_count = {1'b0, sav_octets};
      end
      STEP_NOASDU:     chunk_data = {8'h80, 8'h01, 5'd0, noasdu[seq_stream], 8'hA2};
      STEP_SEQ_LENGTH: begin
        chunk_data  = length_chunk(seq_length, seq_octets);
        chunk_count = {1'b0, seq_octets};
      end
      STEP_ASDU:       chunk_data = {8'h30, 8'd81 + {2'd0, step_svid_len}, 8'h80, 2'd0, step_svid_len};
      STEP_SMPCNT:     chunk_data = {8'h82, 8'h02, meta_smpcnt[read_buffer]};
      STEP_CONFREV:    chunk_data = {8'h83, 8'h04, cfg_confrev[31:16]};
      STEP_SMPSYNCH:   chunk_data = {cfg_confrev[15:0], 8'h85, 8'h01};
      STEP_SEQDATA: begin
        chunk_data  = {6'd0, meta_smpsynch[read_buffer], 8'h87, 8'h40, 8'h00};
        chunk_count = 3'd3;
      end
      STEP_FLUSH:      chunk_count = 3'd0;
      default: begin
        if (seq_step >= STEP_VALUES) begin
          chunk_data = value_index[0] ? value_pair[31:0] : value_pair[63:32];
        end else begin
          chunk_data  = svid[seq_stream][svid_word];
          chunk_count = (svid_remaining > 8'd4) ? 3'd4 : svid_remaining[2:0];
        end
      end
    endcase
  end

  // Chunk register
  logic        chunk_valid_q;
  logic [31:0] chunk_data_q;
  logic [2:0]  chunk_count_q;
  logic        chunk_first_q;
  logic        chunk_flush_q;
  logic [1:0]  chunk_stream_q;
  logic [2:0]  chunk_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid_q  <= 1'b0;
      chunk_data_q   <= '0;
      chunk_count_q  <= '0;
      chunk_first_q  <= 1'b0;
      chunk_flush_q  <= 1'b0;
      chunk_stream_q <= '0;
      chunk_slot_q   <= '0;
    end else if (advance) begin
      chunk_valid_q  <= seq_busy && !abort;
      chunk_data_q   <= chunk_data;
      chunk_count_q  <= chunk_count;
      chunk_first_q  <= (seq_step == STEP_MAC_0);
      chunk_flush_q  <= (seq_step == STEP_FLUSH);
      chunk_stream_q <= seq_stream;
      chunk_slot_q   <= seq_slot;
    end
  end

  // Pack octets into words, one staging word per stream
  logic [23:0] pack_data [STREAMS];
  logic [1:0]  pack_count [STREAMS];
  logic [6:0]  pack_word [STREAMS];
  logic [23:0] prior_data;
  logic [1:0]  prior_count;
  logic [6:0]  prior_word;
  logic [31:0] chunk_masked;
  logic [55:0] joined;
  logic [2:0]  joined_count;
  logic        emit;
  logic [31:0] emit_data;
  logic        flush_now;

  assign prior_data   = chunk_first_q ? 24'd0 : pack_data[chunk_stream_q];
  assign prior_count  = chunk_first_q ? 2'd0 : pack_count[chunk_stream_q];
  assign prior_word   = chunk_first_q ? 7'd0 : pack_word[chunk_stream_q];
  assign chunk_masked = chunk_data_q & {{8{chunk_count_q > 3'd0}}, {8{chunk_count_q > 3'd1}}, {8{chunk_count_q > 3'd2}}, {8{chunk_count_q > 3'd3}}};
  assign joined       = {prior_data, 32'd0} | ({chunk_masked, 24'd0} >> {prior_count, 3'b000});
  assign joined_count = {1'b0, prior_count} + chunk_count_q;
  assign emit         = chunk_valid_q && (chunk_flush_q ? (prior_count != 2'd0) : (joined_count >= 3'd4));
  assign emit_data    = chunk_flush_q ? {prior_data, 8'd0} : joined[55:24];
  assign flush_now    = advance && chunk_valid_q && chunk_flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        pack_data[s]  <= '0;
        pack_count[s] <= '0;
        pack_word[s]  <= '0;
      end
    end else if (advance && chunk_valid_q && !chunk_flush_q) begin
      if (joined_count >= 3'd4) begin
        pack_data[chunk_stream_q]  <= joined[23:0];
        pack_count[chunk_stream_q] <= 2'(joined_count - 3'd4);
        pack_word[chunk_stream_q]  <= prior_word + 7'd1;
      end else begin
        pack_data[chunk_stream_q]  <= joined[55:32];
        pack_count[chunk_stream_q] <= joined_count[1:0];
        pack_word[chunk_stream_q]  <= prior_word;
      end
    end
  end

  // Write register
  logic wr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req  <= 1'b0;
      wr_bank <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      wr_last <= 1'b0;
    end else if (advance) begin
      wr_req  <= emit;
      wr_bank <= chunk_slot_q[2];
      wr_addr <= {chunk_slot_q[1:0], prior_word};
      wr_data <= emit_data;
      wr_last <= chunk_flush_q;
    end
  end

  assign wr_mask = 4'b1111;

  // Hand the complete frame to the sender
  // The pulse waits until the frame's last word is written, so that the
  // sender never reads a word of the frame before it is in the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done      <= 1'b0;
      frame_slot      <= '0;
      frame_words     <= '0;
      frame_last_keep <= '0;
    end else begin
      frame_done <= (flush_now && prior_count == 2'd0) || (wr_req && wr_gnt && wr_last);
      if (flush_now) begin
        frame_slot      <= chunk_slot_q;
        frame_words     <= prior_word + {6'd0, prior_count != 2'd0};
        frame_last_keep <= (prior_count == 2'd0) ? 4'b1111 : octet_mask({1'b0, prior_count});
      end
    end
  end

  always_comb begin
    done_mask = '0;
    if (frame_done) begin
      done_mask[frame_slot] = 1'b1;
    end
  end

endmodule
