// Self-checking testbench of fit_cmul against full-width signed arithmetic.
`timescale 1ns/1ps
module cmul_tb;

  localparam int LATENCY = 4;
  localparam int VECTORS = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.7035 clk = ~clk;

  // DUT PORTS
  logic               conj_a = 1'b0;
  logic               conj_b = 1'b0;
  logic               round = 1'b0;
  logic signed [31:0] a_re = '0;
  logic signed [31:0] a_im = '0;
  logic signed [23:0] b_re = '0;
  logic signed [23:0] b_im = '0;
  logic signed [56:0] p_re [3];
  logic signed [56:0] p_im [3];

  // One instance per rounding position in use, and one at bit 0.
  fit_cmul #(
    .ROUND_BIT (19)
  ) u_cmul_19 (
    .clk    (clk),
    .rst_n  (rst_n),
    .conj_a (conj_a),
    .conj_b (conj_b),
    .round  (round),
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im),
    .p_re   (p_re[0]),
    .p_im   (p_im[0])
  );

  fit_cmul #(
    .ROUND_BIT (17)
  ) u_cmul_17 (
    .clk    (clk),
    .rst_n  (rst_n),
    .conj_a (conj_a),
    .conj_b (conj_b),
    .round  (round),
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im),
    .p_re   (p_re[1]),
    .p_im   (p_im[1])
  );

  fit_cmul #(
    .ROUND_BIT (0)
  ) u_cmul_0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .conj_a (conj_a),
    .conj_b (conj_b),
    .round  (round),
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im),
    .p_re   (p_re[2]),
    .p_im   (p_im[2])
  );

  function automatic int round_bit(int n);
    return (n == 0) ? 19 : (n == 1) ? 17 : 0;
  endfunction

  // REFERENCE
  typedef struct packed {
    logic signed [56:0] re;
    logic signed [56:0] im;
    logic               round;
  } expected_t;

  logic [$bits(expected_t)-1:0] expected [$];
  int errors = 0;
  int checked = 0;

  task automatic push_expected();
    longint    x_re;
    longint    x_im;
    longint    y_re;
    longint    y_im;
    expected_t entry;
    x_re        = longint'(a_re);
    x_im        = conj_a ? -longint'(a_im) : longint'(a_im);
    y_re        = longint'(b_re);
    y_im        = conj_b ? -longint'(b_im) : longint'(b_im);
    entry.re    = 57'(x_re * y_re - x_im * y_im);
    entry.im    = 57'(x_re * y_im + x_im * y_re);
    entry.round = round;
    expected.push_back(entry);
  endtask

  // OPERANDS
  function automatic logic signed [31:0] pick_a();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 32'sh8000_0000;
      1: return 32'sh7fff_ffff;
      2: return 32'sh0000_0000;
      3: return 32'shffff_ffff;
      4: return 32'($signed($urandom_range(0, 65535)) - 32768);
      default: return $urandom();
    endcase
  endfunction

  function automatic logic signed [23:0] pick_b();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 24'sh80_0000;
      1: return 24'sh7f_ffff;
      2: return 24'sh00_0000;
      3: return 24'shff_ffff;
      4: return 24'($signed($urandom_range(0, 255)) - 128);
      default: return 24'($urandom());
    endcase
  endfunction

  // CHECK AND DRIVE
  // Everything happens at the falling edge: the products due in this cycle are checked, then
  // the next operands are applied.
  task automatic step(input logic signed [31:0] next_a_re, input logic signed [31:0] next_a_im,
                      input logic signed [23:0] next_b_re, input logic signed [23:0] next_b_im,
                      input logic next_conj_a, input logic next_conj_b, input logic next_round);
    expected_t          entry;
    logic signed [56:0] want_re;
    logic signed [56:0] want_im;
    @(negedge clk);
    if (expected.size() >= LATENCY) begin
      entry = expected.pop_front();
      for (int n = 0; n < 3; n++) begin
        want_re = entry.re + (entry.round ? (57'sd1 <<< round_bit(n)) : 57'sd0);
        want_im = entry.im + (entry.round ? (57'sd1 <<< round_bit(n)) : 57'sd0);
        if (p_re[n] !== want_re || p_im[n] !== want_im) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH ROUND_BIT=%0d got (%0d, %0d) expected (%0d, %0d)",
                     round_bit(n), p_re[n], p_im[n], want_re, want_im);
          end
        end
        checked++;
      end
    end
    a_re   = next_a_re;
    a_im   = next_a_im;
    b_re   = next_b_re;
    b_im   = next_b_im;
    conj_a = next_conj_a;
    conj_b = next_conj_b;
    round  = next_round;
    push_expected();
  endtask

  // STIMULUS
  initial begin
    repeat (3) @(negedge clk);

    for (int n = 0; n < 3; n++) begin
      if (p_re[n] !== '0 || p_im[n] !== '0) begin
        $display("MISMATCH reset value of instance %0d", n);
        errors++;
      end
    end

    // The first products after reset come from the cleared pipeline and must be zero.
    rst_n = 1'b1;
    repeat (LATENCY) begin
      expected.push_back('0);
    end

    // every corner of the extreme operands, all flag settings
    for (int corner = 0; corner < 1024; corner++) begin
      step(corner[0] ? 32'sh8000_0000 : (corner[7] ? 32'sh0 : 32'sh7fff_ffff),
           corner[1] ? 32'sh8000_0000 : (corner[8] ? 32'shffff_ffff : 32'sh7fff_ffff),
           corner[2] ? 24'sh80_0000 : (corner[9] ? 24'shff_ffff : 24'sh7f_ffff),
           corner[3] ? 24'sh80_0000 : 24'sh7f_ffff,
           corner[4], corner[5], corner[6]);
    end

    // random operands, one per cycle
    for (int vector = 0; vector < VECTORS; vector++) begin
      step(pick_a(), pick_a(), pick_b(), pick_b(), 1'($urandom()), 1'($urandom()), 1'($urandom()));
    end

    repeat (LATENCY) begin
      step('0, '0, '0, '0, 1'b0, 1'b0, 1'b0);
    end

    if (errors == 0 && checked >= 3 * VECTORS) begin
      $display("PASS fit_cmul: %0d products checked", checked);
    end else begin
      $display("FAIL fit_cmul: %0d mismatches in %0d products", errors, checked);
    end
    $finish;
  end

endmodule
