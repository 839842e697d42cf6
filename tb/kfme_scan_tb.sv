// Scan shift simulation of the placed kfme netlist: every chain returns scan_in after its length
`timescale 1ns/1ps

module kfme_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  // Bits checked on each chain once its first input bit has come out.
  localparam int CHECKED_BITS = 512;

  real clk_period = 40.0;
  logic clk = 1'b0;

  // Set by the test rather than tied, so that the build cannot fold the
  // functional logic away and the shift goes through the real muxes and gates.
  logic test_mode;
  logic scan_en;
  logic rst_n;
  logic presetn;
  logic pclk;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] e_data;
  logic [63:0] mt_rdata;
  logic [31:0] apb_prdata;
  logic w_ready;
  logic n_ready;
  logic e_valid;
  logic e_last;
  logic apb_pready;
  logic apb_pslverr;
  logic mt_ready;

  // Shift mode: both resets released, pclk still because its flops run on
  // clk through the clock mux.
  kfme dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .w_valid(1'b0),
    .w_ready(w_ready),
    .w_data(64'd0),
    .w_last(1'b0),
    .n_valid(1'b0),
    .n_ready(n_ready),
    .n_addr(10'd0),
    .n_data(64'd0),
    .n_last(1'b0),
    .e_valid(e_valid),
    .e_ready(1'b0),
    .e_data(e_data),
    .e_last(e_last),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mt_en(1'b0),
    .mt_sel(3'd0),
    .mt_addr(8'd0),
    .mt_wdata(64'd0),
    .mt_wen(1'b0),
    .mt_ren(1'b0),
    .mt_ready(mt_ready),
    .mt_rdata(mt_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int errors [CHAINS];
  int failed_chains = 0;
  int longest = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    pclk = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN SIM FAIL no usable length for chain %0d", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    $display("scan shift at %0.1f ns, %0d chains, longest %0d flops", clk_period, CHAINS, longest);

    // Bit k goes in before edge k + 1. After edge k + 1, flop i of a chain
    // (0 first) holds bit k - i, so the last flop shows bit k - length + 1.
    for (int k = 0; k < longest + CHECKED_BITS - 1; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][k] = 1'($urandom);
        scan_in[c] = sent[c][k];
      end
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = k - length[c] + 1;
        if (index >= 0 && index < CHECKED_BITS && scan_out[c] !== sent[c][index]) begin
          errors[c]++;
          if (errors[c] <= 3)
            $display("SCAN SIM FAIL chain %0d: scan_out %b after %0d edges, scan_in bit %0d was %b", c, scan_out[c],
                     k + 1, index, sent[c][index]);
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] > 0) failed_chains++;
      $display("chain %0d length %0d: %0d of %0d bits wrong", c, length[c], errors[c], CHECKED_BITS);
    end
    if (failed_chains == 0) $display("SCAN SIM PASS");
    else $display("SCAN SIM FAIL %0d chains", failed_chains);
    $finish;
  end

endmodule
