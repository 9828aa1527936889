// Zone levels, minima, caps and lifts

module hsu_zone
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  hsu_config_t config_set,

  input  logic        frame_start,
  input  logic        update_start,
  input  logic        update_abandon,
  output logic        update_busy,
  output logic        update_done,

  input  logic        col_valid,
  input  logic [6:0]  col_row,
  input  logic [6:0]  col_index,
  input  logic [9:0]  col_max_below,
  input  logic        col_below_ok,

  input  logic        bwd_valid,
  input  logic [6:0]  bwd_row,
  input  logic [6:0]  bwd_col,
  input  logic [3:0]  bwd_dist,
  input  logic        bwd_last,
  output logic        bwd_stall,

  output logic        lvl_req,
  output logic        lvl_we,
  output logic        lvl_bank,
  output logic [7:0]  lvl_addr,
  output logic [31:0] lvl_wdata,
  input  logic        lvl_gnt,
  input  logic        lvl_rvalid,
  input  logic [31:0] lvl_rdata,

  output logic        zone_cs,
  output logic        zone_we,
  output logic [3:0]  zone_wmask,
  output logic [8:0]  zone_addr,
  output logic [31:0] zone_wdata,
  input  logic [31:0] zone_rdata,

  input  logic        line_req,
  input  logic [8:0]  line_addr,
  output logic        line_rvalid,
  output logic [31:0] line_rdata,

  input  logic        caps_req,
  input  logic [8:0]  caps_addr,
  output logic        caps_gnt,
  output logic        caps_rvalid,
  output logic [31:0] caps_rdata
);

  localparam logic [LIFT_BITS-1:0] LIFT_ONE = LIFT_BITS'(1) << GAIN_FRAC_BITS;

  // take the larger level
  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return (b > a) ? b : a;
  endfunction

  // take the smaller distance
  function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
    return (b < a) ? b : a;
  endfunction

  // multiply by the 11 words of a zone row
  function automatic logic [7:0] times_eleven(input logic [4:0] n);
    return {n, 3'b000} + {2'b00, n, 1'b0} + {3'b000, n};
  endfunction

  // gate the unit clock
  logic gclk;
  logic gate_enable;

  hsu_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // hold the derived sizes of the current set
  logic [6:0]  last_col;
  logic [6:0]  last_cell_row;
  logic        half_row;
  logic [4:0]  last_zone_col;
  logic [4:0]  last_zone_row;
  always_ff @(posedge gclk) begin
    last_col <= config_set.width_cells - 7'd1;
    last_cell_row <= 7'((config_set.height_units - 8'd1) >> 1);
    half_row <= config_set.height_units[0];
    if (config_set.zone_cols == 6'd0) begin
      last_zone_col <= 5'd0;
    end else if (config_set.zone_cols > 6'd32) begin
      last_zone_col <= 5'd31;
    end else begin
      last_zone_col <= 5'(config_set.zone_cols - 6'd1);
    end
    if (config_set.zone_rows == 5'd0) begin
      last_zone_row <= 5'd0;
    end else if (config_set.zone_rows > 5'd18) begin
      last_zone_row <= 5'd17;
    end else begin
      last_zone_row <= config_set.zone_rows - 5'd1;
    end
  end

  // gather the zone levels during the frame

  typedef enum logic [2:0] {
    GATHER_IDLE,
    GATHER_CLEAR,
    GATHER_END,
    GATHER_ALIGN,
    GATHER_WRITE,
    GATHER_LAST
  } gather_state_t;

  gather_state_t gather_state;

  logic        gather_valid;
  logic [6:0]  gather_row;
  logic [6:0]  gather_col;
  logic [9:0]  gather_value;
  logic [6:0]  gather_pass;

  logic [4:0]  gather_zone_col;
  logic [11:0] gather_col_low;
  logic [11:0] gather_col_high;
  logic [9:0]  gather_max;
  logic        gather_straddle;

  logic [4:0]  gather_zone_row;
  logic [11:0] gather_row_low;
  logic [11:0] gather_row_high;

  logic        ring_flush;
  logic [9:0]  ring_value;
  logic [4:0]  rotations;
  logic [9:0]  ring_a [32];
  logic [9:0]  ring_b [32];

  logic        final_pass;
  logic        final_second;
  logic [1:0]  out_field;
  logic [3:0]  out_word;
  logic [19:0] out_data;
  logic        level_write_pending;
  logic        level_write_bank;
  logic [7:0]  level_write_addr;
  logic [29:0] level_write_data;
  logic        levels_done;

  logic [4:0]  start_zone_col;
  logic [11:0] start_col_low;
  logic [4:0]  start_zone_row;
  logic [11:0] start_row_low;
  logic [4:0]  last_level_row;

  logic        rotate;
  logic [9:0]  flush_value;
  logic [9:0]  ring_a_in;
  logic [9:0]  ring_b_in;
  logic        handoff;

  // capture the in-frame row of each pass
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= col_valid & col_below_ok;
    end
  end

  always_ff @(posedge gclk) begin
    if (col_valid & col_below_ok) begin
      gather_row <= col_row;
      gather_col <= col_index;
      gather_value <= col_max_below;
    end
  end

  // walk the zone columns across the pass
  logic [10:0] gather_x0;
  logic [11:0] gather_x_end;
  logic        gather_can_step;
  logic        gather_cross_start;
  logic        gather_cross_inside;
  logic [11:0] gather_y_end;

  assign gather_x0 = {gather_col, 4'b0000};
  assign gather_x_end = {gather_col + 8'd1, 4'b0000};
  assign gather_can_step = (gather_zone_col < last_zone_col);
  assign gather_cross_start = gather_can_step & ({1'b0, gather_x0} >= gather_col_high);
  assign gather_cross_inside = gather_can_step & ~gather_cross_start & (gather_x_end > gather_col_high);
  assign gather_y_end = (half_row & (gather_row == last_cell_row)) ? {1'b0, gather_row, 4'b1000} : {gather_row + 8'd1, 4'b0000};

  always_ff @(posedge gclk) begin
    if (col_valid & col_below_ok & (col_index == 7'd0)) begin
      gather_zone_col <= 5'd0;
      gather_col_low <= 12'd0;
      gather_col_high <= {1'b0, config_set.zone_w};
      gather_max <= 10'd0;
      if (col_row == 7'd0) begin
        gather_zone_row <= 5'd0;
        gather_row_low <= 12'd0;
        gather_row_high <= {1'b0, config_set.zone_h};
      end
    end else if (gather_valid) begin
      if (gather_cross_start | gather_cross_inside) begin
        gather_zone_col <= gather_zone_col + 5'd1;
        gather_col_low <= gather_col_high;
        gather_col_high <= gather_col_high + {1'b0, config_set.zone_w};
        gather_max <= gather_value;
      end else begin
        gather_max <= larger(gather_max, gather_value);
      end
    end else if ((gather_state == GATHER_WRITE) & rotate & (rotations == 5'd31)) begin
      gather_zone_row <= gather_zone_row + 5'd1;
      if (~final_pass) begin
        gather_row_low <= gather_row_high;
        gather_row_high <= gather_row_high + {1'b0, config_set.zone_h};
      end
    end

    if (gather_valid & (gather_col == 7'd0)) begin
      gather_straddle <= (gather_zone_row < last_zone_row) & (gather_y_end > gather_row_high);
    end

    // keep the walk start of the last cell for the update
    if (gather_valid & (gather_col == last_col)) begin
      gather_pass <= gather_row;
      start_zone_col <= gather_cross_start ? gather_zone_col + 5'd1 : gather_zone_col;
      start_col_low <= gather_cross_start ? gather_col_high : gather_col_low;
    end
    if ((gather_state == GATHER_ALIGN) & (rotations == 5'd0) & final_pass) begin
      start_zone_row <= gather_zone_row;
      start_row_low <= gather_row_low;
      last_level_row <= gather_zone_row + {4'b0000, gather_straddle};
    end
  end

  // flush the running maximum on leaving a column
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_flush <= 1'b0;
    end else begin
      ring_flush <= gather_valid & (gather_cross_start | gather_cross_inside);
    end
  end

  always_ff @(posedge gclk) begin
    if (gather_valid) begin
      ring_value <= gather_cross_start ? gather_max : larger(gather_max, gather_value);
    end
  end

  // rotate the two zone rows
  // Entry 0 is always the current zone column, so no entry is ever read
  // through a wide multiplexer. A pass ends with 32 rotations in all.
  assign handoff = (out_field == 2'd2) | (rotations == 5'd31);

  always_comb begin
    rotate = 1'b0;
    flush_value = 10'd0;
    ring_a_in = ring_a[0];
    ring_b_in = ring_b[0];
    case (gather_state)
      GATHER_CLEAR: begin
        rotate = 1'b1;
        ring_a_in = 10'd0;
        ring_b_in = 10'd0;
      end
      GATHER_WRITE: begin
        rotate = ~(level_write_pending & handoff);
        ring_a_in = ring_b[0];
        ring_b_in = 10'd0;
      end
      GATHER_END: begin
        rotate = 1'b1;
        flush_value = ring_flush ? ring_value : gather_max;
      end
      GATHER_ALIGN: begin
        rotate = (rotations != 5'd0);
      end
      default: begin
        rotate = ring_flush;
        flush_value = ring_value;
      end
    endcase
    if ((gather_state != GATHER_CLEAR) & (gather_state != GATHER_WRITE)) begin
      ring_a_in = larger(ring_a[0], flush_value);
      ring_b_in = gather_straddle ? larger(ring_b[0], flush_value) : ring_b[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rotate) begin
      for (int k = 0; k < 31; k++) begin
        ring_a[k] <= ring_a[k+1];
        ring_b[k] <= ring_b[k+1];
      end
      ring_a[31] <= ring_a_in;
      ring_b[31] <= ring_b_in;
    end
  end

  // sequence the ring between passes
  logic [7:0] level_row_addr;
  assign level_row_addr = 8'd128 + times_eleven({1'b0, gather_zone_row[4:1]});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gather_state <= GATHER_IDLE;
      rotations <= 5'd0;
      final_pass <= 1'b0;
      final_second <= 1'b0;
      level_write_pending <= 1'b0;
      levels_done <= 1'b0;
    end else if (frame_start) begin
      gather_state <= GATHER_CLEAR;
      rotations <= 5'd0;
      final_pass <= 1'b0;
      final_second <= 1'b0;
      level_write_pending <= 1'b0;
      levels_done <= 1'b0;
    end else begin
      if (rotate) begin
        rotations <= rotations + 5'd1;
      end
      if (lvl_gnt & level_write_pending) begin
        level_write_pending <= 1'b0;
      end

      case (gather_state)
        GATHER_CLEAR: begin
          if (rotations == 5'd31) begin
            gather_state <= GATHER_IDLE;
          end
        end
        GATHER_IDLE: begin
          if (gather_valid & (gather_col == last_col)) begin
            gather_state <= GATHER_END;
            final_pass <= (gather_row == last_cell_row);
          end
        end
        GATHER_END: begin
          if (~ring_flush) begin
            gather_state <= GATHER_ALIGN;
          end
        end
        GATHER_ALIGN: begin
          if (rotations == 5'd0) begin
            if (final_pass) begin
              gather_state <= GATHER_WRITE;
              final_second <= gather_straddle;
            end else if ((gather_zone_row < last_zone_row) & ({gather_pass + 8'd1, 4'b0000} >= gather_row_high)) begin
              gather_state <= GATHER_WRITE;
            end else begin
              gather_state <= GATHER_IDLE;
            end
          end
        end
        GATHER_WRITE: begin
          if (rotate & (rotations == 5'd31)) begin
            if (final_pass & final_second) begin
              final_second <= 1'b0;
            end else if (final_pass) begin
              gather_state <= GATHER_LAST;
            end else begin
              gather_state <= GATHER_IDLE;
            end
          end
        end
        GATHER_LAST: begin
          if (~level_write_pending) begin
            levels_done <= 1'b1;
            gather_state <= GATHER_IDLE;
          end
        end
        default: begin
          gather_state <= GATHER_IDLE;
        end
      endcase

      // hand each completed word of three levels to the side port
      if ((gather_state == GATHER_WRITE) & rotate & handoff) begin
        level_write_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if ((gather_state == GATHER_ALIGN) & (rotations == 5'd0)) begin
      out_field <= 2'd0;
      out_word <= 4'd0;
    end else if ((gather_state == GATHER_WRITE) & rotate) begin
      if (out_field == 2'd0) begin
        out_data[9:0] <= ring_a[0];
      end else begin
        out_data[19:10] <= ring_a[0];
      end
      if (handoff) begin
        out_field <= 2'd0;
        out_word <= (rotations == 5'd31) ? 4'd0 : out_word + 4'd1;
        level_write_bank <= gather_zone_row[0];
        level_write_addr <= level_row_addr + {4'b0000, out_word};
        case (out_field)
          2'd0: level_write_data <= {20'd0, ring_a[0]};
          2'd1: level_write_data <= {10'd0, ring_a[0], out_data[9:0]};
          default: level_write_data <= {ring_a[0], out_data[19:0]};
        endcase
      end else begin
        out_field <= out_field + 2'd1;
      end
    end
  end

  // fold the zone minima during the update

  typedef enum logic [2:0] {
    TURN_RUN,
    TURN_CLOSE,
    TURN_ZONE,
    TURN_HAND,
    TURN_OPEN,
    TURN_END
  } turn_state_t;

  typedef enum logic [1:0] {
    FINISHED_FREE,
    FINISHED_FILL,
    FINISHED_READY
  } finished_state_t;

  logic            busy;
  logic            done_pulse;
  turn_state_t     turn_state;
  finished_state_t finished_state;

  logic        cell_valid;
  logic [6:0]  cell_row;
  logic [6:0]  cell_col;
  logic [3:0]  cell_dist;
  logic        cell_last;
  logic        cell_first;
  logic        cell_go;
  logic        opened;

  logic [4:0]  walk_zone_col;
  logic [11:0] walk_col_low;
  logic [11:0] walk_col_high;

  logic        walk_valid;
  logic [4:0]  walk_i0;
  logic [4:0]  walk_i1;
  logic [3:0]  walk_dist;
  logic        walk_first;
  logic        walk_last;
  logic [4:0]  run_col;
  logic [3:0]  run_min;
  logic        row_open;
  logic        final_row;

  logic        fold_valid;
  logic [4:0]  fold_index;
  logic [3:0]  fold_value;
  logic [3:0]  fold_acc;
  logic [3:0]  fold_finished;

  logic [3:0]  acc [32];
  logic [3:0]  finished [32];
  logic [4:0]  acc_row;
  logic        acc_live;
  logic [4:0]  finished_row;

  logic        row_walk_loaded;
  logic [4:0]  row_walk_zone;
  logic [11:0] row_walk_low;
  logic [11:0] row_walk_high;
  logic [4:0]  turn_jt;
  logic [4:0]  turn_jb;

  logic        restart;
  logic        process_release;
  logic        level_read_req;

  assign restart = update_abandon | update_start;

  // take cells from the backward pass
  // The first cell of each row waits while the zone rows are handed over.
  assign cell_first = (cell_col == last_col);
  assign cell_go = cell_valid & (~cell_first | opened) & (turn_state == TURN_RUN);
  assign bwd_stall = cell_valid & ~cell_go;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else if (restart) begin
      cell_valid <= 1'b0;
    end else if (bwd_valid & ~bwd_stall) begin
      cell_valid <= 1'b1;
    end else if (cell_go) begin
      cell_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (bwd_valid & ~bwd_stall) begin
      cell_row <= bwd_row;
      cell_col <= bwd_col;
      cell_dist <= bwd_dist;
      cell_last <= bwd_last;
    end
  end

  // walk the zone columns down the row
  logic [10:0] cell_x0;
  logic [11:0] cell_x_end;
  logic        walk_step_down;
  logic        end_past_low;
  logic        end_past_high;
  logic [4:0]  cell_i0;
  logic [4:0]  cell_i1;

  assign cell_x0 = {cell_col, 4'b0000};
  assign cell_x_end = {cell_col + 8'd1, 4'b0000};
  assign walk_step_down = ({1'b0, cell_x0} < walk_col_low);
  assign end_past_low = (cell_x_end > walk_col_low);
  assign end_past_high = (cell_x_end > walk_col_high);
  assign cell_i0 = walk_step_down ? walk_zone_col - 5'd1 : walk_zone_col;

  always_comb begin
    if (walk_step_down) begin
      cell_i1 = end_past_low ? walk_zone_col : walk_zone_col - 5'd1;
    end else if ((walk_zone_col < last_zone_col) & end_past_high) begin
      cell_i1 = walk_zone_col + 5'd1;
    end else begin
      cell_i1 = walk_zone_col;
    end
  end

  always_ff @(posedge gclk) begin
    if (turn_state == TURN_OPEN) begin
      walk_zone_col <= start_zone_col;
      walk_col_low <= start_col_low;
      walk_col_high <= start_col_low + {1'b0, config_set.zone_w};
    end else if (cell_go & walk_step_down) begin
      walk_zone_col <= walk_zone_col - 5'd1;
      walk_col_high <= walk_col_low;
      walk_col_low <= walk_col_low - {1'b0, config_set.zone_w};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (restart) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= cell_go;
    end
  end

  always_ff @(posedge gclk) begin
    if (cell_go) begin
      walk_i0 <= cell_i0;
      walk_i1 <= cell_i1;
      walk_dist <= cell_dist;
      walk_first <= cell_first;
      walk_last <= cell_last;
    end
  end

  // flush the running minimum on leaving a column
  logic       leave_column;
  logic       split_cell;
  logic [3:0] run_base;
  logic [3:0] run_with_cell;

  assign leave_column = ~walk_first & (walk_i1 < run_col);
  assign split_cell = (walk_i0 < walk_i1);
  assign run_base = (walk_first | leave_column) ? 4'hf : run_min;
  assign run_with_cell = smaller(run_base, walk_dist);

  always_ff @(posedge gclk) begin
    if (walk_valid) begin
      if (split_cell) begin
        run_col <= walk_i0;
        run_min <= walk_dist;
      end else begin
        run_col <= walk_i1;
        run_min <= run_with_cell;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else if (restart) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= (walk_valid & (split_cell | leave_column)) | ((turn_state == TURN_CLOSE) & ~walk_valid & row_open);
    end
  end

  // Read the entries a clock ahead of the fold. Two flushes in a row never
  // share a column, so the early read cannot miss the previous fold.
  logic [4:0] flush_index;
  assign flush_index = (walk_valid & split_cell) ? walk_i1 : run_col;

  always_ff @(posedge gclk) begin
    fold_index <= flush_index;
    fold_value <= (walk_valid & split_cell) ? run_with_cell : run_min;
    fold_acc <= acc[flush_index];
    fold_finished <= finished[flush_index];
  end

  // fold each flush into the zone rows
  // While a cell row straddles two zone rows, the finished row folds too.
  logic [3:0] acc_folded;
  logic [3:0] finished_folded;
  logic       hand_finish;
  logic       hand_fill;
  logic       acc_reset;

  assign acc_folded = smaller(fold_acc, fold_value);
  assign finished_folded = smaller(fold_finished, fold_value);
  assign hand_finish = (turn_state == TURN_HAND) & acc_live & (final_row | (acc_row > turn_jb)) & (finished_state == FINISHED_FREE);
  assign hand_fill = (turn_state == TURN_HAND) & acc_live & ~final_row & (acc_row <= turn_jb) & (turn_jt < turn_jb)
                   & (finished_state == FINISHED_FREE);
  assign acc_reset = update_start | hand_finish | hand_fill;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 32; k++) begin
      if (acc_reset) begin
        acc[k] <= 4'hf;
      end else if (fold_valid & (fold_index == 5'(k))) begin
        acc[k] <= acc_folded;
      end
      if (hand_finish | hand_fill) begin
        finished[k] <= acc[k];
      end else if (fold_valid & (finished_state == FINISHED_FILL) & (fold_index == 5'(k))) begin
        finished[k] <= finished_folded;
      end
    end
  end

  // step the zone rows up the frame at each cell row
  logic [10:0] row_y0;
  logic [11:0] row_y_end;
  logic        row_step_down;
  logic        row_end_past_low;
  logic        row_end_past_high;
  logic [4:0]  row_jt;
  logic [4:0]  row_jb;

  assign row_y0 = {cell_row, 4'b0000};
  assign row_y_end = (half_row & (cell_row == last_cell_row)) ? {1'b0, cell_row, 4'b1000} : {cell_row + 8'd1, 4'b0000};
  assign row_step_down = ({1'b0, row_y0} < row_walk_low);
  assign row_end_past_low = (row_y_end > row_walk_low);
  assign row_end_past_high = (row_y_end > row_walk_high);
  assign row_jt = row_step_down ? row_walk_zone - 5'd1 : row_walk_zone;

  always_comb begin
    if (row_step_down) begin
      row_jb = row_end_past_low ? row_walk_zone : row_walk_zone - 5'd1;
    end else if ((row_walk_zone < last_zone_row) & row_end_past_high) begin
      row_jb = row_walk_zone + 5'd1;
    end else begin
      row_jb = row_walk_zone;
    end
  end

  always_ff @(posedge gclk) begin
    if ((turn_state == TURN_CLOSE) & ~row_walk_loaded) begin
      row_walk_zone <= start_zone_row;
      row_walk_low <= start_row_low;
      row_walk_high <= start_row_low + {1'b0, config_set.zone_h};
    end else if ((turn_state == TURN_ZONE) & ~final_row) begin
      turn_jt <= row_jt;
      turn_jb <= row_jb;
      if (row_step_down) begin
        row_walk_zone <= row_walk_zone - 5'd1;
        row_walk_high <= row_walk_low;
        row_walk_low <= row_walk_low - {1'b0, config_set.zone_h};
      end
    end
  end

  // hand zone rows over at each cell row
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      turn_state <= TURN_RUN;
      finished_state <= FINISHED_FREE;
      acc_live <= 1'b0;
      row_open <= 1'b0;
      opened <= 1'b0;
      final_row <= 1'b0;
      row_walk_loaded <= 1'b0;
    end else if (restart) begin
      turn_state <= TURN_RUN;
      finished_state <= FINISHED_FREE;
      acc_live <= update_start;
      row_open <= 1'b0;
      opened <= 1'b0;
      final_row <= 1'b0;
      row_walk_loaded <= 1'b0;
    end else begin
      if (cell_go & cell_first) begin
        opened <= 1'b0;
      end
      case (turn_state)
        TURN_RUN: begin
          if (walk_valid & walk_last) begin
            turn_state <= TURN_CLOSE;
            final_row <= 1'b1;
          end else if (cell_valid & cell_first & ~opened) begin
            turn_state <= TURN_CLOSE;
          end
        end
        TURN_CLOSE: begin
          row_walk_loaded <= 1'b1;
          if (~walk_valid) begin
            row_open <= 1'b0;
            turn_state <= TURN_ZONE;
          end
        end
        TURN_ZONE: begin
          if (finished_state == FINISHED_FILL) begin
            finished_state <= FINISHED_READY;
          end
          turn_state <= TURN_HAND;
        end
        TURN_HAND: begin
          if (hand_finish) begin
            finished_state <= FINISHED_READY;
            if (acc_row == 5'd0) begin
              acc_live <= 1'b0;
            end
          end else if (hand_fill) begin
            finished_state <= FINISHED_FILL;
            turn_state <= TURN_OPEN;
          end else if (~acc_live | (~final_row & (acc_row <= turn_jb) & (turn_jt >= turn_jb))) begin
            turn_state <= final_row ? TURN_END : TURN_OPEN;
          end
        end
        TURN_OPEN: begin
          row_open <= 1'b1;
          opened <= 1'b1;
          turn_state <= TURN_RUN;
        end
        default: begin
          turn_state <= TURN_END;
        end
      endcase
      if (process_release) begin
        finished_state <= FINISHED_FREE;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (update_start) begin
      acc_row <= last_zone_row;
    end else if (hand_finish & (acc_row != 5'd0)) begin
      acc_row <= acc_row - 5'd1;
    end else if (hand_fill) begin
      acc_row <= turn_jt;
    end
    if (hand_finish | hand_fill) begin
      finished_row <= acc_row;
    end
  end

  // compute the caps and lifts of each finished zone row

  typedef enum logic [1:0] {
    PROCESS_IDLE,
    PROCESS_RUN,
    PROCESS_DRAIN
  } process_state_t;

  process_state_t process_state;

  logic [4:0]  process_row;
  logic        process_has_levels;
  logic [4:0]  process_col;
  logic [1:0]  process_field;
  logic [3:0]  process_word;
  logic [7:0]  level_base;
  logic [8:0]  cap_base;
  logic [8:0]  lift_base;
  logic        level_valid;
  logic        level_wait;
  logic [29:0] level_word;

  logic        fetch_valid;
  logic [4:0]  fetch_col;
  logic [1:0]  fetch_field;
  logic [9:0]  fetch_level;
  logic [3:0]  fetch_dmin;

  logic        table_valid;
  logic [4:0]  table_col;
  logic [1:0]  table_field;
  logic [9:0]  table_level;
  logic [9:0]  table_cap;
  logic [LIFT_BITS-1:0] table_lim;
  logic        table_dark;

  logic        job_valid;
  logic [4:0]  job_col;
  logic [1:0]  job_field;
  logic [9:0]  job_level;
  logic [9:0]  job_cap;
  logic [LIFT_BITS-1:0] job_lim;
  logic        job_dark;
  logic        job_unit;
  logic        job_sat;

  logic        exec_valid;
  logic [4:0]  exec_col;
  logic [1:0]  exec_field;
  logic [9:0]  exec_cap;
  logic [LIFT_BITS-1:0] exec_lim;
  logic        exec_dark;
  logic        exec_unit;
  logic        exec_sat;

  logic        cap_pending;
  logic [8:0]  cap_addr;
  logic [19:0] cap_word;
  logic [29:0] cap_data;
  logic [3:0]  cap_word_index;
  logic        lift_pending;
  logic [8:0]  lift_addr;
  logic [31:0] lift_data;
  logic [3:0]  lift_mask;

  logic        prep_advance;
  logic        job_take;
  logic        exec_done;
  logic        exec_take;
  logic        writer_ready;
  logic        cap_complete;
  logic        div_start;
  logic        div_busy;
  logic [LIFT_BITS-1:0] quotient;
  logic        update_write_gnt;

  // fetch the level word of the next three zones
  logic       process_setup;
  logic       issue_zone;
  logic       level_read;
  logic       last_zone;
  logic [9:0] level_pick;

  assign process_setup = (process_state == PROCESS_IDLE) & (finished_state == FINISHED_READY);
  assign level_read = (process_state == PROCESS_RUN) & process_has_levels & ~level_valid & ~level_wait;
  assign issue_zone = (process_state == PROCESS_RUN) & level_valid & prep_advance;
  assign last_zone = (process_col == last_zone_col);
  assign process_release = issue_zone & last_zone;

  always_comb begin
    case (process_field)
      2'd0: level_pick = level_word[9:0];
      2'd1: level_pick = level_word[19:10];
      default: level_pick = level_word[29:20];
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      process_state <= PROCESS_IDLE;
      level_valid <= 1'b0;
      level_wait <= 1'b0;
      busy <= 1'b0;
      done_pulse <= 1'b0;
    end else if (restart) begin
      process_state <= PROCESS_IDLE;
      level_valid <= 1'b0;
      level_wait <= 1'b0;
      busy <= update_start;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      case (process_state)
        PROCESS_IDLE: begin
          if (process_setup & levels_done & busy) begin
            process_state <= PROCESS_RUN;
            level_valid <= 1'b0;
          end
        end
        PROCESS_RUN: begin
          if (level_read_req & lvl_gnt) begin
            level_wait <= 1'b1;
          end else if (~process_has_levels & ~level_valid) begin
            level_valid <= 1'b1;
          end
          if (level_wait & lvl_rvalid) begin
            level_wait <= 1'b0;
            level_valid <= 1'b1;
          end
          if (issue_zone & ((process_field == 2'd2) | last_zone)) begin
            level_valid <= 1'b0;
          end
          if (process_release) begin
            process_state <= PROCESS_DRAIN;
          end
        end
        PROCESS_DRAIN: begin
          if (~fetch_valid & ~table_valid & ~job_valid & ~exec_valid & ~cap_pending & ~lift_pending) begin
            process_state <= PROCESS_IDLE;
            if (process_row == 5'd0) begin
              busy <= 1'b0;
              done_pulse <= 1'b1;
            end
          end
        end
        default: begin
          process_state <= PROCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (process_setup) begin
      process_row <= finished_row;
      process_has_levels <= (finished_row <= last_level_row);
      process_col <= 5'd0;
      process_field <= 2'd0;
      process_word <= 4'd0;
      level_base <= 8'd128 + times_eleven({1'b0, finished_row[4:1]});
      cap_base <= {1'b0, times_eleven(finished_row)};
      lift_base <= 9'd200 + {finished_row, 4'b0000};
    end else if (issue_zone) begin
      process_col <= process_col + 5'd1;
      if ((process_field == 2'd2) | last_zone) begin
        process_field <= 2'd0;
        process_word <= process_word + 4'd1;
      end else begin
        process_field <= process_field + 2'd1;
      end
    end
    if (level_wait & lvl_rvalid) begin
      level_word <= lvl_rdata[29:0];
    end else if ((process_state == PROCESS_RUN) & ~process_has_levels & ~level_valid) begin
      level_word <= 30'd0;
    end
  end

  // read the level and minimum in stage 1
  assign prep_advance = ~job_valid | job_take;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      table_valid <= 1'b0;
      job_valid <= 1'b0;
    end else if (restart) begin
      fetch_valid <= 1'b0;
      table_valid <= 1'b0;
      job_valid <= 1'b0;
    end else if (prep_advance) begin
      fetch_valid <= issue_zone;
      table_valid <= fetch_valid;
      job_valid <= table_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_zone) begin
      fetch_col <= process_col;
      fetch_field <= process_field;
      fetch_level <= level_pick;
      fetch_dmin <= finished[process_col];
    end
  end

  // look up the cap and limit in stage 2
  logic [13:0]          limit_raw;
  logic [LIFT_BITS-1:0] limit_shifted;

  assign limit_raw = config_set.lift_limit[fetch_dmin];
  assign limit_shifted = LIFT_BITS'(limit_raw >> (12 - GAIN_FRAC_BITS));

  always_ff @(posedge gclk) begin
    if (prep_advance & fetch_valid) begin
      table_col <= fetch_col;
      table_field <= fetch_field;
      table_level <= fetch_level;
      table_cap <= config_set.enable ? config_set.cap_curve[fetch_dmin] : 10'd1023;
      table_lim <= (limit_shifted < LIFT_ONE) ? LIFT_ONE : limit_shifted;
      table_dark <= (fetch_level <= config_set.dark);
    end
  end

  // sort the zone in stage 3
  always_ff @(posedge gclk) begin
    if (prep_advance & table_valid) begin
      job_col <= table_col;
      job_field <= table_field;
      job_level <= table_level;
      job_cap <= table_cap;
      job_lim <= table_lim;
      job_dark <= table_dark;
      job_unit <= (table_level <= table_cap);
      job_sat <= ({2'b00, table_level[9:2]} >= table_cap);
    end
  end

  // divide only where the quotient can fall below the limit
  // A level at or under its cap keeps 1.0, and one of four times the cap
  // or more (or a zero cap) takes the limit directly.
  assign job_take = job_valid & (~exec_valid | exec_take);
  assign div_start = job_take & ~job_unit & ~job_sat;
  assign exec_done = exec_valid & ~div_busy;
  assign exec_take = exec_done & writer_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
    end else if (restart) begin
      exec_valid <= 1'b0;
    end else if (job_take) begin
      exec_valid <= 1'b1;
    end else if (exec_take) begin
      exec_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (job_take) begin
      exec_col <= job_col;
      exec_field <= job_field;
      exec_cap <= job_cap;
      exec_lim <= job_lim;
      exec_dark <= job_dark;
      exec_unit <= job_unit;
      exec_sat <= job_sat;
    end
  end

  hsu_divider u_divider (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (div_start),
    .level    (job_level),
    .divisor  (exec_cap),
    .busy     (div_busy),
    .quotient (quotient)
  );

  // pack the caps and lifts
  logic [LIFT_BITS-1:0] lift;
  logic [13:0]          lift_field;
  logic [15:0]          lift_half;
  logic [29:0]          cap_merged;

  always_comb begin
    if (exec_unit) begin
      lift = LIFT_ONE;
    end else if (exec_sat | (quotient > exec_lim)) begin
      lift = exec_lim;
    end else begin
      lift = quotient;
    end
  end

  assign lift_field = 14'(lift);
  assign lift_half = {exec_dark, 1'b0, lift_field};

  always_comb begin
    cap_merged = {10'd0, cap_word};
    case (exec_field)
      2'd0: cap_merged = {20'd0, exec_cap};
      2'd1: cap_merged[19:10] = exec_cap;
      default: cap_merged[29:20] = exec_cap;
    endcase
  end

  assign cap_complete = (exec_field == 2'd2) | (exec_col == last_zone_col);
  assign writer_ready = ~lift_pending & (~cap_complete | ~cap_pending);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cap_pending <= 1'b0;
      lift_pending <= 1'b0;
    end else if (restart) begin
      cap_pending <= 1'b0;
      lift_pending <= 1'b0;
    end else begin
      if (exec_take & cap_complete) begin
        cap_pending <= 1'b1;
      end else if (update_write_gnt & cap_pending) begin
        cap_pending <= 1'b0;
      end
      if (exec_take) begin
        lift_pending <= 1'b1;
      end else if (update_write_gnt & ~cap_pending) begin
        lift_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (process_setup) begin
      cap_word_index <= 4'd0;
    end else if (exec_take & cap_complete) begin
      cap_word_index <= cap_word_index + 4'd1;
    end
    if (exec_take) begin
      cap_word <= cap_merged[19:0];
      lift_addr <= lift_base + {5'b00000, exec_col[4:1]};
      lift_data <= {lift_half, lift_half};
      lift_mask <= exec_col[0] ? 4'b1100 : 4'b0011;
    end
    if (exec_take & cap_complete) begin
      cap_addr <= cap_base + {5'b00000, cap_word_index};
      cap_data <= cap_merged;
    end
  end

  // share the side port between level writes and level reads
  assign level_read_req = level_read & ~level_write_pending;

  assign lvl_req = level_write_pending | level_read_req;
  assign lvl_we = level_write_pending;
  assign lvl_bank = level_write_pending ? level_write_bank : process_row[0];
  assign lvl_addr = level_write_pending ? level_write_addr : level_base + {4'b0000, process_word};
  assign lvl_wdata = {2'b00, level_write_data};

  // serve the lanes, then the update, then the stream
  logic update_write;
  logic line_read1;
  logic line_read2;
  logic caps_read1;
  logic caps_read2;

  assign update_write = cap_pending | lift_pending;
  assign update_write_gnt = update_write & ~line_req;
  assign caps_gnt = caps_req & ~line_req & ~update_write;

  assign zone_cs = line_req | update_write | caps_req;
  assign zone_we = ~line_req & update_write;
  assign zone_wmask = cap_pending ? 4'hf : lift_mask;
  assign zone_wdata = cap_pending ? {2'b00, cap_data} : lift_data;

  always_comb begin
    if (line_req) begin
      zone_addr = line_addr;
    end else if (cap_pending) begin
      zone_addr = cap_addr;
    end else if (lift_pending) begin
      zone_addr = lift_addr;
    end else begin
      zone_addr = caps_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read1 <= 1'b0;
      line_read2 <= 1'b0;
      caps_read1 <= 1'b0;
      caps_read2 <= 1'b0;
    end else begin
      line_read1 <= line_req;
      line_read2 <= line_read1;
      caps_read1 <= caps_gnt;
      caps_read2 <= caps_read1;
    end
  end

  assign line_rvalid = line_read2;
  assign line_rdata = zone_rdata;
  assign caps_rvalid = caps_read2;
  assign caps_rdata = zone_rdata;

  // report the update and open the gate
  assign update_busy = busy;
  assign update_done = done_pulse;

  assign gate_enable = col_valid | frame_start | update_start | update_abandon
                     | gather_valid | ring_flush | (gather_state != GATHER_IDLE) | level_write_pending
                     | busy | done_pulse;

endmodule
