// Cell statistics

module hsu_stats
  import hsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  hsu_config_t  config_set,

  // pixels at P0, position at T1
  input  logic [159:0] p0_data,
  input  logic         pix_in_frame,
  input  logic [8:0]   pix_t,
  input  logic [10:0]  pix_y,

  // passes
  input  logic         frame_take,
  input  logic         pass_strobe,
  input  logic [6:0]   pass_row,
  input  logic [6:0]   pass_col,
  input  logic         pass_flush,

  // accumulator memory
  output logic         acc_cs,
  output logic         acc_we,
  output logic [3:0]   acc_wmask,
  output logic [7:0]   acc_addr,
  output logic [31:0]  acc_wdata,
  input  logic [31:0]  acc_rdata,

  // column stream
  output logic         col_valid,
  output logic [6:0]   col_row,
  output logic [6:0]   col_index,
  output logic [9:0]   col_mean_above,
  output logic [9:0]   col_max_mid,
  output logic [9:0]   col_mean_mid,
  output logic [9:0]   col_mean_below,
  output logic [9:0]   col_max_below,
  output logic         col_above_ok,
  output logic         col_mid_ok,
  output logic         col_below_ok
);

  logic [3:0][9:0] bright;
  logic [5:0]      wins;
  logic [3:0]      top;
  logic [9:0]      clock_max;
  logic [11:0]     clock_sum;
  logic            clock_first;
  logic [9:0]      column_max;
  logic [13:0]     column_sum;
  logic [9:0]      column_max_next;
  logic            end_t2;
  logic            end_t3;
  logic            end_t4;
  logic [6:0]      column_q;
  logic            row_first;
  logic            row_first_q;
  logic [9:0]      prior_max;
  logic [17:0]     prior_sum;
  logic [9:0]      cell_max;
  logic [17:0]     cell_sum;
  logic [9:0]      merged_max;
  logic [17:0]     merged_sum;
  logic            pass_d1;
  logic            pass_d2;
  logic            eight_lines;
  logic [9:0]      cell_mean;
  logic            read_acc;
  logic            write_any;
  logic [31:0]     acc_word;
  logic [31:0]     detector_word;
  logic            ok_above;
  logic            ok_mid;
  logic            ok_below;

  // take the brightness of each pixel at T1
  for (genvar k = 0; k < 4; k++) begin : g_pixel
    logic [9:0] red;
    logic [9:0] green;
    logic [9:0] blue;
    logic       red_top;
    logic       green_over_blue;

    assign red = p0_data[40*k+29 -: 10];
    assign green = p0_data[40*k+19 -: 10];
    assign blue = p0_data[40*k+9 -: 10];

    // compare all pairs at once to keep one comparator on the path
    assign red_top = (red >= green) & (red >= blue);
    assign green_over_blue = green >= blue;

    always_ff @(posedge clk) begin
      if (red_top) begin
        bright[k] <= red;
      end else if (green_over_blue) begin
        bright[k] <= green;
      end else begin
        bright[k] <= blue;
      end
    end
  end

  // Reduce the four pixels of a clock at T2. The largest is picked from all
  // six comparisons at once, to keep a single comparator on the path.
  assign wins[0] = bright[0] >= bright[1];
  assign wins[1] = bright[0] >= bright[2];
  assign wins[2] = bright[0] >= bright[3];
  assign wins[3] = bright[1] >= bright[2];
  assign wins[4] = bright[1] >= bright[3];
  assign wins[5] = bright[2] >= bright[3];
  assign top[0] = wins[0] & wins[1] & wins[2];
  assign top[1] = ~wins[0] & wins[3] & wins[4];
  assign top[2] = ~wins[1] & ~wins[3] & wins[5];
  assign top[3] = ~wins[2] & ~wins[4] & ~wins[5];

  always_ff @(posedge clk) begin
    clock_max <= (bright[0] & {10{top[0]}}) | (bright[1] & {10{top[1]}})
               | (bright[2] & {10{top[2]}}) | (bright[3] & {10{top[3]}});
    clock_sum <= 12'(bright[0]) + 12'(bright[1]) + 12'(bright[2]) + 12'(bright[3]);
    clock_first <= pix_t[1:0] == 2'd0;
  end

  // gather the 16 pixels of a cell column in the line at T3
  assign column_max_next = (column_max >= clock_max) ? column_max : clock_max;

  always_ff @(posedge clk) begin
    if (clock_first) begin
      column_max <= clock_max;
      column_sum <= 14'(clock_sum);
    end else begin
      column_max <= column_max_next;
      column_sum <= column_sum + 14'(clock_sum);
    end
  end

  // follow the last clock of each in-frame column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_t2 <= 1'b0;
      end_t3 <= 1'b0;
      end_t4 <= 1'b0;
    end else begin
      end_t2 <= pix_in_frame & (pix_t[1:0] == 2'd3);
      end_t3 <= end_t2;
      end_t4 <= end_t3;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_in_frame & (pix_t[1:0] == 2'd3)) begin
      column_q <= pix_t[8:2];
    end
  end

  // Merge the column into the running cell. The first line of a cell row
  // starts afresh and its column is never read. The cell is used only in
  // the clock after it is loaded, and it reads as zero in flush passes,
  // which have no pixels.
  assign row_first = pix_y[3:0] == 4'd0;

  // register the line flag, which is stable for the whole line
  always_ff @(posedge clk) begin
    row_first_q <= row_first;
  end

  assign prior_max = acc_rdata[27:18] & {10{~row_first_q}};
  assign prior_sum = acc_rdata[17:0] & {18{~row_first_q}};
  assign merged_max = (prior_max >= column_max) ? prior_max : column_max;
  assign merged_sum = prior_sum + 18'(column_sum);

  always_ff @(posedge clk) begin
    cell_max <= merged_max & {10{end_t3}};
    cell_sum <= merged_sum & {18{end_t3}};
  end

  // follow the strobes of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_d1 <= 1'b0;
      pass_d2 <= 1'b0;
      col_valid <= 1'b0;
    end else begin
      pass_d1 <= pass_strobe & ~frame_take;
      pass_d2 <= pass_d1 & ~frame_take;
      col_valid <= pass_d2 & ~frame_take;
    end
  end

  // shift the row flags at the first column of each pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ok_above <= 1'b0;
      ok_mid <= 1'b0;
      ok_below <= 1'b0;
    end else if (pass_strobe & (pass_col == 7'd0)) begin
      ok_above <= (pass_row != 7'd0) & ok_mid;
      ok_mid <= (pass_row != 7'd0) & ok_below;
      ok_below <= ~pass_flush;
    end
  end

  // divide by the pixel count of the cell
  assign eight_lines = config_set.height_units[0] & (pass_row == config_set.height_units[7:1]);
  assign cell_mean = eight_lines ? cell_sum[16:7] : cell_sum[17:8];

  // Read the column in the fourth clock, the detector word in the fifth, and
  // write one of them back in the seventh, so three of every four clocks at
  // most are used.
  assign read_acc = pix_in_frame & (pix_t[1:0] == 2'd3) & ~row_first_q;
  assign write_any = pass_d2 | end_t4;
  assign acc_word = {4'd0, cell_max, cell_sum};
  assign detector_word = {2'd0, acc_rdata[9:0], cell_max, cell_mean};

  assign acc_cs = read_acc | pass_strobe | write_any;
  assign acc_we = write_any;
  assign acc_wmask = 4'hf;

  always_comb begin
    if (read_acc) begin
      acc_addr = {1'b0, pix_t[8:2]};
    end else if (pass_strobe | pass_d2) begin
      acc_addr = {1'b1, pass_col};
    end else begin
      acc_addr = {1'b0, column_q};
    end
  end

  assign acc_wdata = pass_d2 ? detector_word : acc_word;

  // load the column stream, blanking rows outside the frame
  always_ff @(posedge clk) begin
    col_mean_above <= acc_rdata[29:20] & {10{ok_above}};
    col_max_mid <= acc_rdata[19:10] & {10{ok_mid}};
    col_mean_mid <= acc_rdata[9:0] & {10{ok_mid}};
    col_max_below <= cell_max;
    col_mean_below <= cell_mean;
  end

  assign col_row = pass_row;
  assign col_index = pass_col;
  assign col_above_ok = ok_above;
  assign col_mid_ok = ok_mid;
  assign col_below_ok = ok_below;

endmodule
