// Vector cost, best positions and the frame or field decision of a pair.
// When the lanes hand over a pass we walk its nine positions one a cycle
// (centre, then lanes 0 to 7) through a short pipeline that adds lambda times
// the vector bits to each SATD, and keep the first lowest J. A half pass gives
// the sequencer its best offset, a quarter pass gives the refined vector and
// its J. Chroma SATDs are added to those totals, and once all six are in we
// form both sums and send the seven result beats.
module kfme_decision (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pair_start,
  input  logic [15:0]        pair_number,
  input  logic [7:0]         lambda,

  input  logic [6*12-1:0]    cand_mvx,
  input  logic [6*12-1:0]    cand_mvy,
  input  logic [6*18-1:0]    cand_isatd,
  input  logic [6*14-1:0]    cand_predx,
  input  logic [6*14-1:0]    cand_predy,

  input  logic               lane_satd_valid,
  input  logic [8*18-1:0]    lane_satd,
  input  logic [2:0]         lane_satd_cand,
  input  logic               lane_satd_quarter,

  output logic               best_valid,
  output logic [2:0]         best_cand,
  output logic signed [1:0]  best_hx,
  output logic signed [1:0]  best_hy,

  output logic [5:0]         final_valid,
  output logic [6*14-1:0]    final_x,
  output logic [6*14-1:0]    final_y,

  input  logic               chroma_valid,
  input  logic [2:0]         chroma_cand,
  input  logic [16:0]        chroma_satd,

  output logic               res_valid,
  output logic [63:0]        res_data,
  output logic               res_last,
  input  logic               res_ready
);

  typedef enum logic [2:0] {
    RESULT_IDLE,
    RESULT_FRAME,
    RESULT_FIELD,
    RESULT_DECIDE,
    RESULT_SEND
  } result_state_t;

  // Step 0 is the centre, step s the lane s - 1. The result is in quarter
  // samples from the integer position.
  function automatic logic signed [2:0] step_x(input logic [3:0] step, input logic quarter, input logic signed [2:0] centre);
    logic signed [2:0] offset;
    case (step)
      4'd1, 4'd4, 4'd6: offset = -3'sd1;
      4'd3, 4'd5, 4'd8: offset = 3'sd1;
      default: offset = 3'sd0;
    endcase
    if (step == 4'd0) begin
      return centre;
    end
    return quarter ? centre + offset : offset <<< 1;
  endfunction

  function automatic logic signed [2:0] step_y(input logic [3:0] step, input logic quarter, input logic signed [2:0] centre);
    logic signed [2:0] offset;
    case (step)
      4'd1, 4'd2, 4'd3: offset = -3'sd1;
      4'd6, 4'd7, 4'd8: offset = 3'sd1;
      default: offset = 3'sd0;
    endcase
    if (step == 4'd0) begin
      return centre;
    end
    return quarter ? centre + offset : offset <<< 1;
  endfunction

  // Signed Exp-Golomb length: 1 for zero, else 2 msb(|v|) + 3
  function automatic logic [5:0] golomb_length(input logic [14:0] magnitude);
    logic [3:0] msb;
    msb = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (magnitude[i]) begin
        msb = 4'(i);
      end
    end
    if (magnitude == 15'd0) begin
      return 6'd1;
    end
    return {1'b0, msb, 1'b0} + 6'd3;
  endfunction

  logic signed [11:0] mvx [6];
  logic signed [11:0] mvy [6];
  logic [17:0]        isatd [6];
  logic signed [13:0] predx [6];
  logic signed [13:0] predy [6];

  logic [2:0]         pass_cand;
  logic               pass_quarter;
  logic               pass_run;
  logic [3:0]         pass_step;
  logic signed [15:0] base_x;
  logic signed [15:0] base_y;
  logic signed [2:0]  centre_x;
  logic signed [2:0]  centre_y;
  logic [18:0]        satd_queue [9];

  logic signed [2:0]  half_x [2];
  logic signed [2:0]  half_y [2];
  logic [18:0]        half_j [2];

  logic               cost_valid [1:4];
  logic [3:0]         cost_step [1:4];
  logic signed [15:0] diff_x;
  logic signed [15:0] diff_y;
  logic [14:0]        magnitude_x;
  logic [14:0]        magnitude_y;
  logic [5:0]         vector_bits;
  logic [13:0]        vector_cost;
  logic [18:0]        cost_j;

  logic [18:0]        best_j;
  logic [3:0]         best_step;
  logic               better;
  logic               finish;
  logic signed [2:0]  finish_x;
  logic signed [2:0]  finish_y;
  logic signed [13:0] finish_vector_x;
  logic signed [13:0] finish_vector_y;

  logic [19:0]        total [6];
  logic [19:0]        chroma_total;
  logic [5:0]         chroma_seen;
  logic signed [13:0] refined_x [6];
  logic signed [13:0] refined_y [6];

  result_state_t      result_state;
  logic [20:0]        frame_sum;
  logic [20:0]        field_sum;
  logic               top_pick;
  logic               bottom_pick;
  logic [2:0]         beat;
  logic [2:0]         beat_cand;
  logic               field_decision;

  // candidate table
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      mvx[c] = cand_mvx[c*12 +: 12];
      mvy[c] = cand_mvy[c*12 +: 12];
      isatd[c] = cand_isatd[c*18 +: 18];
      predx[c] = cand_predx[c*14 +: 14];
      predy[c] = cand_predy[c*14 +: 14];
    end
  end

  // pass capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      pass_step <= 4'd0;
    end else if (lane_satd_valid) begin
      pass_run <= 1'b1;
      pass_step <= 4'd0;
    end else if (pass_run) begin
      pass_run <= pass_step != 4'd8;
      pass_step <= pass_step + 4'd1;
    end
  end

  // The quarter pass centre is the best half position, whose J is already
  // known, so its queue entry holds that J and no cost is added to it.
  always_ff @(posedge clk) begin
    if (lane_satd_valid) begin
      pass_cand <= lane_satd_cand;
      pass_quarter <= lane_satd_quarter;
      base_x <= 16'(mvx[lane_satd_cand] * 4) - 16'(predx[lane_satd_cand]);
      base_y <= 16'(mvy[lane_satd_cand] * 4) - 16'(predy[lane_satd_cand]);
      centre_x <= lane_satd_quarter ? half_x[lane_satd_cand[0]] : 3'sd0;
      centre_y <= lane_satd_quarter ? half_y[lane_satd_cand[0]] : 3'sd0;
      satd_queue[0] <= lane_satd_quarter ? half_j[lane_satd_cand[0]] : {1'b0, isatd[lane_satd_cand]};
      for (int i = 0; i < 8; i++) begin
        satd_queue[i+1] <= {1'b0, lane_satd[i*18 +: 18]};
      end
    end else if (cost_valid[3]) begin
      for (int i = 0; i < 8; i++) begin
        satd_queue[i] <= satd_queue[i+1];
      end
    end
  end

  // cost pipeline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        cost_valid[s] <= 1'b0;
      end
    end else begin
      cost_valid[1] <= pass_run;
      for (int s = 2; s <= 4; s++) begin
        cost_valid[s] <= cost_valid[s-1];
      end
    end
  end

  // vector difference
  always_ff @(posedge clk) begin
    cost_step[1] <= pass_step;
    diff_x <= base_x + 16'(step_x(pass_step, pass_quarter, centre_x));
    diff_y <= base_y + 16'(step_y(pass_step, pass_quarter, centre_y));
  end

  // vector bits
  assign magnitude_x = diff_x[15] ? 15'(-diff_x) : diff_x[14:0];
  assign magnitude_y = diff_y[15] ? 15'(-diff_y) : diff_y[14:0];

  always_ff @(posedge clk) begin
    cost_step[2] <= cost_step[1];
    vector_bits <= golomb_length(magnitude_x) + golomb_length(magnitude_y);
  end

  // lambda times bits
  always_ff @(posedge clk) begin
    cost_step[3] <= cost_step[2];
    vector_cost <= lambda * vector_bits;
  end

  // position cost
  always_ff @(posedge clk) begin
    cost_step[4] <= cost_step[3];
    if (pass_quarter && cost_step[3] == 4'd0) begin
      cost_j <= satd_queue[0];
    end else begin
      cost_j <= satd_queue[0] + 19'(vector_cost);
    end
  end

  // best so far, ties to the earlier step
  assign better = cost_step[4] == 4'd0 || cost_j < best_j;

  always_ff @(posedge clk) begin
    if (cost_valid[4] && better) begin
      best_j <= cost_j;
      best_step <= cost_step[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= cost_valid[4] && cost_step[4] == 4'd8;
    end
  end

  // pass result
  assign finish_x = step_x(best_step, pass_quarter, centre_x);
  assign finish_y = step_y(best_step, pass_quarter, centre_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= finish & ~pass_quarter;
    end
  end

  always_ff @(posedge clk) begin
    if (finish && !pass_quarter) begin
      best_cand <= pass_cand;
      best_hx <= 2'(finish_x >>> 1);
      best_hy <= 2'(finish_y >>> 1);
      half_x[pass_cand[0]] <= finish_x;
      half_y[pass_cand[0]] <= finish_y;
      half_j[pass_cand[0]] <= best_j;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 6'd0;
    end else if (pair_start) begin
      final_valid <= 6'd0;
    end else if (finish && pass_quarter) begin
      final_valid[pass_cand] <= 1'b1;
    end
  end

  // refined vectors and totals
  assign finish_vector_x = 14'(mvx[pass_cand] * 4) + 14'(finish_x);
  assign finish_vector_y = 14'(mvy[pass_cand] * 4) + 14'(finish_y);
  assign chroma_total = total[chroma_cand] + 20'(chroma_satd);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (finish && pass_quarter && pass_cand == 3'(c)) begin
        refined_x[c] <= finish_vector_x;
        refined_y[c] <= finish_vector_y;
        total[c] <= {1'b0, best_j};
      end else if (chroma_valid && chroma_cand == 3'(c)) begin
        total[c] <= chroma_total;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      final_x[c*14 +: 14] = refined_x[c];
      final_y[c*14 +: 14] = refined_y[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_seen <= 6'd0;
    end else if (pair_start || result_state == RESULT_FRAME) begin
      chroma_seen <= 6'd0;
    end else if (chroma_valid) begin
      chroma_seen[chroma_cand] <= 1'b1;
    end
  end

  // sums and decision
  always_ff @(posedge clk) begin
    if (result_state == RESULT_FRAME) begin
      frame_sum <= 21'(total[0]) + 21'(total[1]);
      top_pick <= total[3] < total[2];
      bottom_pick <= total[5] < total[4];
    end
    if (result_state == RESULT_FIELD) begin
      field_sum <= 21'(top_pick ? total[3] : total[2]) + 21'(bottom_pick ? total[5] : total[4]);
    end
  end

  // result beats
  assign beat_cand = beat - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state <= RESULT_IDLE;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      beat <= 3'd0;
    end else begin
      case (result_state)
        RESULT_IDLE: begin
          if (chroma_seen == 6'h3F) begin
            result_state <= RESULT_FRAME;
          end
        end
        RESULT_FRAME: begin
          result_state <= RESULT_FIELD;
        end
        RESULT_FIELD: begin
          result_state <= RESULT_DECIDE;
        end
        RESULT_DECIDE: begin
          result_state <= RESULT_SEND;
          res_valid <= 1'b1;
          beat <= 3'd0;
        end
        default: begin
          if (res_ready) begin
            beat <= beat + 3'd1;
            res_last <= beat == 3'd5;
            if (beat == 3'd6) begin
              result_state <= RESULT_IDLE;
              res_valid <= 1'b0;
              res_last <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (result_state == RESULT_DECIDE) begin
      field_decision <= field_sum < frame_sum;
    end
  end

  // Every field of the result is held until the next pair starts, so the
  // beats are selected here and registered by the east output.
  always_comb begin
    res_data = 64'd0;
    if (beat == 3'd0) begin
      res_data[15:0] = pair_number;
      res_data[16] = field_decision;
      res_data[17] = top_pick;
      res_data[18] = bottom_pick;
      res_data[40:20] = frame_sum;
      res_data[61:41] = field_sum;
    end else begin
      res_data[13:0] = refined_x[beat_cand];
      res_data[29:16] = refined_y[beat_cand];
      res_data[51:32] = total[beat_cand];
    end
  end

endmodule
