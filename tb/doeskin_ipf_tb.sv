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
  int use_before_decay [POINTER_COUNT];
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

  // Input sampled at the next posedge is surely ignored
  function automatic bit input_ignored();
    return !rst_n && core_low_edges >= 4;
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
      void'(use_history[pointer].pop_front());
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

  // A read of a usefulness counter between two cycles may return any value the counter
  // held in that window
  function automatic bit use_value_possible(input int pointer, input int value, input longint start,
                                            input longint finish);
    if (value == tables.use_count[pointer]) begin
      return 1'b1;
    end
    if (last_decay_tick >= start - 16 && last_decay_tick <= finish + 16) begin
      if (value == use_before_decay[pointer] || value == (use_before_decay[pointer] >> 1)) begin
        return 1'b1;
      end
    end
    if (use_history.exists(pointer)) begin
      for (int i = 0; i < use_history[pointer].size(); i++) begin
        if (use_history[pointer][i].cycle >= start - 8 && use_history[pointer][i].cycle <= finish
            && use_history[pointer][i].value == value) begin
          return 1'b1;
        end
        if (use_history[pointer][i].cycle >= start - 8 && i > 0 && use_history[pointer][i - 1].value == value) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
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
        next_decay_tick = cyc + DECAY_PERIOD - 1;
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
        sb.credit_return(cyc, return_tags[3:0]);
        taken = 1;
      end
      if (l2_hold && release_budget > 0 && l2_pending.size() > 0 && taken < 2) begin
        return_tags[4*taken +: 4] = l2_pending[0].tag;
        returns[taken] = 1'b1;
        sb.credit_return(cyc, l2_pending[0].tag);
        l2_pending.delete(0);
        release_budget--;
        taken++;
      end
      if (!l2_hold) begin
        for (int i = 0; i < l2_pending.size() && taken < 2; i++) begin
          if (l2_pending[i].due <= cyc) begin
            return_tags[4*taken +: 4] = l2_pending[i].tag;
            returns[taken] = 1'b1;
            sb.credit_return(cyc, l2_pending[i].tag);
            l2_pending.delete(i);
            i--;
            taken++;
          end
        end
      end
      l2_credit_return = returns;
      l2_credit_tag = return_tags;

      // L2 ready and acceptance
      for (int i = 0; i < 2; i++) begin
        case (ready_mode[i])
          0: ready[i] = 1'b1;
          1: ready[i] = 1'b0;
          default: ready[i] = urand(100) < ready_percent;
        endcase
        if (!rst_n) begin
          ready[i] = 1'b0;
        end
      end
      l2_req_ready = ready;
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
      end else begin
        pred_valid = 4'b0;
      end

      // Prefetch-hit reports
      l1i_hit_valid = 2'b0;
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
        for (int i = 0; i < POINTER_COUNT; i++) begin
          use_before_decay[i] = tables.use_count[i];
        end
        tables.decay();
        last_decay_tick = cyc;
        next_decay_tick = cyc + DECAY_PERIOD;
      end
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
      start = cyc;

      wait_cycles = 0;
      while (1) begin
        @(negedge reg_clk);
        if (!reg_rst_n) begin
          reg_req = 1'b0;
          break;
        end
        if (reg_ack === 1'b1) begin
          done = 1'b1;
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
      fw_rdata_of.delete(ticket);
      fw_done_of.delete(ticket);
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
      longint start;
      start = cyc;
      fw_read(addr, value);
      if (addr[15:10] == 6'b001000) begin
        if (value[63:4] !== 60'b0 || !use_value_possible(int'(addr[9:0]), int'(value[3:0]), start, cyc)) begin
          fail($sformatf("USE[%0d] reads %h, expected %0d", addr[9:0], value, tables.use_count[addr[9:0]]));
        end
      end else if (tables.expected_read(addr, expected)) begin
        if (addr == CONTROL_ADDR) begin
          value = value & 64'h1;
        end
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

    task set_enable(input bit value);
      fw_write(CONTROL_ADDR, 64'(value));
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
      $display("FIGURE first_request_cycles %0d", worst);
      if (worst > FIRST_REQUEST_BOUND) begin
        fail($sformatf("first request after %0d cycles, bound %0d", worst, FIRST_REQUEST_BOUND));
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

      // Zero-length descriptor: it sends nothing, and its drop counter is free
      make_burst(6, -1, '0, burst);
      wait_idle("empty setup", 2000);
      mark = sb.log.size();
      push_lane(0, burst.site);
      wait_idle("empty descriptor", 2000);
      if (sb.log.size() != mark) begin
        fail("a descriptor without lines gave a request");
      end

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
      sb.check_instances_complete("pipeline");
      sb.strict_bursts = 1'b0;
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
        if (step_value[i] != 4 && step_value[i] != 5) begin
          monotone = 1'b0;
        end
        if (i > 0 && step_value[i] < step_value[i - 1]) begin
          monotone = 1'b0;
        end
        if (switch_at < 0 && step_value[i] == 5) begin
          switch_at = i;
        end
      end
      if (!monotone || switch_at <= 0) begin
        fail($sformatf("decay step pattern %p: the halving is not in cycles -10..+9 of the period", step_value));
      end else begin
        $display("INFO: decay seen %0d cycles from the bench estimate of the period end", switch_at - 10);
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
      // and bit 15 at 0, so the first lines need no carry.
      begin
        burst_t holder;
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
        wait_idle("next line holder setup", 2000);
        l2_hold = 1'b1;
        push_lane(0, filler.site);
        wait_requests_stop(30, 2000);
        clear_counters();
        mark = sb.log.size();
        push_lane(1, holder.site);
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
        wait_idle("next line holder", 4000);
        list.delete();
        list.push_back(holder);
        list.push_back(takers[0]);
        list.push_back(takers[1]);
        list.push_back(takers[2]);
        check_log("next line holder", mark, list, 1'b0);
        $display("INFO: line X1 held as a next line was requested %0d times", log_count_line(mark, line_x1));
        if (log_count_line(mark, line_x1) != 1) begin
          fail($sformatf("next line holder: line X1 requested %0d times", log_count_line(mark, line_x1)));
        end
        read_counters(values);
        expect_counter(values, "next line holder", CNT_SKIPPED, 2);
        expect_counter(values, "next line holder", CNT_REQUESTS, 8);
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
          // A report in the first cycle the block takes inputs is counted, reports in
          // reset are not
          report_id = reset_pool[0].pointer;
          while (core_high_edges < 2) begin
            @(negedge clk);
          end
          @(posedge clk);
          hit_q.push_back('{valid: 2'b01, ids: {10'b0, report_id}});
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
      use_before_decay[i] = 0;
      pointer_used[i] = 1'b0;
    end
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
