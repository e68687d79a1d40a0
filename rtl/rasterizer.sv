// Writes a candidate cluster's hits into the fill half of the window buffer.
module rasterizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,

  // FROM BANK_MUX
  input  logic        rast_valid,
  input  logic        rast_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rast_word,     // candidate and malformed bits serve the scheduler only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  rast_seq,
  input  logic [1:0]  rast_link,
  output logic        rast_ready,

  // TO WINDOW_BUFFER
  output logic        win_wr_en,
  output logic [5:0]  win_wr_index,
  output logic [3:0]  win_wr_charge,
  output logic        win_fill_done,
  output logic [23:0] win_tag,
  output logic [7:0]  win_seq,
  input  logic        win_fill_free
);

  typedef enum logic [2:0] {
    FREE,
    FILL,
    DRAIN,
    NOTIFY,
    WAIT
  } state_t;

  state_t      state;
  logic [9:0]  anchor_row;
  logic [9:0]  anchor_column;
  logic [6:0]  hits_left;
  logic        clipped;
  logic [1:0]  link;
  logic        control_clk;
  logic        tag_clk;
  logic        pixel_clk;

  logic        take_descriptor;
  logic        take_hit;
  logic [9:0]  row_offset;
  logic [9:0]  column_offset;
  logic        in_window;

  assign take_descriptor = rast_valid & rast_first & (state == FREE);
  assign take_hit = rast_valid & ~rast_first & (state == FILL);

  // Offsets are unsigned, so a hit below the anchor wraps and counts as outside
  assign row_offset = rast_word[23:14] - anchor_row;
  assign column_offset = rast_word[13:4] - anchor_column;
  assign in_window = (row_offset[9:3] == 7'd0) & (column_offset[9:3] == 7'd0);

  // CONTROL
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (~stall | rst),
    .test_enable(scan_en),
    .gclk       (control_clk)
  );

  // WAIT starts a cycle after fill_done, when the window buffer already shows the half as taken,
  // so the free flag it waits for comes from the swap.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= FREE;
      win_wr_en <= 1'b0;
    end else begin
      win_wr_en <= take_hit & in_window;
      case (state)
        FREE: begin
          if (take_descriptor) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (take_hit & (hits_left == 7'd1)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= NOTIFY;
        end
        NOTIFY: begin
          state <= WAIT;
        end
        WAIT: begin
          if (win_fill_free) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  assign win_fill_done = state == NOTIFY;
  assign rast_ready = (state == FREE) & win_fill_free;

  // CLUSTER TAG
  clock_gate u_tag_gate (
    .clk        (clk),
    .enable     ((take_descriptor | take_hit) & ~stall),
    .test_enable(scan_en),
    .gclk       (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (take_descriptor) begin
      anchor_column <= rast_word[9:0];
      anchor_row <= rast_word[19:10];
      hits_left <= rast_word[26:20];
      clipped <= rast_word[28];
      win_seq <= rast_seq;
      link <= rast_link;
    end else begin
      hits_left <= hits_left - 7'd1;
      clipped <= clipped | ~in_window;
    end
  end

  assign win_tag = {link, 1'b1, clipped, anchor_row, anchor_column};

  // PIXEL WRITE
  clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (take_hit & in_window & ~stall),
    .test_enable(scan_en),
    .gclk       (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    win_wr_index <= {row_offset[2:0], column_offset[2:0]};
    win_wr_charge <= rast_word[3:0];
  end

endmodule
