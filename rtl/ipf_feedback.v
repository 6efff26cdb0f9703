// Usefulness counters with hit-report updates, decay and firmware access.
module ipf_feedback #(
  parameter DECAY_PERIOD = 16384
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // L1I HIT REPORTS
  input  wire [1:0]   l1i_hit_valid,
  input  wire [19:0]  l1i_hit_id,

  // FIRMWARE ACCESS
  input  wire         fw_valid,
  input  wire         fw_write,
  input  wire [15:0]  fw_addr,
  input  wire [3:0]   fw_wdata,
  output reg          use_fw_done,
  output wire [63:0]  use_fw_rdata,

  // TRACKER READ PORTS AND UPDATE BROADCAST
  input  wire [19:0]  read_pointer,
  output wire [7:0]   read_count,
  output reg  [1:0]   update_hit_valid,
  output reg  [19:0]  update_hit_id,
  output reg          update_decay,
  output reg          update_write,
  output reg  [9:0]   update_write_id,
  output reg  [3:0]   update_write_count,
  output wire         t1_single,

  // STATISTICS
  output reg  [1:0]   stat_hit_reports
);

  localparam GROUPS = 32;
  localparam GROUP_SIZE = 32;
  localparam DECAY_BITS = $clog2(DECAY_PERIOD);
  localparam integer DECAY_LAST_VALUE = DECAY_PERIOD - 1;
  localparam integer DECAY_EARLY_VALUE = DECAY_PERIOD - 2;
  localparam [DECAY_BITS-1:0] DECAY_LAST = DECAY_LAST_VALUE[DECAY_BITS-1:0];
  localparam [DECAY_BITS-1:0] DECAY_EARLY = DECAY_EARLY_VALUE[DECAY_BITS-1:0];

  function automatic [3:0] next_count;
    input [3:0] count;
    input [1:0] add;
    input       decay;
    reg   [3:0] base;
    reg   [4:0] sum;
    begin
      base = decay ? {1'b0, count[3:1]} : count;
      sum = {1'b0, base} + {3'b0, add};
      next_count = sum[4] ? 4'hF : sum[3:0];
    end
  endfunction

  // INPUT REGISTERS
  // The registered reports are the update of this cycle, both here and in the tracker mirrors.
  always @(posedge clk) begin
    if (core_reset)
      update_hit_valid <= 2'b0;
    else
      update_hit_valid <= l1i_hit_valid;
    update_hit_id <= l1i_hit_id;
  end

  always @(posedge clk) begin
    if (core_reset)
      stat_hit_reports <= 2'b0;
    else
      stat_hit_reports <= {update_hit_valid[0] & update_hit_valid[1], update_hit_valid[0] ^ update_hit_valid[1]};
  end

  // DECAY TIMER
  reg [DECAY_BITS-1:0] decay_timer;

  always @(posedge clk) begin
    if (core_reset) begin
      decay_timer <= {DECAY_BITS{1'b0}};
      update_decay <= 1'b0;
    end else begin
      if (decay_timer == DECAY_LAST)
        decay_timer <= {DECAY_BITS{1'b0}};
      else
        decay_timer <= decay_timer + 1'b1;
      update_decay <= decay_timer == DECAY_EARLY;
    end
  end

  // FIRMWARE ACCESS
  // A counter read borrows read port 1 in the next cycle, so T1 is told to fill one slot only.
  wire use_access = fw_valid & (fw_addr[15:10] == 6'b001000);
  reg        firmware_read;

  assign t1_single = use_access & ~fw_write;

  always @(posedge clk) begin
    if (core_reset) begin
      firmware_read <= 1'b0;
      update_write <= 1'b0;
      use_fw_done <= 1'b0;
    end else begin
      firmware_read <= use_access & ~fw_write;
      update_write <= use_access & fw_write;
      use_fw_done <= firmware_read | update_write;
    end
    update_write_id <= fw_addr[9:0];
    update_write_count <= fw_wdata;
  end

  // COUNTER ARRAY
  // Reset is folded into the firmware write path, which then writes zero into every counter.
  wire [4*GROUPS*GROUP_SIZE-1:0] counts;
  wire [3:0] write_value = core_reset ? 4'h0 : update_write_count;

  genvar group;
  genvar member;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : counter_group
      wire group_hit0 = update_hit_valid[0] & (update_hit_id[9:5] == group);
      wire group_hit1 = update_hit_valid[1] & (update_hit_id[19:15] == group);
      wire group_write = update_write & (update_write_id[9:5] == group);
      wire group_clk;
      wire [4*GROUP_SIZE-1:0] group_counts;

      ipf_clock_gate gate (
        .clk       (clk),
        .enable    (group_hit0 | group_hit1 | group_write | update_decay | core_reset),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      for (member = 0; member < GROUP_SIZE; member = member + 1) begin : counter
        wire hit0 = group_hit0 & (update_hit_id[4:0] == member);
        wire hit1 = group_hit1 & (update_hit_id[14:10] == member);
        wire write = core_reset | (group_write & (update_write_id[4:0] == member));
        reg [3:0] value;

        always @(posedge group_clk)
          value <= write ? write_value : next_count(value, {hit0 & hit1, hit0 ^ hit1}, update_decay);

        assign group_counts[4*member +: 4] = value;
      end

      assign counts[4*GROUP_SIZE*group +: 4*GROUP_SIZE] = group_counts;
    end
  endgenerate

  // READ PORTS
  // The write address register also holds the address of a firmware read.
  wire [9:0] port1_address = firmware_read ? update_write_id : read_pointer[19:10];

  assign read_count[3:0] = counts[4*read_pointer[9:0] +: 4];
  assign read_count[7:4] = counts[4*port1_address +: 4];

  reg [3:0] firmware_count;

  always @(posedge clk) begin
    if (core_reset)
      firmware_count <= 4'h0;
    else if (firmware_read)
      firmware_count <= read_count[7:4];
    else if (update_write)
      firmware_count <= 4'h0;
  end

  assign use_fw_rdata = {60'b0, firmware_count};

endmodule
