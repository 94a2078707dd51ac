// Bit unpacker and symbol phase: one symbol to the mapper every second cycle.
module lane_unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        align_start,
  input  logic        lane_enable,
  input  logic [1:0]  modulation,
  input  logic [31:0] word,
  input  logic        word_valid,
  output logic        word_pop,
  output logic        symbol_load,      // hand-off cycle (phase 0)
  output logic [3:0]  symbol,
  output logic        symbol_valid,
  output logic        underflow_event
);

  logic        phase;
  logic [31:0] shifter;
  logic [4:0]  remaining;               // symbols left in the shifter
  logic [2:0]  bits;                    // bits per symbol of the loaded word
  logic [2:0]  load_bits;
  logic [4:0]  load_count;
  logic        have_symbol;

  // BITS PER SYMBOL
  always_comb begin
    case (modulation)
      2'd1: begin
        load_bits  = 3'd3;
        load_count = 5'd10;
      end
      2'd2: begin
        load_bits  = 3'd4;
        load_count = 5'd8;
      end
      default: begin
        load_bits  = 3'd2;
        load_count = 5'd16;
      end
    endcase
  end

  // SYMBOL HAND-OFF
  assign symbol_load     = ~phase;
  assign have_symbol     = lane_enable & (remaining != 5'd0);
  assign symbol_valid    = symbol_load & have_symbol;
  assign underflow_event = symbol_load & lane_enable & (remaining == 5'd0);
  // The next word loads in the cycle that takes the last symbol, so a phase-0 cycle forced
  // by align_start right after it still finds a symbol.
  assign word_pop        = lane_enable & word_valid & ((remaining == 5'd0) | (symbol_valid & (remaining == 5'd1)));

  always_comb begin
    case (bits)
      3'd3:    symbol = {1'b0, shifter[2:0]};
      3'd4:    symbol = shifter[3:0];
      default: symbol = {2'b00, shifter[1:0]};
    endcase
  end

  // align_start makes the next cycle phase 0 in every lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (align_start) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // WORD SHIFTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifter   <= '0;
      remaining <= 5'd0;
      bits      <= 3'd2;
    end else if (word_pop) begin
      shifter   <= word;
      remaining <= load_count;
      bits      <= load_bits;
    end else if (symbol_valid) begin
      shifter   <= shifter >> bits;
      remaining <= remaining - 5'd1;
    end
  end

endmodule
