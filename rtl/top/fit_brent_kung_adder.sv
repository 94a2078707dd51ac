// Brent-Kung adder whose prefix levels are kept through logic mapping.
module fit_brent_kung_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int STAGES = 2 * LEVELS - 1;

  // Stages 1 to LEVELS build the prefixes at bits 2^k - 1, the rest fill in the bits between
  // them. As in fit_adder, kept nodes stop the mapper from folding the tree back into a ripple
  // carry. Only the generate terms of merged bits are kept, because a kept pass-through
  // becomes a buffer and a kept propagate term that no later stage reads would stay as a cell.
  logic [STAGES:0][WIDTH-1:0] carry_generate;
  logic [STAGES:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0] half_sum;

  assign half_sum           = a ^ b;
  assign carry_generate[0]  = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[0] = half_sum;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int LEVEL    = (stage <= LEVELS) ? stage : 2 * LEVELS - stage;
    localparam int DISTANCE = 1 << (LEVEL - 1);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam bit UP   = (stage <= LEVELS) && ((bit_index + 1) % (2 * DISTANCE) == 0);
      localparam bit DOWN = (stage > LEVELS) && ((bit_index + 1) % (2 * DISTANCE) == DISTANCE)
                          && (bit_index >= 2 * DISTANCE);

      if (UP) begin : g_merge
        (* keep *) logic generate_node;
        logic            propagate_node;

        assign generate_node                     = carry_generate[stage - 1][bit_index]
                                                 | (carry_propagate[stage - 1][bit_index] & carry_generate[stage - 1][bit_index - DISTANCE]);
        assign propagate_node                    = carry_propagate[stage - 1][bit_index] & carry_propagate[stage - 1][bit_index - DISTANCE];
        assign carry_generate[stage][bit_index]  = generate_node;
        assign carry_propagate[stage][bit_index] = propagate_node;
      end else if (DOWN) begin : g_fill
        // no later stage reads the propagate term of a filled bit
        (* keep *) logic generate_node;

        assign generate_node                     = carry_generate[stage - 1][bit_index]
                                                 | (carry_propagate[stage - 1][bit_index] & carry_generate[stage - 1][bit_index - DISTANCE]);
        assign carry_generate[stage][bit_index]  = generate_node;
        assign carry_propagate[stage][bit_index] = carry_propagate[stage - 1][bit_index];
      end else begin : g_pass
        assign carry_generate[stage][bit_index]  = carry_generate[stage - 1][bit_index];
        assign carry_propagate[stage][bit_index] = carry_propagate[stage - 1][bit_index];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[STAGES][WIDTH-2:0], carry_in};

endmodule
