join_off_model.patch
Model part of the release 1.1 change (JOIN_OFF in register CONTROL): reference model,
its unit tests, pipeline Murphi model, model Makefile and model README.

diff --git a/model/Makefile b/model/Makefile
index 9ec58ce..5da1494 100644
--- a/model/Makefile
+++ b/model/Makefile
@@ -16,13 +16,23 @@ PROTOCOL_RULES = NEW_HEAD_LOADS_FLAG FAILURE_CLEARS_ENTRY ADAPTER_RESET_WITH_LIN
 # follows the done flag by one edge: the last response then comes after
 # stage P has seen the live bit cleared (model README, section 3.3)
 PIPELINE_RULES = W_STAGE_COMPARE LIVE_CLEARS_IN_P NEW_HEAD_LOADS_FLAG \
-                 HEAD_FLAG_COUNTS_COMPLETION FAILURE_CLEARS_ENTRY WAITING_REQUEST_SNOOPS
+                 HEAD_FLAG_COUNTS_COMPLETION FAILURE_CLEARS_ENTRY WAITING_REQUEST_SNOOPS \
+                 $(JOIN_OFF_RULES)
 
-RUMUR_FLAGS = --quiet --threads $(THREADS) --deadlock-detection stuttering
+# The counterexamples of every other rule run with JOIN_OFF held at 0, as
+# in release 1.0. With the bit free before the last link reset, the one
+# of a pushed entry's flag ran past the limit.
+JOIN_OFF_RULES = HELD_COPY_UNGATED
 
-.PHONY: model unit cases murphi counterexamples clean
+# Counterexamples short enough to run with every make model
+MODEL_COUNTEREXAMPLES = rcu_pipeline:HELD_COPY_UNGATED
 
-model: unit cases murphi
+# Unpacked states are faster to check, and both models fit in memory
+RUMUR_FLAGS = --quiet --threads $(THREADS) --deadlock-detection stuttering --pack-state off
+
+.PHONY: model unit cases murphi counterexamples model-counterexamples clean
+
+model: unit cases murphi model-counterexamples
 
 unit:
 	$(PYTHON) -m unittest test_rcu_model
@@ -53,20 +63,29 @@ murphi: | $(BUILD)
 # must then fail. One thread keeps the search breadth-first, so each trace
 # is a shortest one, and traces are printed in full and without symmetry
 # reduction so that they read as test sequences.
-counterexamples: | $(BUILD)
-	@for pair in $(addprefix rcu_protocol:,$(PROTOCOL_RULES)) $(addprefix rcu_pipeline:,$(PIPELINE_RULES)); do \
+counterexamples: PAIRS = $(addprefix rcu_protocol:,$(PROTOCOL_RULES)) $(addprefix rcu_pipeline:,$(PIPELINE_RULES))
+model-counterexamples: PAIRS = $(MODEL_COUNTEREXAMPLES)
+
+counterexamples model-counterexamples: | $(BUILD)
+	@for pair in $(PAIRS); do \
 	  name=$${pair%%:*}; rule=$${pair#*:}; variant=$(BUILD)/$${name}_$$rule; \
-	  sed -E "s/^(  $$rule +:) true;/\1 false;/" murphi/$$name.m > $$variant.m; \
+	  free=false; case " $(JOIN_OFF_RULES) " in *" $$rule "*) free=true;; esac; \
+	  sed -E -e "s/^(  $$rule +:) true;/\1 false;/" -e "s/^(  JOIN_OFF_FREE +:) true;/\1 $$free;/" \
+	    murphi/$$name.m > $$variant.m; \
 	  grep -Eq "^  $$rule +: false;" $$variant.m || { echo "$$name: no switch $$rule"; exit 1; }; \
 	  $(RUMUR) $(RUMUR_FLAGS) --threads 1 --symmetry-reduction off --counterexample-trace full \
 	    $$variant.m --output $$variant.c || exit 1; \
 	  $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
+	  start=$$(date +%s); \
 	  timeout $(LIMIT) $$variant > $$variant.log 2>&1; status=$$?; \
+	  seconds=$$(( $$(date +%s) - start )); \
 	  if [ $$status -ne 1 ] || ! grep -Eq 'error trace for|violated' $$variant.log; then \
-	    echo "$$name without $$rule: no counterexample (exit $$status)"; exit 1; \
+	    echo "$$name without $$rule: no counterexample (exit $$status after $$seconds s)"; exit 1; \
 	  fi; \
-	  echo "$$name without $$rule: $$(grep -A2 'error trace for' $$variant.log | sed -n '3p' \
-	    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')"; \
+	  failure=$$(grep -A2 'error trace for' $$variant.log | sed -n '3p' \
+	    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //'); \
+	  states=$$(grep -Eo '^[[:space:]]+[0-9]+ states' $$variant.log | tail -n 1 | sed -e 's/^[[:space:]]*//'); \
+	  echo "$$name without $$rule: $$failure, $$states, $$seconds s"; \
 	done
 
 clean:
diff --git a/model/README.rst b/model/README.rst
index 178a69b..52d9830 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -11,7 +11,9 @@ table, order queues, link and resets. A cycle-level Murphi model
 (``murphi/rcu_pipeline.m``) checks the probe pipeline H, P, C and W with
 its banks, live bits, slot table, free list and order queues. ``make
 model`` at the top level runs the unit tests, checks that the committed
-directed cases match their generator, and runs both Murphi models.
+directed cases match their generator, runs both Murphi models and shows
+the pipeline model's counterexample for a held copy taken from gated
+candidates.
 
 1 Reference model
 =================
@@ -22,8 +24,17 @@ queue of ``ORDER_DEPTH`` = 8 per requester. It uses the exact hash
 functions of the interface specification. A return completes its slot
 and clears the slot's bank entry. A link reset fails every pending slot
 and clears its entry, and each waiter of a failed slot gets an error
-response in its requester's order. The main calls are listed in the
-following table.
+response in its requester's order.
+
+The model also holds register ``CONTROL``, cleared by a core reset. While
+its bit 0 (``JOIN_OFF``) is 1, every request is decided uncoalesced, with
+its own slot and read and no bank entry, and counted in ``requests`` and
+``uncoalesced``. Live entries are left as they are, so requests join them
+again once the bit is cleared. A call of ``request`` stands for the cycle
+in which the request leaves stage P, so a request that waited is decided
+by the bit as it stands at that call.
+
+The main calls are listed in the following table.
 
 .. list-table::
    :header-rows: 1
@@ -45,17 +56,20 @@ following table.
      - checks a response seen at the port
    * - ``drain()``
      - answers every ready head, round robin
+   * - ``write_control(value)``, ``read_control()``
+     - register ``CONTROL``, whose other bits read 0
    * - ``core_reset()``
-     - clears everything
+     - clears everything, ``CONTROL`` included
 
 Slot numbers are the model's own. Reads leave the block in decision
 order, so a testbench maps its slots to the model's through the order of
 ``take_reads()``. A decision made in the same cycle as a completion or
 failure of the slot that it would join may go either way, and the
 testbench chooses the outcome by calling ``request`` before or after
-``complete``. ``test_rcu_model.py`` holds 17 hand-made cases (hash values
+``complete``. ``test_rcu_model.py`` holds 24 hand-made cases (hash values
 worked by hand, joins, bank 1 and uncoalesced reads, order after reversed
-returns, waits and link reset).
+returns, waits, link reset, and ``JOIN_OFF`` set from reset, set and
+cleared, and changed while a request waits).
 
 2 Directed cases
 ================
@@ -147,6 +161,13 @@ keeps a copy of what it matched while it waits, and sees every live bit
 cleared since its read. No slot is freed while C joins it, and a failure
 clears entries like a completion.
 
+``JOIN_OFF`` is a free input that can take a new value in every cycle. As
+in the RTL, it gates only the decision, so a request that leaves P while
+it is 1 is decided uncoalesced and waits for a free slot and the transmit
+FIFO like a miss. The copy that a waiting request keeps is taken from
+the ungated candidates, so a request that waited while the bit was set
+is decided by its true candidates once it is clear.
+
 Each queue entry carries its own done flag. An entry pushed at an edge
 takes it from its slot's state after that edge, which counts a
 completion or failure at the same edge, and an entry already queued gets
@@ -158,14 +179,37 @@ therefore sets the head-ready flag one edge after the entry's done flag,
 as in the RTL.
 
 The model was cut to two lines to stay under five minutes (a three-line
-version took 369 s on two threads). It therefore never reaches an uncoalesced
-read, which only the message-level model and the Python model cover. It
-also leaves out the request skid buffer, beats (a return is one step),
-credits, core reset and the synchroniser delays. A failure sets the done
-flags of its slot's entries at the edge of the failure, which stands in
-for the head sweep and leaves out its delay. The serve register is not
-modelled, so a response pops its queue and decrements its slot's waiter
-count at the edge of its grant.
+version took 369 s on two threads). It therefore never reaches the rule's
+uncoalesced case, both candidates live with other lines, which only the
+message-level model and the Python model cover. Uncoalesced reads made by
+``JOIN_OFF`` are reached.
+
+``JOIN_OFF`` was cut down for the same reason. With the bit free in every
+cycle the model reached 641,950 states without error but took 352 s on
+two threads. The bit is therefore set only while no uncoalesced read is
+pending, and before the last link reset only while no slot is pending
+and stage C is empty. The model reaches a request decided with the bit
+set in the cycle before the core sees the link reset. That request is
+committed while the link is down, sends no read, and its waiter is
+answered from the failed slot. A pending uncoalesced read failed by a
+later link reset is reached as well. With the bit allowed before the
+last link reset whenever no uncoalesced read was pending, the model
+reached 514,000 states without error but took 262 s, too close to the
+limit.
+
+The model leaves out two uncoalesced reads pending at once
+(two requests for one line with the bit set, for example), and, before
+the last link reset, a request decided with the bit set while another
+read is pending or stage C holds a request. It has no counters, so the
+rule that a request committed while the link is down is counted in
+``REQUESTS`` only is left to the testbench.
+
+The model also leaves out the request skid buffer, beats (a return is
+one step), credits, core reset and the synchroniser delays. A failure
+sets the done flags of its slot's entries at the edge of the failure,
+which stands in for the head sweep and leaves out its delay. The serve
+register is not modelled, so a response pops its queue and decrements
+its slot's waiter count at the edge of its grant.
 
 3.3 Checks
 ----------
@@ -184,12 +228,14 @@ Both models check the same four properties.
 
 The pipeline model also checks every decision against the
 join-or-allocate rule applied to the bank state with every earlier
-commit, a join against a slot that is still pending, and that an entry's
-done flag and a queue's head-ready flag are set only for a done slot.
+commit (uncoalesced while ``JOIN_OFF`` is 1), a join against a slot that
+is still pending, and that an entry's done flag and a queue's head-ready
+flag are set only for a done slot.
 Covers fail the run if a join in the cycle of a completion, a new head
 that completes or fails at the edge where it becomes head, a miss in C
-that meets the link reset, a decision on an unknown word, or each kind
-of wait is never reached.
+that meets the link reset, an uncoalesced read in C that meets it, a
+decision on an unknown word, a hit decided uncoalesced by ``JOIN_OFF``, a
+wait with ``JOIN_OFF`` set, or each kind of wait is never reached.
 
 A join in the cycle of its slot's last response is not reached. The last
 response needs a head-ready flag, which follows the done flag by one
@@ -201,9 +247,9 @@ while C joins it is kept in the RTL but no longer exercised here.
 =========
 
 Both models were run with rumur 2025.02.02, compiled with ``cc -O2
--mcx16``, on one thread (``THREADS=1``) of a processor shared with other
-jobs. The following table gives the result of ``make murphi`` with every
-rule of the specification in place.
+-mcx16``, with unpacked states on two threads (``THREADS=2``) of a
+processor shared with other jobs. The following table gives the result of
+``make murphi`` with every rule of the specification in place.
 
 .. list-table::
    :header-rows: 1
@@ -216,12 +262,12 @@ rule of the specification in place.
    * - ``rcu_protocol``
      - 900,346
      - 4,539,111
-     - 71 s
+     - 33 s
      - no error
    * - ``rcu_pipeline``
-     - 128,430
-     - 2,023,045
-     - 93 s
+     - 424,710
+     - 7,585,646
+     - 188 s
      - no error
 
 Neither model found an error with the rules in place. Writing them
@@ -234,7 +280,11 @@ one reading of the link reset that had to be fixed (decision 7).
 Each rule is a constant in its model. ``make -C model counterexamples``
 sets each one to false in turn and fails unless the model then fails.
 These runs use one thread and no symmetry reduction, so each trace is a
-shortest one with literal requester, line and slot numbers. The traces
+shortest one with literal requester, line and slot numbers. Every rule
+but the held copy's is run with ``JOIN_OFF`` held at 0
+(``JOIN_OFF_FREE``), as in release 1.0. With the bit free before the
+last link reset, the run without the flag rule of a pushed entry passed
+the 300 s limit without a counterexample. The traces
 are summarised in the following table, with requesters r0 and r1 and
 lines L and M on the same indexes. Each is a test sequence for the
 testbench.
@@ -247,22 +297,23 @@ testbench.
      - Failure
      - Steps
    * - ``rcu_pipeline``: P compares with W
-     - decision differs from the rule (6,555 states)
+     - decision differs from the rule (6,561 states)
      - r0, r0 and r1 ask for L in consecutive cycles. The first misses and
        writes bank 0 at the edge where the third reads it, so the third's
        word is unknown. The second joins through C. The third, with the
        first in W, allocates a second slot for L instead of joining.
    * - ``rcu_pipeline``: P sees live-bit clears since its read
-     - join decided on a slot whose read is over (46,050 states)
+     - join decided on a slot whose read is over (47,300 states)
      - r0, r0, r1 and r1 ask for L in consecutive cycles. The first
        allocates, the next two join. L returns, and its completion is
        applied at the edge where the fourth leaves H, so the fourth read
        the old live bit and joins the ready slot a cycle later.
    * - ``rcu_pipeline``: no free while C joins
      - none
-     - The run without symmetry reduction found nothing within 300 s, and a
-       run with it reached the same 128,430 states as with the rule, with
-       no error. The case of section 3.3 is not reached.
+     - With ``JOIN_OFF`` free, the run without symmetry reduction found
+       nothing within 300 s, and a run with it reached the same 424,710
+       states as with the rule, with no error. The case of section 3.3 is
+       not reached.
    * - ``rcu_pipeline``: a new head loads its flag
      - deadlock (431,138 states)
      - r0, r1, r1 and r1 ask for L in consecutive cycles. L returns, and its
@@ -270,7 +321,7 @@ testbench.
        pushed into r1's empty queue. The flag stays clear, since a
        completion only flags existing heads, and r1 is never answered.
    * - ``rcu_pipeline``: a pushed entry's flag counts the same edge
-     - deadlock (1,019,954 states, 249 s)
+     - deadlock (1,033,328 states, 149 s)
      - The same sequence as above. The pushed entry's done flag misses the
        completion, and no later completion sets it. A run on two threads
        of an earlier version of the model also found r0
@@ -278,19 +329,26 @@ testbench.
        in C. Its push meets the reset, so its slot fails at the edge where
        it becomes r0's head, and r0 never gets the error response.
    * - ``rcu_pipeline``: failure clears entries
-     - join decided on a slot whose read is over (17,884 states)
+     - join decided on a slot whose read is over (17,885 states)
      - r0 asks for L in three consecutive cycles. The link reset is seen
        while the first is in C, so its push meets the reset and the slot
        fails. The second waits in P through the reset with a hit on that
        slot, and after the reset it joins the failed slot (it must take a
        new one).
    * - ``rcu_pipeline``: a waiting request keeps its match
-     - decision differs from the rule (20,647 states)
+     - decision differs from the rule (20,868 states)
      - r0 asks for L twice and r1 asks for M, in consecutive cycles, while
        the link takes no read for two cycles. M misses and waits in P for the transmit
        FIFO. It sees L in W for one cycle only, then decides from its own
        copy, takes bank 0 and overwrites L's live entry instead of taking
        bank 1.
+   * - ``rcu_pipeline``: the held copy is ungated
+     - decision differs from the rule (11,472 states)
+     - r0 asks for L twice. The first waits in P through a link reset
+       with ``JOIN_OFF`` set, and its copy takes the gated candidates and
+       stores both free entries as live. The reset ends and ``JOIN_OFF``
+       is cleared, and the first leaves P uncoalesced instead of taking
+       bank 0.
    * - ``rcu_protocol``: a new head loads its flag
      - deadlock (1,054,368 states)
      - r0 asks for L twice, so one slot holds both of r0's entries. A link
@@ -352,13 +410,21 @@ must state.
    models rely on no order of the free list and no arbitration order.
    Progress is checked as reachability of the idle state, so starvation
    under endless traffic is not covered.
+9. ``JOIN_OFF`` gates only the decision, and the copy held by a waiting
+   request is taken from the ungated candidates. A copy taken from the
+   gated candidates keeps a forced live bit after ``JOIN_OFF`` is
+   cleared, and the request then goes uncoalesced where the rule gives an
+   allocation (section 5).
 
 7 Running
 =========
 
 ``make model`` at the top level runs ``make -C model``, whose Murphi
-runs took about 4 minutes on one thread. Every rumur run is limited to
-300 s and fails past it. ``make -C model counterexamples`` took about 13
-minutes on one thread. It leaves out the rule that no slot is freed while
-C joins it, which no longer has a counterexample (section 5).
+runs took about 4 minutes on two threads. It includes the counterexample
+of the held copy (section 5), which takes a few seconds. Every rumur run is
+limited to 300 s and fails past it. ``make -C model counterexamples``
+took about 5 minutes and runs every counterexample on one thread. It
+leaves out the rule that no slot is freed while C joins it, which no
+longer has a counterexample (section 5). The longest, that of a pushed
+entry's flag, took 149 s.
 Generated C, checkers and logs go to ``build/model``.
diff --git a/model/murphi/rcu_pipeline.m b/model/murphi/rcu_pipeline.m
index a120d2d..24712c1 100644
--- a/model/murphi/rcu_pipeline.m
+++ b/model/murphi/rcu_pipeline.m
@@ -20,6 +20,10 @@ const
   HEAD_FLAG_COUNTS_COMPLETION : true;
   FAILURE_CLEARS_ENTRY        : true;
   WAITING_REQUEST_SNOOPS      : true;
+  HELD_COPY_UNGATED           : true;
+
+  -- JOIN_OFF as a free input. Held at 0, the model behaves as in release 1.0.
+  JOIN_OFF_FREE               : true;
 
 type
   Requester : scalarset(REQUESTERS);
@@ -237,11 +241,14 @@ begin
   return false;
 end;
 
-function probe_uses_unknown() : boolean;
+function probe_uses_unknown(off : boolean) : boolean;
 var
   v0 : View;
   v1 : View;
 begin
+  if off then
+    return false;
+  end;
   v0 := effective(0);
   v1 := effective(1);
   if v0.live & !v0.known then
@@ -253,7 +260,9 @@ begin
   return v1.live & !v1.known;
 end;
 
-function probe_decision() : Decision;
+-- JOIN_OFF gates only these decision terms, as if both candidates were
+-- live and neither hit. The copy kept by a waiting request is not gated.
+function probe_decision(off : boolean) : Decision;
 var
   d  : Decision;
   v0 : View;
@@ -262,7 +271,9 @@ begin
   v0 := effective(0);
   v1 := effective(1);
   undefine d;
-  if matches(v0, probe.request.line) then
+  if off then
+    d.kind := UNCOALESCED;
+  elsif matches(v0, probe.request.line) then
     d.kind := JOIN;
     d.slot := v0.slot;
   elsif matches(v1, probe.request.line) then
@@ -280,6 +291,37 @@ begin
   return d;
 end;
 
+function other_line(l : Line) : Line;
+var
+  other : Line;
+begin
+  undefine other;
+  for m : Line do
+    if m != l then
+      other := m;
+    end;
+  end;
+  return other;
+end;
+
+-- A candidate as the gated terms present it, live and without a hit.
+-- Only the faulty held copy takes it, with any stale slot number.
+function gated_view(v : View; l : Line; stale : Slot) : View;
+var
+  g : View;
+begin
+  g := v;
+  if !g.live then
+    g.live := true;
+    g.known := true;
+    g.line := other_line(l);
+    g.slot := stale;
+  elsif matches(g, l) then
+    g.line := other_line(l);
+  end;
+  return g;
+end;
+
 function in_commit(s : Slot) : boolean;
 begin
   if commit.valid & commit.decision.kind != JOIN then
@@ -293,7 +335,7 @@ begin
   return slot[s].state = FREE & !in_commit(s);
 end;
 
-function wait_cause() : Cause;
+function wait_cause(off : boolean) : Cause;
 var
   d      : Decision;
   queued : 0..DEPTH + 1;
@@ -311,10 +353,10 @@ begin
   if queued >= DEPTH then
     return ORDER_QUEUE;
   end;
-  if probe_uses_unknown() then
+  if probe_uses_unknown(off) then
     return NONE;
   end;
-  d := probe_decision();
+  d := probe_decision(off);
   if d.kind = JOIN then
     return NONE;
   end;
@@ -331,27 +373,27 @@ begin
   return NONE;
 end;
 
-function probe_waits() : boolean;
+function probe_waits(off : boolean) : boolean;
 begin
-  return wait_cause() != NONE;
+  return wait_cause(off) != NONE;
 end;
 
-function probe_moves() : boolean;
+function probe_moves(off : boolean) : boolean;
 begin
-  return probe.valid & !probe_waits();
+  return probe.valid & !probe_waits(off);
 end;
 
-function needs_slot() : boolean;
+function needs_slot(off : boolean) : boolean;
 var
   d : Decision;
 begin
-  if !probe_moves() then
+  if !probe_moves(off) then
     return false;
   end;
-  if probe_uses_unknown() then
+  if probe_uses_unknown(off) then
     return false;
   end;
-  d := probe_decision();
+  d := probe_decision(off);
   return d.kind != JOIN;
 end;
 
@@ -362,7 +404,7 @@ end;
 
 -- The join-or-allocate rule applied to the bank state that the decision
 -- must see, which holds every earlier commit including the one in C.
-function rule_decision(l : Line) : Decision;
+function rule_decision(l : Line; off : boolean) : Decision;
 var
   d  : Decision;
   v  : array [Bank] of View;
@@ -377,7 +419,9 @@ begin
     end;
   end;
   undefine d;
-  if matches(v[0], l) then
+  if off then
+    d.kind := UNCOALESCED;
+  elsif matches(v[0], l) then
     d.kind := JOIN;
     d.slot := v[0].slot;
   elsif matches(v[1], l) then
@@ -427,7 +471,8 @@ end;
 -- One core clock edge
 -- ----------------------------------------------------------------------
 
-procedure clock(offer : boolean; id : Requester; l : Line; pick : Slot; served : Requester);
+procedure clock(offer : boolean; id : Requester; l : Line; pick : Slot; served : Requester;
+                join_off : boolean);
 var
   reset_seen   : boolean;
   completing   : boolean;
@@ -437,6 +482,7 @@ var
   moves        : boolean;
   decision     : Decision;
   reference    : Decision;
+  ungated      : Decision;
   hash_moves   : boolean;
   accept       : boolean;
   capture      : array [Bank] of View;
@@ -463,12 +509,12 @@ begin
   serving := any_head_ready();
 
   -- Stage P decision and its checks
-  moves := probe_moves();
+  moves := probe_moves(join_off);
   undefine decision;
   if moves then
-    assert "decision depends on an unknown bank word" !probe_uses_unknown();
-    decision := probe_decision();
-    reference := rule_decision(probe.request.line);
+    assert "decision depends on an unknown bank word" !probe_uses_unknown(join_off);
+    decision := probe_decision(join_off);
+    reference := rule_decision(probe.request.line, join_off);
     if decision.kind = JOIN then
       assert "join decided on a slot whose read is over"
         slot[decision.slot].state = PENDING | in_commit(decision.slot);
@@ -485,12 +531,17 @@ begin
     end;
     cover "decision made while the copy holds an unknown word"
       !probe.view[0].known | !probe.view[1].known;
+    if join_off & !probe_uses_unknown(false) then
+      ungated := probe_decision(false);
+      cover "JOIN_OFF turns a hit into an uncoalesced read" ungated.kind = JOIN;
+    end;
   end;
   if probe.valid & !moves then
-    cover "request waits in P through a link reset" wait_cause() = LINK;
-    cover "request waits in P on a full order queue" wait_cause() = ORDER_QUEUE;
-    cover "request waits in P for a free slot" wait_cause() = NO_SLOT;
-    cover "request waits in P on a full transmit FIFO" wait_cause() = TRANSMIT;
+    cover "request waits in P through a link reset" wait_cause(join_off) = LINK;
+    cover "request waits in P on a full order queue" wait_cause(join_off) = ORDER_QUEUE;
+    cover "request waits in P for a free slot" wait_cause(join_off) = NO_SLOT;
+    cover "request waits in P on a full transmit FIFO" wait_cause(join_off) = TRANSMIT;
+    cover "request waits in P with JOIN_OFF set" join_off;
   end;
   hash_moves := hash_valid & (moves | !probe.valid);
   accept := offer & (!hash_valid | hash_moves) & !reset_seen;
@@ -559,6 +610,9 @@ begin
         next_written.entry := bank[commit.decision.bank];
       end;
       cover "miss in C meets the link reset" reset_seen;
+      -- With two lines only JOIN_OFF makes a read uncoalesced
+      cover "uncoalesced read in C meets the link reset"
+        reset_seen & commit.decision.kind = UNCOALESCED;
       if !reset_seen then
         assert "transmit FIFO overflow" tx_count < TX_DEPTH;
         tx[tx_count].slot := s;
@@ -717,6 +771,9 @@ begin
   if WAITING_REQUEST_SNOOPS & probe.valid & !moves then
     for b : Bank do
       snooped[b] := effective(b);
+      if join_off & !HELD_COPY_UNGATED then
+        snooped[b] := gated_view(snooped[b], probe.request.line, pick);
+      end;
       clear_copy(snooped[b], cleared);
     end;
   end;
@@ -805,22 +862,46 @@ end;
 -- Core clock
 -- ----------------------------------------------------------------------
 
+-- JOIN_OFF is a free input, taken anew in every cycle in which stage P
+-- holds a request. To stay within five minutes it is set only while no
+-- uncoalesced read is pending, so no two such reads are out at once, and
+-- before the last link reset only while no slot is pending and stage C
+-- is empty. A request decided with the bit set can still meet the link
+-- reset in C, and a later link reset can fail a pending uncoalesced read.
+function join_off_allowed() : boolean;
+begin
+  if !JOIN_OFF_FREE | !probe.valid then
+    return false;
+  end;
+  if !resets_over & (commit.valid | exists t : Slot do slot[t].state = PENDING end) then
+    return false;
+  end;
+  if commit.valid then
+    if commit.decision.kind = UNCOALESCED then
+      return false;
+    end;
+  end;
+  return !(exists t : Slot do slot[t].state = PENDING & slot[t].location = NO_ENTRY end);
+end;
+
 -- Choices that the edge does not use are still enumerated, and their
 -- successors are the same state.
-ruleset i : Requester; l : Line; s : Slot; a : Requester do
+ruleset i : Requester; l : Line; s : Slot; a : Requester; o : boolean do
   rule "clock with a request"
     outstanding[i] <= DEPTH
-    & (!needs_slot() | slot_available(s))
+    & (!o | join_off_allowed())
+    & (!needs_slot(o) | slot_available(s))
     & (!any_head_ready() | (queue[a].count > 0 & queue[a].ready))
   ==>
   begin
-    clock(true, i, l, s, a);
+    clock(true, i, l, s, a, o);
   end;
 end;
 
-ruleset s : Slot; a : Requester do
+ruleset s : Slot; a : Requester; o : boolean do
   rule "clock"
-    (!needs_slot() | slot_available(s))
+    (!o | join_off_allowed())
+    & (!needs_slot(o) | slot_available(s))
     & (!any_head_ready() | (queue[a].count > 0 & queue[a].ready))
   ==>
   var
@@ -829,7 +910,7 @@ ruleset s : Slot; a : Requester do
   begin
     undefine i;
     undefine l;
-    clock(false, i, l, s, a);
+    clock(false, i, l, s, a, o);
   end;
 end;
 
diff --git a/model/rcu_model.py b/model/rcu_model.py
index ce4ab7e..d041608 100644
--- a/model/rcu_model.py
+++ b/model/rcu_model.py
@@ -13,6 +13,8 @@ ORDER_DEPTH = 8
 TAG_COUNT = 64
 LINE_MASK = (1 << 40) - 1
 
+JOIN_OFF = 0x1
+
 FREE = "free"
 PENDING = "pending"
 READY = "ready"
@@ -134,9 +136,22 @@ class RcuModel:
         self.queues = [deque() for _ in range(REQUESTERS)]
         self.reads = []
         self.link_in_reset = False
+        self.control = 0
         self.counters = dict.fromkeys(
             ("requests", "joins", "allocations", "uncoalesced", "responses", "errors"), 0)
 
+    # Registers
+
+    def write_control(self, value):
+        self.control = value & JOIN_OFF
+
+    def read_control(self):
+        return self.control
+
+    @property
+    def join_off(self):
+        return bool(self.control & JOIN_OFF)
+
     # Bank lookup
 
     def candidates(self, line):
@@ -170,7 +185,7 @@ class RcuModel:
             return "link_reset"
         if self.outstanding(requester) >= self.order_depth:
             return "order_queue_full"
-        if self.hit(line) is None and not self.free_list:
+        if (self.join_off or self.hit(line) is None) and not self.free_list:
             return "no_free_slot"
         return None
 
@@ -181,7 +196,9 @@ class RcuModel:
             raise RequestWaits(reason)
         self.counters["requests"] += 1
 
-        slot = self.hit(line)
+        # JOIN_OFF gives every request its own slot and read and no bank
+        # entry, and leaves the live entries for joins once it is cleared
+        slot = None if self.join_off else self.hit(line)
         if slot is not None:
             self.slots[slot].waiters += 1
             self.queues[requester].append(QueueEntry(slot, tag))
@@ -195,11 +212,12 @@ class RcuModel:
         record.line = line
         record.data = None
         record.location = None
-        for bank, index in self.candidates(line):
-            if not self.is_live(bank, index):
-                record.location = (bank, index)
-                self.banks[bank][index] = BankEntry(line, slot, True)
-                break
+        if not self.join_off:
+            for bank, index in self.candidates(line):
+                if not self.is_live(bank, index):
+                    record.location = (bank, index)
+                    self.banks[bank][index] = BankEntry(line, slot, True)
+                    break
         self.queues[requester].append(QueueEntry(slot, tag))
         self.reads.append(Read(slot, line))
 
diff --git a/model/test_rcu_model.py b/model/test_rcu_model.py
index 4b323dd..ccd52ad 100644
--- a/model/test_rcu_model.py
+++ b/model/test_rcu_model.py
@@ -8,7 +8,7 @@ import unittest
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from rcu_model import (ALLOCATE, FAILED, JOIN, ORDER_DEPTH, READY, UNCOALESCED,
+from rcu_model import (ALLOCATE, FAILED, JOIN, JOIN_OFF, ORDER_DEPTH, READY, UNCOALESCED,
                        ModelError, RcuModel, RequestWaits, index0, index1, rotl7)
 
 
@@ -198,5 +198,113 @@ class LinkResetTest(unittest.TestCase):
             model.complete(3, 0)
 
 
+
+class JoinOffTest(unittest.TestCase):
+
+    def setUp(self):
+        self.model = RcuModel()
+        self.x = 0x10_0000_0040
+        self.y = 0x10_0000_0080
+
+    def test_control_register(self):
+        self.assertEqual(self.model.read_control(), 0)
+        self.model.write_control(0xFFFF_FFFF)
+        self.assertEqual(self.model.read_control(), JOIN_OFF)
+        self.model.core_reset()
+        self.assertEqual(self.model.read_control(), 0)
+
+    def test_set_from_reset(self):
+        self.model.write_control(JOIN_OFF)
+        decisions = [self.model.request(r, r, self.x) for r in range(3)]
+        self.assertEqual([d.kind for d in decisions], [UNCOALESCED] * 3)
+        self.assertEqual(len({d.slot for d in decisions}), 3)
+        self.assertEqual(self.model.live_lines(), [])
+        self.assertEqual([read.line for read in self.model.take_reads()], [self.x] * 3)
+        self.assertEqual(self.model.counters["requests"], 3)
+        self.assertEqual(self.model.counters["uncoalesced"], 3)
+        self.assertEqual(self.model.counters["joins"] + self.model.counters["allocations"], 0)
+
+        for decision in reversed(decisions):
+            self.model.complete(decision.slot, 0x5A)
+        responses = self.model.drain()
+        self.assertEqual(sorted((r.id, r.tag, r.data) for r in responses),
+                         [(r, r, 0x5A) for r in range(3)])
+        self.assertTrue(self.model.idle())
+
+    def test_set_and_clear(self):
+        first = self.model.request(0, 0, self.x)
+        self.model.write_control(JOIN_OFF)
+        second = self.model.request(1, 0, self.x)
+        third = self.model.request(2, 0, self.y)
+        self.assertEqual((second.kind, third.kind), (UNCOALESCED, UNCOALESCED))
+        self.assertNotEqual(second.slot, first.slot)
+        self.assertEqual(self.model.live_lines(), [self.x])
+
+        self.model.write_control(0)
+        fourth = self.model.request(3, 0, self.x)
+        fifth = self.model.request(4, 0, self.y)
+        self.assertEqual((fourth.kind, fourth.slot), (JOIN, first.slot))
+        self.assertEqual((fifth.kind, fifth.bank), (ALLOCATE, 0))
+        self.assertEqual([read.line for read in self.model.take_reads()],
+                         [self.x, self.x, self.y, self.y])
+        self.assertEqual(self.model.slots[first.slot].waiters, 2)
+
+    def test_set_makes_every_request_wait_for_a_slot(self):
+        model = RcuModel(slot_count=1)
+        model.request(0, 0, self.x)
+        model.write_control(JOIN_OFF)
+        self.assertEqual(model.wait_reason(1, self.x), "no_free_slot")
+        model.write_control(0)
+        self.assertEqual(model.request(1, 0, self.x).kind, JOIN)
+
+
+class JoinOffWaitTest(unittest.TestCase):
+    """A request that waits is decided by the bit as it leaves."""
+
+    def setUp(self):
+        self.model = RcuModel(order_depth=1)
+        self.m = 0x33_0000_0000
+        self.l = search(self.m, want0=index0(self.m))
+        self.z = 0x44_0000_0000
+
+    def wait_on_full_queue(self, line):
+        blocker = self.model.request(1, 0, self.z)
+        with self.assertRaises(RequestWaits) as raised:
+            self.model.request(1, 1, line)
+        self.assertEqual(raised.exception.reason, "order_queue_full")
+        return blocker
+
+    def leave(self, blocker, line):
+        self.model.complete(blocker.slot, 0)
+        self.model.respond(1)
+        return self.model.request(1, 1, line)
+
+    def test_cleared_while_waiting_joins(self):
+        first = self.model.request(0, 0, self.m)
+        self.model.write_control(JOIN_OFF)
+        blocker = self.wait_on_full_queue(self.m)
+        self.model.write_control(0)
+        decision = self.leave(blocker, self.m)
+        self.assertEqual((decision.kind, decision.slot), (JOIN, first.slot))
+
+    def test_cleared_while_waiting_allocates_in_bank_1(self):
+        self.assertEqual(self.model.request(0, 0, self.m).bank, 0)
+        self.model.write_control(JOIN_OFF)
+        blocker = self.wait_on_full_queue(self.l)
+        self.model.write_control(0)
+        decision = self.leave(blocker, self.l)
+        self.assertEqual((decision.kind, decision.bank), (ALLOCATE, 1))
+        self.assertEqual(self.model.live_lines(), sorted([self.m, self.l]))
+
+    def test_set_while_waiting_goes_uncoalesced(self):
+        first = self.model.request(0, 0, self.m)
+        blocker = self.wait_on_full_queue(self.m)
+        self.model.write_control(JOIN_OFF)
+        decision = self.leave(blocker, self.m)
+        self.assertEqual(decision.kind, UNCOALESCED)
+        self.assertNotEqual(decision.slot, first.slot)
+        self.assertEqual(self.model.slots[first.slot].waiters, 1)
+
+
 if __name__ == "__main__":
     unittest.main()
