// Control and status registers

module ctrl_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bridge handshake
  input  logic         req,
  input  logic [11:2]  held_addr,
  input  logic         held_write,
  input  logic [31:0]  held_wdata,
  output logic         ack,
  output logic [31:0]  core_rdata,
  output logic         core_ready,
  output logic         irq_level,

  // Ingress
  output logic         alloc_valid,
  output logic [1:0]   bank_busy,
  output logic [575:0] rx_alloc,
  output logic [4:0]   rx_num_users,
  input  logic         bind_valid,
  input  logic         bind_bank,
  input  logic         overrun,
  input  logic         no_alloc,
  input  logic         rx_active,
  input  logic         rx_bank,
  input  logic         rx_done,
  input  logic         rx_done_bank,

  // Reference store window
  output logic         ctrl_ref_req,
  output logic         ctrl_ref_write,
  output logic [7:0]   ctrl_ref_addr,
  output logic [31:0]  ctrl_ref_wdata,
  input  logic         ctrl_ref_gnt,
  input  logic         ctrl_ref_rvalid,
  input  logic [31:0]  ctrl_ref_rdata,

  // Fit engine
  output logic         stream_en,
  input  logic         fit_bank,
  input  logic         fit_active,
  output logic [575:0] fit_alloc,
  output logic [4:0]   fit_num_users,
  output logic [3:0]   fit_resp_number,
  input  logic         result_valid,
  input  logic         result_bank,
  input  logic [4:0]   result_user,
  input  logic [63:0]  result_data,
  input  logic         fit_done,
  input  logic         fit_done_bank
);

  localparam int USERS = 18;
  localparam logic [31:0] ID_VALUE = 32'h554C5359;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    REF_GRANT,
    REF_READ,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  logic        req_sync;
  logic        copy_clk;
  logic [11:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [9:0]  word;
  logic [5:0]  alloc_index;
  logic        access_ref;
  logic        write_strobe;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_alloc_ctrl;
  logic [USERS-1:0] write_next_alloc;

  logic [31:0] misc_value;
  logic [31:0] alloc_value;
  logic [31:0] bound_value;
  logic [31:0] result_value;
  logic [31:0] misc_read;
  logic [31:0] alloc_read;
  logic [31:0] bound_read;
  logic [31:0] result_read;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [4:0]  num_users;
  logic [4:0]  bind_users;
  logic        last_bank;
  logic        any_done;
  logic [7:0]  done_count;
  logic [3:0]  bind_count;
  logic [3:0]  resp_number [2];
  logic        empty_done;
  logic [31:0] status_word;

  logic [17:0] alloc_entry;
  logic [17:0] next_alloc [USERS];
  logic [17:0] bound_alloc [2][USERS];
  logic [4:0]  bound_users [2];
  logic [63:0] result_table [2][USERS];

  // Expand a stored allocation entry to its register layout
  function automatic logic [31:0] alloc_unpack(input logic [17:0] entry);
    return {8'b0, entry[17:10], 4'b0, entry[9:8], 1'b0, entry[7:3], 1'b0, entry[2:0]};
  endfunction

  // Synchronize the request
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) req_sync_stage (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(req),
    .sync_out(req_sync)
  );

  // Step the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      ctrl_ref_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync)
            state <= DECODE;
        end
        DECODE: begin
          if (access_ref) begin
            ctrl_ref_req <= 1'b1;
            state <= REF_GRANT;
          end else begin
            state <= SELECT;
          end
        end
        SELECT: begin
          ack <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        REF_GRANT: begin
          if (ctrl_ref_gnt) begin
            ctrl_ref_req <= 1'b0;
            if (access_write) begin
              ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              state <= REF_READ;
            end
          end
        end
        REF_READ: begin
          if (ctrl_ref_rvalid) begin
            ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Copy the held registers once the request is seen
  // The copy has no reset, so a core reset cannot tear a word held by the bridge.
  clock_gate copy_gate (
    .clk(clk),
    .enable((state == IDLE) & req_sync),
    .test_enable(scan_en),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_addr <= held_addr;
    access_write <= held_write;
    access_wdata <= held_wdata;
  end

  // Decode the word address
  assign word = access_addr[11:2];
  assign alloc_index = word[5:0] - 6'd16;
  assign access_ref = (word[9:8] == 2'b01);
  assign write_strobe = (state == DECODE) & access_write;
  assign write_ctrl = write_strobe & (word == 10'h001);
  assign write_irq_status = write_strobe & (word == 10'h003);
  assign write_irq_enable = write_strobe & (word == 10'h004);
  assign write_alloc_ctrl = write_strobe & (word == 10'h005);

  // Ignore allocation writes while the allocation is valid
  always_comb begin
    write_next_alloc = '0;
    for (int u = 0; u < USERS; u++) begin
      if (word == 10'(16 + u))
        write_next_alloc[u] = write_strobe & !alloc_valid;
    end
  end

  // Serve the reference store window
  assign ctrl_ref_write = access_write;
  assign ctrl_ref_addr = word[7:0];
  assign ctrl_ref_wdata = access_wdata;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_en <= 1'b1;
      irq_enable <= '0;
    end else begin
      if (write_ctrl)
        stream_en <= access_wdata[0];
      if (write_irq_enable)
        irq_enable <= access_wdata[2:0];
    end
  end

  // Allocation control
  // NUM_USERS changes only if VALID was clear before the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      num_users <= '0;
    end else if (write_alloc_ctrl) begin
      alloc_valid <= access_wdata[0];
      if (!alloc_valid)
        num_users <= access_wdata[12:8];
    end
  end

  // Keep the defined fields: base, P-matrix code, RU index, RU size
  assign alloc_entry = {access_wdata[23:16], access_wdata[11:10], access_wdata[8:4], access_wdata[2:0]};

  // Next allocation table
  for (genvar u = 0; u < USERS; u++) begin : next_alloc_entry
    logic        entry_clk;
    logic [17:0] entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable(write_next_alloc[u]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= alloc_entry;
    end

    assign next_alloc[u] = entry;
  end

  // Clamp the user count at bind
  assign bind_users = (num_users > 5'd18) ? 5'd18 : num_users;

  // Bound tables, copied at bind
  for (genvar b = 0; b < 2; b++) begin : bound_bank
    logic        bank_clk;
    logic [17:0] table_alloc [USERS];
    logic [4:0]  table_users;

    clock_gate bank_gate (
      .clk(clk),
      .enable(bind_valid & (bind_bank == 1'(b))),
      .test_enable(scan_en),
      .gclk(bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        table_alloc <= '{default: '0};
        table_users <= '0;
      end else begin
        table_alloc <= next_alloc;
        table_users <= bind_users;
      end
    end

    assign bound_alloc[b] = table_alloc;
    assign bound_users[b] = table_users;
  end

  // Expand the bound tables for the ingress and the fit engine
  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      rx_alloc[u*32 +: 32] = alloc_unpack(bound_alloc[rx_bank][u]);
      fit_alloc[u*32 +: 32] = alloc_unpack(bound_alloc[fit_bank][u]);
    end
  end

  assign rx_num_users = bound_users[rx_bank];
  assign fit_num_users = bound_users[fit_bank];

  // Result tables, one gate per entry
  for (genvar b = 0; b < 2; b++) begin : result_bank_table
    for (genvar u = 0; u < USERS; u++) begin : result_entry
      logic        entry_clk;
      logic [63:0] entry;

      clock_gate entry_gate (
        .clk(clk),
        .enable(result_valid & (result_bank == 1'(b)) & (result_user == 5'(u))),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= result_data;
      end

      assign result_table[b][u] = entry;
    end
  end

  // Number bound responses per bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_count <= '0;
      resp_number <= '{default: '0};
    end else if (bind_valid) begin
      bind_count <= bind_count + 4'd1;
      resp_number[bind_bank] <= bind_count;
    end
  end

  assign fit_resp_number = resp_number[fit_bank];

  // Complete a response with no users at its last tone
  assign empty_done = rx_done & (bound_users[rx_done_bank] == 5'd0);

  // Track bank occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bind_valid && bind_bank == 1'(b))
          bank_busy[b] <= 1'b1;
        else if (fit_done && fit_done_bank == 1'(b))
          bank_busy[b] <= 1'b0;
        else if (empty_done && rx_done_bank == 1'(b))
          bank_busy[b] <= 1'b0;
      end
    end
  end

  // Count completed responses
  // Two completions in one cycle count twice, and LAST_BANK names the empty response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      last_bank <= 1'b0;
      any_done <= 1'b0;
    end else begin
      done_count <= done_count + 8'(fit_done) + 8'(empty_done);
      if (fit_done || empty_done)
        any_done <= 1'b1;
      if (empty_done)
        last_bank <= rx_done_bank;
      else if (fit_done)
        last_bank <= fit_done_bank;
    end
  end

  // Interrupt status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_irq_status)
        irq_status <= (irq_status & ~access_wdata[2:0]) | {no_alloc, overrun, fit_done | empty_done};
      else
        irq_status <= irq_status | {no_alloc, overrun, fit_done | empty_done};
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Signal readiness one cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  assign status_word = {12'b0, fit_active, rx_active, bank_busy, done_count, 6'b0, any_done, last_bank};

  // Select within each register group
  always_comb begin
    misc_value = '0;
    if (word[9:4] == '0) begin
      case (word[3:0])
        4'd0: misc_value = ID_VALUE;
        4'd1: misc_value = {31'b0, stream_en};
        4'd2: misc_value = status_word;
        4'd3: misc_value = {29'b0, irq_status};
        4'd4: misc_value = {29'b0, irq_enable};
        4'd5: misc_value = {19'b0, num_users, 7'b0, alloc_valid};
        default: misc_value = '0;
      endcase
    end
  end

  always_comb begin
    alloc_value = '0;
    for (int u = 0; u < USERS; u++) begin
      if (word[9:6] == 4'b0000 && alloc_index == 6'(u))
        alloc_value = alloc_unpack(next_alloc[u]);
    end
  end

  always_comb begin
    bound_value = '0;
    if (word[9:6] == 4'b0001) begin
      for (int u = 0; u < USERS; u++) begin
        if (word[4:0] == 5'(u))
          bound_value = alloc_unpack(bound_alloc[word[5]][u]);
      end
      if (word[4:0] == 5'd18)
        bound_value = {27'b0, bound_users[word[5]]};
    end
  end

  always_comb begin
    result_value = '0;
    if (word[9:7] == 3'b001) begin
      for (int u = 0; u < USERS; u++) begin
        if (word[5:1] == 5'(u))
          result_value = word[0] ? result_table[word[6]][u][63:32] : result_table[word[6]][u][31:0];
      end
    end
  end

  // Register the group words
  always_ff @(posedge clk) begin
    misc_read <= misc_value;
    alloc_read <= alloc_value;
    bound_read <= bound_value;
    result_read <= result_value;
  end

  // Merge the groups into the read data
  // Read data has no reset, so the bridge never samples a word torn by a core reset.
  always_ff @(posedge clk) begin
    if (state == SELECT)
      core_rdata <= misc_read | alloc_read | bound_read | result_read;
    else if (state == REF_READ && ctrl_ref_rvalid)
      core_rdata <= ctrl_ref_rdata;
  end

endmodule
