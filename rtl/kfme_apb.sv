// APB register file of the block and its two crossings to the clk domain.
// Accesses finish without wait states, with read data and the error flag
// registered in the setup phase. LAMBDA is sent to clk over and over, and the
// status counters come back the same way, so after a reset of either domain
// both copies are brought up to date without any help from software.
module kfme_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pairs,
  input  logic [15:0] west_drops,
  input  logic [15:0] north_drops,
  input  logic [15:0] test_drops,
  input  logic        test_active,
  output logic        cfg_landed,
  output logic [7:0]  cfg_lambda
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_LAMBDA      = 12'h004;
  localparam logic [11:0] ADDR_PAIRS       = 12'h010;
  localparam logic [11:0] ADDR_WEST_DROPS  = 12'h014;
  localparam logic [11:0] ADDR_NORTH_DROPS = 12'h018;
  localparam logic [11:0] ADDR_TEST_DROPS  = 12'h01C;
  localparam logic [11:0] ADDR_STATE       = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h4B46_4D45;
  localparam logic [7:0]  LAMBDA_RESET = 8'h10;

  // rst_n may be as short as four clk cycles, while the pclk synchronizer
  // needs up to three pclk periods (about eight clk cycles) to clear a request
  // cut by it. The status sender therefore waits eight cycles after rst_n.
  localparam int STATUS_RESTART_CYCLES = 8;

  logic [7:0]  lambda;
  logic        register_clk;
  logic        lambda_write;
  logic        setup;
  logic        mapped;
  logic        writable;
  logic        error;
  logic [31:0] read_data;
  logic [65:0] status_clk;
  logic [65:0] status;

  // Status from clk
  assign status_clk = {test_active, cfg_landed, test_drops, north_drops, west_drops, pairs};

  kfme_cdc #(
    .WIDTH          (66),
    .RESTART_CYCLES (STATUS_RESTART_CYCLES)
  ) status_cdc (
    .src_clk    (clk),
    .src_rst_n  (rst_n),
    .src_data   (status_clk),
    .dst_clk    (pclk),
    .dst_rst_n  (presetn),
    .dst_data   (status),
    .dst_landed ()
  );

  // Configuration to clk
  kfme_cdc #(
    .WIDTH          (8),
    .RESTART_CYCLES (0)
  ) config_cdc (
    .src_clk    (pclk),
    .src_rst_n  (presetn),
    .src_data   (lambda),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_data   (cfg_lambda),
    .dst_landed (cfg_landed)
  );

  // Address decode
  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (apb_paddr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_LAMBDA: begin
        read_data[7:0] = lambda;
        writable = 1'b1;
      end
      ADDR_PAIRS: begin
        read_data[15:0] = status[15:0];
      end
      ADDR_WEST_DROPS: begin
        read_data[15:0] = status[31:16];
      end
      ADDR_NORTH_DROPS: begin
        read_data[15:0] = status[47:32];
      end
      ADDR_TEST_DROPS: begin
        read_data[15:0] = status[63:48];
      end
      ADDR_STATE: begin
        read_data[1:0] = status[65:64];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign error = !mapped || (apb_pwrite && !writable);

  // Completer response
  // A transfer whose setup phase fell inside presetn is answered one cycle
  // late, because its setup edge was missed, rather than being left to hang.
  assign setup = apb_psel && (!apb_penable || !apb_pready);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (setup) begin
        apb_prdata <= read_data;
        apb_pslverr <= error;
      end
    end
  end

  // LAMBDA register
  assign lambda_write = apb_psel && apb_penable && apb_pready && apb_pwrite && (apb_paddr == ADDR_LAMBDA) && apb_pstrb[0];

  kfme_clock_gate register_gate (
    .clk     (pclk),
    .en      (lambda_write),
    .test_en (test_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk or negedge presetn) begin
    if (!presetn) begin
      lambda <= LAMBDA_RESET;
    end else begin
      lambda <= apb_pwdata[7:0];
    end
  end

endmodule
