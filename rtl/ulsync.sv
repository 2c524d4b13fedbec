// ULSYNC top level

module ulsync #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // Tone stream
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [47:0] tone_data,
  input  logic [11:0] tone_tag,

  // Result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // AHB-Lite slave and interrupt
  input  logic        fab_hsel,
  input  logic [11:0] fab_haddr,
  input  logic [1:0]  fab_htrans,
  input  logic        fab_hwrite,
  input  logic [2:0]  fab_hsize,
  input  logic [31:0] fab_hwdata,
  input  logic        fab_hready,
  output logic        fab_hreadyout,
  output logic        fab_hresp,
  output logic [31:0] fab_hrdata,
  output logic        fab_irq,

  // Test
  input  logic        scan_mode,
  input  logic        scan_en,
  // Scan chains are stitched after synthesis, so scan_in is unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         rst_n;

  // Bridge handshake
  logic         req;
  logic [11:2]  held_addr;
  logic         held_write;
  logic [31:0]  held_wdata;
  logic         ack;
  logic [31:0]  core_rdata;
  logic         core_ready;
  logic         irq_level;

  // Allocation and banks
  logic         alloc_valid;
  logic [1:0]   bank_busy;
  logic [575:0] rx_alloc;
  logic [4:0]   rx_num_users;
  logic [4:0]   bind_num_users;
  logic         bind_valid;
  logic         bind_bank;
  logic         overrun;
  logic         no_alloc;
  logic         rx_active;
  logic         rx_bank;
  logic         rx_done;
  logic         rx_done_bank;
  logic [4:0]   rx_done_users;

  // Reference store
  logic         ref_rd_en;
  logic [7:0]   ref_rd_addr;
  logic [31:0]  ref_rd_data;
  logic         ctrl_ref_req;
  logic         ctrl_ref_write;
  logic [7:0]   ctrl_ref_addr;
  logic [31:0]  ctrl_ref_wdata;
  logic         ctrl_ref_gnt;
  logic         ctrl_ref_rvalid;
  logic [31:0]  ctrl_ref_rdata;

  // LTF buffers
  logic         buf_wr_en;
  logic         buf_wr_bank;
  logic         buf_wr_sym;
  logic [7:0]   buf_wr_addr;
  logic [47:0]  buf_wr_data0;
  logic [47:0]  buf_wr_data1;
  logic         buf_rd_req;
  logic         buf_rd_bank;
  logic [7:0]   buf_rd_addr;
  logic [191:0] buf_rd_data;

  // Calibrated tones
  logic         cal_valid;
  logic         cal_bank;
  logic [4:0]   cal_user;
  logic [23:0]  cal_x0;
  logic [23:0]  cal_x1;
  logic         cal_pair;

  // Coarse sums
  logic         coarse_rd_bank;
  logic [4:0]   coarse_rd_user;
  logic [27:0]  coarse_rd_i;
  logic [27:0]  coarse_rd_q;

  // Fit and results
  logic         stream_en;
  logic         fit_bank;
  logic         fit_active;
  logic [575:0] fit_alloc;
  logic [4:0]   fit_num_users;
  logic [3:0]   fit_resp_number;
  logic         result_valid;
  logic         result_bank;
  logic [4:0]   result_user;
  logic [63:0]  result_data;
  logic         fit_done;
  logic         fit_done_bank;
  logic [2:0]   fifo_count;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Synchronize the core reset
  reset_sync core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_n)
  );

  // Show the bridge that the core is out of reset
  // The bridge synchronizes the ingress ready register, which rises one cycle after the core
  // reset ends.
  assign core_ready = tone_ready;

  // Fabric side
  fab_bridge bridge (
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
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
    .req(req),
    .held_addr(held_addr),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .ack(ack),
    .core_rdata(core_rdata),
    .core_ready(core_ready),
    .irq_level(irq_level)
  );

  // Registers
  ctrl_regs registers (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req(req),
    .held_addr(held_addr),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .ack(ack),
    .core_rdata(core_rdata),
    .irq_level(irq_level),
    .alloc_valid(alloc_valid),
    .bank_busy(bank_busy),
    .rx_alloc(rx_alloc),
    .rx_num_users(rx_num_users),
    .bind_num_users(bind_num_users),
    .bind_valid(bind_valid),
    .bind_bank(bind_bank),
    .overrun(overrun),
    .no_alloc(no_alloc),
    .rx_active(rx_active),
    .rx_bank(rx_bank),
    .rx_done(rx_done),
    .rx_done_bank(rx_done_bank),
    .rx_done_users(rx_done_users),
    .ctrl_ref_req(ctrl_ref_req),
    .ctrl_ref_write(ctrl_ref_write),
    .ctrl_ref_addr(ctrl_ref_addr),
    .ctrl_ref_wdata(ctrl_ref_wdata),
    .ctrl_ref_gnt(ctrl_ref_gnt),
    .ctrl_ref_rvalid(ctrl_ref_rvalid),
    .ctrl_ref_rdata(ctrl_ref_rdata),
    .stream_en(stream_en),
    .fit_bank(fit_bank),
    .fit_active(fit_active),
    .fit_alloc(fit_alloc),
    .fit_num_users(fit_num_users),
    .fit_resp_number(fit_resp_number),
    .result_valid(result_valid),
    .result_bank(result_bank),
    .result_user(result_user),
    .result_data(result_data),
    .fit_done(fit_done),
    .fit_done_bank(fit_done_bank)
  );

  // Tone ingress
  tone_ingress ingress (
    .clk(clk_core),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_tag(tone_tag),
    .ref_rd_en(ref_rd_en),
    .ref_rd_addr(ref_rd_addr),
    .ref_rd_data(ref_rd_data),
    .alloc_valid(alloc_valid),
    .bank_busy(bank_busy),
    .rx_alloc(rx_alloc),
    .rx_num_users(rx_num_users),
    .bind_num_users(bind_num_users),
    .bind_valid(bind_valid),
    .bind_bank(bind_bank),
    .overrun(overrun),
    .no_alloc(no_alloc),
    .rx_active(rx_active),
    .rx_bank(rx_bank),
    .rx_done(rx_done),
    .rx_done_bank(rx_done_bank),
    .buf_wr_en(buf_wr_en),
    .buf_wr_bank(buf_wr_bank),
    .buf_wr_sym(buf_wr_sym),
    .buf_wr_addr(buf_wr_addr),
    .buf_wr_data0(buf_wr_data0),
    .buf_wr_data1(buf_wr_data1),
    .cal_valid(cal_valid),
    .cal_bank(cal_bank),
    .cal_user(cal_user),
    .cal_x0(cal_x0),
    .cal_x1(cal_x1),
    .cal_pair(cal_pair)
  );

  // Reference store
  ref_store reference (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .ref_rd_en(ref_rd_en),
    .ref_rd_addr(ref_rd_addr),
    .ref_rd_data(ref_rd_data),
    .ctrl_ref_req(ctrl_ref_req),
    .ctrl_ref_write(ctrl_ref_write),
    .ctrl_ref_addr(ctrl_ref_addr),
    .ctrl_ref_wdata(ctrl_ref_wdata),
    .ctrl_ref_gnt(ctrl_ref_gnt),
    .ctrl_ref_rvalid(ctrl_ref_rvalid),
    .ctrl_ref_rdata(ctrl_ref_rdata)
  );

  // Coarse estimator
  coarse_estimator coarse (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bind_valid(bind_valid),
    .bind_bank(bind_bank),
    .cal_valid(cal_valid),
    .cal_bank(cal_bank),
    .cal_user(cal_user),
    .cal_x0(cal_x0),
    .cal_x1(cal_x1),
    .cal_pair(cal_pair),
    .coarse_rd_bank(coarse_rd_bank),
    .coarse_rd_user(coarse_rd_user),
    .coarse_rd_i(coarse_rd_i),
    .coarse_rd_q(coarse_rd_q)
  );

  // LTF buffers
  ltf_buffers buffers (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .buf_wr_en(buf_wr_en),
    .buf_wr_bank(buf_wr_bank),
    .buf_wr_sym(buf_wr_sym),
    .buf_wr_addr(buf_wr_addr),
    .buf_wr_data0(buf_wr_data0),
    .buf_wr_data1(buf_wr_data1),
    .buf_rd_req(buf_rd_req),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_data(buf_rd_data)
  );

  // Fit engine
  fit_engine #(
    .LANES(LANES)
  ) fit (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_done(rx_done),
    .rx_done_bank(rx_done_bank),
    .rx_done_users(rx_done_users),
    .fit_alloc(fit_alloc),
    .fit_num_users(fit_num_users),
    .fit_resp_number(fit_resp_number),
    .fit_bank(fit_bank),
    .fit_active(fit_active),
    .coarse_rd_bank(coarse_rd_bank),
    .coarse_rd_user(coarse_rd_user),
    .coarse_rd_i(coarse_rd_i),
    .coarse_rd_q(coarse_rd_q),
    .buf_rd_req(buf_rd_req),
    .buf_rd_bank(buf_rd_bank),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_data(buf_rd_data),
    .stream_en(stream_en),
    .fifo_count(fifo_count),
    .result_valid(result_valid),
    .result_bank(result_bank),
    .result_user(result_user),
    .result_data(result_data),
    .fit_done(fit_done),
    .fit_done_bank(fit_done_bank)
  );

  // Result stream
  result_port results (
    .clk(clk_core),
    .rst_n(rst_n),
    .stream_en(stream_en),
    .result_valid(result_valid),
    .result_data(result_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .fifo_count(fifo_count)
  );

endmodule
