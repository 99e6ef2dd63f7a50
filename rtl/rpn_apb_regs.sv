// APB slave with the configuration registers and weight staging in the core domain.
module rpn_apb_regs
  import rpn_pkg::*;
(
  // APB side
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,       // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Core side
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   template_valid,
  input  logic [7:0]   drop_count,
  input  logic         commit,          // pointwise start, staged set becomes active if pending
  output logic         hold,

  // Active configuration
  output logic [7:0]   stride,
  output logic [3:0]   pw_shift,
  output logic [15:0]  pen_k,
  output logic [7:0]   win_inf,
  output logic [59:0]  anchor_w,
  output logic [59:0]  anchor_h,

  // Weight memory write
  output logic         weight_req,
  input  logic         weight_grant,
  output logic [6:0]   weight_addr,
  output logic [127:0] weight_data
);

  // APB DOMAIN

  logic        core_in_reset;      // core domain flag
  logic        core_reset_seen;
  logic        ack;                // core domain
  logic        ack_seen;
  logic [31:0] read_hold;          // core domain, held while ack is high
  logic        write_error;        // core domain, held while ack is high

  logic        req;
  logic        waiting;
  logic [2:0]  patience;           // cycles left for the in-reset flag to fall
  logic [9:0]  bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic [9:0]  word;
  logic        open;
  logic        core_access;
  logic [31:0] local_rdata;

  rpn_sync u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  rpn_sync u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // ADDRESS DECODE
  // An access opens in its setup phase, or in its access phase when the
  // setup fell in the last cycles of an APB reset.
  assign word = apb_paddr[11:2];
  assign open = apb_psel && !waiting && !ready_q;

  always_comb begin
    if (word[9]) begin
      core_access = apb_pwrite;
    end else begin
      core_access = (word == ADDR_CTRL) || (word == ADDR_CORE) || (word == ADDR_STRIDE)
                    || (word == ADDR_PW_SHIFT) || (word == ADDR_PEN_K) || (word == ADDR_WIN_INF)
                    || ((word >= ADDR_ANCHOR) && (word < ADDR_ANCHOR + 10'd5));
    end
  end

  always_comb begin
    if (apb_pwrite) begin
      local_rdata = '0;
    end else if (word == ADDR_ID) begin
      local_rdata = ID_VALUE;
    end else if (word == ADDR_STATUS) begin
      local_rdata = {31'd0, core_reset_seen};
    end else begin
      local_rdata = '0;
    end
  end

  // ACCESS SEQUENCE
  // The in-reset flag lags the core reset by its synchronizer, so a core
  // access that opens while the flag is set waits a few cycles for it to
  // fall before it fails. A raised request is withdrawn as soon as the flag rises.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      req      <= 1'b0;
      waiting  <= 1'b0;
      patience <= '0;
      ready_q  <= 1'b0;
      error_q  <= 1'b0;
      rdata_q  <= '0;
    end else if (ready_q) begin
      if (apb_penable) begin
        ready_q <= 1'b0;
        error_q <= 1'b0;
        rdata_q <= '0;
      end
    end else if (open) begin
      if (core_access) begin
        waiting  <= 1'b1;
        patience <= 3'd4;
        req      <= !ack_seen && !core_reset_seen;
      end else begin
        ready_q <= 1'b1;
        rdata_q <= local_rdata;
      end
    end else if (waiting) begin
      if (req && ack_seen) begin
        req     <= 1'b0;
        waiting <= 1'b0;
        ready_q <= 1'b1;
        error_q <= bus_write && write_error;
        rdata_q <= bus_write ? 32'd0 : read_hold;
      end else if (core_reset_seen && (req || (patience == 3'd0))) begin
        req     <= 1'b0;
        waiting <= 1'b0;
        ready_q <= 1'b1;
        error_q <= 1'b1;
      end else if (core_reset_seen) begin
        patience <= patience - 3'd1;
      end else if (!req && !ack_seen) begin
        req      <= 1'b1;
      end
    end
  end

  // BUS HOLD
  // Stable for the whole request, so the core samples it without synchronizers.
  always_ff @(posedge apb_pclk) begin
    if ((open || waiting) && !req) begin
      bus_addr  <= word;
      bus_write <= apb_pwrite;
      bus_wdata <= apb_pwdata;
    end
  end

  assign apb_pready  = apb_rst_n && ready_q;
  assign apb_pslverr = apb_rst_n && error_q;
  assign apb_prdata  = apb_rst_n ? rdata_q : 32'd0;

  // CORE DOMAIN

  logic        req_seen;
  logic        active;
  logic        withdrawn;          // request fell while the access was still running
  logic        take;
  logic        done;
  logic [9:0]  cap_addr;
  logic        cap_write;
  logic [31:0] cap_data;
  logic        commit_pending;
  logic [2:0][31:0] staging;
  logic [2:0]  lane_written;       // staging lanes written since the last lane 3 or core reset
  logic        lane_3;

  logic [7:0]  staged_stride;
  logic [3:0]  staged_pw_shift;
  logic [15:0] staged_pen_k;
  logic [7:0]  staged_win_inf;
  logic [59:0] staged_anchor_w;
  logic [59:0] staged_anchor_h;

  logic        write_now;
  logic        anchor_hit;
  logic [2:0]  anchor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // The request synchronizer and the acknowledge stay out of the core reset,
  // so a weight write that reached the memory just before a core reset is
  // still acknowledged. Both fall within three cycles of a low request, which
  // the APB reset gives at power-up.
  rpn_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // CAPTURE
  // Taken in the first cycle the request is seen, while the APB side still
  // holds the bus, so a later APB reset cannot change the access.
  assign take = req_seen && !ack && !active;

  always_ff @(posedge clk) begin
    if (take) begin
      cap_addr  <= bus_addr;
      cap_write <= bus_write;
      cap_data  <= bus_wdata;
    end
  end

  // A lane 3 write goes to the memory only when lanes 0 to 2 of the word have
  // been written since the last lane 3 and the last core reset. Otherwise it
  // fails, so that a core reset between the lanes never writes a part word.
  assign lane_3      = active && cap_write && cap_addr[9] && (cap_addr[1:0] == 2'd3);
  assign weight_req  = lane_3 && (&lane_written);
  assign weight_addr = cap_addr[8:2];
  assign weight_data = {cap_data, staging[2], staging[1], staging[0]};
  assign done        = active && !(weight_req && !weight_grant);
  assign write_now   = active && cap_write;

  // A weight write can wait out a pointwise phase. If an APB reset withdraws
  // its request meanwhile, the write completes unacknowledged, because the
  // acknowledge would otherwise answer the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      withdrawn <= 1'b0;
    end else if (take) begin
      active    <= 1'b1;
      withdrawn <= 1'b0;
    end else if (done) begin
      active    <= 1'b0;
    end else if (active) begin
      withdrawn <= withdrawn || !req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      ack         <= req_seen && !withdrawn;
      write_error <= lane_3 && !(&lane_written);
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // WEIGHT STAGING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging      <= '0;
      lane_written <= '0;
    end else begin
      for (int q = 0; q < 3; q++) begin
        if (write_now && cap_addr[9] && (cap_addr[1:0] == 2'(q))) begin
          staging[q]      <= cap_data;
          lane_written[q] <= 1'b1;
        end
      end
      if (done && lane_3) begin
        lane_written <= '0;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold           <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (write_now && (cap_addr == ADDR_CTRL)) begin
        hold           <= cap_data[1];
        commit_pending <= cap_data[0] || (commit_pending && !commit);
      end else if (commit) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // STAGED SET
  assign anchor_hit = (cap_addr >= ADDR_ANCHOR) && (cap_addr < ADDR_ANCHOR + 10'd5);
  assign anchor     = 3'(cap_addr - ADDR_ANCHOR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_stride   <= RESET_STRIDE;
      staged_pw_shift <= RESET_PW_SHIFT;
      staged_pen_k    <= RESET_PEN_K;
      staged_win_inf  <= RESET_WIN_INF;
      staged_anchor_w <= RESET_ANCHOR_W;
      staged_anchor_h <= RESET_ANCHOR_H;
    end else if (write_now) begin
      if (cap_addr == ADDR_STRIDE) begin
        staged_stride <= cap_data[7:0];
      end
      if (cap_addr == ADDR_PW_SHIFT) begin
        staged_pw_shift <= cap_data[3:0];
      end
      if (cap_addr == ADDR_PEN_K) begin
        staged_pen_k <= cap_data[15:0];
      end
      if (cap_addr == ADDR_WIN_INF) begin
        staged_win_inf <= cap_data[7:0];
      end
      for (int a = 0; a < 5; a++) begin
        if (anchor_hit && (anchor == 3'(a))) begin
          staged_anchor_w[12 * a +: 12] <= cap_data[11:0];
          staged_anchor_h[12 * a +: 12] <= cap_data[27:16];
        end
      end
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride   <= RESET_STRIDE;
      pw_shift <= RESET_PW_SHIFT;
      pen_k    <= RESET_PEN_K;
      win_inf  <= RESET_WIN_INF;
      anchor_w <= RESET_ANCHOR_W;
      anchor_h <= RESET_ANCHOR_H;
    end else if (commit && commit_pending) begin
      stride   <= staged_stride;
      pw_shift <= staged_pw_shift;
      pen_k    <= staged_pen_k;
      win_inf  <= staged_win_inf;
      anchor_w <= staged_anchor_w;
      anchor_h <= staged_anchor_h;
    end
  end

  // READ DATA
  // Only the core registers are read through the handshake, so the anchors
  // are the last case.
  always_ff @(posedge clk) begin
    if (active && !cap_write) begin
      if (cap_addr == ADDR_CTRL) begin
        read_hold <= {30'd0, hold, 1'b0};
      end else if (cap_addr == ADDR_CORE) begin
        read_hold <= {drop_count, 8'd0, template_valid, 6'd0, hold, commit_pending};
      end else if (cap_addr == ADDR_STRIDE) begin
        read_hold <= {24'd0, staged_stride};
      end else if (cap_addr == ADDR_PW_SHIFT) begin
        read_hold <= {28'd0, staged_pw_shift};
      end else if (cap_addr == ADDR_PEN_K) begin
        read_hold <= {16'd0, staged_pen_k};
      end else if (cap_addr == ADDR_WIN_INF) begin
        read_hold <= {24'd0, staged_win_inf};
      end else begin
        read_hold <= {4'd0, staged_anchor_h[12 * anchor +: 12], 4'd0, staged_anchor_w[12 * anchor +: 12]};
      end
    end
  end

endmodule
