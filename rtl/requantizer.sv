// Requantizes a group's accumulators into the layer buffers or the network result word.
module requantizer
  import susak_cls_tables::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stall,
  input  logic                   scan_en,

  // FROM THE LANES
  input  logic [LANES-1:0][23:0] accumulators,
  input  logic                   capture,
  input  logic [1:0]             capture_layer,
  input  logic [2:0]             capture_group,
  input  logic                   capture_set,
  input  logic [31:0]            cfg_shift,

  // WINDOW TAG
  input  logic                   meta_load,
  input  logic [23:0]            meta_tag,
  input  logic [7:0]             meta_seq,

  // TO LAYER_BUFFER
  output logic                   buffer_write,
  output logic [1:0]             buffer_layer,
  output logic [2:0]             buffer_group,
  output logic [LANES-1:0][3:0]  buffer_values,

  // TO REORDER_BUFFER
  output logic                   net_valid,
  output logic [63:0]            net_word,
  output logic [7:0]             net_seq,
  input  logic                   net_taken
);

  logic                          sum_clk;
  logic                          slice_clk;
  logic                          meta_clk;
  logic                          hidden_clk;
  logic                          result_clk;
  logic                          word_clk;
  logic [LANES-1:0][23:0]        sum;
  logic [OUTPUTS-1:0][23:0]      slice_sum;
  logic [3:0]                    shift;
  logic                          sum_valid;
  logic [1:0]                    sum_layer;
  logic [2:0]                    sum_group;
  logic [23:0]                   tag;
  logic [7:0]                    seq;
  logic                          slice_capture;
  logic                          hidden_ready;
  logic                          result_ready;
  logic [23:0]                   above_hidden;
  logic [23:0]                   above_last;
  logic [LANES-1:0][3:0]         hidden;
  logic [OUTPUTS-1:0][7:0]       rounded;
  logic [OUTPUTS-1:0]            overflow;
  logic [OUTPUTS-1:0]            below;
  logic                          result_pending;
  logic [OUTPUTS-1:0][7:0]       outputs;

  // GROUP CAPTURE
  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     ((capture & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= accumulators;
  end

  // SLICE SUMS
  // The dense2 outputs get registers of their own, so that no layer select sits in
  // the three-input add.
  assign slice_capture = capture & (capture_layer == DENSE2);

  clock_gate u_slice_gate (
    .clk        (clk),
    .enable     ((slice_capture & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (slice_clk)
  );

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_slice
    logic [23:0] total;

    always_comb begin
      total = '0;
      for (int s = 0; s < DENSE2_SLICES; s++) begin
        total = total + accumulators[output_lane(o) + s];
      end
    end

    always_ff @(posedge slice_clk) begin
      slice_sum[o] <= total;
    end
  end

  always_ff @(posedge sum_clk) begin
    shift <= cfg_shift[{capture_set, capture_layer, 2'b00} +: 4];
    sum_layer <= capture_layer;
    sum_group <= capture_group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else if (!stall) begin
      sum_valid <= capture;
    end
  end

  // SHIFT, ROUND AND CLAMP
  // A result that is out of range before the round bit is added stays out of range, so
  // saturation is judged on the bits above the kept ones, and the round bit is added to
  // the kept bits alone with a check for overflow at the top.
  assign above_hidden = 24'hffffff << (5'(shift) + 5'd4);
  assign above_last = 24'hffffff << (5'(shift) + 5'd7);

  for (genvar l = 0; l < LANES; l++) begin : g_hidden
    logic [4:0] kept;
    logic       round;

    logic       negative;
    logic       high;

    assign round = (shift != 4'd0) & sum[l][5'(shift) - 5'd1];
    assign kept = {1'b0, sum[l][5'(shift) +: 4]} + {4'd0, round};
    assign negative = sum[l][23];
    assign high = ((sum[l] & above_hidden) != '0) | kept[4];
    assign hidden[l] = negative ? 4'd0 : (high ? 4'd15 : kept[3:0]);
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [23:0] value;
    logic [7:0]  kept;
    logic        round;

    logic        negative;
    logic        beyond;

    assign value = slice_sum[o];
    assign round = (shift != 4'd0) & value[5'(shift) - 5'd1];
    assign kept = value[5'(shift) +: 8] + {7'd0, round};
    assign negative = value[23];
    assign beyond = (((value ^ {24{negative}}) & above_last) != '0) | ((kept == 8'h80) & ~negative);

    always_ff @(posedge result_clk) begin
      rounded[o] <= kept;
      overflow[o] <= beyond;
      below[o] <= negative;
    end

    assign outputs[o] = overflow[o] ? (below[o] ? 8'h80 : 8'h7f) : rounded[o];
  end

  assign hidden_ready = sum_valid & (sum_layer != DENSE2);
  assign result_ready = sum_valid & (sum_layer == DENSE2);

  // HIDDEN RESULTS
  // Results are registered here and written into the layer buffers a cycle later,
  // because the buffers sit with the operand multiplexers away from the MAC channel.
  clock_gate u_hidden_gate (
    .clk        (clk),
    .enable     ((hidden_ready & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (hidden_clk)
  );

  always_ff @(posedge hidden_clk) begin
    buffer_values <= hidden;
    buffer_layer <= sum_layer;
    buffer_group <= sum_group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 1'b0;
    end else if (!stall) begin
      buffer_write <= hidden_ready;
    end
  end

  // RESULT WORD
  clock_gate u_meta_gate (
    .clk        (clk),
    .enable     ((meta_load & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    tag <= meta_tag;
    seq <= meta_seq;
  end

  // The last layer's shift and round are registered ahead of the clamp, because the word
  // registers sit with the reorder buffer, a long way from the slice sums.
  clock_gate u_result_gate (
    .clk        (clk),
    .enable     ((result_ready & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= 1'b0;
    end else if (!stall) begin
      result_pending <= result_ready;
    end
  end

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     ((result_pending & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (word_clk)
  );

  always_ff @(posedge word_clk) begin
    net_word <= {tag, outputs};
    net_seq <= seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      net_valid <= 1'b0;
    end else if (!stall) begin
      net_valid <= result_pending | (net_valid & ~net_taken);
    end
  end

endmodule
