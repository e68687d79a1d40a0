// Resets both clock domains with idle inputs and reports every control output that is still unknown afterwards.
`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_HALF_PERIOD = 3.635;
  localparam realtime RING_HALF_PERIOD = 12.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int OUTPUTS = 8;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        frag_ready;
  logic        hit0_ready;
  logic        hit1_ready;
  logic        hit2_ready;
  logic        hit3_ready;
  logic        frag_valid;
  logic [63:0] frag_data;
  logic        ring_dout;
  logic [63:0] bist_dout;
  logic [8:0]  scan_out;

  susak_cls dut (
    .clk       (clk),
    .rst_n     (rst_n),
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
    .frag_ready(frag_ready),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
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
      0: return (^hit0_ready) === 1'bx;
      1: return (^hit1_ready) === 1'bx;
      2: return (^hit2_ready) === 1'bx;
      3: return (^hit3_ready) === 1'bx;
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

  // RESET AND CHECK
  // Both resets are asserted before the first clock edge and each is released at a falling edge of its own clock.
  // Every output is then sampled in the middle of each core cycle, where the ring domain has settled too.
  initial begin
    int cycles;
    int value;
    int failed;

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

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end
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
    $display("result: %s, %0d of %0d outputs unknown", failed ? "FAIL" : "pass", failed, OUTPUTS);
    $finish;
  end

endmodule
