diff -ruN a/model/ipf_model.sv b/model/ipf_model.sv
--- a/model/ipf_model.sv
+++ b/model/ipf_model.sv
@@ -14,6 +14,7 @@
   localparam int DECAY_PERIOD = 16384;
   localparam int FIRST_REQUEST_BOUND = 9;
   localparam int USE_MAX = 15;
+  localparam int TAG_LIMIT_RESET = 16;
 
   // An entry lives at most TRACKER_MAX_AGE plus one tick after allocation, and allocation
   // follows the site by six cycles plus the burst queue wait.
@@ -263,6 +264,16 @@
     return longest;
   endfunction
 
+  // TAG LIMIT
+  // Limits 17 to 31 act as 16
+  function automatic int effective_limit(input int field);
+    return (field > L2_CREDITS) ? L2_CREDITS : field;
+  endfunction
+
+  function automatic logic [63:0] control_word(input bit enable, input int limit);
+    return {48'b0, 1'b1, 2'b0, 5'(limit), 7'b0, enable};
+  endfunction
+
   function automatic int popcount4(input logic [3:0] bits);
     return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
   endfunction
@@ -277,6 +288,7 @@
     bit staged_known;
     int use_count [POINTER_COUNT];
     bit enable;
+    int tag_limit;
     bit sticky;
 
     function new();
@@ -292,6 +304,7 @@
       staged_half0 = '0;
       staged_known = 1'b0;
       enable = 1'b0;
+      tag_limit = TAG_LIMIT_RESET;
       sticky = 1'b0;
     endfunction
 
@@ -301,6 +314,7 @@
         use_count[i] = 0;
       end
       enable = 1'b0;
+      tag_limit = TAG_LIMIT_RESET;
       sticky = 1'b0;
     endfunction
 
@@ -320,6 +334,9 @@
         use_count[addr[9:0]] = int'(data[3:0]);
       end else if (addr == CONTROL_ADDR) begin
         enable = data[0];
+        if (data[15]) begin
+          tag_limit = int'(data[12:8]);
+        end
       end else if (addr == STATUS_ADDR) begin
         if (data[0]) begin
           sticky = 1'b0;
@@ -341,7 +358,7 @@
         value = 64'(use_count[addr[9:0]]);
         return 1'b1;
       end else if (addr == CONTROL_ADDR) begin
-        value = 64'(enable);
+        value = {51'b0, 5'(tag_limit), 7'b0, enable};
         return 1'b1;
       end else if (addr == STATUS_ADDR || (addr >= COUNTER_BASE && addr < COUNTER_BASE + COUNTER_COUNT)) begin
         return 1'b0;
@@ -386,6 +403,22 @@
     logic [9:0] pointer;
   } request_record_t;
 
+  // A CONTROL write that sets TAG_LIMIT binds it in one cycle of [from_min, from_max]
+  typedef struct {
+    longint from_min;
+    longint from_max;
+    bit closed;
+    bit resolved;
+    int limit;
+  } limit_switch_t;
+
+  // A tag granted since the wait for l2_idle last ended, seen on the port in cycle seen
+  typedef struct {
+    logic [3:0] tag;
+    longint seen;
+    longint returned;
+  } limit_tag_t;
+
   typedef struct {
     longint due;
     logic [15:0] asid;
@@ -459,6 +492,18 @@
     longint new_instances;
     int free_tag_returns;
 
+    // Tag limit: the limit in force, the tags in use and the grants of every cycle
+    int limit_base;
+    int limit_unresolved_old;
+    limit_switch_t limit_switches [$];
+    limit_tag_t limit_tags [$];
+    bit ready_before [2][2];
+    int grants_at [longint];
+    int in_use_at [longint];
+    bit grants_known [longint];
+    int peak_in_use;
+    longint limit_grant_checks;
+
     function new();
       errors = 0;
       printed = 0;
@@ -486,6 +531,192 @@
       notice_total = 0;
       new_instances = 0;
       free_tag_returns = 0;
+      limit_base = TAG_LIMIT_RESET;
+      for (int i = 0; i < 2; i++) begin
+        ready_before[i][0] = 1'b0;
+        ready_before[i][1] = 1'b0;
+      end
+      peak_in_use = 0;
+      limit_grant_checks = 0;
+    endfunction
+
+    // TAG LIMIT
+    // The bench raises reg_req for a CONTROL write with bit 15 in cycle start
+    function void limit_write(input longint start, input int field);
+      limit_switch_t change;
+      change.from_min = start + 2;
+      change.from_max = start + 2;
+      change.closed = 1'b0;
+      change.resolved = 1'b1;
+      change.limit = effective_limit(field);
+      limit_switches.push_back(change);
+    endfunction
+
+    // reg_ack seen high: grants of the first cycle that begins after it obey the new limit
+    function void limit_write_done(input longint acknowledge);
+      // An acknowledge seen in a core reset is of a write made before it, which the reset undoes
+      if (suspended && limit_switches.size() > 0 && !limit_switches[$].closed) begin
+        void'(limit_switches.pop_back());
+        return;
+      end
+      if (limit_switches.size() > 0 && !limit_switches[$].closed) begin
+        limit_switches[$].from_max = (acknowledge > limit_switches[$].from_min) ? acknowledge : limit_switches[$].from_min;
+        limit_switches[$].closed = 1'b1;
+      end
+    endfunction
+
+    // A register-port reset abandoned the write: the core may or may not have made it, and a
+    // CONTROL read decides
+    function void limit_write_lost(input longint cycle);
+      if (limit_switches.size() > 0 && !limit_switches[$].closed) begin
+        limit_switches[$].from_max = (cycle > limit_switches[$].from_min) ? cycle : limit_switches[$].from_min;
+        limit_switches[$].closed = 1'b1;
+        limit_switches[$].resolved = 1'b0;
+      end
+    endfunction
+
+    function void limit_resolve(input int field);
+      foreach (limit_switches[i]) begin
+        if (!limit_switches[i].resolved) begin
+          limit_switches[i].limit = effective_limit(field);
+          limit_switches[i].resolved = 1'b1;
+        end
+      end
+    endfunction
+
+    // Lowest and highest limit that the grants of cycle g may follow
+    function void limit_range(input longint g, output int low, output int high);
+      low = limit_base;
+      high = limit_base;
+      foreach (limit_switches[i]) begin
+        if (g < limit_switches[i].from_min) begin
+          break;
+        end
+        if (limit_switches[i].closed && limit_switches[i].resolved && g >= limit_switches[i].from_max) begin
+          low = limit_switches[i].limit;
+          high = limit_switches[i].limit;
+        end else begin
+          low = (limit_switches[i].limit < low) ? limit_switches[i].limit : low;
+          high = (limit_switches[i].limit > high) ? limit_switches[i].limit : high;
+          if (!limit_switches[i].resolved) begin
+            high = L2_CREDITS;
+          end
+        end
+      end
+    endfunction
+
+    // Tags granted before cycle g and not yet free in it. A request held in a skid register is
+    // counted from the cycle it shows, so this is exact while no channel stalls.
+    function int tags_in_use(input longint g);
+      int count;
+      count = 0;
+      foreach (limit_tags[i]) begin
+        if (limit_tags[i].seen <= g && !(limit_tags[i].returned >= 0 && limit_tags[i].returned + 2 <= g)) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // Grants of cycle g at the limit, from the tags in use, while entries wait with lines and
+    // both channels are free
+    function int limit_room(input longint g, input int limit);
+      int room;
+      room = limit - in_use_at[g];
+      room = (room > L2_CREDITS - in_use_at[g]) ? L2_CREDITS - in_use_at[g] : room;
+      return (room < 0) ? 0 : (room > 2) ? 2 : room;
+    endfunction
+
+    function bit grant_cycle_known(input longint g);
+      return grants_known.exists(g) && grants_known[g];
+    endfunction
+
+    function void limit_forget_before(input longint cycle);
+      longint keys [$];
+      foreach (grants_at[g]) begin
+        if (g < cycle) begin
+          keys.push_back(g);
+        end
+      end
+      foreach (keys[i]) begin
+        grants_at.delete(keys[i]);
+        in_use_at.delete(keys[i]);
+        grants_known.delete(keys[i]);
+      end
+    endfunction
+
+    // The safety rule at every grant: the tags in use with the grants of the cycle are at most
+    // the limit in force
+    function void limit_observe(input longint cycle, input bit is_new [2], input logic [3:0] new_tags [2],
+                                input logic [1:0] l2_ready, input bit valid_before [2],
+                                input bit accept_before [2]);
+      bit known [2];
+      int grants;
+      int in_use;
+      int low;
+      int high;
+      limit_tag_t record;
+      longint g;
+      bit all_known;
+
+      g = cycle - 1;
+      grants = 0;
+      all_known = 1'b1;
+      for (int i = 0; i < 2; i++) begin
+        // With the channel empty, or ready high two cycles back, the skid register is empty and
+        // the request was granted in the cycle before it shows
+        known[i] = is_new[i] && (!valid_before[i] || ready_before[i][1]);
+        if (is_new[i] && !known[i]) begin
+          all_known = 1'b0;
+        end
+        if (!(!valid_before[i] || (accept_before[i] && ready_before[i][1]))) begin
+          all_known = 1'b0;
+        end
+        if (known[i]) begin
+          grants++;
+        end
+      end
+      in_use = tags_in_use(g);
+      grants_at[g] = grants;
+      in_use_at[g] = in_use;
+      grants_known[g] = all_known;
+      if (grants > 0) begin
+        limit_range(g, low, high);
+        limit_grant_checks++;
+        if (in_use + grants > high) begin
+          fail($sformatf("tag limit: %0d grants in cycle %0d with %0d tags in use, limit %0d", grants, g, in_use, high));
+        end
+      end
+      for (int i = 0; i < 2; i++) begin
+        if (is_new[i]) begin
+          record.tag = new_tags[i];
+          record.seen = cycle;
+          record.returned = -1;
+          limit_tags.push_back(record);
+        end
+      end
+      in_use = tags_in_use(cycle);
+      if (in_use > peak_in_use) begin
+        peak_in_use = in_use;
+      end
+
+      for (int i = 0; i < 2; i++) begin
+        ready_before[i][1] = ready_before[i][0];
+        ready_before[i][0] = l2_ready[i];
+      end
+      for (int i = limit_tags.size() - 1; i >= 0; i--) begin
+        if (limit_tags[i].returned >= 0 && limit_tags[i].returned + 2 <= cycle) begin
+          limit_tags.delete(i);
+        end
+      end
+      while (limit_switches.size() > 0 && limit_switches[0].closed && limit_switches[0].resolved
+             && limit_switches[0].from_max + 2 < cycle) begin
+        limit_base = limit_switches[0].limit;
+        void'(limit_switches.pop_front());
+      end
+      if (cycle % 4096 == 0) begin
+        limit_forget_before(cycle - 30000);
+      end
     endfunction
 
     function void fail(input string message);
@@ -640,12 +871,18 @@
       logic [3:0] new_tags [2];
       bit is_new [2];
       bit no_stall;
+      bit valid_before [2];
+      bit accept_before [2];
       notice_expectation_t expected;
       request_record_t record;
       now = cycle;
       accepted = '0;
       accepted_tag[0] = '0;
       accepted_tag[1] = '0;
+      valid_before[0] = previous_valid[0];
+      valid_before[1] = previous_valid[1];
+      accept_before[0] = previous_accept[0];
+      accept_before[1] = previous_accept[1];
 
       for (int i = 0; i < 2; i++) begin
         if (!l2_ready[i]) begin
@@ -707,6 +944,10 @@
         end
       end
 
+      if (!suspended) begin
+        limit_observe(cycle, is_new, new_tags, l2_ready, valid_before, accept_before);
+      end
+
       // Channel and tag choice, checked only while neither channel stalled
       if (!suspended && no_stall && tag_order_check) begin
         if (is_new[1] && !is_new[0]) begin
@@ -781,6 +1022,12 @@
 
     // The bench returns a tag in this cycle
     function void credit_return(input longint cycle, input logic [3:0] tag);
+      foreach (limit_tags[i]) begin
+        if (limit_tags[i].tag == tag && limit_tags[i].returned < 0) begin
+          limit_tags[i].returned = cycle;
+          break;
+        end
+      end
       if (!tag_busy[tag]) begin
         free_tag_returns++;
         return;
@@ -819,6 +1066,18 @@
       foreach (pointers[p]) begin
         pointers[p].active = 1'b0;
       end
+
+      // TAG_LIMIT returns to 16, and tags granted before the reset no longer count. A CONTROL
+      // write still in flight is carried out after the reset.
+      limit_base = TAG_LIMIT_RESET;
+      for (int i = limit_switches.size() - 1; i >= 0; i--) begin
+        if (limit_switches[i].closed) begin
+          limit_switches.delete(i);
+        end else begin
+          limit_switches[i].from_min = cycle;
+        end
+      end
+      limit_tags.delete();
     endfunction
 
     function void resume();
diff -ruN a/tb/doeskin_ipf_tb.sv b/tb/doeskin_ipf_tb.sv
--- a/tb/doeskin_ipf_tb.sv
+++ b/tb/doeskin_ipf_tb.sv
@@ -167,6 +167,7 @@
 
   // Return cycles for the reuse bound
   longint tag_returned [TAG_COUNT];
+  int returns_at [longint];
   longint line_returned [logic [57:0]];
 
   // Allocation of sites, pointers and lines
@@ -529,6 +530,9 @@
       end
       l2_credit_return = returns;
       l2_credit_tag = return_tags;
+      if (taken > 0) begin
+        returns_at[cyc] = taken;
+      end
 
       // L2 ready and acceptance
       for (int i = 0; i < 2; i++) begin
@@ -730,6 +734,9 @@
       start = cyc + (clk ? 1 : 0);
       fw_request_cycle_of[fw_completed] = start;
       fw_ack_cycle_of[fw_completed] = cyc;
+      if (request.write && request.addr == CONTROL_ADDR && request.wdata[15]) begin
+        sb.limit_write(start, int'(request.wdata[12:8]));
+      end
 
       wait_cycles = 0;
       while (1) begin
@@ -741,6 +748,9 @@
         if (reg_ack === 1'b1) begin
           done = 1'b1;
           fw_ack_cycle_of[fw_completed] = cyc + 1;
+          if (request.write && request.addr == CONTROL_ADDR && request.wdata[15]) begin
+            sb.limit_write_done(cyc + 1);
+          end
           break;
         end
         wait_cycles++;
@@ -770,6 +780,11 @@
           end
         end
       end
+      // A register-port reset takes effect within four reg_clk cycles, and a change that the core
+      // made binds before that
+      if (request.write && request.addr == CONTROL_ADDR && request.wdata[15] && !done) begin
+        sb.limit_write_lost(cyc + 24);
+      end
       firmware_bank_access(request.write, request.addr, start);
       fw_done_of[fw_completed] = done;
       fw_completed++;
@@ -1199,10 +1214,15 @@
       end
     endtask
 
+    // Bit 15 at 0 leaves TAG_LIMIT as it is, as release 1.3 firmware writes CONTROL
     task set_enable(input bit value);
       fw_write(CONTROL_ADDR, 64'(value));
     endtask
 
+    task set_limit(input int limit);
+      fw_write(CONTROL_ADDR, control_word(tables.enable, limit));
+    endtask
+
     task push_idle(input int count);
       repeat (count) begin
         stim_q.push_back(group_of(4'b0, 64'b0, 64'b0, 64'b0, 64'b0));
@@ -1703,6 +1723,10 @@
       latency_empty_place();
       latency_held_start();
       latency_queue_write(1'b1);
+
+      worst = 0;
+      latency_at_limit(worst);
+      $display("INFO: first request after %0d cycles at most with the tags in use one under the limit", worst);
     endtask
 
     // PAIRS IN D1 ORDER
@@ -2685,6 +2709,9 @@
       if (requests_per_cycle < 2.0) begin
         fail($sformatf("L2 requests per cycle %0.3f below 2.0", requests_per_cycle));
       end
+
+      limit_workload(sites, 8);
+      limit_workload(sites, 2);
     endtask
 
     // RANDOM SITES WITH BANK CONFLICTS AND LANE PRIORITY
@@ -2931,6 +2958,8 @@
       fw_check(CONTROL_ADDR);
       fw_write(CONTROL_ADDR, 64'h0);
       fw_check(CONTROL_ADDR);
+      set_limit(16);
+      fw_check(CONTROL_ADDR);
       expect_status("idle", 1'b0, 1'b0, L2_CREDITS);
       fw_write(STATUS_ADDR, 64'hFFFF_FFFF_FFFF_FFFE);
       expect_status("read-only bits written", 1'b0, 1'b0, L2_CREDITS);
@@ -3045,6 +3074,7 @@
       quiet_accesses(burst);
       enable_cleared();
       counters_in_traffic();
+      limit_register();
     endtask
 
     // Undefined bits of CONTROL and STATUS read 0, and a STATUS write with bit 0 at 0 keeps the
@@ -3053,14 +3083,15 @@
       logic [63:0] value;
       fw_write(CONTROL_ADDR, '1);
       fw_read(CONTROL_ADDR, value);
-      if (value !== 64'h1) begin
-        fail($sformatf("CONTROL reads %h after a write of all ones, expected 1", value));
+      if (value !== 64'h1F01) begin
+        fail($sformatf("CONTROL reads %h after a write of all ones, expected 1F01", value));
       end
       fw_write(CONTROL_ADDR, 64'hFFFF_FFFF_FFFF_FFFE);
       fw_read(CONTROL_ADDR, value);
-      if (value !== 64'h0) begin
-        fail($sformatf("CONTROL reads %h after a write with bit 0 at 0, expected 0", value));
+      if (value !== 64'h1F00) begin
+        fail($sformatf("CONTROL reads %h after a write with bit 0 at 0, expected 1F00", value));
       end
+      set_limit(16);
       fw_write(STATUS_ADDR, '1);
       fw_read(STATUS_ADDR, value);
       if (value !== 64'h1000) begin
@@ -3454,6 +3485,14 @@
 
       scarce_credits_by_entry();
       channel_depth();
+
+      limit_values();
+      limit_lowered();
+      limit_zero_raised();
+      limit_write_at_full_rate();
+      limit_one_order();
+      limit_free_return();
+      limit_two_ready_low();
     endtask
 
     // Scarce credits shared by several entries of each class. With one return a cycle every
@@ -6111,6 +6150,8 @@
 
       idle_wait_end();
       inputs_in_reset();
+      limit_reset_value();
+      limit_write_over_core_reset();
     endtask
 
     // The wait for l2_idle ends in the first cycle k with l2_idle high. A burst presented during
@@ -6339,6 +6380,7 @@
       staged_over_reset();
       reads_in_reset();
       held_over_port_reset();
+      limit_write_over_port_reset();
     endtask
 
     // The staged half 0 survives a core reset, and a half-1 write held across one writes the same
@@ -6389,8 +6431,9 @@
         join_none
         #(30.0);
         fw_read(addresses[i], value);
-        if (value !== 64'b0) begin
-          fail($sformatf("read of %h raised in a core reset returned %h, expected 0", addresses[i], value));
+        if (value !== ((addresses[i] == CONTROL_ADDR) ? 64'h1000 : 64'b0)) begin
+          fail($sformatf("read of %h raised in a core reset returned %h, expected %0h", addresses[i], value,
+                         (addresses[i] == CONTROL_ADDR) ? 64'h1000 : 64'b0));
         end
         wait (rst_n);
         wait_core_ready();
@@ -6549,6 +6592,795 @@
       wait_idle("random resets", 6000);
     endtask
 
+    // TAG LIMIT
+    // Entries whose regions of 15 lines keep them waiting, so that the limit and the tags in use
+    // decide every grant
+    task limit_entries(input int count, input int regions, input int base_offset, output burst_t entries [$]);
+      burst_t burst;
+      int lengths [8];
+      entries.delete();
+      for (int r = 0; r < 8; r++) begin
+        lengths[r] = (r < regions) ? 15 : 0;
+      end
+      for (int i = 0; i < count; i++) begin
+        make_burst(i % 8, (i + 3) % 8, make_desc(lengths, base_offset), burst);
+        entries.push_back(burst);
+      end
+    endtask
+
+    task push_entries(input burst_t entries [$]);
+      foreach (entries[i]) begin
+        push_lane(i % 4, entries[i].site);
+      end
+    endtask
+
+    function automatic int returns_in(input longint cycle);
+      return returns_at.exists(cycle) ? returns_at[cycle] : 0;
+    endfunction
+
+    // The grants of cycles first to last against the model, min(2, limit - tags in use), with
+    // the limit going from old_limit to new_limit in one cycle s of [s_min, s_max]. Entries must
+    // wait with lines and both readies stay high. Returns s, or -1.
+    task check_limit_trace(input string phase, input longint first, input longint last, input int old_limit,
+                           input int new_limit, input longint s_min, input longint s_max, output longint s_found);
+      longint worst_s;
+      longint worst_g;
+      longint low;
+      longint high;
+      longint g;
+      bit ok;
+      int limit;
+
+      s_found = -1;
+      for (g = first; g <= last; g++) begin
+        if (!sb.grant_cycle_known(g)) begin
+          fail($sformatf("%s: the grants of cycle %0d cannot be seen at the ports, so the case is undecided", phase, g));
+          return;
+        end
+      end
+      worst_g = first - 1;
+      worst_s = s_min;
+      low = (old_limit == new_limit) ? first : s_min;
+      high = (old_limit == new_limit) ? first : s_max;
+      for (longint s = low; s <= high && s_found < 0; s++) begin
+        ok = 1'b1;
+        for (g = first; g <= last && ok; g++) begin
+          limit = (g < s) ? old_limit : new_limit;
+          if (sb.grants_at[g] != sb.limit_room(g, limit)) begin
+            ok = 1'b0;
+          end
+        end
+        if (ok) begin
+          s_found = s;
+        end else if (g - 1 > worst_g) begin
+          worst_g = g - 1;
+          worst_s = s;
+        end
+      end
+      if (s_found < 0) begin
+        limit = (worst_g < worst_s) ? old_limit : new_limit;
+        fail($sformatf("%s: cycle %0d of the window has %0d grants with %0d tags in use, the model gives %0d at limit %0d%s",
+                       phase, worst_g - first, sb.grants_at[worst_g], sb.in_use_at[worst_g],
+                       sb.limit_room(worst_g, limit), limit,
+                       (old_limit == new_limit) ? "" : $sformatf(" (limit %0d to %0d, no switch cycle fits)", old_limit, new_limit)));
+      end
+    endtask
+
+    // TAG_LIMIT 0, 1, 2, 15, 16 and 31, with L2 returning each tag 20 cycles after it accepts the
+    // request so that the tags in use reach the limit. 31 acts as 16 and reads back as 31.
+    task limit_values();
+      int limits [6];
+      burst_t entries [$];
+      burst_t none [$];
+      longint start;
+      longint s_found;
+      longint values [COUNTER_COUNT];
+      int mark;
+      int limit;
+      string phase;
+
+      limits = '{0, 1, 2, 15, 16, 31};
+      foreach (limits[k]) begin
+        phase = $sformatf("tag limit %0d", limits[k]);
+        limit = effective_limit(limits[k]);
+        default_l2();
+        l2_latency = 20;
+        limit_entries(6, 3, 5, entries);
+        wait_idle({phase, " setup"}, 2000);
+        set_limit(limits[k]);
+        fw_check(CONTROL_ADDR);
+        clear_counters();
+        mark = sb.log.size();
+        sb.peak_in_use = 0;
+        @(posedge clk);
+        start = next_apply_tick();
+        push_entries(entries);
+        wait_stimulus();
+        wait_cycles(200);
+        check_limit_trace(phase, start + 14, start + 180, limit, limit, 0, 0, s_found);
+        if (sb.peak_in_use != limit) begin
+          fail($sformatf("%s: at most %0d tags in use, expected %0d", phase, sb.peak_in_use, limit));
+        end
+        if (limits[k] == 0) begin
+          // Bursts are taken and entries retire by age while nothing is granted
+          expect_status(phase, 1'b0, 1'b0, L2_CREDITS);
+          wait_cycles(1100);
+          read_counters(values);
+          expect_counter(values, phase, CNT_LOOKUPS, 6);
+          expect_counter(values, phase, CNT_HITS, 6);
+          expect_counter(values, phase, CNT_REQUESTS, 0);
+          expect_counter(values, phase, CNT_RETIRED_AGE, 6);
+          set_limit(16);
+          wait_idle(phase, 2000);
+          check_log(phase, mark, none, 1'b1);
+        end else begin
+          set_limit(16);
+          wait_idle(phase, 6000);
+          check_log(phase, mark, entries, 1'b1);
+          read_counters(values);
+          expect_counter(values, phase, CNT_REQUESTS, 6 * 45);
+          expect_counter(values, phase, CNT_SKIPPED, 0);
+        end
+      end
+      default_l2();
+    endtask
+
+    // A limit written below the tags in use takes none back. Grants resume only once returns,
+    // one every six cycles, bring the tags in use under the limit.
+    task limit_lowered();
+      burst_t entries [$];
+      longint first;
+      longint s_found;
+      longint accepted_before;
+      longint values [COUNTER_COUNT];
+      int mark;
+      string phase;
+
+      phase = "limit lowered below the tags in use";
+      default_l2();
+      limit_entries(4, 2, 9, entries);
+      wait_idle({phase, " setup"}, 2000);
+      clear_counters();
+      mark = sb.log.size();
+      l2_hold = 1'b1;
+      release_budget = 0;
+      push_entries(entries);
+      wait_requests_stop(30, 2000);
+      if (sb.log.size() - mark != L2_CREDITS) begin
+        fail($sformatf("%s: %0d requests with returns held, expected %0d", phase, sb.log.size() - mark, L2_CREDITS));
+      end
+      accepted_before = sb.accepted_total;
+      set_limit(5);
+      wait_cycles(60);
+      if (sb.accepted_total != accepted_before) begin
+        fail($sformatf("%s: %0d grants with 16 tags in use and limit 5", phase, sb.accepted_total - accepted_before));
+      end
+      expect_status(phase, 1'b0, 1'b0, 0);
+
+      @(posedge clk);
+      first = cyc + 1;
+      for (int i = 0; i < 20; i++) begin
+        release_budget = 1;
+        wait_cycles(6);
+      end
+      wait_cycles(4);
+      check_limit_trace(phase, first - 20, cyc - 2, 5, 5, 0, 0, s_found);
+      if (sb.accepted_total - accepted_before != 9) begin
+        fail($sformatf("%s: %0d grants for 20 returns from 16 tags in use, expected 9", phase,
+                       sb.accepted_total - accepted_before));
+      end
+      set_limit(16);
+      l2_hold = 1'b0;
+      wait_idle(phase, 4000);
+      check_log(phase, mark, entries, 1'b1);
+      read_counters(values);
+      expect_counter(values, phase, CNT_REQUESTS, 120);
+    endtask
+
+    // Limit 0 while lookups flow, then 16 in the same traffic: no grant before the switch, and
+    // two a cycle from the switch on
+    task limit_zero_raised();
+      burst_t entries [$];
+      logic [63:0] probe;
+      longint request;
+      longint s_found;
+      longint accepted_before;
+      longint values [COUNTER_COUNT];
+      int mark;
+      string phase;
+
+      phase = "limit 0 raised in traffic";
+      default_l2();
+      limit_entries(8, 8, 3, entries);
+      probe = entries[0].site ^ (64'b1 << 47);
+      wait_idle({phase, " setup"}, 2000);
+      set_limit(0);
+      clear_counters();
+      mark = sb.log.size();
+      accepted_before = sb.accepted_total;
+      push_entries(entries);
+      for (int i = 0; i < 400; i++) begin
+        push_lane(i % 4, probe);
+      end
+      wait_cycles(150);
+      if (sb.accepted_total != accepted_before) begin
+        fail($sformatf("%s: %0d requests at limit 0", phase, sb.accepted_total - accepted_before));
+      end
+      set_limit(16);
+      request = fw_last_request_cycle;
+      wait_cycles(60);
+      check_limit_trace(phase, request, cyc - 2, 0, 16, request + 2, fw_last_ack_cycle, s_found);
+      $display("INFO: %s: limit switched in cycle %0d of the write, reg_ack seen in cycle %0d", phase,
+               (s_found < 0) ? -1 : s_found - request, fw_last_ack_cycle - request);
+      wait_idle(phase, 4000);
+      check_log(phase, mark, entries, 1'b1);
+      check_counters(phase, FRONT_COUNTERS, values);
+      expect_counter(values, phase, CNT_REQUESTS, 8 * 120);
+    endtask
+
+    // CONTROL written while every cycle has two grants and two returns: the limit falls from 16 to
+    // 13 and rises again in one cycle each
+    task limit_write_at_full_rate();
+      burst_t entries [$];
+      longint request;
+      longint s_found;
+      longint values [COUNTER_COUNT];
+      int mark;
+      int limits [3];
+      string phase;
+
+      default_l2();
+      limit_entries(8, 8, 7, entries);
+      wait_idle("full-rate write setup", 2000);
+      clear_counters();
+      mark = sb.log.size();
+      push_entries(entries);
+      wait_stimulus();
+      wait_cycles(40);
+      limits = '{16, 13, 16};
+      for (int step = 1; step < 3; step++) begin
+        phase = $sformatf("limit %0d to %0d at two grants and two returns a cycle", limits[step - 1], limits[step]);
+        set_limit(limits[step]);
+        request = fw_last_request_cycle;
+        wait_cycles(40);
+        check_limit_trace(phase, request - 10, cyc - 2, limits[step - 1], limits[step], request + 2, fw_last_ack_cycle,
+                          s_found);
+        $display("INFO: %s: switch in cycle %0d of the write, reg_ack seen in cycle %0d", phase,
+                 (s_found < 0) ? -1 : s_found - request, fw_last_ack_cycle - request);
+        if (step == 1 && s_found >= 0) begin
+          for (longint c = request; c < s_found; c++) begin
+            if (sb.grants_at[c] != 2 || returns_in(c) != 2) begin
+              fail($sformatf("%s: cycle %0d of the write had %0d grants and %0d returns, so the case is undecided", phase,
+                             c - request, sb.grants_at[c], returns_in(c)));
+              break;
+            end
+          end
+        end
+        wait_cycles(20);
+      end
+      wait_idle("full-rate write", 4000);
+      check_log("full-rate write", mark, entries, 1'b1);
+      read_counters(values);
+      expect_counter(values, "full-rate write", CNT_REQUESTS, 8 * 120);
+    endtask
+
+    // Limit 1: the credits go one at a time in usefulness order, every line of the most useful
+    // entry first (TR-2)
+    task limit_one_order();
+      int classes [$];
+      int lengths [$];
+      int order [$];
+      burst_t ranked [$];
+      burst_t burst;
+      longint request;
+      longint s_found;
+      int mark;
+      int position;
+      string phase;
+
+      phase = "limit 1 in usefulness order";
+      default_l2();
+      skip_decay(3000);
+      classes = '{1, 2, 0, 3, 2};
+      lengths = '{4, 5, 3, 6, 4};
+      foreach (classes[i]) begin
+        make_burst((i + 1) % 8, (i + 1) % 8, lengths_desc(lengths[i], 0, 0, 0, 0, 0, 0, 0, 11 + 20 * i), burst);
+        fw_write(use_address(burst.pointer), 64'(4 * classes[i] + urand(4)));
+        ranked.push_back(burst);
+      end
+      wait_idle({phase, " setup"}, 2000);
+      set_limit(0);
+      mark = sb.log.size();
+      push_entries(ranked);
+      wait_stimulus();
+      wait_cycles(30);
+      set_limit(1);
+      request = fw_last_request_cycle;
+      wait_requests_stop(40, 4000);
+      if (sb.log.size() - mark != 22) begin
+        fail($sformatf("%s: %0d requests for 22 lines", phase, sb.log.size() - mark));
+      end else begin
+        check_limit_trace(phase, request, sb.log[$].cycle - 1, 0, 1, request + 2, fw_last_ack_cycle, s_found);
+        scarce_credit_order(classes, lengths, order);
+        foreach (order[k]) begin
+          position = -1;
+          foreach (ranked[i]) begin
+            if (sb.log[mark + k].pointer == ranked[i].pointer) begin
+              position = i;
+            end
+          end
+          if (position != order[k]) begin
+            fail($sformatf("%s: credit %0d went to entry %0d of class %0d, the model gives entry %0d of class %0d", phase, k,
+                           position, (position >= 0) ? classes[position] : -1, order[k], classes[order[k]]));
+            break;
+          end
+        end
+      end
+      set_limit(16);
+      wait_idle(phase, 4000);
+      check_log(phase, mark, ranked, 1'b1);
+    endtask
+
+    // Limit 3 with three tags held. A return of a free tag sets STATUS[0] and gives no grant,
+    // a return of a busy tag gives exactly one. A write with bit 15 at 0, as release 1.3 firmware
+    // makes, keeps the limit.
+    task limit_free_return();
+      burst_t entries [$];
+      longint first;
+      longint s_found;
+      longint accepted_before;
+      longint values [COUNTER_COUNT];
+      int free_tag;
+      int mark;
+      string phase;
+
+      phase = "free-tag return at limit 3";
+      default_l2();
+      limit_entries(3, 1, 21, entries);
+      wait_idle({phase, " setup"}, 2000);
+      clear_counters();
+      set_limit(3);
+      fw_write(CONTROL_ADDR, 64'h1F01);
+      fw_check(CONTROL_ADDR);
+      mark = sb.log.size();
+      l2_hold = 1'b1;
+      release_budget = 0;
+      push_entries(entries);
+      wait_requests_stop(30, 2000);
+      if (sb.log.size() - mark != 3) begin
+        fail($sformatf("%s: %0d requests with returns held, expected 3", phase, sb.log.size() - mark));
+      end
+      expect_status(phase, 1'b0, 1'b0, L2_CREDITS - 3);
+      accepted_before = sb.accepted_total;
+      free_tag = -1;
+      for (int t = L2_CREDITS - 1; t >= 0; t--) begin
+        if (!sb.tag_busy[t]) begin
+          free_tag = t;
+        end
+      end
+      if (free_tag < 0) begin
+        fail($sformatf("%s: no free tag to return", phase));
+        free_tag = 0;
+      end
+      @(posedge clk);
+      first = cyc + 1;
+      inject_q.push_back(4'(free_tag));
+      wait_cycles(40);
+      if (sb.accepted_total != accepted_before) begin
+        fail($sformatf("%s: a return of free tag %0d gave %0d grants", phase, free_tag, sb.accepted_total - accepted_before));
+      end
+      expect_status({phase, ", free tag returned"}, 1'b1, 1'b0, L2_CREDITS - 3);
+      @(posedge clk);
+      release_budget = 1;
+      wait_cycles(30);
+      check_limit_trace(phase, first, cyc - 2, 3, 3, 0, 0, s_found);
+      if (sb.accepted_total != accepted_before + 1) begin
+        fail($sformatf("%s: one busy-tag return gave %0d grants, expected 1", phase, sb.accepted_total - accepted_before));
+      end
+      fw_write(STATUS_ADDR, 64'h1);
+      set_limit(16);
+      l2_hold = 1'b0;
+      wait_idle(phase, 4000);
+      check_log(phase, mark, entries, 1'b1);
+      read_counters(values);
+      expect_counter(values, phase, CNT_REQUESTS, 45);
+    endtask
+
+    // Limit 2 with channel 0 not ready: the first pair takes channel 0 and channel 1, the return
+    // of channel 1's tag lets one more grant into channel 0's skid register, and then nothing is
+    // granted until ready rises, while channel 1 stays empty
+    task limit_two_ready_low();
+      burst_t entries [$];
+      int held [$];
+      int others;
+      longint rise;
+      longint values [COUNTER_COUNT];
+      int mark;
+      string phase;
+
+      phase = "limit 2 with channel 0 not ready";
+      default_l2();
+      limit_entries(4, 1, 31, entries);
+      wait_idle({phase, " setup"}, 2000);
+      clear_counters();
+      set_limit(0);
+      mark = sb.log.size();
+      push_entries(entries);
+      wait_stimulus();
+      wait_cycles(30);
+      ready_mode[0] = 1;
+      wait_cycles(4);
+      set_limit(2);
+      wait_cycles(120);
+      others = 0;
+      for (int i = mark; i < sb.log.size(); i++) begin
+        if (sb.log[i].channel == 0) begin
+          fail($sformatf("%s: channel 0 accepted a request while not ready", phase));
+        end else begin
+          others++;
+        end
+      end
+      if (others != 1) begin
+        fail($sformatf("%s: channel 1 accepted %0d requests during the stall, expected 1", phase, others));
+      end
+      expect_status({phase, ", stalled"}, 1'b0, 1'b0, L2_CREDITS - 2);
+
+      @(posedge clk);
+      rise = cyc + 1;
+      ready_mode[0] = 0;
+      wait_cycles(6);
+      for (int i = mark; i < sb.log.size(); i++) begin
+        if (sb.log[i].channel == 0 && held.size() < 2) begin
+          held.push_back(i);
+        end
+      end
+      if (held.size() != 2) begin
+        fail($sformatf("%s: channel 0 released %0d requests in the first cycles after the rise, expected 2", phase,
+                       held.size()));
+      end else if (sb.log[held[0]].cycle != rise || sb.log[held[1]].cycle != rise + 1) begin
+        fail($sformatf("%s: channel 0 released its requests in cycles %0d and %0d after the rise, expected 0 and 1", phase,
+                       sb.log[held[0]].cycle - rise, sb.log[held[1]].cycle - rise));
+      end
+      set_limit(16);
+      wait_idle(phase, 4000);
+      check_log(phase, mark, entries, 1'b1);
+      read_counters(values);
+      expect_counter(values, phase, CNT_REQUESTS, 60);
+    endtask
+
+    // The 9-cycle bound with the tags in use one under the limit, at 16 and at 5, and no grant
+    // at 4 with four tags held until one returns (request in cycle n + 3 after the return)
+    task latency_at_limit(inout int worst);
+      burst_t filler;
+      burst_t burst;
+      burst_t list [$];
+      int limits [3];
+      int held [3];
+      int latency;
+      int mark;
+      longint returned;
+      longint first;
+      string phase;
+
+      limits = '{16, 5, 4};
+      held = '{15, 4, 4};
+      set_enable(1'b1);
+      for (int trial = 0; trial < 3; trial++) begin
+        phase = $sformatf("latency at limit %0d with %0d tags in use", limits[trial], held[trial]);
+        default_l2();
+        make_burst(trial, trial, lengths_desc(held[trial], 0, 0, 0, 0, 0, 0, 0, 3), filler);
+        make_burst(trial + 4, trial + 4, simple_desc(3, 0, 0), burst);
+        wait_idle({phase, " setup"}, 2000);
+        set_limit(limits[trial]);
+        fw_check(CONTROL_ADDR);
+        mark = sb.log.size();
+        l2_hold = 1'b1;
+        release_budget = 0;
+        push_lane(0, filler.site);
+        wait_requests_stop(30, 2000);
+        if (sb.log.size() - mark != held[trial]) begin
+          fail($sformatf("%s: %0d tags held, expected %0d", phase, sb.log.size() - mark, held[trial]));
+        end
+        if (trial < 2) begin
+          measure_latency(burst, trial + 1, latency);
+          if (latency > worst && latency < 1000) begin
+            worst = latency;
+          end
+          if (latency > FIRST_REQUEST_BOUND) begin
+            fail($sformatf("%s: first request after %0d cycles", phase, latency));
+          end
+        end else begin
+          push_lane(3, burst.site);
+          wait_stimulus();
+          wait_cycles(60);
+          if (log_count_pointer(mark, burst.pointer) != 0) begin
+            fail($sformatf("%s: a request with no room under the limit", phase));
+          end
+          @(posedge clk);
+          returned = cyc + 1;
+          release_budget = 1;
+          wait_cycles(20);
+          first = first_request_of(mark, burst.pointer);
+          if (first != returned + 3) begin
+            fail($sformatf("%s: first request %0d cycles after the return, expected 3", phase, first - returned));
+          end
+        end
+        set_limit(16);
+        l2_hold = 1'b0;
+        wait_idle(phase, 4000);
+        list.delete();
+        list.push_back(filler);
+        list.push_back(burst);
+        check_log(phase, mark, list, 1'b1);
+      end
+    endtask
+
+    // The workload's traffic at a limit: grants against the model in every cycle, tags in use
+    // never above the limit, and the rates printed
+    task limit_workload(input burst_t sites [64], input int limit);
+      longint values [COUNTER_COUNT];
+      longint start;
+      longint from;
+      longint to;
+      longint granted;
+      longint room;
+      int short_cycles;
+      int cycles;
+      string phase;
+
+      phase = $sformatf("workload at tag limit %0d", limit);
+      set_limit(limit);
+      clear_counters();
+      sb.peak_in_use = 0;
+      cycles = 1500;
+      @(posedge clk);
+      start = next_apply_tick();
+      for (int t = 0; t < cycles; t++) begin
+        int g;
+        g = t % 16;
+        stim_q.push_back(group_of(4'b1111, sites[g * 4].site, sites[g * 4 + 1].site, sites[g * 4 + 2].site,
+                                  sites[g * 4 + 3].site));
+      end
+      wait_stimulus();
+      wait_cycles(4);
+      from = start + 300;
+      to = start + cycles;
+      granted = 0;
+      room = 0;
+      short_cycles = 0;
+      for (longint g = from; g < to; g++) begin
+        if (!sb.grant_cycle_known(g)) begin
+          fail($sformatf("%s: the grants of cycle %0d cannot be seen at the ports", phase, g));
+          break;
+        end
+        granted += sb.grants_at[g];
+        room += sb.limit_room(g, limit);
+        if (sb.grants_at[g] != sb.limit_room(g, limit)) begin
+          short_cycles++;
+        end
+      end
+      wait_idle(phase, 20000);
+      check_counters(phase, FRONT_COUNTERS, values);
+      $display("INFO: %s: %0.3f lookups per cycle, %0.3f L2 requests per cycle, model %0.3f, %0d of %0d cycles below the model, at most %0d tags in use",
+               phase, real'(values[CNT_LOOKUPS]) / real'(cycles), real'(granted) / real'(to - from),
+               real'(room) / real'(to - from), short_cycles, to - from, sb.peak_in_use);
+      if (sb.peak_in_use > limit) begin
+        fail($sformatf("%s: %0d tags in use above the limit", phase, sb.peak_in_use));
+      end
+      if (short_cycles != 0) begin
+        fail($sformatf("%s: %0d cycles granted other than the model", phase, short_cycles));
+      end
+      set_limit(16);
+    endtask
+
+    // A core reset during a CONTROL write that sets enable and a limit. The write is carried out
+    // after the reset unless its acknowledge came before the reset ended, and then the reset
+    // leaves enable 0 and TAG_LIMIT 16.
+    task limit_write_over_core_reset();
+      burst_t burst;
+      burst_t list [$];
+      logic [63:0] written;
+      logic [63:0] expected;
+      logic [63:0] value;
+      logic [63:0] rdata;
+      longint released;
+      longint acknowledged;
+      bit done;
+      int limit;
+      int mark;
+      string phase;
+
+      make_burst(2, 6, lengths_desc(10, 10, 0, 0, 0, 0, 0, 0, 17), burst);
+      for (int trial = 0; trial < 8; trial++) begin
+        phase = $sformatf("core reset %0.1f ns into a CONTROL write", 2.0 + 5.5 * trial);
+        default_l2();
+        set_limit(16);
+        set_enable(1'b1);
+        wait_idle({phase, " setup"}, 2000);
+        written = control_word(1'b1, 3 + trial);
+        released = -1;
+        fork
+          fw_access(1'b1, CONTROL_ADDR, written, rdata, done);
+          begin
+            @(posedge reg_req);
+            #(2.0 + 5.5 * trial);
+            pulse_core_reset(RESET_MIN_NS);
+            released = cyc;
+          end
+        join
+        wait_core_ready();
+        if (!done) begin
+          fail($sformatf("%s: the write was not acknowledged", phase));
+        end
+        acknowledged = fw_last_ack_cycle;
+        expected = (acknowledged <= released) ? 64'h1000 : (written & 64'h1F01);
+        if (expected != 64'h1000) begin
+          tables.write(CONTROL_ADDR, written);
+        end
+        fw_read(CONTROL_ADDR, value);
+        $display("INFO: %s: reg_ack seen %0d cycles after the release, CONTROL %h", phase, acknowledged - released,
+                 value);
+        if (value !== expected) begin
+          fail($sformatf("%s: CONTROL reads %h, expected %h", phase, value, expected));
+        end
+
+        // The limit read back is the one in force
+        set_enable(1'b1);
+        limit = effective_limit(int'(tables.tag_limit));
+        mark = sb.log.size();
+        l2_hold = 1'b1;
+        release_budget = 0;
+        push_lane(trial % 4, burst.site);
+        wait_requests_stop(30, 2000);
+        if (sb.log.size() - mark != limit) begin
+          fail($sformatf("%s: %0d requests with returns held, expected %0d", phase, sb.log.size() - mark, limit));
+        end
+        l2_hold = 1'b0;
+        set_limit(16);
+        wait_idle(phase, 4000);
+        list.delete();
+        list.push_back(burst);
+        check_log(phase, mark, list, 1'b1);
+      end
+      trial_note = "";
+    endtask
+
+    // After a core reset TAG_LIMIT is 16 again: sixteen tags are taken with returns held
+    task limit_reset_value();
+      burst_t burst;
+      burst_t list [$];
+      int mark;
+      string phase;
+
+      phase = "TAG_LIMIT after a core reset";
+      default_l2();
+      make_burst(5, 1, lengths_desc(12, 12, 0, 0, 0, 0, 0, 0, 9), burst);
+      set_enable(1'b1);
+      set_limit(3);
+      wait_idle({phase, " setup"}, 2000);
+      pulse_core_reset(RESET_MIN_NS);
+      wait_core_ready();
+      fw_check(CONTROL_ADDR);
+      set_enable(1'b1);
+      mark = sb.log.size();
+      l2_hold = 1'b1;
+      release_budget = 0;
+      push_lane(1, burst.site);
+      wait_requests_stop(30, 2000);
+      if (sb.log.size() - mark != L2_CREDITS) begin
+        fail($sformatf("%s: %0d requests with returns held, expected %0d", phase, sb.log.size() - mark, L2_CREDITS));
+      end
+      l2_hold = 1'b0;
+      wait_idle(phase, 4000);
+      list.push_back(burst);
+      check_log(phase, mark, list, 1'b1);
+    endtask
+
+    // A register-port reset during a CONTROL write from enable 1 and limit 2 to enable 0 and
+    // limit 6, with two tags held and entries waiting. CONTROL then reads the old or the new
+    // values, and four more grants follow exactly when the new ones were made.
+    task limit_write_over_port_reset();
+      burst_t entries [$];
+      logic [63:0] value;
+      logic [63:0] rdata;
+      longint fall;
+      longint extra;
+      bit done;
+      bit made;
+      int mark;
+      int count;
+      string phase;
+
+      limit_entries(4, 1, 41, entries);
+      for (int trial = 0; trial < 8; trial++) begin
+        phase = $sformatf("register-port reset %0.1f ns into a CONTROL write", 1.0 + 4.0 * trial);
+        default_l2();
+        wait_idle({phase, " setup"}, 2000);
+        fw_write(CONTROL_ADDR, control_word(1'b1, 2));
+        mark = sb.log.size();
+        l2_hold = 1'b1;
+        release_budget = 0;
+        push_entries(entries);
+        wait_requests_stop(30, 2000);
+        if (sb.log.size() - mark != 2) begin
+          fail($sformatf("%s: %0d requests at limit 2 with returns held, expected 2", phase, sb.log.size() - mark));
+        end
+        fall = -1;
+        fork
+          fw_access(1'b1, CONTROL_ADDR, control_word(1'b0, 6), rdata, done);
+          begin
+            @(posedge reg_req);
+            #(1.0 + 4.0 * trial);
+            fall = cyc;
+            pulse_reg_reset(RESET_MIN_NS);
+          end
+        join
+        wait (reg_rst_n);
+        repeat (6) @(posedge reg_clk);
+        wait_cycles(40);
+        fw_read(CONTROL_ADDR, value);
+        made = value === 64'h0600;
+        if (!made && value !== 64'h0201) begin
+          fail($sformatf("%s: CONTROL reads %h, expected 201 (old) or 600 (new)", phase, value));
+        end
+        if (done && !made) begin
+          fail($sformatf("%s: the write was acknowledged but CONTROL reads %h", phase, value));
+        end
+        sb.limit_resolve(made ? 6 : 2);
+        if (made) begin
+          tables.write(CONTROL_ADDR, control_word(1'b0, 6));
+        end
+        count = sb.log.size() - mark;
+        if (!made) begin
+          $display("INFO: %s: not made, %0d requests", phase, count);
+        end else if (!done) begin
+          $display("INFO: %s: made and not acknowledged, %0d requests", phase, count);
+        end else begin
+          $display("INFO: %s: acknowledged, %0d requests", phase, count);
+        end
+        if (count != (made ? 6 : 2)) begin
+          fail($sformatf("%s: %0d requests with CONTROL %h, expected %0d", phase, count, value, made ? 6 : 2));
+        end else if (made) begin
+          // The change binds before the reset takes effect in reg_clk, four reg_clk cycles at most
+          extra = sb.log[mark + 2].cycle;
+          if (extra > fall + 20) begin
+            fail($sformatf("%s: the first grant under the new limit showed %0d cycles after reg_rst_n fell", phase,
+                           extra - fall));
+          end
+        end
+        fw_write(CONTROL_ADDR, control_word(1'b1, 16));
+        l2_hold = 1'b0;
+        wait_idle(phase, 4000);
+        check_log(phase, mark, entries, 1'b1);
+      end
+      trial_note = "";
+    endtask
+
+    // Every TAG_LIMIT value reads back as written with bit 15 set, and a write with bit 15 at 0
+    // keeps the limit
+    task limit_register();
+      logic [63:0] value;
+      for (int limit = 0; limit < 32; limit++) begin
+        fw_write(CONTROL_ADDR, control_word(limit[0], limit) | (64'(urand(256)) << 16));
+        fw_check(CONTROL_ADDR);
+      end
+      fw_write(CONTROL_ADDR, control_word(1'b0, 5));
+      fw_write(CONTROL_ADDR, 64'h1F01);
+      fw_check(CONTROL_ADDR);
+      fw_write(CONTROL_ADDR, 64'h1);
+      fw_check(CONTROL_ADDR);
+      fw_write(CONTROL_ADDR, 64'hFFFF_FFFF_FFFF_7FFE);
+      fw_read(CONTROL_ADDR, value);
+      if (value !== 64'h0500) begin
+        fail($sformatf("CONTROL reads %h after a write with bit 15 at 0 over limit 5, expected 500", value));
+      end
+      set_limit(16);
+      fw_write(CONTROL_ADDR, 64'h1);
+      fw_read(CONTROL_ADDR, value);
+      if (value !== 64'h1001) begin
+        fail($sformatf("CONTROL reads %h after a write of 1 at the reset limit, expected 1001", value));
+      end
+    endtask
   endclass
 
   bench_runner runner;
@@ -6667,6 +7499,7 @@
 
     runner.wait_cycles(20);
     $display("FIGURE cycles %0d", cyc);
+    $display("INFO: tag limit checked in %0d cycles with grants", sb.limit_grant_checks);
     if (sb.errors == 0) begin
       $display("INFO: %0d requests, %0d notices checked", sb.accepted_total, sb.notice_total);
       $display("BENCH PASS");
