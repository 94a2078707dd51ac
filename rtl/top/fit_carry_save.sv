// Carry-save reduction of 57-bit terms to a sum and a carry word, with the carry written as a select.
module fit_carry_save #(
  parameter int TERMS = 9
) (
  input  logic [56:0] term [TERMS],
  output logic [56:0] sum,
  output logic [56:0] carry                // the terms add to sum + carry, modulo 2^57
);

  localparam int GROUPS  = TERMS / 3;
  localparam int REDUCED = TERMS - GROUPS;

  if (TERMS == 2) begin : g_done
    assign sum   = term[0];
    assign carry = term[1];
  end else begin : g_level
    logic [56:0] level [REDUCED];

    // The majority is taken as (a ^ b) ? c : a, which shares the first exclusive-or with
    // the sum and maps to one multiplexer instead of three gates.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [56:0] half;

      assign half             = term[3 * g] ^ term[3 * g + 1];
      assign level[2 * g]     = half ^ term[3 * g + 2];
      assign level[2 * g + 1] = ((half & term[3 * g + 2]) | (~half & term[3 * g])) << 1;
    end

    for (genvar r = 0; r < TERMS - 3 * GROUPS; r++) begin : g_rest
      assign level[2 * GROUPS + r] = term[3 * GROUPS + r];
    end

    fit_carry_save #(
      .TERMS (REDUCED)
    ) u_next (
      .term  (level),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
