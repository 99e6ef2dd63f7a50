// Feature stream ingress: packet checks and writes of the search and template banks.
module rpn_ingress
  import rpn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Feature stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,

  // Frame state
  input  logic [7:0]   template_valid,
  input  logic         region_release,   // the correlation has issued its last read
  output logic [2:0]   region_target,
  output logic         frame_ready,      // a search region is loaded for region_target
  output logic         template_begin,
  output logic         template_end,     // good template packet, box in event_box
  output logic [2:0]   event_target,
  output logic [55:0]  event_box,        // {h, w, cy, cx}
  output logic [7:0]   drop_count,

  // Bank writes
  output logic         search_we,
  output logic         template_we,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data
);

  logic        gclk;

  // PACKET STATE
  logic        in_packet;
  logic        kind;              // 1 template, 0 search
  logic [2:0]  target;
  logic [10:0] count;             // beats taken so far
  logic        overrun;           // last beat passed without tlast
  logic        region_busy;

  logic        accept;
  logic        drop_pulse;        // a discarded packet ended in the last cycle
  logic        beat_kind;
  logic [2:0]  beat_target;
  logic [10:0] beat_index;
  logic        beat_at_end;
  logic        beat_store;
  logic        packet_good;
  logic        frame_good;

  // CLOCK GATE
  rpn_clock_gate u_cg (
    .clk         (clk),
    .enable      (!rst_n || s_axis_tvalid || in_packet || search_we || template_we || drop_pulse
                  || template_begin || template_end || frame_ready || region_release),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ACCEPTANCE
  // A header waits while a search region is loaded or being correlated. The
  // ready output depends on registers only, since the port budgets leave no
  // time for a path from s_axis_tuser to s_axis_tready.
  assign s_axis_tready = rst_n && (in_packet || !region_busy);
  assign accept        = s_axis_tvalid && s_axis_tready;

  assign beat_kind   = in_packet ? kind : s_axis_tuser[3];
  assign beat_target = in_packet ? target : s_axis_tuser[2:0];
  assign beat_index  = in_packet ? count : 11'd0;
  assign beat_at_end = beat_kind ? (beat_index == 11'(TEMPLATE_BEATS - 1))
                                 : (beat_index == 11'(SEARCH_BEATS - 1));
  assign beat_store  = accept && !(in_packet && overrun);
  // Packets are longer than one beat, so a good last beat is always inside a
  // packet, and its kind and target come from registers.
  assign packet_good = in_packet && beat_at_end && !overrun;
  assign frame_good  = packet_good && !kind && template_valid[target];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      kind      <= 1'b0;
      target    <= '0;
      count     <= '0;
      overrun   <= 1'b0;
    end else if (accept) begin
      in_packet <= !s_axis_tlast;
      kind      <= beat_kind;
      target    <= beat_target;
      if (!in_packet) begin
        overrun <= 1'b0;
      end else if (beat_at_end) begin
        overrun <= 1'b1;
      end
      if (!(in_packet && overrun)) begin
        count <= beat_index + 11'd1;
      end
    end
  end

  // REGION
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      region_busy   <= 1'b0;
      region_target <= '0;
    end else if (accept && s_axis_tlast && frame_good) begin
      region_busy   <= 1'b1;
      region_target <= target;
    end else if (region_release) begin
      region_busy   <= 1'b0;
    end
  end

  // EVENTS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      template_begin <= 1'b0;
      template_end   <= 1'b0;
      frame_ready    <= 1'b0;
      event_target   <= '0;
      drop_count     <= '0;
      drop_pulse     <= 1'b0;
    end else begin
      template_begin <= accept && !in_packet && s_axis_tuser[3];
      template_end   <= accept && s_axis_tlast && packet_good && kind;
      frame_ready    <= accept && s_axis_tlast && frame_good;
      if (accept) begin
        event_target <= beat_target;
      end
      drop_pulse <= accept && s_axis_tlast && !(frame_good || (packet_good && kind));
      if (drop_pulse && (drop_count != 8'hFF)) begin
        drop_count <= drop_count + 8'd1;
      end
    end
  end

  // BANK WRITES
  // Search beat k is word k of the region, held in bank k mod 8, and a
  // template packet fills one half of its target's bank, box beat included.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      search_we   <= 1'b0;
      template_we <= 1'b0;
    end else begin
      search_we   <= beat_store && !beat_kind;
      template_we <= beat_store && beat_kind;
    end
  end

  always_ff @(posedge gclk) begin
    write_data <= s_axis_tdata;
    if (beat_kind) begin
      write_bank <= {1'b0, beat_target[2:1]};
      write_row  <= {beat_target[0], beat_index[6:0]};
    end else begin
      write_bank <= beat_index[2:0];
      write_row  <= beat_index[10:3];
    end
  end

  assign event_box = {write_data[59:48], write_data[43:32], write_data[31:16], write_data[15:0]};

endmodule
