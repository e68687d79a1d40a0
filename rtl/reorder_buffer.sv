// Reorder buffer by sequence number, release in order and the fragment port.
module reorder_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,

  // NETWORK RESULTS
  input  logic        net_valid,
  input  logic [63:0] net_word,
  input  logic [7:0]  net_seq,
  output logic        net_taken,

  // BYPASS RESULTS
  input  logic        byp_res_valid,
  input  logic [63:0] byp_res_word,
  input  logic [7:0]  byp_res_seq,
  output logic        byp_res_taken,

  output logic [8:0]  rob_head,

  // FRAGMENT PORT
  output logic        frag_valid,
  output logic [63:0] frag_data,
  input  logic        frag_ready,

  // STATUS EVENTS
  output logic        count_window,
  output logic        count_bypass,
  output logic        count_clipped,

  // BIST
  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] rob_dout_q
);

  // Type bit 0 of the tag is the clipped flag for both result kinds
  localparam int CLIPPED_BIT = 60;

  logic [255:0] slot_valid;
  logic [8:0]   release_ptr;
  logic [7:0]   release_next;
  logic         head_valid;     // slot_valid at release_ptr, kept as a register
  logic         read_issued;    // read at the last edge, data on the macro pins
  logic         dout_valid;     // rob_dout_q holds a word for the output side
  logic         release_load;
  logic         release_clk;
  logic         dout_clk;
  logic [63:0]  sram_dout;

  logic         write_bypass;
  logic         write_any;
  logic [7:0]   write_addr;
  logic [63:0]  write_word;
  logic [2:0]   held_words;
  logic         release_go;
  logic         access;
  logic         push;

  logic         out_valid;
  logic         out_load;
  logic [1:0]   skid_count;
  logic [63:0]  skid0_word;
  logic [63:0]  skid1_word;
  logic         skid_pop;
  logic         skid_push;
  logic         skid0_load;
  logic         skid1_load;
  logic         out_data_clk;
  logic         skid0_clk;
  logic         skid1_clk;

  // PORT ARBITRATION
  // Network write, then bypass write, then the release read
  assign write_bypass = byp_res_valid & ~net_valid;
  assign write_any = net_valid | byp_res_valid;
  assign write_addr = net_valid ? net_seq : byp_res_seq;
  assign write_word = net_valid ? net_word : byp_res_word;

  // Words in the output register, the skid and the read pipeline never exceed three
  assign held_words = {2'b00, out_valid} + {1'b0, skid_count} + {2'b00, read_issued} + {2'b00, dout_valid};
  assign release_go = ~write_any & head_valid & (held_words <= 3'd2);
  assign access = (write_any | release_go) & ~stall;

  sram_256x64 u_sram (
    .clk      (clk),
    .men      (access),
    .wen      (write_any),
    .ren      (~write_any),
    .addr     (write_any ? write_addr : release_ptr[7:0]),
    .din      (write_word),
    .bit_mask ({64{1'b1}}),
    .dout     (sram_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  assign net_taken = net_valid & ~stall;
  assign byp_res_taken = write_bypass & ~stall;

  assign count_window = net_taken;
  assign count_bypass = byp_res_taken;
  assign count_clipped = (net_taken | byp_res_taken) & write_word[CLIPPED_BIT];

  // SLOT VALID BITS
  assign release_next = release_ptr[7:0] + 8'd1;

  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic        group_clk;
    logic        group_write;
    logic        group_release;
    logic [15:0] bits;

    assign group_write = write_any & (write_addr[7:4] == 4'(g));
    assign group_release = release_go & (release_ptr[7:4] == 4'(g));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (((group_write | group_release) & ~stall) | rst),
      .test_enable(scan_en),
      .gclk       (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        bits <= '0;
      end else begin
        for (int i = 0; i < 16; i++) begin
          if (group_write & (write_addr[3:0] == 4'(i))) begin
            bits[i] <= 1'b1;
          end
          if (group_release & (release_ptr[3:0] == 4'(i))) begin
            bits[i] <= 1'b0;
          end
        end
      end
    end

    assign slot_valid[16*g +: 16] = bits;
  end

  // RELEASE AND READ PIPELINE
  // A release needs head_valid, and only a write sets it otherwise.
  assign release_load = head_valid | write_any;

  clock_gate u_release_gate (
    .clk        (clk),
    .enable     ((release_load & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (release_clk)
  );

  // A release and a write never share a cycle, so the slot after the head is looked up unchanged
  always_ff @(posedge release_clk) begin
    if (rst) begin
      release_ptr <= 9'd0;
      head_valid <= 1'b0;
    end else begin
      if (release_go) begin
        release_ptr <= release_ptr + 9'd1;
        head_valid <= slot_valid[release_next];
      end else if (write_any & (write_addr == release_ptr[7:0])) begin
        head_valid <= 1'b1;
      end
    end
  end

  assign rob_head = release_ptr;

  // Reads already issued run on to the skid during a stall, which is what fills its second entry.
  // Only the macro enable follows the stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      read_issued <= access & ~write_any;
      dout_valid <= read_issued;
    end
  end

  // Output register beside the macro, also loaded on every cycle of BIST
  clock_gate u_dout_gate (
    .clk        (clk),
    .enable     (read_issued | bist_active),
    .test_enable(scan_en),
    .gclk       (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    rob_dout_q <= sram_dout;
  end

  assign push = dout_valid;

  // FRAGMENT OUTPUT REGISTER AND SKID
  // These follow the frag_ready pin, not the stall, so they take the word already in flight.
  assign frag_valid = out_valid & ~rst;
  assign out_load = ~frag_valid | frag_ready;
  assign skid_pop = out_load & (skid_count != 2'd0);
  assign skid_push = push & ~(out_load & (skid_count == 2'd0));
  assign skid0_load = ((skid_count == 2'd0) & skid_push) | ((skid_count == 2'd1) & skid_pop & push)
                      | ((skid_count == 2'd2) & skid_pop);
  assign skid1_load = skid_push & (((skid_count == 2'd1) & ~skid_pop) | ((skid_count == 2'd2) & skid_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid <= (skid_count != 2'd0) | push;
      end
      skid_count <= skid_count - {1'b0, skid_pop} + {1'b0, skid_push};
    end
  end

  clock_gate u_out_data_gate (
    .clk        (clk),
    .enable     (out_load & ((skid_count != 2'd0) | push)),
    .test_enable(scan_en),
    .gclk       (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    frag_data <= (skid_count != 2'd0) ? skid0_word : rob_dout_q;
  end

  clock_gate u_skid0_gate (
    .clk        (clk),
    .enable     (skid0_load),
    .test_enable(scan_en),
    .gclk       (skid0_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0_word <= (skid_count == 2'd2) ? skid1_word : rob_dout_q;
  end

  clock_gate u_skid1_gate (
    .clk        (clk),
    .enable     (skid1_load),
    .test_enable(scan_en),
    .gclk       (skid1_clk)
  );

  always_ff @(posedge skid1_clk) begin
    skid1_word <= rob_dout_q;
  end

endmodule
