// Pointwise branches with P int8 MACs and the output channel biases.
module rpn_pointwise (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [3:0]   pw_shift,
  input  logic         bias_load,
  output logic         bias_done,
  output logic         plane_rd_en,
  output logic [10:0]  plane_rd_addr,
  input  logic [127:0] plane_rd_data,
  output logic         weight_rd_en,
  output logic [6:0]   weight_rd_addr,
  input  logic [127:0] weight_rd_data,
  output logic         last_cycle,
  output logic         busy,
  output logic         pw_valid,
  output logic [15:0]  pw_value,
  output logic [2:0]   pw_j,
  output logic [2:0]   pw_anchor,
  output logic [4:0]   pw_x,
  output logic [4:0]   pw_y,
  output logic         pw_last
);

  localparam int Lanes = rpn_pkg::P;
  localparam int Quads = Lanes / 4;
  localparam int SplitStage = (Lanes == 16) ? 5 : 6;   // the realignment adds a stage

  // A channel's 64 products are 16 quads of four lanes. The datapath takes
  // Quads of them a cycle, so P must be a multiple of four that divides the
  // 480 quads of a position. Of 12 to 16 that leaves 12 and 16.
  if (Lanes != 12 && Lanes != 16) begin : g_unsupported_p
    rpn_pointwise_requires_p_12_or_16 u_unsupported_p ();
  end

  logic gclk;

  // READ SEQUENCER
  logic       running;
  logic       reads_done;
  logic [1:0] word_offset;
  logic [1:0] group;
  logic [4:0] channel;
  logic [8:0] position;
  logic       cycle;
  logic       last_read;
  logic       read_issue;

  // BIAS LOAD
  logic        bias_reading;
  logic [2:0]  bias_word;
  logic        bias_issue;
  logic        bias_valid_1;
  logic [2:0]  bias_word_1;
  logic        bias_valid_2;
  logic [2:0]  bias_word_2;
  logic signed [19:0] bias [30];

  // PIPELINE TAGS
  // Stage s holds the cycle issued s cycles earlier. Data arrive with stage 2.
  logic [SplitStage:1] tag_cycle;
  logic [2:1] tag_read;
  logic [1:0] tag_offset [1:2];

  // REALIGNMENT
  logic [Lanes-1:0][7:0] plane_lane;
  logic [Lanes-1:0][7:0] weight_lane;

  // DATAPATH
  logic signed [15:0] product [Lanes];
  logic signed [16:0] sum_1 [2 * Quads];
  logic signed [17:0] quad_sum [Quads];
  logic signed [19:0] low_sum;
  logic signed [19:0] high_sum;
  logic signed [19:0] low_next;
  logic signed [19:0] high_next;
  logic signed [19:0] bias_select;
  logic signed [21:0] accumulator;
  logic signed [21:0] accumulator_base;
  logic signed [21:0] channel_sum;
  logic signed [21:0] shifted;
  logic        [3:0]  shift;

  // CHANNEL TRACKING
  logic [3:0] quad_offset;       // first quad of the cycle within its channel
  logic [4:0] lane_channel;      // channel of lane 0
  logic [2:0] lane_j;
  logic [2:0] lane_anchor;
  logic       ends;
  logic [1:0] end_quad;
  logic       starts;
  logic [4:0] start_channel;
  logic       sum_ends;
  logic       sum_starts;
  logic [2:0] sum_j;
  logic [2:0] sum_anchor;
  logic       out_valid;
  logic [2:0] out_j;
  logic [2:0] out_anchor;
  logic [4:0] out_x;
  logic [4:0] out_y;
  logic       position_end;

  // CLOCK GATE
  assign busy = running | bias_reading | bias_valid_1 | bias_valid_2 | bias_done
              | (|tag_cycle) | sum_ends | out_valid | pw_valid;

  rpn_clock_gate u_cg (
    .clk         (clk),
    .enable      (busy | start | bias_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // READ SEQUENCER
  // A cycle feeds Lanes bytes of the stream of 16-byte words, starting at
  // word_offset quads into a word. A new word is read when the cycle starts a
  // word or runs past the end of the one already held. The first read goes
  // out in the start cycle, with the counters still at zero. At P = 12 the
  // phase ends one cycle after its last read, on the held word alone.
  assign cycle       = start | running;
  assign read_issue  = cycle & ((word_offset == 2'd0) | (32'(word_offset) + Quads > 4));
  assign last_read   = read_issue & (group == 2'd3) & (channel == 5'd29) & (position == 9'd288);
  assign last_cycle  = (last_read | reads_done) & (2'(32'(word_offset) + Quads) == 2'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      reads_done <= 1'b0;
    end else if (cycle) begin
      running    <= !last_cycle;
      reads_done <= (last_read | reads_done) & !last_cycle;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      group    <= '0;
      channel  <= '0;
      position <= '0;
    end else if (read_issue) begin
      group <= group + 2'd1;
      if (group == 2'd3) begin
        if (channel == 5'd29) begin
          channel  <= '0;
          position <= last_read ? 9'd0 : position + 9'd1;
        end else begin
          channel <= channel + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (start) begin
      shift <= pw_shift;
    end
  end

  // BIAS LOAD
  assign bias_issue = bias_load | bias_reading;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bias_reading <= 1'b0;
      bias_word    <= '0;
      bias_valid_1 <= 1'b0;
      bias_word_1  <= '0;
      bias_valid_2 <= 1'b0;
      bias_word_2  <= '0;
      bias_done    <= 1'b0;
    end else begin
      if (bias_issue) begin
        bias_reading <= (bias_word != 3'd7);
        bias_word    <= bias_word + 3'd1;
      end
      bias_valid_1 <= bias_issue;
      bias_word_1  <= bias_word;
      bias_valid_2 <= bias_valid_1;
      bias_word_2  <= bias_word_1;
      bias_done    <= bias_valid_2 & (bias_word_2 == 3'd7);
    end
  end

  // Word 120 + w holds B[4w + n] in bits 32n + 19 : 32n.
  always_ff @(posedge gclk) begin
    for (int w = 0; w < 8; w++) begin
      for (int n = 0; n < 4; n++) begin
        if (4 * w + n < 30) begin
          if (bias_valid_2 && bias_word_2 == 3'(w)) begin
            bias[4 * w + n] <= weight_rd_data[32 * n +: 20];
          end
        end
      end
    end
  end

  // MEMORY REQUESTS
  assign plane_rd_en    = read_issue;
  assign plane_rd_addr  = {position, group};
  assign weight_rd_en   = read_issue | bias_issue;
  assign weight_rd_addr = bias_issue ? {4'b1111, bias_word} : {channel, group};

  // PIPELINE TAGS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tag_cycle     <= '0;
      tag_read      <= '0;
      tag_offset[1] <= '0;
      tag_offset[2] <= '0;
    end else begin
      tag_cycle     <= {tag_cycle[SplitStage-1:1], cycle};
      tag_read      <= {tag_read[1], read_issue};
      tag_offset[1] <= word_offset;
      tag_offset[2] <= tag_offset[1];
    end
  end

  // REALIGNMENT
  if (Lanes == 16) begin : g_direct
    assign word_offset = 2'd0;
    assign plane_lane  = plane_rd_data;
    assign weight_lane = weight_rd_data;
  end else begin : g_realign
    logic [127:0] plane_held;
    logic [127:0] weight_held;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        word_offset <= '0;
      end else if (cycle) begin
        word_offset <= 2'(32'(word_offset) + Quads);
      end
    end

    // The held word is the one read before the word arriving now. A cycle
    // that starts at quad q > 0 of a word takes its first 16 - 4q bytes from
    // the held word and the rest from the arriving one.
    always_ff @(posedge gclk) begin
      if (tag_read[2]) begin
        plane_held  <= plane_rd_data;
        weight_held <= weight_rd_data;
      end
    end

    // Byte b of the window is byte b of the held word below 16 and byte
    // b - 16 of the arriving word above.
    logic [31:0][7:0] plane_window;
    logic [31:0][7:0] weight_window;

    assign plane_window  = {plane_rd_data, plane_held};
    assign weight_window = {weight_rd_data, weight_held};

    // The selected bytes are registered ahead of the multipliers, which
    // keeps the select out of their one-cycle path.
    always_ff @(posedge gclk) begin
      for (int i = 0; i < Lanes; i++) begin
        case (tag_offset[2])
          2'd0: begin
            plane_lane[i]  <= plane_window[16 + i];
            weight_lane[i] <= weight_window[16 + i];
          end
          2'd1: begin
            plane_lane[i]  <= plane_window[4 + i];
            weight_lane[i] <= weight_window[4 + i];
          end
          2'd2: begin
            plane_lane[i]  <= plane_window[8 + i];
            weight_lane[i] <= weight_window[8 + i];
          end
          default: begin
            plane_lane[i]  <= plane_window[12 + i];
            weight_lane[i] <= weight_window[12 + i];
          end
        endcase
      end
    end
  end

  // MULTIPLY
  always_ff @(posedge gclk) begin
    for (int i = 0; i < Lanes; i++) begin
      product[i] <= $signed(plane_lane[i]) * $signed(weight_lane[i]);
    end
  end

  // ADDER TREE
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 2 * Quads; i++) begin
      sum_1[i] <= 17'(product[2 * i]) + 17'(product[2 * i + 1]);
    end
    for (int i = 0; i < Quads; i++) begin
      quad_sum[i] <= 18'(sum_1[2 * i]) + 18'(sum_1[2 * i + 1]);
    end
  end

  // CHANNEL SPLIT
  // The split stage sees the quad sums of one cycle. The channel of lane 0 ends in
  // the cycle when its last quad (15) is among them, and the next channel
  // then starts in the quad after end_quad, or in the next cycle.
  assign ends          = 32'(quad_offset) + Quads >= 16;
  assign end_quad      = 2'(15 - 32'(quad_offset));
  assign starts        = (quad_offset == 4'd0);
  assign start_channel = starts ? lane_channel : (lane_channel == 5'd29) ? 5'd0 : lane_channel + 5'd1;

  // At P = 16 a channel is exactly four cycles, so every quad goes low.
  always_comb begin
    low_next  = '0;
    high_next = '0;
    for (int i = 0; i < Quads; i++) begin
      if (Lanes == 16 || !ends || i <= 32'(end_quad)) begin
        low_next = low_next + 20'(quad_sum[i]);
      end else begin
        high_next = high_next + 20'(quad_sum[i]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      quad_offset  <= '0;
      lane_channel <= '0;
      lane_j       <= '0;
      lane_anchor  <= '0;
    end else if (tag_cycle[SplitStage]) begin
      quad_offset <= 4'(32'(quad_offset) + Quads);
      if (ends) begin
        lane_channel <= start_channel;
        if (lane_j == 3'd5) begin
          lane_j      <= '0;
          lane_anchor <= (lane_anchor == 3'd4) ? 3'd0 : lane_anchor + 3'd1;
        end else begin
          lane_j <= lane_j + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_ends   <= 1'b0;
      sum_starts <= 1'b0;
    end else begin
      sum_ends   <= tag_cycle[SplitStage] & ends;
      sum_starts <= tag_cycle[SplitStage] & starts;
    end
  end

  always_ff @(posedge gclk) begin
    low_sum     <= low_next;
    high_sum    <= high_next;
    bias_select <= bias[start_channel];
    sum_j       <= lane_j;
    sum_anchor  <= lane_anchor;
  end

  // BIAS AND ACCUMULATE
  // A channel that starts inside a cycle takes its bias with its first
  // quads, and one that starts a cycle takes it with the whole cycle.
  assign accumulator_base = sum_starts ? 22'(bias_select) : accumulator;

  always_ff @(posedge gclk) begin
    channel_sum <= accumulator_base + 22'(low_sum);
    accumulator <= sum_ends ? 22'(bias_select) + 22'(high_sum) : accumulator_base + 22'(low_sum);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_j      <= '0;
      out_anchor <= '0;
    end else begin
      out_valid <= sum_ends;
      if (sum_ends) begin
        out_j      <= sum_j;
        out_anchor <= sum_anchor;
      end
    end
  end

  // SHIFT AND CLAMP
  assign shifted      = channel_sum >>> shift;
  assign position_end = (out_anchor == 3'd4) && (out_j == 3'd5);

  always_ff @(posedge gclk) begin
    if (shifted > 22'sd32767) begin
      pw_value <= 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      pw_value <= 16'h8000;
    end else begin
      pw_value <= shifted[15:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pw_valid  <= 1'b0;
      pw_j      <= '0;
      pw_anchor <= '0;
      pw_x      <= '0;
      pw_y      <= '0;
      pw_last   <= 1'b0;
      out_x     <= '0;
      out_y     <= '0;
    end else begin
      pw_valid <= out_valid;
      if (out_valid) begin
        pw_j      <= out_j;
        pw_anchor <= out_anchor;
        pw_x      <= out_x;
        pw_y      <= out_y;
        pw_last   <= position_end && (out_x == 5'd16) && (out_y == 5'd16);
        if (position_end) begin
          out_x <= (out_x == 5'd16) ? 5'd0 : out_x + 5'd1;
          if (out_x == 5'd16) begin
            out_y <= (out_y == 5'd16) ? 5'd0 : out_y + 5'd1;
          end
        end
      end
    end
  end

endmodule
