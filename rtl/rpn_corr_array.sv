// Depthwise correlation of a search region with a template, sixteen channel lanes.
module rpn_corr_array
  import rpn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Control
  input  logic                   preload,         // read the target's requantization words
  input  logic                   start,           // first correlation read in the next cycle
  input  logic [2:0]             target,          // held from preload to the last read
  output logic                   last_read,
  output logic                   preload_done,

  // Bank reads
  output logic                   gclk,            // clocks the first read-data stage in the top
  output logic [7:0]             search_re,
  output logic [7:0]             search_row,
  output logic [3:0]             template_re,
  output logic [7:0]             template_row,
  input  logic [7:0][127:0]      search_word,     // first-stage registers, by bank
  input  logic [3:0][127:0]      template_word,

  // Requantization words
  output logic                   entry_valid,
  output logic [2:0]             entry_index,
  output logic [127:0]           entry_word,

  // Position sums
  output logic                   sum_valid,
  output logic [LANES-1:0][ACC_BITS-1:0] sum
);

  // READ COUNTERS
  logic        reading;
  logic        preloading;
  logic [4:0]  tap;
  logic [2:0]  tap_x;
  logic [4:0]  out_x;
  logic [4:0]  out_y;
  logic [1:0]  group;
  logic [10:0] position_addr;   // word of tap (0, 0) at this position
  logic [10:0] search_addr;
  logic [6:0]  template_addr;   // row within the target's half of its bank
  logic [2:0]  preload_count;

  logic        tap_end;
  logic        tap_row_end;
  logic        out_row_end;
  logic        out_col_end;
  logic        group_end;
  logic [4:0]  tap_next;
  logic [1:0]  group_next;
  logic [10:0] position_next;

  // PIPELINE
  logic        busy;
  logic [3:0]  tap_valid;       // read stages 1 to 4
  logic [3:0]  tap_first;
  logic [3:0]  tap_last;
  logic [2:0]  entry_stage;     // read stages 1 to 3
  logic [2:0]  bank_stage1;
  logic [2:0]  bank_stage2;

  logic [LANES-1:0][7:0]  search_lane;
  logic [LANES-1:0][7:0]  template_lane;
  logic [LANES-1:0][15:0] product;

  // CLOCK GATE
  rpn_clock_gate u_cg (
    .clk         (clk),
    .enable      (!rst_n || start || preload || busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // READ ORDER
  assign tap_end     = (tap == 5'(TAPS - 1));
  assign tap_row_end = (tap_x == 3'(KERNEL - 1));
  assign out_col_end = (out_x == 5'(OUT_SIDE - 1));
  assign out_row_end = (out_y == 5'(OUT_SIDE - 1));
  assign group_end   = tap_end && out_col_end && out_row_end;
  assign last_read   = reading && group_end && (group == 2'(GROUPS - 1));

  assign tap_next   = tap_end ? 5'd0 : tap + 5'd1;
  assign group_next = group_end ? group + 2'd1 : group;

  always_comb begin
    if (group_end) begin
      position_next = {9'd0, group + 2'd1};
    end else if (out_col_end) begin
      position_next = position_addr + 11'(STEP_OUT_ROW);
    end else begin
      position_next = position_addr + 11'(STEP_POSITION);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      preloading    <= 1'b0;
      tap           <= '0;
      tap_x         <= '0;
      out_x         <= '0;
      out_y         <= '0;
      group         <= '0;
      position_addr <= '0;
      search_addr   <= '0;
      template_addr <= '0;
      preload_count <= '0;
    end else if (start) begin
      reading       <= 1'b1;
      tap           <= '0;
      tap_x         <= '0;
      out_x         <= '0;
      out_y         <= '0;
      group         <= '0;
      position_addr <= '0;
      search_addr   <= '0;
      template_addr <= '0;
    end else if (preload) begin
      preloading    <= 1'b1;
      preload_count <= '0;
      template_addr <= 7'(REQUANT_ROW);
    end else if (reading) begin
      reading       <= !last_read;
      tap           <= tap_next;
      tap_x         <= tap_row_end ? 3'd0 : tap_x + 3'd1;
      template_addr <= {tap_next, group_next};
      group         <= group_next;
      if (tap_end) begin
        out_x         <= out_col_end ? 5'd0 : out_x + 5'd1;
        position_addr <= position_next;
        search_addr   <= position_next;
        if (out_col_end) begin
          out_y <= out_row_end ? 5'd0 : out_y + 5'd1;
        end
      end else if (tap_row_end) begin
        search_addr <= search_addr + 11'(STEP_TAP_ROW);
      end else begin
        search_addr <= search_addr + 11'(STEP_TAP);
      end
    end else if (preloading) begin
      preloading    <= (preload_count != 3'd7);
      preload_count <= preload_count + 3'd1;
      template_addr <= template_addr + 7'd1;
    end
  end

  // BANK SELECT
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      search_re[i] = reading && (search_addr[2:0] == 3'(i));
    end
    for (int i = 0; i < 4; i++) begin
      template_re[i] = (reading || preloading) && (target[2:1] == 2'(i));
    end
  end

  assign search_row   = search_addr[10:3];
  assign template_row = {target[0], template_addr};

  // STAGE FLAGS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tap_valid   <= '0;
      tap_first   <= '0;
      tap_last    <= '0;
      entry_stage <= '0;
      sum_valid   <= 1'b0;
    end else begin
      tap_valid   <= {tap_valid[2:0], reading};
      tap_first   <= {tap_first[2:0], reading && (tap == 5'd0)};
      tap_last    <= {tap_last[2:0], reading && tap_end};
      entry_stage <= {entry_stage[1:0], preloading};
      sum_valid   <= tap_valid[3] && tap_last[3];
    end
  end

  always_ff @(posedge gclk) begin
    bank_stage1 <= search_addr[2:0];
    bank_stage2 <= bank_stage1;
  end

  assign busy = reading || preloading || (|tap_valid) || (|entry_stage) || sum_valid;

  // LANE REGISTERS
  // The bank is selected here, in the third cycle after the read, and the
  // word fans out to the sixteen lanes from this one register stage.
  always_ff @(posedge gclk) begin
    search_lane   <= search_word[bank_stage2];
    template_lane <= template_word[target[2:1]];
  end

  // MULTIPLY AND ACCUMULATE
  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      product[i] <= $signed(search_lane[i]) * $signed(template_lane[i]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      if (tap_first[3]) begin
        sum[i] <= ACC_BITS'($signed(product[i]));
      end else begin
        sum[i] <= sum[i] + ACC_BITS'($signed(product[i]));
      end
    end
  end

  // REQUANTIZATION WORDS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_index <= '0;
    end else if (preload) begin
      entry_index <= '0;
    end else if (entry_valid) begin
      entry_index <= entry_index + 3'd1;
    end
  end

  assign entry_valid  = entry_stage[2];
  assign entry_word   = template_lane;
  assign preload_done = entry_valid && (entry_index == 3'd7);

endmodule
