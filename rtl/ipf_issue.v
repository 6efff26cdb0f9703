// Two-entry issue pick, miss-status tags, L2 request channels and the L1I notice pipeline.
module ipf_issue #(
  parameter TRACKER_ENTRIES = 40,
  parameter L2_CREDITS = 16
) (
  input  wire                                           clk,
  input  wire                                           core_reset,
  input  wire                                           scan_en,

  // TRACKER
  input  wire [TRACKER_ENTRIES-1:0]                     entry_eligible,
  input  wire [TRACKER_ENTRIES*(TRACKER_ENTRIES-1)/2-1:0] entry_precedence,
  input  wire [16*TRACKER_ENTRIES-1:0]                  entry_asid,
  input  wire [42*TRACKER_ENTRIES-1:0]                  entry_line,
  input  wire [10*TRACKER_ENTRIES-1:0]                  entry_pointer,
  output wire [TRACKER_ENTRIES-1:0]                     grant_first,
  output wire [TRACKER_ENTRIES-1:0]                     grant_second,
  input  wire [289:0]                                   check_line,
  output wire [4:0]                                     check_in_flight,

  // L2
  output wire [1:0]                                     l2_req_valid,
  input  wire [1:0]                                     l2_req_ready,
  output wire [127:0]                                   l2_req_data,
  input  wire [1:0]                                     l2_credit_return,
  input  wire [7:0]                                     l2_credit_tag,
  input  wire                                           l2_idle,

  // L1I NOTICES
  output reg  [1:0]                                     l1i_req_valid,
  output wire [127:0]                                   l1i_req_data,

  // STATUS AND STATISTICS
  output reg                                            credit_error,
  output reg                                            l2_wait,
  output reg  [4:0]                                     free_tags,
  input  wire                                           tag_limit_write,
  input  wire [4:0]                                     tag_limit_wdata,
  output reg  [1:0]                                     stat_requests
);

  localparam T = TRACKER_ENTRIES;
  localparam TAGS = 16;
  localparam REQUEST = 68;                    // ASID, line, descriptor pointer

  function automatic integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * T - first * (first + 1) / 2 + (second - first - 1);
    end
  endfunction

  // Reduces a vector to "at least one" and "at least two" in a balanced tree.
  function automatic [1:0] two_and_one;
    input [T-1:0] bits;
    reg   [63:0]  one;
    reg   [63:0]  two;
    integer width;
    integer k;
    begin
      one = 64'b0;
      two = 64'b0;
      one[T-1:0] = bits;
      for (width = 32; width >= 1; width = width / 2)
        for (k = 0; k < width; k = k + 1) begin
          two[k] = two[2*k] | two[2*k+1] | (one[2*k] & one[2*k+1]);
          one[k] = one[2*k] | one[2*k+1];
        end
      two_and_one = {two[0], one[0]};
    end
  endfunction

  // INPUT REGISTERS
  reg [1:0] credit_return;
  reg [7:0] credit_tag;
  reg       l2_idle_sampled;

  always @(posedge clk) begin
    if (core_reset) begin
      credit_return <= 2'b0;
      l2_idle_sampled <= 1'b0;
    end else begin
      credit_return <= l2_credit_return;
      l2_idle_sampled <= l2_idle;
    end
    credit_tag <= l2_credit_tag;
  end

  // L2 IDLE WAIT
  always @(posedge clk) begin
    if (core_reset)
      l2_wait <= 1'b1;
    else if (l2_idle_sampled)
      l2_wait <= 1'b0;
  end

  // PICK
  // The first grant is the eligible entry that no eligible entry precedes, the second the one
  // exactly one eligible entry precedes.
  reg [T-1:0] first;
  reg [T-1:0] second;
  reg [T-1:0] ahead;
  reg [1:0]   ahead_count;
  integer i;
  integer j;

  always @(*) begin
    for (i = 0; i < T; i = i + 1) begin
      for (j = 0; j < T; j = j + 1) begin
        if (j < i)
          ahead[j] = entry_eligible[j] & entry_precedence[pair_index(j, i)];
        else if (j > i)
          ahead[j] = entry_eligible[j] & ~entry_precedence[pair_index(i, j)];
        else
          ahead[j] = 1'b0;
      end
      ahead_count = two_and_one(ahead);
      first[i] = entry_eligible[i] & ~ahead_count[0];
      second[i] = entry_eligible[i] & ahead_count[0] & ~ahead_count[1];
    end
  end

  wire [1:0] eligible_count = two_and_one(entry_eligible);

  // TAG STATE
  reg [TAGS-1:0] tag_busy;
  reg [TAGS-1:0] tag_known;                   // line stored, one cycle after the grant
  wire [57:0]    tag_line [0:TAGS-1];

  reg [TAGS-1:0] tag_free;
  reg [TAGS-1:0] tag_lowest;
  reg [TAGS-1:0] tag_next;
  reg [3:0]      tag_lowest_index;
  reg [3:0]      tag_next_index;
  reg [4:0]      free_count;
  integer t;

  always @(*) begin
    for (t = 0; t < TAGS; t = t + 1)
      tag_free[t] = (t < L2_CREDITS) & ~tag_busy[t];
    tag_lowest = tag_free & (~tag_free + 1'b1);
    tag_next = (tag_free & ~tag_lowest) & (~(tag_free & ~tag_lowest) + 1'b1);
    tag_lowest_index = 4'd0;
    tag_next_index = 4'd0;
    free_count = 5'd0;
    for (t = 0; t < TAGS; t = t + 1) begin
      if (tag_lowest[t])
        tag_lowest_index = t[3:0];
      if (tag_next[t])
        tag_next_index = t[3:0];
      free_count = free_count + tag_free[t];
    end
  end

  // GRANT GATES
  // Channel free states and tag counts are registered, so the gates only qualify the pick.
  reg  [1:0]  out_valid;
  reg  [1:0]  skid_valid;
  wire [1:0]  channel_free = ~skid_valid;
  wire        tag_one = |tag_free;
  wire        tag_two = |tag_next;
  reg         limit_one;
  reg         limit_two;
  wire        allow_first = ~l2_wait & tag_one & limit_one & (channel_free[0] | channel_free[1]);
  wire        allow_second = ~l2_wait & tag_two & limit_two & channel_free[0] & channel_free[1];

  assign grant_first = first & {T{allow_first}};
  assign grant_second = second & {T{allow_second}};

  wire [T-1:0] channel0_select = channel_free[0] ? grant_first : {T{1'b0}};
  wire [T-1:0] channel1_select = channel_free[0] ? grant_second : grant_first;
  wire [1:0]   channel_grant;
  wire [3:0]   channel_tag [0:1];

  assign channel_grant[0] = channel_free[0] & allow_first & eligible_count[0];
  assign channel_grant[1] = channel_free[0] ? (allow_second & eligible_count[1]) : (allow_first & eligible_count[0]);
  assign channel_tag[0] = tag_lowest_index;
  assign channel_tag[1] = channel_free[0] ? tag_next_index : tag_lowest_index;

  // LINE MUX
  reg [REQUEST-1:0] channel_request [0:1];

  always @(*) begin
    channel_request[0] = {REQUEST{1'b0}};
    channel_request[1] = {REQUEST{1'b0}};
    for (i = 0; i < T; i = i + 1) begin
      if (channel0_select[i])
        channel_request[0] = channel_request[0] | {entry_asid[16*i +: 16], entry_line[42*i +: 42], entry_pointer[10*i +: 10]};
      if (channel1_select[i])
        channel_request[1] = channel_request[1] | {entry_asid[16*i +: 16], entry_line[42*i +: 42], entry_pointer[10*i +: 10]};
    end
  end

  // REQUEST CHANNELS
  // Each channel is an output register and a skid register, and ready only moves data between them.
  reg [61:0] out_data [0:1];                  // ASID, line, tag
  reg [9:0]  out_pointer [0:1];
  reg [61:0] skid_data [0:1];
  reg [9:0]  skid_pointer [0:1];
  wire [1:0] take = out_valid & l2_req_ready;

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : channel
      wire [61:0] request_word = {channel_request[c][67:10], channel_tag[c]};

      always @(posedge clk) begin
        if (core_reset) begin
          out_valid[c] <= 1'b0;
          skid_valid[c] <= 1'b0;
          out_data[c] <= 62'b0;
          out_pointer[c] <= 10'b0;
        end else if (skid_valid[c]) begin
          skid_valid[c] <= ~take[c];
          if (take[c]) begin
            out_data[c] <= skid_data[c];
            out_pointer[c] <= skid_pointer[c];
          end
        end else if (out_valid[c] & ~take[c]) begin
          skid_valid[c] <= channel_grant[c];
        end else begin
          out_valid[c] <= channel_grant[c];
          if (channel_grant[c]) begin
            out_data[c] <= request_word;
            out_pointer[c] <= channel_request[c][9:0];
          end
        end
      end

      always @(posedge clk) begin
        if (~skid_valid[c] & out_valid[c] & ~take[c] & channel_grant[c]) begin
          skid_data[c] <= request_word;
          skid_pointer[c] <= channel_request[c][9:0];
        end
      end

      assign l2_req_valid[c] = out_valid[c];
      assign l2_req_data[64*c +: 64] = {out_data[c][61:4], 2'b00, out_data[c][3:0]};
    end
  endgenerate

  // RECENT GRANTS
  // The tag table learns a granted line one cycle late, so the in-flight check also compares with
  // the lines granted in the last cycle.
  reg [1:0]  recent_valid;
  reg [57:0] recent_line [0:1];
  reg [3:0]  recent_tag [0:1];

  always @(posedge clk) begin
    if (core_reset)
      recent_valid <= 2'b0;
    else
      recent_valid <= channel_grant;
    recent_line[0] <= channel_request[0][67:10];
    recent_line[1] <= channel_request[1][67:10];
    recent_tag[0] <= channel_tag[0];
    recent_tag[1] <= channel_tag[1];
  end

  // TAG TABLE
  reg [TAGS-1:0] tag_allocate;
  reg [TAGS-1:0] tag_release;
  reg            return_error;

  always @(*) begin
    tag_allocate = {TAGS{1'b0}};
    tag_release = {TAGS{1'b0}};
    for (t = 0; t < TAGS; t = t + 1) begin
      if ((channel_grant[0] && channel_tag[0] == t[3:0]) || (channel_grant[1] && channel_tag[1] == t[3:0]))
        tag_allocate[t] = 1'b1;
      if (~l2_wait && ((credit_return[0] && credit_tag[3:0] == t[3:0]) || (credit_return[1] && credit_tag[7:4] == t[3:0])))
        tag_release[t] = 1'b1;
    end
    return_error = ~l2_wait & ((credit_return[0] & ~tag_busy[credit_tag[3:0]]) |
                               (credit_return[1] & (~tag_busy[credit_tag[7:4]] |
                                                    (credit_return[0] & (credit_tag[3:0] == credit_tag[7:4])))));
  end

  wire [TAGS-1:0] tag_busy_next = (tag_busy & ~tag_release) | tag_allocate;

  // TAG LIMIT
  // The count of busy tags changes with the tag flops: grants raise it, and returns lower it only
  // for a busy tag. The flags say whether one and two more tags fit under the limit in the next
  // cycle, so the credit gates take them from flops. Limits above 16 act as 16. The limit is this
  // unit's own copy of TAG_LIMIT, written by the register port's CONTROL write in the same cycle as
  // the read-back copy there, so the two copies are equal in every cycle.
  reg  [4:0] tag_limit_copy;
  wire       return_first = ~l2_wait & credit_return[0] & tag_busy[credit_tag[3:0]];
  wire       return_second = ~l2_wait & credit_return[1] & tag_busy[credit_tag[7:4]] &
                             ~(credit_return[0] & (credit_tag[3:0] == credit_tag[7:4]));
  wire [4:0] limit_tags = tag_limit_copy[4] ? 5'd16 : {1'b0, tag_limit_copy[3:0]};
  wire [1:0] grants = {1'b0, channel_grant[0]} + {1'b0, channel_grant[1]};
  wire [1:0] returns = {1'b0, return_first} + {1'b0, return_second};
  reg  [4:0] tags_in_use;
  wire [4:0] tags_in_use_next = tags_in_use + {3'b0, grants} - {3'b0, returns};
  wire signed [6:0] room_next = $signed({2'b0, limit_tags}) - $signed({2'b0, tags_in_use}) +
                                $signed({5'b0, returns}) - $signed({5'b0, grants});

  always @(posedge clk) begin
    if (core_reset) begin
      tag_limit_copy <= 5'd16;
      tags_in_use <= 5'd0;
      limit_one <= 1'b1;
      limit_two <= 1'b1;
    end else begin
      if (tag_limit_write)
        tag_limit_copy <= tag_limit_wdata;
      tags_in_use <= tags_in_use_next;
      limit_one <= room_next >= 7'sd1;
      limit_two <= room_next >= 7'sd2;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      tag_busy <= {TAGS{1'b0}};
      tag_known <= {TAGS{1'b0}};
      free_tags <= 5'd0;
      credit_error <= 1'b0;
    end else begin
      tag_busy <= tag_busy_next;
      free_tags <= free_count;
      credit_error <= return_error;
      for (t = 0; t < TAGS; t = t + 1)
        if (tag_release[t] | tag_allocate[t])
          tag_known[t] <= 1'b0;
        else if ((recent_valid[0] && recent_tag[0] == t[3:0]) || (recent_valid[1] && recent_tag[1] == t[3:0]))
          tag_known[t] <= 1'b1;
    end
  end

  genvar tag;
  generate
    for (tag = 0; tag < TAGS; tag = tag + 1) begin : tag_entry
      wire write0 = recent_valid[0] & (recent_tag[0] == tag);
      wire write1 = recent_valid[1] & (recent_tag[1] == tag);
      wire tag_clk;
      reg [57:0] stored;

      ipf_clock_gate gate (
        .clk       (clk),
        .enable    (write0 | write1 | core_reset),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always @(posedge tag_clk)
        stored <= write0 ? recent_line[0] : recent_line[1];

      assign tag_line[tag] = stored;
    end
  endgenerate

  // IN-FLIGHT CHECK
  // Ports 0 to 2 serve the filter stage 2 and compare whole lines, because a match skips the line.
  // Ports 3 and 4 serve the first lines at T2, where a match only sends the burst to a check
  // port, so they compare the low ASID and line bits.
  reg [4:0] in_flight;
  integer port;

  always @(*) begin
    for (port = 0; port < 3; port = port + 1) begin
      in_flight[port] = 1'b0;
      for (t = 0; t < TAGS; t = t + 1)
        if (tag_busy[t] && tag_known[t] && (tag_line[t] == check_line[58*port +: 58]))
          in_flight[port] = 1'b1;
      for (j = 0; j < 2; j = j + 1)
        if (recent_valid[j] && (recent_line[j] == check_line[58*port +: 58]))
          in_flight[port] = 1'b1;
    end
    for (port = 3; port < 5; port = port + 1) begin
      in_flight[port] = 1'b0;
      for (t = 0; t < TAGS; t = t + 1)
        if (tag_busy[t] && tag_known[t] && ({tag_line[t][45:42], tag_line[t][19:0]} ==
                                            {check_line[58*port+42 +: 4], check_line[58*port +: 20]}))
          in_flight[port] = 1'b1;
      for (j = 0; j < 2; j = j + 1)
        if (recent_valid[j] && ({recent_line[j][45:42], recent_line[j][19:0]} ==
                                {check_line[58*port+42 +: 4], check_line[58*port +: 20]}))
          in_flight[port] = 1'b1;
    end
  end

  assign check_in_flight = in_flight;

  // L1I NOTICES
  // A request accepted in cycle n is noticed in cycle n+2 on the same channel.
  reg [1:0]  notice_valid;
  reg [51:0] notice_data [0:1];
  reg [51:0] notice_out [0:1];

  always @(posedge clk) begin
    if (core_reset) begin
      notice_valid <= 2'b0;
      l1i_req_valid <= 2'b0;
      notice_out[0] <= 52'b0;
      notice_out[1] <= 52'b0;
      stat_requests <= 2'b0;
    end else begin
      notice_valid <= take;
      l1i_req_valid <= notice_valid;
      notice_out[0] <= notice_data[0];
      notice_out[1] <= notice_data[1];
      stat_requests <= {take[0] & take[1], take[0] ^ take[1]};
    end
    notice_data[0] <= {out_pointer[0], out_data[0][45:4]};
    notice_data[1] <= {out_pointer[1], out_data[1][45:4]};
  end

  assign l1i_req_data = {6'b0, notice_out[1], 6'b0, 6'b0, notice_out[0], 6'b0};

endmodule
