// Accumulator range check bound into the steering
//
// Compiled with the bench only by the accumulator range targets of the
// Makefile; acc_range_check and acc_range_pkg are in acc_range.svh.

bind src_steer acc_range_check u_acc_range_check (
  .clk   (clk),
  .rst_n (rst_n),
  .acc   (acc)
);
