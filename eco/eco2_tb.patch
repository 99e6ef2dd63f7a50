--- a/tb/rpn_head_tb.sv
+++ b/tb/rpn_head_tb.sv
@@ -1741,6 +1741,371 @@
       withdrawn_write_part();
   endtask
 
+  // RESET STATUS
+  // STATUS bit 0 is judged from the port times. A read spans one apb_pclk period before its setup
+  // edge to its ready edge. It must show 1 when that span begins three periods after the core domain
+  // entered reset and ends before it leaves, and 0 when it begins three periods after the core left.
+  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
+  localparam logic [11:0] STRIDE_ADDRESS = 12'h020;
+  localparam longint STATUS_LAG_PS = 3 * APB_PERIOD_PS;
+  localparam int     POWER_TRIALS  = 24;
+  localparam int     GAP_BINS      = 32;             // for each rst_n lag
+  localparam int     INSIDE_TRIALS = 6;
+  localparam int     INSIDE_LENGTH = 400;
+  localparam int     ALONE_TRIALS  = 4;
+  localparam int     STATUS_POLLS  = 100;
+
+  longint     core_enter_ps = 0;                     // second clk edge after rst_n falls
+  longint     core_leave_ps = NEVER;                 // second clk edge after rst_n rises
+  logic [7:0] stride_value = 8'h40;
+  int         status_reads = 0;
+  int         status_ones = 0;
+  int         status_zeros = 0;
+  int         first_ones = 0;
+  int         window_writes [2] = '{0, 0};           // setup phase 0.3 to 0.6 ns after the core left reset
+
+  // core reset times
+  always @(negedge rst_n) begin
+    core_enter_ps = cycle_start_ps(cycle + 2);
+    core_leave_ps = NEVER;
+  end
+
+  always @(posedge rst_n)
+    core_leave_ps = cycle_start_ps(cycle + 2);
+
+  // edge times
+  function automatic longint apb_edge_ps(input longint index);
+    return apb_first_ps() + (index - 1) * APB_PERIOD_PS;
+  endfunction
+
+  function automatic longint apb_index_after(input longint moment_ps);
+    if (moment_ps < apb_first_ps())
+      return 1;
+    return (moment_ps - apb_first_ps()) / APB_PERIOD_PS + 2;
+  endfunction
+
+  // 1 or 0 where the value is fixed, 2 where it may be either
+  function automatic int status_expected(input longint setup_ps, input longint ready_ps);
+    if (setup_ps - APB_PERIOD_PS >= core_enter_ps + STATUS_LAG_PS && ready_ps <= core_leave_ps)
+      return 1;
+    if (core_leave_ps != NEVER && setup_ps - APB_PERIOD_PS >= core_leave_ps + STATUS_LAG_PS)
+      return 0;
+    return 2;
+  endfunction
+
+  function automatic string core_state(input longint moment_ps);
+    if (core_leave_ps == NEVER || moment_ps < core_leave_ps)
+      return $sformatf("in reset for %.1f apb_pclk cycles", real'(moment_ps - core_enter_ps) / real'(APB_PERIOD_PS));
+    return $sformatf("out of reset for %.1f apb_pclk cycles", real'(moment_ps - core_leave_ps) / real'(APB_PERIOD_PS));
+  endfunction
+
+  // reset drivers
+  // rst_n falls lag clk cycles from now, in this cycle for a lag of 0, and stays low for length edges.
+  task automatic core_reset_from_now(input int length, input int lag);
+    core_reset_active = 1'b1;
+    if (lag != 0) begin
+      repeat (lag) @(posedge clk);
+      #0.1;
+    end
+    rst_n = 1'b0;
+    repeat (length) @(posedge clk);
+    #0.1;
+    rst_n = 1'b1;
+    core_reset_active = 1'b0;
+  endtask
+
+  // apb_presetn falls now, at any phase of apb_pclk, and rises exactly length periods later, so
+  // that length edges sample it low. The task returns at the second edge after the rise.
+  task automatic apb_reset_from_now(input int length);
+    apb_reset_active = 1'b1;
+    apb_presetn = 1'b0;
+    #(real'(length) * APB_PERIOD_NS);
+    apb_presetn = 1'b1;
+    repeat (2) @(posedge apb_pclk);
+    apb_reset_active = 1'b0;
+  endtask
+
+  // accesses
+  task automatic status_read(input string label, input int index, output logic value, output int expected);
+    logic [31:0] read_data;
+    logic error;
+    int waits;
+    logic aborted;
+    longint setup_ps;
+    longint ready_ps;
+    apb_access(1'b0, STATUS_ADDRESS, 32'h0, read_data, error, waits, aborted);
+    ready_ps = apb_edge_ps(apb_edges);
+    setup_ps = ready_ps - longint'(waits + 1) * APB_PERIOD_PS;
+    expected = status_expected(setup_ps, ready_ps);
+    value = read_data[0];
+    status_reads++;
+    status_ones += int'(expected == 1);
+    status_zeros += int'(expected == 0);
+    if (aborted || error || waits != 0)
+      fail($sformatf("%s: STATUS read %0d %s with pslverr %0d after %0d wait states", label, index,
+                     aborted ? "dropped" : "answered", error, waits));
+    else if (expected != 2 && value != expected[0])
+      fail($sformatf("%s: STATUS read %0d returned %08h with the core domain %s at its setup edge, bit 0 should be %0d",
+                     label, index, read_data, core_state(setup_ps), expected));
+  endtask
+
+  // A write reported as failed must have left STRIDE as it was.
+  task automatic stride_write(input string label, output logic write_error, output int write_waits);
+    logic [31:0] read_data;
+    logic error;
+    int waits;
+    logic aborted;
+    logic write_aborted;
+    stride_value = stride_value == 8'hFF ? 8'h40 : stride_value + 8'd1;
+    apb_access(1'b1, STRIDE_ADDRESS, {24'd0, stride_value}, read_data, write_error, write_waits, write_aborted);
+    align_apb();
+    apb_access(1'b0, STRIDE_ADDRESS, 32'h0, read_data, error, waits, aborted);
+    if (write_aborted || aborted)
+      fail($sformatf("%s: STRIDE write or its readback dropped", label));
+    else if (error)
+      fail($sformatf("%s: STRIDE read after the write failed with pslverr = 1", label));
+    else if (write_error && read_data[7:0] == stride_value)
+      fail($sformatf("%s: STRIDE write of %02h ended with pslverr = 1 after %0d wait states, but took effect: STRIDE reads %08h",
+                     label, stride_value, write_waits, read_data));
+    else if (write_error)
+      fail($sformatf("%s: STRIDE write of %02h ended with pslverr = 1 after %0d wait states, STRIDE reads %08h",
+                     label, stride_value, write_waits, read_data));
+    else if (read_data != {24'd0, stride_value})
+      fail($sformatf("%s: STRIDE write of %02h completed, but STRIDE reads %08h", label, stride_value, read_data));
+  endtask
+
+  // The poll that software makes after a reset, from the current edge until STATUS reads 0, and
+  // the STRIDE write after it.
+  task automatic status_poll(input string label, output int first_expected, output int reads);
+    logic value;
+    int expected;
+    logic error;
+    int waits;
+    reads = 0;
+    first_expected = 2;
+    forever begin
+      if (reads != 0)
+        align_apb();
+      status_read(label, reads + 1, value, expected);
+      if (reads == 0)
+        first_expected = expected;
+      reads++;
+      if (!value || expected == 0)
+        break;
+      if (reads >= STATUS_POLLS) begin
+        fail($sformatf("%s: STATUS still reads 1 after %0d reads", label, reads));
+        break;
+      end
+    end
+    stride_write(label, error, waits);
+  endtask
+
+  function automatic string held_to(input int expected);
+    return expected == 2 ? "either value" : expected == 1 ? "1" : "0";
+  endfunction
+
+  // power-up
+  // Both ports fall together, 1 ns after an apb_pclk edge that the trial places in its clk cycle,
+  // and the core reset outlasts the APB reset.
+  task automatic power_up_trial(input int trial, input int core_length);
+    longint index;
+    real    residue;
+    real    lowest;
+    int     first_expected;
+    int     reads;
+    string  label;
+
+    label = $sformatf("case 1 trial %0d (core reset %0d clk cycles)", trial, core_length);
+    lowest = 0.05 + 0.1125 * real'(trial % 8);
+    index = -1;
+    for (longint candidate = apb_edges + 2; candidate < apb_edges + 200 && index < 0; candidate++) begin
+      void'(cycle_of(apb_edge_ps(candidate) + 1000, residue));
+      if (residue >= lowest && residue < lowest + 0.1125)
+        index = candidate;
+    end
+    if (index < 0) begin
+      fail($sformatf("%s: no apb_pclk edge puts the resets at %.2f of a clk cycle", label, lowest));
+      return;
+    end
+
+    wait (apb_edges == index - 1);
+    fork
+      begin
+        @(negedge apb_presetn);
+        core_reset_from_now(core_length, 0);
+      end
+    join_none
+    apb_reset_pulse(4);
+    status_poll(label, first_expected, reads);
+    first_ones += int'(first_expected == 1);
+    $display("%s: resets at %.2f of a clk cycle, %0d STATUS reads, the first held to %s", label, residue, reads,
+             held_to(first_expected));
+
+    wait (!core_reset_active);
+    repeat (4) @(posedge apb_pclk);
+  endtask
+
+  // minimum lengths
+  // Bounds of the gap in ps from the core domain leaving reset to the start of the write's setup
+  // phase, in fine steps up to 1.2 ns and coarse ones beyond.
+  function automatic void gap_bin(input int bin, output longint lowest, output longint highest);
+    if (bin < 24) begin
+      lowest = 50 * bin;
+      highest = lowest + 50;
+    end
+    else begin
+      lowest = 1200 + 1100 * (bin - 24);
+      highest = lowest + 1100;
+    end
+    if (lowest < 20)
+      lowest = 20;
+  endfunction
+
+  // Both resets fall 0.1 ns into a chosen clk cycle, rst_n lag cycles after apb_presetn, and each
+  // is held for its minimum length. The STRIDE write opens in the first apb_pclk cycle after both
+  // domains have left reset.
+  task automatic minimum_trial(input int trial, input int lag, input int bin);
+    longint lowest;
+    longint highest;
+    longint candidate;
+    longint fall_ps;
+    longint first_edge;
+    longint out_ps;
+    longint start;
+    longint gap;
+    longint start_cycle;
+    real    residue;
+    logic   found;
+    logic   error;
+    int     waits;
+    string  label;
+
+    label = $sformatf("case 2 trial %0d (rst_n %0d clk cycles after apb_presetn)", trial, lag);
+    gap_bin(bin, lowest, highest);
+    candidate = cycle + 20;
+    found = 1'b0;
+    while (!found && candidate < cycle + 20000) begin
+      fall_ps = cycle_start_ps(candidate) + 100;
+      first_edge = apb_index_after(fall_ps);
+      out_ps = cycle_start_ps(candidate + lag + 66);
+      start = apb_index_after(out_ps);
+      if (start < first_edge + 5)
+        start = first_edge + 5;
+      gap = apb_edge_ps(start) - out_ps;
+      start_cycle = cycle_of(apb_edge_ps(start), residue);
+      if (apb_edge_ps(first_edge) - fall_ps >= 200 && fall_ps - apb_edge_ps(first_edge - 1) >= 200
+          && residue >= 0.02 && residue < 0.98 && gap >= lowest && gap < highest)
+        found = 1'b1;
+      else
+        candidate++;
+    end
+    if (!found) begin
+      fail($sformatf("%s: no clk cycle gives a gap of %0d to %0d ps", label, lowest, highest));
+      return;
+    end
+
+    wait (cycle == candidate);
+    #0.1;
+    fork
+      core_reset_from_now(64, lag);
+    join_none
+    apb_reset_from_now(4);
+    wait (apb_edges == start);
+    if (cycle != start_cycle || core_leave_ps != out_ps)
+      fail($sformatf("%s: write opened in clk cycle %0d with the core out of reset at %0d ps, aimed at cycle %0d and %0d ps",
+                     label, cycle, core_leave_ps, start_cycle, out_ps));
+    stride_write(label, error, waits);
+    if (gap >= 300 && gap <= 600)
+      window_writes[lag]++;
+    $display("%s: setup phase %.2f ns after the core domain left reset, pslverr %0d after %0d wait states", label,
+             real'(gap) / 1000.0, error, waits);
+
+    repeat (2) @(posedge apb_pclk);
+  endtask
+
+  // APB reset in a core reset
+  task automatic inside_trial(input int trial);
+    int    first_expected;
+    int    reads;
+    string label;
+
+    label = $sformatf("APB reset in a core reset, trial %0d", trial);
+    fork
+      core_reset_pulse(INSIDE_LENGTH);
+    join_none
+    repeat (40 + 23 * trial) @(posedge clk);
+    apb_reset_pulse(4);
+    status_poll(label, first_expected, reads);
+    if (first_expected != 1)
+      fail($sformatf("%s: the first STATUS read was not held to 1, so the trial misses the core reset", label));
+    $display("%s: %0d STATUS reads, the first held to %s", label, reads, held_to(first_expected));
+
+    wait (!core_reset_active);
+    repeat (4) @(posedge apb_pclk);
+  endtask
+
+  // APB reset alone
+  task automatic alone_trial(input int trial);
+    int    first_expected;
+    int    reads;
+    string label;
+
+    label = $sformatf("APB reset alone, trial %0d", trial);
+    repeat (50 + 17 * trial) @(posedge clk);
+    apb_reset_pulse(4);
+    status_poll(label, first_expected, reads);
+    if (first_expected != 0)
+      fail($sformatf("%s: the first STATUS read was not held to 0, so the core was not running", label));
+    $display("%s: %0d STATUS reads, the first held to %s", label, reads, held_to(first_expected));
+  endtask
+
+  // run without a case folder
+  task automatic check_reset_status();
+    timeout_cycles = cycle + 100000;
+
+    // The script's frames are done and no frame starts here, so each core reset keeps the count.
+    reset_next_frame = frames_done;
+    reset_min_done = frames_done;
+    $display("%s: STATUS and core accesses around both resets, seed %0d, clk period %0.3f ns", test_name, seed,
+             period_ns);
+
+    // both resets, as at power-up
+    rst_n = 1'b0;
+    apb_presetn = 1'b0;
+    bus_idle();
+    repeat (100) @(posedge clk);
+    #0.1;
+    rst_n = 1'b1;
+    @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1'b1;
+    repeat (6) @(posedge apb_pclk);
+
+    // case 1, power-up
+    for (int trial = 0; trial < POWER_TRIALS; trial++)
+      power_up_trial(trial, 64 + 300 * trial / (POWER_TRIALS - 1));
+    if (first_ones < POWER_TRIALS / 2)
+      fail($sformatf("case 1: only %0d first STATUS reads fell inside the core reset", first_ones));
+
+    // case 2, minimum lengths
+    for (int bin = 0; bin < GAP_BINS; bin++)
+      for (int lag = 0; lag < 2; lag++)
+        minimum_trial(2 * bin + lag, lag, bin);
+    if (window_writes[0] < 4 || window_writes[1] < 4)
+      fail($sformatf("case 2: %0d and %0d writes 0.3 to 0.6 ns after the core left reset", window_writes[0],
+                     window_writes[1]));
+
+    // APB reset in a long core reset
+    for (int trial = 0; trial < INSIDE_TRIALS; trial++)
+      inside_trial(trial);
+
+    // APB reset alone
+    for (int trial = 0; trial < ALONE_TRIALS; trial++)
+      alone_trial(trial);
+
+    $display("STATUS: %0d reads, %0d held to 1, %0d held to 0", status_reads, status_ones, status_zeros);
+  endtask
+
   // WATCHDOG
   always @(posedge clk)
     if (timeout_cycles > 0 && cycle > timeout_cycles) begin
@@ -2001,6 +2366,7 @@
       $display("BENCH FAIL: no +test given");
       $finish;
     end
+
     folder = {"tests/cases/", test_name};
     $readmemh("tests/cases/pool.hex", pool);
     $readmemh({folder, "/script.hex"}, script);
@@ -2037,6 +2403,8 @@
       case (code)
         OP_END: begin
           release_parts();
+          if (test_name == "apb_reset")
+            check_reset_status();
           finish_run(frames_total);
         end
 
