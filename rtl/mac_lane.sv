// One MAC lane: int8 weight times 4-bit activation into a 24-bit accumulator.
module mac_lane
  import susak_cls_tables::*;
#(
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     stall,
  input  logic                     scan_en,

  // STAGE 2: WEIGHT WORD AND OPERAND BROADCAST
  input  logic [7:0]               weight_byte,
  input  logic [15:0]              bias_field,
  input  logic [OPERANDS-1:0][3:0] operands,
  input  logic [1:0]               layer,
  input  logic                     load_mac,
  input  logic                     load_bias,

  // STAGES 3 AND 4
  input  logic                     multiply,
  input  logic                     first,
  input  logic                     accumulate,

  output logic [23:0]              accumulator
);

  logic               operand_clk;
  logic               bias_clk;
  logic               product_clk;
  logic               accumulator_clk;
  logic signed [7:0]  weight;
  logic [3:0]         operand;
  logic signed [15:0] bias;
  logic signed [11:0] product;
  logic               restart;
  logic signed [23:0] start;

  // LANE WEIGHT AND OPERAND
  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     ((load_mac & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    weight <= weight_byte;
    operand <= operands[lane_operand(int'(layer), LANE)];
  end

  // BIAS
  clock_gate u_bias_gate (
    .clk        (clk),
    .enable     ((load_bias & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias <= bias_field;
  end

  // PRODUCT
  clock_gate u_product_gate (
    .clk        (clk),
    .enable     ((multiply & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (product_clk)
  );

  // Each lane keeps its own copy of the first-step flag, so the select in the
  // accumulate loop does not wait for a flag fanned out to every lane.
  always_ff @(posedge product_clk) begin
    product <= 12'(weight * $signed({1'b0, operand}));
    restart <= first;
  end

  // ACCUMULATOR
  clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     ((accumulate & ~stall) | rst),
    .test_enable(scan_en),
    .gclk       (accumulator_clk)
  );

  assign start = restart ? 24'(bias) : accumulator;

  always_ff @(posedge accumulator_clk) begin
    accumulator <= start + 24'(product);
  end

endmodule
