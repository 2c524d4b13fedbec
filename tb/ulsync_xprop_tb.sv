// Four-state reset testbench

`timescale 1ns/1ps

module ulsync_xprop_tb;

  localparam logic [31:0] ID_VALUE = 32'h554C5359;
  localparam logic [1:0]  HTRANS_IDLE = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic        tone_valid = 1'b0;
  logic [47:0] tone_data = '0;
  logic [11:0] tone_tag = '0;
  logic        res_ready = 1'b0;
  logic        fab_hsel = 1'b0;
  logic [11:0] fab_haddr = '0;
  logic [1:0]  fab_htrans = HTRANS_IDLE;
  logic        fab_hwrite = 1'b0;
  logic [2:0]  fab_hsize = 3'b010;
  logic [31:0] fab_hwdata = '0;
  wire         fab_hready;
  wire         tone_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         fab_hreadyout;
  wire         fab_hresp;
  wire  [31:0] fab_hrdata;
  wire         fab_irq;
  wire  [7:0]  scan_out;

  // The block is the only slave on its bus
  assign fab_hready = fab_hreadyout;

  ulsync dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_tag(tone_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .fab_hsel(fab_hsel),
    .fab_haddr(fab_haddr),
    .fab_htrans(fab_htrans),
    .fab_hwrite(fab_hwrite),
    .fab_hsize(fab_hsize),
    .fab_hwdata(fab_hwdata),
    .fab_hready(fab_hready),
    .fab_hreadyout(fab_hreadyout),
    .fab_hresp(fab_hresp),
    .fab_hrdata(fab_hrdata),
    .fab_irq(fab_irq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Assert both resets from unknown, then start the clocks at 133 MHz and 100 MHz out of phase
  // An edge on each reset is needed, because a reset held low from time 0 gives the always
  // blocks no event, and the first clock edge would then see the unknown synchronized reset as
  // released.
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
  end

  initial begin
    #2.0;
    forever #3.759 clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #5.0 clk_fab = ~clk_fab;
  end

  // Check the control outputs on every edge of either clock
  logic   checking = 1'b0;
  string  phase = "reset";
  integer samples = 0;
  integer unknown = 0;

  // Icarus gets $isunknown of a concatenation wrong, so the reduction XOR is used instead.
  function automatic logic unknown_bits(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_outputs(input string edge_name);
    if (checking) begin
      samples = samples + 1;
      if (unknown_bits({51'd0, tone_ready, res_valid, fab_hreadyout, fab_hresp, fab_irq, scan_out})) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("xprop: unknown output in %s at %0t (%s): tone_ready %b res_valid %b fab_hreadyout %b fab_hresp %b fab_irq %b scan_out %b",
                   phase, $time, edge_name, tone_ready, res_valid, fab_hreadyout, fab_hresp, fab_irq, scan_out);
      end

      // Check the handshake between the domains as well
      // The receiving side tests these in if statements, which take an unknown as false in
      // simulation, so an unknown here may never reach a port.
      if (unknown_bits({60'd0, dut.req, dut.ack, dut.core_ready, dut.irq_level})) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("xprop: unknown crossing in %s at %0t (%s): req %b ack %b core_ready %b irq_level %b",
                   phase, $time, edge_name, dut.req, dut.ack, dut.core_ready, dut.irq_level);
      end
    end
  endtask

  always @(negedge clk_core) check_outputs("clk_core");
  always @(negedge clk_fab) check_outputs("clk_fab");

  // Run one word access and return its data and response
  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic   ready;
    integer waited;

    @(posedge clk_fab);
    #1.0;
    fab_hsel = 1'b1;
    fab_htrans = HTRANS_NONSEQ;
    fab_haddr = address;
    fab_hwrite = write;
    fab_hsize = 3'b010;

    // Hold the address phase until the block takes it
    waited = 0;
    do begin
      @(negedge clk_fab);
      ready = fab_hreadyout;
      @(posedge clk_fab);
      waited = waited + 1;
    end while (ready !== 1'b1 && waited < 100);
    #1.0;
    fab_hsel = 1'b0;
    fab_htrans = HTRANS_IDLE;
    fab_hwdata = data;

    // Wait out the data phase
    waited = 0;
    do begin
      @(negedge clk_fab);
      ready = fab_hreadyout;
      read_data = fab_hrdata;
      error = fab_hresp;
      @(posedge clk_fab);
      waited = waited + 1;
    end while (ready !== 1'b1 && waited < 100);
    if (ready !== 1'b1) begin
      $display("xprop: access to 0x%03h never completed", address);
      unknown = unknown + 1;
    end
  endtask

  logic [31:0] read_data;
  logic        error;
  integer      index;

  initial begin
    // Watchdog
    #100000;
    $display("xprop: watchdog expired");
    $display("XPROP FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Hold both resets with the clocks running
    $display("xprop: both resets asserted");
    repeat (2) @(posedge clk_fab);
    checking = 1'b1;
    repeat (8) @(posedge clk_fab);
    $display("xprop: %0d samples in reset, %0d unknown", samples, unknown);

    // Release the core reset at any time and the fabric reset after a fabric edge
    phase = "release";
    #2.3;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_fab);
    #1.0;
    rst_fab_n = 1'b1;
    $display("xprop: both resets released at %0t", $time);
    repeat (60) @(posedge clk_core);
    $display("xprop: %0d samples after release, %0d unknown", samples, unknown);

    // Idle bus transfers, stray tones and a waiting result port
    phase = "idle traffic";
    for (index = 0; index < 20; index = index + 1) begin
      @(posedge clk_fab);
      #1.0;
      fab_hsel = index[0];
      fab_htrans = HTRANS_IDLE;
      fab_haddr = 12'(index * 4);
    end
    fab_hsel = 1'b0;
    for (index = 0; index < 40; index = index + 1) begin
      @(posedge clk_core);
      #1.0;
      tone_valid = index[1];
      tone_tag = 12'(index);
      tone_data = {4{12'(index * 37)}};
      res_ready = index[2];
    end
    tone_valid = 1'b0;
    res_ready = 1'b1;

    // Read the identifier and status, enable no interrupt
    bus_access(1'b0, 12'h000, 32'd0, read_data, error);
    $display("xprop: ID reads 0x%08h, response %b", read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) begin
      $display("xprop: ID read gave 0x%08h with response %b", read_data, error);
      unknown = unknown + 1;
    end
    bus_access(1'b0, 12'h008, 32'd0, read_data, error);
    $display("xprop: STATUS reads 0x%08h, response %b", read_data, error);
    if (unknown_bits({32'd0, read_data}) || error !== 1'b0) begin
      $display("xprop: STATUS read gave 0x%08h with response %b", read_data, error);
      unknown = unknown + 1;
    end
    bus_access(1'b1, 12'h010, 32'd0, read_data, error);
    if (error !== 1'b0) begin
      $display("xprop: IRQ_ENABLE write gave response %b", error);
      unknown = unknown + 1;
    end
    repeat (40) @(posedge clk_core);
    $display("xprop: %0d samples in all, %0d unknown", samples, unknown);
    if (unknown_bits(res_data) || unknown_bits({32'd0, fab_hrdata}))
      $display("xprop: note: data outputs hold unknown bits (res_data %b, fab_hrdata %b)", res_data, fab_hrdata);

    if (unknown == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
