// Core reset crossing check bound into the APB slave
//
// Compiled with the bench only by the crossing targets of the Makefile;
// apb_crossing_check and apb_crossing_pkg are in apb_crossing.svh. The port
// of src_apb that carries the core reset state is named here alone.

bind src_apb apb_crossing_check u_apb_crossing_check (
  .apb_pclk     (apb_pclk),
  .apb_rst_n    (apb_rst_n),
  .core_reset_n (core_rst_n_apb)
);
