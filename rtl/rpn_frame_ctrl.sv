// Frame sequencing, per-target state and weight memory arbitration.
module rpn_frame_ctrl
  import rpn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ingress events
  input  logic        frame_ready,
  input  logic [2:0]  region_target,
  input  logic        template_begin,
  input  logic        template_end,
  input  logic [2:0]  event_target,
  input  logic [55:0] event_box,          // {h, w, cy, cx}
  output logic [7:0]  template_valid,
  output logic        region_release,

  // Correlation
  output logic        corr_preload,
  output logic        corr_start,
  input  logic        corr_preload_done,
  input  logic        corr_last_read,

  // Pointwise
  output logic        pw_start,
  input  logic        pw_last_cycle,
  output logic        bias_load,
  input  logic        bias_done,

  // Sorter
  input  logic        sorter_free,
  input  logic        wb_valid,
  input  logic [2:0]  wb_target,
  input  logic [55:0] wb_box,             // {h, w, cy, cx}

  // Frame context, held from one pointwise start to the next
  output logic [2:0]  frame_target,
  output logic [55:0] frame_box,

  // Configuration
  input  logic        hold,
  output logic        commit,

  // Weight memory writes
  input  logic        weight_req,
  output logic        weight_grant
);

  // TARGETS
  logic [7:0][55:0] box;

  // PHASES
  logic        region_ready;      // loaded and preloaded, waiting to correlate
  logic        plane_pending;     // correlated, waiting for its pointwise start
  logic [2:0]  plane_target;
  logic        pw_reading;
  logic        pw_phase;
  logic        pw_go;
  logic [2:0]  pw_target;
  logic        stale;             // a template for the frame's target completed after its start

  // BIASES
  logic        reload_pending;
  logic        bias_loading;
  logic        bias_go;

  // CORRELATION
  assign pw_phase = pw_start || pw_reading;

  assign corr_preload   = frame_ready;
  assign corr_start     = region_ready && !plane_pending && (!pw_phase || pw_last_cycle);
  assign region_release = corr_last_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_ready <= 1'b0;
    end else if (corr_preload_done) begin
      region_ready <= 1'b1;
    end else if (corr_start) begin
      region_ready <= 1'b0;
    end
  end

  // POINTWISE START
  // The start is registered, so it is decided in the cycle of the last
  // correlation read and the first pointwise read follows in the next cycle.
  assign pw_target = plane_pending ? plane_target : region_target;
  assign pw_go     = (plane_pending || corr_last_read) && sorter_free
                     && !reload_pending && !bias_loading && !weight_req && !hold;
  assign commit    = pw_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_pending <= 1'b0;
      plane_target  <= '0;
      pw_start      <= 1'b0;
      pw_reading    <= 1'b0;
    end else begin
      plane_pending <= (plane_pending || corr_last_read) && !pw_go;
      if (corr_last_read) begin
        plane_target <= region_target;
      end
      pw_start   <= pw_go;
      pw_reading <= pw_start || (pw_reading && !pw_last_cycle);
    end
  end

  // FRAME CONTEXT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_target <= '0;
      frame_box    <= '0;
      stale        <= 1'b0;
    end else if (pw_go) begin
      frame_target <= pw_target;
      frame_box    <= box[pw_target];
      stale        <= template_end && (event_target == pw_target);
    end else if (template_end && (event_target == frame_target)) begin
      stale        <= 1'b1;
    end
  end

  // TARGET STATE
  // A template's initial box takes precedence over a write-back in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_valid <= '0;
      box            <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (template_begin && (event_target == 3'(t))) begin
          template_valid[t] <= 1'b0;
        end else if (template_end && (event_target == 3'(t))) begin
          template_valid[t] <= 1'b1;
        end
        if (template_end && (event_target == 3'(t))) begin
          box[t] <= event_box;
        end else if (wb_valid && !stale && (wb_target == 3'(t))) begin
          box[t] <= wb_box;
        end
      end
    end
  end

  // BIAS LOAD AND WEIGHT WRITES
  // Every weight write marks the biases for reload. A write waits for the
  // frame reads and the bias load, and goes ahead of a pointwise start or
  // bias load that would begin in the same cycle.
  assign bias_go      = reload_pending && !bias_loading && !pw_phase && !weight_req;
  assign weight_grant = weight_req && !pw_phase && !bias_loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending <= 1'b1;
      bias_loading   <= 1'b0;
      bias_load      <= 1'b0;
    end else begin
      reload_pending <= weight_grant || (reload_pending && !bias_go);
      bias_loading   <= bias_go || (bias_loading && !bias_done);
      bias_load      <= bias_go;
    end
  end

endmodule
