// Burst queue in front of T1 and the T1 slot selection into the T2 slot registers.
module ipf_burst_queue #(
  parameter BURST_QUEUE_DEPTH = 4
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // BURSTS FROM THE DESCRIPTOR TABLE
  input  wire [3:0]   burst_valid,
  input  wire [39:0]  burst_pointer,
  input  wire [63:0]  burst_asid,
  input  wire [167:0] burst_line,
  input  wire [511:0] burst_desc,
  input  wire [1:0]   burst_first_lane,
  input  wire         t1_single,

  // T2 SLOTS
  output reg  [1:0]   slot_valid,
  output wire [19:0]  slot_pointer,
  output wire [31:0]  slot_asid,
  output wire [83:0]  slot_line,
  output wire [255:0] slot_desc,

  // STATISTICS
  output reg  [2:0]   stat_queue_drops
);

  localparam DEPTH = BURST_QUEUE_DEPTH;        // a power of two
  localparam INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT_BITS = $clog2(DEPTH + 1);
  localparam [3:0] DEPTH_COUNT = DEPTH;
  localparam WIDTH = 196;                     // pointer, ASID, site line, descriptor

  // QUEUE STATE
  reg [INDEX_BITS-1:0] head;
  reg [COUNT_BITS-1:0] count;
  wire [3:0]           queued = {{(4-COUNT_BITS){1'b0}}, count};
  wire [WIDTH-1:0]     entry [0:DEPTH-1];

  wire [WIDTH-1:0] lane_burst [0:3];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_pack
      assign lane_burst[lane] = {burst_pointer[10*lane +: 10], burst_asid[16*lane +: 16],
                                 burst_line[42*lane +: 42], burst_desc[128*lane +: 128]};
    end
  endgenerate

  // ORDER OF THIS CYCLE
  // Queued bursts come first, oldest first, then the new lanes from the D1 priority lane on.
  reg [3:0] lane_order [0:3];
  reg [3:0] new_count;
  reg [3:0] take_limit;
  reg [1:0] take_queue;                     // 0..2
  reg [3:0] taken;
  reg [1:0] lane_rank;
  reg [1:0] other_rank;
  reg [3:0] ahead;
  integer l;
  integer p;

  // Each lane's place is counted from the lanes ahead of it, so every element is written in every
  // pass and the array stays combinational for any reader.
  always @(*) begin
    new_count = 4'd0;
    for (l = 0; l < 4; l = l + 1) begin
      lane_rank = l[1:0] - burst_first_lane;
      ahead = 4'd0;
      for (p = 0; p < 4; p = p + 1) begin
        other_rank = p[1:0] - burst_first_lane;
        if (burst_valid[p] && (other_rank < lane_rank))
          ahead = ahead + 4'd1;
      end
      lane_order[l] = queued + ahead;
      if (burst_valid[l])
        new_count = new_count + 4'd1;
    end
    take_limit = t1_single ? 4'd1 : 4'd2;
    take_queue = (queued < take_limit) ? queued[1:0] : take_limit[1:0];
    taken = ((queued + new_count) < take_limit) ? (queued + new_count) : take_limit;
  end

  // T1 SLOT SELECTION
  reg [WIDTH-1:0]      slot_next [0:1];
  reg [1:0]            slot_take;
  reg [INDEX_BITS-1:0] slot_source [0:1];
  reg [3:0]            slot_number;
  integer s;
  integer q;

  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin
      slot_number = s[3:0];
      slot_take[s] = slot_number < taken;
      slot_source[s] = head + slot_number[INDEX_BITS-1:0];
      slot_next[s] = {WIDTH{1'b0}};
      for (q = 0; q < DEPTH; q = q + 1)
        if ((slot_number < queued) && (slot_source[s] == q[INDEX_BITS-1:0]))
          slot_next[s] = slot_next[s] | entry[q];
      for (l = 0; l < 4; l = l + 1)
        if ((slot_number >= queued) && burst_valid[l] && (lane_order[l] == slot_number))
          slot_next[s] = slot_next[s] | lane_burst[l];
    end
  end

  // QUEUE WRITES
  // A lane that is not taken goes behind the bursts still queued, or is dropped when they fill it.
  reg [3:0]            lane_keep;
  reg [3:0]            lane_drop;
  reg [3:0]            lane_position [0:3];
  reg [INDEX_BITS-1:0] lane_slot [0:3];
  reg [DEPTH-1:0]      entry_load;
  reg [WIDTH-1:0]      entry_next [0:DEPTH-1];
  reg [3:0]            kept;
  reg [2:0]            dropped;

  always @(*) begin
    kept = 4'd0;
    dropped = 3'd0;
    for (l = 0; l < 4; l = l + 1) begin
      lane_position[l] = lane_order[l] - taken;
      lane_keep[l] = burst_valid[l] && (lane_order[l] >= taken) && (lane_position[l] < DEPTH_COUNT);
      lane_drop[l] = burst_valid[l] && (lane_order[l] >= taken) && (lane_position[l] >= DEPTH_COUNT);
      lane_slot[l] = head + take_queue + lane_position[l][INDEX_BITS-1:0];
      if (lane_keep[l])
        kept = kept + 4'd1;
      if (lane_drop[l])
        dropped = dropped + 3'd1;
    end
    for (q = 0; q < DEPTH; q = q + 1) begin
      entry_load[q] = 1'b0;
      entry_next[q] = {WIDTH{1'b0}};
      for (l = 0; l < 4; l = l + 1)
        if (lane_keep[l] && (lane_slot[l] == q[INDEX_BITS-1:0])) begin
          entry_load[q] = 1'b1;
          entry_next[q] = entry_next[q] | lane_burst[l];
        end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      head <= {INDEX_BITS{1'b0}};
      count <= {COUNT_BITS{1'b0}};
      stat_queue_drops <= 3'd0;
    end else begin
      head <= head + take_queue;
      count <= count - {{(COUNT_BITS-2){1'b0}}, take_queue} + kept[COUNT_BITS-1:0];
      stat_queue_drops <= dropped;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : queue_entry
      wire entry_clk;
      reg [WIDTH-1:0] stored;

      ipf_clock_gate gate (
        .clk       (clk),
        .enable    (entry_load[slot] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        stored <= entry_next[slot];

      assign entry[slot] = stored;
    end
  endgenerate

  // T2 SLOT REGISTERS
  always @(posedge clk) begin
    if (core_reset)
      slot_valid <= 2'b0;
    else
      slot_valid <= slot_take;
  end

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : slot_register
      wire slot_clk;
      reg [WIDTH-1:0] slot_burst;

      ipf_clock_gate gate (
        .clk       (clk),
        .enable    (slot_take[slot] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk)
        slot_burst <= slot_next[slot];

      assign slot_pointer[10*slot +: 10] = slot_burst[195:186];
      assign slot_asid[16*slot +: 16] = slot_burst[185:170];
      assign slot_line[42*slot +: 42] = slot_burst[169:128];
      assign slot_desc[128*slot +: 128] = slot_burst[127:0];
    end
  endgenerate

endmodule
