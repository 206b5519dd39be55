// Coefficient path

module src_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic [4:0]  tap_phase,
  input  logic [5:0]  tap_index,
  input  logic [11:0] tap_weight,
  output logic        even_cs,
  output logic        even_we,
  output logic [8:0]  even_addr,
  output logic [31:0] even_wdata,
  input  logic [31:0] even_rdata,
  output logic        odd_cs,
  output logic        odd_we,
  output logic [8:0]  odd_addr,
  output logic [31:0] odd_wdata,
  input  logic [31:0] odd_rdata,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [9:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_done,
  output logic [31:0] coef_rdata,
  output logic [17:0] coef
);

  function automatic logic [59:0] carry_save_30(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] sum;
    logic [29:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Address both banks for tap j of phases p and p + 1
  logic       last_phase;
  logic [5:0] next_index;
  logic [8:0] tap_even_addr;
  logic [8:0] tap_odd_addr;
  logic       select_even_high;
  logic       select_odd_high;
  logic       beyond_last;

  assign last_phase    = tap_phase == 5'd31;
  assign next_index    = tap_index + 6'd1;
  assign tap_odd_addr  = {tap_phase[4:1], tap_index[5:1]};
  assign beyond_last   = last_phase && (tap_index == 6'd63);

  // Phase 31 interpolates towards phase 0 one tap later
  always_comb begin
    if (!tap_phase[0]) begin
      tap_even_addr    = {tap_phase[4:1], tap_index[5:1]};
      select_even_high = tap_index[0];
    end else if (last_phase) begin
      tap_even_addr    = {4'd0, next_index[5:1]};
      select_even_high = next_index[0];
    end else begin
      tap_even_addr    = {tap_phase[4:1] + 4'd1, tap_index[5:1]};
      select_even_high = tap_index[0];
    end
    select_odd_high = tap_index[0];
  end

  // Serve the register interface in cycles that the engine leaves free
  logic       access_busy;
  logic       access_issue;
  logic [1:0] access_valid;
  logic       access_bank;

  assign access_issue = !tap_valid && coef_req && !access_busy;

  always_comb begin
    even_cs    = tap_valid || (access_issue && !coef_addr[9]);
    odd_cs     = tap_valid || (access_issue && coef_addr[9]);
    even_we    = !tap_valid && access_issue && coef_write;
    odd_we     = !tap_valid && access_issue && coef_write;
    even_addr  = tap_valid ? tap_even_addr : coef_addr[8:0];
    odd_addr   = tap_valid ? tap_odd_addr : coef_addr[8:0];
    even_wdata = coef_wdata;
    odd_wdata  = coef_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy  <= 1'b0;
      access_valid <= '0;
      access_bank  <= 1'b0;
      coef_done    <= 1'b0;
      coef_rdata   <= '0;
    end else begin
      access_valid <= {access_valid[0], access_issue};
      coef_done    <= access_valid[1];
      if (access_issue) begin
        access_busy <= 1'b1;
        access_bank <= coef_addr[9];
      end else if (coef_done) begin
        access_busy <= 1'b0;
      end
      if (access_valid[1]) begin
        coef_rdata <= access_bank ? odd_rdata : even_rdata;
      end
    end
  end

  // Carry the selects to the cycle of the read data
  logic [1:0]       pipe_valid;
  logic [1:0]       pipe_odd_phase;
  logic [1:0]       pipe_even_high;
  logic [1:0]       pipe_odd_high;
  logic [1:0]       pipe_zero;
  logic [1:0][11:0] pipe_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_odd_phase <= {pipe_odd_phase[0], tap_phase[0]};
    pipe_even_high <= {pipe_even_high[0], select_even_high};
    pipe_odd_high  <= {pipe_odd_high[0], select_odd_high};
    pipe_zero      <= {pipe_zero[0], beyond_last};
    pipe_weight    <= {pipe_weight[0], tap_weight};
  end

  // Stage 1: both phases and their difference
  logic [15:0] even_half;
  logic [15:0] odd_half;
  logic [15:0] low_value;
  logic [15:0] high_value;
  logic        diff_valid;
  logic [15:0] diff_low;
  logic [16:0] diff;
  logic [11:0] diff_weight;
  logic        diff_clk;

  assign even_half  = pipe_even_high[1] ? even_rdata[31:16] : even_rdata[15:0];
  assign odd_half   = pipe_odd_high[1] ? odd_rdata[31:16] : odd_rdata[15:0];
  assign low_value  = pipe_odd_phase[1] ? odd_half : even_half;
  assign high_value = !pipe_odd_phase[1] ? odd_half : (pipe_zero[1] ? 16'd0 : even_half);

  clock_gate u_diff_gate (
    .clk     (clk),
    .enable  (pipe_valid[1]),
    .scan_en (scan_en),
    .gclk    (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff_low    <= low_value;
    diff        <= {high_value[15], high_value} - {low_value[15], low_value};
    diff_weight <= pipe_weight[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= pipe_valid[1];
    end
  end

  // Stage 2: weight times difference, Booth-recoded weight, reduced to two rows
  logic [7:0][29:0] booth_rows;
  logic [5:0][29:0] level_a;
  logic [3:0][29:0] level_b;
  logic [2:0][29:0] level_c;
  logic [1:0][29:0] level_d;

  always_comb begin
    logic [14:0] weight_bits;

    weight_bits   = {2'b00, diff_weight, 1'b0};
    booth_rows[7] = '0;
    for (int i = 0; i < 7; i++) begin
      logic [2:0]  digit;
      logic [29:0] multiple;

      digit = weight_bits[2*i +: 3];
      case (digit)
        3'b001, 3'b010: multiple = 30'($signed(diff));
        3'b101, 3'b110: multiple = ~30'($signed(diff));
        3'b011:         multiple = 30'($signed(diff)) << 1;
        3'b100:         multiple = ~(30'($signed(diff)) << 1);
        default:        multiple = '0;
      endcase
      booth_rows[i] = multiple << (2 * i);

      // Complete each negation with a one at the digit's weight
      booth_rows[7][2 * i] = digit[2] && !(digit[1] && digit[0]);
    end

    {level_a[1], level_a[0]} = carry_save_30(booth_rows[0], booth_rows[1], booth_rows[2]);
    {level_a[3], level_a[2]} = carry_save_30(booth_rows[3], booth_rows[4], booth_rows[5]);
    level_a[4] = booth_rows[6];
    level_a[5] = booth_rows[7];
    {level_b[1], level_b[0]} = carry_save_30(level_a[0], level_a[1], level_a[2]);
    {level_b[3], level_b[2]} = carry_save_30(level_a[3], level_a[4], level_a[5]);
    {level_c[1], level_c[0]} = carry_save_30(level_b[0], level_b[1], level_b[2]);
    level_c[2] = level_b[3];
    {level_d[1], level_d[0]} = carry_save_30(level_c[0], level_c[1], level_c[2]);
  end

  logic        product_valid;
  logic [29:0] product_sum;
  logic [29:0] product_carry;
  logic [15:0] product_low;
  logic        product_clk;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (diff_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum   <= level_d[0];
    product_carry <= level_d[1];
    product_low   <= diff_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= diff_valid;
    end
  end

  // Stage 3: c = h[p][j] + ((f x (h[p+1][j] - h[p][j])) >>> 12)
  logic [17:0] coef_next;

  // Add h[p][j] above the twelve fraction bits so that one carry chain floors the sum
  always_comb begin
    logic [59:0] save;
    // verilator lint_off UNUSEDSIGNAL
    logic [29:0] total;
    // verilator lint_on UNUSEDSIGNAL

    save      = carry_save_30(product_sum, product_carry, {{2{product_low[15]}}, product_low, 12'd0});
    total     = save[29:0] + save[59:30];
    coef_next = total[29:12];
  end

  logic coef_clk;

  clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef <= coef_next;
  end

endmodule
