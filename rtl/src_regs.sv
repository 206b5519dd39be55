// Core registers

module src_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         apb_req,
  input  logic         apb_req_write,
  input  logic [13:0]  apb_req_addr,
  input  logic [31:0]  apb_req_wdata,
  output logic         core_ack,
  output logic [31:0]  core_ack_rdata,
  output logic         core_ack_err,
  output logic         coef_req,
  output logic         coef_write,
  output logic [9:0]   coef_addr,
  output logic [31:0]  coef_wdata,
  input  logic         coef_done,
  input  logic [31:0]  coef_rdata,
  output logic [2:0]   cfg_en,
  output logic [3:0]   cfg_kp,
  output logic [3:0]   cfg_ki,
  output logic [13:0]  cfg_latency,
  output logic [31:0]  cfg_confrev,
  output logic [47:0]  cfg_src_mac,
  output logic [8:0]   cfg_noasdu,
  output logic [2:0]   cfg_test,
  output logic [17:0]  cfg_svid_len,
  output logic [47:0]  cfg_appid,
  output logic [47:0]  cfg_vlan,
  output logic [143:0] cfg_dst_mac,
  output logic [815:0] cfg_svid,
  output logic [575:0] cfg_gain,
  output logic [767:0] cfg_offset,
  input  logic [2:0]   st_settled,
  input  logic [2:0]   st_primed,
  input  logic [2:0]   st_input_ok,
  input  logic [2:0]   ev_drop,
  input  logic [2:0]   ev_reload,
  input  logic [2:0]   ev_missing,
  input  logic [2:0]   ev_overflow,
  input  logic         ev_time_step,
  input  logic         ev_engine_busy,
  input  logic         ev_engine_instant,
  output logic         irq
);

  localparam int STREAMS    = 3;
  localparam int CHANNELS   = 8;
  localparam int SVID_WORDS = 9;

  localparam logic [31:0] BLOCK_ID = 32'h4253_5243;

  // Global word addresses
  localparam logic [5:0] ADDR_ID              = 6'd0;
  localparam logic [5:0] ADDR_CTRL            = 6'd1;
  localparam logic [5:0] ADDR_STATUS          = 6'd2;
  localparam logic [5:0] ADDR_IRQ_STATUS      = 6'd3;
  localparam logic [5:0] ADDR_IRQ_ENABLE      = 6'd4;
  localparam logic [5:0] ADDR_LOOP            = 6'd5;
  localparam logic [5:0] ADDR_LATENCY         = 6'd6;
  localparam logic [5:0] ADDR_CONFREV         = 6'd7;
  localparam logic [5:0] ADDR_SRC_MAC_HI      = 6'd8;
  localparam logic [5:0] ADDR_SRC_MAC_LO      = 6'd9;
  localparam logic [5:0] ADDR_COEF_COUNT      = 6'd10;
  localparam logic [5:0] ADDR_ENGINE_CYCLES   = 6'd11;
  localparam logic [5:0] ADDR_ENGINE_INSTANTS = 6'd12;

  // Stream word offsets
  localparam logic [5:0] OFFSET_SCFG       = 6'd0;
  localparam logic [5:0] OFFSET_APPID      = 6'd1;
  localparam logic [5:0] OFFSET_VLAN       = 6'd2;
  localparam logic [5:0] OFFSET_DST_MAC_HI = 6'd3;
  localparam logic [5:0] OFFSET_DST_MAC_LO = 6'd4;
  localparam logic [5:0] OFFSET_DROPS      = 6'd5;
  localparam logic [5:0] OFFSET_SVID       = 6'd8;
  localparam logic [5:0] OFFSET_GAIN       = 6'd32;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    COEF,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        capture;
  logic        capture_clk;
  logic        write_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;
  logic        dropped;
  logic        ack_q;
  logic        ack_err_q;
  logic [31:0] ack_rdata_q;
  logic        coef_req_q;

  // Registered status and events
  logic [2:0]  settled_q;
  logic [2:0]  primed_q;
  logic [2:0]  input_ok_q;
  logic [12:0] irq_event_q;
  logic        engine_busy_q;
  logic        engine_instant_q;

  // Global registers
  logic [2:0]  ctrl_en;
  logic [12:0] irq_status;
  logic [12:0] irq_enable;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic [13:0] latency;
  logic [31:0] confrev;
  logic [15:0] src_mac_hi;
  logic [31:0] src_mac_lo;
  logic [10:0] coef_count;
  logic [31:0] engine_cycles;
  logic [31:0] engine_instants;
  logic        coef_valid;

  // Stream registers
  logic [2:0]  scfg_noasdu [STREAMS];
  logic        scfg_test [STREAMS];
  logic [5:0]  scfg_svid_len [STREAMS];
  logic [15:0] appid [STREAMS];
  logic [15:0] vlan [STREAMS];
  logic [15:0] dst_mac_hi [STREAMS];
  logic [31:0] dst_mac_lo [STREAMS];
  logic [15:0] drops [STREAMS];
  logic [31:0] svid_word [STREAMS][SVID_WORDS];
  logic [23:0] gain [STREAMS][CHANNELS];
  logic [31:0] offset [STREAMS][CHANNELS];

  // Decode
  logic        global_hit;
  logic        stream_hit;
  logic        coef_hit;
  logic [2:0]  stream_select;
  logic [1:0]  stream_index;
  logic [5:0]  stream_offset;
  logic        svid_hit;
  logic        gain_hit;
  logic        offset_hit;
  logic [3:0]  svid_index;
  logic [2:0]  channel_index;
  logic        access_err;
  logic [31:0] read_data;
  logic [31:0] global_read;
  logic [31:0] stream_read [STREAMS];
  logic        write_strobe;
  logic        global_write;
  logic        coef_commit;
  logic        coef_in_order;
  logic [2:0]  enable_rise;
  logic [12:0] irq_clear;

  // Synchronize the request
  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (req_sync)
  );

  // Capture the request
  assign capture = (state == IDLE) && req_sync;

  clock_gate u_cg_capture (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= apb_req_write;
      addr_q  <= apb_req_addr;
      wdata_q <= apb_req_wdata;
    end
  end

  // Decode the address
  assign global_hit    = (addr_q[13:6] == 8'd0) && (addr_q[5:0] <= ADDR_ENGINE_INSTANTS);
  assign stream_select = {addr_q[13:6] == 8'd3, addr_q[13:6] == 8'd2, addr_q[13:6] == 8'd1};
  assign stream_offset = addr_q[5:0];
  assign stream_hit    = (|stream_select) && ((stream_offset <= OFFSET_DROPS) || svid_hit || (stream_offset[5:4] == 2'b10));
  assign coef_hit      = (addr_q[13:10] == 4'b0010);
  assign stream_index  = {stream_select[2], stream_select[1]};
  assign svid_hit      = (stream_offset >= OFFSET_SVID) && (stream_offset < OFFSET_SVID + 6'(SVID_WORDS));
  assign gain_hit      = (stream_offset[5:4] == 2'b10) && !stream_offset[0];
  assign offset_hit    = (stream_offset[5:4] == 2'b10) && stream_offset[0];
  assign svid_index    = 4'(stream_offset - OFFSET_SVID);
  assign channel_index = stream_offset[3:1];
  assign coef_valid    = (coef_count == 11'd1024);

  // Check the access
  always_comb begin
    access_err = 1'b0;
    if (global_hit) begin
      if (write_q) begin
        case (addr_q[5:0])
          ADDR_ID,
          ADDR_STATUS,
          ADDR_COEF_COUNT,
          ADDR_ENGINE_CYCLES,
          ADDR_ENGINE_INSTANTS: access_err = 1'b1;
          ADDR_CTRL:            access_err = (|wdata_q[2:0]) && !coef_valid;
          ADDR_CONFREV,
          ADDR_SRC_MAC_HI,
          ADDR_SRC_MAC_LO:      access_err = |ctrl_en;
          default:              access_err = 1'b0;
        endcase
      end
    end else if (stream_hit) begin
      if (write_q) begin
        if (stream_offset == OFFSET_DROPS) begin
          access_err = 1'b1;
        end else if ((stream_offset < OFFSET_SVID) || svid_hit) begin
          access_err = |(ctrl_en & stream_select);
        end
      end
    end else if (coef_hit) begin
      access_err = write_q && (|ctrl_en);
    end else begin
      access_err = 1'b1;
    end
  end

  // Select the global read data
  always_comb begin
    case (addr_q[5:0])
      ADDR_ID:              global_read = BLOCK_ID;
      ADDR_CTRL:            global_read = {29'd0, ctrl_en};
      ADDR_STATUS:          global_read = {22'd0, input_ok_q, coef_valid, primed_q, settled_q};
      ADDR_IRQ_STATUS:      global_read = {19'd0, irq_status};
      ADDR_IRQ_ENABLE:      global_read = {19'd0, irq_enable};
      ADDR_LOOP:            global_read = {20'd0, loop_ki, 4'd0, loop_kp};
      ADDR_LATENCY:         global_read = {18'd0, latency};
      ADDR_CONFREV:         global_read = confrev;
      ADDR_SRC_MAC_HI:      global_read = {16'd0, src_mac_hi};
      ADDR_SRC_MAC_LO:      global_read = src_mac_lo;
      ADDR_COEF_COUNT:      global_read = {21'd0, coef_count};
      ADDR_ENGINE_CYCLES:   global_read = engine_cycles;
      ADDR_ENGINE_INSTANTS: global_read = engine_instants;
      default:              global_read = '0;
    endcase
  end

  // Select the stream read data
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_read
    always_comb begin
      if (svid_hit) begin
        stream_read[s] = svid_word[s][svid_index];
      end else if (gain_hit) begin
        stream_read[s] = {8'd0, gain[s][channel_index]};
      end else if (offset_hit) begin
        stream_read[s] = offset[s][channel_index];
      end else begin
        case (stream_offset)
          OFFSET_SCFG:       stream_read[s] = {10'd0, scfg_svid_len[s], 7'd0, scfg_test[s], 5'd0, scfg_noasdu[s]};
          OFFSET_APPID:      stream_read[s] = {16'd0, appid[s]};
          OFFSET_VLAN:       stream_read[s] = {16'd0, vlan[s]};
          OFFSET_DST_MAC_HI: stream_read[s] = {16'd0, dst_mac_hi[s]};
          OFFSET_DST_MAC_LO: stream_read[s] = dst_mac_lo[s];
          OFFSET_DROPS:      stream_read[s] = {16'd0, drops[s]};
          default:           stream_read[s] = '0;
        endcase
      end
    end
  end

  always_comb begin
    if (global_hit) begin
      read_data = global_read;
    end else if (stream_hit) begin
      read_data = stream_read[stream_index];
    end else begin
      read_data = '0;
    end
  end

  // Run the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      dropped     <= 1'b0;
      ack_q       <= 1'b0;
      ack_err_q   <= 1'b0;
      ack_rdata_q <= '0;
      coef_req_q  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (coef_hit && !access_err) begin
            coef_req_q <= 1'b1;
            dropped    <= 1'b0;
            state      <= COEF;
            if (write_q) begin
              ack_q       <= 1'b1;
              ack_err_q   <= 1'b0;
              ack_rdata_q <= '0;
            end
          end else begin
            ack_q       <= 1'b1;
            ack_err_q   <= access_err;
            ack_rdata_q <= (write_q || access_err) ? 32'd0 : read_data;
            state       <= ACK;
          end
        end

        // A coefficient write is acknowledged when it is committed, since the
        // coefficient port cannot withdraw it. A read is dropped when the
        // request has fallen at any time before the data returns.
        COEF: begin
          if (!req_sync) begin
            dropped <= 1'b1;
          end
          if (coef_done) begin
            coef_req_q <= 1'b0;
            if (write_q) begin
              state <= ACK;
            end else if (dropped || !req_sync) begin
              state <= IDLE;
            end else begin
              ack_q       <= 1'b1;
              ack_err_q   <= 1'b0;
              ack_rdata_q <= coef_rdata;
              state       <= ACK;
            end
          end
        end

        default: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_ack       = ack_q;
  assign core_ack_err   = ack_err_q;
  assign core_ack_rdata = ack_rdata_q;
  assign coef_req       = coef_req_q;
  assign coef_write     = write_q;
  assign coef_addr      = addr_q[9:0];
  assign coef_wdata     = wdata_q;

  // Decode the register write
  assign write_strobe  = (state == ACCESS) && req_sync && write_q && !access_err && !coef_hit;
  assign global_write  = write_strobe && global_hit;
  assign coef_commit   = (state == ACCESS) && req_sync && write_q && !access_err && coef_hit;
  assign coef_in_order = ({1'b0, addr_q[9:0]} == coef_count);
  assign enable_rise   = (global_write && addr_q[5:0] == ADDR_CTRL) ? (wdata_q[2:0] & ~ctrl_en) : 3'd0;
  assign irq_clear     = (global_write && addr_q[5:0] == ADDR_IRQ_STATUS) ? wdata_q[12:0] : 13'd0;

  // Register the status and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_q        <= '0;
      primed_q         <= '0;
      input_ok_q       <= '0;
      irq_event_q      <= '0;
      engine_busy_q    <= 1'b0;
      engine_instant_q <= 1'b0;
    end else begin
      settled_q        <= st_settled;
      primed_q         <= st_primed;
      input_ok_q       <= st_input_ok;
      irq_event_q      <= {ev_time_step, ev_overflow, ev_missing, ev_reload, ev_drop};
      engine_busy_q    <= ev_engine_busy;
      engine_instant_q <= ev_engine_instant;
    end
  end

  // Update the small global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_en    <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      loop_kp    <= 4'd4;
      loop_ki    <= 4'd10;
      latency    <= '0;
      coef_count <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event_q;
      if (global_write && addr_q[5:0] == ADDR_CTRL) begin
        ctrl_en <= wdata_q[2:0];
      end
      if (global_write && addr_q[5:0] == ADDR_IRQ_ENABLE) begin
        irq_enable <= wdata_q[12:0];
      end
      if (global_write && addr_q[5:0] == ADDR_LOOP) begin
        loop_kp <= wdata_q[3:0];
        loop_ki <= wdata_q[11:8];
      end
      if (global_write && addr_q[5:0] == ADDR_LATENCY) begin
        latency <= wdata_q[13:0];
      end
      if (coef_commit && coef_in_order) begin
        coef_count <= coef_count + 11'd1;
      end
    end
  end

  // Count engine cycles and instants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_cycles   <= '0;
      engine_instants <= '0;
    end else begin
      if (engine_busy_q) begin
        engine_cycles <= engine_cycles + 32'd1;
      end
      if (engine_instant_q) begin
        engine_instants <= engine_instants + 32'd1;
      end
    end
  end

  // Hold the wide global registers
  logic confrev_clk;
  logic src_mac_hi_clk;
  logic src_mac_lo_clk;

  clock_gate u_cg_confrev (
    .clk     (clk),
    .enable  (global_write && addr_q[5:0] == ADDR_CONFREV),
    .scan_en (scan_en),
    .gclk    (confrev_clk)
  );

  clock_gate u_cg_src_mac_hi (
    .clk     (clk),
    .enable  (global_write && addr_q[5:0] == ADDR_SRC_MAC_HI),
    .scan_en (scan_en),
    .gclk    (src_mac_hi_clk)
  );

  clock_gate u_cg_src_mac_lo (
    .clk     (clk),
    .enable  (global_write && addr_q[5:0] == ADDR_SRC_MAC_LO),
    .scan_en (scan_en),
    .gclk    (src_mac_lo_clk)
  );

  always_ff @(posedge confrev_clk or negedge rst_n) begin
    if (!rst_n) begin
      confrev <= 32'd1;
    end else begin
      confrev <= wdata_q;
    end
  end

  always_ff @(posedge src_mac_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      src_mac_hi <= '0;
    end else begin
      src_mac_hi <= wdata_q[15:0];
    end
  end

  always_ff @(posedge src_mac_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      src_mac_lo <= '0;
    end else begin
      src_mac_lo <= wdata_q;
    end
  end

  // Hold the stream registers
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic        stream_write;
    logic        appid_clk;
    logic        vlan_clk;
    logic        dst_mac_hi_clk;
    logic        dst_mac_lo_clk;
    logic [15:0] appid_word;
    logic [15:0] vlan_word;
    logic [15:0] dst_mac_hi_word;
    logic [31:0] dst_mac_lo_word;

    assign stream_write = write_strobe && stream_hit && stream_select[s];

    // Update the stream configuration and drop count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scfg_noasdu[s]   <= 3'd1;
        scfg_test[s]     <= 1'b0;
        scfg_svid_len[s] <= 6'd34;
        drops[s]         <= '0;
      end else begin
        if (stream_write && stream_offset == OFFSET_SCFG) begin
          scfg_noasdu[s]   <= wdata_q[2:0];
          scfg_test[s]     <= wdata_q[8];
          scfg_svid_len[s] <= wdata_q[21:16];
        end
        if (enable_rise[s]) begin
          drops[s] <= '0;
        end else if (irq_event_q[s] && drops[s] != 16'hFFFF) begin
          drops[s] <= drops[s] + 16'd1;
        end
      end
    end

    clock_gate u_cg_appid (
      .clk     (clk),
      .enable  (stream_write && stream_offset == OFFSET_APPID),
      .scan_en (scan_en),
      .gclk    (appid_clk)
    );

    clock_gate u_cg_vlan (
      .clk     (clk),
      .enable  (stream_write && stream_offset == OFFSET_VLAN),
      .scan_en (scan_en),
      .gclk    (vlan_clk)
    );

    clock_gate u_cg_dst_mac_hi (
      .clk     (clk),
      .enable  (stream_write && stream_offset == OFFSET_DST_MAC_HI),
      .scan_en (scan_en),
      .gclk    (dst_mac_hi_clk)
    );

    clock_gate u_cg_dst_mac_lo (
      .clk     (clk),
      .enable  (stream_write && stream_offset == OFFSET_DST_MAC_LO),
      .scan_en (scan_en),
      .gclk    (dst_mac_lo_clk)
    );

    always_ff @(posedge appid_clk or negedge rst_n) begin
      if (!rst_n) begin
        appid_word <= 16'h4000;
      end else begin
        appid_word <= wdata_q[15:0];
      end
    end

    always_ff @(posedge vlan_clk or negedge rst_n) begin
      if (!rst_n) begin
        vlan_word <= 16'h8000;
      end else begin
        vlan_word <= wdata_q[15:0];
      end
    end

    always_ff @(posedge dst_mac_hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        dst_mac_hi_word <= 16'h010C;
      end else begin
        dst_mac_hi_word <= wdata_q[15:0];
      end
    end

    always_ff @(posedge dst_mac_lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        dst_mac_lo_word <= 32'hCD04_0000;
      end else begin
        dst_mac_lo_word <= wdata_q;
      end
    end

    assign appid[s]      = appid_word;
    assign vlan[s]       = vlan_word;
    assign dst_mac_hi[s] = dst_mac_hi_word;
    assign dst_mac_lo[s] = dst_mac_lo_word;

    // Hold the svID words
    for (genvar i = 0; i < SVID_WORDS; i++) begin : g_svid
      logic        word_clk;
      logic [31:0] word;

      clock_gate u_cg (
        .clk     (clk),
        .enable  (stream_write && stream_offset == OFFSET_SVID + 6'(i)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= wdata_q;
        end
      end

      assign svid_word[s][i] = word;
    end

    // Hold the gains and offsets
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      logic        offset_clk;
      logic [23:0] gain_word;
      logic [31:0] offset_word;

      logic        gain_clk;

      clock_gate u_cg_gain (
        .clk     (clk),
        .enable  (stream_write && stream_offset == OFFSET_GAIN + 6'(2 * c)),
        .scan_en (scan_en),
        .gclk    (gain_clk)
      );

      always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
          gain_word <= 24'h01_0000;
        end else begin
          gain_word <= wdata_q[23:0];
        end
      end

      clock_gate u_cg_offset (
        .clk     (clk),
        .enable  (stream_write && stream_offset == OFFSET_GAIN + 6'(2 * c + 1)),
        .scan_en (scan_en),
        .gclk    (offset_clk)
      );

      always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
          offset_word <= '0;
        end else begin
          offset_word <= wdata_q;
        end
      end

      assign gain[s][c]   = gain_word;
      assign offset[s][c] = offset_word;

      assign cfg_gain[24 * (8 * s + c) +: 24]   = gain_word;
      assign cfg_offset[32 * (8 * s + c) +: 32] = offset_word;
    end

    // Drive the stream configuration
    assign cfg_noasdu[3 * s +: 3]     = (scfg_noasdu[s] == 3'd0) ? 3'd1 : (scfg_noasdu[s] > 3'd4) ? 3'd4 : scfg_noasdu[s];
    assign cfg_svid_len[6 * s +: 6]   = (scfg_svid_len[s] == 6'd0) ? 6'd1 : (scfg_svid_len[s] > 6'd34) ? 6'd34 : scfg_svid_len[s];
    assign cfg_test[s]                = scfg_test[s];
    assign cfg_appid[16 * s +: 16]    = appid[s];
    assign cfg_vlan[16 * s +: 16]     = vlan[s];
    assign cfg_dst_mac[48 * s +: 48]  = {dst_mac_hi[s], dst_mac_lo[s]};
    assign cfg_svid[272 * s +: 272]   = {svid_word[s][0], svid_word[s][1], svid_word[s][2], svid_word[s][3],
                                         svid_word[s][4], svid_word[s][5], svid_word[s][6], svid_word[s][7],
                                         svid_word[s][8][31:16]};
  end

  // Drive the global configuration
  assign cfg_en      = ctrl_en;
  assign cfg_kp      = loop_kp;
  assign cfg_ki      = loop_ki;
  assign cfg_latency = latency;
  assign cfg_confrev = confrev;
  assign cfg_src_mac = {src_mac_hi, src_mac_lo};

  // Raise the interrupt
  assign irq = |(irq_status & irq_enable);

endmodule
