// Region-proposal head: correlation, pointwise branches, anchor decode and sorting.
module rpn_head
  import rpn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // Feature stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,

  // Proposal stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,

  // Configuration
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,           // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS

  logic core_rst_n;
  logic apb_rst_n;

  rpn_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rpn_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  assign scan_out = '0;

  // UNIT SIGNALS

  // Ingress
  logic         ingress_search_we;
  logic         ingress_template_we;
  logic [2:0]   ingress_bank;
  logic [7:0]   ingress_row;
  logic [127:0] ingress_data;
  logic [2:0]   region_target;
  logic         frame_ready;
  logic         template_begin;
  logic         template_end;
  logic [2:0]   event_target;
  logic [55:0]  event_box;
  logic [7:0]   drop_count;

  // Frame control
  logic [7:0]   template_valid;
  logic         region_release;
  logic         corr_preload;
  logic         corr_start;
  logic         pw_start;
  logic         bias_load;
  logic [2:0]   frame_target;
  logic [55:0]  frame_box;
  logic         commit;
  logic         weight_grant;

  // Correlation and requantization
  logic         corr_gclk;
  logic         corr_last_read;
  logic         corr_preload_done;
  logic [7:0]   corr_search_re;
  logic [7:0]   corr_search_row;
  logic [3:0]   corr_template_re;
  logic [7:0]   corr_template_row;
  logic [7:0][127:0] search_stage;
  logic [3:0][127:0] template_stage;
  logic         entry_valid;
  logic [2:0]   entry_index;
  logic [127:0] entry_word;
  logic         sum_valid;
  logic [LANES-1:0][ACC_BITS-1:0] sum;
  logic         plane_we;
  logic [10:0]  plane_addr;
  logic [127:0] plane_wdata;

  // Pointwise
  logic         bias_done;
  logic         plane_rd_en;
  logic [10:0]  plane_rd_addr;
  logic [127:0] plane_rd_data;
  logic         weight_rd_en;
  logic [6:0]   weight_rd_addr;
  logic [127:0] weight_rd_data;
  logic         pw_last_cycle;
  logic         pw_valid;
  logic [15:0]  pw_value;
  logic [2:0]   pw_j;
  logic [2:0]   pw_anchor;
  logic [4:0]   pw_x;
  logic [4:0]   pw_y;
  logic         pw_last;

  // Decoder and sorter
  logic         cand_valid;
  logic [15:0]  cand_score;
  logic [15:0]  cand_cx;
  logic [15:0]  cand_cy;
  logic [11:0]  cand_w;
  logic [11:0]  cand_h;
  logic         cand_last;
  logic         sorter_free;
  logic         wb_valid;
  logic [2:0]   wb_target;
  logic [15:0]  wb_cx;
  logic [15:0]  wb_cy;
  logic [11:0]  wb_w;
  logic [11:0]  wb_h;
  logic [63:0]  sorter_tdata;
  logic         sorter_tvalid;
  logic         sorter_tlast;
  logic [2:0]   sorter_tuser;

  // Configuration
  logic         hold;
  logic [7:0]   stride;
  logic [3:0]   pw_shift;
  logic [15:0]  pen_k;
  logic [7:0]   win_inf;
  logic [59:0]  anchor_w;
  logic [59:0]  anchor_h;
  logic         weight_req;
  logic [6:0]   weight_addr;
  logic [127:0] weight_data;

  // UNITS

  rpn_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .template_valid (template_valid),
    .region_release (region_release),
    .region_target  (region_target),
    .frame_ready    (frame_ready),
    .template_begin (template_begin),
    .template_end   (template_end),
    .event_target   (event_target),
    .event_box      (event_box),
    .drop_count     (drop_count),
    .search_we      (ingress_search_we),
    .template_we    (ingress_template_we),
    .write_bank     (ingress_bank),
    .write_row      (ingress_row),
    .write_data     (ingress_data)
  );

  rpn_frame_ctrl u_frame (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_ready       (frame_ready),
    .region_target     (region_target),
    .template_begin    (template_begin),
    .template_end      (template_end),
    .event_target      (event_target),
    .event_box         (event_box),
    .template_valid    (template_valid),
    .region_release    (region_release),
    .corr_preload      (corr_preload),
    .corr_start        (corr_start),
    .corr_preload_done (corr_preload_done),
    .corr_last_read    (corr_last_read),
    .pw_start          (pw_start),
    .pw_last_cycle     (pw_last_cycle),
    .bias_load         (bias_load),
    .bias_done         (bias_done),
    .sorter_free       (sorter_free),
    .wb_valid          (wb_valid),
    .wb_target         (wb_target),
    .wb_box            ({wb_h, wb_w, wb_cy, wb_cx}),
    .frame_target      (frame_target),
    .frame_box         (frame_box),
    .hold              (hold),
    .commit            (commit),
    .weight_req        (weight_req),
    .weight_grant      (weight_grant)
  );

  rpn_corr_array u_corr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .preload       (corr_preload),
    .start         (corr_start),
    .target        (region_target),
    .last_read     (corr_last_read),
    .preload_done  (corr_preload_done),
    .gclk          (corr_gclk),
    .search_re     (corr_search_re),
    .search_row    (corr_search_row),
    .template_re   (corr_template_re),
    .template_row  (corr_template_row),
    .search_word   (search_stage),
    .template_word (template_stage),
    .entry_valid   (entry_valid),
    .entry_index   (entry_index),
    .entry_word    (entry_word),
    .sum_valid     (sum_valid),
    .sum           (sum)
  );

  rpn_requant u_requant (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .restart     (corr_start),
    .entry_valid (entry_valid),
    .entry_index (entry_index),
    .entry_word  (entry_word),
    .sum_valid   (sum_valid),
    .sum         (sum),
    .plane_we    (plane_we),
    .plane_addr  (plane_addr),
    .plane_wdata (plane_wdata)
  );

  // The units' busy outputs drive their own clock gates only.
  /* verilator lint_off PINCONNECTEMPTY */
  rpn_pointwise u_pointwise (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (pw_start),
    .pw_shift       (pw_shift),
    .bias_load      (bias_load),
    .bias_done      (bias_done),
    .plane_rd_en    (plane_rd_en),
    .plane_rd_addr  (plane_rd_addr),
    .plane_rd_data  (plane_rd_data),
    .weight_rd_en   (weight_rd_en),
    .weight_rd_addr (weight_rd_addr),
    .weight_rd_data (weight_rd_data),
    .last_cycle     (pw_last_cycle),
    .busy           (),
    .pw_valid       (pw_valid),
    .pw_value       (pw_value),
    .pw_j           (pw_j),
    .pw_anchor      (pw_anchor),
    .pw_x           (pw_x),
    .pw_y           (pw_y),
    .pw_last        (pw_last)
  );

  rpn_anchor_decode u_decode (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pw_valid   (pw_valid),
    .pw_value   (pw_value),
    .pw_j       (pw_j),
    .pw_anchor  (pw_anchor),
    .pw_x       (pw_x),
    .pw_y       (pw_y),
    .pw_last    (pw_last),
    .prev_cx    (frame_box[15:0]),
    .prev_cy    (frame_box[31:16]),
    .prev_w     (frame_box[43:32]),
    .prev_h     (frame_box[55:44]),
    .stride     (stride),
    .pen_k      (pen_k),
    .win_inf    (win_inf),
    .anchor_w   (anchor_w),
    .anchor_h   (anchor_h),
    .busy       (),
    .cand_valid (cand_valid),
    .cand_score (cand_score),
    .cand_cx    (cand_cx),
    .cand_cy    (cand_cy),
    .cand_w     (cand_w),
    .cand_h     (cand_h),
    .cand_last  (cand_last)
  );

  // Frame control drops a stale write-back by its own flag, set by any
  // completed template of the frame's target, because a four-bit count
  // would wrap after sixteen acquisitions within one frame.
  rpn_sorter u_sorter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (pw_start),
    .target        (frame_target),
    .acq_count     (4'd0),
    .cand_valid    (cand_valid),
    .cand_score    (cand_score),
    .cand_cx       (cand_cx),
    .cand_cy       (cand_cy),
    .cand_w        (cand_w),
    .cand_h        (cand_h),
    .cand_last     (cand_last),
    .free          (sorter_free),
    .wb_valid      (wb_valid),
    .wb_target     (wb_target),
    .wb_count      (),
    .wb_cx         (wb_cx),
    .wb_cy         (wb_cy),
    .wb_w          (wb_w),
    .wb_h          (wb_h),
    .m_axis_tdata  (sorter_tdata),
    .m_axis_tvalid (sorter_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (sorter_tlast),
    .m_axis_tuser  (sorter_tuser)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The output register clears one edge after the synchronized reset
  // asserts, so the port is also gated by the reset itself.
  assign m_axis_tvalid = core_rst_n && sorter_tvalid;
  assign m_axis_tlast  = core_rst_n && sorter_tlast;
  assign m_axis_tdata  = core_rst_n ? sorter_tdata : 64'd0;
  assign m_axis_tuser  = core_rst_n ? sorter_tuser : 3'd0;

  rpn_apb_regs u_apb (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .template_valid (template_valid),
    .drop_count     (drop_count),
    .commit         (commit),
    .hold           (hold),
    .stride         (stride),
    .pw_shift       (pw_shift),
    .pen_k          (pen_k),
    .win_inf        (win_inf),
    .anchor_w       (anchor_w),
    .anchor_h       (anchor_h),
    .weight_req     (weight_req),
    .weight_grant   (weight_grant),
    .weight_addr    (weight_addr),
    .weight_data    (weight_data)
  );

  // SEARCH BANKS

  logic [7:0][127:0] search_rdata;

  for (genvar i = 0; i < 8; i++) begin : g_search
    logic write;

    assign write = ingress_search_we && (ingress_bank == 3'(i));

    rpn_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (write || corr_search_re[i]),
      .we    (write),
      .addr  (write ? ingress_row : corr_search_row),
      .wdata (ingress_data),
      .rdata (search_rdata[i])
    );
  end

  // TEMPLATE BANKS

  logic [3:0][127:0] template_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_template
    logic write;

    assign write = ingress_template_we && (ingress_bank[1:0] == 2'(i));

    rpn_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (write || corr_template_re[i]),
      .we    (write),
      .addr  (write ? ingress_row : corr_template_row),
      .wdata (ingress_data),
      .rdata (template_rdata[i])
    );
  end

  // FIRST READ STAGE
  // One register per bank, placed in the pin channel beside it, on the
  // correlation array's gated clock.
  always_ff @(posedge corr_gclk) begin
    search_stage   <= search_rdata;
    template_stage <= template_rdata;
  end

  // PLANE BANKS

  logic [4:0][127:0] plane_rdata;
  logic [2:0]        plane_rd_bank;

  for (genvar i = 0; i < 5; i++) begin : g_plane
    logic write;
    logic read;

    assign write = plane_we && (plane_addr[10:8] == 3'(i));
    assign read  = plane_rd_en && (plane_rd_addr[10:8] == 3'(i));

    rpn_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (write || read),
      .we    (write),
      .addr  (write ? plane_addr[7:0] : plane_rd_addr[7:0]),
      .wdata (plane_wdata),
      .rdata (plane_rdata[i])
    );
  end

  always_ff @(posedge clk) begin
    plane_rd_bank <= plane_rd_addr[10:8];
  end

  always_ff @(posedge clk) begin
    case (plane_rd_bank)
      3'd0:    plane_rd_data <= plane_rdata[0];
      3'd1:    plane_rd_data <= plane_rdata[1];
      3'd2:    plane_rd_data <= plane_rdata[2];
      3'd3:    plane_rd_data <= plane_rdata[3];
      default: plane_rd_data <= plane_rdata[4];
    endcase
  end

  // WEIGHT BANKS

  logic [1:0][63:0] weight_rdata;

  for (genvar i = 0; i < 2; i++) begin : g_weight
    rpn_sram_128x64 u_bank (
      .clk   (clk),
      .ce    (weight_grant || weight_rd_en),
      .we    (weight_grant),
      .addr  (weight_grant ? weight_addr : weight_rd_addr),
      .wdata (weight_data[64 * i +: 64]),
      .rdata (weight_rdata[i])
    );
  end

  always_ff @(posedge clk) begin
    weight_rd_data <= weight_rdata;
  end

endmodule
