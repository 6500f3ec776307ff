join_off_rtl.patch
RTL part of the release 1.1 change (joins disabled by a register bit)

diff --git a/rtl/rcu_csr.sv b/rtl/rcu_csr.sv
index 5ddd8a6..459ffa6 100644
--- a/rtl/rcu_csr.sv
+++ b/rtl/rcu_csr.sv
@@ -28,13 +28,17 @@ module rcu_csr (
   // Status
   input  logic [7:0]  free_slots,
   input  logic        link_in_reset,
-  input  logic        draining
+  input  logic        draining,
+
+  // Control
+  output logic        join_off
 );
 
   // Register map
   localparam logic [7:0]  ADDR_ID      = 8'h00;
   localparam logic [7:0]  ADDR_STATUS  = 8'h01;
   localparam logic [7:0]  ADDR_SCRATCH = 8'h02;
+  localparam logic [7:0]  ADDR_CONTROL = 8'h04;
   localparam logic [4:0]  ADDR_COUNTER = 5'b00010;
   localparam logic [31:0] ID_VALUE     = 32'h5243_5531;
   localparam int          COUNTERS     = 6;
@@ -60,13 +64,15 @@ module rcu_csr (
   logic                read_hit;
   logic                write_hit;
   logic                scratch_write;
+  logic                control_write;
   logic [COUNTERS-1:0] counter_clear;
 
   assign counter_index = csr_req_addr[2:0];
   assign counter_hit = (csr_req_addr[7:3] == ADDR_COUNTER) & (counter_index < 3'(COUNTERS));
-  assign write_hit = counter_hit | (csr_req_addr == ADDR_SCRATCH);
+  assign write_hit = counter_hit | (csr_req_addr == ADDR_SCRATCH) | (csr_req_addr == ADDR_CONTROL);
   assign read_hit = write_hit | (csr_req_addr == ADDR_ID) | (csr_req_addr == ADDR_STATUS);
   assign scratch_write = access & csr_req_write & (csr_req_addr == ADDR_SCRATCH);
+  assign control_write = access & csr_req_write & (csr_req_addr == ADDR_CONTROL);
 
   for (genvar i = 0; i < COUNTERS; i++) begin : u_clear
     assign counter_clear[i] = access & csr_req_write & counter_hit & (counter_index == 3'(i));
@@ -92,6 +98,22 @@ module rcu_csr (
     end
   end
 
+  // Control
+  // Not clock-gated, because it is added to the routed block, where a
+  // gate would need a new branch of the clock tree.
+  logic join_off_reg;
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      join_off_reg <= 1'b0;
+    end
+    else if (control_write) begin
+      join_off_reg <= csr_req_wdata[0];
+    end
+  end
+
+  assign join_off = join_off_reg;
+
   // Event counters. A write clears the counter, and an event in the same
   // cycle is counted after the clear.
   logic [COUNTERS-1:0] event_pulse;
@@ -142,6 +164,9 @@ module rcu_csr (
     else if (csr_req_addr == ADDR_SCRATCH) begin
       read_value = scratch_reg;
     end
+    else if (csr_req_addr == ADDR_CONTROL) begin
+      read_value = {31'd0, join_off_reg};
+    end
   end
 
   // Acknowledge. The error flag resets to 1, so that an acknowledge toggled
diff --git a/rtl/rcu_probe.sv b/rtl/rcu_probe.sv
index 4ff1d4d..2767e36 100644
--- a/rtl/rcu_probe.sv
+++ b/rtl/rcu_probe.sv
@@ -52,6 +52,9 @@ module rcu_probe (
   input  logic        free_next_valid,
   input  logic        tx_room_next,
 
+  // Joins disabled (CONTROL.JOIN_OFF)
+  input  logic        join_off,
+
   // Decision to stage C
   output logic        d_valid,
   output logic        d_join,
@@ -218,10 +221,13 @@ module rcu_probe (
   assign bank_equal0 = bank0_addr == p_addr;
   assign bank_equal1 = bank1_addr == p_addr;
 
-  assign early_hit0 = live0 & ~use_bank0 & early_match0;
-  assign early_hit1 = live1 & ~use_bank1 & early_match1;
-  assign bank_hit0  = live0 & use_bank0 & bank_equal0;
-  assign bank_hit1  = live1 & use_bank1 & bank_equal1;
+  // join_off meets only the early terms, so that the bank words pass
+  // through no added gate. With the bit set nothing hits, and stall_miss
+  // holds every request until a slot and transmit room are free.
+  assign early_hit0 = live0 & ~use_bank0 & early_match0 & ~join_off;
+  assign early_hit1 = live1 & ~use_bank1 & early_match1 & ~join_off;
+  assign bank_hit0  = live0 & use_bank0 & ~join_off & bank_equal0;
+  assign bank_hit1  = live1 & use_bank1 & ~join_off & bank_equal1;
   assign hit0       = early_hit0 | bank_hit0;
   assign hit1       = early_hit1 | bank_hit1;
 
@@ -233,7 +239,9 @@ module rcu_probe (
   // Held copy
   // A candidate stops being live when its slot completes or the link goes
   // down, since every pending slot then fails. The copy is matched by slot
-  // number, so no stale hit survives in stage P.
+  // number, so no stale hit survives in stage P. It takes the candidates
+  // before join_off, so that a request which waits across a change of the
+  // bit is decided from its true candidates.
   assign link_down = link_in_reset | wr_halt;
   assign ended0    = link_down | (completion_valid & (completion_slot == slot0));
   assign ended1    = link_down | (completion_valid & (completion_slot == slot1));
@@ -266,7 +274,7 @@ module rcu_probe (
   // Decision
   assign d_join  = hit0 | hit1;
   assign d_slot  = hit0 ? slot0 : slot1;
-  assign d_entry = ~d_join & ~(live0 & live1);
+  assign d_entry = ~d_join & ~(live0 & live1) & ~join_off;
   assign d_bank  = live0;
   assign d_index = live0 ? p_index1 : p_index0;
   assign d_addr  = p_addr;
diff --git a/rtl/sanok_rcu.sv b/rtl/sanok_rcu.sv
index 4acf036..508fa2f 100644
--- a/rtl/sanok_rcu.sv
+++ b/rtl/sanok_rcu.sv
@@ -259,6 +259,9 @@ module sanok_rcu #(
   logic        ev_allocate;
   logic        ev_uncoalesced;
 
+  // Control register
+  logic        join_off;
+
   rcu_request_in u_request_in (
     .clk           (core_clk),
     .rst           (core_rst),
@@ -359,6 +362,7 @@ module sanok_rcu #(
     .oq_push_id       (oq_push_id),
     .free_next_valid  (free_next_valid),
     .tx_room_next     (tx_room_next),
+    .join_off         (join_off),
     .d_valid          (d_valid),
     .d_join           (d_join),
     .d_entry          (d_entry),
@@ -692,7 +696,8 @@ module sanok_rcu #(
     .ev_error       (rsp_valid && rsp_error),
     .free_slots     (free_slots),
     .link_in_reset  (link_in_reset),
-    .draining       (draining)
+    .draining       (draining),
+    .join_off       (join_off)
   );
 
 endmodule
