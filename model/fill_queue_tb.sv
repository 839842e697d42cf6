// Bank read dump and fill order replay on the release 1.2 RTL, for the fill queue model
`timescale 1ns/1ps

module fill_queue_tb;

  localparam int WEST_BEATS = 109;
  localparam int NORTH_BEATS = 637;
  localparam int EAST_BEATS = 7;
  localparam int MAX_PAIRS = 16;
  localparam int PERIOD_PAIRS = 7;
  localparam real CLK_PERIOD = 7.407;
  localparam real PCLK_PERIOD = 20.0;
  localparam longint CYCLE_LIMIT = 200000;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ports
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic w_valid = 1'b0;
  logic w_ready;
  logic [63:0] w_data = '0;
  logic w_last = 1'b0;
  logic n_valid = 1'b0;
  logic n_ready;
  logic [9:0] n_addr = '0;
  logic [63:0] n_data = '0;
  logic n_last = 1'b0;
  logic e_valid;
  logic e_ready = 1'b1;
  logic [63:0] e_data;
  logic e_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic mt_en = 1'b0;
  logic [2:0] mt_sel = '0;
  logic [7:0] mt_addr = '0;
  logic [63:0] mt_wdata = '0;
  logic mt_wen = 1'b0;
  logic mt_ren = 1'b0;
  logic mt_ready;
  logic [63:0] mt_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kfme dut (.*);

  function automatic void fail(string message);
    $display("HARNESS FAIL %s", message);
    $fatal(1, "%s", message);
  endfunction

  initial begin
    #(CLK_PERIOD * CYCLE_LIMIT);
    fail($sformatf("no end after %0d cycles", CYCLE_LIMIT));
  end

  // case files
  string cases = "tests/cases/workload/";
  int case_count;
  logic [64:0] west_file [MAX_PAIRS * WEST_BEATS];
  logic [74:0] north_file [MAX_PAIRS * NORTH_BEATS];
  logic [64:0] east_file [MAX_PAIRS * EAST_BEATS];
  logic [15:0] count_file [1];

  // A short file leaves the last flag of the last pair clear.
  task automatic load_cases();
    count_file[0] = 16'h0;
    for (int i = 0; i < MAX_PAIRS * WEST_BEATS; i++) west_file[i] = '0;
    for (int i = 0; i < MAX_PAIRS * NORTH_BEATS; i++) north_file[i] = '0;
    for (int i = 0; i < MAX_PAIRS * EAST_BEATS; i++) east_file[i] = '0;
    $readmemh({cases, "count.hex"}, count_file);
    case_count = count_file[0];
    if (case_count == 0 || case_count > MAX_PAIRS) fail($sformatf("%scount.hex gives %0d pairs", cases, case_count));
    $readmemh({cases, "west.hex"}, west_file);
    $readmemh({cases, "north.hex"}, north_file);
    $readmemh({cases, "east.hex"}, east_file);
    if (!west_file[case_count * WEST_BEATS - 1][64] || !north_file[case_count * NORTH_BEATS - 1][74] ||
        !east_file[case_count * EAST_BEATS - 1][64])
      fail($sformatf("case files in %s end before pair %0d", cases, case_count));
  endtask

  // Inputs change 1 ns after the falling edge, after the monitors have
  // sampled. Every ready is a register output, so its value there is the
  // one that the next rising edge sees.
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  task automatic reset_block();
    repeat (3) @(posedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // ports open once the configuration has crossed
    for (int i = 0; i < 1000 && !(w_ready && n_ready); i++) next_cycle();
    if (!(w_ready && n_ready)) fail("w_ready and n_ready still low 1000 cycles after the resets");
  endtask

  // monitors, sampled at the falling edge for the next rising edge
  longint pair_starts [$];
  int results = 0;
  int result_beat = 0;

  always @(negedge clk) begin
    if (dut.seq.pair_start) pair_starts.push_back(cycle + 1);
  end

  always @(negedge clk) begin
    if (rst_n && e_valid && e_ready) begin
      logic [64:0] expected;
      expected = east_file[results * EAST_BEATS + result_beat];
      if ({e_last, e_data} !== expected)
        fail($sformatf("result %0d beat %0d is %0d %h, expected %0d %h", results, result_beat, e_last, e_data,
                       expected[64], expected[63:0]));
      result_beat = e_last ? 0 : result_beat + 1;
      if (e_last) results++;
    end
  end

  task automatic wait_results(int count);
    for (int i = 0; i < 20000 && results < count; i++) next_cycle();
    if (results < count) fail($sformatf("%0d results of %0d", results, count));
  endtask

  // read schedule
  int reads_file = 0;
  bit reads_on = 1'b0;
  logic [15:0] reads_pair;
  longint reads_start;

  always @(negedge clk) begin
    if (reads_file != 0) begin
      logic [5:0] read_en;
      read_en = dut.ref_store.read_en;
      if (dut.seq.pair_start) begin
        reads_on = 1'b1;
        reads_start = cycle + 1;
      end
      if (reads_on)
        $fwrite(reads_file, "%h %0d %b%b%b%b%b%b\n", reads_pair, cycle + 1 - reads_start, read_en[0], read_en[1],
                read_en[2], read_en[3], read_en[4], read_en[5]);
    end
  end

  // streams at full rate
  task automatic send_west(int c);
    for (int b = 0; b < WEST_BEATS; b++) begin
      w_valid = 1'b1;
      {w_last, w_data} = west_file[c * WEST_BEATS + b];
      while (!w_ready) next_cycle();
      next_cycle();
    end
    w_valid = 1'b0;
  endtask

  longint fill_header [MAX_PAIRS];
  longint fill_last [MAX_PAIRS];

  task automatic north_beat(logic [74:0] beat, output longint taken_edge);
    n_valid = 1'b1;
    {n_last, n_addr, n_data} = beat;
    while (!n_ready) next_cycle();
    taken_edge = cycle + 1;
    next_cycle();
  endtask

  // A fill with its header offered from edge first_edge, its data beats in
  // file order or in the order of the n_addr list.
  logic [9:0] order [NORTH_BEATS - 1];

  task automatic send_fill(int c, bit reorder, longint first_edge);
    int index [int];
    longint taken_edge;
    for (int b = 1; b < NORTH_BEATS; b++) index[int'(north_file[c * NORTH_BEATS + b][73:64])] = b;
    while (cycle + 1 < first_edge) next_cycle();
    north_beat(north_file[c * NORTH_BEATS], fill_header[c]);
    for (int i = 1; i < NORTH_BEATS; i++) begin
      logic [74:0] beat;
      if (reorder) begin
        if (!index.exists(int'(order[i - 1]))) fail($sformatf("order line %0d: address %h not in the fill", i, order[i - 1]));
        beat = north_file[c * NORTH_BEATS + index[int'(order[i - 1])]];
      end else begin
        beat = north_file[c * NORTH_BEATS + i];
      end
      beat[74] = i == NORTH_BEATS - 1;
      north_beat(beat, taken_edge);
    end
    fill_last[c] = taken_edge;
    n_valid = 1'b0;
  endtask

  // Pairs one at a time, fills in file order, with every pair's read enables.
  task automatic dump_reads(string path, int pairs);
    reads_file = $fopen(path, "w");
    if (reads_file == 0) fail($sformatf("cannot write %s", path));
    $fwrite(reads_file, "# bank read enables from each pair's start: pair number, cycle, banks 0 to 5\n");
    for (int k = 0; k < pairs; k++) begin
      reads_pair = west_file[k * WEST_BEATS][15:0];
      fork
        send_west(k);
        send_fill(k, 1'b0, 0);
      join
      wait_results(k + 1);
      reads_on = 1'b0;
      $display("pair %h: read enables of %0d cycles", reads_pair, cycle + 1 - reads_start);
    end
    $fclose(reads_file);
    reads_file = 0;
  endtask

  // Pairs back to back. Every fill but the first follows the n_addr list with
  // its header offered offset cycles after the start of the pair before it.
  task automatic replay(string path, longint offset, int pairs);
    real period;
    bit seen [int];
    for (int i = 0; i < NORTH_BEATS - 1; i++) order[i] = 10'h3FF;
    $readmemh(path, order);
    for (int i = 0; i < NORTH_BEATS - 1; i++) begin
      if (order[i][9:7] > 3'd5) fail($sformatf("%s line %0d: no data address", path, i + 1));
      if (seen.exists(int'(order[i]))) fail($sformatf("%s line %0d: address %h again", path, i + 1, order[i]));
      seen[int'(order[i])] = 1'b1;
    end
    if (pairs < PERIOD_PAIRS + 1) fail($sformatf("%0d pairs give no mean over %0d periods", pairs, PERIOD_PAIRS));

    fork
      for (int k = 0; k < pairs; k++) send_west(k);
      for (int k = 0; k < pairs; k++) begin
        if (k == 0) begin
          send_fill(k, 1'b0, 0);
        end else begin
          wait (pair_starts.size() >= k);
          #1;
          send_fill(k, 1'b1, pair_starts[k - 1] + offset);
        end
      end
    join
    wait_results(pairs);

    for (int k = 1; k < pairs; k++)
      $display("pair %h: started %0d cycles after the pair before, fill header at cycle %0d, last beat at cycle %0d (%0d cycles)",
               west_file[k * WEST_BEATS][15:0], pair_starts[k] - pair_starts[k - 1], fill_header[k] - pair_starts[k - 1],
               fill_last[k] - pair_starts[k - 1], fill_last[k] - fill_header[k] + 1);
    period = real'(pair_starts[pairs - 1] - pair_starts[pairs - 1 - PERIOD_PAIRS]) / PERIOD_PAIRS;
    $display("FIGURE fill_order_period %0.1f", period);
  endtask

  initial begin
    string path;
    int pairs;
    longint offset;
    void'($value$plusargs("cases=%s", cases));
    load_cases();
    reset_block();

    if ($value$plusargs("reads=%s", path)) begin
      pairs = case_count;
      void'($value$plusargs("pairs=%d", pairs));
      if (pairs < 1 || pairs > case_count) fail($sformatf("%0d pairs asked, %0d in %s", pairs, case_count, cases));
      dump_reads(path, pairs);
    end else if ($value$plusargs("order=%s", path)) begin
      pairs = 10;
      offset = 0;
      void'($value$plusargs("pairs=%d", pairs));
      void'($value$plusargs("offset=%d", offset));
      if (pairs > case_count) fail($sformatf("%0d pairs asked, %0d in %s", pairs, case_count, cases));
      replay(path, offset, pairs);
    end else begin
      fail("no +reads=FILE or +order=FILE");
    end
    $display("HARNESS DONE with %0d results as expected", results);
    $finish;
  end

endmodule
