// Burst tracker with entry allocation, region expansion, the line filter and the issue order.
module ipf_tracker #(
  parameter TRACKER_ENTRIES = 40,
  parameter TRACKER_MAX_AGE = 1024
) (
  input  wire                                           clk,
  input  wire                                           core_reset,
  input  wire                                           scan_en,

  // T2 SLOTS
  input  wire [1:0]                                     slot_valid,
  input  wire [19:0]                                    slot_pointer,
  input  wire [31:0]                                    slot_asid,
  input  wire [83:0]                                    slot_line,
  input  wire [255:0]                                   slot_desc,

  // USEFULNESS COUNTERS
  output wire [19:0]                                    read_pointer,
  input  wire [7:0]                                     read_count,
  input  wire [1:0]                                     update_hit_valid,
  input  wire [19:0]                                    update_hit_id,
  input  wire                                           update_decay,
  input  wire                                           update_write,
  input  wire [9:0]                                     update_write_id,
  input  wire [3:0]                                     update_write_count,

  // ISSUE
  output wire [TRACKER_ENTRIES-1:0]                     entry_eligible,
  output reg  [TRACKER_ENTRIES*(TRACKER_ENTRIES-1)/2-1:0] entry_precedence,
  output wire [16*TRACKER_ENTRIES-1:0]                  entry_asid,
  output wire [42*TRACKER_ENTRIES-1:0]                  entry_line,
  output wire [10*TRACKER_ENTRIES-1:0]                  entry_pointer,
  input  wire [TRACKER_ENTRIES-1:0]                     grant_first,
  input  wire [TRACKER_ENTRIES-1:0]                     grant_second,
  output wire [289:0]                                   check_line,
  input  wire [4:0]                                     check_in_flight,

  // DUPLICATE PROBE AT D2
  input  wire [39:0]                                    probe_pointer,
  output reg  [3:0]                                     probe_live,

  // STATISTICS
  output reg  [1:0]                                     stat_duplicate_drops,
  output wire [2:0]                                     stat_entry_drops,
  output reg  [1:0]                                     stat_replaced,
  output wire [2:0]                                     stat_retired,
  output wire [2:0]                                     stat_skipped
);

  localparam T = TRACKER_ENTRIES;
  localparam PAIRS = T * (T - 1) / 2;
  localparam AGE_TICKS = 16;
  localparam AGE_PERIOD = TRACKER_MAX_AGE / AGE_TICKS;
  localparam AGE_BITS = (AGE_PERIOD > 1) ? $clog2(AGE_PERIOD) : 1;
  localparam STATIC = 196;                    // pointer, ASID, site line, descriptor
  localparam DYNAMIC = 94;                    // stale, next line and its place, pending line

  // FUNCTIONS
  // Waits compare a key of the low ASID and line bits only. Equal lines always have equal keys,
  // and a false match only delays a line, while skips use the exact in-flight compare.
  function automatic [23:0] line_key;
    input [57:0] line;
    begin
      line_key = {line[45:42], line[19:0]};
    end
  endfunction

  function automatic integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * T - first * (first + 1) / 2 + (second - first - 1);
    end
  endfunction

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

  function automatic [T-1:0] lowest_one;
    input [T-1:0] bits;
    begin
      lowest_one = bits & (~bits + 1'b1);
    end
  endfunction

  function automatic [T-1:0] highest_one;
    input [T-1:0] bits;
    reg   [T-1:0] reversed;
    reg   [T-1:0] picked;
    integer k;
    begin
      for (k = 0; k < T; k = k + 1)
        reversed[k] = bits[T-1-k];
      picked = reversed & (~reversed + 1'b1);
      for (k = 0; k < T; k = k + 1)
        highest_one[k] = picked[T-1-k];
    end
  endfunction

  function automatic [T-1:1] upper_lowest;
    input [T-1:1] bits;
    begin
      upper_lowest = bits & (~bits + 1'b1);
    end
  endfunction

  function automatic [T-1:1] upper_highest;
    input [T-1:1] bits;
    reg   [T-1:1] reversed;
    reg   [T-1:1] picked;
    integer k;
    begin
      for (k = 1; k < T; k = k + 1)
        reversed[k] = bits[T-k];
      picked = reversed & (~reversed + 1'b1);
      for (k = 1; k < T; k = k + 1)
        upper_highest[k] = picked[T-k];
    end
  endfunction

  // Counter change for one pointer this cycle: {firmware write, hits added}.
  function automatic [2:0] counter_event;
    input [9:0] pointer;
    input [1:0] hit_valid;
    input [19:0] hit_id;
    input       write;
    input [9:0] write_id;
    reg   [1:0] hits;
    begin
      hits = {1'b0, hit_valid[0] & (hit_id[9:0] == pointer)} + {1'b0, hit_valid[1] & (hit_id[19:10] == pointer)};
      counter_event = {write & (write_id == pointer), hits};
    end
  endfunction

  function automatic [3:0] counter_apply;
    input [3:0] count;
    input [2:0] change;
    input       decay;
    input [3:0] write_count;
    reg   [3:0] base;
    reg   [4:0] sum;
    begin
      base = decay ? {1'b0, count[3:1]} : count;
      sum = {1'b0, base} + {3'b0, change[1:0]};
      counter_apply = change[2] ? write_count : (sum[4] ? 4'hF : sum[3:0]);
    end
  endfunction

  // Next line of a burst: {has line, region, lines left after it, line}. One adder serves both the
  // step inside a region and the jump to the next region that has lines.
  function automatic [49:0] region_step;
    input [127:0] desc;
    input [41:0]  site;
    input [41:0]  line;
    input [3:0]   left;
    input [2:0]   region;
    input [7:0]   allowed;
    reg   [7:0]   candidates;
    reg   [7:0]   chosen;
    reg   [11:0]  offset;
    reg   [3:0]   length;
    reg   [2:0]   index;
    reg   [41:0]  base;
    reg   [11:0]  addend;
    integer r;
    begin
      for (r = 0; r < 8; r = r + 1)
        candidates[r] = allowed[r] & (desc[16*r+12 +: 4] != 4'd0);
      chosen = candidates & (~candidates + 1'b1);
      offset = 12'd0;
      length = 4'd0;
      index = 3'd0;
      for (r = 0; r < 8; r = r + 1)
        if (chosen[r]) begin
          offset = desc[16*r +: 12];
          length = desc[16*r+12 +: 4];
          index = r[2:0];
        end
      if (left != 4'd0) begin
        base = line;
        addend = 12'd1;
        region_step[49] = 1'b1;
        region_step[48:46] = region;
        region_step[45:42] = left - 4'd1;
      end else begin
        base = site;
        addend = offset;
        region_step[49] = |candidates;
        region_step[48:46] = index;
        region_step[45:42] = length - 4'd1;
      end
      region_step[41:0] = base + {{30{addend[11]}}, addend};
    end
  endfunction

  // ENTRY STATE
  reg [T-1:0] valid;
  reg [T-1:0] checked;                        // line passed the filter, entry may be granted
  reg [T-1:0] ahead;                          // next line passed the filter as well
  reg [T-1:0] written;                        // written at the end of the last cycle
  reg [T-1:0] written_second;                 // written through port 1, the younger burst
  reg [3:0]   count [0:T-1];                  // usefulness counter mirror
  reg [3:0]   age [0:T-1];
  reg [PAIRS-1:0] older;                      // pair (i, j), i < j: entry i was written first

  wire [STATIC-1:0]  entry_static [0:T-1];
  wire [DYNAMIC-1:0] entry_dynamic [0:T-1];
  wire [9:0]   e_pointer [0:T-1];
  wire [15:0]  e_asid [0:T-1];
  wire [41:0]  e_site [0:T-1];
  wire [127:0] e_desc [0:T-1];
  wire [41:0]  e_pending [0:T-1];
  wire [41:0]  e_next [0:T-1];
  wire [3:0]   e_next_left [0:T-1];
  wire [2:0]   e_next_region [0:T-1];
  wire [T-1:0] e_next_has;
  wire [T-1:0] e_next_jump;                   // next line starts a region
  wire [T-1:0] e_stale;                       // next fields still describe the pending line

  genvar g;
  generate
    for (g = 0; g < T; g = g + 1) begin : entry_fields
      assign e_pointer[g] = entry_static[g][195:186];
      assign e_asid[g] = entry_static[g][185:170];
      assign e_site[g] = entry_static[g][169:128];
      assign e_desc[g] = entry_static[g][127:0];
      assign e_pending[g] = entry_dynamic[g][41:0];
      assign e_next[g] = entry_dynamic[g][83:42];
      assign e_next_left[g] = entry_dynamic[g][87:84];
      assign e_next_region[g] = entry_dynamic[g][90:88];
      assign e_next_has[g] = entry_dynamic[g][91];
      assign e_next_jump[g] = entry_dynamic[g][92];
      assign e_stale[g] = entry_dynamic[g][93];
      assign entry_pointer[10*g +: 10] = e_pointer[g];
      assign entry_asid[16*g +: 16] = e_asid[g];
      assign entry_line[42*g +: 42] = e_pending[g];
    end
  endgenerate

  assign entry_eligible = checked;

  // MIRROR FOLLOW AND LINE AFTER NEXT
  // Each entry keeps its pending line and the next line with its place in the burst, so one adder
  // gives the line after next. A new entry holds its first line in both until the next cycle.
  reg [3:0]  count_follow [0:T-1];
  reg [49:0] successor [0:T-1];
  reg [49:0] true_next [0:T-1];
  reg [T-1:0] last;
  reg [7:0]  above;
  integer i;
  integer j;
  integer r;

  always @(*) begin
    for (i = 0; i < T; i = i + 1) begin
      count_follow[i] = counter_apply(count[i],
                                      counter_event(e_pointer[i], update_hit_valid, update_hit_id, update_write, update_write_id),
                                      update_decay, update_write_count);
      for (r = 0; r < 8; r = r + 1)
        above[r] = r > e_next_region[i];
      successor[i] = region_step(e_desc[i], e_site[i], e_next[i], e_next_left[i], e_next_region[i], above);
      true_next[i] = e_stale[i] ? successor[i] : {e_next_has[i], e_next_region[i], e_next_left[i], e_next[i]};
      last[i] = ~true_next[i][49];
    end
  end

  // T2: DUPLICATE FILTER AND FREE ENTRIES
  reg [1:0]   t3_valid;
  reg [9:0]   t3_pointer [0:1];

  wire [9:0]  pointer [0:1];
  wire [49:0] first_step [0:1];

  assign pointer[0] = slot_pointer[9:0];
  assign pointer[1] = slot_pointer[19:10];
  assign first_step[0] = region_step(slot_desc[127:0], slot_line[41:0], 42'b0, 4'd0, 3'd0, 8'hFF);
  assign first_step[1] = region_step(slot_desc[255:128], slot_line[83:42], 42'b0, 4'd0, 3'd0, 8'hFF);
  assign read_pointer = slot_pointer;

  reg [1:0]   duplicate;
  reg [1:0]   accept;
  reg [1:0]   place;
  reg [1:0]   to_t3;
  reg [T-1:0] target [0:1];
  reg [T-1:0] live_match;
  integer s;
  integer q;

  wire [T-1:0] free = ~valid;
  wire [1:0]   free_count = two_and_one(free);
  wire [T-1:0] free_low = lowest_one(free);
  wire [T-1:0] free_high = highest_one(free);
  wire         t3_busy = |t3_valid;

  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin
      for (i = 0; i < T; i = i + 1)
        live_match[i] = valid[i] & (e_pointer[i] == pointer[s]);
      duplicate[s] = slot_valid[s] & (|live_match);
      for (q = 0; q < 2; q = q + 1)
        if (t3_valid[q] && (t3_pointer[q] == pointer[s]))
          duplicate[s] = slot_valid[s];
    end
    if (slot_valid[0] && first_step[0][49] && (pointer[0] == pointer[1]))
      duplicate[1] = slot_valid[1];
    accept[0] = slot_valid[0] & ~duplicate[0] & first_step[0][49];
    accept[1] = slot_valid[1] & ~duplicate[1] & first_step[1][49];
    place[0] = ~t3_busy & accept[0] & free_count[0];
    place[1] = ~t3_busy & accept[1] & (accept[0] ? free_count[1] : free_count[0]);
    to_t3 = accept & ~place;
    target[0] = place[0] ? free_low : {T{1'b0}};
    target[1] = place[1] ? (accept[0] ? free_high : free_low) : {T{1'b0}};
  end

  // D2 DUPLICATE PROBE
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      probe_live[lane] = 1'b0;
      for (i = 0; i < T; i = i + 1)
        if (valid[i] && (e_pointer[i] == probe_pointer[10*lane +: 10]))
          probe_live[lane] = 1'b1;
    end
  end

  // T2 LINE CHECK
  // The first line of a burst placed at T2 is compared with the lines in flight (ports 3 and 4 of
  // the in-flight check), the checked lines, the lines in stage 2 and the first line of the other
  // slot when that burst is placed. A burst that matches nothing is eligible in the next cycle, and
  // any other waits for a check port.
  reg  [57:0] first_line [0:1];
  reg  [1:0]  first_held;
  reg  [1:0]  first_pass;

  integer slot;

  always @(*)
    for (slot = 0; slot < 2; slot = slot + 1)
      first_line[slot] = {slot_asid[16*slot +: 16], first_step[slot][41:0]};

  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin
      first_held[s] = check_in_flight[3 + s];
      for (i = 0; i < T; i = i + 1)
        if ((checked[i] && (line_key({e_asid[i], e_pending[i]}) == line_key(first_line[s]))) ||
            (ahead[i] && (line_key({e_asid[i], e_next[i]}) == line_key(first_line[s]))))
          first_held[s] = 1'b1;
      for (j = 0; j < 3; j = j + 1)
        if (stage2_valid[j] && (line_key(stage2_line[j]) == line_key(first_line[s])))
          first_held[s] = 1'b1;
    end
    if (place[0] && (line_key(first_line[1]) == line_key(first_line[0])))
      first_held[1] = 1'b1;
    first_pass = place & ~first_held;
  end

  // T3 REGISTERS
  // A burst that found no free entry waits here one cycle for its class and a victim. While T3
  // holds bursts, T2 passes its own bursts on to T3, so at most two entries are written a cycle.
  reg [3:0]   read_raw [0:1];
  reg [2:0]   read_change [0:1];
  reg         read_decay;
  reg [3:0]   read_write_count;
  reg [T-1:0] mirror_target [0:1];
  reg [3:0]   mirror_fresh [0:1];

  always @(posedge clk) begin
    if (core_reset) begin
      t3_valid <= 2'b0;
      mirror_target[0] <= {T{1'b0}};
      mirror_target[1] <= {T{1'b0}};
    end else begin
      t3_valid <= to_t3;
      mirror_target[0] <= target[0];
      mirror_target[1] <= target[1];
    end
    t3_pointer[0] <= pointer[0];
    t3_pointer[1] <= pointer[1];
    read_raw[0] <= read_count[3:0];
    read_raw[1] <= read_count[7:4];
    read_change[0] <= counter_event(pointer[0], update_hit_valid, update_hit_id, update_write, update_write_id);
    read_change[1] <= counter_event(pointer[1], update_hit_valid, update_hit_id, update_write, update_write_id);
    read_decay <= update_decay;
    read_write_count <= update_write_count;
  end

  wire [STATIC-1:0]  t3_static [0:1];
  wire [48:0]        t3_dynamic [0:1];

  generate
    for (g = 0; g < 2; g = g + 1) begin : t3_slot
      wire t3_clk;
      reg [234:0] t3_burst;                  // ASID, site line, descriptor, first step

      ipf_clock_gate gate (
        .clk       (clk),
        .enable    (to_t3[g] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (t3_clk)
      );

      always @(posedge t3_clk)
        t3_burst <= {slot_asid[16*g +: 16], slot_line[42*g +: 42], slot_desc[128*g +: 128], first_step[g][48:0]};

      assign t3_static[g] = {t3_pointer[g], t3_burst[234:49]};
      assign t3_dynamic[g] = t3_burst[48:0];
    end
  endgenerate

  // T3: CLASS, FREE ENTRIES AND VICTIMS
  // A free entry is taken first. Victims are the oldest entries of a lower class, and when both
  // bursts want the same one, the second takes the next oldest of its own set.
  reg [3:0]   mirror_value [0:1];
  reg [1:0]   burst_class [0:1];
  reg [T-1:0] lower [0:1];
  reg [T-1:0] oldest [0:1];
  reg [T-1:0] next_oldest;
  reg [T-1:0] victim [0:1];
  reg [T-1:0] ahead_of;
  reg [1:0]   ahead_count;
  reg [1:0]   lower_count [0:1];
  reg [1:0]   t3_free;
  reg [1:0]   replace;
  reg [1:0]   entry_drop;
  reg         contested;

  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin
      mirror_value[s] = counter_apply(counter_apply(read_raw[s], read_change[s], read_decay, read_write_count),
                                      counter_event(t3_pointer[s], update_hit_valid, update_hit_id, update_write, update_write_id),
                                      update_decay, update_write_count);
      burst_class[s] = read_raw[s][3:2];
      for (i = 0; i < T; i = i + 1)
        lower[s][i] = t3_valid[s] & valid[i] & ~written[i] & (count[i][3:2] < burst_class[s]);
      lower_count[s] = two_and_one(lower[s]);
    end
    next_oldest = {T{1'b0}};
    for (s = 0; s < 2; s = s + 1)
      for (i = 0; i < T; i = i + 1) begin
        for (j = 0; j < T; j = j + 1) begin
          if (j < i)
            ahead_of[j] = lower[s][j] & older[pair_index(j, i)];
          else if (j > i)
            ahead_of[j] = lower[s][j] & ~older[pair_index(i, j)];
          else
            ahead_of[j] = 1'b0;
        end
        ahead_count = two_and_one(ahead_of);
        oldest[s][i] = lower[s][i] & ~ahead_count[0];
        if (s == 1)
          next_oldest[i] = lower[s][i] & ahead_count[0] & ~ahead_count[1];
      end
    t3_free[0] = t3_valid[0] & free_count[0];
    t3_free[1] = t3_valid[1] & (t3_valid[0] ? free_count[1] : free_count[0]);
    contested = ~t3_free[0] & |(oldest[0] & oldest[1]);
    replace[0] = ~t3_free[0] & lower_count[0][0];
    replace[1] = ~t3_free[1] & (contested ? lower_count[1][1] : lower_count[1][0]);
    victim[0] = t3_free[0] ? free_low : (replace[0] ? oldest[0] : {T{1'b0}});
    if (t3_free[1])
      victim[1] = t3_valid[0] ? free_high : free_low;
    else if (replace[1])
      victim[1] = contested ? next_oldest : oldest[1];
    else
      victim[1] = {T{1'b0}};
    entry_drop = t3_valid & ~t3_free & ~replace;
  end

  // FILTER PORTS
  // Ports 0 and 1 take the lines of the two grants straight from the pick, so stage 2 compares
  // them in the next cycle. A granted entry whose next line has passed sends the line after next,
  // and can then be granted again in every cycle. Port 2 serves one waiting entry a cycle through
  // stage 1, either its pending line or, once that has passed, its next line. An entry granted
  // before its next line passed sends the new pending line on its grant port instead, and port 2
  // takes its new next line in the following cycle, so that the entry is granted in consecutive
  // cycles again from the cycle after.
  reg [T-1:0] launch_ahead;
  reg [T-1:0] launch_ok;
  reg [57:0]  launch_line [0:T-1];
  reg [T-1:0] ahead_in_check;
  reg [2:0]   stage2_valid;
  reg [2:0]   stage2_ahead;
  reg         stage2_chain;                   // port 2 holds a chained check
  reg [T-1:0] stage2_select [0:2];
  reg [57:0]  stage2_line [0:2];

  always @(*) begin
    ahead_in_check = {T{1'b0}};
    for (s = 0; s < 3; s = s + 1)
      ahead_in_check = ahead_in_check | ({T{stage2_valid[s] & stage2_ahead[s]}} & stage2_select[s]);
    for (i = 0; i < T; i = i + 1) begin
      launch_ahead[i] = (ahead[i] | ahead_in_check[i]) & ~e_stale[i];
      launch_ok[i] = launch_ahead[i] ? (e_next_has[i] & (e_next_left[i] != 4'd0)) : true_next[i][49];
      launch_line[i] = {e_asid[i], (launch_ahead[i] | e_stale[i]) ? successor[i][41:0] : e_next[i]};
    end
  end

  reg [1:0]   grant_valid;
  reg [1:0]   grant_ahead;
  reg [57:0]  grant_line [0:1];
  reg [T-1:0] grant_select [0:1];

  always @(*) begin
    grant_select[0] = grant_first & launch_ok;
    grant_select[1] = grant_second & launch_ok;
    for (s = 0; s < 2; s = s + 1) begin
      grant_valid[s] = |grant_select[s];
      grant_ahead[s] = |(grant_select[s] & launch_ahead);
      grant_line[s] = 58'b0;
      for (i = 0; i < T; i = i + 1)
        if (grant_select[s][i])
          grant_line[s] = grant_line[s] | launch_line[i];
    end
  end

  // A chained check counts only if the new pending line passed in the cycle before, which leaves
  // the entry checked and unmoved, and is taken only for a next line in the same region.
  // An entry that was new at its grant still holds the new pending line as its next line, and its
  // next line is then that line plus one. A grant takes port 2 only when its entry will have such
  // a next line (chain_line, from the entry before the grant) and is not written in the same
  // cycle, and not in the cycle after a chained check that took port 2 while entries waited,
  // which then goes to a waiting entry.
  reg [T-1:0] write;                          // entries written in this cycle (ENTRY WRITES)
  reg [T-1:0] chain_line;
  reg [T-1:0] chain_want [0:1];
  reg [T-1:0] chain_pick;
  reg         chain_take;
  reg [T-1:0] chain_ok;
  reg [T-1:0] waiting_q;
  reg         waiting_chain;                  // waiting_q holds an entry granted in the last cycle
  reg         waiting_turn;                   // port 2 goes to a waiting entry in this cycle
  reg         waiting_high;
  wire [T-1:0] waiting_pool;
  reg         stage1_valid;
  reg         stage1_ahead;
  reg         stage1_step;
  reg [57:0]  stage1_base;
  reg [57:0]  stage1_line;

  always @(*) begin
    for (i = 0; i < T; i = i + 1)
      chain_line[i] = e_stale[i] ? (successor[i][49] & (successor[i][45:42] != 4'd0))
                                 : (e_next_has[i] & (e_next_left[i] != 4'd0));
    chain_want[0] = grant_first & ~launch_ahead & chain_line & ~write;
    chain_want[1] = grant_second & ~launch_ahead & chain_line & ~write;
    chain_pick = (|chain_want[0]) ? chain_want[0] : chain_want[1];
    chain_take = |chain_pick & ~(waiting_turn & |waiting_pool);
    for (i = 0; i < T; i = i + 1)
      chain_ok[i] = e_next_has[i] & (e_stale[i] ? (e_next_left[i] != 4'd0) : ~e_next_jump[i]);
  end

  always @(*) begin
    stage1_ahead = waiting_chain | |(waiting_q & checked);
    stage1_step = waiting_chain & |(waiting_q & e_stale);
    if (waiting_chain)
      stage1_valid = |(waiting_q & chain_ok);
    else
      stage1_valid = |waiting_q & ~|(waiting_q & (grant_first | grant_second | stage2_select[0] | stage2_select[1] |
                                                  stage2_select[2]));
    stage1_base = 58'b0;
    for (i = 0; i < T; i = i + 1)
      if (waiting_q[i])
        stage1_base = stage1_base | {e_asid[i], (waiting_chain | checked[i]) ? e_next[i] : e_pending[i]};
    stage1_line = {stage1_base[57:42], stage1_base[41:0] + {41'b0, stage1_step}};
  end

  assign check_line = {first_line[1], first_line[0], stage2_line[2], stage2_line[1], stage2_line[0]};

  // A line in flight is skipped. A line that another entry holds checked, or that a lower port
  // checks in the same cycle, is never in flight yet, so its entry waits and is checked again.
  reg [2:0]   in_flight;
  reg [2:0]   held;
  reg [2:0]   still;
  reg [2:0]   port_pass;
  reg [2:0]   port_skip;
  reg [2:0]   port_hold;
  reg [T-1:0] pass_pending;
  reg [T-1:0] skip_pending;
  reg [T-1:0] hold_pending;
  reg [T-1:0] pass_next;
  reg [T-1:0] skip_next;
  reg [T-1:0] hold_next;

  always @(*) begin
    for (s = 0; s < 3; s = s + 1) begin
      in_flight[s] = check_in_flight[s];
      held[s] = 1'b0;
      for (i = 0; i < T; i = i + 1)
        if ((checked[i] && (line_key({e_asid[i], e_pending[i]}) == line_key(stage2_line[s]))) ||
            (ahead[i] && (line_key({e_asid[i], e_next[i]}) == line_key(stage2_line[s]))))
          held[s] = 1'b1;
      still[s] = stage2_valid[s] & |(stage2_select[s] & valid & ~written & (stage2_ahead[s] ? {T{1'b1}} : ~checked));
    end
    if (stage2_chain)
      still[2] = still[2] & |(stage2_select[2] & checked);
    if (still[0] && (line_key(stage2_line[0]) == line_key(stage2_line[1])))
      held[1] = 1'b1;
    if ((still[0] && (line_key(stage2_line[0]) == line_key(stage2_line[2]))) ||
        (still[1] && (line_key(stage2_line[1]) == line_key(stage2_line[2]))))
      held[2] = 1'b1;
    port_skip = still & in_flight;
    port_hold = still & ~in_flight & held;
    port_pass = still & ~in_flight & ~held;
    pass_pending = {T{1'b0}};
    skip_pending = {T{1'b0}};
    hold_pending = {T{1'b0}};
    pass_next = {T{1'b0}};
    skip_next = {T{1'b0}};
    hold_next = {T{1'b0}};
    for (s = 0; s < 3; s = s + 1) begin
      pass_pending = pass_pending | ({T{port_pass[s] & ~stage2_ahead[s]}} & stage2_select[s]);
      skip_pending = skip_pending | ({T{port_skip[s] & ~stage2_ahead[s]}} & stage2_select[s]);
      hold_pending = hold_pending | ({T{port_hold[s] & ~stage2_ahead[s]}} & stage2_select[s]);
      pass_next = pass_next | ({T{port_pass[s] & stage2_ahead[s]}} & stage2_select[s]);
      skip_next = skip_next | ({T{port_skip[s] & stage2_ahead[s]}} & stage2_select[s]);
      hold_next = hold_next | ({T{port_hold[s] & stage2_ahead[s]}} & stage2_select[s]);
    end
  end

  // WAITING ENTRIES
  // An entry needs a check for its pending line, or for its next line once the pending line has
  // passed. Port 2 takes the lowest and the highest such entry in turn, after a chained check,
  // and at least in every other cycle while such entries wait.
  reg  [T-1:0] parked;
  wire [T-1:0] in_check = waiting_q | stage2_select[0] | stage2_select[1] | stage2_select[2];
  wire [T-1:0] needs_check = ~checked | (~ahead & ~e_stale & e_next_has & ~e_next_jump);
  assign waiting_pool = valid & ~written & ~parked & ~in_check & needs_check;

  always @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= 3'b0;
      waiting_q <= {T{1'b0}};
      waiting_chain <= 1'b0;
      waiting_turn <= 1'b0;
      waiting_high <= 1'b0;
      for (s = 0; s < 3; s = s + 1)
        stage2_select[s] <= {T{1'b0}};
    end else begin
      stage2_valid <= {stage1_valid, grant_valid};
      stage2_select[0] <= grant_select[0];
      stage2_select[1] <= grant_select[1];
      stage2_select[2] <= stage1_valid ? waiting_q : {T{1'b0}};
      if (chain_take)
        waiting_q <= chain_pick;
      else
        waiting_q <= waiting_high ? highest_one(waiting_pool) : lowest_one(waiting_pool);
      waiting_chain <= chain_take;
      waiting_turn <= chain_take & |waiting_pool;
      if (!chain_take)
        waiting_high <= ~waiting_high;
    end
    stage2_ahead <= {stage1_ahead, grant_ahead};
    stage2_chain <= waiting_chain;
    stage2_line[0] <= grant_line[0];
    stage2_line[1] <= grant_line[1];
    stage2_line[2] <= stage1_line;
  end

  // AGE TICKS
  // Entry i ticks when the timer equals i, so at most one entry retires in a cycle.
  localparam integer AGE_LAST_VALUE = AGE_PERIOD - 1;
  localparam [AGE_BITS-1:0] AGE_LAST = AGE_LAST_VALUE[AGE_BITS-1:0];
  reg  [AGE_BITS-1:0] age_timer;
  wire [T-1:0]        age_tick;

  generate
    for (g = 0; g < T; g = g + 1) begin : age_slot
      localparam integer SLOT_VALUE = g % AGE_PERIOD;
      localparam [AGE_BITS-1:0] SLOT = SLOT_VALUE[AGE_BITS-1:0];
      assign age_tick[g] = age_timer == SLOT;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset)
      age_timer <= {AGE_BITS{1'b0}};
    else if (age_timer == AGE_LAST)
      age_timer <= {AGE_BITS{1'b0}};
    else
      age_timer <= age_timer + 1'b1;
  end

  // ENTRY WRITES AND UPDATES
  // Write port 0 carries the older burst of the writing stage and port 1 the younger one.
  reg [T-1:0] write_port [0:1];
  reg [T-1:0] advance;
  reg [T-1:0] step;                           // next line moves on
  reg [T-1:0] retire;
  reg [T-1:0] free_now;
  reg [STATIC-1:0]  port_static [0:1];
  reg [DYNAMIC-1:0] port_dynamic [0:1];
  reg [STATIC-1:0]  static_next [0:T-1];
  reg [DYNAMIC-1:0] dynamic_next [0:T-1];

  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin
      write_port[s] = t3_busy ? victim[s] : target[s];
      if (t3_busy) begin
        port_static[s] = t3_static[s];
        port_dynamic[s] = {3'b111, t3_dynamic[s][48:42], t3_dynamic[s][41:0], t3_dynamic[s][41:0]};
      end else begin
        port_static[s] = {pointer[s], slot_asid[16*s +: 16], slot_line[42*s +: 42], slot_desc[128*s +: 128]};
        port_dynamic[s] = {3'b111, first_step[s][48:42], first_step[s][41:0], first_step[s][41:0]};
      end
    end
    write = write_port[0] | write_port[1];
    advance = grant_first | grant_second | skip_pending;
    step = advance | e_stale | skip_next;
    for (i = 0; i < T; i = i + 1) begin
      retire[i] = valid[i] & ~write[i] & age_tick[i] & (age[i] == 4'hF);
      free_now[i] = valid[i] & ~write[i] & (retire[i] | (advance[i] & last[i]));
      static_next[i] = write_port[0][i] ? port_static[0] : port_static[1];
      if (write_port[0][i])
        dynamic_next[i] = port_dynamic[0];
      else if (write_port[1][i])
        dynamic_next[i] = port_dynamic[1];
      else
        dynamic_next[i] = {e_stale[i] & advance[i], e_next_left[i] == 4'd0, successor[i][49:0],
                           advance[i] ? true_next[i][41:0] : e_pending[i]};
    end
  end

  generate
    for (g = 0; g < T; g = g + 1) begin : entry
      wire static_clk;
      wire dynamic_clk;
      reg [STATIC-1:0]  static_q;
      reg [DYNAMIC-1:0] dynamic_q;

      ipf_clock_gate static_gate (
        .clk       (clk),
        .enable    (write[g] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (static_clk)
      );

      ipf_clock_gate dynamic_gate (
        .clk       (clk),
        .enable    (write[g] | step[g] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (dynamic_clk)
      );

      always @(posedge static_clk)
        static_q <= static_next[g];

      always @(posedge dynamic_clk)
        dynamic_q <= dynamic_next[g];

      assign entry_static[g] = static_q;
      assign entry_dynamic[g] = dynamic_q;
    end
  endgenerate

  always @(posedge clk) begin
    for (i = 0; i < T; i = i + 1) begin
      if (core_reset) begin
        valid[i] <= 1'b0;
        checked[i] <= 1'b0;
        ahead[i] <= 1'b0;
        written[i] <= 1'b0;
      end else begin
        valid[i] <= write[i] | (valid[i] & ~free_now[i]);
        written[i] <= write[i];
        if (write[i])
          checked[i] <= ~t3_busy & ((target[0][i] & first_pass[0]) | (target[1][i] & first_pass[1]));
        else if (free_now[i])
          checked[i] <= 1'b0;
        else if (advance[i])
          checked[i] <= ~e_stale[i] & (ahead[i] | pass_next[i]);
        else if (pass_pending[i])
          checked[i] <= 1'b1;
        if (write[i] | free_now[i] | step[i])
          ahead[i] <= 1'b0;
        else if (pass_next[i])
          ahead[i] <= 1'b1;
      end
      written_second[i] <= write_port[1][i];
      if (t3_busy & write_port[0][i])
        count[i] <= mirror_value[0];
      else if (t3_busy & write_port[1][i])
        count[i] <= mirror_value[1];
      else if (write[i])
        count[i] <= 4'h0;
      else if (mirror_target[0][i])
        count[i] <= mirror_value[0];
      else if (mirror_target[1][i])
        count[i] <= mirror_value[1];
      else
        count[i] <= count_follow[i];
      if (write[i])
        age[i] <= 4'd0;
      else if (age_tick[i])
        age[i] <= age[i] + 4'd1;
    end
  end

  // PARKED ENTRIES
  // An entry that waits on a held line sits out until an entry is granted, freed or written,
  // because only then can the holder have moved on.
  wire        holder_moved = |(grant_first | grant_second | write | free_now);

  always @(posedge clk) begin
    if (core_reset)
      parked <= {T{1'b0}};
    else
      parked <= (parked | hold_pending | (hold_next & ~advance)) & ~write & {T{~holder_moved}};
  end

  // AGE ORDER
  // Updated one cycle after a write from the registered write marks. Entries are kept out of the
  // victim sets and the pick until then.
  reg [PAIRS-1:0] older_next;

  always @(*) begin
    for (i = 0; i < T; i = i + 1)
      for (j = i + 1; j < T; j = j + 1)
        if (written[i] & written[j])
          older_next[pair_index(i, j)] = written_second[j];
        else if (written[j])
          older_next[pair_index(i, j)] = 1'b1;
        else if (written[i])
          older_next[pair_index(i, j)] = 1'b0;
        else
          older_next[pair_index(i, j)] = older[pair_index(i, j)];
  end

  wire older_clk;

  ipf_clock_gate older_gate (
    .clk       (clk),
    .enable    ((|written) | core_reset),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  always @(posedge older_clk)
    older <= older_next;

  // ISSUE PRECEDENCE
  // Class first, then age. A burst written by T2 can be eligible in the next cycle, so its row is
  // set at once, as the youngest entry, and the first burst of a cycle is older than the second.
  // The second burst always takes the higher entry, so a pair is only ever seen in that order.
  // Its class comes late from the counter read, so each entry first forms "my class is at least
  // c" for every c, and the new class only selects among them.
  reg [1:0]       order_class [0:T-1];
  reg [1:0]       fresh_class [0:1];
  reg [3:0]       at_least [0:T-1];
  reg [T-1:0]     not_below [0:1];            // entry class at least the new burst's class
  reg [T-1:0]     fresh [0:1];
  reg             pair_first;
  reg [PAIRS-1:0] precedence_next;

  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin
      mirror_fresh[s] = counter_apply(read_count[4*s +: 4],
                                      counter_event(pointer[s], update_hit_valid, update_hit_id, update_write, update_write_id),
                                      update_decay, update_write_count);
      fresh_class[s] = mirror_fresh[s][3:2];
      fresh[s] = target[s];
    end
    pair_first = fresh_class[0] >= fresh_class[1];
    for (i = 0; i < T; i = i + 1) begin
      if (mirror_target[0][i])
        order_class[i] = mirror_value[0][3:2];
      else if (mirror_target[1][i])
        order_class[i] = mirror_value[1][3:2];
      else
        order_class[i] = count_follow[i][3:2];
      for (r = 0; r < 4; r = r + 1)
        at_least[i][r] = order_class[i] >= r[1:0];
      for (s = 0; s < 2; s = s + 1)
        not_below[s][i] = at_least[i][fresh_class[s]];
    end
    for (i = 0; i < T; i = i + 1)
      for (j = i + 1; j < T; j = j + 1)
        if (fresh[0][i] & fresh[1][j])
          precedence_next[pair_index(i, j)] = pair_first;
        else if (fresh[0][j] | fresh[1][j])
          precedence_next[pair_index(i, j)] = fresh[0][j] ? not_below[0][i] : not_below[1][i];
        else if (fresh[0][i] | fresh[1][i])
          precedence_next[pair_index(i, j)] = fresh[0][i] ? ~not_below[0][j] : ~not_below[1][j];
        else
          precedence_next[pair_index(i, j)] = (order_class[i] > order_class[j]) |
                                              ((order_class[i] == order_class[j]) & older_next[pair_index(i, j)]);
  end

  always @(posedge clk)
    entry_precedence <= precedence_next;

  // STATISTICS
  // A skip is not counted when the entry is overwritten in the same cycle.
  // A next line found in flight while its entry is granted is counted later, as a pending skip.
  reg [2:0] skip_counted;

  always @(*)
    for (s = 0; s < 3; s = s + 1)
      skip_counted[s] = port_skip[s] & ~|(stage2_select[s] & write) &
                        ~(stage2_ahead[s] & |(stage2_select[s] & (grant_first | grant_second)));

  reg [1:0] entry_drop_count;
  reg       retired;
  reg [1:0] skip_count;

  always @(posedge clk) begin
    if (core_reset) begin
      stat_duplicate_drops <= 2'd0;
      entry_drop_count <= 2'd0;
      stat_replaced <= 2'd0;
      retired <= 1'b0;
      skip_count <= 2'd0;
    end else begin
      stat_duplicate_drops <= {duplicate[0] & duplicate[1], duplicate[0] ^ duplicate[1]};
      entry_drop_count <= {entry_drop[0] & entry_drop[1], entry_drop[0] ^ entry_drop[1]};
      stat_replaced <= {replace[0] & replace[1], replace[0] ^ replace[1]};
      retired <= |retire;
      skip_count <= {1'b0, skip_counted[0]} + {1'b0, skip_counted[1]} + {1'b0, skip_counted[2]};
    end
  end

  assign stat_entry_drops = {1'b0, entry_drop_count};
  assign stat_retired = {2'b0, retired};
  assign stat_skipped = {1'b0, skip_count};

endmodule
