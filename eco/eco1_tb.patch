--- a/tb/rpn_head_tb.sv
+++ b/tb/rpn_head_tb.sv
@@ -458,6 +458,306 @@
     endcase
   end
 
+  // WEIGHT MEMORY BUSY
+  // CORE bit 2 is judged from the ports. A read counts only when its whole window, from the edge
+  // that samples its setup phase to the one that samples apb_pready, lies inside a pointwise phase
+  // that surely runs or clear of every phase and bias load that may run. The rest are only counted:
+  // reads across the start or end of a phase, reads in the first apb_pclk cycles after a core reset,
+  // which may meet its bias load, and reads while HOLD or a full sorter may hold a start.
+  localparam logic [11:0] CTRL_ADDRESS = 12'h010;
+  localparam logic [11:0] CORE_ADDRESS = 12'h014;
+  localparam real    APB_PERIOD_NS = 10.0;
+  localparam longint POINTWISE_MIN = 554880 / 16;
+  localparam longint BIAS_READS    = 11;
+  localparam longint EDGE_MARGIN   = 4;
+  localparam longint NEVER         = 64'h7FFFFFFFFFFFFFFF;
+  localparam int     PHASES        = 512;
+  localparam int     BIAS_LOADS    = 16384;
+  localparam int     CORE_READS    = 8192;
+  localparam int     HOLD_WRITES   = 4096;
+  localparam int     CORE_RESETS   = 1024;
+
+  longint phase_last [PHASES];                      // last read of the correlation before it
+  longint phase_end [PHASES];                       // latest cycle in which it may still read
+  longint phase_packet [PHASES];                    // first cycle of its proposal packet
+  logic   phase_cut [PHASES];
+  int     phase_count = 0;
+  int     phase_unreported = 0;                     // oldest phase whose proposal packet has not begun
+  longint load_first [BIAS_LOADS];
+  longint load_last [BIAS_LOADS];
+  int     load_count = 0;
+  longint load_open = -1;                           // a withdrawn lane 3 write, still to be done
+  longint hold_first [HOLD_WRITES];
+  longint hold_last [HOLD_WRITES];
+  logic   hold_set [HOLD_WRITES];
+  logic   hold_done [HOLD_WRITES];
+  int     hold_count = 0;
+  longint reset_falls [CORE_RESETS];
+  int     reset_count = 0;
+  longint read_first [CORE_READS];
+  longint read_last [CORE_READS];
+  logic   read_busy [CORE_READS];
+  int     read_count = 0;
+  int     reads_failed = 0;
+  longint last_search_read = 0;
+  longint core_reset_fall = 0;
+  logic   packet_open = 1'b0;
+  longint correlation_first = -1;                   // first read of the latest correlation
+  longint access_setup_cycle = 0;                   // clk cycle that holds the setup edge of the last access
+
+  // bias loads
+  // The grant of a lane 3 write comes at least one apb_pclk period before apb_pready, behind the
+  // acknowledge synchronizer. Its bias load is taken to start in the cycle after the grant.
+  function automatic longint bias_end(input longint ready_cycle);
+    return ready_cycle - longint'($floor(APB_PERIOD_NS / period_ns)) + 1 + BIAS_READS + EDGE_MARGIN;
+  endfunction
+
+  function automatic void note_bias_load(input longint first, input longint last);
+    if (load_count >= BIAS_LOADS) begin
+      fail("too many bias loads to follow");
+      return;
+    end
+    load_first[load_count] = first;
+    load_last[load_count] = last;
+    load_count++;
+  endfunction
+
+  // phase bounds
+  function automatic void note_phase(input longint last);
+    if (phase_count >= PHASES) begin
+      fail("too many pointwise phases to follow");
+      return;
+    end
+    phase_last[phase_count] = last;
+    phase_end[phase_count] = NEVER;
+    phase_packet[phase_count] = NEVER;
+    phase_cut[phase_count] = 1'b0;
+    phase_count++;
+
+    // reset right after the last read
+    if (core_reset_fall >= last) begin
+      phase_end[phase_count - 1] = core_reset_fall + 3;
+      phase_cut[phase_count - 1] = 1'b1;
+      phase_unreported = phase_count;
+    end
+  endfunction
+
+  function automatic void note_correlation_start(input longint first);
+    correlation_first = first - 1;
+    if (phase_count != 0 && phase_end[phase_count - 1] > first)
+      phase_end[phase_count - 1] = first;
+  endfunction
+
+  function automatic void note_packet_start(input longint first);
+    if (phase_unreported >= phase_count) begin
+      fail("a proposal packet begins with no correlation before it");
+      return;
+    end
+    if (phase_end[phase_unreported] > first)
+      phase_end[phase_unreported] = first;
+    phase_packet[phase_unreported] = first;
+    phase_unreported++;
+  endfunction
+
+  function automatic void note_core_reset(input longint fall);
+    for (int k = phase_unreported; k < phase_count; k++)
+      if (phase_end[k] > fall + 3) begin
+        phase_end[k] = fall + 3;
+        phase_cut[k] = 1'b1;
+      end
+    phase_unreported = phase_count;
+    if (reset_count < CORE_RESETS) begin
+      reset_falls[reset_count] = fall;
+      reset_count++;
+    end
+    else
+      fail("too many core resets to follow");
+  endfunction
+
+  // resets and proposal packets
+  always @(posedge clk) begin
+    if (!rst_n && core_history[0]) begin
+      core_reset_fall = cycle;
+      note_core_reset(cycle);
+    end
+    if (rst_n && !core_history[0])
+      note_bias_load(core_reset_fall, cycle + 3 + BIAS_READS + EDGE_MARGIN);
+
+    if (core_in_reset)
+      packet_open = 1'b0;
+    else if (core_checks && m_axis_tvalid && !packet_open) begin
+      packet_open = 1'b1;
+      note_packet_start(cycle);
+    end
+    if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
+      packet_open = 1'b0;
+  end
+
+  // accesses
+  function automatic void note_access(input logic write, input logic [11:0] address, input longint first,
+                                      input longint last, input logic [31:0] data, input logic [31:0] read_data,
+                                      input logic error, input logic aborted);
+    logic lane_3;
+    lane_3 = write && address[11] && address[3:2] == 2'd3;
+    // HOLD writes
+    if (write && {address[11:2], 2'b00} == CTRL_ADDRESS) begin
+      if (hold_count < HOLD_WRITES) begin
+        hold_first[hold_count] = first;
+        hold_last[hold_count] = last;
+        hold_set[hold_count] = data[1];
+        hold_done[hold_count] = !aborted && !error;
+        hold_count++;
+      end
+      else
+        fail("too many CTRL writes to follow");
+    end
+    if (aborted) begin
+      if (lane_3 && load_open < 0)
+        load_open = first;
+      return;
+    end
+    if (!write && error && read_data != 0)
+      fail($sformatf("failed read of %03h returned %08h", address, read_data));
+
+    // withdrawn write done
+    if (load_open >= 0 && !nowait_address(address) && !(address[11] && !write)) begin
+      note_bias_load(load_open, bias_end(last));
+      load_open = -1;
+    end
+    if (lane_3)
+      note_bias_load(first, bias_end(last));
+
+    // CORE reads
+    if (!write && {address[11:2], 2'b00} == CORE_ADDRESS) begin
+      if (error)
+        reads_failed++;
+      else if (read_count >= CORE_READS)
+        fail("too many CORE reads to judge");
+      else begin
+        read_first[read_count] = first;
+        read_last[read_count] = last;
+        read_busy[read_count] = read_data[2];
+        read_count++;
+      end
+    end
+  endfunction
+
+  // HOLD may be set if a write of HOLD = 1 began before the moment and no write of HOLD = 0 or core
+  // reset surely came after it.
+  function automatic logic hold_may_be_set(input longint moment);
+    logic maybe;
+    int w;
+    int r;
+    maybe = 1'b0;
+    w = 0;
+    r = 0;
+    while ((w < hold_count && hold_first[w] <= moment) || (r < reset_count && reset_falls[r] <= moment)) begin
+      if (r < reset_count && reset_falls[r] <= moment && (w >= hold_count || reset_falls[r] < hold_first[w])) begin
+        if (reset_falls[r] + 3 < moment)
+          maybe = 1'b0;
+        r++;
+      end
+      else begin
+        if (hold_set[w])
+          maybe = 1'b1;
+        else if (hold_done[w] && hold_last[w] < moment)
+          maybe = 1'b0;
+        w++;
+      end
+    end
+    return maybe;
+  endfunction
+
+  // The start follows the last correlation read when the frame before has left the sorter, no bias
+  // load or lane 3 write may be under way and HOLD is surely clear.
+  function automatic logic prompt_start(input int k);
+    longint last;
+    last = phase_last[k];
+    if (k != 0 && !phase_cut[k - 1] && phase_packet[k - 1] >= last)
+      return 1'b0;
+    if (load_open >= 0 && load_open <= last)
+      return 1'b0;
+    for (int b = 0; b < load_count; b++)
+      if (load_first[b] <= last && load_last[b] >= last - EDGE_MARGIN)
+        return 1'b0;
+    return !hold_may_be_set(last);
+  endfunction
+
+  // judgement
+  function automatic void judge_core_reads();
+    int busy_count;
+    int clear_count;
+    int edge_count;
+    int prompt_count;
+    logic sure;
+    logic maybe;
+    logic prompt [PHASES];
+    longint sure_first [PHASES];
+    longint sure_last [PHASES];
+    busy_count = 0;
+    clear_count = 0;
+    edge_count = 0;
+    prompt_count = 0;
+    // sure spans
+    for (int k = 0; k < phase_count; k++) begin
+      prompt[k] = prompt_start(k);
+      prompt_count += int'(prompt[k]);
+      sure_first[k] = NEVER;
+      sure_last[k] = 0;
+      if (prompt[k]) begin
+        sure_first[k] = phase_last[k] + 1 + EDGE_MARGIN;
+        sure_last[k] = phase_last[k] + POINTWISE_MIN - EDGE_MARGIN;
+        if (phase_cut[k] && phase_end[k] - 3 - EDGE_MARGIN < sure_last[k])
+          sure_last[k] = phase_end[k] - 3 - EDGE_MARGIN;
+      end
+      else if (!phase_cut[k] && phase_end[k] != NEVER) begin
+        sure_first[k] = phase_end[k] - POINTWISE_MIN + 1 + EDGE_MARGIN;
+        sure_last[k] = phase_last[k] + POINTWISE_MIN - EDGE_MARGIN;
+      end
+      if (k >= phase_unreported && !phase_cut[k])
+        fail($sformatf("the correlation whose last read was at clk cycle %0d gave no proposal packet", phase_last[k]));
+    end
+
+    // each read
+    for (int r = 0; r < read_count; r++) begin
+      sure = 1'b0;
+      maybe = load_open >= 0 && read_last[r] >= load_open;
+      for (int k = 0; k < phase_count; k++) begin
+        if (read_last[r] > phase_last[k] - EDGE_MARGIN
+            && (phase_end[k] == NEVER || read_first[r] <= phase_end[k] + EDGE_MARGIN))
+          maybe = 1'b1;
+        if (read_first[r] >= sure_first[k] && read_last[r] <= sure_last[k])
+          sure = 1'b1;
+      end
+      for (int k = 0; k < load_count; k++)
+        if (read_last[r] >= load_first[k] && read_first[r] <= load_last[k])
+          maybe = 1'b1;
+
+      if (sure) begin
+        busy_count++;
+        if (!read_busy[r])
+          fail($sformatf("CORE read taken in clk cycles %0d to %0d, inside a pointwise phase, shows bit 2 = 0",
+                         read_first[r], read_last[r]));
+      end
+      else if (!maybe) begin
+        clear_count++;
+        if (read_busy[r])
+          fail($sformatf("CORE read taken in clk cycles %0d to %0d, with no phase or bias load, shows bit 2 = 1",
+                         read_first[r], read_last[r]));
+      end
+      else begin
+        edge_count++;
+        if (verbose)
+          $display("CORE read in clk cycles %0d to %0d at an edge: bit 2 = %0d", read_first[r], read_last[r],
+                   read_busy[r]);
+      end
+    end
+    $display("CORE bit 2: %0d reads inside a pointwise phase, %0d clear of the weight memory, %0d at an edge, %0d failed",
+             busy_count, clear_count, edge_count, reads_failed);
+    $display("pointwise phases: %0d, %0d of them started in the cycle after their correlation", phase_count,
+             prompt_count);
+  endfunction
+
   // SEARCH BANKS
   // Search word a, beat a of a search packet, is held in bank a[2:0] at row a[10:3], so every
   // packet writes all eight banks and every correlation reads all eight. The banks are found by
@@ -579,6 +879,14 @@
         burst_reads[b] += count;
         step_reads += count;
       end
+      if (step_reads != 0) begin
+        if (burst_length == 0)
+          note_correlation_start(cycle);
+        last_search_read = cycle;
+      end
+      else if (burst_length == CORR_READS)
+        note_phase(last_search_read);
+
       if (!core_checks || core_near_reset)
         burst_cut = 1'b1;
       else if (step_reads > 1)
@@ -642,6 +950,7 @@
                             output logic [31:0] read_data, output logic error, output int waits,
                             output logic aborted);
     int reset_edges;
+    longint setup_cycle;
     aborted = 1'b0;
     read_data = '0;
     error = 1'b0;
@@ -654,6 +963,8 @@
     apb_paddr = address;
     apb_pwdata = data;
     @(posedge apb_pclk);
+    setup_cycle = cycle;
+    access_setup_cycle = cycle;
     if (!apb_presetn)
       reset_edges++;
     #1;
@@ -678,6 +989,7 @@
         break;
       end
     end
+    note_access(write, address, setup_cycle, cycle, data, read_data, error, aborted);
     #1;
     bus_idle();
   endtask
@@ -897,6 +1209,538 @@
                      first, first + count - 1, done, count));
   endtask
 
+  // WEIGHT UPDATE
+  localparam int TEMPLATE_BEATS = 109;
+  localparam int POLL_LIMIT     = 4000;
+
+  int unsigned weight_base [8];                      // pool address of each weight set that the script loads
+  int          weight_sets = 0;
+  int          poll_reads = 0;
+  int          poll_busy = 0;
+  int          poll_failed = 0;
+  int          poll_lost = 0;
+  int          longest_poll = 0;
+  int          longest_write = 0;                    // apb_pclk cycles from the start of the access phase
+  int          longest_lane_3 = 0;
+  int          bounded_writes = 0;
+
+  function automatic int update_bound();
+    return 4 + int'($ceil(15.0 * period_ns / APB_PERIOD_NS));
+  endfunction
+
+  // access helpers
+  task automatic timed_access(input logic write, input logic [11:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data, output logic error, output int cycles);
+    int waits;
+    logic aborted;
+    align_apb();
+    apb_access(write, address, data, read_data, error, waits, aborted);
+    if (aborted)
+      fail($sformatf("access to %03h dropped", address));
+    cycles = waits + 1;
+  endtask
+
+  task automatic write_hold();
+    logic [31:0] read_data;
+    logic error;
+    int cycles;
+    timed_access(1'b1, CTRL_ADDRESS, 32'h2, read_data, error, cycles);
+  endtask
+
+  // step 2, where HOLD = 0 shows a core reset
+  task automatic poll_core();
+    logic [31:0] read_data;
+    logic error;
+    int cycles;
+    poll_reads = 0;
+    poll_busy = 0;
+    poll_failed = 0;
+    poll_lost = 0;
+    forever begin
+      timed_access(1'b0, CORE_ADDRESS, 32'h0, read_data, error, cycles);
+      poll_reads++;
+      if (error)
+        poll_failed++;
+      else if (!read_data[1]) begin
+        poll_lost++;
+        write_hold();
+      end
+      else if (read_data[2])
+        poll_busy++;
+      else
+        break;
+      if (poll_reads >= POLL_LIMIT) begin
+        fail($sformatf("CORE still busy after %0d reads", poll_reads));
+        break;
+      end
+    end
+    if (poll_reads > longest_poll)
+      longest_poll = poll_reads;
+    $display("clk cycle %0d: poll of CORE ended after %0d reads, %0d busy, %0d failed, %0d with HOLD lost",
+             cycle, poll_reads, poll_busy, poll_failed, poll_lost);
+  endtask
+
+  // step 3
+  task automatic write_weight_set(input int unsigned base, input logic [31:0] flip, input logic bounded);
+    logic [31:0] read_data;
+    logic error;
+    int cycles;
+    for (int word = 0; word < 128; word++)
+      for (int lane = 0; lane < 4; lane++) begin
+        timed_access(1'b1, 12'(12'h800 + 16 * word + 4 * lane), pool[base + word][32 * lane +: 32] ^ flip,
+                     read_data, error, cycles);
+        if (error)
+          fail($sformatf("weight word %0d lane %0d failed", word, lane));
+        if (bounded) begin
+          bounded_writes++;
+          if (cycles > longest_write)
+            longest_write = cycles;
+          if (lane == 3 && cycles > longest_lane_3)
+            longest_lane_3 = cycles;
+          if (cycles > update_bound())
+            fail($sformatf("weight word %0d lane %0d took %0d apb_pclk cycles after the poll, bound %0d", word, lane,
+                           cycles, update_bound()));
+        end
+      end
+  endtask
+
+  // steps 4 and 5
+  task automatic close_update();
+    logic [31:0] read_data;
+    logic error;
+    int cycles;
+    timed_access(1'b0, CORE_ADDRESS, 32'h0, read_data, error, cycles);
+    if (error || read_data[2:1] != 2'b01)
+      fail($sformatf("CORE after the weight words reads %08h pslverr %0d, expected HOLD and no reader under HOLD",
+                     read_data, error));
+    timed_access(1'b1, CTRL_ADDRESS, 32'h1, read_data, error, cycles);
+    if (error)
+      fail("commit of the weight update failed");
+  endtask
+
+  task automatic idle_reads(input int count);
+    logic [31:0] read_data;
+    logic error;
+    int cycles;
+    repeat (count) begin
+      timed_access(1'b0, CORE_ADDRESS, 32'h0, read_data, error, cycles);
+      if (error)
+        fail("CORE read failed with no core reset");
+    end
+  endtask
+
+  // packets and frames of the script
+  task automatic resend(input int unsigned packet, input logic [3:0] user, input int unsigned count);
+    if (packet >= packets_queued || packet_user[packet] != user || packet_count[packet] != count)
+      fail($sformatf("packet %0d of the script is not the one to send again (tuser %h, %0d beats)", packet, user, count));
+    packet_base[packets_queued] = packet_base[packet];
+    packet_count[packets_queued] = packet_count[packet];
+    packet_user[packets_queued] = packet_user[packet];
+    packets_queued++;
+  endtask
+
+  function automatic void expect_again(input int unsigned frame);
+    if (frame_table[frame][55:48] != 1)
+      fail($sformatf("frame %0d of the script has more than one outcome", frame));
+    frame_table[frames_total] = frame_table[frame];
+    frames_total++;
+  endfunction
+
+  task automatic wait_pointwise(input int phases_seen);
+    wait (phase_count > phases_seen);
+    repeat (2000) @(posedge clk);
+  endtask
+
+  task automatic core_reset_now();
+    reset_next_frame = frames_done;
+    reset_min_done = frames_done;
+    flush_request = 1'b0;
+    resume_request = 1'b0;
+    reset_coming = 1'b1;
+    core_reset_pulse(64);
+  endtask
+
+  // An update opened in a pointwise phase, so that the poll waits it out.
+  task automatic update_in_phase_part();
+    int phases_seen;
+    if (weight_sets < 2) begin
+      fail("the script loads fewer than two weight sets");
+      return;
+    end
+    timeout_cycles = cycle + 600000;
+
+    // frame 0, first weight set
+    phases_seen = phase_count;
+    resend(0, 4'h8, TEMPLATE_BEATS);
+    resend(2, 4'h0, SEARCH_BEATS);
+    expect_again(0);
+    wait_pointwise(phases_seen);
+
+    // frame 11, second weight set
+    resend(13, 4'hC, TEMPLATE_BEATS);
+    resend(14, 4'h4, SEARCH_BEATS);
+    expect_again(11);
+
+    // update
+    write_hold();
+    poll_core();
+    if (poll_busy < 100)
+      fail($sformatf("the poll saw the pointwise phase in only %0d reads", poll_busy));
+    write_weight_set(weight_base[1], 32'h0, 1'b1);
+    close_update();
+
+    // idle
+    wait (frames_done >= frames_total);
+    repeat (2000) @(posedge clk);
+    idle_reads(4);
+    $display("weight update after a poll of %0d reads: %0d accesses, longest %0d apb_pclk cycles, lane 3 %0d, bound %0d",
+             longest_poll, bounded_writes, longest_write, longest_lane_3, update_bound());
+  endtask
+
+  // The weight words start 10,000 cycles into the correlation of the frame sent after the reset, so
+  // that its pointwise phase would start among them if HOLD had not been written again.
+  task automatic held_update(input int unsigned search, input int phases_seen);
+    wait (packet_taken[search]);
+    repeat (SEARCH_BEATS + 10000) @(posedge clk);
+    write_weight_set(weight_base[0], 32'h0, 1'b1);
+    if (phase_count <= phases_seen)
+      fail("the correlation of the held frame had not ended when the weight words were written");
+    close_update();
+    wait (frames_done >= frames_total);
+  endtask
+
+  // Core resets in two updates. Each starts with the inverted set in the memory, so a mix would show.
+  task automatic update_reset_part();
+    int phases_seen;
+    int unsigned search;
+    timeout_cycles = cycle + 900000;
+
+    // core reset between HOLD and the poll
+    write_weight_set(weight_base[0], 32'hFFFFFFFF, 1'b0);
+    write_hold();
+    core_reset_now();
+
+    // frame 0, template 2 on target 0
+    phases_seen = phase_count;
+    search = packets_queued + 1;
+    resend(4, 4'h8, TEMPLATE_BEATS);
+    resend(5, 4'h0, SEARCH_BEATS);
+    expect_again(0);
+    poll_core();
+    if (poll_lost == 0)
+      fail("no poll read after the core reset showed HOLD = 0");
+    held_update(search, phases_seen);
+
+    // core reset in the poll, held by a frame that the reset clears
+    write_weight_set(weight_base[0], 32'hFFFFFFFF, 1'b0);
+    phases_seen = phase_count;
+    resend(5, 4'h0, SEARCH_BEATS);
+    wait_pointwise(phases_seen);
+    write_hold();
+    fork
+      begin
+        repeat (60) @(posedge apb_pclk);
+        core_reset_now();
+        phases_seen = phase_count;
+        search = packets_queued + 1;
+        resend(4, 4'h8, TEMPLATE_BEATS);
+        resend(5, 4'h0, SEARCH_BEATS);
+        expect_again(0);
+      end
+      poll_core();
+    join
+    if (poll_failed == 0 || poll_lost == 0)
+      fail($sformatf("the core reset in the poll gave %0d failed reads and %0d with HOLD lost", poll_failed, poll_lost));
+    held_update(search, phases_seen);
+
+    // idle
+    repeat (2000) @(posedge clk);
+    idle_reads(4);
+    $display("weight updates across core resets, polls up to %0d reads: %0d accesses, longest %0d apb_pclk cycles, lane 3 %0d, bound %0d",
+             longest_poll, bounded_writes, longest_write, longest_lane_3, update_bound());
+  endtask
+
+  // A lane 3 write waits for a pointwise phase and an APB reset withdraws it. The CORE read made next
+  // waits for that write, so it is taken in the bias load that the write arms, after the phase.
+  task automatic withdrawn_write_part();
+    logic [31:0] read_data;
+    logic error;
+    int waits;
+    int cycles;
+    logic aborted;
+    int phases_seen;
+    int word;
+    longint earliest_end;
+    timeout_cycles = cycle + 600000;
+
+    // frame 0 on the restored set
+    write_weight_set(weight_base[0], 32'h0, 1'b0);
+    phases_seen = phase_count;
+    resend(0, 4'h9, TEMPLATE_BEATS);
+    resend(2, 4'h1, SEARCH_BEATS);
+    expect_again(0);
+    wait_pointwise(phases_seen);
+
+    // withdrawn write of an unchanged word
+    word = 64;
+    for (int lane = 0; lane < 3; lane++)
+      timed_access(1'b1, 12'(12'h800 + 16 * word + 4 * lane), pool[weight_base[0] + word][32 * lane +: 32],
+                   read_data, error, cycles);
+    align_apb();
+    fork
+      apb_access(1'b1, 12'(12'h800 + 16 * word + 12), pool[weight_base[0] + word][127:96], read_data, error, waits,
+                 aborted);
+      begin
+        repeat (8) @(posedge apb_pclk);
+        apb_reset_pulse(4);
+      end
+    join
+    if (!aborted)
+      fail("a lane 3 write completed inside a pointwise phase");
+
+    // read behind it
+    timed_access(1'b0, CORE_ADDRESS, 32'h0, read_data, error, cycles);
+    earliest_end = phase_last[phases_seen] + POINTWISE_MIN;
+    $display("CORE read behind the withdrawn weight write: %08h pslverr %0d, done %0d clk cycles after the earliest end of the phase",
+             read_data, error, cycle - earliest_end);
+    if (error || read_data[2:1] != 2'b10)
+      fail($sformatf("CORE read behind a withdrawn weight write gave %08h pslverr %0d, bit 2 should show its bias load",
+                     read_data, error));
+    if (cycle < earliest_end)
+      fail("the CORE read behind a withdrawn weight write completed before the phase could end");
+
+    // idle
+    repeat (200) @(posedge clk);
+    idle_reads(2);
+    wait (frames_done >= frames_total);
+    repeat (2000) @(posedge clk);
+    idle_reads(2);
+  endtask
+
+  // POINTWISE START READS
+  // CORE reads aimed at the first cycle of a pointwise phase, where bit 2 must read 1, and at the
+  // cycle before it, in which the start is decided and bit 2 must read 0. The request rises at the
+  // apb_pclk edge that samples the setup phase and the core captures it after its two synchronizer
+  // stages, so bit 2 shows the third clk cycle after the one that holds that edge. The phase begins
+  // with the first read of the plane banks, which the weight memory reads in the same cycle.
+  localparam int     START_TRIALS  = 5;
+  localparam longint APB_PERIOD_PS = 10000;
+  localparam int     PLANE_GAP     = 16;
+
+  int          plane_trace [8];
+  int          plane_banks = 0;
+  int unsigned plane_reads_seen = 0;
+  int          plane_idle = PLANE_GAP;
+  int          plane_phases = 0;
+  longint      plane_first = -1;                     // first cycle of the latest pointwise phase
+  int          start_reads_first = 0;
+  int          start_reads_decided = 0;
+
+  function automatic logic plane_path(input string path);
+    for (int i = 0; i + 8 < path.len(); i++)
+      if (path.substr(i, i + 7) == "g_plane[")
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  initial begin
+    #1;
+    for (int i = 0; i < fakeram_256x128_trace::enrolled && i < fakeram_256x128_trace::INSTANCES; i++)
+      if (plane_banks < 8 && plane_path(fakeram_256x128_trace::path[i])) begin
+        plane_trace[plane_banks] = i;
+        plane_banks++;
+      end
+  end
+
+  // A phase reads the plane in every cycle at P = 16, so a read after a long gap begins one.
+  always @(negedge clk) begin
+    int unsigned total;
+    total = 0;
+    for (int b = 0; b < plane_banks; b++)
+      total += fakeram_256x128_trace::reads[plane_trace[b]];
+    if (total != plane_reads_seen) begin
+      if (plane_idle >= PLANE_GAP) begin
+        plane_first = cycle - 1;
+        plane_phases++;
+      end
+      plane_idle = 0;
+    end
+    else if (plane_idle < PLANE_GAP)
+      plane_idle++;
+    plane_reads_seen = total;
+  end
+
+  // EDGE TIMES
+  // Both clocks are exact, so edge times in ps follow from their first edges. $realtime is not
+  // used, because it reads whole ns here.
+  longint apb_edges = 0;
+
+  always @(posedge apb_pclk)
+    apb_edges++;
+
+  function automatic longint period_ps();
+    return longint'($rtoi(clk_low * 1000.0 + 0.5)) + longint'($rtoi(clk_high * 1000.0 + 0.5));
+  endfunction
+
+  // start of clk cycle target, which the target-th rising edge begins
+  function automatic longint cycle_start_ps(input longint target);
+    return longint'($rtoi(clk_low * 1000.0 + 0.5)) + (target - 1) * period_ps();
+  endfunction
+
+  function automatic longint apb_first_ps();
+    return longint'($rtoi((apb_phase + 5.0) * 1000.0 + 0.5));
+  endfunction
+
+  // first apb_pclk edge at or after the start of clk cycle target
+  function automatic longint apb_edge_from(input longint target);
+    longint offset;
+    offset = cycle_start_ps(target) - apb_first_ps();
+    return apb_first_ps() + ((offset + APB_PERIOD_PS - 1) / APB_PERIOD_PS) * APB_PERIOD_PS;
+  endfunction
+
+  // clk cycle that holds an edge, and the edge's place in it as a fraction of the period
+  function automatic longint cycle_of(input longint edge_ps, output real residue);
+    longint offset;
+    offset = edge_ps - cycle_start_ps(1);
+    residue = real'(offset % period_ps()) / real'(period_ps());
+    return 1 + offset / period_ps();
+  endfunction
+
+  // Trial 0 measures the delay from the stream's release to the phase start, which is fixed after a
+  // core reset. Trials 1 to 3 release the stream so that an apb_pclk edge falls early, midway or late
+  // in the clk cycle that samples the first cycle of the phase, and trial 4 aims at the decision.
+  task automatic start_read_trial(input int trial, inout longint start_delay);
+    longint stream_start;
+    longint setup;
+    longint sampled;
+    longint edge_ps;
+    longint phase_first;
+    longint edges_before;
+    real    residue;
+    real    lowest;
+    real    highest;
+    int     offset;
+    int     phases_seen;
+    logic [31:0] read_data;
+    logic   error;
+    int     waits;
+    logic   aborted;
+    logic   expected;
+    string  place;
+
+    offset = trial == 4 ? -1 : 0;
+    lowest = trial == 1 ? 0.05 : trial == 3 ? 0.65 : 0.35;
+    highest = trial == 1 ? 0.35 : trial == 3 ? 0.95 : 0.65;
+
+    // A core reset cuts the phase of the trial before and gives each trial the same start.
+    core_reset_now();
+    repeat (100) @(posedge clk);
+    @(negedge clk);
+    stream_start = cycle + 100;
+    edge_ps = -1;
+    if (trial != 0)
+      for (longint candidate = cycle + 100; candidate < cycle + 1100 && edge_ps < 0; candidate++) begin
+        edge_ps = apb_edge_from(candidate + start_delay + offset - 3);
+        setup = cycle_of(edge_ps, residue);
+        if (setup == candidate + start_delay + offset - 3 && residue >= lowest && residue < highest)
+          stream_start = candidate;
+        else
+          edge_ps = -1;
+      end
+    if (trial != 0 && edge_ps < 0) begin
+      fail($sformatf("pointwise start read %0d: no stream release puts an apb_pclk edge at %.2f to %.2f of the cycle",
+                     trial, lowest, highest));
+      return;
+    end
+
+    // frame on target 4
+    phases_seen = plane_phases;
+    stall_until = stream_start;
+    resend(13, 4'hC, TEMPLATE_BEATS);
+    resend(14, 4'h4, SEARCH_BEATS);
+
+    // Trial 0 reads at the first clear edge that samples the predicted first cycle or later.
+    if (trial == 0) begin
+      wait (correlation_first >= stream_start);
+      @(negedge clk);
+      edge_ps = apb_edge_from(correlation_first + CORR_READS - 3);
+      setup = cycle_of(edge_ps, residue);
+      while (residue < 0.05 || residue >= 0.95) begin
+        edge_ps += APB_PERIOD_PS;
+        setup = cycle_of(edge_ps, residue);
+      end
+    end
+
+    // read, set up at the edge before
+    edges_before = (edge_ps - apb_first_ps()) / APB_PERIOD_PS;
+    wait (apb_edges == edges_before);
+    apb_access(1'b0, CORE_ADDRESS, 32'h0, read_data, error, waits, aborted);
+    if (access_setup_cycle != setup)
+      fail($sformatf("pointwise start read %0d: setup edge in clk cycle %0d, %0d from the edge times", trial,
+                     access_setup_cycle, setup));
+    sampled = access_setup_cycle + 3;
+    wait (plane_phases > phases_seen);
+    phase_first = plane_first;
+
+    // judgement
+    if (trial == 0)
+      start_delay = phase_first - stream_start;
+    else if (sampled != phase_first + offset)
+      fail($sformatf("pointwise start read %0d: sampled clk cycle %0d, aimed at %0d, the phase began in %0d", trial,
+                     sampled, phase_first + offset, phase_first));
+    if (aborted || error) begin
+      fail($sformatf("pointwise start read %0d failed", trial));
+      return;
+    end
+    expected = sampled >= phase_first;
+    if (sampled == phase_first)
+      place = "the first cycle of the pointwise phase";
+    else if (sampled + 1 == phase_first)
+      place = "the cycle in which the pointwise start is decided";
+    else
+      place = $sformatf("%0d cycles from the first cycle of the pointwise phase", sampled - phase_first);
+    if (read_data[2] != expected)
+      fail($sformatf("pointwise start read %0d: CORE read sampled in clk cycle %0d, %s, shows bit 2 = %0d (setup edge at %.2f of its clk cycle)",
+                     trial, sampled, place, read_data[2], residue));
+    start_reads_first += int'(sampled == phase_first);
+    start_reads_decided += int'(sampled + 1 == phase_first);
+    $display("pointwise start read %0d: setup edge at %.2f of clk cycle %0d, sampled %0d cycles from the phase start, bit 2 = %0d",
+             trial, residue, access_setup_cycle, sampled - phase_first, read_data[2]);
+  endtask
+
+  task automatic start_read_part();
+    longint start_delay;
+    if (plane_banks == 0) begin
+      fail("no trace of the plane banks");
+      return;
+    end
+    timeout_cycles = cycle + START_TRIALS * 40000;
+    gap_probability = 0;
+    start_delay = 0;
+    for (int trial = 0; trial < START_TRIALS; trial++)
+      start_read_trial(trial, start_delay);
+
+    // cut the last phase
+    core_reset_now();
+    repeat (200) @(posedge clk);
+    $display("pointwise start reads: %0d in the first cycle of a phase, %0d in the cycle of its decision, phase start %0d clk cycles after the stream",
+             start_reads_first, start_reads_decided, start_delay);
+    if (start_reads_first < 3 || start_reads_decided < 1)
+      fail("pointwise start reads missed the first cycle of the phase or its decision");
+  endtask
+
+  // parts by run
+  task automatic release_parts();
+    if (test_name == "workload") begin
+      update_in_phase_part();
+      start_read_part();
+    end
+    else if (test_name == "core_reset")
+      update_reset_part();
+    else if (test_name == "apb_reset")
+      withdrawn_write_part();
+  endtask
+
   // WATCHDOG
   always @(posedge clk)
     if (timeout_cycles > 0 && cycle > timeout_cycles) begin
@@ -1096,8 +1940,14 @@
       fail("no weight write of the sweep met the last correlation read of its frame");
   endtask
 
+  // The script's values of CORE predate bit 2, which is judged against the phases instead.
+  function automatic logic [31:0] script_mask(input logic [11:0] address, input logic [31:0] mask);
+    return {address[11:2], 2'b00} == CORE_ADDRESS ? mask & ~32'h4 : mask;
+  endfunction
+
   task automatic finish_run(input int unsigned frames);
     repeat (200) @(posedge clk);
+    judge_core_reads();
     if (frames_done != frames || frame_beat != 0)
       fail($sformatf("%0d proposal packets complete and %0d beats of another, %0d expected", frames_done, frame_beat, frames));
     if (packets_finished != packets_queued)
@@ -1125,6 +1975,7 @@
     int tries;
     logic matched;
     logic [31:0] expected;
+    logic [31:0] mask;
 
     for (int i = 0; i < PACKETS; i++) begin
       packet_base[i] = 0;
@@ -1184,8 +2035,10 @@
       arg_c = op[63:32];
       arg_d = op[31:0];
       case (code)
-        OP_END:
+        OP_END: begin
+          release_parts();
           finish_run(frames_total);
+        end
 
         OP_SEND: begin
           packet_base[packets_queued] = arg_a;
@@ -1224,16 +2077,18 @@
           apb_checked(1'b0, arg_a[11:0], 32'h0, arg_d[1:0], read_data, error);
           if (verbose)
             $display("step %0d at clk cycle %0d: read %03h = %08h pslverr %0d", step, cycle, arg_a[11:0], read_data, error);
-          if (!error && (read_data & arg_c) != (arg_b & arg_c))
-            fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", arg_a[11:0], read_data, arg_b, arg_c));
+          mask = script_mask(arg_a[11:0], arg_c);
+          if (!error && (read_data & mask) != (arg_b & mask))
+            fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", arg_a[11:0], read_data, arg_b, mask));
         end
 
         OP_READ_EITHER: begin
           apb_checked(1'b0, arg_a[11:0], 32'h0, 0, read_data, error);
-          matched = (read_data & arg_d) == (arg_c & arg_d);
-          if (!matched && (read_data & arg_d) != (arg_b & arg_d))
+          mask = script_mask(arg_a[11:0], arg_d);
+          matched = (read_data & mask) == (arg_c & mask);
+          if (!matched && (read_data & mask) != (arg_b & mask))
             fail($sformatf("read of %03h gave %08h, expected %08h or %08h under mask %08h",
-                           arg_a[11:0], read_data, arg_b, arg_c, arg_d));
+                           arg_a[11:0], read_data, arg_b, arg_c, mask));
           else if (arg_a[18]) begin
             if (outcome_known[arg_a[17:12]] && outcome_done[arg_a[17:12]] != matched)
               fail($sformatf("read of %03h gave %08h: the access was %s, expected %s", arg_a[11:0], read_data,
@@ -1248,16 +2103,18 @@
           if (!outcome_known[arg_a[17:12]])
             fail($sformatf("outcome %0d unknown for read of %03h", arg_a[17:12], arg_a[11:0]));
           expected = outcome_done[arg_a[17:12]] ? arg_b : arg_c;
-          if ((read_data & arg_d) != (expected & arg_d))
+          mask = script_mask(arg_a[11:0], arg_d);
+          if ((read_data & mask) != (expected & mask))
             fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h after a %s access",
-                           arg_a[11:0], read_data, expected, arg_d, outcome_done[arg_a[17:12]] ? "completed" : "failed"));
+                           arg_a[11:0], read_data, expected, mask, outcome_done[arg_a[17:12]] ? "completed" : "failed"));
         end
 
         OP_POLL: begin
           tries = 0;
           forever begin
             apb_checked(1'b0, arg_a[11:0], 32'h0, 2, read_data, error);
-            if (!error && (read_data & arg_c) == (arg_b & arg_c))
+            mask = script_mask(arg_a[11:0], arg_c);
+            if (!error && (read_data & mask) == (arg_b & mask))
               break;
             tries++;
             if (tries >= int'(arg_d)) begin
@@ -1267,8 +2124,13 @@
           end
         end
 
-        OP_WEIGHTS:
+        OP_WEIGHTS: begin
+          if (weight_sets < 8) begin
+            weight_base[weight_sets] = arg_a;
+            weight_sets++;
+          end
           run_weights(arg_a, arg_b);
+        end
 
         OP_SET_GAPS: begin
           gap_probability = arg_a;
