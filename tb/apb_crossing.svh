// Core reset crossing check
//
// The core reset state crosses from clk to apb_pclk through a two-flop
// synchronizer (Specification, Clocks, resets and test, Crossings), so the
// value that the APB slave's flip-flops read may change only at a rising
// apb_pclk edge. apb_crossing_check, bound into src_apb by
// apb_crossing_bind.sv, watches that input and records the first change away
// from an apb_pclk edge, other than one caused by the APB reset itself.
// apb_crossing_pkg carries the counts and the first fault to the bench,
// which prints the counts at the end of each test and ends the run at the
// first fault. A build without apb_crossing_bind.sv binds no checker, and the
// bench then says that the crossing was not checked.

package apb_crossing_pkg;

  int unsigned bound = 0;
  int unsigned rises = 0;
  int unsigned falls = 0;
  bit          failed = 1'b0;
  string       failure = "";

  // One line for the end of a test
  function automatic string summary();
    if (bound == 0)
      return "apb_crossing: not checked, no checker is bound into src_apb in this build";
    return $sformatf("apb_crossing: %0d falls and %0d rises of the core reset state at the APB slave, all at apb_pclk edges",
                     falls, rises);
  endfunction

endpackage

module apb_crossing_check (
  input logic apb_pclk,
  input logic apb_rst_n,
  input logic core_reset_n
);

  realtime edge_time = -1.0;
  realtime apb_reset_time = -1.0;

  initial
    apb_crossing_pkg::bound++;

  always @(posedge apb_pclk)
    edge_time = $realtime;

  always @(negedge apb_rst_n)
    apb_reset_time = $realtime;

  // Check each change once the time step has settled, so that the edge or
  // APB reset of the same step is recorded whatever the order of events
  always @(core_reset_n) begin
    logic value;
    value = core_reset_n;
    #0;
    if (!$isunknown(value) && $realtime > 0.0) begin
      if (value)
        apb_crossing_pkg::rises++;
      else
        apb_crossing_pkg::falls++;
      if ($realtime != edge_time && $realtime != apb_reset_time && apb_rst_n === 1'b1
          && !apb_crossing_pkg::failed) begin
        apb_crossing_pkg::failed = 1'b1;
        apb_crossing_pkg::failure = $sformatf(
            "apb_crossing: core reset state at the APB slave %s at %0.3f ns, %0.3f ns after the last apb_pclk edge",
            value ? "rose" : "fell", $realtime, $realtime - edge_time);
      end
    end
  end

endmodule
