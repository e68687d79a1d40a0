// Susak-CLS pixel-cluster splitter and classifier, one flat macro.
module susak_cls (
  input  logic        clk,
  input  logic        rst_n,

  // HIT LINKS
  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  output logic        hit0_ready,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  output logic        hit1_ready,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,
  output logic        hit2_ready,
  input  logic        hit3_valid,
  input  logic [31:0] hit3_data,
  output logic        hit3_ready,

  // FRAGMENT PORT
  output logic        frag_valid,
  output logic [63:0] frag_data,
  input  logic        frag_ready,

  // CONFIGURATION RING
  input  logic        ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_n,   // asynchronous in the ring domain, sampled by the core-side synchronizer
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,      // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Stall copies by unit group
  localparam int STALL_INTAKE = 0;
  localparam int STALL_CLUSTER = 1;
  localparam int STALL_NETWORK = 2;
  localparam int STALL_REORDER = 3;

  // RESETS
  logic                   core_rst_n;
  logic                   ring_domain_rst_n;
  logic                   ring_core_rst_n;
  logic                   rst_pin;
  logic                   rst;
  logic                   ring_rst;

  // STALL
  logic [3:0]             stall;

  // LINKS AND BANKS
  logic [3:0]             link_valid;
  logic [3:0][31:0]       link_data;
  logic [3:0]             link_ready;
  logic [3:0]             bank_wr_en;
  logic [3:0][7:0]        bank_wr_addr;
  logic [3:0][31:0]       bank_wr_data;
  logic [3:0]             bank_rd_en;
  logic [3:0][8:0]        bank_rd_ptr;
  logic [3:0]             cluster_done;
  logic [3:0]             count_empty;

  // SCHEDULER TO UNITS
  logic                   rast_ready;
  logic                   rast_valid;
  logic                   rast_first;
  logic [31:0]            rast_word;
  logic [7:0]             rast_seq;
  logic [1:0]             rast_link;
  logic                   byp_ready;
  logic                   byp_valid;
  logic                   byp_first;
  logic [31:0]            byp_word;
  logic [7:0]             byp_seq;
  logic [1:0]             byp_link;
  logic [8:0]             rob_head;

  // WINDOW
  logic                   win_wr_en;
  logic [5:0]             win_wr_index;
  logic [3:0]             win_wr_charge;
  logic                   win_fill_done;
  logic [23:0]            win_tag;
  logic [7:0]             win_seq;
  logic                   win_fill_free;

  // RESULTS
  logic                   net_valid;
  logic [63:0]            net_word;
  logic [7:0]             net_seq;
  logic                   net_taken;
  logic                   byp_res_valid;
  logic [63:0]            byp_res_word;
  logic [7:0]             byp_res_seq;
  logic                   byp_res_taken;

  // CONFIGURATION
  logic                   cmd_req;
  logic [45:0]            cmd_word;
  logic                   cmd_ack;
  logic                   cmd_refused;
  logic [19:0]            cmd_read_data;
  logic [15:0]            cfg_threshold;
  logic [31:0]            cfg_shift;
  logic                   cfg_set;
  logic [1:0]             sets_in_flight;
  logic                   wgt_wr_req;
  logic                   wgt_wr_sram;
  logic                   wgt_wr_half;
  logic [7:0]             wgt_wr_addr;
  logic [31:0]            wgt_wr_data;
  logic                   wgt_wr_done;

  // STATUS EVENTS
  logic                   count_window;
  logic                   count_bypass;
  logic                   count_clipped;
  logic                   count_malformed;

  // BIST
  logic                   bist_active;
  logic [1:0]             bist_wrote_weight;
  logic [6:0]             bist_sram_en;
  logic [6:0]             bist_sram_men;
  logic [6:0]             bist_sram_wen;
  logic [6:0]             bist_sram_ren;
  logic [6:0][7:0]        bist_sram_addr;
  logic [3:0][31:0]       bist_sram_din32;
  logic [6:4][63:0]       bist_sram_din64;
  logic [3:0][31:0]       bank_dout_q;
  logic [127:0]           wgt_dout_q;
  logic [63:0]            rob_dout_q;

  // CORE RESET
  // Synchronous assertion, so the weight SRAM pins never see their drivers cleared between edges
  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  assign rst_pin = ~core_rst_n;
  assign rst = rst_pin | bist_active;

  // RING RESET
  reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // Core-side copy of the ring reset, a synchronous clear of the handshake in config_regs
  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_ring_core_reset (
    .clk      (clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_core_rst_n)
  );

  assign ring_rst = ~ring_core_rst_n;

  // STALL
  stall_ctrl #(
    .COPIES(4)
  ) u_stall (
    .clk       (clk),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .stall     (stall)
  );

  // HIT INTAKE
  assign link_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign link_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign {hit3_ready, hit2_ready, hit1_ready, hit0_ready} = link_ready;

  for (genvar n = 0; n < 4; n++) begin : g_link
    hit_intake u_intake (
      .clk         (clk),
      .rst         (rst),
      .stall       (stall[STALL_INTAKE]),
      .scan_en     (scan_en),
      .hit_valid   (link_valid[n]),
      .hit_data    (link_data[n]),
      .hit_ready   (link_ready[n]),
      .threshold   (cfg_threshold[4*n +: 4]),
      .bank_wr_en  (bank_wr_en[n]),
      .bank_wr_addr(bank_wr_addr[n]),
      .bank_wr_data(bank_wr_data[n]),
      .bank_rd_en  (bank_rd_en[n]),
      .bank_rd_ptr (bank_rd_ptr[n]),
      .cluster_done(cluster_done[n]),
      .count_empty (count_empty[n])
    );
  end

  // BANKS AND SCHEDULER
  bank_mux u_bank_mux (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall[STALL_CLUSTER]),
    .scan_en        (scan_en),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .cluster_done   (cluster_done),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_ptr    (bank_rd_ptr),
    .rast_ready     (rast_ready),
    .byp_ready      (byp_ready),
    .rob_head       (rob_head),
    .rast_valid     (rast_valid),
    .rast_first     (rast_first),
    .rast_word      (rast_word),
    .rast_seq       (rast_seq),
    .rast_link      (rast_link),
    .byp_valid      (byp_valid),
    .byp_first      (byp_first),
    .byp_word       (byp_word),
    .byp_seq        (byp_seq),
    .byp_link       (byp_link),
    .count_malformed(count_malformed),
    .bist_active    (bist_active),
    .bist_en        (bist_sram_en[3:0]),
    .bist_men       (bist_sram_men[3:0]),
    .bist_wen       (bist_sram_wen[3:0]),
    .bist_ren       (bist_sram_ren[3:0]),
    .bist_addr      (bist_sram_addr[3:0]),
    .bist_din       (bist_sram_din32),
    .bank_dout_q    (bank_dout_q)
  );

  // RASTERIZER
  rasterizer u_rasterizer (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall[STALL_CLUSTER]),
    .scan_en      (scan_en),
    .rast_valid   (rast_valid),
    .rast_first   (rast_first),
    .rast_word    (rast_word),
    .rast_seq     (rast_seq),
    .rast_link    (rast_link),
    .rast_ready   (rast_ready),
    .win_wr_en    (win_wr_en),
    .win_wr_index (win_wr_index),
    .win_wr_charge(win_wr_charge),
    .win_fill_done(win_fill_done),
    .win_tag      (win_tag),
    .win_seq      (win_seq),
    .win_fill_free(win_fill_free)
  );

  // BYPASS PACKER
  bypass_packer u_bypass_packer (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall[STALL_CLUSTER]),
    .scan_en      (scan_en),
    .byp_valid    (byp_valid),
    .byp_first    (byp_first),
    .byp_word     (byp_word),
    .byp_seq      (byp_seq),
    .byp_link     (byp_link),
    .byp_ready    (byp_ready),
    .byp_res_valid(byp_res_valid),
    .byp_res_word (byp_res_word),
    .byp_res_seq  (byp_res_seq),
    .byp_res_taken(byp_res_taken)
  );

  // NETWORK
  mac_sequencer u_mac_sequencer (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall[STALL_NETWORK]),
    .scan_en         (scan_en),
    .win_wr_en       (win_wr_en),
    .win_wr_index    (win_wr_index),
    .win_wr_charge   (win_wr_charge),
    .win_fill_done   (win_fill_done),
    .win_tag         (win_tag),
    .win_seq         (win_seq),
    .win_fill_free   (win_fill_free),
    .net_valid       (net_valid),
    .net_word        (net_word),
    .net_seq         (net_seq),
    .net_taken       (net_taken),
    .cfg_shift       (cfg_shift),
    .cfg_set         (cfg_set),
    .wgt_wr_req      (wgt_wr_req),
    .wgt_wr_sram     (wgt_wr_sram),
    .wgt_wr_half     (wgt_wr_half),
    .wgt_wr_addr     (wgt_wr_addr),
    .wgt_wr_data     (wgt_wr_data),
    .wgt_wr_done     (wgt_wr_done),
    .sets_in_flight  (sets_in_flight),
    .bist_active     (bist_active),
    .bist_sram_4_en  (bist_sram_en[4]),
    .bist_sram_4_men (bist_sram_men[4]),
    .bist_sram_4_wen (bist_sram_wen[4]),
    .bist_sram_4_ren (bist_sram_ren[4]),
    .bist_sram_4_addr(bist_sram_addr[4]),
    .bist_sram_4_din (bist_sram_din64[4]),
    .bist_sram_5_en  (bist_sram_en[5]),
    .bist_sram_5_men (bist_sram_men[5]),
    .bist_sram_5_wen (bist_sram_wen[5]),
    .bist_sram_5_ren (bist_sram_ren[5]),
    .bist_sram_5_addr(bist_sram_addr[5]),
    .bist_sram_5_din (bist_sram_din64[5]),
    .wgt_dout_q      (wgt_dout_q)
  );

  // REORDER BUFFER AND FRAGMENT PORT
  reorder_buffer u_reorder_buffer (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall[STALL_REORDER]),
    .scan_en      (scan_en),
    .net_valid    (net_valid),
    .net_word     (net_word),
    .net_seq      (net_seq),
    .net_taken    (net_taken),
    .byp_res_valid(byp_res_valid),
    .byp_res_word (byp_res_word),
    .byp_res_seq  (byp_res_seq),
    .byp_res_taken(byp_res_taken),
    .rob_head     (rob_head),
    .frag_valid   (frag_valid),
    .frag_data    (frag_data),
    .frag_ready   (frag_ready),
    .count_window (count_window),
    .count_bypass (count_bypass),
    .count_clipped(count_clipped),
    .bist_active  (bist_active),
    .bist_en      (bist_sram_en[6]),
    .bist_men     (bist_sram_men[6]),
    .bist_wen     (bist_sram_wen[6]),
    .bist_ren     (bist_sram_ren[6]),
    .bist_addr    (bist_sram_addr[6]),
    .bist_din     (bist_sram_din64[6]),
    .rob_dout_q   (rob_dout_q)
  );

  // CONFIGURATION RING
  config_ring u_config_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_domain_rst_n),
    .scan_en      (scan_en),
    .ring_din     (ring_din),
    .ring_load    (ring_load),
    .ring_dout    (ring_dout),
    .cmd_req      (cmd_req),
    .cmd_word     (cmd_word),
    .cmd_ack      (cmd_ack),
    .cmd_refused  (cmd_refused),
    .cmd_read_data(cmd_read_data)
  );

  config_regs u_config_regs (
    .clk              (clk),
    .rst              (rst),
    .rst_pin          (rst_pin),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .cmd_req          (cmd_req),
    .cmd_word         (cmd_word),
    .cmd_ack          (cmd_ack),
    .cmd_refused      (cmd_refused),
    .cmd_read_data    (cmd_read_data),
    .cfg_threshold    (cfg_threshold),
    .cfg_shift        (cfg_shift),
    .cfg_set          (cfg_set),
    .sets_in_flight   (sets_in_flight),
    .wgt_wr_req       (wgt_wr_req),
    .wgt_wr_sram      (wgt_wr_sram),
    .wgt_wr_half      (wgt_wr_half),
    .wgt_wr_addr      (wgt_wr_addr),
    .wgt_wr_data      (wgt_wr_data),
    .wgt_wr_done      (wgt_wr_done),
    .count_window     (count_window),
    .count_bypass     (count_bypass),
    .count_clipped    (count_clipped),
    .count_malformed  (count_malformed),
    .count_empty      (count_empty),
    .bist_wrote_weight(bist_wrote_weight)
  );

  // SRAM BIST
  bist_mux u_bist_mux (
    .clk              (clk),
    .rst_pin          (rst_pin),
    .scan_en          (scan_en),
    .bist_en          (bist_en),
    .bist_sel         (bist_sel),
    .bist_addr        (bist_addr),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_din         (bist_din),
    .bist_dout        (bist_dout),
    .bist_active      (bist_active),
    .bist_wrote_weight(bist_wrote_weight),
    .bist_sram_en     (bist_sram_en),
    .bist_sram_men    (bist_sram_men),
    .bist_sram_wen    (bist_sram_wen),
    .bist_sram_ren    (bist_sram_ren),
    .bist_sram_addr   (bist_sram_addr),
    .bist_sram_din32  (bist_sram_din32),
    .bist_sram_din64  (bist_sram_din64),
    .sram_dout32_q    (bank_dout_q),
    .sram_dout64_q    ({rob_dout_q, wgt_dout_q})
  );

  // SCAN
  assign scan_out = '0;

endmodule
