// Resets both clock domains, sends a few clusters and reports unknown control outputs and wrong or missing words.
`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_HALF_PERIOD = 3.635;
  localparam realtime RING_HALF_PERIOD = 12.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int OUTPUTS = 8;
  localparam int LINKS = 4;
  localparam int MAX_HITS = 8;
  localparam int WORDS = 3;
  localparam int WEIGHT_WORDS = 91;        // one set, addresses 0 to 90 of both weight SRAMs
  localparam int BIST_EXIT_CYCLES = 5;
  localparam int FRAG_WAIT_CYCLES = 3;

  localparam logic [1:0] TYPE_BYPASS = 2'd0;
  localparam logic [1:0] TYPE_NETWORK = 2'd2;

  // PORTS
  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             ring_rst_n = 1'b1;
  logic [LINKS-1:0] hit_valid = '0;
  logic [31:0]      hit_data [LINKS] = '{32'd0, 32'd0, 32'd0, 32'd0};
  wire  [LINKS-1:0] hit_ready;
  logic             frag_ready;
  logic             frag_valid;
  logic [63:0]      frag_data;
  logic             ring_dout;
  logic             bist_en = 1'b0;
  logic [2:0]       bist_sel = 3'd0;
  logic [7:0]       bist_addr = 8'd0;
  logic             bist_wen = 1'b0;
  logic [63:0]      bist_dout;
  logic [8:0]       scan_out;

  susak_cls dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit0_valid(hit_valid[0]),
    .hit0_data (hit_data[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_data (hit_data[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_data (hit_data[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_data (hit_data[3]),
    .hit3_ready(hit_ready[3]),
    .frag_valid(frag_valid),
    .frag_data (frag_data),
    .frag_ready(frag_ready),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din  (1'b0),
    .ring_load (1'b0),
    .ring_dout (ring_dout),
    .bist_en   (bist_en),
    .bist_sel  (bist_sel),
    .bist_addr (bist_addr),
    .bist_wen  (bist_wen),
    .bist_ren  (1'b0),
    .bist_din  (64'd0),
    .bist_dout (bist_dout),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  // CHECKED OUTPUTS
  // frag_data counts only while frag_valid is high. scan_out is left out, because once the chains are stitched it
  // shows the last flop of each chain, which may be a data register without a reset.
  string name [OUTPUTS] = '{"hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready", "frag_valid", "frag_data",
                            "ring_dout", "bist_dout"};
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  function automatic logic unknown(int index);
    case (index)
      0, 1, 2, 3: return (^hit_ready[index]) === 1'bx;
      4: return (^frag_valid) === 1'bx;
      5: return frag_valid === 1'b1 && (^frag_data) === 1'bx;
      6: return (^ring_dout) === 1'bx;
      default: return (^bist_dout) === 1'bx;
    endcase
  endfunction

  // Every checked output leaves from a register, so each must be unknown before the first clock edge. Otherwise
  // the simulator did not start the registers at X and the check would prove nothing.
  function automatic int unknown_at_start();
    int count = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (i == 5 ? (^frag_data) === 1'bx : unknown(i)) begin
        count++;
      end
    end
    return count;
  endfunction

  // CLUSTERS
  logic [31:0] cluster_word [LINKS][MAX_HITS];
  int          cluster_hits [LINKS];
  string       word_name [WORDS] = '{"link0_bypass", "link1_network", "link2_bypass"};
  logic [63:0] expected_word [WORDS];
  int          received_cycle [WORDS];
  int          received_words = 0;
  int          unexpected_words = 0;

  function automatic logic [31:0] hit(int row, int column, int charge, bit first, bit last, bit candidate = 1'b0);
    return {5'd0, candidate, last, first, 10'(row), 10'(column), 4'(charge)};
  endfunction

  function automatic logic [63:0] result(int link, logic [1:0] kind, int row, int column, logic [39:0] payload);
    return {2'(link), kind, 10'(row), 10'(column), payload};
  endfunction

  function automatic logic [9:0] entry(int row_offset, int column_offset, int charge);
    return {3'(row_offset), 3'(column_offset), 4'(charge)};
  endfunction

  // Link 0's cluster is the failing case of review R23. The thresholds are 0 after reset, so every hit is stored.
  initial begin
    cluster_word[0][0] = hit(517, 300, 5, 1'b1, 1'b0);
    cluster_word[0][1] = hit(518, 301, 3, 1'b0, 1'b1);
    cluster_hits[0] = 2;
    expected_word[0] = result(0, TYPE_BYPASS, 517, 300, {20'd0, entry(1, 1, 3), entry(0, 0, 5)});

    cluster_word[1][0] = hit(200, 600, 4, 1'b1, 1'b0, 1'b1);
    cluster_word[1][1] = hit(201, 600, 7, 1'b0, 1'b0);
    cluster_word[1][2] = hit(201, 601, 12, 1'b0, 1'b0);
    cluster_word[1][3] = hit(202, 602, 6, 1'b0, 1'b0);
    cluster_word[1][4] = hit(203, 602, 2, 1'b0, 1'b1);
    cluster_hits[1] = 5;
    expected_word[1] = result(1, TYPE_NETWORK, 200, 600, 40'd0);

    cluster_word[2][0] = hit(40, 900, 9, 1'b1, 1'b0);
    cluster_word[2][1] = hit(41, 902, 15, 1'b0, 1'b0);
    cluster_word[2][2] = hit(43, 901, 1, 1'b0, 1'b1);
    cluster_hits[2] = 3;
    expected_word[2] = result(2, TYPE_BYPASS, 40, 900, {10'd0, entry(3, 1, 1), entry(1, 2, 15), entry(0, 0, 9)});

    cluster_hits[3] = 0;
  end

  // TRAFFIC
  // Each task starts and ends at a falling edge of clk. A hit is taken at the rising edge after a falling edge at
  // which hit_valid and hit_ready are both high, since hit_ready leaves from a register.
  task automatic send_cluster(int link);
    for (int i = 0; i < cluster_hits[link]; i++) begin
      logic ready;
      hit_valid[link] = 1'b1;
      hit_data[link] = cluster_word[link][i];
      do begin
        ready = hit_ready[link];
        @(negedge clk);
      end while (ready !== 1'b1);
    end
    hit_valid[link] = 1'b0;
    hit_data[link] = 32'd0;
  endtask

  // The weight SRAMs power up unknown, and a ring load of one set takes about 450 us. The BIST port clears set 0
  // in about 200 cycles instead, and with zero weights and biases every logit and position is zero.
  task automatic clear_weight_set();
    bist_en = 1'b1;
    bist_wen = 1'b1;
    for (int sram = 4; sram <= 5; sram++) begin
      for (int address = 0; address < WEIGHT_WORDS; address++) begin
        bist_sel = 3'(sram);
        bist_addr = 8'(address);
        @(negedge clk);
      end
    end
    bist_wen = 1'b0;
    bist_sel = 3'd0;
    bist_addr = 8'd0;
    repeat (BIST_EXIT_CYCLES) @(negedge clk);
    bist_en = 1'b0;
  endtask

  // The first hit of each phase is offered as its reset is released, so it waits while hit_ready is low. BIST
  // resets the core, so link 0's word must be out before it starts.
  task automatic drive_traffic();
    send_cluster(0);
    while (received_words < 1) begin
      @(negedge clk);
    end

    clear_weight_set();
    fork
      send_cluster(1);
      send_cluster(2);
    join
  endtask

  // RECEIVER
  // With frag_ready 1 the receiver takes every word at once. With frag_ready 0 it holds frag_ready low until it has
  // seen frag_valid for a few cycles and then raises it for one transfer, so every word also stalls the core.
  int frag_waited = 0;

  function automatic void receive(int cycle, bit always_ready);
    if (always_ready) begin
      frag_ready = 1'b1;
    end else begin
      frag_waited = frag_valid === 1'b1 ? frag_waited + 1 : 0;
      frag_ready = frag_waited > FRAG_WAIT_CYCLES;
    end
    if (frag_valid !== 1'b1 || !frag_ready) begin
      return;
    end

    frag_waited = 0;
    received_words++;
    for (int w = 0; w < WORDS; w++) begin
      if (received_cycle[w] < 0 && frag_data === expected_word[w]) begin
        received_cycle[w] = cycle;
        return;
      end
    end
    $display("fragment unexpected: %h in cycle %0d", frag_data, cycle);
    unexpected_words++;
  endfunction

  // RESET AND CHECK
  // Both resets are asserted before the first clock edge and each is released at a falling edge of its own clock.
  // Every output is then sampled in the middle of each core cycle, where the ring domain has settled too.
  initial begin
    int cycles;
    int value;
    int failed;
    int missing;

    value = 0;
    if (!$value$plusargs("frag_ready=%d", value) || value > 1) begin
      $display("result: no frag_ready given");
      $finish;
    end
    frag_ready = value[0];
    cycles = 0;
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $display("result: no cycles given");
      $finish;
    end

    #(CLK_HALF_PERIOD / 2);
    $display("start: %0d of %0d outputs unknown", unknown_at_start(), OUTPUTS);

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end
    for (int w = 0; w < WORDS; w++) begin
      received_cycle[w] = -1;
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        fork
          drive_traffic();
        join_none
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown(i)) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
      receive(cycle, value[0]);
    end

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0) begin
        $display("output %s: known", name[i]);
      end else begin
        $display("output %s: unknown in %0d of %0d cycles, first in cycle %0d", name[i], unknown_cycles[i], cycles,
                 first_unknown[i]);
        failed++;
      end
    end

    missing = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (received_cycle[w] < 0) begin
        $display("fragment %s: missing, %h expected", word_name[w], expected_word[w]);
        missing++;
      end else begin
        $display("fragment %s: received in cycle %0d", word_name[w], received_cycle[w]);
      end
    end

    $display("result: %s, %0d of %0d outputs unknown, %0d of %0d fragment words missing, %0d unexpected",
             failed || missing || unexpected_words ? "FAIL" : "pass", failed, OUTPUTS, missing, WORDS,
             unexpected_words);
    $finish;
  end

endmodule
