diff -ruN a/rtl/kfme.sv b/rtl/kfme.sv
--- a/rtl/kfme.sv	2026-12-30 01:38:03.219075410 +0000
+++ b/rtl/kfme.sv	2026-12-30 01:38:03.224914274 +0000
@@ -127,6 +127,7 @@
   logic [7:0]  src_wr_addr;
   logic [31:0] src_wr_data;
   logic        west_malformed;
+  logic        west_pending;
   logic        west_head_valid;
   logic        west_head_slot;
   logic [15:0] west_head_pair;
@@ -155,6 +156,7 @@
     .src_wr_addr  (src_wr_addr),
     .src_wr_data  (src_wr_data),
     .malformed    (west_malformed),
+    .beat_pending (west_pending),
     .head_valid   (west_head_valid),
     .head_slot    (west_head_slot),
     .head_pair    (west_head_pair),
@@ -209,11 +211,12 @@
   // north fill and reference store
   logic        fill_valid;
   logic        fill_half;
-  logic [2:0]  fill_bank;
+  logic [5:0]  fill_bank_select;
   logic [6:0]  fill_word;
   logic [63:0] fill_data;
-  logic        fill_ready;
+  logic [5:0]  bank_busy;
   logic        north_malformed;
+  logic        north_pending;
   logic        north_head_valid;
   logic        north_head_slot;
   logic [15:0] north_head_pair;
@@ -242,11 +245,12 @@
     .n_ready      (n_ready),
     .fill_valid   (fill_valid),
     .fill_half    (fill_half),
-    .fill_bank    (fill_bank),
+    .fill_bank_select (fill_bank_select),
     .fill_word    (fill_word),
     .fill_data    (fill_data),
-    .fill_ready   (fill_ready),
+    .bank_busy    (bank_busy),
     .malformed    (north_malformed),
+    .beat_pending (north_pending),
     .head_valid   (north_head_valid),
     .head_slot    (north_head_slot),
     .head_pair    (north_head_pair),
@@ -269,10 +273,10 @@
     .chroma_rd_data (chroma_rd_data),
     .fill_valid     (fill_valid),
     .fill_half      (fill_half),
-    .fill_bank      (fill_bank),
+    .fill_bank_select (fill_bank_select),
     .fill_word      (fill_word),
     .fill_data      (fill_data),
-    .fill_ready     (fill_ready),
+    .bank_busy      (bank_busy),
     .test_sel       (test_sel),
     .test_en        (ref_test_en),
     .test_we        (test_we),
@@ -546,6 +550,8 @@
     .test_grant        (test_grant),
     .west_malformed    (west_malformed),
     .north_malformed   (north_malformed),
+    .west_pending      (west_pending),
+    .north_pending     (north_pending),
     .pairs             (status_pairs),
     .west_drops        (status_west_drops),
     .north_drops       (status_north_drops),
diff -ruN a/rtl/kfme_fill.sv b/rtl/kfme_fill.sv
--- a/rtl/kfme_fill.sv	2026-12-30 01:38:03.218532563 +0000
+++ b/rtl/kfme_fill.sv	2026-12-30 01:38:03.224830057 +0000
@@ -1,11 +1,16 @@
 // North window fill input with the reference half queue.
-// Beats are captured from the port into a two-entry buffer and checked as a
-// fill, which is a bank-7 header followed by exactly 636 data beats to banks
-// 0 to 5 with n_last on the last one. Data beats go out one at a time to the
-// reference store, which holds them off while their bank is being read. A half
-// is claimed at the port with the first beat of a fill and turns ready only
-// once the last word has been handed to the store.
-module kfme_fill (
+// Beats are captured from the port into a two-entry buffer and checked in
+// arrival order as a fill, which is a bank-7 header followed by exactly 636
+// data beats to banks 0 to 5 with n_last on the last one. Checked data beats
+// take their bank (the luma words of a field candidate's odd window lines
+// swap parity) and wait in a write queue of four entries, and each cycle the
+// oldest entry whose bank is not being read goes to the reference store, so
+// a beat for a busy bank never holds up beats for free ones. A half is
+// claimed at the port with the first beat of a fill and turns ready once the
+// fill has been checked and none of its words is left in the queue.
+module kfme_fill #(
+  parameter int QUEUE_DEPTH = 4
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_en,
@@ -19,12 +24,13 @@
 
   output logic        fill_valid,
   output logic        fill_half,
-  output logic [2:0]  fill_bank,
+  output logic [5:0]  fill_bank_select,
   output logic [6:0]  fill_word,
   output logic [63:0] fill_data,
-  input  logic        fill_ready,
+  input  logic [5:0]  bank_busy,
 
   output logic        malformed,
+  output logic        beat_pending,
 
   output logic        head_valid,
   output logic        head_slot,
@@ -47,6 +53,7 @@
   localparam logic [2:0] UNUSED_BANK = 3'd6;
   localparam logic [9:0] LAST_DATA_COUNT = 10'd635;
   localparam logic [9:0] OVERLONG = 10'd636;
+  localparam int AGE_BITS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;
 
   logic        accept;
   logic        push;
@@ -77,13 +84,27 @@
   logic        fill_good;
   logic [9:0]  data_count;
   logic        fill_complete;
-  logic        output_free;
-  logic        output_load;
-  logic        output_clock;
-  logic        fill_done;
   logic        pop;
   logic        fill_end;
-  logic        half_ready;
+
+  logic [QUEUE_DEPTH-1:0] queue_valid;
+  logic [QUEUE_DEPTH-1:0] queue_target;
+  logic [QUEUE_DEPTH-1:0] queue_occupied;
+  logic [QUEUE_DEPTH-1:0] queue_writable;
+  logic [QUEUE_DEPTH-1:0] queue_select;
+  logic [QUEUE_DEPTH-1:0] queue_clock;
+  logic [QUEUE_DEPTH-1:0] queue_half;
+  logic [5:0]             selected_bank [QUEUE_DEPTH];
+  logic [6:0]             selected_word [QUEUE_DEPTH];
+  logic [63:0]            selected_data [QUEUE_DEPTH];
+  logic [QUEUE_DEPTH-1:0] queue_target_next;
+  logic                   queue_space;
+  logic                   queue_load;
+  logic [AGE_BITS-1:0]    earlier;
+
+  logic [1:0]  fill_checked;
+  logic [1:0]  half_pending;
+  logic [1:0]  half_ready;
 
   slot_state_t slot_state [2];
   slot_state_t slot_settled [2];
@@ -178,6 +199,8 @@
 
   // fill checker
   assign beat_valid = buffer_count != 2'd0;
+  assign beat_pending = beat_valid;
+
   // data select, one pointer copy for each 16 bits
   for (genvar q = 0; q < 4; q++) begin : beat_quarter
     assign beat_data[q*16 +: 16] = data_pointer[q] ? entry[1].data[q*16 +: 16] : entry[0].data[q*16 +: 16];
@@ -190,9 +213,8 @@
   assign beat_is_header = beat_bank == HEADER_BANK;
   assign beat_is_write = (beat_bank != HEADER_BANK) && (beat_bank != UNUSED_BANK);
 
-  assign output_free = ~fill_valid | fill_ready;
-  assign pop = beat_valid & ~flush & (~beat_is_write | output_free);
-  assign output_load = pop & beat_is_write;
+  assign pop = beat_valid & ~flush & (~beat_is_write | queue_space);
+  assign queue_load = pop & beat_is_write;
   assign fill_complete = in_fill & fill_good & beat_is_write & (data_count == LAST_DATA_COUNT);
   assign fill_end = pop & beat_last;
 
@@ -231,37 +253,164 @@
     end
   end
 
+  // Stored bank. Word a of luma bank b has index n = 2 a + b[0] in its
+  // parity, on bank line n / 3. Field candidates hold bank lines 22 to 65
+  // (n from 66, a from 33), and a field window line L is bank line 22 + L or
+  // 44 + L, so L is odd with the bank line, that is when n mod 6, which is
+  // 2 (a mod 3) + b[0], is 3 or more. Those words go to the other parity at
+  // the same word, so that a field pass reads the parities on alternate
+  // lines. Words past the layout (a from 99) keep their bank.
+  logic [1:0] word_mod3;
+  logic       field_word;
+  logic       odd_line;
+  logic       parity_swap;
+  logic [2:0] stored_bank;
+
+  always_comb begin
+    word_mod3 = 2'd0;
+    for (int k = 6; k >= 0; k--) begin
+      word_mod3 = (word_mod3 == 2'd0) ? {1'b0, beat_addr[k]} :
+                  (word_mod3 == 2'd1) ? (beat_addr[k] ? 2'd0 : 2'd2) :
+                                        (beat_addr[k] ? 2'd2 : 2'd1);
+    end
+  end
+
+  assign field_word = (beat_addr[6:0] >= 7'd33) && (beat_addr[6:0] <= 7'd98);
+  assign odd_line = (word_mod3 == 2'd2) || ((word_mod3 == 2'd1) && beat_bank[0]);
+  assign parity_swap = ~beat_bank[2] & field_word & odd_line;
+  assign stored_bank = {beat_bank[2], beat_bank[1] ^ parity_swap, beat_bank[0]};
+
+  // write queue entries, one gated clock each
+  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue
+    kfme_clock_gate gate (
+      .clk     (clk),
+      .en      (queue_load & queue_target[i]),
+      .test_en (test_en),
+      .gclk    (queue_clock[i])
+    );
+
+    logic [63:0] data;
+    logic [6:0]  word;
+    logic [5:0]  bank;
+    logic        half;
+
+    always_ff @(posedge queue_clock[i]) begin
+      data <= beat_data;
+      word <= beat_addr[6:0];
+      bank <= 6'(1) << stored_bank;
+      half <= beat_slot;
+    end
+
+    assign queue_half[i] = half;
+    assign queue_writable[i] = queue_valid[i] & ~|(bank & bank_busy);
+    assign selected_bank[i] = {6{queue_select[i]}} & bank;
+    assign selected_word[i] = {7{queue_select[i]}} & word;
+    assign selected_data[i] = {64{queue_select[i]}} & data;
+  end
+
+  // oldest writable entry
+  // Two beats to the same word must reach the bank in arrival order, so that
+  // the later value stays. Both wait on the same bank, so taking the oldest
+  // writable entry keeps that order. Each pair of entries i < j has one age
+  // bit, set when entry i was loaded before entry j.
+  function automatic int age_index(int i, int j);
+    return i * QUEUE_DEPTH - i * (i + 1) / 2 + j - i - 1;
+  endfunction
+
+  always_comb begin
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      logic blocked;
+      blocked = 1'b0;
+      for (int j = 0; j < i; j++) begin
+        blocked = blocked | (queue_writable[j] & earlier[age_index(j, i)]);
+      end
+      for (int j = i + 1; j < QUEUE_DEPTH; j++) begin
+        blocked = blocked | (queue_writable[j] & ~earlier[age_index(i, j)]);
+      end
+      queue_select[i] = queue_writable[i] & ~blocked;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      for (int j = i + 1; j < QUEUE_DEPTH; j++) begin
+        if (queue_load & queue_target[i]) begin
+          earlier[age_index(i, j)] <= 1'b0;
+        end else if (queue_load & queue_target[j]) begin
+          earlier[age_index(i, j)] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // write request to the reference store
-  kfme_clock_gate output_gate (
-    .clk     (clk),
-    .en      (output_load),
-    .test_en (test_en),
-    .gclk    (output_clock)
-  );
-
-  always_ff @(posedge output_clock) begin
-    fill_half <= beat_slot;
-    fill_bank <= beat_bank;
-    fill_word <= beat_addr[6:0];
-    fill_data <= beat_data;
+  always_comb begin
+    fill_half = 1'b0;
+    fill_bank_select = 6'd0;
+    fill_word = 7'd0;
+    fill_data = 64'd0;
+    for (int i = 0; i < QUEUE_DEPTH; i++) begin
+      fill_half = fill_half | (queue_select[i] & queue_half[i]);
+      fill_bank_select = fill_bank_select | selected_bank[i];
+      fill_word = fill_word | selected_word[i];
+      fill_data = fill_data | selected_data[i];
+    end
+  end
+
+  assign fill_valid = |queue_select;
+
+  // next free entry
+  // The next target is taken from the entries held before this cycle's
+  // write, which keeps the bank read enables out of it. An entry freed by a
+  // write is offered one cycle later.
+  assign queue_occupied = queue_valid | (queue_target & {QUEUE_DEPTH{queue_load}});
+
+  always_comb begin
+    queue_target_next = '0;
+    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
+      if (!queue_occupied[i]) begin
+        queue_target_next = '0;
+        queue_target_next[i] = 1'b1;
+      end
+    end
   end
 
+  assign queue_space = |queue_target;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fill_valid <= 1'b0;
-      fill_done <= 1'b0;
+      queue_valid <= '0;
+      queue_target <= QUEUE_DEPTH'(1);
+    end else if (flush) begin
+      queue_valid <= '0;
+      queue_target <= QUEUE_DEPTH'(1);
     end else begin
-      if (flush) begin
-        fill_valid <= 1'b0;
-        fill_done <= 1'b0;
-      end else if (output_free) begin
-        fill_valid <= output_load;
-        fill_done <= output_load & beat_last & fill_complete;
-      end
+      queue_valid <= queue_occupied & ~queue_select;
+      queue_target <= queue_target_next;
     end
   end
 
-  assign half_ready = fill_valid & fill_ready & fill_done;
+  // half completion
+  always_comb begin
+    for (int s = 0; s < 2; s++) begin
+      half_pending[s] = |(queue_valid & (s == 1 ? queue_half : ~queue_half));
+      half_ready[s] = fill_checked[s] & ~half_pending[s];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_checked <= 2'b00;
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        if (flush || half_ready[s]) begin
+          fill_checked[s] <= 1'b0;
+        end else if (fill_end && fill_complete && beat_slot == 1'(s)) begin
+          fill_checked[s] <= 1'b1;
+        end
+      end
+    end
+  end
 
   // half queue
   always_comb begin
@@ -277,8 +426,10 @@
     if (drop) begin
       slot_settled[oldest_slot] = FREE;
     end
-    if (half_ready) begin
-      slot_settled[fill_half] = READY;
+    for (int s = 0; s < 2; s++) begin
+      if (half_ready[s]) begin
+        slot_settled[s] = READY;
+      end
     end
     if (fill_end & ~fill_complete) begin
       slot_settled[beat_slot] = FREE;
diff -ruN a/rtl/kfme_luma_interp.sv b/rtl/kfme_luma_interp.sv
--- a/rtl/kfme_luma_interp.sv	2026-12-30 01:38:03.218649442 +0000
+++ b/rtl/kfme_luma_interp.sv	2026-12-30 01:38:03.223778738 +0000
@@ -151,6 +151,10 @@
 
   assign reader = plan_next ? next : own;
 
+  // A field candidate's window line L is at its bank line in its reference
+  // field's parity when L is even and in the other parity when L is odd
+  // (the fill places it so), so a field pass reads the two parities on
+  // alternate lines, as a frame pass does.
   always_comb begin
     parity = 1'b0;
     bank_line = 7'd0;
@@ -164,17 +168,19 @@
         bank_line = {3'd0, plan_line[4:1]} + 7'd11;
       end
       3'd2: begin
+        parity = plan_line[0];
         bank_line = {2'd0, plan_line} + 7'd22;
       end
       3'd3: begin
-        parity = 1'b1;
+        parity = ~plan_line[0];
         bank_line = {2'd0, plan_line} + 7'd22;
       end
       3'd4: begin
-        parity = 1'b1;
+        parity = ~plan_line[0];
         bank_line = {2'd0, plan_line} + 7'd44;
       end
       default: begin
+        parity = plan_line[0];
         bank_line = {2'd0, plan_line} + 7'd44;
       end
     endcase
diff -ruN a/rtl/kfme_ref_store.sv b/rtl/kfme_ref_store.sv
--- a/rtl/kfme_ref_store.sv	2026-12-30 01:38:03.218594359 +0000
+++ b/rtl/kfme_ref_store.sv	2026-12-30 01:38:03.223660927 +0000
@@ -1,6 +1,6 @@
 // Reference banks: request registers next to the six 256x64 macros.
-// Reads take a bank ahead of fill writes, and fill_ready tells the fill unit
-// whether its bank is free this cycle.
+// Reads take a bank ahead of fill writes, and bank_busy tells the fill unit
+// which banks are read this cycle.
 module kfme_ref_store (
   input  logic            clk,
   input  logic            rst_n,
@@ -16,10 +16,10 @@
 
   input  logic            fill_valid,
   input  logic            fill_half,
-  input  logic [2:0]      fill_bank,
+  input  logic [5:0]      fill_bank_select,
   input  logic [6:0]      fill_word,
   input  logic [63:0]     fill_data,
-  output logic            fill_ready,
+  output logic [5:0]      bank_busy,
 
   input  logic            test_sel,
   input  logic [5:0]      test_en,
@@ -31,15 +31,13 @@
 
   logic [5:0]     read_en;
   logic [6*7-1:0] read_addr;
-  logic [7:0]     bank_busy;
   logic [63:0]    write_data;
 
   // banks 0 to 3 luma, 4 and 5 chroma
   assign read_en = {chroma_rd_en, luma_rd_en};
   assign read_addr = {chroma_rd_addr, luma_rd_addr};
 
-  assign bank_busy = {2'b00, read_en};
-  assign fill_ready = ~bank_busy[fill_bank];
+  assign bank_busy = read_en;
 
   // At most one bank takes a write each cycle, so the banks share one data
   // register. It follows fill_data every cycle and is only used by a write.
@@ -53,7 +51,7 @@
     logic        request_we;
     logic [7:0]  request_addr;
 
-    assign write = fill_valid & (fill_bank == 3'(k)) & ~read_en[k];
+    assign write = fill_valid & fill_bank_select[k] & ~read_en[k];
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
diff -ruN a/rtl/kfme_seq.sv b/rtl/kfme_seq.sv
--- a/rtl/kfme_seq.sv	2026-12-30 01:38:03.218854747 +0000
+++ b/rtl/kfme_seq.sv	2026-12-30 01:38:03.223713405 +0000
@@ -3,7 +3,8 @@
 // their numbers match, dropping the older of the two when they do not. A pair
 // issues the twelve luma passes in the fixed order, each as early as it may go,
 // then the four chroma rounds, and holds its slots until the last result beat
-// has left. Entry to SRAM test mode waits for the block to be idle.
+// has left. Entry to SRAM test mode waits for the block to be idle and for
+// both beat buffers to empty through their checks, then flushes the slots.
 module kfme_seq (
   input  logic               clk,
   input  logic               rst_n,
@@ -32,6 +33,9 @@
   input  logic [1:0]         north_flush_count,
   input  logic               north_malformed,
 
+  input  logic               west_pending,
+  input  logic               north_pending,
+
   output logic               accept_en,
   output logic               read_slot,
   output logic               read_half,
@@ -76,7 +80,8 @@
     PAIR_SETTLE,
     PAIR_RUN,
     PAIR_FLUSH,
-    PAIR_TEST
+    PAIR_TEST,
+    PAIR_DRAIN
   } pair_state_t;
 
   pair_state_t       pair_state;
@@ -112,7 +117,7 @@
     return sum[16] ? 16'hFFFF : sum[15:0];
   endfunction
 
-  assign accept_en = cfg_landed & ~test_req & ~test_grant;
+  assign accept_en = cfg_landed & ~test_req & ~test_grant & (pair_state != PAIR_DRAIN);
   assign test_active = test_grant;
 
   // pairing
@@ -146,9 +151,7 @@
       case (pair_state)
         PAIR_IDLE: begin
           if (test_req) begin
-            pair_state <= PAIR_FLUSH;
-            west_flush <= 1'b1;
-            north_flush <= 1'b1;
+            pair_state <= PAIR_DRAIN;
           end else if (start) begin
             pair_state <= PAIR_RUN;
             west_take <= 1'b1;
@@ -167,6 +170,16 @@
             north_release <= 1'b1;
           end
         end
+        // No beat is taken after the edge that enters this state, so once both
+        // buffers are empty every beat taken has passed its packet or fill
+        // check. A malformed input is then counted as a drop and not flushed.
+        PAIR_DRAIN: begin
+          if (!west_pending && !north_pending) begin
+            pair_state <= PAIR_FLUSH;
+            west_flush <= 1'b1;
+            north_flush <= 1'b1;
+          end
+        end
         PAIR_FLUSH: begin
           pair_state <= PAIR_TEST;
           test_grant <= 1'b1;
diff -ruN a/rtl/kfme_west.sv b/rtl/kfme_west.sv
--- a/rtl/kfme_west.sv	2026-12-30 01:38:03.218414853 +0000
+++ b/rtl/kfme_west.sv	2026-12-30 01:38:03.223976578 +0000
@@ -22,6 +22,7 @@
   output logic [31:0]      src_wr_data,
 
   output logic             malformed,
+  output logic             beat_pending,
 
   output logic             head_valid,
   output logic             head_slot,
@@ -174,6 +175,8 @@
 
   // beat parser
   assign beat_valid = buffer_count != 2'd0;
+  assign beat_pending = beat_valid;
+
   // data select, one pointer copy for each 16 bits
   for (genvar q = 0; q < 4; q++) begin : beat_quarter
     assign beat_data[q*16 +: 16] = data_pointer[q] ? entry[1].data[q*16 +: 16] : entry[0].data[q*16 +: 16];
