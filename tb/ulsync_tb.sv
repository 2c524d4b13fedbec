// ULSYNC top-level testbench

`timescale 1ns/1ps

module ulsync_tb;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_ALLOC_CTRL = 12'h014;
  localparam logic [11:0] ADDRESS_NEXT_ALLOC = 12'h040;
  localparam logic [11:0] ADDRESS_BOUND_ALLOC = 12'h100;
  localparam logic [11:0] ADDRESS_BOUND_USERS = 12'h148;
  localparam logic [11:0] ADDRESS_RESULT = 12'h200;
  localparam logic [11:0] ADDRESS_REF = 12'h400;
  localparam logic [11:0] BOUND_BANK_STRIDE = 12'h080;
  localparam logic [11:0] RESULT_BANK_STRIDE = 12'h100;

  // Register values and fields
  localparam logic [31:0] ID_VALUE = 32'h554C5359;
  localparam logic [31:0] NEXT_ALLOC_MASK = 32'h00FF0DF7;
  localparam logic [31:0] ALLOC_CTRL_MASK = 32'h00001F01;
  localparam logic [31:0] IRQ_DONE = 32'd1;
  localparam logic [31:0] IRQ_OVERRUN = 32'd2;
  localparam logic [31:0] IRQ_NO_ALLOC = 32'd4;
  localparam int STATUS_LAST_BANK = 0;
  localparam int STATUS_ANY_DONE = 1;
  localparam int STATUS_BANK0_BUSY = 16;
  localparam int STATUS_BANK1_BUSY = 17;
  localparam int STATUS_RECEIVING = 18;
  localparam int STATUS_FITTING = 19;

  // AHB-Lite encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALFWORD = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_DOUBLEWORD = 3'd3;

  // Stream timing
  localparam int SYMBOL_SPACING = 2128;
  localparam int READY_EDGES = 3;
  localparam int USERS = 18;
  localparam logic [9:0] FIRST_TONE_INDEX = 10'h30C;
  localparam real SKEW = 1.0;
  localparam real FABRIC_PERIOD = 10.0;

  // Case storage limits
  localparam int MAX_TONES = 16384;
  localparam int MAX_RESPONSES = 16;
  localparam int MAX_BEATS = 512;

  // Tone roles within a response
  localparam int ROLE_START = 1;
  localparam int ROLE_SYMBOL1 = 2;
  localparam int ROLE_END = 4;

  // Result port handshake modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Pacing of responses that the expected results assume
  localparam int SCHEDULE_SEQUENTIAL = 0;
  localparam int SCHEDULE_ALTERNATE = 1;
  localparam int SCHEDULE_HOLD = 2;

  // Clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic tone_valid = 1'b0;
  logic tone_ready;
  logic [47:0] tone_data = '0;
  logic [11:0] tone_tag = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic fab_hsel = 1'b0;
  logic [11:0] fab_haddr = '0;
  logic [1:0] fab_htrans = TRANS_IDLE;
  logic fab_hwrite = 1'b0;
  logic [2:0] fab_hsize = SIZE_WORD;
  logic [31:0] fab_hwdata = '0;
  logic fab_hready;
  logic fab_hreadyout;
  logic fab_hresp;
  logic [31:0] fab_hrdata;
  logic fab_irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Bus ready seen by the slave
  logic data_phase = 1'b0;
  assign fab_hready = data_phase ? fab_hreadyout : 1'b1;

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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  real core_period = 7.518;
  int seed = 1;
  real watchdog_us = 2000.0;
  int error_count = 0;

  // Case data
  logic [59:0] tone_file [MAX_TONES];
  logic [31:0] allocation_file [1 + 19 * MAX_RESPONSES];
  logic [63:0] expect_file [1 + MAX_RESPONSES + MAX_BEATS];
  logic [31:0] reference_file [256];
  int tone_count;
  int response_count;
  logic [31:0] allocation_control [MAX_RESPONSES];
  logic [31:0] allocation_entry [MAX_RESPONSES][USERS];
  int beat_count [MAX_RESPONSES];
  int beat_first [MAX_RESPONSES];
  logic [63:0] beat_value [MAX_BEATS];
  int tone_role [MAX_TONES];
  int tone_response [MAX_TONES];
  int end_tone [MAX_RESPONSES];
  bit dropped [MAX_RESPONSES];
  int schedule = SCHEDULE_SEQUENTIAL;
  bit tag_override [MAX_RESPONSES];
  logic [4:0] tag_value [MAX_RESPONSES];

  // Shadow of what the bench wrote
  logic [31:0] reference_shadow [256];
  int loaded_allocation = -1;

  // Stream progress
  longint core_cycle = 0;
  bit response_started [MAX_RESPONSES];
  bit response_ended [MAX_RESPONSES];
  bit allocation_ready [MAX_RESPONSES];
  bit response_completed [MAX_RESPONSES];
  int run_first = 0;
  longint start_cycle [MAX_RESPONSES];
  longint end_cycle [MAX_RESPONSES];
  int tones_accepted = 0;
  longint last_accept_cycle = 0;
  bit watch_first_accept = 1'b0;
  longint first_accept_cycle = 0;
  bit symbol_spacing = 1'b1;
  int gap_percent = 0;
  bit idle_noise = 1'b0;
  bit slow_firmware = 1'b0;
  bit check_tables = 1'b1;
  int invalid_response = -1;

  // Result monitor state
  int ready_mode = READY_HIGH;
  bit ready_released = 1'b0;
  bit ready_level = 1'b1;
  int ready_run = 0;
  bit monitor_armed = 1'b0;
  logic [63:0] expected_value [$];
  int expected_response [$];
  int expected_beat [$];
  int beats_received = 0;
  longint worst_completion = -1;
  bit held_valid = 1'b0;
  bit held_ready = 1'b0;
  logic [63:0] held_data = '0;

  // Reset observers
  bit core_checks_armed = 1'b0;
  bit fabric_checks_armed = 1'b0;
  int edges_since_release = 0;
  bit fabric_reset_seen = 1'b0;

  // Bus master state
  bit bus_busy = 1'b0;
  int bus_ticket = 0;
  int bus_serving = 0;
  bit bus_noise = 1'b0;
  int bus_waits = 0;

  // Failure report
  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s", test_name, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // Progress report
  function automatic void progress(input string message);
    $display("%s: %s", test_name, message);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Start the fabric clock at a phase taken from the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(real'((seed * 3301) % 10000) / 1000.0);
    forever #(FABRIC_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    $finish;
  end

  // Core reset observer
  initial forever begin
    @(posedge clk_core);
    if (!rst_core_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;
    #(SKEW);
    if (core_checks_armed) begin
      if (!rst_core_n && tone_ready)
        fail("tone_ready high while the core domain is in reset");
      if (!rst_core_n && res_valid)
        fail("res_valid high while the core domain is in reset");
      if (rst_core_n && edges_since_release < READY_EDGES && tone_ready)
        fail($sformatf("tone_ready high %0d edges after the core reset release", edges_since_release));
      if (rst_core_n && edges_since_release >= READY_EDGES && !tone_ready)
        fail($sformatf("tone_ready low %0d edges after the core reset release", edges_since_release));
    end
  end

  // Fabric reset observer
  initial forever begin
    @(posedge clk_fab);
    #(SKEW);
    if (fabric_checks_armed && fabric_reset_seen && !rst_fab_n) begin
      if (!fab_hreadyout || fab_hresp)
        fail("fab_hreadyout low or fab_hresp high while the fabric domain is in reset");
      if (fab_irq)
        fail("fab_irq high while the fabric domain is in reset");
    end
    fabric_reset_seen = !rst_fab_n;
  end

  // Result port handshake and beat check
  initial forever begin
    @(posedge clk_core);
    #(SKEW);
    res_ready = next_ready();
    if (monitor_armed && rst_core_n) begin
      if (held_valid && !held_ready && (!res_valid || res_data !== held_data))
        fail($sformatf("result beat %016h withdrawn or changed while res_ready was low", held_data));
      if (res_valid && res_ready)
        take_beat(res_data, core_cycle + 1);
    end
    held_valid = res_valid && rst_core_n;
    held_ready = res_ready;
    held_data = res_data;
  end

  // Choose res_ready for the next edge
  function automatic bit next_ready();
    if (ready_mode == READY_HIGH)
      return 1'b1;
    if (ready_mode == READY_LOW)
      return ready_released;
    if (ready_run == 0) begin
      ready_level = !ready_level;
      if (ready_level)
        ready_run = $urandom_range(40, 1);
      else if ($urandom_range(99) < 30)
        ready_run = $urandom_range(1200, 100);
      else
        ready_run = $urandom_range(6, 1);
    end
    ready_run--;
    return ready_level;
  endfunction

  // Compare one beat with the next expected one
  function automatic void take_beat(input logic [63:0] value, input longint cycle);
    int response;
    int beat;
    logic [63:0] expected;
    longint completion;
    if (expected_value.size() == 0) begin
      fail($sformatf("unexpected result beat %016h", value));
      return;
    end
    expected = expected_value.pop_front();
    response = expected_response.pop_front();
    beat = expected_beat.pop_front();
    beats_received++;
    if (value !== expected)
      fail($sformatf("response %0d beat %0d: got %016h, expected %016h", response, beat, value, expected));
    if (beat != beat_count[response] - 1)
      return;
    completion = cycle - end_cycle[response];
    if (ready_mode == READY_HIGH && users_of(response) == USERS && completion > worst_completion)
      worst_completion = completion;
    progress($sformatf("response %0d: %0d beats checked, last beat %0d cycles after the last tone",
                       response, beat_count[response], completion));
  endfunction

  // Users served by a response's allocation
  function automatic int users_of(input int response);
    int count = int'(allocation_control[response][12:8]);
    return (count > USERS) ? USERS : count;
  endfunction

  // Expected beat with the bank and response number in force
  function automatic logic [63:0] expected_result(input int response, input int beat);
    logic [63:0] value = beat_value[beat_first[response] + beat];
    if (tag_override[response])
      value[63:59] = tag_value[response];
    return value;
  endfunction

  // Bank of a response, -1 where no beat names it
  function automatic int bank_of(input int response);
    if (tag_override[response])
      return int'(tag_value[response][0]);
    if (beat_count[response] > 0)
      return int'(beat_value[beat_first[response]][59]);
    return -1;
  endfunction

  // Fix the bank and number of a response run out of its case order
  function automatic void set_tag(input int response, input int bank, input int number);
    tag_override[response] = 1'b1;
    tag_value[response] = {4'(number), 1'(bank)};
  endfunction

  // Load a case from tests/cases
  task automatic load_case(input string name);
    string directory = {"tests/cases/", name};
    int position;
    int total;
    int response;
    bit receiving;
    bit symbol1_seen;
    logic [11:0] tag;
    if (name == "workload")
      schedule = SCHEDULE_ALTERNATE;
    else if (name == "overrun")
      schedule = SCHEDULE_HOLD;
    else
      schedule = SCHEDULE_SEQUENTIAL;
    $readmemh({directory, "/ref.hex"}, reference_file);
    $readmemh({directory, "/alloc.hex"}, allocation_file);
    $readmemh({directory, "/tones.hex"}, tone_file);
    $readmemh({directory, "/expect.hex"}, expect_file);

    // Read allocations
    response_count = int'(allocation_file[0]);
    if (response_count < 1 || response_count > MAX_RESPONSES) begin
      fail($sformatf("case %s: %0d responses in alloc.hex", name, response_count));
      $finish;
    end
    for (int r = 0; r < response_count; r++) begin
      allocation_control[r] = allocation_file[1 + 19 * r];
      for (int u = 0; u < USERS; u++)
        allocation_entry[r][u] = allocation_file[2 + 19 * r + u];
      tag_override[r] = 1'b0;
    end

    // Read expected beats
    if (int'(expect_file[0]) != response_count) begin
      fail($sformatf("case %s: expect.hex has %0d responses, alloc.hex %0d", name, int'(expect_file[0]), response_count));
      $finish;
    end
    position = 1;
    total = 0;
    for (int r = 0; r < response_count; r++) begin
      beat_count[r] = int'(expect_file[position]);
      position++;
      beat_first[r] = total;
      if (beat_count[r] > USERS || total + beat_count[r] > MAX_BEATS) begin
        fail($sformatf("case %s: response %0d has %0d beats", name, r, beat_count[r]));
        $finish;
      end
      for (int b = 0; b < beat_count[r]; b++) begin
        beat_value[total] = expect_file[position];
        position++;
        total++;
      end
      dropped[r] = (beat_count[r] == 0) && (!allocation_control[r][0] || users_of(r) > 0);
      if (beat_count[r] > 0 && beat_count[r] != users_of(r))
        fail($sformatf("case %s: response %0d has %0d beats for %0d users", name, r, beat_count[r], users_of(r)));
    end

    // Frame the tone stream as the ingress does
    tone_count = int'(tone_file[0]);
    if (tone_count < 1 || tone_count >= MAX_TONES) begin
      fail($sformatf("case %s: %0d tones", name, tone_count));
      $finish;
    end
    response = 0;
    receiving = 1'b0;
    symbol1_seen = 1'b0;
    for (int j = 1; j <= tone_count; j++) begin
      tag = tone_file[j][59:48];
      tone_role[j] = 0;
      tone_response[j] = receiving ? response : -1;
      if (!receiving && !tag[10] && tag[9:0] == FIRST_TONE_INDEX && response < response_count) begin
        receiving = 1'b1;
        symbol1_seen = 1'b0;
        tone_role[j] = ROLE_START;
        tone_response[j] = response;
      end
      else if (receiving) begin
        if (tag[10] && !symbol1_seen) begin
          symbol1_seen = 1'b1;
          tone_role[j] |= ROLE_SYMBOL1;
        end
        if (tag[10] && tag[11]) begin
          tone_role[j] |= ROLE_END;
          end_tone[response] = j;
          receiving = 1'b0;
          response++;
        end
      end
    end
    if (response != response_count || receiving)
      fail($sformatf("case %s: tones.hex frames %0d responses, alloc.hex has %0d", name, response, response_count));

    // Keep the reference store image
    for (int m = 0; m < 256; m++)
      reference_shadow[m] = reference_file[m];
    progress($sformatf("case %s: %0d responses, %0d tones, %0d beats", name, response_count, tone_count, total));
  endtask

  // Wait for clock edges
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(SKEW);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fab);
    #(SKEW);
  endtask

  // Park the bus
  function automatic void bus_idle();
    fab_hsel = 1'b0;
    fab_htrans = TRANS_IDLE;
    fab_hwrite = 1'b0;
    fab_hsize = SIZE_WORD;
    fab_haddr = bus_noise ? 12'($urandom) : 12'h000;
    data_phase = 1'b0;
  endfunction

  // Take and give back the bus in request order
  task automatic bus_acquire();
    int ticket = bus_ticket;
    bus_ticket++;
    while (bus_busy || ticket != bus_serving) begin
      @(posedge clk_fab);
      #(SKEW);
    end
    bus_busy = 1'b1;
  endtask

  function automatic void bus_release();
    bus_busy = 1'b0;
    bus_serving++;
  endfunction

  // One AHB-Lite transfer with the bus taken
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input logic [1:0] transfer,
                              output logic [31:0] read_data, output bit error);
    bus_acquire();
    bus_cycle(write, address, write_data, size, transfer, read_data, error);
    bus_release();
  endtask

  // One AHB-Lite transfer by the bus holder, called just after a fabric edge
  task automatic bus_cycle(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                           input logic [2:0] size, input logic [1:0] transfer,
                           output logic [31:0] read_data, output bit error);
    error = 1'b0;
    read_data = '0;
    if (!fab_hreadyout)
      fail($sformatf("HREADYOUT low before the address phase of 0x%03h", address));

    // Address phase
    fab_hsel = 1'b1;
    fab_haddr = address;
    fab_htrans = transfer;
    fab_hwrite = write;
    fab_hsize = size;
    @(posedge clk_fab);
    #(SKEW);

    // Data phase
    bus_idle();
    data_phase = 1'b1;
    fab_hwdata = write ? write_data : (bus_noise ? $urandom : 32'h0);
    bus_waits = 0;
    forever begin
      if (fab_hreadyout) begin
        if (fab_hresp)
          fail($sformatf("one-cycle ERROR response at 0x%03h", address));
        read_data = fab_hrdata;
        break;
      end
      if (fab_hresp) begin
        @(posedge clk_fab);
        #(SKEW);
        if (!fab_hreadyout || !fab_hresp)
          fail($sformatf("ERROR response at 0x%03h is not two cycles long", address));
        error = 1'b1;
        break;
      end
      bus_waits++;
      if (bus_waits > 3000) begin
        fail($sformatf("transfer to 0x%03h never completed", address));
        $finish;
      end
      @(posedge clk_fab);
      #(SKEW);
    end
    @(posedge clk_fab);
    #(SKEW);
    data_phase = 1'b0;
    if (bus_noise)
      fab_hwdata = $urandom;
  endtask

  // Word write expecting OKAY
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_transfer(1'b1, address, data, SIZE_WORD, TRANS_NONSEQ, unused, error);
    if (error)
      fail($sformatf("write of %08h to 0x%03h answered ERROR", data, address));
  endtask

  // Word read expecting OKAY
  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_transfer(1'b0, address, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error);
    if (error)
      fail($sformatf("read of 0x%03h answered ERROR", address));
  endtask

  // Read and compare one register
  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  // Transfer that must end in a two-cycle ERROR without wait states
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string label);
    logic [31:0] data;
    bit error;
    bus_transfer(write, address, 32'hFFFF_FFFF, size, TRANS_NONSEQ, data, error);
    if (!error)
      fail($sformatf("%s: access to 0x%03h answered OKAY, expected ERROR", label, address));
    else if (bus_waits != 0)
      fail($sformatf("%s: ERROR to 0x%03h came after %0d wait states", label, address, bus_waits));
  endtask

  // IDLE or BUSY transfer, or a transfer meant for another slave
  task automatic bus_ignored(input bit select, input logic [1:0] transfer, input logic [11:0] address, input logic [31:0] data);
    bus_acquire();
    fab_hsel = select;
    fab_haddr = address;
    fab_htrans = transfer;
    fab_hwrite = 1'b1;
    fab_hsize = SIZE_WORD;
    @(posedge clk_fab);
    #(SKEW);
    bus_idle();
    fab_hwdata = data;
    if (!fab_hreadyout || fab_hresp)
      fail($sformatf("transfer with HSEL %0d HTRANS %0d was not answered OKAY without wait", select, transfer));
    @(posedge clk_fab);
    #(SKEW);
    bus_release();
  endtask

  // Pipelined write then read of one address
  task automatic bus_write_then_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waits;
    bus_acquire();
    fab_hsel = 1'b1;
    fab_haddr = address;
    fab_htrans = TRANS_NONSEQ;
    fab_hwrite = 1'b1;
    fab_hsize = SIZE_WORD;
    @(posedge clk_fab);
    #(SKEW);

    // Write data phase under the read address phase
    data_phase = 1'b1;
    fab_hwdata = data;
    fab_hwrite = 1'b0;
    waits = 0;
    while (!fab_hreadyout) begin
      if (fab_hresp)
        fail("pipelined write answered ERROR");
      waits++;
      if (waits > 3000) begin
        fail("pipelined write never completed");
        $finish;
      end
      @(posedge clk_fab);
      #(SKEW);
    end
    if (fab_hresp)
      fail("pipelined write answered ERROR");
    @(posedge clk_fab);
    #(SKEW);

    // Read data phase
    bus_idle();
    data_phase = 1'b1;
    waits = 0;
    while (!fab_hreadyout) begin
      if (fab_hresp)
        fail("pipelined read answered ERROR");
      waits++;
      if (waits > 3000) begin
        fail("pipelined read never completed");
        $finish;
      end
      @(posedge clk_fab);
      #(SKEW);
    end
    read_data = fab_hrdata;
    @(posedge clk_fab);
    #(SKEW);
    data_phase = 1'b0;
    bus_release();
  endtask

  // Reset both domains from power-up
  task automatic reset_both();
    core_checks_armed = 1'b0;
    monitor_armed = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    tone_valid = 1'b0;
    bus_idle();
    fabric_cycles(8);

    // Release the core reset between clock edges
    @(posedge clk_core);
    #3.0;
    core_checks_armed = 1'b1;
    monitor_armed = 1'b1;
    rst_core_n = 1'b1;

    // Release the fabric reset on a fabric edge
    @(posedge clk_fab);
    #(SKEW);
    fabric_checks_armed = 1'b1;
    rst_fab_n = 1'b1;

    // Let the bridge see the core ready, since earlier accesses get ERROR
    fabric_cycles(6);
    loaded_allocation = -1;
    progress("reset released");
  endtask

  // Core reset alone, asserted between core edges
  task automatic assert_core_reset();
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b0;

    // Check that the reset acts before the next edge
    #1.0;
    if (tone_ready || res_valid)
      fail("tone_ready or res_valid still high 1 ns after rst_core_n fell");
  endtask

  // Fabric reset alone, asserted just after a fabric edge
  task automatic assert_fabric_reset();
    rst_fab_n = 1'b0;
    bus_idle();

    // Check that the reset acts before the next edge
    #1.0;
    if (!fab_hreadyout || fab_hresp || fab_irq)
      fail("fabric outputs not at their reset values 1 ns after rst_fab_n fell");
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
    loaded_allocation = -1;
    fabric_cycles(6);
  endtask

  // Write the whole reference store
  task automatic configure_reference();
    for (int m = 0; m < 256; m++)
      bus_write(ADDRESS_REF + 12'(4 * m), reference_shadow[m]);
    progress("reference store written");
  endtask

  // Read the whole reference store back
  task automatic check_reference(input string label);
    logic [31:0] data;
    int mismatches = 0;
    for (int m = 0; m < 256; m++) begin
      bus_read(ADDRESS_REF + 12'(4 * m), data);
      if (data !== reference_shadow[m]) begin
        mismatches++;
        fail($sformatf("%s: REF[%0d] reads %08h, expected %08h", label, m, data, reference_shadow[m]));
      end
    end
    if (mismatches == 0)
      progress($sformatf("%s: reference store reads back", label));
  endtask

  // Same allocation for two responses
  function automatic bit same_allocation(input int first, input int second);
    if (first < 0 || second < 0)
      return 1'b0;
    if ((allocation_control[first] & ALLOC_CTRL_MASK) != (allocation_control[second] & ALLOC_CTRL_MASK))
      return 1'b0;
    for (int u = 0; u < USERS; u++)
      if ((allocation_entry[first][u] & NEXT_ALLOC_MASK) != (allocation_entry[second][u] & NEXT_ALLOC_MASK))
        return 1'b0;
    return 1'b1;
  endfunction

  // Program a response's allocation and set VALID as the case gives it
  task automatic program_allocation(input int response);
    logic [31:0] data;
    bus_write(ADDRESS_ALLOC_CTRL, 32'h0);
    for (int u = 0; u < USERS; u++)
      bus_write(ADDRESS_NEXT_ALLOC + 12'(4 * u), allocation_entry[response][u]);
    bus_write(ADDRESS_ALLOC_CTRL, allocation_control[response]);
    bus_read(ADDRESS_ALLOC_CTRL, data);
    if (data !== (allocation_control[response] & ALLOC_CTRL_MASK))
      fail($sformatf("ALLOC_CTRL reads %08h after writing %08h", data, allocation_control[response]));
    loaded_allocation = response;
  endtask

  // Queue the beats of a response for the monitor
  function automatic void expect_beats(input int response);
    for (int b = 0; b < beat_count[response]; b++) begin
      expected_value.push_back(expected_result(response, b));
      expected_response.push_back(response);
      expected_beat.push_back(b);
    end
  endfunction

  // Forget the rest of a response cut by a core reset
  function automatic int abandon_beats(input int response);
    int count = 0;
    while (expected_response.size() > 0 && expected_response[0] == response) begin
      void'(expected_value.pop_front());
      void'(expected_response.pop_front());
      void'(expected_beat.pop_front());
      count++;
    end
    return count;
  endfunction

  // Tone range of a run of responses, with the tones around them
  function automatic int first_tone_of(input int response);
    return (response == 0) ? 1 : end_tone[response - 1] + 1;
  endfunction

  function automatic int last_tone_of(input int response);
    return (response == response_count - 1) ? tone_count : end_tone[response];
  endfunction

  // Idle one core cycle on the tone port
  task automatic tone_pause();
    tone_valid = 1'b0;
    if (idle_noise) begin
      tone_tag = 12'($urandom);
      tone_data = {16'($urandom), $urandom};
    end
    core_cycles(1);
  endtask

  // Hold a response until an earlier one has completed
  task automatic wait_completed(input int earlier, input int response);
    int waited = 0;
    if (dropped[earlier])
      return;
    while (!response_completed[earlier]) begin
      tone_pause();
      waited++;
      if (waited > 200000) begin
        fail($sformatf("response %0d never completed", earlier));
        $finish;
      end
    end
    if (waited > 0 && schedule == SCHEDULE_ALTERNATE)
      progress($sformatf("response %0d held %0d cycles until response %0d completed", response, waited, earlier));
  endtask

  // Send tones, holding symbol 1 to the LTF spacing
  task automatic drive_tones(input int first, input int last);
    int response;
    int waited;
    for (int j = first; j <= last; j++) begin
      response = tone_response[j];

      // Keep the bank order that the expected results assume
      if ((tone_role[j] & ROLE_START) != 0 && schedule == SCHEDULE_SEQUENTIAL && response > run_first)
        wait_completed(response - 1, response);
      if ((tone_role[j] & ROLE_START) != 0 && schedule == SCHEDULE_ALTERNATE && response - 2 >= run_first)
        wait_completed(response - 2, response);

      // Wait for the allocation of a new response
      if ((tone_role[j] & ROLE_START) != 0) begin
        waited = 0;
        while (!allocation_ready[response]) begin
          tone_pause();
          waited++;
          if (waited > 200000) begin
            fail($sformatf("allocation of response %0d never programmed", response));
            $finish;
          end
        end
      end

      // Hold the first tone of symbol 1
      if ((tone_role[j] & ROLE_SYMBOL1) != 0 && symbol_spacing && response_started[response])
        while (core_cycle + 1 < start_cycle[response] + SYMBOL_SPACING)
          tone_pause();

      // Insert a random gap
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        repeat ($urandom_range(8, 1))
          tone_pause();

      // Offer the tone until it is taken
      tone_valid = 1'b1;
      tone_tag = tone_file[j][59:48];
      tone_data = tone_file[j][47:0];
      waited = 0;
      while (!tone_ready) begin
        core_cycles(1);
        waited++;
        if (waited > 100000) begin
          fail("tone_ready never rose");
          $finish;
        end
      end
      last_accept_cycle = core_cycle + 1;
      core_cycles(1);
      tones_accepted++;
      if (watch_first_accept) begin
        first_accept_cycle = last_accept_cycle;
        watch_first_accept = 1'b0;
      end

      // Record response boundaries
      if ((tone_role[j] & ROLE_START) != 0) begin
        start_cycle[response] = last_accept_cycle;
        response_started[response] = 1'b1;
      end
      if ((tone_role[j] & ROLE_END) != 0) begin
        end_cycle[response] = last_accept_cycle;
        response_ended[response] = 1'b1;
      end
    end
    tone_valid = 1'b0;
  endtask

  // Clear progress flags and queue expectations for a run of responses
  task automatic arm_responses(input int first, input int last, input bit with_beats);
    run_first = first;
    for (int r = first; r <= last; r++) begin
      response_started[r] = 1'b0;
      response_ended[r] = 1'b0;
      response_completed[r] = 1'b0;
      allocation_ready[r] = (r == first) ? (loaded_allocation >= 0 && same_allocation(loaded_allocation, r))
                                         : same_allocation(r - 1, r);
      if (with_beats)
        expect_beats(r);
    end
  endtask

  // Read a response's entries from its bank's result table
  task automatic check_result_table(input int response, input int entries);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    logic [11:0] address;
    int bank = bank_of(response);
    int mismatches = 0;
    for (int b = 0; b < entries; b++) begin
      expected = expected_result(response, b);
      address = ADDRESS_RESULT + RESULT_BANK_STRIDE * 12'(bank) + 12'(8 * int'(expected[58:54]));
      bus_read(address, low);
      if (slow_firmware)
        fabric_cycles($urandom_range(24, 0));
      bus_read(address + 12'h4, high);
      if (slow_firmware)
        fabric_cycles($urandom_range(24, 0));
      if ({high, low} !== expected) begin
        mismatches++;
        fail($sformatf("response %0d: result table bank %0d user %0d reads %016h, expected %016h",
                       response, bank, int'(expected[58:54]), {high, low}, expected));
      end
    end
    if (mismatches == 0)
      progress($sformatf("response %0d: result table bank %0d holds its %0d results", response, bank, entries));
  endtask

  // Bound user count of a completed response, unless its bank is bound again
  task automatic check_bound_users(input int response);
    logic [31:0] data;
    int bank = bank_of(response);
    bus_read(ADDRESS_BOUND_USERS + BOUND_BANK_STRIDE * 12'(bank), data);
    if (data == 32'(users_of(response)))
      return;
    for (int later = response + 1; later < response_count; later++)
      if (response_started[later] && bank_of(later) == bank && data == 32'(users_of(later)))
        return;
    fail($sformatf("BOUND_USERS of bank %0d reads %08h after response %0d of %0d users", bank, data, response, users_of(response)));
  endtask

  // Firmware: allocations ahead of each response, status and result tables after each completion
  task automatic firmware_loop(input int first, input int last);
    logic [31:0] status;
    int next = first;
    int completions [$];
    int done_base;
    int done_seen = 0;
    int done_now;
    int response;
    for (int r = first; r <= last; r++)
      if (!dropped[r])
        completions.push_back(r);
    bus_read(ADDRESS_STATUS, status);
    done_base = int'(status[15:8]);
    forever begin

      // Program the next allocation once the previous response is bound
      if (next <= last && (next == first || (response_started[next - 1] && core_cycle > start_cycle[next - 1] + 16))) begin
        if (!allocation_ready[next]) begin
          program_allocation(next);
          progress($sformatf("allocation of response %0d programmed", next));
        end
        if (next == invalid_response) begin
          bus_write(ADDRESS_ALLOC_CTRL, allocation_control[next] & ~32'h1);
          progress($sformatf("VALID cleared ahead of response %0d", next));
        end
        allocation_ready[next] = 1'b1;
        next++;
        continue;
      end
      if (next > last && done_seen >= completions.size())
        break;

      // Poll the status for the last completed response
      bus_read(ADDRESS_STATUS, status);
      done_now = (int'(status[15:8]) - done_base + 256) % 256;
      if (done_now != done_seen) begin
        if (done_now > completions.size()) begin
          fail($sformatf("STATUS counts %0d completed responses, only %0d expected", done_now, completions.size()));
          done_now = completions.size();
        end
        for (int c = done_seen; c < done_now; c++)
          response_completed[completions[c]] = 1'b1;
        done_seen = done_now;
        response = completions[done_seen - 1];
        if (!status[STATUS_ANY_DONE])
          fail("STATUS.ANY_DONE clear after a completed response");
        if (bank_of(response) >= 0 && int'(status[STATUS_LAST_BANK]) != bank_of(response))
          fail($sformatf("STATUS.LAST_BANK %0d after response %0d of bank %0d", status[STATUS_LAST_BANK], response, bank_of(response)));
        progress($sformatf("response %0d completed (count %0d)", response, int'(status[15:8])));
        if (bank_of(response) >= 0)
          check_bound_users(response);
        if (check_tables && beat_count[response] > 0)
          check_result_table(response, beat_count[response]);
      end
      else
        fabric_cycles(slow_firmware ? $urandom_range(40, 4) : 8);
    end
  endtask

  // Wait until every expected beat has arrived, then watch for strays
  task automatic wait_for_beats(input int limit_cycles);
    int waited = 0;
    while (expected_value.size() > 0) begin
      core_cycles(1);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%0d result beats missing, next is response %0d beat %0d",
                       expected_value.size(), expected_response[0], expected_beat[0]));
        return;
      end
    end
    core_cycles(300);
  endtask

  // Run responses of the loaded case in stream order
  task automatic run_responses(input int first, input int last);
    arm_responses(first, last, 1'b1);
    fork
      drive_tones(first_tone_of(first), last_tone_of(last));
      firmware_loop(first, last);
    join
    wait_for_beats(20000);
  endtask

  // Wait a number of fabric cycles at most for an interrupt level
  task automatic wait_irq(input bit level, input int limit, input string label);
    int waited = 0;
    while (fab_irq !== level) begin
      if (waited == limit) begin
        fail($sformatf("%s: fab_irq not %0d within %0d fabric cycles", label, level, limit));
        return;
      end
      fabric_cycles(1);
      waited++;
    end
  endtask

  // Poll STATUS after a response's last tone until its fit shows
  task automatic wait_fitting(input int response);
    logic [31:0] status;
    for (int poll = 0; poll < 8; poll++) begin
      bus_read(ADDRESS_STATUS, status);
      if (!status[STATUS_RECEIVING] && status[STATUS_FITTING] && status[STATUS_BANK0_BUSY + bank_of(response)])
        return;
    end
    fail($sformatf("STATUS %08h after the last tone of response %0d, expected its bank fitting", status, response));
  endtask

  // Wait until STATUS counts at least a number of completed responses
  task automatic wait_done_count(input int count, output logic [31:0] status);
    int polls = 0;
    forever begin
      bus_read(ADDRESS_STATUS, status);
      if (int'(status[15:8]) >= count)
        return;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("STATUS.DONE_COUNT stayed at %0d, expected %0d", status[15:8], count));
        return;
      end
      fabric_cycles(8);
    end
  endtask

  // Case run with default timing
  task automatic test_case(input string name);
    load_case(name);
    reset_both();
    configure_reference();
    run_responses(0, response_count - 1);
  endtask

  // Sustained workload and the completion figure
  task automatic test_workload();
    test_case("workload");
    if (worst_completion < 0)
      fail("no 18-user response completed");
    else
      $display("FIGURE completion_cycles %0d", worst_completion);
  endtask

  // Empty allocation followed by a normal response
  task automatic test_empty();
    logic [31:0] status;
    logic [31:0] data;
    load_case("empty");
    reset_both();
    configure_reference();
    bus_write(ADDRESS_IRQ_ENABLE, IRQ_DONE);

    // Run the empty response alone
    arm_responses(0, 0, 1'b1);
    fork
      drive_tones(first_tone_of(0), last_tone_of(0));
      firmware_loop(0, 0);
    join
    status = 0;
    bus_read(ADDRESS_STATUS, status);
    if (status[15:8] != 8'd1 || !status[STATUS_ANY_DONE] || status[STATUS_LAST_BANK] != 1'b0 || status[19:16] != 4'h0)
      fail($sformatf("STATUS %08h after the empty response, expected count 1 in bank 0 and idle", status));
    check_register(ADDRESS_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after the empty response");
    wait_irq(1'b1, 4, "empty response");
    bus_write(ADDRESS_IRQ_STATUS, IRQ_DONE);
    wait_irq(1'b0, 4, "DONE cleared");
    bus_read(ADDRESS_BOUND_USERS, data);
    if (data[4:0] != 5'd0)
      fail($sformatf("BOUND_USERS bank 0 reads %08h after the empty response", data));
    progress("empty response completed at its last tone");

    // Run the rest
    if (response_count > 1)
      run_responses(1, response_count - 1);
    else
      wait_for_beats(1000);
  endtask

  // Third response dropped while both banks are busy
  task automatic test_overrun();
    logic [31:0] data;
    int last;
    load_case("overrun");
    reset_both();
    configure_reference();
    bus_write(ADDRESS_IRQ_ENABLE, IRQ_OVERRUN);
    ready_mode = READY_LOW;
    ready_released = 1'b0;
    symbol_spacing = 1'b0;
    last = response_count - 1;

    // Start the dropped response with VALID clear too, which still gives OVERRUN alone
    invalid_response = last;
    arm_responses(0, last, 1'b1);
    fork
      drive_tones(first_tone_of(0), last_tone_of(last));
      firmware_loop(0, last);
      begin

        // Check the drop once the third response has started
        while (!response_started[last])
          core_cycles(1);
        core_cycles(16);
        wait_irq(1'b1, 4, "overrun");
        bus_read(ADDRESS_IRQ_STATUS, data);
        if (data !== IRQ_OVERRUN)
          fail($sformatf("IRQ_STATUS reads %08h after the overrun, expected %08h", data, IRQ_OVERRUN));
        bus_read(ADDRESS_STATUS, data);
        if (!data[STATUS_BANK0_BUSY] || !data[STATUS_BANK1_BUSY] || !data[STATUS_RECEIVING])
          fail($sformatf("STATUS %08h during the dropped response, expected both banks busy and receiving", data));
        if (beats_received != 0)
          fail("result beats taken while res_ready was low");
        progress($sformatf("response %0d dropped with OVERRUN, both banks busy", last));

        // Release the result port
        while (!response_ended[last])
          core_cycles(1);
        core_cycles(20);
        ready_released = 1'b1;
        progress("res_ready released");
      end
    join
    wait_for_beats(20000);

    // Clear the interrupt
    bus_write(ADDRESS_IRQ_STATUS, IRQ_OVERRUN);
    check_register(ADDRESS_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after clearing OVERRUN");
    wait_irq(1'b0, 4, "OVERRUN cleared");
  endtask

  // Random gaps, long stalls and slow firmware reads
  task automatic test_stalls();
    gap_percent = 12;
    idle_noise = 1'b1;
    bus_noise = 1'b1;
    ready_mode = READY_RANDOM;
    slow_firmware = 1'b1;
    test_case("mixed");

    // Restart the core before the next case
    assert_core_reset();
    core_cycles(6);
    release_core_reset();
    load_case("workload");

    // Bind the last response with a user count above 18, which acts as 18
    allocation_control[response_count - 1][12:8] = 5'd31;
    configure_reference();
    run_responses(0, response_count - 1);
  endtask

  // Queue one beat of a response for the monitor
  function automatic void expect_beat(input int response, input int beat);
    expected_value.push_back(expected_result(response, beat));
    expected_response.push_back(response);
    expected_beat.push_back(beat);
  endfunction

  // Read one result table entry
  task automatic read_result(input int bank, input int user, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] address = ADDRESS_RESULT + RESULT_BANK_STRIDE * 12'(bank) + 12'(8 * user);
    bus_read(address, low);
    bus_read(address + 12'h4, high);
    value = {high, low};
  endtask

  // STREAM_EN set during a fit while the FIFO is full
  // Response 1 starts under STREAM_EN 0 while the FIFO holds four results of response 0. STREAM_EN is
  // set during the fit of user 3, so that result and every later one must be sent.
  task automatic test_stream_switch();
    localparam int SWITCH_USER = 3;
    logic [31:0] status;
    logic [63:0] value;
    longint poll_cycle;
    longint previous_poll;
    longint written_cycle;
    load_case("stream");
    reset_both();
    configure_reference();
    ready_mode = READY_LOW;
    ready_released = 1'b0;
    bus_write(ADDRESS_CTRL, 32'h1);
    program_allocation(0);

    // Fill the FIFO with users 0 to 3 of response 0
    arm_responses(0, 0, 1'b0);
    for (int b = 0; b < 4; b++)
      expect_beat(0, b);
    drive_tones(first_tone_of(0), last_tone_of(0));
    read_result(0, 3, value);
    while (value !== expected_result(0, 3))
      read_result(0, 3, value);
    core_cycles(600);
    read_result(0, 4, value);
    if (value === expected_result(0, 4))
      fail("user 4 of response 0 was fitted while the FIFO was full and STREAM_EN was 1");
    bus_read(ADDRESS_STATUS, status);
    if (!status[STATUS_FITTING] || !status[STATUS_BANK0_BUSY])
      fail($sformatf("STATUS %08h while the fit waits for FIFO room, expected bank 0 busy and fitting", status));
    progress("four results queued, user 4 waits for room");

    // Fit the rest of response 0 into its table only
    bus_write(ADDRESS_CTRL, 32'h0);
    wait_done_count(1, status);
    if (status[19:16] != 4'h0)
      fail($sformatf("STATUS %08h after response 0, expected both banks free and idle", status));
    check_result_table(0, beat_count[0]);

    // Start response 1 under STREAM_EN 0 and set STREAM_EN once user 2 is written
    arm_responses(1, 1, 1'b0);
    fork
      drive_tones(first_tone_of(1), last_tone_of(1));
      begin
        while (!response_ended[1])
          core_cycles(1);
        poll_cycle = core_cycle;
        read_result(0, SWITCH_USER - 1, value);
        while (value !== expected_result(1, SWITCH_USER - 1)) begin
          previous_poll = poll_cycle;
          poll_cycle = core_cycle;
          read_result(0, SWITCH_USER - 1, value);
        end
        bus_write(ADDRESS_CTRL, 32'h1);
        written_cycle = core_cycle;
        progress($sformatf("STREAM_EN set %0d cycles after the poll before user %0d was seen written",
                           written_cycle - previous_poll, SWITCH_USER - 1));

        // User 3 is written no sooner than a user's fit after user 2, over 130 cycles
        if (written_cycle - previous_poll > 100)
          fail("STREAM_EN was set too late to fall within the fit of user 3");
      end
    join
    for (int b = SWITCH_USER; b < beat_count[1]; b++)
      expect_beat(1, b);

    // Hold the result of user 3 at its write until the FIFO has room
    core_cycles(1000);
    read_result(0, SWITCH_USER, value);
    if (value === expected_result(1, SWITCH_USER))
      fail($sformatf("user %0d of response 1 was written while the FIFO was full and STREAM_EN was 1", SWITCH_USER));
    if (beats_received != 0)
      fail("result beats taken while res_ready was low");

    // Release the port and take four beats of response 0 and the rest of response 1
    ready_released = 1'b1;
    progress("res_ready released");
    wait_for_beats(20000);
    wait_done_count(2, status);
    check_result_table(1, beat_count[1]);
  endtask

  // Responses without users that end in the cycle after their first tone
  // Bank 0 holds a stalled fit, so each response binds bank 1, which must be free again for the next
  // one whatever the gap.
  task automatic test_quick_empty();
    localparam int GAPS = 13;
    logic [31:0] status;
    logic [31:0] data;
    int done_before;
    load_case("workload");
    reset_both();
    configure_reference();
    ready_mode = READY_LOW;
    ready_released = 1'b0;
    program_allocation(0);

    // Stall an 18-user response in bank 0
    arm_responses(0, 0, 1'b1);
    drive_tones(first_tone_of(0), last_tone_of(0));
    core_cycles(100);
    bus_write(ADDRESS_ALLOC_CTRL, 32'h0);
    bus_write(ADDRESS_ALLOC_CTRL, 32'h1);

    // Send two responses without users with a gap of 0 to 12 idle cycles
    for (int gap = 0; gap < GAPS; gap++) begin
      bus_read(ADDRESS_STATUS, status);
      done_before = int'(status[15:8]);
      for (int response = 0; response < 2; response++) begin
        tone_valid = 1'b1;
        tone_tag = {2'b00, FIRST_TONE_INDEX};
        tone_data = '0;
        core_cycles(1);
        tone_tag = 12'hC00;
        core_cycles(1);
        tone_valid = 1'b0;
        if (response == 0)
          repeat (gap)
            tone_pause();
      end
      core_cycles(20);
      bus_read(ADDRESS_IRQ_STATUS, data);
      if (data[1])
        fail($sformatf("gap %0d: OVERRUN after two responses without users, bank 1 was not freed at the first end", gap));
      if (!data[0])
        fail($sformatf("gap %0d: DONE not raised by the responses without users", gap));
      bus_read(ADDRESS_STATUS, status);
      if (int'(status[15:8]) != done_before + 2)
        fail($sformatf("gap %0d: DONE_COUNT went from %0d to %0d, expected two completions", gap, done_before, status[15:8]));
      if (!status[STATUS_BANK0_BUSY] || status[STATUS_BANK1_BUSY])
        fail($sformatf("gap %0d: STATUS %08h, expected bank 0 busy and bank 1 free", gap, status));
      bus_write(ADDRESS_IRQ_STATUS, IRQ_DONE | IRQ_OVERRUN | IRQ_NO_ALLOC);
    end
    progress($sformatf("two responses without users bound bank 1 at every gap from 0 to %0d cycles", GAPS - 1));

    // Release the stalled response
    ready_released = 1'b1;
    progress("res_ready released");
    wait_for_beats(20000);
    wait_done_count(1 + 2 * GAPS, status);
  endtask

  // Stream straight through a run of responses without firmware
  task automatic stream_responses(input int first, input int last, input bit with_beats);
    arm_responses(first, last, with_beats);
    for (int r = first; r <= last; r++)
      allocation_ready[r] = 1'b1;
    drive_tones(first_tone_of(first), last_tone_of(last));
  endtask

  // Registers, access rules and the reference store during traffic
  task automatic test_regs();
    bit error;
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [16] = '{12'h018, 12'h03C, 12'h088, 12'h0FC, 12'h14C, 12'h17C, 12'h1CC, 12'h1FC,
                                   12'h290, 12'h2FC, 12'h390, 12'h3FC, 12'h800, 12'h804, 12'hC14, 12'hFFC};
    int bank;
    load_case("mixed");
    reset_both();
    bus_noise = 1'b1;

    // Check reset values
    check_register(ADDRESS_ID, ID_VALUE, "ID");
    check_register(ADDRESS_CTRL, 32'h1, "CTRL");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS");
    check_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    check_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    check_register(ADDRESS_ALLOC_CTRL, 32'h0, "ALLOC_CTRL");
    for (int u = 0; u < USERS; u++) begin
      check_register(ADDRESS_NEXT_ALLOC + 12'(4 * u), 32'h0, $sformatf("NEXT_ALLOC[%0d]", u));
      check_register(ADDRESS_BOUND_ALLOC + 12'(4 * u), 32'h0, $sformatf("BOUND_ALLOC bank 0 [%0d]", u));
      check_register(ADDRESS_BOUND_ALLOC + BOUND_BANK_STRIDE + 12'(4 * u), 32'h0, $sformatf("BOUND_ALLOC bank 1 [%0d]", u));
    end
    check_register(ADDRESS_BOUND_USERS, 32'h0, "BOUND_USERS bank 0");
    check_register(ADDRESS_BOUND_USERS + BOUND_BANK_STRIDE, 32'h0, "BOUND_USERS bank 1");
    foreach (unmapped[i])
      check_register(unmapped[i], 32'h0, "unmapped address");
    progress("reset values read");

    // Check write masks and read-only registers
    bus_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDRESS_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writing ones");
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    check_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing zeros");
    bus_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    check_register(ADDRESS_CTRL, 32'h0, "CTRL after clearing STREAM_EN");
    bus_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    check_register(ADDRESS_CTRL, 32'h1, "CTRL after writing ones");
    bus_write(ADDRESS_ID, 32'h0);
    check_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    bus_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    bus_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
    check_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
    bus_write(ADDRESS_BOUND_ALLOC + 12'h8, 32'hFFFF_FFFF);
    check_register(ADDRESS_BOUND_ALLOC + 12'h8, 32'h0, "BOUND_ALLOC after a write");
    bus_write(ADDRESS_BOUND_USERS + BOUND_BANK_STRIDE, 32'hFFFF_FFFF);
    check_register(ADDRESS_BOUND_USERS + BOUND_BANK_STRIDE, 32'h0, "BOUND_USERS after a write");
    for (int u = 0; u < USERS; u++) begin
      data = (u % 2 == 0) ? 32'hFFFF_FFFF : {8'hA5, 8'(u * 13), 16'h5A5A ^ 16'(u)};
      bus_write(ADDRESS_NEXT_ALLOC + 12'(4 * u), data);
      check_register(ADDRESS_NEXT_ALLOC + 12'(4 * u), data & NEXT_ALLOC_MASK, $sformatf("NEXT_ALLOC[%0d] mask", u));
    end
    progress("write masks hold");

    // Apply the VALID rules
    bus_write(ADDRESS_ALLOC_CTRL, 32'hFFFF_FFFE);
    check_register(ADDRESS_ALLOC_CTRL, 32'h0000_1F00, "ALLOC_CTRL with VALID clear");
    bus_write(ADDRESS_ALLOC_CTRL, 32'h0000_0501);
    check_register(ADDRESS_ALLOC_CTRL, 32'h0000_0501, "ALLOC_CTRL after setting VALID");
    bus_write(ADDRESS_NEXT_ALLOC + 12'h0C, 32'h0000_0001);
    check_register(ADDRESS_NEXT_ALLOC + 12'h0C, {8'hA5, 8'(39), 16'h5A5A ^ 16'd3} & NEXT_ALLOC_MASK,
                   "NEXT_ALLOC[3] written while VALID = 1");
    bus_write(ADDRESS_ALLOC_CTRL, 32'h0000_0A01);
    check_register(ADDRESS_ALLOC_CTRL, 32'h0000_0501, "NUM_USERS written while VALID = 1");
    bus_write(ADDRESS_ALLOC_CTRL, 32'h0000_0A00);
    check_register(ADDRESS_ALLOC_CTRL, 32'h0000_0500, "ALLOC_CTRL cleared from VALID = 1");
    bus_write(ADDRESS_ALLOC_CTRL, 32'h0000_0A00);
    check_register(ADDRESS_ALLOC_CTRL, 32'h0000_0A00, "NUM_USERS written while VALID = 0");
    progress("VALID rules hold");

    // Reject unsupported sizes and unaligned addresses
    expect_error(1'b1, ADDRESS_IRQ_ENABLE, SIZE_BYTE, "byte write");
    expect_error(1'b1, ADDRESS_IRQ_ENABLE, SIZE_HALFWORD, "halfword write");
    expect_error(1'b1, ADDRESS_IRQ_ENABLE, SIZE_DOUBLEWORD, "doubleword write");
    expect_error(1'b0, ADDRESS_ID, SIZE_BYTE, "byte read");
    expect_error(1'b0, ADDRESS_ID, SIZE_HALFWORD, "halfword read");
    expect_error(1'b1, ADDRESS_IRQ_ENABLE + 12'h2, SIZE_WORD, "unaligned write");
    expect_error(1'b1, ADDRESS_IRQ_ENABLE + 12'h1, SIZE_WORD, "unaligned write");
    expect_error(1'b0, ADDRESS_ID + 12'h3, SIZE_WORD, "unaligned read");
    check_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rejected writes");

    // Ignore IDLE, BUSY and unselected transfers
    bus_ignored(1'b1, TRANS_IDLE, ADDRESS_IRQ_ENABLE, 32'h7);
    bus_ignored(1'b1, TRANS_BUSY, ADDRESS_IRQ_ENABLE, 32'h7);
    bus_ignored(1'b0, TRANS_NONSEQ, ADDRESS_IRQ_ENABLE, 32'h7);
    bus_ignored(1'b0, TRANS_SEQ, ADDRESS_CTRL, 32'h0);
    check_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ignored transfers");
    check_register(ADDRESS_CTRL, 32'h1, "CTRL after ignored transfers");

    // Serve a SEQ transfer like a NONSEQ one
    bus_transfer(1'b0, ADDRESS_ID, 32'h0, SIZE_WORD, TRANS_SEQ, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("SEQ read of ID returns %08h", data));

    // Read behind a pipelined write to the same address
    bus_write_then_read(ADDRESS_IRQ_ENABLE, 32'h5, data);
    if (data !== 32'h5)
      fail($sformatf("read pipelined behind a write of IRQ_ENABLE returns %08h", data));
    bus_write_then_read(ADDRESS_IRQ_ENABLE, 32'h2, data);
    if (data !== 32'h2)
      fail($sformatf("read pipelined behind a write of IRQ_ENABLE returns %08h", data));
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    progress("bus errors and ignored transfers hold");

    // Write the reference store and the unmapped space
    configure_reference();
    foreach (unmapped[i])
      bus_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      check_register(unmapped[i], 32'h0, "unmapped address after a write");
    check_register(ADDRESS_CTRL, 32'h1, "CTRL after unmapped writes");
    check_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    check_register(ADDRESS_REF + 12'h014, reference_shadow[5], "REF[5] after unmapped writes");
    progress("unmapped space ignored");

    // Lock the allocation and check the lock
    program_allocation(0);
    bus_write(ADDRESS_NEXT_ALLOC, ~allocation_entry[0][0]);
    check_register(ADDRESS_NEXT_ALLOC, allocation_entry[0][0] & NEXT_ALLOC_MASK, "NEXT_ALLOC[0] written while VALID = 1");
    bus_write(ADDRESS_IRQ_ENABLE, 32'h7);

    // First response with the store and status checked while tones flow
    arm_responses(0, 0, 1'b1);
    allocation_ready[0] = 1'b1;
    bank = bank_of(0);
    fork
      drive_tones(first_tone_of(0), last_tone_of(0));
      begin
        while (!response_started[0])
          core_cycles(1);
        core_cycles(40);
        bus_read(ADDRESS_STATUS, status);
        if (!status[STATUS_RECEIVING] || !status[STATUS_BANK0_BUSY + bank] || status[STATUS_BANK1_BUSY - bank]
            || status[STATUS_FITTING] || status[15:0] != 16'h0)
          fail($sformatf("STATUS %08h while response 0 is received in bank %0d", status, bank));
        for (int u = 0; u < USERS; u++)
          check_register(ADDRESS_BOUND_ALLOC + BOUND_BANK_STRIDE * 12'(bank) + 12'(4 * u),
                         allocation_entry[0][u] & NEXT_ALLOC_MASK, $sformatf("BOUND_ALLOC bank %0d [%0d]", bank, u));
        check_register(ADDRESS_BOUND_USERS + BOUND_BANK_STRIDE * 12'(bank), 32'(allocation_control[0][12:8]),
                       "BOUND_USERS");

        // Edit the allocation while the response is received
        bus_write(ADDRESS_ALLOC_CTRL, 32'h0);
        bus_write(ADDRESS_NEXT_ALLOC, 32'h0000_0005);
        check_register(ADDRESS_NEXT_ALLOC, 32'h0000_0005, "NEXT_ALLOC[0] written while VALID = 0");
        check_register(ADDRESS_BOUND_ALLOC + BOUND_BANK_STRIDE * 12'(bank), allocation_entry[0][0] & NEXT_ALLOC_MASK,
                       "BOUND_ALLOC[0] after an edit of NEXT_ALLOC");
        program_allocation(0);
        for (int m = 242; m < 256; m++) begin
          reference_shadow[m] = {16'(m * 977), 16'(~m)};
          bus_write(ADDRESS_REF + 12'(4 * m), reference_shadow[m]);
        end
        check_reference("while tones flow");
        progress("status, bound table and reference store checked during reception");
      end
      begin

        // Catch the fit just after the last tone
        while (!response_ended[0])
          core_cycles(1);
        wait_fitting(0);
      end
    join
    wait_done_count(1, status);
    if (status[STATUS_LAST_BANK] != 1'(bank) || !status[STATUS_ANY_DONE] || status[19:16] != 4'h0)
      fail($sformatf("STATUS %08h after response 0, expected bank %0d idle", status, bank));
    wait_for_beats(20000);
    check_result_table(0, beat_count[0]);

    // Keep the result table read-only
    bus_write(ADDRESS_RESULT + RESULT_BANK_STRIDE * 12'(bank), 32'h0);
    bus_write(ADDRESS_RESULT + RESULT_BANK_STRIDE * 12'(bank) + 12'h4, 32'h0);
    check_result_table(0, beat_count[0]);

    // Clear DONE by writing one to it alone
    wait_irq(1'b1, 4, "DONE");
    check_register(ADDRESS_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after response 0");
    bus_write(ADDRESS_IRQ_STATUS, IRQ_OVERRUN | IRQ_NO_ALLOC);
    check_register(ADDRESS_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after writing other bits");
    bus_write(ADDRESS_IRQ_STATUS, IRQ_DONE);
    check_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
    wait_irq(1'b0, 4, "DONE cleared");
    progress("DONE interrupt set and cleared");

    // Second response with streaming off lands in the table only
    if (response_count > 1) begin
      program_allocation(1);
      bus_write(ADDRESS_CTRL, 32'h0);
      set_tag(1, 0, 1);
      stream_responses(1, 1, 1'b0);
      wait_done_count(2, status);
      if (status[STATUS_LAST_BANK] != 1'b0)
        fail($sformatf("STATUS %08h after response 1, expected bank 0", status));
      core_cycles(300);
      check_result_table(1, beat_count[1]);
      check_register(ADDRESS_BOUND_USERS, 32'(allocation_control[1][12:8]), "BOUND_USERS bank 0 after response 1");
      bus_write(ADDRESS_CTRL, 32'h1);
      progress("response 1 with STREAM_EN = 0 reached the result table only");
      bus_write(ADDRESS_IRQ_STATUS, IRQ_DONE);
    end

    // Drop a response that starts while VALID = 0
    bus_write(ADDRESS_ALLOC_CTRL, 32'h0);
    stream_responses(0, 0, 1'b0);
    core_cycles(40);
    wait_irq(1'b1, 4, "NO_ALLOC");
    check_register(ADDRESS_IRQ_STATUS, IRQ_NO_ALLOC, "IRQ_STATUS after a response without allocation");
    bus_read(ADDRESS_STATUS, status);
    if (int'(status[15:8]) != (response_count > 1 ? 2 : 1) || status[19:16] != 4'h0)
      fail($sformatf("STATUS %08h after the dropped response", status));
    bus_write(ADDRESS_IRQ_STATUS, IRQ_NO_ALLOC);
    wait_irq(1'b0, 4, "NO_ALLOC cleared");
    progress("response without allocation dropped with NO_ALLOC");

    // Run the first response again as the next number
    program_allocation(0);
    set_tag(0, 0, response_count > 1 ? 2 : 1);
    stream_responses(0, 0, 1'b1);
    wait_for_beats(20000);
    wait_done_count(response_count > 1 ? 3 : 2, status);
    check_result_table(0, beat_count[0]);
  endtask

  // Core reset alone in mid-response and in mid-fit
  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] previous;
    longint release_cycle;
    int base;
    int lost;
    int waited;
    bit error;
    bit finished;
    load_case("resets");
    reset_both();
    configure_reference();

    // Complete the first response
    run_responses(0, 0);

    // Move registers off their reset values and raise the interrupt
    bus_write(ADDRESS_CTRL, 32'h0);
    bus_write(ADDRESS_IRQ_ENABLE, IRQ_DONE);
    wait_irq(1'b1, 4, "DONE before the core reset");

    // Start the second response alone
    if (!same_allocation(0, 1))
      program_allocation(1);
    arm_responses(1, 1, 1'b0);
    allocation_ready[1] = 1'b1;
    previous = reference_shadow[250];
    finished = 1'b0;
    fork
      drive_tones(first_tone_of(1), last_tone_of(1));
      begin

        // Reset in symbol 1 while a write crosses
        while (!response_started[1] || core_cycle < start_cycle[1] + SYMBOL_SPACING + 200)
          core_cycles(1);
        fabric_cycles(1);
        fork
          begin
            bus_transfer(1'b1, ADDRESS_REF + 12'(4 * 250), 32'hC0DE_0250, SIZE_WORD, TRANS_NONSEQ, data, error);
            finished = 1'b1;
          end
          begin
            fabric_cycles(2);
            assert_core_reset();
            progress("core reset asserted in mid-response");
            wait_irq(1'b0, 6, "IRQ_STATUS cleared by the core reset");
            core_cycles(4);
            waited = 0;
            while (!finished && waited < 20) begin
              fabric_cycles(1);
              waited++;
            end

            // Release while a tone is offered
            watch_first_accept = 1'b1;
            @(posedge clk_core);
            #3.0;
            rst_core_n = 1'b1;
            release_cycle = core_cycle;
            loaded_allocation = -1;
          end
        join
      end
    join
    if (watch_first_accept || first_accept_cycle != release_cycle + READY_EDGES + 1)
      fail($sformatf("tone offered at the core reset release taken %0d edges after it, expected %0d",
                     first_accept_cycle - release_cycle, READY_EDGES + 1));
    progress($sformatf("write cut by the core reset answered %s, offered tone taken on edge %0d",
                       error ? "with ERROR" : "with OKAY", first_accept_cycle - release_cycle));

    // Check what the reset cleared and kept
    check_register(ADDRESS_ID, ID_VALUE, "ID after the core reset");
    check_register(ADDRESS_CTRL, 32'h1, "CTRL after the core reset");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after the core reset and the discarded tones");
    check_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset and the discarded tones");
    check_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    check_register(ADDRESS_ALLOC_CTRL, 32'h0, "ALLOC_CTRL after the core reset");
    for (int u = 0; u < USERS; u++)
      check_register(ADDRESS_NEXT_ALLOC + 12'(4 * u), 32'h0, $sformatf("NEXT_ALLOC[%0d] after the core reset", u));
    check_register(ADDRESS_BOUND_USERS, 32'h0, "BOUND_USERS bank 0 after the core reset");
    for (int u = 0; u < USERS; u++)
      check_register(ADDRESS_BOUND_ALLOC + 12'(4 * u), 32'h0, $sformatf("BOUND_ALLOC bank 0 [%0d] after the core reset", u));
    check_register(ADDRESS_BOUND_USERS + BOUND_BANK_STRIDE, 32'h0, "BOUND_USERS bank 1 after the core reset");
    bus_read(ADDRESS_REF + 12'(4 * 250), data);
    if (data !== 32'hC0DE_0250 && (!error || data !== previous))
      fail($sformatf("REF[250] reads %08h after a write cut by the core reset", data));
    reference_shadow[250] = data;
    check_reference("after the core reset");
    check_result_table(0, beat_count[0]);
    wait_for_beats(1000);

    // Reconfigure and complete the first response again
    run_responses(0, 0);

    // Reset in the fit of the second response
    if (!same_allocation(0, 1))
      program_allocation(1);
    arm_responses(1, 1, 1'b1);
    allocation_ready[1] = 1'b1;
    set_tag(1, 0, 1);
    base = beats_received;
    fork
      drive_tones(first_tone_of(1), last_tone_of(1));
      begin
        while (!response_ended[1] || beats_received < base + beat_count[1] / 2)
          core_cycles(1);
        core_cycles($urandom_range(20, 0));
        assert_core_reset();
        lost = abandon_beats(1);
        progress($sformatf("core reset asserted in mid-fit after %0d of %0d beats", beat_count[1] - lost, beat_count[1]));
      end
    join

    // Check the bridge while the core is in reset
    fabric_cycles(4);
    expect_error(1'b0, ADDRESS_STATUS, SIZE_WORD, "read during the core reset");
    expect_error(1'b1, ADDRESS_IRQ_ENABLE, SIZE_WORD, "write during the core reset");
    expect_error(1'b0, ADDRESS_REF, SIZE_WORD, "reference read during the core reset");
    expect_error(1'b0, ADDRESS_RESULT, SIZE_WORD, "result read during the core reset");

    // Release with an access in the first fabric cycle after it
    fork
      begin
        bus_transfer(1'b0, ADDRESS_ID, 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error);
        if (!error)
          fail("access in the first fabric cycle after the core reset answered OKAY");
      end
      begin
        #1.0;
        rst_core_n = 1'b1;
        loaded_allocation = -1;
      end
    join
    fabric_cycles(8);
    check_register(ADDRESS_ID, ID_VALUE, "ID after the core reset");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after the core reset in mid-fit");
    progress("bridge answered ERROR in and just after the core reset");
    check_result_table(1, beat_count[1] - lost);

    // Reconfigure and run the response after the reset
    run_responses(2, 2);
  endtask

  // Fabric reset alone in mid-access and mid-traffic
  task automatic test_fab_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] irq_enable;
    int last;
    bit error;
    load_case("resets");
    reset_both();
    configure_reference();
    for (int m = 242; m < 256; m++) begin
      reference_shadow[m] = {16'(m), 16'(m * 3331)};
      bus_write(ADDRESS_REF + 12'(4 * m), reference_shadow[m]);
    end
    irq_enable = IRQ_DONE;
    bus_write(ADDRESS_IRQ_ENABLE, irq_enable);
    last = response_count - 1;

    // Number the responses straight through, since no core reset intervenes
    for (int r = 0; r <= last; r++)
      set_tag(r, 0, r);
    arm_responses(0, last, 1'b1);
    fork
      drive_tones(first_tone_of(0), last_tone_of(last));
      firmware_loop(0, last);
      begin

        // Reset in the wait state of a reference store write
        while (!response_started[0] || core_cycle < start_cycle[0] + 400)
          core_cycles(1);
        fabric_cycles(1);
        bus_acquire();
        previous = reference_shadow[250];
        fab_hsel = 1'b1;
        fab_haddr = ADDRESS_REF + 12'(4 * 250);
        fab_htrans = TRANS_NONSEQ;
        fab_hwrite = 1'b1;
        fab_hsize = SIZE_WORD;
        fabric_cycles(1);
        bus_idle();
        data_phase = 1'b1;
        fab_hwdata = 32'hFAB0_0250;
        fabric_cycles(2);
        if (fab_hreadyout)
          fail("write to the reference store completed without a wait state");
        assert_fabric_reset();
        fabric_cycles(5);

        // Read in the first cycle after the release
        rst_fab_n = 1'b1;
        bus_cycle(1'b0, ADDRESS_REF + 12'(4 * 250), 32'h0, SIZE_WORD, TRANS_NONSEQ, data, error);
        bus_release();
        if (error)
          fail("read in the first cycle after the fabric reset answered ERROR");
        if (data !== previous && data !== 32'hFAB0_0250)
          fail($sformatf("REF[250] reads %08h after a write cut by the fabric reset", data));
        reference_shadow[250] = data;
        progress("fabric reset in mid-access, the first access after it completed");
        check_register(ADDRESS_IRQ_ENABLE, irq_enable, "IRQ_ENABLE after the fabric reset");
        check_register(ADDRESS_CTRL, 32'h1, "CTRL after the fabric reset");

        // Reset for one cycle in a write during the fit, then write in the first cycle after
        while (!response_ended[0])
          core_cycles(1);
        wait_fitting(0);
        fabric_cycles(1);
        bus_acquire();
        fab_hsel = 1'b1;
        fab_haddr = ADDRESS_IRQ_ENABLE;
        fab_htrans = TRANS_NONSEQ;
        fab_hwrite = 1'b1;
        fab_hsize = SIZE_WORD;
        fabric_cycles(1);
        bus_idle();
        data_phase = 1'b1;
        fab_hwdata = IRQ_DONE | IRQ_OVERRUN;
        fabric_cycles(3);
        assert_fabric_reset();
        fabric_cycles(1);
        rst_fab_n = 1'b1;
        bus_cycle(1'b1, ADDRESS_REF + 12'(4 * 251), 32'h0251_FAB1, SIZE_WORD, TRANS_NONSEQ, data, error);
        bus_release();
        if (error)
          fail("write in the first cycle after the fabric reset answered ERROR");
        reference_shadow[251] = 32'h0251_FAB1;
        bus_read(ADDRESS_IRQ_ENABLE, data);
        if (data !== irq_enable && data !== (IRQ_DONE | IRQ_OVERRUN))
          fail($sformatf("IRQ_ENABLE reads %08h after a write cut by the fabric reset", data));
        irq_enable = data;
        check_register(ADDRESS_REF + 12'(4 * 251), 32'h0251_FAB1, "REF[251] written in the first cycle after the fabric reset");
        progress("one-cycle fabric reset in mid-access, the first write after it completed");
        check_reference("after the fabric resets");

        // Reset while the interrupt is raised
        wait_done_count(1, data);
        wait_irq(1'b1, 4, "DONE before the fabric reset");
        bus_acquire();
        assert_fabric_reset();

        // Offer a write while the fabric is in reset, which must not be taken
        fab_hsel = 1'b1;
        fab_haddr = ADDRESS_IRQ_ENABLE;
        fab_htrans = TRANS_NONSEQ;
        fab_hwrite = 1'b1;
        fabric_cycles(1);
        fab_hwdata = 32'h7;
        bus_idle();
        fabric_cycles(2);
        rst_fab_n = 1'b1;
        bus_release();
        fabric_cycles(1);
        wait_irq(1'b1, 2, "DONE after the fabric reset");
        check_register(ADDRESS_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after the fabric reset");
        bus_write(ADDRESS_IRQ_STATUS, IRQ_DONE);
        progress("interrupt level restored after the fabric reset");
      end
    join
    wait_for_beats(20000);

    // Read every register and reference word back
    check_reference("at the end");
    check_register(ADDRESS_IRQ_ENABLE, irq_enable, "IRQ_ENABLE at the end");
    check_register(ADDRESS_CTRL, 32'h1, "CTRL at the end");
    check_register(ADDRESS_ALLOC_CTRL, allocation_control[loaded_allocation] & ALLOC_CTRL_MASK, "ALLOC_CTRL at the end");
    for (int u = 0; u < USERS; u++)
      check_register(ADDRESS_NEXT_ALLOC + 12'(4 * u), allocation_entry[loaded_allocation][u] & NEXT_ALLOC_MASK,
                     $sformatf("NEXT_ALLOC[%0d] at the end", u));
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_us = 400.0;
      "stalls": watchdog_us = 800.0;
      "regs", "core_reset", "fab_reset": watchdog_us = 600.0;
      default: watchdog_us = 300.0;
    endcase
    progress($sformatf("clk_core period %0.3f ns, seed %0d", core_period, seed));
    case (test_name)
      "workload": test_workload();
      "single484": test_case("single484");
      "mixed": test_case("mixed");
      "empty": test_empty();
      "overrun": test_overrun();
      "stalls": test_stalls();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "disorder": test_case("disorder");
      "stream_switch": test_stream_switch();
      "quick_empty": test_quick_empty();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
