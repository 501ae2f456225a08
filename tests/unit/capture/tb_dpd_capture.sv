// ===========================================================================
// tb_dpd_capture.sv  Capture unit testbench
// ===========================================================================

module tb_dpd_capture;

  // ---------------------------------------------------------------------------
  // Clock, cycle count and watchdog
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test, behind the west observation register
  // ---------------------------------------------------------------------------

  logic        rst;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        ref_valid;
  logic [15:0] obs_in_i;
  logic [15:0] obs_in_q;
  logic        obs_in_valid;
  logic [2:0]  obs_in_tag;
  logic [15:0] obs_w_i;
  logic [15:0] obs_w_q;
  logic        obs_w_valid;
  logic [2:0]  obs_w_tag;
  logic [15:0] obs_out_i;
  logic [15:0] obs_out_q;
  logic        obs_out_valid;
  logic [2:0]  obs_out_tag;
  logic [2:0]  cfg_chain;
  logic [9:0]  cfg_align_delay;
  logic        cap_enable;
  logic        cap_flush;
  logic        bank_release;
  logic [1:0]  bank_full;
  logic [1:0]  bank_mark;
  logic        next_bank;
  logic        discard;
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

  dpd_obs_retime u_obs (
    .clk           (clk),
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

  dpd_capture dut (
    .clk             (clk),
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

  // ---------------------------------------------------------------------------
  // Stream stimulus
  // ---------------------------------------------------------------------------

  // Sample values are functions of the cycle, so every captured word names
  // the cycle it came from.
  int unsigned salt = 0;

  function automatic logic [31:0] ref_word(input int t);
    logic [31:0] value;
    value = 32'(t) * 32'd2654435761 + salt;
    return value;
  endfunction

  function automatic logic [31:0] obs_word(input int t);
    logic [31:0] value;
    value = 32'(t) * 32'd40503 + 32'h5A5A_0000 + salt;
    return value;
  endfunction

  // Stream controls, applied on the falling edge
  bit          ref_level = 0;
  int          ref_from = -1;
  int          ref_until = -1;
  int          ref_hole = -1;
  bit          obs_level = 1;
  int          obs_hole = -1;
  int          tag_wrong = -1;
  logic [2:0]  obs_chain = 3'd0;
  int          publish_from = -1;
  bit          random_streams = 0;

  always @(negedge clk) begin
    logic [31:0] r;
    logic [31:0] o;
    r = ref_word(cycle);
    o = obs_word(cycle);
    ref_i    <= r[15:0];
    ref_q    <= r[31:16];
    obs_in_i <= o[15:0];
    obs_in_q <= o[31:16];
    if (random_streams) begin
      ref_valid    <= ($urandom_range(0, 999) >= 2) ? ref_level : ~ref_level;
      obs_in_valid <= $urandom_range(0, 1999) != 0;
      obs_in_tag   <= ($urandom_range(0, 2999) == 0) ? obs_chain + 3'd1 : obs_chain;
    end else begin
      ref_valid    <= cycle >= ref_from && cycle < ref_until && cycle != ref_hole;
      obs_in_valid <= obs_level & (cycle != obs_hole);
      obs_in_tag   <= (cycle == tag_wrong) ? obs_chain ^ 3'd4 : obs_chain;
    end
    publish_active <= publish_from >= 0 && cycle >= publish_from && cycle < publish_from + 32;
  end

  // ---------------------------------------------------------------------------
  // Window model, written from the window rules
  // ---------------------------------------------------------------------------

  // The unit sees each pin sample one cycle late (frame cycle f holds the
  // sample of pin cycle f - 1), together with the publication of that pin
  // cycle. Arming, release, flush and the configuration act in frame cycle f.
  logic [31:0] ref_late;
  logic        ref_valid_late;
  logic        rst_late;
  logic        publish_late;

  always @(posedge clk) begin
    ref_late       <= {ref_q, ref_i};
    ref_valid_late <= ref_valid;
    rst_late       <= rst;
    publish_late   <= publish_active;
  end

  bit          m_open = 0;
  int          m_t0;
  int          m_align;
  logic [2:0]  m_chain;
  bit          m_write = 0;
  bit          m_read = 0;
  bit [1:0]    m_full = 0;
  bit          m_filled = 0;
  bit          m_filled_bank = 0;
  bit [1:0]    m_mark = 0;
  bit          m_discard = 0;
  logic [31:0] m_x [256];
  logic [31:0] m_y [256];
  logic [63:0] m_words [2][256];
  int          m_opens = 0;
  int          m_completes = 0;
  int          m_discards = 0;
  int          m_last_t0 = -1;

  always @(posedge clk) begin
    bit          good_ref;
    bit          good_obs;
    bit          drop;
    bit          done;
    int          k;
    int          j;
    good_ref  = ref_valid_late && !rst_late;
    good_obs  = obs_w_valid;
    drop      = 0;
    done      = 0;
    m_discard = 0;
    if (rst || cap_flush) begin
      m_open   = 0;
      m_filled = 0;
      m_full   = 0;
      m_mark  = 0;
      m_write = 0;
      m_read  = 0;
    end else begin
      // A completed bank reads as full from the cycle after its last word
      if (m_filled) begin
        m_full[m_filled_bank] = 1;
      end
      m_filled = 0;
      if (m_open) begin
        k = cycle - m_t0;
        j = k - m_align;
        if (k < 256) begin
          if (!good_ref) begin
            drop = 1;
          end
          m_x[k] = ref_late;
        end
        if (j >= 0 && j < 256) begin
          if (!(good_obs && obs_w_tag == m_chain)) begin
            drop = 1;
          end
          m_y[j] = {obs_w_q, obs_w_i};
        end
        if (publish_late) begin
          drop = 1;
        end
        done = !drop && j == 255;
      end else if (cap_enable && (!m_full[m_write] || (bank_release && m_read == m_write))
                   && !publish_late && good_ref) begin
        m_open           = 1;
        m_t0             = cycle;
        m_last_t0        = cycle;
        m_align          = int'(cfg_align_delay);
        m_chain          = cfg_chain;
        m_mark[m_write]  = slot_cur;
        m_x[0]           = ref_late;
        m_opens++;
        if (m_align == 0) begin
          if (!(good_obs && obs_w_tag == m_chain)) begin
            drop = 1;
          end
          m_y[0] = {obs_w_q, obs_w_i};
        end
      end
      if (drop) begin
        m_open    = 0;
        m_discard = 1;
        m_discards++;
      end
      if (done) begin
        m_open          = 0;
        m_filled        = 1;
        m_filled_bank   = m_write;
        for (int a = 0; a < 128; a++) begin
          m_words[m_write][a]       = {m_x[2 * a + 1], m_x[2 * a]};
          m_words[m_write][128 + a] = {m_y[2 * a + 1], m_y[2 * a]};
        end
        m_write = !m_write;
        m_completes++;
      end
      if (bank_release) begin
        m_full[m_read] = 0;
        m_read = !m_read;
      end
    end
  end

  // Outputs against the model, half a cycle after each edge
  always @(negedge clk) begin
    if (cycle > 2) begin
      if (bank_full !== m_full || next_bank !== m_read || discard !== m_discard) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR cycle %0d: full %b/%b next %b/%b discard %b/%b", cycle, bank_full, m_full,
                   next_bank, m_read, discard, m_discard);
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (m_full[b] && bank_mark[b] !== m_mark[b]) begin
          errors++;
          $display("ERROR cycle %0d: mark of bank %0d is %b, expected %b", cycle, b, bank_mark[b], m_mark[b]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  typedef struct {
    bit         port_y;
    bit         bank;
    logic [7:0] word;
    int         due;
    logic [63:0] data;
  } read_t;

  read_t reads [$];
  int    read_checks = 0;

  // Requests issued in cycle t are checked in cycle t + 2
  always @(negedge clk) begin
    read_t r;
    logic [63:0] seen;
    while (reads.size() > 0 && reads[0].due == cycle) begin
      r    = reads.pop_front();
      seen = r.port_y ? yr_data : xr_data;
      read_checks++;
      if (seen !== r.data) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR cycle %0d: port %s bank %0d word %0d read %h, expected %h", cycle,
                   r.port_y ? "Y" : "X", r.bank, r.word, seen, r.data);
        end
      end
    end
  end

  task automatic request(input bit port_y, input bit bank, input int word, input logic [63:0] data);
    read_t r;
    r.port_y = port_y;
    r.bank   = bank;
    r.word   = 8'(word);
    r.due    = cycle + 2;
    r.data   = data;
    reads.push_back(r);
    if (port_y) begin
      yr_en   <= 1'b1;
      yr_bank <= bank;
      yr_addr <= 7'(word - 128);
    end else begin
      xr_en   <= 1'b1;
      xr_bank <= bank;
      xr_addr <= 7'(word);
    end
  endtask

  // Whole bank through both ports, X and Y on alternate cycles
  task automatic read_bank(input bit bank);
    if (!m_full[bank]) begin
      errors++;
      $display("ERROR cycle %0d: bench reads bank %0d, which is not full", cycle, bank);
    end
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      request(0, bank, a, m_words[bank][a]);
      @(negedge clk);
      xr_en <= 1'b0;
      request(1, bank, 128 + a, m_words[bank][128 + a]);
      @(negedge clk);
      yr_en <= 1'b0;
    end
    repeat (3) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pulse_release();
    @(negedge clk);
    bank_release <= 1'b1;
    @(negedge clk);
    bank_release <= 1'b0;
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    cap_flush <= 1'b1;
    @(negedge clk);
    cap_flush <= 1'b0;
  endtask

  task automatic wait_complete(input int count, input int limit);
    int start;
    start = cycle;
    while (m_completes < count && cycle - start < limit) begin
      @(negedge clk);
    end
    if (m_completes < count) begin
      errors++;
      $display("ERROR cycle %0d: window %0d did not complete", cycle, count);
    end
    idle(1);
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      errors++;
      $display("ERROR cycle %0d: %s is %0d, expected %0d", cycle, what, seen, wanted);
    end
  endtask

  task automatic reset_unit(input int cycles);
    @(negedge clk);
    rst <= 1'b1;
    repeat (cycles) @(negedge clk);
    rst <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------

  // Reference samples valid from two cycles on, for a number of cycles
  task automatic stream(input int length);
    ref_from  = cycle + 2;
    ref_until = ref_from + length;
  endtask

  // Release full banks in bank order
  task automatic release_all();
    while (m_full[m_read]) begin
      pulse_release();
    end
  endtask

  task automatic case_first_cycle();
    int opened;
    // Samples offered during the reset are ignored, the one in the first
    // cycle after it opens the window
    ref_from   = cycle;
    ref_until  = cycle + 300;
    cap_enable <= 1'b1;
    reset_unit(6);
    opened = cycle;
    ref_until = opened + 256;
    idle(3);
    expect_count("frame of x(0) after the reset", m_last_t0, opened + 1);
    expect_count("windows opened", m_opens, 1);
    wait_complete(1, 600);
    read_bank(0);
    release_all();
    $display("case first_cycle: x(0) is the sample of the first cycle after the reset");
  endtask

  task automatic case_alignment(input int delay);
    int  completes;
    bit  bank;
    completes = m_completes;
    bank      = m_write;
    cfg_align_delay <= 10'(delay);
    idle(3);
    stream(256);
    wait_complete(completes + 1, delay + 600);
    read_bank(bank);
    release_all();
    $display("case align %0d: bank %0d, %0d reads checked so far", delay, bank, read_checks);
  endtask

  task automatic case_lost(input string kind, input int offset);
    int discards;
    int start;
    int hole;
    discards = m_discards;
    cfg_align_delay <= 10'd40;
    idle(3);
    start     = cycle + 2;
    hole      = start + offset;
    ref_from  = start;
    ref_until = hole + 1 + 256;
    case (kind)
      "ref":   ref_hole = hole;
      "valid": obs_hole = hole;
      "tag":   tag_wrong = hole;
      default: ;
    endcase
    wait_complete(m_completes + 1, 1200);
    ref_hole  = -1;
    obs_hole  = -1;
    tag_wrong = -1;
    expect_count({"discards after lost ", kind}, m_discards, discards + 1);
    expect_count({"refill after lost ", kind}, m_last_t0, hole + 2);
    read_bank(!m_write);
    release_all();
    $display("case lost %s at x(0) + %0d: discarded and refilled", kind, offset);
  endtask

  task automatic case_publication(input int offset, input int align);
    int discards;
    int start;
    discards = m_discards;
    cfg_align_delay <= 10'(align);
    idle(3);
    start        = cycle + 2;
    publish_from = start + offset;
    ref_from     = start;
    ref_until    = publish_from + 32 + 256;
    wait_complete(m_completes + 1, 3000);
    expect_count("discards after a publication", m_discards, discards + (offset >= 0 ? 1 : 0));
    expect_count("refill after a publication", m_last_t0, publish_from + 33);
    publish_from = -1;
    read_bank(!m_write);
    release_all();
    $display("case publication at x(0) %s %0d, align %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, align);
  endtask

  task automatic case_bank_order();
    int opens;
    cfg_align_delay <= 10'd0;
    idle(3);

    // Two windows fill both banks with their marks
    slot_cur <= 1'b1;
    stream(256);
    wait_complete(m_completes + 1, 600);
    slot_cur <= 1'b0;
    stream(256);
    wait_complete(m_completes + 1, 600);

    // With both banks full a valid stream opens nothing
    opens = m_opens;
    stream(600);
    idle(400);
    expect_count("windows opened with both banks full", m_opens, opens);
    read_bank(0);
    read_bank(1);

    // Releasing the older bank lets the stream in at once
    stream(600);
    idle(3);
    pulse_release();
    idle(3);
    expect_count("windows opened after a release", m_opens, opens + 1);
    wait_complete(m_completes + 1, 600);
    read_bank(!m_write);
    release_all();

    // A flush in mid-window drops it, and bank 0 is next
    stream(256);
    idle(100);
    pulse_flush();
    expect_count("full banks after a flush", int'(m_full), 0);
    idle(200);
    stream(256);
    wait_complete(m_completes + 1, 600);
    expect_count("next bank to fill after the flush window", int'(m_write), 1);
    read_bank(0);
    release_all();
    $display("case bank_order: full banks hold the stream, release and flush keep bank order");
  endtask

  task automatic case_reset_window();
    int          completes;
    logic [63:0] kept;
    // A complete window in bank 0, then a reset in the observation part of
    // the next, then a read of bank 0 in the first cycle after the reset
    pulse_flush();
    cfg_align_delay <= 10'd0;
    idle(3);
    stream(256);
    wait_complete(m_completes + 1, 600);
    kept = m_words[0][5];
    cfg_align_delay <= 10'd300;
    idle(3);
    stream(256);
    idle(400);
    completes = m_completes;
    reset_unit(5);
    request(0, 0, 5, kept);
    @(negedge clk);
    xr_en <= 1'b0;
    idle(400);
    expect_count("windows completed across the reset", m_completes, completes);
    expect_count("full banks after the reset", int'(m_full), 0);
    $display("case reset_window: window dropped, first-cycle read returned the kept word");
  endtask

  task automatic case_configuration();
    int completes;
    // A value applied while armed is used; a change inside the window is not
    completes = m_completes;
    cfg_align_delay <= 10'd900;
    idle(10);
    obs_chain = 3'd5;
    cfg_chain       <= 3'd5;
    cfg_align_delay <= 10'd11;
    idle(2);
    stream(256);
    idle(6);
    cfg_chain       <= 3'd2;
    cfg_align_delay <= 10'd700;
    wait_complete(completes + 1, 600);
    expect_count("alignment taken at the opening", m_align, 11);
    read_bank(!m_write);
    release_all();
    cfg_chain <= 3'd5;
    $display("case configuration: chain 5 and delay 11 taken at the opening");
  endtask

  task automatic directed();
    case_first_cycle();
    case_alignment(0);
    case_alignment(7);
    case_alignment(1023);
    case_alignment(2);
    case_alignment(1);
    case_lost("ref", 100);
    case_lost("ref", 255);
    case_lost("valid", 40);
    case_lost("valid", 295);
    case_lost("tag", 200);
    case_publication(10, 0);
    case_publication(500, 1023);
    case_publication(1023 + 255, 1023);
    case_publication(-20, 5);
    case_bank_order();
    case_reset_window();
    cap_enable <= 1'b1;
    case_configuration();
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  task automatic random_run(input int cycles);
    int stop;
    stop = cycle + cycles;
    random_streams = 1;
    ref_level = 1;
    obs_level = 1;
    while (cycle < stop) begin
      @(negedge clk);
      bank_release <= 1'b0;
      cap_flush    <= 1'b0;
      xr_en        <= 1'b0;
      yr_en        <= 1'b0;
      // Configuration changes now and then
      if ($urandom_range(0, 299) == 0) begin
        cfg_align_delay <= ($urandom_range(0, 3) == 0) ? 10'($urandom_range(0, 1023)) : 10'($urandom_range(0, 20));
      end
      if ($urandom_range(0, 1999) == 0) begin
        slot_cur <= ~slot_cur;
      end
      if ($urandom_range(0, 2999) == 0 && publish_from < cycle - 40) begin
        publish_from = cycle + 1;
      end
      if ($urandom_range(0, 19999) == 0) begin
        cap_flush <= 1'b1;
      end
      // Release a full bank when no read of it is in flight
      if (m_full[m_read] && reads.size() == 0 && $urandom_range(0, 199) == 0) begin
        bank_release <= 1'b1;
      end
      // Reads of full banks, X and Y on different banks in one cycle
      if (!bank_release && !cap_flush && m_full[0] && $urandom_range(0, 3) == 0) begin
        int word;
        word = $urandom_range(0, 127);
        request(0, 0, word, m_words[0][word]);
        if (m_full[1]) begin
          word = $urandom_range(128, 255);
          request(1, 1, word, m_words[1][word]);
        end
      end else if (!bank_release && !cap_flush && m_full[1] && $urandom_range(0, 3) == 0) begin
        int word;
        word = $urandom_range(128, 255);
        request(1, 1, word, m_words[1][word]);
      end
    end
    random_streams = 0;
    ref_level = 0;
    @(negedge clk);
    bank_release <= 1'b0;
    cap_flush    <= 1'b0;
    xr_en        <= 1'b0;
    yr_en        <= 1'b0;
    idle(4);
    $display("random: %0d windows opened, %0d completed, %0d discarded, %0d reads checked",
             m_opens, m_completes, m_discards, read_checks);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // No memory enable may reach a bank while the unit is in reset
  always @(negedge clk) begin
    if (rst_late && (dut.mem_ce[0] || dut.mem_ce[1])) begin
      errors++;
      $display("ERROR cycle %0d: memory enabled in reset", cycle);
    end
  end

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    salt = $urandom(seed);

    rst             = 1'b1;
    cfg_chain       = 3'd0;
    cfg_align_delay = 10'd0;
    cap_enable      = 1'b0;
    cap_flush       = 1'b0;
    bank_release    = 1'b0;
    slot_cur        = 1'b0;
    xr_en           = 1'b0;
    xr_bank         = 1'b0;
    xr_addr         = 7'd0;
    yr_en           = 1'b0;
    yr_bank         = 1'b0;
    yr_addr         = 7'd0;
    idle(4);

    if (test == "directed") begin
      directed();
    end else begin
      cfg_chain  <= 3'd6;
      obs_chain = 3'd6;
      cap_enable <= 1'b1;
      reset_unit(3);
      random_run(150000);
      expect_count("random run with no completed window", int'(m_completes == 0), 0);
      expect_count("random run with no discard", int'(m_discards == 0), 0);
    end

    idle(10);
    if (errors == 0) begin
      $display("BENCH PASS %s: %0d windows, %0d discards, %0d reads", test, m_completes, m_discards, read_checks);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

endmodule
