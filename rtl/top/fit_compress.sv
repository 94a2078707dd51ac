// Carry-save compression of 57-bit terms to a sum and a carry word.
module fit_compress #(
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
    // one level of full adders, every group of three terms to two
    logic [56:0] level [REDUCED];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign level[2 * g]     = term[3 * g] ^ term[3 * g + 1] ^ term[3 * g + 2];
      assign level[2 * g + 1] = ((term[3 * g] & term[3 * g + 1]) | (term[3 * g] & term[3 * g + 2])
                              | (term[3 * g + 1] & term[3 * g + 2])) << 1;
    end

    for (genvar r = 0; r < TERMS - 3 * GROUPS; r++) begin : g_rest
      assign level[2 * GROUPS + r] = term[3 * GROUPS + r];
    end

    fit_compress #(
      .TERMS (REDUCED)
    ) u_next (
      .term  (level),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
