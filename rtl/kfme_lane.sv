// A lane scores one sub-sample position of a pass. Each cycle it predicts one 4-pixel block row
// from the broadcast grid, takes the residual and its row transform, and adds the row into the
// vertical transform of that block column. On the fourth row of a block the 16 coefficients are
// summed as absolute values into the pass total, which leaves five cycles after the last row.
module kfme_lane #(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  input  logic              lane_valid,
  input  logic [27*8-1:0]   lane_grid,
  input  logic [31:0]       lane_src,
  input  logic              lane_col,
  input  logic [1:0]        lane_row,
  input  logic              lane_first,
  input  logic              lane_last,
  input  logic [2:0]        lane_cand,
  input  logic              lane_quarter,
  input  logic signed [1:0] lane_cx,
  input  logic signed [1:0] lane_cy,

  output logic              satd_valid,
  output logic [17:0]       satd,
  output logic [2:0]        satd_cand,
  output logic              satd_quarter
);

  localparam logic signed [1:0] OFFSET_X [8] = '{-2'sd1, 2'sd0, 2'sd1, -2'sd1, 2'sd1, -2'sd1, 2'sd0, 2'sd1};
  localparam logic signed [1:0] OFFSET_Y [8] = '{-2'sd1, -2'sd1, -2'sd1, 2'sd0, 2'sd0, 2'sd1, 2'sd1, 2'sd1};

  if (INDEX < 0 || INDEX > 7) begin : g_index_check
    $error("kfme_lane INDEX %0d is outside 0 to 7", INDEX);
  end

  logic gclk;
  logic [4:1] stage_valid;

  kfme_clock_gate gate (
    .clk     (clk),
    .en      (lane_valid | (|stage_valid) | satd_valid),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // half-grid offsets {ax, ay, bx, by} of A and B from the integer sample, by {yf, xf}
  localparam logic [7:0] QUARTER_TABLE [16] = '{
    8'b00_00_00_00,
    8'b00_00_01_00,
    8'b01_00_01_00,
    8'b01_00_10_00,
    8'b00_00_00_01,
    8'b01_00_00_01,
    8'b01_00_01_01,
    8'b01_00_10_01,
    8'b00_01_00_01,
    8'b00_01_01_01,
    8'b01_01_01_01,
    8'b01_01_10_01,
    8'b00_01_00_10,
    8'b00_01_01_10,
    8'b01_01_01_10,
    8'b10_01_01_10
  };

  // Grid positions of samples A and B as {row, column} from the top left of a pixel's 3x3 cell.
  typedef struct packed {
    logic [1:0] row_a;
    logic [1:0] col_a;
    logic [1:0] row_b;
    logic [1:0] col_b;
  } pick_t;

  function automatic pick_t pick(input logic quarter, input logic signed [1:0] cx, input logic signed [1:0] cy);
    logic signed [3:0] pos_x;
    logic signed [3:0] pos_y;
    logic signed [3:0] base_x;
    logic signed [3:0] base_y;
    logic [1:0]        frac_x;
    logic [1:0]        frac_y;
    logic [1:0]        ax;
    logic [1:0]        ay;
    logic [1:0]        bx;
    logic [1:0]        by;
    logic signed [3:0] centre_x;
    logic signed [3:0] centre_y;
    centre_x = quarter ? 4'(cx) : 4'sd0;
    centre_y = quarter ? 4'(cy) : 4'sd0;
    pos_x = 4'sd2 * centre_x + 4'(OFFSET_X[INDEX]) * (quarter ? 4'sd1 : 4'sd2);
    pos_y = 4'sd2 * centre_y + 4'(OFFSET_Y[INDEX]) * (quarter ? 4'sd1 : 4'sd2);
    frac_x = pos_x[1:0];
    frac_y = pos_y[1:0];
    base_x = 4'sd2 * (pos_x >>> 2) - centre_x + 4'sd1;
    base_y = 4'sd2 * (pos_y >>> 2) - centre_y + 4'sd1;
    {ax, ay, bx, by} = QUARTER_TABLE[{frac_y, frac_x}];
    pick.row_a = 2'(base_y + 4'(ay));
    pick.col_a = 2'(base_x + 4'(ax));
    pick.row_b = 2'(base_y + 4'(by));
    pick.col_b = 2'(base_x + 4'(bx));
  endfunction

  // stage 1, prediction
  pick_t      choice;
  logic [7:0] prediction [4];
  logic [31:0] source;
  logic [1:0] row [1:2];
  logic [4:1] last;
  logic [2:0] cand;
  logic       quarter;

  assign choice = pick(lane_quarter, lane_cx, lane_cy);

  for (genvar p = 0; p < 4; p++) begin : g_predict
    logic [7:0] sample_a;
    logic [7:0] sample_b;
    logic [8:0] sum;
    assign sample_a = lane_grid[(32'(choice.row_a) * 9 + 2 * p + 32'(choice.col_a)) * 8 +: 8];
    assign sample_b = lane_grid[(32'(choice.row_b) * 9 + 2 * p + 32'(choice.col_b)) * 8 +: 8];
    assign sum = {1'b0, sample_a} + {1'b0, sample_b} + 9'd1;
    always_ff @(posedge gclk) begin
      prediction[p] <= sum[8:1];
    end
  end

  always_ff @(posedge gclk) begin
    source <= lane_src;
    row[1] <= lane_row;
    row[2] <= row[1];
    last[1] <= lane_last;
    last[2] <= last[1];
    last[3] <= last[2];
    last[4] <= last[3];
    if (lane_last) begin
      cand <= lane_cand;
      quarter <= lane_quarter;
    end
  end

  // stage 2, residual and row transform
  logic signed [8:0]  residual [4];
  logic signed [9:0]  pair_sum [2];
  logic signed [9:0]  pair_difference [2];
  logic signed [10:0] row_coefficient [4];

  for (genvar p = 0; p < 4; p++) begin : g_residual
    assign residual[p] = $signed({1'b0, source[8*p +: 8]}) - $signed({1'b0, prediction[p]});
  end

  assign pair_sum[0] = 10'(residual[0]) + 10'(residual[1]);
  assign pair_sum[1] = 10'(residual[2]) + 10'(residual[3]);
  assign pair_difference[0] = 10'(residual[0]) - 10'(residual[1]);
  assign pair_difference[1] = 10'(residual[2]) - 10'(residual[3]);

  always_ff @(posedge gclk) begin
    row_coefficient[0] <= 11'(pair_sum[0]) + 11'(pair_sum[1]);
    row_coefficient[1] <= 11'(pair_sum[0]) - 11'(pair_sum[1]);
    row_coefficient[2] <= 11'(pair_difference[0]) - 11'(pair_difference[1]);
    row_coefficient[3] <= 11'(pair_difference[0]) + 11'(pair_difference[1]);
  end

  // stage 3, vertical transform
  // The two block columns alternate every cycle of a pass, so their partial transforms circulate
  // through two register sets without enables. Row 0 overwrites, so the phase between passes is free.
  logic signed [12:0] current [4][4];
  logic signed [12:0] finished [4][4];
  logic signed [12:0] updated [4][4];

  localparam logic [3:0] MINUS [4] = '{4'b0000, 4'b1100, 4'b0110, 4'b1010};

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int v = 0; v < 4; v++) begin
        logic signed [12:0] base;
        base = (row[2] == 2'd0) ? 13'sd0 : current[u][v];
        if (MINUS[u][row[2]]) begin
          updated[u][v] = base - 13'(row_coefficient[v]);
        end else begin
          updated[u][v] = base + 13'(row_coefficient[v]);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    finished <= updated;
    current <= finished;
  end

  // stage 4, absolute sum of a finished block in two halves
  // A negative coefficient enters as its complement and the count of negatives is added,
  // which saves the increment of every absolute value.
  logic [14:0] half_sum [2];
  logic [14:0] half_total [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = 15'd0;
      for (int k = 0; k < 8; k++) begin
        half_sum[h] = half_sum[h] + 15'(finished[2*h + k/4][k%4][11:0] ^ {12{finished[2*h + k/4][k%4][12]}});
        half_sum[h] = half_sum[h] + 15'(finished[2*h + k/4][k%4][12]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    half_total <= half_sum;
  end

  // stage 5, pass total
  logic [17:0] pass_total;
  logic [17:0] with_block;

  assign with_block = pass_total + 18'(half_total[0]) + 18'(half_total[1]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      pass_total <= 18'd0;
      satd_valid <= 1'b0;
    end else begin
      stage_valid[1] <= lane_valid;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2] & (row[2] == 2'd3);
      stage_valid[4] <= stage_valid[3];
      satd_valid <= stage_valid[4] & last[4];
      if (stage_valid[4]) begin
        pass_total <= last[4] ? 18'd0 : with_block;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[4] && last[4]) begin
      satd <= with_block;
      satd_cand <= cand;
      satd_quarter <= quarter;
    end
  end

endmodule
