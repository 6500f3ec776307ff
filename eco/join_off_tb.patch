join_off_tb.patch
Testbench part of the release 1.1 change (joins disabled by a register bit)

diff --git a/tb/sanok_rcu_tb.sv b/tb/sanok_rcu_tb.sv
index ea91ce8..b0ab356 100644
--- a/tb/sanok_rcu_tb.sv
+++ b/tb/sanok_rcu_tb.sv
@@ -26,6 +26,7 @@ module sanok_rcu_tb;
   localparam logic [7:0]  REG_ID          = 8'h00;
   localparam logic [7:0]  REG_STATUS      = 8'h01;
   localparam logic [7:0]  REG_SCRATCH     = 8'h02;
+  localparam logic [7:0]  REG_CONTROL     = 8'h04;
   localparam logic [7:0]  REG_REQUESTS    = 8'h10;
   localparam logic [7:0]  REG_JOINS       = 8'h11;
   localparam logic [7:0]  REG_ALLOCATIONS = 8'h12;
@@ -1422,7 +1423,11 @@ module sanok_rcu_tb;
 
   // Accesses wait until the ring side has certainly seen the core leave
   // reset, unless ring_in_core_reset asks for an access during the reset.
-  bit ring_in_core_reset = 0;
+  bit  ring_in_core_reset = 0;
+
+  // The last access was performed in the core between these two times
+  real ring_sent_at       = 0.0;
+  real ring_replied_at    = 0.0;
 
   task automatic ring_access(input logic [1:0] kind, input logic [7:0] addr,
                              input logic [31:0] data, output logic [47:0] reply);
@@ -1439,8 +1444,10 @@ module sanok_rcu_tb;
       end
       @(posedge clk_ring);
     end
+    ring_sent_at = $realtime;
     ring_send(ring_packet(kind, ring_node_id, 1'b0, addr, data), tag);
     ring_wait_reply(tag, 80, reply, got);
+    ring_replied_at = $realtime;
     if (!got)
       fail($sformatf("no reply to ring access kind %0d address %h", kind, addr));
   endtask
@@ -3180,6 +3187,746 @@ module sanok_rcu_tb;
     note("scan: 300 requests with shuffled, interleaved returns and event counters");
   endtask
 
+  // ----------------------------------------------------------------------
+  // Joins disabled by CONTROL
+  // ----------------------------------------------------------------------
+
+  typedef struct {
+    real sent;
+    real replied;
+    bit  value;
+  } control_write_t;
+
+  // A read of REQUESTS. Requests below counted had been decided by its
+  // reply, and the others were still undecided when it was sent.
+  typedef struct {
+    real sent;
+    real replied;
+    int  counted;
+  } decided_mark_t;
+
+  typedef struct {
+    logic [39:0] line;
+    bit          live;
+    int          read;
+  } replay_entry_t;
+
+  bit             join_off             = 0;
+  control_write_t control_writes[$];
+  decided_mark_t  decided_marks[$];
+  int             counter_base         = 0;
+
+  // Current phase
+  int             join_first_request   = 0;
+  int             join_first_read      = 0;
+  int             join_first_write     = 0;
+  bit             join_start_value     = 0;
+  int             join_candidates[$];
+  int             join_candidate_count = 0;
+  int             join_write_count     = 0;
+  int             write_lo[$];
+  int             write_hi[$];
+  logic [31:0]    seen_requests;
+  logic [31:0]    seen_joins;
+  logic [31:0]    seen_allocations;
+  logic [31:0]    seen_uncoalesced;
+
+  // Decisions replayed for one choice of switch points
+  logic [39:0]    replay_lines[$];
+  int             replay_served[$];
+  int             replay_joins;
+  int             replay_allocations;
+  int             replay_uncoalesced;
+
+  task automatic control_write(input logic [31:0] data);
+    control_write_t w;
+    bit             error;
+    reg_write(REG_CONTROL, data, error);
+    if (error)
+      fail($sformatf("write of %h to CONTROL gave an error reply", data));
+    w.sent    = ring_sent_at;
+    w.replied = ring_replied_at;
+    w.value   = data[0];
+    control_writes.push_back(w);
+    join_off = data[0];
+  endtask
+
+  task automatic decided_mark(output int decided);
+    decided_mark_t mark;
+    logic [31:0]   value;
+    bit            error;
+    reg_read(REG_REQUESTS, value, error);
+    if (error)
+      fail("read of REQUESTS gave an error reply");
+    mark.sent    = ring_sent_at;
+    mark.replied = ring_replied_at;
+    mark.counted = counter_base + int'(value);
+    decided_marks.push_back(mark);
+    decided = int'(value);
+  endtask
+
+  task automatic expect_decided(input int count, input string what);
+    int decided;
+    decided_mark(decided);
+    if (decided != count)
+      fail($sformatf("%s: REQUESTS reads %0d, expected %0d", what, decided, count));
+  endtask
+
+  task automatic wait_decided(input int count, input string what);
+    int decided;
+    for (int n = 0; n < 40; n++) begin
+      wait_core(40);
+      decided_mark(decided);
+      if (decided >= count)
+        return;
+    end
+    fail($sformatf("%s: %0d requests decided, expected %0d", what, decided, count));
+  endtask
+
+  // Earliest start of the cycle in which request i leaves stage P. The
+  // counter may trail the decision by a cycle, so a mark is taken early.
+  function automatic real leave_cycle_earliest(input int i);
+    real t;
+    t = requests[i].t_acc + core_period;
+    foreach (decided_marks[m])
+      if (i >= decided_marks[m].counted && decided_marks[m].sent - 3.0 * core_period > t)
+        t = decided_marks[m].sent - 3.0 * core_period;
+    return t;
+  endfunction
+
+  // Latest edge at which request i leaves stage P. Stage H and the second
+  // buffer entry hold two requests behind P, so request i has left by the
+  // time the fourth request after it is taken.
+  function automatic real leave_edge_latest(input int i);
+    real t;
+    t = LATER;
+    if (i + 4 < requests.size())
+      t = requests[i + 4].t_acc;
+    foreach (decided_marks[m])
+      if (i < decided_marks[m].counted && decided_marks[m].replied < t)
+        t = decided_marks[m].replied;
+    return t;
+  endfunction
+
+  // Requests of the phase below lo left P before write k was performed,
+  // and requests from hi on after it
+  function automatic void write_range(input int k, output int lo, output int hi);
+    lo = join_first_request;
+    hi = requests.size();
+    for (int i = join_first_request; i < requests.size(); i++) begin
+      if (leave_edge_latest(i) <= control_writes[k].sent)
+        lo = i + 1;
+      if (hi == requests.size() && leave_cycle_earliest(i) >= control_writes[k].replied)
+        hi = i;
+    end
+  endfunction
+
+  task automatic write_ranges_build(input string what);
+    write_lo.delete();
+    write_hi.delete();
+    join_write_count = control_writes.size() - join_first_write;
+    for (int k = 0; k < join_write_count; k++) begin
+      int lo;
+      int hi;
+      write_range(join_first_write + k, lo, hi);
+      if (lo > hi)
+        fail($sformatf("%s: write %0d to CONTROL has no place among the requests (%0d to %0d)", what, k, lo, hi));
+      write_lo.push_back(lo);
+      write_hi.push_back(hi);
+    end
+  endtask
+
+  // Values that request i may have been decided with, bit v set for
+  // value v
+  function automatic logic [1:0] join_off_possible(input int i);
+    logic [1:0] possible;
+    possible = join_start_value ? 2'b10 : 2'b01;
+    for (int k = 0; k < join_write_count; k++) begin
+      if (i >= write_hi[k])
+        possible = control_writes[join_first_write + k].value ? 2'b10 : 2'b01;
+      else if (i >= write_lo[k])
+        possible = possible | (control_writes[join_first_write + k].value ? 2'b10 : 2'b01);
+    end
+    return possible;
+  endfunction
+
+  function automatic int requests_in_windows();
+    int count;
+    count = 0;
+    for (int k = 0; k < join_write_count; k++)
+      count += write_hi[k] - write_lo[k];
+    return count;
+  endfunction
+
+  task automatic join_phase_begin(input string what, input bit held);
+    settle(what);
+    clear_counters();
+    counter_base       = requests.size();
+    join_first_request = requests.size();
+    join_first_read    = reads.size();
+    join_first_write   = control_writes.size();
+    join_start_value   = join_off;
+    if (held) begin
+      adapter_hold = 1;
+      offer_enable = 0;
+      exclusive    = 0;
+    end
+  endtask
+
+  // Rule 2.3 over the phase's requests in decision order, with JOIN_OFF
+  // taking the value of write k from request switches[k] on
+  function automatic void join_replay(input int switches[$]);
+    replay_entry_t bank[2][SLOTS];
+    for (int b = 0; b < 2; b++)
+      for (int x = 0; x < SLOTS; x++)
+        bank[b][x].live = 0;
+    replay_lines.delete();
+    replay_served.delete();
+    replay_joins       = 0;
+    replay_allocations = 0;
+    replay_uncoalesced = 0;
+    for (int i = join_first_request; i < requests.size(); i++) begin
+      logic [39:0] a;
+      logic [6:0]  i0;
+      logic [6:0]  i1;
+      bit          off;
+      int          read;
+      a   = requests[i].addr;
+      i0  = index0_of(a);
+      i1  = index1_of(a);
+      off = join_start_value;
+      for (int k = 0; k < switches.size(); k++)
+        if (i >= switches[k])
+          off = control_writes[join_first_write + k].value;
+      if (!off && bank[0][i0].live && bank[0][i0].line == a) begin
+        replay_joins++;
+        replay_served.push_back(bank[0][i0].read);
+      end else if (!off && bank[1][i1].live && bank[1][i1].line == a) begin
+        replay_joins++;
+        replay_served.push_back(bank[1][i1].read);
+      end else begin
+        read = replay_lines.size();
+        replay_lines.push_back(a);
+        replay_served.push_back(read);
+        if (off) begin
+          replay_uncoalesced++;
+        end else if (!bank[0][i0].live) begin
+          bank[0][i0] = '{a, 1'b1, read};
+          replay_allocations++;
+        end else if (!bank[1][i1].live) begin
+          bank[1][i1] = '{a, 1'b1, read};
+          replay_allocations++;
+        end else begin
+          replay_uncoalesced++;
+        end
+      end
+    end
+  endfunction
+
+  // Every order of the phase's writes among its requests that the times
+  // allow
+  task automatic join_candidates_build(input string what);
+    int total;
+    join_candidates.delete();
+    join_candidate_count = 0;
+    write_ranges_build(what);
+    total = 1;
+    for (int k = 0; k < join_write_count; k++)
+      total = total * (write_hi[k] - write_lo[k] + 1);
+    if (total > 100000 || total < 1) begin
+      fail($sformatf("%s: %0d orders of writes and requests to try", what, total));
+      return;
+    end
+    for (int c = 0; c < total; c++) begin
+      int rest;
+      int pick[$];
+      bit ordered;
+      rest    = c;
+      ordered = 1;
+      for (int k = 0; k < join_write_count; k++) begin
+        pick.push_back(write_lo[k] + rest % (write_hi[k] - write_lo[k] + 1));
+        rest = rest / (write_hi[k] - write_lo[k] + 1);
+        if (k > 0 && pick[k] < pick[k - 1])
+          ordered = 0;
+      end
+      if (ordered) begin
+        foreach (pick[k])
+          join_candidates.push_back(pick[k]);
+        join_candidate_count++;
+      end
+    end
+  endtask
+
+  function automatic string replay_problem(input int stage);
+    int count;
+    count = reads.size() - join_first_read;
+    case (stage)
+      0: begin
+        if (count != replay_lines.size())
+          return $sformatf("%0d D2D reads, the decisions give %0d", count, replay_lines.size());
+        for (int k = 0; k < count; k++)
+          if (reads[join_first_read + k].addr !== replay_lines[k])
+            return $sformatf("D2D read %0d of the phase is line %h, the decisions give line %h",
+                             k, reads[join_first_read + k].addr, replay_lines[k]);
+      end
+      1: begin
+        if (seen_requests != 32'(requests.size() - join_first_request) || seen_joins != 32'(replay_joins) ||
+            seen_allocations != 32'(replay_allocations) || seen_uncoalesced != 32'(replay_uncoalesced))
+          return $sformatf("REQUESTS %0d, JOINS %0d, ALLOCATIONS %0d, UNCOALESCED %0d, the decisions give %0d, %0d, %0d, %0d",
+                           seen_requests, seen_joins, seen_allocations, seen_uncoalesced,
+                           requests.size() - join_first_request, replay_joins, replay_allocations, replay_uncoalesced);
+      end
+      default: begin
+        for (int i = join_first_request; i < requests.size(); i++) begin
+          request_t r;
+          r = requests[i];
+          if (r.state != 1 || r.error || r.read < 0)
+            return $sformatf("requester %0d tag %0d line %h has no line", r.id, r.tag, r.addr);
+          if (r.read - join_first_read != replay_served[i - join_first_request])
+            return $sformatf("requester %0d tag %0d line %h was served by D2D read %0d of the phase, the decisions give %0d",
+                             r.id, r.tag, r.addr, r.read - join_first_read, replay_served[i - join_first_request]);
+        end
+      end
+    endcase
+    return "";
+  endfunction
+
+  task automatic join_filter(input int stage, input string what);
+    int    kept[$];
+    int    kept_count;
+    string problem;
+    string first_problem;
+    first_problem = "";
+    kept_count    = 0;
+    for (int c = 0; c < join_candidate_count; c++) begin
+      int switches[$];
+      for (int k = 0; k < join_write_count; k++)
+        switches.push_back(join_candidates[c * join_write_count + k]);
+      join_replay(switches);
+      problem = replay_problem(stage);
+      if (problem == "") begin
+        foreach (switches[k])
+          kept.push_back(switches[k]);
+        kept_count++;
+      end else if (first_problem == "") begin
+        first_problem = problem;
+      end
+    end
+    if (kept_count == 0 && join_candidate_count > 0)
+      fail($sformatf("%s: %s", what, first_problem));
+    join_candidates      = kept;
+    join_candidate_count = kept_count;
+
+    // Leave the replay of the first order kept for the caller's checks
+    if (kept_count > 0) begin
+      int switches[$];
+      for (int k = 0; k < join_write_count; k++)
+        switches.push_back(kept[k]);
+      join_replay(switches);
+    end
+  endtask
+
+  // Held phase. Reads and counters are compared with the decisions, and
+  // the read that served each request once the returns are released.
+  task automatic join_phase_check(input string what, input int order);
+    bit error;
+    offer_enable = 1;
+    wait_reads_stop(what);
+    join_candidates_build(what);
+    join_filter(0, what);
+    reg_read(REG_REQUESTS,    seen_requests,    error);
+    reg_read(REG_JOINS,       seen_joins,       error);
+    reg_read(REG_ALLOCATIONS, seen_allocations, error);
+    reg_read(REG_UNCOALESCED, seen_uncoalesced, error);
+    join_filter(1, what);
+    release_returns(order);
+    settle(what);
+    join_filter(2, what);
+    exclusive = 1;
+  endtask
+
+  // Flowing phase. A request decided with JOIN_OFF set must be the only
+  // user of its read, and reads with a bank entry obey rule 2.3.
+  task automatic join_flow_check(input string what);
+    int         users[int];
+    int         first_user[int];
+    int         sure_off;
+    int         either;
+    int         count;
+    int         sent;
+    logic [1:0] possible[$];
+    bit         error;
+    wait_quiet(what);
+    write_ranges_build(what);
+    for (int i = join_first_request; i < requests.size(); i++) begin
+      possible.push_back(join_off_possible(i));
+      if (requests[i].state == 1 && requests[i].read >= 0) begin
+        if (!users.exists(requests[i].read)) begin
+          users[requests[i].read]      = 0;
+          first_user[requests[i].read] = i;
+        end
+        users[requests[i].read]++;
+      end
+    end
+    sure_off = 0;
+    either   = 0;
+    for (int i = join_first_request; i < requests.size(); i++) begin
+      request_t r;
+      r = requests[i];
+      if (possible[i - join_first_request] == 2'b11)
+        either++;
+      if (possible[i - join_first_request] != 2'b10)
+        continue;
+      sure_off++;
+      if (r.read < 0)
+        continue;
+      if (users[r.read] != 1)
+        fail($sformatf("%s: requester %0d tag %0d line %h, decided with JOIN_OFF set, shares its D2D read with %0d requests",
+                       what, r.id, r.tag, r.addr, users[r.read] - 1));
+    end
+    foreach (first_user[d])
+      if (possible[first_user[d] - join_first_request] != 2'b01) begin
+        read_t x;
+        x = reads[d];
+        x.exclusive = 0;
+        reads[d] = x;
+      end
+    check_allocations();
+    count = requests.size() - join_first_request;
+    sent  = reads.size() - join_first_read;
+    reg_read(REG_REQUESTS,    seen_requests,    error);
+    reg_read(REG_JOINS,       seen_joins,       error);
+    reg_read(REG_ALLOCATIONS, seen_allocations, error);
+    reg_read(REG_UNCOALESCED, seen_uncoalesced, error);
+    if (seen_requests != 32'(count) || seen_joins != 32'(count - sent) ||
+        seen_allocations + seen_uncoalesced != 32'(sent) ||
+        seen_uncoalesced < 32'(sure_off) || seen_uncoalesced > 32'(sure_off + either))
+      fail($sformatf("%s: REQUESTS %0d, JOINS %0d, ALLOCATIONS %0d, UNCOALESCED %0d after %0d requests, %0d D2D reads, %0d decided with JOIN_OFF set and %0d with either value",
+                     what, seen_requests, seen_joins, seen_allocations, seen_uncoalesced, count, sent, sure_off, either));
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Test: joins disabled from reset
+  // ----------------------------------------------------------------------
+
+  task automatic join_off_registers();
+    logic [31:0] value;
+    bit          error;
+    expect_reg(REG_CONTROL, 0, "CONTROL after reset");
+    reg_read(8'h03, value, error);
+    if (!error || value !== 32'h0)
+      fail($sformatf("read of unmapped address 03 gave error %0d data %h", error, value));
+
+    // Addresses that share bits with 0x04
+    for (int i = 0; i < 4; i++) begin
+      logic [7:0] unmapped;
+      unmapped = i == 0 ? 8'h03 : i == 1 ? 8'h05 : i == 2 ? 8'h0C : 8'h84;
+      reg_write(unmapped, 32'hFFFF_FFFF, error);
+      if (!error)
+        fail($sformatf("write to unmapped address %h gave no error reply", unmapped));
+    end
+    expect_reg(REG_CONTROL, 0, "CONTROL after writes to unmapped addresses");
+
+    control_write(32'hFFFF_FFFF);
+    expect_reg(REG_CONTROL, 1, "CONTROL after writing all ones");
+    control_write(32'hFFFF_FFFE);
+    expect_reg(REG_CONTROL, 0, "CONTROL after writing bit 0 clear");
+    control_write(32'h0000_0001);
+    expect_reg(REG_CONTROL, 1, "CONTROL after writing 1");
+    expect_reg(REG_SCRATCH, 0, "SCRATCH after writes to CONTROL");
+    note("join off: CONTROL reads 0 after reset and keeps bit 0 only, writes to 03, 05, 0C and 84 give error replies and leave it");
+  endtask
+
+  task automatic join_off_held_pool(input string what, input int count, input int order);
+    logic [39:0] pool[12];
+    for (int i = 0; i < 8; i++)
+      pool[i] = fresh_line();
+    for (int i = 8; i < 12; i++)
+      pool[i] = address_pair(index0_of(pool[i - 8]), 7'(urand(128)));
+    join_phase_begin(what, 1);
+    for (int i = 0; i < count - 2; i++)
+      offer(i % REQUESTERS, pool[chance(40) ? i % 3 : urand(12)]);
+    offer(3, pool[0]);
+    offer(3, pool[0]);
+    join_phase_check(what, order);
+  endtask
+
+  task automatic test_join_off_reset();
+    join_off_registers();
+
+    join_off_held_pool("held with joins off", 90, 1);
+    if (replay_uncoalesced != 90 || replay_joins != 0)
+      fail($sformatf("joins off: the decisions give %0d joins and %0d uncoalesced", replay_joins, replay_uncoalesced));
+    note("join off: 90 requests on 12 lines (shared index0, repeats by one requester), 90 D2D reads, REQUESTS = UNCOALESCED = 90, own read for each, returns in reverse order");
+
+    join_phase_begin("traffic with joins off", 0);
+    adapter_normal();
+    latency_min     = 2;
+    latency_max_cyc = 40;
+    return_order    = 2;
+    interleave_pct  = 30;
+    traffic(400, 30, 10, 20);
+    join_flow_check("traffic with joins off");
+    adapter_normal();
+    if (seen_uncoalesced != seen_requests || seen_joins != 0 || seen_allocations != 0)
+      fail($sformatf("traffic with joins off: %0d requests, %0d uncoalesced, %0d joins, %0d allocations",
+                     seen_requests, seen_uncoalesced, seen_joins, seen_allocations));
+    note($sformatf("join off: %0d requests in traffic with 70%% repeated lines, shuffled returns, each its own D2D read, REQUESTS = UNCOALESCED",
+                   seen_requests));
+
+    settle("core reset with joins off");
+    pulse_resets(1, 0, 0, RESET_NS);
+    wait_ready("core reset with joins off");
+    control_writes.delete();
+    decided_marks.delete();
+    join_off = 0;
+    wait_core(60);
+    expect_reg(REG_CONTROL, 0, "CONTROL after a core reset");
+    join_off_held_pool("held after a core reset", 60, 2);
+    if (replay_joins == 0)
+      fail("after a core reset: the decisions give no join");
+    note("join off: a core reset clears CONTROL, and joins follow rule 2.3 again");
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Test: joins disabled and enabled in traffic
+  // ----------------------------------------------------------------------
+
+  task automatic join_switch_stream(input string what, input int count, input int first_at, input int second_at,
+                                    input logic [31:0] first_value, input logic [31:0] second_value);
+    logic [39:0] pool[10];
+    int          start;
+    string       places;
+    for (int i = 0; i < 7; i++)
+      pool[i] = fresh_line();
+    for (int i = 7; i < 10; i++)
+      pool[i] = address_pair(index0_of(pool[i - 7]), 7'(urand(128)));
+    join_phase_begin(what, 1);
+    credit_target = MAX_CREDITS;
+    start = accepted_count;
+    for (int i = 0; i < count; i++)
+      offer(i % REQUESTERS, pool[chance(30) ? i % 4 : urand(10)]);
+    offer_enable = 1;
+    while (accepted_count < start + first_at)
+      @(posedge clk_core);
+    control_write(first_value);
+    if (second_at > 0) begin
+      while (accepted_count < start + second_at && (offer_q.size() > 0 || presenting))
+        @(posedge clk_core);
+      control_write(second_value);
+    end
+    join_phase_check(what, 2);
+    credit_target = 48;
+    if (requests_in_windows() == 0)
+      fail($sformatf("%s: no request was decided inside a write's window", what));
+    places = "";
+    for (int k = 0; k < join_write_count && join_candidate_count > 0; k++)
+      places = {places, $sformatf(", write %0d took effect at request %0d of %0d to %0d", k,
+                                  join_candidates[k] - join_first_request, write_lo[k] - join_first_request,
+                                  write_hi[k] - join_first_request)};
+    note($sformatf("join switch: %s, %0d requests on 10 lines at full rate, %0d orders consistent with reads, counters and lines%s",
+                   what, count, join_candidate_count, places));
+  endtask
+
+  task automatic test_join_off_traffic();
+    join_switch_stream("set in a stream", 110, 24, 0, 32'h1, 32'h0);
+    join_switch_stream("cleared in a stream", 100, 30, 0, 32'h0, 32'h0);
+    join_switch_stream("set and cleared in a stream", 120, 16, 70, 32'h8000_0001, 32'h7FFF_FFFE);
+
+    join_phase_begin("switched in flowing traffic", 0);
+    adapter_normal();
+    latency_min     = 4;
+    latency_max_cyc = 40;
+    return_order    = 2;
+    interleave_pct  = 30;
+    traffic_stop    = 0;
+    fork
+      traffic(100000, 40, 10, 10);
+    join_none
+    for (int n = 0; n < 6; n++) begin
+      wait_core(150 + urand(250));
+      control_write(32'(~join_off));
+    end
+    if (join_off)
+      control_write(32'h0);
+    wait_core(100);
+    traffic_stop = 1;
+    while (traffic_busy)
+      @(posedge clk_core);
+    join_flow_check("switched in flowing traffic");
+    traffic_stop = 0;
+    adapter_normal();
+    note($sformatf("join switch: %0d requests in flowing traffic with 6 writes to CONTROL, %0d joins, %0d uncoalesced",
+                   seen_requests, seen_joins, seen_uncoalesced));
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Test: JOIN_OFF changed while a request waits in stage P
+  // ----------------------------------------------------------------------
+
+  // The line's read is held while requester holder fills its queue and
+  // then asks for the line. The request waits for a response of its own
+  // requester, JOIN_OFF changes, and the head's read is then released.
+  task automatic wait_on_queue(input string what, input logic [39:0] line, input logic [39:0] waiting_line,
+                               input int holder, input bit first_value, input bit waiting_value);
+    logic [39:0] fills[ORDER_DEPTH];
+    int          head_read;
+    int          count;
+    join_phase_begin(what, 1);
+    offer_enable = 1;
+    return_order = 2;
+    offer(1, line);
+    wait_decided(1, what);
+    count = 1;
+    control_write(32'(first_value));
+    for (int n = 0; n < ORDER_DEPTH; n++) begin
+      fills[n] = fresh_line();
+      offer(holder, fills[n]);
+    end
+    count += ORDER_DEPTH;
+    offer(holder, waiting_line, 0.0, 1);
+    wait_decided(count, what);
+    wait_core(40);
+    expect_decided(count, $sformatf("%s, with the queue full", what));
+    control_write(32'(waiting_value));
+    wait_core(20);
+    expect_decided(count, $sformatf("%s, after the write", what));
+    wait_reads_stop(what);
+    head_read = reads_of_line.exists(fills[0]) ? reads_of_line[fills[0]][0] : -1;
+    if (head_read < 0) begin
+      fail($sformatf("%s: the head line of requester %0d was not read", what, holder));
+      return;
+    end
+    set_ready(head_read, link_cycle);
+    wait_decided(count + 1, what);
+    if (join_off)
+      control_write(32'h0);
+    for (int n = 0; n < 3; n++)
+      offer(2 + n, waiting_line);
+    offer(6, line);
+    join_phase_check(what, 2);
+  endtask
+
+  // Every slot pending, so a request that does not join waits for a slot
+  task automatic wait_on_slot(input string what);
+    logic [39:0] line;
+    logic [31:0] value;
+    bit          error;
+    join_phase_begin(what, 1);
+    offer_enable = 1;
+    line = fresh_line();
+    offer(0, line);
+    wait_decided(1, what);
+    control_write(32'h1);
+    for (int n = 1; n < SLOTS; n++)
+      offer(n % REQUESTERS, fresh_line());
+    offer(5, line);
+    wait_decided(SLOTS, what);
+    wait_core(40);
+    expect_decided(SLOTS, $sformatf("%s, with every slot pending", what));
+    reg_read(REG_STATUS, value, error);
+    if (error || value[7:0] !== 8'd0)
+      fail($sformatf("%s: STATUS free slots %0d with every slot pending", what, value[7:0]));
+    control_write(32'h0);
+    wait_decided(SLOTS + 1, what);
+    offer(7, line);
+    offer(8, line);
+    join_phase_check(what, 2);
+  endtask
+
+  // No credit, so the transmit FIFO fills and a request that needs a read
+  // waits for it. Credits are returned one at a time until only the
+  // waiting request is left undecided, and again after the write if it
+  // still needs a read. No completion reaches the held copy meanwhile.
+  task automatic wait_on_credit(input string what, input logic [39:0] line, input logic [39:0] waiting_line);
+    int count;
+    int decided;
+    join_phase_begin(what, 1);
+    offer_enable = 1;
+    offer(0, line);
+    wait_decided(1, what);
+    credit_mode = 1;
+    control_write(32'h1);
+    count = 1 + dut_credits + 12;
+    for (int n = 1; n < count; n++)
+      offer(n % REQUESTERS, fresh_line());
+    offer(3, waiting_line);
+    wait_core(100);
+    decided_mark(decided);
+    if (decided >= count)
+      fail($sformatf("%s: %0d of %0d misses decided without credit", what, decided, count));
+    for (int n = 0; n < 40 && decided < count; n++) begin
+      credit_once = 1;
+      wait_core(40);
+      decided_mark(decided);
+    end
+    wait_core(40);
+    expect_decided(count, $sformatf("%s, with the transmit FIFO full", what));
+    control_write(32'h0);
+    wait_core(20);
+    decided_mark(decided);
+    for (int n = 0; n < 40 && decided <= count; n++) begin
+      credit_once = 1;
+      wait_core(40);
+      decided_mark(decided);
+    end
+    offer(9, waiting_line);
+    offer(10, line);
+    credit_mode = 0;
+    join_phase_check(what, 2);
+  endtask
+
+  task automatic test_join_off_waiting();
+    logic [39:0] line;
+    logic [39:0] holder;
+    logic [39:0] pair;
+
+    line = fresh_line();
+    wait_on_queue("cleared while waiting on a full queue, hit", line, line, 9, 1, 0);
+    if (replay_joins != 5 || replay_uncoalesced != ORDER_DEPTH)
+      fail($sformatf("cleared while waiting, hit: the decisions give %0d joins, %0d uncoalesced", replay_joins, replay_uncoalesced));
+    note("join wait: JOIN_OFF cleared while a request with a hit waits on a full queue, it joins, no extra D2D read");
+
+    holder = fresh_line();
+    pair   = address_pair(index0_of(holder), 7'(urand(128)));
+    wait_on_queue("cleared while waiting on a full queue, bank 1", holder, pair, 10, 1, 0);
+    if (replay_allocations != 2 || replay_uncoalesced != ORDER_DEPTH || replay_lines.size() != ORDER_DEPTH + 2)
+      fail($sformatf("cleared while waiting, bank 1: the decisions give %0d allocations, %0d uncoalesced",
+                     replay_allocations, replay_uncoalesced));
+    note("join wait: JOIN_OFF cleared while a request waits on a full queue with its bank-0 candidate live, it allocates in bank 1 and later requests join it");
+
+    line = fresh_line();
+    wait_on_queue("set while waiting on a full queue", line, line, 11, 0, 1);
+    if (replay_uncoalesced != 1 || reads_of_line[line].size() != 2)
+      fail($sformatf("set while waiting: line read %0d times, %0d uncoalesced", reads_of_line[line].size(), replay_uncoalesced));
+    note("join wait: JOIN_OFF set while a request with a hit waits, it sends its own read, and later requests join the first read");
+
+    wait_on_slot("cleared while waiting for a slot");
+    note("join wait: with JOIN_OFF set and every slot pending, a request with a hit waits for a slot, and joins once the bit is cleared");
+
+    line = fresh_line();
+    wait_on_credit("cleared while waiting for a credit, hit", line, line);
+    if (replay_joins != 3)
+      fail($sformatf("cleared while waiting for a credit, hit: the decisions give %0d joins", replay_joins));
+    note("join wait: with JOIN_OFF set and the transmit FIFO full, a request with a hit waits, and joins once the bit is cleared");
+
+    holder = fresh_line();
+    pair   = address_pair(index0_of(holder), 7'(urand(128)));
+    wait_on_credit("cleared while waiting for a credit, bank 1", holder, pair);
+    if (replay_allocations != 2 || replay_joins != 2)
+      fail($sformatf("cleared while waiting for a credit, bank 1: the decisions give %0d allocations, %0d joins",
+                     replay_allocations, replay_joins));
+    note("join wait: with JOIN_OFF set and the transmit FIFO full, a request with its bank-0 candidate live waits, allocates in bank 1 once the bit is cleared, and later requests join it");
+
+    join_phase_begin("after the waits", 1);
+    offer(4, line);
+    offer(5, line);
+    join_phase_check("after the waits", 0);
+    if (replay_lines.size() != 1)
+      fail("after the waits: the decisions give no new read of a completed line");
+    note("join wait: a line asked for after its reads completed is read again");
+  endtask
+
   // ----------------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------------
@@ -3217,35 +3964,41 @@ module sanok_rcu_tb;
     model_clear();
     completion_bound_ns = 8.0 * link_period + 12.0 * core_period;
     case (test_name)
-      "workload":   watchdog_ns = 30000.0;
-      "vectors":    watchdog_ns = 30000.0;
-      "coalesce":   watchdog_ns = 60000.0;
-      "order":      watchdog_ns = 40000.0;
-      "random":     watchdog_ns = 40000.0;
-      "link_reset": watchdog_ns = 60000.0;
-      "core_reset": watchdog_ns = 60000.0;
-      "resets":     watchdog_ns = 60000.0;
-      "ring":       watchdog_ns = 60000.0;
-      "slots":      watchdog_ns = 80000.0;
-      "scan":       watchdog_ns = 60000.0;
-      default:      watchdog_ns = 1000.0;
+      "workload":         watchdog_ns = 30000.0;
+      "vectors":          watchdog_ns = 30000.0;
+      "coalesce":         watchdog_ns = 60000.0;
+      "order":            watchdog_ns = 40000.0;
+      "random":           watchdog_ns = 40000.0;
+      "link_reset":       watchdog_ns = 60000.0;
+      "core_reset":       watchdog_ns = 60000.0;
+      "resets":           watchdog_ns = 60000.0;
+      "ring":             watchdog_ns = 60000.0;
+      "slots":            watchdog_ns = 80000.0;
+      "scan":             watchdog_ns = 60000.0;
+      "join_off_reset":   watchdog_ns = 40000.0;
+      "join_off_traffic": watchdog_ns = 40000.0;
+      "join_off_waiting": watchdog_ns = 40000.0;
+      default:            watchdog_ns = 1000.0;
     endcase
     $display("run %s, seed %0d, core period %0.6f ns, ring node %0d", test_name, seed, core_period, ring_node_id);
     start_clocks();
     power_up(test_name == "resets");
     case (test_name)
-      "workload":   test_workload();
-      "vectors":    test_vectors();
-      "coalesce":   test_coalesce();
-      "order":      test_order();
-      "random":     test_random();
-      "link_reset": test_link_reset();
-      "core_reset": test_core_reset();
-      "resets":     test_resets();
-      "ring":       test_ring();
-      "slots":      test_slots();
-      "scan":       test_scan();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "workload":         test_workload();
+      "vectors":          test_vectors();
+      "coalesce":         test_coalesce();
+      "order":            test_order();
+      "random":           test_random();
+      "link_reset":       test_link_reset();
+      "core_reset":       test_core_reset();
+      "resets":           test_resets();
+      "ring":             test_ring();
+      "slots":            test_slots();
+      "scan":             test_scan();
+      "join_off_reset":   test_join_off_reset();
+      "join_off_traffic": test_join_off_traffic();
+      "join_off_waiting": test_join_off_waiting();
+      default:            fail($sformatf("unknown test %s", test_name));
     endcase
     settle("end of run");
     if (open_count != 0)
