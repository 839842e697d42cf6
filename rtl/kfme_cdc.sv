// Sends a word from one clock domain to another, over and over, with a
// four-phase req and ack handshake. The source loads its held register and
// raises req, and the destination loads the word when it sees req and answers
// with ack. A reset of either side alone drops that side's half, and the
// other side then returns to idle.
module kfme_cdc #(
  parameter int WIDTH = 8,
  parameter int RESTART_CYCLES = 0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_landed
);

  logic             req;
  logic             ack;
  logic             src_ack;
  logic             dst_req;
  logic             running;
  logic             restart_expired;
  logic             send_start;
  logic             capture;
  logic [WIDTH-1:0] held;

  // Restart hold-off
  // A source reset can cut a request that the destination synchronizer has
  // not yet cleared. The source keeps req low and the held word still for
  // RESTART_CYCLES after reset. Together with the shortest reset this must
  // span three destination periods, or the destination may load the word
  // while it changes. The running flop also holds the word during reset.
  generate
    if (RESTART_CYCLES > 0) begin : restart_delay
      localparam int COUNT_WIDTH = $clog2(RESTART_CYCLES + 1);

      logic [COUNT_WIDTH-1:0] restart_count;

      always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
          restart_count <= COUNT_WIDTH'(RESTART_CYCLES);
        end else if (restart_count != '0) begin
          restart_count <= restart_count - 1'b1;
        end
      end

      assign restart_expired = (restart_count == '0);
    end else begin : no_restart_delay
      assign restart_expired = 1'b1;
    end
  endgenerate

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= restart_expired;
    end
  end

  // Source side
  kfme_sync ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack),
    .q     (src_ack)
  );

  assign send_start = running && !req && !src_ack;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req <= 1'b0;
    end else if (send_start) begin
      req <= 1'b1;
    end else if (src_ack) begin
      req <= 1'b0;
    end
  end

  // The held word has no reset. A reset inside the destination's capture
  // window would otherwise tear the word it loads.
  always_ff @(posedge src_clk) begin
    if (send_start) begin
      held <= src_data;
    end
  end

  // Destination side
  kfme_sync req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req),
    .q     (dst_req)
  );

  assign capture = dst_req && !ack;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
      dst_landed <= 1'b0;
    end else begin
      ack <= dst_req;
      if (capture) begin
        dst_landed <= 1'b1;
      end
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (capture) begin
      dst_data <= held;
    end
  end

endmodule
