diff -ruN a/tb/kfme_tb.sv b/tb/kfme_tb.sv
--- a/tb/kfme_tb.sv	2026-12-30 01:38:03.219284251 +0000
+++ b/tb/kfme_tb.sv	2026-12-30 01:38:03.225090905 +0000
@@ -1213,10 +1213,20 @@
 
     case (test_name)
       "workload": test_workload();
-      "stalls": test_stalls();
+      // The fill order and test-mode drop parts ride in existing runs, since
+      // sign-off takes at most 12; each can also run alone.
+      "stalls": begin
+        test_stalls();
+        restart_block();
+        test_fill_order();
+      end
       "resets": test_resets();
       "config": test_config();
-      "memtest": test_memtest();
+      "memtest": begin
+        test_memtest();
+        restart_block();
+        test_test_drops();
+      end
       "malformed": test_malformed();
       "r5": test_set("r5_predictor");
       "r10": test_set("r10_chroma");
@@ -1224,6 +1234,8 @@
       "review": test_review();
       "crossing": test_crossing();
       "testmode": test_testmode();
+      "fill_order": test_fill_order();
+      "test_drops": test_test_drops();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2126,6 +2138,22 @@
     return (c == 2 || c == 3 ? 40 : 80) + 20 * k + 2 * line + w;
   endfunction
 
+  // Where the block stores each window word (plan, Reference store): a
+  // field candidate's luma window line L at its bank line and word, in the
+  // other parity when L is odd; every other word at its address. The SRAM
+  // test port reads the stored words, so a read back expects at each stored
+  // word the fill's word from its address.
+  bit stored_used [0:5][0:127];
+  int stored_bank_of [0:5][0:127];
+  int stored_word_of [0:5][0:127];
+
+  function automatic int stored_bank_word(int c, int chroma, int k, int line, int w, output int bank);
+    int word;
+    word = layout_bank_word(c, chroma, k, line, w, bank);
+    if (!chroma && c >= 2 && line % 2 == 1) bank = bank ^ 2;
+    return word;
+  endfunction
+
   // Checks a fill against the layout and returns its words by bank and word.
   task automatic fill_image(int c, output logic [63:0] image [0:5][0:127]);
     int hits [0:5][0:127];
@@ -2133,6 +2161,7 @@
       for (int w = 0; w < 128; w++) begin
         hits[b][w] = 0;
         layout_used[b][w] = 0;
+        stored_used[b][w] = 0;
         image[b][w] = '0;
       end
     for (int i = 1; i < NORTH_BEATS; i++) begin
@@ -2149,8 +2178,16 @@
         for (int w = 0; w < 3; w++) begin
           int bank;
           int word;
+          int place_bank;
+          int place_word;
           word = layout_bank_word(cand, 0, 0, line, w, bank);
           layout_used[bank][word] = 1;
+          place_word = stored_bank_word(cand, 0, 0, line, w, place_bank);
+          if (stored_used[place_bank][place_word])
+            fail($sformatf("bench error: two luma words stored at bank %0d word %0d", place_bank, place_word));
+          stored_used[place_bank][place_word] = 1;
+          stored_bank_of[place_bank][place_word] = bank;
+          stored_word_of[place_bank][place_word] = word;
           if (w == 2 && image[bank][word][63:48] != 16'h0)
             fail($sformatf("luma window word 2 of candidate %0d line %0d has pixels 22 and 23 set", cand, line));
         end
@@ -2164,6 +2201,12 @@
           word1 = layout_bank_word(cand, 1, k, line, 1, bank1);
           layout_used[bank0][word0] = 1;
           layout_used[bank1][word1] = 1;
+          stored_used[bank0][word0] = 1;
+          stored_used[bank1][word1] = 1;
+          stored_bank_of[bank0][word0] = bank0;
+          stored_word_of[bank0][word0] = word0;
+          stored_bank_of[bank1][word1] = bank1;
+          stored_word_of[bank1][word1] = word1;
           if (image[bank0][word0][63:16] != image[bank1][word1][47:0])
             fail($sformatf("chroma words of candidate %0d line %0d do not overlap by six samples", cand, line));
         end
@@ -2323,10 +2366,10 @@
     for (int half = 0; half < 2; half++)
       for (int b = 0; b < reference_banks; b++)
         for (int w = 0; w < 128; w++)
-          if (layout_used[b][w]) begin
+          if (stored_used[b][w]) begin
             sels.push_back(b);
             addresses.push_back(128 * half + w);
-            expected_words.push_back(image[b][w]);
+            expected_words.push_back(image[stored_bank_of[b][w]][stored_word_of[b][w]]);
           end
     sels.push_back(7);
     addresses.push_back(255);
@@ -2845,4 +2888,500 @@
     wait_results();
     check_counters("functional mode after test mode");
   endtask
+
+  // Fill order. Data beats may come in any order, so a fill that keeps to
+  // the banks being read must still fit in a pair's 1,080 cycles.
+  localparam int PASS_CYCLES = 64;
+  localparam int LUMA_CYCLES = 12 * PASS_CYCLES;
+  localparam int CHROMA_END = LUMA_CYCLES + 4 * 36;
+  localparam int SLOT_LAST_BEAT = 1060;
+  localparam int PERIOD_PAIRS = 7;
+
+  // No port shows a pair start, and the bench may not look inside. A pair
+  // may start once the previous result has left and both of its inputs are
+  // complete, and we take it to start START_EDGES edges after the last of
+  // these, as release 1.1 does. An error here only shifts the order, which
+  // stays legal. On release 1.1, values of -2, 0 to 6, 8 and 11 all gave
+  // 1,133 to 1,155 cycles a pair.
+  localparam int START_EDGES = 3;
+
+  typedef enum int {EVEN_BANKS, ODD_BANKS, CHROMA_BANKS, CHROMA_EVEN, CHROMA_ODD, NEXT_WORD, ANY_WORD} bank_group_t;
+
+  // fill orders: layout order, the banks read in the cycle of each offer,
+  // and the banks read held for whole passes (below)
+  typedef enum int {ORDER_LAYOUT, ORDER_FOLLOW, ORDER_HOLD} fill_order_t;
+
+  // banks read in cycle t of a pair
+  function automatic bank_group_t read_banks(longint t);
+    if (t < 0 || t >= CHROMA_END) return NEXT_WORD;
+    if (t >= LUMA_CYCLES) return CHROMA_BANKS;
+    case (t / PASS_CYCLES)
+      0, 1, 2, 4: return (t % 2 == 0) ? ODD_BANKS : EVEN_BANKS;
+      3, 6, 9, 11: return EVEN_BANKS;
+      default: return ODD_BANKS;
+    endcase
+  endfunction
+
+  int fill_even [$];
+  int fill_odd [$];
+  int fill_chroma [$];
+  int fill_chroma_even [$];
+  int fill_chroma_odd [$];
+  int fill_any [$];
+  int fill_left [0:5];
+  int fill_beat_bank [NORTH_BEATS];
+  int hold_pass = -1;
+  bank_group_t hold_frame_group = EVEN_BANKS;
+  bank_group_t hold_chroma_group = CHROMA_EVEN;
+  bit hold_chroma_chosen = 0;
+
+  // The order that holds to the banks being read: in an even-field pass
+  // (H2, Q2, H5, Q5) a word of bank 0 or 1, in an odd-field pass (H3, Q3,
+  // H4, Q4) of bank 2 or 3, in a frame pass of the luma parity with more
+  // words left as the pass begins, in the frame chroma rounds of the chroma
+  // bank with more words left as they begin, in the field chroma rounds of
+  // bank 4 or 5, else any word left at random. With the interface's layout
+  // stored as it is named, it keeps a queue full of words for the banks
+  // being read.
+  function automatic bank_group_t hold_banks(longint t);
+    int pass;
+    if (t < 0 || t >= CHROMA_END) return ANY_WORD;
+    if (t >= LUMA_CYCLES + 72) return CHROMA_BANKS;
+    if (t >= LUMA_CYCLES) begin
+      if (!hold_chroma_chosen) begin
+        hold_chroma_chosen = 1;
+        hold_chroma_group = fill_left[4] >= fill_left[5] ? CHROMA_EVEN : CHROMA_ODD;
+      end
+      return hold_chroma_group;
+    end
+    pass = int'(t / PASS_CYCLES);
+    case (pass)
+      3, 6, 9, 11: return EVEN_BANKS;
+      5, 7, 8, 10: return ODD_BANKS;
+      default: begin
+        if (pass != hold_pass) begin
+          hold_pass = pass;
+          hold_frame_group = fill_left[0] + fill_left[1] >= fill_left[2] + fill_left[3] ? EVEN_BANKS : ODD_BANKS;
+        end
+        return hold_frame_group;
+      end
+    endcase
+  endfunction
+  bit fill_sent [NORTH_BEATS];
+  bit fill_full_rate = 0;
+  longint fill_head_edge = 0;
+  longint scoring_start = -1_000_000;
+
+  // Takes the first beat not yet sent from the group, else from the whole
+  // fill: the first one, or for ANY_WORD and in the hold order one at random.
+  function automatic int take_fill_beat(bank_group_t group, bit at_random);
+    int beat;
+    while (fill_even.size() > 0 && fill_sent[fill_even[0]]) void'(fill_even.pop_front());
+    while (fill_odd.size() > 0 && fill_sent[fill_odd[0]]) void'(fill_odd.pop_front());
+    while (fill_chroma.size() > 0 && fill_sent[fill_chroma[0]]) void'(fill_chroma.pop_front());
+    while (fill_chroma_even.size() > 0 && fill_sent[fill_chroma_even[0]]) void'(fill_chroma_even.pop_front());
+    while (fill_chroma_odd.size() > 0 && fill_sent[fill_chroma_odd[0]]) void'(fill_chroma_odd.pop_front());
+    while (fill_sent[fill_any[0]]) void'(fill_any.pop_front());
+    if (group == EVEN_BANKS && fill_even.size() > 0) beat = fill_even[0];
+    else if (group == ODD_BANKS && fill_odd.size() > 0) beat = fill_odd[0];
+    else if (group == CHROMA_BANKS && fill_chroma.size() > 0) beat = fill_chroma[0];
+    else if (group == CHROMA_EVEN && fill_chroma_even.size() > 0) beat = fill_chroma_even[0];
+    else if (group == CHROMA_ODD && fill_chroma_odd.size() > 0) beat = fill_chroma_odd[0];
+    else if (at_random) begin
+      int unsent [$];
+      foreach (fill_any[i]) if (!fill_sent[fill_any[i]]) unsent.push_back(fill_any[i]);
+      beat = unsent[$urandom_range(unsent.size() - 1)];
+    end else beat = fill_any[0];
+    fill_sent[beat] = 1'b1;
+    fill_left[fill_beat_bank[beat]]--;
+    return beat;
+  endfunction
+
+  always @(posedge clk)
+    if (fill_full_rate && !n_valid) fail("bench error: a fill beat was not offered at full rate");
+
+  // Offers a fill from edge first_edge at full rate, its last beat not before
+  // edge last_edge. Each data beat is picked once the one before it has
+  // moved: in layout order, from the banks that the pair being scored reads
+  // in the cycle of the offer, or from the banks that it reads in the pass
+  // of the offer (hold_banks).
+  task automatic send_fill_ordered(int c, logic [15:0] number, fill_order_t order, longint first_edge,
+                                   longint last_edge, output longint body_edge);
+    north_beats_t beats;
+    north_beats_t one;
+    beats = north_packet(c, number);
+    fill_even.delete();
+    fill_odd.delete();
+    fill_chroma.delete();
+    fill_chroma_even.delete();
+    fill_chroma_odd.delete();
+    fill_any.delete();
+    foreach (fill_left[b]) fill_left[b] = 0;
+    hold_pass = -1;
+    hold_chroma_chosen = 0;
+    for (int b = 1; b < NORTH_BEATS; b++) begin
+      beats[b][74] = 1'b0;
+      fill_sent[b] = 1'b0;
+      fill_any.push_back(b);
+      fill_beat_bank[b] = int'(beats[b][73:71]);
+      fill_left[beats[b][73:71]]++;
+      case (beats[b][73:71])
+        3'd0, 3'd1: fill_even.push_back(b);
+        3'd2, 3'd3: fill_odd.push_back(b);
+        3'd4: begin
+          fill_chroma.push_back(b);
+          fill_chroma_even.push_back(b);
+        end
+        default: begin
+          fill_chroma.push_back(b);
+          fill_chroma_odd.push_back(b);
+        end
+      endcase
+    end
+
+    one.push_back(beats[0]);
+    drive_north(one, 0, 0, first_edge);
+    fill_head_edge = cycle;
+    fill_full_rate = 1'b1;
+    for (int i = 1; i < NORTH_BEATS; i++) begin
+      bank_group_t group;
+      case (order)
+        ORDER_FOLLOW: group = read_banks(cycle + 1 - scoring_start);
+        ORDER_HOLD: group = hold_banks(cycle + 1 - scoring_start);
+        default: group = NEXT_WORD;
+      endcase
+      one[0] = beats[take_fill_beat(group, order == ORDER_HOLD)];
+      if (i < NORTH_BEATS - 1) begin
+        drive_north(one, 0, 0);
+      end else begin
+        body_edge = cycle;
+        fill_full_rate = 1'b0;
+        one[0][74] = 1'b1;
+        drive_north(one, 0, 0, last_edge);
+      end
+    end
+  endtask
+
+  // pair bookkeeping by edge
+  longint order_west_last [$];
+  longint order_north_last [$];
+  longint order_result [$];
+  longint order_start [$];
+  bit order_done = 0;
+
+  task automatic order_reset(int pairs);
+    order_west_last.delete();
+    order_north_last.delete();
+    order_result.delete();
+    order_start.delete();
+    for (int k = 0; k < pairs; k++) begin
+      order_west_last.push_back(0);
+      order_north_last.push_back(0);
+      order_result.push_back(0);
+      order_start.push_back(0);
+    end
+    order_done = 0;
+    scoring_start = -1_000_000;
+  endtask
+
+  // result edges and estimated pair starts
+  task automatic track_pairs(int pairs, int results_before);
+    fork
+      for (int k = 0; k < pairs; k++) begin
+        wait (results_total > results_before + k || order_done);
+        if (!order_done) order_result[k] = cycle;
+      end
+      for (int k = 0; k < pairs; k++) begin
+        longint possible;
+        wait ((order_west_last[k] > 0 && order_north_last[k] > 0 && (k == 0 || order_result[k-1] > 0)) || order_done);
+        if (!order_done) begin
+          possible = order_west_last[k] > order_north_last[k] ? order_west_last[k] : order_north_last[k];
+          if (k > 0 && order_result[k-1] > possible) possible = order_result[k-1];
+          order_start[k] = possible + START_EDGES;
+          scoring_start = order_start[k];
+        end
+      end
+    join
+  endtask
+
+  // Pairs back to back, each fill started offset cycles after the pair
+  // before it, or 0 and 20 in turn for a negative offset. Gives the mean
+  // period of the last seven results.
+  task automatic fill_order_stream(int cases [$], fill_order_t order, int offset, output real period);
+    int pairs;
+    int results_before;
+    logic [15:0] numbers [$];
+    longint fill_cycles [$];
+    string figures;
+    pairs = cases.size();
+    results_before = results_total;
+    order_reset(pairs);
+    foreach (cases[k]) numbers.push_back(take_number());
+    fork
+      begin
+        fork
+          for (int k = 0; k < pairs; k++) begin
+            send_west(west_packet(cases[k], numbers[k]));
+            order_west_last[k] = west_last_cycle;
+          end
+          for (int k = 0; k < pairs; k++) begin
+            longint first_edge;
+            longint body_edge;
+            first_edge = 0;
+            if (k > 0) begin
+              wait (order_start[k-1] > 0);
+              first_edge = order_start[k-1] + (offset >= 0 ? offset : (k % 2 == 1) ? 0 : 20);
+            end
+            send_fill_ordered(cases[k], numbers[k], order, first_edge, 0, body_edge);
+            order_north_last[k] = north_last_cycle;
+            fill_cycles.push_back(north_last_cycle - fill_head_edge + 1);
+          end
+        join
+        wait_results();
+        order_done = 1;
+      end
+      track_pairs(pairs, results_before);
+    join
+
+    if (results_total - results_before != pairs)
+      fail($sformatf("%0d results for %0d pairs", results_total - results_before, pairs));
+    period = real'(order_result[pairs - 1] - order_result[pairs - 1 - PERIOD_PAIRS]) / PERIOD_PAIRS;
+    figures = "";
+    foreach (fill_cycles[k]) figures = {figures, $sformatf(" %0d", fill_cycles[k])};
+    note($sformatf("cycles of each fill:%s", figures));
+    figures = "";
+    for (int k = 1; k < pairs; k++) figures = {figures, $sformatf(" %0d", order_result[k] - order_result[k-1])};
+    note($sformatf("cycles between results:%s", figures));
+  endtask
+
+  // Fixed slots of 1,080 cycles. Each slot offers its packet and fill from
+  // its start and holds both last beats to cycle 1,060 of the slot.
+  task automatic fill_order_slots(int cases [$], fill_order_t order, output longint worst_body);
+    int pairs;
+    int results_before;
+    longint base;
+    longint west_body [$];
+    longint north_body [$];
+    logic [15:0] numbers [$];
+    pairs = cases.size();
+    results_before = results_total;
+    order_reset(pairs);
+    foreach (cases[k]) begin
+      numbers.push_back(take_number());
+      west_body.push_back(0);
+      north_body.push_back(0);
+    end
+    measure_latency = 1;
+    worst_latency = 0;
+    base = cycle + 2;
+    fork
+      begin
+        fork
+          for (int s = 0; s < pairs; s++) begin
+            west_beats_t beats;
+            longint slot_start;
+            slot_start = base + s * SLOT_CYCLES;
+            beats = west_packet(cases[s], numbers[s]);
+            drive_west(beats, 0, WEST_BEATS - 2, slot_start);
+            west_body[s] = cycle;
+            drive_west(beats, WEST_BEATS - 1, WEST_BEATS - 1, slot_start + SLOT_LAST_BEAT);
+            order_west_last[s] = west_last_cycle;
+          end
+          for (int s = 0; s < pairs; s++) begin
+            longint slot_start;
+            longint body_edge;
+            slot_start = base + s * SLOT_CYCLES;
+            send_fill_ordered(cases[s], numbers[s], order, slot_start, slot_start + SLOT_LAST_BEAT, body_edge);
+            north_body[s] = body_edge;
+            order_north_last[s] = north_last_cycle;
+          end
+        join
+        wait_results();
+        order_done = 1;
+      end
+      track_pairs(pairs, results_before);
+    join
+    measure_latency = 0;
+
+    if (results_total - results_before != pairs)
+      fail($sformatf("%0d results for %0d pairs", results_total - results_before, pairs));
+    worst_body = 0;
+    for (int s = 0; s < pairs; s++) begin
+      longint slot_start;
+      longint body;
+      slot_start = base + s * SLOT_CYCLES;
+      body = (west_body[s] > north_body[s] ? west_body[s] : north_body[s]) - slot_start + 1;
+      if (body > worst_body) worst_body = body;
+      note($sformatf("slot %0d: inputs but their last beats took %0d cycles, last beats at cycles %0d and %0d",
+                     s, body, order_west_last[s] - slot_start, order_north_last[s] - slot_start));
+      if (body > SLOT_LAST_BEAT)
+        fail($sformatf("slot %0d: inputs but their last beats took %0d cycles, over %0d", s, body, SLOT_LAST_BEAT));
+      if (order_west_last[s] != slot_start + SLOT_LAST_BEAT || order_north_last[s] != slot_start + SLOT_LAST_BEAT)
+        fail($sformatf("slot %0d overran: last beats at cycles %0d and %0d of the slot, not %0d", s,
+                       order_west_last[s] - slot_start, order_north_last[s] - slot_start, SLOT_LAST_BEAT));
+    end
+    if (worst_latency > SLOT_CYCLES)
+      fail($sformatf("worst pair took %0d cycles from its last input beat, over %0d", worst_latency, SLOT_CYCLES));
+  endtask
+
+  // A test that follows another in the same run starts from both resets,
+  // with the stream settings back at their defaults.
+  task automatic restart_block();
+    west_gap_pct = 0;
+    west_gap_max = 1;
+    north_gap_pct = 0;
+    north_gap_max = 1;
+    east_ready_pct = 100;
+    pulse_resets(1, 1);
+    repeat (SETTLE_PCLK) @(posedge pclk);
+    apb_expect(ADDR_STATE, 32'h1);
+  endtask
+
+  task automatic test_fill_order();
+    int first;
+    int count;
+    int cases [$];
+    real period;
+    longint body;
+    find_set("workload", first, count);
+    if (count < 16) begin
+      fail("the workload set has fewer than 16 pairs");
+      return;
+    end
+    initial_reset();
+
+    // layout order as the control, then the order that follows the banks
+    note("ten pairs back to back, fills in layout order");
+    for (int p = 0; p < 10; p++) cases.push_back(first + p);
+    fill_order_stream(cases, ORDER_LAYOUT, -1, period);
+    $display("FIGURE fill_period_layout %0.1f", period);
+    if (period > SLOT_CYCLES)
+      fail($sformatf("layout order: one pair every %0.1f cycles, over %0d", period, SLOT_CYCLES));
+
+    note("ten pairs back to back, fills following the banks being read");
+    cases.delete();
+    for (int p = 6; p < 16; p++) cases.push_back(first + p);
+    fill_order_stream(cases, ORDER_FOLLOW, -1, period);
+    $display("FIGURE fill_period_banks %0.1f", period);
+    if (period > SLOT_CYCLES)
+      fail($sformatf("bank order: one pair every %0.1f cycles, over %0d", period, SLOT_CYCLES));
+
+    // the order that holds to the banks being read for whole passes, with
+    // each fill 0, 20 and 40 cycles after the pair before it
+    for (int offset = 0; offset <= 40; offset += 20) begin
+      note($sformatf("ten pairs back to back, fills holding to the banks being read, %0d cycles after the pair", offset));
+      cases.delete();
+      for (int p = 0; p < 10; p++) cases.push_back(first + p);
+      fill_order_stream(cases, ORDER_HOLD, offset, period);
+      $display("FIGURE fill_period_hold_%0d %0.1f", offset, period);
+      if (period > SLOT_CYCLES)
+        fail($sformatf("hold order at %0d: one pair every %0.1f cycles, over %0d", offset, period, SLOT_CYCLES));
+    end
+
+    note("fixed slots, fills in layout order");
+    cases = '{first, first + 1, first + 2};
+    fill_order_slots(cases, ORDER_LAYOUT, body);
+    note($sformatf("layout order: inputs but their last beats took at most %0d cycles of a slot", body));
+
+    note("fixed slots, fills following the banks being read");
+    cases = '{first + 3, first + 4, first + 5, first + 6};
+    fill_order_slots(cases, ORDER_FOLLOW, body);
+    $display("FIGURE fill_slot_inputs %0d", body);
+
+    note("fixed slots, fills holding to the banks being read");
+    cases = '{first + 7, first + 8, first + 9, first + 10};
+    fill_order_slots(cases, ORDER_HOLD, body);
+    $display("FIGURE fill_slot_inputs_hold %0d", body);
+    check_counters("fill_order");
+  endtask
+
+  // SRAM test mode asked for as an input ends. Edge k is the first to sample
+  // mt_en high, and the last beat of the input moves at edge k + offset.
+  task automatic test_entry_case(int c, bit north_side, bit well_formed, int offset);
+    string edges [3] = '{"k - 1", "k", "k + 1"};
+    string form;
+    string input_name;
+    string what;
+    logic [15:0] number;
+    west_beats_t west;
+    north_beats_t north;
+    longint last_edge;
+    longint mt_edge;
+    longint moved_edge;
+    form = well_formed ? "well-formed" : "malformed";
+    input_name = north_side ? "fill" : "west packet";
+    what = $sformatf("%s %s ending at edge %s", form, input_name, edges[offset + 1]);
+    note(what);
+    number = take_number();
+    if (north_side) begin
+      north = north_packet(c, number);
+      if (!well_formed) north[0][73:64] = 10'd0;
+      drive_north(north, 0, NORTH_BEATS - 2);
+    end else begin
+      west = west_packet(c, number);
+      if (!well_formed) west[0][63:48] = 16'h0;
+      drive_west(west, 0, WEST_BEATS - 2);
+    end
+
+    // two idle cycles, then the last beat
+    last_edge = cycle + 3;
+    mt_edge = last_edge - offset;
+    fork
+      if (north_side) drive_north(north, NORTH_BEATS - 1, NORTH_BEATS - 1, last_edge);
+      else drive_west(west, WEST_BEATS - 1, WEST_BEATS - 1, last_edge);
+      begin
+        do @(negedge clk); while (cycle + 1 < mt_edge);
+        mt_en = 1'b1;
+        wait_mt_ready();
+
+        // The port may close from edge k + 1 on. The beat then moves after
+        // the test and ends an input that the test cut.
+        moved_edge = north_side ? north_last_cycle : west_last_cycle;
+        if (moved_edge != last_edge) begin
+          if (offset > 0) note("the port closed at edge k + 1, so the last beat ends an input that the test cut");
+          else fail($sformatf("%s: the last beat did not move at edge %0d", what, last_edge));
+        end
+        ledger_test_entry();
+        repeat (4) @(posedge clk);
+        @(negedge clk);
+        mt_en = 1'b0;
+      end
+    join
+    repeat (4) @(posedge clk);
+
+    // A one-beat input after the test is an input of its own, not a tail.
+    if (north_side) begin
+      north_beats_t one;
+      one.push_back({1'b1, FILL_HEADER, 48'h0, number});
+      send_north(one);
+    end else begin
+      west_beats_t one;
+      one.push_back({1'b1, HEADER_CODE, 32'h0, number});
+      send_west(one);
+    end
+    send_pair(c, take_number());
+    wait_results();
+    check_counters(what);
+  endtask
+
+  task automatic test_test_drops();
+    int first;
+    int count;
+    int index;
+    find_set("workload", first, count);
+    initial_reset();
+    index = 0;
+    for (int north_side = 0; north_side < 2; north_side++)
+      for (int well_formed = 0; well_formed < 2; well_formed++)
+        for (int offset = well_formed ? 0 : -1; offset <= 1; offset++) begin
+          // Each case starts from rst_n, so a miscount shows in its own case only.
+          if (index > 0) begin
+            pulse_resets(1, 0);
+            repeat (SETTLE_PCLK) @(posedge pclk);
+            apb_expect(ADDR_STATE, 32'h1);
+          end
+          test_entry_case(first + index % count, north_side, well_formed, offset);
+          index++;
+        end
+  endtask
 endmodule
