// Kogge-Stone adder whose prefix levels are kept through logic mapping.
module fit_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The keep attributes make each prefix level a boundary for the technology mapper.
  // Without them the mapper folds the tree back into a ripple carry.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0] half_sum;

  assign half_sum           = a ^ b;
  assign carry_generate[0]  = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[0] = half_sum;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= DISTANCE) begin : g_merge
        assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index]
                                                 | (carry_propagate[level - 1][bit_index] & carry_generate[level - 1][bit_index - DISTANCE]);
        assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index] & carry_propagate[level - 1][bit_index - DISTANCE];
      end else begin : g_pass
        assign carry_generate[level][bit_index]  = carry_generate[level - 1][bit_index];
        assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
