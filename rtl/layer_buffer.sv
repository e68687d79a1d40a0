// Hidden activations a1, a2 and h, written a group at a time by the requantizer.
module layer_buffer
  import susak_cls_tables::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              stall,
  input  logic                              scan_en,

  input  logic                              write,
  input  logic [1:0]                        layer,
  input  logic [2:0]                        group,
  input  logic [LANES-1:0][3:0]             values,

  output logic [4*(A2_BASE-A1_BASE)-1:0]    a1,
  output logic [4*(H_BASE-A2_BASE)-1:0]     a2,
  output logic [4*(ACTIVATIONS-H_BASE)-1:0] h
);

  logic a1_write;
  logic a2_write;
  logic h_write;

  // Every entry has exactly one writer, a lane in one group, so the buffers need no
  // input multiplexers, only a clock gate per group.
  assign a1_write = write & (layer == CONV1) & ~stall;
  assign a2_write = write & (layer == CONV2) & ~stall;
  assign h_write = write & (layer == DENSE1) & ~stall;

  // A1
  for (genvar g = 0; g < layer_groups(int'(CONV1)); g++) begin : g_a1_group
    logic a1_clk;

    clock_gate u_a1_gate (
      .clk        (clk),
      .enable     ((a1_write & (group == 3'(g))) | rst),
      .test_enable(scan_en),
      .gclk       (a1_clk)
    );

    for (genvar e = 0; e < A2_BASE - A1_BASE; e++) begin : g_a1_entry
      if (a1_group(e) == g) begin : g_a1_written
        logic [3:0] a1_value;

        always_ff @(posedge a1_clk) begin
          a1_value <= values[a1_lane(e)];
        end

        assign a1[4*e +: 4] = a1_value;
      end
    end
  end

  // A2
  for (genvar g = 0; g < layer_groups(int'(CONV2)); g++) begin : g_a2_group
    logic a2_clk;

    clock_gate u_a2_gate (
      .clk        (clk),
      .enable     ((a2_write & (group == 3'(g))) | rst),
      .test_enable(scan_en),
      .gclk       (a2_clk)
    );

    for (genvar e = 0; e < H_BASE - A2_BASE; e++) begin : g_a2_entry
      if (a2_group(e) == g) begin : g_a2_written
        logic [3:0] a2_value;

        always_ff @(posedge a2_clk) begin
          a2_value <= values[a2_lane(e)];
        end

        assign a2[4*e +: 4] = a2_value;
      end
    end
  end

  // H
  for (genvar g = 0; g < layer_groups(int'(DENSE1)); g++) begin : g_h_group
    logic h_clk;

    clock_gate u_h_gate (
      .clk        (clk),
      .enable     ((h_write & (group == 3'(g))) | rst),
      .test_enable(scan_en),
      .gclk       (h_clk)
    );

    for (genvar e = 0; e < ACTIVATIONS - H_BASE; e++) begin : g_h_entry
      if (h_group(e) == g) begin : g_h_written
        logic [3:0] h_value;

        always_ff @(posedge h_clk) begin
          h_value <= values[h_lane(e)];
        end

        assign h[4*e +: 4] = h_value;
      end
    end
  end

endmodule
