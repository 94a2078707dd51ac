
  // MUTANT SHADOW
  // underflow as the mutated netlist computes it, with the RECORD branch first and ARM's clear in every other state
  logic underflow_shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_shadow <= 1'b0;
    end else if (state == RECORD) begin
      if (!selected[24]) begin
        underflow_shadow <= 1'b1;
      end
    end else if (state != ARM) begin
      if (!acknowledge_sync && arm_count) begin
        underflow_shadow <= 1'b0;
      end
    end
  end

  // INVARIANTS
  // The last one is the claim. The others make it inductive.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
      assert (state <= DROP);
      assert (state != ARM || !underflow_shadow);
      assert (arm_count || !underflow_shadow);
      assert (arm_count || (state != RECORD && state != WAIT_ACK));
      assert (state != RECORD || underflow == underflow_shadow);
    end
  end

endmodule
