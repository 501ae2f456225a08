// ===========================================================================
// boninite_dpd.sv  Boninite-DPD macro top level
// ===========================================================================

module boninite_dpd #(
  parameter int LANES = 2
) (
  // West
  input  logic [15:0] obs_in_i,
  input  logic [15:0] obs_in_q,
  input  logic        obs_in_valid,
  input  logic [2:0]  obs_in_tag,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  input  logic [7:0]  scan_in,

  // East
  output logic [15:0] obs_out_i,
  output logic [15:0] obs_out_q,
  output logic        obs_out_valid,
  output logic [2:0]  obs_out_tag,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [7:0]  scan_out,

  // South
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        ref_valid,
  output logic        coef_valid,
  output logic        coef_last,
  output logic [4:0]  coef_index,
  output logic [17:0] coef_i,
  output logic [17:0] coef_q,

  // North
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode
);

  // The engine's stream, schedule and matrix layout are built for two lanes
  // only, so another count stops elaboration instead of building two.
  if (LANES != 2) begin : g_lanes_check
    $error("boninite_dpd: LANES = %0d is not built; only LANES = 2 is", LANES);
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst;
  logic ring_rst;

  dpd_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  dpd_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // ===========================================================================
  // Observation stream
  // ===========================================================================

  logic [15:0] obs_w_i;
  logic [15:0] obs_w_q;
  logic        obs_w_valid;
  logic [2:0]  obs_w_tag;

  dpd_obs_retime u_obs (
    .clk           (core_clk),
    .rst           (rst),
    .obs_in_i      (obs_in_i),
    .obs_in_q      (obs_in_q),
    .obs_in_valid  (obs_in_valid),
    .obs_in_tag    (obs_in_tag),
    .obs_w_i       (obs_w_i),
    .obs_w_q       (obs_w_q),
    .obs_w_valid   (obs_w_valid),
    .obs_w_tag     (obs_w_tag),
    .obs_out_i     (obs_out_i),
    .obs_out_q     (obs_out_q),
    .obs_out_valid (obs_out_valid),
    .obs_out_tag   (obs_out_tag)
  );

  // ===========================================================================
  // Register ring and crossings
  // ===========================================================================

  logic [2:0]   reg_chain;
  logic [9:0]   reg_align_delay;
  logic [7:0]   reg_update_count;
  logic [23:0]  reg_lambda;
  logic [23:0]  reg_lambda_inv;
  logic [23:0]  reg_delta_inv;
  logic [23:0]  reg_p_limit;
  logic [127:0] reg_taps;
  logic [3:0]   reg_cmd;
  logic         apply_toggle;
  logic         status_req;
  logic [55:0]  status_hold;
  logic         status_reload;
  logic         status_ack;
  logic         core_ready;
  logic         ring_ready;

  dpd_ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .reg_chain        (reg_chain),
    .reg_align_delay  (reg_align_delay),
    .reg_update_count (reg_update_count),
    .reg_lambda       (reg_lambda),
    .reg_lambda_inv   (reg_lambda_inv),
    .reg_delta_inv    (reg_delta_inv),
    .reg_p_limit      (reg_p_limit),
    .reg_taps         (reg_taps),
    .reg_cmd          (reg_cmd),
    .apply_toggle     (apply_toggle),
    .status_req       (status_req),
    .status_hold      (status_hold),
    .status_reload    (status_reload),
    .status_ack       (status_ack),
    .core_ready       (core_ready),
    .ring_ready       (ring_ready)
  );

  logic [2:0]   cfg_chain;
  logic [9:0]   cfg_align_delay;
  logic [7:0]   cfg_update_count;
  logic [23:0]  cfg_lambda;
  logic [23:0]  cfg_lambda_inv;
  logic [23:0]  cfg_delta_inv;
  logic [23:0]  cfg_p_limit;
  logic [127:0] cfg_taps;
  logic         cfg_load;
  logic [3:0]   cfg_cmd;
  logic [7:0]   stat_status;
  logic [7:0]   stat_flags;
  logic [7:0]   stat_discards;
  logic [7:0]   stat_blocks;
  logic [7:0]   stat_turnaround_max;
  logic [15:0]  stat_update_cycles;

  dpd_core_cdc u_cfg (
    .core_clk            (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .reg_chain           (reg_chain),
    .reg_align_delay     (reg_align_delay),
    .reg_update_count    (reg_update_count),
    .reg_lambda          (reg_lambda),
    .reg_lambda_inv      (reg_lambda_inv),
    .reg_delta_inv       (reg_delta_inv),
    .reg_p_limit         (reg_p_limit),
    .reg_taps            (reg_taps),
    .reg_cmd             (reg_cmd),
    .apply_toggle        (apply_toggle),
    .status_req          (status_req),
    .status_hold         (status_hold),
    .status_reload       (status_reload),
    .status_ack          (status_ack),
    .ring_ready          (ring_ready),
    .core_ready          (core_ready),
    .cfg_chain           (cfg_chain),
    .cfg_align_delay     (cfg_align_delay),
    .cfg_update_count    (cfg_update_count),
    .cfg_lambda          (cfg_lambda),
    .cfg_lambda_inv      (cfg_lambda_inv),
    .cfg_delta_inv       (cfg_delta_inv),
    .cfg_p_limit         (cfg_p_limit),
    .cfg_taps            (cfg_taps),
    .cfg_load            (cfg_load),
    .cfg_cmd             (cfg_cmd),
    .stat_status         (stat_status),
    .stat_flags          (stat_flags),
    .stat_discards       (stat_discards),
    .stat_blocks         (stat_blocks),
    .stat_turnaround_max (stat_turnaround_max),
    .stat_update_cycles  (stat_update_cycles)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic        cap_enable;
  logic        cap_flush;
  logic        bank_release;
  logic [1:0]  bank_full;
  logic [1:0]  bank_mark;
  logic        next_bank;
  logic        discard;
  logic        basis_start;
  logic        basis_bank;
  logic        basis_abort;
  logic        basis_done;
  logic        init_start;
  logic        init_done;
  logic        blk_start;
  logic        blk_bank;
  logic        blk_wcap_slot;
  logic        stop_req;
  logic        blk_done;
  logic        update_active;
  logic        flag_overflow;
  logic        flag_alpha_skip;
  logic        flag_p_limit;
  logic [7:0]  turnaround;
  logic        turnaround_valid;
  logic [15:0] update_cycles;
  logic        update_cycles_valid;

  dpd_sequencer u_seq (
    .clk                 (core_clk),
    .rst                 (rst),
    .cfg_load            (cfg_load),
    .cfg_cmd             (cfg_cmd),
    .cap_enable          (cap_enable),
    .cap_flush           (cap_flush),
    .bank_release        (bank_release),
    .bank_full           (bank_full),
    .bank_mark           (bank_mark),
    .next_bank           (next_bank),
    .discard             (discard),
    .basis_start         (basis_start),
    .basis_bank          (basis_bank),
    .basis_abort         (basis_abort),
    .basis_done          (basis_done),
    .init_start          (init_start),
    .init_done           (init_done),
    .blk_start           (blk_start),
    .blk_bank            (blk_bank),
    .blk_wcap_slot       (blk_wcap_slot),
    .stop_req            (stop_req),
    .blk_done            (blk_done),
    .update_active       (update_active),
    .flag_overflow       (flag_overflow),
    .flag_alpha_skip     (flag_alpha_skip),
    .flag_p_limit        (flag_p_limit),
    .turnaround          (turnaround),
    .turnaround_valid    (turnaround_valid),
    .update_cycles       (update_cycles),
    .update_cycles_valid (update_cycles_valid),
    .stat_status         (stat_status),
    .stat_flags          (stat_flags),
    .stat_discards       (stat_discards),
    .stat_blocks         (stat_blocks),
    .stat_turnaround_max (stat_turnaround_max),
    .stat_update_cycles  (stat_update_cycles)
  );

  // ===========================================================================
  // Capture unit
  // ===========================================================================

  logic        publish_active;
  logic        slot_cur;
  logic        xr_en;
  logic        xr_bank;
  logic [6:0]  xr_addr;
  logic [63:0] xr_data;
  logic        yr_en;
  logic        yr_bank;
  logic [6:0]  yr_addr;
  logic [63:0] yr_data;

  dpd_capture u_capture (
    .clk             (core_clk),
    .rst             (rst),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .ref_valid       (ref_valid),
    .obs_i           (obs_w_i),
    .obs_q           (obs_w_q),
    .obs_valid       (obs_w_valid),
    .obs_tag         (obs_w_tag),
    .cfg_chain       (cfg_chain),
    .cfg_align_delay (cfg_align_delay),
    .cap_enable      (cap_enable),
    .cap_flush       (cap_flush),
    .bank_release    (bank_release),
    .bank_full       (bank_full),
    .bank_mark       (bank_mark),
    .next_bank       (next_bank),
    .discard         (discard),
    .publish_active  (publish_active),
    .slot_cur        (slot_cur),
    .xr_en           (xr_en),
    .xr_bank         (xr_bank),
    .xr_addr         (xr_addr),
    .xr_data         (xr_data),
    .yr_en           (yr_en),
    .yr_bank         (yr_bank),
    .yr_addr         (yr_addr),
    .yr_data         (yr_data)
  );

  // ===========================================================================
  // Basis generator
  // ===========================================================================

  logic         br_en;
  logic [7:0]   br_addr;
  logic [127:0] br_data0;
  logic [127:0] br_data1;

  dpd_basis u_basis (
    .clk         (core_clk),
    .rst         (rst),
    .cfg_taps    (cfg_taps),
    .basis_start (basis_start),
    .basis_bank  (basis_bank),
    .basis_abort (basis_abort),
    .basis_done  (basis_done),
    .xr_en       (xr_en),
    .xr_bank     (xr_bank),
    .xr_addr     (xr_addr),
    .xr_data     (xr_data),
    .br_en       (br_en),
    .br_addr     (br_addr),
    .br_data0    (br_data0),
    .br_data1    (br_data1)
  );

  // ===========================================================================
  // Update engine
  // ===========================================================================

  dpd_update_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_lambda          (cfg_lambda),
    .cfg_lambda_inv      (cfg_lambda_inv),
    .cfg_update_count    (cfg_update_count),
    .cfg_p_limit         (cfg_p_limit),
    .cfg_delta_inv       (cfg_delta_inv),
    .init_start          (init_start),
    .init_done           (init_done),
    .blk_start           (blk_start),
    .blk_bank            (blk_bank),
    .blk_wcap_slot       (blk_wcap_slot),
    .stop_req            (stop_req),
    .blk_done            (blk_done),
    .update_active       (update_active),
    .flag_overflow       (flag_overflow),
    .flag_alpha_skip     (flag_alpha_skip),
    .flag_p_limit        (flag_p_limit),
    .turnaround          (turnaround),
    .turnaround_valid    (turnaround_valid),
    .update_cycles       (update_cycles),
    .update_cycles_valid (update_cycles_valid),
    .br_en               (br_en),
    .br_addr             (br_addr),
    .br_data0            (br_data0),
    .br_data1            (br_data1),
    .yr_en               (yr_en),
    .yr_bank             (yr_bank),
    .yr_addr             (yr_addr),
    .yr_data             (yr_data),
    .coef_valid          (coef_valid),
    .coef_last           (coef_last),
    .coef_index          (coef_index),
    .coef_i              (coef_i),
    .coef_q              (coef_q),
    .publish_active      (publish_active),
    .slot_cur            (slot_cur)
  );

endmodule
