// Gain lane

module hsu_lane
  import hsu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // set that built the map
  input  hsu_config_t                    lane_set,

  // pixel at stage T1
  input  logic                           frame_uses_map,
  input  logic                           pix_active,
  input  logic                           pix_in_frame,
  input  logic [8:0]                     pix_t,
  input  logic [10:0]                    pix_y,

  // values of the current line
  input  logic [3:0][28:0]               tx_start,
  input  logic [119:0]                   zero_flags,
  input  logic [31:0][LIFT_BITS-1:0]     lift_left,
  input  logic [31:0][LIFT_BITS:0]       lift_delta,

  // pixel at stage T2 and at stage L5
  input  logic [39:0]                    t2_data,
  output logic [39:0]                    l5_data
);

  localparam int F = GAIN_FRAC_BITS;
  localparam int LB = LIFT_BITS;
  localparam int TX_BITS = 29;
  localparam int PRODUCT_BITS = 2 * F + 4;

  logic [CONFIG_BITS-1:0]          unused_settings;
  logic [2*F+4:0]                  unused_bits;
  logic [TX_BITS-1:0]              step;
  logic                            line_first;
  logic                            cell_inside;
  logic                            tx_clk;
  logic [TX_BITS-1:0]              tx_q;
  logic                            inside_q;
  logic [6:0]                      cell_q;

  logic                            tx_negative;
  logic                            tx_beyond;
  logic [4:0]                      zone_col;
  logic [F-1:0]                    frac_x;
  logic [127:0]                    flags_wide;
  logic                            bright;
  logic [39:0]                     data1_q;
  logic                            object1_q;
  logic [LB-1:0]                   left1_q;
  logic signed [LB:0]              delta1_q;
  logic [F-1:0]                    frac1_q;

  logic signed [PRODUCT_BITS-1:0]  product;
  logic [39:0]                     data2_q;
  logic                            object2_q;
  logic [LB-1:0]                   left2_q;
  logic signed [LB:0]              step2_q;

  logic [LB-1:0]                   level_sum;
  logic [39:0]                     data3_q;
  logic                            object3_q;
  logic [LB-1:0]                   level3_q;

  logic [LB+9:0]                   scaled;
  logic [39:0]                     data4_q;
  logic                            object4_q;
  logic [11:0]                     scaled4_q;

  logic [9:0]                      gain_new;
  logic [9:0]                      gain_out;
  logic [39:0]                     data5_q;

  assign unused_settings = lane_set;

  // start each line at x = LANE, step by four pixels
  assign step = TX_BITS'({lane_set.recip_w, 3'b000});
  assign line_first = (pix_t == 9'd0);

  // place the pixel in the lane set's geometry
  assign cell_inside = (pix_t[8:2] < lane_set.width_cells) & (pix_y[10:3] < lane_set.height_units);

  // clock the position only on the clocks of a line
  hsu_clock_gate u_tx_gate (
    .clk     (clk),
    .enable  (pix_active),
    .scan_en (scan_en),
    .gclk    (tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_q <= '0;
    end else begin
      tx_q <= line_first ? tx_start[LANE] : tx_q + step;
    end
  end

  // follow the pixel into stage T2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_q <= 1'b0;
      cell_q <= '0;
    end else begin
      inside_q <= frame_uses_map & pix_in_frame & cell_inside;
      cell_q <= pix_t[8:2];
    end
  end

  // Split tx into zone column and fraction. The line values repeat the last
  // interval in every column past the grid, so a column of 32 or more takes 31.
  assign tx_negative = tx_q[TX_BITS-1];
  assign tx_beyond = |tx_q[TX_BITS-2:22];
  assign zone_col = tx_negative ? 5'd0 : (tx_beyond ? 5'd31 : tx_q[21:17]);
  assign frac_x = tx_negative ? '0 : tx_q[16:17-F];

  // test the object
  assign flags_wide = {8'd0, zero_flags};
  assign bright = (t2_data[29:20] >= lane_set.object) | (t2_data[19:10] >= lane_set.object) | (t2_data[9:0] >= lane_set.object);

  // L1: select the interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data1_q <= '0;
      object1_q <= 1'b0;
      left1_q <= '0;
      delta1_q <= '0;
      frac1_q <= '0;
    end else begin
      data1_q <= t2_data;
      object1_q <= inside_q & flags_wide[cell_q] & bright;
      left1_q <= lift_left[zone_col];
      delta1_q <= lift_delta[zone_col];
      frac1_q <= frac_x;
    end
  end

  // L2: weight the interval
  assign product = $signed({1'b0, frac1_q}) * delta1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data2_q <= '0;
      object2_q <= 1'b0;
      left2_q <= '0;
      step2_q <= '0;
    end else begin
      data2_q <= data1_q;
      object2_q <= object1_q;
      left2_q <= left1_q;
      step2_q <= product[2*F+2:F];
    end
  end

  // L3: add the left value
  assign level_sum = left2_q + step2_q[LB-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data3_q <= '0;
      object3_q <= 1'b0;
      level3_q <= '0;
    end else begin
      data3_q <= data2_q;
      object3_q <= object2_q;
      level3_q <= level_sum;
    end
  end

  // L4: scale the gain
  assign scaled = data3_q[39:30] * level3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data4_q <= '0;
      object4_q <= 1'b0;
      scaled4_q <= '0;
    end else begin
      data4_q <= data3_q;
      object4_q <= object3_q;
      scaled4_q <= scaled[F+11:F];
    end
  end

  // L5: saturate and choose
  assign gain_new = (scaled4_q[11:10] != 2'b00) ? 10'd1023 : scaled4_q[9:0];
  assign gain_out = object4_q ? gain_new : data4_q[39:30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data5_q <= '0;
    end else begin
      data5_q <= {gain_out, data4_q[29:0]};
    end
  end

  assign l5_data = data5_q;

  // keep lint quiet about bits that carry no result
  assign unused_bits = {pix_y[2:0], product[PRODUCT_BITS-1], product[F-1:0], step2_q[LB], scaled[F-1:0]};

endmodule
