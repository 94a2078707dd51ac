// Prefix adder with one tree carry per group of bits, kept through logic mapping.
module fit_adder #(
  parameter int WIDTH = 48,
  parameter int GROUP = 1                  // 1 gives a Kogge-Stone adder, 4 a sparse one of about half the cells
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int LEVELS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // BIT SIGNALS
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bit;

  assign half_sum     = a ^ b;
  assign generate_bit = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};

  // PREFIXES INSIDE EACH GROUP
  // Each bit gets the generate and propagate of its group from the group's lowest bit up to
  // itself. The keep attributes make the group outputs, every tree level and the carries
  // boundaries for the technology mapper, which otherwise folds the tree into a ripple carry.
  logic [WIDTH-1:0] local_generate;
  logic [WIDTH-1:0] local_propagate;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_local
    if (bit_index % GROUP == 0) begin : g_first
      assign local_generate[bit_index]  = generate_bit[bit_index];
      assign local_propagate[bit_index] = half_sum[bit_index];
    end else begin : g_next
      assign local_generate[bit_index]  = generate_bit[bit_index] | (half_sum[bit_index] & local_generate[bit_index - 1]);
      assign local_propagate[bit_index] = half_sum[bit_index] & local_propagate[bit_index - 1];
    end
  end

  // GROUP CARRY TREE
  (* keep *) logic [LEVELS:0][GROUPS-1:0] group_generate;
  (* keep *) logic [LEVELS:0][GROUPS-1:0] group_propagate;

  for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_group
    localparam int TOP = (group_index * GROUP + GROUP - 1 < WIDTH) ? group_index * GROUP + GROUP - 1 : WIDTH - 1;

    assign group_generate[0][group_index]  = local_generate[TOP];
    assign group_propagate[0][group_index] = local_propagate[TOP];
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : g_node
      if (group_index >= DISTANCE) begin : g_merge
        assign group_generate[level][group_index]  = group_generate[level - 1][group_index]
                                                   | (group_propagate[level - 1][group_index] & group_generate[level - 1][group_index - DISTANCE]);
        assign group_propagate[level][group_index] = group_propagate[level - 1][group_index] & group_propagate[level - 1][group_index - DISTANCE];
      end else begin : g_pass
        assign group_generate[level][group_index]  = group_generate[level - 1][group_index];
        assign group_propagate[level][group_index] = group_propagate[level - 1][group_index];
      end
    end
  end

  // CARRIES AND SUM
  (* keep *) logic [WIDTH-1:0] carry;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_carry
    localparam int GROUP_INDEX = bit_index / GROUP;

    if (bit_index == 0) begin : g_lowest
      assign carry[bit_index] = carry_in;
    end else if (GROUP_INDEX == 0) begin : g_first_group
      assign carry[bit_index] = local_generate[bit_index - 1];
    end else if (bit_index % GROUP == 0) begin : g_group_start
      assign carry[bit_index] = group_generate[LEVELS][GROUP_INDEX - 1];
    end else begin : g_inside
      assign carry[bit_index] = local_generate[bit_index - 1]
                              | (local_propagate[bit_index - 1] & group_generate[LEVELS][GROUP_INDEX - 1]);
    end
  end

  assign sum = half_sum ^ carry;

endmodule
