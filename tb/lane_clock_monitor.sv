// Lane clock monitor

`timescale 1ns/1ps

module lane_clock_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic gated_clock,
  input logic issue_window,
  input logic active,
  input logic address_stage,
  input logic read_stage,
  input logic capture_stage,
  input logic phase_valid,
  input logic index_valid,
  input logic rotate_valid,
  input logic multiply_valid,
  input logic derotate_valid,
  input logic finish_pending
);

  localparam int REPORT_LIMIT = 5;

  logic   work = 1'b1;
  logic   checking = 1'b0;
  longint cycles = 0;
  longint work_cycles = 0;
  longint edges = 0;
  longint idle_edges = 0;

  // Sample the lane state in the middle of each cycle
  // The gate's latch is open while clk is low, so the edge at the end of a cycle is allowed only
  // if the lane had work in that cycle. Sampling at the falling edge avoids a race with the
  // registers that the rising edge updates.
  always @(negedge clk) begin
    checking = rst_n && !scan_en;
    work = issue_window | active | address_stage | read_stage | capture_stage | phase_valid |
           index_valid | rotate_valid | multiply_valid | derotate_valid | finish_pending;
    if (checking) begin
      cycles++;
      if (work)
        work_cycles++;
    end
  end

  // Count the gated edges
  always @(posedge gated_clock) begin
    if (checking) begin
      edges++;
      if (!work) begin
        idle_edges++;
        if (idle_edges <= REPORT_LIMIT)
          $display("clock gating: %m: lane clock edge at %0.1f ns after a cycle without work", $realtime);
      end
    end
  end

  final
    $display("clock gating: %m: %0d edges in %0d cycles, %0d cycles with work, %0d edges without work",
             edges, cycles, work_cycles, idle_edges);

endmodule

// Watch every lane of the RTL
// The monitor looks inside the design, so it stays out of the signoff bench. The netlists are
// flat and have no fit_lane to bind to, so this check covers the RTL alone.
bind fit_lane lane_clock_monitor clock_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .gated_clock(gated_clock),
  .issue_window(issue_window),
  .active(active),
  .address_stage(address_stage),
  .read_stage(read_stage),
  .capture_stage(capture_stage),
  .phase_valid(phase_valid),
  .index_valid(index_valid),
  .rotate_valid(rotate_valid),
  .multiply_valid(multiply_valid),
  .derotate_valid(derotate_valid),
  .finish_pending(finish_pending)
);
