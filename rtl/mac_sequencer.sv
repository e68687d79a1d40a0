// Walks the window step table over the weight SRAMs, the MAC lanes and the requantizer.
module mac_sequencer
  import susak_cls_tables::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          stall,
  input  logic          scan_en,

  // FROM RASTERIZER
  input  logic          win_wr_en,
  input  logic [5:0]    win_wr_index,
  input  logic [3:0]    win_wr_charge,
  input  logic          win_fill_done,
  input  logic [23:0]   win_tag,
  input  logic [7:0]    win_seq,
  output logic          win_fill_free,

  // TO REORDER_BUFFER
  output logic          net_valid,
  output logic [63:0]   net_word,
  output logic [7:0]    net_seq,
  input  logic          net_taken,

  // FROM CONFIG_REGS
  input  logic [31:0]   cfg_shift,
  input  logic          cfg_set,
  input  logic          wgt_wr_req,
  input  logic          wgt_wr_sram,
  input  logic          wgt_wr_half,
  input  logic [7:0]    wgt_wr_addr,
  input  logic [31:0]   wgt_wr_data,
  output logic          wgt_wr_done,
  output logic [1:0]    sets_in_flight,

  // BIST OF WEIGHT SRAM 0 (SEL 4) AND 1 (SEL 5)
  input  logic          bist_active,
  input  logic          bist_sram_4_en,
  input  logic          bist_sram_4_men,
  input  logic          bist_sram_4_wen,
  input  logic          bist_sram_4_ren,
  input  logic [7:0]    bist_sram_4_addr,
  input  logic [63:0]   bist_sram_4_din,
  input  logic          bist_sram_5_en,
  input  logic          bist_sram_5_men,
  input  logic          bist_sram_5_wen,
  input  logic          bist_sram_5_ren,
  input  logic [7:0]    bist_sram_5_addr,
  input  logic [63:0]   bist_sram_5_din,
  output logic [127:0]  wgt_dout_q
);

  localparam logic [7:0] LAST_STEP = 8'(WINDOW_CYCLES - 1);

  typedef struct packed {
    logic       mac;
    logic       bias;
    logic       half;
    logic [1:0] layer;
    logic [2:0] group;
    logic       first;
    logic       last;
    logic       set;
  } stage_t;

  typedef struct packed {
    logic       mac;
    logic [1:0] layer;
    logic [2:0] group;
    logic       last;
    logic       set;
  } mac_stage_t;

  logic                               swap;
  logic                               fill_complete;
  logic [255:0]                       pixels;
  logic [23:0]                        window_tag;
  logic [7:0]                         window_seq;

  logic                               control_clk;
  logic                               step_load;
  logic                               step_clk;
  logic                               stage_load;
  logic                               stage_clk;
  logic                               address_clk;
  logic                               data_clk;
  logic                               word_clk;
  logic                               source_clk;
  logic                               mux_clk;
  logic                               broadcast_clk;

  logic                               running;
  logic [7:0]                         step;
  logic                               window_set;
  logic                               window_end;
  logic                               read;
  logic                               take;
  step_t                              entry;
  stage_t                             launch;
  stage_t                             at_address;        // cycle 0, address register
  stage_t                             at_sram;           // cycle 1, SRAM access
  stage_t                             at_word;           // cycle 2, weight word register
  mac_stage_t                         at_lane;           // cycle 3, lane weight and operand
  logic                               lane_first;
  mac_stage_t                         at_product;        // cycle 4, product
  logic                               capture;           // cycle 5, a group's last accumulate
  logic [1:0]                         capture_layer;
  logic [2:0]                         capture_group;
  logic                               capture_set;

  logic [1:0]                         sram_men;
  logic                               sram_wen;
  logic                               sram_ren;
  logic [7:0]                         sram_addr;
  logic [31:0]                        sram_din;
  logic                               sram_half;
  logic [1:0][63:0]                   sram_dout;
  logic [1:0]                         bist_en;
  logic [1:0]                         bist_men;
  logic [1:0]                         bist_wen;
  logic [1:0]                         bist_ren;
  logic [1:0][7:0]                    bist_addr;
  logic [1:0][63:0]                   bist_din;

  logic [OPERANDS-1:0][7:0]           source;
  logic [4*ACTIVATIONS-1:0]           activations;
  logic [OPERANDS-1:0][3:0]           operand_next;
  logic [OPERANDS-1:0][3:0]           operand_mux;
  logic [OPERANDS-1:0][3:0]           operand_broadcast;

  logic [LANES-1:0][23:0]             accumulators;
  logic                               buffer_write;
  logic [1:0]                         buffer_layer;
  logic [2:0]                         buffer_group;
  logic [LANES-1:0][3:0]              buffer_values;
  logic [4*(A2_BASE-A1_BASE)-1:0]     a1;
  logic [4*(H_BASE-A2_BASE)-1:0]      a2;
  logic [4*(ACTIVATIONS-H_BASE)-1:0]  h;

  // WINDOW BUFFER
  window_buffer u_window (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (scan_en),
    .win_wr_en    (win_wr_en),
    .win_wr_index (win_wr_index),
    .win_wr_charge(win_wr_charge),
    .win_fill_done(win_fill_done),
    .win_tag      (win_tag),
    .win_seq      (win_seq),
    .win_fill_free(win_fill_free),
    .swap         (swap),
    .fill_complete(fill_complete),
    .pixels       (pixels),
    .window_tag   (window_tag),
    .window_seq   (window_seq)
  );

  // STEP COUNTER
  // A window starts on a complete fill half, right after the free step that ends the
  // previous window, so windows never overlap in the weight SRAMs.
  assign entry = step_entry(step);
  assign window_end = running & (step == LAST_STEP);
  assign swap = (~running | window_end) & fill_complete;
  assign read = running & ((entry.kind == STEP_MAC) | (entry.kind == STEP_BIAS));

  // A weight write takes any cycle without a read, which is the free step, a wait step
  // or an idle cycle.
  assign take = wgt_wr_req & ~read & ~stall & ~rst;
  assign wgt_wr_done = take;

  assign launch.mac = running & (entry.kind == STEP_MAC);
  assign launch.bias = running & (entry.kind == STEP_BIAS);
  assign launch.half = entry.half;
  assign launch.layer = entry.layer;
  assign launch.group = entry.group;
  assign launch.first = entry.first;
  assign launch.last = entry.last;
  assign launch.set = window_set;

  assign step_load = running | fill_complete;

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     ((step_load & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      window_set <= 1'b0;
    end else begin
      if (swap) begin
        running <= 1'b1;
        step <= '0;
        window_set <= cfg_set;
      end else if (window_end) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 8'd1;
      end
    end
  end

  // STEP PIPELINE
  // After running falls the stages still take the free step's fields one by one. Every window ends
  // with dense2's last MAC step and then the free step, so the mac bit of the stage that holds that
  // MAC step, and then capture, keep the gate open until every stage has them.
  assign stage_load = running | at_sram.mac | at_word.mac | at_lane.mac | at_product.mac | capture;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     ((stage_load & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      at_address <= '0;
      at_sram <= '0;
      at_word <= '0;
      at_lane <= '0;
      lane_first <= 1'b0;
      at_product <= '0;
      capture <= 1'b0;
      capture_layer <= '0;
      capture_group <= '0;
      capture_set <= 1'b0;
    end else begin
      at_address <= launch;
      at_sram <= at_address;
      at_word <= at_sram;
      at_lane.mac <= at_word.mac;
      at_lane.layer <= at_word.layer;
      at_lane.group <= at_word.group;
      at_lane.last <= at_word.last;
      at_lane.set <= at_word.set;
      lane_first <= at_word.first;
      at_product <= at_lane;
      capture <= at_product.mac & at_product.last;
      capture_layer <= at_product.layer;
      capture_group <= at_product.group;
      capture_set <= at_product.set;
    end
  end

  // SRAM CONTROL
  // A weight write can arrive in any cycle, so these stay on a gate that follows only the stall.
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (~stall | rst),
    .test_enable(scan_en),
    .gclk       (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      sram_men <= '0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= {read | (take & wgt_wr_sram), read | (take & ~wgt_wr_sram)};
      sram_wen <= take;
      sram_ren <= read;
    end
  end

  // SRAM ADDRESS AND WRITE DATA
  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (((read | take) & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_addr <= take ? wgt_wr_addr : {window_set, entry.address};
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (take | rst),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_din <= wgt_wr_data;
    sram_half <= wgt_wr_half;
  end

  // WEIGHT SRAMS
  // The stall gates the enables at the pins, so a stalled read does not replace the
  // word that the frozen output register has not taken yet.
  assign bist_en = {bist_sram_5_en, bist_sram_4_en};
  assign bist_men = {bist_sram_5_men, bist_sram_4_men};
  assign bist_wen = {bist_sram_5_wen, bist_sram_4_wen};
  assign bist_ren = {bist_sram_5_ren, bist_sram_4_ren};
  assign bist_addr = {bist_sram_5_addr, bist_sram_4_addr};
  assign bist_din = {bist_sram_5_din, bist_sram_4_din};

  for (genvar s = 0; s < 2; s++) begin : g_sram
    sram_256x64 u_sram (
      .clk      (clk),
      .men      (sram_men[s] & ~stall),
      .wen      (sram_wen),
      .ren      (sram_ren),
      .addr     (sram_addr),
      .din      ({sram_din, sram_din}),
      .bit_mask ({{32{sram_half}}, {32{~sram_half}}}),
      .dout     (sram_dout[s]),
      .bist_en  (bist_en[s]),
      .bist_men (bist_men[s]),
      .bist_wen (bist_wen[s]),
      .bist_ren (bist_ren[s]),
      .bist_addr(bist_addr[s]),
      .bist_din (bist_din[s])
    );
  end

  // WEIGHT WORD REGISTER
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (((at_sram.mac | at_sram.bias | bist_active) & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wgt_dout_q <= sram_dout;
  end

  // OPERAND SELECT
  clock_gate u_source_gate (
    .clk        (clk),
    .enable     ((launch.mac & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source <= entry.source;
  end

  assign activations = {h, a2, a1, pixels};

  always_comb begin
    operand_next = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      for (int a = 0; a < ACTIVATIONS; a++) begin
        if (OPERAND_USES[i*ACTIVATIONS + a]) begin
          operand_next[i] = operand_next[i] | ({4{source[i] == 8'(a)}} & activations[4*a +: 4]);
        end
      end
    end
  end

  clock_gate u_mux_gate (
    .clk        (clk),
    .enable     ((at_address.mac & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    operand_mux <= operand_next;
  end

  // The operands cross from the buffers to the MAC channel in their own cycle, then
  // reach every lane from this broadcast register.
  clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     ((at_sram.mac & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    operand_broadcast <= operand_mux;
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0]  weight_byte;
    logic [15:0] bias_field;
    logic        load_bias;

    assign weight_byte = wgt_dout_q[8*lane_byte(l) +: 8];
    assign bias_field = wgt_dout_q[lane_bias_lsb(l) +: 16];
    assign load_bias = at_word.bias & (at_word.half == 1'(lane_bias_half(l)));

    mac_lane #(
      .LANE(l)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .stall      (stall),
      .scan_en    (scan_en),
      .weight_byte(weight_byte),
      .bias_field (bias_field),
      .operands   (operand_broadcast),
      .layer      (at_word.layer),
      .load_mac   (at_word.mac),
      .load_bias  (load_bias),
      .multiply   (at_lane.mac),
      .first      (lane_first),
      .accumulate (at_product.mac),
      .accumulator(accumulators[l])
    );
  end

  // REQUANTIZER AND LAYER BUFFERS
  requantizer u_requantizer (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (scan_en),
    .accumulators (accumulators),
    .capture      (capture),
    .capture_layer(capture_layer),
    .capture_group(capture_group),
    .capture_set  (capture_set),
    .cfg_shift    (cfg_shift),
    .meta_load    (window_end),
    .meta_tag     (window_tag),
    .meta_seq     (window_seq),
    .buffer_write (buffer_write),
    .buffer_layer (buffer_layer),
    .buffer_group (buffer_group),
    .buffer_values(buffer_values),
    .net_valid    (net_valid),
    .net_word     (net_word),
    .net_seq      (net_seq),
    .net_taken    (net_taken)
  );

  layer_buffer u_layers (
    .clk    (clk),
    .rst    (rst),
    .stall  (stall),
    .scan_en(scan_en),
    .write  (buffer_write),
    .layer  (buffer_layer),
    .group  (buffer_group),
    .values (buffer_values),
    .a1     (a1),
    .a2     (a2),
    .h      (h)
  );

  // SETS IN FLIGHT
  // A window's set is in use from its swap until the requantizer has taken the shift
  // for its last group. The step counter covers the first two stages, because every
  // window ends with the free step, and the later stages carry the set themselves.
  for (genvar s = 0; s < 2; s++) begin : g_set
    assign sets_in_flight[s] = (running & (window_set == 1'(s)))
                             | (at_word.mac & (at_word.set == 1'(s)))
                             | (at_lane.mac & (at_lane.set == 1'(s)))
                             | (at_product.mac & (at_product.set == 1'(s)))
                             | (capture & (capture_set == 1'(s)));
  end

endmodule
