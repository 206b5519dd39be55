// Biebrza-SRC top level

module biebrza_src #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        irq,
  input  logic        smp0_valid,
  input  logic [2:0]  smp0_chan,
  input  logic [23:0] smp0_data,
  input  logic        smp1_valid,
  input  logic [2:0]  smp1_chan,
  input  logic [23:0] smp1_data,
  input  logic        smp2_valid,
  input  logic [2:0]  smp2_chan,
  input  logic [23:0] smp2_data,
  // Nanoseconds stay below 10^9, so bits 31:30 are never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ptp_time,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  ptp_sync,
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [31:0] frm_data,
  output logic [3:0]  frm_keep,
  output logic        frm_first,
  output logic        frm_last,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_apb;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // Core reset state for the APB slave
  // The synchronizer has no reset of its own, so that an APB reset alone
  // leaves the core's state as it is and an access right after it is served.
  sync_2ff u_sync_core_rst (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_n_apb)
  );

  // PTP time, captured at the east edge and carried west in two stages
  logic [63:0] ptp_east;
  logic [63:0] ptp_middle;
  logic [63:0] ptp_west;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ptp_east   <= '0;
      ptp_middle <= '0;
      ptp_west   <= '0;
    end else begin
      ptp_east   <= {ptp_sync, ptp_time[63:32], ptp_time[29:0]};
      ptp_middle <= ptp_east;
      ptp_west   <= ptp_middle;
    end
  end

  // APB slave and registers
  logic         apb_req;
  logic         apb_req_write;
  logic [13:0]  apb_req_addr;
  logic [31:0]  apb_req_wdata;
  logic         core_ack;
  logic [31:0]  core_ack_rdata;
  logic         core_ack_err;
  logic         coef_req;
  logic         coef_write;
  logic [9:0]   coef_addr;
  logic [31:0]  coef_wdata;
  logic         coef_done;
  logic [31:0]  coef_rdata;
  logic [2:0]   cfg_en;
  logic [3:0]   cfg_kp;
  logic [3:0]   cfg_ki;
  logic [13:0]  cfg_latency;
  logic [31:0]  cfg_confrev;
  logic [47:0]  cfg_src_mac;
  logic [8:0]   cfg_noasdu;
  logic [2:0]   cfg_test;
  logic [17:0]  cfg_svid_len;
  logic [47:0]  cfg_appid;
  logic [47:0]  cfg_vlan;
  logic [143:0] cfg_dst_mac;
  logic [815:0] cfg_svid;
  logic [575:0] cfg_gain;
  logic [767:0] cfg_offset;
  logic [2:0]   st_settled;
  logic [2:0]   st_primed;
  logic [2:0]   st_input_ok;
  logic [2:0]   ev_drop;
  logic [2:0]   ev_reload;
  logic [2:0]   ev_missing;
  logic [2:0]   ev_overflow;
  logic         ev_time_step;
  logic         ev_engine_busy;
  logic         ev_engine_instant;

  src_apb u_apb (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n_apb (core_rst_n_apb),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_req        (apb_req),
    .apb_req_write  (apb_req_write),
    .apb_req_addr   (apb_req_addr),
    .apb_req_wdata  (apb_req_wdata),
    .core_ack       (core_ack),
    .core_ack_rdata (core_ack_rdata),
    .core_ack_err   (core_ack_err)
  );

  src_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .apb_req           (apb_req),
    .apb_req_write     (apb_req_write),
    .apb_req_addr      (apb_req_addr),
    .apb_req_wdata     (apb_req_wdata),
    .core_ack          (core_ack),
    .core_ack_rdata    (core_ack_rdata),
    .core_ack_err      (core_ack_err),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_done         (coef_done),
    .coef_rdata        (coef_rdata),
    .cfg_en            (cfg_en),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_latency       (cfg_latency),
    .cfg_confrev       (cfg_confrev),
    .cfg_src_mac       (cfg_src_mac),
    .cfg_noasdu        (cfg_noasdu),
    .cfg_test          (cfg_test),
    .cfg_svid_len      (cfg_svid_len),
    .cfg_appid         (cfg_appid),
    .cfg_vlan          (cfg_vlan),
    .cfg_dst_mac       (cfg_dst_mac),
    .cfg_svid          (cfg_svid),
    .cfg_gain          (cfg_gain),
    .cfg_offset        (cfg_offset),
    .st_settled        (st_settled),
    .st_primed         (st_primed),
    .st_input_ok       (st_input_ok),
    .ev_drop           (ev_drop),
    .ev_reload         (ev_reload),
    .ev_missing        (ev_missing),
    .ev_overflow       (ev_overflow),
    .ev_time_step      (ev_time_step),
    .ev_engine_busy    (ev_engine_busy),
    .ev_engine_instant (ev_engine_instant),
    .irq               (irq)
  );

  // History banks
  logic [3:0]       hist_cs;
  logic [3:0]       hist_we;
  logic [3:0][8:0]  hist_addr;
  logic [3:0][31:0] hist_wdata;
  logic [3:0][31:0] hist_rdata;

  sram_512x32 u_hist0 (
    .clk   (clk),
    .cs    (hist_cs[0]),
    .we    (hist_we[0]),
    .wmask (4'b1111),
    .addr  (hist_addr[0]),
    .wdata (hist_wdata[0]),
    .rdata (hist_rdata[0])
  );

  sram_512x32 u_hist1 (
    .clk   (clk),
    .cs    (hist_cs[1]),
    .we    (hist_we[1]),
    .wmask (4'b1111),
    .addr  (hist_addr[1]),
    .wdata (hist_wdata[1]),
    .rdata (hist_rdata[1])
  );

  sram_512x32 u_hist2 (
    .clk   (clk),
    .cs    (hist_cs[2]),
    .we    (hist_we[2]),
    .wmask (4'b1111),
    .addr  (hist_addr[2]),
    .wdata (hist_wdata[2]),
    .rdata (hist_rdata[2])
  );

  sram_512x32 u_hist3 (
    .clk   (clk),
    .cs    (hist_cs[3]),
    .we    (hist_we[3]),
    .wmask (4'b1111),
    .addr  (hist_addr[3]),
    .wdata (hist_wdata[3]),
    .rdata (hist_rdata[3])
  );

  // Input stage
  logic             queue_low;
  logic [2:0]       newest_valid;
  logic [2:0][6:0]  newest_place;
  logic [2:0][61:0] newest_time;
  logic [2:0]       previous_valid;
  logic [2:0][6:0]  previous_place;
  logic [2:0][61:0] previous_time;
  logic [2:0]       written_valid;
  logic [2:0][6:0]  written_place;
  logic [2:0][7:0]  run_length;
  logic [3:0]       engine_read;
  logic [3:0][8:0]  engine_addr;

  src_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp0_valid     (smp0_valid),
    .smp0_chan      (smp0_chan),
    .smp0_data      (smp0_data),
    .smp1_valid     (smp1_valid),
    .smp1_chan      (smp1_chan),
    .smp1_data      (smp1_data),
    .smp2_valid     (smp2_valid),
    .smp2_chan      (smp2_chan),
    .smp2_data      (smp2_data),
    .ptp_time       (ptp_west[61:0]),
    .ptp_early      (ptp_middle[61:0]),
    .cfg_en         (cfg_en),
    .engine_read    (engine_read),
    .engine_addr    (engine_addr),
    .hist_cs        (hist_cs),
    .hist_we        (hist_we),
    .hist_addr      (hist_addr),
    .hist_wdata     (hist_wdata),
    .queue_low      (queue_low),
    .newest_valid   (newest_valid),
    .newest_place   (newest_place),
    .newest_time    (newest_time),
    .previous_valid (previous_valid),
    .previous_place (previous_place),
    .previous_time  (previous_time),
    .written_valid  (written_valid),
    .written_place  (written_place),
    .run_length     (run_length),
    .st_primed      (st_primed),
    .st_input_ok    (st_input_ok)
  );

  // Steering
  logic [2:0]       head_valid;
  logic [2:0]       head_missing;
  logic [2:0]       head_inaccurate;
  logic [2:0][1:0]  head_sync;
  logic [2:0][15:0] head_smpcnt;
  logic [2:0][6:0]  head_place;
  logic [2:0][4:0]  head_phase;
  logic [2:0][11:0] head_weight;
  logic [2:0]       take_head;
  logic [2:0]       expired_valid;
  logic [2:0]       expired_inaccurate;
  logic [2:0][1:0]  expired_sync;
  logic [2:0][15:0] expired_smpcnt;
  logic [2:0]       take_expired;
  logic [2:0]       stream_flush;

  src_steer u_steer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ptp_time           (ptp_west[61:0]),
    .ptp_sync           (ptp_west[63:62]),
    .cfg_en             (cfg_en),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_latency        (cfg_latency),
    .newest_valid       (newest_valid),
    .newest_place       (newest_place),
    .newest_time        (newest_time),
    .previous_valid     (previous_valid),
    .previous_place     (previous_place),
    .previous_time      (previous_time),
    .head_valid         (head_valid),
    .head_missing       (head_missing),
    .head_inaccurate    (head_inaccurate),
    .head_sync          (head_sync),
    .head_smpcnt        (head_smpcnt),
    .head_place         (head_place),
    .head_phase         (head_phase),
    .head_weight        (head_weight),
    .take_head          (take_head),
    .expired_valid      (expired_valid),
    .expired_inaccurate (expired_inaccurate),
    .expired_sync       (expired_sync),
    .expired_smpcnt     (expired_smpcnt),
    .take_expired       (take_expired),
    .stream_flush       (stream_flush),
    .st_settled         (st_settled),
    .ev_reload          (ev_reload),
    .ev_time_step       (ev_time_step)
  );

  // Engine
  logic        scale_free;
  logic        scale_ready;
  logic        desc_load;
  logic [1:0]  desc_stream;
  logic [15:0] desc_smpcnt;
  logic [1:0]  desc_sync;
  logic        desc_missing;
  logic        desc_old;
  logic        desc_inaccurate;
  logic        coef_tap_valid;
  logic [4:0]  coef_phase;
  logic [5:0]  coef_tap;
  logic [11:0] coef_weight;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [1:0]  tap_pass;

  src_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .head_valid         (head_valid),
    .head_missing       (head_missing),
    .head_inaccurate    (head_inaccurate),
    .head_sync          (head_sync),
    .head_smpcnt        (head_smpcnt),
    .head_place         (head_place),
    .head_phase         (head_phase),
    .head_weight        (head_weight),
    .take_head          (take_head),
    .expired_valid      (expired_valid),
    .expired_inaccurate (expired_inaccurate),
    .expired_sync       (expired_sync),
    .expired_smpcnt     (expired_smpcnt),
    .take_expired       (take_expired),
    .newest_valid       (newest_valid),
    .newest_place       (newest_place),
    .written_valid      (written_valid),
    .written_place      (written_place),
    .run_length         (run_length),
    .queue_low          (queue_low),
    .scale_free         (scale_free),
    .scale_ready        (scale_ready),
    .coef_wait          (coef_req),
    .desc_load          (desc_load),
    .desc_stream        (desc_stream),
    .desc_smpcnt        (desc_smpcnt),
    .desc_sync          (desc_sync),
    .desc_missing       (desc_missing),
    .desc_old           (desc_old),
    .desc_inaccurate    (desc_inaccurate),
    .coef_tap_valid     (coef_tap_valid),
    .coef_phase         (coef_phase),
    .coef_tap           (coef_tap),
    .coef_weight        (coef_weight),
    .hist_read          (engine_read),
    .hist_addr          (engine_addr),
    .tap_valid          (tap_valid),
    .tap_first          (tap_first),
    .tap_last           (tap_last),
    .tap_pass           (tap_pass),
    .ev_engine_busy     (ev_engine_busy),
    .ev_engine_instant  (ev_engine_instant),
    .ev_missing         (ev_missing)
  );

  // Coefficient banks and interpolation
  logic        coef_even_cs;
  logic        coef_even_we;
  logic [8:0]  coef_even_addr;
  logic [31:0] coef_even_wdata;
  logic [31:0] coef_even_rdata;
  logic        coef_odd_cs;
  logic        coef_odd_we;
  logic [8:0]  coef_odd_addr;
  logic [31:0] coef_odd_wdata;
  logic [31:0] coef_odd_rdata;
  logic [17:0] coef;

  sram_512x32 u_coef_even (
    .clk   (clk),
    .cs    (coef_even_cs),
    .we    (coef_even_we),
    .wmask (4'b1111),
    .addr  (coef_even_addr),
    .wdata (coef_even_wdata),
    .rdata (coef_even_rdata)
  );

  sram_512x32 u_coef_odd (
    .clk   (clk),
    .cs    (coef_odd_cs),
    .we    (coef_odd_we),
    .wmask (4'b1111),
    .addr  (coef_odd_addr),
    .wdata (coef_odd_wdata),
    .rdata (coef_odd_rdata)
  );

  src_coef u_coef (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tap_valid  (coef_tap_valid),
    .tap_phase  (coef_phase),
    .tap_index  (coef_tap),
    .tap_weight (coef_weight),
    .even_cs    (coef_even_cs),
    .even_we    (coef_even_we),
    .even_addr  (coef_even_addr),
    .even_wdata (coef_even_wdata),
    .even_rdata (coef_even_rdata),
    .odd_cs     (coef_odd_cs),
    .odd_we     (coef_odd_we),
    .odd_addr   (coef_odd_addr),
    .odd_wdata  (coef_odd_wdata),
    .odd_rdata  (coef_odd_rdata),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_rdata (coef_rdata),
    .coef       (coef)
  );

  // Rotator and lanes
  logic [LANES-1:0][23:0] lane_sample;
  logic [LANES-1:0][47:0] lane_result;

  src_rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tap_valid   (tap_valid),
    .tap_pass    (tap_pass),
    .bank_rdata  (hist_rdata),
    .lane_sample (lane_sample)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    src_lane u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .tap_valid (tap_valid),
      .tap_first (tap_first),
      .sample    (lane_sample[l]),
      .coef      (coef),
      .result    (lane_result[l])
    );
  end

  // Scaling
  logic        res_valid;
  logic        res_ready;
  logic [1:0]  res_stream;
  logic [2:0]  res_chan;
  logic [31:0] res_value;
  logic [31:0] res_quality;
  logic [15:0] res_smpcnt;
  logic [1:0]  res_smpsynch;
  logic        res_stale;

  src_scale #(
    .LANES (LANES)
  ) u_scale (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .desc_load       (desc_load),
    .desc_stream     (desc_stream),
    .desc_smpcnt     (desc_smpcnt),
    .desc_sync       (desc_sync),
    .stream_flush    (stream_flush),
    .desc_missing    (desc_missing),
    .desc_old        (desc_old),
    .desc_inaccurate (desc_inaccurate),
    .scale_free      (scale_free),
    .scale_ready     (scale_ready),
    .tap_last        (tap_last),
    .tap_pass        (tap_pass),
    .lane_result     (lane_result),
    .cfg_test        (cfg_test),
    .cfg_gain        (cfg_gain),
    .cfg_offset      (cfg_offset),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_stream      (res_stream),
    .res_chan        (res_chan),
    .res_value       (res_value),
    .res_quality     (res_quality),
    .res_smpcnt      (res_smpcnt),
    .res_smpsynch    (res_smpsynch),
    .res_stale       (res_stale),
    .ev_overflow     (ev_overflow)
  );

  // Assembler, frame banks and sender
  logic        frame_done;
  logic [2:0]  frame_slot;
  logic [6:0]  frame_words;
  logic [3:0]  frame_last_keep;
  logic [7:0]  slot_busy;
  logic        wr_req;
  logic        wr_bank;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_mask;
  logic        wr_gnt;
  logic [1:0]  fb_cs;
  logic [1:0]  fb_we;
  logic [7:0]  fb_wmask;
  logic [17:0] fb_addr;
  logic [63:0] fb_wdata;
  logic [31:0] fb_rdata0;
  logic [31:0] fb_rdata1;

  src_assemble u_assemble (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_stream      (res_stream),
    .res_chan        (res_chan),
    .res_value       (res_value),
    .res_quality     (res_quality),
    .res_smpcnt      (res_smpcnt),
    .res_smpsynch    (res_smpsynch),
    .res_stale       (res_stale),
    .stream_flush    (stream_flush),
    .cfg_en          (cfg_en),
    .cfg_noasdu      (cfg_noasdu),
    .cfg_test        (cfg_test),
    .cfg_svid_len    (cfg_svid_len),
    .cfg_appid       (cfg_appid),
    .cfg_vlan        (cfg_vlan),
    .cfg_dst_mac     (cfg_dst_mac),
    .cfg_svid        (cfg_svid),
    .cfg_src_mac     (cfg_src_mac),
    .cfg_confrev     (cfg_confrev),
    .ev_drop         (ev_drop),
    .frame_done      (frame_done),
    .frame_slot      (frame_slot),
    .frame_words     (frame_words),
    .frame_last_keep (frame_last_keep),
    .slot_busy       (slot_busy),
    .wr_req          (wr_req),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask),
    .wr_gnt          (wr_gnt)
  );

  sram_512x32 u_frame0 (
    .clk   (clk),
    .cs    (fb_cs[0]),
    .we    (fb_we[0]),
    .wmask (fb_wmask[3:0]),
    .addr  (fb_addr[8:0]),
    .wdata (fb_wdata[31:0]),
    .rdata (fb_rdata0)
  );

  sram_512x32 u_frame1 (
    .clk   (clk),
    .cs    (fb_cs[1]),
    .we    (fb_we[1]),
    .wmask (fb_wmask[7:4]),
    .addr  (fb_addr[17:9]),
    .wdata (fb_wdata[63:32]),
    .rdata (fb_rdata1)
  );

  src_frame_tx u_frame_tx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_done      (frame_done),
    .frame_slot      (frame_slot),
    .frame_words     (frame_words),
    .frame_last_keep (frame_last_keep),
    .slot_busy       (slot_busy),
    .wr_req          (wr_req),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask),
    .wr_gnt          (wr_gnt),
    .fb_cs           (fb_cs),
    .fb_we           (fb_we),
    .fb_wmask        (fb_wmask),
    .fb_addr         (fb_addr),
    .fb_wdata        (fb_wdata),
    .fb_rdata0       (fb_rdata0),
    .fb_rdata1       (fb_rdata1),
    .frm_valid       (frm_valid),
    .frm_ready       (frm_ready),
    .frm_data        (frm_data),
    .frm_keep        (frm_keep),
    .frm_first       (frm_first),
    .frm_last        (frm_last)
  );

endmodule
