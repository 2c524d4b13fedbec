// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Latch-based gate from the kit
  sg13g2_slgcp_1 gate_cell (
    .GATE(enable),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
