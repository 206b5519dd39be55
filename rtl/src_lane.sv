// Multiply-accumulate lane

module src_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic [23:0] sample,
  input  logic [17:0] coef,
  output logic [47:0] result
);

  function automatic logic [95:0] carry_save_48(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Delay the tap controls to the coefficient, product and sum stages
  logic [3:0] delay_valid;
  logic [3:0] delay_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], tap_valid};
      delay_first <= {delay_first[2:0], tap_first};
    end
  end

  // Register the broadcast coefficient at the lane
  logic [17:0] coef_q;
  logic        coef_clk;

  clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (delay_valid[1]),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_q <= coef;
  end

  // Booth-recode the coefficient and reduce ten rows to two
  logic [9:0][47:0] rows;
  logic [5:0][47:0] level_a;
  logic [3:0][47:0] level_b;
  logic [2:0][47:0] level_c;
  logic [1:0][47:0] level_d;
  logic [1:0][47:0] level_e;

  always_comb begin
    logic [18:0] coef_bits;
    logic [47:0] single;

    coef_bits = {coef_q, 1'b0};
    single    = 48'($signed(sample));
    rows[9]   = '0;
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  digit;
      logic [47:0] multiple;

      digit = coef_bits[2*i +: 3];
      case (digit)
        3'b001, 3'b010: multiple = single;
        3'b101, 3'b110: multiple = ~single;
        3'b011:         multiple = single << 1;
        3'b100:         multiple = ~(single << 1);
        default:        multiple = '0;
      endcase
      rows[i] = multiple << (2 * i);

      // Complete each negation with a one at the digit's weight
      rows[9][2 * i] = digit[2] && !(digit[1] && digit[0]);
    end

    {level_a[1], level_a[0]} = carry_save_48(rows[0], rows[1], rows[2]);
    {level_a[3], level_a[2]} = carry_save_48(rows[3], rows[4], rows[5]);
    {level_a[5], level_a[4]} = carry_save_48(rows[6], rows[7], rows[8]);
    {level_b[1], level_b[0]} = carry_save_48(level_a[0], level_a[1], level_a[2]);
    {level_b[3], level_b[2]} = carry_save_48(level_a[3], level_a[4], level_a[5]);
    {level_c[1], level_c[0]} = carry_save_48(level_b[0], level_b[1], level_b[2]);
    level_c[2] = level_b[3];
    {level_d[1], level_d[0]} = carry_save_48(level_c[0], level_c[1], level_c[2]);
    {level_e[1], level_e[0]} = carry_save_48(level_d[0], level_d[1], rows[9]);
  end

  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic        product_clk;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (delay_valid[2]),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum   <= level_e[0];
    product_carry <= level_e[1];
  end

  // Accumulate, restarting at the first tap of a pass
  logic [47:0] sum_next;
  logic        sum_clk;

  always_comb begin
    logic [95:0] save;

    save     = carry_save_48(delay_first[3] ? 48'd0 : result, product_sum, product_carry);
    sum_next = save[47:0] + save[95:48];
  end

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (delay_valid[3]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    result <= sum_next;
  end

endmodule
