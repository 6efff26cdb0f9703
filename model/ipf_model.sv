`timescale 1ns/1ps
package ipf_model_pkg;

  // SIZES
  localparam int L2_CREDITS = 16;
  localparam int TAG_COUNT = 16;
  localparam int TRIGGER_WORDS = 4096;
  localparam int POINTER_COUNT = 1024;
  localparam int BURST_QUEUE_DEPTH = 4;
  localparam int TRACKER_MIN_ENTRIES = 16;
  localparam int TRACKER_MAX_ENTRIES = 48;
  localparam int TRACKER_MAX_AGE = 1024;
  localparam int AGE_TICK = 64;
  localparam int DECAY_PERIOD = 16384;
  localparam int FIRST_REQUEST_BOUND = 9;
  localparam int USE_MAX = 15;
  localparam int TAG_LIMIT_RESET = 16;

  // An entry lives at most TRACKER_MAX_AGE plus one tick after allocation, and allocation
  // follows the site by six cycles plus the burst queue wait.
  localparam int CANDIDATE_LIFETIME = TRACKER_MAX_AGE + AGE_TICK + 64;

  // REGISTER MAP
  localparam logic [15:0] TRIG_BASE = 16'h0000;
  localparam logic [15:0] DESC_BASE = 16'h1000;
  localparam logic [15:0] USE_BASE = 16'h2000;
  localparam logic [15:0] CONTROL_ADDR = 16'h3000;
  localparam logic [15:0] STATUS_ADDR = 16'h3001;
  localparam logic [15:0] COUNTER_BASE = 16'h3002;
  localparam int COUNTER_COUNT = 12;

  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_LOOKUP_DROPS = 2;
  localparam int CNT_DESC_DROPS = 3;
  localparam int CNT_QUEUE_DROPS = 4;
  localparam int CNT_DUPLICATE_DROPS = 5;
  localparam int CNT_ENTRY_DROPS = 6;
  localparam int CNT_REPLACED = 7;
  localparam int CNT_RETIRED_AGE = 8;
  localparam int CNT_REQUESTS = 9;
  localparam int CNT_SKIPPED = 10;
  localparam int CNT_HIT_REPORTS = 11;

  function automatic string counter_name(input int index);
    case (index)
      CNT_LOOKUPS: return "LOOKUPS";
      CNT_HITS: return "HITS";
      CNT_LOOKUP_DROPS: return "LOOKUP_DROPS";
      CNT_DESC_DROPS: return "DESC_DROPS";
      CNT_QUEUE_DROPS: return "QUEUE_DROPS";
      CNT_DUPLICATE_DROPS: return "DUPLICATE_DROPS";
      CNT_ENTRY_DROPS: return "ENTRY_DROPS";
      CNT_REPLACED: return "REPLACED";
      CNT_RETIRED_AGE: return "RETIRED_AGE";
      CNT_REQUESTS: return "REQUESTS";
      CNT_SKIPPED: return "SKIPPED";
      CNT_HIT_REPORTS: return "HIT_REPORTS";
      default: return "UNKNOWN";
    endcase
  endfunction

  function automatic logic [15:0] counter_address(input int index);
    return COUNTER_BASE + 16'(index);
  endfunction

  function automatic logic [15:0] trig_address(input int way, input logic [10:0] hash);
    return TRIG_BASE | {4'b0, way[0], hash};
  endfunction

  function automatic logic [15:0] desc_address(input logic [9:0] pointer, input int half);
    return DESC_BASE | {5'b0, pointer, half[0]};
  endfunction

  function automatic logic [15:0] use_address(input logic [9:0] pointer);
    return USE_BASE | {6'b0, pointer};
  endfunction

  // FORMATS
  function automatic logic [10:0] site_hash(input logic [15:0] asid, input logic [47:0] va);
    return va[12:2] ^ va[23:13] ^ asid[10:0];
  endfunction

  function automatic logic [2:0] site_bank(input logic [63:0] site);
    logic [10:0] hash;
    hash = site_hash(site[63:48], site[47:0]);
    return hash[2:0];
  endfunction

  function automatic logic [41:0] site_line(input logic [63:0] site);
    return site[47:6];
  endfunction

  // Picks VA[12:2] so that the site lands on the given hash
  function automatic logic [63:0] make_site(input logic [15:0] asid, input logic [34:0] va_high,
                                            input logic [1:0] va_low, input logic [10:0] hash);
    logic [47:0] va;
    va[47:13] = va_high;
    va[1:0] = va_low;
    va[12:2] = hash ^ va[23:13] ^ asid[10:0];
    return {asid, va};
  endfunction

  function automatic logic [63:0] trigger_record(input bit valid, input logic [63:0] site,
                                                 input logic [9:0] pointer);
    return {valid, site[63:48], site[47:13], site[1:0], pointer};
  endfunction

  function automatic bit record_hits(input logic [63:0] record, input logic [63:0] site);
    return record[63] === 1'b1 && record[62:47] === site[63:48] && record[46:12] === site[47:13]
           && record[11:10] === site[1:0];
  endfunction

  function automatic logic [15:0] region(input int length, input int offset);
    logic [11:0] offset_bits;
    offset_bits = offset[11:0];
    return {length[3:0], offset_bits};
  endfunction

  function automatic int region_length(input logic [127:0] desc, input int r);
    return int'(desc[16*r+12 +: 4]);
  endfunction

  function automatic int region_offset(input logic [127:0] desc, input int r);
    logic [11:0] offset_bits;
    offset_bits = desc[16*r +: 12];
    return int'($signed(offset_bits));
  endfunction

  function automatic int descriptor_lines(input logic [127:0] desc);
    int total;
    total = 0;
    for (int r = 0; r < 8; r++) begin
      total += region_length(desc, r);
    end
    return total;
  endfunction

  // Region lines leave in region order and then in ascending line order, modulo 2^42
  function automatic void expand(input logic [127:0] desc, input logic [41:0] base_line,
                                 ref logic [41:0] lines[$]);
    logic [41:0] first;
    lines.delete();
    for (int r = 0; r < 8; r++) begin
      first = base_line + 42'($signed(desc[16*r +: 12]));
      for (int k = 0; k < region_length(desc, r); k++) begin
        lines.push_back(first + 42'(k));
      end
    end
  endfunction

  // Entries that wait for scarce credits, given oldest first, take them in class order and then
  // age order, every line of an entry before the next entry. Returns the entry of each credit.
  function automatic void scarce_credit_order(input int classes [$], input int lines [$], ref int order [$]);
    order.delete();
    for (int c = 3; c >= 0; c--) begin
      foreach (classes[i]) begin
        if (classes[i] == c) begin
          for (int k = 0; k < lines[i]; k++) begin
            order.push_back(i);
          end
        end
      end
    end
  endfunction

  function automatic logic [63:0] l2_request_word(input logic [15:0] asid, input logic [41:0] line,
                                                  input logic [3:0] tag);
    return {asid, line, 2'b00, tag};
  endfunction

  function automatic logic [63:0] notice_word(input logic [9:0] pointer, input logic [41:0] line);
    return {6'b0, pointer, line, 6'b0};
  endfunction

  // Among lanes that want one bank, the first lane at or after the priority lane wins.
  // Lanes whose bank is taken by firmware lose.
  function automatic logic [3:0] arbitrate(input logic [3:0] want, input logic [2:0] bank [4],
                                           input int priority_lane, input logic [7:0] bank_taken);
    logic [3:0] won;
    logic [7:0] granted;
    int lane;
    won = '0;
    granted = bank_taken;
    for (int step = 0; step < 4; step++) begin
      lane = (priority_lane + step) % 4;
      if (want[lane] && !granted[bank[lane]]) begin
        won[lane] = 1'b1;
        granted[bank[lane]] = 1'b1;
      end
    end
    return won;
  endfunction

  // LANE PRIORITY
  localparam logic [15:0] PRIORITY_SEED = 16'hACE1;
  localparam int PRIORITY_PERIOD = 65535;

  function automatic logic [15:0] priority_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // One period of the sequence, filled on first use
  logic [1:0] priority_lanes [PRIORITY_PERIOD];
  bit priority_lanes_filled = 1'b0;

  function automatic void fill_priority_lanes();
    logic [15:0] state;
    state = PRIORITY_SEED;
    for (int n = 0; n < PRIORITY_PERIOD; n++) begin
      priority_lanes[n] = state[1:0];
      state = priority_step(state);
    end
    priority_lanes_filled = 1'b1;
  endfunction

  // Priority lane in cycle n counted from cycle 0 after a core reset
  function automatic int priority_lane(input longint cycle);
    longint index;
    if (!priority_lanes_filled) begin
      fill_priority_lanes();
    end
    index = cycle % PRIORITY_PERIOD;
    if (index < 0) begin
      index += PRIORITY_PERIOD;
    end
    return int'(priority_lanes[index]);
  endfunction

  // Lookups of port cycle c meet at L1 in cycle c + 1 and their hits at D1 in cycle c + 4
  function automatic int lookup_priority(input longint port_cycle);
    return priority_lane(port_cycle + 1);
  endfunction

  function automatic int hit_priority(input longint port_cycle);
    return priority_lane(port_cycle + 4);
  endfunction

  // Longest run of cycles n, n + period, n + 2 period, ... over the whole sequence in which
  // the lane never has priority. Every residue chain is walked twice to close the wrap.
  function automatic int longest_priority_wait(input int lane, input int period);
    int chains;
    int length;
    int run;
    int longest;
    longint cycle;
    chains = period;
    while (PRIORITY_PERIOD % chains != 0 || period % chains != 0) begin
      chains--;
    end
    length = PRIORITY_PERIOD / chains;
    longest = 0;
    for (int start = 0; start < chains; start++) begin
      run = 0;
      cycle = start;
      for (int step = 0; step < 2 * length; step++) begin
        run = (priority_lane(cycle) == lane) ? 0 : run + 1;
        if (run > longest) begin
          longest = run;
        end
        cycle += period;
      end
    end
    return longest;
  endfunction

  // TAG LIMIT
  // Limits 17 to 31 act as 16
  function automatic int effective_limit(input int field);
    return (field > L2_CREDITS) ? L2_CREDITS : field;
  endfunction

  function automatic logic [63:0] control_word(input bit enable, input int limit);
    return {48'b0, 1'b1, 2'b0, 5'(limit), 7'b0, enable};
  endfunction

  function automatic int popcount4(input logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  // FIRMWARE VIEW OF THE TABLES
  class ipf_tables;
    logic [63:0] trig [TRIGGER_WORDS];
    bit trig_known [TRIGGER_WORDS];
    logic [127:0] desc [POINTER_COUNT];
    bit desc_known [POINTER_COUNT];
    logic [63:0] staged_half0;
    bit staged_known;
    int use_count [POINTER_COUNT];
    bit enable;
    int tag_limit;
    bit sticky;

    function new();
      for (int i = 0; i < TRIGGER_WORDS; i++) begin
        trig[i] = '0;
        trig_known[i] = 1'b0;
      end
      for (int i = 0; i < POINTER_COUNT; i++) begin
        desc[i] = '0;
        desc_known[i] = 1'b0;
        use_count[i] = 0;
      end
      staged_half0 = '0;
      staged_known = 1'b0;
      enable = 1'b0;
      tag_limit = TAG_LIMIT_RESET;
      sticky = 1'b0;
    endfunction

    // Core reset: the tables and the staged half survive
    function void core_reset();
      for (int i = 0; i < POINTER_COUNT; i++) begin
        use_count[i] = 0;
      end
      enable = 1'b0;
      tag_limit = TAG_LIMIT_RESET;
      sticky = 1'b0;
    endfunction

    function void write(input logic [15:0] addr, input logic [63:0] data);
      if (addr[15:12] == 4'h0) begin
        trig[addr[11:0]] = data;
        trig_known[addr[11:0]] = 1'b1;
      end else if (addr[15:11] == 5'b00010) begin
        if (addr[0] == 1'b0) begin
          staged_half0 = data;
          staged_known = 1'b1;
        end else begin
          desc[addr[10:1]] = {data, staged_half0};
          desc_known[addr[10:1]] = staged_known;
        end
      end else if (addr[15:10] == 6'b001000) begin
        use_count[addr[9:0]] = int'(data[3:0]);
      end else if (addr == CONTROL_ADDR) begin
        enable = data[0];
        if (data[15]) begin
          tag_limit = int'(data[12:8]);
        end
      end else if (addr == STATUS_ADDR) begin
        if (data[0]) begin
          sticky = 1'b0;
        end
      end
    endfunction

    // Expected read value of the table and control addresses; counters and STATUS are
    // checked by the bench. Returns 0 where the content is unknown.
    function bit expected_read(input logic [15:0] addr, output logic [63:0] value);
      value = '0;
      if (addr[15:12] == 4'h0) begin
        value = trig[addr[11:0]];
        return trig_known[addr[11:0]];
      end else if (addr[15:11] == 5'b00010) begin
        value = addr[0] ? desc[addr[10:1]][127:64] : desc[addr[10:1]][63:0];
        return desc_known[addr[10:1]];
      end else if (addr[15:10] == 6'b001000) begin
        value = 64'(use_count[addr[9:0]]);
        return 1'b1;
      end else if (addr == CONTROL_ADDR) begin
        value = {51'b0, 5'(tag_limit), 7'b0, enable};
        return 1'b1;
      end else if (addr == STATUS_ADDR || (addr >= COUNTER_BASE && addr < COUNTER_BASE + COUNTER_COUNT)) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void lookup(input logic [63:0] site, output bit hit, output logic [9:0] pointer,
                         output int way);
      logic [10:0] hash;
      hash = site_hash(site[63:48], site[47:0]);
      hit = 1'b0;
      pointer = '0;
      way = -1;
      for (int w = 0; w < 2; w++) begin
        if (!hit && trig_known[{w[0], hash}] && record_hits(trig[{w[0], hash}], site)) begin
          hit = 1'b1;
          pointer = trig[{w[0], hash}][9:0];
          way = w;
        end
      end
    endfunction

    function void hit_report(input logic [9:0] pointer, input int count);
      use_count[pointer] = (use_count[pointer] + count > USE_MAX) ? USE_MAX : use_count[pointer] + count;
    endfunction

    function void decay();
      for (int i = 0; i < POINTER_COUNT; i++) begin
        use_count[i] = use_count[i] >> 1;
      end
    endfunction
  endclass

  // SCOREBOARD
  typedef struct {
    longint cycle;
    int channel;
    logic [15:0] asid;
    logic [41:0] line;
    logic [3:0] tag;
    logic [9:0] pointer;
  } request_record_t;

  // A CONTROL write that sets TAG_LIMIT binds it in one cycle of [from_min, from_max]
  typedef struct {
    longint from_min;
    longint from_max;
    bit closed;
    bit resolved;
    int limit;
  } limit_switch_t;

  // A tag granted since the wait for l2_idle last ended, seen on the port in cycle seen
  typedef struct {
    logic [3:0] tag;
    longint seen;
    longint returned;
  } limit_tag_t;

  typedef struct {
    longint due;
    logic [15:0] asid;
    logic [41:0] line;
    logic [3:0] tag;
    longint accepted;
  } notice_expectation_t;

  class burst_candidate;
    logic [9:0] pointer;
    logic [15:0] asid;
    logic [41:0] base_line;
    logic [127:0] desc;
    longint first_cycle;
    longint last_cycle;
    logic [41:0] lines [$];
  endclass

  class pointer_state;
    burst_candidate candidates [$];
    longint triggers [$];
    longint matched_trigger;
    bit active;
    burst_candidate instance_candidates [$];
    int instance_cursor [$];
    int instances;
    longint last_notice_cycle;

    function new();
      matched_trigger = -1;
      active = 1'b0;
      instances = 0;
      last_notice_cycle = -1;
    endfunction
  endclass

  class ipf_scoreboard;
    int errors;
    int printed;
    longint now;

    // Checks that the bench switches per phase
    bit order_check;
    bit strict_bursts;
    bit tag_order_check;

    // Channel hold state
    bit previous_valid [2];
    bit previous_accept [2];
    logic [63:0] previous_data [2];
    longint ready_low_last [2];
    longint stall_cycles;

    // Tags and lines in flight
    bit tag_busy [TAG_COUNT];
    bit tag_accepted [TAG_COUNT];
    logic [57:0] tag_key [TAG_COUNT];
    longint tag_free_from [TAG_COUNT];
    int line_busy [logic [57:0]];
    longint line_free_from [logic [57:0]];
    int outstanding;
    int max_outstanding;

    notice_expectation_t notices [2][$];
    bit suspended;

    pointer_state pointers [int];
    request_record_t log [$];
    longint accepted_total;
    longint notice_total;
    longint new_instances;
    int free_tag_returns;

    // Tag limit: the limit in force, the tags in use and the grants of every cycle
    int limit_base;
    int limit_unresolved_old;
    limit_switch_t limit_switches [$];
    limit_tag_t limit_tags [$];
    bit ready_before [2][2];
    int grants_at [longint];
    int in_use_at [longint];
    bit grants_known [longint];
    int peak_in_use;
    longint limit_grant_checks;

    function new();
      errors = 0;
      printed = 0;
      now = 0;
      order_check = 1'b1;
      strict_bursts = 1'b0;
      tag_order_check = 1'b1;
      for (int i = 0; i < 2; i++) begin
        previous_valid[i] = 1'b0;
        previous_accept[i] = 1'b0;
        previous_data[i] = '0;
        ready_low_last[i] = -100;
      end
      stall_cycles = 0;
      for (int t = 0; t < TAG_COUNT; t++) begin
        tag_busy[t] = 1'b0;
        tag_accepted[t] = 1'b0;
        tag_key[t] = '0;
        tag_free_from[t] = 0;
      end
      outstanding = 0;
      max_outstanding = 0;
      suspended = 1'b0;
      accepted_total = 0;
      notice_total = 0;
      new_instances = 0;
      free_tag_returns = 0;
      limit_base = TAG_LIMIT_RESET;
      for (int i = 0; i < 2; i++) begin
        ready_before[i][0] = 1'b0;
        ready_before[i][1] = 1'b0;
      end
      peak_in_use = 0;
      limit_grant_checks = 0;
    endfunction

    // TAG LIMIT
    // The bench raises reg_req for a CONTROL write with bit 15 in cycle start
    function void limit_write(input longint start, input int field);
      limit_switch_t change;
      change.from_min = start + 2;
      change.from_max = start + 2;
      change.closed = 1'b0;
      change.resolved = 1'b1;
      change.limit = effective_limit(field);
      limit_switches.push_back(change);
    endfunction

    // reg_ack seen high: grants of the first cycle that begins after it obey the new limit
    function void limit_write_done(input longint acknowledge);
      // An acknowledge seen in a core reset is of a write made before it, which the reset undoes
      if (suspended && limit_switches.size() > 0 && !limit_switches[$].closed) begin
        void'(limit_switches.pop_back());
        return;
      end
      if (limit_switches.size() > 0 && !limit_switches[$].closed) begin
        limit_switches[$].from_max = (acknowledge > limit_switches[$].from_min) ? acknowledge : limit_switches[$].from_min;
        limit_switches[$].closed = 1'b1;
      end
    endfunction

    // A register-port reset abandoned the write: the core may or may not have made it, and a
    // CONTROL read decides
    function void limit_write_lost(input longint cycle);
      if (limit_switches.size() > 0 && !limit_switches[$].closed) begin
        limit_switches[$].from_max = (cycle > limit_switches[$].from_min) ? cycle : limit_switches[$].from_min;
        limit_switches[$].closed = 1'b1;
        limit_switches[$].resolved = 1'b0;
      end
    endfunction

    function void limit_resolve(input int field);
      foreach (limit_switches[i]) begin
        if (!limit_switches[i].resolved) begin
          limit_switches[i].limit = effective_limit(field);
          limit_switches[i].resolved = 1'b1;
        end
      end
    endfunction

    // Lowest and highest limit that the grants of cycle g may follow
    function void limit_range(input longint g, output int low, output int high);
      low = limit_base;
      high = limit_base;
      foreach (limit_switches[i]) begin
        if (g < limit_switches[i].from_min) begin
          break;
        end
        if (limit_switches[i].closed && limit_switches[i].resolved && g >= limit_switches[i].from_max) begin
          low = limit_switches[i].limit;
          high = limit_switches[i].limit;
        end else begin
          low = (limit_switches[i].limit < low) ? limit_switches[i].limit : low;
          high = (limit_switches[i].limit > high) ? limit_switches[i].limit : high;
          if (!limit_switches[i].resolved) begin
            high = L2_CREDITS;
          end
        end
      end
    endfunction

    // Tags granted before cycle g and not yet free in it. A request held in a skid register is
    // counted from the cycle it shows, so this is exact while no channel stalls.
    function int tags_in_use(input longint g);
      int count;
      count = 0;
      foreach (limit_tags[i]) begin
        if (limit_tags[i].seen <= g && !(limit_tags[i].returned >= 0 && limit_tags[i].returned + 2 <= g)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Grants of cycle g at the limit, from the tags in use, while entries wait with lines and
    // both channels are free
    function int limit_room(input longint g, input int limit);
      int room;
      room = limit - in_use_at[g];
      room = (room > L2_CREDITS - in_use_at[g]) ? L2_CREDITS - in_use_at[g] : room;
      return (room < 0) ? 0 : (room > 2) ? 2 : room;
    endfunction

    function bit grant_cycle_known(input longint g);
      return grants_known.exists(g) && grants_known[g];
    endfunction

    function void limit_forget_before(input longint cycle);
      longint keys [$];
      foreach (grants_at[g]) begin
        if (g < cycle) begin
          keys.push_back(g);
        end
      end
      foreach (keys[i]) begin
        grants_at.delete(keys[i]);
        in_use_at.delete(keys[i]);
        grants_known.delete(keys[i]);
      end
    endfunction

    // The safety rule at every grant: the tags in use with the grants of the cycle are at most
    // the limit in force
    function void limit_observe(input longint cycle, input bit is_new [2], input logic [3:0] new_tags [2],
                                input logic [1:0] l2_ready, input bit valid_before [2],
                                input bit accept_before [2]);
      bit known [2];
      int grants;
      int in_use;
      int low;
      int high;
      limit_tag_t record;
      longint g;
      bit all_known;

      g = cycle - 1;
      grants = 0;
      all_known = 1'b1;
      for (int i = 0; i < 2; i++) begin
        // With the channel empty, or ready high two cycles back, the skid register is empty and
        // the request was granted in the cycle before it shows
        known[i] = is_new[i] && (!valid_before[i] || ready_before[i][1]);
        if (is_new[i] && !known[i]) begin
          all_known = 1'b0;
        end
        if (!(!valid_before[i] || (accept_before[i] && ready_before[i][1]))) begin
          all_known = 1'b0;
        end
        if (known[i]) begin
          grants++;
        end
      end
      in_use = tags_in_use(g);
      grants_at[g] = grants;
      in_use_at[g] = in_use;
      grants_known[g] = all_known;
      if (grants > 0) begin
        limit_range(g, low, high);
        limit_grant_checks++;
        if (in_use + grants > high) begin
          fail($sformatf("tag limit: %0d grants in cycle %0d with %0d tags in use, limit %0d", grants, g, in_use, high));
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (is_new[i]) begin
          record.tag = new_tags[i];
          record.seen = cycle;
          record.returned = -1;
          limit_tags.push_back(record);
        end
      end
      in_use = tags_in_use(cycle);
      if (in_use > peak_in_use) begin
        peak_in_use = in_use;
      end

      for (int i = 0; i < 2; i++) begin
        ready_before[i][1] = ready_before[i][0];
        ready_before[i][0] = l2_ready[i];
      end
      for (int i = limit_tags.size() - 1; i >= 0; i--) begin
        if (limit_tags[i].returned >= 0 && limit_tags[i].returned + 2 <= cycle) begin
          limit_tags.delete(i);
        end
      end
      while (limit_switches.size() > 0 && limit_switches[0].closed && limit_switches[0].resolved
             && limit_switches[0].from_max + 2 < cycle) begin
        limit_base = limit_switches[0].limit;
        void'(limit_switches.pop_front());
      end
      if (cycle % 4096 == 0) begin
        limit_forget_before(cycle - 30000);
      end
    endfunction

    function void fail(input string message);
      errors++;
      if (printed < 40) begin
        $display("ERROR: cycle %0d: %s", now, message);
        printed++;
      end
    endfunction

    function pointer_state state_of(input logic [9:0] pointer);
      if (!pointers.exists(int'(pointer))) begin
        pointers[int'(pointer)] = new();
      end
      return pointers[int'(pointer)];
    endfunction

    // A site that may reach T1 with this descriptor
    function void add_trigger(input longint cycle, input logic [9:0] pointer, input logic [15:0] asid,
                              input logic [41:0] base_line, input logic [127:0] desc);
      pointer_state state;
      burst_candidate candidate;
      state = state_of(pointer);
      state.triggers.push_back(cycle);
      while (state.triggers.size() > 0 && state.triggers[0] < cycle - 4 * CANDIDATE_LIFETIME) begin
        void'(state.triggers.pop_front());
      end
      foreach (state.candidates[i]) begin
        if (state.candidates[i].asid == asid && state.candidates[i].base_line == base_line
            && state.candidates[i].desc == desc) begin
          state.candidates[i].last_cycle = cycle;
          return;
        end
      end
      candidate = new();
      candidate.pointer = pointer;
      candidate.asid = asid;
      candidate.base_line = base_line;
      candidate.desc = desc;
      candidate.first_cycle = cycle;
      candidate.last_cycle = cycle;
      expand(desc, base_line, candidate.lines);
      state.candidates.push_back(candidate);
    endfunction

    function bit candidate_live(input burst_candidate candidate, input longint accepted);
      return candidate.first_cycle <= accepted - FIRST_REQUEST_BOUND
             && candidate.last_cycle >= accepted - CANDIDATE_LIFETIME - stall_cycles;
    endfunction

    // Next position of the line after the cursor, or -1
    function int position_after(input burst_candidate candidate, input logic [41:0] line, input int cursor);
      for (int k = cursor + 1; k < candidate.lines.size(); k++) begin
        if (candidate.lines[k] == line) begin
          return k;
        end
      end
      return -1;
    endfunction

    // Membership and order of one request, given the pointer from its notice
    function void check_burst(input longint accepted, input logic [9:0] pointer, input logic [15:0] asid,
                              input logic [41:0] line);
      pointer_state state;
      burst_candidate kept [$];
      int cursors [$];
      int position;
      longint trigger;
      bit found;
      state = state_of(pointer);

      if (state.last_notice_cycle == accepted && order_check) begin
        fail($sformatf("two lines of burst %0d accepted in one cycle", pointer));
      end
      state.last_notice_cycle = accepted;

      if (order_check && state.active) begin
        for (int i = 0; i < state.instance_candidates.size(); i++) begin
          position = position_after(state.instance_candidates[i], line, state.instance_cursor[i]);
          if (position >= 0 && (!strict_bursts || position == state.instance_cursor[i] + 1)) begin
            kept.push_back(state.instance_candidates[i]);
            cursors.push_back(position);
          end
        end
        if (kept.size() > 0) begin
          state.instance_candidates = kept;
          state.instance_cursor = cursors;
          return;
        end
        if (strict_bursts) begin
          found = 1'b0;
          foreach (state.instance_candidates[i]) begin
            if (state.instance_cursor[i] == state.instance_candidates[i].lines.size() - 1) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("burst %0d line %h out of order or earlier lines lost", pointer, line));
          end
        end
      end

      // New burst instance
      kept.delete();
      cursors.delete();
      foreach (state.candidates[i]) begin
        if (state.candidates[i].asid == asid && candidate_live(state.candidates[i], accepted)) begin
          position = position_after(state.candidates[i], line, -1);
          if (position >= 0 && (!strict_bursts || position == 0)) begin
            kept.push_back(state.candidates[i]);
            cursors.push_back(position);
          end
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("request asid %h line %h pointer %0d belongs to no triggered burst%s", asid, line,
                       pointer, strict_bursts ? " (or does not start it)" : ""));
        state.active = 1'b0;
        return;
      end
      if (!order_check) begin
        return;
      end
      found = 1'b0;
      foreach (state.triggers[i]) begin
        if (!found && state.triggers[i] > state.matched_trigger
            && state.triggers[i] <= accepted - FIRST_REQUEST_BOUND) begin
          trigger = state.triggers[i];
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("burst %0d restarts at line %h without a new trigger", pointer, line));
      end else begin
        state.matched_trigger = trigger;
      end
      state.active = 1'b1;
      state.instance_candidates = kept;
      state.instance_cursor = cursors;
      state.instances++;
      new_instances++;
    endfunction

    // One clk cycle at the ports. ready is what the bench drives in this cycle.
    function void observe(input longint cycle, input logic [1:0] l2_valid, input logic [127:0] l2_data,
                          input logic [1:0] l2_ready, input logic [1:0] notice_valid,
                          input logic [127:0] notice_data, output logic [1:0] accepted,
                          output logic [3:0] accepted_tag [2]);
      logic [63:0] word;
      logic [57:0] key;
      logic [3:0] tag;
      logic [3:0] new_tags [2];
      bit is_new [2];
      bit no_stall;
      bit valid_before [2];
      bit accept_before [2];
      notice_expectation_t expected;
      request_record_t record;
      now = cycle;
      accepted = '0;
      accepted_tag[0] = '0;
      accepted_tag[1] = '0;
      valid_before[0] = previous_valid[0];
      valid_before[1] = previous_valid[1];
      accept_before[0] = previous_accept[0];
      accept_before[1] = previous_accept[1];

      for (int i = 0; i < 2; i++) begin
        if (!l2_ready[i]) begin
          ready_low_last[i] = cycle;
        end
      end
      no_stall = ready_low_last[0] < cycle - 3 && ready_low_last[1] < cycle - 3;

      // REQUESTS
      for (int i = 0; i < 2; i++) begin
        is_new[i] = 1'b0;
        word = l2_data[64*i +: 64];
        if (suspended) begin
          previous_valid[i] = 1'b0;
          continue;
        end
        if (previous_valid[i] && !previous_accept[i]) begin
          if (l2_valid[i] !== 1'b1) begin
            fail($sformatf("l2_req_valid[%0d] dropped before ready", i));
          end else if (word !== previous_data[i]) begin
            fail($sformatf("l2_req_data[%0d] changed before ready: %h -> %h", i, previous_data[i], word));
          end
        end else if (l2_valid[i] === 1'b1) begin
          is_new[i] = 1'b1;
        end else if (l2_valid[i] !== 1'b0) begin
          fail($sformatf("l2_req_valid[%0d] unknown", i));
        end

        if (is_new[i]) begin
          tag = word[3:0];
          key = {word[63:48], word[47:6]};
          new_tags[i] = tag;
          if (word[5:4] !== 2'b00 || $isunknown(word)) begin
            fail($sformatf("l2_req_data[%0d] malformed: %h", i, word));
          end
          if (tag_busy[tag]) begin
            fail($sformatf("tag %0d reused while outstanding (channel %0d)", tag, i));
          end else if (cycle < tag_free_from[tag]) begin
            fail($sformatf("tag %0d reused %0d cycles after its return", tag, cycle - tag_free_from[tag] + 2));
          end
          if (line_busy.exists(key) && line_busy[key] > 0) begin
            fail($sformatf("line asid %h va %h requested while in flight (channel %0d)", word[63:48],
                           {word[47:6], 6'b0}, i));
          end else if (line_free_from.exists(key) && cycle < line_free_from[key]) begin
            fail($sformatf("line asid %h va %h requested %0d cycles after its return", word[63:48],
                           {word[47:6], 6'b0}, cycle - line_free_from[key] + 2));
          end
          tag_busy[tag] = 1'b1;
          tag_accepted[tag] = 1'b0;
          tag_key[tag] = key;
          line_busy[key] = line_busy.exists(key) ? line_busy[key] + 1 : 1;
          outstanding++;
          if (outstanding > max_outstanding) begin
            max_outstanding = outstanding;
          end
          if (outstanding > L2_CREDITS) begin
            fail($sformatf("%0d requests outstanding", outstanding));
          end
        end
      end

      if (!suspended) begin
        limit_observe(cycle, is_new, new_tags, l2_ready, valid_before, accept_before);
      end

      // Channel and tag choice, checked only while neither channel stalled
      if (!suspended && no_stall && tag_order_check) begin
        if (is_new[1] && !is_new[0]) begin
          fail("a lone grant went to channel 1 while channel 0 was free");
        end
        for (int i = 0; i < 2; i++) begin
          if (is_new[i]) begin
            for (int t = 0; t < new_tags[i]; t++) begin
              if (!tag_busy[t] && tag_free_from[t] <= cycle - 1 && !(i == 1 && is_new[0] && new_tags[0] == t)) begin
                fail($sformatf("channel %0d took tag %0d while lower tag %0d was free", i, new_tags[i], t));
                break;
              end
            end
          end
        end
        if (is_new[0] && is_new[1] && new_tags[1] < new_tags[0]) begin
          fail($sformatf("second grant took tag %0d below the first grant's %0d", new_tags[1], new_tags[0]));
        end
      end

      // ACCEPTANCE
      for (int i = 0; i < 2; i++) begin
        word = l2_data[64*i +: 64];
        if (!suspended && l2_valid[i] === 1'b1 && l2_ready[i]) begin
          accepted[i] = 1'b1;
          accepted_tag[i] = word[3:0];
          tag_accepted[word[3:0]] = 1'b1;
          expected.due = cycle + 2;
          expected.asid = word[63:48];
          expected.line = word[47:6];
          expected.tag = word[3:0];
          expected.accepted = cycle;
          notices[i].push_back(expected);
          accepted_total++;
        end
        if (!suspended && l2_valid[i] === 1'b1 && !l2_ready[i]) begin
          stall_cycles++;
        end
        previous_valid[i] = !suspended && l2_valid[i] === 1'b1;
        previous_accept[i] = accepted[i];
        previous_data[i] = word;
      end

      // NOTICES
      for (int i = 0; i < 2; i++) begin
        word = notice_data[64*i +: 64];
        if (suspended) begin
          continue;
        end
        if (notices[i].size() > 0 && notices[i][0].due == cycle) begin
          expected = notices[i].pop_front();
          if (notice_valid[i] !== 1'b1) begin
            fail($sformatf("no notice on channel %0d for the request accepted in cycle %0d", i, expected.accepted));
          end else if (word[63:58] !== 6'b0 || word[5:0] !== 6'b0 || word[47:6] !== expected.line) begin
            fail($sformatf("notice %0d is %h, request line %h", i, word, {expected.line, 6'b0}));
          end else begin
            notice_total++;
            record.cycle = expected.accepted;
            record.channel = i;
            record.asid = expected.asid;
            record.line = expected.line;
            record.tag = expected.tag;
            record.pointer = word[57:48];
            log.push_back(record);
            check_burst(expected.accepted, word[57:48], expected.asid, expected.line);
          end
        end else if (notice_valid[i] !== 1'b0) begin
          fail($sformatf("l1i_req_valid[%0d] without an accepted request two cycles before", i));
        end
      end
    endfunction

    // The bench returns a tag in this cycle
    function void credit_return(input longint cycle, input logic [3:0] tag);
      foreach (limit_tags[i]) begin
        if (limit_tags[i].tag == tag && limit_tags[i].returned < 0) begin
          limit_tags[i].returned = cycle;
          break;
        end
      end
      if (!tag_busy[tag]) begin
        free_tag_returns++;
        return;
      end
      if (!tag_accepted[tag]) begin
        fail($sformatf("bench returned tag %0d before accepting it", tag));
      end
      tag_busy[tag] = 1'b0;
      tag_free_from[tag] = cycle + 2;
      line_busy[tag_key[tag]]--;
      if (line_busy[tag_key[tag]] == 0) begin
        line_busy.delete(tag_key[tag]);
      end
      line_free_from[tag_key[tag]] = cycle + 2;
      outstanding--;
    endfunction

    // Core reset asserted: requests shown but not accepted vanish, notices may be lost
    function void core_reset(input longint cycle);
      suspended = 1'b1;
      for (int i = 0; i < 2; i++) begin
        notices[i].delete();
        previous_valid[i] = 1'b0;
        previous_accept[i] = 1'b0;
      end
      for (int t = 0; t < TAG_COUNT; t++) begin
        if (tag_busy[t] && !tag_accepted[t]) begin
          tag_busy[t] = 1'b0;
          line_busy[tag_key[t]]--;
          if (line_busy[tag_key[t]] == 0) begin
            line_busy.delete(tag_key[t]);
          end
          outstanding--;
        end
      end
      foreach (pointers[p]) begin
        pointers[p].active = 1'b0;
      end

      // TAG_LIMIT returns to 16, and tags granted before the reset no longer count. A CONTROL
      // write still in flight is carried out after the reset.
      limit_base = TAG_LIMIT_RESET;
      for (int i = limit_switches.size() - 1; i >= 0; i--) begin
        if (limit_switches[i].closed) begin
          limit_switches.delete(i);
        end else begin
          limit_switches[i].from_min = cycle;
        end
      end
      limit_tags.delete();
    endfunction

    function void resume();
      suspended = 1'b0;
    endfunction

    // Burst instances restart after a phase whose order is not tracked
    function void forget_instances();
      foreach (pointers[p]) begin
        pointers[p].active = 1'b0;
      end
    endfunction

    function void forget_candidates();
      pointers.delete();
    endfunction

    function int instances_of(input logic [9:0] pointer);
      if (!pointers.exists(int'(pointer))) begin
        return 0;
      end
      return pointers[int'(pointer)].instances;
    endfunction

    // Every instance of a strict phase issued its whole line list
    function void check_instances_complete(input string phase);
      foreach (pointers[p]) begin
        if (pointers[p].active) begin
          bit complete;
          complete = 1'b0;
          foreach (pointers[p].instance_candidates[i]) begin
            if (pointers[p].instance_cursor[i] == pointers[p].instance_candidates[i].lines.size() - 1) begin
              complete = 1'b1;
            end
          end
          if (!complete) begin
            fail($sformatf("%s: burst %0d stopped before its last line", phase, p));
          end
        end
      end
    endfunction
  endclass

endpackage
