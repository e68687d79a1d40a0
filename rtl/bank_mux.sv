// Hit banks, cluster scheduler and the read mux towards the rasterizer and bypass packer.
module bank_mux (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,

  // INTAKE SIDE
  input  logic [3:0]       bank_wr_en,
  input  logic [3:0][7:0]  bank_wr_addr,
  input  logic [3:0][31:0] bank_wr_data,
  input  logic [3:0]       cluster_done,
  output logic [3:0]       bank_rd_en,
  output logic [3:0][8:0]  bank_rd_ptr,

  // UNIT AVAILABILITY
  input  logic             rast_ready,
  input  logic             byp_ready,
  input  logic [8:0]       rob_head,

  // RASTERIZER
  output logic             rast_valid,
  output logic             rast_first,
  output logic [31:0]      rast_word,
  output logic [7:0]       rast_seq,
  output logic [1:0]       rast_link,

  // BYPASS PACKER
  output logic             byp_valid,
  output logic             byp_first,
  output logic [31:0]      byp_word,
  output logic [7:0]       byp_seq,
  output logic [1:0]       byp_link,

  output logic             count_malformed,

  // BIST
  input  logic             bist_active,
  input  logic [3:0]       bist_en,
  input  logic [3:0]       bist_men,
  input  logic [3:0]       bist_wen,
  input  logic [3:0]       bist_ren,
  input  logic [3:0][7:0]  bist_addr,
  input  logic [3:0][31:0] bist_din,
  output logic [3:0][31:0] bank_dout_q
);

  // Descriptor fields as they sit in a bank output register
  localparam int COUNT_LSB = 20;
  localparam int CANDIDATE_BIT = 27;
  localparam int MALFORMED_BIT = 29;

  // SCHEDULER STATE
  logic [3:0][8:0] read_ptr;
  logic [3:0][7:0] pending;        // complete clusters whose descriptor is not fetched yet
  logic [3:0]      head_valid;     // descriptor of the oldest complete cluster in bank_dout_q
  logic [3:0]      prefetch_busy;
  logic [6:0]      hits_left;
  logic [1:0]      transfer_bank;
  logic            transfer_network;
  logic [1:0]      last_bank;
  logic [8:0]      next_seq;
  logic            rast_claimed;   // taken, descriptor not yet delivered
  logic            byp_claimed;
  logic            control_clk;
  logic            pointer_load;
  logic            pointer_clk;
  logic            transfer_load;
  logic            transfer_clk;
  logic            sequence_load;
  logic            sequence_clk;

  // READ PIPELINE
  logic            s0_read;
  logic            s0_word;
  logic            s0_first;
  logic [1:0]      s0_bank;
  logic            s0_network;
  logic [7:0]      s0_seq;
  logic [3:0]      read_en_q;
  logic [7:0]      read_addr_q;
  logic            s1_read;
  logic            s1_word;
  logic            s1_first;
  logic [1:0]      s1_bank;
  logic            s1_network;
  logic [7:0]      s1_seq;
  logic            s2_word;
  logic            s2_first;
  logic [1:0]      s2_bank;
  logic            s2_network;
  logic [7:0]      s2_seq;
  logic            out_valid;
  logic            out_first;
  logic            out_network;
  logic [7:0]      out_seq;
  logic [1:0]      out_link;
  logic [31:0]     out_word;
  logic            out_word_clk;

  // DECISIONS
  logic [3:0]      candidate;
  logic [3:0]      eligible;
  logic [1:0]      take_bank;
  logic [31:0]     take_descriptor;
  logic [8:0]      outstanding;
  logic            seq_free;
  logic            hit_go;
  logic            take_go;
  logic            prefetch_go;
  logic [3:0]      prefetch_need;
  logic [1:0]      prefetch_bank;
  logic [1:0]      read_bank;
  logic [7:0]      read_addr_next;
  logic [3:0]      read_onehot;
  logic            deliver_network;
  logic            deliver_bypass;

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [31:0] dout;
    logic [31:0] dout_q;
    logic        dout_clk;

    sram_256x32 u_sram (
      .clk      (clk),
      .men      ((bank_wr_en[b] | read_en_q[b]) & ~stall),
      .wen      (bank_wr_en[b] & ~read_en_q[b]),
      .ren      (read_en_q[b]),
      .addr     (read_en_q[b] ? read_addr_q : bank_wr_addr[b]),
      .din      (bank_wr_data[b]),
      .dout     (dout),
      .bist_en  (bist_en[b]),
      .bist_men (bist_men[b]),
      .bist_wen (bist_wen[b]),
      .bist_ren (bist_ren[b]),
      .bist_addr(bist_addr[b]),
      .bist_din (bist_din[b])
    );

    // Output register beside the macro, also loaded on every cycle of BIST
    clock_gate u_dout_gate (
      .clk        (clk),
      .enable     ((s1_read & (s1_bank == 2'(b)) & ~stall) | bist_active),
      .test_enable(scan_en),
      .gclk       (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout_q <= dout;
    end

    assign bank_dout_q[b] = dout_q;

    assign candidate[b] = bank_dout_q[b][CANDIDATE_BIT];
    assign eligible[b] = head_valid[b] & (candidate[b] ? rast_ready & ~rast_claimed : byp_ready & ~byp_claimed);
    assign prefetch_need[b] = (pending[b] != 8'd0) & ~head_valid[b] & ~prefetch_busy[b];
  end

  assign bank_rd_en = read_en_q;
  assign bank_rd_ptr = read_ptr;

  // ROUND ROBIN
  // Banks are searched from the one after the bank taken last
  always_comb begin
    take_bank = last_bank;
    for (int i = 4; i >= 1; i--) begin
      if (eligible[2'(last_bank + 2'(i))]) begin
        take_bank = last_bank + 2'(i);
      end
    end
  end

  always_comb begin
    prefetch_bank = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (prefetch_need[i]) begin
        prefetch_bank = 2'(i);
      end
    end
  end

  // SLOT CHOICE
  // One slot a cycle: the next hit of the cluster in transfer, else a take, else a descriptor prefetch
  assign outstanding = next_seq - rob_head;
  assign seq_free = outstanding < 9'd256;
  assign hit_go = hits_left != 7'd0;
  assign take_go = ~hit_go & seq_free & (eligible != 4'd0);
  assign prefetch_go = ~hit_go & ~take_go & (prefetch_need != 4'd0);
  assign read_bank = hit_go ? transfer_bank : prefetch_bank;

  always_comb begin
    case (read_bank)
      2'd0: read_addr_next = read_ptr[0][7:0];
      2'd1: read_addr_next = read_ptr[1][7:0];
      2'd2: read_addr_next = read_ptr[2][7:0];
      default: read_addr_next = read_ptr[3][7:0];
    endcase
  end

  assign take_descriptor = bank_dout_q[take_bank];
  assign read_onehot = (hit_go | prefetch_go) ? 4'(1 << read_bank) : 4'd0;

  assign deliver_network = out_valid & out_first & out_network;
  assign deliver_bypass = out_valid & out_first & ~out_network;

  // READ POINTERS AND PENDING COUNTS
  // With no hit and no prefetch to read, read_bank is 0, so the read address follows bank 0's pointer.
  assign pointer_load = hit_go | (prefetch_need != 4'd0) | (cluster_done != 4'd0)
                      | (read_addr_q != read_ptr[0][7:0]);

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     ((pointer_load & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      read_ptr <= '0;
      pending <= '0;
      read_addr_q <= '0;
    end else begin
      read_addr_q <= read_addr_next;

      for (int b = 0; b < 4; b++) begin
        if (read_onehot[b]) begin
          read_ptr[b] <= read_ptr[b] + 9'd1;
        end
        pending[b] <= pending[b] + 8'(cluster_done[b]) - 8'(prefetch_go & (prefetch_bank == 2'(b)));
      end
    end
  end

  // TRANSFER AND SEQUENCE NUMBER
  // A take needs an eligible bank. The enable leaves out seq_free, whose subtraction from rob_head
  // would put a long path in front of the gate's latch.
  assign transfer_load = hit_go | (eligible != 4'd0);

  clock_gate u_transfer_gate (
    .clk        (clk),
    .enable     ((transfer_load & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (rst) begin
      hits_left <= 7'd0;
      transfer_bank <= 2'd0;
      transfer_network <= 1'b0;
      last_bank <= 2'd3;
      next_seq <= 9'd0;
    end else begin
      if (hit_go) begin
        hits_left <= hits_left - 7'd1;
      end

      if (take_go) begin
        hits_left <= take_descriptor[COUNT_LSB +: 7];
        transfer_bank <= take_bank;
        transfer_network <= candidate[take_bank];
        last_bank <= take_bank;
        next_seq <= next_seq + 9'd1;
      end
    end
  end

  // SEQUENCE NUMBER PIPELINE
  // The enable compares each stage with the one it loads from instead of following the takes, which
  // is exact from any state. The reset keeps a four-state gate simulation from holding unknown
  // enables, and so unknown numbers, until the stages first differ (review R23).
  assign sequence_load = (s0_seq != next_seq[7:0]) | (s1_seq != s0_seq) | (s2_seq != s1_seq)
                       | (out_seq != s2_seq);

  clock_gate u_sequence_gate (
    .clk        (clk),
    .enable     ((sequence_load & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      s0_seq <= '0;
      s1_seq <= '0;
      s2_seq <= '0;
      out_seq <= '0;
    end else begin
      s0_seq <= next_seq[7:0];
      s1_seq <= s0_seq;
      s2_seq <= s1_seq;
      out_seq <= s2_seq;
    end
  end

  // CONTROL REGISTERS
  // Flags that change with most busy cycles stay on a gate that follows only the stall.
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (~stall | rst),
    .test_enable(scan_en),
    .gclk       (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      head_valid <= '0;
      prefetch_busy <= '0;
      rast_claimed <= 1'b0;
      byp_claimed <= 1'b0;
      s0_read <= 1'b0;
      s0_word <= 1'b0;
      read_en_q <= 4'd0;
      s1_read <= 1'b0;
      s1_word <= 1'b0;
      s2_word <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      // Slot into stage 0
      s0_read <= hit_go | prefetch_go;
      s0_word <= hit_go | take_go;
      s0_first <= take_go;
      s0_bank <= take_go ? take_bank : read_bank;
      s0_network <= take_go ? candidate[take_bank] : transfer_network;
      read_en_q <= read_onehot;

      if (take_go) begin
        head_valid[take_bank] <= 1'b0;
      end

      if (prefetch_go) begin
        prefetch_busy[prefetch_bank] <= 1'b1;
      end

      // Prefetched descriptor lands in its bank output register
      if (s1_read & ~s1_word) begin
        head_valid[s1_bank] <= 1'b1;
        prefetch_busy[s1_bank] <= 1'b0;
      end

      rast_claimed <= (take_go & candidate[take_bank]) | (rast_claimed & ~deliver_network);
      byp_claimed <= (take_go & ~candidate[take_bank]) | (byp_claimed & ~deliver_bypass);

      // Stage 1, bank output register loads
      s1_read <= s0_read;
      s1_word <= s0_word;
      s1_first <= s0_first;
      s1_bank <= s0_bank;
      s1_network <= s0_network;

      // Stage 2, bank word selected
      s2_word <= s1_word;
      s2_first <= s1_first;
      s2_bank <= s1_bank;
      s2_network <= s1_network;

      out_valid <= s2_word;
      out_first <= s2_first;
      out_network <= s2_network;
      out_link <= s2_bank;
    end
  end

  // OUTPUT WORD
  clock_gate u_out_word_gate (
    .clk        (clk),
    .enable     (s2_word & ~stall),
    .test_enable(scan_en),
    .gclk       (out_word_clk)
  );

  always_ff @(posedge out_word_clk) begin
    out_word <= bank_dout_q[s2_bank];
  end

  assign rast_valid = out_valid & out_network;
  assign rast_first = out_first;
  assign rast_word = out_word;
  assign rast_seq = out_seq;
  assign rast_link = out_link;

  assign byp_valid = out_valid & ~out_network;
  assign byp_first = out_first;
  assign byp_word = out_word;
  assign byp_seq = out_seq;
  assign byp_link = out_link;

  assign count_malformed = take_go & take_descriptor[MALFORMED_BIT] & ~stall;

endmodule
