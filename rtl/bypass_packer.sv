// Packs a cluster that skips the network into one result word.
module bypass_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,

  // FROM BANK_MUX
  input  logic        byp_valid,
  input  logic        byp_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] byp_word,     // candidate and malformed bits serve the scheduler only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  byp_seq,
  input  logic [1:0]  byp_link,
  output logic        byp_ready,

  // TO REORDER_BUFFER
  output logic        byp_res_valid,
  output logic [63:0] byp_res_word,
  output logic [7:0]  byp_res_seq,
  input  logic        byp_res_taken
);

  typedef enum logic [1:0] {
    IDLE,
    PACK,
    RESULT
  } state_t;

  state_t          state;
  logic [9:0]      anchor_row;
  logic [9:0]      anchor_column;
  logic [6:0]      hits_left;
  logic            clipped;
  logic [1:0]      link;
  logic [2:0]      filled;
  logic [3:0][9:0] entries;
  logic            control_clk;
  logic            cluster_clk;

  logic            take_descriptor;
  logic            take_hit;
  logic [9:0]      row_offset;
  logic [9:0]      column_offset;
  logic            in_window;
  logic            kept;

  assign take_descriptor = byp_valid & byp_first & (state == IDLE);
  assign take_hit = byp_valid & ~byp_first & (state == PACK);

  assign row_offset = byp_word[23:14] - anchor_row;
  assign column_offset = byp_word[13:4] - anchor_column;
  assign in_window = (row_offset[9:3] == 7'd0) & (column_offset[9:3] == 7'd0);
  assign kept = in_window & ~filled[2];

  // CONTROL
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (~stall | rst),
    .test_enable(scan_en),
    .gclk       (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_descriptor) begin
            state <= PACK;
          end
        end
        PACK: begin
          if (take_hit & (hits_left == 7'd1)) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (byp_res_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign byp_ready = state == IDLE;
  assign byp_res_valid = state == RESULT;

  // CLUSTER
  clock_gate u_cluster_gate (
    .clk        (clk),
    .enable     ((take_descriptor | take_hit) & ~stall),
    .test_enable(scan_en),
    .gclk       (cluster_clk)
  );

  always_ff @(posedge cluster_clk) begin
    if (take_descriptor) begin
      anchor_column <= byp_word[9:0];
      anchor_row <= byp_word[19:10];
      hits_left <= byp_word[26:20];
      clipped <= byp_word[28];
      byp_res_seq <= byp_seq;
      link <= byp_link;
      filled <= 3'd0;
      entries <= '0;
    end else begin
      hits_left <= hits_left - 7'd1;
      clipped <= clipped | ~kept;
      if (kept) begin
        entries[filled[1:0]] <= {row_offset[2:0], column_offset[2:0], byp_word[3:0]};
        filled <= filled + 3'd1;
      end
    end
  end

  assign byp_res_word = {link, 1'b0, clipped, anchor_row, anchor_column, entries};

endmodule
