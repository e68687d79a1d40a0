// Registered fragment-port stall, copied once per unit group.
module stall_ctrl #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              frag_valid,
  input  logic              frag_ready,
  output logic [COPIES-1:0] stall
);

  // Every copy is a port register fed from the pins. Keep stops synthesis from merging them,
  // because each copy drives only its own group's enables.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      stall[i] <= frag_valid & ~frag_ready;
    end
  end

endmodule
