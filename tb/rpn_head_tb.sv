module rpn_head_tb;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_SEND        = 8'h01;
  localparam logic [7:0] OP_WAIT_SENT   = 8'h02;
  localparam logic [7:0] OP_WAIT_BEATS_IN = 8'h03;
  localparam logic [7:0] OP_WAIT_FRAMES = 8'h04;
  localparam logic [7:0] OP_WAIT_BEATS  = 8'h05;
  localparam logic [7:0] OP_WAIT_CLK    = 8'h06;
  localparam logic [7:0] OP_WAIT_PCLK   = 8'h07;
  localparam logic [7:0] OP_WRITE       = 8'h08;
  localparam logic [7:0] OP_READ        = 8'h09;
  localparam logic [7:0] OP_READ_EITHER = 8'h0A;
  localparam logic [7:0] OP_READ_COND   = 8'h0B;
  localparam logic [7:0] OP_POLL        = 8'h0C;
  localparam logic [7:0] OP_WEIGHTS     = 8'h0D;
  localparam logic [7:0] OP_SET_GAPS    = 8'h0E;
  localparam logic [7:0] OP_SET_READY   = 8'h0F;
  localparam logic [7:0] OP_STALL       = 8'h10;
  localparam logic [7:0] OP_CORE_ASSERT = 8'h11;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h12;
  localparam logic [7:0] OP_APB_RESET   = 8'h13;
  localparam logic [7:0] OP_BOTH_ASSERT = 8'h14;
  localparam logic [7:0] OP_BOTH_RELEASE = 8'h15;
  localparam logic [7:0] OP_WRITE_ARESET = 8'h16;
  localparam logic [7:0] OP_WRITE_CRESET = 8'h17;
  localparam logic [7:0] OP_PIN         = 8'h18;
  localparam logic [7:0] OP_MAP         = 8'h19;
  localparam logic [7:0] OP_RANDOM_WAIT = 8'h1A;
  localparam logic [7:0] OP_CHECK_HELD  = 8'h1B;
  localparam logic [7:0] OP_BACKGROUND  = 8'h1C;
  localparam logic [7:0] OP_CHECK_TAKEN = 8'h1D;
  localparam logic [7:0] OP_CHECK_PROMPT = 8'h1F;
  localparam logic [7:0] OP_CHECK_OPTION = 8'h20;
  localparam logic [7:0] OP_MEASURE_WRITE = 8'h21;
  localparam logic [7:0] OP_USER_ALL    = 8'h22;
  localparam logic [7:0] OP_CHECK_RACE  = 8'h23;
  localparam logic [7:0] OP_HEADER      = 8'hFE;

  // timing cases of requests that meet
  localparam logic [7:0] OP_WRITE_WAITING_ARESET = 8'h40;
  localparam logic [7:0] OP_WRITE_CRESET_EITHER  = 8'h41;
  localparam logic [7:0] OP_ACCESS_AFTER_CRESET  = 8'h42;
  localparam logic [7:0] OP_STALL_ALIGNED        = 8'h43;
  localparam logic [7:0] OP_CHECK_SPLIT          = 8'h44;

  localparam int POOL_WORDS   = 131072;
  localparam int SCRIPT_WORDS = 16384;
  localparam int EXPECT_WORDS = 16384;
  localparam int FRAME_WORDS  = 1024;
  localparam int PACKETS      = 4096;
  localparam int GROUPS       = 64;
  localparam int APB_TIMEOUT  = 20000;            // apb_pclk cycles; a weight write may wait out a pointwise phase
  localparam logic [31:0] SCRIPT_MAGIC = 32'h52504E54;

  // VECTORS
  logic [127:0] pool [POOL_WORDS];
  logic [127:0] script [SCRIPT_WORDS];
  logic [71:0]  expect_beats [EXPECT_WORDS];        // {tuser, tlast, tdata}, one nibble each for tuser and tlast
  logic [63:0]  frame_table [FRAME_WORDS];          // {group, options, 16'b0, first beat}

  string test_name;
  logic verbose;
  int unsigned seed;
  int unsigned random_state;
  longint timeout_cycles;

  // CLOCKS AND RESETS
  real period_ns;
  real clk_high;
  real clk_low;
  real apb_phase;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // DUT PORTS
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [3:0]   s_axis_tuser;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tuser;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  rpn_head dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ERRORS
  int errors = 0;
  int step = 0;
  longint cycle = 0;
  real last_apb_edge = 0.0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t ps, clk cycle %0d: %s", $time, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors in %s", test_name);
      $finish;
    end
  endfunction

  // Own generator, so that the stimulus does not depend on how the simulator seeds $urandom.
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    apb_phase = 0.5 + real'(seed % 89) / 10.0;
    #(apb_phase);
    forever begin
      #5 apb_pclk = 1'b1;
      #5 apb_pclk = 1'b0;
    end
  end

  // CYCLE COUNT AND RESET HISTORY
  // History bit k holds the port reset as sampled k + 1 edges ago. The synchronizer acts two
  // edges after the port, so outputs sampled at an edge are surely in reset when the port was
  // low at the edges three and two before it.
  logic [7:0] core_history = 8'hFF;
  logic [7:0] apb_history = 8'hFF;
  logic core_checks = 1'b0;
  logic apb_checks = 1'b0;
  wire core_in_reset = !core_history[2] && !core_history[1];
  wire core_near_reset = !rst_n || (core_history[5:0] != 6'h3F);
  wire apb_in_reset = !apb_history[2] && !apb_history[1];

  longint core_reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    core_history <= {core_history[6:0], rst_n};
    if (core_in_reset)
      core_checks <= 1'b1;
  end

  always @(posedge apb_pclk) begin
    last_apb_edge = $realtime;
    apb_history <= {apb_history[6:0], apb_presetn};
    if (apb_in_reset)
      apb_checks <= 1'b1;
  end

  // S_AXIS DRIVER
  int unsigned packet_base [PACKETS];
  int unsigned packet_count [PACKETS];
  logic [3:0]  packet_user [PACKETS];
  longint      header_cycle [PACKETS];
  longint      offer_cycle [PACKETS];
  longint      release_cycle = 0;
  int unsigned packet_accepted [PACKETS];
  logic        packet_taken [PACKETS];
  int unsigned packets_queued = 0;
  int unsigned packets_finished = 0;
  int unsigned packet_now = 0;
  int unsigned beat_now = 0;
  int unsigned flush_limit = 0;
  logic        flush_request = 1'b0;
  logic        resume_request = 1'b0;              // the NPU goes on with the cut packet after the reset
  logic        user_all = 1'b0;                    // tuser carries kind and target on every beat
  logic        flush_all = 1'b0;
  int unsigned gap_probability = 0;
  int unsigned gap_length = 1;
  longint      stall_until = 0;
  int unsigned gap_left = 0;
  int unsigned blank_left = 0;
  logic        reset_seen = 1'b0;
  logic        reset_coming = 1'b0;                // a reset op has run, rst_n falls at the next edge

  task automatic offer_noise();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= random_word();
    s_axis_tlast <= next_random() % 2 == 0;
    s_axis_tuser <= 4'(next_random());
  endtask

  always @(posedge clk) begin
    // accepted beat
    if (s_axis_tvalid && s_axis_tready) begin
      if (core_checks && core_in_reset)
        fail("s_axis beat accepted while clk is in reset");
      if (packet_now < packets_queued) begin
        if (beat_now == 0) begin
          header_cycle[packet_now] = cycle;
          packet_taken[packet_now] = 1'b1;
          if (verbose)
            $display("clk cycle %0d: header of packet %0d taken, tuser %h", cycle, packet_now, s_axis_tuser);
        end
        if (!packet_user[packet_now][3])
          note_search_beat(packet_now, beat_now);
        packet_accepted[packet_now]++;
        if (beat_now + 1 == packet_count[packet_now]) begin
          packet_now++;
          packets_finished++;
          beat_now = 0;
        end
        else
          beat_now++;
      end
    end
    else if (core_checks && s_axis_tvalid && !s_axis_tready && beat_now != 0 && !core_near_reset)
      fail($sformatf("s_axis_tready low in packet %0d at beat %0d", packet_now, beat_now));

    if (core_checks && core_in_reset && s_axis_tready)
      fail("s_axis_tready high while clk is in reset");

    // At a reset the NPU drops the packet in transfer, and with a flush every packet queued so far.
    // It offers nothing for two edges, so that no beat is taken before the reset acts. With a
    // resume it drops nothing and goes on with the packet in transfer.
    if (!rst_n && !reset_seen) begin
      reset_seen = 1'b1;
      reset_coming = 1'b0;
      blank_left = 2;
      stall_until = 0;
      gap_left = 0;
      if (flush_request) begin
        while (packet_now < flush_limit) begin
          packet_now++;
          packets_finished++;
        end
        beat_now = 0;
        flush_request = 1'b0;
      end
      else if (resume_request) begin
        // The NPU is not reset: it holds its beat and sends the rest of the packet after the reset.
        blank_left = 0;
        resume_request = 1'b0;
      end
      else if (beat_now != 0) begin
        packet_now++;
        packets_finished++;
        beat_now = 0;
      end
    end
    if (rst_n && reset_seen)
      release_cycle = cycle;
    if (rst_n)
      reset_seen = 1'b0;

    // next beat
    if (blank_left != 0) begin
      blank_left--;
      offer_noise();
    end
    else if (s_axis_tvalid && !s_axis_tready) begin
      // an offered beat stays until it is taken
    end
    else if (packet_now >= packets_queued || cycle < stall_until || reset_coming)
      offer_noise();
    else if (gap_left != 0) begin
      gap_left--;
      offer_noise();
    end
    else if (gap_probability != 0 && (next_random() % 256) < gap_probability) begin
      gap_left = next_random() % gap_length;
      offer_noise();
    end
    else begin
      // The head reads tuser on the header beat only, so the others carry noise, unless a run has
      // the NPU hold kind and target on every beat.
      if (beat_now == 0 && !(s_axis_tvalid && !s_axis_tready))
        offer_cycle[packet_now] = cycle + 1;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= pool[packet_base[packet_now] + beat_now];
      s_axis_tlast <= beat_now + 1 == packet_count[packet_now];
      s_axis_tuser <= (beat_now == 0 || user_all) ? packet_user[packet_now] : 4'(next_random());
    end
  end

  // M_AXIS MONITOR
  int unsigned ready_mode = 0;
  int unsigned ready_value = 0;
  int unsigned ready_left = 0;
  int unsigned frames_done = 0;
  int unsigned frame_now = 0;
  int unsigned frame_beat = 0;
  int unsigned frames_total = 0;
  longint      total_beats = 0;
  longint      frame_first_cycle [FRAME_WORDS];
  logic [63:0] alive [GROUPS];
  int unsigned reset_next_frame = 0;
  int unsigned reset_min_done = 0;
  logic        reset_jumped = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = '0;
  logic        last_last = 1'b0;
  logic [2:0]  last_user = '0;

  function automatic void check_beat();
    logic [63:0] frame_word;
    logic [7:0]  group;
    logic [7:0]  options;
    logic [63:0] matching;
    logic [71:0] expected;
    int unsigned first;
    string report;
    if (frame_now >= frames_total) begin
      fail($sformatf("unexpected proposal beat %016h tlast %0d tuser %0d after the last expected frame",
                     m_axis_tdata, m_axis_tlast, m_axis_tuser));
      return;
    end
    frame_word = frame_table[frame_now];
    group = frame_word[63:56];
    options = frame_word[55:48];
    first = frame_word[31:0];
    matching = '0;
    for (int option = 0; option < int'(options); option++) begin
      expected = expect_beats[first + 8 * option + frame_beat];
      if (alive[group][option] && expected[63:0] == m_axis_tdata && expected[64] == m_axis_tlast
          && expected[70:68] == m_axis_tuser)
        matching[option] = 1'b1;
    end
    if (matching == 0) begin
      report = "";
      for (int option = 0; option < int'(options); option++)
        if (alive[group][option]) begin
          expected = expect_beats[first + 8 * option + frame_beat];
          report = {report, $sformatf(" option %0d %016h/%0d/%0d", option, expected[63:0], expected[64], expected[70:68])};
        end
      fail($sformatf("proposal frame %0d beat %0d: got %016h tlast %0d tuser %0d, expected%s",
                     frame_now, frame_beat, m_axis_tdata, m_axis_tlast, m_axis_tuser, report));
    end
    else
      alive[group] = alive[group] & matching;
  endfunction

  always @(posedge clk) begin
    if (core_checks) begin
      if (scan_out != 8'h00)
        fail($sformatf("scan_out %02h in functional mode", scan_out));
      if (core_in_reset && m_axis_tvalid)
        fail("m_axis_tvalid high while clk is in reset");
      if (!m_axis_tvalid && (m_axis_tdata != 0 || m_axis_tlast || m_axis_tuser != 0))
        fail($sformatf("m_axis fields not 0 while tvalid is low: %016h tlast %0d tuser %0d",
                       m_axis_tdata, m_axis_tlast, m_axis_tuser));
      if (last_valid && !last_ready && !core_near_reset
          && (!m_axis_tvalid || m_axis_tdata != last_data || m_axis_tlast != last_last || m_axis_tuser != last_user))
        fail($sformatf("held proposal beat changed: %016h/%0d/%0d to %016h/%0d/%0d valid %0d",
                       last_data, last_last, last_user, m_axis_tdata, m_axis_tlast, m_axis_tuser, m_axis_tvalid));
      if (m_axis_tvalid && frame_beat == 0 && frame_now < FRAME_WORDS && !(last_valid && !last_ready))
        frame_first_cycle[frame_now] = cycle;
      if (m_axis_tvalid && m_axis_tready) begin
        check_beat();
        total_beats++;
        if (frame_beat == 7) begin
          if (frame_table[frame_now][55:48] > 1)
            $display("proposal packet %0d (group %0d) matches outcomes %016h", frame_now, frame_table[frame_now][63:56],
                     alive[frame_table[frame_now][63:56]]);
          frame_beat = 0;
          frame_now++;
          frames_done++;
        end
        else
          frame_beat++;
      end
    end

    // A core reset cuts the packet in transfer and clears every frame in flight.
    if (core_checks && core_in_reset && !reset_jumped) begin
      reset_jumped = 1'b1;
      if (frames_done < reset_min_done)
        fail($sformatf("only %0d frames complete before the core reset, %0d expected", frames_done, reset_min_done));
      if (frame_now > reset_next_frame)
        fail($sformatf("frame %0d already started before the core reset, the next frame after it is %0d",
                       frame_now, reset_next_frame));
      frame_now = reset_next_frame;
      frames_done = reset_next_frame;
      frame_beat = 0;
    end
    if (!core_in_reset)
      reset_jumped = 1'b0;

    last_valid <= m_axis_tvalid;
    last_ready <= m_axis_tready;
    last_data <= m_axis_tdata;
    last_last <= m_axis_tlast;
    last_user <= m_axis_tuser;

    // ready for the next edge
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= (next_random() % 256) < ready_value;
      2: m_axis_tready <= 1'b0;
      default: begin
        if (m_axis_tvalid && m_axis_tready && ready_left != 0)
          ready_left--;
        m_axis_tready <= ready_left != 0;
      end
    endcase
  end

  // SEARCH BANKS
  // Search word a, beat a of a search packet, is held in bank a[2:0] at row a[10:3], so every
  // packet writes all eight banks and every correlation reads all eight. The banks are found by
  // their instance paths in the macro model's trace, which read alike in the RTL and in the flat
  // netlists. The trace is sampled at the falling edge, after the macros' rising-edge accesses.
  localparam int SEARCH_BEATS = 1764;
  localparam int CORR_READS   = 28900;

  int          search_trace [8];
  logic        search_traced = 1'b0;
  int unsigned search_rows [8];
  int unsigned search_reads [8];
  int unsigned search_writes_before [8];
  int unsigned search_reads_seen [8];
  int unsigned burst_reads [8];
  longint      burst_length = 0;
  logic        burst_cut = 1'b0;
  longint      packet_reset_edges [PACKETS];
  longint      snapshot_cycle = -1;
  longint      region_check_cycle = -1;
  int unsigned region_packet = 0;
  int unsigned regions_checked = 0;
  int unsigned correlations_checked = 0;

  function automatic int bank_of_path(input string path);
    for (int i = 0; i + 10 < path.len(); i++)
      if (path.substr(i, i + 8) == "g_search[" && path.substr(i + 10, i + 10) == "]")
        return path.getc(i + 9) - "0";
    return -1;
  endfunction

  initial begin
    int bank;
    #1;
    for (int b = 0; b < 8; b++) begin
      search_trace[b] = -1;
      search_rows[b] = 0;
      search_reads[b] = 0;
      burst_reads[b] = 0;
    end
    for (int i = 0; i < fakeram_256x128_trace::enrolled && i < fakeram_256x128_trace::INSTANCES; i++) begin
      bank = bank_of_path(fakeram_256x128_trace::path[i]);
      if (bank >= 0 && bank < 8)
        search_trace[bank] = i;
    end
    for (int b = 0; b < 8; b++)
      if (search_trace[b] < 0) begin
        $display("BENCH FAIL: no trace of search bank %0d among %0d macro instances", b, fakeram_256x128_trace::enrolled);
        $finish;
      end
    for (int a = 0; a < SEARCH_BEATS; a++)
      search_rows[a % 8]++;
    for (int g = 0; g < 4; g++)
      for (int oy = 0; oy < 17; oy++)
        for (int ox = 0; ox < 17; ox++)
          for (int k = 0; k < 25; k++)
            search_reads[(4 * ((oy + k / 5) * 21 + ox + k % 5) + g) % 8]++;
    search_traced = 1'b1;
  end

  // Called at the edge that accepts a search beat. The header's write reaches its bank at the
  // next edge, and so does the last beat's, before a following header can be written.
  function automatic void note_search_beat(input int unsigned packet, input int unsigned beat);
    if (beat == 0) begin
      packet_reset_edges[packet] = core_reset_edges;
      snapshot_cycle = cycle + 1;
    end
    else if (beat + 1 == SEARCH_BEATS && packet_count[packet] == SEARCH_BEATS
             && packet_reset_edges[packet] == core_reset_edges && core_checks) begin
      region_check_cycle = cycle + 2;
      region_packet = packet;
    end
  endfunction

  task automatic check_region(input int unsigned packet);
    int unsigned written;
    logic [127:0] held;
    for (int b = 0; b < 8; b++) begin
      written = fakeram_256x128_trace::writes[search_trace[b]] - search_writes_before[b];
      if (written != search_rows[b])
        fail($sformatf("search packet %0d wrote search bank %0d %0d times, %0d expected", packet, b, written, search_rows[b]));
    end
    for (int a = 0; a < SEARCH_BEATS; a++) begin
      held = fakeram_256x128_trace::words[search_trace[a % 8]][a / 8];
      if (held !== pool[packet_base[packet] + a]) begin
        fail($sformatf("search packet %0d: bank %0d row %0d holds %032h, beat %0d was %032h", packet, a % 8, a / 8,
                       held, a, pool[packet_base[packet] + a]));
        break;
      end
    end
    regions_checked++;
  endtask

  task automatic check_correlation();
    for (int b = 0; b < 8; b++)
      if (burst_reads[b] != search_reads[b])
        fail($sformatf("a correlation read search bank %0d %0d times, %0d expected (%0d reads in all)", b,
                       burst_reads[b], search_reads[b], burst_length));
    correlations_checked++;
  endtask

  always @(negedge clk) begin
    int unsigned step_reads;
    int unsigned count;
    if (search_traced) begin
      // A header may be taken in the cycle after the last beat of the region before it.
      if (cycle == region_check_cycle)
        check_region(region_packet);
      if (cycle == snapshot_cycle)
        for (int b = 0; b < 8; b++)
          search_writes_before[b] = fakeram_256x128_trace::writes[search_trace[b]];

      // A correlation reads one search word a cycle without a gap. Bursts that meet a reset
      // are not judged.
      step_reads = 0;
      for (int b = 0; b < 8; b++) begin
        count = fakeram_256x128_trace::reads[search_trace[b]] - search_reads_seen[b];
        search_reads_seen[b] = fakeram_256x128_trace::reads[search_trace[b]];
        burst_reads[b] += count;
        step_reads += count;
      end
      if (!core_checks || core_near_reset)
        burst_cut = 1'b1;
      else if (step_reads > 1)
        fail($sformatf("%0d search banks read in one cycle", step_reads));
      if (step_reads != 0)
        burst_length++;
      else if (burst_length != 0) begin
        if (!burst_cut && burst_length != CORR_READS)
          fail($sformatf("a correlation read %0d search words, %0d expected", burst_length, CORR_READS));
        else if (!burst_cut)
          check_correlation();
        burst_length = 0;
        burst_cut = 1'b0;
        for (int b = 0; b < 8; b++)
          burst_reads[b] = 0;
      end
      else
        burst_cut = 1'b0;
    end
  end

  // APB MONITOR
  always @(posedge apb_pclk) begin
    if (apb_checks) begin
      if (apb_in_reset && apb_pready)
        fail("apb_pready high while apb_pclk is in reset");
      if (!apb_pready && (apb_prdata != 0 || apb_pslverr))
        fail($sformatf("apb_prdata %08h apb_pslverr %0d without apb_pready", apb_prdata, apb_pslverr));
    end
  end

  // APB MASTER
  // Bus signals change 1 ns after an apb_pclk edge, so that the sampling edge is never in doubt.
  logic [63:0] outcome_known = '0;
  logic [63:0] outcome_done = '0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    m_axis_tready = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
  end

  task automatic bus_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = next_random() % 2 == 0;
    apb_paddr = 12'(next_random());
    apb_pwdata = next_random();
  endtask

  // The access starts at the current apb_pclk edge. It ends at the edge that samples apb_pready,
  // or is dropped two edges after apb_presetn is seen low, as a master in the same reset would.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits,
                            output logic aborted);
    int reset_edges;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    waits = 0;
    reset_edges = 0;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    if (!apb_presetn)
      reset_edges++;
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready && !apb_in_reset) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (!apb_presetn || reset_edges != 0)
        reset_edges++;
      if (reset_edges >= 2) begin
        aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    #1;
    bus_idle();
  endtask

  // An access may start in the cycle in which the previous one ended or a reset was released.
  task automatic align_apb();
    if ($realtime - last_apb_edge > 1.5)
      @(posedge apb_pclk);
  endtask

  function automatic logic nowait_address(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return !(word == 12'h010 || word == 12'h014 || word == 12'h020 || word == 12'h024 || word == 12'h028
             || word == 12'h02C || (word >= 12'h040 && word <= 12'h050) || (word >= 12'h800 && address[11]));
  endfunction

  task automatic check_wait_state(input logic [11:0] address, input logic write, input int waits);
    if (!write && address >= 12'h800 && waits != 0)
      fail($sformatf("read of weight window %03h took %0d wait states", address, waits));
    if (nowait_address(address) && waits != 0)
      fail($sformatf("access to %03h took %0d wait states", address, waits));
  endtask

  // access with the expectation on pslverr: 0, 1 or 2 for either
  task automatic apb_checked(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input int error_expected, output logic [31:0] read_data, output logic error);
    int waits;
    logic aborted;
    align_apb();
    apb_access(write, address, data, read_data, error, waits, aborted);
    if (aborted)
      fail($sformatf("APB access to %03h dropped", address));
    if (error_expected != 2 && error != error_expected[0])
      fail($sformatf("APB %s %03h: pslverr %0d, expected %0d", write ? "write" : "read", address, error, error_expected));
    if (!error)
      check_wait_state(address, write, waits);
  endtask

  // BACKGROUND READS
  logic background_on = 1'b0;
  logic background_running = 1'b0;
  logic [11:0] background_address = '0;
  logic [31:0] background_value = '0;
  logic [31:0] background_other = '0;                // value after a core reset

  task automatic background_reads();
    logic [31:0] read_data;
    logic error;
    int waits;
    logic aborted;
    logic toggle;
    toggle = 1'b0;
    background_running = 1'b1;
    while (background_on) begin
      @(posedge apb_pclk);
      if (!apb_presetn || !background_on)
        continue;
      toggle = !toggle;
      if (toggle) begin
        apb_access(1'b0, 12'h000, 32'h0, read_data, error, waits, aborted);
        if (!aborted && (read_data != 32'h52504E01 || error || waits != 0))
          fail($sformatf("ID read %08h pslverr %0d waits %0d", read_data, error, waits));
      end
      else begin
        apb_access(1'b0, background_address, 32'h0, read_data, error, waits, aborted);
        if (!aborted && !error && read_data != background_value && read_data != background_other)
          fail($sformatf("read of %03h gave %08h, expected %08h or %08h", background_address, read_data,
                         background_value, background_other));
      end
    end
    background_running = 1'b0;
  endtask

  // RESET DRIVERS
  logic core_reset_active = 1'b0;
  logic apb_reset_active = 1'b0;

  task automatic core_reset_pulse(input int length);
    core_reset_active = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    if (verbose)
      $display("clk cycle %0d: rst_n low for %0d cycles", cycle, length);
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    if (verbose)
      $display("clk cycle %0d: rst_n high", cycle);
    core_reset_active = 1'b0;
  endtask

  // The domain leaves reset two edges after the port is released, and the task returns at that
  // edge, so that the next access starts in the first cycle after the reset has ended.
  task automatic apb_reset_pulse(input int length);
    apb_reset_active = 1'b1;
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    repeat (length) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    apb_reset_active = 1'b0;
  endtask

  // REQUESTS THAT MEET A RESET OR A START

  // The lane 3 write opens 2,000 cycles after the header of packet, which is taken as a pointwise
  // phase starts, so it waits for the phase's last read. An APB reset withdraws it. The access made
  // in the first cycle after that reset must wait for the weight write and then complete on its
  // own acknowledge.
  task automatic waiting_write_with_apb_reset(input logic [11:0] address, input logic [31:0] data,
                                              input int unsigned packet, input logic [11:0] next_address,
                                              input logic [31:0] next_data);
    logic [31:0] read_data;
    logic error;
    int waits;
    logic aborted;
    longint start;
    longint waited;

    wait (packet_taken[packet]);
    start = header_cycle[packet];
    repeat (2000) @(posedge clk);
    align_apb();
    fork
      apb_access(1'b1, address, data, read_data, error, waits, aborted);
      begin
        repeat (8) @(posedge apb_pclk);
        apb_reset_pulse(4);
      end
    join
    if (!aborted)
      fail($sformatf("weight write %03h completed %0d clk cycles into a pointwise phase", address, cycle - start));
    apb_checked(1'b1, next_address, next_data, 0, read_data, error);
    waited = cycle - start;
    $display("write %03h after an APB reset withdrew weight write %03h: done %0d clk cycles after the pointwise start",
             next_address, address, waited);

    // the phase takes 554,880 / P cycles, P from 12 to 16
    if (waited < 554880 / 16 || waited > 554880 / 12 + 200)
      fail($sformatf("write %03h after the withdrawn weight write %03h: done %0d clk cycles after the pointwise start",
                     next_address, address, waited));
  endtask

  // A lane 3 write that fails at a core reset may already have written its word, so pslverr leaves
  // the outcome open and only OKAY pins the word to its new value.
  task automatic write_with_core_reset_either(input logic [11:0] address, input logic [31:0] data, input int offset,
                                              input int bit_index, input int length);
    write_with_core_reset(address, data, offset, bit_index, length);
    if (!outcome_done[bit_index])
      outcome_known[bit_index] = 1'b0;
  endtask

  // Core reset of minimum length from a random clk phase, with an access whose setup phase is
  // sampled at the chosen apb_pclk edge after rst_n rises. For the first edge the setup phase
  // starts before the release when the release comes late in its apb_pclk cycle.
  task automatic access_after_core_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                                         input int edge_index, input int error_expected);
    logic [31:0] read_data;
    logic error;
    int waits;
    logic aborted;
    real release_time;

    repeat (next_random() % 32) @(posedge clk);
    fork
      core_reset_pulse(64);
      begin
        @(posedge clk);
        #0.1;
        release_time = $realtime + 64 * period_ns;

        // last apb_pclk edge before the release
        @(posedge apb_pclk);
        while ($realtime + 10.0 <= release_time)
          @(posedge apb_pclk);

        repeat (edge_index - 1) @(posedge apb_pclk);
        apb_access(write, address, data, read_data, error, waits, aborted);
      end
    join

    $display("%s %03h opened at apb_pclk edge %0d after rst_n rose: pslverr %0d after %0d wait states",
             write ? "write" : " read", address, edge_index, error, waits);
    if (aborted)
      fail($sformatf("access to %03h after a core reset dropped", address));
    else if (error_expected != 2 && error != error_expected[0])
      fail($sformatf("access to %03h opened at apb_pclk edge %0d after rst_n rose: pslverr %0d, expected %0d",
                     address, edge_index, error, error_expected));
    else if (!write && !error && read_data != data)
      fail($sformatf("read of %03h opened at apb_pclk edge %0d after rst_n rose gave %08h, expected %08h",
                     address, edge_index, read_data, data));
  endtask

  // The stream is held from an apb_pclk edge for a chosen number of clk cycles, so that the frame
  // timing behind it keeps a known clk offset from the APB accesses that follow.
  task automatic stall_aligned(input int unsigned length);
    @(posedge apb_pclk);
    stall_until = cycle + longint'(length);
  endtask

  // A timing sweep must reach both outcomes, or it no longer brackets the event that it aims at.
  task automatic check_split(input int first, input int count);
    int done;
    done = 0;
    for (int i = first; i < first + count; i++) begin
      if (!outcome_known[i])
        fail($sformatf("outcome %0d of the sweep unknown", i));
      done += int'(outcome_done[i]);
    end
    $display("sweep of outcomes %0d to %0d: %0d of %0d done", first, first + count - 1, done, count);
    if (done == 0 || done == count)
      fail($sformatf("sweep of outcomes %0d to %0d gave %0d of %0d done, so it misses the event that it aims at",
                     first, first + count - 1, done, count));
  endtask

  // WATCHDOG
  always @(posedge clk)
    if (timeout_cycles > 0 && cycle > timeout_cycles) begin
      $display("BENCH FAIL: watchdog expired after %0d clk cycles in %s (script step %0d)", cycle, test_name, step);
      $display("  %0d proposal packets and %0d beats received, packet %0d beat %0d of %0d queued, tvalid %0d tready %0d",
               frames_done, frame_beat, packet_now, beat_now, packets_queued, s_axis_tvalid, s_axis_tready);
      $finish;
    end

  // SCRIPT
  logic [127:0] op;
  logic [7:0]   code;
  logic [23:0]  arg_a;
  logic [31:0]  arg_b;
  logic [31:0]  arg_c;
  logic [31:0]  arg_d;

  task automatic run_weights(input int unsigned base, input int error_expected);
    logic [31:0] read_data;
    logic error;
    for (int word = 0; word < 128; word++)
      for (int lane = 0; lane < 4; lane++)
        apb_checked(1'b1, 12'(12'h800 + 16 * word + 4 * lane), pool[base + word][32 * lane +: 32],
                    error_expected, read_data, error);
  endtask

  // Reset of the APB side alone at a chosen edge of one access: offset is the edge that first samples
  // apb_presetn low less the edge that first samples the access phase.
  task automatic access_with_apb_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                                       input int offset, input int bit_index, input logic record, input logic both);
    logic [31:0] read_data;
    logic error;
    int waits;
    logic aborted;
    align_apb();
    if (offset < 0) begin
      fork
        apb_reset_pulse(4);
        if (both)
          begin
            @(posedge apb_pclk);
            core_reset_pulse(64);
          end
        begin
          repeat (-offset) @(posedge apb_pclk);
          apb_access(write, address, data, read_data, error, waits, aborted);
        end
      join
    end
    else begin
      fork
        begin
          repeat (offset) @(posedge apb_pclk);
          apb_reset_pulse(4);
        end
        if (both)
          begin
            repeat (offset + 1) @(posedge apb_pclk);
            core_reset_pulse(64);
          end
        apb_access(write, address, data, read_data, error, waits, aborted);
      join
    end
    // An access that has reached its access phase before the reset acts is done whole, and one that
    // has not is not done at all. The reset acts two edges after the edge that first samples it, so
    // an offset of 0 or more is done, -3 or less is not, and -2 and -1 may go either way.
    if (record && both) begin
      outcome_known[bit_index] = !aborted;
      outcome_done[bit_index] = !aborted && !error;
    end
    else if (record) begin
      outcome_known[bit_index] = !aborted || offset >= 0 || offset <= -3;
      outcome_done[bit_index] = aborted ? offset >= 0 : !error;
    end
    if (!aborted && error && !both)
      fail($sformatf("access to %03h answered pslverr around an APB reset", address));
    $display("%s %03h with %s reset at edge %0d: %s", write ? "write" : "read", address, both ? "APB and core" : "APB",
             offset, aborted ? "dropped by the reset" : error ? "pslverr" : "completed");
  endtask

  // Core reset of minimum length at a chosen clk edge of one write, counted from the setup phase.
  task automatic write_with_core_reset(input logic [11:0] address, input logic [31:0] data, input int offset,
                                       input int bit_index, input int length);
    logic [31:0] read_data;
    logic error;
    int waits;
    logic aborted;
    align_apb();
    if (offset < 0) begin
      fork
        core_reset_pulse(length);
        begin
          repeat (-offset) @(posedge clk);
          @(posedge apb_pclk);
          apb_access(1'b1, address, data, read_data, error, waits, aborted);
        end
      join
    end
    else begin
      fork
        begin
          #0.5;
          repeat (offset) @(posedge clk);
          core_reset_pulse(length);
        end
        apb_access(1'b1, address, data, read_data, error, waits, aborted);
      join
    end
    if (aborted)
      fail($sformatf("write of %03h dropped around a core reset", address));
    outcome_known[bit_index] = 1'b1;
    outcome_done[bit_index] = !aborted && !error;
    $display("write %03h with core reset at clk edge %0d: pslverr %0d", address, offset, error);
  endtask

  task automatic pin_group(input int group, input int bits, input int first);
    logic [63:0] keep;
    logic match;
    keep = '0;
    for (int option = 0; option < (1 << bits); option++) begin
      match = 1'b1;
      for (int i = 0; i < bits; i++)
        if (outcome_known[first + i] && outcome_done[first + i] != option[i])
          match = 1'b0;
      keep[option] = match;
    end
    alive[group] = alive[group] & keep;
  endtask

  // A weight write that reaches the core as a pointwise phase starts waits for its last read, so the
  // time from the search header that starts the phase to pready is 554,880 / P cycles and a short
  // handshake. P is the whole number nearest to that.
  longint pointwise_cycles = 0;

  task automatic measure_write(input logic [11:0] address, input logic [31:0] data, input int unsigned packet);
    logic [31:0] read_data;
    logic error;
    wait (packet_taken[packet]);
    apb_checked(1'b1, address, data, 0, read_data, error);
    pointwise_cycles = cycle - header_cycle[packet];
    $display("weight write issued at the header of packet %0d completed %0d clk cycles later", packet, pointwise_cycles);
  endtask

  task automatic measure_map(input int unsigned first, input int unsigned second, input int unsigned third,
                             input int unsigned fourth);
    longint interval [3];
    int unsigned packets [4];
    longint macs;
    packets = '{first, second, third, fourth};
    for (int i = 0; i < 4; i++)
      if (!packet_taken[packets[i]])
        fail($sformatf("search packet %0d was never taken", packets[i]));
    for (int i = 0; i < 3; i++) begin
      interval[i] = header_cycle[packets[i + 1]] - header_cycle[packets[i]];
      $display("search header %0d to %0d: %0d clk cycles", packets[i], packets[i + 1], interval[i]);
    end
    for (int i = 1; i < int'(frames_done); i++)
      $display("proposal packet %0d starts %0d clk cycles after packet %0d", i,
               frame_first_cycle[i] - frame_first_cycle[i - 1], i - 1);
    macs = pointwise_cycles > 0 ? (554880 + pointwise_cycles / 2) / pointwise_cycles : 0;
    if (macs < 12 || macs > 16 || pointwise_cycles < 554880 / macs || pointwise_cycles > 554880 / macs + 400)
      fail($sformatf("a weight write waited %0d clk cycles for the pointwise phase", pointwise_cycles));
    if (interval[0] != interval[1] || interval[1] != interval[2])
      fail("correlation starts are not evenly spaced in the sustained stream");
    if (macs != 0 && interval[2] != 28900 + 554880 / macs)
      fail($sformatf("map interval %0d clk cycles, the specification gives %0d at P = %0d", interval[2],
                     28900 + 554880 / macs, macs));
    $display("FIGURE map_cycles %0d", interval[2]);
    $display("FIGURE pointwise_macs %0d", macs);
  endtask

  // Each frame of a sweep has the search region of a reference frame, sent to an idle head, so
  // its proposals follow its search header by the reference latency plus any cycles for which the
  // pointwise start waited. A start that waited must take the new bias word, and one that waited
  // at least 4 cycles met a bias reload that was still reading at the last correlation read.
  task automatic check_race(input int unsigned reference_frame, input int unsigned reference_packet,
                            input int unsigned first_group, input int unsigned count,
                            input int unsigned first_frame, input int unsigned first_packet);
    longint reference;
    longint delay;
    int unsigned held;
    reference = frame_first_cycle[reference_frame] - header_cycle[reference_packet];
    held = 0;
    for (int unsigned k = 0; k < count; k++) begin
      delay = frame_first_cycle[first_frame + k] - header_cycle[first_packet + k] - reference;
      $display("bias reload sweep: frame %0d waited %0d clk cycles, outcomes %016h", first_frame + k, delay,
               alive[first_group + k]);
      if (delay < 0 || delay > 24)
        fail($sformatf("frame %0d sent its proposals %0d clk cycles later than the reference frame", first_frame + k, delay));
      else if (delay > 0 && alive[first_group + k] != 64'h2)
        fail($sformatf("frame %0d waited %0d clk cycles for a bias reload and did not use the new bias word",
                       first_frame + k, delay));
      if (delay >= 4)
        held++;
    end
    if (held == 0)
      fail("no weight write of the sweep met the last correlation read of its frame");
  endtask

  task automatic finish_run(input int unsigned frames);
    repeat (200) @(posedge clk);
    if (frames_done != frames || frame_beat != 0)
      fail($sformatf("%0d proposal packets complete and %0d beats of another, %0d expected", frames_done, frame_beat, frames));
    if (packets_finished != packets_queued)
      fail($sformatf("%0d of %0d packets sent", packets_finished, packets_queued));
    for (int group = 0; group < GROUPS; group++)
      if (alive[group] == 0)
        fail($sformatf("no expected outcome left in group %0d", group));
    if (frames_done != 0 && (regions_checked == 0 || correlations_checked == 0))
      fail($sformatf("%0d proposal packets, but %0d search regions and %0d correlations checked in the banks",
                     frames_done, regions_checked, correlations_checked));
    $display("search banks: %0d regions and %0d correlations checked", regions_checked, correlations_checked);
    if (errors == 0) begin
      $display("%s: %0d proposal packets, %0d packets sent, %0d clk cycles", test_name, frames_done, packets_queued, cycle);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  initial begin
    string folder;
    logic [31:0] read_data;
    logic error;
    int tries;
    logic matched;
    logic [31:0] expected;

    for (int i = 0; i < PACKETS; i++) begin
      packet_base[i] = 0;
      packet_count[i] = 0;
      packet_user[i] = '0;
      header_cycle[i] = 0;
      offer_cycle[i] = 0;
      packet_accepted[i] = 0;
      packet_taken[i] = 1'b0;
    end
    for (int i = 0; i < GROUPS; i++)
      alive[i] = '1;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      frame_table[i] = '0;
      frame_first_cycle[i] = 0;
    end
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    timeout_cycles = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    folder = {"tests/cases/", test_name};
    $readmemh("tests/cases/pool.hex", pool);
    $readmemh({folder, "/script.hex"}, script);
    $readmemh({folder, "/expect.hex"}, expect_beats);
    $readmemh({folder, "/frames.hex"}, frame_table);
    if (script[0][127:120] != OP_HEADER || script[0][95:64] != SCRIPT_MAGIC) begin
      $display("BENCH FAIL: %s/script.hex is missing or not a script", folder);
      $finish;
    end
    frames_total = script[0][119:96];
    timeout_cycles = longint'(script[0][63:32]) * 1000;
    $display("%s: %0d proposal packets expected, watchdog at %0d clk cycles, seed %0d, clk period %0.3f ns",
             test_name, frames_total, timeout_cycles, seed, period_ns);

    // both resets from time 0
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    bus_idle();
    repeat (100) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);

    for (step = 1; step < SCRIPT_WORDS; step++) begin
      op = script[step];
      code = op[127:120];
      arg_a = op[119:96];
      arg_b = op[95:64];
      arg_c = op[63:32];
      arg_d = op[31:0];
      case (code)
        OP_END:
          finish_run(frames_total);

        OP_SEND: begin
          packet_base[packets_queued] = arg_a;
          packet_count[packets_queued] = arg_b;
          packet_user[packets_queued] = arg_c[3:0];
          packets_queued++;
        end

        OP_WAIT_SENT:
          wait (packets_finished >= arg_a);

        OP_WAIT_BEATS_IN:
          wait (packet_accepted[arg_a] >= arg_b || packet_now > arg_a);

        OP_WAIT_FRAMES:
          wait (frames_done >= arg_a);

        OP_WAIT_BEATS:
          wait (total_beats >= longint'(arg_a));

        OP_WAIT_CLK:
          repeat (arg_a) @(posedge clk);

        OP_WAIT_PCLK:
          repeat (arg_a) @(posedge apb_pclk);

        OP_WRITE: begin
          apb_checked(1'b1, arg_a[11:0], arg_b, arg_c[1:0], read_data, error);
          if (arg_c[15]) begin
            outcome_known[arg_c[13:8]] = 1'b1;
            outcome_done[arg_c[13:8]] = !error;
          end
        end

        OP_READ: begin
          apb_checked(1'b0, arg_a[11:0], 32'h0, arg_d[1:0], read_data, error);
          if (verbose)
            $display("step %0d at clk cycle %0d: read %03h = %08h pslverr %0d", step, cycle, arg_a[11:0], read_data, error);
          if (!error && (read_data & arg_c) != (arg_b & arg_c))
            fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", arg_a[11:0], read_data, arg_b, arg_c));
        end

        OP_READ_EITHER: begin
          apb_checked(1'b0, arg_a[11:0], 32'h0, 0, read_data, error);
          matched = (read_data & arg_d) == (arg_c & arg_d);
          if (!matched && (read_data & arg_d) != (arg_b & arg_d))
            fail($sformatf("read of %03h gave %08h, expected %08h or %08h under mask %08h",
                           arg_a[11:0], read_data, arg_b, arg_c, arg_d));
          else if (arg_a[18]) begin
            if (outcome_known[arg_a[17:12]] && outcome_done[arg_a[17:12]] != matched)
              fail($sformatf("read of %03h gave %08h: the access was %s, expected %s", arg_a[11:0], read_data,
                             matched ? "done" : "not done", matched ? "not done" : "done"));
            outcome_known[arg_a[17:12]] = 1'b1;
            outcome_done[arg_a[17:12]] = matched;
          end
        end

        OP_READ_COND: begin
          apb_checked(1'b0, arg_a[11:0], 32'h0, 0, read_data, error);
          if (!outcome_known[arg_a[17:12]])
            fail($sformatf("outcome %0d unknown for read of %03h", arg_a[17:12], arg_a[11:0]));
          expected = outcome_done[arg_a[17:12]] ? arg_b : arg_c;
          if ((read_data & arg_d) != (expected & arg_d))
            fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h after a %s access",
                           arg_a[11:0], read_data, expected, arg_d, outcome_done[arg_a[17:12]] ? "completed" : "failed"));
        end

        OP_POLL: begin
          tries = 0;
          forever begin
            apb_checked(1'b0, arg_a[11:0], 32'h0, 2, read_data, error);
            if (!error && (read_data & arg_c) == (arg_b & arg_c))
              break;
            tries++;
            if (tries >= int'(arg_d)) begin
              fail($sformatf("polling %03h for %08h under mask %08h, last read %08h", arg_a[11:0], arg_b, arg_c, read_data));
              break;
            end
          end
        end

        OP_WEIGHTS:
          run_weights(arg_a, arg_b);

        OP_SET_GAPS: begin
          gap_probability = arg_a;
          gap_length = arg_b == 0 ? 1 : arg_b;
        end

        OP_SET_READY: begin
          ready_mode = arg_a;
          ready_value = arg_b;
          ready_left = arg_b;
        end

        OP_STALL:
          stall_until = cycle + longint'(arg_a);

        OP_CORE_ASSERT: begin
          reset_next_frame = arg_b;
          reset_min_done = arg_c;
          flush_request = arg_d[0];
          resume_request = arg_d[1];
          flush_limit = packets_queued;
          reset_coming = 1'b1;
          fork
            core_reset_pulse(arg_a);
          join_none
          #0.2;
        end

        OP_CORE_RELEASE: begin
          wait (core_reset_active == 1'b0);
        end

        OP_APB_RESET: begin
          align_apb();
          apb_reset_pulse(arg_a);
        end

        OP_BOTH_ASSERT: begin
          reset_next_frame = arg_b;
          reset_min_done = 0;
          flush_request = 1'b1;
          flush_limit = packets_queued;
          reset_coming = 1'b1;
          if (next_random() % 2 == 0) begin
            fork
              core_reset_pulse(arg_a);
            join_none
            #(real'(next_random() % (arg_d + 1)) / 1000.0);
            fork
              apb_reset_pulse(arg_c);
            join_none
          end
          else begin
            fork
              apb_reset_pulse(arg_c);
            join_none
            #(real'(next_random() % (arg_d + 1)) / 1000.0);
            fork
              core_reset_pulse(arg_a);
            join_none
          end
          #0.2;
          background_on = 1'b0;
        end

        OP_BOTH_RELEASE: begin
          wait (core_reset_active == 1'b0 && apb_reset_active == 1'b0 && background_running == 1'b0);
        end

        OP_WRITE_ARESET: begin
          reset_next_frame = frames_done;
          reset_min_done = frames_done;
          flush_request = 1'b0;
          access_with_apb_reset(!arg_a[19], arg_a[11:0], arg_b, int'(signed'(arg_c)), arg_a[17:12], arg_a[18], arg_a[20]);
        end

        OP_WRITE_CRESET: begin
          reset_next_frame = frames_done;
          reset_min_done = frames_done;
          flush_request = 1'b0;
          write_with_core_reset(arg_a[11:0], arg_b, int'(signed'(arg_c)), arg_a[17:12], arg_d);
        end

        OP_PIN:
          pin_group(arg_a, arg_c, arg_d);

        OP_MAP:
          measure_map(arg_a, arg_b, arg_c, arg_d);

        OP_RANDOM_WAIT:
          repeat (arg_a + next_random() % (arg_b - arg_a + 1)) @(posedge clk);

        OP_CHECK_HELD:
          if (packet_taken[arg_a])
            fail($sformatf("header of packet %0d taken while the pipeline behind it was full", arg_a));

        OP_CHECK_TAKEN:
          if (!packet_taken[arg_a])
            fail($sformatf("header of packet %0d not taken", arg_a));

        OP_BACKGROUND: begin
          if (arg_a[0]) begin
            background_address = arg_b[11:0];
            background_value = arg_c;
            background_other = arg_d;
            background_on = 1'b1;
            fork
              background_reads();
            join_none
            #0.2;
          end
          else begin
            background_on = 1'b0;
            wait (background_running == 1'b0);
          end
        end

        // None of the cases that hold a header applies, so it is taken when offered, or within a few
        // cycles of the release of a core reset.
        OP_CHECK_PROMPT:
          for (int packet = int'(arg_a); packet <= int'(arg_c); packet++)
            if (!packet_taken[packet] || header_cycle[packet] - (offer_cycle[packet] > release_cycle
                                                               ? offer_cycle[packet] : release_cycle) > longint'(arg_b))
              fail($sformatf("header of packet %0d offered at clk cycle %0d (release %0d) and taken at %0d",
                             packet, offer_cycle[packet], release_cycle, header_cycle[packet]));

        OP_CHECK_OPTION:
          if (!alive[arg_a][arg_b[5:0]])
            fail($sformatf("group %0d matched outcomes %016h, but the timing of the specification gives outcome %0d",
                           arg_a, alive[arg_a], arg_b));

        OP_MEASURE_WRITE:
          measure_write(arg_a[11:0], arg_b, arg_c);

        OP_USER_ALL:
          user_all = arg_a[0];

        OP_CHECK_RACE:
          check_race(arg_a, arg_b, arg_c[31:16], arg_c[15:0], arg_d[31:16], arg_d[15:0]);

        OP_WRITE_WAITING_ARESET:
          waiting_write_with_apb_reset(arg_a[11:0], arg_b, arg_c, arg_a[23:12], arg_d);

        OP_WRITE_CRESET_EITHER: begin
          reset_next_frame = frames_done;
          reset_min_done = frames_done;
          flush_request = 1'b0;
          write_with_core_reset_either(arg_a[11:0], arg_b, int'(signed'(arg_c)), arg_a[17:12], arg_d);
        end

        OP_ACCESS_AFTER_CRESET: begin
          reset_next_frame = frames_done;
          reset_min_done = frames_done;
          flush_request = 1'b0;
          access_after_core_reset(!arg_a[19], arg_a[11:0], arg_b, arg_c, arg_d);
        end

        OP_STALL_ALIGNED:
          stall_aligned(arg_a);

        OP_CHECK_SPLIT:
          check_split(arg_a, arg_b);

        default: begin
          $display("BENCH FAIL: unknown script operation %02h at step %0d", code, step);
          $finish;
        end
      endcase
    end
    $display("BENCH FAIL: script of %s has no end", test_name);
    $finish;
  end

endmodule
