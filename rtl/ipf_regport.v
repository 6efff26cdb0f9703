// Register port: reg_clk front end, handshake into clk, access sequencer and status registers.
module ipf_regport (
  // REGISTER PORT DOMAIN
  input  wire         reg_clk,
  input  wire         reg_reset,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [63:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [63:0]  reg_rdata,

  // CORE DOMAIN
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // FIRMWARE ACCESS BUS
  output reg          fw_valid,
  output reg          fw_write,
  output reg  [15:0]  fw_addr,
  output wire [127:0] fw_wdata,
  input  wire         trig_fw_done,
  input  wire [63:0]  trig_fw_rdata,
  input  wire         desc_fw_done,
  input  wire [63:0]  desc_fw_rdata,
  input  wire         use_fw_done,
  input  wire [63:0]  use_fw_rdata,

  // CONTROL AND STATUS
  output reg          control_enable,
  output wire         tag_limit_write,
  output wire [4:0]   tag_limit_wdata,
  input  wire         credit_error,
  input  wire         l2_wait,
  input  wire [4:0]   free_tags,

  // STATISTICS
  input  wire [2:0]   stat_lookups,
  input  wire [2:0]   stat_hits,
  input  wire [2:0]   stat_lookup_drops,
  input  wire [2:0]   stat_desc_drops,
  input  wire [2:0]   stat_queue_drops,
  input  wire [2:0]   stat_duplicate_drops,
  input  wire [2:0]   stat_entry_drops,
  input  wire [1:0]   stat_replaced,
  input  wire [2:0]   stat_retired,
  input  wire [1:0]   stat_requests,
  input  wire [2:0]   stat_skipped,
  input  wire [1:0]   stat_hit_reports
);

  localparam COUNTERS = 12;

  // RESET STATE CROSSINGS
  // Each side starts nothing while it sees the other side in reset, and assumes so during its own reset.
  wire core_in_reset;
  wire register_in_reset;

  ipf_sync #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  ipf_sync #(.RESET_VALUE(1'b1)) register_reset_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (reg_reset),
    .data_out (register_in_reset)
  );

  // HANDSHAKE FLAGS
  reg        request_flag;
  reg        acknowledge_flag;
  reg [63:0] read_hold;                     // stable while the acknowledge flag is up
  wire       request_seen;
  wire       acknowledge_seen;

  ipf_sync request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (request_flag),
    .data_out (request_seen)
  );

  ipf_sync acknowledge_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .data_in  (acknowledge_flag),
    .data_out (acknowledge_seen)
  );

  // REGISTER PORT SIDE
  reg        request_in;
  reg        hold_write;
  reg [15:0] hold_addr;
  reg [63:0] hold_wdata;

  wire start = request_in & ~request_flag & ~reg_ack & ~acknowledge_seen & ~core_in_reset;
  wire finish = request_flag & acknowledge_seen;

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      request_in <= 1'b0;
      request_flag <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_in <= reg_req;
      if (core_in_reset)
        request_flag <= 1'b0;
      else if (start)
        request_flag <= 1'b1;
      else if (finish)
        request_flag <= 1'b0;
      if (core_in_reset)
        reg_ack <= 1'b0;
      else if (finish)
        reg_ack <= 1'b1;
      else if (~request_in)
        reg_ack <= 1'b0;
    end
  end

  // The held request follows the ports while idle, so it is sampled on the edge that samples
  // reg_req, and freezes from then until the access ends. It takes no reset and stays frozen
  // in reset, because the core may still be copying it.
  wire hold_open = ~request_in & ~request_flag & ~reg_reset;

  always @(posedge reg_clk) begin
    if (hold_open) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Read data crosses held by the acknowledge flag.
  always @(posedge reg_clk) begin
    if (reg_reset)
      reg_rdata <= 64'b0;
    else if (finish)
      reg_rdata <= read_hold;
  end

  // CORE SIDE SEQUENCER
  localparam IDLE   = 2'd0;
  localparam DECODE = 2'd1;
  localparam WAIT   = 2'd2;
  localparam ACK    = 2'd3;

  reg [1:0]  state;
  reg [2:0]  wait_target;                   // TRIG, DESC, USE
  reg [63:0] fw_wdata_high;
  reg [63:0] fw_wdata_low;
  reg [63:0] desc_staged;

  wire copy = (state == IDLE) & request_seen & ~register_in_reset;

  wire target_trig = fw_addr[15:12] == 4'h0;
  wire target_desc = fw_addr[15:11] == 5'b00010;
  wire target_use = fw_addr[15:10] == 6'b001000;
  wire desc_stage = target_desc & fw_write & ~fw_addr[0];
  wire [2:0] table_target = {target_use, target_desc & ~desc_stage, target_trig};
  wire target_done = |(wait_target & {use_fw_done, desc_fw_done, trig_fw_done});

  reg [63:0] target_rdata;

  always @* begin
    case (wait_target)
      3'b001:  target_rdata = trig_fw_rdata;
      3'b010:  target_rdata = desc_fw_rdata;
      default: target_rdata = use_fw_rdata;
    endcase
  end

  always @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      wait_target <= 3'b0;
      fw_valid <= 1'b0;
      acknowledge_flag <= 1'b0;
    end else begin
      fw_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (copy)
            state <= DECODE;
        end
        DECODE: begin
          wait_target <= table_target;
          if (|table_target) begin
            fw_valid <= 1'b1;
            state <= WAIT;
          end else begin
            acknowledge_flag <= 1'b1;
            state <= ACK;
          end
        end
        WAIT: begin
          if (target_done) begin
            acknowledge_flag <= 1'b1;
            state <= ACK;
          end
        end
        default: begin
          if (~request_seen) begin
            acknowledge_flag <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Address and data are copied in the first cycle the request is seen, and the access runs
  // from the copies.
  always @(posedge clk) begin
    if (copy) begin
      fw_write <= hold_write;
      fw_addr <= hold_addr;
      fw_wdata_high <= hold_wdata;
    end
  end

  // A descriptor write of half 1 carries the staged half 0 below its own data.
  always @(posedge clk) begin
    fw_wdata_low <= (target_desc & fw_write) ? desc_staged : fw_wdata_high;
  end

  assign fw_wdata = {fw_wdata_high, fw_wdata_low};

  // The staged half takes no reset, so a write repeated after a core reset stores the same descriptor.
  always @(posedge clk) begin
    if ((state == DECODE) & desc_stage)
      desc_staged <= fw_wdata_high;
  end

  // LOCAL REGISTERS
  wire local_access = (state == DECODE) & (fw_addr[15:4] == 12'h300);
  wire local_write = local_access & fw_write;
  wire control_write = local_write & (fw_addr[3:0] == 4'h0);
  wire status_write = local_write & (fw_addr[3:0] == 4'h1);

  reg credit_error_sticky;

  // TAG LIMIT
  // The read-back copy of TAG_LIMIT stays here. The issue unit keeps its own copy beside the count,
  // so the write and its five data bits cross the block, and both copies take the same write in the
  // same cycle and reset alike.
  reg  [4:0] control_tag_limit;
  assign tag_limit_write = control_write & fw_wdata_high[15];
  assign tag_limit_wdata = fw_wdata_high[12:8];

  always @(posedge clk) begin
    if (core_reset) begin
      control_enable <= 1'b0;
      control_tag_limit <= 5'd16;
      credit_error_sticky <= 1'b0;
    end else begin
      if (control_write)
        control_enable <= fw_wdata_high[0];
      if (tag_limit_write)
        control_tag_limit <= tag_limit_wdata;
      if (credit_error)
        credit_error_sticky <= 1'b1;
      else if (status_write & fw_wdata_high[0])
        credit_error_sticky <= 1'b0;
    end
  end

  // STATISTIC COUNTERS
  wire [4 * COUNTERS - 1:0] counter_increment = {
    2'b0, stat_hit_reports,                 // 0x300D
    1'b0, stat_skipped,
    2'b0, stat_requests,
    1'b0, stat_retired,
    2'b0, stat_replaced,
    1'b0, stat_entry_drops,
    1'b0, stat_duplicate_drops,
    1'b0, stat_queue_drops,
    1'b0, stat_desc_drops,
    1'b0, stat_lookup_drops,
    1'b0, stat_hits,
    1'b0, stat_lookups                      // 0x3002
  };

  wire [32 * COUNTERS - 1:0] counter_value;

  genvar counter_index;

  generate
    for (counter_index = 0; counter_index < COUNTERS; counter_index = counter_index + 1) begin : counter
      wire        counter_clk;
      wire [3:0]  increment = counter_increment[4 * counter_index +: 4];
      localparam [3:0] ADDRESS = counter_index + 2;
      wire        clear = local_write & (fw_addr[3:0] == ADDRESS);
      reg  [31:0] count;
      wire [32:0] sum = {1'b0, count} + {29'b0, increment};

      ipf_clock_gate counter_gate (
        .clk       (clk),
        .enable    ((|increment) | clear | core_reset),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
      );

      // Counts saturate at all ones, and a write of any value clears them.
      always @(posedge counter_clk) begin
        if (core_reset | clear)
          count <= 32'b0;
        else if (sum[32])
          count <= 32'hFFFF_FFFF;
        else
          count <= sum[31:0];
      end

      assign counter_value[32 * counter_index +: 32] = count;
    end
  endgenerate

  // READ DATA
  reg [63:0] local_rdata;

  always @* begin : local_read
    integer index;
    local_rdata = 64'b0;
    if (fw_addr[15:4] == 12'h300) begin
      if (fw_addr[3:0] == 4'h0)
        local_rdata = {51'b0, control_tag_limit, 7'b0, control_enable};
      if (fw_addr[3:0] == 4'h1)
        local_rdata = {48'b0, 3'b0, free_tags, 6'b0, l2_wait, credit_error_sticky};
      for (index = 0; index < COUNTERS; index = index + 1) begin
        if (fw_addr[3:0] == index[3:0] + 4'd2)
          local_rdata = {32'b0, counter_value[32 * index +: 32]};
      end
    end
  end

  // The read register takes no reset, so a core reset just after the acknowledge cannot clear
  // data that is still crossing.
  always @(posedge clk) begin
    if ((state == DECODE) & ~(|table_target))
      read_hold <= fw_write ? 64'b0 : local_rdata;
    else if ((state == WAIT) & target_done)
      read_hold <= fw_write ? 64'b0 : target_rdata;
  end

endmodule
