--- a/tb/kfme_tb.sv
+++ b/tb/kfme_tb.sv
@@ -11,10 +11,13 @@
   localparam logic [9:0] FILL_HEADER = {3'd7, 7'd0};
   localparam logic [31:0] ID_VALUE = 32'h4B464D45;
   localparam logic [7:0] LAMBDA_RESET = 8'h10;
+  localparam logic [31:0] DECISION_RESET = 32'h0;
+  localparam logic [31:0] DECISION_BITS = 32'hFFFF_0003;
   localparam int SLOT_CYCLES = 1080;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_LAMBDA = 12'h004;
+  localparam logic [11:0] ADDR_DECISION = 12'h008;
   localparam logic [11:0] ADDR_PAIRS = 12'h010;
   localparam logic [11:0] ADDR_WEST_DROPS = 12'h014;
   localparam logic [11:0] ADDR_NORTH_DROPS = 12'h018;
@@ -54,6 +57,8 @@
   int presetn_sweep = 12;
   int core_sweep = 30;
   int write_sweep = 12;
+  int decision_presetn_sweep = 6;
+  int decision_core_sweep = 12;
 
   // clocks
   real clk_period = 7.407;
@@ -194,6 +199,7 @@
   logic [74:0] north_pool [0:MAX_PAIRS*NORTH_BEATS-1];
   logic [64:0] east_pool [0:MAX_PAIRS*EAST_BEATS-1];
   logic [7:0] case_lambda [0:MAX_PAIRS-1];
+  logic [31:0] case_decision [0:MAX_PAIRS-1];
   string case_set [0:MAX_PAIRS-1];
   int case_count = 0;
 
@@ -201,10 +207,12 @@
   logic [74:0] north_file [0:MAX_PAIRS*NORTH_BEATS-1];
   logic [64:0] east_file [0:MAX_PAIRS*EAST_BEATS-1];
   logic [8:0] lambda_file [0:MAX_PAIRS-1];
+  logic [32:0] decision_file [0:MAX_PAIRS-1];
   logic [15:0] count_file [0:0];
 
   // Loads one case set and returns the index of its first pair in the pools.
-  task automatic load_set(string set, output int first, output int count);
+  // Only the decision sets carry decision.hex, and the others assume the reset value.
+  task automatic load_set(string set, bit with_decision, output int first, output int count);
     string directory;
     directory = {"tests/cases/", set, "/"};
     first = case_count;
@@ -220,10 +228,15 @@
     for (int i = 0; i < count * NORTH_BEATS; i++) north_file[i] = '0;
     for (int i = 0; i < count * east_beats; i++) east_file[i] = '0;
     for (int i = 0; i < count; i++) lambda_file[i] = 9'h100;
+    for (int i = 0; i < count; i++) decision_file[i] = {1'b0, DECISION_RESET};
     $readmemh({directory, "west.hex"}, west_file);
     $readmemh({directory, "north.hex"}, north_file);
     $readmemh({directory, "east.hex"}, east_file);
     $readmemh({directory, "lambda.hex"}, lambda_file);
+    if (with_decision) begin
+      for (int i = 0; i < count; i++) decision_file[i] = 33'h1_0000_0000;
+      $readmemh({directory, "decision.hex"}, decision_file);
+    end
 
     for (int p = 0; p < count; p++) begin
       int c;
@@ -234,6 +247,10 @@
       for (int b = 0; b < east_beats; b++) east_pool[c*EAST_BEATS + b] = east_file[p*EAST_BEATS + b];
       case_lambda[c] = lambda_file[p][7:0];
       if (lambda_file[p][8]) fail($sformatf("%s pair %0d: no lambda", set, p));
+      case_decision[c] = decision_file[p][31:0];
+      if (decision_file[p][32]) fail($sformatf("%s pair %0d: no DECISION", set, p));
+      if ((decision_file[p][31:0] & ~DECISION_BITS) != 0)
+        fail($sformatf("%s pair %0d: DECISION %h sets bits that read 0", set, p, decision_file[p][31:0]));
       case_set[c] = set;
 
       // Each pair's files must have the fixed beat counts with last where it belongs.
@@ -262,11 +279,12 @@
   int set_size [string];
 
   task automatic load_all_sets();
-    string sets [$] = '{"workload", "lambda_00", "lambda_40", "r5_predictor", "r9_fullwindow", "r10_chroma", "extremes"};
+    string sets [$] = '{"workload", "lambda_00", "lambda_40", "r5_predictor", "r9_fullwindow", "r10_chroma", "extremes",
+                        "decision_bias", "decision_force"};
     foreach (sets[i]) begin
       int first;
       int count;
-      load_set(sets[i], first, count);
+      load_set(sets[i], sets[i].substr(0, 8) == "decision_", first, count);
       set_first[sets[i]] = first;
       set_size[sets[i]] = count;
     end
@@ -277,6 +295,20 @@
     count = set_size[set];
   endfunction
 
+  // Finds a loaded pair by the number that its files give it.
+  function automatic int find_case(logic [15:0] number);
+    for (int c = 0; c < case_count; c++)
+      if (west_pool[c*WEST_BEATS][15:0] == number) return c;
+    fail($sformatf("no case numbered %h in the loaded sets", number));
+    return 0;
+  endfunction
+
+  // A test that tells one case from another proves nothing when both expect the same result.
+  function automatic void expect_differ(int a, int b, string what);
+    if (east_pool[a*EAST_BEATS][63:16] == east_pool[b*EAST_BEATS][63:16])
+      fail($sformatf("%s: cases %0d and %0d expect the same result", what, a, b));
+  endfunction
+
   // stream settings
   int west_gap_pct = 0;
   int west_gap_max = 1;
@@ -475,8 +507,8 @@
 
   function automatic string describe_beat(int beat, logic [63:0] value);
     if (beat == 0)
-      return $sformatf("pair %0d decision %0d top %0d bottom %0d frame sum %0d field sum %0d", value[15:0],
-                       value[16], value[17], value[18], value[40:20], value[61:41]);
+      return $sformatf("pair %0d decision %0d top %0d bottom %0d forced %0d frame sum %0d field sum %0d", value[15:0],
+                       value[16], value[17], value[18], value[19], value[40:20], value[61:41]);
     return $sformatf("x %0d y %0d cost %0d", $signed(value[13:0]), $signed(value[29:16]), value[51:32]);
   endfunction
 
@@ -587,6 +619,8 @@
     if (checks_on && !apb_port_may_change()) fail("an APB output changed between edges of its clock");
 
   // ports closed in reset, before landing and in test mode
+  logic [64:0] east_held = 65'h0;
+  logic east_held_known = 1'b0;
   int rst_low_edges = 0;
   int rst_high_edges = 1000;
   int mt_high_edges = 0;
@@ -619,6 +653,22 @@
       if (mt_low_edges > 1 && mt_ready)
         fail("mt_ready high after mt_en fell");
     end
+
+    // e_data and e_last outside a beat: 0 from rst_n until the first beat, then the last beat
+    if (!rst_n && (test_mode || rst_low_edges > SYNC_EDGES)) begin
+      if (checks_on && {e_last, e_data} !== 65'h0)
+        fail($sformatf("e_last %0d e_data %h while rst_n is asserted", e_last, e_data));
+      east_held = 65'h0;
+      east_held_known = 1'b1;
+    end else if (!rst_n) begin
+      east_held_known = 1'b0;
+    end else if (e_valid) begin
+      east_held = {e_last, e_data};
+    end else if (checks_on && east_held_known && {e_last, e_data} !== east_held) begin
+      fail($sformatf("e_last %0d e_data %h outside a beat, expected %0d and %h", e_last, e_data,
+                     east_held[64], east_held[63:0]));
+      east_held = {e_last, e_data};
+    end
   end
 
   always @(posedge pclk) begin
@@ -811,6 +861,36 @@
   realtime apb_free_time = -1.0;
   realtime presetn_release_time = -1000.0;
   logic [7:0] lambda_now = LAMBDA_RESET;
+  logic [31:0] decision_now = DECISION_RESET;
+
+  // DECISION takes bits 1:0 from byte 0 and FIELD_BIAS from bytes 2 and 3.
+  function automatic logic [31:0] decision_written(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
+    logic [31:0] value;
+    value = old;
+    if (strobe[0]) value[1:0] = data[1:0];
+    if (strobe[2]) value[23:16] = data[23:16];
+    if (strobe[3]) value[31:24] = data[31:24];
+    return value;
+  endfunction
+
+  function automatic void registers_to_reset();
+    lambda_now = LAMBDA_RESET;
+    decision_now = DECISION_RESET;
+  endfunction
+
+  // Read data is registered in the setup phase, so it changes only at the
+  // edge that ends one. An access held by a presetn release takes its data
+  // later, so the first pclk cycles after a release are left out, as are
+  // resets and test mode.
+  realtime apb_setup_end_time = -1.0;
+
+  always @(posedge pclk)
+    if (apb_psel && !apb_penable) apb_setup_end_time = $realtime;
+
+  always @(apb_prdata)
+    if (checks_on && presetn && !test_mode && $realtime != apb_setup_end_time &&
+        $realtime - presetn_release_time > (4 + APB_RELEASE_WAITS + 2) * pclk_period)
+      fail("apb_prdata changed at an edge that ends no setup phase");
 
   typedef struct {
     bit write;
@@ -916,6 +996,7 @@
     logic slverr;
     apb_call(apb_request(1, address, data, strobe, expect_error, 0), rdata, slverr);
     if (address == ADDR_LAMBDA && !expect_error && strobe[0]) lambda_now = data[7:0];
+    if (address == ADDR_DECISION && !expect_error) decision_now = decision_written(decision_now, data, strobe);
   endtask
 
   task automatic apb_expect(logic [11:0] address, logic [31:0] value, bit expect_error = 0,
@@ -930,6 +1011,13 @@
     repeat (SETTLE_PCLK) @(posedge pclk);
   endtask
 
+  // Writes LAMBDA and DECISION where they differ from the values given, and lets them land.
+  task automatic set_config(logic [7:0] lambda_value, logic [31:0] decision_value);
+    if (lambda_value != lambda_now) apb_write(ADDR_LAMBDA, {24'h0, lambda_value});
+    if (decision_value != decision_now) apb_write(ADDR_DECISION, decision_value);
+    repeat (SETTLE_PCLK) @(posedge pclk);
+  endtask
+
   // Status copies lag by up to 40 pclk cycles, so settle first.
   task automatic check_counters(string where);
     repeat (SETTLE_PCLK) @(posedge pclk);
@@ -998,14 +1086,14 @@
     end
   endtask
 
-  // A pair samples LAMBDA as it starts, so a new value is written only once
-  // every earlier pair of the batch has sent its result.
+  // A pair samples LAMBDA and DECISION as it starts, so a new value is
+  // written only once every earlier pair of the batch has sent its result.
   task automatic batch_lambda_side();
     for (int k = 0; k < batch_cases.size(); k++) begin
-      if (case_lambda[batch_cases[k]] != lambda_now) begin
+      if (case_lambda[batch_cases[k]] != lambda_now || case_decision[batch_cases[k]] != decision_now) begin
         if (k > 0) wait (batch_west_last[k-1] > 0 && batch_north_last[k-1] > 0);
         while (outstanding_required() > 0) @(posedge clk);
-        set_lambda(case_lambda[batch_cases[k]]);
+        set_config(case_lambda[batch_cases[k]], case_decision[batch_cases[k]]);
       end
       batch_lambda_ready = k;
     end
@@ -1066,7 +1154,10 @@
         assert_core_reset();
         #(4.0 * clk_period);
         release_core_reset();
-        if (first_access && !apb && presetn) apb_expect(ADDR_LAMBDA, {24'h0, lambda_now});
+        if (first_access && !apb && presetn) begin
+          apb_expect(ADDR_LAMBDA, {24'h0, lambda_now});
+          apb_expect(ADDR_DECISION, decision_now);
+        end
       end
       if (apb) begin
         presetn = 1'b0;
@@ -1075,10 +1166,11 @@
         #(4.0 * pclk_period);
         presetn = 1'b1;
         presetn_release_time = $realtime;
-        lambda_now = LAMBDA_RESET;
+        registers_to_reset();
         if (first_access) begin
           apb_expect(ADDR_ID, ID_VALUE, 0, 1);
           apb_expect(ADDR_LAMBDA, {24'h0, LAMBDA_RESET});
+          apb_expect(ADDR_DECISION, DECISION_RESET);
         end
       end
     join
@@ -1267,10 +1359,10 @@
     check_counters(set);
   endtask
 
-  // Finds a loaded pair whose expected results assume the given lambda.
+  // Finds a loaded pair whose expected results assume the given lambda and DECISION at reset.
   function automatic int case_at_lambda(logic [7:0] value, int skip = 0);
     for (int c = 0; c < case_count; c++)
-      if (case_lambda[c] == value) begin
+      if (case_lambda[c] == value && case_decision[c] == DECISION_RESET) begin
         if (skip == 0) return c;
         skip--;
       end
@@ -1421,6 +1513,7 @@
     int first;
     int count;
     int base;
+    int forced;
     find_set("workload", first, count);
     base = case_at_lambda(LAMBDA_RESET);
     if (base < 0) fail("no loaded pair assumes the reset value of LAMBDA");
@@ -1451,6 +1544,7 @@
         presetn_release_time = $realtime;
         apb_expect(ADDR_ID, ID_VALUE, 0, 1);
         apb_expect(ADDR_LAMBDA, {24'h0, LAMBDA_RESET});
+        apb_expect(ADDR_DECISION, DECISION_RESET);
       end
       begin
         wait (rst_n);
@@ -1501,9 +1595,10 @@
         #(4.0 * pclk_period);
         presetn = 1'b1;
         presetn_release_time = $realtime;
-        lambda_now = LAMBDA_RESET;
+        registers_to_reset();
         apb_expect(ADDR_ID, ID_VALUE, 0, 1);
         apb_expect(ADDR_LAMBDA, {24'h0, LAMBDA_RESET});
+        apb_expect(ADDR_DECISION, DECISION_RESET);
       end
     join
     repeat (SETTLE_PCLK) @(posedge pclk);
@@ -1533,9 +1628,10 @@
       #(4.0 * pclk_period - pclk_period / 2.0);
       presetn = 1'b1;
       presetn_release_time = $realtime;
-      lambda_now = LAMBDA_RESET;
+      registers_to_reset();
       apb_expect(ADDR_ID, ID_VALUE, 0, 1);
       apb_expect(ADDR_LAMBDA, {24'h0, LAMBDA_RESET});
+      apb_expect(ADDR_DECISION, DECISION_RESET);
       repeat (SETTLE_PCLK) @(posedge pclk);
       send_pair(base, take_number());
       wait_results();
@@ -1558,12 +1654,50 @@
         #(0.37 * pclk_period);
         presetn = 1'b1;
         presetn_release_time = $realtime;
-        lambda_now = LAMBDA_RESET;
+        registers_to_reset();
       end
     join
     next_number++;
     wait_results();
     check_counters("after rst_n under presetn");
+
+    // DECISION set, then each reset: rst_n keeps it, presetn returns it to 0.
+    forced = find_case(16'h0700);
+    expect_differ(base, forced, "DECISION across resets");
+    note("DECISION set, then rst_n alone");
+    set_config(case_lambda[forced], case_decision[forced]);
+    pulse_resets(1, 0);
+    send_pair(forced, take_number());
+    wait_results();
+    note("DECISION set, then presetn alone");
+    pulse_resets(0, 1);
+    repeat (SETTLE_PCLK) @(posedge pclk);
+    send_pair(base, take_number());
+    wait_results();
+    note("DECISION set, then both resets");
+    set_config(case_lambda[forced], case_decision[forced]);
+    send_pair(forced, take_number());
+    wait_results();
+    pulse_resets(1, 1);
+    repeat (SETTLE_PCLK) @(posedge pclk);
+    send_pair(base, take_number());
+    wait_results();
+    check_counters("DECISION across resets");
+
+    // rst_n while a result beat waits for e_ready, with the next beat parked
+    // behind it: both clear, and the next pair's result shows nothing of them.
+    note("rst_n while a result beat waits");
+    set_config(case_lambda[forced], case_decision[forced]);
+    east_ready_pct = 0;
+    send_pair(forced, take_number());
+    wait (e_valid);
+    repeat (5) @(posedge clk);
+    pulse_resets(1, 0);
+    east_ready_pct = 100;
+    set_config(case_lambda[base], case_decision[base]);
+    send_pair(base, take_number());
+    wait_results();
+    check_counters("rst_n while a result beat waits");
   endtask
 
   // Sweeps each reset over consecutive cycles after a LAMBDA write.
@@ -1572,6 +1706,7 @@
     int count;
     int base;
     int other;
+    int forced;
     logic [7:0] other_lambda;
     find_set("workload", first, count);
     find_set("lambda_40", first, count);
@@ -1621,6 +1756,33 @@
       wait_results();
     end
     check_counters("sweep of both resets");
+
+    // presetn and rst_n swept after a DECISION write, with a forced pair
+    // against the same picture at the reset value. DECISION shares the held
+    // word with LAMBDA, so shorter sweeps than the ones above will do.
+    forced = find_case(16'h0700);
+    expect_differ(base, forced, "DECISION sweep");
+    for (int delay = 0; delay < decision_presetn_sweep; delay++) begin
+      apb_write(ADDR_DECISION, case_decision[forced]);
+      repeat (delay) @(posedge pclk);
+      pulse_resets(0, 1);
+      repeat (SETTLE_PCLK) @(posedge pclk);
+      send_pair(base, next_number);
+      next_number++;
+      wait_results();
+    end
+    check_counters("presetn sweep after DECISION writes");
+    for (int delay = 0; delay < decision_core_sweep; delay++) begin
+      int c;
+      c = (delay % 2 == 0) ? forced : base;
+      apb_write(ADDR_DECISION, case_decision[c]);
+      repeat (delay) @(posedge clk);
+      pulse_resets(1, 0);
+      send_pair(c, next_number);
+      next_number++;
+      wait_results();
+    end
+    check_counters("rst_n sweep after DECISION writes");
   endtask
 
   task automatic test_config();
@@ -1632,10 +1794,34 @@
     int differ;
     logic [7:0] lambda00;
     logic [7:0] lambda40;
-    logic [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h804, 12'hFFC};
+    int bias_first;
+    int bias_count;
+    int force_first;
+    int force_count;
+    int base;
+    int forced;
+    int forced_bias;
+    int together;
+
+    // 0x008 is DECISION from release 1.1, so 0x02C stands in for it. The
+    // address of every register with one of bits 6 to 11 set is added below.
+    logic [11:0] unmapped [$] = '{12'h02C, 12'h00C, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
+                                  12'h100, 12'h804, 12'hFFC};
     logic [11:0] read_only [$] = '{ADDR_ID, ADDR_PAIRS, ADDR_WEST_DROPS, ADDR_NORTH_DROPS, ADDR_TEST_DROPS, ADDR_STATE};
     find_set("lambda_00", first00, count00);
     find_set("lambda_40", first40, count40);
+    find_set("decision_bias", bias_first, bias_count);
+    find_set("decision_force", force_first, force_count);
+    base = find_case(16'h0100);
+    forced = find_case(16'h0700);
+    forced_bias = find_case(16'h0704);
+    together = find_case(16'h0705);
+    expect_differ(base, forced, "DECISION write during a pair");
+    expect_differ(base, forced_bias, "DECISION write during a pair");
+    if (case_lambda[base] != LAMBDA_RESET || case_decision[base] != DECISION_RESET ||
+        case_lambda[forced] != LAMBDA_RESET || case_lambda[forced_bias] != LAMBDA_RESET ||
+        case_lambda[together] == LAMBDA_RESET || case_decision[together] == DECISION_RESET)
+      fail("the DECISION cases do not have the LAMBDA and DECISION that this test needs");
     if (count00 != count40) fail("lambda_00 and lambda_40 hold different numbers of pairs");
     lambda00 = case_lambda[first00];
     lambda40 = case_lambda[first40];
@@ -1651,6 +1837,7 @@
     // identity and reset values
     apb_expect(ADDR_ID, ID_VALUE);
     apb_expect(ADDR_LAMBDA, {24'h0, LAMBDA_RESET});
+    apb_expect(ADDR_DECISION, DECISION_RESET);
     apb_expect(ADDR_PAIRS, 32'h0);
     apb_expect(ADDR_WEST_DROPS, 32'h0);
     apb_expect(ADDR_NORTH_DROPS, 32'h0);
@@ -1658,6 +1845,12 @@
     apb_expect(ADDR_STATE, 32'h1);
 
     // unmapped addresses and read-only registers
+    foreach (read_only[i])
+      for (int b = 6; b < 12; b++) unmapped.push_back(read_only[i] | 12'(1 << b));
+    for (int b = 6; b < 12; b++) begin
+      unmapped.push_back(ADDR_LAMBDA | 12'(1 << b));
+      unmapped.push_back(ADDR_DECISION | 12'(1 << b));
+    end
     foreach (unmapped[i]) begin
       apb_expect(unmapped[i], 32'h0, 1);
       apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1);
@@ -1665,6 +1858,7 @@
     foreach (read_only[i]) apb_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 1);
     apb_expect(ADDR_ID, ID_VALUE);
     apb_expect(ADDR_LAMBDA, {24'h0, LAMBDA_RESET});
+    apb_expect(ADDR_DECISION, DECISION_RESET);
     apb_expect(ADDR_PAIRS, 32'h0);
     apb_expect(ADDR_WEST_DROPS, 32'h0);
     apb_expect(ADDR_NORTH_DROPS, 32'h0);
@@ -1680,6 +1874,30 @@
     apb_expect(ADDR_LAMBDA, 32'h0000_00AB);
     apb_write(ADDR_LAMBDA, 32'hFFFF_FF00, 4'b1111);
     apb_expect(ADDR_LAMBDA, 32'h0000_0000);
+    apb_expect(ADDR_DECISION, DECISION_RESET);
+
+    // DECISION holds bits 1:0 of byte 0 and all of bytes 2 and 3, and byte 1 holds nothing.
+    apb_write(ADDR_DECISION, 32'hFFFF_FFFF, 4'b0000);
+    apb_expect(ADDR_DECISION, 32'h0000_0000);
+    apb_write(ADDR_DECISION, 32'hFFFF_FFFF, 4'b0010);
+    apb_expect(ADDR_DECISION, 32'h0000_0000);
+    apb_write(ADDR_DECISION, 32'hFFFF_FFFD, 4'b0001);
+    apb_expect(ADDR_DECISION, 32'h0000_0001);
+    apb_write(ADDR_DECISION, 32'h12AB_CD02, 4'b0100);
+    apb_expect(ADDR_DECISION, 32'h00AB_0001);
+    apb_write(ADDR_DECISION, 32'h5600_0000, 4'b1000);
+    apb_expect(ADDR_DECISION, 32'h56AB_0001);
+    apb_write(ADDR_DECISION, 32'hA9FF_FF02, 4'b0001);
+    apb_expect(ADDR_DECISION, 32'h56AB_0002);
+    apb_write(ADDR_DECISION, 32'h0054_FFFF, 4'b1011);
+    apb_expect(ADDR_DECISION, 32'h00AB_0003);
+    apb_write(ADDR_DECISION, 32'hFFFF_FFFF, 4'b1111);
+    apb_expect(ADDR_DECISION, 32'hFFFF_0003);
+    apb_expect(ADDR_LAMBDA, 32'h0000_0000);
+    apb_write(ADDR_LAMBDA, 32'hFFFF_FF00, 4'b1111);
+    apb_expect(ADDR_DECISION, 32'hFFFF_0003);
+    apb_write(ADDR_DECISION, 32'h0000_0000, 4'b1111);
+    apb_expect(ADDR_DECISION, 32'h0000_0000);
 
     // An idle bus that carries a write to LAMBDA writes nothing. The second
     // negedge keeps clear of the requester, which idles the bus at the first.
@@ -1690,6 +1908,13 @@
     apb_pstrb = 4'hF;
     repeat (6) @(negedge pclk);
     apb_expect(ADDR_LAMBDA, 32'h0000_0000);
+    repeat (2) @(negedge pclk);
+    apb_pwrite = 1'b1;
+    apb_paddr = ADDR_DECISION;
+    apb_pwdata = 32'hFFFF_FFFF;
+    apb_pstrb = 4'hF;
+    repeat (6) @(negedge pclk);
+    apb_expect(ADDR_DECISION, 32'h0000_0000);
 
     // results at both lambdas
     note($sformatf("pairs at lambda %0d, then %0d", lambda40, lambda00));
@@ -1749,6 +1974,67 @@
     next_number++;
     wait_results();
     apb_expect(ADDR_LAMBDA, {24'h0, lambda00});
+
+    // every decision case at its own LAMBDA and DECISION
+    note("decision sets");
+    cases.delete();
+    for (int p = 0; p < bias_count; p++) cases.push_back(bias_first + p);
+    for (int p = 0; p < force_count; p++) cases.push_back(force_first + p);
+    run_batch(cases);
+    wait_results();
+
+    // A DECISION write is in use 40 pclk cycles after its access phase.
+    note("DECISION write lands within 40 pclk cycles");
+    set_config(case_lambda[base], case_decision[base]);
+    release_last = 0;
+    split_waiting = 0;
+    fork
+      send_pair_split(forced, next_number);
+      begin
+        wait (split_waiting == 2);
+        apb_write(ADDR_DECISION, case_decision[forced]);
+        repeat (40) @(posedge pclk);
+        release_last = 1;
+      end
+    join
+    next_number++;
+    wait_results();
+
+    // LAMBDA and DECISION written back to back land together.
+    note("LAMBDA and DECISION written back to back");
+    apb_write(ADDR_LAMBDA, {24'h0, case_lambda[together]});
+    apb_write(ADDR_DECISION, case_decision[together]);
+    repeat (40) @(posedge pclk);
+    send_pair(together, take_number());
+    wait_results();
+
+    // DECISION written early in one pair and late in the next: each pair
+    // keeps the value that it started with.
+    note("DECISION writes during pairs");
+    set_config(case_lambda[forced], case_decision[forced]);
+    fork
+      send_pair(forced, next_number);
+      begin
+        wait (outstanding_required() > 0);
+        repeat (100) @(posedge clk);
+        apb_write(ADDR_DECISION, case_decision[base]);
+      end
+    join
+    next_number++;
+    wait_results();
+    fork
+      send_pair(base, next_number);
+      begin
+        wait (outstanding_required() > 0);
+        repeat (600) @(posedge clk);
+        apb_write(ADDR_DECISION, case_decision[forced_bias]);
+      end
+    join
+    next_number++;
+    wait_results();
+    send_pair(forced_bias, take_number());
+    wait_results();
+    apb_expect(ADDR_DECISION, case_decision[forced_bias]);
     check_counters("config");
     apb_expect(ADDR_STATE, 32'h1);
   endtask
@@ -1908,6 +2194,8 @@
     logic [63:0] expected_words [$];
     logic [63:0] image [0:5][0:127];
     logic [63:0] kept;
+    int forced;
+    int forced_bias;
     find_set("workload", first, count);
     find_set("r9_fullwindow", window_first, window_count);
     initial_reset();
@@ -2137,6 +2425,40 @@
     @(negedge clk);
     mt_en = 1'b0;
     check_counters("two test sessions");
+
+    // SRAM test mode with DECISION set: the value stays in use after the
+    // test, and a write during the test is used once it ends.
+    note("SRAM test mode with DECISION set");
+    forced = find_case(16'h0700);
+    forced_bias = find_case(16'h0704);
+    expect_differ(forced, forced_bias, "SRAM test mode with DECISION set");
+    repeat (4) @(posedge clk);
+    set_config(case_lambda[forced], case_decision[forced]);
+    send_pair(forced, take_number());
+    wait_results();
+    @(negedge clk);
+    mt_en = 1'b1;
+    wait_mt_ready();
+    ledger_test_entry();
+    repeat (SETTLE_PCLK) @(posedge pclk);
+    apb_expect(ADDR_DECISION, case_decision[forced]);
+    @(negedge clk);
+    mt_en = 1'b0;
+    repeat (4) @(posedge clk);
+    send_pair(forced, take_number());
+    wait_results();
+    @(negedge clk);
+    mt_en = 1'b1;
+    wait_mt_ready();
+    ledger_test_entry();
+    apb_write(ADDR_DECISION, case_decision[forced_bias]);
+    repeat (SETTLE_PCLK) @(posedge pclk);
+    @(negedge clk);
+    mt_en = 1'b0;
+    repeat (4) @(posedge clk);
+    send_pair(forced_bias, take_number());
+    wait_results();
+    check_counters("SRAM test mode with DECISION set");
   endtask
 
   task automatic test_malformed();
@@ -2362,6 +2684,7 @@
     else if (!write && apb_prdata !== value)
       fail($sformatf("%s: APB read of %h gave %h, expected %h", what, address, apb_prdata, value));
     if (write && address == ADDR_LAMBDA && !expect_error) lambda_now = value[7:0];
+    if (write && address == ADDR_DECISION && !expect_error) decision_now = decision_written(decision_now, value, 4'hF);
     @(negedge clk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -2391,6 +2714,7 @@
     int first40;
     int count40;
     int base;
+    int forced;
     logic [7:0] lambda40;
     logic [15:0] number;
     find_set("workload", first, count);
@@ -2444,6 +2768,19 @@
     wait_results();
     clk_counters("after rst_n in test mode");
 
+    // DECISION on clk: reset value, a write and its read-back, and a pair that uses it.
+    note("DECISION written in test mode");
+    forced = find_case(16'h0700);
+    expect_differ(base, forced, "DECISION in test mode");
+    clk_apb(0, ADDR_DECISION, DECISION_RESET, "DECISION in test mode");
+    clk_apb(1, ADDR_LAMBDA, {24'h0, case_lambda[forced]}, "LAMBDA write in test mode");
+    clk_apb(1, ADDR_DECISION, case_decision[forced], "DECISION write in test mode");
+    clk_apb(0, ADDR_DECISION, case_decision[forced], "DECISION read back in test mode");
+    repeat (SETTLE_PCLK) @(posedge clk);
+    send_pair(forced, take_number());
+    wait_results();
+    clk_counters("DECISION in test mode");
+
     // presetn in the access phase of a LAMBDA write. The completer leaves
     // the access unanswered, and one that starts in the first cycle after
     // release finishes without wait states.
@@ -2468,9 +2805,10 @@
     repeat (4) @(negedge clk);
     random_phase_clk();
     presetn = 1'b1;
-    lambda_now = LAMBDA_RESET;
+    registers_to_reset();
     clk_apb(0, ADDR_LAMBDA, {24'h0, LAMBDA_RESET}, "first access after presetn in test mode");
     clk_apb(0, ADDR_ID, ID_VALUE, "ID after presetn in test mode");
+    clk_apb(0, ADDR_DECISION, DECISION_RESET, "DECISION after presetn in test mode");
     repeat (SETTLE_PCLK) @(posedge clk);
     send_pair(base, take_number());
     wait_results();
