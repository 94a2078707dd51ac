// Radix-4 Booth partial products of a signed product, as 57-bit terms for a carry-save sum.
module fit_booth #(
  parameter int M_WIDTH = 32,              // multiplicand
  parameter int Y_WIDTH = 24,              // multiplier, even
  localparam int ROWS   = Y_WIDTH / 2
) (
  input  logic signed [M_WIDTH-1:0] multiplicand,
  input  logic signed [Y_WIDTH-1:0] multiplier,
  input  logic        [ROWS-1:0]    neg,           // digit signs, see below
  output logic        [56:0]        term [ROWS + 1]  // the terms add to the product, modulo 2^57
);

  localparam int WIDE = (M_WIDTH + Y_WIDTH + 4 > 57) ? M_WIDTH + Y_WIDTH + 4 : 57;

  // DIGIT ENCODING
  logic [Y_WIDTH:0] window;
  logic [ROWS-1:0]  one;
  logic [ROWS-1:0]  two;

  assign window = {multiplier, 1'b0};

  // The sign of digit i is multiplier[2 i + 1], or its inverse for a negated product, and is
  // formed by the caller so that it can come straight from a register. A zero digit with neg
  // set still gives zero, because the inverted row and its correction bit cancel.
  for (genvar i = 0; i < ROWS; i++) begin : g_digit
    assign one[i] = window[2 * i + 1] ^ window[2 * i];
    assign two[i] = (window[2 * i + 2] & ~window[2 * i + 1] & ~window[2 * i])
                  | (~window[2 * i + 2] & window[2 * i + 1] & window[2 * i]);
  end

  // PARTIAL PRODUCT ROWS
  // The sign extension of every row is replaced by the constant that it amounts to, and that
  // constant is folded into spare bits of the rows ({~s, s, s} on row 0, {1, ~s} on the rest).
  // The correction bit of each negated row sits in the free bits below the next row.
  logic [M_WIDTH:0] single;
  logic [M_WIDTH:0] double;
  logic [M_WIDTH:0] row [ROWS];
  logic [WIDE-1:0]  placed [ROWS + 1];

  assign single = {multiplicand[M_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    assign row[i] = ((single & {(M_WIDTH + 1){one[i]}}) | (double & {(M_WIDTH + 1){two[i]}}))
                  ^ {(M_WIDTH + 1){neg[i]}};

    if (i == 0) begin : g_first
      assign placed[i] = WIDE'({~row[i][M_WIDTH], row[i][M_WIDTH], row[i]});
    end else begin : g_next
      assign placed[i] = (WIDE'({1'b1, ~row[i][M_WIDTH], row[i][M_WIDTH-1:0]}) << (2 * i))
                       | (WIDE'(neg[i - 1]) << (2 * i - 2));
    end
  end

  // The rows cover the product modulo 2^(M_WIDTH + Y_WIDTH). The ones above that width
  // complete the constant when the product is narrower than 57 bits.
  assign placed[ROWS] = (WIDE'(neg[ROWS - 1]) << (2 * ROWS - 2))
                      | ({WIDE{1'b1}} << (M_WIDTH + Y_WIDTH));

  for (genvar i = 0; i <= ROWS; i++) begin : g_term
    assign term[i] = placed[i][56:0];
  end

endmodule
