// Four-word input FIFO between the crossbar stream and the unpacker.
module lane_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_enable,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] word,
  output logic        word_valid,
  input  logic        word_pop
);

  logic [3:0][31:0] storage;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             push;
  logic             pop;

  // ready needs no reset term: lane_enable is held low by the same reset
  assign in_ready   = lane_enable & (count != 3'd4);
  assign push       = in_valid & in_ready;
  assign word_valid = (count != 3'd0);
  assign pop        = word_pop & word_valid;
  assign word       = storage[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storage <= '0;
    end else if (push) begin
      storage[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

endmodule
