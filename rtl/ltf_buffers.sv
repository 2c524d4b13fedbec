// LTF buffers

module ltf_buffers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Ingress writes
  input  logic         buf_wr_en,
  input  logic         buf_wr_bank,
  input  logic         buf_wr_sym,
  input  logic [7:0]   buf_wr_addr,
  input  logic [47:0]  buf_wr_data0,
  input  logic [47:0]  buf_wr_data1,

  // Fit engine reads
  input  logic         buf_rd_req,
  input  logic         buf_rd_bank,
  input  logic [7:0]   buf_rd_addr,
  output logic [191:0] buf_rd_data
);

  logic         in_reset;
  logic         address_bank;
  logic         read_bank;
  logic         capture_bank;
  logic [191:0] capture [2];

  // Sample the reset for the macro enables
  // The enables clear at the clock edge after reset asserts, never in between,
  // so a reset cannot move MEN or WEN inside the macro hold window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_reset <= 1'b1;
    else
      in_reset <= 1'b0;
  end

  // Two banks of four macros
  for (genvar b = 0; b < 2; b++) begin : bank
    logic         read_hit;
    logic [191:0] read_word;

    assign read_hit = buf_rd_req & (buf_rd_bank == 1'(b));

    // The facing macros of one symbol share their control pins
    for (genvar s = 0; s < 2; s++) begin : symbol
      logic        write_hit;
      logic        enable_pin;
      logic        write_pin;
      logic [7:0]  address_pin;
      logic        data_clk;
      logic [47:0] data_pin [2];

      assign write_hit = buf_wr_en & (buf_wr_bank == 1'(b)) & (buf_wr_sym == 1'(s));

      // Drive enables from synchronously reset registers
      always_ff @(posedge clk) begin
        enable_pin <= ~in_reset & (write_hit | read_hit);
        write_pin <= ~in_reset & write_hit;
      end

      // Drive the address from a register without reset
      always_ff @(posedge clk) begin
        address_pin <= write_hit ? buf_wr_addr : buf_rd_addr;
      end

      // Load write data only for this symbol
      clock_gate data_gate (
        .clk(clk),
        .enable(write_hit),
        .test_enable(scan_en),
        .gclk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_pin[0] <= buf_wr_data0;
        data_pin[1] <= buf_wr_data1;
      end

      for (genvar a = 0; a < 2; a++) begin : antenna
        sram_256x48 buffer (
          .clk(clk),
          .enable(enable_pin),
          .write(write_pin),
          .address(address_pin),
          .write_data(data_pin[a]),
          .read_data(read_word[96*a + 48*s +: 48]),
          .scan_mode(scan_mode)
        );
      end
    end

    // Capture read data beside the macros
    always_ff @(posedge clk) begin
      capture[b] <= read_word;
    end
  end

  // Follow the read bank to the capture stage
  always_ff @(posedge clk) begin
    address_bank <= buf_rd_bank;
    read_bank <= address_bank;
    capture_bank <= read_bank;
  end

  assign buf_rd_data = capture[capture_bank];

`ifndef SYNTHESIS
  // Check that the ingress and the fit engine never share a bank
  always @(posedge clk) begin
    if (!in_reset)
      assert (!(buf_wr_en && buf_rd_req && buf_wr_bank == buf_rd_bank))
        else $error("ltf_buffers: write and read of bank %0d in one cycle", buf_wr_bank);
  end
`endif

endmodule
