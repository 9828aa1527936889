// Line lift prefetch

module hsu_lift_line
  import hsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // set of the current frame
  input  hsu_config_t                config_set,

  // frame and update events
  input  logic                       update_done,
  input  logic                       frame_uses_map,
  input  logic                       line_end,
  input  logic [10:0]                line_end_y,

  // distance map bank, through u_distance
  output logic                       map_req,
  output logic [9:0]                 map_addr,
  input  logic                       map_rvalid,
  input  logic [31:0]                map_rdata,

  // zone memory, through u_zone
  output logic                       line_req,
  output logic [8:0]                 line_addr,
  input  logic                       line_rvalid,
  input  logic [31:0]                line_rdata,

  // values for the lanes
  output hsu_config_t                lane_set,
  output logic [3:0][28:0]           tx_start,
  output logic [119:0]               zero_flags,
  output logic [31:0][LIFT_BITS-1:0] lift_left,
  output logic [31:0][LIFT_BITS:0]   lift_delta
);

  localparam int F = GAIN_FRAC_BITS;
  localparam int LB = LIFT_BITS;
  localparam int TY_BITS = 29;
  localparam int PRODUCT_BITS = 2 * F + 4;
  localparam int INIT_CLOCKS = 15;
  localparam int START_CLOCKS = 4;

  // one zone column of both rows
  typedef struct packed {
    logic          bottom_dark;
    logic [LB-1:0] bottom_lift;
    logic          top_dark;
    logic [LB-1:0] top_lift;
  } column_t;

  hsu_config_t            lane_set_q;
  logic [4:0]             last_col;
  logic [4:0]             last_row;
  logic [3:0]             zone_word_last;
  logic [3:0]             map_word_last;

  logic [3:0]             init_count_q;
  logic                   init_step_q;
  logic                   start_step_q;
  logic [10:0]            zone_w_bits_q;
  logic [10:0]            zone_h_bits_q;
  logic                   bit_w;
  logic                   bit_h;
  logic [TY_BITS-1:0]     recip_w_wide;
  logic [TY_BITS-1:0]     recip_h_wide;
  logic [3:0][TY_BITS-1:0] start_q;
  logic [TY_BITS-1:0]     tx_augend;
  logic [TY_BITS-1:0]     tx_addend;
  logic                   tx_carry;
  logic [TY_BITS:0]       tx_sum;
  logic [TY_BITS-1:0]     ty_q;
  logic [TY_BITS-1:0]     ty_augend;
  logic [TY_BITS-1:0]     ty_addend;
  logic                   ty_carry;
  logic [TY_BITS:0]       ty_sum;
  logic                   ty_advance;

  logic                   ty_negative;
  logic                   ty_beyond;
  logic [4:0]             top_row;
  logic [4:0]             bottom_row;
  logic [4:0]             row_top_q;
  logic [4:0]             row_bottom_q;
  logic [F-1:0]           frac_y_q;

  logic                   line_pending_q;
  logic [11:0]            next_y_q;
  logic                   next_in_lane;
  logic                   next_in_frame;
  logic                   fetch_go_q;
  logic [9:0]             map_base;

  logic                   read_on_q;
  logic                   read_bottom_q;
  logic [3:0]             read_word_q;
  logic [4:0]             read_row;
  logic                   line_req_q;
  logic [8:0]             line_addr_q;

  logic                   map_req_q;
  logic [9:0]             map_addr_q;
  logic [3:0]             map_word_q;
  logic                   map_busy_q;
  logic [3:0]             map_recv_q;
  logic                   map_take;
  logic [7:0]             nibble_zero;
  logic [119:0]           zero_flags_q;

  logic                   zone_busy_q;
  logic                   zone_take;
  logic                   recv_bottom_q;
  logic [2*LB+1:0]        top_word_q;
  column_t                even_column;
  column_t                odd_q;
  logic                   odd_pending_q;
  logic                   tail_pending_q;
  logic                   feed;
  column_t                feed_column;
  logic [5:0]             feed_col_q;
  column_t                prev_q;
  logic                   feed_last;
  column_t                right_column;

  logic                   a_valid_q;
  logic [4:0]             a_index_q;
  logic                   a_last_q;
  column_t                a_left_q;
  column_t                a_right_q;

  logic [LB-1:0]          corner_p;
  logic [LB-1:0]          corner_q;
  logic [LB-1:0]          corner_u;
  logic [LB-1:0]          corner_v;
  logic                   p_over_q;
  logic                   p_over_u;
  logic                   p_over_v;
  logic                   q_over_u;
  logic                   q_over_v;
  logic                   u_over_v;
  logic                   take_p;
  logic                   take_q;
  logic                   take_u;
  logic                   take_v;
  logic [LB-1:0]          corner_max;
  logic                   b_valid_q;
  logic [4:0]             b_index_q;
  logic                   b_last_q;
  logic [LB-1:0]          b_max_q;
  column_t                b_left_q;
  column_t                b_right_q;
  logic [LB-1:0]          lift_p;
  logic [LB-1:0]          lift_q;
  logic [LB-1:0]          lift_u;
  logic [LB-1:0]          lift_v;

  logic                   c_valid_q;
  logic [4:0]             c_index_q;
  logic                   c_last_q;
  logic [LB-1:0]          c_p_q;
  logic signed [LB:0]     c_left_diff_q;
  logic signed [LB:0]     c_right_diff_q;
  logic signed [LB:0]     c_top_diff_q;

  logic signed [PRODUCT_BITS-1:0] left_product;
  logic signed [PRODUCT_BITS-1:0] right_product;
  logic                   d_valid_q;
  logic [4:0]             d_index_q;
  logic                   d_last_q;
  logic [LB-1:0]          d_p_q;
  logic signed [LB:0]     d_top_diff_q;
  logic signed [LB:0]     d_left_step_q;
  logic signed [LB:0]     d_right_step_q;

  logic [LB-1:0]          left_sum;
  logic [LB:0]            delta_sum;
  logic [31:0]            entry_write;
  logic [31:0][LB-1:0]    left_q;
  logic [31:0][LB:0]      delta_q;
  logic [29:0]            unused_bits;

  // copy the lane set when its map is ready
  always_ff @(posedge clk) begin
    if (update_done) begin
      lane_set_q <= config_set;
    end
  end

  // clamp the grid so that no read leaves it
  assign last_col = (lane_set_q.zone_cols == 6'd0) ? 5'd0 : ((lane_set_q.zone_cols > 6'd32) ? 5'd31 : 5'(lane_set_q.zone_cols - 6'd1));
  assign last_row = (lane_set_q.zone_rows == 5'd0) ? 5'd0 : ((lane_set_q.zone_rows > 5'd18) ? 5'd17 : lane_set_q.zone_rows - 5'd1);
  assign zone_word_last = last_col[4:1];
  assign map_word_last = ((lane_set_q.width_cells - 7'd1) > 7'd119) ? 4'd14 : 4'((lane_set_q.width_cells - 7'd1) >> 3);

  // count the base multiplication and the lane starts after an update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count_q <= '0;
      init_step_q <= 1'b0;
      start_step_q <= 1'b0;
    end else if (update_done) begin
      init_count_q <= 4'(INIT_CLOCKS);
      init_step_q <= 1'b1;
      start_step_q <= 1'b0;
    end else if (init_count_q != 4'd0) begin
      init_count_q <= init_count_q - 4'd1;
      init_step_q <= (init_count_q > 4'(START_CLOCKS + 1));
      start_step_q <= (init_count_q <= 4'(START_CLOCKS + 1)) & (init_count_q > 4'd2);
    end
  end

  // shift out Z - 1, most significant bit first
  always_ff @(posedge clk) begin
    if (update_done) begin
      zone_w_bits_q <= config_set.zone_w - 11'd1;
      zone_h_bits_q <= config_set.zone_h - 11'd1;
    end else if (init_step_q) begin
      zone_w_bits_q <= {zone_w_bits_q[9:0], 1'b0};
      zone_h_bits_q <= {zone_h_bits_q[9:0], 1'b0};
    end
  end

  assign bit_w = zone_w_bits_q[10];
  assign bit_h = zone_h_bits_q[10];
  assign recip_w_wide = TY_BITS'(lane_set_q.recip_w);
  assign recip_h_wide = TY_BITS'(lane_set_q.recip_h);

  // Form (1 - Z) * R as -(Z - 1) * R, then step the start of lanes 1 to 3
  // by 2R. One adder serves both, and the starts shift down behind it.
  assign tx_augend = init_step_q ? {start_q[3][TY_BITS-2:0], 1'b0} : start_q[3];
  assign tx_addend = init_step_q ? (bit_w ? ~recip_w_wide : '0) : {recip_w_wide[TY_BITS-2:0], 1'b0};
  assign tx_carry = init_step_q & bit_w;
  // carry in through bit 0, so that one adder is built
  assign tx_sum = {tx_augend, 1'b1} + {tx_addend, tx_carry};

  always_ff @(posedge clk) begin
    if (update_done) begin
      start_q[3] <= '0;
    end else if (init_step_q | start_step_q) begin
      start_q[3] <= tx_sum[TY_BITS:1];
    end
    if (start_step_q) begin
      start_q[2:0] <= start_q[3:1];
    end
  end

  // share one adder between the multiplication and the line step
  assign ty_augend = init_step_q ? {ty_q[TY_BITS-2:0], 1'b0} : ty_q;
  assign ty_addend = init_step_q ? (bit_h ? ~recip_h_wide : '0) : {recip_h_wide[TY_BITS-2:0], 1'b0};
  assign ty_carry = init_step_q & bit_h;
  assign ty_sum = {ty_augend, 1'b1} + {ty_addend, ty_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ty_q <= '0;
    end else if (update_done) begin
      ty_q <= '0;
    end else if (init_step_q | ty_advance) begin
      ty_q <= ty_sum[TY_BITS:1];
    end
  end

  // derive the zone rows and weight of the next line
  assign ty_negative = ty_q[TY_BITS-1];
  assign ty_beyond = (ty_q[TY_BITS-2:17] > 11'(last_row));
  assign top_row = ty_negative ? 5'd0 : (ty_beyond ? last_row : ty_q[21:17]);
  assign bottom_row = ty_negative ? ((last_row == 5'd0) ? 5'd0 : 5'd1) : ((ty_q[TY_BITS-2:17] >= 11'(last_row)) ? last_row : ty_q[21:17] + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_top_q <= '0;
      row_bottom_q <= '0;
      frac_y_q <= '0;
    end else begin
      row_top_q <= top_row;
      row_bottom_q <= bottom_row;
      frac_y_q <= ty_negative ? '0 : ty_q[16:17-F];
    end
  end

  // fetch line 0 after the update and each next line of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending_q <= 1'b0;
      next_y_q <= '0;
    end else if (update_done) begin
      line_pending_q <= 1'b0;
      next_y_q <= '0;
    end else if (line_end) begin
      line_pending_q <= frame_uses_map;
      next_y_q <= {1'b0, line_end_y} + 12'd1;
    end else begin
      line_pending_q <= 1'b0;
    end
  end

  // stop after the last line of either set
  assign next_in_lane = (next_y_q < {1'b0, lane_set_q.height_units, 3'b000});
  assign next_in_frame = (next_y_q < {1'b0, config_set.height_units, 3'b000});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_go_q <= 1'b0;
    end else begin
      fetch_go_q <= (init_count_q == 4'd1) | (line_pending_q & next_in_lane & next_in_frame);
    end
  end

  // request the lift words, top and bottom row in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_on_q <= 1'b0;
      read_bottom_q <= 1'b0;
      read_word_q <= '0;
    end else if (update_done) begin
      read_on_q <= 1'b0;
    end else if (fetch_go_q) begin
      read_on_q <= 1'b1;
      read_bottom_q <= 1'b0;
      read_word_q <= '0;
    end else if (read_on_q) begin
      read_bottom_q <= ~read_bottom_q;
      if (read_bottom_q) begin
        read_word_q <= read_word_q + 4'd1;
        if (read_word_q == zone_word_last) begin
          read_on_q <= 1'b0;
        end
      end
    end
  end

  assign read_row = read_bottom_q ? row_bottom_q : row_top_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_req_q <= 1'b0;
      line_addr_q <= '0;
    end else begin
      line_req_q <= read_on_q;
      line_addr_q <= 9'd200 + {read_row, read_word_q};
    end
  end

  // request the distance words of the cell row
  assign map_base = 10'({next_y_q[10:4], 4'b0000} - 11'(next_y_q[10:4]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_req_q <= 1'b0;
      map_addr_q <= '0;
      map_word_q <= '0;
    end else if (update_done) begin
      map_req_q <= 1'b0;
    end else if (fetch_go_q) begin
      map_req_q <= 1'b1;
      map_addr_q <= map_base[9:0];
      map_word_q <= '0;
    end else if (map_req_q) begin
      map_addr_q <= map_addr_q + 10'd1;
      map_word_q <= map_word_q + 4'd1;
      if (map_word_q == map_word_last) begin
        map_req_q <= 1'b0;
      end
    end
  end

  // count the distance words as they return
  assign map_take = map_rvalid & map_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_busy_q <= 1'b0;
      map_recv_q <= '0;
    end else if (update_done) begin
      map_busy_q <= 1'b0;
    end else if (fetch_go_q) begin
      map_busy_q <= 1'b1;
      map_recv_q <= '0;
    end else if (map_take) begin
      map_recv_q <= map_recv_q + 4'd1;
      if (map_recv_q == map_word_last) begin
        map_busy_q <= 1'b0;
      end
    end
  end

  // flag the cells at distance 0
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      nibble_zero[k] = (map_rdata[4*k +: 4] == 4'd0);
    end
  end

  // clock each group of eight flags only on its word
  for (genvar w = 0; w < 15; w++) begin : g_flags
    logic flags_clk;

    hsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (map_take & (map_recv_q == 4'(w))),
      .scan_en (scan_en),
      .gclk    (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      zero_flags_q[8*w +: 8] <= nibble_zero;
    end
  end

  // pair the top and bottom words into columns
  assign zone_take = line_rvalid & zone_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_bottom_q <= 1'b0;
      top_word_q <= '0;
    end else if (fetch_go_q) begin
      recv_bottom_q <= 1'b0;
    end else if (zone_take) begin
      recv_bottom_q <= ~recv_bottom_q;
      if (!recv_bottom_q) begin
        top_word_q <= {line_rdata[31], line_rdata[16+LB-1:16], line_rdata[15], line_rdata[LB-1:0]};
      end
    end
  end

  assign even_column.bottom_dark = line_rdata[15];
  assign even_column.bottom_lift = line_rdata[LB-1:0];
  assign even_column.top_dark = top_word_q[LB];
  assign even_column.top_lift = top_word_q[LB-1:0];

  // feed one column per clock, even then odd, then a tail after an odd last column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= '0;
      odd_pending_q <= 1'b0;
      tail_pending_q <= 1'b0;
    end else begin
      odd_pending_q <= zone_take & recv_bottom_q;
      tail_pending_q <= odd_pending_q & (feed_col_q == {1'b0, last_col});
      if (zone_take & recv_bottom_q) begin
        odd_q.bottom_dark <= line_rdata[31];
        odd_q.bottom_lift <= line_rdata[16+LB-1:16];
        odd_q.top_dark <= top_word_q[2*LB+1];
        odd_q.top_lift <= top_word_q[2*LB:LB+1];
      end
    end
  end

  assign feed = zone_busy_q & ((zone_take & recv_bottom_q) | odd_pending_q | tail_pending_q);
  assign feed_column = odd_pending_q ? odd_q : even_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_col_q <= '0;
      prev_q <= '0;
    end else if (fetch_go_q) begin
      feed_col_q <= '0;
    end else if (feed) begin
      feed_col_q <= feed_col_q + 6'd1;
      prev_q <= feed_column;
    end
  end

  // launch interval feed_col - 1, whose right column is clamped at the last one
  assign feed_last = (feed_col_q == {1'b0, last_col} + 6'd1);
  assign right_column = feed_last ? prev_q : feed_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_index_q <= '0;
      a_last_q <= 1'b0;
      a_left_q <= '0;
      a_right_q <= '0;
    end else begin
      a_valid_q <= feed & (feed_col_q != 6'd0);
      a_index_q <= 5'(feed_col_q - 6'd1);
      a_last_q <= feed_last;
      a_left_q <= prev_q;
      a_right_q <= right_column;
    end
  end

  // find the largest corner
  assign corner_p = a_left_q.top_lift;
  assign corner_u = a_left_q.bottom_lift;
  assign corner_q = a_right_q.top_lift;
  assign corner_v = a_right_q.bottom_lift;
  assign p_over_q = (corner_p >= corner_q);
  assign p_over_u = (corner_p >= corner_u);
  assign p_over_v = (corner_p >= corner_v);
  assign q_over_u = (corner_q >= corner_u);
  assign q_over_v = (corner_q >= corner_v);
  assign u_over_v = (corner_u >= corner_v);
  assign take_p = p_over_q & p_over_u & p_over_v;
  assign take_q = ~p_over_q & q_over_u & q_over_v;
  assign take_u = ~p_over_u & ~q_over_u & u_over_v;
  assign take_v = ~(take_p | take_q | take_u);
  assign corner_max = ({LB{take_p}} & corner_p) | ({LB{take_q}} & corner_q) | ({LB{take_u}} & corner_u) | ({LB{take_v}} & corner_v);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_index_q <= '0;
      b_last_q <= 1'b0;
      b_max_q <= '0;
      b_left_q <= '0;
      b_right_q <= '0;
    end else begin
      b_valid_q <= a_valid_q;
      b_index_q <= a_index_q;
      b_last_q <= a_last_q;
      b_max_q <= corner_max;
      b_left_q <= a_left_q;
      b_right_q <= a_right_q;
    end
  end

  // give every dark corner the largest lift
  assign lift_p = b_left_q.top_dark ? b_max_q : b_left_q.top_lift;
  assign lift_u = b_left_q.bottom_dark ? b_max_q : b_left_q.bottom_lift;
  assign lift_q = b_right_q.top_dark ? b_max_q : b_right_q.top_lift;
  assign lift_v = b_right_q.bottom_dark ? b_max_q : b_right_q.bottom_lift;

  // take the vertical and top differences
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_index_q <= '0;
      c_last_q <= 1'b0;
      c_p_q <= '0;
      c_left_diff_q <= '0;
      c_right_diff_q <= '0;
      c_top_diff_q <= '0;
    end else begin
      c_valid_q <= b_valid_q;
      c_index_q <= b_index_q;
      c_last_q <= b_last_q;
      c_p_q <= lift_p;
      c_left_diff_q <= $signed({1'b0, lift_u}) - $signed({1'b0, lift_p});
      c_right_diff_q <= $signed({1'b0, lift_v}) - $signed({1'b0, lift_q});
      c_top_diff_q <= $signed({1'b0, lift_q}) - $signed({1'b0, lift_p});
    end
  end

  // weight the vertical differences by fy
  assign left_product = $signed({1'b0, frac_y_q}) * c_left_diff_q;
  assign right_product = $signed({1'b0, frac_y_q}) * c_right_diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_index_q <= '0;
      d_last_q <= 1'b0;
      d_p_q <= '0;
      d_top_diff_q <= '0;
      d_left_step_q <= '0;
      d_right_step_q <= '0;
    end else begin
      d_valid_q <= c_valid_q;
      d_index_q <= c_index_q;
      d_last_q <= c_last_q;
      d_p_q <= c_p_q;
      d_top_diff_q <= c_top_diff_q;
      d_left_step_q <= left_product[2*F+2:F];
      d_right_step_q <= right_product[2*F+2:F];
    end
  end

  // form left and delta = right - left
  assign left_sum = d_p_q + d_left_step_q[LB-1:0];
  assign delta_sum = d_top_diff_q + d_right_step_q - d_left_step_q;

  // write the interval, and fill the columns past the last with it
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      entry_write[e] = d_valid_q & ((d_index_q == 5'(e)) | (d_last_q & (5'(e) > last_col)));
    end
  end

  // clock each entry only when it is written
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic entry_clk;

    hsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      left_q[e] <= left_sum[LB-1:0];
      delta_q[e] <= delta_sum;
    end
  end

  // step ty once the last interval is written
  assign ty_advance = d_valid_q & d_last_q & zone_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_busy_q <= 1'b0;
    end else if (update_done) begin
      zone_busy_q <= 1'b0;
    end else if (fetch_go_q) begin
      zone_busy_q <= 1'b1;
    end else if (ty_advance) begin
      zone_busy_q <= 1'b0;
    end
  end

  assign map_req = map_req_q;
  assign map_addr = map_addr_q;
  assign line_req = line_req_q;
  assign line_addr = line_addr_q;
  assign lane_set = lane_set_q;
  assign tx_start = start_q;
  assign zero_flags = zero_flags_q;
  assign lift_left = left_q;
  assign lift_delta = delta_q;

  // keep lint quiet about bits that carry no result
  assign unused_bits = {tx_sum[0], ty_sum[0], line_rdata[30:16+LB], line_rdata[14:LB], left_product[PRODUCT_BITS-1], left_product[F-1:0], right_product[PRODUCT_BITS-1], right_product[F-1:0]};

endmodule
