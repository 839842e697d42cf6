// Pair and pass control of the block.
// We pair the oldest complete west packet with the oldest complete window when
// their numbers match, dropping the older of the two when they do not. A pair
// issues the twelve luma passes in the fixed order, each as early as it may go,
// then the four chroma rounds, and holds its slots until the last result beat
// has left. Entry to SRAM test mode waits for the block to be idle.
module kfme_seq (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_landed,
  input  logic [7:0]         cfg_lambda,

  input  logic               west_head_valid,
  input  logic               west_head_slot,
  input  logic [15:0]        west_head_pair,
  output logic               west_take,
  output logic               west_drop,
  output logic               west_release,
  output logic               west_flush,
  input  logic [1:0]         west_flush_count,
  input  logic               west_malformed,

  input  logic               north_head_valid,
  input  logic               north_head_slot,
  input  logic [15:0]        north_head_pair,
  output logic               north_take,
  output logic               north_drop,
  output logic               north_release,
  output logic               north_flush,
  input  logic [1:0]         north_flush_count,
  input  logic               north_malformed,

  output logic               accept_en,
  output logic               read_slot,
  output logic               read_half,

  output logic               pair_start,
  output logic [15:0]        pair_number,
  output logic [7:0]         lambda,

  output logic               luma_cmd_valid,
  output logic [2:0]         luma_cmd_cand,
  output logic               luma_cmd_quarter,
  output logic signed [1:0]  luma_cmd_hx,
  output logic signed [1:0]  luma_cmd_hy,
  input  logic               luma_cmd_ready,
  input  logic               lane_satd_valid,

  input  logic               best_valid,
  input  logic [2:0]         best_cand,
  input  logic signed [1:0]  best_hx,
  input  logic signed [1:0]  best_hy,
  input  logic [5:0]         final_valid,

  output logic               chroma_cmd_valid,
  output logic [1:0]         chroma_cmd_round,
  input  logic               chroma_cmd_ready,

  input  logic               result_done,

  input  logic               test_req,
  output logic               test_grant,

  output logic [15:0]        pairs,
  output logic [15:0]        west_drops,
  output logic [15:0]        north_drops,
  output logic [15:0]        test_drops,
  output logic               test_active
);

  typedef enum logic [2:0] {
    PAIR_IDLE,
    PAIR_SETTLE,
    PAIR_RUN,
    PAIR_FLUSH,
    PAIR_TEST
  } pair_state_t;

  pair_state_t       pair_state;
  logic              start;
  logic              numbers_match;
  logic              west_older;

  logic [3:0]        pass_index;
  logic [2:0]        next_cand;
  logic              next_quarter;
  logic              next_known;
  logic signed [1:0] next_hx;
  logic signed [1:0] next_hy;
  logic              luma_free;
  logic [5:0]        best_known;
  logic signed [1:0] half_x [6];
  logic signed [1:0] half_y [6];

  logic [3:0]        pass_results;
  logic              luma_done;
  logic [2:0]        round_index;
  logic              round_known;
  logic              chroma_free;

  logic [1:0]        west_drop_step;
  logic [1:0]        north_drop_step;
  logic [2:0]        test_drop_step;

  // Counters stop at all ones.
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign accept_en = cfg_landed & ~test_req & ~test_grant;
  assign test_active = test_grant;

  // pairing
  assign numbers_match = west_head_pair == north_head_pair;
  assign west_older = 16'(west_head_pair - north_head_pair) >= 16'h8000;
  assign start = pair_state == PAIR_IDLE && !test_req && west_head_valid && north_head_valid && numbers_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_state <= PAIR_IDLE;
      west_take <= 1'b0;
      west_drop <= 1'b0;
      west_release <= 1'b0;
      west_flush <= 1'b0;
      north_take <= 1'b0;
      north_drop <= 1'b0;
      north_release <= 1'b0;
      north_flush <= 1'b0;
      pair_start <= 1'b0;
      test_grant <= 1'b0;
    end else begin
      west_take <= 1'b0;
      west_drop <= 1'b0;
      west_release <= 1'b0;
      west_flush <= 1'b0;
      north_take <= 1'b0;
      north_drop <= 1'b0;
      north_release <= 1'b0;
      north_flush <= 1'b0;
      pair_start <= 1'b0;
      case (pair_state)
        PAIR_IDLE: begin
          if (test_req) begin
            pair_state <= PAIR_FLUSH;
            west_flush <= 1'b1;
            north_flush <= 1'b1;
          end else if (start) begin
            pair_state <= PAIR_RUN;
            west_take <= 1'b1;
            north_take <= 1'b1;
            pair_start <= 1'b1;
          end else if (west_head_valid && north_head_valid) begin
            pair_state <= PAIR_SETTLE;
            west_drop <= west_older;
            north_drop <= ~west_older;
          end
        end
        PAIR_RUN: begin
          if (result_done) begin
            pair_state <= PAIR_SETTLE;
            west_release <= 1'b1;
            north_release <= 1'b1;
          end
        end
        PAIR_FLUSH: begin
          pair_state <= PAIR_TEST;
          test_grant <= 1'b1;
        end
        PAIR_TEST: begin
          if (!test_req) begin
            pair_state <= PAIR_IDLE;
            test_grant <= 1'b0;
          end
        end
        default: begin
          pair_state <= PAIR_IDLE;
        end
      endcase
    end
  end

  // The slot queues update their heads one edge after a take, drop or
  // release, so PAIR_SETTLE spends that cycle before the next comparison.
  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= west_head_slot;
      read_half <= north_head_slot;
      pair_number <= west_head_pair;
      lambda <= cfg_lambda;
    end
  end

  // luma pass order H0 H1 Q0 H2 Q1 H3 Q2 H4 Q3 H5 Q4 Q5
  always_comb begin
    case (pass_index)
      4'd0: next_cand = 3'd0;
      4'd1: next_cand = 3'd1;
      4'd2: next_cand = 3'd0;
      4'd3: next_cand = 3'd2;
      4'd4: next_cand = 3'd1;
      4'd5: next_cand = 3'd3;
      4'd6: next_cand = 3'd2;
      4'd7: next_cand = 3'd4;
      4'd8: next_cand = 3'd3;
      4'd9: next_cand = 3'd5;
      4'd10: next_cand = 3'd4;
      default: next_cand = 3'd5;
    endcase
    next_quarter = (pass_index != 4'd0 && !pass_index[0]) || pass_index == 4'd11;
  end

  // A best offset is taken straight from the decision in the cycle it
  // arrives, to save a cycle before the quarter pass can be issued.
  always_comb begin
    if (best_valid && best_cand == next_cand) begin
      next_known = 1'b1;
      next_hx = best_hx;
      next_hy = best_hy;
    end else begin
      next_known = best_known[next_cand];
      next_hx = half_x[next_cand];
      next_hy = half_y[next_cand];
    end
    if (!next_quarter) begin
      next_known = 1'b1;
      next_hx = 2'sd0;
      next_hy = 2'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      half_x[best_cand] <= best_hx;
      half_y[best_cand] <= best_hy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_known <= 6'd0;
    end else if (start) begin
      best_known <= 6'd0;
    end else if (best_valid) begin
      best_known[best_cand] <= 1'b1;
    end
  end

  assign luma_free = !luma_cmd_valid || luma_cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_index <= 4'd12;
      luma_cmd_valid <= 1'b0;
    end else if (start) begin
      luma_cmd_valid <= 1'b1;
      pass_index <= 4'd1;
    end else if (luma_free) begin
      if (pass_index != 4'd12 && next_known) begin
        luma_cmd_valid <= 1'b1;
        pass_index <= pass_index + 4'd1;
      end else begin
        luma_cmd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      luma_cmd_cand <= 3'd0;
      luma_cmd_quarter <= 1'b0;
      luma_cmd_hx <= 2'sd0;
      luma_cmd_hy <= 2'sd0;
    end else if (luma_free) begin
      luma_cmd_cand <= next_cand;
      luma_cmd_quarter <= next_quarter;
      luma_cmd_hx <= next_hx;
      luma_cmd_hy <= next_hy;
    end
  end

  // The chroma unit shares the source store with the interpolator, so the
  // rounds wait until all twelve passes have handed over their SATDs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_results <= 4'd0;
    end else if (start) begin
      pass_results <= 4'd0;
    end else if (lane_satd_valid && !luma_done) begin
      pass_results <= pass_results + 4'd1;
    end
  end

  assign luma_done = pass_results == 4'd12;

  // chroma rounds: 0, 1, then 2 with 3 and 4 with 5
  always_comb begin
    case (round_index)
      3'd0: round_known = final_valid[0];
      3'd1: round_known = final_valid[1];
      3'd2: round_known = final_valid[2] && final_valid[3];
      default: round_known = final_valid[4] && final_valid[5];
    endcase
  end

  assign chroma_free = !chroma_cmd_valid || chroma_cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_index <= 3'd4;
      chroma_cmd_valid <= 1'b0;
      chroma_cmd_round <= 2'd0;
    end else if (start) begin
      round_index <= 3'd0;
    end else if (chroma_free) begin
      if (luma_done && round_index != 3'd4 && round_known) begin
        chroma_cmd_valid <= 1'b1;
        chroma_cmd_round <= round_index[1:0];
        round_index <= round_index + 3'd1;
      end else begin
        chroma_cmd_valid <= 1'b0;
      end
    end
  end

  // status counters
  assign west_drop_step = 2'(west_malformed) + 2'(west_drop);
  assign north_drop_step = 2'(north_malformed) + 2'(north_drop);
  assign test_drop_step = west_flush ? 3'(west_flush_count) + 3'(north_flush_count) : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= 16'd0;
      west_drops <= 16'd0;
      north_drops <= 16'd0;
      test_drops <= 16'd0;
    end else begin
      if (result_done) begin
        pairs <= pairs + 16'd1;
      end
      west_drops <= saturate(west_drops, 3'(west_drop_step));
      north_drops <= saturate(north_drops, 3'(north_drop_step));
      test_drops <= saturate(test_drops, test_drop_step);
    end
  end

endmodule
