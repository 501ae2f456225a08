// ===========================================================================
// dpd_update_engine.sv  RLS update engine: matrix stream and control
// ===========================================================================

module dpd_update_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Configuration, taken at the engine's own boundaries
  input  logic [23:0]  cfg_lambda,
  input  logic [23:0]  cfg_lambda_inv,
  input  logic [23:0]  cfg_delta_inv,
  input  logic [23:0]  cfg_p_limit,
  input  logic [7:0]   cfg_update_count,

  // Sequencer
  input  logic         init_start,
  output logic         init_done,
  input  logic         blk_start,
  input  logic         blk_bank,
  input  logic         blk_wcap_slot,
  input  logic         stop_req,
  output logic         blk_done,
  output logic         update_active,
  output logic         flag_overflow,
  output logic         flag_alpha_skip,
  output logic         flag_p_limit,
  output logic [7:0]   turnaround,
  output logic         turnaround_valid,
  output logic [15:0]  update_cycles,
  output logic         update_cycles_valid,

  // Capture read port Y
  output logic         yr_en,
  output logic         yr_bank,
  output logic [6:0]   yr_addr,
  input  logic [63:0]  yr_data,

  // Basis read port
  output logic         br_en,
  output logic [7:0]   br_addr,
  input  logic [127:0] br_data0,
  input  logic [127:0] br_data1,

  // Actuator interface
  output logic         coef_valid,
  output logic         coef_last,
  output logic [4:0]   coef_index,
  output logic [17:0]  coef_i,
  output logic [17:0]  coef_q,
  output logic         publish_active,
  output logic         slot_cur
);

  localparam logic [1:0] MODE_NONE  = 2'd0;
  localparam logic [1:0] MODE_PASS1 = 2'd1;
  localparam logic [1:0] MODE_PASS2 = 2'd2;
  localparam logic [1:0] MODE_STEP  = 2'd3;

  // ---------------------------------------------------------------------------
  // Schedule of one update, in cycles from its first pass-1 read command
  // ---------------------------------------------------------------------------

  // A read command in cycle t reaches the memory in t + 1, and its two
  // entries are at the lane operands in t + 4 and t + 5. A descriptor made in
  // cycle t belongs to the entry at the operands in t + 3.
  localparam int PASS1_LAST_READ  = 510;
  localparam int RSUM_LOW_START   = 259;
  localparam int RSUM_HIGH_START  = 391;
  localparam int TAIL_START       = 518;
  localparam int H_LOAD           = TAIL_START + 26;
  localparam int PASS2_FIRST_DESC = H_LOAD - 6;
  localparam int PASS2_FIRST_READ = PASS2_FIRST_DESC - 1;
  localparam int PASS2_LAST_READ  = PASS2_FIRST_READ + 510;
  localparam int STEP_FIRST_DESC  = PASS2_FIRST_DESC + 512;
  localparam int UPDATE_LAST      = STEP_FIRST_DESC + 16;
  localparam int XI_START         = PASS2_FIRST_DESC;
  localparam int SKIP_KNOWN       = TAIL_START + 17;
  localparam int RESTART_LAST     = SKIP_KNOWN + 256;
  localparam int DRAIN_CYCLES     = 10;

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_INIT,
    ST_INIT_PUBLISH,
    ST_PREFILL,
    ST_UPDATE,
    ST_DRAIN,
    ST_PUBLISH
  } state_t;

  state_t      state;
  logic [10:0] count;
  logic [7:0]  update_number;
  logic [7:0]  sample;
  logic        copy_b;
  logic        skipped;
  logic        bank;
  logic        wcap_slot;
  logic [23:0] delta_inv;
  logic [23:0] lambda;
  logic [23:0] lambda_inv;
  logic [23:0] p_limit;
  logic [7:0]  update_limit;

  logic        in_update;
  logic        boundary;
  logic        block_end;
  logic        prefill_end;
  logic        start_update;
  logic        gain_skip_valid;
  logic        gain_skip;
  logic        publish_start;

  assign in_update    = state == ST_UPDATE;
  assign boundary     = in_update && (skipped ? count == 11'(RESTART_LAST) : count == 11'(UPDATE_LAST));
  assign block_end    = update_number >= update_limit || stop_req;
  assign prefill_end  = state == ST_PREFILL && count == 11'd31;
  assign start_update = (prefill_end && !stop_req) || (boundary && !block_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= ST_IDLE;
      count         <= 11'd0;
      update_number <= 8'd0;
      copy_b        <= 1'b0;
      skipped       <= 1'b0;
    end else begin
      count <= count + 11'd1;
      case (state)
        ST_IDLE: begin
          count <= 11'd0;
          if (init_start) begin
            state <= ST_INIT;
          end else if (blk_start) begin
            state         <= ST_PREFILL;
            update_number <= 8'd0;
          end
        end
        ST_INIT: begin
          if (count == 11'd255) begin
            state  <= ST_INIT_PUBLISH;
            copy_b <= 1'b0;
          end
        end
        ST_INIT_PUBLISH: begin
          if (coef_last) begin
            state <= ST_IDLE;
          end
        end
        ST_PREFILL: begin
          if (prefill_end && stop_req) begin
            state <= ST_IDLE;
          end
        end
        ST_UPDATE: begin
          if (gain_skip_valid) begin
            skipped <= gain_skip;
          end
          if (boundary) begin
            // A restart leaves P in copy A, as INIT does
            copy_b <= !skipped && !copy_b;
            if (block_end) begin
              state <= ST_DRAIN;
              count <= 11'd0;
            end
          end
        end
        ST_DRAIN: begin
          if (count == 11'(DRAIN_CYCLES)) begin
            state <= ST_PUBLISH;
          end
        end
        ST_PUBLISH: begin
          if (coef_last) begin
            state <= ST_IDLE;
          end
        end
      endcase
      if (start_update) begin
        state         <= ST_UPDATE;
        count         <= 11'd0;
        update_number <= update_number + 8'd1;
        skipped       <= 1'b0;
      end
    end
  end

  // Working copies
  always_ff @(posedge clk) begin
    if ((state == ST_IDLE && init_start) || start_update) begin
      delta_inv <= cfg_delta_inv;
    end
    if (state == ST_IDLE && blk_start) begin
      bank      <= blk_bank;
      wcap_slot <= blk_wcap_slot;
      sample    <= 8'd17;
    end
    if (start_update) begin
      lambda       <= cfg_lambda;
      lambda_inv   <= cfg_lambda_inv;
      p_limit      <= cfg_p_limit;
      update_limit <= (cfg_update_count == 8'd0 || cfg_update_count > 8'd238) ? 8'd238 : cfg_update_count;
      sample       <= sample + 8'd1;
    end
  end

  assign publish_start = (state == ST_DRAIN && count == 11'(DRAIN_CYCLES))
                      || (state == ST_INIT && count == 11'd255);
  assign update_active = in_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_done <= 1'b0;
    end else begin
      blk_done <= (state == ST_PUBLISH && coef_last) || (prefill_end && stop_req);
    end
  end

  assign init_done = state == ST_INIT_PUBLISH && coef_last;

  // ---------------------------------------------------------------------------
  // Stream commands and entry descriptors
  // ---------------------------------------------------------------------------

  logic       read_go;
  logic [7:0] read_word;
  logic       pass2_read;
  logic [1:0] desc_mode;
  logic [8:0] desc_index;
  logic [1:0] entry_mode;
  logic [8:0] entry_index;
  logic [3:0] step_entry;
  logic [8:0] pass2_offset;

  assign pass2_offset = 9'(count - 11'(PASS2_FIRST_READ));
  assign pass2_read   = in_update && !skipped && count >= 11'(PASS2_FIRST_READ)
                     && count <= 11'(PASS2_LAST_READ) && !pass2_offset[0];

  always_comb begin
    read_go   = 1'b0;
    read_word = pass2_offset[8:1];
    if (in_update && count <= 11'(PASS1_LAST_READ) && !count[0]) begin
      read_go   = 1'b1;
      read_word = count[8:1];
    end else if (pass2_read) begin
      read_go = 1'b1;
    end
  end

  // Step entries use the index of their row in the group order
  assign step_entry = 4'(count - 11'(STEP_FIRST_DESC));

  always_comb begin
    desc_mode  = MODE_NONE;
    desc_index = 9'(count - 11'd1);
    if (in_update && count >= 11'd1 && count <= 11'd512) begin
      desc_mode = MODE_PASS1;
    end else if (in_update && !skipped && count >= 11'(PASS2_FIRST_DESC) && count < 11'(STEP_FIRST_DESC)) begin
      desc_mode  = MODE_PASS2;
      desc_index = 9'(count - 11'(PASS2_FIRST_DESC));
    end else if (in_update && !skipped && count >= 11'(STEP_FIRST_DESC) && count < 11'(UPDATE_LAST)) begin
      desc_mode = MODE_STEP;
      if (!step_entry[3]) begin
        desc_index = {6'd0, step_entry[2:0]};
      end else begin
        desc_index = {1'b1, step_entry[2], 5'd0, step_entry[1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_mode <= MODE_NONE;
    end else begin
      entry_mode <= desc_mode;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= desc_index;
  end

  // ---------------------------------------------------------------------------
  // Regressor, error and the next sample
  // ---------------------------------------------------------------------------

  logic [31:0] regressor [32];
  logic [31:0] next_phi [8];
  logic [31:0] next_y;
  logic [33:0] e_diff;
  logic        regressor_shift;
  logic [7:0]  regressor_clk;
  logic        e_clk;

  assign regressor_shift = (state == ST_PREFILL && count[2:0] == 3'd7) || boundary;

  // Each order shifts its four taps: u_4k+m(n+1) = u_4k+m-1(n)
  for (genvar k = 0; k < 8; k++) begin : g_order
    dpd_clock_gate u_cg_regressor (.clk(clk), .enable(regressor_shift), .scan_en(scan_en), .gclk(regressor_clk[k]));

    logic [31:0] tap [4];

    always_ff @(posedge regressor_clk[k]) begin
      tap[0] <= next_phi[k];
      tap[1] <= tap[0];
      tap[2] <= tap[1];
      tap[3] <= tap[2];
    end

    for (genvar m = 0; m < 4; m++) begin : g_tap
      assign regressor[4 * k + m] = tap[m];
    end
  end

  dpd_clock_gate u_cg_e (.clk(clk), .enable(regressor_shift), .scan_en(scan_en), .gclk(e_clk));

  always_ff @(posedge e_clk) begin
    e_diff[16:0]  <= 17'($signed(next_phi[0][15:0])) - 17'($signed(next_y[15:0]));
    e_diff[33:17] <= 17'($signed(next_phi[0][31:16])) - 17'($signed(next_y[31:16]));
  end

  // Loads of sample m: four basis words (orders k and k + 4 each) and y
  logic       load_go;
  logic [7:0] load_next;
  logic       load_active;
  logic [1:0] load_order;
  logic [7:0] load_sample;
  logic [2:0] load_pending [2];
  logic [3:0] next_clk;
  logic       y_pending [2];
  logic       next_y_clk;

  assign load_go   = (state == ST_PREFILL && count[2:0] == 3'd0) || (in_update && count == 11'd0);
  assign load_next = (state == ST_PREFILL) ? 8'd15 + 8'(count[4:3]) : sample + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active     <= 1'b0;
      load_order      <= 2'd0;
      br_en           <= 1'b0;
      yr_en           <= 1'b0;
      load_pending[0] <= 3'd0;
      load_pending[1] <= 3'd0;
      y_pending[0]    <= 1'b0;
      y_pending[1]    <= 1'b0;
    end else begin
      if (load_go) begin
        load_active <= 1'b1;
        load_order  <= 2'd1;
      end else if (load_active) begin
        load_order <= load_order + 2'd1;
        if (load_order == 2'd3) begin
          load_active <= 1'b0;
        end
      end
      br_en           <= load_go || load_active;
      yr_en           <= load_go;
      load_pending[0] <= {br_en, br_addr[7:6]};
      load_pending[1] <= load_pending[0];
      y_pending[0]    <= yr_en;
      y_pending[1]    <= y_pending[0];
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      load_sample <= load_next;
      br_addr     <= {2'd0, load_next[7:2]};
      yr_bank     <= bank;
    end else if (load_active) begin
      br_addr <= {load_order, load_sample[7:2]};
    end
  end

  assign yr_addr = load_sample[7:1];

  for (genvar k = 0; k < 4; k++) begin : g_next
    logic next_load;

    assign next_load = load_pending[1][2] && load_pending[1][1:0] == 2'(k);

    dpd_clock_gate u_cg_next (.clk(clk), .enable(next_load), .scan_en(scan_en), .gclk(next_clk[k]));

    logic [31:0] low_order;
    logic [31:0] high_order;

    always_ff @(posedge next_clk[k]) begin
      low_order  <= br_data0[32 * load_sample[1:0] +: 32];
      high_order <= br_data1[32 * load_sample[1:0] +: 32];
    end

    assign next_phi[k]     = low_order;
    assign next_phi[k + 4] = high_order;
  end

  dpd_clock_gate u_cg_next_y (.clk(clk), .enable(y_pending[1]), .scan_en(scan_en), .gclk(next_y_clk));

  always_ff @(posedge next_y_clk) begin
    next_y <= yr_data[32 * load_sample[0] +: 32];
  end

  // ---------------------------------------------------------------------------
  // pi file
  // ---------------------------------------------------------------------------

  logic [47:0] lane_result [2];
  logic        lane_pi_valid [2];
  logic [4:0]  lane_pi_row [2];
  logic [47:0] pi [32];
  logic [31:0] pi_clk;

  for (genvar i = 0; i < 32; i++) begin : g_pi
    localparam int OWNER = (i >= 16) ? ((i >> 2) & 1) : ((i >> 3) & 1);

    logic pi_load;

    assign pi_load = lane_pi_valid[OWNER] && lane_pi_row[OWNER] == 5'(i);

    dpd_clock_gate u_cg_pi (.clk(clk), .enable(pi_load), .scan_en(scan_en), .gclk(pi_clk[i]));

    logic [47:0] value;

    always_ff @(posedge pi_clk[i]) begin
      value <= lane_result[OWNER];
    end

    assign pi[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Broadcast operands, registered here and again at each lane
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] row_of(input logic [8:0] index, input logic lane);
    if (index[8]) begin
      row_of = {1'b1, index[7], lane, index[1:0]};
    end else begin
      row_of = {1'b0, lane, index[2:0]};
    end
  endfunction

  function automatic logic [4:0] column_of(input logic [8:0] index);
    if (index[8]) begin
      column_of = index[6:2];
    end else begin
      column_of = index[7:3];
    end
  endfunction

  logic [4:0]  gain_pi_index;
  logic [4:0]  gain_u_index;
  logic [4:0]  gain_w_index;
  logic [4:0]  column_select;
  logic [1:0]  tail_select;
  logic [4:0]  pi_read_index;
  logic [47:0] pi_read;
  logic [31:0] regressor_column;
  logic [47:0] regressor_column_float;
  logic [31:0] regressor_row;
  logic [47:0] regressor_row_convert;
  logic [47:0] regressor_row_float;
  logic [31:0] regressor_tail [2];
  logic [47:0] regressor_tail_convert [2];
  logic [47:0] regressor_tail_float [2];
  logic [47:0] gain_c;
  logic [47:0] c_conj;
  logic [4:0]  w_read_row0;
  logic [47:0] w_read_data0;
  logic [47:0] w_read_data1;

  assign pi_read_index = (entry_mode == MODE_PASS2) ? column_of(entry_index) : gain_pi_index;
  assign pi_read       = pi[pi_read_index];
  // The regressor column is read with the descriptor, a cycle before the
  // broadcast register, so that its conversion has a cycle of its own. Its
  // index is registered a cycle earlier still, off the descriptor decode.
  always_ff @(posedge clk) begin
    column_select <= column_of(9'(count));
  end

  always_ff @(posedge clk) begin
    if (desc_mode == MODE_PASS1) begin
      regressor_column <= regressor[column_select];
    end
  end

  // The gain unit names its row two cycles ahead: one cycle for the read,
  // one for the conversion
  always_ff @(posedge clk) begin
    regressor_row       <= regressor[gain_u_index];
    regressor_row_float <= regressor_row_convert;
  end

  // Rows 24 + k and 28 + k for tail_step[k], read from count two cycles
  // ahead. The regressor holds still for the whole update.
  assign tail_select = 2'(count - 11'(TAIL_START - 2));

  always_ff @(posedge clk) begin
    regressor_tail[0]       <= regressor[{3'b110, tail_select}];
    regressor_tail[1]       <= regressor[{3'b111, tail_select}];
    regressor_tail_float[0] <= regressor_tail_convert[0];
    regressor_tail_float[1] <= regressor_tail_convert[1];
  end

  // Q1.15 converts exactly
  dpd_fix2float u_float_column_re (.k({{2{regressor_column[15]}}, regressor_column[15:0]}),  .y(regressor_column_float[23:0]));
  dpd_fix2float u_float_column_im (.k({{2{regressor_column[31]}}, regressor_column[31:16]}), .y(regressor_column_float[47:24]));
  dpd_fix2float u_float_gain_re   (.k({{2{regressor_row[15]}}, regressor_row[15:0]}),      .y(regressor_row_convert[23:0]));
  dpd_fix2float u_float_gain_im   (.k({{2{regressor_row[31]}}, regressor_row[31:16]}),     .y(regressor_row_convert[47:24]));

  for (genvar k = 0; k < 2; k++) begin : g_tail
    dpd_fix2float u_float_tail_re (.k({{2{regressor_tail[k][15]}}, regressor_tail[k][15:0]}),  .y(regressor_tail_convert[k][23:0]));
    dpd_fix2float u_float_tail_im (.k({{2{regressor_tail[k][31]}}, regressor_tail[k][31:16]}), .y(regressor_tail_convert[k][47:24]));
  end

  assign c_conj = {(gain_c[46:39] == 8'd0) ? 24'd0 : {!gain_c[47], gain_c[46:24]}, gain_c[23:0]};

  logic        bcast_j_load;
  logic        bcast_i_load;
  logic        bcast_w_load;
  logic        bcast_j_clk;
  logic        bcast_i_clk;
  logic        bcast_w_clk;
  logic [47:0] bcast_j;
  logic [47:0] bcast_i [2];
  logic [47:0] bcast_w [2];

  assign bcast_j_load = entry_mode != MODE_NONE;
  assign bcast_i_load = entry_mode == MODE_PASS2 || entry_mode == MODE_STEP;
  assign bcast_w_load = entry_mode == MODE_STEP;

  dpd_clock_gate u_cg_bcast_j (.clk(clk), .enable(bcast_j_load), .scan_en(scan_en), .gclk(bcast_j_clk));
  dpd_clock_gate u_cg_bcast_i (.clk(clk), .enable(bcast_i_load), .scan_en(scan_en), .gclk(bcast_i_clk));
  dpd_clock_gate u_cg_bcast_w (.clk(clk), .enable(bcast_w_load), .scan_en(scan_en), .gclk(bcast_w_clk));

  always_ff @(posedge bcast_j_clk) begin
    case (entry_mode)
      MODE_PASS1: bcast_j <= regressor_column_float;
      MODE_PASS2: bcast_j <= pi_read;
      default:    bcast_j <= c_conj;
    endcase
  end

  always_ff @(posedge bcast_i_clk) begin
    bcast_i[0] <= pi[row_of(entry_index, 1'b0)];
    bcast_i[1] <= pi[row_of(entry_index, 1'b1)];
  end

  always_ff @(posedge bcast_w_clk) begin
    bcast_w[0] <= w_read_data0;
    bcast_w[1] <= w_read_data1;
  end

  assign w_read_row0 = (entry_mode == MODE_STEP) ? row_of(entry_index, 1'b0) : gain_w_index;

  // ---------------------------------------------------------------------------
  // Lanes and matrix memories
  // ---------------------------------------------------------------------------

  logic         init_go;
  logic         over_clear;
  logic [23:0]  lambda_inv_sel;
  logic [23:0]  gain_h;
  logic         gain_h_load;
  logic         lane_w_valid [2];
  logic [4:0]   lane_w_row [2];
  logic         lane_over [2];
  logic         lane_ovf [2];

  logic         mem_a_ce [2];
  logic         mem_a_we [2];
  logic [7:0]   mem_a_addr [2];
  logic [127:0] mem_a_wdata [2];
  logic [127:0] mem_a_rdata [2];
  logic         mem_b_ce [2];
  logic         mem_b_we [2];
  logic [7:0]   mem_b_addr [2];
  logic [127:0] mem_b_wdata [2];
  logic [127:0] mem_b_rdata [2];

  // A skipped update restarts P through the INIT write path, into copy A,
  // from the cycle after the skip decision. The restart's words go in the
  // order 24 to 255 and then 0 to 23, since count[7:0] is 24 at its start.
  assign init_go    = state == ST_INIT || (in_update && skipped);
  assign over_clear = in_update && count == 11'd0;

  dpd_lane #(.LANE(1'b0)) u_lane0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .mem_a_ce    (mem_a_ce[0]),
    .mem_a_we    (mem_a_we[0]),
    .mem_a_addr  (mem_a_addr[0]),
    .mem_a_wdata (mem_a_wdata[0]),
    .mem_a_rdata (mem_a_rdata[0]),
    .mem_b_ce    (mem_b_ce[0]),
    .mem_b_we    (mem_b_we[0]),
    .mem_b_addr  (mem_b_addr[0]),
    .mem_b_wdata (mem_b_wdata[0]),
    .mem_b_rdata (mem_b_rdata[0]),
    .copy_b      (copy_b),
    .read_go     (read_go),
    .read_word   (read_word),
    .init_go     (init_go),
    .init_word   (count[7:0]),
    .delta_inv   (delta_inv),
    .entry_mode  (entry_mode),
    .entry_index (entry_index),
    .bcast_j     (bcast_j),
    .bcast_i     (bcast_i[0]),
    .bcast_w     (bcast_w[0]),
    .lambda_inv  (lambda_inv_sel),
    .h           (gain_h),
    .h_load      (gain_h_load),
    .p_limit     (p_limit),
    .over_clear  (over_clear),
    .result      (lane_result[0]),
    .pi_valid    (lane_pi_valid[0]),
    .pi_row      (lane_pi_row[0]),
    .w_valid     (lane_w_valid[0]),
    .w_row       (lane_w_row[0]),
    .over        (lane_over[0]),
    .ovf         (lane_ovf[0])
  );

  dpd_lane #(.LANE(1'b1)) u_lane1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .mem_a_ce    (mem_a_ce[1]),
    .mem_a_we    (mem_a_we[1]),
    .mem_a_addr  (mem_a_addr[1]),
    .mem_a_wdata (mem_a_wdata[1]),
    .mem_a_rdata (mem_a_rdata[1]),
    .mem_b_ce    (mem_b_ce[1]),
    .mem_b_we    (mem_b_we[1]),
    .mem_b_addr  (mem_b_addr[1]),
    .mem_b_wdata (mem_b_wdata[1]),
    .mem_b_rdata (mem_b_rdata[1]),
    .copy_b      (copy_b),
    .read_go     (read_go),
    .read_word   (read_word),
    .init_go     (init_go),
    .init_word   (count[7:0]),
    .delta_inv   (delta_inv),
    .entry_mode  (entry_mode),
    .entry_index (entry_index),
    .bcast_j     (bcast_j),
    .bcast_i     (bcast_i[1]),
    .bcast_w     (bcast_w[1]),
    .lambda_inv  (lambda_inv_sel),
    .h           (gain_h),
    .h_load      (gain_h_load),
    .p_limit     (p_limit),
    .over_clear  (over_clear),
    .result      (lane_result[1]),
    .pi_valid    (lane_pi_valid[1]),
    .pi_row      (lane_pi_row[1]),
    .w_valid     (lane_w_valid[1]),
    .w_row       (lane_w_row[1]),
    .over        (lane_over[1]),
    .ovf         (lane_ovf[1])
  );

  dpd_sram_256x128 u_mat_a0 (
    .clk   (clk),
    .ce    (mem_a_ce[0]),
    .we    (mem_a_we[0]),
    .addr  (mem_a_addr[0]),
    .wdata (mem_a_wdata[0]),
    .rdata (mem_a_rdata[0])
  );

  dpd_sram_256x128 u_mat_a1 (
    .clk   (clk),
    .ce    (mem_a_ce[1]),
    .we    (mem_a_we[1]),
    .addr  (mem_a_addr[1]),
    .wdata (mem_a_wdata[1]),
    .rdata (mem_a_rdata[1])
  );

  dpd_sram_256x128 u_mat_b0 (
    .clk   (clk),
    .ce    (mem_b_ce[0]),
    .we    (mem_b_we[0]),
    .addr  (mem_b_addr[0]),
    .wdata (mem_b_wdata[0]),
    .rdata (mem_b_rdata[0])
  );

  dpd_sram_256x128 u_mat_b1 (
    .clk   (clk),
    .ce    (mem_b_ce[1]),
    .we    (mem_b_we[1]),
    .addr  (mem_b_addr[1]),
    .wdata (mem_b_wdata[1]),
    .rdata (mem_b_rdata[1])
  );

  // ---------------------------------------------------------------------------
  // Gain unit
  // ---------------------------------------------------------------------------

  logic        gain_ovf;
  logic [35:0] wcap_data;
  logic        tail_go;

  // From a flip-flop, since the gain unit's operand selects fan out from it
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_go <= 1'b0;
    end else begin
      tail_go <= in_update && count == 11'(TAIL_START - 1);
    end
  end

  dpd_gain u_gain (
    .clk            (clk),
    .rst            (rst),
    .update_start   (over_clear),
    .rsum_go        (in_update && (count == 11'(RSUM_LOW_START) || count == 11'(RSUM_HIGH_START))),
    .rsum_upper     (count == 11'(RSUM_HIGH_START)),
    .pi_index       (gain_pi_index),
    .pi_data        (pi_read),
    .u_index        (gain_u_index),
    .u_data         (regressor_row_float),
    .tail_go        (tail_go),
    .tail_pi0       (lane_result[0]),
    .tail_pi1       (lane_result[1]),
    .tail_u0        (regressor_tail_float[0]),
    .tail_u1        (regressor_tail_float[1]),
    .over           (lane_over[0] || lane_over[1]),
    .lambda         (lambda),
    .lambda_inv     (lambda_inv),
    .lambda_inv_sel (lambda_inv_sel),
    .skip_valid     (gain_skip_valid),
    .skip           (gain_skip),
    .h              (gain_h),
    .h_load         (gain_h_load),
    .xi_go          (in_update && !skipped && count == 11'(XI_START)),
    .w_index        (gain_w_index),
    .w_data         (w_read_data0),
    .wcap_data      (wcap_data),
    .e_diff         (e_diff),
    .c              (gain_c),
    .ovf            (gain_ovf)
  );

  // ---------------------------------------------------------------------------
  // Coefficient store
  // ---------------------------------------------------------------------------

  dpd_coef_store u_coef (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .w_init         (state == ST_IDLE && init_start),
    .w_write0       (lane_w_valid[0]),
    .w_write_row0   (lane_w_row[0]),
    .w_write_data0  (lane_result[0]),
    .w_write1       (lane_w_valid[1]),
    .w_write_row1   (lane_w_row[1]),
    .w_write_data1  (lane_result[1]),
    .w_read_row0    (w_read_row0),
    .w_read_data0   (w_read_data0),
    .w_read_row1    (row_of(entry_index, 1'b1)),
    .w_read_data1   (w_read_data1),
    .publish_start  (publish_start),
    .publish_both   (state == ST_INIT),
    .coef_valid     (coef_valid),
    .coef_last      (coef_last),
    .coef_index     (coef_index),
    .coef_i         (coef_i),
    .coef_q         (coef_q),
    .publish_active (publish_active),
    .slot_cur       (slot_cur),
    .wcap_slot      (wcap_slot),
    .wcap_row       (gain_w_index),
    .wcap_data      (wcap_data)
  );

  // ---------------------------------------------------------------------------
  // Flags and measured figures
  // ---------------------------------------------------------------------------

  logic [7:0]  turnaround_count;
  logic [15:0] since_start;
  logic        previous_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_overflow       <= 1'b0;
      flag_alpha_skip     <= 1'b0;
      flag_p_limit        <= 1'b0;
      turnaround_valid    <= 1'b0;
      update_cycles_valid <= 1'b0;
      previous_start      <= 1'b0;
    end else begin
      flag_overflow       <= lane_ovf[0] || lane_ovf[1] || gain_ovf;
      flag_alpha_skip     <= gain_skip_valid && gain_skip;
      flag_p_limit        <= in_update && count == 11'(TAIL_START) && (lane_over[0] || lane_over[1]);
      turnaround_valid    <= pass2_read && count == 11'(PASS2_FIRST_READ);
      update_cycles_valid <= in_update && count == 11'd0 && previous_start;
      if (state == ST_PREFILL) begin
        previous_start <= 1'b0;
      end else if (in_update && count == 11'd0) begin
        previous_start <= 1'b1;
      end
    end
  end

  // Cycles from the last pass-1 read command to the first pass-2 read command
  always_ff @(posedge clk) begin
    if (in_update && count == 11'(PASS1_LAST_READ)) begin
      turnaround_count <= 8'd1;
    end else if (in_update) begin
      turnaround_count <= turnaround_count + 8'd1;
    end
    if (pass2_read && count == 11'(PASS2_FIRST_READ)) begin
      turnaround <= turnaround_count;
    end
  end

  // Cycles between the first read commands of consecutive updates
  always_ff @(posedge clk) begin
    if (in_update && count == 11'd0) begin
      since_start <= 16'd1;
      if (previous_start) begin
        update_cycles <= since_start;
      end
    end else if (in_update) begin
      since_start <= since_start + 16'd1;
    end
  end

endmodule
