// Reset synchronizer, with asynchronous or synchronous assertion.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end else begin : g_sync
    // Assertion is sampled too, so no register sees the reset change between edges
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_n_in};
    end
  end

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : stages[1];

endmodule
