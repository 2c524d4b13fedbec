// Result stream FIFO

module result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_en,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  output logic [2:0]  fifo_count
);

  // The head register drives the port and three entries queue behind it.
  localparam int BUFFER_DEPTH = 3;

  logic [63:0] buffer [BUFFER_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  buffer_count;
  logic        push;
  logic        pop;
  logic        head_from_buffer;
  logic        head_from_input;
  logic        buffer_write;

  function automatic logic [1:0] pointer_step(input logic [1:0] pointer);
    return (pointer == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign push = result_valid & stream_en;
  assign pop = res_valid & res_ready;

  // Route the push to the head or the queue
  // The queue is never filled while the head is empty, so the head reloads only on a pop.
  assign head_from_buffer = pop & (buffer_count != 2'd0);
  assign head_from_input = push & (pop | !res_valid) & (buffer_count == 2'd0);
  assign buffer_write = push & !head_from_input & ((buffer_count != 2'(BUFFER_DEPTH)) | head_from_buffer);

  // The scheduler writes a result only while the FIFO has room or STREAM_EN is 0
  push_taken: assert property (@(posedge clk) disable iff (!rst_n) !push || head_from_input || buffer_write);

  // Head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= head_from_buffer | head_from_input | (res_valid & !pop);
      if (head_from_buffer)
        res_data <= buffer[read_pointer];
      else if (head_from_input)
        res_data <= result_data;
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer[write_pointer] <= result_data;
  end

  // Queue pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      fifo_count <= '0;
    end else begin
      if (buffer_write)
        write_pointer <= pointer_step(write_pointer);
      if (head_from_buffer)
        read_pointer <= pointer_step(read_pointer);
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(head_from_buffer);
      fifo_count <= fifo_count + 3'(head_from_input | buffer_write) - 3'(pop);
    end
  end

endmodule
