// APB slave

module src_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_req,
  output logic        apb_req_write,
  output logic [13:0] apb_req_addr,
  output logic [31:0] apb_req_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_ack_rdata,
  input  logic        core_ack_err
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        result_err;
  logic [31:0] result_data;
  logic        unused_byte_address;

  assign unused_byte_address = ^apb_paddr[1:0];

  // Synchronize the acknowledge
  sync_2ff u_sync_ack (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // Hold the request fields
  // These have no reset. An APB reset drops apb_req at once, but the core sees
  // the request for two more cycles and must then capture the fields unchanged.
  always_ff @(posedge apb_pclk) begin
    if (state == IDLE && apb_psel && !apb_pready && core_rst_n_apb && !ack_sync) begin
      apb_req_write <= apb_pwrite;
      apb_req_addr  <= apb_paddr[15:2];
      apb_req_wdata <= apb_pwdata;
    end
  end

  // Run the access and the handshake
  // An access starts on psel alone, so that an access whose setup phase fell
  // in the last cycle of the APB reset is still served.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state       <= IDLE;
      apb_req     <= 1'b0;
      result_err  <= 1'b0;
      result_data <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      case (state)
        IDLE: begin
          if (apb_psel && !apb_pready) begin
            if (!core_rst_n_apb) begin
              result_err  <= 1'b1;
              result_data <= '0;
              state       <= DONE;
            end else if (!ack_sync) begin
              apb_req <= 1'b1;
              state   <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!core_rst_n_apb) begin
            apb_req     <= 1'b0;
            result_err  <= 1'b1;
            result_data <= '0;
            state       <= DONE;
          end else if (ack_sync) begin
            apb_req     <= 1'b0;
            result_err  <= core_ack_err;
            result_data <= core_ack_rdata;
            state       <= DONE;
          end
        end

        // Complete only in the access phase, which also gives the wait state
        default: begin
          if (apb_psel && apb_penable) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= result_err || !core_rst_n_apb;
            apb_prdata  <= core_rst_n_apb ? result_data : 32'd0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
