// Core reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic released;

  // Release after two clock edges
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) release_sync (
    .clk(clk),
    .rst_n(rst_async_n),
    .async_in(1'b1),
    .sync_out(released)
  );

  // Bypass in scan mode so the tester drives the reset directly
  assign rst_sync_n = scan_mode ? rst_async_n : released;

endmodule
