// Bright-cell detector

module hsu_detect
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  hsu_config_t config_set,
  input  logic        frame_take,

  // column stream
  input  logic        col_valid,
  input  logic [6:0]  col_row,
  input  logic [6:0]  col_index,
  input  logic [9:0]  col_mean_above,
  input  logic [9:0]  col_max_mid,
  input  logic [9:0]  col_mean_mid,
  input  logic [9:0]  col_mean_below,
  input  logic        col_mid_ok,

  // level stream
  output logic        lvl_valid,
  output logic [6:0]  lvl_row,
  output logic [6:0]  lvl_col,
  output logic [9:0]  lvl_level
);

  logic       gclk;
  logic       clock_enable;
  logic       in_live;
  logic       in_first;
  logic       in_last;
  logic       in_dark_ends;
  logic       in_dark_column;
  logic       in_bright;
  logic       center_valid;
  logic [6:0] center_row;
  logic [6:0] center_col;
  logic [9:0] center_max;
  logic       center_bright;
  logic       center_dark_ends;
  logic       center_dark_column;
  logic       left_dark;
  logic       right_dark;
  logic [2:0] tail;
  logic       emit_arrive;
  logic       emit_tail;
  logic       flagged;

  // run only while a column is in flight
  assign clock_enable = col_valid | lvl_valid | (tail != 3'd0);

  hsu_clock_gate u_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Compare the incoming column. Rows outside the frame arrive as zeros,
  // which always count as dark, so only the centre row needs its flag.
  assign in_live = col_row != 7'd0;
  assign in_first = col_index == 7'd0;
  assign in_last = col_index == config_set.width_cells - 7'd1;
  assign in_dark_ends = (col_mean_above <= config_set.dark) & (col_mean_below <= config_set.dark);
  assign in_dark_column = in_dark_ends & (col_mean_mid <= config_set.dark);
  assign in_bright = col_mid_ok & (col_max_mid >= config_set.bright);

  // Emit the centre when its right neighbour arrives, or four clocks after
  // the last column with no right neighbour. Pass 0 has no centre row, and
  // a column 0 never closes a centre left from a cut pass. Nothing is
  // emitted from the frame-take clock on, so a cut update leaves no level
  // behind in the next frame.
  assign emit_arrive = col_valid & ~in_first & center_valid;
  assign emit_tail = tail == 3'd1;
  assign right_dark = ~emit_arrive | in_dark_column;
  assign flagged = center_bright & center_dark_ends & left_dark & right_dark;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
      tail <= '0;
      lvl_valid <= 1'b0;
    end else begin
      if (col_valid) begin
        center_valid <= in_live;
      end else if (emit_tail) begin
        center_valid <= 1'b0;
      end
      if (frame_take) begin
        tail <= '0;
      end else if (col_valid & in_live & in_last) begin
        tail <= 3'd4;
      end else if (tail != 3'd0) begin
        tail <= tail - 3'd1;
      end
      lvl_valid <= (emit_arrive | emit_tail) & ~frame_take;
    end
  end

  // hold the centre column and the left neighbour
  always_ff @(posedge gclk) begin
    if (col_valid & in_live) begin
      center_row <= col_row - 7'd1;
      center_col <= col_index;
      center_max <= col_max_mid;
      center_bright <= in_bright;
      center_dark_ends <= in_dark_ends;
      center_dark_column <= in_dark_column;
      left_dark <= in_first | center_dark_column;
    end
  end

  // load the level of the emitted cell
  always_ff @(posedge gclk) begin
    if (emit_arrive | emit_tail) begin
      lvl_row <= center_row;
      lvl_col <= center_col;
      lvl_level <= center_max & {10{flagged}};
    end
  end

endmodule
