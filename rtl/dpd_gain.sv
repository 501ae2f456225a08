// ===========================================================================
// dpd_gain.sv  Gain unit: alpha, reciprocal, h, a priori error, step
// ===========================================================================

module dpd_gain (
  input  logic         clk,
  input  logic         rst,

  // Sum r over rows 0 to 23, behind the pass-1 stream
  input  logic         update_start,
  input  logic         rsum_go,
  input  logic         rsum_upper,
  output logic [4:0]   pi_index,
  input  logic [47:0]  pi_data,
  output logic [4:0]   u_index,       // u_data follows two cycles later
  input  logic [47:0]  u_data,

  // Rows 24 to 31, alpha and h
  input  logic         tail_go,
  input  logic [47:0]  tail_pi0,
  input  logic [47:0]  tail_pi1,
  input  logic [47:0]  tail_u0,
  input  logic [47:0]  tail_u1,
  input  logic         over,
  input  logic [23:0]  lambda,
  input  logic [23:0]  lambda_inv,
  output logic [23:0]  lambda_inv_sel,
  output logic         skip_valid,
  output logic         skip,
  output logic [23:0]  h,
  output logic         h_load,

  // A priori error and coefficient step
  input  logic         xi_go,
  output logic [4:0]   w_index,
  input  logic [47:0]  w_data,
  input  logic [35:0]  wcap_data,
  input  logic [33:0]  e_diff,
  output logic [47:0]  c,

  output logic         ovf
);

  localparam logic [23:0] ONE = 24'h3F8000;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // r sum: one row every three cycles, so that r goes round its register.
  // A row is issued in phase 1. rsum_row names the next row from the start
  // of the update on, so that its u is read and converted before the issue.
  logic       rsum_active;
  logic [1:0] rsum_phase;
  logic [4:0] rsum_row;
  logic [4:0] rsum_last;
  logic       rsum_issue;
  logic [6:0] rsum_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsum_active <= 1'b0;
      rsum_phase  <= 2'd0;
      rsum_issue  <= 1'b0;
      rsum_pipe   <= 7'd0;
    end else begin
      rsum_issue <= rsum_active && rsum_phase == 2'd0 && !rsum_go;
      rsum_pipe  <= {rsum_pipe[5:0], rsum_issue};
      if (rsum_go) begin
        rsum_active <= 1'b1;
        rsum_phase  <= 2'd0;
      end else if (rsum_active) begin
        rsum_phase <= (rsum_phase == 2'd2) ? 2'd0 : rsum_phase + 2'd1;
        if (rsum_issue && rsum_row == rsum_last) begin
          rsum_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsum_go) begin
      rsum_row  <= rsum_upper ? 5'd16 : 5'd0;
      rsum_last <= rsum_upper ? 5'd23 : 5'd15;
    end else if (rsum_issue) begin
      rsum_row <= rsum_row + 5'd1;
    end else if (update_start) begin
      rsum_row <= 5'd0;
    end
  end

  assign pi_index = rsum_row;

  // Tail: tail_step[k] is high k cycles after tail_go. Rows 24 + k and
  // 28 + k are loaded in tail_step[k], from registers that the engine fills
  // in the cycles before.
  logic [26:1] tail_delay;
  logic [26:0] tail_step;
  logic        tail_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_delay <= 26'd0;
    end else begin
      tail_delay <= tail_step[25:0];
    end
  end

  assign tail_step = {tail_delay, tail_go};
  assign tail_load = |tail_step[3:0];

  // xi: one entry every two cycles, then xi = e - acc and c = g conj(xi)
  logic        xi_active;
  logic        xi_phase;
  logic [4:0]  xi_entry;
  logic        xi_issue;
  logic [9:0]  xi_pipe;
  logic [9:0]  first_pipe;
  logic [16:0] last_pipe;
  logic [4:0]  xi_index [4];
  logic        xi_mode;

  assign xi_issue = xi_active && !xi_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      xi_active  <= 1'b0;
      xi_phase   <= 1'b0;
      xi_pipe    <= 10'd0;
      first_pipe <= 10'd0;
      last_pipe  <= 17'd0;
      xi_mode    <= 1'b0;
    end else begin
      xi_pipe    <= {xi_pipe[8:0], xi_issue};
      first_pipe <= {first_pipe[8:0], xi_issue && xi_entry == 5'd0};
      last_pipe  <= {last_pipe[15:0], xi_issue && xi_entry == 5'd31};
      if (xi_go) begin
        xi_active <= 1'b1;
        xi_phase  <= 1'b0;
        xi_mode   <= 1'b1;
      end else begin
        xi_phase <= xi_active && !xi_phase;
        if (xi_issue && xi_entry == 5'd31) begin
          xi_active <= 1'b0;
        end
        if (update_start) begin
          xi_mode <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xi_go) begin
      xi_entry <= 5'd0;
    end else if (xi_issue) begin
      xi_entry <= xi_entry + 5'd1;
    end
    xi_index[0] <= xi_entry;
    for (int s = 1; s < 4; s++) begin
      xi_index[s] <= xi_index[s - 1];
    end
  end

  assign w_index  = xi_entry;
  assign u_index  = xi_mode ? xi_index[2] : rsum_row;

  // Named events, by cycle. Entry i of xi is read in x_i, converted in
  // x_i + 1, its operands staged in x_i + 2, d_i formed in x_i + 3 and
  // multiplied from x_i + 5; acc takes it in x_i + 10.
  logic rsum_store;
  logic xi_read;
  logic xi_convert;
  logic xi_stage;
  logic xi_operand;
  logic e_convert;
  logic e_stage;
  logic c_re_start;
  logic c_im_start;
  logic c_re_store;
  logic c_im_store;

  assign rsum_store = rsum_pipe[6];
  assign xi_read    = xi_issue;
  assign xi_convert = xi_pipe[0];
  assign xi_stage   = xi_pipe[1];
  assign xi_operand = xi_pipe[4];
  assign e_convert  = last_pipe[9];
  assign e_stage    = last_pipe[10];
  assign c_re_start = last_pipe[13];
  assign c_im_start = last_pipe[14];
  assign c_re_store = last_pipe[15];
  assign c_im_store = last_pipe[16];

  // ---------------------------------------------------------------------------
  // Product units: t_i = Re(conj(pi_i) u_i), and cmulc(d_i, u_i)
  // ---------------------------------------------------------------------------

  logic [47:0] op0_x;
  logic [47:0] op0_y;
  logic [47:0] op1_x;
  logic [47:0] op1_y;
  logic        op0_load;
  logic        op1_load;
  logic [23:0] add0_y;
  logic [23:0] add1_y;
  logic [23:0] sum_a_y;
  logic [23:0] sum_b_y;

  assign op0_load = rsum_issue || tail_load || xi_operand;
  assign op1_load = tail_load || xi_operand;

  always_ff @(posedge clk) begin
    if (rsum_issue) begin
      op0_x <= pi_data;
      op0_y <= u_data;
    end else if (tail_load) begin
      op0_x <= tail_pi0;
      op0_y <= tail_u0;
    end else if (xi_operand) begin
      op0_x <= {sum_b_y, sum_a_y};
      op0_y <= u_data;
    end
    if (tail_load) begin
      op1_x <= tail_pi1;
      op1_y <= tail_u1;
    end else if (xi_operand) begin
      op1_x <= {sum_b_y, sum_a_y};
      op1_y <= {u_data[23:0], u_data[47:24]};
    end
  end

  logic [23:0] mul0_re;
  logic [23:0] mul0_im;
  logic [23:0] mul1_re;
  logic [23:0] mul1_im;
  logic [3:0]  mul_ovf;
  logic [1:0]  add_ovf;

  dpd_fmul u_mul0_re (.clk(clk), .a(op0_x[23:0]),  .b(op0_y[23:0]),  .y(mul0_re), .ovf(mul_ovf[0]));
  dpd_fmul u_mul0_im (.clk(clk), .a(op0_x[47:24]), .b(op0_y[47:24]), .y(mul0_im), .ovf(mul_ovf[1]));
  dpd_fmul u_mul1_re (.clk(clk), .a(op1_x[23:0]),  .b(op1_y[23:0]),  .y(mul1_re), .ovf(mul_ovf[2]));
  dpd_fmul u_mul1_im (.clk(clk), .a(op1_x[47:24]), .b(op1_y[47:24]), .y(mul1_im), .ovf(mul_ovf[3]));

  dpd_fadd u_add0 (.clk(clk), .a(mul0_re), .b(mul0_im), .y(add0_y), .ovf(add_ovf[0]));

  dpd_fadd u_add1 (
    .clk (clk),
    .a   (mul1_re),
    .b   ({mul1_im[23] ^ xi_mode, mul1_im[22:0]}),
    .y   (add1_y),
    .ovf (add_ovf[1])
  );

  // ---------------------------------------------------------------------------
  // Operand registers of the two summing adders
  // ---------------------------------------------------------------------------

  logic [23:0] reg_a;
  logic [23:0] reg_b;
  logic [23:0] reg_c;
  logic [23:0] reg_d;
  logic [47:0] w_hold;
  logic [35:0] wcap_hold;
  logic        e_load;
  logic [17:0] convert_i_in;
  logic [17:0] convert_q_in;
  logic [23:0] convert_i;
  logic [23:0] convert_q;
  logic [23:0] conv_i;
  logic [23:0] conv_q;
  logic [23:0] lambda_sel;

  // float(coef_i), float(coef_q) of w_cap, then the two parts of e. Both
  // enter through wcap_hold, so each conversion starts at a flip-flop.
  assign e_load       = last_pipe[8];
  assign convert_i_in = wcap_hold[17:0];
  assign convert_q_in = wcap_hold[35:18];

  dpd_fix2float u_convert_i (.k(convert_i_in), .y(convert_i));
  dpd_fix2float u_convert_q (.k(convert_q_in), .y(convert_q));

  assign lambda_sel = over ? ONE : lambda;

  always_ff @(posedge clk) begin
    if (xi_read) begin
      w_hold <= w_data;
    end
    if (xi_read) begin
      wcap_hold <= wcap_data;
    end else if (e_load) begin
      wcap_hold <= {e_diff[33], e_diff[33:17], e_diff[16], e_diff[16:0]};
    end
    if (xi_convert || e_convert) begin
      conv_i <= convert_i;
      conv_q <= convert_q;
    end
  end

  // reg_a: r, t24/t26, L1a, r + lambda, w_i.re, e.re
  always_ff @(posedge clk) begin
    if (update_start) begin
      reg_a <= 24'd0;
    end else if (rsum_store || tail_step[8]) begin
      reg_a <= sum_a_y;
    end else if (tail_step[5] || tail_step[7]) begin
      reg_a <= add0_y;
    end else if (tail_step[13]) begin
      reg_a <= reg_b;
    end else if (xi_convert) begin
      reg_a <= w_hold[23:0];
    end else if (e_stage) begin
      reg_a <= conv_i;
    end
  end

  // reg_b: lambda, r + lambda, float(coef_i)
  always_ff @(posedge clk) begin
    if (tail_step[0]) begin
      reg_b <= lambda_sel;
    end else if (tail_step[3]) begin
      reg_b <= sum_a_y;
    end else if (xi_stage) begin
      reg_b <= conv_i;
    end
  end

  // reg_c: t28/t30, L1b, w_i.im, e.im
  always_ff @(posedge clk) begin
    if (tail_step[8]) begin
      reg_c <= sum_b_y;
    end else if (tail_step[5] || tail_step[7]) begin
      reg_c <= add1_y;
    end else if (xi_convert) begin
      reg_c <= w_hold[47:24];
    end else if (e_stage) begin
      reg_c <= conv_q;
    end
  end

  // reg_d: float(coef_q)
  always_ff @(posedge clk) begin
    if (xi_stage) begin
      reg_d <= conv_q;
    end
  end

  // lambda after the P_LIMIT decision, held for the skip test
  logic [23:0] lambda_used;

  always_ff @(posedge clk) begin
    if (tail_step[0]) begin
      lambda_inv_sel <= over ? ONE : lambda_inv;
      lambda_used    <= lambda_sel;
    end
  end

  // ---------------------------------------------------------------------------
  // Summing adders
  // ---------------------------------------------------------------------------

  // Adder A: r sum, r + lambda, left half of the tree, s, alpha, d.re,
  // acc.re and xi.re. Adder B: right half of the tree, d.im, acc.im and
  // xi.im. Each operand picks one of at most three sources; the selects are
  // registered from the events of the cycle before.
  logic        a_from_reg;
  logic        a_from_sum_b;
  logic        a_from_sum_a;
  logic        a_by_add;
  logic        a_by_sum;
  logic        a_by_reg;
  logic        a_negate;
  logic        b_from_reg;
  logic        b_from_sum;
  logic        b_by_add;
  logic        b_by_sum;
  logic        b_by_reg;
  logic        b_negate;
  logic        accumulate_next;
  logic        sum_a_issue;
  logic        sum_b_issue;
  logic [23:0] sum_a_in_a;
  logic [23:0] sum_a_in_b;
  logic [23:0] sum_b_in_a;
  logic [23:0] sum_b_in_b;
  logic [1:0]  sum_ovf;

  assign accumulate_next = xi_pipe[8] && !first_pipe[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      a_from_reg   <= 1'b0;
      a_from_sum_b <= 1'b0;
      a_from_sum_a <= 1'b0;
      a_by_add     <= 1'b0;
      a_by_sum     <= 1'b0;
      a_by_reg     <= 1'b0;
      a_negate     <= 1'b0;
      b_from_reg   <= 1'b0;
      b_from_sum   <= 1'b0;
      b_by_add     <= 1'b0;
      b_by_sum     <= 1'b0;
      b_by_reg     <= 1'b0;
      b_negate     <= 1'b0;
    end else begin
      a_from_reg   <= rsum_pipe[3] || tail_step[0] || tail_step[5] || tail_step[7] || tail_step[9]
                   || tail_step[13] || xi_pipe[1] || last_pipe[10];
      a_from_sum_b <= tail_step[11];
      a_from_sum_a <= accumulate_next;
      a_by_add     <= rsum_pipe[3] || tail_step[5] || tail_step[7] || xi_pipe[8];
      a_by_sum     <= tail_step[9] || tail_step[11] || tail_step[13] || last_pipe[10];
      a_by_reg     <= tail_step[0] || xi_pipe[1];
      a_negate     <= xi_pipe[1] || last_pipe[10];
      b_from_reg   <= tail_step[5] || tail_step[7] || tail_step[9] || xi_pipe[1] || last_pipe[10];
      b_from_sum   <= accumulate_next;
      b_by_add     <= tail_step[5] || tail_step[7] || xi_pipe[8];
      b_by_sum     <= tail_step[9] || last_pipe[10];
      b_by_reg     <= xi_pipe[1];
      b_negate     <= last_pipe[10];
    end
  end

  always_comb begin
    sum_a_in_a = ({24{a_from_reg}} & reg_a) | ({24{a_from_sum_b}} & sum_b_y) | ({24{a_from_sum_a}} & sum_a_y);
    sum_a_in_b = ({24{a_by_add}} & add0_y) | ({24{a_by_sum}} & sum_a_y) | ({24{a_by_reg}} & reg_b);
    sum_a_in_b[23] = sum_a_in_b[23] ^ a_negate;
    sum_b_in_a = ({24{b_from_reg}} & reg_c) | ({24{b_from_sum}} & sum_b_y);
    sum_b_in_b = ({24{b_by_add}} & add1_y) | ({24{b_by_sum}} & sum_b_y) | ({24{b_by_reg}} & reg_d);
    sum_b_in_b[23] = sum_b_in_b[23] ^ b_negate;
  end

  assign sum_a_issue = a_by_add || a_by_sum || a_by_reg;
  assign sum_b_issue = b_by_add || b_by_sum || b_by_reg;

  dpd_fadd u_sum_a (.clk(clk), .a(sum_a_in_a), .b(sum_a_in_b), .y(sum_a_y), .ovf(sum_ovf[0]));
  dpd_fadd u_sum_b (.clk(clk), .a(sum_b_in_a), .b(sum_b_in_b), .y(sum_b_y), .ovf(sum_ovf[1]));

  // ---------------------------------------------------------------------------
  // Skip test, reciprocal and h
  // ---------------------------------------------------------------------------

  logic        alpha_below;
  logic        alpha_bad;
  logic        recip_done;
  logic [23:0] recip_y;
  logic [23:0] g;

  // alpha below lambda, for a positive alpha: with both signs clear the
  // magnitudes order as unsigned words, a lambda with E = 0 is zero and
  // falls below every positive alpha, and a negative lambda never counts
  assign alpha_below = !lambda_used[23] && sum_a_y[22:0] < lambda_used[22:0];
  assign alpha_bad   = sum_a_y[23] || sum_a_y[22:15] == 8'd0 || sum_a_y[22:0] == 23'h7F7FFF || alpha_below;

  dpd_frecip u_recip (.clk(clk), .start(tail_step[16]), .a(sum_a_y), .done(recip_done), .y(recip_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_valid <= 1'b0;
    end else begin
      skip_valid <= tail_step[16];
    end
  end

  always_ff @(posedge clk) begin
    if (tail_step[16]) begin
      skip <= alpha_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (recip_done) begin
      g <= recip_y;
    end
  end

  // h = g lambda_inv, then c = (g xi.re, g neg(xi.im))
  logic [23:0] xi_im;
  logic [23:0] mul_h_a;
  logic [23:0] mul_h_b;
  logic [23:0] mul_h_y;
  logic        mul_h_ovf;
  logic        mul_h_issue;

  always_ff @(posedge clk) begin
    if (c_re_start) begin
      xi_im <= sum_b_y;
    end
  end

  always_comb begin
    mul_h_a = g;
    mul_h_b = lambda_inv_sel;
    if (tail_step[24]) begin
      mul_h_a = recip_y;
    end else if (c_re_start) begin
      mul_h_b = sum_a_y;
    end else if (c_im_start) begin
      mul_h_b = {!xi_im[23], xi_im[22:0]};
    end
  end

  // A skipped update issues no h, so an overflow of g lambda_inv that it
  // never uses is not flagged
  assign mul_h_issue = (tail_step[24] && !skip) || c_re_start || c_im_start;

  dpd_fmul u_mul_h (.clk(clk), .a(mul_h_a), .b(mul_h_b), .y(mul_h_y), .ovf(mul_h_ovf));

  assign h      = mul_h_y;
  assign h_load = tail_step[26];

  always_ff @(posedge clk) begin
    if (c_re_store) begin
      c[23:0] <= mul_h_y;
    end
    if (c_im_store) begin
      c[47:24] <= mul_h_y;
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow of operations that carried a value
  // ---------------------------------------------------------------------------

  logic [4:0] op0_busy;
  logic [4:0] op1_busy;
  logic [1:0] sum_a_busy;
  logic [1:0] sum_b_busy;
  logic [1:0] mul_h_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      op0_busy   <= 5'd0;
      op1_busy   <= 5'd0;
      sum_a_busy <= 2'd0;
      sum_b_busy <= 2'd0;
      mul_h_busy <= 2'd0;
      ovf        <= 1'b0;
    end else begin
      op0_busy   <= {op0_busy[3:0], op0_load};
      op1_busy   <= {op1_busy[3:0], op1_load};
      sum_a_busy <= {sum_a_busy[0], sum_a_issue};
      sum_b_busy <= {sum_b_busy[0], sum_b_issue};
      mul_h_busy <= {mul_h_busy[0], mul_h_issue};
      ovf <= (|mul_ovf[1:0] && op0_busy[2])
          || (|mul_ovf[3:2] && op1_busy[2])
          || (add_ovf[0] && op0_busy[4])
          || (add_ovf[1] && op1_busy[4])
          || (sum_ovf[0] && sum_a_busy[1])
          || (sum_ovf[1] && sum_b_busy[1])
          || (mul_h_ovf && mul_h_busy[1]);
    end
  end

endmodule
