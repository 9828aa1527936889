// Garrya-HSU package

package hsu_pkg;

  // sizing
  localparam int GAIN_FRAC_BITS = 8;
  localparam int LIFT_BITS = GAIN_FRAC_BITS + 2;

  // settings set, as committed over APB
  typedef struct packed {
    logic              enable;
    logic [6:0]        width_cells;
    logic [7:0]        height_units;
    logic [9:0]        bright;
    logic [9:0]        dark;
    logic [9:0]        seed;
    logic [9:0]        object;
    logic [3:0]        weight_a;
    logic [3:0]        weight_b;
    logic [10:0]       zone_w;
    logic [10:0]       zone_h;
    logic [5:0]        zone_cols;
    logic [4:0]        zone_rows;
    logic [15:0]       recip_w;
    logic [15:0]       recip_h;
    logic [15:0][9:0]  cap_curve;
    logic [15:0][13:0] lift_limit;
  } hsu_config_t;

  localparam int CONFIG_BITS = $bits(hsu_config_t);

  // reset values
  localparam hsu_config_t CONFIG_RESET = '{
    enable:       1'b1,
    width_cells:  7'd120,
    height_units: 8'd135,
    bright:       10'd800,
    dark:         10'd128,
    seed:         10'd800,
    object:       10'd700,
    weight_a:     4'd2,
    weight_b:     4'd3,
    zone_w:       11'd60,
    zone_h:       11'd60,
    zone_cols:    6'd32,
    zone_rows:    5'd18,
    recip_w:      16'd1092,
    recip_h:      16'd1092,
    cap_curve:    {10'd1023, 10'd1023, 10'd1023, 10'd1023,
                   10'd1023, 10'd1023, 10'd1023, 10'd1023,
                   10'd960, 10'd896, 10'd832, 10'd768,
                   10'd704, 10'd640, 10'd576, 10'd512},
    lift_limit:   {16{14'd8192}}
  };

endpackage
