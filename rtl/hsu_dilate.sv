// Level dilation

module hsu_dilate
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  hsu_config_t config_set,
  input  logic        frame_take,

  // level stream
  input  logic        lvl_valid,
  input  logic [6:0]  lvl_row,
  input  logic [6:0]  lvl_col,
  input  logic [9:0]  lvl_level,

  // dilated stream
  output logic        dil_valid,
  output logic [6:0]  dil_row,
  output logic [6:0]  dil_col,
  output logic [9:0]  dil_level,

  // zone level port
  input  logic        lvl_req,
  input  logic        lvl_we,
  input  logic        lvl_bank,
  input  logic [7:0]  lvl_addr,
  input  logic [31:0] lvl_wdata,
  output logic        lvl_gnt,
  output logic        lvl_rvalid,
  output logic [31:0] lvl_rdata,

  // dilation memories
  output logic        dil0_cs,
  output logic        dil0_we,
  output logic [3:0]  dil0_wmask,
  output logic [7:0]  dil0_addr,
  output logic [31:0] dil0_wdata,
  input  logic [31:0] dil0_rdata,
  output logic        dil1_cs,
  output logic        dil1_we,
  output logic [3:0]  dil1_wmask,
  output logic [7:0]  dil1_addr,
  output logic [31:0] dil1_wdata,
  input  logic [31:0] dil1_rdata
);

  logic            gclk;
  logic            clock_enable;
  logic            stages_busy;
  logic            pad;
  logic            slot;
  logic            first;
  logic            last;
  logic [9:0]      level_in;
  logic [5:0][9:0] prefix;
  logic [9:0]      across;
  logic [9:0]      horizontal;
  logic [7:0]      center;
  logic [7:0]      center_next;
  logic [6:0]      row_now;
  logic [3:0]      tail;
  logic            read_now;
  logic            read_d1;
  logic            write_now;
  logic            merge_now;
  logic            final_now;
  logic            rows_kept;
  logic            row_out;
  logic [5:0][9:0] above;
  logic [9:0]      near_max;
  logic [9:0]      mid_max;
  logic [9:0]      far_max;
  logic [9:0]      upper_max;
  logic [9:0]      lower_max;
  logic            dil_access;
  logic [31:0]     write0;
  logic [31:0]     write1;
  logic            side_read_d1;
  logic            side_bank_d1;
  logic            side_read_d2;
  logic            side_bank_d2;

  // run only while a column or a zone access is in flight
  assign stages_busy = read_now | read_d1 | write_now | merge_now | final_now | dil_valid;
  assign clock_enable = lvl_valid | lvl_req | stages_busy | (tail != 4'd0) | side_read_d1 | side_read_d2;

  hsu_clock_gate u_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Pad each row with three zero columns, 4, 8 and 12 clocks after its last
  // column, to push out the maxima of the last three columns.
  assign pad = tail[1:0] == 2'd1;
  assign slot = lvl_valid | pad;
  assign first = lvl_valid & (lvl_col == 7'd0);
  assign last = lvl_valid & (lvl_col == config_set.width_cells - 7'd1);
  assign level_in = lvl_level & {10{lvl_valid}};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (frame_take) begin
      tail <= '0;
    end else if (last) begin
      tail <= 4'd12;
    end else if (tail != 4'd0) begin
      tail <= tail - 4'd1;
    end
  end

  // Keep the running maxima of the last one to six levels of the row.
  // Column c is complete when column c+3 arrives.
  assign across = (prefix[5] >= level_in) ? prefix[5] : level_in;
  assign center_next = lvl_valid ? {1'b0, lvl_col} - 8'd3 : center + 8'd1;

  always_ff @(posedge gclk) begin
    if (slot) begin
      prefix[0] <= level_in;
      for (int j = 1; j < 6; j++) begin
        if (first | (prefix[j-1] < level_in)) begin
          prefix[j] <= level_in;
        end else begin
          prefix[j] <= prefix[j-1];
        end
      end
      center <= center_next;
    end
    if (lvl_valid) begin
      row_now <= lvl_row;
      rows_kept <= lvl_row != 7'd0;
    end
  end

  // start a column once its horizontal maximum is known
  always_ff @(posedge gclk) begin
    if (slot & ~center_next[7]) begin
      horizontal <= first ? level_in : across;
    end
  end

  // Drop every column in flight at a frame lvl_valid, so that a cut update
  // leaves nothing behind in the next frame.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_now <= 1'b0;
      read_d1 <= 1'b0;
      write_now <= 1'b0;
      merge_now <= 1'b0;
      final_now <= 1'b0;
      dil_valid <= 1'b0;
    end else begin
      read_now <= slot & ~center_next[7] & ~frame_take;
      read_d1 <= read_now & ~frame_take;
      write_now <= read_d1 & ~frame_take;
      merge_now <= write_now & ~frame_take;
      final_now <= merge_now & ~frame_take;
      dil_valid <= final_now & row_out & ~frame_take;
    end
  end

  // The memories still hold the previous frame, so every stored row reads
  // as zero at row 0. Later rows then only ever see rows of this frame.
  assign row_out = row_now >= 7'd3;
  assign above[0] = dil0_rdata[29:20] & {10{rows_kept}};
  assign above[1] = dil0_rdata[19:10] & {10{rows_kept}};
  assign above[2] = dil0_rdata[9:0] & {10{rows_kept}};
  assign above[3] = dil1_rdata[29:20] & {10{rows_kept}};
  assign above[4] = dil1_rdata[19:10] & {10{rows_kept}};
  assign above[5] = dil1_rdata[9:0] & {10{rows_kept}};

  // shift the column down by one row in both memories
  assign write0 = {2'd0, horizontal, above[0], above[1]};
  assign write1 = {2'd0, above[2], above[3], above[4]};

  // lvl_valid the vertical maximum over three clocks
  always_ff @(posedge gclk) begin
    if (write_now) begin
      near_max <= (above[0] >= above[1]) ? above[0] : above[1];
      mid_max <= (above[2] >= above[3]) ? above[2] : above[3];
      far_max <= (above[4] >= above[5]) ? above[4] : above[5];
    end
    if (merge_now) begin
      upper_max <= (near_max >= mid_max) ? near_max : mid_max;
      lower_max <= (far_max >= horizontal) ? far_max : horizontal;
      dil_row <= row_now - 7'd3;
      dil_col <= center[6:0];
    end
    if (final_now) begin
      dil_level <= (upper_max >= lower_max) ? upper_max : lower_max;
    end
  end

  // Share the memories with the zone levels. The dilation reads in one
  // clock and writes two clocks later, and the zone port takes the others.
  assign dil_access = read_now | write_now;
  assign lvl_gnt = lvl_req & ~dil_access;

  assign dil0_cs = dil_access | (lvl_gnt & ~lvl_bank);
  assign dil1_cs = dil_access | (lvl_gnt & lvl_bank);
  assign dil0_we = dil_access ? write_now : lvl_we;
  assign dil1_we = dil_access ? write_now : lvl_we;
  assign dil0_wmask = 4'hf;
  assign dil1_wmask = 4'hf;
  assign dil0_addr = dil_access ? {1'b0, center[6:0]} : lvl_addr;
  assign dil1_addr = dil_access ? {1'b0, center[6:0]} : lvl_addr;
  assign dil0_wdata = dil_access ? write0 : lvl_wdata;
  assign dil1_wdata = dil_access ? write1 : lvl_wdata;

  // return zone reads two clocks after the grant
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      side_read_d1 <= 1'b0;
      side_read_d2 <= 1'b0;
    end else begin
      side_read_d1 <= lvl_gnt & ~lvl_we;
      side_read_d2 <= side_read_d1;
    end
  end

  always_ff @(posedge gclk) begin
    side_bank_d1 <= lvl_bank;
    side_bank_d2 <= side_bank_d1;
  end

  assign lvl_rvalid = side_read_d2;
  assign lvl_rdata = side_bank_d2 ? dil1_rdata : dil0_rdata;

endmodule
