diff --git a/rtl/trf.sv b/rtl/trf.sv
index 8e4256b..2179265 100644
--- a/rtl/trf.sv
+++ b/rtl/trf.sv
@@ -110,6 +110,7 @@ module trf (
   logic                   window_busy;
   logic [1:0]             lookup_service;
   logic [11:0]            lookup_lambda;
+  logic [1:0]             lookup_split_bits;
 
   // Coefficient beats
   logic                   coef_valid;
@@ -175,6 +176,7 @@ module trf (
   logic                   evaluation_abort;
   logic [1:0]             evaluation_slot;
   logic [11:0]            evaluation_lambda;
+  logic [1:0]             evaluation_split_bits;
   logic                   evaluation_buffer;
   logic                   load_done;
   logic                   issue_done;
@@ -403,11 +405,13 @@ module trf (
     .window_busy        (window_busy),
     .lookup_service     (lookup_service),
     .lookup_lambda      (lookup_lambda),
+    .lookup_split_bits  (lookup_split_bits),
     .clamps_set         (clamps_set),
     .load_start         (load_start),
     .evaluation_abort   (evaluation_abort),
     .evaluation_slot    (evaluation_slot),
     .evaluation_lambda  (evaluation_lambda),
+    .evaluation_split_bits (evaluation_split_bits),
     .evaluation_buffer  (evaluation_buffer),
     .load_done          (load_done),
     .issue_done         (issue_done),
@@ -562,6 +566,7 @@ module trf (
     .rst             (rst),
     .flush           (evaluation_abort),
     .lambda          (evaluation_lambda),
+    .split_bits      (evaluation_split_bits),
     .tag_valid       (tag_valid),
     .tag_candidate   (tag_candidate),
     .tag_block       (tag_block),
@@ -686,6 +691,7 @@ module trf (
     .access_read_data  (access_read_data),
     .lookup_service    (lookup_service),
     .lookup_lambda     (lookup_lambda),
+    .lookup_split_bits (lookup_split_bits),
     .ctu_done          (slot_release),
     .ctu_predicted     (ctu_predicted),
     .beat_dropped      (beat_dropped),
diff --git a/rtl/trf_quadtree.sv b/rtl/trf_quadtree.sv
index 70afcd9..8cb0faa 100644
--- a/rtl/trf_quadtree.sv
+++ b/rtl/trf_quadtree.sv
@@ -10,6 +10,7 @@ module trf_quadtree #(
   // Evaluation
   input  logic                    flush,
   input  logic [11:0]             lambda,
+  input  logic [1:0]              split_bits,
   input  logic                    tag_valid,
   input  logic [7:0]              tag_candidate,
   input  logic [5:0]              tag_block,
@@ -45,7 +46,9 @@ module trf_quadtree #(
   // ==========================================================================
   // Costs never come near the 24-bit saturation point: 64 blocks of at most
   // 65,535 plus a rate term of at most 20,475 need 23 bits, so each level is
-  // kept at its exact width.
+  // kept at its exact width. A decision sum adds at most 3 x 4,095 for the
+  // split rate to four children that are each no larger than their own best
+  // cost, which still fits the width of its level.
   logic [63:0][16:0]  best8_cost;
   logic [63:0][7:0]   best8_candidate;
   logic [15:0][18:0]  best16_cost;
@@ -69,6 +72,19 @@ module trf_quadtree #(
     lambda_times5 <= 15'(lambda) + 15'({lambda, 2'b00});
   end
 
+  // Split rate, split_bits x lambda, formed from the same registers. It
+  // holds for the whole evaluation and decision of the head slot.
+  logic [13:0]  split_rate;
+
+  always_ff @(posedge clk) begin
+    case (split_bits)
+      2'd1:    split_rate <= 14'(lambda);
+      2'd2:    split_rate <= 14'({lambda, 1'b0});
+      2'd3:    split_rate <= lambda_times3;
+      default: split_rate <= '0;
+    endcase
+  end
+
   // ==========================================================================
   // Q1: tag register, rate term and read address
   // ==========================================================================
@@ -681,13 +697,19 @@ module trf_quadtree #(
   // Split decision, bottom up
   // ==========================================================================
   // Blocks are read through the table read port, one per cycle. A node is
-  // split when the sum of its children's final costs is strictly below its
-  // own best cost, and its final cost is then that sum. Each level sums in
-  // split halves, resolves the sum, compares the halves and then selects.
+  // split when the sum of its children's final costs plus the split rate is
+  // strictly below its own best cost, and its final cost is then that sum.
+  // The first child of each node starts the sum from the split rate. Each
+  // level sums in split halves, resolves the sum, compares the halves and
+  // then selects. The first-child flag of each level is registered a cycle
+  // ahead in both polarities, one copy per half add, so that the base of the
+  // sum is one AND-OR of registers.
   logic               decide_read;
   logic [5:0]         decide_read_block;
   logic               decide8_valid;
   logic [5:0]         decide8_block;
+  logic [1:0]         decide8_first;
+  logic [1:0]         decide8_later;
 
   always_ff @(posedge clk) begin
     if (rst || flush) begin
@@ -713,6 +735,8 @@ module trf_quadtree #(
   always_ff @(posedge clk) begin
     decide_read_block <= decide_block;
     decide8_block     <= decide_read_block;
+    decide8_first     <= {2{decide_read_block[1:0] == 2'd0}};
+    decide8_later     <= {2{decide_read_block[1:0] != 2'd0}};
   end
 
   // Level 16 from four blocks
@@ -735,18 +759,25 @@ module trf_quadtree #(
   logic               split16_now;
   logic               final16_valid;
   logic [3:0]         final16_node;
+  logic [1:0]         final16_first;
+  logic [1:0]         final16_later;
   logic [18:0]        final16_cost;
   logic               final16_split;
 
+  logic [9:0]         sum8_base_low;
+  logic [8:0]         sum8_base_high;
+  logic               sum8_base_carry;
+
+  always_comb begin
+    sum8_base_low   = (split_rate[9:0] & {10{decide8_first[0]}}) | (sum8_low & {10{decide8_later[0]}});
+    sum8_base_high  = (9'(split_rate[13:10]) & {9{decide8_first[1]}}) | (sum8_high & {9{decide8_later[1]}});
+    sum8_base_carry = sum8_carry && decide8_later[1];
+  end
+
   always_ff @(posedge clk) begin
     if (decide8_valid) begin
-      if (decide8_block[1:0] == 2'd0) begin
-        {sum8_carry, sum8_low} <= {1'b0, read8_cost[9:0]};
-        sum8_high              <= 9'(read8_cost[16:10]);
-      end else begin
-        {sum8_carry, sum8_low} <= 11'(sum8_low) + 11'(read8_cost[9:0]);
-        sum8_high              <= sum8_high + 9'(read8_cost[16:10]) + 9'(sum8_carry);
-      end
+      {sum8_carry, sum8_low} <= 11'(sum8_base_low) + 11'(read8_cost[9:0]);
+      sum8_high              <= sum8_base_high + 9'(read8_cost[16:10]) + 9'(sum8_base_carry);
     end
   end
 
@@ -778,6 +809,8 @@ module trf_quadtree #(
     order16_high_equal <= compare16_sum[18:10] == compare16_best[18:10];
     order16_low_less   <= compare16_sum[9:0] < compare16_best[9:0];
     final16_node       <= order16_node;
+    final16_first      <= {2{order16_node[1:0] == 2'd0}};
+    final16_later      <= {2{order16_node[1:0] != 2'd0}};
     final16_cost       <= split16_now ? order16_sum : order16_best;
     final16_split      <= split16_now;
   end
@@ -802,18 +835,25 @@ module trf_quadtree #(
   logic               split32_now;
   logic               final32_valid;
   logic [1:0]         final32_node;
+  logic [1:0]         final32_first;
+  logic [1:0]         final32_later;
   logic [20:0]        final32_cost;
   logic               final32_split;
 
+  logic [10:0]        sum16_base_low;
+  logic [9:0]         sum16_base_high;
+  logic               sum16_base_carry;
+
+  always_comb begin
+    sum16_base_low   = (split_rate[10:0] & {11{final16_first[0]}}) | (sum16_low & {11{final16_later[0]}});
+    sum16_base_high  = (10'(split_rate[13:11]) & {10{final16_first[1]}}) | (sum16_high & {10{final16_later[1]}});
+    sum16_base_carry = sum16_carry && final16_later[1];
+  end
+
   always_ff @(posedge clk) begin
     if (final16_valid) begin
-      if (final16_node[1:0] == 2'd0) begin
-        {sum16_carry, sum16_low} <= {1'b0, final16_cost[10:0]};
-        sum16_high               <= 10'(final16_cost[18:11]);
-      end else begin
-        {sum16_carry, sum16_low} <= 12'(sum16_low) + 12'(final16_cost[10:0]);
-        sum16_high               <= sum16_high + 10'(final16_cost[18:11]) + 10'(sum16_carry);
-      end
+      {sum16_carry, sum16_low} <= 12'(sum16_base_low) + 12'(final16_cost[10:0]);
+      sum16_high               <= sum16_base_high + 10'(final16_cost[18:11]) + 10'(sum16_base_carry);
     end
   end
 
@@ -845,6 +885,8 @@ module trf_quadtree #(
     order32_high_equal <= compare32_sum[20:11] == compare32_best[20:11];
     order32_low_less   <= compare32_sum[10:0] < compare32_best[10:0];
     final32_node       <= order32_node;
+    final32_first      <= {2{order32_node == 2'd0}};
+    final32_later      <= {2{order32_node != 2'd0}};
     final32_cost       <= split32_now ? order32_sum : order32_best;
     final32_split      <= split32_now;
   end
@@ -861,15 +903,20 @@ module trf_quadtree #(
   logic               order64_high_equal;
   logic               order64_low_less;
 
+  logic [11:0]        sum32_base_low;
+  logic [10:0]        sum32_base_high;
+  logic               sum32_base_carry;
+
+  always_comb begin
+    sum32_base_low   = (split_rate[11:0] & {12{final32_first[0]}}) | (sum32_low & {12{final32_later[0]}});
+    sum32_base_high  = (11'(split_rate[13:12]) & {11{final32_first[1]}}) | (sum32_high & {11{final32_later[1]}});
+    sum32_base_carry = sum32_carry && final32_later[1];
+  end
+
   always_ff @(posedge clk) begin
     if (final32_valid) begin
-      if (final32_node == 2'd0) begin
-        {sum32_carry, sum32_low} <= {1'b0, final32_cost[11:0]};
-        sum32_high               <= 11'(final32_cost[20:12]);
-      end else begin
-        {sum32_carry, sum32_low} <= 13'(sum32_low) + 13'(final32_cost[11:0]);
-        sum32_high               <= sum32_high + 11'(final32_cost[20:12]) + 11'(sum32_carry);
-      end
+      {sum32_carry, sum32_low} <= 13'(sum32_base_low) + 13'(final32_cost[11:0]);
+      sum32_high               <= sum32_base_high + 11'(final32_cost[20:12]) + 11'(sum32_base_carry);
     end
   end
 
diff --git a/rtl/trf_regs.sv b/rtl/trf_regs.sv
index b3efbd0..9bd9bb6 100644
--- a/rtl/trf_regs.sv
+++ b/rtl/trf_regs.sv
@@ -12,9 +12,10 @@ module trf_regs (
   input  logic [11:0]   access_write_data,
   output logic [31:0]   access_read_data,
 
-  // Lambda of a service for a new CTU slot
+  // Lambda and split rate of a service for a new CTU slot
   input  logic [1:0]    lookup_service,
   output logic [11:0]   lookup_lambda,
+  output logic [1:0]    lookup_split_bits,
 
   // Events
   input  logic          ctu_done,
@@ -62,13 +63,16 @@ module trf_regs (
   // Service contexts and lambda table
   // ==========================================================================
   logic [3:0][5:0]    context_qp;
+  logic [3:0][1:0]    context_split_bits;
   logic [63:0][11:0]  lambda_table;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      context_qp <= '0;
+      context_qp         <= '0;
+      context_split_bits <= '0;
     end else if (write_strobe && hit_context) begin
-      context_qp[access_address[1:0]] <= access_write_data[5:0];
+      context_qp[access_address[1:0]]         <= access_write_data[5:0];
+      context_split_bits[access_address[1:0]] <= access_write_data[9:8];
     end
   end
 
@@ -92,6 +96,11 @@ module trf_regs (
 
   assign lookup_lambda = service_lambda[lookup_service];
 
+  // The split rate is read straight from the context register. The scheduler
+  // takes it one cycle ahead of lambda, so both show the registers of the
+  // same cycle.
+  assign lookup_split_bits = context_split_bits[lookup_service];
+
   // ==========================================================================
   // Counters
   // ==========================================================================
@@ -148,10 +157,12 @@ module trf_regs (
   // table entries that it selects are read a cycle ahead into registers.
   logic [31:0] read_value;
   logic [5:0]  context_read;
+  logic [1:0]  split_bits_read;
   logic [11:0] lambda_read;
 
   always_ff @(posedge clk) begin
-    context_read <= context_qp[access_address[1:0]];
+    context_read    <= context_qp[access_address[1:0]];
+    split_bits_read <= context_split_bits[access_address[1:0]];
     lambda_read  <= lambda_table[access_address[5:0]];
   end
 
@@ -180,6 +191,7 @@ module trf_regs (
     end
     if (hit_context) begin
       read_value[5:0] = context_read;
+      read_value[9:8] = split_bits_read;
     end
     if (hit_lambda) begin
       read_value[11:0] = lambda_read;
diff --git a/rtl/trf_sched.sv b/rtl/trf_sched.sv
index 6d2fd4e..43fd431 100644
--- a/rtl/trf_sched.sv
+++ b/rtl/trf_sched.sv
@@ -33,9 +33,10 @@ module trf_sched (
   output logic [1:0]          source_busy,
   output logic                window_busy,
 
-  // Lambda of the new slot
+  // Lambda and split rate of the new slot
   output logic [1:0]          lookup_service,
   input  logic [11:0]         lookup_lambda,
+  input  logic [1:0]          lookup_split_bits,
 
   // Domain state
   input  logic                clamps_set,
@@ -45,6 +46,7 @@ module trf_sched (
   output logic                evaluation_abort,
   output logic [1:0]          evaluation_slot,
   output logic [11:0]         evaluation_lambda,
+  output logic [1:0]          evaluation_split_bits,
   output logic                evaluation_buffer,
   input  logic                load_done,
   input  logic                issue_done,
@@ -84,6 +86,7 @@ module trf_sched (
   // ==========================================================================
   logic [3:0]         slot_closed;
   logic [3:0][11:0]   slot_lambda;
+  logic [3:0][1:0]    slot_split_bits;
   logic [3:0]         slot_source_done;
   logic [3:0]         slot_buffer;
   logic [3:0]         slot_coef_ok;
@@ -100,6 +103,7 @@ module trf_sched (
   logic [1:0]         head_pointer;
   logic               header_pending;
   logic [11:0]        pending_lambda;
+  logic [1:0]         pending_split_bits;
   logic               pending_malformed;
   logic               open_slot;
   logic               open_malformed;
@@ -241,7 +245,8 @@ module trf_sched (
   // rate term are formed from a register. A slot's lambda never changes
   // while it is the head.
   always_ff @(posedge clk) begin
-    evaluation_lambda <= slot_lambda[head_pointer];
+    evaluation_lambda     <= slot_lambda[head_pointer];
+    evaluation_split_bits <= slot_split_bits[head_pointer];
   end
 
   assign evaluation_slot   = head_pointer;
@@ -337,9 +342,12 @@ module trf_sched (
     end
   end
 
+  // The split rate is read from the context register directly, so it is
+  // taken with the field beat and shows the same cycle as lambda.
   always_ff @(posedge clk) begin
     if (header_open) begin
-      pending_malformed <= ctu_malformed;
+      pending_malformed  <= ctu_malformed;
+      pending_split_bits <= lookup_split_bits;
     end
     if (lambda_capture) begin
       pending_lambda <= lookup_lambda;
@@ -467,7 +475,8 @@ module trf_sched (
       slot_tag[open_pointer]     <= header_tag;
     end
     if (lambda_write) begin
-      slot_lambda[open_pointer] <= pending_lambda;
+      slot_lambda[open_pointer]     <= pending_lambda;
+      slot_split_bits[open_pointer] <= pending_split_bits;
     end
   end
 
