// Lane register bus: configuration, status and the table access port.
module lane_registers #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // lane register bus
  input  logic                     lrb_en,
  input  logic                     lrb_we,
  input  logic [9:0]               lrb_addr,
  input  logic [31:0]              lrb_wdata,
  output logic [31:0]              lrb_rdata,
  output logic                     lrb_rvalid,

  // gain table port A
  output logic                     table0_en,
  output logic                     table1_en,
  output logic                     table_write,
  output logic [7:0]               table_addr,
  output logic [31:0]              table_wdata,
  input  logic [31:0]              table0_rdata,
  input  logic [31:0]              table1_rdata,

  // configuration
  output logic [1:0]               modulation,
  output logic                     lane_enable,
  output logic                     pd_enable,
  output logic [7:0]               skew,
  output logic [4:0]               index_shift,
  output logic [15:0][23:0]        constellation,
  output logic [2*TAPS-1:0][15:0]  coefficients,

  // status
  input  logic                     underflow_event,
  input  logic                     slip_active,
  input  logic                     aligned,
  input  logic [7:0]               fifo_level
);

  localparam logic [9:0] ADDR_CTRL        = 10'h200;
  localparam logic [9:0] ADDR_SKEW        = 10'h201;
  localparam logic [9:0] ADDR_INDEX_SHIFT = 10'h202;
  localparam logic [9:0] ADDR_STATUS      = 10'h203;
  localparam logic [9:0] ADDR_CONST       = 10'h210;
  localparam logic [9:0] ADDR_COEF        = 10'h220;
  localparam int         COEFS            = 2 * TAPS;

  logic               bus_write;
  logic               underflow;
  logic               slip;

  logic               request_read;
  logic [9:0]         request_addr;
  logic [15:0][15:0]  coefficient_map;
  logic [23:0]        constellation_word;
  logic [31:0]        config_data;

  logic               stage2_valid;
  logic               stage2_table0;
  logic               stage2_table1;
  logic [31:0]        stage2_config;
  logic               stage3_valid;
  logic               stage3_table0;
  logic               stage3_table1;
  logic [31:0]        stage3_config;
  logic [31:0]        table0_word;
  logic [31:0]        table1_word;

  assign bus_write = lrb_en & lrb_we;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modulation  <= 2'd0;
      lane_enable <= 1'b0;
      pd_enable   <= 1'b0;
      skew        <= 8'd0;
      index_shift <= 5'd15;
    end else if (bus_write) begin
      if (lrb_addr == ADDR_CTRL) begin
        modulation  <= lrb_wdata[1:0];
        lane_enable <= lrb_wdata[2];
        pd_enable   <= lrb_wdata[3];
      end
      if (lrb_addr == ADDR_SKEW) begin
        skew <= (lrb_wdata > 32'd243) ? 8'd243 : lrb_wdata[7:0];
      end
      if (lrb_addr == ADDR_INDEX_SHIFT) begin
        index_shift <= lrb_wdata[4:0];
      end
    end
  end

  // STATUS
  // a set in the cycle of a clear wins, so no event is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= 1'b0;
      slip      <= 1'b0;
    end else begin
      if (underflow_event) begin
        underflow <= 1'b1;
      end else if (bus_write && lrb_addr == ADDR_STATUS && lrb_wdata[0]) begin
        underflow <= 1'b0;
      end
      if (slip_active) begin
        slip <= 1'b1;
      end else if (bus_write && lrb_addr == ADDR_STATUS && lrb_wdata[1]) begin
        slip <= 1'b0;
      end
    end
  end

  // CONSTELLATION AND COEFFICIENTS
  // one clock gate per word, so the words need no load-enable multiplexers
  for (genvar i = 0; i < 16; i++) begin : g_const
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (bus_write && lrb_addr == ADDR_CONST + 10'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        constellation[i] <= '0;
      end else begin
        constellation[i] <= {lrb_wdata[27:16], lrb_wdata[11:0]};
      end
    end
  end

  for (genvar k = 0; k < COEFS; k++) begin : g_coef
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (bus_write && lrb_addr == ADDR_COEF + 10'(k)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficients[k] <= '0;
      end else begin
        coefficients[k] <= lrb_wdata[15:0];
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_coef_map
    if (k < COEFS) begin : g_used
      assign coefficient_map[k] = coefficients[k];
    end else begin : g_unused
      assign coefficient_map[k] = '0;
    end
  end

  // REQUEST STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_addr <= '0;
    end else begin
      request_read <= lrb_en & ~lrb_we;
      request_addr <= lrb_addr;
    end
  end

  // TABLE PORT STAGE
  // These registers drive port A of both tables and have no reset, so that a
  // table write accepted in the cycle before core_rst_n falls still reaches the
  // macro. Requests that arrive during the reset are masked instead.
  always_ff @(posedge clk) begin
    table0_en    <= rst_n & lrb_en & (lrb_addr[9:8] == 2'd0);
    table1_en    <= rst_n & lrb_en & (lrb_addr[9:8] == 2'd1);
    table_write  <= lrb_we;
    table_addr   <= lrb_addr[7:0];
    table_wdata  <= lrb_wdata;
  end

  // READ MULTIPLEXER
  assign constellation_word = constellation[request_addr[3:0]];

  always_comb begin
    config_data = '0;
    if (request_addr[9:4] == ADDR_CONST[9:4]) begin
      config_data = {4'd0, constellation_word[23:12], 4'd0, constellation_word[11:0]};
    end else if (request_addr[9:4] == ADDR_COEF[9:4]) begin
      config_data = {16'd0, coefficient_map[request_addr[3:0]]};
    end else begin
      case (request_addr)
        ADDR_CTRL:        config_data = {28'd0, pd_enable, lane_enable, modulation};
        ADDR_SKEW:        config_data = {24'd0, skew};
        ADDR_INDEX_SHIFT: config_data = {27'd0, index_shift};
        ADDR_STATUS:      config_data = {16'd0, fifo_level, 5'd0, aligned, slip, underflow};
        default:          config_data = '0;
      endcase
    end
  end

  // READ RETURN
  // Table words are registered straight from the macro, so the select sits
  // after those registers on the way out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid  <= 1'b0;
      stage2_table0 <= 1'b0;
      stage2_table1 <= 1'b0;
      stage2_config <= '0;
      stage3_valid  <= 1'b0;
      stage3_table0 <= 1'b0;
      stage3_table1 <= 1'b0;
      stage3_config <= '0;
      table0_word   <= '0;
      table1_word   <= '0;
    end else begin
      stage2_valid  <= request_read;
      stage2_table0 <= request_read & (request_addr[9:8] == 2'd0);
      stage2_table1 <= request_read & (request_addr[9:8] == 2'd1);
      stage2_config <= request_read ? config_data : 32'd0;
      stage3_valid  <= stage2_valid;
      stage3_table0 <= stage2_table0;
      stage3_table1 <= stage2_table1;
      stage3_config <= stage2_config;
      table0_word   <= table0_rdata;
      table1_word   <= table1_rdata;
    end
  end

  assign lrb_rvalid = stage3_valid;
  assign lrb_rdata  = ({32{stage3_table0}} & table0_word) | ({32{stage3_table1}} & table1_word) | stage3_config;

endmodule
