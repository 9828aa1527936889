// Frame control

module hsu_frame_ctrl
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // settings and update state
  input  hsu_config_t config_set,
  input  logic        config_valid,
  input  logic        config_pending,
  input  logic        update_busy,
  input  logic        update_done,

  // stage P0
  input  logic        p0_de,
  input  logic        p0_vs,

  // frame sequencing
  output logic        frame_take,
  output logic        frame_start,
  output logic        frame_built,
  output logic        frame_uses_map,
  output logic        pix_active,
  output logic        pix_in_frame,
  output logic [8:0]  pix_t,
  output logic [10:0] pix_y,
  output logic        line_end,
  output logic [10:0] line_end_y,
  output logic        update_start,
  output logic        update_abandon,
  output logic        prepare_done,

  // events and counters
  output logic        ev_geometry,
  output logic        ev_late,
  output logic        ev_empty,
  output logic [15:0] frame_count,
  output logic        map_used,

  // passes of the map pipeline
  output logic        pass_strobe,
  output logic [6:0]  pass_row,
  output logic [6:0]  pass_col,
  output logic        pass_flush
);

  typedef enum logic [1:0] {
    SEEK  = 2'd0,
    SYNC  = 2'd1,
    ARMED = 2'd2,
    FRAME = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        vs_q;
  logic        frame_line;
  logic        lines_done;
  logic        frame_whole;
  logic        map_ready;
  logic        vs_rise;
  logic        de_rise;
  logic        de_fall;
  logic        built_next;
  logic        line_start;
  logic        line_next;
  logic [8:0]  t_step;
  logic [8:0]  t_next;
  logic        width_left;
  logic        in_frame_next;
  logic        last_line_y;
  logic        short_line;
  logic        long_line;
  logic        extra_line;
  logic        cut_frame;
  logic        last_line_end;
  logic        start_next;
  logic        frame_pass;
  logic [6:0]  prepare_count;
  logic        prepare_active;
  logic        flush_active;
  logic [4:0]  flush_timer;
  logic [2:0]  flush_wraps;
  logic        flush_fire;
  logic        flush_wrap;
  logic        flush_stop;
  logic        flush_strobe;

  // find the edges of the syncs at P0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vs_q <= 1'b0;
    end else begin
      vs_q <= p0_vs;
    end
  end

  assign vs_rise = p0_vs & ~vs_q;
  assign de_rise = p0_de & ~pix_active;
  assign de_fall = ~p0_de & pix_active;

  // Start a frame on the first line after a VS pulse. The take is decoded
  // from P0, a clock ahead of frame_start, so that a pending set is loaded
  // in time. A line that starts in the clock where VS falls is taken.
  assign frame_take = de_rise & ~p0_vs & ((state == ARMED) | (state == SYNC));

  always_comb begin
    state_next = state;
    if (vs_rise) begin
      state_next = SYNC;
    end else if (frame_take) begin
      state_next = FRAME;
    end else if ((state == SYNC) & ~p0_vs) begin
      state_next = ARMED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEEK;
    end else begin
      state <= state_next;
    end
  end

  // count clocks in the line, saturating
  assign t_step = (&pix_t) ? pix_t : pix_t + 9'd1;
  assign t_next = pix_active ? t_step : 9'd0;
  assign width_left = t_next[8:2] < config_set.width_cells;

  // Follow the lines of the frame. A line that is running when VS rises
  // stays in its frame to its end; a line that starts with VS high is kept
  // out by line_start and frame_take.
  assign line_start = de_rise & ~p0_vs & (state == FRAME) & ~lines_done;
  assign line_next = frame_take | line_start | (p0_de & pix_active & frame_line);
  assign built_next = frame_take ? (config_valid | config_pending) : frame_built;
  assign in_frame_next = built_next & line_next & width_left;
  assign last_line_y = pix_y == {config_set.height_units - 8'd1, 3'b111};
  assign last_line_end = de_fall & frame_line & last_line_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_active <= 1'b0;
      pix_t <= '0;
      pix_y <= '0;
      frame_line <= 1'b0;
      pix_in_frame <= 1'b0;
      line_end <= 1'b0;
    end else begin
      pix_active <= p0_de;
      pix_t <= t_next;
      if (frame_take) begin
        pix_y <= '0;
      end else if (line_start) begin
        pix_y <= pix_y + 11'd1;
      end
      frame_line <= line_next;
      pix_in_frame <= in_frame_next;
      line_end <= de_fall & frame_line;
    end
  end

  assign line_end_y = pix_y;

  // check the geometry of built frames
  assign short_line = de_fall & pix_in_frame & width_left;
  assign long_line = p0_de & pix_active & pix_in_frame & ~width_left;
  assign extra_line = de_rise & ~p0_vs & (state == FRAME) & lines_done;
  assign cut_frame = vs_rise & (state == FRAME) & ~lines_done & ~last_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= 1'b0;
      frame_whole <= 1'b0;
    end else begin
      if (frame_take) begin
        lines_done <= 1'b0;
      end else if (last_line_end) begin
        lines_done <= 1'b1;
      end
      if (frame_take) begin
        frame_whole <= 1'b1;
      end else if (short_line | cut_frame) begin
        frame_whole <= 1'b0;
      end
    end
  end

  // start the update after the last line of a built, complete frame
  assign start_next = last_line_end & frame_built & frame_whole & ~short_line;

  // Count the 64 clocks after update_done in which the lanes prepare line 0.
  // They belong to the update, so a frame taken in the update_done clock or in
  // any of them is late, because its line 0 would be lifted with values that
  // are not yet fetched.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_count <= '0;
      prepare_done <= 1'b0;
    end else begin
      if (frame_take) begin
        prepare_count <= '0;
      end else if (update_done) begin
        prepare_count <= 7'd64;
      end else if (prepare_active) begin
        prepare_count <= prepare_count - 7'd1;
      end
      prepare_done <= (prepare_count == 7'd1) & ~frame_take;
    end
  end

  assign prepare_active = prepare_count != 7'd0;

  // Abandon the update in the frame-take clock, a clock ahead of
  // frame_start, so that the update unit is stopped before it can end in the
  // frame-start clock.
  assign update_abandon = frame_take & (update_busy | update_done | prepare_active);
  assign ev_late = update_abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_built <= 1'b0;
      frame_uses_map <= 1'b0;
      map_ready <= 1'b0;
      update_start <= 1'b0;
      ev_geometry <= 1'b0;
      ev_empty <= 1'b0;
      frame_count <= '0;
    end else begin
      frame_start <= frame_take;
      frame_built <= built_next;
      if (frame_take) begin
        frame_uses_map <= map_ready | prepare_done;
      end
      if (frame_take | ((state == ARMED) & vs_rise)) begin
        map_ready <= 1'b0;
      end else if (prepare_done) begin
        map_ready <= 1'b1;
      end
      update_start <= start_next;
      ev_geometry <= frame_built & (short_line | long_line | extra_line | cut_frame);
      ev_empty <= (state == ARMED) & vs_rise;
      if (frame_take) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  assign map_used = frame_uses_map;

  // strobe each column on the last line of a cell row
  assign frame_pass = pix_in_frame & (pix_t[1:0] == 2'd3) & ((pix_y[3:0] == 4'd15) | last_line_y);

  // Run the flush passes 20 clocks apart, a 16-clock gap after the last
  // column of each pass. The first wrap from row R-1 opens pass R, and the
  // fifth wrap ends the flush.
  assign flush_fire = flush_active & (flush_timer == 5'd0);
  assign flush_wrap = pass_col == config_set.width_cells - 7'd1;
  assign flush_stop = flush_wrap & (flush_wraps == 3'd4);
  assign flush_strobe = flush_fire & ~flush_stop & ~frame_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_timer <= '0;
      flush_wraps <= '0;
    end else begin
      if (frame_take) begin
        flush_active <= 1'b0;
      end else if (start_next) begin
        flush_active <= 1'b1;
      end else if (flush_fire & flush_stop) begin
        flush_active <= 1'b0;
      end
      if (start_next) begin
        flush_timer <= 5'd19;
      end else if (flush_fire) begin
        flush_timer <= flush_wrap ? 5'd19 : 5'd3;
      end else if (flush_active) begin
        flush_timer <= flush_timer - 5'd1;
      end
      if (start_next) begin
        flush_wraps <= '0;
      end else if (flush_fire & flush_wrap) begin
        flush_wraps <= flush_wraps + 3'd1;
      end
    end
  end

  // hold the pass position from one strobe to the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_strobe <= 1'b0;
      pass_row <= '0;
      pass_col <= '0;
      pass_flush <= 1'b0;
    end else begin
      pass_strobe <= frame_pass | flush_strobe;
      if (frame_pass) begin
        pass_row <= pix_y[10:4];
        pass_col <= pix_t[8:2];
        pass_flush <= 1'b0;
      end else if (flush_strobe) begin
        if (flush_wrap) begin
          pass_row <= pass_row + 7'd1;
          pass_col <= '0;
        end else begin
          pass_col <= pass_col + 7'd1;
        end
        pass_flush <= 1'b1;
      end
    end
  end

endmodule
