// AHB-Lite register bridge

module fab_bridge (
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // AHB-Lite slave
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

  // Core handshake
  output logic        req,
  output logic [11:2] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        ack,
  input  logic [31:0] core_rdata,
  input  logic        core_ready,
  input  logic        irq_level
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } bridge_state_t;

  bridge_state_t state;
  bridge_state_t state_next;

  logic        ack_sync;
  logic        core_ready_sync;
  logic        irq_sync;
  logic [4:0]  fabric_guard_count;
  logic [4:0]  core_guard_count;
  logic        fabric_settled;
  logic        core_settled;
  logic        core_lost;
  logic        transfer;
  logic        unsupported;
  logic        launch;
  logic        complete;
  logic        abort;
  logic [11:2] phase_addr;
  logic        phase_write;

  // Synchronize core signals
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) ack_sync_stage (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  // Reset to ready so that both guards end together when the core is already up
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) core_ready_sync_stage (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .async_in(core_ready),
    .sync_out(core_ready_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) irq_sync_stage (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .async_in(irq_level),
    .sync_out(irq_sync)
  );

  // Count the guards
  // The fabric guard lets the synchronizers settle after a fabric reset. The core guard
  // also restarts while the core is seen in reset, so an acknowledge still owed to an
  // access taken before either reset has dropped before the next request rises.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fabric_guard_count <= '0;
      core_guard_count <= '0;
    end else begin
      if (!fabric_settled)
        fabric_guard_count <= fabric_guard_count + 5'd1;
      if (!core_ready_sync)
        core_guard_count <= '0;
      else if (!core_settled)
        core_guard_count <= core_guard_count + 5'd1;
    end
  end

  assign fabric_settled = fabric_guard_count[4];
  assign core_settled = core_guard_count[4];
  assign core_lost = fabric_settled & !core_ready_sync;

  // Qualify the address phase
  assign transfer = fab_hsel & fab_hready & fab_hreadyout & ((fab_htrans == HTRANS_NONSEQ) | (fab_htrans == HTRANS_SEQ));
  assign unsupported = (fab_hsize != 3'b010) | (fab_haddr[1:0] != 2'b00);

  // Decide the waiting states from registers only
  assign launch = (state == PENDING) & core_ready_sync & core_settled & !ack_sync;
  assign complete = (state == REQUEST) & core_ready_sync & ack_sync;
  assign abort = ((state == PENDING) | (state == REQUEST)) & core_lost;

  // Step the transfer
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!transfer)
          state_next = IDLE;
        else if (unsupported || core_lost)
          state_next = ERROR_FIRST;
        else
          state_next = PENDING;
      end
      PENDING: begin
        if (abort)
          state_next = ERROR_FIRST;
        else if (launch)
          state_next = REQUEST;
      end
      REQUEST: begin
        if (abort)
          state_next = ERROR_FIRST;
        else if (complete)
          state_next = IDLE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Register state and bus outputs
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      state <= IDLE;
      req <= 1'b0;
      fab_hreadyout <= 1'b1;
      fab_hresp <= 1'b0;
    end else begin
      state <= state_next;
      req <= launch | (req & !abort & !complete);
      fab_hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      fab_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  // Capture every address phase while no data phase is waiting
  // Enabling on the ready output rather than on the decoded transfer keeps the
  // bus inputs off the enable, and only a transfer can move the state to PENDING.
  always_ff @(posedge clk_fab) begin
    if (fab_hreadyout) begin
      phase_addr <= fab_haddr[11:2];
      phase_write <= fab_hwrite;
    end
  end

  // Load the held registers as the request rises
  // They have no reset, so a fabric reset never changes a word the core may be copying.
  always_ff @(posedge clk_fab) begin
    if (launch) begin
      held_addr <= phase_addr;
      held_write <= phase_write;
      held_wdata <= fab_hwdata;
    end
  end

  // Take read data with the acknowledge
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_hrdata <= '0;
    end else if (complete && !held_write) begin
      fab_hrdata <= core_rdata;
    end
  end

  // Register the interrupt
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_irq <= 1'b0;
    end else begin
      fab_irq <= irq_sync;
    end
  end

endmodule
