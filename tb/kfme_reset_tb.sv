// Four-state reset check of kfme for Icarus: no port output is X or Z once a reset has acted
`timescale 1ns/1ps

module kfme_reset_tb;

  localparam real CLK_PERIOD = 7.407;
  localparam real PCLK_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer SYNC_EDGES = 2;
  localparam integer QUIET_CYCLES = 200;
  localparam integer TRAFFIC_CYCLES = 400;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_LAMBDA = 12'h004;
  localparam [11:0] ADDR_PAIRS = 12'h010;
  localparam [11:0] ADDR_STATE = 12'h020;
  localparam [31:0] ID_VALUE = 32'h4B46_4D45;

  // clocks
  reg clk = 1'b0;
  reg pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ports
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg w_valid = 1'b0;
  reg [63:0] w_data = 64'd0;
  reg w_last = 1'b0;
  reg n_valid = 1'b0;
  reg [9:0] n_addr = 10'd0;
  reg [63:0] n_data = 64'd0;
  reg n_last = 1'b0;
  reg e_ready = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  reg [3:0] apb_pstrb = 4'd0;
  reg mt_en = 1'b0;
  reg [2:0] mt_sel = 3'd0;
  reg [7:0] mt_addr = 8'd0;
  reg [63:0] mt_wdata = 64'd0;
  reg mt_wen = 1'b0;
  reg mt_ren = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire w_ready;
  wire n_ready;
  wire e_valid;
  wire [63:0] e_data;
  wire e_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire mt_ready;
  wire [63:0] mt_rdata;
  wire [7:0] scan_out;

  kfme dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_last(w_last),
    .n_valid(n_valid),
    .n_ready(n_ready),
    .n_addr(n_addr),
    .n_data(n_data),
    .n_last(n_last),
    .e_valid(e_valid),
    .e_ready(e_ready),
    .e_data(e_data),
    .e_last(e_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mt_en(mt_en),
    .mt_sel(mt_sel),
    .mt_addr(mt_addr),
    .mt_wdata(mt_wdata),
    .mt_wen(mt_wen),
    .mt_ren(mt_ren),
    .mt_ready(mt_ready),
    .mt_rdata(mt_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer seed = 1;
  reg [8*24-1:0] phase = "power-up";

  // Each domain is checked from the edge after its synchronized reset has
  // acted for the first time, and from then on in every cycle.
  reg clk_armed = 1'b0;
  reg pclk_armed = 1'b0;
  integer clk_low_edges = 0;
  integer pclk_low_edges = 0;

  always @(posedge clk) begin
    clk_low_edges = rst_n ? 0 : clk_low_edges + 1;
    if (clk_low_edges == SYNC_EDGES) clk_armed <= 1'b1;
  end

  always @(posedge pclk) begin
    pclk_low_edges = presetn ? 0 : pclk_low_edges + 1;
    if (pclk_low_edges == SYNC_EDGES) pclk_armed <= 1'b1;
  end

  task report(input [8*16-1:0] name, input [63:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("RESET SIM FAIL %0s is %0h after %0s (at %0.1f ns)", name, value, phase, $realtime);
    end
  endtask

  // X or Z in any bit makes the reduction unknown
  always @(negedge clk) begin
    if (clk_armed) begin
      if (^w_ready === 1'bx) report("w_ready", w_ready);
      if (^n_ready === 1'bx) report("n_ready", n_ready);
      if (^e_valid === 1'bx) report("e_valid", e_valid);
      if (^e_last === 1'bx) report("e_last", e_last);
      if (^e_data === 1'bx) report("e_data", e_data);
      if (^mt_ready === 1'bx) report("mt_ready", mt_ready);
      if (^mt_rdata === 1'bx) report("mt_rdata", mt_rdata);
      if (^scan_out === 1'bx) report("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (pclk_armed) begin
      if (^apb_pready === 1'bx) report("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx) report("apb_pslverr", apb_pslverr);
      if (^apb_prdata === 1'bx) report("apb_prdata", apb_prdata);
    end
  end

  // input drivers
  task quiet_clk_inputs;
    begin
      w_valid = 1'b0;
      w_last = 1'b0;
      n_valid = 1'b0;
      n_last = 1'b0;
      e_ready = 1'b1;
      mt_en = 1'b0;
      mt_wen = 1'b0;
      mt_ren = 1'b0;
    end
  endtask

  task quiet_apb_inputs;
    begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // Test-port reads are left out: words that were never written read as X,
  // which is correct and would hide the fault being looked for.
  task random_clk_inputs;
    begin
      w_valid = $random(seed);
      w_last = $random(seed);
      w_data = {$random(seed), $random(seed)};
      w_data[63:48] = w_data[60] ? 16'h4B46 : w_data[63:48];
      n_valid = $random(seed);
      n_last = $random(seed);
      n_addr = $random(seed);
      n_data = {$random(seed), $random(seed)};
      e_ready = $random(seed);
      mt_en = ($random(seed) & 15) == 0;
      mt_sel = $random(seed);
      mt_addr = $random(seed);
      mt_wdata = {$random(seed), $random(seed)};
      mt_wen = $random(seed);
      mt_ren = 1'b0;
    end
  endtask

  task random_apb_inputs;
    begin
      apb_psel = $random(seed);
      apb_penable = $random(seed);
      apb_pwrite = $random(seed);
      apb_paddr = $random(seed) & 12'h03C;
      apb_pwdata = $random(seed);
      apb_pstrb = $random(seed);
    end
  endtask

  reg traffic = 1'b0;

  always @(negedge clk)
    if (traffic) random_clk_inputs;

  always @(negedge pclk)
    if (traffic) random_apb_inputs;

  task apb_read(input [11:0] address, output [31:0] data);
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge pclk);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) @(posedge pclk);
      data = apb_prdata;
      @(negedge pclk);
      quiet_apb_inputs;
    end
  endtask

  // resets at their minimum length, from a random phase of their clock
  task pulse_resets(input core, input apb);
    begin
      @(posedge clk);
      #(CLK_PERIOD * (0.1 + 0.8 * (($random(seed) & 255) / 255.0)));
      fork
        if (core) begin
          rst_n = 1'b0;
          #(RESET_CYCLES * CLK_PERIOD);
          rst_n = 1'b1;
        end
        if (apb) begin
          presetn = 1'b0;
          #(RESET_CYCLES * PCLK_PERIOD);
          presetn = 1'b1;
        end
      join
    end
  endtask

  // After a reset the inputs rest while the configuration lands. The
  // streams must open and the registers must read back.
  task settle_and_read;
    reg [31:0] data;
    begin
      traffic = 1'b0;
      @(negedge clk);
      quiet_clk_inputs;
      @(negedge pclk);
      quiet_apb_inputs;
      repeat (QUIET_CYCLES) @(posedge clk);
      if (w_ready !== 1'b1 || n_ready !== 1'b1)
        report("w/n_ready", {w_ready, n_ready});
      apb_read(ADDR_ID, data);
      if (data !== ID_VALUE) report("ID", data);
      apb_read(ADDR_LAMBDA, data);
      apb_read(ADDR_PAIRS, data);
      apb_read(ADDR_STATE, data);
      if (data !== 32'h1) report("STATE", data);
      $display("%10.1f ns  after %0s: %0d checks failed so far", $realtime, phase, errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("reset simulation, seed %0d", seed);

    // power-up with both resets low and every flop unknown
    phase = "power-up";
    repeat (RESET_CYCLES) @(posedge pclk);
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    settle_and_read;

    phase = "rst_n";
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    pulse_resets(1, 0);
    settle_and_read;

    phase = "presetn";
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    pulse_resets(0, 1);
    settle_and_read;

    phase = "both resets";
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    pulse_resets(1, 1);
    settle_and_read;

    if (errors == 0) $display("RESET SIM PASS");
    else $display("RESET SIM FAIL %0d checks failed", errors);
    $finish;
  end

  initial begin
    #(1_000_000.0);
    $display("RESET SIM FAIL watchdog");
    $finish;
  end

endmodule
