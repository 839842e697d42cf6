// Reference banks: request registers next to the six 256x64 macros.
// Reads take a bank ahead of fill writes, and fill_ready tells the fill unit
// whether its bank is free this cycle.
module kfme_ref_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            read_half,

  input  logic [3:0]      luma_rd_en,
  input  logic [4*7-1:0]  luma_rd_addr,
  output logic [4*64-1:0] luma_rd_data,

  input  logic [1:0]      chroma_rd_en,
  input  logic [2*7-1:0]  chroma_rd_addr,
  output logic [2*64-1:0] chroma_rd_data,

  input  logic            fill_valid,
  input  logic            fill_half,
  input  logic [2:0]      fill_bank,
  input  logic [6:0]      fill_word,
  input  logic [63:0]     fill_data,
  output logic            fill_ready,

  input  logic            test_sel,
  input  logic [5:0]      test_en,
  input  logic            test_we,
  input  logic [7:0]      test_addr,
  input  logic [63:0]     test_wdata,
  output logic [6*64-1:0] test_rdata
);

  logic [5:0]     read_en;
  logic [6*7-1:0] read_addr;
  logic [7:0]     bank_busy;
  logic [63:0]    write_data;

  // banks 0 to 3 luma, 4 and 5 chroma
  assign read_en = {chroma_rd_en, luma_rd_en};
  assign read_addr = {chroma_rd_addr, luma_rd_addr};

  assign bank_busy = {2'b00, read_en};
  assign fill_ready = ~bank_busy[fill_bank];

  // At most one bank takes a write each cycle, so the banks share one data
  // register. It follows fill_data every cycle and is only used by a write.
  always_ff @(posedge clk) begin
    write_data <= fill_data;
  end

  for (genvar k = 0; k < 6; k++) begin : bank
    logic        write;
    logic        request_en;
    logic        request_we;
    logic [7:0]  request_addr;

    assign write = fill_valid & (fill_bank == 3'(k)) & ~read_en[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_en <= 1'b0;
        request_we <= 1'b0;
      end else begin
        request_en <= read_en[k] | write;
        request_we <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (read_en[k]) begin
        request_addr <= {read_half, read_addr[k*7 +: 7]};
      end else begin
        request_addr <= {fill_half, fill_word};
      end
    end

    kfme_sram_256x64 sram (
      .clk     (clk),
      .test_sel(test_sel),
      .f_en    (request_en),
      .f_we    (request_we),
      .f_addr  (request_addr),
      .f_wdata (write_data),
      .t_en    (test_en[k]),
      .t_we    (test_we),
      .t_addr  (test_addr),
      .t_wdata (test_wdata),
      .rdata   (test_rdata[k*64 +: 64])
    );
  end

  assign luma_rd_data = test_rdata[0 +: 4*64];
  assign chroma_rd_data = test_rdata[4*64 +: 2*64];

endmodule
