// Lane register bus with one register stage toward each lane and evaluator priority.
module lane_bus (
  input  logic        clk,
  input  logic        rst_n,

  // evaluator master, highest priority
  input  logic        ev_req,
  input  logic [1:0]  ev_lane,
  input  logic        ev_we,
  input  logic [9:0]  ev_addr,
  input  logic [31:0] ev_wdata,
  output logic        ev_grant,
  output logic        ev_rvalid,
  output logic [31:0] ev_rdata,

  // register bridge master
  input  logic        br_req,
  input  logic [1:0]  br_lane,
  input  logic        br_we,
  input  logic [9:0]  br_addr,
  input  logic [31:0] br_wdata,
  output logic        br_grant,
  output logic        br_rvalid,
  output logic [31:0] br_rdata,

  // carrier alignment, issued to every lane in one cycle
  input  logic        align_start,
  output logic [3:0]  lane_align_start,

  // lanes
  output logic [3:0]  lrb_en,
  output logic [3:0]  lrb_we,
  output logic [9:0]  lrb_addr [4],
  output logic [31:0] lrb_wdata [4],
  input  logic [31:0] lrb_rdata [4],
  input  logic [3:0]  lrb_rvalid
);

  localparam int ROUND_TRIP = 5;

  // ARBITRATION
  logic        issue;
  logic [1:0]  issue_lane;
  logic        issue_we;
  logic [9:0]  issue_addr;
  logic [31:0] issue_wdata;

  assign ev_grant = ev_req;
  assign br_grant = br_req & ~ev_req;
  assign issue    = ev_req | br_req;

  always_comb begin
    if (ev_req) begin
      issue_lane  = ev_lane;
      issue_we    = ev_we;
      issue_addr  = ev_addr;
      issue_wdata = ev_wdata;
    end else begin
      issue_lane  = br_lane;
      issue_we    = br_we;
      issue_addr  = br_addr;
      issue_wdata = br_wdata;
    end
  end

  // OUTBOUND STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrb_en           <= '0;
      lrb_we           <= '0;
      lane_align_start <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lrb_addr[lane]  <= '0;
        lrb_wdata[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lrb_en[lane]           <= issue && issue_lane == lane[1:0];
        lrb_we[lane]           <= issue_we;
        lrb_addr[lane]         <= issue_addr;
        lrb_wdata[lane]        <= issue_wdata;
        lane_align_start[lane] <= align_start;
      end
    end
  end

  // READ TAGS
  // Every read is answered on the fixed round trip, even if the lane stays silent, so a master never waits forever.
  logic [ROUND_TRIP-1:0] tag_valid;
  logic [ROUND_TRIP-1:0] tag_evaluator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= '0;
      tag_evaluator <= '0;
    end else begin
      tag_valid     <= {tag_valid[ROUND_TRIP-2:0], issue & ~issue_we};
      tag_evaluator <= {tag_evaluator[ROUND_TRIP-2:0], ev_req};
    end
  end

  // RETURN STAGE
  // Each lane's return register takes lrb_rdata straight from the lane pins, with no gate in front, so the
  // floorplan counts it among the cells on that lane's nets and places it in the lane's own strip. The valid
  // bit qualifies the data after the register, which keeps the round trip at ROUND_TRIP cycles.
  logic [31:0] return_data [4];
  logic [3:0]  return_valid;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        return_data[lane] <= '0;
      end
    end else begin
      return_valid <= lrb_rvalid;
      for (int lane = 0; lane < 4; lane++) begin
        return_data[lane] <= lrb_rdata[lane];
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      read_data = read_data | ({32{return_valid[lane]}} & return_data[lane]);
    end
  end

  assign ev_rvalid = tag_valid[ROUND_TRIP-1] & tag_evaluator[ROUND_TRIP-1];
  assign ev_rdata  = ev_rvalid ? read_data : 32'd0;
  assign br_rvalid = tag_valid[ROUND_TRIP-1] & ~tag_evaluator[ROUND_TRIP-1];
  assign br_rdata  = br_rvalid ? read_data : 32'd0;

  // RULES
  answer_has_tag : assert property (@(posedge clk) disable iff (!rst_n) |return_valid |-> tag_valid[ROUND_TRIP-1]);
  one_answer     : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(return_valid));

endmodule
