// Accumulator range check
//
// The steering keeps one accumulator per stream, a position in input samples
// modulo 80 with 40 fraction bits (Data path, Steering): acc[s] of src_steer,
// integer part in bits 46:40. acc_range_check, bound into src_steer by
// acc_range_bind.sv, reads the accumulators where they are, and at every
// rising clk edge from the first core reset on it compares the integer part
// of each of the three with 80. The value it reads at an edge is the one held
// in the cycle that the edge ends. acc_range_pkg carries the count of
// comparisons, the largest value of each stream and the first value out of
// range to the bench, which prints the count at the end of each test and ends
// the run at the first value out of range.
//
// The bench alone does not reach inside the block, so a build without
// acc_range_bind.sv binds no checker, and the bench then says that the range
// was not checked.

package acc_range_pkg;

  localparam int          STREAMS = 3;
  localparam int          FRACTION_BITS = 40;
  localparam logic [6:0]  LIMIT = 7'd80;

  int unsigned     bound = 0;
  longint unsigned checks = 0;
  logic [46:0]     largest [STREAMS] = '{default: '0};
  bit              failed = 1'b0;
  string           failure = "";

  function automatic real samples(logic [46:0] value);
    return real'(value) / real'(64'd1 << FRACTION_BITS);
  endfunction

  // One line for the end of a test
  function automatic string summary();
    logic [6:0] top;
    string      streams;
    if (bound == 0)
      return "acc_range: not checked, no checker is bound into src_steer in this build";
    top = '0;
    streams = "";
    for (int s = 0; s < STREAMS; s++) begin
      if (largest[s][46:40] > top)
        top = largest[s][46:40];
      if (s > 0)
        streams = {streams, ", "};
      streams = {streams, $sformatf("%0d: %0.6f", s, samples(largest[s]))};
    end
    return $sformatf("acc_range: %0d checks, max integer part %0d (largest accumulator per stream: %s samples)",
                     checks, top, streams);
  endfunction

endpackage

module acc_range_check (
  input logic             clk,
  input logic             rst_n,
  input logic [2:0][46:0] acc
);

  bit reset_seen = 1'b0;

  initial
    acc_range_pkg::bound++;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      reset_seen = 1'b1;
    if (reset_seen && !acc_range_pkg::failed) begin
      for (int s = 0; s < acc_range_pkg::STREAMS; s++) begin
        acc_range_pkg::checks++;
        if (!(acc[s][46:40] < acc_range_pkg::LIMIT)) begin
          acc_range_pkg::failure = $sformatf(
            "acc_range: stream %0d accumulator integer part %0d, not below %0d (acc 0x%012h, %0.6f samples) at %0.3f ns",
            s, acc[s][46:40], acc_range_pkg::LIMIT, acc[s], acc_range_pkg::samples(acc[s]), $realtime / 1ns);
          acc_range_pkg::failed = 1'b1;
          break;
        end
        if (acc[s] > acc_range_pkg::largest[s])
          acc_range_pkg::largest[s] = acc[s];
      end
    end
  end

endmodule
