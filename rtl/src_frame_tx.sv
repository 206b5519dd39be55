// Frame sender

module src_frame_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_done,
  input  logic [2:0]  frame_slot,
  input  logic [6:0]  frame_words,
  input  logic [3:0]  frame_last_keep,
  output logic [7:0]  slot_busy,
  input  logic        wr_req,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  output logic        wr_gnt,
  output logic [1:0]  fb_cs,
  output logic [1:0]  fb_we,
  output logic [7:0]  fb_wmask,
  output logic [17:0] fb_addr,
  output logic [63:0] fb_wdata,
  input  logic [31:0] fb_rdata0,
  input  logic [31:0] fb_rdata1,
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [31:0] frm_data,
  output logic [3:0]  frm_keep,
  output logic        frm_first,
  output logic        frm_last
);

  // Words issued and not yet transferred, at most the output register and the
  // skid buffer. Reads are issued from registered state only, so five places
  // cover the four cycles from the issue to the earliest transfer.
  localparam logic [2:0] CAPACITY = 3'd5;

  // Frame queue in completion order
  logic [2:0] queue_slot [8];
  logic [6:0] queue_words [8];
  logic [3:0] queue_keep [8];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [3:0] queue_retire;
  logic       transfer;
  logic       transfer_last;
  logic [7:0] busy_set;
  logic [7:0] busy_clear;

  assign transfer      = frm_valid && frm_ready;
  assign transfer_last = transfer && frm_last;

  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    if (frame_done) begin
      busy_set[frame_slot] = 1'b1;
    end
    if (transfer_last) begin
      busy_clear[queue_slot[queue_retire[2:0]]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      queue_slot[queue_write[2:0]]  <= frame_slot;
      queue_words[queue_write[2:0]] <= frame_words;
      queue_keep[queue_write[2:0]]  <= frame_last_keep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write  <= '0;
      queue_retire <= '0;
      slot_busy    <= '0;
    end else begin
      slot_busy <= (slot_busy | busy_set) & ~busy_clear;
      if (frame_done) begin
        queue_write <= queue_write + 4'd1;
      end
      if (transfer_last) begin
        queue_retire <= queue_retire + 4'd1;
      end
    end
  end

  // Read the frame words in order
  logic       read_active;
  logic [2:0] read_slot;
  logic [6:0] read_word;
  logic [6:0] read_last_word;
  logic [3:0] read_keep;
  logic [2:0] reserved;
  logic       issue;
  logic       issue_last;

  assign issue      = read_active && (reserved != CAPACITY);
  assign issue_last = (read_word == read_last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active    <= 1'b0;
      read_slot      <= '0;
      read_word      <= '0;
      read_last_word <= '0;
      read_keep      <= '0;
      queue_read     <= '0;
      reserved       <= '0;
    end else begin
      reserved <= reserved + {2'd0, issue} - {2'd0, transfer};
      if (issue) begin
        read_word <= read_word + 7'd1;
        if (issue_last) begin
          read_active <= 1'b0;
        end
      end else if (!read_active && queue_read != queue_write) begin
        read_active    <= 1'b1;
        read_slot      <= queue_slot[queue_read[2:0]];
        read_word      <= '0;
        read_last_word <= queue_words[queue_read[2:0]] - 7'd1;
        read_keep      <= queue_keep[queue_read[2:0]];
        queue_read     <= queue_read + 4'd1;
      end
    end
  end

  // Drive the bank ports, the sender first
  logic [31:0] write_data_q;
  logic [3:0]  write_mask_q;
  logic [8:0]  bank_addr_q [2];

  assign wr_gnt = wr_req && !(issue && read_slot[2] == wr_bank);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = issue && read_slot[2] == 1'(b);
    assign bank_write = wr_gnt && wr_bank == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fb_cs[b] <= 1'b0;
        fb_we[b] <= 1'b0;
      end else begin
        fb_cs[b] <= bank_read || bank_write;
        fb_we[b] <= bank_write;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read) begin
        bank_addr_q[b] <= {read_slot[1:0], read_word};
      end else if (bank_write) begin
        bank_addr_q[b] <= wr_addr;
      end
    end

    assign fb_addr[9 * b +: 9]   = bank_addr_q[b];
    assign fb_wdata[32 * b +: 32] = write_data_q;
    assign fb_wmask[4 * b +: 4]   = write_mask_q;
  end

  // Both banks share the write data, since one word is written per cycle
  always_ff @(posedge clk) begin
    if (wr_gnt) begin
      write_data_q <= wr_data;
      write_mask_q <= wr_mask;
    end
  end

  // Track reads through the two-cycle bank latency
  logic [2:0] tag_valid;
  logic [2:0] tag_bank;
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [3:0] tag_keep [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bank  <= '0;
      tag_first <= '0;
      tag_last  <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_keep[i] <= '0;
      end
    end else begin
      tag_valid   <= {tag_valid[1:0], issue};
      tag_bank    <= {tag_bank[1:0], read_slot[2]};
      tag_first   <= {tag_first[1:0], read_word == 7'd0};
      tag_last    <= {tag_last[1:0], issue_last};
      tag_keep[0] <= issue_last ? read_keep : 4'b1111;
      tag_keep[1] <= tag_keep[0];
      tag_keep[2] <= tag_keep[1];
    end
  end

  // Skid buffer and output register
  logic [37:0] incoming;
  logic [37:0] skid [4];
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic [2:0]  skid_count;
  logic        out_free;
  logic        skid_push;
  logic        skid_pop;

  assign incoming  = {tag_bank[2] ? fb_rdata1 : fb_rdata0, tag_keep[2], tag_first[2], tag_last[2]};
  assign out_free  = !frm_valid || frm_ready;
  assign skid_pop  = out_free && (skid_count != 3'd0);
  assign skid_push = tag_valid[2] && !(out_free && skid_count == 3'd0);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_tail] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
      frm_valid  <= 1'b0;
      frm_data   <= '0;
      frm_keep   <= '0;
      frm_first  <= 1'b0;
      frm_last   <= 1'b0;
    end else begin
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
        frm_valid <= 1'b1;
        {frm_data, frm_keep, frm_first, frm_last} <= skid[skid_head];
      end else if (out_free) begin
        frm_valid <= tag_valid[2];
        if (tag_valid[2]) begin
          {frm_data, frm_keep, frm_first, frm_last} <= incoming;
        end
      end
    end
  end

endmodule
