// Shifts a pattern through every scan chain of the stitched netlist and compares what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam realtime HALF_PERIOD = 20.0;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        hit0_ready;
  logic        hit1_ready;
  logic        hit2_ready;
  logic        hit3_ready;
  logic        frag_valid;
  logic [63:0] frag_data;
  logic        ring_dout;
  logic [63:0] bist_dout;

  // Resets stay released, because scan_mode routes the reset pins straight to the registers.
  susak_cls dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hit0_valid(1'b0),
    .hit0_data (32'd0),
    .hit0_ready(hit0_ready),
    .hit1_valid(1'b0),
    .hit1_data (32'd0),
    .hit1_ready(hit1_ready),
    .hit2_valid(1'b0),
    .hit2_data (32'd0),
    .hit2_ready(hit2_ready),
    .hit3_valid(1'b0),
    .hit3_data (32'd0),
    .hit3_ready(hit3_ready),
    .frag_valid(frag_valid),
    .frag_data (frag_data),
    .frag_ready(1'b0),
    .ring_clk  (ring_clk),
    .ring_rst_n(1'b1),
    .ring_din  (1'b0),
    .ring_load (1'b0),
    .ring_dout (ring_dout),
    .bist_en   (1'b0),
    .bist_sel  (3'd0),
    .bist_addr (8'd0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_din  (64'd0),
    .bist_dout (bist_dout),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN ORDER
  // Generated from the chain order: MAX_LENGTH, chain_length() and chain_state[], the Q pins of each chain with
  // position 0 (next to scan_in) in bit 0.
  `include "chain_order.svh"

  logic [MAX_LENGTH-1:0] expected [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  int wrong_flop [CHAINS];
  int wrong_flop_edge [CHAINS];

  // PATTERN
  // 0011 repeated over the chain, then a single one followed by as many zeros as the chain has flops.
  function automatic logic pattern_bit(int length, int index);
    if (index < length) begin
      return index % 4 >= 2;
    end
    return index == length;
  endfunction

  function automatic int pattern_length(int length);
    return 2 * length + 1;
  endfunction

  // CHECKS
  // scan_out must give bit index of the pattern after edge index + length. Every flop is also compared with a
  // reference shift register, which catches a chain whose order differs from the chain order file.
  task automatic check_chain(int n, int edge_count);
    int length = chain_length(n);
    int index = edge_count - length;
    logic [MAX_LENGTH-1:0] filled;

    if (index >= 0 && index < pattern_length(length) && scan_out[n] !== pattern_bit(length, index)) begin
      if (wrong[n] == 0) begin
        first_wrong[n] = index;
        first_expected[n] = pattern_bit(length, index);
        first_seen[n] = scan_out[n];
      end
      wrong[n]++;
    end

    filled = {MAX_LENGTH{1'b1}} >> (MAX_LENGTH - (edge_count < length ? edge_count : length));
    if (wrong_flop[n] < 0 && ((chain_state[n] ^ expected[n]) & filled) !== '0) begin
      for (int position = length - 1; position >= 0; position--) begin
        if (filled[position] && chain_state[n][position] !== expected[n][position]) begin
          wrong_flop[n] = position;
        end
      end
      wrong_flop_edge[n] = edge_count;
    end
  endtask

  // SHIFT
  // Every chain of one clock shifts together, while the other clock stays low.
  task automatic shift_domain(bit ring);
    int edges = 0;

    for (int n = 0; n < CHAINS; n++) begin
      if ((n == RING_CHAIN) == ring && chain_length(n) + pattern_length(chain_length(n)) > edges) begin
        edges = chain_length(n) + pattern_length(chain_length(n));
      end
    end

    for (int cycle = 0; cycle < edges; cycle++) begin
      for (int n = 0; n < CHAINS; n++) begin
        if ((n == RING_CHAIN) == ring) begin
          scan_in[n] = cycle < pattern_length(chain_length(n)) ? pattern_bit(chain_length(n), cycle) : 1'b0;
          expected[n] = {expected[n][MAX_LENGTH-2:0], scan_in[n]};
        end
      end

      #(HALF_PERIOD);
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end

      #(HALF_PERIOD);
      clk = 1'b0;
      ring_clk = 1'b0;

      for (int n = 0; n < CHAINS; n++) begin
        if ((n == RING_CHAIN) == ring) begin
          check_chain(n, cycle + 1);
        end
      end
    end
  endtask

  // RESULTS
  initial begin
    int passed;
    int failed;
    string clock_name;
    string scan_note;
    string flop_note;

    for (int n = 0; n < CHAINS; n++) begin
      expected[n] = '0;
      wrong[n] = 0;
      wrong_flop[n] = -1;
    end

    shift_domain(1'b0);
    shift_domain(1'b1);

    passed = 0;
    failed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      clock_name = n == RING_CHAIN ? "ring_clk" : "clk";
      if (wrong[n] == 0 && wrong_flop[n] < 0) begin
        $display("chain %0d on %s, %0d flops: pass, %0d bits", n, clock_name, chain_length(n),
                 pattern_length(chain_length(n)));
        passed++;
      end else begin
        scan_note = "every bit right at scan_out";
        if (wrong[n] > 0) begin
          scan_note = $sformatf("%0d of %0d bits wrong at scan_out, first at bit %0d (expected %b, got %b)", wrong[n],
                                pattern_length(chain_length(n)), first_wrong[n], first_expected[n], first_seen[n]);
        end
        flop_note = "every flop in order";
        if (wrong_flop[n] >= 0) begin
          flop_note = $sformatf("first wrong flop at position %0d after edge %0d", wrong_flop[n], wrong_flop_edge[n]);
        end
        $display("chain %0d on %s, %0d flops: FAIL, %s, %s", n, clock_name, chain_length(n), scan_note, flop_note);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
