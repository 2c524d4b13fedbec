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
  output logic         irq_level,

  // Ingress
  output logic         alloc_valid,
  output logic [1:0]   bank_busy,
  output logic [575:0] rx_alloc,
  output logic [4:0]   rx_num_users,
  output logic [4:0]   bind_num_users,
  input  logic         bind_valid,
  input  logic         bind_bank,
  input  logic         overrun,
  input  logic         no_alloc,
  input  logic         rx_active,
  input  logic         rx_bank,
  input  logic         rx_done,
  input  logic         rx_done_bank,
  output logic [4:0]   rx_done_users,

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
  localparam int MISC_WORDS = 6;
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
  logic        access_ref;
  logic        write_strobe;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_alloc_ctrl;
  logic [USERS-1:0] write_next_alloc;

  logic [MISC_WORDS-1:0] misc_select;
  logic [31:0] misc_word [MISC_WORDS];
  logic [USERS-1:0] alloc_select;
  logic [USERS:0] bound_select [2];
  logic [USERS-1:0] result_select [2];
  logic        result_upper;
  logic [63:0] result_value;
  logic [31:0] read_value;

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
  logic [USERS-1:0][17:0] next_alloc;
  logic [USERS-1:0][17:0] bound_alloc [2];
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
  assign bind_num_users = bind_users;

  // Bound tables, copied at bind
  for (genvar b = 0; b < 2; b++) begin : bound_bank
    logic                   bank_clk;
    logic [USERS-1:0][17:0] table_alloc;
    logic [4:0]             table_users;

    clock_gate bank_gate (
      .clk(clk),
      .enable(bind_valid & (bind_bank == 1'(b))),
      .test_enable(scan_en),
      .gclk(bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        table_alloc <= '0;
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
      resp_number[0] <= '0;
      resp_number[1] <= '0;
    end else if (bind_valid) begin
      bind_count <= bind_count + 4'd1;
      resp_number[bind_bank] <= bind_count;
    end
  end

  assign fit_resp_number = resp_number[fit_bank];

  // Complete a response with no users at its last tone
  assign rx_done_users = bound_users[rx_done_bank];
  assign empty_done = rx_done & (rx_done_users == 5'd0);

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

  assign status_word = {12'b0, fit_active, rx_active, bank_busy, done_count, 6'b0, any_done, last_bank};

  // Decode the read selects a cycle ahead of the merge
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISC_WORDS; i++)
      misc_select[i] <= (word == 10'(i));
    for (int u = 0; u < USERS; u++) begin
      alloc_select[u] <= (word == 10'(16 + u));
      result_select[0][u] <= (word[9:6] == 4'b0010) & (word[5:1] == 5'(u));
      result_select[1][u] <= (word[9:6] == 4'b0011) & (word[5:1] == 5'(u));
    end
    for (int i = 0; i <= USERS; i++) begin
      bound_select[0][i] <= (word[9:5] == 5'b00010) & (word[4:0] == 5'(i));
      bound_select[1][i] <= (word[9:5] == 5'b00011) & (word[4:0] == 5'(i));
    end
    result_upper <= word[0];
  end

  assign misc_word[0] = ID_VALUE;
  assign misc_word[1] = {31'b0, stream_en};
  assign misc_word[2] = status_word;
  assign misc_word[3] = {29'b0, irq_status};
  assign misc_word[4] = {29'b0, irq_enable};
  assign misc_word[5] = {19'b0, num_users, 7'b0, alloc_valid};

  // Pick the result entry before its half, to keep the half select off the wide mux
  // Each entry has its own select with the bank decoded in, so that no select bit loads both tables.
  always_comb begin
    result_value = '0;
    for (int b = 0; b < 2; b++) begin
      for (int u = 0; u < USERS; u++) begin
        if (result_select[b][u])
          result_value |= result_table[b][u];
      end
    end
  end

  // Merge the selected words
  always_comb begin
    read_value = '0;
    for (int i = 0; i < MISC_WORDS; i++)
      read_value |= misc_select[i] ? misc_word[i] : '0;
    for (int u = 0; u < USERS; u++)
      read_value |= alloc_select[u] ? alloc_unpack(next_alloc[u]) : '0;
    for (int b = 0; b < 2; b++) begin
      for (int u = 0; u < USERS; u++)
        read_value |= bound_select[b][u] ? alloc_unpack(bound_alloc[b][u]) : '0;
      read_value |= bound_select[b][USERS] ? {27'b0, bound_users[b]} : '0;
    end
    read_value |= result_upper ? result_value[63:32] : result_value[31:0];
  end

  // Hold the read data for the bridge
  // Read data has no reset, so the bridge never samples a word torn by a core reset.
  always_ff @(posedge clk) begin
    if (state == SELECT)
      core_rdata <= read_value;
    else if (state == REF_READ && ctrl_ref_rvalid)
      core_rdata <= ctrl_ref_rdata;
  end

endmodule
