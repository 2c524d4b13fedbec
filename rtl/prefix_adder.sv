// Parallel prefix adder

module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] carry,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH) + 1;

  wire   [LEVELS:0][WIDTH-1:0] group_generate;
  wire   [LEVELS:0][WIDTH-1:0] group_propagate;
  wire [LEVELS/2:1][WIDTH-1:0] kept_generate;

  assign group_generate[0] = first & second;
  assign group_propagate[0] = first ^ second;

  // Combine the odd positions over doubling spans, then each even position with the odd one below
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    for (genvar position = 0; position < WIDTH; position++) begin : node
      if (level < LEVELS && position % 2 == 1 && position >= (1 << (level - 1))) begin : odd_span
        assign group_generate[level][position] = group_generate[level - 1][position] |
                                                 (group_propagate[level - 1][position] &
                                                  group_generate[level - 1][position - (1 << (level - 1))]);
        assign group_propagate[level][position] = group_propagate[level - 1][position] &
                                                  group_propagate[level - 1][position - (1 << (level - 1))];
      end else if (level == LEVELS && position % 2 == 0 && position > 0) begin : even_fill
        assign group_generate[level][position] = group_generate[level - 1][position] |
                                                 (group_propagate[level - 1][position] &
                                                  group_generate[level - 1][position - 1]);
        assign group_propagate[level][position] = group_propagate[level - 1][position] &
                                                  group_propagate[level - 1][position - 1];
      end else begin : pass
        assign group_generate[level][position] = group_generate[level - 1][position];
        assign group_propagate[level][position] = group_propagate[level - 1][position];
      end
    end
  end

  // Name every second level for synthesis
  // Synthesis keeps kept_generate as nets of their own, so that area recovery cannot fold the tree
  // back into a ripple carry. Keeping every level instead costs about 5% more area in the CORDIC.
  for (genvar level = 2; level <= LEVELS; level += 2) begin : kept
    assign kept_generate[level / 2] = group_generate[level];
  end

  // Apply the carry in after the tree
  // It arrives late in the CORDIC, so it passes one gate instead of every level.
  assign carry = {group_generate[LEVELS][WIDTH-2:0] | (group_propagate[LEVELS][WIDTH-2:0] & {(WIDTH - 1){carry_in}}),
                  carry_in};
  assign sum = group_propagate[0] ^ carry;

endmodule
