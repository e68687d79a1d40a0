// SRAM BIST port registers, per-SRAM request registers and read-back path.
module bist_mux (
  input  logic                 clk,
  input  logic                 rst_pin,        // core reset from rst_n alone
  input  logic                 scan_en,

  // South-edge BIST ports
  input  logic                 bist_en,
  input  logic [2:0]           bist_sel,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [63:0]          bist_din,
  output logic [63:0]          bist_dout,

  output logic                 bist_active,
  output logic [1:0]           bist_wrote_weight,

  // Per-SRAM requests, indexed like bist_sel
  output logic [6:0]           bist_sram_en,
  output logic [6:0]           bist_sram_men,
  output logic [6:0]           bist_sram_wen,
  output logic [6:0]           bist_sram_ren,
  output logic [6:0][7:0]      bist_sram_addr,
  output logic [3:0][31:0]     bist_sram_din32,
  output logic [6:4][63:0]     bist_sram_din64,

  // SRAM owners' output registers
  input  logic [3:0][31:0]     sram_dout32_q,
  input  logic [6:4][63:0]     sram_dout64_q
);

  logic        port_clk;
  logic [2:0]  sel_q;
  logic [7:0]  addr_q;
  logic        wen_q;
  logic        ren_q;
  logic [63:0] din_q;
  logic        active_prev;
  logic        read_sram;
  logic [2:0]  read_sel_sram;
  logic        read_owner;
  logic [2:0]  read_sel_owner;
  logic [63:0] read_word;
  logic        read_clk;
  logic        read_ready;
  logic [63:0] read_word_q;
  logic        dout_clk;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst_pin) begin
      bist_active <= 1'b0;
      active_prev <= 1'b0;
    end else begin
      bist_active <= bist_en;
      active_prev <= bist_active;
    end
  end

  // The gate opens on the pin itself, so a request sampled with the first high bist_en is kept.
  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (bist_en),
    .test_enable(scan_en),
    .gclk       (port_clk)
  );

  always_ff @(posedge port_clk) begin
    sel_q <= bist_sel;
    addr_q <= bist_addr;
    wen_q <= bist_wen;
    ren_q <= bist_ren;
    din_q <= bist_din;
  end

  // PER-SRAM REGISTERS
  for (genvar n = 0; n < 7; n++) begin : g_sram
    logic       selected;
    logic       sram_clk;
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;

    assign selected = bist_active & (sel_q == 3'(n));

    // The extra load after deselection clears the enables, so the bundle idles outside BIST.
    clock_gate u_gate (
      .clk        (clk),
      .enable     (selected | en | rst_pin),
      .test_enable(scan_en),
      .gclk       (sram_clk)
    );

    always_ff @(posedge sram_clk) begin
      if (rst_pin) begin
        en <= 1'b0;
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
      end else begin
        en <= selected;
        men <= selected & (wen_q | ren_q);
        wen <= selected & wen_q;
        ren <= selected & ren_q;
      end
    end

    always_ff @(posedge sram_clk) begin
      addr <= addr_q;
    end

    assign bist_sram_en[n] = en;
    assign bist_sram_men[n] = men;
    assign bist_sram_wen[n] = wen;
    assign bist_sram_ren[n] = ren;
    assign bist_sram_addr[n] = addr;

    if (n < 4) begin : g_bank
      logic [31:0] din;

      always_ff @(posedge sram_clk) begin
        din <= din_q[31:0];
      end

      assign bist_sram_din32[n] = din;
    end else begin : g_wide
      logic [63:0] din;

      always_ff @(posedge sram_clk) begin
        din <= din_q;
      end

      assign bist_sram_din64[n] = din;
    end
  end

  assign bist_wrote_weight = bist_sram_wen[5:4];

  // READ TRACKING
  always_ff @(posedge clk) begin
    read_sram <= |bist_sram_ren;
    read_sel_sram <= {|bist_sram_ren[6:4], bist_sram_ren[2] | bist_sram_ren[3] | bist_sram_ren[6],
                      bist_sram_ren[1] | bist_sram_ren[3] | bist_sram_ren[5]};
    read_owner <= read_sram;
    read_sel_owner <= read_sel_sram;
  end

  // READ DATA
  always_comb begin
    read_word = '0;
    for (int n = 0; n < 4; n++) begin
      if (read_sel_owner == 3'(n)) begin
        read_word[31:0] = sram_dout32_q[n];
      end
    end
    for (int n = 4; n < 7; n++) begin
      if (read_sel_owner == 3'(n)) begin
        read_word = sram_dout64_q[n];
      end
    end
  end

  // The read word is registered beside the SRAM output registers and again at the pins,
  // because weight SRAM 0 lies between the other wide SRAMs and the south edge.
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_owner | rst_pin),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= read_word;
  end

  always_ff @(posedge clk) begin
    read_ready <= read_owner;
  end

  clock_gate u_dout_gate (
    .clk        (clk),
    .enable     (read_ready | (active_prev & ~bist_active) | rst_pin),
    .test_enable(scan_en),
    .gclk       (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    if (rst_pin | ~bist_active) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= read_word_q;
    end
  end

endmodule
