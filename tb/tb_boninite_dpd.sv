// ===========================================================================
// tb_boninite_dpd.sv  Self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module tb_boninite_dpd;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [7:0] REG_CONTROL         = 8'h00;
  localparam logic [7:0] REG_CHAIN           = 8'h01;
  localparam logic [7:0] REG_ALIGN_LOW       = 8'h02;
  localparam logic [7:0] REG_ALIGN_HIGH      = 8'h03;
  localparam logic [7:0] REG_UPDATE_COUNT    = 8'h04;
  localparam logic [7:0] REG_P_LIMIT         = 8'h14;
  localparam logic [7:0] REG_TAP0            = 8'h20;
  localparam logic [7:0] REG_STATUS          = 8'h40;
  localparam logic [7:0] REG_FLAGS           = 8'h41;
  localparam logic [7:0] REG_WINDOW_DISCARDS = 8'h42;
  localparam logic [7:0] REG_BLOCKS          = 8'h43;
  localparam logic [7:0] REG_TURNAROUND_MAX  = 8'h44;
  localparam logic [7:0] REG_UPDATE_CYCLES   = 8'h45;
  localparam logic [7:0] REG_ID              = 8'h7F;

  localparam logic [7:0] CMD_INIT  = 8'h01;
  localparam logic [7:0] CMD_RUN   = 8'h02;
  localparam logic [7:0] CMD_STOP  = 8'h04;
  localparam logic [7:0] CMD_CLEAR = 8'h08;

  localparam logic [7:0] STATUS_INITIALIZED  = 8'h01;
  localparam logic [7:0] STATUS_RUNNING      = 8'h02;
  localparam logic [7:0] STATUS_CMD_PENDING  = 8'h04;
  localparam logic [7:0] STATUS_BLOCK_ACTIVE = 8'h08;

  localparam logic [7:0] FLAG_CMD_REFUSED = 8'h04;

  // Schedule limits of the specification. The floor is pass 1, one cycle of
  // turnaround, pass 2 and the coefficient step.
  localparam int TURNAROUND_LIMIT    = 32;
  localparam int UPDATE_CYCLES_LIMIT = 1150;
  localparam int UPDATE_CYCLES_FLOOR = 1041;
  localparam int BASIS_CYCLES_LIMIT  = 4200;

  // Case file capacity
  localparam int MAX_BLOCKS = 24;
  localparam int MAX_PUBS   = 40;
  localparam int MAX_REGS   = 512;
  localparam int MAX_PHASES = 10;

  // Residual of the sustain run: conj(T), then per block the upper triangle
  // of U^H U over the block's updated samples, IEEE doubles. The bounds are
  // those of the case generator.
  localparam int SIZE             = 32;
  localparam int GRAM_WORDS       = SIZE * (SIZE + 1);
  localparam int RESID_WORDS      = 2 * SIZE + 16 * GRAM_WORDS;
  localparam real SUSTAIN_BOUND   = 0.05;
  localparam real SUSTAIN_SETTLED = 0.01;
  localparam int SUSTAIN_SETTLED_FROM = 3;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  logic [15:0] obs_in_i = 16'h0000;
  logic [15:0] obs_in_q = 16'h0000;
  logic        obs_in_valid = 1'b0;
  logic [2:0]  obs_in_tag = 3'd0;
  logic [15:0] obs_out_i;
  logic [15:0] obs_out_q;
  logic        obs_out_valid;
  logic [2:0]  obs_out_tag;

  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  logic [15:0] ref_i = 16'h0000;
  logic [15:0] ref_q = 16'h0000;
  logic        ref_valid = 1'b0;

  logic        coef_valid;
  logic        coef_last;
  logic [4:0]  coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;

  boninite_dpd dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .obs_in_i      (obs_in_i),
    .obs_in_q      (obs_in_q),
    .obs_in_valid  (obs_in_valid),
    .obs_in_tag    (obs_in_tag),
    .obs_out_i     (obs_out_i),
    .obs_out_q     (obs_out_q),
    .obs_out_valid (obs_out_valid),
    .obs_out_tag   (obs_out_tag),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .ref_valid     (ref_valid),
    .coef_valid    (coef_valid),
    .coef_last     (coef_last),
    .coef_index    (coef_index),
    .coef_i        (coef_i),
    .coef_q        (coef_q)
  );

  // =========================================================================
  // Run settings and case data
  // =========================================================================

  string test_name = "";
  string case_dir = "";
  real   core_period_ns = 1.17647;
  real   ring_period_ns = 5.0;
  real   watchdog_ns = 2.0e6;

  logic [31:0] x_memory      [0:256*MAX_BLOCKS-1];
  logic [31:0] y_memory      [0:256*MAX_BLOCKS-1];
  logic [35:0] coef_memory   [0:32*MAX_PUBS-1];
  logic [39:0] blocks_memory [0:MAX_BLOCKS-1];
  logic [15:0] regs_memory   [0:MAX_REGS-1];
  logic [31:0] meta_memory   [0:31];
  logic [63:0] resid_memory  [0:RESID_WORDS-1];

  int block_total = 0;
  int pub_total = 0;

  // =========================================================================
  // Clocks and edge counters
  // =========================================================================

  // Each generator advances its counter just before the rising edge, so every
  // process woken by that edge reads the number of the edge.
  longint core_edge = 0;
  longint ring_edge = 0;

  task automatic core_clock_loop();
    real half;
    half = core_period_ns / 2.0;
    #(half);
    forever begin
      core_edge = core_edge + 1;
      core_clk = 1'b1;
      #(half);
      core_clk = 1'b0;
      #(half);
    end
  endtask

  // Ring phase offset by sqrt(3) ns against the core clock
  task automatic ring_clock_loop();
    #(1.7320508);
    forever begin
      ring_edge = ring_edge + 1;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // =========================================================================
  // Error reporting
  // =========================================================================

  int error_count = 0;
  int check_count = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 1000)
      $display("ERROR %s [%s] %s", now_text(), test_name, message);
    else if (error_count == 1001)
      $display("ERROR %s [%s] further errors are counted, not printed", now_text(), test_name);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint expected);
    check_count = check_count + 1;
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h (%0d), seen 0x%0h (%0d)", what, expected, expected, seen, seen));
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    check_count = check_count + 1;
    if (!condition)
      fail(what);
  endfunction

  task automatic finish_run();
    $display("SUMMARY [%s] %0d publications compared, %0d checks, %0d errors, core edge %0d, ring edge %0d",
             test_name, pub_count, check_count, error_count, core_edge, ring_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // =========================================================================
  // Core monitor: observation retiming, actuator interface, publications
  // =========================================================================

  // Reset as the logic sees it: the pin sampled two edges earlier.
  logic core_pin_d1 = 1'b0;
  logic core_pin_d2 = 1'b0;
  logic core_reset_d1 = 1'b1;
  logic core_reset_d2 = 1'b1;
  logic core_judge = 1'b0;

  logic [35:0] obs_history_d1 = 36'd0;
  logic [35:0] obs_history_d2 = 36'd0;

  // Publication state
  int          pub_count = 0;
  int          pub_word = 0;
  bit          pub_forbidden = 1'b0;
  string       pub_forbidden_reason = "";
  longint      pub_start_edge [0:MAX_PUBS-1];
  longint      pub_end_edge [0:MAX_PUBS-1];
  logic [35:0] pub_words [0:31];
  logic [35:0] pub_history [0:32*MAX_PUBS-1];
  int          pub_mismatches = 0;
  int          pubs_cut = 0;

  // Observation probe for the first cycle after a core reset
  bit          obs_probe_request = 1'b0;
  logic [35:0] obs_probe_value = 36'd0;
  longint      obs_probe_edge = -1;
  bit          obs_probe_seen = 1'b0;

  function automatic void compare_publication(input int number);
    logic [35:0] expected;
    for (int index = 0; index < 32; index++) begin
      expected = coef_memory[number*32 + index];
      check_count = check_count + 1;
      if (pub_words[index] !== expected) begin
        pub_mismatches = pub_mismatches + 1;
        fail($sformatf("publication %0d index %0d: expected coef_i 0x%05h coef_q 0x%05h, seen coef_i 0x%05h coef_q 0x%05h",
                       number, index, expected[17:0], expected[35:18],
                       pub_words[index][17:0], pub_words[index][35:18]));
      end
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    logic reset_now;
    logic [35:0] obs_now;
    reset_now = !core_pin_d2;
    obs_now = {obs_in_valid, obs_in_tag, obs_in_q, obs_in_i};

    if (core_judge) begin
      // Observation stream, two registers
      if (core_reset_d1 || core_reset_d2) begin
        if (obs_out_valid !== 1'b0)
          fail("obs_out_valid high while the observation registers are in core reset");
      end else begin
        if ({obs_out_valid, obs_out_tag, obs_out_q, obs_out_i} !== obs_history_d2)
          fail($sformatf("obs_out {valid,tag,q,i} = %0b,%0d,0x%04h,0x%04h, expected %0b,%0d,0x%04h,0x%04h from two cycles earlier",
                         obs_out_valid, obs_out_tag, obs_out_q, obs_out_i,
                         obs_history_d2[35], obs_history_d2[34:32], obs_history_d2[31:16], obs_history_d2[15:0]));
      end
      if (obs_probe_edge >= 0 && core_edge == obs_probe_edge + 2) begin
        obs_probe_seen = 1'b1;
        if ({obs_out_valid, obs_out_tag, obs_out_q, obs_out_i} !== obs_probe_value)
          fail($sformatf("sample offered in the first cycle after the core reset not forwarded: obs_out %0b,%0d,0x%04h,0x%04h",
                         obs_out_valid, obs_out_tag, obs_out_q, obs_out_i));
      end

      // Actuator interface
      if (core_reset_d1) begin
        if (coef_valid !== 1'b0 || coef_last !== 1'b0)
          fail("coef_valid or coef_last high in core reset");
        if (pub_word != 0) begin
          $display("NOTE %s [%s] publication %0d cut by the core reset at index %0d", now_text(), test_name, pub_count, pub_word);
          pubs_cut = pubs_cut + 1;
          pub_word = 0;
        end
      end else if (coef_valid === 1'b1) begin
        if (pub_word == 0) begin
          if (pub_forbidden)
            fail($sformatf("publication starts while none may (%s)", pub_forbidden_reason));
          if (pub_count >= pub_total)
            fail($sformatf("publication %0d starts, the case has %0d", pub_count, pub_total));
          if (pub_count < MAX_PUBS)
            pub_start_edge[pub_count] = core_edge;
        end
        if (coef_index !== pub_word[4:0])
          fail($sformatf("publication %0d: coef_index %0d where %0d was due", pub_count, coef_index, pub_word));
        if (coef_last !== (pub_word == 31))
          fail($sformatf("publication %0d: coef_last %0b with word %0d", pub_count, coef_last, pub_word));
        pub_words[pub_word] = {coef_q, coef_i};
        pub_word = pub_word + 1;
        if (pub_word == 32) begin
          if (pub_count < pub_total)
            compare_publication(pub_count);
          if (pub_count < MAX_PUBS)
            for (int index = 0; index < 32; index++)
              pub_history[pub_count*32 + index] = pub_words[index];
          if (pub_count < MAX_PUBS)
            pub_end_edge[pub_count] = core_edge;
          $display("NOTE %s [%s] publication %0d ends at core edge %0d", now_text(), test_name, pub_count, core_edge);
          pub_count = pub_count + 1;
          pub_word = 0;
        end
      end else begin
        if (coef_last !== 1'b0)
          fail("coef_last high without coef_valid");
        if (coef_valid !== 1'b0)
          fail("coef_valid unknown");
        if (pub_word != 0) begin
          fail($sformatf("publication %0d broken off after %0d words", pub_count, pub_word));
          pub_word = 0;
        end
      end
    end

    // Advance the history
    obs_history_d2 = obs_history_d1;
    obs_history_d1 = obs_now;
    if (reset_now && core_edge >= 3)
      core_judge = 1'b1;
    core_reset_d2 = core_reset_d1;
    core_reset_d1 = reset_now;
    core_pin_d2 = core_pin_d1;
    core_pin_d1 = core_rst_n;
  end

  // =========================================================================
  // Sample streams on ref_* and obs_in_*
  // =========================================================================

  // The stream process owns ref_* and obs_in_*. Outside a window it sends
  // random traffic of every chain on the observation stream.
  bit          stream_busy = 1'b0;
  int          stream_block = 0;
  int          stream_align = 0;
  int          stream_step = 0;
  logic [2:0]  stream_tag = 3'd0;
  int          stream_tag_fault_from = -1;
  logic [2:0]  stream_fault_tag = 3'd0;
  int          stream_valid_drop_at = -1;
  bit          ref_flood = 1'b0;
  longint      window_first_edge = 0;
  longint      window_last_edge = 0;

  // A block can also start by itself, its x(0) in the cycle after the next
  // coef_last or in the cycle after a given edge, and the observation
  // stream can carry CHAIN's tag with valid high in every cycle.
  bit          stream_start_on_last = 1'b0;
  longint      stream_start_edge = -1;
  bit          obs_always_chain = 1'b0;

  always @(posedge core_clk) begin : stream_driver
    int          step;
    int          sample;
    logic [31:0] noise;
    noise = $urandom;
    if (!stream_busy && ((stream_start_on_last && coef_valid === 1'b1 && coef_last === 1'b1) ||
                         core_edge == stream_start_edge)) begin
      stream_start_on_last = 1'b0;
      stream_start_edge = -1;
      stream_step = 0;
      stream_busy = 1'b1;
    end
    if (stream_busy) begin
      step = stream_step;
      if (step == 0)
        window_first_edge = core_edge + 1;
      if (step < 256) begin
        ref_valid <= 1'b1;
        ref_i <= x_memory[stream_block*256 + step][15:0];
        ref_q <= x_memory[stream_block*256 + step][31:16];
      end else begin
        ref_valid <= 1'b0;
        ref_i <= noise[15:0];
        ref_q <= noise[31:16];
      end
      if (step >= stream_align) begin
        sample = step - stream_align;
        obs_in_valid <= (sample != stream_valid_drop_at);
        obs_in_i <= y_memory[stream_block*256 + sample][15:0];
        obs_in_q <= y_memory[stream_block*256 + sample][31:16];
        obs_in_tag <= (stream_tag_fault_from >= 0 && sample >= stream_tag_fault_from) ? stream_fault_tag : stream_tag;
      end else begin
        obs_in_valid <= noise[7] | obs_always_chain;
        obs_in_tag <= obs_always_chain ? stream_tag : noise[10:8];
        obs_in_i <= noise[31:16];
        obs_in_q <= noise[15:0] ^ 16'h5A5A;
      end
      stream_step = step + 1;
      if (stream_step == stream_align + 256) begin
        window_last_edge = core_edge + 1;
        stream_busy = 1'b0;
      end
    end else begin
      // Reference samples offered during INIT end with its first word
      if (ref_flood && coef_valid === 1'b1)
        ref_flood = 1'b0;
      ref_valid <= ref_flood;
      ref_i <= noise[31:16];
      ref_q <= noise[15:0];
      if (obs_probe_request) begin
        {obs_in_valid, obs_in_tag, obs_in_q, obs_in_i} <= obs_probe_value;
        obs_probe_edge = core_edge + 1;
        obs_probe_request = 1'b0;
      end else begin
        obs_in_valid <= noise[3] | obs_always_chain;
        obs_in_tag <= obs_always_chain ? stream_tag : noise[6:4];
        obs_in_i <= noise[31:16];
        obs_in_q <= ~noise[15:0];
      end
    end
  end

  // =========================================================================
  // Ring monitor: pass-through rules and returned frames
  // =========================================================================

  logic   ring_pin_d1 = 1'b0;
  logic   ring_pin_d2 = 1'b0;
  logic   ring_reset_d1 = 1'b1;
  logic   ring_judge = 1'b0;
  logic   ring_seen_low = 1'b0;
  int     ring_in_count = 0;
  logic [7:0] ring_in_header = 8'h00;

  // Expected ring_out, computed from ring_in one and two edges back
  logic       expect_frame_d1 = 1'b0;
  logic [7:0] expect_data_d1 = 8'h00;
  logic       expect_check_d1 = 1'b0;
  logic       expect_frame_d2 = 1'b0;
  logic [7:0] expect_data_d2 = 8'h00;
  logic       expect_check_d2 = 1'b0;

  // Frames leaving on ring_out, by the edge of their first byte
  logic        out_frame_previous = 1'b0;
  longint      out_frame_start = 0;
  int          out_frame_length = 0;
  logic [63:0] out_frame_bytes = 64'd0;
  int          out_length [longint];
  logic [63:0] out_bytes [longint];

  always @(posedge ring_clk) begin : ring_monitor
    logic       reset_now;
    logic       expect_frame;
    logic [7:0] expect_data;
    logic       expect_check;
    int         index;
    reset_now = !ring_pin_d2;

    if (ring_judge) begin
      if (ring_reset_d1) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
          fail($sformatf("ring_out not idle in ring reset: frame %0b data 0x%02h", ring_out_frame, ring_out_data));
      end else begin
        if (ring_out_frame !== expect_frame_d2)
          fail($sformatf("ring_out_frame %0b, expected %0b (ring edge %0d)", ring_out_frame, expect_frame_d2, ring_edge));
        else if (expect_check_d2 && ring_out_data !== expect_data_d2)
          fail($sformatf("ring_out_data 0x%02h, expected 0x%02h (ring edge %0d)", ring_out_data, expect_data_d2, ring_edge));
      end

      // Collect frames on ring_out
      if (ring_out_frame === 1'b1) begin
        if (!out_frame_previous) begin
          out_frame_start = ring_edge;
          out_frame_length = 0;
          out_frame_bytes = 64'd0;
        end
        if (out_frame_length < 8)
          out_frame_bytes[8*out_frame_length +: 8] = ring_out_data;
        out_frame_length = out_frame_length + 1;
      end else if (out_frame_previous) begin
        out_length[out_frame_start] = out_frame_length;
        out_bytes[out_frame_start] = out_frame_bytes;
      end
      out_frame_previous = (ring_out_frame === 1'b1);
    end

    // Node model for the byte now at ring_in
    expect_frame = 1'b0;
    expect_data = 8'h00;
    expect_check = 1'b1;
    if (reset_now) begin
      ring_seen_low = !ring_in_frame;
      ring_in_count = 0;
    end else if (!ring_seen_low) begin
      if (!ring_in_frame)
        ring_seen_low = 1'b1;
      ring_in_count = 0;
    end else if (ring_in_frame) begin
      index = ring_in_count;
      ring_in_count = ring_in_count + 1;
      expect_frame = 1'b1;
      expect_data = ring_in_data;
      if (index == 0) begin
        ring_in_header = ring_in_data;
        expect_data = {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
      end else if (index == 2 && ring_in_header[7] && ring_in_header[3:0] == 4'd0) begin
        // A read addressed here replaces byte 2; the read task checks it.
        expect_check = 1'b0;
      end
    end else begin
      ring_in_count = 0;
      expect_check = 1'b0;
    end

    expect_frame_d2 = expect_frame_d1;
    expect_data_d2 = expect_data_d1;
    expect_check_d2 = expect_check_d1;
    expect_frame_d1 = expect_frame;
    expect_data_d1 = expect_data;
    expect_check_d1 = expect_check;
    if (reset_now && ring_edge >= 3)
      ring_judge = 1'b1;
    ring_reset_d1 = reset_now;
    ring_pin_d2 = ring_pin_d1;
    ring_pin_d1 = ring_rst_n;
  end

  // =========================================================================
  // Bench state shared by the sequences
  // =========================================================================

  bit     ring_locked = 1'b0;
  int     init_count = 0;
  int     list_entry = 0;
  int     pubs_before_core_reset = 0;
  bit     multi_update_block = 1'b0;
  bit     turnaround_measured = 1'b1;
  longint block_ready_edge [0:MAX_BLOCKS-1];
  int     block_updates [0:MAX_BLOCKS-1];

  // Parity of the apply toggle on the ring side. Every CONTROL write and
  // every reload after a core reset flip it, and a ring reset clears it.
  bit     apply_toggle = 1'b0;

  // Register values on the ring side and in the core's shadow copy
  logic [7:0] ring_registers [0:255];
  logic [7:0] core_registers [0:255];

  function automatic logic [7:0] register_mask(input logic [7:0] address);
    if (address == REG_CHAIN)
      return 8'h07;
    if (address == REG_ALIGN_HIGH)
      return 8'h03;
    return 8'hFF;
  endfunction

  function automatic bit register_writable(input logic [7:0] address);
    return (address >= 8'h01 && address <= 8'h04) ||
           (address >= 8'h08 && address <= 8'h0A) ||
           (address >= 8'h0C && address <= 8'h0E) ||
           (address >= 8'h10 && address <= 8'h12) ||
           (address >= 8'h14 && address <= 8'h16) ||
           (address >= 8'h20 && address <= 8'h2F);
  endfunction

  function automatic bit register_is_status(input logic [7:0] address);
    return address >= REG_STATUS && address <= REG_UPDATE_CYCLES + 8'd1;
  endfunction

  function automatic logic [7:0] register_default(input logic [7:0] address);
    case (address)
      REG_UPDATE_COUNT: return 8'd238;
      8'h08:            return 8'h71;
      8'h09:            return 8'h7D;
      8'h0A:            return 8'h3F;
      8'h0C:            return 8'h4B;
      8'h0D:            return 8'h81;
      8'h0E:            return 8'h3F;
      8'h11:            return 8'hC8;
      8'h12:            return 8'h42;
      8'h15:            return 8'h80;
      8'h16:            return 8'h53;
      8'h2F:            return 8'h40;
      REG_ID:           return 8'hD7;
      default:          return 8'h00;
    endcase
  endfunction

  function automatic void ring_registers_default();
    for (int address = 0; address < 256; address++)
      ring_registers[address] = register_default(8'(address));
  endfunction

  function automatic void core_registers_reload();
    for (int address = 0; address < 256; address++)
      core_registers[address] = ring_registers[address];
  endfunction

  function automatic int block_send_after(input int block);
    return int'(blocks_memory[block][39:32]);
  endfunction

  function automatic int block_align(input int block);
    return int'(blocks_memory[block][31:16]);
  endfunction

  function automatic int block_count(input int block);
    return int'(blocks_memory[block][15:8]);
  endfunction

  function automatic bit block_configures(input int block);
    return blocks_memory[block][0];
  endfunction

  function automatic bit block_has_list(input int block);
    return blocks_memory[block][1];
  endfunction

  function automatic int count_taken(input int value);
    if (value == 0 || value > 238)
      return 238;
    return value;
  endfunction

  function automatic longint block_timeout(input int updates);
    return longint'(BASIS_CYCLES_LIMIT) + longint'(updates) * UPDATE_CYCLES_LIMIT + 4000;
  endfunction

  function automatic int core_align();
    return int'(core_registers[REG_ALIGN_LOW]) + 256*int'(core_registers[REG_ALIGN_HIGH][1:0]);
  endfunction

  // =========================================================================
  // Sequences
  // =========================================================================

  // The tasks live in a class so that Verilator compiles each of them once
  // instead of inlining it at every call.
  class Sequences;

    // -----------------------------------------------------------------------
    // Ring driver
    // -----------------------------------------------------------------------

    task automatic ring_lock();
      while (ring_locked)
        @(posedge ring_clk);
      ring_locked = 1'b1;
    endtask

    task automatic ring_unlock();
      ring_locked = 1'b0;
    endtask

    // Drives a frame of length bytes (byte k in bits 8k+7:8k) and the idle
    // cycle after it. first_edge is the ring edge that samples byte 0. The
    // main thread drives inputs on falling edges, because Verilator turns
    // non-blocking assignments in initial blocks into blocking ones.
    task automatic ring_send_unlocked(input logic [63:0] bytes, input int length, output longint first_edge);
      first_edge = -1;
      for (int k = 0; k < length; k++) begin
        @(negedge ring_clk);
        if (k == 0)
          first_edge = ring_edge + 1;
        ring_in_frame = 1'b1;
        ring_in_data = bytes[8*k +: 8];
      end
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'($urandom);
    endtask

    task automatic ring_send(input logic [63:0] bytes, input int length, output longint first_edge);
      ring_lock();
      ring_send_unlocked(bytes, length, first_edge);
      ring_unlock();
    endtask

    // A write to CONTROL is also an apply, which copies the ring-side
    // values into the shadow model.
    task automatic ring_write(input logic [3:0] hop, input logic [7:0] address, input logic [7:0] data);
      longint first_edge;
      ring_send({40'd0, data, address, 4'h0, hop}, 3, first_edge);
      if (hop == 4'd0) begin
        if (register_writable(address))
          ring_registers[address] = data & register_mask(address);
        if (address == REG_CONTROL) begin
          apply_toggle = !apply_toggle;
          core_registers_reload();
        end
      end
    endtask

    // The toggle follows the frame by one ring cycle, then come two
    // synchronizer flops and the load.
    task automatic wait_apply();
      ring_cycles(2);
      core_cycles(8);
    endtask

    task automatic ring_read(input logic [3:0] hop, input logic [7:0] address, output logic [7:0] data);
      longint      first_edge;
      logic [7:0]  probe;
      probe = 8'($urandom);
      ring_send({40'd0, probe, address, 4'h8, hop}, 3, first_edge);
      collect_reply(hop, address, probe, first_edge, data);
    endtask

    // The reply of a read whose byte 0 was sampled at ring edge first_edge
    task automatic collect_reply(input logic [3:0] hop, input logic [7:0] address, input logic [7:0] probe,
                                 input longint first_edge, output logic [7:0] data);
      longint      reply_edge;
      logic [63:0] bytes;
      reply_edge = first_edge + 2;
      data = 8'h00;
      for (int count = 0; count < 8 && !out_length.exists(reply_edge); count++)
        @(posedge ring_clk);
      if (!out_length.exists(reply_edge)) begin
        fail($sformatf("no frame on ring_out two cycles after the read of 0x%02h (hop %0d)", address, hop));
        return;
      end
      bytes = out_bytes[reply_edge];
      if (out_length[reply_edge] != 3)
        fail($sformatf("read of 0x%02h came back as a frame of %0d bytes", address, out_length[reply_edge]));
      if (bytes[7:0] !== {4'h8, hop - 4'd1})
        fail($sformatf("read of 0x%02h: header 0x%02h forwarded as 0x%02h", address, {4'h8, hop}, bytes[7:0]));
      if (bytes[15:8] !== address)
        fail($sformatf("read of 0x%02h: address forwarded as 0x%02h", address, bytes[15:8]));
      data = bytes[23:16];
      if (hop != 4'd0 && data !== probe)
        fail($sformatf("read of 0x%02h with hop %0d: data byte 0x%02h came back as 0x%02h", address, hop, probe, data));
      out_length.delete(reply_edge);
      out_bytes.delete(reply_edge);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [7:0] data);
      ring_read(4'd0, address, data);
    endtask

    task automatic check_register(input logic [7:0] address, input logic [7:0] expected, input string what);
      logic [7:0] data;
      read_register(address, data);
      expect_equal($sformatf("%s (register 0x%02h)", what, address), longint'(data), longint'(expected));
    endtask

    // The bytes of a two-byte status field can come from two snapshots, so
    // the field is read until two reads agree.
    task automatic read_register16(input logic [7:0] address, output logic [15:0] value);
      logic [7:0]  low;
      logic [7:0]  high;
      logic [15:0] previous;
      previous = 16'h0000;
      value = 16'h0000;
      for (int attempt = 0; attempt < 4; attempt++) begin
        read_register(address, low);
        read_register(address + 8'd1, high);
        value = {high, low};
        if (attempt > 0 && value == previous)
          return;
        previous = value;
      end
      fail($sformatf("register 0x%02h did not read the same twice", address));
    endtask

    // The status snapshot trails the core by a few ring cycles, so a state
    // that has just been entered is polled.
    task automatic wait_register(input logic [7:0] address, input logic [7:0] mask, input logic [7:0] expected,
                                 input int attempts, input string what);
      logic [7:0] data;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        read_register(address, data);
        if ((data & mask) == expected)
          return;
      end
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h",
                     what, address, data, expected, mask));
    endtask

    // A core event reaches the status snapshot "a few ring cycles" later.
    // About six were seen in simulation, so twelve are waited before a read.
    task automatic settle();
      ring_cycles(12);
    endtask

    task automatic write_control(input logic [7:0] value);
      ring_write(4'd0, REG_CONTROL, value);
    endtask

    // Lands a CONTROL write so that its load falls near core edge target.
    // The frame, the toggle and the synchronizer take about 22 core cycles.
    task automatic write_control_at(input longint target, input logic [7:0] value, input string what);
      while (core_edge < target - 22)
        @(posedge core_clk);
      write_control(value);
      $display("NOTE %s [%s] %s written at core edge %0d", now_text(), test_name, what, core_edge);
    endtask

    // A CONTROL write and a read of a status register one idle cycle after
    // it. The load follows the apply toggle through two core flops, and the
    // status words captured after the load reach the snapshot through two
    // ring flops. The snapshot can therefore change three ring cycles after
    // the toggle at the earliest, in the edge at which byte 2 of this read
    // has already taken the register's value, so the read shows the status
    // from before the write.
    task automatic control_then_read(input logic [7:0] value, input logic [7:0] address, output logic [7:0] data);
      longint     write_edge;
      longint     read_edge;
      logic [7:0] probe;
      probe = 8'($urandom);
      ring_lock();
      ring_send_unlocked({40'd0, value, REG_CONTROL, 8'h00}, 3, write_edge);
      ring_send_unlocked({40'd0, probe, address, 8'h80}, 3, read_edge);
      ring_unlock();
      apply_toggle = !apply_toggle;
      core_registers_reload();
      expect_equal("ring edge of the read after the CONTROL write", read_edge, write_edge + 4);
      collect_reply(4'd0, address, probe, read_edge, data);
    endtask

    // CLEAR after a refused command. Its byte 0 is placed on a ring edge
    // whose number is phase modulo 3, so that the CLEARs of a run meet the
    // free-running status handshake in different phases.
    task automatic clear_refusal(input int phase, input string what);
      logic [7:0] data;
      @(posedge ring_clk);
      while ((ring_edge + 1) % 3 != phase)
        @(posedge ring_clk);
      control_then_read(CMD_CLEAR, REG_FLAGS, data);
      expect_equal($sformatf("FLAGS read one idle cycle after CLEAR, %s (snapshot younger than its crossing allows)", what),
                   longint'(data), longint'(FLAG_CMD_REFUSED));
      wait_apply();
      settle();
      check_register(REG_FLAGS, 8'h00, $sformatf("FLAGS after CLEAR, %s", what));
    endtask

    // Reads every address. Configuration registers match the ring-side
    // model, CONTROL and unmapped addresses read zero and ID reads 0xD7.
    // Status registers are compared only when status_known is set.
    task automatic check_register_map(input string what, input bit status_known, input logic [7:0] status_value);
      logic [7:0] data;
      logic [7:0] expected;
      for (int address = 0; address < 256; address++) begin
        if (register_is_status(8'(address)) && !status_known)
          continue;
        read_register(8'(address), data);
        if (register_is_status(8'(address)))
          expected = (address == REG_STATUS) ? status_value : 8'h00;
        else if (address == REG_ID)
          expected = 8'hD7;
        else if (register_writable(8'(address)))
          expected = ring_registers[address];
        else
          expected = 8'h00;
        expect_equal($sformatf("%s: register 0x%02h", what, address), longint'(data), longint'(expected));
      end
    endtask

    // Rewrites each configuration register whose ring-side value differs
    // from the core's shadow copy, without an apply.
    task automatic restore_ring_registers();
      for (int address = 0; address < 256; address++)
        if (register_writable(8'(address)) && ring_registers[address] != core_registers[address])
          ring_write(4'd0, 8'(address), core_registers[address]);
    endtask

    // A reset of one domain must find the toggle at 1, so that a side that
    // replays a toggle difference would act on it.
    task automatic make_apply_toggle_odd();
      if (!apply_toggle) begin
        write_control(8'h00);
        wait_apply();
      end
    endtask

    // -----------------------------------------------------------------------
    // Case files
    // -----------------------------------------------------------------------

    task automatic need_file(input string name);
      int handle;
      handle = $fopen({case_dir, "/", name}, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s/%s cannot be read", case_dir, name));
        finish_run();
      end
      $fclose(handle);
    endtask

    task automatic load_case();
      foreach (regs_memory[k])
        regs_memory[k] = 16'hFFFF;
      foreach (meta_memory[k])
        meta_memory[k] = 32'd0;
      foreach (blocks_memory[k])
        blocks_memory[k] = 40'd0;
      need_file("regs.hex");
      need_file("blocks.hex");
      need_file("x.hex");
      need_file("y.hex");
      need_file("coef.hex");
      need_file("meta.hex");
      $readmemh({case_dir, "/regs.hex"}, regs_memory);
      $readmemh({case_dir, "/blocks.hex"}, blocks_memory);
      $readmemh({case_dir, "/x.hex"}, x_memory);
      $readmemh({case_dir, "/y.hex"}, y_memory);
      $readmemh({case_dir, "/coef.hex"}, coef_memory);
      $readmemh({case_dir, "/meta.hex"}, meta_memory);
      if (test_name == "sustain") begin
        need_file("resid.hex");
        $readmemh({case_dir, "/resid.hex"}, resid_memory);
      end
      block_total = int'(meta_memory[0]);
      pub_total = int'(meta_memory[1]);
      if (block_total > MAX_BLOCKS || pub_total > MAX_PUBS || pub_total < 1) begin
        fail($sformatf("case %s: %0d blocks and %0d publications do not fit the bench", test_name, block_total, pub_total));
        finish_run();
      end
      $display("NOTE [%s] case of %0d blocks and %0d publications", test_name, block_total, pub_total);
    endtask

    // The ring run has no case files. INIT publishes w_0 = 1.0 and zero
    // elsewhere, so its set is coef_i = 0x08000 at index 0 and zero words.
    task automatic init_only_case();
      foreach (regs_memory[k])
        regs_memory[k] = 16'hFFFF;
      foreach (coef_memory[k])
        coef_memory[k] = 36'd0;
      foreach (meta_memory[k])
        meta_memory[k] = 32'd0;
      coef_memory[0] = 36'h000008000;
      meta_memory[1] = 32'd1;
      meta_memory[6] = 32'hFF;
      block_total = 0;
      pub_total = 1;
    endtask

    // Writes regs.hex from entry first up to the next FFFF and gives the
    // entry after it.
    task automatic apply_register_list(input int first, output int next);
      int entry;
      entry = first;
      while (entry < MAX_REGS && regs_memory[entry] != 16'hFFFF) begin
        ring_write(4'd0, regs_memory[entry][15:8], regs_memory[entry][7:0]);
        entry = entry + 1;
      end
      next = entry + 1;
    endtask

    // -----------------------------------------------------------------------
    // Block flow
    // -----------------------------------------------------------------------

    // Both resets together. The core's first reload toggles apply once both
    // sides are ready, and the wait covers it.
    task automatic reset_both();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fork
        core_cycles(8);
        ring_cycles(5);
      join
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      ring_registers_default();
      core_registers_reload();
      apply_toggle = 1'b1;
      pubs_before_core_reset = pub_count;
      ring_cycles(16);
    endtask

    // Sends one block at the ALIGN_DELAY that blocks.hex gives for it. The
    // capture unit arms after a publication or a window, so 16 cycles are
    // left after either.
    task automatic send_block(input int block, input int tag_fault_from, input int valid_drop_at);
      longint earliest;
      earliest = window_last_edge + 16;
      if (pub_count > 0 && pub_end_edge[pub_count-1] + 16 > earliest)
        earliest = pub_end_edge[pub_count-1] + 16;
      while (core_edge < earliest)
        @(posedge core_clk);
      expect_equal($sformatf("ALIGN_DELAY in force for block %0d against blocks.hex", block),
                   core_align(), block_align(block));
      @(negedge core_clk);
      stream_block = block;
      stream_align = block_align(block);
      stream_tag = core_registers[REG_CHAIN][2:0];
      stream_fault_tag = stream_tag + 3'd1;
      stream_tag_fault_from = tag_fault_from;
      stream_valid_drop_at = valid_drop_at;
      stream_step = 0;
      stream_busy = 1'b1;
      wait (!stream_busy);
      @(posedge core_clk);
      stream_tag_fault_from = -1;
      stream_valid_drop_at = -1;
    endtask

    task automatic wait_publications(input int count, input longint timeout_cycles, input string what);
      longint limit;
      limit = core_edge + timeout_cycles;
      while (pub_count < count) begin
        @(posedge core_clk);
        if (core_edge > limit) begin
          fail($sformatf("%s: publication %0d not seen within %0d core cycles", what, count - 1, timeout_cycles));
          finish_run();
        end
      end
    endtask

    // Configures a block when blocks.hex asks for it: the next register
    // list of regs.hex and an apply, then ALIGN_DELAY, UPDATE_COUNT and an
    // apply.
    task automatic configure_block(input int block);
      if (block_has_list(block)) begin
        apply_register_list(list_entry, list_entry);
        write_control(8'h00);
        wait_apply();
      end
      if (block_configures(block)) begin
        ring_write(4'd0, REG_ALIGN_LOW, 8'(block_align(block)));
        ring_write(4'd0, REG_ALIGN_HIGH, 8'(block_align(block) >> 8));
        ring_write(4'd0, REG_UPDATE_COUNT, 8'(block_count(block)));
        write_control(8'h00);
        wait_apply();
      end
      block_updates[block] = count_taken(block_count(block));
      if (block_updates[block] > 1)
        multi_update_block = 1'b1;
    endtask

    // Sends blocks first to last, each once its publication send_after has
    // ended.
    task automatic run_blocks(input int first, input int last);
      for (int block = first; block <= last; block++) begin
        wait_publications(block_send_after(block) + 1, 4*block_timeout(238), $sformatf("before block %0d", block));
        configure_block(block);
        send_block(block, -1, -1);
        block_ready_edge[block] = window_last_edge;
      end
    endtask

    // No window opens before INIT's coef_last, so reference samples offered
    // in every cycle from INIT's load to its publication leave
    // WINDOW_DISCARDS and the banks as they were.
    task automatic initialize();
      int         target;
      logic [7:0] discards;
      target = pub_count + 1;
      pub_forbidden = 1'b0;
      settle();
      read_register(REG_WINDOW_DISCARDS, discards);
      write_control(CMD_INIT);
      init_count = init_count + 1;
      wait_apply();
      ref_flood = 1'b1;
      wait_publications(target, 20000, "INIT");
      expect_true("reference samples offered during INIT still on at its publication", !ref_flood);
      settle();
      wait_register(REG_STATUS, 8'hFF, STATUS_INITIALIZED, 8, "STATUS after INIT");
      check_register(REG_WINDOW_DISCARDS, discards, "WINDOW_DISCARDS after reference samples offered during INIT");
    endtask

    // BLOCK_ACTIVE is left out, because a full bank starts at once.
    task automatic run_command();
      write_control(CMD_RUN);
      wait_apply();
      wait_register(REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING | STATUS_CMD_PENDING,
                    STATUS_INITIALIZED | STATUS_RUNNING, 8, "STATUS after RUN");
    endtask

    // Both resets, the first register list, INIT and its publication, RUN
    task automatic start_case(output int next_entry);
      reset_both();
      check_register(REG_ID, 8'hD7, "ID");
      apply_register_list(0, next_entry);
      list_entry = next_entry;
      initialize();
      run_command();
    endtask

    // Port-level schedule: from the later of the block's window end and the
    // previous publication to the block's own publication.
    task automatic check_block_schedule(input int first, input int last, input int first_pub);
      longint start;
      longint length;
      longint limit;
      int     pub;
      for (int block = first; block <= last; block++) begin
        pub = first_pub + block - first;
        if (pub >= pub_count)
          continue;
        start = block_ready_edge[block];
        if (pub_end_edge[pub-1] > start)
          start = pub_end_edge[pub-1];
        length = pub_start_edge[pub] - start;
        limit = longint'(BASIS_CYCLES_LIMIT) + longint'(block_updates[block]) * UPDATE_CYCLES_LIMIT + 64;
        $display("NOTE [%s] block %0d: %0d cycles from ready to publication %0d (limit %0d)",
                 test_name, block, length, pub, limit);
        expect_true($sformatf("block %0d took %0d cycles to its publication, more than the %0d that the schedule allows",
                              block, length, limit), length <= limit);
      end
    endtask

    // Every publication seen, then the status registers against the case.
    task automatic final_checks(input logic [7:0] status_expected);
      logic [7:0]  data;
      logic [15:0] cycles;
      settle();
      expect_equal("publications seen", pub_count, pub_total);
      expect_equal("publication mismatches", pub_mismatches, 0);
      check_register(REG_STATUS, status_expected, "STATUS at the end");
      check_register(REG_FLAGS, 8'(meta_memory[3]), "FLAGS at the end");
      check_register(REG_WINDOW_DISCARDS, 8'(meta_memory[4]), "WINDOW_DISCARDS at the end");
      check_register(REG_BLOCKS, 8'(pub_count - pubs_before_core_reset), "BLOCKS (publications since the core reset)");
      if (block_total > 0 && turnaround_measured) begin
        read_register(REG_TURNAROUND_MAX, data);
        $display("NOTE [%s] TURNAROUND_MAX %0d", test_name, data);
        expect_true($sformatf("TURNAROUND_MAX %0d outside 1 to %0d", data, TURNAROUND_LIMIT),
                    data >= 8'd1 && int'(data) <= TURNAROUND_LIMIT);
      end
      if (multi_update_block) begin
        read_register16(REG_UPDATE_CYCLES, cycles);
        $display("NOTE [%s] UPDATE_CYCLES %0d", test_name, cycles);
        expect_true($sformatf("UPDATE_CYCLES %0d outside %0d to %0d", cycles, UPDATE_CYCLES_FLOOR, UPDATE_CYCLES_LIMIT),
                    int'(cycles) >= UPDATE_CYCLES_FLOOR && int'(cycles) <= UPDATE_CYCLES_LIMIT);
      end
    endtask

    // CLEAR empties FLAGS, WINDOW_DISCARDS and TURNAROUND_MAX, and leaves
    // BLOCKS and UPDATE_CYCLES alone.
    task automatic clear_checks();
      logic [7:0]  blocks;
      logic [15:0] cycles;
      logic [15:0] cycles_after;
      read_register(REG_BLOCKS, blocks);
      read_register16(REG_UPDATE_CYCLES, cycles);
      write_control(CMD_CLEAR);
      wait_apply();
      settle();
      check_register(REG_FLAGS, 8'h00, "FLAGS after CLEAR");
      check_register(REG_WINDOW_DISCARDS, 8'h00, "WINDOW_DISCARDS after CLEAR");
      check_register(REG_TURNAROUND_MAX, 8'h00, "TURNAROUND_MAX after CLEAR");
      check_register(REG_BLOCKS, blocks, "BLOCKS after CLEAR");
      read_register16(REG_UPDATE_CYCLES, cycles_after);
      expect_equal("UPDATE_CYCLES after CLEAR", cycles_after, cycles);
      check_register(REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after CLEAR");
    endtask

    // -----------------------------------------------------------------------
    // Runs
    // -----------------------------------------------------------------------

    // Blocks as blocks.hex sends them, with no special action
    task automatic run_plain();
      int next_entry;
      start_case(next_entry);
      run_blocks(0, block_total - 1);
      wait_publications(pub_total, block_timeout(238) * 2, "last block");
      check_block_schedule(0, block_total - 1, 1);
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    task automatic run_workload();
      logic [7:0]  turnaround;
      logic [15:0] cycles;
      run_plain();
      read_register(REG_TURNAROUND_MAX, turnaround);
      read_register16(REG_UPDATE_CYCLES, cycles);
      $display("FIGURE update_cycles %0d", cycles);
      $display("FIGURE turnaround_cycles %0d", turnaround);
    endtask

    // The second register list is written once publication 1 has ended,
    // and its apply lands 4,650 core cycles after it, in update 1 of block 1.
    task automatic run_midwrite();
      int next_entry;
      int after_list;
      start_case(next_entry);
      fork
        run_blocks(0, block_total - 1);
      join_none
      wait_publications(2, block_timeout(238) * 2, "publication 1");
      apply_register_list(next_entry, after_list);
      write_control_at(pub_end_edge[1] + 4650, 8'h00, "mid-update apply");
      expect_true("the apply was written later than 4,650 cycles after publication 1",
                  core_edge < pub_end_edge[1] + 4650);
      wait_publications(pub_total, block_timeout(238) * 4, "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    // A second core reset with the ring busy, and INIT written before the
    // reload. Frames one idle cycle apart hold the reload back. The writes
    // of ALIGN_DELAY and UPDATE_COUNT for the next block follow INIT with
    // no CONTROL write, so only the reload brings them to the core. It
    // toggles apply four ring cycles after the last of them, while INIT is
    // pending, and carries no command, so nothing is refused.
    task automatic core_reset_then_init(input int block);
      longint     first_edge;
      int         target;
      logic [7:0] reload_address [3];
      logic [7:0] reload_data [3];
      target = pub_count + 1;
      reload_address[0] = REG_ALIGN_LOW;
      reload_address[1] = REG_ALIGN_HIGH;
      reload_address[2] = REG_UPDATE_COUNT;
      reload_data[0] = 8'(block_align(block));
      reload_data[1] = 8'(block_align(block) >> 8);
      reload_data[2] = 8'(block_count(block));
      $display("NOTE %s [%s] second core reset at core edge %0d, ring busy", now_text(), test_name, core_edge);
      ring_lock();
      fork
        for (int frame = 0; frame < 16; frame++)
          ring_send_unlocked({40'd0, 8'h00, REG_ID, 8'h00}, 3, first_edge);
        begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (6) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      pubs_before_core_reset = pub_count;
      pub_forbidden = 1'b0;
      ring_send_unlocked({40'd0, CMD_INIT, REG_CONTROL, 8'h00}, 3, first_edge);
      for (int k = 0; k < 3; k++) begin
        ring_send_unlocked({40'd0, reload_data[k], reload_address[k], 8'h00}, 3, first_edge);
        ring_registers[reload_address[k]] = reload_data[k] & register_mask(reload_address[k]);
      end
      ring_unlock();

      // The INIT write and the reload each flip apply, so its parity stays.
      core_registers_reload();
      init_count = init_count + 1;

      wait_publications(target, 20000, "INIT written before the reload");
      settle();
      check_register(REG_FLAGS, 8'h00, "FLAGS after INIT written before the reload");
      wait_register(REG_STATUS, 8'hFF, STATUS_INITIALIZED, 8, "STATUS after INIT written before the reload");
    endtask

    // Core reset alone during the special block, with the apply toggle at 1
    task automatic run_core_reset();
      int          next_entry;
      int          phase_two;
      int          event_block;
      logic [35:0] probe;
      logic [15:0] cycles;
      start_case(next_entry);
      event_block = int'(meta_memory[6]);
      phase_two = block_total;
      for (int block = block_total - 1; block >= 0; block--)
        if (block_send_after(block) >= int'(meta_memory[5]))
          phase_two = block;
      run_blocks(0, phase_two - 1);
      make_apply_toggle_odd();
      wait_publications(event_block + 1, block_timeout(238) * 2, $sformatf("publication %0d", event_block));
      core_cycles(3000);

      // Reset pulse in the middle of the block
      $display("NOTE %s [%s] core reset at core edge %0d", now_text(), test_name, core_edge);
      pub_forbidden = 1'b1;
      pub_forbidden_reason = "core reset and no INIT since";
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (6) @(negedge core_clk);
      core_rst_n = 1'b1;
      pubs_before_core_reset = pub_count;
      @(posedge core_clk);
      @(negedge core_clk);
      probe = {1'b1, 3'd2, 32'($urandom)};
      obs_probe_value = probe;
      obs_probe_request = 1'b1;
      core_registers_reload();
      apply_toggle = !apply_toggle;

      // Quiet actuator, a live ring and no replayed command
      core_cycles(5000);
      expect_true("the sample offered in the first cycle after the core reset was not checked", obs_probe_seen);
      check_register_map("after the core reset", 1'b1, 8'h00);

      // Phase two from INIT. The first block is captured before RUN, at the
      // ALIGN_DELAY that only the reload brought.
      expect_equal("publication of INIT in phase two", pub_count, meta_memory[5]);
      expect_true($sformatf("block %0d configures itself, so the reload is not needed", phase_two),
                  !block_configures(phase_two));
      core_reset_then_init(phase_two);
      run_blocks(phase_two, phase_two);
      settle();
      check_register(REG_WINDOW_DISCARDS, 8'h00, $sformatf("WINDOW_DISCARDS after block %0d, sent at the reloaded ALIGN_DELAY", phase_two));
      if (error_count != 0)
        finish_run();
      run_command();

      // The core reset cleared UPDATE_CYCLES, and a block of one update has
      // no two update starts, so the register must still read zero.
      wait_publications(block_send_after(phase_two) + 2, block_timeout(238) * 2,
                        $sformatf("block %0d", phase_two));
      settle();
      read_register16(REG_UPDATE_CYCLES, cycles);
      expect_equal($sformatf("updates of block %0d", phase_two), block_updates[phase_two], 1);
      expect_equal("UPDATE_CYCLES after a block of one update since the core reset", cycles, 0);
      run_blocks(phase_two + 1, block_total - 1);
      wait_publications(pub_total, block_timeout(238) * 2, "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    // Ring reset alone in mid-frame during the special block
    task automatic run_ring_reset();
      int     next_entry;
      longint first_edge;
      start_case(next_entry);
      expect_true("apply toggle even before the ring reset", apply_toggle);
      fork
        run_blocks(0, block_total - 1);
      join_none
      wait_publications(int'(meta_memory[6]) + 1, block_timeout(238) * 2, "publication before the ring reset");
      core_cycles(3000);

      // The pin falls with byte 0 of a write, so the logic enters reset at
      // byte 2. Two whole frames inside the reset are ignored.
      ring_lock();
      $display("NOTE %s [%s] ring reset at ring edge %0d", now_text(), test_name, ring_edge);
      fork
        ring_send_unlocked({40'd0, 8'h0F, REG_TAP0, 8'h00}, 3, first_edge);
        begin
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
        end
      join
      ring_send_unlocked({40'd0, 8'h06, REG_CHAIN, 8'h00}, 3, first_edge);
      ring_send_unlocked({40'd0, CMD_INIT, REG_CONTROL, 8'h00}, 3, first_edge);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_registers_default();
      apply_toggle = 1'b0;

      // ring_in_frame is low in the last cycle of the reset, so a frame whose
      // byte 0 comes in the first cycle after it is accepted.
      @(negedge ring_clk);
      ring_send_unlocked({40'd0, 8'h3C, REG_P_LIMIT, 8'h00}, 3, first_edge);
      ring_registers[REG_P_LIMIT] = 8'h3C;
      ring_unlock();

      check_register_map("after the ring reset", 1'b0, 8'h00);
      ring_send({40'd0, 8'h11, REG_P_LIMIT, 8'h00}, 2, first_edge);
      ring_send({40'd0, 8'h22, REG_P_LIMIT, 8'h00}, 1, first_edge);
      check_register(REG_P_LIMIT, 8'h3C, "P_LIMIT after short frames");
      wait_register(REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, STATUS_INITIALIZED | STATUS_RUNNING, 16,
                    "STATUS after the ring reset");
      restore_ring_registers();

      wait_publications(pub_total, block_timeout(238) * 4, "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    // Blocks 1 and 2 are first offered with a fault, which discards their
    // window, and then sent again. The faults come after x(255), because
    // the capture unit rearms at once and would open a second window on
    // the reference samples that follow.
    task automatic run_tagswitch();
      int next_entry;
      int discards;
      start_case(next_entry);
      discards = 0;
      for (int block = 0; block < block_total; block++) begin
        if (block == 1 || block == 2) begin
          wait_publications(block_send_after(block) + 1, 4*block_timeout(238), $sformatf("before block %0d", block));
          configure_block(block);
          if (256 - block_align(block) > 230)
            fail("ALIGN_DELAY too short to place the fault after x(255)");
          if (block == 1)
            send_block(block, 230, -1);
          else
            send_block(block, -1, 240);
          discards = discards + 1;
          settle();
          check_register(REG_WINDOW_DISCARDS, 8'(discards), $sformatf("WINDOW_DISCARDS after the faulty offer of block %0d", block));
        end
        run_blocks(block, block);
      end
      wait_publications(pub_total, block_timeout(238) * 2, "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
      clear_checks();
    endtask

    // Refused commands, STOP in mid-block, STOP and INIT in one update
    task automatic run_commands();
      int     next_entry;
      longint stop_edge;
      reset_both();
      check_register(REG_ID, 8'hD7, "ID");
      apply_register_list(0, next_entry);

      // RUN before INIT
      write_control(CMD_RUN);
      wait_apply();
      settle();
      check_register(REG_FLAGS, FLAG_CMD_REFUSED, "FLAGS after RUN before INIT");
      check_register(REG_STATUS, 8'h00, "STATUS after RUN before INIT");
      clear_refusal(0, "RUN before INIT");

      // Two commands in one write
      pub_forbidden = 1'b1;
      pub_forbidden_reason = "INIT and RUN in one write refused";
      write_control(CMD_INIT | CMD_RUN);
      wait_apply();
      core_cycles(1500);
      check_register(REG_FLAGS, FLAG_CMD_REFUSED, "FLAGS after INIT and RUN in one write");
      check_register(REG_STATUS, 8'h00, "STATUS after INIT and RUN in one write");
      clear_refusal(1, "INIT and RUN in one write");

      // A second INIT while the first is pending, then one publication only
      pub_forbidden = 1'b0;
      write_control(CMD_INIT);
      write_control(CMD_INIT);
      init_count = init_count + 1;
      wait_publications(1, 20000, "INIT");
      pub_forbidden = 1'b1;
      pub_forbidden_reason = "second INIT refused";
      core_cycles(1500);
      check_register(REG_FLAGS, FLAG_CMD_REFUSED, "FLAGS after INIT while INIT is pending");
      check_register(REG_STATUS, STATUS_INITIALIZED, "STATUS after INIT");
      clear_refusal(2, "INIT while INIT is pending");
      pub_forbidden = 1'b0;
      run_command();

      // RUN while running is accepted and does nothing.
      write_control(CMD_RUN);
      wait_apply();
      settle();
      check_register(REG_FLAGS, 8'h00, "FLAGS after RUN while running");
      check_register(REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN while running");

      // RUN and STOP in one write
      write_control(CMD_RUN | CMD_STOP);
      wait_apply();
      settle();
      check_register(REG_FLAGS, FLAG_CMD_REFUSED, "FLAGS after RUN and STOP in one write");
      check_register(REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after RUN and STOP in one write");
      clear_refusal(0, "RUN and STOP in one write");

      // INIT while running
      pub_forbidden = 1'b1;
      pub_forbidden_reason = "INIT refused while running";
      write_control(CMD_INIT);
      wait_apply();
      core_cycles(2000);
      check_register(REG_FLAGS, FLAG_CMD_REFUSED, "FLAGS after INIT while running");
      check_register(REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING, "STATUS after INIT while running");
      clear_refusal(1, "INIT while running");
      pub_forbidden = 1'b0;

      // STOP in update 2 of block 0. Update k starts between
      // 4,096 + (k - 1) * 1,041 and 4,200 + (k - 1) * 1,150 cycles after the
      // window, so 5,750 lies in update 2 and 6,850 in update 3 at either
      // extreme of the schedule.
      run_blocks(0, 0);
      write_control_at(block_ready_edge[0] + 5750, CMD_STOP, "STOP in update 2 of block 0");
      stop_edge = core_edge;
      wait_register(REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING | STATUS_CMD_PENDING | STATUS_BLOCK_ACTIVE,
                    4, "STATUS with STOP pending");
      wait_publications(2, block_timeout(8), "block 0 after STOP");
      expect_true("block 0 published later than one update after STOP",
                  pub_start_edge[1] - stop_edge <= UPDATE_CYCLES_LIMIT + 64);
      pub_forbidden = 1'b1;
      pub_forbidden_reason = "stopped after block 0";
      settle();
      check_register(REG_STATUS, STATUS_INITIALIZED, "STATUS after STOP");
      check_register(REG_FLAGS, 8'h00, "FLAGS after STOP");

      // STOP while stopped is accepted and does nothing.
      write_control(CMD_STOP);
      wait_apply();
      settle();
      check_register(REG_FLAGS, 8'h00, "FLAGS after STOP while stopped");
      check_register(REG_STATUS, STATUS_INITIALIZED, "STATUS after STOP while stopped");

      // Block 1 waits in its bank until RUN
      run_blocks(1, 1);
      core_cycles(3000);
      wait_register(REG_STATUS, STATUS_INITIALIZED | STATUS_RUNNING | STATUS_CMD_PENDING, STATUS_INITIALIZED, 4,
                    "STATUS with block 1 waiting");
      pub_forbidden = 1'b0;
      run_command();
      block_ready_edge[1] = core_edge;

      // STOP in update 3 of block 2 and INIT within that update
      run_blocks(2, 2);
      write_control_at(block_ready_edge[2] + 6850, CMD_STOP, "STOP in update 3 of block 2");
      stop_edge = core_edge;
      write_control(CMD_INIT);
      wait_register(REG_STATUS, 8'hFF, STATUS_INITIALIZED | STATUS_RUNNING | STATUS_CMD_PENDING | STATUS_BLOCK_ACTIVE,
                    4, "STATUS with STOP pending and INIT refused");
      wait_publications(4, block_timeout(8), "block 2 after STOP");
      expect_true("block 2 published later than one update after STOP",
                  pub_start_edge[3] - stop_edge <= UPDATE_CYCLES_LIMIT + 64);
      pub_forbidden = 1'b1;
      pub_forbidden_reason = "stopped after block 2";
      settle();
      check_register(REG_FLAGS, FLAG_CMD_REFUSED, "FLAGS after STOP and INIT");
      check_register(REG_STATUS, STATUS_INITIALIZED, "STATUS after STOP and INIT");

      // Block 3 waits in its bank until RUN
      run_blocks(3, 3);
      core_cycles(3000);
      pub_forbidden = 1'b0;
      run_command();
      wait_publications(5, block_timeout(8), "block 3");
      write_control(CMD_STOP);
      wait_apply();
      settle();
      check_register(REG_STATUS, STATUS_INITIALIZED, "STATUS after STOP once block 3 is published");

      stop_search(4);
      wait_publications(pub_total, block_timeout(238) * 2, "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    // RUN with a one-update block waiting in its bank, and STOP offset ring
    // cycles later. A STOP that acts before the update starts publishes
    // nothing and leaves the bank full, a later one lets the block publish.
    // Either way the sequencer must end up stopped with nothing pending.
    task automatic stop_probe(input int offset, output int early);
      longint run_edge;
      longint stop_edge;
      int     pubs;
      int     errors;
      pubs = pub_count;
      errors = error_count;
      ring_lock();
      ring_send_unlocked({40'd0, CMD_RUN, REG_CONTROL, 8'h00}, 3, run_edge);
      while (ring_edge < run_edge + offset - 1)
        @(posedge ring_clk);
      ring_send_unlocked({40'd0, CMD_STOP, REG_CONTROL, 8'h00}, 3, stop_edge);
      ring_unlock();
      core_registers_reload();
      expect_equal("ring edge of STOP after RUN", stop_edge, run_edge + offset);

      core_cycles(UPDATE_CYCLES_LIMIT + 256);
      settle();
      check_register(REG_STATUS, STATUS_INITIALIZED, $sformatf("STATUS after STOP %0d ring cycles after RUN", offset));
      early = (pub_count == pubs) ? 1 : 0;
      $display("NOTE %s [%s] STOP %0d ring cycles after RUN: %s", now_text(), test_name, offset,
               early != 0 ? "before the update, bank kept" : "after the update started, published");

      // A sequencer left with STOP pending refuses every later command, so
      // the run ends here rather than in the timeouts.
      if (error_count != errors)
        finish_run();
    endtask

    // Bisection of the STOP offset between one that must act before the
    // update (the basis phase alone takes 4,118 cycles) and one that the
    // block schedule puts after it. It ends with a STOP one ring cycle
    // ahead of one that let the update run, so within the engine's last
    // cycles before its first update. Blocks not used are then run.
    task automatic stop_search(input int first);
      int early_offset;
      int late_offset;
      int offset;
      int block;
      int early;
      int early_probes;
      bit waiting;
      early_offset = int'($floor(4118.0 * core_period_ns / ring_period_ns)) - 2;
      late_offset = int'($ceil(real'(BASIS_CYCLES_LIMIT + UPDATE_CYCLES_LIMIT + 64) * core_period_ns / ring_period_ns)) + 2;
      early_probes = 0;
      block = first;
      waiting = 1'b0;
      pub_forbidden = 1'b0;
      while (late_offset - early_offset > 1 && block < block_total) begin
        if (!waiting) begin
          run_blocks(block, block);
          waiting = 1'b1;
        end
        offset = (early_offset + late_offset) / 2;
        stop_probe(offset, early);
        if (early != 0) begin
          early_offset = offset;
          early_probes = early_probes + 1;
        end else begin
          late_offset = offset;
          waiting = 1'b0;
          block = block + 1;
        end
      end
      expect_true($sformatf("STOP search needs more than the %0d blocks of the case", block_total - first),
                  late_offset - early_offset <= 1);
      expect_true("no STOP landed in the last ring cycle before the first update", early_probes > 0);
      $display("NOTE [%s] the first update starts between %0d and %0d ring cycles after RUN",
               test_name, early_offset, late_offset);

      run_command();
      if (!waiting)
        block = block - 1;
      run_blocks(block + 1, block_total - 1);
    endtask

    // Phases of one case, each after CLEAR, STOP, its register list and
    // INIT: skipped updates, saturation, a rounding decided by a sticky bit,
    // an alpha between LAMBDA and the limited lambda, an alpha one unit
    // above a power of two, an alpha that rests on the rounding of t_28, a
    // diagonal above P_LIMIT in lane 0 alone, a restart from a DELTA_INV
    // applied after INIT and a diagonal sum that carries past the largest
    // finite value.
    task automatic run_alpha_ovf();
      int phases;
      int first_block;
      int last_block;
      int phase_publication [1:MAX_PHASES+1];
      int phase_flags [1:MAX_PHASES];
      phase_publication[2] = int'(meta_memory[5]);
      phase_flags[1] = int'(meta_memory[2]);
      for (int phase = 3; phase <= MAX_PHASES; phase++) begin
        phase_flags[phase - 1] = int'(meta_memory[2*phase + 1]);
        phase_publication[phase] = int'(meta_memory[2*phase + 2]);
      end
      phases = 1;
      while (phases < MAX_PHASES && phase_publication[phases + 1] != 0)
        phases = phases + 1;
      phase_publication[phases + 1] = pub_total;
      phase_flags[phases] = int'(meta_memory[3]);

      start_case(list_entry);
      first_block = 0;
      for (int phase = 1; phase <= phases; phase++) begin
        if (phase > 1) begin
          write_control(CMD_CLEAR | CMD_STOP);
          wait_apply();
          settle();
          check_register(REG_FLAGS, 8'h00, $sformatf("FLAGS after CLEAR and STOP before phase %0d", phase));
          check_register(REG_STATUS, STATUS_INITIALIZED, $sformatf("STATUS after STOP before phase %0d", phase));
          apply_register_list(list_entry, list_entry);
          initialize();
          run_command();
        end
        last_block = first_block;
        while (last_block < block_total && block_send_after(last_block) < phase_publication[phase + 1])
          last_block = last_block + 1;
        run_blocks(first_block, last_block - 1);
        first_block = last_block;
        if (phase < phases) begin
          wait_publications(phase_publication[phase + 1], block_timeout(238) * 2, $sformatf("phase %0d", phase));
          settle();
          check_register(REG_FLAGS, 8'(phase_flags[phase]), $sformatf("FLAGS at the end of phase %0d", phase));
        end
      end
      wait_publications(pub_total, block_timeout(238) * 2, "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    // The special block is first offered across the publication before it,
    // then sent again after that publication.
    task automatic run_recapture();
      int     next_entry;
      int     block;
      longint duration;
      longint estimate;
      longint offer;
      start_case(next_entry);
      block = int'(meta_memory[6]);
      run_blocks(0, block - 1);
      wait_publications(block, block_timeout(238) * 2, $sformatf("publication %0d", block - 1));

      // Block 1 takes as long from publication 1 as block 0 took from its
      // window, so publication 2 can be placed in the observation part.
      duration = pub_start_edge[1] - block_ready_edge[0];
      estimate = pub_end_edge[block-1] + duration;
      offer = estimate - 256 - (block_align(block) - 32) / 2;
      $display("NOTE [%s] publication %0d expected at core edge %0d, block %0d offered at %0d",
               test_name, block, estimate, block, offer);
      configure_block(block);
      while (core_edge < offer)
        @(posedge core_clk);
      send_block(block, -1, -1);
      expect_true($sformatf("the first offer of block %0d did not span publication %0d", block, block),
                  pub_count == block + 1 && pub_start_edge[block] >= window_first_edge + 256 &&
                  pub_end_edge[block] <= window_last_edge);
      settle();
      check_register(REG_WINDOW_DISCARDS, 8'd1, "WINDOW_DISCARDS after the window across the publication");
      run_blocks(block, block_total - 1);
      wait_publications(pub_total, block_timeout(238) * 2, "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    // -----------------------------------------------------------------------
    // Windows from the cycle after coef_last
    // -----------------------------------------------------------------------

    // Sets the stream up for a block that starts by itself, either in the
    // cycle after the next coef_last or in the cycle after edge start_edge.
    // The block may be armed before the apply that brings the ring-side
    // values to the core, so CHAIN and ALIGN_DELAY are taken from the ring
    // side.
    task automatic arm_block(input int block, input bit on_last, input longint start_edge);
      while (stream_busy || stream_start_on_last || stream_start_edge >= 0)
        @(posedge core_clk);
      expect_equal($sformatf("ALIGN_DELAY written for block %0d against blocks.hex", block),
                   int'(ring_registers[REG_ALIGN_LOW]) + 256*int'(ring_registers[REG_ALIGN_HIGH][1:0]),
                   block_align(block));
      @(negedge core_clk);
      stream_block = block;
      stream_align = block_align(block);
      stream_tag = ring_registers[REG_CHAIN][2:0];
      stream_tag_fault_from = -1;
      stream_valid_drop_at = -1;
      block_updates[block] = count_taken(block_count(block));
      stream_start_edge = on_last ? -1 : start_edge;
      stream_start_on_last = on_last;
    endtask

    // The block's x(0) must lie offset cycles after the end of publication
    // pub.
    task automatic wait_block_sent(input int block, input int pub, input int offset);
      wait (stream_busy);
      wait (!stream_busy);
      block_ready_edge[block] = window_last_edge;
      expect_equal($sformatf("core edge of x(0) of block %0d, %0d cycles after the coef_last of publication %0d",
                             block, offset, pub), window_first_edge, pub_end_edge[pub] + offset);
    endtask

    // Both banks are filled from INIT's coef_last on, block 0 from the cycle
    // after it and block 1 from 270 cycles after it, and RUN follows about
    // 600 cycles after INIT's publication. Every later block is sent from
    // the cycle after the coef_last of the publication before it, which is
    // the earliest x(0) that the specification gives, and every window must
    // be kept. The observation stream carries CHAIN's tag, valid high, in
    // every cycle.
    task automatic run_window();
      int         next_entry;
      int         stop_block;
      logic [7:0] discards;
      reset_both();
      check_register(REG_ID, 8'hD7, "ID");
      apply_register_list(0, next_entry);
      stream_tag = ring_registers[REG_CHAIN][2:0];
      obs_always_chain = 1'b1;
      arm_block(0, 1'b1, -1);
      initialize();
      wait_block_sent(0, 0, 1);
      arm_block(1, 1'b0, pub_end_edge[0] + 269);
      wait_block_sent(1, 0, 270);
      while (core_edge < pub_end_edge[0] + 600 - 22)
        @(posedge core_clk);
      run_command();
      stop_block = int'(meta_memory[6]);
      for (int block = 2; block < stop_block; block++) begin
        arm_block(block, 1'b1, -1);
        wait_block_sent(block, block - 1, 1);
        settle();
        read_register(REG_WINDOW_DISCARDS, discards);
        expect_equal($sformatf("WINDOW_DISCARDS after the window of block %0d, %0d publications", block, pub_count),
                     longint'(discards), 0);
      end
      wait_publications(stop_block + 1, block_timeout(1) * 3, $sformatf("publication %0d", stop_block));
      check_block_schedule(2, stop_block - 1, 3);

      // With both banks full, a STOP in update 2 publishes the block and
      // frees its bank, the next to fill, and the next window opens in the
      // cycle after that publication's coef_last while stopped.
      run_blocks(stop_block, stop_block + 1);
      write_control_at(block_ready_edge[stop_block] + 5750, CMD_STOP, $sformatf("STOP in update 2 of block %0d", stop_block));
      arm_block(stop_block + 2, 1'b1, -1);
      wait_block_sent(stop_block + 2, stop_block + 1, 1);
      settle();
      check_register(REG_STATUS, STATUS_INITIALIZED, "STATUS after the STOP that published");
      check_register(REG_WINDOW_DISCARDS, 8'h00, $sformatf("WINDOW_DISCARDS after the window of block %0d", stop_block + 2));
      run_command();
      wait_publications(pub_total, block_timeout(8), "last block");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

    // Two phases of one block of zero samples, each update skipped with an
    // alpha that has no overflow. A skipped update has no pass 2, so no
    // turnaround is measured.
    task automatic run_skip_flags();
      turnaround_measured = 1'b0;
      run_alpha_ovf();
    endtask

    // -----------------------------------------------------------------------
    // Sustained adaptation
    // -----------------------------------------------------------------------

    // Residual of publication pub over block's own regressors, relative to
    // INIT's set: sqrt(v^H R v / v0^H R v0), v = conj(T) - coef, from the
    // words that the ports carried.
    function automatic real residual(input int block, input int pub);
      real target_re [SIZE];
      real target_im [SIZE];
      real v_re [SIZE];
      real v_im [SIZE];
      real v0_re [SIZE];
      real v0_im [SIZE];
      real r_re;
      real r_im;
      real q;
      real q0;
      real weight;
      int  word;
      logic [17:0] part;
      for (int i = 0; i < SIZE; i++) begin
        target_re[i] = $bitstoreal(resid_memory[2*i]);
        target_im[i] = $bitstoreal(resid_memory[2*i + 1]);
        part = pub_history[pub*32 + i][17:0];
        v_re[i] = target_re[i] - real'($signed(part)) / 32768.0;
        part = pub_history[pub*32 + i][35:18];
        v_im[i] = target_im[i] - real'($signed(part)) / 32768.0;
        v0_re[i] = target_re[i] - ((i == 0) ? 1.0 : 0.0);
        v0_im[i] = target_im[i];
      end
      q = 0.0;
      q0 = 0.0;
      word = 2*SIZE + block*GRAM_WORDS;
      for (int i = 0; i < SIZE; i++) begin
        for (int j = i; j < SIZE; j++) begin
          r_re = $bitstoreal(resid_memory[word]);
          r_im = $bitstoreal(resid_memory[word + 1]);
          word = word + 2;
          weight = (i == j) ? 1.0 : 2.0;
          // Re(conj(v_i) R_ij v_j), twice off the diagonal
          q = q + weight * (r_re * (v_re[i]*v_re[j] + v_im[i]*v_im[j]) - r_im * (v_re[i]*v_im[j] - v_im[i]*v_re[j]));
          q0 = q0 + weight * (r_re * (v0_re[i]*v0_re[j] + v0_im[i]*v0_im[j]) - r_im * (v0_re[i]*v0_im[j] - v0_im[i]*v0_re[j]));
        end
      end
      return $sqrt(q / q0);
    endfunction

    // Blocks sent pipelined, every set compared, and the residual of each
    // published set must stay below the bounds of the case.
    task automatic run_sustain();
      real value;
      run_plain();
      for (int block = 0; block < block_total && block + 1 < pub_count; block++) begin
        value = residual(block, block + 1);
        $display("NOTE [%s] block %0d: residual %0.2e of publication %0d", test_name, block, value, block + 1);
        expect_true($sformatf("residual %0.3e of publication %0d above %0.2f", value, block + 1, SUSTAIN_BOUND),
                    value < SUSTAIN_BOUND);
        if (block >= SUSTAIN_SETTLED_FROM)
          expect_true($sformatf("residual %0.3e of publication %0d above %0.2f after block %0d", value, block + 1,
                                SUSTAIN_SETTLED, SUSTAIN_SETTLED_FROM - 1),
                      value < SUSTAIN_SETTLED);
      end
    endtask

    // The register ring alone, then INIT and RUN as in every run
    task automatic run_ring();
      logic [7:0] data;
      logic [7:0] pattern;
      longint     first_edge;
      int         next_entry;
      reset_both();
      check_register(REG_ID, 8'hD7, "ID");
      check_register_map("default", 1'b1, 8'h00);

      // Two complementary patterns in every configuration register
      for (int round = 0; round < 2; round++) begin
        for (int address = 0; address < 256; address++) begin
          if (!register_writable(8'(address)))
            continue;
          pattern = 8'(address * 37 + 8'h5A);
          ring_write(4'd0, 8'(address), round == 0 ? pattern : ~pattern);
        end
        check_register_map($sformatf("pattern %0d", round), 1'b1, 8'h00);
      end

      // Writes to read-only and unmapped addresses are ignored.
      for (int address = 1; address < 256; address++)
        if (!register_writable(8'(address)))
          ring_write(4'd0, 8'(address), 8'(~address));
      check_register_map("after writes to read-only and unmapped addresses", 1'b1, 8'h00);

      // Frames for other nodes pass with HOP decremented and act nowhere.
      for (int hop = 1; hop < 16; hop++) begin
        ring_write(4'(hop), REG_CHAIN, 8'(hop));
        ring_write(4'(hop), REG_CONTROL, CMD_INIT);
        ring_read(4'(hop), REG_ID, data);
      end
      check_register_map("after frames for other nodes", 1'b1, 8'h00);

      // Frames of one, two, four and five bytes pass and act nowhere. Byte 2
      // of the long read leaves before its length is known, so it is not
      // compared.
      ring_send({40'd0, 8'h05, REG_CHAIN, 8'h00}, 1, first_edge);
      ring_send({40'd0, 8'h05, REG_CHAIN, 8'h00}, 2, first_edge);
      ring_send({32'd0, 8'h33, 8'h05, REG_CHAIN, 8'h00}, 4, first_edge);
      ring_send({24'd0, 8'h44, 8'h33, 8'h06, REG_UPDATE_COUNT, 8'h00}, 5, first_edge);
      ring_send({32'd0, 8'h33, CMD_INIT, REG_CONTROL, 8'h00}, 4, first_edge);
      ring_send({40'd0, CMD_INIT, REG_CONTROL, 8'h00}, 2, first_edge);
      ring_send({32'd0, 8'h77, 8'h00, REG_ID, 8'h80}, 4, first_edge);
      ring_cycles(4);
      check_register_map("after short and long frames", 1'b1, 8'h00);

      // Defaults written back, then INIT and RUN
      for (int address = 0; address < 256; address++)
        if (register_writable(8'(address)))
          ring_write(4'd0, 8'(address), register_default(8'(address)));
      check_register_map("defaults written back", 1'b1, 8'h00);
      apply_register_list(0, next_entry);
      initialize();
      run_command();
      check_register(REG_CONTROL, 8'h00, "CONTROL after commands");
      final_checks(STATUS_INITIALIZED | STATUS_RUNNING);
    endtask

  endclass

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin : main
    real      period;
    Sequences sequences;
    sequences = new;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_dir = {"tests/cases/", test_name};
    if (test_name == "workload")
      watchdog_ns = 3.0e6;
    if (test_name == "sustain")
      watchdog_ns = 4.0e6;
    fork
      core_clock_loop();
      ring_clock_loop();
    join_none
    $display("NOTE [%s] core period %0.5f ns, ring period %0.1f ns", test_name, core_period_ns, ring_period_ns);
    ring_registers_default();
    core_registers_reload();
    if (test_name == "ring")
      sequences.init_only_case();
    else
      sequences.load_case();
    case (test_name)
      "workload":   sequences.run_workload();
      "converge":   sequences.run_plain();
      "midwrite":   sequences.run_midwrite();
      "core_reset": sequences.run_core_reset();
      "ring_reset": sequences.run_ring_reset();
      "tagswitch":  sequences.run_tagswitch();
      "commands":   sequences.run_commands();
      "alpha_ovf":  sequences.run_alpha_ovf();
      "limits":     sequences.run_plain();
      "recapture":  sequences.run_recapture();
      "plimit":     sequences.run_plain();
      "window":     sequences.run_window();
      "skip_flags": sequences.run_skip_flags();
      "sustain":    sequences.run_sustain();
      "ring":       sequences.run_ring();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
