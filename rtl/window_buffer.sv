// Double-buffered 8x8 window of 4-bit charges with the tag and sequence number of each half.
module window_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,

  // FROM RASTERIZER
  input  logic         win_wr_en,
  input  logic [5:0]   win_wr_index,
  input  logic [3:0]   win_wr_charge,
  input  logic         win_fill_done,
  input  logic [23:0]  win_tag,
  input  logic [7:0]   win_seq,
  output logic         win_fill_free,

  // TO MAC_SEQUENCER
  input  logic         swap,
  output logic         fill_complete,
  output logic [255:0] pixels,
  output logic [23:0]  window_tag,
  output logic [7:0]   window_seq
);

  localparam int STORED_ROWS = 7;    // conv1 reads rows 0 to 6

  logic [7:0][31:0] fill;
  logic [STORED_ROWS-1:0][31:0] stored;
  logic [23:0]      fill_tag;
  logic [7:0]       fill_seq;
  logic             clear;
  logic             fill_meta_clk;
  logic             read_clk;

  // The fill half is copied into the read half at a swap, which looks the same at the
  // ports as exchanging the halves and saves a 256-bit read multiplexer.
  assign clear = swap | rst;

  // FILL HALF
  // Row 7 lies inside the window, so its hits are not clipped, but no layer reads it and it
  // has no storage.
  for (genvar row = 0; row < STORED_ROWS; row++) begin : g_fill_row
    logic        row_clk;
    logic        row_write;
    logic [31:0] row_pixels;

    assign row_write = win_wr_en & (win_wr_index[5:3] == 3'(row));

    clock_gate u_row_gate (
      .clk        (clk),
      .enable     (((row_write | swap) & ~stall) | rst),
      .test_enable(scan_en),
      .gclk       (row_clk)
    );

    for (genvar column = 0; column < 8; column++) begin : g_pixel
      always_ff @(posedge row_clk) begin
        if (clear) begin
          row_pixels[4*column +: 4] <= 4'd0;
        end else if (row_write & (win_wr_index[2:0] == 3'(column))) begin
          row_pixels[4*column +: 4] <= win_wr_charge;
        end
      end
    end

    assign fill[row] = row_pixels;
  end

  assign fill[7] = '0;

  // FILL TAG
  clock_gate u_fill_meta_gate (
    .clk        (clk),
    .enable     ((win_fill_done & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (fill_meta_clk)
  );

  always_ff @(posedge fill_meta_clk) begin
    fill_tag <= win_tag;
    fill_seq <= win_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_complete <= 1'b0;
    end else if (!stall) begin
      fill_complete <= (fill_complete & ~swap) | win_fill_done;
    end
  end

  assign win_fill_free = ~fill_complete;

  // READ HALF
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     ((swap & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stored <= fill[STORED_ROWS-1:0];
    window_tag <= fill_tag;
    window_seq <= fill_seq;
  end

  assign pixels = {32'd0, stored};

endmodule
