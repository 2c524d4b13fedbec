// Reference store

module ref_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Ingress reads
  input  logic        ref_rd_en,
  input  logic [7:0]  ref_rd_addr,
  output logic [31:0] ref_rd_data,

  // Register window
  input  logic        ctrl_ref_req,
  input  logic        ctrl_ref_write,
  input  logic [7:0]  ctrl_ref_addr,
  input  logic [31:0] ctrl_ref_wdata,
  output logic        ctrl_ref_gnt,
  output logic        ctrl_ref_rvalid,
  output logic [31:0] ctrl_ref_rdata
);

  logic        in_reset;
  logic        enable_pin;
  logic        write_pin;
  logic [7:0]  address_pin;
  logic [31:0] data_pin;
  logic [31:0] read_word;
  logic [31:0] capture;
  logic [2:0]  window_read;

  // Sample the reset for the macro enables
  // The enables clear at the clock edge after reset asserts, never in between,
  // so a reset cannot move MEN or WEN inside the macro hold window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_reset <= 1'b1;
    else
      in_reset <= 1'b0;
  end

  // Serve the window when the ingress does not read
  assign ctrl_ref_gnt = ctrl_ref_req & ~ref_rd_en;

  // Drive enables from synchronously reset registers
  always_ff @(posedge clk) begin
    enable_pin <= ~in_reset & (ref_rd_en | ctrl_ref_req);
    write_pin <= ~in_reset & ctrl_ref_gnt & ctrl_ref_write;
  end

  // Drive address and data from registers without reset
  always_ff @(posedge clk) begin
    address_pin <= ref_rd_en ? ref_rd_addr : ctrl_ref_addr;
    data_pin <= ctrl_ref_wdata;
  end

  sram_256x32 store (
    .clk(clk),
    .enable(enable_pin),
    .write(write_pin),
    .address(address_pin),
    .write_data(data_pin),
    .read_data(read_word),
    .scan_mode(scan_mode)
  );

  // Capture read data beside the macro
  always_ff @(posedge clk) begin
    capture <= read_word;
  end

  assign ref_rd_data = capture;
  assign ctrl_ref_rdata = capture;

  // Time the window read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_read <= '0;
    else
      window_read <= {window_read[1:0], ctrl_ref_gnt & ~ctrl_ref_write};
  end

  assign ctrl_ref_rvalid = window_read[2];

endmodule
