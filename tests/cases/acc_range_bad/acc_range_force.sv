// Accumulator of stream 1 forced to 80.0 samples for one clk cycle
//
// Bound into the bench top. In bench cycle +acc_force_cycle (default 20000)
// it forces the accumulator of stream 1 in src_steer to 80 x 2^40 at the
// falling clk edge and releases it at the next falling edge, so that the
// rising edge between them shows an integer part of 80 to the range check.

module acc_range_force;

  longint unsigned at_cycle = 20000;

  initial begin
    void'($value$plusargs("acc_force_cycle=%d", at_cycle));
    wait (biebrza_src_tb.cycle == at_cycle);
    @(negedge biebrza_src_tb.clk);
    $display("acc_range_force: stream 1 accumulator forced to 80.0 samples at %0.3f ns", $realtime / 1ns);
    force biebrza_src_tb.dut.u_steer.acc[1] = {7'd80, 40'd0};
    @(negedge biebrza_src_tb.clk);
    release biebrza_src_tb.dut.u_steer.acc[1];
  end

endmodule

bind biebrza_src_tb acc_range_force u_acc_range_force ();
