// Scan shift testbench

`timescale 1ns/10ps

module ulsync_scan_tb;

  // Both shift clocks run at 25 MHz in phase
  localparam real HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         tone_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         fab_hreadyout;
  wire         fab_hresp;
  wire  [31:0] fab_hrdata;
  wire         fab_irq;

  ulsync dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_fab(clk),
    .rst_fab_n(1'b1),
    .tone_valid(1'b0),
    .tone_ready(tone_ready),
    .tone_data(48'd0),
    .tone_tag(12'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .fab_hsel(1'b0),
    .fab_haddr(12'd0),
    .fab_htrans(2'd0),
    .fab_hwrite(1'b0),
    .fab_hsize(3'd0),
    .fab_hwdata(32'd0),
    .fab_hready(1'b1),
    .fab_hreadyout(fab_hreadyout),
    .fab_hresp(fab_hresp),
    .fab_hrdata(fab_hrdata),
    .fab_irq(fab_irq),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string  pattern_path;
  string  response_path;
  integer cycles;
  integer pattern_file;
  integer response_file;
  integer cycle;
  integer fields;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path) ||
        !$value$plusargs("responses=%s", response_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: missing +patterns, +responses or +cycles");
      $fatal(1);
    end
    pattern_file = $fopen(pattern_path, "r");
    response_file = $fopen(response_path, "w");
    if (pattern_file == 0 || response_file == 0) begin
      $display("scan: cannot open %s or %s", pattern_path, response_path);
      $fatal(1);
    end

    // Record scan_out just before each rising edge, then present the next bit
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      $fwrite(response_file, "%b\n", scan_out);
      fields = $fscanf(pattern_file, "%b\n", scan_in);
      if (fields != 1) begin
        $display("scan: pattern file ends at cycle %0d", cycle);
        $fatal(1);
      end
      #(HALF_PERIOD / 2.0) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      #(HALF_PERIOD / 2.0);
      if (cycle % 500 == 499) begin
        $display("scan: cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end
    $fwrite(response_file, "%b\n", scan_out);
    $fclose(response_file);
    $display("scan: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
