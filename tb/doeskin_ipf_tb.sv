`timescale 1ns/1ps
module doeskin_ipf_tb;
  import ipf_model_pkg::*;

  // CLOCKS
  localparam real REG_PERIOD_NS = 4.0;
  localparam real RESET_MIN_NS = 32.0;
  real clk_period_ns;
  logic clk;
  logic reg_clk;

  // PORTS
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [3:0] pred_valid;
  logic [255:0] pred_site;
  logic [1:0] l1i_hit_valid;
  logic [19:0] l1i_hit_id;
  wire [1:0] l1i_req_valid;
  wire [127:0] l1i_req_data;
  wire [1:0] l2_req_valid;
  logic [1:0] l2_req_ready;
  wire [127:0] l2_req_data;
  logic [1:0] l2_credit_return;
  logic [7:0] l2_credit_tag;
  logic l2_idle;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata;
  wire reg_ack;
  wire [63:0] reg_rdata;

  doeskin_ipf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pred_valid(pred_valid),
    .pred_site(pred_site),
    .l1i_hit_valid(l1i_hit_valid),
    .l1i_hit_id(l1i_hit_id),
    .l1i_req_valid(l1i_req_valid),
    .l1i_req_data(l1i_req_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_data(l2_req_data),
    .l2_credit_return(l2_credit_return),
    .l2_credit_tag(l2_credit_tag),
    .l2_idle(l2_idle),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // BENCH STATE
  ipf_tables tables;
  ipf_scoreboard sb;
  string test_name;
  int unsigned seed;
  longint unsigned rng_state;
  longint cyc;
  longint reg_cyc;
  bit bench_ready;

  typedef struct packed {
    logic [3:0] valid;
    logic [255:0] sites;
  } lane_group_t;

  typedef struct packed {
    logic [1:0] valid;
    logic [19:0] ids;
  } hit_group_t;

  typedef struct {
    longint due;
    logic [3:0] tag;
  } l2_pending_t;

  typedef struct {
    logic [63:0] site;
    logic [9:0] pointer;
    int way;
    logic [127:0] desc;
  } burst_t;

  lane_group_t stim_q [$];
  hit_group_t hit_q [$];

  // L2 model
  int ready_mode [2];          // 0 high, 1 low, 2 random
  int ready_percent;
  int l2_latency;
  int l2_jitter;
  bit l2_hold;
  int release_budget;
  l2_pending_t l2_pending [$];
  logic [3:0] inject_q [$];
  logic [1:0] accepted_now;
  longint accepted_in_window;
  longint window_start;
  longint window_end;
  int window_notes;
  longint last_request_tick;
  longint last_stimulus_tick;
  longint watch_from;
  longint first_seen;

  // Lookup model
  bit phase_known;             // cycle 0 of the last core reset was seen
  bit cycle_zero_pending;
  longint cycle_zero_tick;     // bench tick whose inputs are sampled in cycle 0
  logic [1023:0] desc_pending_valid;
  logic [127:0] desc_pending [int];
  typedef struct {
    longint cycle;
    logic [9:0] pointer;
    logic [15:0] asid;
    logic [41:0] line;
  } recent_trigger_t;
  recent_trigger_t recent_triggers [$];

  // Expected counters
  longint exp_cnt [COUNTER_COUNT];
  bit exp_exact [COUNTER_COUNT];
  longint exp_below [COUNTER_COUNT];   // room left by firmware bank accesses
  longint exp_above [COUNTER_COUNT];
  longint requests_base;

  // Usefulness history for reads that overlap updates
  typedef struct {
    longint cycle;
    int value;
  } use_event_t;
  use_event_t use_history [int][$];
  int use_base [int];                  // value before the oldest event kept
  longint next_decay_tick;
  longint last_decay_tick;
  bit allow_decay_hits;
  longint hit_reports_driven;
  longint hit_reports_ignored;

  // Resets as seen by the bench
  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  int reg_high_edges;
  int core_low_reg_edges;
  bit core_reset_seen;
  bit quiet_expected;

  // Inputs driven while the core is in reset
  bit reset_stimulus;
  logic [63:0] reset_site;
  logic [9:0] reset_report;
  int reset_stimulus_ticks;

  // Return cycles for the reuse bound
  longint tag_returned [TAG_COUNT];
  int returns_at [longint];
  longint line_returned [logic [57:0]];

  // Allocation of sites, pointers and lines
  bit slot_used [TRIGGER_WORDS];
  bit pointer_used [POINTER_COUNT];
  int site_serial;
  logic [15:0] bench_asid;

  // RANDOM NUMBERS
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int urand(input int n);
    if (n <= 1) begin
      return 0;
    end
    return int'(rand32() % n);
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic void fail(input string message);
    sb.fail(message);
  endfunction

  // CLOCK GENERATION
  initial begin
    clk_period_ns = 0.892857;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // RESET EDGE COUNTS
  realtime last_clk_rise;
  realtime last_reg_rise;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= (core_high_edges < 1000000) ? core_high_edges + 1 : core_high_edges;
    end
  end

  always @(posedge reg_clk) begin
    last_reg_rise = $realtime;
    if (!reg_rst_n) begin
      reg_low_edges <= reg_low_edges + 1;
      reg_high_edges <= 0;
    end else begin
      reg_low_edges <= 0;
      reg_high_edges <= (reg_high_edges < 1000000) ? reg_high_edges + 1 : reg_high_edges;
    end
    core_low_reg_edges <= rst_n ? 0 : core_low_reg_edges + 1;
  end

  // Input sampled at the next posedge is taken by the block
  function automatic bit input_accepted();
    return rst_n && core_high_edges >= 2;
  endfunction

  // Input sampled at the next posedge is surely ignored: the core is in reset, or the edge is the
  // first or second after the release
  function automatic bit input_ignored();
    return (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges < 2);
  endfunction

  // LOOKUP MODEL
  function automatic void trigger_candidates(input longint cycle, input logic [9:0] pointer,
                                             input logic [63:0] site);
    recent_trigger_t recent;
    sb.add_trigger(cycle, pointer, site[63:48], site_line(site), tables.desc[pointer]);
    if (desc_pending_valid[pointer]) begin
      sb.add_trigger(cycle, pointer, site[63:48], site_line(site), desc_pending[int'(pointer)]);
    end
    recent.cycle = cycle;
    recent.pointer = pointer;
    recent.asid = site[63:48];
    recent.line = site_line(site);
    recent_triggers.push_back(recent);
    while (recent_triggers.size() > 0 && recent_triggers[0].cycle < cycle - 12) begin
      void'(recent_triggers.pop_front());
    end
  endfunction

  // A descriptor write that starts now may be seen by lookups of the last few cycles
  function automatic void desc_write_starts(input logic [9:0] pointer, input logic [127:0] value);
    desc_pending_valid[pointer] = 1'b1;
    desc_pending[int'(pointer)] = value;
    foreach (recent_triggers[i]) begin
      if (recent_triggers[i].pointer == pointer) begin
        sb.add_trigger(recent_triggers[i].cycle, pointer, recent_triggers[i].asid, recent_triggers[i].line,
                       value);
      end
    end
  endfunction

  function automatic void register_group(input longint cycle, input lane_group_t group);
    logic [2:0] bank [4];
    logic [2:0] dbank [4];
    logic [9:0] pointer [4];
    logic [63:0] site [4];
    bit hit [4];
    int way;
    logic [3:0] won;
    logic [3:0] hits;
    logic [3:0] dwon;
    longint port_cycle;

    if (!tables.enable || group.valid == 4'b0) begin
      return;
    end
    if (!phase_known) begin
      fail("lookup driven before the bench saw cycle 0 of the core reset");
      exp_exact[CNT_LOOKUPS] = 1'b0;
      exp_exact[CNT_HITS] = 1'b0;
      exp_exact[CNT_LOOKUP_DROPS] = 1'b0;
      exp_exact[CNT_DESC_DROPS] = 1'b0;
      return;
    end
    port_cycle = cycle - cycle_zero_tick;
    for (int l = 0; l < 4; l++) begin
      site[l] = group.sites[64*l +: 64];
      bank[l] = site_bank(site[l]);
      tables.lookup(site[l], hit[l], pointer[l], way);
      dbank[l] = pointer[l][2:0];
    end

    won = arbitrate(group.valid, bank, lookup_priority(port_cycle), 8'b0);
    hits = '0;
    for (int l = 0; l < 4; l++) begin
      hits[l] = won[l] && hit[l];
    end
    dwon = arbitrate(hits, dbank, hit_priority(port_cycle), 8'b0);

    exp_cnt[CNT_LOOKUPS] += popcount4(won);
    exp_cnt[CNT_LOOKUP_DROPS] += popcount4(group.valid) - popcount4(won);
    exp_cnt[CNT_HITS] += popcount4(hits);
    exp_cnt[CNT_DESC_DROPS] += popcount4(hits) - popcount4(dwon);

    for (int l = 0; l < 4; l++) begin
      if (dwon[l]) begin
        trigger_candidates(cycle, pointer[l], site[l]);
      end
    end
  endfunction

  // USEFULNESS MODEL
  function automatic void use_changed(input int pointer);
    use_event_t event_record;
    event_record.cycle = cyc;
    event_record.value = tables.use_count[pointer];
    use_history[pointer].push_back(event_record);
    while (use_history[pointer].size() > 32) begin
      use_base[pointer] = use_history[pointer].pop_front().value;
    end
  endfunction

  // The halving of decay cycle D is in the counter from D + 1, as a report of the cycle after the
  // bench tick would be
  function automatic void use_decayed();
    use_event_t event_record;
    event_record.cycle = cyc + 1;
    for (int pointer = 0; pointer < POINTER_COUNT; pointer++) begin
      event_record.value = tables.use_count[pointer];
      use_history[pointer].push_back(event_record);
      while (use_history[pointer].size() > 32) begin
        use_base[pointer] = use_history[pointer].pop_front().value;
      end
    end
  endfunction

  function automatic void apply_hits(input hit_group_t group);
    for (int i = 0; i < 2; i++) begin
      if (group.valid[i]) begin
        tables.hit_report(group.ids[10*i +: 10], 1);
        use_changed(int'(group.ids[10*i +: 10]));
        exp_cnt[CNT_HIT_REPORTS]++;
      end
    end
  endfunction

  function automatic bit near_decay(input longint tick, input int margin);
    return (tick >= next_decay_tick - margin && tick <= next_decay_tick + margin)
           || (tick >= last_decay_tick - margin && tick <= last_decay_tick + margin);
  endfunction

  // A USE read returns the counter at one cycle between the rise of reg_req in cycle R and the
  // rise of reg_ack. A report on the port in cycle R - 2 or earlier is in it, and a later event
  // up to the acknowledge may or may not be.
  function automatic bit use_value_possible(input int pointer, input int value, input longint request,
                                            input longint acknowledge);
    int settled;
    settled = use_base.exists(pointer) ? use_base[pointer] : 0;
    if (use_history.exists(pointer)) begin
      foreach (use_history[pointer][i]) begin
        if (use_history[pointer][i].cycle <= request - 2) begin
          settled = use_history[pointer][i].value;
        end else if (use_history[pointer][i].cycle <= acknowledge && use_history[pointer][i].value == value) begin
          return 1'b1;
        end
      end
    end
    return value == settled;
  endfunction

  // The tag and the line of a request come back into use from cycle n + 3 after a return in n
  function automatic void return_credit(input logic [3:0] tag);
    if (sb.tag_busy[tag]) begin
      tag_returned[tag] = cyc;
      line_returned[sb.tag_key[tag]] = cyc;
    end
    sb.credit_return(cyc, tag);
  endfunction

  function automatic void check_reuse(input logic [1:0] valid, input logic [127:0] data);
    logic [63:0] word;
    logic [57:0] key;
    for (int i = 0; i < 2; i++) begin
      word = data[64*i +: 64];
      if (sb.suspended || valid[i] !== 1'b1 || (sb.previous_valid[i] && !sb.previous_accept[i]) || $isunknown(word)) begin
        continue;
      end
      key = {word[63:48], word[47:6]};
      if (cyc < tag_returned[word[3:0]] + 3) begin
        fail($sformatf("tag %0d on channel %0d in cycle n + %0d after its return in cycle n, expected n + 3 or later",
                       word[3:0], i, cyc - tag_returned[word[3:0]]));
      end
      if (line_returned.exists(key) && cyc < line_returned[key] + 3) begin
        fail($sformatf("line asid %h va %h on channel %0d in cycle n + %0d after its return in cycle n, expected n + 3 or later",
                       word[63:48], {word[47:6], 6'b0}, i, cyc - line_returned[key]));
      end
    end
  endfunction

  // CORE CLOCK TICK
  // Every port of the clk domain is driven and observed here, at the falling edge.
  always @(negedge clk) begin
    logic [1:0] ready;
    logic [3:0] accepted_tag [2];
    logic [1:0] returns;
    logic [7:0] return_tags;
    int taken;
    lane_group_t group;
    hit_group_t hits;

    if (bench_ready) begin
      cyc = cyc + 1;
      sb.now = cyc;

      // Reset bookkeeping
      if (!rst_n && !core_reset_seen) begin
        core_reset_seen = 1'b1;
        sb.core_reset(cyc);
        sb.forget_candidates();
        tables.core_reset();
        for (int i = 0; i < POINTER_COUNT; i++) begin
          use_history.delete(i);
        end
        use_base.delete();
        next_decay_tick = 1000000000;
        for (int i = 0; i < COUNTER_COUNT; i++) begin
          exp_cnt[i] = 0;
          exp_exact[i] = 1'b1;
          exp_below[i] = 0;
          exp_above[i] = 0;
        end
        requests_base = sb.accepted_total;
        quiet_expected = 1'b1;
        phase_known = 1'b0;
        cycle_zero_pending = 1'b1;
        stim_q.delete();
      end
      if (rst_n && core_reset_seen) begin
        core_reset_seen = 1'b0;
        last_decay_tick = -1000000;
      end
      if (rst_n && sb.suspended && core_high_edges >= 4) begin
        sb.resume();
      end

      // The bench releases rst_n away from the clk edges, so cycle 0 ends at the third edge
      if (rst_n && cycle_zero_pending && core_high_edges == 2) begin
        cycle_zero_tick = cyc;
        cycle_zero_pending = 1'b0;
        phase_known = 1'b1;

        // Decay in cycle 16,384 k - 1 takes the reports of cycle 16,384 k - 3 and earlier
        next_decay_tick = cyc + DECAY_PERIOD - 3;
      end

      // Outputs during reset and before new traffic
      if ((!rst_n && core_low_edges >= 5) || quiet_expected) begin
        if (l2_req_valid !== 2'b00 && !(!rst_n && core_low_edges < 5)) begin
          fail($sformatf("l2_req_valid %b while reset or before any new lookup", l2_req_valid));
        end
        if (l1i_req_valid !== 2'b00 && !(!rst_n && core_low_edges < 5)) begin
          fail($sformatf("l1i_req_valid %b while reset or before any new lookup", l1i_req_valid));
        end
      end
      if (!(!rst_n && core_low_edges < 5) && !(rst_n && core_high_edges < 3 && sb.suspended)) begin
        if ($isunknown(l2_req_valid) || $isunknown(l1i_req_valid)) begin
          fail("control output unknown after reset");
        end
      end

      // L2 credit returns
      l2_idle = (l2_pending.size() == 0);
      returns = '0;
      return_tags = '0;
      taken = 0;
      if (inject_q.size() > 0) begin
        return_tags[3:0] = inject_q.pop_front();
        returns[0] = 1'b1;
        return_credit(return_tags[3:0]);
        taken = 1;
      end
      if (l2_hold && release_budget > 0 && l2_pending.size() > 0 && taken < 2) begin
        return_tags[4*taken +: 4] = l2_pending[0].tag;
        returns[taken] = 1'b1;
        return_credit(l2_pending[0].tag);
        l2_pending.delete(0);
        release_budget--;
        taken++;
      end
      if (!l2_hold) begin
        for (int i = 0; i < l2_pending.size() && taken < 2; i++) begin
          if (l2_pending[i].due <= cyc) begin
            return_tags[4*taken +: 4] = l2_pending[i].tag;
            returns[taken] = 1'b1;
            return_credit(l2_pending[i].tag);
            l2_pending.delete(i);
            i--;
            taken++;
          end
        end
      end
      l2_credit_return = returns;
      l2_credit_tag = return_tags;
      if (taken > 0) begin
        returns_at[cyc] = taken;
      end

      // L2 ready and acceptance
      for (int i = 0; i < 2; i++) begin
        case (ready_mode[i])
          0: ready[i] = 1'b1;
          1: ready[i] = 1'b0;
          default: ready[i] = urand(100) < ready_percent;
        endcase
        if (!rst_n && !reset_stimulus) begin
          ready[i] = 1'b0;
        end
      end
      l2_req_ready = ready;
      check_reuse(l2_req_valid, l2_req_data);
      sb.observe(cyc, l2_req_valid, l2_req_data, ready, l1i_req_valid, l1i_req_data, accepted_now, accepted_tag);
      if (l2_req_valid != 2'b00) begin
        last_request_tick = cyc;
        if (first_seen < 0 && cyc >= watch_from) begin
          first_seen = cyc;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (accepted_now[i]) begin
          l2_pending_t pending;
          pending.due = cyc + l2_latency + urand(l2_jitter + 1);
          pending.tag = accepted_tag[i];
          l2_pending.push_back(pending);
          if (cyc >= window_start && cyc < window_end) begin
            accepted_in_window++;
          end
        end
      end
      if (cyc >= window_start && cyc < window_end && accepted_now != 2'b11 && window_notes < 12) begin
        $display("INFO: cycle %0d in the steady window: valid %b accepted %b, %0d requests out", cyc,
                 l2_req_valid, accepted_now, sb.outstanding);
        window_notes++;
      end

      // Predictor lanes
      if (stim_q.size() > 0) begin
        group = stim_q.pop_front();
        pred_valid = group.valid;
        pred_site = group.sites;
        if (group.valid != 4'b0) begin
          last_stimulus_tick = cyc;
          if (!input_accepted()) begin
            fail("bench drove a lookup while the block was in reset");
          end
          if (tables.enable) begin
            quiet_expected = 1'b0;
          end
          register_group(cyc, group);
        end
      end else if (reset_stimulus && input_ignored()) begin
        pred_valid = 4'b1111;
        pred_site = {4{reset_site}};
      end else begin
        pred_valid = 4'b0;
      end

      // Prefetch-hit reports
      l1i_hit_valid = 2'b0;
      if (reset_stimulus && input_ignored()) begin
        l1i_hit_valid = 2'b11;
        l1i_hit_id = {reset_report, reset_report};
        hit_reports_ignored += 2;
        reset_stimulus_ticks++;
      end
      if (hit_q.size() > 0 && (allow_decay_hits || !near_decay(cyc, 12))) begin
        hits = hit_q.pop_front();
        l1i_hit_valid = hits.valid;
        l1i_hit_id = hits.ids;
        if (hits.valid != 2'b0) begin
          if (input_accepted()) begin
            apply_hits(hits);
            hit_reports_driven += int'(hits.valid[0]) + int'(hits.valid[1]);
          end else if (input_ignored()) begin
            hit_reports_ignored += int'(hits.valid[0]) + int'(hits.valid[1]);
          end else begin
            exp_exact[CNT_HIT_REPORTS] = 1'b0;
          end
        end
      end

      // Usefulness decay
      if (cyc == next_decay_tick) begin
        tables.decay();
        use_decayed();
        last_decay_tick = cyc;
        next_decay_tick = cyc + DECAY_PERIOD;
      end
    end
  end

  // OUTPUTS FROM FLOPS
  // The bench changes inputs at the falling edge, so an output that moves between a falling edge
  // and the next rising edge follows an input through logic.
  logic [259:0] core_outputs_risen;
  logic [64:0] reg_outputs_risen;

  always @(posedge clk) begin
    #(0.1);
    core_outputs_risen = {l2_req_valid, l2_req_data, l1i_req_valid, l1i_req_data};
  end

  always @(negedge clk) begin
    #(0.1);
    if (bench_ready && {l2_req_valid, l2_req_data, l1i_req_valid, l1i_req_data} !== core_outputs_risen) begin
      fail("an L2 or L1I output changed after the falling edge of clk, with the inputs");
    end
  end

  always @(posedge reg_clk) begin
    #(0.1);
    reg_outputs_risen = {reg_ack, reg_rdata};
  end

  always @(negedge reg_clk) begin
    #(0.1);
    if (bench_ready && {reg_ack, reg_rdata} !== reg_outputs_risen) begin
      fail("reg_ack or reg_rdata changed after the falling edge of reg_clk, with the inputs");
    end
  end

  // REGISTER PORT MONITOR
  bit previous_reg_req;
  bit previous_reg_ack;
  longint reg_reset_recent;

  string trial_note;

  // Sampled just after the rising edge, away from the firmware's changes at the falling edge
  always @(posedge reg_clk) begin
    #(0.5);
    if (bench_ready) begin
      reg_cyc = reg_cyc + 1;
      if (!rst_n || !reg_rst_n) begin
        reg_reset_recent = reg_cyc;
      end
      if ((reg_rst_n || reg_low_edges >= 4) && $isunknown(reg_ack)) begin
        fail($sformatf("reg_ack unknown after the register-port reset%s", trial_note));
      end
      if ((reg_low_edges >= 4 || core_low_reg_edges >= 6) && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b while a reset is active%s", reg_ack, trial_note));
      end
      // Until the register-port reset is synchronized the front end may still finish an access
      if (reg_ack === 1'b1 && !previous_reg_ack && !previous_reg_req && reg_rst_n) begin
        fail($sformatf("reg_ack rose without a request, %0d reg_clk cycles after reg_rst_n rose%s",
                       reg_high_edges, trial_note));
      end
      if (reg_ack === 1'b0 && previous_reg_ack && previous_reg_req && reg_cyc > reg_reset_recent + 12) begin
        fail({"reg_ack fell while reg_req was still high", trial_note});
      end
      previous_reg_req = reg_req;
      previous_reg_ack = reg_ack === 1'b1;
    end
  end

  // FIRMWARE ACCESS
  // One process runs the four-phase handshake for every caller, which keeps the callers small.
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [63:0] wdata;
  } fw_request_t;

  fw_request_t fw_requests [$];
  logic [63:0] fw_rdata_of [int];
  bit fw_done_of [int];
  longint fw_request_cycle_of [int];
  longint fw_ack_cycle_of [int];
  longint fw_last_request_cycle;
  longint fw_last_ack_cycle;
  int fw_issued;
  int fw_completed;

  initial begin
    fw_request_t request;
    int wait_cycles;
    bit done;
    longint start;
    fw_issued = 0;
    fw_completed = 0;
    forever begin
      wait (fw_requests.size() > 0);
      request = fw_requests.pop_front();
      done = 1'b0;
      fw_rdata_of[fw_completed] = '0;
      @(negedge reg_clk);
      while (!reg_rst_n) begin
        @(negedge reg_clk);
      end
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.wdata;
      reg_req = 1'b1;

      // With clk high the cycle that holds this moment is the one after the last tick
      start = cyc + (clk ? 1 : 0);
      fw_request_cycle_of[fw_completed] = start;
      fw_ack_cycle_of[fw_completed] = cyc;
      if (request.write && request.addr == CONTROL_ADDR && request.wdata[15]) begin
        sb.limit_write(start, int'(request.wdata[12:8]));
      end

      wait_cycles = 0;
      while (1) begin
        @(negedge reg_clk);
        if (!reg_rst_n) begin
          reg_req = 1'b0;
          break;
        end
        if (reg_ack === 1'b1) begin
          done = 1'b1;
          fw_ack_cycle_of[fw_completed] = cyc + 1;
          if (request.write && request.addr == CONTROL_ADDR && request.wdata[15]) begin
            sb.limit_write_done(cyc + 1);
          end
          break;
        end
        wait_cycles++;
        if (wait_cycles > 200) begin
          fail($sformatf("no reg_ack within 200 reg_clk cycles (address %h)", request.addr));
          reg_req = 1'b0;
          break;
        end
      end

      if (done) begin
        fw_rdata_of[fw_completed] = reg_rdata;
        if (request.write && reg_rdata !== 64'b0) begin
          fail($sformatf("reg_rdata %h during a write acknowledge", reg_rdata));
        end
        reg_req = 1'b0;
        wait_cycles = 0;
        while (reg_ack !== 1'b0) begin
          @(negedge reg_clk);
          wait_cycles++;
          if (!reg_rst_n) begin
            break;
          end
          if (wait_cycles > 200) begin
            fail($sformatf("reg_ack stays high after the request fell (address %h)", request.addr));
            break;
          end
        end
      end
      // A register-port reset takes effect within four reg_clk cycles, and a change that the core
      // made binds before that
      if (request.write && request.addr == CONTROL_ADDR && request.wdata[15] && !done) begin
        sb.limit_write_lost(cyc + 24);
      end
      firmware_bank_access(request.write, request.addr, start);
      fw_done_of[fw_completed] = done;
      fw_completed++;
    end
  end

  // COUNTERS
  function automatic longint expected_counter(input int index);
    if (index == CNT_REQUESTS) begin
      return sb.accepted_total - requests_base;
    end
    return exp_cnt[index];
  endfunction

  localparam logic [COUNTER_COUNT-1:0] ALL_COUNTERS = '1;

  // A firmware access that takes a bank meets a lookup of its own choosing, so each one
  // near traffic can move the lookup counters by one
  function automatic void firmware_bank_access(input bit write, input logic [15:0] addr, input longint start);
    if (!tables.enable || last_stimulus_tick < start - 8) begin
      return;
    end
    if (addr[15:12] == 4'h0) begin
      exp_below[CNT_LOOKUPS]++;
      exp_below[CNT_HITS]++;
      exp_above[CNT_LOOKUP_DROPS]++;
      exp_below[CNT_DESC_DROPS]++;
    end else if (addr[15:11] == 5'b00010 && (!write || addr[0])) begin
      exp_above[CNT_DESC_DROPS]++;
    end
  endfunction

  // Counters the lookup model follows under any traffic
  localparam logic [COUNTER_COUNT-1:0] FRONT_COUNTERS = (COUNTER_COUNT'(1) << CNT_LOOKUPS) | (COUNTER_COUNT'(1) << CNT_HITS)
      | (COUNTER_COUNT'(1) << CNT_LOOKUP_DROPS) | (COUNTER_COUNT'(1) << CNT_DESC_DROPS)
      | (COUNTER_COUNT'(1) << CNT_REQUESTS) | (COUNTER_COUNT'(1) << CNT_HIT_REPORTS);

  function automatic logic [COUNTER_COUNT-1:0] counter_bit(input int index);
    return COUNTER_COUNT'(1) << index;
  endfunction

  // STIMULUS AND ALLOCATION

  function automatic lane_group_t group_of(input logic [3:0] valid, input logic [63:0] s0, input logic [63:0] s1,
                                           input logic [63:0] s2, input logic [63:0] s3);
    lane_group_t group;
    group.valid = valid;
    group.sites = {s3, s2, s1, s0};
    return group;
  endfunction

  // A fresh site in the given bank (and set, if not negative) whose line is far from every
  // other site's line
  function automatic logic [63:0] new_site(input int bank, input int set, output int way);
    logic [10:0] hash;
    logic [34:0] va_high;
    int tries;
    tries = 0;
    while (1) begin
      hash = {(set >= 0) ? set[7:0] : 8'(urand(256)), bank[2:0]};
      if (!slot_used[{1'b0, hash}]) begin
        way = 0;
        break;
      end
      if (!slot_used[{1'b1, hash}]) begin
        way = 1;
        break;
      end
      tries++;
      if (tries > 1000) begin
        fail("no free trigger slot");
        break;
      end
    end
    slot_used[{way[0], hash}] = 1'b1;
    site_serial++;
    va_high = {7'(urand(128)), 22'(site_serial), 6'(urand(64))};
    return make_site(bench_asid, va_high, 2'(urand(4)), hash);
  endfunction

  function automatic logic [9:0] new_pointer(input int dbank);
    logic [9:0] pointer;
    for (int tries = 0; tries < 4000; tries++) begin
      pointer = {7'(urand(128)), (dbank >= 0) ? dbank[2:0] : 3'(urand(8))};
      if (!pointer_used[pointer]) begin
        pointer_used[pointer] = 1'b1;
        return pointer;
      end
    end
    fail("no free descriptor pointer");
    return '0;
  endfunction

  // Descriptor from a list of region lengths, offsets spread so that no two lines meet
  function automatic logic [127:0] make_desc(input int lengths [8], input int base_offset);
    logic [127:0] desc;
    desc = '0;
    for (int r = 0; r < 8; r++) begin
      desc[16*r +: 16] = region(lengths[r], base_offset + 16 * r);
    end
    return desc;
  endfunction

  function automatic logic [127:0] simple_desc(input int length0, input int length1, input int length2);
    int lengths [8];
    lengths = '{length0, length1, length2, 0, 0, 0, 0, 0};
    return make_desc(lengths, 1 + urand(200));
  endfunction

  // Compares the requests logged since a mark with the lines of the given bursts
  function automatic void check_log(input string phase, input int mark, input burst_t bursts [$],
                                    input bit exact_once);
    int expected_count [logic [67:0]];
    logic [41:0] lines [$];
    logic [67:0] key;
    int total;
    total = 0;
    foreach (bursts[b]) begin
      expand(bursts[b].desc, site_line(bursts[b].site), lines);
      foreach (lines[k]) begin
        key = {bursts[b].pointer, bursts[b].site[63:48], lines[k]};
        expected_count[key] = expected_count.exists(key) ? expected_count[key] + 1 : 1;
        total++;
      end
    end
    for (int i = mark; i < sb.log.size(); i++) begin
      key = {sb.log[i].pointer, sb.log[i].asid, sb.log[i].line};
      if (!expected_count.exists(key) || expected_count[key] == 0) begin
        fail($sformatf("%s: unexpected request pointer %0d line %h", phase, sb.log[i].pointer, sb.log[i].line));
      end else begin
        expected_count[key]--;
      end
    end
    if (exact_once) begin
      int missing [int];
      logic [41:0] first_missing [int];
      foreach (expected_count[k]) begin
        if (expected_count[k] != 0) begin
          if (!missing.exists(int'(k[67:58]))) begin
            missing[int'(k[67:58])] = 0;
            first_missing[int'(k[67:58])] = k[41:0];
          end
          missing[int'(k[67:58])] += expected_count[k];
        end
      end
      foreach (missing[p]) begin
        fail($sformatf("%s: %0d lines of burst %0d never requested (line %h first)", phase, missing[p], p,
                       first_missing[p]));
      end
    end
  endfunction

  function automatic int log_count_pointer(input int mark, input logic [9:0] pointer);
    int count;
    count = 0;
    for (int i = mark; i < sb.log.size(); i++) begin
      if (sb.log[i].pointer == pointer) begin
        count++;
      end
    end
    return count;
  endfunction

  // Cycle of the first request of a burst logged since a mark, or -1
  function automatic longint first_request_of(input int mark, input logic [9:0] pointer);
    for (int i = mark; i < sb.log.size(); i++) begin
      if (sb.log[i].pointer == pointer) begin
        return sb.log[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic int log_count_line(input int mark, input logic [41:0] line);
    int count;
    count = 0;
    for (int i = mark; i < sb.log.size(); i++) begin
      if (sb.log[i].asid == bench_asid && sb.log[i].line == line) begin
        count++;
      end
    end
    return count;
  endfunction

  // TEST STEP FUNCTIONS

  initial begin
    watch_from = 0;
    first_seen = 0;
  end

  // Cycle at which the next pushed group reaches the ports
  function automatic longint next_apply_tick();
    return cyc + 1 + stim_q.size();
  endfunction

  function automatic logic [127:0] lengths_desc(input int l0, input int l1, input int l2, input int l3,
                                                input int l4, input int l5, input int l6, input int l7,
                                                input int base_offset);
    int lengths [8];
    lengths = '{l0, l1, l2, l3, l4, l5, l6, l7};
    return make_desc(lengths, base_offset);
  endfunction

  // BACKGROUND TRAFFIC
  // Random sites from a pool and a few reports, for the reset runs
  burst_t reset_pool [$];
  bit background_traffic;

  function automatic void background_step();
    logic [63:0] lane_site [4];
    logic [3:0] valid;
    if (background_traffic && stim_q.size() < 4 && reset_pool.size() > 0 && input_accepted() && tables.enable) begin
      for (int l = 0; l < 4; l++) begin
        lane_site[l] = reset_pool[urand(reset_pool.size())].site;
      end
      valid = 4'(urand(16)) & 4'(urand(16));
      stim_q.push_back(group_of(valid, lane_site[0], lane_site[1], lane_site[2], lane_site[3]));
      if (urand(6) == 0 && hit_q.size() < 4) begin
        hit_q.push_back('{valid: 2'(urand(4)), ids: {reset_pool[urand(reset_pool.size())].pointer,
                                                      reset_pool[urand(reset_pool.size())].pointer}});
      end
    end
  endfunction

  initial begin
    background_traffic = 1'b0;
  end

  always @(posedge clk) begin
    if (bench_ready && background_traffic) begin
      background_step();
    end
  end

  // TEST SEQUENCES
  // The sequences are methods of one class so that each is compiled once and not at every call.
  class bench_runner;

    // FIRMWARE ACCESS
    task fw_access(input bit write, input logic [15:0] addr, input logic [63:0] wdata,
                   output logic [63:0] rdata, output bit done);
      fw_request_t request;
      int ticket;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      ticket = fw_issued;
      fw_issued++;
      fw_requests.push_back(request);
      wait (fw_completed > ticket);
      rdata = fw_rdata_of[ticket];
      done = fw_done_of[ticket];
      fw_last_request_cycle = fw_request_cycle_of[ticket];
      fw_last_ack_cycle = fw_ack_cycle_of[ticket];
      fw_rdata_of.delete(ticket);
      fw_done_of.delete(ticket);
      fw_request_cycle_of.delete(ticket);
      fw_ack_cycle_of.delete(ticket);
    endtask

    task fw_write(input logic [15:0] addr, input logic [63:0] data);
      logic [63:0] unused;
      bit done;
      bit is_desc_full;
      is_desc_full = addr[15:11] == 5'b00010 && addr[0];
      if (is_desc_full) begin
        desc_write_starts(addr[10:1], {data, tables.staged_half0});
      end
      fw_access(1'b1, addr, data, unused, done);
      if (!done) begin
        fail($sformatf("write of %h not acknowledged", addr));
      end
      tables.write(addr, data);
      if (is_desc_full) begin
        desc_pending_valid[addr[10:1]] = 1'b0;
      end
      if (addr[15:10] == 6'b001000) begin
        use_changed(int'(addr[9:0]));
      end
      if (addr >= COUNTER_BASE && addr < COUNTER_BASE + COUNTER_COUNT) begin
        exp_cnt[addr - COUNTER_BASE] = 0;
        exp_exact[addr - COUNTER_BASE] = 1'b1;
        exp_below[addr - COUNTER_BASE] = 0;
        exp_above[addr - COUNTER_BASE] = 0;
        if (addr - COUNTER_BASE == CNT_REQUESTS) begin
          requests_base = sb.accepted_total;
        end
      end
    endtask

    task fw_read(input logic [15:0] addr, output logic [63:0] data);
      bit done;
      fw_access(1'b0, addr, 64'b0, data, done);
      if (!done) begin
        fail($sformatf("read of %h not acknowledged", addr));
      end
    endtask

    // Reads one address and compares it with the firmware view
    task fw_check(input logic [15:0] addr);
      logic [63:0] value;
      logic [63:0] expected;
      fw_read(addr, value);
      if (addr[15:10] == 6'b001000) begin
        if (value[63:4] !== 60'b0 || !use_value_possible(int'(addr[9:0]), int'(value[3:0]), fw_last_request_cycle,
                                                         fw_last_ack_cycle)) begin
          fail($sformatf("USE[%0d] reads %h, expected %0d", addr[9:0], value, tables.use_count[addr[9:0]]));
        end
      end else if (tables.expected_read(addr, expected)) begin
        if (value !== expected) begin
          fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
        end
      end
    endtask

    // COUNTERS
    task clear_counters();
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        fw_write(counter_address(i), rand64());
      end
    endtask

    task read_counter(input int index, output longint value);
      logic [63:0] data;
      fw_read(counter_address(index), data);
      value = longint'(data[31:0]);
    endtask

    task read_counters(output longint values [COUNTER_COUNT]);
      logic [63:0] data;
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        fw_read(counter_address(i), data);
        if (data[63:32] !== 32'b0) begin
          fail($sformatf("%s has upper bits set: %h", counter_name(i), data));
        end
        values[i] = longint'(data[31:0]);
      end
    endtask

    // Compares the counters with the model where it is exact and the mask asks for it
    task check_counters(input string phase, input logic [COUNTER_COUNT-1:0] mask,
                        output longint values [COUNTER_COUNT]);
      read_counters(values);
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        if (mask[i] && (exp_exact[i] || i == CNT_REQUESTS) && (values[i] < expected_counter(i) - exp_below[i]
                                                                 || values[i] > expected_counter(i) + exp_above[i])) begin
          if (exp_below[i] == 0 && exp_above[i] == 0) begin
            fail($sformatf("%s: %s is %0d, expected %0d", phase, counter_name(i), values[i], expected_counter(i)));
          end else begin
            fail($sformatf("%s: %s is %0d, expected %0d to %0d", phase, counter_name(i), values[i],
                           expected_counter(i) - exp_below[i], expected_counter(i) + exp_above[i]));
          end
        end
      end
    endtask

    task expect_counter(input longint values [COUNTER_COUNT], input string phase, input int index,
                        input longint expected);
      if (values[index] != expected) begin
        fail($sformatf("%s: %s is %0d, expected %0d", phase, counter_name(index), values[index], expected));
      end
    endtask

    // STATUS fields
    task read_status(output bit sticky, output bit waiting, output int free_tags);
      logic [63:0] value;
      fw_read(STATUS_ADDR, value);
      if (value[63:16] !== 48'b0 || value[7:2] !== 6'b0) begin
        fail($sformatf("STATUS reads %h, bits other than 0, 1 and 15:8 are set", value));
      end
      sticky = value[0];
      waiting = value[1];
      free_tags = int'(value[15:8]);
    endtask

    task expect_status(input string phase, input bit sticky, input bit waiting, input int free_tags);
      bit sticky_seen;
      bit waiting_seen;
      int free_seen;
      read_status(sticky_seen, waiting_seen, free_seen);
      if (sticky_seen !== sticky || waiting_seen !== waiting || (free_tags >= 0 && free_seen != free_tags)) begin
        fail($sformatf("%s: STATUS sticky %0d wait %0d free %0d, expected %0d %0d %0d", phase, sticky_seen,
                       waiting_seen, free_seen, sticky, waiting, free_tags));
      end
    endtask

    // SETUP TASKS
    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_stimulus();
      while (stim_q.size() > 0 || hit_q.size() > 0) begin
        @(posedge clk);
      end
    endtask

    // Waits until nothing is left to issue and L2 holds nothing
    task wait_idle(input string phase, input int limit);
      int waited;
      waited = 0;
      wait_stimulus();
      while (!(cyc - last_request_tick > 48 && cyc - last_stimulus_tick > 48 && l2_pending.size() == 0 && sb.outstanding == 0
               && stim_q.size() == 0)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: traffic did not drain within %0d cycles", phase, limit));
          return;
        end
      end
    endtask

    // Waits until no request has been seen for a while (returns may be held)
    task wait_requests_stop(input int quiet, input int limit);
      int waited;
      waited = 0;
      wait_stimulus();
      while (cyc - last_request_tick <= quiet || cyc - last_stimulus_tick <= quiet) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("requests did not stop within %0d cycles", limit));
          return;
        end
      end
    endtask

    // Bit 15 at 0 leaves TAG_LIMIT as it is, as release 1.3 firmware writes CONTROL
    task set_enable(input bit value);
      fw_write(CONTROL_ADDR, 64'(value));
    endtask

    task set_limit(input int limit);
      fw_write(CONTROL_ADDR, control_word(tables.enable, limit));
    endtask

    task push_idle(input int count);
      repeat (count) begin
        stim_q.push_back(group_of(4'b0, 64'b0, 64'b0, 64'b0, 64'b0));
      end
    endtask

    task push_lane(input int lane, input logic [63:0] site);
      lane_group_t group;
      group.valid = 4'b1 << lane;
      group.sites = '0;
      group.sites[64*lane +: 64] = site;
      stim_q.push_back(group);
    endtask

    task write_desc(input logic [9:0] pointer, input logic [127:0] desc);
      fw_write(desc_address(pointer, 0), desc[63:0]);
      fw_write(desc_address(pointer, 1), desc[127:64]);
    endtask

    // Firmware keeps both ways of a set it uses defined, so that no lookup compares an
    // unwritten record
    task define_set(input logic [10:0] hash);
      for (int w = 0; w < 2; w++) begin
        if (!tables.trig_known[{w[0], hash}]) begin
          fw_write(trig_address(w, hash), 64'b0);
        end
      end
    endtask

    task make_burst(input int bank, input int dbank, input logic [127:0] desc, output burst_t burst);
      burst.site = new_site(bank, -1, burst.way);
      burst.pointer = new_pointer(dbank);
      burst.desc = desc;
      fw_write(trig_address(burst.way, site_hash(burst.site[63:48], burst.site[47:0])),
               trigger_record(1'b1, burst.site, burst.pointer));
      define_set(site_hash(burst.site[63:48], burst.site[47:0]));
      write_desc(burst.pointer, desc);
    endtask

    // Four lanes meet in one trigger bank, then four hits in one descriptor bank, and the
    // lane that issues must be the priority lane of the sequence
    task check_priority_sample();
      burst_t lanes [4];
      burst_t dlanes [4];
      int mark;
      int winner;
      int expected;
      longint applied;
      int base_bank;

      base_bank = urand(8);
      for (int l = 0; l < 4; l++) begin
        make_burst(base_bank, l, simple_desc(1, 0, 0), lanes[l]);
        make_burst(l, 4, simple_desc(1, 0, 0), dlanes[l]);
      end
      wait_idle("priority sample", 4000);

      mark = sb.log.size();
      @(posedge clk);
      applied = next_apply_tick();
      stim_q.push_back(group_of(4'b1111, lanes[0].site, lanes[1].site, lanes[2].site, lanes[3].site));
      wait_idle("priority sample", 4000);
      expected = lookup_priority(applied - cycle_zero_tick);
      winner = -1;
      for (int l = 0; l < 4; l++) begin
        if (log_count_pointer(mark, lanes[l].pointer) > 0) begin
          if (winner >= 0) begin
            fail("two lanes won one trigger bank in one cycle");
          end
          winner = l;
        end
      end
      if (winner < 0) begin
        fail($sformatf("no lane won the trigger bank for port cycle %0d", applied - cycle_zero_tick));
      end else if (winner != expected) begin
        fail($sformatf("lane %0d won the trigger bank for port cycle %0d, the priority lane is %0d", winner,
                       applied - cycle_zero_tick, expected));
      end

      mark = sb.log.size();
      @(posedge clk);
      applied = next_apply_tick();
      stim_q.push_back(group_of(4'b1111, dlanes[0].site, dlanes[1].site, dlanes[2].site, dlanes[3].site));
      wait_idle("priority sample", 4000);
      expected = hit_priority(applied - cycle_zero_tick);
      winner = -1;
      for (int l = 0; l < 4; l++) begin
        if (log_count_pointer(mark, dlanes[l].pointer) > 0) begin
          if (winner >= 0) begin
            fail("two lanes won one descriptor bank in one cycle");
          end
          winner = l;
        end
      end
      if (winner < 0) begin
        fail($sformatf("no lane won the descriptor bank for port cycle %0d", applied - cycle_zero_tick));
      end else if (winner != expected) begin
        fail($sformatf("lane %0d won the descriptor bank for port cycle %0d, the priority lane is %0d", winner,
                       applied - cycle_zero_tick, expected));
      end
    endtask

    // RESET PULSES
    // A release on a rising edge would leave the reset one cycle later in one simulator than in
    // another, so the release moves 0.1 ns past any edge closer than 0.06 ns.
    task release_away_from_edges();
      while ($realtime - last_clk_rise < 0.06 || $realtime - last_clk_rise > clk_period_ns - 0.06
             || $realtime - last_reg_rise < 0.06 || $realtime - last_reg_rise > REG_PERIOD_NS - 0.06) begin
        #(0.1);
      end
    endtask

    task pulse_core_reset(input real length_ns);
      rst_n = 1'b0;
      #(length_ns);
      release_away_from_edges();
      rst_n = 1'b1;
    endtask

    task pulse_reg_reset(input real length_ns);
      reg_rst_n = 1'b0;
      #(length_ns);
      release_away_from_edges();
      reg_rst_n = 1'b1;
    endtask

    task pulse_both_resets(input real length_ns);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #(length_ns);
      release_away_from_edges();
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    endtask

    // Waits until the block takes inputs again after a core reset
    task wait_core_ready();
      while (!(rst_n && core_high_edges >= 4)) begin
        @(posedge clk);
      end
      @(posedge clk);
    endtask

    task default_l2();
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      ready_percent = 100;
      l2_latency = 4;
      l2_jitter = 0;
      l2_hold = 1'b0;
    endtask

    // SHARED TEST STEPS
    task make_burst_at(input int bank, input int set, input int dbank, input logic [127:0] desc,
                       output burst_t burst);
      burst.site = new_site(bank, set, burst.way);
      burst.pointer = new_pointer(dbank);
      burst.desc = desc;
      fw_write(trig_address(burst.way, site_hash(burst.site[63:48], burst.site[47:0])),
               trigger_record(1'b1, burst.site, burst.pointer));
      define_set(site_hash(burst.site[63:48], burst.site[47:0]));
      write_desc(burst.pointer, desc);
    endtask

    // Pushes one site and returns the cycles from the site to its first request
    task measure_latency(input burst_t burst, input int lane, output int latency);
      longint applied;
      @(posedge clk);
      applied = cyc + 1 + stim_q.size();
      watch_from = applied;
      first_seen = -1;
      push_lane(lane, burst.site);
      while (first_seen < 0 && cyc < applied + 64) begin
        @(posedge clk);
      end
      latency = (first_seen < 0) ? 1000 : int'(first_seen - applied);
    endtask

    // Reads back a sample of the tables against the firmware view
    task check_tables(input burst_t bursts [$], input int count);
      int step;
      step = (bursts.size() > count) ? bursts.size() / count : 1;
      for (int i = 0; i < bursts.size(); i += step) begin
        fw_check(trig_address(bursts[i].way, site_hash(bursts[i].site[63:48], bursts[i].site[47:0])));
        fw_check(desc_address(bursts[i].pointer, 0));
        fw_check(desc_address(bursts[i].pointer, 1));
      end
    endtask

    // LATENCY, DESCRIPTOR FORMATS, BACK-TO-BACK HITS AND THE BURST QUEUE
    task test_latency();
      burst_t burst;
      burst_t second;
      burst_t busy;
      burst_t list [$];
      burst_t expected [$];
      longint values [COUNTER_COUNT];
      int latency;
      int worst;
      int mark;
      int set;
      int lane;
      logic [63:0] site;
      logic [63:0] record;
      longint applied;
      int dropped_lane [2];
      int dprio;

      default_l2();
      l2_latency = 5;
      set_enable(1'b1);
      clear_counters();
      sb.strict_bursts = 1'b1;

      // Uncontended sites in every trigger bank and way, and every descriptor bank
      worst = 0;
      for (int bank = 0; bank < 8; bank++) begin
        set = urand(256);
        for (int way = 0; way < 2; way++) begin
          make_burst_at(bank, set, (bank + 3 * way) % 8,
                        lengths_desc(1 + urand(3), 0, 4, 1 + urand(2), 0, 0, 0, 0, urand(2) ? -300 : 50), burst);
          if (burst.way != way) begin
            fail("site allocation missed the way under test");
          end
          wait_idle("latency setup", 2000);
          mark = sb.log.size();
          lane = urand(4);
          measure_latency(burst, lane, latency);
          wait_idle("latency", 2000);
          list.delete();
          list.push_back(burst);
          check_log($sformatf("latency bank %0d way %0d", bank, way), mark, list, 1'b1);
          $display("INFO: bank %0d way %0d lane %0d descriptor bank %0d: first request after %0d cycles", bank,
                   way, lane, burst.pointer[2:0], latency);
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
      // The same bound while other entries are live and tags are busy. Even trials present the
      // site while an eight-line burst still sends, odd trials present two sites in one cycle
      // while a single line of the previous burst holds its tag.
      for (int trial = 0; trial < 8; trial++) begin
        int pair_latency [2];
        make_burst(trial, trial, lengths_desc((trial % 2 == 0) ? 8 : 1, 0, 0, 0, 0, 0, 0, 0, 40), busy);
        make_burst((trial + 3) % 8, (trial + 5) % 8, lengths_desc(1 + urand(3), 0, 2, 0, 0, 0, 0, 0, -90), burst);
        make_burst((trial + 5) % 8, (trial + 2) % 8, lengths_desc(2, 1, 0, 0, 0, 0, 0, 0, 70), second);
        wait_idle("busy setup", 2000);
        l2_latency = (trial % 2 == 0) ? 5 : 40;
        mark = sb.log.size();
        @(posedge clk);
        push_lane(trial % 4, busy.site);
        list.delete();
        list.push_back(busy);
        list.push_back(burst);
        if (trial % 2 == 0) begin
          push_idle(3 + urand(4));
          applied = next_apply_tick();
          push_lane((trial + 1) % 4, burst.site);
        end else begin
          push_idle(10);
          applied = next_apply_tick();
          lane = (trial / 2) % 3;
          stim_q.push_back(group_of(4'b0101 << (lane % 2), (lane % 2 == 0) ? burst.site : 64'b0,
                                    (lane % 2 == 1) ? burst.site : 64'b0, (lane % 2 == 0) ? second.site : 64'b0,
                                    (lane % 2 == 1) ? second.site : 64'b0));
          list.push_back(second);
        end
        wait_idle("busy latency", 2000);
        l2_latency = 5;
        check_log($sformatf("latency with a live burst, trial %0d", trial), mark, list, 1'b1);
        pair_latency[0] = int'(first_request_of(mark, burst.pointer) - applied);
        pair_latency[1] = (trial % 2 == 0) ? 0 : int'(first_request_of(mark, second.pointer) - applied);

        // Two bursts of one class and one cycle leave together, the first in D1 lane order on
        // channel 0
        if (trial % 2 == 1 && pair_latency[0] == pair_latency[1]) begin
          dprio = hit_priority(applied - cycle_zero_tick);
          for (int i = mark; i < sb.log.size(); i++) begin
            if (sb.log[i].cycle == applied + pair_latency[0] && (sb.log[i].pointer == burst.pointer
                                                                  || sb.log[i].pointer == second.pointer)) begin
              bit burst_first;
              burst_first = ((4 + (lane % 2) - dprio) % 4) < ((4 + (lane % 2) + 2 - dprio) % 4);
              if ((sb.log[i].pointer == burst.pointer) != (burst_first == (sb.log[i].channel == 0))) begin
                fail($sformatf("trial %0d: burst %0d left on channel %0d against the D1 lane order", trial,
                               sb.log[i].pointer, sb.log[i].channel));
              end
            end
          end
        end
        if (trial % 2 == 0) begin
          $display("INFO: trial %0d, an eight-line burst live: first request after %0d cycles", trial, pair_latency[0]);
        end else begin
          $display("INFO: trial %0d, a tag busy, two sites in one cycle: first requests after %0d and %0d cycles", trial,
                   pair_latency[0], pair_latency[1]);
        end
        for (int k = 0; k < 2; k++) begin
          if (pair_latency[k] > worst) begin
            worst = pair_latency[k];
          end
        end
      end
      sb.check_instances_complete("latency");

      // Descriptor formats: an unused leading region, wrap below line 0, wrap above the top
      // line, every region at full length
      list.delete();
      make_burst(urand(8), -1, lengths_desc(0, 0, 3, 0, 0, 0, 0, 2, -40), burst);
      list.push_back(burst);
      site = make_site(bench_asid, 35'b0, 2'b01, 11'(urand(2048)));
      burst.site = site;
      burst.way = 0;
      if (slot_used[{1'b0, site_hash(site[63:48], site[47:0])}]) begin
        burst.way = 1;
      end
      slot_used[{burst.way[0], site_hash(site[63:48], site[47:0])}] = 1'b1;
      burst.pointer = new_pointer(-1);
      burst.desc = lengths_desc(4, 2, 0, 0, 0, 0, 0, 0, -2000);
      fw_write(trig_address(burst.way, site_hash(site[63:48], site[47:0])), trigger_record(1'b1, site, burst.pointer));
      define_set(site_hash(site[63:48], site[47:0]));
      write_desc(burst.pointer, burst.desc);
      list.push_back(burst);
      site = make_site(bench_asid, '1, 2'b10, 11'(urand(2048)));
      burst.site = site;
      burst.way = 0;
      if (slot_used[{1'b0, site_hash(site[63:48], site[47:0])}]) begin
        burst.way = 1;
      end
      slot_used[{burst.way[0], site_hash(site[63:48], site[47:0])}] = 1'b1;
      burst.pointer = new_pointer(-1);
      burst.desc = lengths_desc(3, 0, 0, 5, 0, 0, 0, 0, 2000);
      fw_write(trig_address(burst.way, site_hash(site[63:48], site[47:0])), trigger_record(1'b1, site, burst.pointer));
      define_set(site_hash(site[63:48], site[47:0]));
      write_desc(burst.pointer, burst.desc);
      list.push_back(burst);
      make_burst(urand(8), -1, lengths_desc(15, 15, 15, 15, 15, 15, 15, 15, -64), burst);
      list.push_back(burst);
      foreach (list[i]) begin
        wait_idle("formats setup", 2000);
        mark = sb.log.size();
        measure_latency(list[i], urand(4), latency);
        wait_idle("formats", 4000);
        expected.delete();
        expected.push_back(list[i]);
        check_log($sformatf("format case %0d", i), mark, expected, 1'b1);
        if (latency > FIRST_REQUEST_BOUND) begin
          fail($sformatf("format case %0d: first request after %0d cycles", i, latency));
        end
      end
      sb.check_instances_complete("formats");

      // Hit and miss rules: both ways hit (way 0 wins), ASID, VA[1:0], VA[12:2] and valid
      set = urand(256);
      make_burst_at(2, set, 1, simple_desc(2, 0, 0), burst);
      make_burst_at(2, set, 2, simple_desc(3, 0, 0), second);
      record = trigger_record(1'b1, burst.site, second.pointer);
      fw_write(trig_address(1, site_hash(burst.site[63:48], burst.site[47:0])), record);
      wait_idle("hit rules setup", 2000);
      mark = sb.log.size();
      push_lane(0, burst.site);
      wait_idle("both ways", 2000);
      expected.delete();
      expected.push_back(burst);
      check_log("both ways hit", mark, expected, 1'b1);
      mark = sb.log.size();
      site = {burst.site[63:13], burst.site[12:2] ^ 11'h010, burst.site[1:0]};
      define_set(site_hash(site[63:48], site[47:0]));
      push_lane(1, {burst.site[63:48] ^ 16'h8000, burst.site[47:0]});
      push_lane(2, {burst.site[63:2], burst.site[1:0] ^ 2'b01});
      push_lane(3, site);
      push_idle(2);
      make_burst(5, -1, simple_desc(1, 0, 0), second);
      fw_write(trig_address(second.way, site_hash(second.site[63:48], second.site[47:0])),
               trigger_record(1'b0, second.site, second.pointer));
      push_lane(0, second.site);
      wait_idle("misses", 2000);
      if (sb.log.size() != mark) begin
        fail("a lookup that must miss gave a request");
      end
      check_counters("latency and formats", ALL_COUNTERS, values);

      // Zero-length descriptor: it sends nothing and adds to no drop counter
      make_burst(6, -1, '0, burst);
      wait_idle("empty setup", 2000);
      mark = sb.log.size();
      push_lane(0, burst.site);
      wait_idle("empty descriptor", 2000);
      if (sb.log.size() != mark) begin
        fail("a descriptor without lines gave a request");
      end
      check_counters("empty descriptor", ALL_COUNTERS, values);

      check_priority_sample();
      clear_counters();

      // Back-to-back hits in consecutive cycles
      make_burst(0, 0, simple_desc(3, 2, 0), burst);
      make_burst(1, 1, simple_desc(1, 4, 0), second);
      wait_idle("back-to-back setup", 2000);
      mark = sb.log.size();
      push_lane(0, burst.site);
      push_lane(3, second.site);
      wait_idle("back-to-back", 2000);
      expected.delete();
      expected.push_back(burst);
      expected.push_back(second);
      check_log("back-to-back hits", mark, expected, 1'b1);

      // Two hits per cycle for six cycles
      list.delete();
      for (int i = 0; i < 12; i++) begin
        make_burst(i % 8, (i * 3) % 8, simple_desc(2, 1, 0), burst);
        list.push_back(burst);
      end
      wait_idle("pairs setup", 2000);
      mark = sb.log.size();
      for (int i = 0; i < 6; i++) begin
        lane = urand(4);
        stim_q.push_back(group_of(4'b0011 << (lane % 3), (lane % 3 == 0) ? list[2 * i].site : 64'b0,
                                  (lane % 3 == 0) ? list[2 * i + 1].site : (lane % 3 == 1) ? list[2 * i].site : 64'b0,
                                  (lane % 3 == 1) ? list[2 * i + 1].site : (lane % 3 == 2) ? list[2 * i].site : 64'b0,
                                  (lane % 3 == 2) ? list[2 * i + 1].site : 64'b0));
      end
      wait_idle("pairs", 4000);
      check_log("two hits per cycle", mark, list, 1'b1);

      // One pointer in consecutive cycles and two cycles apart: the later burst is a duplicate
      for (int gap = 1; gap <= 3; gap++) begin
        make_burst(gap, -1, simple_desc(5, 3, 0), burst);
        wait_idle("duplicate setup", 2000);
        mark = sb.log.size();
        push_lane(0, burst.site);
        push_idle(gap - 1);
        push_lane(1, burst.site);
        wait_idle("duplicate", 2000);
        expected.delete();
        expected.push_back(burst);
        check_log($sformatf("duplicate %0d cycles apart", gap), mark, expected, 1'b1);
        exp_cnt[CNT_DUPLICATE_DROPS]++;
      end
      check_counters("back-to-back", ALL_COUNTERS, values);

      // Four hits in one cycle on four descriptor banks, then two and three such cycles
      clear_counters();
      for (int cycles = 1; cycles <= 3; cycles++) begin
        list.delete();
        for (int i = 0; i < 4 * cycles; i++) begin
          make_burst((i % 4) * 2 + (i / 4) % 2, (i % 4) * 2 + (i / 4) % 2, simple_desc(1 + urand(3), urand(2), 0), burst);
          list.push_back(burst);
        end
        wait_idle("queue setup", 2000);
        mark = sb.log.size();
        @(posedge clk);
        applied = next_apply_tick();
        for (int c = 0; c < cycles; c++) begin
          stim_q.push_back(group_of(4'b1111, list[4 * c].site, list[4 * c + 1].site, list[4 * c + 2].site,
                                    list[4 * c + 3].site));
        end
        wait_idle("queue", 4000);
        if (cycles < 3) begin
          check_log($sformatf("four hits in %0d cycles", cycles), mark, list, 1'b1);
        end else begin
          // The third cycle's last two bursts in descriptor-bank lane order find the queue full
          dprio = hit_priority(applied + 2 - cycle_zero_tick);
          dropped_lane[0] = (dprio + 2) % 4;
          dropped_lane[1] = (dprio + 3) % 4;
          expected.delete();
          for (int i = 0; i < 12; i++) begin
            if (!(i >= 8 && (i - 8 == dropped_lane[0] || i - 8 == dropped_lane[1]))) begin
              expected.push_back(list[i]);
            end
          end
          check_log("four hits in three cycles", mark, expected, 1'b1);
          exp_cnt[CNT_QUEUE_DROPS] += 2;
        end
      end
      check_counters("burst queue", ALL_COUNTERS, values);

      // The bound after an empty burst and behind traffic
      latency_after_empty_burst(worst);
      latency_behind_traffic(worst);
      check_counters("bound cases", ALL_COUNTERS, values);
      $display("FIGURE first_request_cycles %0d", worst);
      if (worst > FIRST_REQUEST_BOUND) begin
        fail($sformatf("first request after %0d cycles, bound %0d", worst, FIRST_REQUEST_BOUND));
      end
      sb.check_instances_complete("pipeline");
      sb.strict_bursts = 1'b0;

      // Interface cases, placed last so that the cases above keep their random choices
      latency_empty_counts();
      latency_shared_pointer();
      latency_contended_start();
      latency_region_boundary();
      latency_upper_va_miss();
      latency_use_read();
      latency_queue_write(1'b0);
      latency_empty_place();
      latency_held_start();
      latency_queue_write(1'b1);

      worst = 0;
      latency_at_limit(worst);
      $display("INFO: first request after %0d cycles at most with the tags in use one under the limit", worst);
    endtask

    // PAIRS IN D1 ORDER
    // Lane with the given rank in the D1 order of a port cycle, the priority lane first
    function automatic int d1_lane(input longint tick, input int rank);
      return (hit_priority(tick - cycle_zero_tick) + rank) % 4;
    endfunction

    function automatic lane_group_t with_lane(input lane_group_t group, input int lane, input logic [63:0] site);
      group.valid[lane] = 1'b1;
      group.sites[64*lane +: 64] = site;
      return group;
    endfunction

    // Two sites of one port cycle, the first ahead in D1 order
    function automatic lane_group_t ordered_pair(input longint tick, input logic [63:0] first,
                                                 input logic [63:0] second);
      lane_group_t group;
      group = '0;
      group = with_lane(group, d1_lane(tick, 0), first);
      return with_lane(group, d1_lane(tick, 1), second);
    endfunction

    // A site with the given VA[47:13] in an unused set of the given trigger bank, with a record
    // for the given pointer. Sites with one VA[47:13] have lines at most 127 apart.
    task make_site_near(input logic [34:0] va_high, input int bank, input logic [9:0] pointer,
                        output burst_t burst);
      logic [10:0] hash;
      for (int tries = 0; tries < 1000; tries++) begin
        hash = {8'(urand(256)), 3'(bank)};
        if (!slot_used[{1'b0, hash}] && !slot_used[{1'b1, hash}]) begin
          break;
        end
      end
      if (slot_used[{1'b0, hash}] || slot_used[{1'b1, hash}]) begin
        fail("no free trigger set for a site nearby");
      end
      slot_used[{1'b0, hash}] = 1'b1;
      burst.site = make_site(bench_asid, va_high, 2'(urand(4)), hash);
      burst.way = 0;
      burst.pointer = pointer;
      burst.desc = '0;
      fw_write(trig_address(0, hash), trigger_record(1'b1, burst.site, pointer));
      define_set(hash);
    endtask

    // Cycles from a port cycle to the first request of a burst logged since a mark
    function automatic int latency_since(input int mark, input logic [9:0] pointer, input longint applied);
      longint first;
      first = first_request_of(mark, pointer);
      return (first < 0) ? 1000 : int'(first - applied);
    endfunction

    // Offset of a region that starts at the given line, from the site line of a burst
    function automatic int offset_to(input burst_t burst, input logic [41:0] line);
      return int'($signed(12'(line - site_line(burst.site))));
    endfunction

    // EMPTY FIRST BURST OF A PAIR
    // The first burst of a cycle has no line, and the second starts at the line that the first
    // would have started at (site line plus the offset, equal in every region). The empty burst
    // holds no line, so the second keeps the bound.
    task latency_after_empty_burst(inout int worst);
      burst_t empty;
      burst_t taker;
      burst_t list [$];
      logic [127:0] desc;
      logic [41:0] first_line;
      longint applied;
      int ranks [4][2];
      int offsets [4];
      int mark;
      int latency;
      lane_group_t group;

      ranks = '{'{0, 1}, '{0, 3}, '{1, 2}, '{2, 3}};
      offsets = '{0, 0, -45, 300};
      for (int trial = 0; trial < 4; trial++) begin
        desc = '0;
        for (int r = 0; r < 8; r++) begin
          desc[16*r +: 16] = region(0, offsets[trial]);
        end
        make_burst(trial, trial, desc, empty);
        first_line = site_line(empty.site) + 42'($signed(12'(offsets[trial])));
        make_site_near(empty.site[47:13], trial + 4, new_pointer(trial + 4), taker);
        taker.desc[15:0] = region(3, offset_to(taker, first_line));
        taker.desc[31:16] = region(1, 1500);
        write_desc(taker.pointer, taker.desc);
        wait_idle("empty first setup", 2000);

        mark = sb.log.size();
        @(posedge clk);
        applied = next_apply_tick();
        group = '0;
        group = with_lane(group, d1_lane(applied, ranks[trial][0]), empty.site);
        group = with_lane(group, d1_lane(applied, ranks[trial][1]), taker.site);
        stim_q.push_back(group);
        wait_idle("empty first", 2000);
        list.delete();
        list.push_back(taker);
        check_log($sformatf("empty first burst, trial %0d", trial), mark, list, 1'b1);
        latency = latency_since(mark, taker.pointer, applied);
        $display("INFO: empty first burst, trial %0d: the second burst's first request after %0d cycles", trial,
                 latency);
        if (latency > FIRST_REQUEST_BOUND) begin
          fail($sformatf("empty first burst, trial %0d: second burst's first request after %0d cycles, bound %0d",
                         trial, latency, FIRST_REQUEST_BOUND));
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    endtask

    // BOUND BEHIND TRAFFIC
    // Four class-0 bursts of 120 lines keep both channels busy, and with L2 returning each
    // credit four cycles after the accept about 14 tags are held. A class-3 site, and then a
    // class-3 pair whose first burst is as long, must still send within the bound, because
    // they are the most useful entries and two tags are free in every cycle.
    task latency_behind_traffic(inout int worst);
      burst_t background [4];
      burst_t lone;
      burst_t leader;
      burst_t trailer;
      burst_t list [$];
      longint applied [2];
      int held [2];
      int latency [3];
      string which [3];
      int mark;

      for (int i = 0; i < 4; i++) begin
        make_burst(i, i, lengths_desc(15, 15, 15, 15, 15, 15, 15, 15, -900 + 300 * i), background[i]);
      end
      make_burst(4, 4, lengths_desc(2, 0, 3, 0, 0, 0, 0, 0, 700), lone);
      make_burst(5, 5, lengths_desc(15, 15, 15, 15, 15, 15, 15, 15, 400), leader);
      make_burst(6, 6, lengths_desc(1, 2, 0, 0, 0, 0, 0, 0, -500), trailer);
      fw_write(use_address(lone.pointer), 64'd12);
      fw_write(use_address(leader.pointer), 64'd12);
      fw_write(use_address(trailer.pointer), 64'd12);
      wait_idle("behind traffic setup", 2000);
      l2_latency = 4;

      mark = sb.log.size();
      @(posedge clk);
      stim_q.push_back(group_of(4'b0011, background[0].site, background[1].site, 64'b0, 64'b0));
      push_idle(1);
      stim_q.push_back(group_of(4'b1100, 64'b0, 64'b0, background[2].site, background[3].site));
      push_idle(30);
      applied[0] = next_apply_tick();
      push_lane(urand(4), lone.site);
      push_idle(25);
      applied[1] = next_apply_tick();
      stim_q.push_back(ordered_pair(applied[1], leader.site, trailer.site));
      for (int k = 0; k < 2; k++) begin
        while (cyc < applied[k]) begin
          @(posedge clk);
        end
        held[k] = sb.outstanding;
      end
      wait_idle("behind traffic", 4000);
      l2_latency = 5;

      list.delete();
      for (int i = 0; i < 4; i++) begin
        list.push_back(background[i]);
      end
      list.push_back(lone);
      list.push_back(leader);
      list.push_back(trailer);
      check_log("behind traffic", mark, list, 1'b1);
      latency[0] = latency_since(mark, lone.pointer, applied[0]);
      latency[1] = latency_since(mark, leader.pointer, applied[1]);
      latency[2] = latency_since(mark, trailer.pointer, applied[1]);
      which = '{"lone site's", "long first burst's", "second burst's"};
      $display("INFO: behind traffic: lone site after %0d cycles with %0d requests at L2, pair after %0d and %0d with %0d",
               latency[0], held[0], latency[1], latency[2], held[1]);
      for (int k = 0; k < 2; k++) begin
        if (held[k] < 6) begin
          fail($sformatf("behind traffic: only %0d requests held by L2 when site %0d was presented", held[k], k));
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (latency[k] > FIRST_REQUEST_BOUND) begin
          fail($sformatf("behind traffic: %s first request after %0d cycles, bound %0d", which[k], latency[k],
                         FIRST_REQUEST_BOUND));
        end
        if (latency[k] > worst) begin
          worst = latency[k];
        end
      end
    endtask

    // EMPTY BURSTS IN THE COUNTERS
    // Empty bursts take their T1 place and are dropped at T2 without a count. A descriptor
    // rewritten to empty while its pointer is live gives a burst that D2 drops as a duplicate,
    // and the live entry still sends the old lines.
    task latency_empty_counts();
      burst_t empty;
      burst_t credit;
      burst_t live;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      int mark;

      sb.strict_bursts = 1'b1;
      make_burst(2, 2, '0, empty);
      make_burst(3, 3, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, 5), credit);
      make_burst(5, 5, lengths_desc(3, 0, 2, 0, 0, 0, 0, 0, -70), live);
      wait_idle("empty counts setup", 2000);
      clear_counters();
      mark = sb.log.size();
      for (int lane = 0; lane < 4; lane++) begin
        push_lane(lane, empty.site);
        push_idle(lane);
      end
      wait_idle("empty counts", 2000);
      if (sb.log.size() != mark) begin
        fail("empty bursts: a descriptor without lines gave a request");
      end
      check_counters("empty bursts", ALL_COUNTERS, values);

      l2_hold = 1'b1;
      push_lane(0, credit.site);
      wait_requests_stop(30, 2000);
      push_lane(1, live.site);
      push_idle(20);
      wait_stimulus();
      write_desc(live.pointer, '0);
      push_lane(2, live.site);
      push_idle(20);
      wait_stimulus();
      l2_hold = 1'b0;
      wait_idle("empty rewrite", 2000);
      exp_cnt[CNT_DUPLICATE_DROPS]++;
      list.delete();
      list.push_back(credit);
      list.push_back(live);
      check_log("empty rewrite", mark, list, 1'b1);
      check_counters("empty rewrite", ALL_COUNTERS, values);
      sb.check_instances_complete("empty rewrite");
      sb.strict_bursts = 1'b0;
    endtask

    // ONE POINTER FROM TWO SITES
    // Two sites in distinct trigger banks name one pointer. In one cycle the two hits meet at
    // D1, so the loser counts in DESC_DROPS and the winner's site line gives the lines. One
    // cycle apart, the later burst is a duplicate at T2.
    task latency_shared_pointer();
      burst_t sites [2];
      burst_t list [$];
      longint values [COUNTER_COUNT];
      longint applied;
      lane_group_t group;
      int ranks [2][2];
      int lead;
      int mark;

      sb.strict_bursts = 1'b1;
      make_burst(0, 6, lengths_desc(2, 0, 1, 0, 0, 0, 0, 0, 30), sites[0]);
      sites[1].site = new_site(4, -1, sites[1].way);
      sites[1].pointer = sites[0].pointer;
      sites[1].desc = sites[0].desc;
      fw_write(trig_address(sites[1].way, site_hash(sites[1].site[63:48], sites[1].site[47:0])),
               trigger_record(1'b1, sites[1].site, sites[1].pointer));
      define_set(site_hash(sites[1].site[63:48], sites[1].site[47:0]));
      wait_idle("shared pointer setup", 2000);
      clear_counters();

      // Same cycle, D1 ranks of the two sites
      ranks = '{'{1, 3}, '{2, 0}};
      for (int trial = 0; trial < 2; trial++) begin
        mark = sb.log.size();
        @(posedge clk);
        applied = next_apply_tick();
        group = '0;
        group = with_lane(group, d1_lane(applied, ranks[trial][0]), sites[0].site);
        group = with_lane(group, d1_lane(applied, ranks[trial][1]), sites[1].site);
        stim_q.push_back(group);
        wait_idle("shared pointer", 2000);
        list.delete();
        list.push_back(sites[(ranks[trial][0] < ranks[trial][1]) ? 0 : 1]);
        check_log($sformatf("one pointer from two sites in one cycle, trial %0d", trial), mark, list, 1'b1);
      end
      check_counters("one pointer from two sites in one cycle", ALL_COUNTERS, values);

      // One cycle apart, each site leading once
      for (int trial = 0; trial < 2; trial++) begin
        lead = trial;
        mark = sb.log.size();
        push_lane(urand(4), sites[lead].site);
        push_lane(urand(4), sites[1 - lead].site);
        wait_idle("shared pointer apart", 2000);
        exp_cnt[CNT_DUPLICATE_DROPS]++;
        list.delete();
        list.push_back(sites[lead]);
        check_log($sformatf("one pointer from two sites a cycle apart, trial %0d", trial), mark, list, 1'b1);
      end
      check_counters("one pointer from two sites a cycle apart", ALL_COUNTERS, values);
      sb.strict_bursts = 1'b0;
    endtask

    // CONTENDED START
    // The taker's first line X is in flight, held by L2 for another burst, so the taker goes
    // to a check port, skips X and starts with its second line, in cycle 12 at the earliest.
    // The taker comes alone and then second in a pair.
    task latency_contended_start();
      burst_t holder;
      burst_t taker;
      burst_t partner;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [41:0] line_x;
      longint applied;
      int latency;
      int mark;

      make_burst(1, 1, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 20), holder);
      line_x = site_line(holder.site) + 42'(21);
      make_site_near(holder.site[47:13], 6, new_pointer(6), taker);
      taker.desc[15:0] = region(3, offset_to(taker, line_x));
      taker.desc[31:16] = region(1, 1500);
      write_desc(taker.pointer, taker.desc);
      make_burst(2, 3, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 600), partner);
      wait_idle("contended start setup", 2000);
      clear_counters();

      for (int trial = 0; trial < 2; trial++) begin
        mark = sb.log.size();
        l2_hold = 1'b1;
        push_lane(urand(4), holder.site);
        wait_requests_stop(20, 2000);
        @(posedge clk);
        applied = next_apply_tick();
        if (trial == 0) begin
          push_lane(urand(4), taker.site);
        end else begin
          stim_q.push_back(ordered_pair(applied, partner.site, taker.site));
        end
        wait_requests_stop(30, 2000);
        l2_hold = 1'b0;
        wait_idle("contended start", 2000);
        exp_cnt[CNT_SKIPPED]++;
        list.delete();
        list.push_back(holder);
        list.push_back(taker);
        if (trial == 1) begin
          list.push_back(partner);
        end
        check_log($sformatf("contended start, trial %0d", trial), mark, list, 1'b0);
        latency = latency_since(mark, taker.pointer, applied);
        $display("INFO: contended start, trial %0d: first request after %0d cycles", trial, latency);
        if (latency < 12) begin
          fail($sformatf("contended start, trial %0d: first request after %0d cycles with the first line in flight, 12 at the earliest",
                         trial, latency));
        end
        if (log_count_line(mark, line_x) != 1) begin
          fail($sformatf("contended start, trial %0d: line X requested %0d times", trial, log_count_line(mark, line_x)));
        end
      end
      check_counters("contended start", ALL_COUNTERS, values);
    endtask

    // REGION BOUNDARIES
    // A lone burst on an idle block sends the first line of each region after the first two
    // cycles after the last line of the region before.
    task latency_region_boundary();
      burst_t burst;
      burst_t list [$];
      logic [41:0] lines [$];
      int region_of [$];
      longint sent [$];
      int mark;
      int gap;

      sb.strict_bursts = 1'b1;
      make_burst(7, 7, lengths_desc(3, 2, 0, 1, 2, 0, 0, 4, -150), burst);
      expand(burst.desc, site_line(burst.site), lines);
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < region_length(burst.desc, r); k++) begin
          region_of.push_back(r);
        end
      end
      wait_idle("region boundary setup", 2000);
      mark = sb.log.size();
      push_lane(urand(4), burst.site);
      wait_idle("region boundary", 2000);
      list.push_back(burst);
      check_log("region boundary", mark, list, 1'b1);
      for (int i = mark; i < sb.log.size(); i++) begin
        if (sb.log[i].pointer == burst.pointer) begin
          sent.push_back(sb.log[i].cycle);
        end
      end
      if (sent.size() != lines.size()) begin
        fail($sformatf("region boundary: %0d requests for %0d lines", sent.size(), lines.size()));
      end else begin
        for (int k = 1; k < lines.size(); k++) begin
          if (region_of[k] != region_of[k - 1]) begin
            gap = int'(sent[k] - sent[k - 1]);
            $display("INFO: region boundary: region %0d starts %0d cycles after region %0d", region_of[k], gap,
                     region_of[k - 1]);
            if (gap != 2) begin
              fail($sformatf("region boundary: first line of region %0d %0d cycles after the last line of region %0d, expected 2",
                             region_of[k], gap, region_of[k - 1]));
            end
          end
        end
      end
      sb.strict_bursts = 1'b0;
    endtask

    // VA[47:13] MISS
    // Sites that hash to the set of two valid records and match them in ASID and VA[1:0],
    // but differ in one bit of VA[47:13], must miss. VA[12:2] follows from the hash.
    task latency_upper_va_miss();
      burst_t records [2];
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [10:0] hash;
      logic [34:0] va_high;
      logic [1:0] va_low;
      logic [63:0] probe;
      int probes;
      int mark;

      sb.strict_bursts = 1'b1;
      for (int tries = 0; tries < 1000; tries++) begin
        hash = {8'(urand(256)), 3'd3};
        if (!slot_used[{1'b0, hash}] && !slot_used[{1'b1, hash}]) begin
          break;
        end
      end
      if (slot_used[{1'b0, hash}] || slot_used[{1'b1, hash}]) begin
        fail("no free trigger set for the VA[47:13] case");
      end
      va_high = {7'(urand(128)), 22'(site_serial + 20480), 6'(urand(64))};
      site_serial++;
      va_low = 2'(urand(4));
      for (int w = 0; w < 2; w++) begin
        slot_used[{w[0], hash}] = 1'b1;
        records[w].site = make_site(bench_asid, (w == 0) ? va_high : va_high ^ (35'(1) << 20), va_low, hash);
        records[w].way = w;
        records[w].pointer = new_pointer(2 + w);
        records[w].desc = lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 40 + 10 * w);
        fw_write(trig_address(w, hash), trigger_record(1'b1, records[w].site, records[w].pointer));
        write_desc(records[w].pointer, records[w].desc);
      end
      wait_idle("VA[47:13] setup", 2000);
      clear_counters();

      // Every bit against each record. The records differ in bit 20, so a probe one bit from a
      // record in bit 20 is the other record, whose own burst below shows that bit compared.
      mark = sb.log.size();
      probes = 0;
      for (int w = 0; w < 2; w++) begin
        for (int b = 0; b < 35; b++) begin
          if (b == 20) begin
            continue;
          end
          probe = make_site(bench_asid, records[w].site[47:13] ^ (35'(1) << b), va_low, hash);
          if (site_hash(probe[63:48], probe[47:0]) != hash) begin
            fail("VA[47:13] case: probe left its set");
          end
          push_lane(probes % 4, probe);
          push_idle(1);
          probes++;
        end
      end
      wait_idle("VA[47:13] probes", 2000);
      if (sb.log.size() != mark) begin
        fail($sformatf("VA[47:13] miss: %0d requests for sites that differ from the records in VA[47:13]",
                       sb.log.size() - mark));
      end
      check_counters("VA[47:13] miss", ALL_COUNTERS, values);

      mark = sb.log.size();
      push_lane(urand(4), records[0].site);
      push_idle(20);
      push_lane(urand(4), records[1].site);
      wait_idle("VA[47:13] records", 2000);
      list.push_back(records[0]);
      list.push_back(records[1]);
      check_log("VA[47:13] records", mark, list, 1'b1);
      check_counters("VA[47:13] records", ALL_COUNTERS, values);
      sb.strict_bursts = 1'b0;
    endtask

    // USE READ AT T1
    // Four hits a cycle for many cycles keep the burst queue full, and T1 takes two bursts a
    // cycle from it, so two bursts a cycle are dropped. A USE read made while the queue stays
    // full takes one T1 place and drops exactly one burst more. Its cycle is not seen, so the
    // bursts sent must match the T1 order for one cycle within the read.
    function automatic int t1_outcome(input int groups, input int place_cycle, ref bit kept [$]);
      int queue [$];
      int order [$];
      int drops;
      kept.delete();
      for (int i = 0; i < 4 * groups; i++) begin
        kept.push_back(1'b0);
      end
      drops = 0;
      for (int c = 0; c < groups + 8; c++) begin
        order = queue;
        if (c < groups) begin
          for (int r = 0; r < 4; r++) begin
            order.push_back(4 * c + r);
          end
        end
        for (int k = 0; k < ((c == place_cycle) ? 1 : 2) && order.size() > 0; k++) begin
          kept[order.pop_front()] = 1'b1;
        end
        queue.delete();
        foreach (order[i]) begin
          if (queue.size() < BURST_QUEUE_DEPTH) begin
            queue.push_back(order[i]);
          end else begin
            drops++;
          end
        end
      end
      return drops;
    endfunction

    task latency_use_read();
      burst_t bursts [$];
      burst_t burst;
      longint values [COUNTER_COUNT];
      logic [9:0] probe;
      lane_group_t group;
      longint applied;
      longint request_seen;
      longint ack_seen;
      bit sent [$];
      bit kept [$];
      int drops;
      int missing;
      int matched;
      int mark;
      int groups;

      groups = 40;
      for (int g = 0; g < groups; g++) begin
        for (int r = 0; r < 4; r++) begin
          make_burst(2 * r + g % 2, 2 * r + (g / 2) % 2, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 40), burst);
          bursts.push_back(burst);
        end
      end
      probe = new_pointer(-1);
      fw_write(use_address(probe), 64'd6);
      l2_latency = 4;
      wait_idle("USE read setup", 2000);
      clear_counters();

      mark = sb.log.size();
      @(posedge clk);
      applied = next_apply_tick();
      for (int g = 0; g < groups; g++) begin
        group = '0;
        for (int r = 0; r < 4; r++) begin
          group = with_lane(group, d1_lane(applied + g, r), bursts[4 * g + r].site);
        end
        stim_q.push_back(group);
      end
      while (cyc < applied + 10) begin
        @(posedge clk);
      end
      request_seen = -1;
      ack_seen = -1;
      fork
        fw_check(use_address(probe));
        while (ack_seen < 0) begin
          @(posedge clk);
          if (request_seen < 0 && reg_req === 1'b1) begin
            request_seen = cyc;
          end
          if (reg_ack === 1'b1) begin
            ack_seen = cyc;
          end
        end
      join
      wait_idle("USE read", 4000);
      l2_latency = 5;

      // T1 cycles of the queue kept full, counted from the T1 cycle of the first group
      $display("INFO: USE read: reg_req seen in cycle %0d, reg_ack in cycle %0d, queue full in T1 cycles 6 to %0d",
               request_seen - applied, ack_seen - applied, groups + 5);
      if (request_seen - 2 < applied + 6 || ack_seen > applied + groups + 5) begin
        fail($sformatf("USE read: the read (cycles %0d to %0d) did not fall while the queue was full (6 to %0d)",
                       request_seen - applied, ack_seen - applied, groups + 5));
      end
      read_counters(values);
      drops = t1_outcome(groups, int'(request_seen - applied) - 8, kept);
      expect_counter(values, "USE read", CNT_QUEUE_DROPS, drops);
      expect_counter(values, "USE read", CNT_DUPLICATE_DROPS, 0);
      foreach (bursts[i]) begin
        sent.push_back(log_count_pointer(mark, bursts[i].pointer) > 0);
      end
      matched = -1;
      for (int u = int'(request_seen - applied) - 8; u <= int'(ack_seen - applied) - 6 && matched < 0; u++) begin
        bit subset;
        void'(t1_outcome(groups, u, kept));
        subset = 1'b1;
        missing = 0;
        foreach (sent[i]) begin
          if (sent[i] && !kept[i]) begin
            subset = 1'b0;
          end
          if (!sent[i] && kept[i]) begin
            missing++;
          end
        end
        if (subset && missing == values[CNT_ENTRY_DROPS] + values[CNT_REPLACED]) begin
          matched = u;
        end
      end
      if (matched < 0) begin
        fail("USE read: the bursts sent match the T1 order for no cycle of the read");
      end else begin
        $display("INFO: USE read: %0d queue drops, the bursts sent match a T1 place taken in T1 cycle %0d", drops,
                 matched + 6);
      end
    endtask

    // USE WRITE AND CLEARED ENABLE AGAINST A FULL QUEUE
    // The traffic of the USE read case. A USE write takes no T1 place, so the queue drops and
    // the bursts sent are those of no firmware access. A CONTROL write of 0 takes effect in some
    // cycle of the access. The groups looked up before it go on from the pipeline and the queue
    // in T1 order, and the later groups are neither looked up nor counted.
    burst_t queue_bursts [$];

    task latency_queue_write(input bit control);
      burst_t burst;
      longint values [COUNTER_COUNT];
      logic [9:0] probe;
      lane_group_t group;
      longint applied;
      longint request_seen;
      longint ack_seen;
      bit kept [$];
      bit sent;
      int groups;
      int enabled;
      int earliest;
      int latest;
      int drops;
      int missing;
      int mark;
      string phase;

      phase = control ? "enable cleared in flight" : "USE write";
      groups = 40;
      for (int g = queue_bursts.size() / 4; g < groups; g++) begin
        for (int r = 0; r < 4; r++) begin
          make_burst(2 * r + g % 2, 2 * r + (g / 2) % 2, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 40), burst);
          queue_bursts.push_back(burst);
        end
      end
      probe = new_pointer(-1);
      set_enable(1'b1);
      l2_latency = 4;
      wait_idle({phase, " setup"}, 2000);
      clear_counters();

      mark = sb.log.size();
      @(posedge clk);
      applied = next_apply_tick();
      for (int g = 0; g < groups; g++) begin
        group = '0;
        for (int r = 0; r < 4; r++) begin
          group = with_lane(group, d1_lane(applied + g, r), queue_bursts[4 * g + r].site);
        end
        stim_q.push_back(group);
      end
      while (cyc < applied + (control ? 8 : 10)) begin
        @(posedge clk);
      end
      request_seen = -1;
      ack_seen = -1;
      fork
        if (control) begin
          set_enable(1'b0);
        end else begin
          fw_write(use_address(probe), 64'd9);
        end
        while (ack_seen < 0) begin
          @(posedge clk);
          if (request_seen < 0 && reg_req === 1'b1) begin
            request_seen = cyc;
          end
          if (reg_ack === 1'b1) begin
            ack_seen = cyc;
          end
        end
      join
      wait_idle(phase, 4000);
      l2_latency = 5;
      read_counters(values);

      // Groups whose L1 cycle is before reg_req are looked up, and those after reg_ack are not
      earliest = int'(request_seen - applied) - 2;
      latest = int'(ack_seen - applied);
      $display("INFO: %s: reg_req seen in cycle %0d, reg_ack in cycle %0d, %0d lookups", phase,
               request_seen - applied, ack_seen - applied, values[CNT_LOOKUPS]);
      if (control) begin
        enabled = int'(values[CNT_LOOKUPS] / 4);
        if (values[CNT_LOOKUPS] % 4 != 0 || enabled < earliest || enabled > latest) begin
          fail($sformatf("%s: LOOKUPS is %0d, expected four for each of the first %0d to %0d groups", phase,
                         values[CNT_LOOKUPS], earliest, latest));
        end
        if (earliest < 10) begin
          fail($sformatf("%s: reg_req rose in cycle %0d, before the queue was surely full", phase,
                         request_seen - applied));
        end
        expect_counter(values, phase, CNT_HITS, values[CNT_LOOKUPS]);
      end else begin
        enabled = groups;
        if (request_seen - 2 < applied + 6 || ack_seen > applied + groups + 5) begin
          fail($sformatf("%s: the write (cycles %0d to %0d) did not fall while the queue was full (6 to %0d)", phase,
                         request_seen - applied, ack_seen - applied, groups + 5));
        end
        expect_counter(values, phase, CNT_LOOKUPS, 4 * groups);
      end
      drops = t1_outcome(enabled, -1, kept);
      expect_counter(values, phase, CNT_QUEUE_DROPS, drops);
      expect_counter(values, phase, CNT_DUPLICATE_DROPS, 0);
      expect_counter(values, phase, CNT_LOOKUP_DROPS, 0);
      expect_counter(values, phase, CNT_DESC_DROPS, 0);
      missing = 0;
      foreach (queue_bursts[i]) begin
        sent = log_count_pointer(mark, queue_bursts[i].pointer) > 0;
        if (sent && (i >= 4 * enabled || !kept[i])) begin
          fail($sformatf("%s: burst %0d of group %0d sent, which T1 did not take", phase, queue_bursts[i].pointer, i / 4));
        end
        if (!sent && i < 4 * enabled && kept[i]) begin
          missing++;
        end
      end
      if (missing != values[CNT_ENTRY_DROPS] + values[CNT_REPLACED]) begin
        fail($sformatf("%s: %0d bursts taken at T1 sent nothing, ENTRY_DROPS and REPLACED give %0d", phase, missing,
                       values[CNT_ENTRY_DROPS] + values[CNT_REPLACED]));
      end
      $display("INFO: %s: %0d groups looked up, %0d queue drops", phase, enabled, drops);
      clear_counters();
    endtask

    // EMPTY BURSTS AT T1
    // Three cycles of four hits, the first two bursts of the first cycle in T1 order without a
    // line. They take the two T1 places of that cycle, so the queue fills as with bursts that
    // have lines and the last two bursts of the third cycle are dropped.
    task latency_empty_place();
      burst_t bursts [$];
      burst_t burst;
      burst_t expected [$];
      longint values [COUNTER_COUNT];
      lane_group_t group;
      longint applied;
      bit kept [$];
      int drops;
      int mark;

      for (int i = 0; i < 12; i++) begin
        make_burst(2 * (i % 4) + (i / 4) % 2, 2 * (i % 4) + (i / 8), (i < 2) ? 128'b0 : lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 60),
                   burst);
        bursts.push_back(burst);
      end
      wait_idle("empty place setup", 2000);
      clear_counters();

      mark = sb.log.size();
      @(posedge clk);
      applied = next_apply_tick();
      for (int g = 0; g < 3; g++) begin
        group = '0;
        for (int r = 0; r < 4; r++) begin
          group = with_lane(group, d1_lane(applied + g, r), bursts[4 * g + r].site);
        end
        stim_q.push_back(group);
      end
      wait_idle("empty place", 2000);
      drops = t1_outcome(3, -1, kept);
      for (int i = 2; i < 12; i++) begin
        if (kept[i]) begin
          expected.push_back(bursts[i]);
        end
      end
      check_log("empty place", mark, expected, 1'b1);
      read_counters(values);
      expect_counter(values, "empty place", CNT_QUEUE_DROPS, drops);
      expect_counter(values, "empty place", CNT_DUPLICATE_DROPS, 0);
      expect_counter(values, "empty place", CNT_ENTRY_DROPS, 0);
      expect_counter(values, "empty place", CNT_HITS, 12);
    endtask

    // START BEHIND A CHECKED LINE
    // A lone burst H of fifteen lines is run alone first, to find the cycle G of its site in
    // which it grants its last line X. A taker that starts at X is then presented G - 7 cycles
    // after H, so that H grants X in the taker's T2 cycle and X is a checked line of H when the
    // taker is checked. The taker waits, skips X once H has sent it, and its first request
    // comes in cycle 12 or later.
    task latency_held_start();
      burst_t holder;
      burst_t taker;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [41:0] line_x;
      longint applied;
      longint taker_site;
      longint granted;
      int alone;
      int latency;
      int mark;
      string phase;

      phase = "held start";
      make_burst(5, 5, lengths_desc(15, 0, 0, 0, 0, 0, 0, 0, 30), holder);
      line_x = site_line(holder.site) + 42'(30 + 14);
      make_site_near(holder.site[47:13], 6, new_pointer(6), taker);
      taker.desc[15:0] = region(2, offset_to(taker, line_x));
      taker.desc[31:16] = region(1, 1500);
      write_desc(taker.pointer, taker.desc);
      wait_idle({phase, " setup"}, 2000);

      for (int run = 0; run < 2; run++) begin
        clear_counters();
        mark = sb.log.size();
        @(posedge clk);
        applied = next_apply_tick();
        push_lane(0, holder.site);
        if (run == 1) begin
          taker_site = applied + alone - 7;
          push_idle(alone - 8);
          push_lane(1, taker.site);
        end
        wait_idle(phase, 2000);
        granted = -1;
        for (int i = mark; i < sb.log.size(); i++) begin
          if (sb.log[i].pointer == holder.pointer && sb.log[i].line == line_x) begin
            granted = sb.log[i].cycle - 1;
          end
        end
        if (run == 0) begin
          alone = int'(granted - applied);
          if (alone < 16) begin
            fail($sformatf("%s: H alone granted X in cycle %0d of its site, 16 or later expected", phase, alone));
            alone = 16;
          end
        end
      end

      list.push_back(holder);
      list.push_back(taker);
      check_log(phase, mark, list, 1'b0);
      latency = latency_since(mark, taker.pointer, taker_site);
      $display("INFO: %s: H grants X in cycle %0d of its site alone, in cycle %0d of the taker with it, the taker's first request after %0d cycles",
               phase, alone, granted - taker_site, latency);
      if (granted != taker_site + 7) begin
        fail($sformatf("%s: H granted X in cycle %0d of the taker, expected 7, so the case is undecided", phase,
                       granted - taker_site));
      end
      if (latency < 12) begin
        fail($sformatf("%s: first request after %0d cycles with the first line held as a checked line, 12 at the earliest",
                       phase, latency));
      end
      if (log_count_line(mark, line_x) != 1) begin
        fail($sformatf("%s: line X requested %0d times", phase, log_count_line(mark, line_x)));
      end
      read_counters(values);
      expect_counter(values, phase, CNT_SKIPPED, 1);
      expect_counter(values, phase, CNT_REQUESTS, 15 + 2);
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      burst_t sites [64];
      logic [127:0] patterns [16];
      longint values [COUNTER_COUNT];
      longint start;
      longint accepted_bursts;
      int traffic_cycles;
      int log_index;
      int window;
      real lookups_per_cycle;
      real requests_per_cycle;
      hit_group_t hits;
      logic [9:0] pending_hits [$];

      default_l2();
      l2_latency = 4;
      set_enable(1'b1);

      // Region mixes: single lines, odd lengths, unused regions between used ones, full regions
      patterns[0] = lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 3);
      patterns[1] = lengths_desc(15, 15, 0, 0, 0, 0, 0, 0, -100);
      patterns[2] = lengths_desc(3, 0, 7, 0, 5, 0, 0, 0, 40);
      patterns[3] = lengths_desc(1, 1, 1, 1, 1, 1, 1, 1, 7);
      patterns[4] = lengths_desc(13, 0, 0, 0, 0, 0, 0, 0, -33);
      patterns[5] = lengths_desc(7, 9, 0, 0, 0, 0, 0, 0, 120);
      patterns[6] = lengths_desc(15, 0, 0, 0, 0, 0, 0, 1, -500);
      patterns[7] = lengths_desc(1, 0, 3, 0, 0, 0, 0, 1, 64);
      patterns[8] = lengths_desc(11, 3, 0, 0, 0, 0, 0, 0, 9);
      patterns[9] = lengths_desc(2, 2, 2, 1, 5, 5, 0, 0, -7);
      patterns[10] = lengths_desc(9, 0, 0, 0, 0, 0, 0, 0, 300);
      patterns[11] = lengths_desc(1, 3, 5, 7, 0, 0, 0, 0, 1);
      patterns[12] = lengths_desc(0, 0, 0, 0, 1, 0, 0, 0, 11);
      patterns[13] = lengths_desc(3, 3, 3, 3, 3, 3, 0, 0, -1000);
      patterns[14] = lengths_desc(9, 0, 0, 0, 0, 0, 1, 15, 50);
      patterns[15] = lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, -1);

      // Each group of four sites uses four trigger banks and four descriptor banks
      for (int g = 0; g < 16; g++) begin
        for (int l = 0; l < 4; l++) begin
          make_burst((g + 2 * l) % 8, (g + 2 * l + 1) % 8, patterns[(g * 4 + l * 5) % 16], sites[g * 4 + l]);
        end
      end
      wait_idle("workload setup", 4000);
      clear_counters();

      traffic_cycles = 5000;
      @(posedge clk);
      start = next_apply_tick();
      window_start = start + 600;
      window_end = start + traffic_cycles;
      accepted_in_window = 0;
      for (int t = 0; t < traffic_cycles; t++) begin
        int g;
        g = t % 16;
        stim_q.push_back(group_of(4'b1111, sites[g * 4].site, sites[g * 4 + 1].site, sites[g * 4 + 2].site,
                                  sites[g * 4 + 3].site));
      end

      // Prefetch hits come back for every fourth descriptor, some time after the notice
      log_index = sb.log.size();
      while (stim_q.size() > 0) begin
        @(posedge clk);
        while (log_index < sb.log.size()) begin
          if (sb.log[log_index].pointer[3:2] == 2'b00) begin
            pending_hits.push_back(sb.log[log_index].pointer);
          end
          log_index++;
        end
        if (hit_q.size() < 40) begin
          hits.valid = '0;
          hits.ids = '0;
          for (int i = 0; i < 2; i++) begin
            if (pending_hits.size() > 0 && urand(4) != 0) begin
              hits.valid[i] = 1'b1;
              hits.ids[10 * i +: 10] = pending_hits.pop_front();
            end
          end
          hit_q.push_back(hits);
        end
      end
      wait_idle("workload", 20000);

      check_counters("workload", FRONT_COUNTERS, values);
      accepted_bursts = values[CNT_HITS] - values[CNT_DESC_DROPS] - values[CNT_QUEUE_DROPS]
                        - values[CNT_DUPLICATE_DROPS] - values[CNT_ENTRY_DROPS];
      $display("INFO: workload bursts accepted %0d, instances seen %0d, queue drops %0d, duplicates %0d, entry drops %0d, replaced %0d, skipped %0d",
               accepted_bursts, sb.new_instances, values[CNT_QUEUE_DROPS], values[CNT_DUPLICATE_DROPS],
               values[CNT_ENTRY_DROPS], values[CNT_REPLACED], values[CNT_SKIPPED]);
      if (accepted_bursts < sb.new_instances) begin
        fail($sformatf("counters account for %0d accepted bursts, %0d were seen issuing", accepted_bursts,
                       sb.new_instances));
      end
      if (values[CNT_REPLACED] + values[CNT_RETIRED_AGE] > accepted_bursts) begin
        fail("more entries replaced or retired than bursts accepted");
      end

      window = int'(window_end - window_start);
      lookups_per_cycle = real'(values[CNT_LOOKUPS]) / real'(traffic_cycles);
      requests_per_cycle = real'(accepted_in_window) / real'(window);
      $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
      $display("FIGURE l2_requests_per_cycle %0.3f", requests_per_cycle);
      $display("FIGURE steady_start_ns %0.1f", real'(window_start) * clk_period_ns);
      $display("FIGURE steady_end_ns %0.1f", real'(window_end) * clk_period_ns);
      if (lookups_per_cycle < 4.0) begin
        fail($sformatf("lookups per cycle %0.3f below 4.0", lookups_per_cycle));
      end
      if (requests_per_cycle < 2.0) begin
        fail($sformatf("L2 requests per cycle %0.3f below 2.0", requests_per_cycle));
      end

      limit_workload(sites, 8);
      limit_workload(sites, 2);
    endtask

    // RANDOM SITES WITH BANK CONFLICTS AND LANE PRIORITY
    task test_conflicts();
      burst_t pool [$];
      burst_t burst;
      logic [63:0] misses [$];
      logic [63:0] lane_site [4];
      longint values [COUNTER_COUNT];
      longint presented;
      longint accepted_bursts;
      int cycles;
      int way;
      int periods [5] = '{1, 2, 3, 4, 8};
      int period;
      int window;
      int wait_here;
      int longest;
      longint earliest;
      longint start;
      longint hits_before;
      longint hits_after;
      longint model_before;
      longint model_lookups;
      int bursts_before;
      int bursts;
      burst_t shadowed;
      logic [63:0] blocking_miss;
      logic [63:0] miss_lane2;
      logic [63:0] miss_lane3;

      default_l2();
      l2_latency = 5;
      set_enable(1'b1);
      for (int i = 0; i < 40; i++) begin
        make_burst(urand(8), -1, simple_desc(1 + urand(2), urand(2), 0), burst);
        pool.push_back(burst);
      end
      for (int i = 0; i < 16; i++) begin
        misses.push_back(new_site(urand(8), -1, way));
        define_set(site_hash(misses[i][63:48], misses[i][47:0]));
      end
      check_priority_sample();
      clear_counters();

      // Random sites on all four lanes
      cycles = 2000;
      for (int t = 0; t < cycles; t++) begin
        for (int l = 0; l < 4; l++) begin
          lane_site[l] = (urand(10) < 7) ? pool[urand(pool.size())].site : misses[urand(misses.size())];
        end
        stim_q.push_back(group_of(4'b1111, lane_site[0], lane_site[1], lane_site[2], lane_site[3]));
        if (urand(8) == 0) begin
          push_idle(1);
        end
      end
      wait_idle("random sites", 20000);
      check_counters("random sites", FRONT_COUNTERS, values);
      presented = values[CNT_LOOKUPS] + values[CNT_LOOKUP_DROPS];
      accepted_bursts = values[CNT_HITS] - values[CNT_DESC_DROPS] - values[CNT_QUEUE_DROPS]
                        - values[CNT_DUPLICATE_DROPS] - values[CNT_ENTRY_DROPS];
      if (presented != 4 * cycles) begin
        fail($sformatf("lookups and lookup drops add to %0d, %0d lanes were valid", presented, 4 * cycles));
      end
      if (accepted_bursts < sb.new_instances) begin
        fail($sformatf("counters account for %0d accepted bursts, %0d were seen issuing", accepted_bursts,
                       sb.new_instances));
      end
      $display("FIGURE lookup_drop_rate %0.4f", real'(values[CNT_LOOKUP_DROPS]) / real'(presented));
      $display("FIGURE random_lookups_per_cycle %0.3f", real'(values[CNT_LOOKUPS]) / real'(cycles));
      $display("INFO: random sites: %0d lookups, %0d hits, %0d descriptor drops, %0d queue drops, %0d duplicates",
               values[CNT_LOOKUPS], values[CNT_HITS], values[CNT_DESC_DROPS], values[CNT_QUEUE_DROPS],
               values[CNT_DUPLICATE_DROPS]);

      // Repeating fetch groups. The shadowed site on lane 1 shares its trigger bank with a miss
      // on lane 0, so HITS counts exactly the iterations in which lane 1 had the priority.
      blocking_miss = new_site(3, -1, way);
      define_set(site_hash(blocking_miss[63:48], blocking_miss[47:0]));
      make_burst(3, 1, simple_desc(2, 0, 0), shadowed);
      miss_lane2 = new_site(4, -1, way);
      miss_lane3 = new_site(5, -1, way);
      define_set(site_hash(miss_lane2[63:48], miss_lane2[47:0]));
      define_set(site_hash(miss_lane3[63:48], miss_lane3[47:0]));
      foreach (periods[i]) begin
        period = periods[i];
        window = longest_priority_wait(1, period) + 1;
        $display("INFO: fetch group period %0d: lane 1 has the priority at least once in every %0d iterations",
                 period, window);

        // One window from each start cycle modulo 4, so that a priority repeating every four
        // cycles cannot hide the site. Each starts where lane 1 waits longest nearby.
        for (int residue = 0; residue < 4; residue++) begin
          wait_idle("fetch group setup", 2000);
          read_counter(CNT_HITS, hits_before);
          model_before = exp_cnt[CNT_HITS];
          bursts_before = sb.instances_of(shadowed.pointer);
          @(posedge clk);
          earliest = next_apply_tick();
          start = -1;
          longest = -1;
          for (longint tick = earliest; tick < earliest + 1024; tick++) begin
            if ((tick - cycle_zero_tick) % 4 == residue) begin
              wait_here = 0;
              while (wait_here < window && lookup_priority(tick + wait_here * period - cycle_zero_tick) != 1) begin
                wait_here++;
              end
              if (wait_here > longest) begin
                longest = wait_here;
                start = tick;
              end
            end
          end
          push_idle(int'(start - earliest));
          for (int r = 0; r < window; r++) begin
            stim_q.push_back(group_of(4'b1111, blocking_miss, shadowed.site, miss_lane2, miss_lane3));
            push_idle(period - 1);
          end
          wait_idle("fetch group", 4000);
          read_counter(CNT_HITS, hits_after);
          model_lookups = exp_cnt[CNT_HITS] - model_before;
          bursts = sb.instances_of(shadowed.pointer) - bursts_before;
          if (model_lookups == 0) begin
            fail($sformatf("the model gives the site no lookup in %0d iterations of period %0d", window, period));
          end
          if (hits_after == hits_before) begin
            fail($sformatf("site shadowed in a fetch group repeating every %0d cycles was not looked up in %0d iterations from port cycle %0d",
                           period, window, start - cycle_zero_tick));
          end
          if (hits_after - hits_before != model_lookups) begin
            fail($sformatf("fetch group period %0d from port cycle %0d: shadowed site looked up %0d times in %0d iterations, expected %0d",
                           period, start - cycle_zero_tick, hits_after - hits_before, window, model_lookups));
          end
          if (model_lookups > 0 && bursts == 0) begin
            fail($sformatf("fetch group period %0d from port cycle %0d: shadowed site issued no burst", period,
                           start - cycle_zero_tick));
          end
          $display("INFO: fetch group period %0d from port cycle %0d: %0d lookups of the shadowed site (first after %0d iterations), %0d bursts",
                   period, start - cycle_zero_tick, hits_after - hits_before, longest, bursts);
        end
      end
      check_counters("fetch groups", FRONT_COUNTERS, values);
    endtask

    // REGISTER PORT LOAD AND READ-BACK
    task test_registers();
      logic [15:0] addresses [$];
      logic [15:0] addr;
      logic [9:0] pointers [$];
      logic [9:0] pointer;
      logic [9:0] other;
      logic [63:0] value;
      logic [63:0] half0;
      longint values [COUNTER_COUNT];
      longint model_lookups;
      burst_t burst;
      int set;
      logic [15:0] unmapped [12];

      default_l2();

      // Trigger records in every bank and way, first and last set included
      for (int bank = 0; bank < 8; bank++) begin
        for (int way = 0; way < 2; way++) begin
          for (int k = 0; k < 8; k++) begin
            set = (k == 0) ? 0 : (k == 1) ? 255 : urand(256);
            addr = trig_address(way, {set[7:0], bank[2:0]});
            slot_used[addr[11:0]] = 1'b1;
            fw_write(addr, rand64());
            addresses.push_back(addr);
          end
        end
      end
      foreach (addresses[i]) begin
        fw_check(addresses[i]);
      end

      // Descriptors in every bank, first and last row included
      for (int bank = 0; bank < 8; bank++) begin
        for (int k = 0; k < 4; k++) begin
          pointer = {(k == 0) ? 7'd0 : (k == 1) ? 7'd127 : 7'(urand(128)), bank[2:0]};
          pointer_used[pointer] = 1'b1;
          write_desc(pointer, {rand64(), rand64()});
          pointers.push_back(pointer);
        end
      end
      foreach (pointers[i]) begin
        fw_check(desc_address(pointers[i], 0));
        fw_check(desc_address(pointers[i], 1));
      end

      // Staged half: not visible until half 1 arrives, shared by every pointer
      pointer = pointers[3];
      other = pointers[9];
      half0 = rand64();
      fw_write(desc_address(pointer, 0), half0);
      fw_read(desc_address(pointer, 0), value);
      if (value !== tables.desc[pointer][63:0]) begin
        fail($sformatf("a staged half 0 is visible before half 1: %h", value));
      end
      fw_write(desc_address(pointer, 1), rand64());
      fw_check(desc_address(pointer, 0));
      fw_check(desc_address(pointer, 1));
      fw_write(desc_address(other, 1), rand64());
      fw_check(desc_address(other, 0));
      fw_check(desc_address(other, 1));

      // Usefulness counters keep four bits
      for (int i = 0; i < 24; i++) begin
        pointer = 10'(urand(1024));
        fw_write(use_address(pointer), rand64());
        fw_check(use_address(pointer));
      end
      fw_write(use_address(10'd0), 64'hF);
      fw_write(use_address(10'd1023), 64'h5);
      fw_check(use_address(10'd0));
      fw_check(use_address(10'd1023));

      // USE decodes 0x2000 to 0x23FF only, so table writes at the edges of the TRIG and DESC
      // ranges leave the counters alone (CONTROL and counter writes are checked below)
      for (int i = 0; i < 16; i++) begin
        fw_write(use_address(10'(i)), 64'(1 + i % 15));
      end
      fw_write(use_address(10'h0FF), 64'd6);
      fw_write(use_address(10'h3FF), 64'd9);
      fw_write(use_address(10'h200), 64'd11);
      slot_used[12'hFFF] = 1'b1;
      fw_write(trig_address(1, 11'h7FF), rand64() & ~(64'b1 << 63));
      fw_write(trig_address(0, 11'h000), tables.trig[12'h000]);
      write_desc(10'd0, {rand64(), rand64()});
      write_desc(10'd1023, {rand64(), rand64()});
      for (int i = 0; i < 16; i++) begin
        fw_check(use_address(10'(i)));
      end
      fw_check(use_address(10'h0FF));
      fw_check(use_address(10'h3FF));
      fw_check(use_address(10'h200));
      fw_check(trig_address(1, 11'h7FF));
      fw_check(desc_address(10'd0, 0));
      fw_check(desc_address(10'd1023, 1));

      // Control and status
      fw_check(CONTROL_ADDR);
      fw_write(CONTROL_ADDR, '1);
      fw_check(CONTROL_ADDR);
      fw_write(CONTROL_ADDR, 64'h0);
      fw_check(CONTROL_ADDR);
      set_limit(16);
      fw_check(CONTROL_ADDR);
      expect_status("idle", 1'b0, 1'b0, L2_CREDITS);
      fw_write(STATUS_ADDR, 64'hFFFF_FFFF_FFFF_FFFE);
      expect_status("read-only bits written", 1'b0, 1'b0, L2_CREDITS);

      // Counters clear on any write
      check_counters("after load", ALL_COUNTERS, values);
      clear_counters();
      check_counters("after clear", ALL_COUNTERS, values);

      // Unmapped addresses read 0, ignore writes and alias nothing
      unmapped = '{16'h1800, 16'h1FFF, 16'h2400, 16'h2FFF, 16'h300E, 16'h300F, 16'h30FF, 16'h33FF, 16'h3FFF, 16'h4000,
                   16'h8000, 16'hFFFF};
      foreach (unmapped[i]) begin
        fw_write(unmapped[i], rand64());
      end
      foreach (unmapped[i]) begin
        fw_read(unmapped[i], value);
        if (value !== 64'b0) begin
          fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
        end
      end
      fw_check(trig_address(0, 11'd0));
      fw_check(trig_address(1, 11'h7FF));
      fw_check(desc_address(pointers[0], 0));
      fw_check(desc_address(pointers[0], 1));
      for (int i = 0; i < 16; i++) begin
        fw_check(use_address(10'(i)));
      end
      fw_check(use_address(10'h0FF));
      fw_check(use_address(10'h200));
      fw_check(use_address(10'd1023));
      fw_check(CONTROL_ADDR);
      check_counters("after unmapped writes", ALL_COUNTERS, values);

      // Lookups are ignored while the block is disabled
      make_burst(4, 2, simple_desc(2, 0, 0), burst);
      for (int i = 0; i < 60; i++) begin
        stim_q.push_back(group_of(4'b0001 << (i % 4), burst.site, burst.site, burst.site, burst.site));
      end
      wait_idle("disabled", 2000);
      check_counters("disabled", ALL_COUNTERS, values);
      if (values[CNT_LOOKUPS] != 0) begin
        fail("lookups counted while disabled");
      end

      // Firmware accesses take a trigger bank for one cycle: one lookup lost per access
      set_enable(1'b1);
      wait_idle("bank access setup", 2000);
      clear_counters();
      for (int i = 0; i < 6000; i++) begin
        push_lane(0, burst.site);
      end
      wait_cycles(200);
      for (int i = 0; i < 6; i++) begin
        fw_check(trig_address(i % 2, {8'(urand(256)), 3'd4}));
      end
      for (int i = 0; i < 2; i++) begin
        fw_write(addresses[32 + i], tables.trig[addresses[32 + i][11:0]]);
      end
      for (int i = 0; i < 3; i++) begin
        fw_check(trig_address(0, {8'(urand(256)), 3'd5}));
        fw_check(use_address(10'(urand(1024))));
      end
      stim_q.delete();
      wait_idle("trigger bank access", 4000);
      model_lookups = exp_cnt[CNT_LOOKUPS];
      read_counters(values);
      expect_counter(values, "trigger bank access", CNT_LOOKUP_DROPS, 6 + 2 * int'(addresses[32][2:0] == 3'd4 && addresses[33][2:0] == 3'd4)
                     + int'(addresses[32][2:0] == 3'd4 && addresses[33][2:0] != 3'd4)
                     + int'(addresses[32][2:0] != 3'd4 && addresses[33][2:0] == 3'd4));
      expect_counter(values, "trigger bank access", CNT_LOOKUPS, model_lookups - values[CNT_LOOKUP_DROPS]);
      expect_counter(values, "trigger bank access", CNT_HITS, values[CNT_LOOKUPS]);
      expect_counter(values, "trigger bank access", CNT_DESC_DROPS, 0);

      // Descriptor bank: reads and half-1 writes take it, a staged half-0 write does not
      clear_counters();
      for (int i = 0; i < 6000; i++) begin
        push_lane(1, burst.site);
      end
      wait_cycles(200);
      for (int i = 0; i < 5; i++) begin
        fw_check(desc_address({7'(urand(128)), 3'd2}, i % 2));
      end
      pointer = pointers[2 * 4 + 2];
      fw_write(desc_address(pointer, 0), tables.desc[pointer][63:0]);
      fw_write(desc_address(pointer, 1), tables.desc[pointer][127:64]);
      for (int i = 0; i < 3; i++) begin
        fw_check(desc_address({7'(urand(128)), 3'd3}, 0));
      end
      stim_q.delete();
      wait_idle("descriptor bank access", 4000);
      model_lookups = exp_cnt[CNT_LOOKUPS];
      read_counters(values);
      expect_counter(values, "descriptor bank access", CNT_LOOKUP_DROPS, 0);
      expect_counter(values, "descriptor bank access", CNT_LOOKUPS, model_lookups);
      expect_counter(values, "descriptor bank access", CNT_HITS, model_lookups);
      expect_counter(values, "descriptor bank access", CNT_DESC_DROPS, 6);
      if (pointer[2:0] != 3'd2) begin
        fail("bench picked a descriptor outside bank 2");
      end

      // Everything written is still there
      foreach (addresses[i]) begin
        fw_check(addresses[i]);
      end
      foreach (pointers[i]) begin
        fw_check(desc_address(pointers[i], 0));
        fw_check(desc_address(pointers[i], 1));
      end

      status_bits();
      quiet_accesses(burst);
      enable_cleared();
      counters_in_traffic();
      limit_register();
    endtask

    // Undefined bits of CONTROL and STATUS read 0, and a STATUS write with bit 0 at 0 keeps the
    // sticky bit
    task status_bits();
      logic [63:0] value;
      fw_write(CONTROL_ADDR, '1);
      fw_read(CONTROL_ADDR, value);
      if (value !== 64'h1F01) begin
        fail($sformatf("CONTROL reads %h after a write of all ones, expected 1F01", value));
      end
      fw_write(CONTROL_ADDR, 64'hFFFF_FFFF_FFFF_FFFE);
      fw_read(CONTROL_ADDR, value);
      if (value !== 64'h1F00) begin
        fail($sformatf("CONTROL reads %h after a write with bit 0 at 0, expected 1F00", value));
      end
      set_limit(16);
      fw_write(STATUS_ADDR, '1);
      fw_read(STATUS_ADDR, value);
      if (value !== 64'h1000) begin
        fail($sformatf("STATUS reads %h with every tag free, expected 1000", value));
      end
      @(posedge clk);
      inject_q.push_back(4'd9);
      wait_cycles(10);
      fw_read(STATUS_ADDR, value);
      if (value !== 64'h1001) begin
        fail($sformatf("STATUS reads %h after a free-tag return, expected 1001", value));
      end
      fw_write(STATUS_ADDR, 64'hFFFF_FFFF_FFFF_FFFE);
      fw_read(STATUS_ADDR, value);
      if (value !== 64'h1001) begin
        fail($sformatf("STATUS reads %h after a write with bit 0 at 0, expected 1001", value));
      end
      fw_write(STATUS_ADDR, 64'h1);
      fw_read(STATUS_ADDR, value);
      if (value !== 64'h1000) begin
        fail($sformatf("STATUS reads %h after the sticky bit was cleared, expected 1000", value));
      end
    endtask

    // CONTROL, STATUS, counter and USE accesses, a staged half-0 write and an unmapped read
    // among lookups take no bank
    task quiet_accesses(input burst_t burst);
      logic [63:0] value;
      longint values [COUNTER_COUNT];
      longint model_lookups;
      bit sticky;
      bit waiting;
      int free_tags;

      set_enable(1'b1);
      wait_idle("quiet access setup", 2000);
      clear_counters();
      for (int i = 0; i < 3000; i++) begin
        push_lane(2, burst.site);
      end
      wait_cycles(100);
      fw_read(CONTROL_ADDR, value);
      fw_write(CONTROL_ADDR, 64'h1);
      read_status(sticky, waiting, free_tags);
      fw_write(STATUS_ADDR, 64'h1);
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        fw_read(counter_address(i), value);
      end
      fw_write(counter_address(CNT_SKIPPED), 64'h0);
      fw_write(use_address(10'd77), 64'd3);
      fw_check(use_address(10'd77));
      fw_write(desc_address(10'd5, 0), rand64());
      fw_read(16'h4000, value);
      stim_q.delete();
      wait_idle("quiet accesses", 4000);
      model_lookups = exp_cnt[CNT_LOOKUPS];
      read_counters(values);
      expect_counter(values, "quiet accesses", CNT_LOOKUP_DROPS, 0);
      expect_counter(values, "quiet accesses", CNT_DESC_DROPS, 0);
      expect_counter(values, "quiet accesses", CNT_LOOKUPS, model_lookups);
      expect_counter(values, "quiet accesses", CNT_HITS, model_lookups);
    endtask

    // Clearing enable stops new lookups only. A burst waiting at zero credits sends every line,
    // and sites presented after the write are not looked up.
    task enable_cleared();
      burst_t filler;
      burst_t waiting;
      burst_t late;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      int mark;

      set_enable(1'b1);
      make_burst(0, 0, lengths_desc(15, 1, 0, 0, 0, 0, 0, 0, 3), filler);
      make_burst(1, 1, lengths_desc(15, 15, 0, 0, 0, 0, 0, 0, 40), waiting);
      make_burst(2, 2, lengths_desc(3, 0, 0, 0, 0, 0, 0, 0, 90), late);
      wait_idle("enable setup", 2000);
      clear_counters();
      mark = sb.log.size();
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      push_lane(1, waiting.site);
      wait_stimulus();
      wait_cycles(30);
      set_enable(1'b0);
      wait_cycles(10);
      for (int i = 0; i < 8; i++) begin
        push_lane(i % 4, late.site);
        push_idle(3);
      end
      wait_stimulus();
      wait_cycles(30);
      l2_hold = 1'b0;
      wait_idle("enable cleared", 4000);
      list.push_back(filler);
      list.push_back(waiting);
      check_log("enable cleared", mark, list, 1'b1);
      read_counters(values);
      expect_counter(values, "enable cleared", CNT_LOOKUPS, 2);
      expect_counter(values, "enable cleared", CNT_HITS, 2);
      expect_counter(values, "enable cleared", CNT_REQUESTS, 46);
    endtask

    // COUNTER AND STATUS READS IN TRAFFIC
    // A read holds every event at least two cycles before reg_req rose and none after reg_ack.
    // HIT_REPORTS is read while one report a cycle arrives, LOOKUPS while one lookup a cycle
    // misses, and STATUS while a lone burst takes the tags one a cycle with L2 holding them. A
    // lookup is counted at L1, one cycle after the port.
    task counters_in_traffic();
      burst_t burst;
      burst_t taker;
      logic [63:0] probe;
      logic [9:0] pointer;
      logic [63:0] value;
      longint first;
      longint low;
      longint high;
      longint granted_before;
      longint granted_by;
      bit sticky;
      bit waiting;
      int free_tags;
      int events;
      string phase;

      set_enable(1'b1);
      make_burst(4, 4, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 60), burst);
      make_burst(5, 5, lengths_desc(15, 1, 0, 0, 0, 0, 0, 0, 80), taker);
      probe = burst.site ^ (64'b1 << 47);
      pointer = new_pointer(-1);
      events = 100;
      wait_idle("reads in traffic setup", 2000);

      for (int trial = 0; trial < 8; trial++) begin
        phase = $sformatf("read in traffic, trial %0d", trial);
        skip_decay(400);
        fw_write(counter_address((trial % 2) ? CNT_LOOKUPS : CNT_HIT_REPORTS), 64'b0);
        @(posedge clk);
        first = cyc + 1;
        for (int i = 0; i < events; i++) begin
          if (trial % 2) begin
            push_lane(i % 4, probe);
          end else begin
            hit_q.push_back('{valid: 2'b01, ids: {10'b0, pointer}});
          end
        end
        wait_cycles(16 + 3 * trial);
        #(real'(urand(4000)) / 1000.0);
        fw_read(counter_address((trial % 2) ? CNT_LOOKUPS : CNT_HIT_REPORTS), value);

        // Events of port cycle first + i, one cycle later for a lookup
        low = fw_last_request_cycle - 2 - first + 1 - (trial % 2);
        high = fw_last_ack_cycle - first + 1;
        low = (low < 0) ? 0 : (low > events) ? events : low;
        high = (high < 0) ? 0 : (high > events) ? events : high;
        if (longint'(value[31:0]) < low || longint'(value[31:0]) > high || value[63:32] !== 32'b0) begin
          fail($sformatf("%s: %s is %0d with reg_req in cycle %0d of the events, expected %0d to %0d", phase,
                         counter_name((trial % 2) ? CNT_LOOKUPS : CNT_HIT_REPORTS), value, fw_last_request_cycle - first,
                         low, high));
        end
        wait_stimulus();
        wait_cycles(20);
      end

      // Free tags while a lone burst takes them, one a cycle from cycle 8 of its site
      for (int trial = 0; trial < 3; trial++) begin
        phase = $sformatf("STATUS in traffic, trial %0d", trial);
        wait_idle({phase, " setup"}, 2000);
        l2_hold = 1'b1;
        release_budget = 0;
        @(posedge clk);
        first = cyc + 1;
        push_lane(0, taker.site);
        wait_cycles(9 + 3 * trial);
        #(real'(urand(4000)) / 1000.0);
        read_status(sticky, waiting, free_tags);
        granted_before = 0;
        granted_by = 0;
        for (int i = sb.log.size() - 1; i >= 0 && sb.log[i].cycle >= first; i--) begin
          if (sb.log[i].cycle <= fw_last_request_cycle - 1) begin
            granted_before++;
          end
          if (sb.log[i].cycle <= fw_last_ack_cycle + 1) begin
            granted_by++;
          end
        end
        $display("INFO: %s: reg_req in cycle %0d, reg_ack in cycle %0d, %0d free tags, %0d to %0d granted", phase,
                 fw_last_request_cycle - first, fw_last_ack_cycle - first, free_tags, granted_before, granted_by);
        if (free_tags > L2_CREDITS - granted_before || free_tags < L2_CREDITS - granted_by) begin
          fail($sformatf("%s: STATUS shows %0d free tags with reg_req in cycle %0d of the site, expected %0d to %0d", phase,
                         free_tags, fw_last_request_cycle - first, L2_CREDITS - granted_by, L2_CREDITS - granted_before));
        end
        if (granted_before == 0 || granted_before == L2_CREDITS) begin
          fail($sformatf("%s: reg_req rose outside the grants (%0d before it), so the case is undecided", phase,
                         granted_before));
        end
        l2_hold = 1'b0;
      end
      wait_idle("reads in traffic", 2000);
    endtask

    // CREDITS AND BACK-PRESSURE
    task test_credits();
      burst_t list [$];
      burst_t burst;
      burst_t filler;
      burst_t ranked [$];
      int ranked_class [$];
      int ranked_lines [$];
      int order [$];
      int class_grants [4];
      int expected_grants [4];
      int window;
      longint values [COUNTER_COUNT];
      longint accepted_before;
      int mark;

      default_l2();
      set_enable(1'b1);
      consecutive_grants();

      // Scarce credits in usefulness order. Every tag is held, three entries wait (two of class
      // 0, then one of class 3), and L2 then returns one tag a cycle.
      make_burst(0, 0, lengths_desc(15, 1, 0, 0, 0, 0, 0, 0, 3), filler);
      for (int i = 0; i < 3; i++) begin
        make_burst(i + 1, i + 1, lengths_desc(8, (i < 2) ? 4 : 0, 0, 0, 0, 0, 0, 0, 11 + 40 * i), burst);
        ranked.push_back(burst);
        ranked_class.push_back((i < 2) ? 0 : 3);
        ranked_lines.push_back(descriptor_lines(burst.desc));
      end
      fw_write(use_address(ranked[2].pointer), 64'd12);
      wait_idle("scarce credit setup", 2000);
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      foreach (ranked[i]) begin
        push_lane(i + 1, ranked[i].site);
      end
      wait_stimulus();
      wait_cycles(30);
      mark = sb.log.size();
      release_budget = 1000;
      wait_requests_stop(40, 4000);
      release_budget = 0;
      l2_hold = 1'b0;
      wait_idle("scarce credits", 4000);
      check_log("scarce credits", mark, ranked, 1'b1);
      scarce_credit_order(ranked_class, ranked_lines, order);
      window = ranked_lines[2];
      for (int c = 0; c < 4; c++) begin
        class_grants[c] = 0;
        expected_grants[c] = 0;
      end
      for (int k = 0; k < order.size() && mark + k < sb.log.size(); k++) begin
        int granted_class;
        granted_class = -1;
        foreach (ranked[i]) begin
          if (sb.log[mark + k].pointer == ranked[i].pointer) begin
            granted_class = ranked_class[i];
          end
        end
        if (k < window) begin
          if (granted_class >= 0) begin
            class_grants[granted_class]++;
          end
          expected_grants[ranked_class[order[k]]]++;
        end
        if (granted_class != ranked_class[order[k]]) begin
          fail($sformatf("scarce credits: credit %0d went to class %0d, the model gives class %0d", k, granted_class,
                         ranked_class[order[k]]));
        end
      end
      $display("INFO: first %0d scarce credits: class 3 took %0d, class 0 took %0d (model %0d and %0d)", window,
               class_grants[3], class_grants[0], expected_grants[3], expected_grants[0]);
      $display("INFO: the class-3 lines left in cycles %0d to %0d", sb.log[mark].cycle, sb.log[mark + window - 1].cycle);

      l2_latency = 6;
      clear_counters();
      list.delete();
      for (int i = 0; i < 30; i++) begin
        make_burst(i % 8, (i + 3) % 8, simple_desc(2, 2, 0), burst);
        list.push_back(burst);
      end
      wait_idle("credit setup", 2000);

      // One channel held low for hundreds of cycles, then the other, then both at random
      sb.order_check = 1'b0;
      for (int phase = 0; phase < 3; phase++) begin
        mark = sb.log.size();
        ready_mode[0] = (phase == 0) ? 1 : (phase == 2) ? 2 : 0;
        ready_mode[1] = (phase == 1) ? 1 : (phase == 2) ? 2 : 0;
        ready_percent = 55;
        l2_jitter = (phase == 2) ? 6 : 0;
        foreach (list[i]) begin
          push_lane(i % 4, list[i].site);
          push_idle(9);
        end
        wait_cycles(420);
        ready_mode[0] = (phase == 2) ? 2 : 0;
        ready_mode[1] = (phase == 2) ? 2 : 0;
        wait_cycles(200);
        ready_mode[0] = 0;
        ready_mode[1] = 0;
        wait_idle("back-pressure", 4000);
        check_log($sformatf("back-pressure phase %0d", phase), mark, list, 1'b1);
        expect_status("after back-pressure", 1'b0, 1'b0, L2_CREDITS);
      end
      sb.order_check = 1'b1;
      sb.forget_instances();
      l2_jitter = 0;
      check_counters("back-pressure", ALL_COUNTERS, values);

      // Credits at zero: sixteen requests, then one per returned credit
      list.delete();
      for (int i = 0; i < 4; i++) begin
        make_burst(i * 2, i * 2, lengths_desc(5, 5, 0, 0, 0, 0, 0, 0, 10), burst);
        list.push_back(burst);
      end
      wait_idle("zero credit setup", 2000);
      mark = sb.log.size();
      l2_hold = 1'b1;
      foreach (list[i]) begin
        push_lane(i, list[i].site);
      end
      wait_requests_stop(40, 2000);
      if (sb.log.size() - mark != L2_CREDITS) begin
        fail($sformatf("%0d requests with returns held, expected %0d", sb.log.size() - mark, L2_CREDITS));
      end
      expect_status("credits at zero", 1'b0, 1'b0, 0);
      accepted_before = sb.accepted_total;
      wait_cycles(300);
      if (sb.accepted_total != accepted_before) begin
        fail("a request left with no credit");
      end
      for (int i = 0; i < 8; i++) begin
        accepted_before = sb.accepted_total;
        @(posedge clk);
        release_budget = 1;
        wait_cycles(24);
        if (sb.accepted_total != accepted_before + 1) begin
          fail($sformatf("one returned credit gave %0d requests", sb.accepted_total - accepted_before));
        end
      end
      l2_hold = 1'b0;
      wait_idle("zero credits", 4000);
      check_log("credits at zero", mark, list, 1'b1);

      // A return for a free tag sets the sticky bit and adds no credit
      expect_status("before free return", 1'b0, 1'b0, L2_CREDITS);
      @(posedge clk);
      inject_q.push_back(4'd5);
      wait_cycles(10);
      expect_status("free tag returned", 1'b1, 1'b0, L2_CREDITS);
      mark = sb.log.size();
      l2_hold = 1'b1;
      push_lane(0, list[0].site);
      push_lane(1, list[1].site);
      wait_requests_stop(40, 2000);
      if (sb.log.size() - mark != L2_CREDITS) begin
        fail($sformatf("%0d requests after a free-tag return, expected %0d", sb.log.size() - mark, L2_CREDITS));
      end
      l2_hold = 1'b0;
      wait_idle("free return", 4000);
      fw_write(STATUS_ADDR, 64'h1);
      expect_status("sticky cleared", 1'b0, 1'b0, L2_CREDITS);

      // Free-tag return while some tags are out, and two returns in one cycle
      make_burst(7, 5, simple_desc(3, 0, 0), burst);
      wait_idle("partial setup", 2000);
      l2_hold = 1'b1;
      push_lane(2, burst.site);
      wait_requests_stop(40, 2000);
      @(posedge clk);
      inject_q.push_back(4'd12);
      wait_cycles(10);
      expect_status("free tag with three out", 1'b1, 1'b0, L2_CREDITS - 3);
      l2_latency = 0;
      l2_hold = 1'b0;
      wait_idle("partial", 2000);
      expect_status("after two returns in one cycle", 1'b1, 1'b0, L2_CREDITS);
      fw_write(STATUS_ADDR, 64'h1);
      expect_status("sticky cleared again", 1'b0, 1'b0, L2_CREDITS);
      if (sb.free_tag_returns != 2) begin
        fail("bench free-tag return count is off");
      end
      exp_cnt[CNT_SKIPPED] = 0;
      check_counters("credits", ALL_COUNTERS & ~counter_bit(CNT_DUPLICATE_DROPS) & ~counter_bit(CNT_SKIPPED), values);

      scarce_credits_by_entry();
      channel_depth();

      limit_values();
      limit_lowered();
      limit_zero_raised();
      limit_write_at_full_rate();
      limit_one_order();
      limit_free_return();
      limit_two_ready_low();
      waiting_behind_grants();
      chain_beside_last_lines();
    endtask

    // A burst that replaces an entry at T3 waits for check port 2 (interface, Latency and Issue)
    // while the other entries take two grants in nearly every cycle. The grants that are
    // followed by a check of the entry's next line must not keep the new entry from the port:
    // with one-line regions every grant ends a region and leaves nothing to check, and with
    // three-line regions a third of the grants have a next line to check.
    localparam int WAIT_CHECK_BOUND = 40;
    localparam int WAIT_CHECK_BOUND_SHORT = 22;

    task waiting_behind_grants();
      burst_t filler [$];
      burst_t burst;
      burst_t top;
      int first [$];
      int worst;
      int unsent;
      string phase;

      set_limit(16);
      default_l2();
      l2_latency = 1;
      l2_jitter = 5;

      // One-line regions: 48 class-0 sites, one a cycle on lane 0 for 300 cycles, and a class-3
      // site on lane 1 in one of cycles 40 to 47
      for (int i = 0; i < 48; i++) begin
        make_burst(i % 4, 2 + (i % 4), lengths_desc(1, 1, 1, 1, 1, 1, 1, 1, 30 + 3 * i), burst);
        fw_write(use_address(burst.pointer), 64'(0));
        filler.push_back(burst);
      end
      make_burst(5, 1, lengths_desc(15, 5, 0, 0, 0, 0, 0, 0, 500), top);
      fw_write(use_address(top.pointer), 64'(15));
      worst = 0;
      first.delete();
      for (int trial = 0; trial < 12; trial++) begin
        phase = $sformatf("one-line regions, trial %0d", trial);
        waiting_trial(phase, filler, top, 300, 40 + (trial % 8), 20, WAIT_CHECK_BOUND, first);
      end
      // Sites kept up for longer than the class-3 entry lives
      waiting_trial("one-line regions, 1,100 cycles", filler, top, 1100, 44, 20, WAIT_CHECK_BOUND, first);
      unsent = 0;
      foreach (first[k]) begin
        if (first[k] > worst) begin
          worst = first[k];
        end
        if (first[k] < 0) begin
          unsent++;
        end
      end
      $display("FIGURE waiting_first_request_one_line %0d", worst);
      $display("FIGURE waiting_unsent_one_line %0d", unsent);

      // Three-line regions: class-0 bursts of eight regions, one a cycle on lane 0 for 100 cycles,
      // keep the tracker full and stream two grants a cycle, and a class-3 burst in one of cycles
      // 24 to 39 replaces the oldest of them
      filler.delete();
      for (int i = 0; i < 48; i++) begin
        make_burst(i % 4, 2 + (i % 4), lengths_desc(3, 3, 3, 3, 3, 3, 3, 3, 40 + 3 * i), burst);
        fw_write(use_address(burst.pointer), 64'(0));
        filler.push_back(burst);
      end
      make_burst(6, 1, lengths_desc(15, 5, 0, 0, 0, 0, 0, 0, 600), top);
      fw_write(use_address(top.pointer), 64'(15));
      worst = 0;
      first.delete();
      for (int trial = 0; trial < 128; trial++) begin
        phase = $sformatf("three-line regions, trial %0d", trial);
        waiting_trial(phase, filler, top, 100, 24 + (trial % 16), 20, WAIT_CHECK_BOUND_SHORT, first);
      end
      unsent = 0;
      foreach (first[k]) begin
        if (first[k] > worst) begin
          worst = first[k];
        end
        if (first[k] < 0) begin
          unsent++;
        end
      end
      $display("FIGURE waiting_first_request_three_line %0d", worst);
      $display("FIGURE waiting_unsent_three_line %0d", unsent);
    endtask

    // A class-3 burst of eight four-line regions streams beside one-line bursts that wait for
    // check port 2 (interface, Issue): every one-line grant is the last line of its burst and
    // leaves no next line to check, so it must not take port 2, and the class-3 entry, whose
    // only chained checks are at the last line of each region, is granted in consecutive cycles
    // inside every region. The one-line bursts share one wait key (interface, Duplicate lines),
    // so they wait behind the one entry that holds it.
    localparam int CHAIN_TRIALS = 12;

    task chain_beside_last_lines();
      burst_t singles [$];
      burst_t burst;
      burst_t top;
      burst_t list [$];
      logic [34:0] va_high;
      logic [41:0] shared_line;
      logic [41:0] top_line;
      logic [15:0] asid;
      longint resume;
      longint decay_before;
      longint start;
      longint applied;
      longint grants [$];
      int mark;
      int at;
      int bank;
      int apart;
      int places;
      int worst_apart;
      string text;
      string phase;

      set_limit(16);
      default_l2();
      l2_latency = 1;
      l2_jitter = 2;

      // Forty one-line bursts on trigger banks other than 2, each of its own ASID[15:4] with the
      // line, ASID[3:0] and line[19:0] of the others
      va_high = {7'(urand(128)), 19'(site_serial + 24576), 9'b0_0100_0000};
      site_serial++;
      shared_line = {va_high, 7'b0} + 42'(64);
      for (int k = 0; k < 40; k++) begin
        asid = {bench_asid[15:4] ^ 12'(k + 1), bench_asid[3:0]};
        bank = (k % 7 < 2) ? k % 7 : k % 7 + 1;
        make_site_asid(asid, va_high, bank, new_pointer(k % 8), burst);
        burst.desc = '0;
        burst.desc[15:0] = region(1, offset_to(burst, shared_line));
        write_desc(burst.pointer, burst.desc);
        fw_write(use_address(burst.pointer), 64'(0));
        if (site_line(burst.site) + 42'(offset_to(burst, shared_line)) != shared_line) begin
          fail($sformatf("chain beside last lines: one-line burst %0d does not start at line %h", k, shared_line));
        end
        singles.push_back(burst);
      end
      make_burst(2, 5, lengths_desc(4, 4, 4, 4, 4, 4, 4, 4, 300), top);
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < 4; k++) begin
          top_line = site_line(top.site) + 42'(region_offset(top.desc, r) + k);
          if (top_line[19:0] == shared_line[19:0]) begin
            fail($sformatf("chain beside last lines: line %h of the class-3 burst shares the wait key", top_line));
          end
        end
      end

      worst_apart = 0;
      places = 0;
      for (int trial = 0; trial < CHAIN_TRIALS; trial++) begin
        phase = $sformatf("chain beside last lines, trial %0d", trial);
        // The classes must not halve during the trial
        if (cyc + 3000 > next_decay_tick) begin
          resume = next_decay_tick + 40;
          while (cyc < resume) begin
            @(posedge clk);
          end
        end
        decay_before = last_decay_tick;
        fw_write(use_address(top.pointer), 64'(15));
        foreach (singles[k]) begin
          fw_write(use_address(singles[k].pointer), 64'(0));
        end
        wait_idle({phase, " setup"}, 4000);
        mark = sb.log.size();
        at = 7 + 2 * (trial % 5);
        @(posedge clk);
        start = next_apply_tick();
        for (int c = 0; c < 80; c++) begin
          lane_group_t group;
          group.valid = 4'b0;
          group.sites = '0;
          if (c % 2 == 0) begin
            group.valid[1] = 1'b1;
            group.sites[127:64] = singles[c / 2].site;
          end
          if (c == at) begin
            group.valid[3] = 1'b1;
            group.sites[255:192] = top.site;
          end
          stim_q.push_back(group);
        end
        applied = start + at;
        wait_idle(phase, 8000);
        if (last_decay_tick != decay_before) begin
          fail($sformatf("%s: the counters halved in cycle %0d within the trial", phase, last_decay_tick));
          continue;
        end
        list = singles;
        list.push_back(top);
        check_log(phase, mark, list, 1'b1);
        grants.delete();
        for (int i = mark; i < sb.log.size(); i++) begin
          if (sb.log[i].pointer == top.pointer) begin
            grants.push_back(sb.log[i].cycle - applied);
          end
        end
        text = "";
        foreach (grants[k]) begin
          text = {text, $sformatf(" %0d", grants[k])};
        end
        $display("INFO: %s: class-3 requests in cycles%s of its site", phase, text);
        if (grants.size() != 32) begin
          fail($sformatf("%s: the class-3 burst sent %0d lines, expected 32", phase, grants.size()));
          continue;
        end
        // Inside a region each line follows the one before in the next cycle, except the second
        // line of the first region, which waits for the check of its line (interface, Latency)
        for (int r = 0; r < 8; r++) begin
          for (int k = (r == 0) ? 2 : 1; k < 4; k++) begin
            apart = int'(grants[4 * r + k] - grants[4 * r + k - 1]);
            if (apart > worst_apart) begin
              worst_apart = apart;
            end
            if (apart != 1) begin
              places++;
              if (places <= 4) begin
                fail($sformatf("%s: line %0d of region %0d is requested %0d cycles after the line before", phase, k,
                               r, apart));
              end
            end
          end
        end
      end
      if (places > 4) begin
        fail($sformatf("chain beside last lines: %0d lines inside a region not requested in consecutive cycles",
                       places));
      end
      $display("FIGURE chain_region_gaps %0d", places);
      $display("FIGURE chain_region_worst_apart %0d", worst_apart);
    endtask

    // Pushes the filler sites in turn, one a cycle on lane 0 for `cycles` cycles, and the top
    // site on lane 1 in cycle `at`. The top burst must send its first request by cycle `bound`
    // of its site, and all its lines. The trial's first-request cycle, or -1 for none, goes to
    // `first`.
    task waiting_trial(input string phase, input burst_t filler [$], input burst_t top, input int cycles, input int at,
                       input int top_lines, input int bound, ref int first [$]);
      longint resume;
      longint decay_before;
      longint start;
      longint applied;
      longint request;
      int mark;
      int earlier;
      lane_group_t group;

      // The classes must not halve during the trial
      if (cyc + cycles + 3000 > next_decay_tick) begin
        resume = next_decay_tick + 40;
        while (cyc < resume) begin
          @(posedge clk);
        end
      end
      decay_before = last_decay_tick;
      fw_write(use_address(top.pointer), 64'(15));
      wait_idle({phase, " setup"}, 4000);
      mark = sb.log.size();
      @(posedge clk);
      start = next_apply_tick();
      for (int k = 0; k < cycles; k++) begin
        group.valid = 4'b0001;
        group.sites = '0;
        group.sites[63:0] = filler[k % filler.size()].site;
        if (k == at) begin
          group.valid[1] = 1'b1;
          group.sites[127:64] = top.site;
        end
        stim_q.push_back(group);
      end
      if (at >= cycles) begin
        push_idle(at - cycles);
        push_lane(1, top.site);
      end
      applied = start + at;
      wait_idle(phase, 8000);
      if (last_decay_tick != decay_before) begin
        fail($sformatf("%s: the counters halved in cycle %0d within the trial", phase, last_decay_tick));
        return;
      end
      request = first_request_of(mark, top.pointer);
      earlier = 0;
      for (int k = mark; k < sb.log.size() && sb.log[k].cycle < request; k++) begin
        earlier++;
      end
      if (request < 0) begin
        fail($sformatf("%s: the class-3 burst sent no request", phase));
        first.push_back(-1);
        return;
      end
      first.push_back(int'(request - applied));
      $display("INFO: %s: class-3 first request in cycle %0d of its site, %0d requests of the trial before it", phase,
               request - applied, earlier);
      if (request - applied > bound) begin
        fail($sformatf("%s: the class-3 burst's first request is in cycle %0d of its site, bound %0d", phase,
                       request - applied, bound));
      end
      if (log_count_pointer(mark, top.pointer) != top_lines) begin
        fail($sformatf("%s: the class-3 burst sent %0d lines, expected %0d", phase, log_count_pointer(mark, top.pointer),
                       top_lines));
      end
    endtask

    // Scarce credits shared by several entries of each class. With one return a cycle every
    // credit goes to the entry of the model's order, and with two a cycle the two most useful
    // entries with lines left take one line each in every cycle.
    task scarce_credit_trial(input string phase, input int classes [$], input int lengths [$], input bit two_a_cycle);
      burst_t filler;
      burst_t burst;
      burst_t ranked [$];
      burst_t list [$];
      int order [$];
      int first [$];
      int second [$];
      int start;
      int mark;
      int position;
      longint values [COUNTER_COUNT];
      longint cycle;
      int seen [$];
      int wanted [$];
      int total;
      longint resume;
      longint decay_before;

      // The classes must not halve between the USE writes and the last grant
      if (cyc + 3000 > next_decay_tick) begin
        resume = next_decay_tick + 40;
        while (cyc < resume) begin
          @(posedge clk);
        end
      end
      decay_before = last_decay_tick;
      default_l2();
      make_burst(0, 0, lengths_desc(15, 1, 0, 0, 0, 0, 0, 0, 3), filler);
      total = 0;
      foreach (classes[i]) begin
        make_burst((i + 1) % 8, (i + 1) % 8, lengths_desc(lengths[i], 0, 0, 0, 0, 0, 0, 0, 11 + 20 * i), burst);
        fw_write(use_address(burst.pointer), 64'(4 * classes[i] + urand(4)));
        ranked.push_back(burst);
        total += lengths[i];
      end
      wait_idle({phase, " setup"}, 2000);
      clear_counters();

      // Every tag held, then the entries in age order
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      foreach (ranked[i]) begin
        push_lane(i % 4, ranked[i].site);
      end
      wait_stimulus();
      wait_cycles(30);
      start = sb.log.size();
      if (start != mark + L2_CREDITS) begin
        fail($sformatf("%s: %0d requests before the release, expected %0d", phase, start - mark, L2_CREDITS));
      end

      // All held tags are due at once, so L2 returns two a cycle and then each tag four cycles
      // after it accepts the request
      if (two_a_cycle) begin
        l2_hold = 1'b0;
      end else begin
        release_budget = 1000;
      end
      wait_requests_stop(40, 4000);
      release_budget = 0;
      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      if (last_decay_tick != decay_before) begin
        fail($sformatf("%s: the counters halved in cycle %0d within the case, order not compared", phase,
                       last_decay_tick));
        return;
      end
      list = ranked;
      list.push_back(filler);
      check_log(phase, mark, list, 1'b1);
      read_counters(values);
      expect_counter(values, phase, CNT_SKIPPED, 0);
      expect_counter(values, phase, CNT_REQUESTS, L2_CREDITS + total);
      if (sb.log.size() - start != total) begin
        fail($sformatf("%s: %0d requests after the release for %0d lines, order not compared", phase,
                       sb.log.size() - start, total));
        return;
      end

      if (!two_a_cycle) begin
        scarce_credit_order(classes, lengths, order);
        foreach (order[k]) begin
          position = -1;
          foreach (ranked[i]) begin
            if (sb.log[start + k].pointer == ranked[i].pointer) begin
              position = i;
            end
          end
          if (position != order[k]) begin
            fail($sformatf("%s: credit %0d went to entry %0d of class %0d, the model gives entry %0d of class %0d",
                           phase, k, position, (position >= 0) ? classes[position] : -1, order[k], classes[order[k]]));
            return;
          end
        end
        return;
      end

      paired_credit_order(classes, lengths, first, second);
      cycle = sb.log[start].cycle;
      position = start;
      foreach (first[c]) begin
        seen.delete();
        while (position < sb.log.size() && sb.log[position].cycle == cycle + c) begin
          foreach (ranked[i]) begin
            if (sb.log[position].pointer == ranked[i].pointer) begin
              seen.push_back(i);
            end
          end
          position++;
        end
        wanted.delete();
        wanted.push_back(first[c]);
        if (second[c] >= 0) begin
          wanted.push_back(second[c]);
        end
        seen.sort();
        wanted.sort();
        if (seen != wanted) begin
          string seen_text;
          string wanted_text;
          seen_text = "";
          wanted_text = "";
          foreach (seen[i]) begin
            seen_text = {seen_text, $sformatf(" %0d", seen[i])};
          end
          foreach (wanted[i]) begin
            wanted_text = {wanted_text, $sformatf(" %0d", wanted[i])};
          end
          fail($sformatf("%s: release cycle %0d accepted lines of entries%s, the model gives entries%s", phase, c,
                         seen_text, wanted_text));
          return;
        end
      end
    endtask

    // Entries of every cycle with two credits a cycle, from entries given oldest first
    function automatic void paired_credit_order(input int classes [$], input int lengths [$], ref int first [$],
                                                ref int second [$]);
      int rank [$];
      int left [$];
      int picked [2];
      int count;
      first.delete();
      second.delete();
      for (int c = 3; c >= 0; c--) begin
        foreach (classes[i]) begin
          if (classes[i] == c) begin
            rank.push_back(i);
          end
        end
      end
      left = lengths;
      while (1) begin
        count = 0;
        picked = '{-1, -1};
        foreach (rank[r]) begin
          if (count < 2 && left[rank[r]] > 0) begin
            picked[count] = rank[r];
            count++;
          end
        end
        if (count == 0) begin
          break;
        end
        foreach (picked[p]) begin
          if (picked[p] >= 0) begin
            left[picked[p]]--;
          end
        end
        first.push_back(picked[0]);
        second.push_back(picked[1]);
      end
    endfunction

    task scarce_credits_by_entry();
      scarce_credit_trial("scarce credits, classes 2 and 1", '{1, 2, 1, 2, 2}, '{6, 5, 6, 4, 6}, 1'b0);
      scarce_credit_trial("scarce credits, two returns a cycle", '{0, 3, 1, 3, 2, 0}, '{5, 6, 4, 7, 5, 3}, 1'b1);
    endtask

    // Channel 0 not ready while eight one-line entries arrive two a cycle, with every tag
    // free and no return. Channel 0 takes the first grants of two cycles and is then full,
    // and channel 1 takes one grant a cycle. When ready rises, the two held requests leave
    // channel 0 in consecutive cycles in grant order, which is tag order here.
    task channel_depth();
      burst_t entries [$];
      burst_t burst;
      int held [$];
      int others [$];
      longint rise;
      longint values [COUNTER_COUNT];
      int mark;
      string phase;

      phase = "channel depth";
      default_l2();
      for (int i = 0; i < 8; i++) begin
        make_burst(i, i, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 600 + 2 * i), burst);
        entries.push_back(burst);
      end
      wait_idle({phase, " setup"}, 2000);
      clear_counters();
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      ready_mode[0] = 1;
      for (int k = 0; k < 4; k++) begin
        stim_q.push_back(group_of(4'b0011, entries[2 * k].site, entries[2 * k + 1].site, 64'b0, 64'b0));
      end
      wait_stimulus();
      wait_cycles(30);

      // Stalled: channel 1 one request a cycle, both held requests keep their tags
      for (int i = mark; i < sb.log.size(); i++) begin
        if (sb.log[i].channel == 0) begin
          fail($sformatf("%s: channel 0 accepted a request while not ready", phase));
        end else begin
          others.push_back(i);
        end
      end
      if (others.size() != 6) begin
        fail($sformatf("%s: channel 1 accepted %0d requests during the stall, expected 6", phase, others.size()));
      end
      for (int k = 1; k < others.size(); k++) begin
        if (sb.log[others[k]].cycle != sb.log[others[k - 1]].cycle + 1) begin
          fail($sformatf("%s: channel 1 accepted requests in cycles %0d and %0d", phase, sb.log[others[k - 1]].cycle,
                         sb.log[others[k]].cycle));
        end
      end
      expect_status({phase, ", stalled"}, 1'b0, 1'b0, L2_CREDITS - 8);

      @(posedge clk);
      rise = cyc + 1;
      ready_mode[0] = 0;
      wait_cycles(20);
      for (int i = mark; i < sb.log.size(); i++) begin
        if (sb.log[i].channel == 0) begin
          held.push_back(i);
        end
      end
      if (held.size() != 2) begin
        fail($sformatf("%s: channel 0 released %0d requests, expected 2", phase, held.size()));
      end else begin
        $display("INFO: %s: channel 0 released tags %0d and %0d in cycles %0d and %0d after the rise", phase,
                 sb.log[held[0]].tag, sb.log[held[1]].tag, sb.log[held[0]].cycle - rise, sb.log[held[1]].cycle - rise);
        if (sb.log[held[0]].cycle != rise || sb.log[held[1]].cycle != rise + 1) begin
          fail($sformatf("%s: channel 0 released its requests in cycles %0d and %0d after the rise, expected 0 and 1",
                         phase, sb.log[held[0]].cycle - rise, sb.log[held[1]].cycle - rise));
        end
        if (sb.log[held[0]].tag >= sb.log[held[1]].tag) begin
          fail($sformatf("%s: channel 0 released tag %0d before tag %0d, against grant order", phase,
                         sb.log[held[0]].tag, sb.log[held[1]].tag));
        end
      end

      l2_hold = 1'b0;
      wait_idle(phase, 2000);
      check_log(phase, mark, entries, 1'b1);
      expect_status({phase, ", after"}, 1'b0, 1'b0, L2_CREDITS);
      read_counters(values);
      expect_counter(values, phase, CNT_SKIPPED, 0);
      expect_counter(values, phase, CNT_REQUESTS, 8);
    endtask

    // USEFULNESS FEEDBACK
    task test_feedback();
      logic [9:0] ids [16];
      logic [9:0] step_ids [20];
      logic [9:0] kept [4];
      longint values [COUNTER_COUNT];
      longint start;
      logic [63:0] value;
      int step_value [20];
      int switch_at;
      bit monotone;

      default_l2();
      clear_counters();
      for (int i = 0; i < 16; i++) begin
        ids[i] = new_pointer(-1);
        fw_check(use_address(ids[i]));
      end

      // Single reports, equal reports in one cycle, different ids in one cycle
      for (int i = 0; i < 3; i++) begin
        hit_q.push_back('{valid: 2'b01, ids: {10'b0, ids[0]}});
        hit_q.push_back('{valid: 2'b00, ids: 20'b0});
      end
      for (int i = 0; i < 4; i++) begin
        hit_q.push_back('{valid: 2'b11, ids: {ids[1], ids[1]}});
      end
      hit_q.push_back('{valid: 2'b11, ids: {ids[3], ids[2]}});
      hit_q.push_back('{valid: 2'b10, ids: {ids[3], ids[2]}});
      wait_stimulus();
      wait_cycles(8);
      for (int i = 0; i < 4; i++) begin
        fw_check(use_address(ids[i]));
      end
      if (tables.use_count[ids[1]] != 8 || tables.use_count[ids[0]] != 3) begin
        fail("bench feedback model is off");
      end

      // Saturation, also when two reports arrive at 14
      for (int i = 0; i < 10; i++) begin
        hit_q.push_back('{valid: 2'b11, ids: {ids[4], ids[4]}});
      end
      fw_write(use_address(ids[5]), 64'd14);
      hit_q.push_back('{valid: 2'b11, ids: {ids[5], ids[5]}});
      fw_write(use_address(ids[6]), 64'd13);
      hit_q.push_back('{valid: 2'b11, ids: {ids[6], ids[6]}});
      hit_q.push_back('{valid: 2'b01, ids: {ids[6], ids[6]}});
      fw_write(use_address(ids[7]), 64'd15);
      hit_q.push_back('{valid: 2'b10, ids: {ids[7], ids[6]}});
      wait_stimulus();
      wait_cycles(8);
      for (int i = 4; i < 8; i++) begin
        fw_check(use_address(ids[i]));
      end

      // Reads while the counter moves return a value it held during the read
      for (int i = 0; i < 16; i++) begin
        hit_q.push_back('{valid: 2'b01, ids: {10'b0, ids[8]}});
        repeat (23) hit_q.push_back('{valid: 2'b00, ids: 20'b0});
      end
      while (hit_q.size() > 0) begin
        fw_check(use_address(ids[8]));
      end
      wait_cycles(8);
      fw_check(use_address(ids[8]));
      check_counters("feedback", ALL_COUNTERS, values);

      // Decay: counters halve every period; a report in the decay cycle adds after the halving
      for (int i = 0; i < 20; i++) begin
        step_ids[i] = new_pointer(-1);
        fw_write(use_address(step_ids[i]), 64'd8);
      end
      kept[0] = ids[9];
      kept[1] = ids[10];
      kept[2] = ids[11];
      kept[3] = ids[12];
      fw_write(use_address(kept[0]), 64'd15);
      fw_write(use_address(kept[1]), 64'd9);
      fw_write(use_address(kept[2]), 64'd1);
      fw_write(use_address(kept[3]), 64'd0);
      if (cyc > next_decay_tick - 200) begin
        fail("feedback test reached the decay too late");
      end
      while (cyc < next_decay_tick - 200) begin
        @(posedge clk);
      end
      for (int i = 0; i < 4; i++) begin
        fw_check(use_address(kept[i]));
      end
      while (cyc < next_decay_tick - 20) begin
        @(posedge clk);
      end
      allow_decay_hits = 1'b1;
      @(posedge clk);
      start = next_apply_tick();
      for (longint t = start; t < next_decay_tick - 10; t++) begin
        hit_q.push_back('{valid: 2'b00, ids: 20'b0});
      end
      for (int i = 0; i < 20; i++) begin
        hit_q.push_back('{valid: 2'b01, ids: {10'b0, step_ids[i]}});
      end
      wait_stimulus();
      allow_decay_hits = 1'b0;
      wait_cycles(60);
      for (int i = 0; i < 4; i++) begin
        fw_check(use_address(kept[i]));
      end
      monotone = 1'b1;
      switch_at = -1;
      for (int i = 0; i < 20; i++) begin
        fw_read(use_address(step_ids[i]), value);
        step_value[i] = int'(value[3:0]);
        if (value !== 64'((i <= 10) ? 4 : 5)) begin
          monotone = 1'b0;
        end
        if (switch_at < 0 && step_value[i] == 5) begin
          switch_at = i;
        end
      end
      if (!monotone) begin
        fail($sformatf("decay step pattern %p for reports in port cycles %0d to %0d, expected 4 up to cycle %0d and 5 after",
                       step_value, last_decay_tick - 10 - cycle_zero_tick, last_decay_tick + 9 - cycle_zero_tick,
                       last_decay_tick - cycle_zero_tick));
      end else begin
        $display("INFO: decay step: reports up to port cycle %0d halved", last_decay_tick - cycle_zero_tick);
      end

      // The model placed the halving at its own estimate, so it takes the values read
      for (int i = 0; i < 20; i++) begin
        tables.use_count[step_ids[i]] = step_value[i];
        use_changed(int'(step_ids[i]));
      end

      // Every counter through both report lanes, one group of 32 at a time
      for (int group = 0; group < 32; group++) begin
        report_group(group);
      end
      check_counters("counter map", ALL_COUNTERS, values);

      read_inclusion();
      decay_steps("next period");

      // A core reset in mid-period restarts the decay count, and the decay after it is seen with
      // enable at 1
      wait_cycles(5000);
      pulse_core_reset(RESET_MIN_NS);
      wait_core_ready();
      set_enable(1'b1);
      decay_steps("after a core reset");
      check_counters("decay", ALL_COUNTERS, values);
    endtask

    // Reports on eight counters at 8 in port cycles 16,384 k - 5 to 16,384 k + 2 around the
    // next decay. The halving takes the first three.
    task decay_steps(input string phase);
      logic [9:0] ids [8];
      logic [63:0] value;
      longint period_end;

      for (int i = 0; i < 8; i++) begin
        ids[i] = new_pointer(-1);
        fw_write(use_address(ids[i]), 64'd8);
      end
      wait_stimulus();
      period_end = next_decay_tick + 3;
      if (cyc > period_end - 40) begin
        fail($sformatf("%s: the bench reached the decay too late", phase));
      end
      while (cyc < period_end - 30) begin
        @(posedge clk);
      end
      allow_decay_hits = 1'b1;
      @(posedge clk);
      for (longint t = cyc + 1; t < period_end - 5; t++) begin
        hit_q.push_back('{valid: 2'b00, ids: 20'b0});
      end
      for (int i = 0; i < 8; i++) begin
        hit_q.push_back('{valid: 2'b01, ids: {10'b0, ids[i]}});
      end
      wait_stimulus();
      allow_decay_hits = 1'b0;
      wait_cycles(20);
      for (int i = 0; i < 8; i++) begin
        fw_read(use_address(ids[i]), value);
        if (value !== 64'((i < 3) ? 4 : 5)) begin
          fail($sformatf("%s: a report in port cycle %0d left USE %0d, expected %0d", phase,
                         period_end - 5 + i - cycle_zero_tick, value, (i < 3) ? 4 : 5));
        end
      end
      $display("INFO: %s: reports up to port cycle %0d halved", phase, period_end - 3 - cycle_zero_tick);
    endtask

    // A report on the port two or more cycles before reg_req rises is in the USE read
    task read_inclusion();
      logic [9:0] pointer;
      logic [63:0] value;
      longint report_cycle;
      longint gap;
      bit covered [8];
      int reports;

      pointer = new_pointer(-1);
      fw_write(use_address(pointer), 64'd0);
      wait_stimulus();
      foreach (covered[i]) begin
        covered[i] = 1'b0;
      end
      reports = 0;
      for (int trial = 0; trial < 24; trial++) begin
        if (reports == 15) begin
          fw_write(use_address(pointer), 64'd0);
          reports = 0;
        end
        while (near_decay(cyc, 60)) begin
          @(posedge clk);
        end
        #(real'(urand(4000)) / 1000.0);
        @(posedge clk);
        report_cycle = cyc + 1;
        hit_q.push_back('{valid: 2'b01, ids: {10'b0, pointer}});
        reports++;
        wait_cycles(trial % 3);
        fw_read(use_address(pointer), value);
        gap = fw_last_request_cycle - report_cycle;
        if (gap >= 2 && value !== 64'(reports)) begin
          fail($sformatf("USE read with reg_req in cycle %0d reads %0d, without the report of cycle %0d", fw_last_request_cycle,
                         value, report_cycle));
        end
        if (gap >= 0 && gap < 8) begin
          covered[gap] = 1'b1;
        end
        wait_cycles(4);
      end
      if (!covered[2] || !covered[3]) begin
        fail($sformatf("read inclusion: no USE read two and three cycles after a report (%p)", covered));
      end
    endtask

    // Reports on both lanes to every member of one counter group, with equal pointers in one
    // cycle and a saturating member, then every member read back. Lanes that carry no report
    // still drive a pointer, which must be ignored.
    task report_group(input int group);
      logic [9:0] lane_ids [2][$];
      logic [9:0] pointer;
      hit_group_t cycle_hits;
      int saturating;
      int cycles;
      longint resume;

      // Each group is reported and read inside one decay period
      if (cyc + 2500 > next_decay_tick - 40) begin
        resume = next_decay_tick + 40;
        while (cyc < resume) begin
          @(posedge clk);
        end
      end

      saturating = (7 * group + 3) % 32;
      fw_write(use_address(10'(32 * group + saturating)), 64'd13);
      for (int member = 0; member < 32; member++) begin
        pointer = 10'(32 * group + member);
        repeat ((member + group) % 3) lane_ids[0].push_back(pointer);
        repeat (1 + (member + 2 * group) % 3) lane_ids[1].push_back(pointer);
      end
      cycles = (lane_ids[0].size() > lane_ids[1].size()) ? lane_ids[0].size() : lane_ids[1].size();
      for (int k = 0; k < cycles; k++) begin
        cycle_hits.valid = 2'b00;
        cycle_hits.ids = {10'(urand(1024)), 10'(urand(1024))};
        for (int lane = 0; lane < 2; lane++) begin
          if (k < lane_ids[lane].size()) begin
            cycle_hits.valid[lane] = 1'b1;
            cycle_hits.ids[10*lane +: 10] = lane_ids[lane][k];
          end
        end
        hit_q.push_back(cycle_hits);
        if (k % 8 == group % 8) begin
          pointer = 10'(32 * group + (k + 5 * group) % 32);
          hit_q.push_back('{valid: 2'b11, ids: {pointer, pointer}});
        end
        if (k % 5 == 0) begin
          hit_q.push_back('{valid: 2'b00, ids: {10'(urand(1024)), 10'(urand(1024))}});
        end
      end
      wait_stimulus();
      wait_cycles(20);
      for (int member = 0; member < 32; member++) begin
        fw_check(use_address(10'(32 * group + member)));
      end
    endtask

    // DESCRIPTOR REWRITE WHILE LOOKUPS HIT IT
    task test_rewrite();
      burst_t bursts [4];
      logic [127:0] versions [4][2];
      int current [4];
      longint values [COUNTER_COUNT];
      int triggers;
      int instances_before [4];
      int instances;
      int rewrites;

      default_l2();
      l2_latency = 2;
      set_enable(1'b1);
      for (int i = 0; i < 4; i++) begin
        versions[i][0] = lengths_desc(2, 0, 0, 0, 2, 0, 0, 0, 100 + i);
        versions[i][1] = lengths_desc(2, 0, 0, 0, 2, 0, 0, 0, -900 - i);
        make_burst(i * 2, i * 2 + 1, versions[i][0], bursts[i]);
        current[i] = 0;
      end
      wait_idle("rewrite setup", 2000);
      clear_counters();
      sb.strict_bursts = 1'b1;
      for (int i = 0; i < 4; i++) begin
        instances_before[i] = sb.instances_of(bursts[i].pointer);
      end

      // Each site every sixteen cycles, one site every four
      triggers = 0;
      for (int t = 0; t < 3200; t++) begin
        if (t % 4 == 0) begin
          push_lane((t / 4) % 4, bursts[(t / 4) % 4].site);
          triggers++;
        end else begin
          push_idle(1);
        end
      end
      rewrites = 0;
      while (stim_q.size() > 40) begin
        int i;
        i = urand(4);
        current[i] = 1 - current[i];
        write_desc(bursts[i].pointer, versions[i][current[i]]);
        rewrites++;
      end
      wait_idle("rewrite", 4000);
      sb.check_instances_complete("rewrite");
      sb.strict_bursts = 1'b0;
      instances = 0;
      for (int i = 0; i < 4; i++) begin
        instances += sb.instances_of(bursts[i].pointer) - instances_before[i];
        bursts[i].desc = versions[i][current[i]];
      end
      read_counters(values);
      $display("INFO: %0d rewrites, %0d triggers, %0d bursts issued, %0d descriptor drops", rewrites, triggers,
               instances, values[CNT_DESC_DROPS]);
      expect_counter(values, "rewrite", CNT_HITS, triggers);
      expect_counter(values, "rewrite", CNT_DESC_DROPS, triggers - instances);
      expect_counter(values, "rewrite", CNT_DUPLICATE_DROPS, 0);
      expect_counter(values, "rewrite", CNT_SKIPPED, 0);
      expect_counter(values, "rewrite", CNT_REQUESTS, 4 * instances);
      if (rewrites < 20) begin
        fail("too few rewrites during the lookups");
      end
      for (int i = 0; i < 4; i++) begin
        fw_check(desc_address(bursts[i].pointer, 0));
        fw_check(desc_address(bursts[i].pointer, 1));
      end

      trigger_rewrite();
    endtask

    // A trigger record switched between two pointers while its site hits every sixteen cycles.
    // Each lookup reads one record whole.
    task trigger_rewrite();
      burst_t burst;
      logic [9:0] pointers [2];
      logic [63:0] records [2];
      logic [15:0] addr;
      longint values [COUNTER_COUNT];
      longint applied;
      int instances_before [2];
      int issued [2];
      int triggers;
      int rewrites;
      int current;

      make_burst(5, 2, lengths_desc(2, 0, 2, 0, 0, 0, 0, 0, 300), burst);
      pointers[0] = burst.pointer;
      pointers[1] = new_pointer(6);
      write_desc(pointers[1], lengths_desc(1, 3, 0, 0, 0, 0, 0, 0, -700));
      addr = trig_address(burst.way, site_hash(burst.site[63:48], burst.site[47:0]));
      records[0] = trigger_record(1'b1, burst.site, pointers[0]);
      records[1] = trigger_record(1'b1, burst.site, pointers[1]);
      wait_idle("record rewrite setup", 2000);
      clear_counters();
      sb.strict_bursts = 1'b1;
      for (int k = 0; k < 2; k++) begin
        instances_before[k] = sb.instances_of(pointers[k]);
      end

      // Near a rewrite the lookup may read either record, so every lookup may start either burst
      @(posedge clk);
      triggers = 0;
      for (int t = 0; t < 2400; t++) begin
        if (t % 16 == 0) begin
          applied = next_apply_tick();
          trigger_candidates(applied, pointers[0], burst.site);
          trigger_candidates(applied, pointers[1], burst.site);
          push_lane((t / 16) % 4, burst.site);
          triggers++;
        end else begin
          push_idle(1);
        end
      end
      rewrites = 0;
      current = 0;
      while (stim_q.size() > 40) begin
        current = 1 - current;
        fw_write(addr, records[current]);
        rewrites++;
        wait_cycles(urand(24));
      end
      wait_idle("record rewrite", 4000);
      sb.check_instances_complete("record rewrite");
      sb.strict_bursts = 1'b0;
      for (int k = 0; k < 2; k++) begin
        issued[k] = sb.instances_of(pointers[k]) - instances_before[k];
      end
      read_counters(values);
      $display("INFO: %0d record rewrites, %0d triggers, bursts %0d and %0d, %0d lookup drops", rewrites, triggers,
               issued[0], issued[1], values[CNT_LOOKUP_DROPS]);
      if (values[CNT_LOOKUPS] + values[CNT_LOOKUP_DROPS] != triggers) begin
        fail($sformatf("record rewrite: LOOKUPS %0d and LOOKUP_DROPS %0d for %0d lookups", values[CNT_LOOKUPS],
                       values[CNT_LOOKUP_DROPS], triggers));
      end
      expect_counter(values, "record rewrite", CNT_HITS, values[CNT_LOOKUPS]);
      expect_counter(values, "record rewrite", CNT_DESC_DROPS, 0);
      expect_counter(values, "record rewrite", CNT_DUPLICATE_DROPS, 0);
      if (issued[0] + issued[1] != values[CNT_HITS]) begin
        fail($sformatf("record rewrite: %0d bursts issued for %0d hits", issued[0] + issued[1], values[CNT_HITS]));
      end
      if (issued[0] == 0 || issued[1] == 0) begin
        fail("record rewrite: one of the two records was never looked up");
      end
      fw_check(addr);
    endtask

    // IN-FLIGHT FILTER AND SHARED LINES
    task test_filter();
      burst_t fillers [$];
      burst_t hot [4];
      burst_t newcomer;
      burst_t burst;
      burst_t looping;
      burst_t filler;
      burst_t waiting;
      burst_t pair [2];
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [127:0] desc;
      logic [63:0] site;
      logic [41:0] shared_line;
      int shared_count;
      int mark;
      int triggers;
      longint accepted_before;

      default_l2();
      set_enable(1'b1);

      // Lines held by L2 are skipped by later bursts of the same descriptor
      make_burst(1, 1, lengths_desc(4, 4, 0, 0, 0, 0, 0, 0, 20), burst);
      wait_idle("filter setup", 2000);
      clear_counters();
      mark = sb.log.size();
      l2_hold = 1'b1;
      push_lane(0, burst.site);
      wait_requests_stop(30, 2000);
      for (int i = 0; i < 5; i++) begin
        push_idle(30);
        push_lane(i % 4, burst.site);
      end
      wait_requests_stop(40, 2000);
      if (sb.log.size() - mark != 8) begin
        fail($sformatf("%0d requests for eight lines held by L2", sb.log.size() - mark));
      end
      l2_hold = 1'b0;
      wait_idle("held lines", 2000);
      exp_cnt[CNT_SKIPPED] = 40;
      check_counters("held lines", ALL_COUNTERS, values);

      // A trigger repeating every twenty cycles against a 112-cycle L2 latency
      make_burst(2, 2, lengths_desc(5, 3, 0, 0, 0, 0, 0, 0, -60), looping);
      wait_idle("loop setup", 2000);
      clear_counters();
      l2_latency = 112;
      triggers = 0;
      for (int i = 0; i < 30; i++) begin
        push_lane(i % 4, looping.site);
        push_idle(19);
        triggers++;
      end
      wait_idle("loop", 4000);
      read_counters(values);
      $display("INFO: repeating trigger: %0d requests, %0d skipped, %0d duplicates", values[CNT_REQUESTS],
               values[CNT_SKIPPED], values[CNT_DUPLICATE_DROPS]);
      expect_counter(values, "loop", CNT_REQUESTS, sb.accepted_total - requests_base);
      if (values[CNT_REQUESTS] + values[CNT_SKIPPED] != 8 * (triggers - values[CNT_DUPLICATE_DROPS])) begin
        fail($sformatf("loop: %0d requests and %0d skipped lines for %0d accepted bursts of 8 lines",
                       values[CNT_REQUESTS], values[CNT_SKIPPED], triggers - values[CNT_DUPLICATE_DROPS]));
      end
      if (values[CNT_SKIPPED] == 0) begin
        fail("loop: no line was skipped while L2 held it");
      end
      if (values[CNT_REQUESTS] > 8 * 6) begin
        fail($sformatf("loop: %0d requests for eight lines in %0d cycles of 112-cycle latency", values[CNT_REQUESTS],
                       triggers * 20));
      end

      // Credits held at zero while the same triggers repeat
      l2_latency = 4;
      make_burst(3, 3, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, 5), filler);
      make_burst(4, 4, lengths_desc(4, 4, 0, 0, 0, 0, 0, 0, 5), waiting);
      wait_idle("zero credit setup", 2000);
      mark = sb.log.size();
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      accepted_before = sb.accepted_total;
      push_lane(1, waiting.site);
      for (int i = 0; i < 20; i++) begin
        push_idle(19);
        push_lane(i % 4, filler.site);
      end
      wait_stimulus();
      if (sb.accepted_total != accepted_before) begin
        fail("requests left with every credit held");
      end
      l2_hold = 1'b0;
      wait_idle("zero credits", 4000);
      if (log_count_pointer(mark, waiting.pointer) != 8) begin
        fail($sformatf("burst waiting at zero credits issued %0d of 8 lines", log_count_pointer(mark, waiting.pointer)));
      end

      // Two bursts sharing a line, in one cycle and in consecutive cycles, held by L2
      for (int variant = 0; variant < 3; variant++) begin
        desc = lengths_desc(3, 0, 0, 0, 0, 0, 0, 0, 30);
        make_burst(5, 5, desc, pair[0]);
        site = pair[0].site;
        pair[1].pointer = new_pointer(6);

        // The second site sits next to the first so that its first region, one line, can land
        // on the first burst's line 0 (variants 0 and 1) or line 2 (variant 2)
        pair[1].site = make_site(bench_asid, site[47:13], 2'b11, {8'(urand(256)), 3'd6});
        pair[1].way = slot_used[{1'b0, site_hash(pair[1].site[63:48], pair[1].site[47:0])}] ? 1 : 0;
        slot_used[{pair[1].way[0], site_hash(pair[1].site[63:48], pair[1].site[47:0])}] = 1'b1;
        shared_line = site_line(site) + 42'(30) + 42'((variant == 2) ? 2 : 0);
        pair[1].desc = '0;
        pair[1].desc[15:0] = region(1, int'($signed(12'(shared_line - site_line(pair[1].site)))));
        pair[1].desc[31:16] = region(2, 1500);
        fw_write(trig_address(pair[1].way, site_hash(pair[1].site[63:48], pair[1].site[47:0])),
                 trigger_record(1'b1, pair[1].site, pair[1].pointer));
        define_set(site_hash(pair[1].site[63:48], pair[1].site[47:0]));
        write_desc(pair[1].pointer, pair[1].desc);
        wait_idle("shared setup", 2000);
        clear_counters();
        mark = sb.log.size();
        l2_hold = 1'b1;
        if (variant == 1) begin
          push_lane(0, pair[0].site);
          push_lane(1, pair[1].site);
        end else begin
          stim_q.push_back(group_of(4'b0011, pair[0].site, pair[1].site, 64'b0, 64'b0));
        end
        wait_requests_stop(40, 2000);
        l2_hold = 1'b0;
        wait_idle("shared", 2000);
        list.delete();
        list.push_back(pair[0]);
        list.push_back(pair[1]);
        check_log($sformatf("shared line variant %0d", variant), mark, list, 1'b0);
        shared_count = 0;
        for (int i = mark; i < sb.log.size(); i++) begin
          if (sb.log[i].line == shared_line) begin
            shared_count++;
          end
        end
        if (shared_count != 1 || sb.log.size() - mark != 5) begin
          fail($sformatf("shared line variant %0d: shared line requested %0d times, %0d requests in all", variant,
                         shared_count, sb.log.size() - mark));
        end
        read_counters(values);
        expect_counter(values, $sformatf("shared line variant %0d", variant), CNT_SKIPPED, 1);
        expect_counter(values, $sformatf("shared line variant %0d", variant), CNT_REQUESTS,
                       descriptor_lines(pair[0].desc) + descriptor_lines(pair[1].desc) - 1);
      end

      // A line that only a waiting entry holds is not skipped. With every credit held, sixteen
      // class-0 bursts fill the tracker, and the second holds line X. A class-3 burst whose first
      // line is X replaces the oldest, and a second class-3 burst then replaces the holder of X.
      make_burst(3, 3, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, 5), filler);
      fillers.delete();
      for (int i = 0; i < 16; i++) begin
        make_burst(i % 8, i % 8, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 40), burst);
        fillers.push_back(burst);
      end
      shared_line = site_line(fillers[1].site) + 42'(40);
      site = fillers[1].site;
      pair[0].pointer = new_pointer(5);
      pair[0].site = make_site(bench_asid, site[47:13], 2'b11, {8'(urand(256)), 3'd5});
      pair[0].way = slot_used[{1'b0, site_hash(pair[0].site[63:48], pair[0].site[47:0])}] ? 1 : 0;
      slot_used[{pair[0].way[0], site_hash(pair[0].site[63:48], pair[0].site[47:0])}] = 1'b1;
      pair[0].desc = '0;
      pair[0].desc[15:0] = region(1, int'($signed(12'(shared_line - site_line(pair[0].site)))));
      pair[0].desc[31:16] = region(2, 1500);
      fw_write(trig_address(pair[0].way, site_hash(pair[0].site[63:48], pair[0].site[47:0])),
               trigger_record(1'b1, pair[0].site, pair[0].pointer));
      define_set(site_hash(pair[0].site[63:48], pair[0].site[47:0]));
      write_desc(pair[0].pointer, pair[0].desc);
      make_burst(6, 6, lengths_desc(3, 0, 0, 0, 0, 0, 0, 0, 700), pair[1]);
      fw_write(use_address(pair[0].pointer), 64'd12);
      fw_write(use_address(pair[1].pointer), 64'd12);
      wait_idle("waiting holder setup", 2000);
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      clear_counters();
      mark = sb.log.size();
      foreach (fillers[i]) begin
        push_lane(i % 4, fillers[i].site);
      end
      push_idle(30);
      push_lane(1, pair[0].site);
      push_idle(30);
      push_lane(2, pair[1].site);
      push_idle(30);
      wait_stimulus();
      l2_hold = 1'b0;
      wait_idle("waiting holder", 4000);
      list.delete();
      list.push_back(pair[0]);
      list.push_back(pair[1]);
      for (int i = 2; i < 16; i++) begin
        list.push_back(fillers[i]);
      end
      check_log("waiting holder", mark, list, 1'b1);
      $display("INFO: line X held by a replaced entry was requested %0d times", log_count_line(mark, shared_line));
      read_counters(values);
      expect_counter(values, "waiting holder", CNT_REPLACED, 2);
      expect_counter(values, "waiting holder", CNT_SKIPPED, 0);
      expect_counter(values, "waiting holder", CNT_ENTRY_DROPS, 0);

      // A line held as another entry's next line is waited for, not sent twice. Entry A waits at
      // zero credits with lines X0 and X1, and X1 passes ahead. Burst B1 alone, then B2 as the
      // second burst of a cycle, start with X1. The site keeps line bits 10:7 at 0, bit 11 at 1
      // and bit 15 at 0, so the first lines need no carry. The phase runs twice to vary the
      // entry that holds X1, because the wait compare is made per entry. In the first round A
      // is the second burst of its own cycle and takes the highest entry, and in the second it
      // follows eight waiting bursts and takes entry 8.
      begin
        burst_t holder;
        burst_t partner;
        burst_t takers [3];
        logic [34:0] va_high;
        logic [41:0] line_x1;
        int dlane;
        va_high = {7'(urand(128)), 19'(site_serial + 4096), 9'b0_0001_0000};
        site_serial++;
        holder.site = make_site(bench_asid, va_high, 2'b00, {8'(urand(256)), 3'd1});
        holder.way = slot_used[{1'b0, site_hash(holder.site[63:48], holder.site[47:0])}] ? 1 : 0;
        slot_used[{holder.way[0], site_hash(holder.site[63:48], holder.site[47:0])}] = 1'b1;
        holder.pointer = new_pointer(1);
        holder.desc = lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 8);
        fw_write(trig_address(holder.way, site_hash(holder.site[63:48], holder.site[47:0])),
                 trigger_record(1'b1, holder.site, holder.pointer));
        define_set(site_hash(holder.site[63:48], holder.site[47:0]));
        write_desc(holder.pointer, holder.desc);
        line_x1 = site_line(holder.site) + 42'(9);
        for (int k = 0; k < 2; k++) begin
          takers[k].pointer = new_pointer(2 + k);
          takers[k].site = make_site(bench_asid, va_high, 2'b11, {8'(urand(256)), 3'(2 + k)});
          takers[k].way = slot_used[{1'b0, site_hash(takers[k].site[63:48], takers[k].site[47:0])}] ? 1 : 0;
          slot_used[{takers[k].way[0], site_hash(takers[k].site[63:48], takers[k].site[47:0])}] = 1'b1;
          takers[k].desc = '0;
          takers[k].desc[15:0] = region(1, int'($signed(12'(line_x1 - site_line(takers[k].site)))));
          takers[k].desc[31:16] = region(2, 1500 + 100 * k);
          fw_write(trig_address(takers[k].way, site_hash(takers[k].site[63:48], takers[k].site[47:0])),
                   trigger_record(1'b1, takers[k].site, takers[k].pointer));
          define_set(site_hash(takers[k].site[63:48], takers[k].site[47:0]));
          write_desc(takers[k].pointer, takers[k].desc);
        end
        make_burst(5, 5, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 300), takers[2]);
        make_burst(4, 4, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 400), partner);
        for (int round = 0; round < 2; round++) begin
          string phase;

          phase = $sformatf("next line holder %0d", round);
          wait_idle({phase, " setup"}, 2000);
          l2_hold = 1'b1;
          push_lane(0, filler.site);
          wait_requests_stop(30, 2000);
          clear_counters();
          mark = sb.log.size();
          if (round == 0) begin
            lane_group_t group;

            // Bank 4 for the partner, then A, on the lanes in D1 order
            @(posedge clk);
            dlane = hit_priority(next_apply_tick() - cycle_zero_tick);
            group.valid = (4'b1 << dlane) | (4'b1 << ((dlane + 1) % 4));
            group.sites = '0;
            group.sites[64*dlane +: 64] = partner.site;
            group.sites[64*((dlane + 1) % 4) +: 64] = holder.site;
            stim_q.push_back(group);
          end else begin
            // Entries 0 to 7
            for (int i = 0; i < 8; i++) begin
              push_lane(i % 4, fillers[i].site);
            end
            push_idle(2);
            push_lane(1, holder.site);
          end
          push_idle(30);
          push_lane(2, takers[0].site);
          push_idle(30);
          @(posedge clk);
          dlane = hit_priority(next_apply_tick() - cycle_zero_tick);
          begin
            lane_group_t group;
            int first_lane;
            int second_lane;
            // Bank 5 for the other burst and bank 3 for B2, on the lanes in D1 order
            first_lane = dlane;
            second_lane = (dlane + 1) % 4;
            group.valid = (4'b1 << first_lane) | (4'b1 << second_lane);
            group.sites = '0;
            group.sites[64*first_lane +: 64] = takers[2].site;
            group.sites[64*second_lane +: 64] = takers[1].site;
            stim_q.push_back(group);
          end
          push_idle(30);
          wait_stimulus();
          l2_hold = 1'b0;
          wait_idle(phase, 4000);
          list.delete();
          if (round == 0) begin
            list.push_back(partner);
          end else begin
            for (int i = 0; i < 8; i++) begin
              list.push_back(fillers[i]);
            end
          end
          list.push_back(holder);
          list.push_back(takers[0]);
          list.push_back(takers[1]);
          list.push_back(takers[2]);
          check_log(phase, mark, list, 1'b0);
          $display("INFO: line X1 held as a next line was requested %0d times", log_count_line(mark, line_x1));
          if (log_count_line(mark, line_x1) != 1) begin
            fail($sformatf("%s: line X1 requested %0d times", phase, log_count_line(mark, line_x1)));
          end
          read_counters(values);
          expect_counter(values, phase, CNT_SKIPPED, 2);
          expect_counter(values, phase, CNT_REQUESTS, (round == 0) ? 10 : 24);
        end
      end

      // Duplicates of live entries take no queue place. Four long bursts stay live with every
      // credit held, their sites repeat on all four lanes, and one cycle brings a new site on
      // lane 2.
      for (int i = 0; i < 4; i++) begin
        make_burst(i, i, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, 60 + 20 * i), burst);
        hot[i] = burst;
      end
      make_burst(6, 6, lengths_desc(3, 2, 0, 0, 0, 0, 0, 0, 90), newcomer);
      wait_idle("hot loop setup", 2000);
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      mark = sb.log.size();
      stim_q.push_back(group_of(4'b1111, hot[0].site, hot[1].site, hot[2].site, hot[3].site));
      push_idle(20);
      wait_stimulus();
      clear_counters();
      for (int c = 0; c < 16; c++) begin
        stim_q.push_back(group_of(4'b1111, hot[0].site, hot[1].site, (c == 8) ? newcomer.site : hot[2].site,
                                  hot[3].site));
      end
      push_idle(30);
      wait_stimulus();
      read_counters(values);
      $display("INFO: hot loop: QUEUE_DROPS %0d, DUPLICATE_DROPS %0d with %0d entries free", values[CNT_QUEUE_DROPS],
               values[CNT_DUPLICATE_DROPS], 16 - 5);
      expect_counter(values, "hot loop", CNT_QUEUE_DROPS, 0);
      expect_counter(values, "hot loop", CNT_DUPLICATE_DROPS, 63);
      l2_hold = 1'b0;
      wait_idle("hot loop", 4000);
      list.delete();
      for (int i = 0; i < 4; i++) begin
        list.push_back(hot[i]);
      end
      list.push_back(newcomer);
      check_log("hot loop", mark, list, 1'b1);

      filter_duplicate_first();
      filter_hot_rotation();
      filter_next_line_holder();
      filter_asid_lines();
      filter_key_delay();
      filter_repeated_line();
      filter_freed_entry();
    endtask

    // DUPLICATE FIRST IN A PAIR
    // Site A starts a burst of pointer P. In the next cycle another site of P comes first in D1
    // order. D2 passes it, because A's entry is written only at the end of A's T2 cycle, and T2
    // drops it as a duplicate. The second burst of that cycle starts at the line the duplicate
    // would have started at, which no entry holds, so it keeps the bound.
    task filter_duplicate_first();
      burst_t live;
      burst_t twin;
      burst_t taker;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [41:0] shared_line;
      longint applied;
      int mark;
      int latency;

      wait_idle("duplicate first setup", 2000);
      clear_counters();
      for (int trial = 0; trial < 2; trial++) begin
        make_burst(trial, trial, lengths_desc((trial == 0) ? 3 : 1, 0, 2, 0, 0, 0, 0, 0, 40), live);
        twin.site = new_site(trial + 2, -1, twin.way);
        twin.pointer = live.pointer;
        twin.desc = live.desc;
        fw_write(trig_address(twin.way, site_hash(twin.site[63:48], twin.site[47:0])),
                 trigger_record(1'b1, twin.site, twin.pointer));
        define_set(site_hash(twin.site[63:48], twin.site[47:0]));
        shared_line = site_line(twin.site) + 42'(40);
        make_site_near(twin.site[47:13], trial + 5, new_pointer(trial + 5), taker);
        taker.desc[15:0] = region(2, offset_to(taker, shared_line));
        taker.desc[31:16] = region(1, 1500);
        write_desc(taker.pointer, taker.desc);
        wait_idle("duplicate first setup", 2000);

        mark = sb.log.size();
        @(posedge clk);
        applied = next_apply_tick();
        push_lane(urand(4), live.site);
        stim_q.push_back(ordered_pair(applied + 1, twin.site, taker.site));
        wait_idle("duplicate first", 2000);
        exp_cnt[CNT_DUPLICATE_DROPS]++;
        list.delete();
        list.push_back(live);
        list.push_back(taker);
        check_log($sformatf("duplicate first, trial %0d", trial), mark, list, 1'b1);
        latency = latency_since(mark, taker.pointer, applied + 1);
        $display("INFO: duplicate first in a pair, trial %0d: the second burst's first request after %0d cycles", trial,
                 latency);
        if (latency > FIRST_REQUEST_BOUND) begin
          fail($sformatf("duplicate first, trial %0d: second burst's first request after %0d cycles, bound %0d", trial,
                         latency, FIRST_REQUEST_BOUND));
        end
        if (log_count_line(mark, shared_line) != 1) begin
          fail($sformatf("duplicate first, trial %0d: shared line requested %0d times", trial,
                         log_count_line(mark, shared_line)));
        end
      end
      check_counters("duplicate first", ALL_COUNTERS, values);
    endtask

    // HOT LOOP ROTATED OVER THE LANES
    // Two pairs of one cycle put the live bursts in entries 0 and 15, then 1 and 14. Their
    // pointers then rotate over the lanes, so each entry meets the D2 compare of every lane.
    // Four cycles follow with new sites on lanes 0 to 2 and the pointers of entries 14 and 15
    // in turn on lane 3. With the duplicates dropped at D2, the new bursts fill the queue
    // exactly, so any duplicate let through to T1 drops a new burst.
    task filter_hot_rotation();
      burst_t hot [4];
      burst_t fresh [$];
      burst_t burst;
      burst_t credit;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      longint applied;
      lane_group_t group;
      int mark;
      int duplicates;

      for (int i = 0; i < 4; i++) begin
        make_burst(i, i, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, -200 + 30 * i), hot[i]);
      end
      fresh.delete();
      for (int i = 0; i < 12; i++) begin
        make_burst(4 + i % 3, 4 + i % 3, lengths_desc(1 + i % 2, 0, 0, 0, 0, 0, 0, 0, 70), burst);
        fresh.push_back(burst);
      end
      make_burst(3, 3, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, 5), credit);
      wait_idle("hot rotation setup", 2000);
      l2_hold = 1'b1;
      push_lane(0, credit.site);
      wait_requests_stop(30, 2000);

      // Entries 0 and 15, then 1 and 14
      mark = sb.log.size();
      @(posedge clk);
      applied = next_apply_tick();
      stim_q.push_back(ordered_pair(applied, hot[0].site, hot[1].site));
      push_idle(3);
      applied = next_apply_tick();
      stim_q.push_back(ordered_pair(applied, hot[2].site, hot[3].site));
      push_idle(20);
      wait_stimulus();
      clear_counters();

      duplicates = 0;
      for (int c = 0; c < 16; c++) begin
        group = '0;
        for (int l = 0; l < 4; l++) begin
          group = with_lane(group, l, hot[(l + c) % 4].site);
        end
        stim_q.push_back(group);
        duplicates += 4;
      end
      push_idle(2);
      for (int c = 0; c < 4; c++) begin
        group = '0;
        for (int l = 0; l < 3; l++) begin
          group = with_lane(group, l, fresh[3 * c + l].site);
        end
        group = with_lane(group, 3, (c % 2 == 0) ? hot[3].site : hot[1].site);
        duplicates++;
        stim_q.push_back(group);
      end
      push_idle(30);
      wait_stimulus();
      read_counters(values);
      $display("INFO: rotated hot loop: QUEUE_DROPS %0d, DUPLICATE_DROPS %0d, ENTRY_DROPS %0d", values[CNT_QUEUE_DROPS],
               values[CNT_DUPLICATE_DROPS], values[CNT_ENTRY_DROPS]);
      expect_counter(values, "rotated hot loop", CNT_QUEUE_DROPS, 0);
      expect_counter(values, "rotated hot loop", CNT_DUPLICATE_DROPS, duplicates);
      expect_counter(values, "rotated hot loop", CNT_ENTRY_DROPS, 0);
      l2_hold = 1'b0;
      wait_idle("rotated hot loop", 4000);
      list.delete();
      for (int i = 0; i < 4; i++) begin
        list.push_back(hot[i]);
      end
      foreach (fresh[i]) begin
        list.push_back(fresh[i]);
      end
      check_log("rotated hot loop", mark, list, 1'b1);
    endtask

    // NEXT LINE HELD IN EACH ENTRY
    // With every credit held, the holder waits with lines P and Y, and Y passes ahead as its
    // next line. A class-3 burst that starts at Y then comes second in a pair. It must wait at
    // T2 and skip Y once the holder has sent it. The holder is placed in each entry in turn,
    // behind lone bursts for entries 0 to 8 and as the second of a pair behind pairs for the
    // others, because the T2 compare is made for each entry. Y has line bit 11 set, and L2
    // holds the lines long enough that a second Y would be in flight.
    task filter_next_line_holder();
      burst_t holder;
      burst_t partner;
      burst_t taker;
      burst_t credit;
      burst_t burst;
      burst_t fillers [$];
      burst_t list [$];
      logic [34:0] va_high;
      logic [41:0] line_y;
      longint applied;
      longint skipped;
      longint requests;
      int pairs;
      int used;
      int mark;
      string phase;

      va_high = {7'(urand(128)), 19'(site_serial + 8192), 9'b0_0001_0000};
      site_serial++;
      make_site_near(va_high, 0, new_pointer(0), holder);
      holder.desc = lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 8);
      write_desc(holder.pointer, holder.desc);
      line_y = site_line(holder.site) + 42'(9);
      if (line_y[11] !== 1'b1) begin
        fail($sformatf("next line holder: line %h has bit 11 clear", line_y));
      end
      make_site_near(va_high, 2, new_pointer(2), taker);
      taker.desc[15:0] = region(1, offset_to(taker, line_y));
      taker.desc[31:16] = region(2, 1500);
      write_desc(taker.pointer, taker.desc);
      fw_write(use_address(taker.pointer), 64'd12);
      make_burst(1, 1, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 500), partner);
      make_burst(3, 3, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, 5), credit);
      fillers.delete();
      for (int j = 0; j < 13; j++) begin
        make_burst(3 + j % 5, 3 + j % 5, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 60), burst);
        fillers.push_back(burst);
      end

      for (int entry = 0; entry < 16; entry++) begin
        phase = $sformatf("next line held in entry %0d", entry);
        wait_idle({phase, " setup"}, 4000);
        l2_hold = 1'b1;
        push_lane(0, credit.site);
        wait_requests_stop(30, 2000);
        fw_write(counter_address(CNT_SKIPPED), 64'b0);
        fw_write(counter_address(CNT_REQUESTS), 64'b0);

        mark = sb.log.size();
        @(posedge clk);
        if (entry <= 8) begin
          for (int j = 0; j < entry; j++) begin
            push_lane(j % 4, fillers[j].site);
            push_idle(1);
          end
          push_lane(1, holder.site);
          used = entry;
        end else begin
          pairs = 15 - entry;
          for (int m = 0; m < pairs; m++) begin
            applied = next_apply_tick();
            stim_q.push_back(ordered_pair(applied, fillers[2 * m].site, fillers[2 * m + 1].site));
            push_idle(1);
          end
          applied = next_apply_tick();
          stim_q.push_back(ordered_pair(applied, fillers[2 * pairs].site, holder.site));
          used = 2 * pairs + 1;
        end
        push_idle(20);
        applied = next_apply_tick();
        stim_q.push_back(ordered_pair(applied, partner.site, taker.site));
        push_idle(20);
        wait_stimulus();
        l2_latency = 60;
        l2_hold = 1'b0;
        wait_idle(phase, 4000);
        l2_latency = 4;

        list.delete();
        for (int j = 0; j < used; j++) begin
          list.push_back(fillers[j]);
        end
        list.push_back(holder);
        list.push_back(partner);
        list.push_back(taker);
        check_log(phase, mark, list, 1'b0);
        if (log_count_line(mark, line_y) != 1) begin
          fail($sformatf("%s: line Y requested %0d times", phase, log_count_line(mark, line_y)));
        end
        read_counter(CNT_SKIPPED, skipped);
        read_counter(CNT_REQUESTS, requests);
        if (skipped != 1 || requests != used + 6) begin
          fail($sformatf("%s: SKIPPED %0d and REQUESTS %0d, expected 1 and %0d", phase, skipped, requests, used + 6));
        end
      end
    endtask

    // A site of the given ASID and VA[47:13] in an unused set of the given trigger bank, with a
    // record for the given pointer
    task make_site_asid(input logic [15:0] asid, input logic [34:0] va_high, input int bank,
                        input logic [9:0] pointer, output burst_t burst);
      logic [10:0] hash;
      for (int tries = 0; tries < 1000; tries++) begin
        hash = {8'(urand(256)), 3'(bank)};
        if (!slot_used[{1'b0, hash}] && !slot_used[{1'b1, hash}]) begin
          break;
        end
      end
      if (slot_used[{1'b0, hash}] || slot_used[{1'b1, hash}]) begin
        fail("no free trigger set for a site of another ASID");
      end
      slot_used[{1'b0, hash}] = 1'b1;
      burst.site = make_site(asid, va_high, 2'(urand(4)), hash);
      burst.way = 0;
      burst.pointer = pointer;
      burst.desc = '0;
      fw_write(trig_address(0, hash), trigger_record(1'b1, burst.site, pointer));
      define_set(hash);
    endtask

    function automatic int log_count_key(input int mark, input logic [15:0] asid, input logic [41:0] line);
      int count;
      count = 0;
      for (int i = mark; i < sb.log.size(); i++) begin
        if (sb.log[i].asid == asid && sb.log[i].line == line) begin
          count++;
        end
      end
      return count;
    endfunction

    // ONE LINE IN TWO ADDRESS SPACES
    // Two bursts of different ASIDs share two line addresses while L2 holds every return. Lines
    // are compared on ASID and line together, so each is requested once for each ASID. The
    // second ASID differs in bit 0, and then only in bit 9, outside the low ASID bits of the
    // wait key. In the second variant both bursts come in one cycle.
    task filter_asid_lines();
      burst_t bursts [2];
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [34:0] va_high;
      logic [41:0] line_x;
      logic [15:0] other_asid;
      longint applied;
      int mark;
      string phase;

      wait_idle("ASID lines setup", 2000);
      clear_counters();
      for (int variant = 0; variant < 2; variant++) begin
        phase = $sformatf("one line in two ASIDs, variant %0d", variant);
        other_asid = bench_asid ^ ((variant == 0) ? 16'h0001 : 16'h0200);
        va_high = {7'(urand(128)), 19'(site_serial + 12288), 9'b0_0001_0000};
        site_serial++;
        make_site_near(va_high, 1, new_pointer(1), bursts[0]);
        line_x = site_line(bursts[0].site) + 42'(12);
        bursts[0].desc[15:0] = region(3, offset_to(bursts[0], line_x - 42'(1)));
        write_desc(bursts[0].pointer, bursts[0].desc);
        make_site_asid(other_asid, va_high, 2, new_pointer(2), bursts[1]);
        bursts[1].desc[15:0] = region(2, offset_to(bursts[1], line_x));
        bursts[1].desc[31:16] = region(1, 1500);
        write_desc(bursts[1].pointer, bursts[1].desc);
        wait_idle({phase, " setup"}, 2000);

        mark = sb.log.size();
        l2_hold = 1'b1;
        @(posedge clk);
        applied = next_apply_tick();
        if (variant == 0) begin
          push_lane(urand(4), bursts[0].site);
          push_idle(20);
          push_lane(urand(4), bursts[1].site);
        end else begin
          stim_q.push_back(ordered_pair(applied, bursts[1].site, bursts[0].site));
        end
        wait_requests_stop(40, 2000);
        l2_hold = 1'b0;
        wait_idle(phase, 2000);
        list.delete();
        list.push_back(bursts[0]);
        list.push_back(bursts[1]);
        check_log(phase, mark, list, 1'b1);
        for (int k = 0; k < 2; k++) begin
          if (log_count_key(mark, bench_asid, line_x + 42'(k)) != 1 || log_count_key(mark, other_asid, line_x + 42'(k)) != 1) begin
            fail($sformatf("%s: shared line %0d requested %0d times for ASID %h and %0d times for ASID %h", phase, k,
                           log_count_key(mark, bench_asid, line_x + 42'(k)), bench_asid,
                           log_count_key(mark, other_asid, line_x + 42'(k)), other_asid));
          end
        end
      end
      check_counters("one line in two ASIDs", ALL_COUNTERS, values);
    endtask

    // A KEY MATCH ONLY DELAYS
    // With every credit held, the holder waits with line X checked. The taker's first line
    // agrees with X in ASID bits 3:0 and line bits 19:0 and differs above, in line bit 20 and
    // then in ASID bit 8, so it may wait on the key but must not be skipped. Once the credits
    // come back both lines are requested.
    task filter_key_delay();
      burst_t credit;
      burst_t holder;
      burst_t taker;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [34:0] va_high;
      logic [34:0] taker_high;
      logic [41:0] line_x;
      logic [41:0] line_taker;
      logic [15:0] taker_asid;
      int mark;
      string phase;

      make_burst(3, 3, lengths_desc(8, 8, 0, 0, 0, 0, 0, 0, 5), credit);
      for (int variant = 0; variant < 2; variant++) begin
        phase = $sformatf("key match, variant %0d", variant);
        va_high = {7'(urand(128)), 19'(site_serial + 16384), 9'b0_0001_0000};
        site_serial++;
        make_site_near(va_high, 1, new_pointer(1), holder);
        line_x = site_line(holder.site) + 42'(8);
        holder.desc[15:0] = region(2, offset_to(holder, line_x));
        write_desc(holder.pointer, holder.desc);
        taker_high = (variant == 0) ? va_high ^ (35'(1) << 13) : va_high;
        taker_asid = (variant == 0) ? bench_asid : bench_asid ^ 16'h0100;
        line_taker = (variant == 0) ? line_x ^ (42'(1) << 20) : line_x;
        make_site_asid(taker_asid, taker_high, 2, new_pointer(2), taker);
        taker.desc[15:0] = region(2, offset_to(taker, line_taker));
        taker.desc[31:16] = region(1, 1400);
        write_desc(taker.pointer, taker.desc);
        if (site_line(taker.site) + 42'(offset_to(taker, line_taker)) != line_taker
            || line_taker[19:0] != line_x[19:0] || {taker_asid, line_taker} == {bench_asid, line_x}) begin
          fail($sformatf("%s: taker line %h does not share the key of line %h", phase, line_taker, line_x));
        end
        wait_idle({phase, " setup"}, 2000);
        clear_counters();

        mark = sb.log.size();
        l2_hold = 1'b1;
        push_lane(0, credit.site);
        wait_requests_stop(30, 2000);
        push_lane(urand(4), holder.site);
        push_idle(20);
        push_lane(urand(4), taker.site);
        push_idle(30);
        wait_stimulus();
        l2_hold = 1'b0;
        wait_idle(phase, 4000);
        list.delete();
        list.push_back(credit);
        list.push_back(holder);
        list.push_back(taker);
        check_log(phase, mark, list, 1'b1);
        if (log_count_key(mark, taker_asid, line_taker) != 1) begin
          fail($sformatf("%s: the taker's first line was requested %0d times", phase,
                         log_count_key(mark, taker_asid, line_taker)));
        end
        check_counters(phase, ALL_COUNTERS, values);
      end
    endtask

    // LINES REPEATED WITHIN A BURST
    // Regions 1 and 2 repeat lines of region 0 while L2 holds every return. The repeats are
    // skipped, and the last region is still sent.
    task filter_repeated_line();
      burst_t burst;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      logic [41:0] lines [$];
      int mark;
      string phase;

      wait_idle("repeated line setup", 2000);
      clear_counters();
      for (int variant = 0; variant < 2; variant++) begin
        phase = $sformatf("line repeated in a burst, variant %0d", variant);
        make_burst(6, 6, '0, burst);
        if (variant == 0) begin
          burst.desc[15:0] = region(4, 40);
          burst.desc[31:16] = region(2, 41);
          burst.desc[47:32] = region(1, 90);
        end else begin
          burst.desc[15:0] = region(4, 40);
          burst.desc[31:16] = region(1, 43);
          burst.desc[63:48] = region(1, 40);
          burst.desc[79:64] = region(2, -60);
        end
        write_desc(burst.pointer, burst.desc);
        wait_idle({phase, " setup"}, 2000);
        mark = sb.log.size();
        l2_hold = 1'b1;
        push_lane(urand(4), burst.site);
        wait_requests_stop(40, 2000);
        l2_hold = 1'b0;
        wait_idle(phase, 2000);
        list.delete();
        list.push_back(burst);
        check_log(phase, mark, list, 1'b0);
        expand(burst.desc, site_line(burst.site), lines);
        foreach (lines[k]) begin
          if (log_count_line(mark, lines[k]) != 1) begin
            fail($sformatf("%s: line %0d of the burst requested %0d times", phase, k, log_count_line(mark, lines[k])));
          end
        end
        exp_cnt[CNT_SKIPPED] += 2;
      end
      check_counters("line repeated in a burst", ALL_COUNTERS, values);
    endtask

    // AN ENTRY THAT FREES ITSELF
    // A one-line burst of P is granted its line in cycle 8 of its site, so its entry is live at
    // the start of cycle 8 and free from cycle 9. A second site of P one to four cycles later
    // meets the entry in the cycle it frees itself at T2 (gap 1) or at D2 (gap 3) and is a
    // duplicate. At gaps 2 and 4 no entry of P stands at the start of its D2 and T2 cycles, so
    // it is accepted and skips the line, which L2 still holds.
    task filter_freed_entry();
      burst_t burst;
      longint values [COUNTER_COUNT];
      longint applied;
      longint first;
      int saved_latency;
      int duplicate;
      int mark;
      string phase;

      make_burst(3, 3, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 50), burst);
      saved_latency = l2_latency;
      l2_latency = 40;
      wait_idle("freed entry setup", 2000);
      for (int gap = 1; gap <= 4; gap++) begin
        phase = $sformatf("freed entry, gap %0d", gap);
        clear_counters();
        mark = sb.log.size();
        @(posedge clk);
        applied = next_apply_tick();
        push_lane(0, burst.site);
        push_idle(gap - 1);
        push_lane(1, burst.site);
        wait_idle(phase, 2000);
        first = first_request_of(mark, burst.pointer);
        if (first - applied != FIRST_REQUEST_BOUND) begin
          fail($sformatf("%s: first request in cycle %0d, expected %0d to time the case", phase, first - applied,
                         FIRST_REQUEST_BOUND));
        end
        duplicate = gap % 2;
        read_counters(values);
        expect_counter(values, phase, CNT_DUPLICATE_DROPS, duplicate);
        expect_counter(values, phase, CNT_SKIPPED, 1 - duplicate);
        expect_counter(values, phase, CNT_REQUESTS, 1);
        expect_counter(values, phase, CNT_LOOKUPS, 2);
      end
      l2_latency = saved_latency;
    endtask

    // MIXED USEFULNESS WITH THE TRACKER FULL, REPLACEMENT AND AGE
    task test_usefulness();
      burst_t filler;
      burst_t high;
      burst_t low [$];
      burst_t burst;
      burst_t expected [$];
      longint values [COUNTER_COUNT];
      int entries;
      int mark;
      int release_mark;
      int high_first;
      int high_last;
      int favoured;
      longint allocated;
      burst_t climbers [$];
      burst_t middle;
      burst_t bottom;
      int ranks [$];
      longint resume;

      default_l2();
      set_enable(1'b1);
      make_burst(0, 0, lengths_desc(15, 1, 0, 0, 0, 0, 0, 0, 3), filler);
      for (int i = 0; i < 56; i++) begin
        make_burst(i % 8, i % 8, lengths_desc(4, 0, 0, 0, 0, 0, 0, 0, 7), burst);
        low.push_back(burst);
      end
      make_burst(3, 5, lengths_desc(2, 2, 0, 0, 0, 0, 0, 0, 9), high);

      // Bursts that replace entries, in pairs of one cycle on distinct banks. Region 7 is
      // reached from region 0, so the line after the jump comes from the stored descriptor.
      for (int i = 0; i < 14; i++) begin
        make_burst(i % 8, (i + 4) % 8, lengths_desc(2, 0, 0, 0, 0, 0, 0, 2, 16), burst);
        climbers.push_back(burst);
      end
      make_burst(6, 1, lengths_desc(2, 0, 0, 0, 0, 0, 0, 2, 16), middle);
      make_burst(7, 3, lengths_desc(2, 0, 0, 0, 0, 0, 0, 2, 16), bottom);
      wait_idle("usefulness setup", 4000);
      clear_counters();

      // Every credit held by one burst, then more bursts than entries
      mark = sb.log.size();
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      foreach (low[i]) begin
        push_lane(i % 4, low[i].site);
      end
      wait_stimulus();
      wait_cycles(30);
      read_counter(CNT_ENTRY_DROPS, values[CNT_ENTRY_DROPS]);
      entries = 56 - int'(values[CNT_ENTRY_DROPS]);
      $display("INFO: tracker holds %0d entries", entries);
      if (entries < TRACKER_MIN_ENTRIES || entries > TRACKER_MAX_ENTRIES) begin
        fail($sformatf("tracker took %0d bursts, outside %0d..%0d", entries, TRACKER_MIN_ENTRIES, TRACKER_MAX_ENTRIES));
      end
      read_counter(CNT_REPLACED, values[CNT_REPLACED]);
      expect_counter(values, "tracker full", CNT_REPLACED, 0);

      // A live entry raised by reports and a new burst of the highest class
      favoured = 5;
      for (int i = 0; i < 6; i++) begin
        hit_q.push_back('{valid: 2'b11, ids: {low[favoured].pointer, low[favoured].pointer}});
      end
      fw_write(use_address(high.pointer), 64'd15);
      wait_stimulus();
      wait_cycles(4);
      push_lane(2, high.site);
      wait_cycles(30);
      read_counter(CNT_REPLACED, values[CNT_REPLACED]);
      expect_counter(values, "replacement", CNT_REPLACED, 1);

      // Credits come back: the two class-3 entries go first
      release_mark = sb.log.size();
      l2_latency = 4;
      l2_hold = 1'b0;
      wait_idle("release", 6000);
      high_first = -1;
      high_last = -1;
      for (int i = release_mark; i < sb.log.size(); i++) begin
        if (sb.log[i].pointer == high.pointer || sb.log[i].pointer == low[favoured].pointer) begin
          if (high_first < 0) begin
            high_first = i - release_mark;
          end
          high_last = i - release_mark;
        end
      end
      $display("INFO: class-3 bursts issued as requests %0d to %0d after the release", high_first, high_last);
      if (high_first != 0) begin
        fail($sformatf("first request after the release is number %0d from a class-3 burst, expected 0", high_first));
      end
      if (high_last > 2 * 8 + 4) begin
        fail($sformatf("class-3 bursts finished %0d requests after the release", high_last));
      end
      expected.push_back(filler);
      expected.push_back(high);
      for (int i = 1; i < entries; i++) begin
        expected.push_back(low[i]);
      end
      check_log("tracker full", mark, expected, 1'b1);
      read_counters(values);
      expect_counter(values, "tracker full", CNT_ENTRY_DROPS, 56 - entries);
      expect_counter(values, "tracker full", CNT_REPLACED, 1);
      expect_counter(values, "tracker full", CNT_QUEUE_DROPS, 0);
      expect_counter(values, "tracker full", CNT_DUPLICATE_DROPS, 0);
      expect_counter(values, "tracker full", CNT_RETIRED_AGE, 0);
      expect_counter(values, "tracker full", CNT_SKIPPED, 0);
      expect_counter(values, "tracker full", CNT_REQUESTS, 16 + 4 + 4 * (entries - 1));
      expect_counter(values, "tracker full", CNT_HIT_REPORTS, 12);

      // Entries that wait too long retire at the age limit, each entry once
      clear_counters();
      check_counters("cleared after the replacement", ALL_COUNTERS, values);
      mark = sb.log.size();
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      @(posedge clk);
      allocated = next_apply_tick() + 7;
      for (int i = 0; i < 16; i++) begin
        push_lane(i % 4, low[20 + i].site);
      end
      while (cyc < allocated + TRACKER_MAX_AGE - AGE_TICK - 60) begin
        @(posedge clk);
      end
      read_counter(CNT_RETIRED_AGE, values[CNT_RETIRED_AGE]);
      if (cyc >= allocated + TRACKER_MAX_AGE - AGE_TICK) begin
        fail("bench read the age counter too late");
      end
      expect_counter(values, "before the age limit", CNT_RETIRED_AGE, 0);
      while (cyc < allocated + TRACKER_MAX_AGE + AGE_TICK + 40) begin
        @(posedge clk);
      end
      read_counter(CNT_RETIRED_AGE, values[CNT_RETIRED_AGE]);
      expect_counter(values, "after the age limit", CNT_RETIRED_AGE, 16);
      l2_hold = 1'b0;
      wait_idle("age", 4000);
      expected.delete();
      expected.push_back(filler);
      check_log("age", mark, expected, 1'b1);

      // Replacement by class with the tracker full. The classes must not halve during the phase.
      if (cyc + 8000 > next_decay_tick) begin
        resume = next_decay_tick + 40;
        while (cyc < resume) begin
          @(posedge clk);
        end
      end
      for (int i = 0; i < 14; i++) begin
        fw_write(use_address(low[36 + i].pointer), 64'(4 + urand(8)));
        fw_write(use_address(climbers[i].pointer), 64'd15);
      end
      fw_write(use_address(low[50].pointer), 64'd9);
      fw_write(use_address(low[51].pointer), 64'd5);
      fw_write(use_address(middle.pointer), 64'd10);
      fw_write(use_address(bottom.pointer), 64'd6);
      clear_counters();
      mark = sb.log.size();
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      for (int i = 0; i < 16; i++) begin
        push_lane(i % 4, low[36 + i].site);
      end
      wait_stimulus();
      wait_cycles(20);

      // Reports for a pointer that no entry holds leave every class alone
      for (int i = 0; i < 8; i++) begin
        hit_q.push_back('{valid: 2'b11, ids: {high.pointer, high.pointer}});
      end
      wait_stimulus();
      wait_cycles(20);

      // Each class-3 pair takes the oldest entry and the next oldest one
      for (int k = 0; k < 7; k++) begin
        burst = climbers[2 * k];
        stim_q.push_back(group_of(4'b0011 << (k % 3), (k % 3 == 0) ? burst.site : 64'b0,
                                  (k % 3 == 0) ? climbers[2 * k + 1].site : (k % 3 == 1) ? burst.site : 64'b0,
                                  (k % 3 == 1) ? climbers[2 * k + 1].site : (k % 3 == 2) ? burst.site : 64'b0,
                                  (k % 3 == 2) ? climbers[2 * k + 1].site : 64'b0));
        push_idle(8);
      end

      // Class 2 passes over the older class-2 entry for the class-1 one, and class 1 finds
      // nothing lower
      push_lane(1, middle.site);
      push_idle(8);
      push_lane(2, bottom.site);
      wait_stimulus();
      wait_cycles(30);
      release_mark = sb.log.size();
      l2_hold = 1'b0;
      wait_idle("class replacement", 6000);
      expected.delete();
      expected.push_back(filler);
      for (int i = 0; i < 14; i++) begin
        expected.push_back(climbers[i]);
      end
      expected.push_back(middle);
      expected.push_back(low[50]);
      check_log("class replacement", mark, expected, 1'b1);
      read_counters(values);
      expect_counter(values, "class replacement", CNT_REPLACED, 15);
      expect_counter(values, "class replacement", CNT_ENTRY_DROPS, 1);
      expect_counter(values, "class replacement", CNT_QUEUE_DROPS, 0);
      expect_counter(values, "class replacement", CNT_DUPLICATE_DROPS, 0);
      expect_counter(values, "class replacement", CNT_RETIRED_AGE, 0);
      expect_counter(values, "class replacement", CNT_SKIPPED, 0);
      expect_counter(values, "class replacement", CNT_REQUESTS, 16 + 4 * 16);
      expect_counter(values, "class replacement", CNT_HIT_REPORTS, 16);

      // Entries that waited through the release start in class order, then age order. The two
      // bursts of a pair share a rank.
      expected.delete();
      ranks.delete();
      for (int i = 0; i < 14; i++) begin
        expected.push_back(climbers[i]);
        ranks.push_back(i / 2);
      end
      expected.push_back(low[50]);
      ranks.push_back(7);
      expected.push_back(middle);
      ranks.push_back(8);
      check_start_order("class replacement", release_mark, expected, ranks);

      clear_counters();
      check_counters("cleared after the class replacement", ALL_COUNTERS, values);

      retired_holder(filler);
      pair_at_t3(filler, 0);
      pair_at_t3(filler, 1);
      pair_at_t3(filler, 2);
      pair_at_t3(filler, 3);
      replaced_pointer(filler);
      t3_written_last(filler);
      t3_lower_set(filler);
      report_at_t2(filler);
      use_write_live(filler);
      retire_window(filler);
      t3_dropped_duplicate(filler);
      report_against_grant(filler);
    endtask

    // A burst on a fresh set next to the given site, whose first region is the one given line,
    // followed by two far lines
    task make_taker(input logic [63:0] near, input logic [41:0] line, input int dbank, input int far,
                    output burst_t taker);
      logic [10:0] hash;
      do begin
        taker.site = make_site(bench_asid, near[47:13], 2'b11, 11'(urand(2048)));
        hash = site_hash(taker.site[63:48], taker.site[47:0]);
      end while (slot_used[{1'b0, hash}] || slot_used[{1'b1, hash}]);
      taker.way = 0;
      slot_used[{1'b0, hash}] = 1'b1;
      taker.pointer = new_pointer(dbank);
      taker.desc = '0;
      taker.desc[15:0] = region(1, int'($signed(12'(line - site_line(taker.site)))));
      taker.desc[31:16] = region(2, far);
      fw_write(trig_address(0, hash), trigger_record(1'b1, taker.site, taker.pointer));
      define_set(hash);
      write_desc(taker.pointer, taker.desc);
    endtask

    // A waiting entry W holds its pending line X0 and its next line X1, both checked, with every
    // credit held. Bursts N0 and N1 start with X0 and X1 and wait. W then retires at the age
    // limit, and when the credits return X0 and X1 must each be requested once and never skipped.
    task retired_holder(input burst_t filler);
      burst_t holder;
      burst_t takers [2];
      burst_t list [$];
      logic [41:0] held [2];
      longint values [COUNTER_COUNT];
      longint allocated;
      int mark;
      string phase;

      phase = "retired holder";
      make_burst(2, 2, lengths_desc(3, 0, 0, 0, 0, 0, 0, 0, 40), holder);
      for (int k = 0; k < 2; k++) begin
        held[k] = site_line(holder.site) + 42'(40 + k);
        make_taker(holder.site, held[k], 3 + k, 1500 + 100 * k, takers[k]);
      end
      wait_idle({phase, " setup"}, 2000);
      clear_counters();
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      @(posedge clk);
      allocated = next_apply_tick() + 7;
      push_lane(1, holder.site);
      push_idle(200);
      push_lane(2, takers[0].site);
      push_idle(20);
      push_lane(3, takers[1].site);

      // The holder is gone and both takers are still young
      while (cyc < allocated + TRACKER_MAX_AGE + 30) begin
        @(posedge clk);
      end
      read_counter(CNT_RETIRED_AGE, values[CNT_RETIRED_AGE]);
      expect_counter(values, phase, CNT_RETIRED_AGE, 1);
      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      list.push_back(filler);
      list.push_back(takers[0]);
      list.push_back(takers[1]);
      check_log(phase, mark, list, 1'b1);
      for (int k = 0; k < 2; k++) begin
        if (log_count_line(mark, held[k]) != 1) begin
          fail($sformatf("%s: line X%0d requested %0d times", phase, k, log_count_line(mark, held[k])));
        end
      end
      read_counters(values);
      expect_counter(values, phase, CNT_SKIPPED, 0);
      expect_counter(values, phase, CNT_RETIRED_AGE, 1);
      expect_counter(values, phase, CNT_REPLACED, 0);
      expect_counter(values, phase, CNT_ENTRY_DROPS, 0);
      expect_counter(values, phase, CNT_REQUESTS, L2_CREDITS + 6);
    endtask

    // Two bursts reach T3 in one cycle and both find free entries. Sixteen one-line class-0
    // bursts fill entries 0 to 15 in age order with every credit held. L2 then returns two tags
    // in cycle r and two in r + 1, so entries 0 and 1 are granted in r + 2 and free from r + 3,
    // and entries 2 and 3 free from r + 4. In the first trial a class-3 pair is at T2 in r + 2
    // and takes entries 0 and 1 at T3. In the second a lone class-3 burst is at T2 in r + 2 and
    // takes entry 0 at T3, so the pair behind it at T2 in r + 3 passes through T3 and takes
    // entries 1 and 3. Entries 4 to 15 must keep their lines in both trials. Trials 2 and 3 repeat
    // trials 0 and 1 with the other tags returned two a cycle from r + 2, so the pair takes a tag
    // as soon as it is eligible. A pair placed at T2 would then start in cycle 9 of its site,
    // and one that went through T3 starts in cycle 13 at the earliest.
    task pair_at_t3(input burst_t filler, input int trial);
      burst_t waiting [$];
      burst_t lone;
      burst_t pair [2];
      burst_t burst;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      longint start;
      longint returns;
      longint pair_site;
      longint first;
      int mark;
      string phase;

      phase = $sformatf("pair at T3, trial %0d", trial);
      for (int i = 0; i < 16; i++) begin
        make_burst(i % 8, i % 8, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 30 + i), burst);
        waiting.push_back(burst);
      end
      make_burst(1, 1, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 60), lone);
      make_burst(2, 2, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 70), pair[0]);
      make_burst(5, 6, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 80), pair[1]);
      fw_write(use_address(lone.pointer), 64'd12);
      fw_write(use_address(pair[0].pointer), 64'd13);
      fw_write(use_address(pair[1].pointer), 64'd14);
      wait_idle({phase, " setup"}, 2000);
      clear_counters();
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      foreach (waiting[i]) begin
        push_lane(i % 4, waiting[i].site);
      end
      wait_stimulus();
      wait_cycles(30);

      @(posedge clk);
      start = next_apply_tick();
      if (trial % 2 == 1) begin
        push_lane(3, lone.site);
      end
      stim_q.push_back(group_of(4'b0011, pair[0].site, pair[1].site, 64'b0, 64'b0));
      pair_site = start + trial % 2;
      returns = start + 5;
      foreach (l2_pending[i]) begin
        if (i < 4) begin
          l2_pending[i].due = returns + i / 2;
        end else begin
          l2_pending[i].due = (trial >= 2) ? returns + 2 + (i - 4) / 2 : 64'd1 << 40;
        end
      end
      l2_hold = 1'b0;
      wait_cycles(40);
      foreach (l2_pending[i]) begin
        l2_pending[i].due = cyc;
      end
      wait_idle(phase, 4000);

      list = waiting;
      list.push_back(filler);
      list.push_back(pair[0]);
      list.push_back(pair[1]);
      if (trial % 2 == 1) begin
        list.push_back(lone);
      end
      check_log(phase, mark, list, 1'b1);
      read_counters(values);
      expect_counter(values, phase, CNT_REPLACED, 0);
      expect_counter(values, phase, CNT_ENTRY_DROPS, 0);
      expect_counter(values, phase, CNT_DUPLICATE_DROPS, 0);
      expect_counter(values, phase, CNT_SKIPPED, 0);
      expect_counter(values, phase, CNT_REQUESTS, L2_CREDITS + 16 + 4 + 2 * (trial % 2));

      // Start of the pair against the T2 path
      if (trial >= 2) begin
        for (int b = 0; b < 2; b++) begin
          first = first_request_of(mark, pair[b].pointer);
          $display("INFO: %s: burst %0d of the pair starts in cycle %0d of its site", phase, b, first - pair_site);
          if (first < 0 || first - pair_site < 13) begin
            fail($sformatf("%s: burst %0d of the pair starts in cycle %0d of its site, expected 13 or later", phase,
                           b, first - pair_site));
          end
        end
      end
    endtask

    // SHARED STEPS FOR A FULL TRACKER
    // The decay would halve the classes of a phase, so a phase that needs more than the
    // given cycles before the next decay starts after it.
    task skip_decay(input int margin);
      longint resume;
      if (cyc + margin > next_decay_tick) begin
        resume = next_decay_tick + 40;
        while (cyc < resume) begin
          @(posedge clk);
        end
      end
    endtask

    // Every tag held by the filler, then the entries in age order, one a cycle
    task hold_and_fill(input burst_t filler, input burst_t entries [$]);
      l2_hold = 1'b1;
      release_budget = 0;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      foreach (entries[i]) begin
        push_lane(i % 4, entries[i].site);
      end
      wait_stimulus();
      wait_cycles(30);
    endtask

    // Two sites in one cycle, the first one first in T1 order (the D1 priority lane)
    task push_pair(input burst_t first, input burst_t second);
      lane_group_t group;
      int lane;
      @(posedge clk);
      lane = hit_priority(next_apply_tick() - cycle_zero_tick);
      group.valid = (4'b1 << lane) | (4'b1 << ((lane + 1) % 4));
      group.sites = '0;
      group.sites[64*lane +: 64] = first.site;
      group.sites[64*((lane + 1) % 4) +: 64] = second.site;
      stim_q.push_back(group);
    endtask

    task expect_drops(input string phase, input longint replaced, input longint entry_drops,
                      input longint duplicate_drops);
      longint values [COUNTER_COUNT];
      read_counter(CNT_REPLACED, values[CNT_REPLACED]);
      read_counter(CNT_ENTRY_DROPS, values[CNT_ENTRY_DROPS]);
      read_counter(CNT_DUPLICATE_DROPS, values[CNT_DUPLICATE_DROPS]);
      expect_counter(values, phase, CNT_REPLACED, replaced);
      expect_counter(values, phase, CNT_ENTRY_DROPS, entry_drops);
      expect_counter(values, phase, CNT_DUPLICATE_DROPS, duplicate_drops);
    endtask

    task waiting_entries(input int count, input int base_offset, output burst_t entries [$]);
      burst_t burst;
      entries.delete();
      for (int i = 0; i < count; i++) begin
        make_burst(i % 8, i % 8, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, base_offset + 3 * i), burst);
        entries.push_back(burst);
      end
    endtask

    // Returns every held tag and checks the lines sent since the mark
    task release_and_check(input string phase, input int mark, input burst_t expected [$], input longint requests);
      longint values [COUNTER_COUNT];
      l2_hold = 1'b0;
      wait_idle(phase, 6000);
      check_log(phase, mark, expected, 1'b1);
      read_counters(values);
      expect_counter(values, phase, CNT_QUEUE_DROPS, 0);
      expect_counter(values, phase, CNT_SKIPPED, 0);
      expect_counter(values, phase, CNT_RETIRED_AGE, 0);
      expect_counter(values, phase, CNT_REQUESTS, requests);
    endtask

    // The tracker is full of class-0 entries, the entry of pointer P the oldest. A class-3
    // burst and a burst of P arrive in one cycle, the class-3 one first in T1 order. The
    // class-3 burst replaces P's entry at T3 and the burst of P is a duplicate, so no entry
    // of P remains. A class-3 burst of P after that cycle is accepted and replaces the next
    // oldest entry.
    task replaced_pointer(input burst_t filler);
      burst_t waiting [$];
      burst_t newcomer;
      burst_t expected [$];
      int mark;
      string phase;

      phase = "replaced pointer";
      waiting_entries(16, 90, waiting);
      make_burst(4, 5, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 140), newcomer);
      wait_idle({phase, " setup"}, 2000);
      skip_decay(3000);
      fw_write(use_address(newcomer.pointer), 64'd15);
      clear_counters();
      mark = sb.log.size();
      hold_and_fill(filler, waiting);

      push_pair(newcomer, waiting[0]);
      wait_stimulus();
      wait_cycles(30);
      expect_drops({phase, ", pair"}, 1, 0, 1);

      fw_write(use_address(waiting[0].pointer), 64'd15);
      push_lane(0, waiting[0].site);
      wait_stimulus();
      wait_cycles(30);
      expect_drops({phase, ", P again"}, 2, 0, 1);

      expected.push_back(filler);
      expected.push_back(newcomer);
      expected.push_back(waiting[0]);
      for (int i = 2; i < 16; i++) begin
        expected.push_back(waiting[i]);
      end
      release_and_check(phase, mark, expected, L2_CREDITS + 2 * 16);
    endtask

    // Entries written in the previous cycle are not victims. Fifteen class-3 entries wait.
    // A class-0 and a class-3 burst arrive in one cycle, the class-0 one first: it takes the
    // last free entry at T2, and the class-3 burst, at T3 in the next cycle, finds no victim.
    // Then a class-1 burst replaces that class-0 entry at T3, and a class-3 burst one cycle
    // behind it finds the class-1 entry written in the previous cycle and is dropped. A later
    // class-3 burst replaces the class-1 entry.
    task t3_written_last(input burst_t filler);
      burst_t waiting [$];
      burst_t young;
      burst_t middle;
      burst_t late [3];
      burst_t expected [$];
      int mark;
      string phase;

      phase = "victim written last";
      waiting_entries(15, 170, waiting);
      make_burst(2, 3, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 230), young);
      make_burst(6, 7, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 240), late[0]);
      make_burst(1, 2, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 250), middle);
      make_burst(5, 6, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 260), late[1]);
      make_burst(3, 4, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 270), late[2]);
      wait_idle({phase, " setup"}, 2000);
      skip_decay(3000);
      foreach (waiting[i]) begin
        fw_write(use_address(waiting[i].pointer), 64'(12 + urand(4)));
      end
      fw_write(use_address(young.pointer), 64'd0);
      fw_write(use_address(middle.pointer), 64'd5);
      for (int i = 0; i < 3; i++) begin
        fw_write(use_address(late[i].pointer), 64'd14);
      end
      clear_counters();
      mark = sb.log.size();
      hold_and_fill(filler, waiting);

      push_pair(young, late[0]);
      wait_stimulus();
      wait_cycles(30);
      expect_drops({phase, ", pair"}, 0, 1, 0);

      push_lane(1, middle.site);
      push_lane(2, late[1].site);
      wait_stimulus();
      wait_cycles(30);
      expect_drops({phase, ", T3 one cycle apart"}, 1, 2, 0);

      push_lane(3, late[2].site);
      wait_stimulus();
      wait_cycles(30);
      expect_drops({phase, ", later class 3"}, 2, 2, 0);

      expected = waiting;
      expected.push_back(filler);
      expected.push_back(late[2]);
      release_and_check(phase, mark, expected, L2_CREDITS + 2 * 16);
    endtask

    // The oldest entry is of class 1 and the others of class 2. A class-3 and a class-2 burst
    // arrive in one cycle, the class-3 one first. Both want the class-1 entry, and the second
    // finds nothing else in its own lower set.
    task t3_lower_set(input burst_t filler);
      burst_t waiting [$];
      burst_t pair [2];
      burst_t expected [$];
      int mark;
      string phase;

      phase = "second lower set";
      waiting_entries(16, 290, waiting);
      make_burst(2, 3, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 350), pair[0]);
      make_burst(6, 7, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 360), pair[1]);
      wait_idle({phase, " setup"}, 2000);
      skip_decay(3000);
      foreach (waiting[i]) begin
        fw_write(use_address(waiting[i].pointer), (i == 0) ? 64'd5 : 64'(8 + urand(4)));
      end
      fw_write(use_address(pair[0].pointer), 64'd15);
      fw_write(use_address(pair[1].pointer), 64'd11);
      clear_counters();
      mark = sb.log.size();
      hold_and_fill(filler, waiting);

      push_pair(pair[0], pair[1]);
      wait_stimulus();
      wait_cycles(30);
      expect_drops(phase, 1, 1, 0);

      expected = waiting;
      void'(expected.pop_front());
      expected.push_back(filler);
      expected.push_back(pair[0]);
      release_and_check(phase, mark, expected, L2_CREDITS + 2 * 16);
    endtask

    // A report in port cycle c reaches the class read at T2 from cycle c + 2. The tracker is
    // full of class-2 entries. A burst at USE 11 in port cycle 0 with one report for its
    // pointer in cycle 5 is of class 3 at T2 (cycle 7) and replaces the oldest entry. With the
    // report in cycle 6 it is of class 2 and is dropped.
    task report_at_t2(input burst_t filler);
      burst_t waiting [$];
      burst_t probe [2];
      burst_t expected [$];
      int mark;
      string phase;

      phase = "report before T2";
      waiting_entries(16, 380, waiting);
      make_burst(3, 5, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 440), probe[0]);
      make_burst(4, 6, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 450), probe[1]);
      wait_idle({phase, " setup"}, 2000);
      skip_decay(3000);
      foreach (waiting[i]) begin
        fw_write(use_address(waiting[i].pointer), 64'(8 + urand(4)));
      end
      fw_write(use_address(probe[0].pointer), 64'd11);
      fw_write(use_address(probe[1].pointer), 64'd11);
      clear_counters();
      mark = sb.log.size();
      hold_and_fill(filler, waiting);

      for (int k = 0; k < 2; k++) begin
        @(posedge clk);
        if (stim_q.size() != 0 || hit_q.size() != 0) begin
          fail($sformatf("%s: stimulus queues not empty, report cycle unknown", phase));
        end
        push_lane(k, probe[k].site);
        repeat (5 + k) begin
          hit_q.push_back('{valid: 2'b00, ids: 20'b0});
        end
        hit_q.push_back('{valid: 2'b01, ids: {10'b0, probe[k].pointer}});
        wait_stimulus();
        wait_cycles(30);
        expect_drops($sformatf("%s, report in cycle %0d", phase, 5 + k), 1, k, 0);
      end

      expected = waiting;
      void'(expected.pop_front());
      expected.push_back(filler);
      expected.push_back(probe[0]);
      release_and_check(phase, mark, expected, L2_CREDITS + 2 * 16);
    endtask

    // Two class-0 entries wait and a USE write of 15 raises the younger one. With one credit
    // a cycle the younger entry then sends all its lines first.
    task use_write_live(input burst_t filler);
      burst_t entries [$];
      burst_t burst;
      burst_t expected [$];
      longint values [COUNTER_COUNT];
      int mark;
      int start;
      string phase;

      phase = "USE write to a live entry";
      for (int i = 0; i < 2; i++) begin
        make_burst(i + 2, i + 2, lengths_desc(6, 0, 0, 0, 0, 0, 0, 0, 470 + 20 * i), burst);
        entries.push_back(burst);
      end
      wait_idle({phase, " setup"}, 2000);
      skip_decay(3000);
      fw_write(use_address(entries[0].pointer), 64'd2);
      fw_write(use_address(entries[1].pointer), 64'd1);
      clear_counters();
      mark = sb.log.size();
      hold_and_fill(filler, entries);
      fw_write(use_address(entries[1].pointer), 64'd15);
      wait_cycles(10);

      start = sb.log.size();
      release_budget = 1000;
      for (int waited = 0; waited < 400 && sb.log.size() < start + 12; waited++) begin
        @(posedge clk);
      end
      release_budget = 0;
      expected = entries;
      expected.push_back(filler);
      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      check_log(phase, mark, expected, 1'b1);
      for (int k = 0; k < 12 && start + k < sb.log.size(); k++) begin
        if (sb.log[start + k].pointer != entries[(k < 6) ? 1 : 0].pointer) begin
          fail($sformatf("%s: credit %0d went to burst %0d, expected the %s entry", phase, k,
                         sb.log[start + k].pointer, (k < 6) ? "younger" : "older"));
          break;
        end
      end
      read_counters(values);
      expect_counter(values, phase, CNT_SKIPPED, 0);
      expect_counter(values, phase, CNT_REQUESTS, L2_CREDITS + 12);
    endtask

    // A DROPPED T3 BURST AS A DUPLICATE
    // The tracker is full of class-0 entries. A class-0 burst of P finds no entry at T2, waits
    // in T3 and is dropped there. A burst of P one cycle later meets it at T2 and is a
    // duplicate although the first is then dropped. A later burst of P finds no burst of P and
    // is dropped for lack of an entry.
    task t3_dropped_duplicate(input burst_t filler);
      burst_t waiting [$];
      burst_t newcomer;
      burst_t expected [$];
      int mark;
      string phase;

      phase = "dropped in T3";
      waiting_entries(16, 230, waiting);
      make_burst(4, 6, lengths_desc(2, 0, 0, 0, 0, 0, 0, 0, 170), newcomer);
      wait_idle({phase, " setup"}, 2000);
      skip_decay(3000);
      clear_counters();
      mark = sb.log.size();
      hold_and_fill(filler, waiting);

      push_lane(0, newcomer.site);
      push_lane(1, newcomer.site);
      wait_stimulus();
      wait_cycles(30);
      expect_drops({phase, ", consecutive"}, 0, 1, 1);

      push_lane(2, newcomer.site);
      wait_stimulus();
      wait_cycles(30);
      expect_drops({phase, ", later"}, 0, 2, 1);

      expected = waiting;
      expected.push_back(filler);
      release_and_check(phase, mark, expected, L2_CREDITS + 2 * 16);
    endtask

    // A REPORT AGAINST A GRANT
    // Entries A and B wait at zero credits at USE 3, A the older. A credit returned in cycle n
    // gives the next grant in cycle n + 2. A report for B in cycle n + 1 is not in B's class by
    // then, so A takes the credit, and B is of class 1 afterwards. With the next credit returned
    // in cycle m, a report for A in cycle m raises A to class 1 for the grant in cycle m + 2, so
    // A, the older, takes that credit as well.
    task report_against_grant(input burst_t filler);
      burst_t entries [$];
      burst_t burst;
      burst_t expected [$];
      longint values [COUNTER_COUNT];
      longint returned;
      int mark;
      int start;
      string phase;

      for (int i = 0; i < 2; i++) begin
        make_burst(i + 5, i + 5, lengths_desc(6, 0, 0, 0, 0, 0, 0, 0, 560 + 20 * i), burst);
        entries.push_back(burst);
      end
      wait_idle("report against a grant setup", 2000);
      skip_decay(3000);
      fw_write(use_address(entries[0].pointer), 64'd3);
      fw_write(use_address(entries[1].pointer), 64'd3);
      clear_counters();
      mark = sb.log.size();
      hold_and_fill(filler, entries);

      for (int step = 0; step < 2; step++) begin
        phase = $sformatf("report against a grant, step %0d", step);
        start = sb.log.size();
        @(posedge clk);
        returned = cyc + 1;
        release_budget = 1;
        if (step == 0) begin
          hit_q.push_back('{valid: 2'b00, ids: 20'b0});
          hit_q.push_back('{valid: 2'b01, ids: {10'b0, entries[1].pointer}});
        end else begin
          hit_q.push_back('{valid: 2'b01, ids: {10'b0, entries[0].pointer}});
        end
        wait_stimulus();
        wait_cycles(12);
        if (sb.log.size() != start + 1) begin
          fail($sformatf("%s: %0d requests for one returned credit", phase, sb.log.size() - start));
        end else begin
          if (sb.log[start].cycle != returned + 3) begin
            fail($sformatf("%s: request in cycle n + %0d after the return in cycle n, expected n + 3 to time the report",
                           phase, sb.log[start].cycle - returned));
          end
          if (sb.log[start].pointer != entries[0].pointer) begin
            fail($sformatf("%s: the credit went to burst %0d, expected the older entry %0d", phase,
                           sb.log[start].pointer, entries[0].pointer));
          end
        end
      end

      expected = entries;
      expected.push_back(filler);
      l2_hold = 1'b0;
      wait_idle("report against a grant", 4000);
      check_log("report against a grant", mark, expected, 1'b1);
      read_counters(values);
      expect_counter(values, "report against a grant", CNT_SKIPPED, 0);
      expect_counter(values, "report against a grant", CNT_HIT_REPORTS, 2);
      expect_counter(values, "report against a grant", CNT_REQUESTS, L2_CREDITS + 12);
    endtask

    // Sixteen entries written two a cycle in cycles w to w + 7 retire 961 to 1,024 cycles
    // after their write. A read that ends by cycle w + 961 sees none of them, and one that
    // starts from cycle w + 7 + 1,026 sees all of them.
    task retire_window(input burst_t filler);
      burst_t entries [$];
      burst_t burst;
      burst_t expected [$];
      longint values [COUNTER_COUNT];
      longint written;
      longint started;
      int read_length;
      int mark;
      string phase;

      phase = "retire window";
      for (int i = 0; i < 16; i++) begin
        make_burst(i % 8, (i + 2 * (i / 8)) % 8, lengths_desc(1, 0, 0, 0, 0, 0, 0, 0, 500 + 2 * i), burst);
        entries.push_back(burst);
      end
      wait_idle({phase, " setup"}, 2000);
      clear_counters();
      started = cyc;
      read_counter(CNT_RETIRED_AGE, values[CNT_RETIRED_AGE]);
      read_length = int'(cyc - started);

      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      @(posedge clk);
      written = next_apply_tick() + 7;
      for (int k = 0; k < 8; k++) begin
        stim_q.push_back(group_of(4'b0011, entries[2 * k].site, entries[2 * k + 1].site, 64'b0, 64'b0));
      end

      while (cyc < written + 961 - read_length - 4) begin
        @(posedge clk);
      end
      started = cyc;
      read_counter(CNT_RETIRED_AGE, values[CNT_RETIRED_AGE]);
      $display("INFO: %s: first read from write + %0d to write + %0d", phase, started - written, cyc - written);
      if (cyc > written + 961) begin
        fail($sformatf("%s: the read before the window ended at write + %0d, after the window opened", phase,
                       cyc - written));
      end
      expect_counter(values, {phase, ", before"}, CNT_RETIRED_AGE, 0);

      while (cyc < written + 7 + TRACKER_MAX_AGE + 2) begin
        @(posedge clk);
      end
      started = cyc;
      read_counter(CNT_RETIRED_AGE, values[CNT_RETIRED_AGE]);
      $display("INFO: %s: second read from write + %0d", phase, started - written);
      expect_counter(values, {phase, ", after"}, CNT_RETIRED_AGE, 16);

      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      expected.push_back(filler);
      check_log(phase, mark, expected, 1'b1);
      read_counters(values);
      expect_counter(values, phase, CNT_RETIRED_AGE, 16);
      expect_counter(values, phase, CNT_REPLACED, 0);
      expect_counter(values, phase, CNT_ENTRY_DROPS, 0);
      expect_counter(values, phase, CNT_REQUESTS, L2_CREDITS);
    endtask

    // Bursts that wait with checked lines start in pick order: none has its first request after
    // a mark later than a burst of a higher rank (a lower number)
    task check_start_order(input string phase, input int mark, input burst_t bursts [$], input int rank [$]);
      longint first [$];
      for (int b = 0; b < bursts.size(); b++) begin
        first.push_back(-1);
        for (int i = mark; i < sb.log.size() && first[b] < 0; i++) begin
          if (sb.log[i].pointer == bursts[b].pointer) begin
            first[b] = sb.log[i].cycle;
          end
        end
      end
      for (int a = 0; a < bursts.size(); a++) begin
        for (int b = 0; b < bursts.size(); b++) begin
          if (rank[a] < rank[b] && first[a] >= 0 && first[b] >= 0 && first[a] > first[b]) begin
            fail($sformatf("%s: burst %0d started in cycle %0d, after burst %0d of a lower rank in cycle %0d", phase,
                           bursts[a].pointer, first[a], bursts[b].pointer, first[b]));
          end
        end
      end
    endtask

    // RESET RUNS
    task build_reset_pool(input int count);
      burst_t burst;
      for (int i = 0; i < count; i++) begin
        make_burst(urand(8), -1, lengths_desc(1 + urand(6), urand(3), 0, urand(2), 0, 0, 0, 0, urand(400) - 200), burst);
        reset_pool.push_back(burst);
      end
    endtask

    // State every core reset must leave, with returns still out in L2
    task check_after_core_reset(input string phase, input bit expect_wait);
      longint values [COUNTER_COUNT];
      bit sticky;
      bit waiting;
      int free_tags;
      if (expect_wait) begin
        read_status(sticky, waiting, free_tags);
        if (!waiting && l2_pending.size() > 0) begin
          fail($sformatf("%s: STATUS wait is 0 while L2 still holds requests", phase));
        end
      end
      while (l2_pending.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(8);
      expect_status(phase, 1'b0, 1'b0, L2_CREDITS);
      check_counters(phase, ALL_COUNTERS, values);
      fw_check(CONTROL_ADDR);
      for (int i = 0; i < 6; i++) begin
        fw_check(use_address(reset_pool[urand(reset_pool.size())].pointer));
      end
      check_tables(reset_pool, 6);
    endtask

    // After a core reset: no stale request while disabled, then a single site works
    task check_restart(input string phase);
      burst_t burst;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      int latency;
      int mark;
      burst = reset_pool[urand(reset_pool.size())];
      for (int i = 0; i < 40; i++) begin
        push_lane(i % 4, burst.site);
      end
      wait_stimulus();
      wait_cycles(200);
      check_counters({phase, " disabled"}, ALL_COUNTERS, values);
      set_enable(1'b1);
      wait_idle(phase, 4000);
      mark = sb.log.size();
      sb.strict_bursts = 1'b1;
      measure_latency(burst, urand(4), latency);
      wait_idle(phase, 4000);
      sb.strict_bursts = 1'b0;
      list.push_back(burst);
      check_log({phase, " restart"}, mark, list, 1'b1);
      if (latency > FIRST_REQUEST_BOUND) begin
        fail($sformatf("%s: first request after %0d cycles", phase, latency));
      end
    endtask

    task test_reset_core();
      logic [9:0] report_id;
      bit sticky;
      bit waiting;
      int free_tags;
      int mark;
      burst_t burst;

      default_l2();
      build_reset_pool(24);
      set_enable(1'b1);

      // Core reset alone in mid-traffic, L2 still holding requests
      for (int round = 0; round < 4; round++) begin
        l2_latency = (round == 0) ? 150 : 20 + urand(60);
        background_traffic = 1'b1;
        wait_cycles(300 + urand(300));
        #(real'(urand(1000)) / 1000.0);
        fork
          pulse_core_reset((round == 1) ? 45.0 : RESET_MIN_NS);
        join_none
        wait_cycles(2);
        background_traffic = 1'b0;
        stim_q.delete();
        hit_q.delete();
        wait (rst_n);
        if (round == 0) begin
          // Reports sampled at the second and the third edge after the release: only the one
          // of cycle 0 is counted
          report_id = reset_pool[0].pointer;
          wait (core_high_edges == 1);
          hit_q.push_back('{valid: 2'b01, ids: {10'b0, report_id}});
          hit_q.push_back('{valid: 2'b10, ids: {report_id, 10'b0}});
        end
        check_after_core_reset($sformatf("core reset %0d", round), round == 0);
        if (round == 0) begin
          fw_check(use_address(report_id));
        end
        check_restart($sformatf("core reset %0d", round));
        l2_latency = 4;
      end

      // Credits held over the reset: the block waits for l2_idle, then has exactly sixteen
      wait_idle("credit reset setup", 4000);
      mark = sb.log.size();
      l2_hold = 1'b1;
      make_burst(1, 1, lengths_desc(12, 12, 0, 0, 0, 0, 0, 0, 4), burst);
      reset_pool.push_back(burst);
      push_lane(0, burst.site);
      wait_requests_stop(30, 2000);
      #(0.3);
      pulse_core_reset(RESET_MIN_NS);
      wait_core_ready();
      wait_cycles(300);
      read_status(sticky, waiting, free_tags);
      if (!waiting) begin
        fail("STATUS wait is 0 while l2_idle is low after a core reset");
      end
      set_enable(1'b1);
      mark = sb.log.size();
      push_lane(1, burst.site);
      wait_cycles(100);
      if (sb.log.size() != mark) begin
        fail("requests before l2_idle after a core reset");
      end
      l2_hold = 1'b0;
      while (l2_pending.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(20);
      expect_status("after the idle wait", 1'b0, 1'b0, -1);
      l2_hold = 1'b1;
      push_lane(2, reset_pool[3].site);
      push_lane(3, reset_pool[4].site);
      wait_requests_stop(40, 2000);
      if (sb.outstanding != L2_CREDITS && sb.log.size() - mark < 16) begin
        fail($sformatf("%0d requests out after the idle wait", sb.outstanding));
      end
      if (sb.outstanding > L2_CREDITS) begin
        fail($sformatf("%0d requests out after a core reset with credits outstanding", sb.outstanding));
      end
      l2_hold = 1'b0;
      wait_idle("credit reset", 4000);
      expect_status("credit reset", 1'b0, 1'b0, L2_CREDITS);

      // A register access raised during a core reset is carried out after it, and one raised
      // in the first register cycle after it works
      fork
        pulse_core_reset(RESET_MIN_NS);
      join_none
      #(6.0);
      fw_check(trig_address(reset_pool[2].way, site_hash(reset_pool[2].site[63:48], reset_pool[2].site[47:0])));
      wait (rst_n);
      wait_core_ready();
      fork
        pulse_core_reset(RESET_MIN_NS);
      join_none
      wait (!rst_n);
      wait (rst_n);
      fw_check(desc_address(reset_pool[5].pointer, 1));
      wait_cycles(10);
      check_after_core_reset("register access over reset", 1'b0);

      idle_wait_end();
      inputs_in_reset();
      limit_reset_value();
      limit_write_over_core_reset();
    endtask

    // The wait for l2_idle ends in the first cycle k with l2_idle high. A burst presented during
    // the wait is counted at once and sends its first request in cycle k + 3 or later.
    task idle_wait_end();
      burst_t filler;
      burst_t waiting;
      burst_t list [$];
      longint values [COUNTER_COUNT];
      longint idle_cycle;
      longint first;
      bit sticky;
      bit waiting_flag;
      int free_tags;
      int mark;

      make_burst(2, 2, lengths_desc(15, 1, 0, 0, 0, 0, 0, 0, 3), filler);
      make_burst(3, 3, lengths_desc(4, 3, 0, 0, 0, 0, 0, 0, 60), waiting);
      set_enable(1'b1);
      wait_idle("idle wait setup", 4000);
      l2_hold = 1'b1;
      push_lane(0, filler.site);
      wait_requests_stop(30, 2000);
      #(0.3);
      pulse_core_reset(RESET_MIN_NS);
      wait_core_ready();
      set_enable(1'b1);
      mark = sb.log.size();
      push_lane(1, waiting.site);
      wait_stimulus();
      wait_cycles(40);
      read_status(sticky, waiting_flag, free_tags);
      if (!waiting_flag) begin
        fail("idle wait end: STATUS wait is 0 while l2_idle is low");
      end
      read_counters(values);
      expect_counter(values, "during the idle wait", CNT_LOOKUPS, 1);
      expect_counter(values, "during the idle wait", CNT_HITS, 1);
      if (sb.log.size() != mark) begin
        fail("idle wait end: a request during the wait");
      end

      @(posedge clk);
      l2_hold = 1'b0;
      idle_cycle = -1;
      while (idle_cycle < 0) begin
        @(negedge clk);
        #(0.1);
        if (l2_idle) begin
          idle_cycle = cyc;
        end
      end
      wait_cycles(20);
      wait_idle("idle wait end", 4000);
      first = first_request_of(mark, waiting.pointer);
      $display("INFO: l2_idle high from cycle k = %0d, first request of the waiting burst in k + %0d",
               idle_cycle - cycle_zero_tick, first - idle_cycle);
      if (first < 0) begin
        fail("idle wait end: the waiting burst sent nothing");
      end else if (first < idle_cycle + 3) begin
        fail($sformatf("idle wait end: first request in cycle k + %0d, l2_idle high from cycle k, expected k + 3 or later",
                       first - idle_cycle));
      end
      list.push_back(waiting);
      check_log("idle wait end", mark, list, 1'b1);
      expect_status("idle wait end", 1'b0, 1'b0, L2_CREDITS);
    endtask

    // Lanes, reports and l2_req_ready driven while the core is in reset are ignored
    task inputs_in_reset();
      longint values [COUNTER_COUNT];
      burst_t burst;

      burst = reset_pool[1];
      set_enable(1'b1);
      wait_idle("reset inputs setup", 4000);
      fw_write(use_address(burst.pointer), 64'd6);
      reset_site = burst.site;
      reset_report = burst.pointer;
      reset_stimulus_ticks = 0;
      reset_stimulus = 1'b1;
      pulse_core_reset(RESET_MIN_NS + 10.0);
      reset_stimulus = 1'b0;
      wait_core_ready();
      wait_cycles(20);
      if (reset_stimulus_ticks < 20) begin
        fail($sformatf("inputs in reset: driven in %0d cycles only", reset_stimulus_ticks));
      end
      read_counters(values);
      expect_counter(values, "inputs in reset", CNT_LOOKUPS, 0);
      expect_counter(values, "inputs in reset", CNT_HITS, 0);
      expect_counter(values, "inputs in reset", CNT_HIT_REPORTS, 0);
      fw_check(use_address(burst.pointer));
      check_after_core_reset("inputs in reset", 1'b0);
    endtask

    // Resets in every cycle of a register transfer
    task transfer_trial(input int kind, input bit write, input real offset_ns, input logic [15:0] addr);
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [63:0] seen;
      logic [63:0] rdata;
      bit done;
      bit ok;
      bit expected_known;

      expected_known = tables.expected_read(addr, old_value);
      new_value = rand64() | 64'h8000_0000_0000_0001;
      trial_note = $sformatf(" (%s reset %0.2f ns into a %s)", (kind == 0) ? "core" : (kind == 1) ? "register-port" : "both",
                             offset_ns, write ? "write" : "read");
      fork
        begin
          fw_access(write, addr, new_value, rdata, done);
        end
        begin
          @(posedge reg_req);
          #(offset_ns);
          case (kind)
            0: pulse_core_reset(RESET_MIN_NS);
            1: pulse_reg_reset(RESET_MIN_NS);
            default: pulse_both_resets(RESET_MIN_NS);
          endcase
        end
      join
      wait (rst_n && reg_rst_n);
      wait_core_ready();
      repeat (4) @(posedge reg_clk);

      // A core reset alone completes the access, a register-port reset may abandon it
      if (kind == 0 && !done) begin
        fail($sformatf("access to %h not completed over a core reset at %0.1f ns", addr, offset_ns));
      end
      if (done && !write && expected_known && rdata !== old_value) begin
        fail($sformatf("read of %h over a reset at %0.1f ns (kind %0d) returned %h, expected %h", addr, offset_ns,
                       kind, rdata, old_value));
      end
      fw_read(addr, seen);
      if (write) begin
        ok = seen === new_value || (kind != 0 && !done && seen === old_value);
        if (!ok) begin
          fail($sformatf("record %h reads %h after a write over a reset at %0.1f ns (kind %0d), wrote %h, old %h",
                         addr, seen, offset_ns, kind, new_value, old_value));
        end
        tables.write(addr, seen);
      end else if (expected_known && seen !== old_value) begin
        fail($sformatf("record %h changed to %h by a read over a reset", addr, seen));
      end
      if (kind != 1) begin
        tables.core_reset();
      end
    endtask

    task test_reset_transfer();
      logic [15:0] target;
      logic [15:0] sentinels [$];
      real offset;
      int trials;

      default_l2();
      // Sentinel records at the addresses a cleared address or data register would reach
      fw_write(trig_address(0, 11'd0), 64'hA5A5_0000_0000_5A5A);
      fw_write(trig_address(1, 11'd0), 64'h0F0F_0000_0000_F0F0);
      write_desc(10'd0, {64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888});
      slot_used[0] = 1'b1;
      slot_used[12'h800] = 1'b1;
      pointer_used[0] = 1'b1;
      sentinels.push_back(trig_address(0, 11'd0));
      sentinels.push_back(trig_address(1, 11'd0));
      sentinels.push_back(desc_address(10'd0, 0));
      sentinels.push_back(desc_address(10'd0, 1));
      target = trig_address(1, 11'h5A3);
      fw_write(target, 64'h1234_5678_9ABC_DEF0);

      trials = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int write = 0; write < 2; write++) begin
          offset = -2.0;
          while (offset < 56.0) begin
            transfer_trial(kind, write[0], (offset < 0.0) ? 0.0 : offset, target);
            trials++;
            offset += (kind == 0) ? clk_period_ns * 0.93 : REG_PERIOD_NS * 0.71;
            if (trials % 6 == 0) begin
              foreach (sentinels[i]) begin
                fw_check(sentinels[i]);
              end
            end
          end
        end
      end
      foreach (sentinels[i]) begin
        fw_check(sentinels[i]);
      end
      $display("INFO: %0d resets during register transfers", trials);

      // Register-port reset alone in mid-traffic: the core side runs on
      build_reset_pool(12);
      set_enable(1'b1);
      background_traffic = 1'b1;
      for (int i = 0; i < 6; i++) begin
        wait_cycles(100 + urand(200));
        #(real'(urand(4000)) / 1000.0);
        pulse_reg_reset(RESET_MIN_NS + ((i == 5) ? 20.0 : 0.0));
        fw_check(reset_pool[i].pointer[0] ? desc_address(reset_pool[i].pointer, 0) : use_address(10'd1023));
      end
      background_traffic = 1'b0;
      wait_idle("register reset in traffic", 4000);
      check_tables(reset_pool, 6);
      begin
        longint values [COUNTER_COUNT];
        check_counters("register reset in traffic", ALL_COUNTERS & ~counter_bit(CNT_QUEUE_DROPS)
                       & ~counter_bit(CNT_DUPLICATE_DROPS) & ~counter_bit(CNT_ENTRY_DROPS) & ~counter_bit(CNT_REPLACED)
                       & ~counter_bit(CNT_SKIPPED), values);
      end

      // Both resets together at the minimum length, from traffic
      background_traffic = 1'b1;
      wait_cycles(300);
      #(0.77);
      pulse_both_resets(RESET_MIN_NS);
      background_traffic = 1'b0;
      stim_q.delete();
      wait_core_ready();
      check_after_core_reset("both resets", 1'b0);
      check_restart("both resets");

      staged_over_reset();
      reads_in_reset();
      held_over_port_reset();
      limit_write_over_port_reset();
    endtask

    // The staged half 0 survives a core reset, and a half-1 write held across one writes the same
    // descriptor
    task staged_over_reset();
      logic [9:0] pointer;
      logic [63:0] half0;
      logic [63:0] value;

      pointer = new_pointer(-1);
      write_desc(pointer, {rand64(), rand64()});
      half0 = rand64();
      fw_write(desc_address(pointer, 0), half0);
      pulse_core_reset(RESET_MIN_NS);
      wait_core_ready();
      fw_write(desc_address(pointer, 1), rand64());
      fw_read(desc_address(pointer, 0), value);
      if (value !== half0) begin
        fail($sformatf("half 0 staged before a core reset reads %h after the half-1 write, staged %h", value, half0));
      end
      fw_check(desc_address(pointer, 1));
      for (int k = 0; k < 4; k++) begin
        transfer_trial(0, 1'b1, 1.0 + 5.0 * k, desc_address(pointer, 1));
        fw_check(desc_address(pointer, 0));
        fw_check(desc_address(pointer, 1));
      end
      trial_note = "";
    endtask

    // USE, CONTROL and counter reads raised while the core is in reset return the values after it
    task reads_in_reset();
      logic [15:0] addresses [3];
      logic [63:0] value;
      logic [9:0] pointer;

      pointer = reset_pool[0].pointer;
      addresses[0] = use_address(pointer);
      addresses[1] = CONTROL_ADDR;
      addresses[2] = counter_address(CNT_HIT_REPORTS);
      for (int i = 0; i < 3; i++) begin
        fw_write(use_address(pointer), 64'd11);
        set_enable(1'b1);
        hit_q.push_back('{valid: 2'b11, ids: {pointer, pointer}});
        wait_stimulus();
        wait_cycles(10);
        fork
          pulse_core_reset(60.0);
        join_none
        #(30.0);
        fw_read(addresses[i], value);
        if (value !== ((addresses[i] == CONTROL_ADDR) ? 64'h1000 : 64'b0)) begin
          fail($sformatf("read of %h raised in a core reset returned %h, expected %0h", addresses[i], value,
                         (addresses[i] == CONTROL_ADDR) ? 64'h1000 : 64'b0));
        end
        wait (rst_n);
        wait_core_ready();
      end
    endtask

    // reg_req raised during a register-port reset and held is one access once the reset ends
    task held_access(input bit write, input logic [15:0] addr, input logic [63:0] data, output logic [63:0] rdata);
      int waited;

      rdata = '0;
      wait (fw_completed == fw_issued);
      fork
        pulse_reg_reset(RESET_MIN_NS);
      join_none
      wait (!reg_rst_n);
      repeat (3) @(negedge reg_clk);
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      reg_req = 1'b1;
      wait (reg_rst_n);
      waited = 0;
      while (reg_ack !== 1'b1 && waited <= 200) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack within 200 reg_clk cycles for a request held through a register-port reset (address %h)",
                       addr));
        reg_req = 1'b0;
        return;
      end
      rdata = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited <= 200) begin
        @(negedge reg_clk);
        waited++;
      end
      repeat (30) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) begin
          fail($sformatf("a second reg_ack for a request held through a register-port reset (address %h)", addr));
          break;
        end
      end
    endtask

    task held_over_port_reset();
      logic [15:0] addr;
      logic [63:0] value;
      logic [63:0] rdata;
      int slot;

      slot = 12'h2C5;
      while (slot_used[slot]) begin
        slot++;
      end
      slot_used[slot] = 1'b1;
      addr = trig_address(slot / 2048, 11'(slot));
      value = rand64() & ~(64'b1 << 63);
      held_access(1'b1, addr, value, rdata);
      if (rdata !== 64'b0) begin
        fail($sformatf("reg_rdata %h during a write acknowledge", rdata));
      end
      tables.write(addr, value);
      held_access(1'b0, addr, 64'b0, rdata);
      if (rdata !== value) begin
        fail($sformatf("read of %h held through a register-port reset returned %h, expected %h", addr, rdata, value));
      end
      fw_check(addr);
    endtask

    // Resets of random kind, length and moment from random traffic
    task test_reset_random();
      logic [15:0] addr;
      logic [63:0] new_value;
      logic [63:0] old_value;
      logic [63:0] rdata;
      logic [63:0] seen;
      bit done;
      int kind;
      real length;
      burst_t spare [$];
      burst_t burst;

      default_l2();
      build_reset_pool(20);
      for (int i = 0; i < 6; i++) begin
        make_burst(urand(8), -1, simple_desc(1, 0, 0), burst);
        spare.push_back(burst);
      end
      set_enable(1'b1);

      for (int round = 0; round < 10; round++) begin
        l2_latency = 2 + urand(40);
        l2_jitter = urand(8);
        ready_mode[0] = urand(2) ? 2 : 0;
        ready_mode[1] = urand(2) ? 2 : 0;
        ready_percent = 50 + urand(50);
        sb.order_check = ready_mode[0] == 0 && ready_mode[1] == 0;
        background_traffic = 1'b1;
        wait_cycles(100 + urand(400));
        kind = round % 3;
        length = RESET_MIN_NS + ((urand(3) == 0) ? real'(urand(40)) : 0.0);

        // A write to a spare record is in flight when the reset comes
        burst = spare[urand(spare.size())];
        addr = trig_address(burst.way, site_hash(burst.site[63:48], burst.site[47:0]));
        void'(tables.expected_read(addr, old_value));
        new_value = trigger_record(1'b0, rand64(), 10'(urand(1024)));
        fork
          fw_access(1'b1, addr, new_value, rdata, done);
          begin
            #(real'(urand(60000)) / 1000.0);
            case (kind)
              0: pulse_core_reset(length);
              1: pulse_reg_reset(length);
              default: pulse_both_resets(length);
            endcase
          end
        join
        if (kind != 1) begin
          background_traffic = 1'b0;
          stim_q.delete();
          hit_q.delete();
        end
        wait (rst_n && reg_rst_n);
        wait_core_ready();
        fw_read(addr, seen);
        if (!(seen === new_value || (!done && seen === old_value))) begin
          fail($sformatf("round %0d: record %h reads %h after a write over a reset (kind %0d), wrote %h, old %h",
                         round, addr, seen, kind, new_value, old_value));
        end
        tables.write(addr, seen);
        $display("INFO: reset round %0d kind %0d length %0.1f ns, write %s", round, kind, length,
                 done ? "completed" : "abandoned");
        if (kind != 1) begin
          ready_mode[0] = 0;
          ready_mode[1] = 0;
          sb.order_check = 1'b1;
          check_after_core_reset($sformatf("random reset %0d", round), 1'b0);
          check_restart($sformatf("random reset %0d", round));
          set_enable(1'b1);
        end else begin
          background_traffic = 1'b0;
          wait_idle("register reset", 6000);
          fw_check(CONTROL_ADDR);
          check_tables(reset_pool, 4);
        end
      end
      background_traffic = 1'b0;
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_idle("random resets", 6000);
    endtask

    // TAG LIMIT
    // Entries whose regions of 15 lines keep them waiting, so that the limit and the tags in use
    // decide every grant
    task limit_entries(input int count, input int regions, input int base_offset, output burst_t entries [$]);
      burst_t burst;
      int lengths [8];
      entries.delete();
      for (int r = 0; r < 8; r++) begin
        lengths[r] = (r < regions) ? 15 : 0;
      end
      for (int i = 0; i < count; i++) begin
        make_burst(i % 8, (i + 3) % 8, make_desc(lengths, base_offset), burst);
        entries.push_back(burst);
      end
    endtask

    task push_entries(input burst_t entries [$]);
      foreach (entries[i]) begin
        push_lane(i % 4, entries[i].site);
      end
    endtask

    function automatic int returns_in(input longint cycle);
      return returns_at.exists(cycle) ? returns_at[cycle] : 0;
    endfunction

    // The grants of cycles first to last against the model, min(2, limit - tags in use), with
    // the limit going from old_limit to new_limit in one cycle s of [s_min, s_max]. Entries must
    // wait with lines and both readies stay high. Returns s, or -1.
    task check_limit_trace(input string phase, input longint first, input longint last, input int old_limit,
                           input int new_limit, input longint s_min, input longint s_max, output longint s_found);
      longint worst_s;
      longint worst_g;
      longint low;
      longint high;
      longint g;
      bit ok;
      int limit;

      s_found = -1;
      for (g = first; g <= last; g++) begin
        if (!sb.grant_cycle_known(g)) begin
          fail($sformatf("%s: the grants of cycle %0d cannot be seen at the ports, so the case is undecided", phase, g));
          return;
        end
      end
      worst_g = first - 1;
      worst_s = s_min;
      low = (old_limit == new_limit) ? first : s_min;
      high = (old_limit == new_limit) ? first : s_max;
      for (longint s = low; s <= high && s_found < 0; s++) begin
        ok = 1'b1;
        for (g = first; g <= last && ok; g++) begin
          limit = (g < s) ? old_limit : new_limit;
          if (sb.grants_at[g] != sb.limit_room(g, limit)) begin
            ok = 1'b0;
          end
        end
        if (ok) begin
          s_found = s;
        end else if (g - 1 > worst_g) begin
          worst_g = g - 1;
          worst_s = s;
        end
      end
      if (s_found < 0) begin
        limit = (worst_g < worst_s) ? old_limit : new_limit;
        fail($sformatf("%s: cycle %0d of the window has %0d grants with %0d tags in use, the model gives %0d at limit %0d%s",
                       phase, worst_g - first, sb.grants_at[worst_g], sb.in_use_at[worst_g],
                       sb.limit_room(worst_g, limit), limit,
                       (old_limit == new_limit) ? "" : $sformatf(" (limit %0d to %0d, no switch cycle fits)", old_limit, new_limit)));
      end
    endtask

    // TAG_LIMIT 0, 1, 2, 15, 16 and 31, with L2 returning each tag 20 cycles after it accepts the
    // request so that the tags in use reach the limit. 31 acts as 16 and reads back as 31.
    task limit_values();
      int limits [6];
      burst_t entries [$];
      burst_t none [$];
      longint start;
      longint s_found;
      longint values [COUNTER_COUNT];
      int mark;
      int limit;
      string phase;

      limits = '{0, 1, 2, 15, 16, 31};
      foreach (limits[k]) begin
        phase = $sformatf("tag limit %0d", limits[k]);
        limit = effective_limit(limits[k]);
        default_l2();
        l2_latency = 20;
        limit_entries(6, 3, 5, entries);
        wait_idle({phase, " setup"}, 2000);
        set_limit(limits[k]);
        fw_check(CONTROL_ADDR);
        clear_counters();
        mark = sb.log.size();
        sb.peak_in_use = 0;
        @(posedge clk);
        start = next_apply_tick();
        push_entries(entries);
        wait_stimulus();
        wait_cycles(200);
        check_limit_trace(phase, start + 14, start + 180, limit, limit, 0, 0, s_found);
        if (sb.peak_in_use != limit) begin
          fail($sformatf("%s: at most %0d tags in use, expected %0d", phase, sb.peak_in_use, limit));
        end
        if (limits[k] == 0) begin
          // Bursts are taken and entries retire by age while nothing is granted
          expect_status(phase, 1'b0, 1'b0, L2_CREDITS);
          wait_cycles(1100);
          read_counters(values);
          expect_counter(values, phase, CNT_LOOKUPS, 6);
          expect_counter(values, phase, CNT_HITS, 6);
          expect_counter(values, phase, CNT_REQUESTS, 0);
          expect_counter(values, phase, CNT_RETIRED_AGE, 6);
          set_limit(16);
          wait_idle(phase, 2000);
          check_log(phase, mark, none, 1'b1);
        end else begin
          set_limit(16);
          wait_idle(phase, 6000);
          check_log(phase, mark, entries, 1'b1);
          read_counters(values);
          expect_counter(values, phase, CNT_REQUESTS, 6 * 45);
          expect_counter(values, phase, CNT_SKIPPED, 0);
        end
      end
      default_l2();
    endtask

    // A limit written below the tags in use takes none back. Grants resume only once returns,
    // one every six cycles, bring the tags in use under the limit.
    task limit_lowered();
      burst_t entries [$];
      longint first;
      longint s_found;
      longint accepted_before;
      longint values [COUNTER_COUNT];
      int mark;
      string phase;

      phase = "limit lowered below the tags in use";
      default_l2();
      limit_entries(4, 2, 9, entries);
      wait_idle({phase, " setup"}, 2000);
      clear_counters();
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_entries(entries);
      wait_requests_stop(30, 2000);
      if (sb.log.size() - mark != L2_CREDITS) begin
        fail($sformatf("%s: %0d requests with returns held, expected %0d", phase, sb.log.size() - mark, L2_CREDITS));
      end
      accepted_before = sb.accepted_total;
      set_limit(5);
      wait_cycles(60);
      if (sb.accepted_total != accepted_before) begin
        fail($sformatf("%s: %0d grants with 16 tags in use and limit 5", phase, sb.accepted_total - accepted_before));
      end
      expect_status(phase, 1'b0, 1'b0, 0);

      @(posedge clk);
      first = cyc + 1;
      for (int i = 0; i < 20; i++) begin
        release_budget = 1;
        wait_cycles(6);
      end
      wait_cycles(4);
      check_limit_trace(phase, first - 20, cyc - 2, 5, 5, 0, 0, s_found);
      if (sb.accepted_total - accepted_before != 9) begin
        fail($sformatf("%s: %0d grants for 20 returns from 16 tags in use, expected 9", phase,
                       sb.accepted_total - accepted_before));
      end
      set_limit(16);
      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      check_log(phase, mark, entries, 1'b1);
      read_counters(values);
      expect_counter(values, phase, CNT_REQUESTS, 120);
    endtask

    // Limit 0 while lookups flow, then 16 in the same traffic: no grant before the switch, and
    // two a cycle from the switch on
    task limit_zero_raised();
      burst_t entries [$];
      logic [63:0] probe;
      longint request;
      longint s_found;
      longint accepted_before;
      longint values [COUNTER_COUNT];
      int mark;
      string phase;

      phase = "limit 0 raised in traffic";
      default_l2();
      limit_entries(8, 8, 3, entries);
      probe = entries[0].site ^ (64'b1 << 47);
      wait_idle({phase, " setup"}, 2000);
      set_limit(0);
      clear_counters();
      mark = sb.log.size();
      accepted_before = sb.accepted_total;
      push_entries(entries);
      for (int i = 0; i < 400; i++) begin
        push_lane(i % 4, probe);
      end
      wait_cycles(150);
      if (sb.accepted_total != accepted_before) begin
        fail($sformatf("%s: %0d requests at limit 0", phase, sb.accepted_total - accepted_before));
      end
      set_limit(16);
      request = fw_last_request_cycle;
      wait_cycles(60);
      check_limit_trace(phase, request, cyc - 2, 0, 16, request + 2, fw_last_ack_cycle, s_found);
      $display("INFO: %s: limit switched in cycle %0d of the write, reg_ack seen in cycle %0d", phase,
               (s_found < 0) ? -1 : s_found - request, fw_last_ack_cycle - request);
      wait_idle(phase, 4000);
      check_log(phase, mark, entries, 1'b1);
      check_counters(phase, FRONT_COUNTERS, values);
      expect_counter(values, phase, CNT_REQUESTS, 8 * 120);
    endtask

    // CONTROL written while every cycle has two grants and two returns: the limit falls from 16 to
    // 13 and rises again in one cycle each
    task limit_write_at_full_rate();
      burst_t entries [$];
      longint request;
      longint s_found;
      longint values [COUNTER_COUNT];
      int mark;
      int limits [3];
      string phase;

      default_l2();
      limit_entries(8, 8, 7, entries);
      wait_idle("full-rate write setup", 2000);
      clear_counters();
      mark = sb.log.size();
      push_entries(entries);
      wait_stimulus();
      wait_cycles(40);
      limits = '{16, 13, 16};
      for (int step = 1; step < 3; step++) begin
        phase = $sformatf("limit %0d to %0d at two grants and two returns a cycle", limits[step - 1], limits[step]);
        set_limit(limits[step]);
        request = fw_last_request_cycle;
        wait_cycles(40);
        check_limit_trace(phase, request - 10, cyc - 2, limits[step - 1], limits[step], request + 2, fw_last_ack_cycle,
                          s_found);
        $display("INFO: %s: switch in cycle %0d of the write, reg_ack seen in cycle %0d", phase,
                 (s_found < 0) ? -1 : s_found - request, fw_last_ack_cycle - request);
        if (step == 1 && s_found >= 0) begin
          for (longint c = request; c < s_found; c++) begin
            if (sb.grants_at[c] != 2 || returns_in(c) != 2) begin
              fail($sformatf("%s: cycle %0d of the write had %0d grants and %0d returns, so the case is undecided", phase,
                             c - request, sb.grants_at[c], returns_in(c)));
              break;
            end
          end
        end
        wait_cycles(20);
      end
      wait_idle("full-rate write", 4000);
      check_log("full-rate write", mark, entries, 1'b1);
      read_counters(values);
      expect_counter(values, "full-rate write", CNT_REQUESTS, 8 * 120);
    endtask

    // Limit 1: the credits go one at a time in usefulness order, every line of the most useful
    // entry first (TR-2)
    task limit_one_order();
      int classes [$];
      int lengths [$];
      int order [$];
      burst_t ranked [$];
      burst_t burst;
      longint request;
      longint s_found;
      int mark;
      int position;
      string phase;

      phase = "limit 1 in usefulness order";
      default_l2();
      skip_decay(3000);
      classes = '{1, 2, 0, 3, 2};
      lengths = '{4, 5, 3, 6, 4};
      foreach (classes[i]) begin
        make_burst((i + 1) % 8, (i + 1) % 8, lengths_desc(lengths[i], 0, 0, 0, 0, 0, 0, 0, 11 + 20 * i), burst);
        fw_write(use_address(burst.pointer), 64'(4 * classes[i] + urand(4)));
        ranked.push_back(burst);
      end
      wait_idle({phase, " setup"}, 2000);
      set_limit(0);
      mark = sb.log.size();
      push_entries(ranked);
      wait_stimulus();
      wait_cycles(30);
      set_limit(1);
      request = fw_last_request_cycle;
      wait_requests_stop(40, 4000);
      if (sb.log.size() - mark != 22) begin
        fail($sformatf("%s: %0d requests for 22 lines", phase, sb.log.size() - mark));
      end else begin
        check_limit_trace(phase, request, sb.log[$].cycle - 1, 0, 1, request + 2, fw_last_ack_cycle, s_found);
        scarce_credit_order(classes, lengths, order);
        foreach (order[k]) begin
          position = -1;
          foreach (ranked[i]) begin
            if (sb.log[mark + k].pointer == ranked[i].pointer) begin
              position = i;
            end
          end
          if (position != order[k]) begin
            fail($sformatf("%s: credit %0d went to entry %0d of class %0d, the model gives entry %0d of class %0d", phase, k,
                           position, (position >= 0) ? classes[position] : -1, order[k], classes[order[k]]));
            break;
          end
        end
      end
      set_limit(16);
      wait_idle(phase, 4000);
      check_log(phase, mark, ranked, 1'b1);
    endtask

    // Limit 3 with three tags held. A return of a free tag sets STATUS[0] and gives no grant,
    // a return of a busy tag gives exactly one. A write with bit 15 at 0, as release 1.3 firmware
    // makes, keeps the limit.
    task limit_free_return();
      burst_t entries [$];
      longint first;
      longint s_found;
      longint accepted_before;
      longint values [COUNTER_COUNT];
      int free_tag;
      int mark;
      string phase;

      phase = "free-tag return at limit 3";
      default_l2();
      limit_entries(3, 1, 21, entries);
      wait_idle({phase, " setup"}, 2000);
      clear_counters();
      set_limit(3);
      fw_write(CONTROL_ADDR, 64'h1F01);
      fw_check(CONTROL_ADDR);
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_entries(entries);
      wait_requests_stop(30, 2000);
      if (sb.log.size() - mark != 3) begin
        fail($sformatf("%s: %0d requests with returns held, expected 3", phase, sb.log.size() - mark));
      end
      expect_status(phase, 1'b0, 1'b0, L2_CREDITS - 3);
      accepted_before = sb.accepted_total;
      free_tag = -1;
      for (int t = L2_CREDITS - 1; t >= 0; t--) begin
        if (!sb.tag_busy[t]) begin
          free_tag = t;
        end
      end
      if (free_tag < 0) begin
        fail($sformatf("%s: no free tag to return", phase));
        free_tag = 0;
      end
      @(posedge clk);
      first = cyc + 1;
      inject_q.push_back(4'(free_tag));
      wait_cycles(40);
      if (sb.accepted_total != accepted_before) begin
        fail($sformatf("%s: a return of free tag %0d gave %0d grants", phase, free_tag, sb.accepted_total - accepted_before));
      end
      expect_status({phase, ", free tag returned"}, 1'b1, 1'b0, L2_CREDITS - 3);
      @(posedge clk);
      release_budget = 1;
      wait_cycles(30);
      check_limit_trace(phase, first, cyc - 2, 3, 3, 0, 0, s_found);
      if (sb.accepted_total != accepted_before + 1) begin
        fail($sformatf("%s: one busy-tag return gave %0d grants, expected 1", phase, sb.accepted_total - accepted_before));
      end
      fw_write(STATUS_ADDR, 64'h1);
      set_limit(16);
      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      check_log(phase, mark, entries, 1'b1);
      read_counters(values);
      expect_counter(values, phase, CNT_REQUESTS, 45);
    endtask

    // Limit 2 with channel 0 not ready: the first pair takes channel 0 and channel 1, the return
    // of channel 1's tag lets one more grant into channel 0's skid register, and then nothing is
    // granted until ready rises, while channel 1 stays empty
    task limit_two_ready_low();
      burst_t entries [$];
      int held [$];
      int others;
      longint rise;
      longint values [COUNTER_COUNT];
      int mark;
      string phase;

      phase = "limit 2 with channel 0 not ready";
      default_l2();
      limit_entries(4, 1, 31, entries);
      wait_idle({phase, " setup"}, 2000);
      clear_counters();
      set_limit(0);
      mark = sb.log.size();
      push_entries(entries);
      wait_stimulus();
      wait_cycles(30);
      ready_mode[0] = 1;
      wait_cycles(4);
      set_limit(2);
      wait_cycles(120);
      others = 0;
      for (int i = mark; i < sb.log.size(); i++) begin
        if (sb.log[i].channel == 0) begin
          fail($sformatf("%s: channel 0 accepted a request while not ready", phase));
        end else begin
          others++;
        end
      end
      if (others != 1) begin
        fail($sformatf("%s: channel 1 accepted %0d requests during the stall, expected 1", phase, others));
      end
      expect_status({phase, ", stalled"}, 1'b0, 1'b0, L2_CREDITS - 2);

      @(posedge clk);
      rise = cyc + 1;
      ready_mode[0] = 0;
      wait_cycles(6);
      for (int i = mark; i < sb.log.size(); i++) begin
        if (sb.log[i].channel == 0 && held.size() < 2) begin
          held.push_back(i);
        end
      end
      if (held.size() != 2) begin
        fail($sformatf("%s: channel 0 released %0d requests in the first cycles after the rise, expected 2", phase,
                       held.size()));
      end else if (sb.log[held[0]].cycle != rise || sb.log[held[1]].cycle != rise + 1) begin
        fail($sformatf("%s: channel 0 released its requests in cycles %0d and %0d after the rise, expected 0 and 1", phase,
                       sb.log[held[0]].cycle - rise, sb.log[held[1]].cycle - rise));
      end
      set_limit(16);
      wait_idle(phase, 4000);
      check_log(phase, mark, entries, 1'b1);
      read_counters(values);
      expect_counter(values, phase, CNT_REQUESTS, 60);
    endtask

    // The 9-cycle bound with the tags in use one under the limit, at 16 and at 5, and no grant
    // at 4 with four tags held until one returns (request in cycle n + 3 after the return)
    task latency_at_limit(inout int worst);
      burst_t filler;
      burst_t burst;
      burst_t list [$];
      int limits [3];
      int held [3];
      int latency;
      int mark;
      longint returned;
      longint first;
      string phase;

      limits = '{16, 5, 4};
      held = '{15, 4, 4};
      set_enable(1'b1);
      for (int trial = 0; trial < 3; trial++) begin
        phase = $sformatf("latency at limit %0d with %0d tags in use", limits[trial], held[trial]);
        default_l2();
        make_burst(trial, trial, lengths_desc(held[trial], 0, 0, 0, 0, 0, 0, 0, 3), filler);
        make_burst(trial + 4, trial + 4, simple_desc(3, 0, 0), burst);
        wait_idle({phase, " setup"}, 2000);
        set_limit(limits[trial]);
        fw_check(CONTROL_ADDR);
        mark = sb.log.size();
        l2_hold = 1'b1;
        release_budget = 0;
        push_lane(0, filler.site);
        wait_requests_stop(30, 2000);
        if (sb.log.size() - mark != held[trial]) begin
          fail($sformatf("%s: %0d tags held, expected %0d", phase, sb.log.size() - mark, held[trial]));
        end
        if (trial < 2) begin
          measure_latency(burst, trial + 1, latency);
          if (latency > worst && latency < 1000) begin
            worst = latency;
          end
          if (latency > FIRST_REQUEST_BOUND) begin
            fail($sformatf("%s: first request after %0d cycles", phase, latency));
          end
        end else begin
          push_lane(3, burst.site);
          wait_stimulus();
          wait_cycles(60);
          if (log_count_pointer(mark, burst.pointer) != 0) begin
            fail($sformatf("%s: a request with no room under the limit", phase));
          end
          @(posedge clk);
          returned = cyc + 1;
          release_budget = 1;
          wait_cycles(20);
          first = first_request_of(mark, burst.pointer);
          if (first != returned + 3) begin
            fail($sformatf("%s: first request %0d cycles after the return, expected 3", phase, first - returned));
          end
        end
        set_limit(16);
        l2_hold = 1'b0;
        wait_idle(phase, 4000);
        list.delete();
        list.push_back(filler);
        list.push_back(burst);
        check_log(phase, mark, list, 1'b1);
      end
    endtask

    // The workload's traffic at a limit: grants against the model in every cycle, tags in use
    // never above the limit, and the rates printed
    task limit_workload(input burst_t sites [64], input int limit);
      longint values [COUNTER_COUNT];
      longint start;
      longint from;
      longint to;
      longint granted;
      longint room;
      int short_cycles;
      int cycles;
      string phase;

      phase = $sformatf("workload at tag limit %0d", limit);
      set_limit(limit);
      clear_counters();
      sb.peak_in_use = 0;
      cycles = 1500;
      @(posedge clk);
      start = next_apply_tick();
      for (int t = 0; t < cycles; t++) begin
        int g;
        g = t % 16;
        stim_q.push_back(group_of(4'b1111, sites[g * 4].site, sites[g * 4 + 1].site, sites[g * 4 + 2].site,
                                  sites[g * 4 + 3].site));
      end
      wait_stimulus();
      wait_cycles(4);
      from = start + 300;
      to = start + cycles;
      granted = 0;
      room = 0;
      short_cycles = 0;
      for (longint g = from; g < to; g++) begin
        if (!sb.grant_cycle_known(g)) begin
          fail($sformatf("%s: the grants of cycle %0d cannot be seen at the ports", phase, g));
          break;
        end
        granted += sb.grants_at[g];
        room += sb.limit_room(g, limit);
        if (sb.grants_at[g] != sb.limit_room(g, limit)) begin
          short_cycles++;
        end
      end
      wait_idle(phase, 20000);
      check_counters(phase, FRONT_COUNTERS, values);
      $display("INFO: %s: %0.3f lookups per cycle, %0.3f L2 requests per cycle, model %0.3f, %0d of %0d cycles below the model, at most %0d tags in use",
               phase, real'(values[CNT_LOOKUPS]) / real'(cycles), real'(granted) / real'(to - from),
               real'(room) / real'(to - from), short_cycles, to - from, sb.peak_in_use);
      if (sb.peak_in_use > limit) begin
        fail($sformatf("%s: %0d tags in use above the limit", phase, sb.peak_in_use));
      end
      if (short_cycles != 0) begin
        fail($sformatf("%s: %0d cycles granted other than the model", phase, short_cycles));
      end
      set_limit(16);
    endtask

    // A core reset during a CONTROL write that sets enable and a limit. The write is carried out
    // after the reset unless its acknowledge came before the reset ended, and then the reset
    // leaves enable 0 and TAG_LIMIT 16.
    task limit_write_over_core_reset();
      burst_t burst;
      burst_t list [$];
      logic [63:0] written;
      logic [63:0] expected;
      logic [63:0] value;
      logic [63:0] rdata;
      longint released;
      longint acknowledged;
      bit done;
      int limit;
      int mark;
      string phase;

      make_burst(2, 6, lengths_desc(10, 10, 0, 0, 0, 0, 0, 0, 17), burst);
      for (int trial = 0; trial < 8; trial++) begin
        phase = $sformatf("core reset %0.1f ns into a CONTROL write", 2.0 + 5.5 * trial);
        default_l2();
        set_limit(16);
        set_enable(1'b1);
        wait_idle({phase, " setup"}, 2000);
        written = control_word(1'b1, 3 + trial);
        released = -1;
        fork
          fw_access(1'b1, CONTROL_ADDR, written, rdata, done);
          begin
            @(posedge reg_req);
            #(2.0 + 5.5 * trial);
            pulse_core_reset(RESET_MIN_NS);
            released = cyc;
          end
        join
        wait_core_ready();
        if (!done) begin
          fail($sformatf("%s: the write was not acknowledged", phase));
        end
        acknowledged = fw_last_ack_cycle;
        expected = (acknowledged <= released) ? 64'h1000 : (written & 64'h1F01);
        if (expected != 64'h1000) begin
          tables.write(CONTROL_ADDR, written);
        end
        fw_read(CONTROL_ADDR, value);
        $display("INFO: %s: reg_ack seen %0d cycles after the release, CONTROL %h", phase, acknowledged - released,
                 value);
        if (value !== expected) begin
          fail($sformatf("%s: CONTROL reads %h, expected %h", phase, value, expected));
        end

        // The limit read back is the one in force
        set_enable(1'b1);
        limit = effective_limit(int'(tables.tag_limit));
        mark = sb.log.size();
        l2_hold = 1'b1;
        release_budget = 0;
        push_lane(trial % 4, burst.site);
        wait_requests_stop(30, 2000);
        if (sb.log.size() - mark != limit) begin
          fail($sformatf("%s: %0d requests with returns held, expected %0d", phase, sb.log.size() - mark, limit));
        end
        l2_hold = 1'b0;
        set_limit(16);
        wait_idle(phase, 4000);
        list.delete();
        list.push_back(burst);
        check_log(phase, mark, list, 1'b1);
      end
      trial_note = "";
    endtask

    // After a core reset TAG_LIMIT is 16 again: sixteen tags are taken with returns held
    task limit_reset_value();
      burst_t burst;
      burst_t list [$];
      int mark;
      string phase;

      phase = "TAG_LIMIT after a core reset";
      default_l2();
      make_burst(5, 1, lengths_desc(12, 12, 0, 0, 0, 0, 0, 0, 9), burst);
      set_enable(1'b1);
      set_limit(3);
      wait_idle({phase, " setup"}, 2000);
      pulse_core_reset(RESET_MIN_NS);
      wait_core_ready();
      fw_check(CONTROL_ADDR);
      set_enable(1'b1);
      mark = sb.log.size();
      l2_hold = 1'b1;
      release_budget = 0;
      push_lane(1, burst.site);
      wait_requests_stop(30, 2000);
      if (sb.log.size() - mark != L2_CREDITS) begin
        fail($sformatf("%s: %0d requests with returns held, expected %0d", phase, sb.log.size() - mark, L2_CREDITS));
      end
      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      list.push_back(burst);
      check_log(phase, mark, list, 1'b1);
    endtask

    // A register-port reset during a CONTROL write from enable 1 and limit 2 to enable 0 and
    // limit 6, with two tags held and entries waiting. CONTROL then reads the old or the new
    // values, and four more grants follow exactly when the new ones were made.
    task limit_write_over_port_reset();
      burst_t entries [$];
      logic [63:0] value;
      logic [63:0] rdata;
      longint fall;
      longint extra;
      bit done;
      bit made;
      int mark;
      int count;
      string phase;

      limit_entries(4, 1, 41, entries);
      for (int trial = 0; trial < 8; trial++) begin
        phase = $sformatf("register-port reset %0.1f ns into a CONTROL write", 1.0 + 4.0 * trial);
        default_l2();
        wait_idle({phase, " setup"}, 2000);
        fw_write(CONTROL_ADDR, control_word(1'b1, 2));
        mark = sb.log.size();
        l2_hold = 1'b1;
        release_budget = 0;
        push_entries(entries);
        wait_requests_stop(30, 2000);
        if (sb.log.size() - mark != 2) begin
          fail($sformatf("%s: %0d requests at limit 2 with returns held, expected 2", phase, sb.log.size() - mark));
        end
        fall = -1;
        fork
          fw_access(1'b1, CONTROL_ADDR, control_word(1'b0, 6), rdata, done);
          begin
            @(posedge reg_req);
            #(1.0 + 4.0 * trial);
            fall = cyc;
            pulse_reg_reset(RESET_MIN_NS);
          end
        join
        wait (reg_rst_n);
        repeat (6) @(posedge reg_clk);
        wait_cycles(40);
        fw_read(CONTROL_ADDR, value);
        made = value === 64'h0600;
        if (!made && value !== 64'h0201) begin
          fail($sformatf("%s: CONTROL reads %h, expected 201 (old) or 600 (new)", phase, value));
        end
        if (done && !made) begin
          fail($sformatf("%s: the write was acknowledged but CONTROL reads %h", phase, value));
        end
        sb.limit_resolve(made ? 6 : 2);
        if (made) begin
          tables.write(CONTROL_ADDR, control_word(1'b0, 6));
        end
        count = sb.log.size() - mark;
        if (!made) begin
          $display("INFO: %s: not made, %0d requests", phase, count);
        end else if (!done) begin
          $display("INFO: %s: made and not acknowledged, %0d requests", phase, count);
        end else begin
          $display("INFO: %s: acknowledged, %0d requests", phase, count);
        end
        if (count != (made ? 6 : 2)) begin
          fail($sformatf("%s: %0d requests with CONTROL %h, expected %0d", phase, count, value, made ? 6 : 2));
        end else if (made) begin
          // The change binds before the reset takes effect in reg_clk, four reg_clk cycles at most
          extra = sb.log[mark + 2].cycle;
          if (extra > fall + 20) begin
            fail($sformatf("%s: the first grant under the new limit showed %0d cycles after reg_rst_n fell", phase,
                           extra - fall));
          end
        end
        fw_write(CONTROL_ADDR, control_word(1'b1, 16));
        l2_hold = 1'b0;
        wait_idle(phase, 4000);
        check_log(phase, mark, entries, 1'b1);
      end
      trial_note = "";
    endtask

    // Every TAG_LIMIT value reads back as written with bit 15 set, and a write with bit 15 at 0
    // keeps the limit
    task limit_register();
      logic [63:0] value;
      for (int limit = 0; limit < 32; limit++) begin
        fw_write(CONTROL_ADDR, control_word(limit[0], limit) | (64'(urand(256)) << 16));
        fw_check(CONTROL_ADDR);
      end
      fw_write(CONTROL_ADDR, control_word(1'b0, 5));
      fw_write(CONTROL_ADDR, 64'h1F01);
      fw_check(CONTROL_ADDR);
      fw_write(CONTROL_ADDR, 64'h1);
      fw_check(CONTROL_ADDR);
      fw_write(CONTROL_ADDR, 64'hFFFF_FFFF_FFFF_7FFE);
      fw_read(CONTROL_ADDR, value);
      if (value !== 64'h0500) begin
        fail($sformatf("CONTROL reads %h after a write with bit 15 at 0 over limit 5, expected 500", value));
      end
      set_limit(16);
      fw_write(CONTROL_ADDR, 64'h1);
      fw_read(CONTROL_ADDR, value);
      if (value !== 64'h1001) begin
        fail($sformatf("CONTROL reads %h after a write of 1 at the reset limit, expected 1001", value));
      end
    endtask

    // CONSECUTIVE GRANTS
    task consecutive_grants();
      real rate;

      default_l2();
      set_enable(1'b1);
      for (int trial = 0; trial < 4; trial++) begin
        consecutive_trial(trial);
      end

      // Each entry loses one cycle at each region boundary, so two entries send 15 lines in 16 cycles
      // each (1.875). One more lost cycle at every other boundary would give about 1.82.
      consecutive_rate(2, rate);
      $display("FIGURE consecutive_rate_two %0.3f", rate);
      if (rate < 1.85) begin
        fail($sformatf("two entries with regions of 15 lines: %0.3f requests per cycle, below 1.85", rate));
      end
      consecutive_rate(3, rate);
      $display("FIGURE consecutive_rate_three %0.3f", rate);
      if (rate < 1.95) begin
        fail($sformatf("three entries with regions of 15 lines: %0.3f requests per cycle, below 1.95", rate));
      end
      consecutive_boundaries();
    endtask

    // Every line of the burst starts a region, so each grant waits for its new pending line's check
    // and the lines leave exactly two cycles apart. The burst takes entry 0 to 7 in turn, behind
    // long bursts of class 0 in the entries below it.
    task consecutive_boundaries();
      burst_t entries [$];
      burst_t burst;
      longint previous;
      int mark;
      int seen;
      string phase;

      default_l2();
      l2_latency = 1;
      for (int slot = 0; slot < 8; slot++) begin
        phase = $sformatf("region boundaries at entry %0d", slot);
        entries.delete();
        for (int i = 0; i < slot; i++) begin
          make_burst(i, (i + 2) % 8, lengths_desc(15, 15, 15, 15, 15, 15, 15, 15, -400 + 150 * i), burst);
          fw_write(use_address(burst.pointer), 64'(0));
          entries.push_back(burst);
        end
        make_burst(slot, (slot + 5) % 8, lengths_desc(1, 1, 1, 1, 1, 1, 1, 1, 700), burst);
        fw_write(use_address(burst.pointer), 64'(15));
        entries.push_back(burst);
        wait_idle({phase, " setup"}, 2000);

        mark = sb.log.size();
        sb.strict_bursts = 1'b1;
        @(posedge clk);
        foreach (entries[i]) begin
          push_lane(0, entries[i].site);
        end
        wait_idle(phase, 6000);
        sb.strict_bursts = 1'b0;
        check_log(phase, mark, entries, 1'b1);

        previous = -1;
        seen = 0;
        for (int k = mark; k < sb.log.size(); k++) begin
          if (sb.log[k].pointer == burst.pointer) begin
            if (previous >= 0 && sb.log[k].cycle - previous != 2) begin
              fail($sformatf("%s: line %0d requested %0d cycles after the line before, expected 2", phase, seen,
                             sb.log[k].cycle - previous));
            end
            previous = sb.log[k].cycle;
            seen++;
          end
        end
        if (seen != 8) begin
          fail($sformatf("%s: %0d lines of the one-line regions requested, expected 8", phase, seen));
        end
      end
      $display("INFO: region boundaries checked at entries 0 to 7");
    endtask

    // P is the most useful entry and Q the next, other entries go by their index
    function automatic string consecutive_label(input burst_t entries [$], input logic [9:0] pointer);
      if (pointer == entries[1].pointer) begin
        return "P";
      end
      if (pointer == entries[4].pointer) begin
        return "Q";
      end
      foreach (entries[i]) begin
        if (pointer == entries[i].pointer) begin
          return $sformatf("%0d", i);
        end
      end
      return "?";
    endfunction

    // Six entries wait with every tag held, and L2 then returns one tag a cycle from cycle a.
    // Every credit from a + 3 on goes to P, except in the cycle after P sends the last line of a
    // region, in which P waits for the check of the next region's first line and Q takes the credit.
    task consecutive_trial(input int trial);
      longint resume;
      longint decay_before;
      int counters [6];
      burst_t entries [$];
      burst_t burst;
      logic [41:0] lines_p [$];
      logic [41:0] lines_q [$];
      bit region_end [$];
      int sent [6];
      int sent_p;
      int sent_q;
      int seen [$];
      int mark;
      int position;
      longint start;
      longint hold;
      longint release_cycle;
      longint cycle;
      bit boundary;
      bit failed;
      string phase;
      string pattern;
      string expected;
      string label;

      phase = $sformatf("consecutive trial %0d", trial);
      counters = '{2, 15, 9, 5, 14, 0};
      default_l2();
      l2_latency = 3 + trial;

      // The classes must not halve during the trial
      if (cyc + 3000 > next_decay_tick) begin
        resume = next_decay_tick + 40;
        while (cyc < resume) begin
          @(posedge clk);
        end
      end
      decay_before = last_decay_tick;
      for (int i = 0; i < 6; i++) begin
        make_burst(i, (i + 3) % 8, lengths_desc(15, 15, 15, 15, 0, 0, 0, 0, 20 + 70 * i), burst);
        fw_write(use_address(burst.pointer), 64'(counters[i]));
        entries.push_back(burst);
      end
      expand(entries[1].desc, site_line(entries[1].site), lines_p);
      expand(entries[4].desc, site_line(entries[4].site), lines_q);
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < region_length(entries[1].desc, r); k++) begin
          region_end.push_back(k == region_length(entries[1].desc, r) - 1);
        end
      end
      wait_idle({phase, " setup"}, 2000);

      // Warm-up with prompt returns, then every tag held
      mark = sb.log.size();
      sb.strict_bursts = 1'b1;
      @(posedge clk);
      start = next_apply_tick();
      foreach (entries[i]) begin
        push_lane(0, entries[i].site);
      end
      while (cyc < start + FIRST_REQUEST_BOUND + 30) begin
        @(posedge clk);
      end
      l2_hold = 1'b1;
      release_budget = 0;
      hold = cyc;
      wait_cycles(80);
      if (sb.outstanding != L2_CREDITS || last_request_tick > hold + 40) begin
        fail($sformatf("%s: %0d tags held and the last request in cycle %0d of the hold, expected %0d held and no request after cycle 40",
                       phase, sb.outstanding, last_request_tick - hold, L2_CREDITS));
      end

      // One return a cycle, oldest first
      @(posedge clk);
      release_cycle = cyc + 1;
      release_budget = 1000;
      while (log_count_pointer(mark, entries[1].pointer) < lines_p.size() && cyc < release_cycle + 200) begin
        @(posedge clk);
      end
      release_budget = 0;
      l2_hold = 1'b0;
      wait_idle(phase, 4000);
      sb.strict_bursts = 1'b0;
      if (last_decay_tick != decay_before) begin
        fail($sformatf("%s: the counters halved in cycle %0d within the trial, grants not compared", phase,
                       last_decay_tick));
        return;
      end
      check_log(phase, mark, entries, 1'b1);

      // Lines sent before the window
      for (int i = 0; i < 6; i++) begin
        sent[i] = 0;
      end
      position = mark;
      while (position < sb.log.size() && sb.log[position].cycle < release_cycle + 3) begin
        foreach (entries[i]) begin
          if (sb.log[position].pointer == entries[i].pointer) begin
            sent[i]++;
          end
        end
        position++;
      end
      sent_p = sent[1];
      sent_q = sent[4];
      if (lines_p.size() - sent_p < 16 || sent_q >= lines_q.size()) begin
        fail($sformatf("%s: P has %0d lines and Q %0d lines left at the release, too few to decide the case", phase,
                       lines_p.size() - sent_p, lines_q.size() - sent_q));
        return;
      end

      // One request a cycle from a + 3 until P has sent its last line
      boundary = 1'b0;
      failed = 1'b0;
      pattern = "";
      for (cycle = release_cycle + 3; sent_p < lines_p.size() && cycle < release_cycle + 3 + 2 * lines_p.size(); cycle++) begin
        seen.delete();
        while (position < sb.log.size() && sb.log[position].cycle == cycle) begin
          seen.push_back(position);
          position++;
        end
        expected = boundary ? $sformatf("Q line %h", lines_q[sent_q]) : $sformatf("P line %h", lines_p[sent_p]);

        if (seen.size() == 0) begin
          pattern = {pattern, "-"};
          if (!failed) begin
            fail($sformatf("%s: no request in cycle a + %0d, expected %s", phase, cycle - release_cycle, expected));
            failed = 1'b1;
          end
          boundary = 1'b0;
          continue;
        end
        if (seen.size() > 1) begin
          pattern = {pattern, "("};
        end
        foreach (seen[k]) begin
          pattern = {pattern, consecutive_label(entries, sb.log[seen[k]].pointer)};
        end
        if (seen.size() > 1) begin
          pattern = {pattern, ")"};
          if (!failed) begin
            fail($sformatf("%s: %0d requests in cycle a + %0d with one return a cycle, expected %s", phase, seen.size(),
                           cycle - release_cycle, expected));
            failed = 1'b1;
          end
        end

        label = consecutive_label(entries, sb.log[seen[0]].pointer);
        if (!failed && !(label == (boundary ? "Q" : "P")
                         && sb.log[seen[0]].line == (boundary ? lines_q[sent_q] : lines_p[sent_p]))) begin
          fail($sformatf("%s: cycle a + %0d has a request of entry %s line %h, expected %s%s", phase,
                         cycle - release_cycle, label, sb.log[seen[0]].line, expected,
                         boundary ? " after P sent the last line of a region" : ""));
          failed = 1'b1;
        end
        boundary = 1'b0;
        foreach (seen[k]) begin
          if (sb.log[seen[k]].pointer == entries[1].pointer) begin
            sent_p++;
            boundary = region_end[sent_p - 1];
          end else if (sb.log[seen[k]].pointer == entries[4].pointer) begin
            sent_q++;
          end
        end
      end
      if (sent_p < lines_p.size() && !failed) begin
        fail($sformatf("%s: P still had %0d lines in cycle a + %0d", phase, lines_p.size() - sent_p, cycle - release_cycle));
      end
      $display("INFO: %s: lines before a + 3 %0d %0d %0d %0d %0d %0d, from a + 3 on %s", phase, sent[0], sent[1], sent[2],
               sent[3], sent[4], sent[5], pattern);
    endtask

    // Entries of eight regions of 15 lines, with L2 returning each tag one cycle after it
    // accepts the request so that tags never limit. The rate counts the requests of the cycles
    // from the last first request to the first last request.
    task consecutive_rate(input int count, output real rate);
      burst_t entries [$];
      burst_t burst;
      longint first;
      longint last;
      longint begin_cycle;
      longint end_cycle;
      int requests;
      int mark;
      string phase;

      phase = $sformatf("consecutive rate, %0d entries", count);
      default_l2();
      l2_latency = 1;
      for (int i = 0; i < count; i++) begin
        make_burst(i + 2, i + 5, lengths_desc(15, 15, 15, 15, 15, 15, 15, 15, -400 + 150 * i), burst);
        entries.push_back(burst);
      end
      wait_idle({phase, " setup"}, 2000);

      mark = sb.log.size();
      sb.strict_bursts = 1'b1;
      @(posedge clk);
      foreach (entries[i]) begin
        push_lane(i % 4, entries[i].site);
      end
      wait_idle(phase, 4000);
      sb.strict_bursts = 1'b0;
      check_log(phase, mark, entries, 1'b1);

      begin_cycle = -1;
      end_cycle = -1;
      foreach (entries[i]) begin
        first = first_request_of(mark, entries[i].pointer);
        last = -1;
        for (int k = mark; k < sb.log.size(); k++) begin
          if (sb.log[k].pointer == entries[i].pointer) begin
            last = sb.log[k].cycle;
          end
        end
        if (first > begin_cycle) begin
          begin_cycle = first;
        end
        if (end_cycle < 0 || last < end_cycle) begin
          end_cycle = last;
        end
      end
      requests = 0;
      for (int k = mark; k < sb.log.size(); k++) begin
        if (sb.log[k].cycle >= begin_cycle && sb.log[k].cycle <= end_cycle) begin
          requests++;
        end
      end
      rate = (end_cycle > begin_cycle) ? real'(requests) / real'(end_cycle - begin_cycle + 1) : 0.0;
      $display("INFO: %s: %0d requests in %0d cycles while every entry had lines, %0.3f a cycle", phase, requests,
               end_cycle - begin_cycle + 1, rate);
    endtask
  endclass

  bench_runner runner;

  // MAIN
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pred_valid = '0;
    pred_site = '0;
    l1i_hit_valid = '0;
    l1i_hit_id = '0;
    l2_req_ready = '0;
    l2_credit_return = '0;
    l2_credit_tag = '0;
    l2_idle = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    for (int i = 0; i < 8; i++) begin
      void'(rand32());
    end

    tables = new();
    runner = new();
    sb = new();
    cyc = 0;
    reg_cyc = 0;
    runner.default_l2();
    release_budget = 0;
    accepted_in_window = 0;
    window_start = 0;
    window_end = 0;
    window_notes = 0;
    last_request_tick = 0;
    last_stimulus_tick = 0;
    phase_known = 1'b0;
    cycle_zero_pending = 1'b0;
    cycle_zero_tick = 0;
    desc_pending_valid = '0;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      exp_cnt[i] = 0;
      exp_exact[i] = 1'b1;
      exp_below[i] = 0;
      exp_above[i] = 0;
    end
    requests_base = 0;
    for (int i = 0; i < POINTER_COUNT; i++) begin
      pointer_used[i] = 1'b0;
    end
    for (int t = 0; t < TAG_COUNT; t++) begin
      tag_returned[t] = -1000;
    end
    reset_stimulus = 1'b0;
    reset_stimulus_ticks = 0;
    for (int i = 0; i < TRIGGER_WORDS; i++) begin
      slot_used[i] = 1'b0;
    end
    next_decay_tick = 1000000000;
    last_decay_tick = -1000000;
    allow_decay_hits = 1'b0;
    hit_reports_driven = 0;
    hit_reports_ignored = 0;
    last_clk_rise = 0.0;
    last_reg_rise = 0.0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    core_low_reg_edges = 0;
    core_reset_seen = 1'b0;
    quiet_expected = 1'b1;
    site_serial = 0;
    bench_asid = 16'(1 + urand(65535));
    previous_reg_req = 1'b0;
    previous_reg_ack = 1'b0;
    reg_reset_recent = 0;
    trial_note = "";
    bench_ready = 1'b1;

    // Power-on reset of both domains
    #(50.0);
    runner.release_away_from_edges();
    rst_n = 1'b1;
    #(3.1);
    reg_rst_n = 1'b1;
    runner.wait_core_ready();
    runner.wait_cycles(8);

    case (test_name)
      "workload": runner.test_workload();
      "latency": runner.test_latency();
      "conflicts": runner.test_conflicts();
      "registers": runner.test_registers();
      "credits": runner.test_credits();
      "feedback": runner.test_feedback();
      "rewrite": runner.test_rewrite();
      "filter": runner.test_filter();
      "usefulness": runner.test_usefulness();
      "reset_core": runner.test_reset_core();
      "reset_transfer": runner.test_reset_transfer();
      "reset_random": runner.test_reset_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    runner.wait_cycles(20);
    $display("FIGURE cycles %0d", cyc);
    $display("INFO: tag limit checked in %0d cycles with grants", sb.limit_grant_checks);
    if (sb.errors == 0) begin
      $display("INFO: %0d requests, %0d notices checked", sb.accepted_total, sb.notice_total);
      $display("BENCH PASS");
    end else begin
      $display("INFO: %0d checks failed", sb.errors);
      $display("BENCH FAIL");
      $error("%0d checks failed", sb.errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2000000.0);
    $display("ERROR: watchdog expired in test %s at cycle %0d", test_name, cyc);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
