// Logic that the tag limit patch adds to the routed netlist, bounded at nets that the ECO script finds by query.
module tag_limit_cone (
  input  wire        clk,
  input  wire        core_reset_n,

  // REGISTER OUTPUTS (the routed netlist's scan flops drive QN)
  input  wire [15:0] tag_busy_n,
  input  wire        l2_wait_n,
  input  wire [1:0]  credit_return_n,
  input  wire [7:0]  credit_tag_n,
  input  wire [1:0]  state_n,
  input  wire [15:0] fw_addr_n,
  input  wire        fw_write_n,
  input  wire [4:0]  wdata_limit_n,
  input  wire        wdata_limit_write_n,

  // NETS OF THE ROUTED NETLIST
  input  wire [1:0]  channel_grant,                // D pins of the recent grant flops
  input  wire [4:0]  read_next,                    // D pins of read data bits 12:8
  input  wire        ready_first,                  // wait and channel terms of the credit gates
  input  wire        ready_second,
  input  wire        ready_second_n,

  // NEW DRIVERS
  output wire [4:0]  read_next_limit,
  output wire        ready_first_limit,
  output wire        ready_second_limit,
  output wire        ready_second_n_limit
);

  wire        core_reset = ~core_reset_n;
  wire [15:0] tag_busy = ~tag_busy_n;
  wire [1:0]  credit_return = ~credit_return_n;
  wire [7:0]  credit_tag = ~credit_tag_n;

  // TAG LIMIT REGISTER
  // The register port reads the limit back, and the count compares with it in every cycle on the
  // other side of the block, so each side keeps its own copy and only the writes cross.
  wire control_write = (state_n == 2'b10) & (fw_addr_n == ~16'h3000) & ~fw_write_n;
  wire limit_write = control_write & ~wdata_limit_write_n;
  reg  [4:0] \regport.control_tag_limit ;
  reg  [4:0] \issue.tag_limit_copy ;

  always @(posedge clk) begin
    if (core_reset) begin
      \regport.control_tag_limit <= 5'd16;
      \issue.tag_limit_copy <= 5'd16;
    end else if (limit_write) begin
      \regport.control_tag_limit <= ~wdata_limit_n;
      \issue.tag_limit_copy <= ~wdata_limit_n;
    end
  end

  // READ BACK
  wire control_read = (state_n == 2'b10) & (fw_addr_n == ~16'h3000) & fw_write_n;

  assign read_next_limit = read_next | ({5{control_read}} & \regport.control_tag_limit );

  // COUNT OF BUSY TAGS
  // Returns and the count come early in the cycle, and the grants select among sums formed ahead.
  wire       return_first = l2_wait_n & credit_return[0] & tag_busy[credit_tag[3:0]];
  wire       return_second = l2_wait_n & credit_return[1] & tag_busy[credit_tag[7:4]] &
                             ~(credit_return[0] & (credit_tag[3:0] == credit_tag[7:4]));
  wire [4:0] limit_tags = \issue.tag_limit_copy [4] ? 5'd16 : {1'b0, \issue.tag_limit_copy [3:0]};
  reg  [4:0] \issue.tags_in_use ;
  reg        \issue.limit_one ;
  reg        \issue.limit_two ;

  // The room under the limit and the count's next values are formed from flops, and the returns
  // and grants of the cycle only select among them.
  wire signed [6:0] room_now = $signed({2'b0, limit_tags}) - $signed({2'b0, \issue.tags_in_use });
  wire [5:0] room_at_least;
  wire [4:0] count_after [0:4];
  genvar step;

  generate
    for (step = 0; step < 6; step = step + 1) begin : threshold
      assign room_at_least[step] = room_now >= step - 1;
    end
    for (step = 0; step < 5; step = step + 1) begin : count
      assign count_after[step] = \issue.tags_in_use + step - 2;
    end
  endgenerate

  wire [1:0] returns = {1'b0, return_first} + {1'b0, return_second};
  wire [1:0] grants = {1'b0, channel_grant[0]} + {1'b0, channel_grant[1]};
  wire [2:0] shift = 3'd2 - {1'b0, returns} + {1'b0, grants};

  always @(posedge clk) begin
    if (core_reset) begin
      \issue.tags_in_use <= 5'd0;
      \issue.limit_one <= 1'b1;
      \issue.limit_two <= 1'b1;
    end else begin
      \issue.tags_in_use <= count_after[shift];
      \issue.limit_one <= room_at_least[shift];
      \issue.limit_two <= room_at_least[shift + 3'd1];
    end
  end

  // CREDIT GATES
  assign ready_first_limit = ready_first & \issue.limit_one ;
  assign ready_second_limit = ready_second & \issue.limit_two ;
  assign ready_second_n_limit = ready_second_n | ~\issue.limit_two ;

endmodule
