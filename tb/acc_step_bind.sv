// Accumulator step check bound into the steering

bind src_steer acc_step_check u_acc_step_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .cfg_en       (cfg_en),
  .cfg_latency  (cfg_latency),
  .fire         (fire),
  .grid_sec     (grid_sec),
  .grid_t3      (grid_t3),
  .ev_time_step (ev_time_step),
  .newest_valid (newest_valid),
  .newest_place (newest_place),
  .newest_time  (newest_time),
  .acc          (acc),
  .trim         (trim)
);
