// Garrya-HSU top

module garrya_hsu
  import hsu_pkg::*;
(
  // pixel stream, west
  input  logic         clk_pix,
  input  logic         rst_pix_n,
  input  logic         pix_in_de,
  input  logic         pix_in_hs,
  input  logic         pix_in_vs,
  input  logic [159:0] pix_in_data,

  // pixel stream, east
  output logic         pix_out_de,
  output logic         pix_out_hs,
  output logic         pix_out_vs,
  output logic [159:0] pix_out_data,

  // cap stream, north
  output logic         cap_valid,
  output logic [31:0]  cap_data,
  input  logic         cap_ready,

  // register bus, south
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test, south
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic rst_n;
  logic rst_apb_sync_n;

  // pixel path
  logic         p0_de;
  logic         p0_hs;
  logic         p0_vs;
  logic [159:0] p0_data;
  logic         t2_de;
  logic         t2_hs;
  logic         t2_vs;
  logic [159:0] t2_data;
  logic [159:0] lane_data;

  // settings and status
  logic        cfg_req;
  hsu_config_t cfg_data;
  logic        cfg_ack;
  logic        cfg_need;
  hsu_config_t config_set;
  logic        config_valid;
  logic        config_pending;
  logic        status_req;
  logic [3:0]  status_events;
  logic        status_map_used;
  logic [15:0] status_frame_count;
  logic        status_ack;

  // frame control
  logic        frame_take;
  logic        frame_start;
  logic        frame_built;
  logic        frame_uses_map;
  logic        pix_active;
  logic        pix_in_frame;
  logic [8:0]  pix_t;
  logic [10:0] pix_y;
  logic        line_end;
  logic [10:0] line_end_y;
  logic        update_start;
  logic        update_abandon;
  logic        prepare_done;
  logic        update_busy;
  logic        update_done;
  logic        ev_geometry;
  logic        ev_late;
  logic        ev_empty;
  logic        ev_restart;
  logic [15:0] frame_count;
  logic        map_used;
  logic        pass_strobe;
  logic [6:0]  pass_row;
  logic [6:0]  pass_col;
  logic        pass_flush;

  // column stream
  logic       col_valid;
  logic [6:0] col_row;
  logic [6:0] col_index;
  logic [9:0] col_mean_above;
  logic [9:0] col_max_mid;
  logic [9:0] col_mean_mid;
  logic [9:0] col_mean_below;
  logic [9:0] col_max_below;
  logic       col_above_ok;
  logic       col_mid_ok;
  logic       col_below_ok;

  // level and dilated streams
  logic       lvl_valid;
  logic [6:0] lvl_row;
  logic [6:0] lvl_col;
  logic [9:0] lvl_level;
  logic       dil_valid;
  logic [6:0] dil_row;
  logic [6:0] dil_col;
  logic [9:0] dil_level;

  // backward pass
  logic       bwd_valid;
  logic [6:0] bwd_row;
  logic [6:0] bwd_col;
  logic [3:0] bwd_dist;
  logic       bwd_last;
  logic       bwd_stall;

  // side ports
  logic        lvl_req;
  logic        lvl_we;
  logic        lvl_bank;
  logic [7:0]  lvl_addr;
  logic [31:0] lvl_wdata;
  logic        lvl_gnt;
  logic        lvl_rvalid;
  logic [31:0] lvl_rdata;
  logic        map_req;
  logic [9:0]  map_addr;
  logic        map_rvalid;
  logic [31:0] map_rdata;
  logic        line_req;
  logic [8:0]  line_addr;
  logic        line_rvalid;
  logic [31:0] line_rdata;
  logic        caps_req;
  logic [8:0]  caps_addr;
  logic        caps_gnt;
  logic        caps_rvalid;
  logic [31:0] caps_rdata;

  // lane values
  hsu_config_t                lane_set;
  logic [3:0][28:0]           tx_start;
  logic [119:0]               zero_flags;
  logic [31:0][LIFT_BITS-1:0] lift_left;
  logic [31:0][LIFT_BITS:0]   lift_delta;

  // memory ports
  logic        acc_cs;
  logic        acc_we;
  logic [3:0]  acc_wmask;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        dil0_cs;
  logic        dil0_we;
  logic [3:0]  dil0_wmask;
  logic [7:0]  dil0_addr;
  logic [31:0] dil0_wdata;
  logic [31:0] dil0_rdata;
  logic        dil1_cs;
  logic        dil1_we;
  logic [3:0]  dil1_wmask;
  logic [7:0]  dil1_addr;
  logic [31:0] dil1_wdata;
  logic [31:0] dil1_rdata;
  logic        dist0_cs;
  logic        dist0_we;
  logic [3:0]  dist0_wmask;
  logic [8:0]  dist0_addr;
  logic [31:0] dist0_wdata;
  logic [31:0] dist0_rdata;
  logic        dist1_cs;
  logic        dist1_we;
  logic [3:0]  dist1_wmask;
  logic [8:0]  dist1_addr;
  logic [31:0] dist1_wdata;
  logic [31:0] dist1_rdata;
  logic        dist2_cs;
  logic        dist2_we;
  logic [3:0]  dist2_wmask;
  logic [8:0]  dist2_addr;
  logic [31:0] dist2_wdata;
  logic [31:0] dist2_rdata;
  logic        dist3_cs;
  logic        dist3_we;
  logic [3:0]  dist3_wmask;
  logic [8:0]  dist3_addr;
  logic [31:0] dist3_wdata;
  logic [31:0] dist3_rdata;
  logic        zone_cs;
  logic        zone_we;
  logic [3:0]  zone_wmask;
  logic [8:0]  zone_addr;
  logic [31:0] zone_wdata;
  logic [31:0] zone_rdata;

  // outputs that no unit reads, and the scan chains until insertion
  logic [10:0] unused_signals;

  assign unused_signals = {p0_hs, frame_built, col_above_ok, scan_in};
  assign scan_out = '0;

  // synchronize the resets
  hsu_reset_sync u_rst_pix (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  hsu_reset_sync u_rst_apb (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  // pixel path
  hsu_pixel_in u_pixin (
    .clk         (clk_pix),
    .rst_n       (rst_n),
    .pix_in_de   (pix_in_de),
    .pix_in_hs   (pix_in_hs),
    .pix_in_vs   (pix_in_vs),
    .pix_in_data (pix_in_data),
    .p0_de       (p0_de),
    .p0_hs       (p0_hs),
    .p0_vs       (p0_vs),
    .p0_data     (p0_data),
    .t2_de       (t2_de),
    .t2_hs       (t2_hs),
    .t2_vs       (t2_vs),
    .t2_data     (t2_data)
  );

  // gain lanes, pixel k in bits 40k+39 to 40k
  hsu_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_set       (lane_set),
    .frame_uses_map (frame_uses_map),
    .pix_active     (pix_active),
    .pix_in_frame   (pix_in_frame),
    .pix_t          (pix_t),
    .pix_y          (pix_y),
    .tx_start       (tx_start),
    .zero_flags     (zero_flags),
    .lift_left      (lift_left),
    .lift_delta     (lift_delta),
    .t2_data        (t2_data[39:0]),
    .l5_data        (lane_data[39:0])
  );

  hsu_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_set       (lane_set),
    .frame_uses_map (frame_uses_map),
    .pix_active     (pix_active),
    .pix_in_frame   (pix_in_frame),
    .pix_t          (pix_t),
    .pix_y          (pix_y),
    .tx_start       (tx_start),
    .zero_flags     (zero_flags),
    .lift_left      (lift_left),
    .lift_delta     (lift_delta),
    .t2_data        (t2_data[79:40]),
    .l5_data        (lane_data[79:40])
  );

  hsu_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_set       (lane_set),
    .frame_uses_map (frame_uses_map),
    .pix_active     (pix_active),
    .pix_in_frame   (pix_in_frame),
    .pix_t          (pix_t),
    .pix_y          (pix_y),
    .tx_start       (tx_start),
    .zero_flags     (zero_flags),
    .lift_left      (lift_left),
    .lift_delta     (lift_delta),
    .t2_data        (t2_data[119:80]),
    .l5_data        (lane_data[119:80])
  );

  hsu_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_set       (lane_set),
    .frame_uses_map (frame_uses_map),
    .pix_active     (pix_active),
    .pix_in_frame   (pix_in_frame),
    .pix_t          (pix_t),
    .pix_y          (pix_y),
    .tx_start       (tx_start),
    .zero_flags     (zero_flags),
    .lift_left      (lift_left),
    .lift_delta     (lift_delta),
    .t2_data        (t2_data[159:120]),
    .l5_data        (lane_data[159:120])
  );

  hsu_pixel_out u_pixout (
    .clk          (clk_pix),
    .rst_n        (rst_n),
    .t2_de        (t2_de),
    .t2_hs        (t2_hs),
    .t2_vs        (t2_vs),
    .lane_data    (lane_data),
    .pix_out_de   (pix_out_de),
    .pix_out_hs   (pix_out_hs),
    .pix_out_vs   (pix_out_vs),
    .pix_out_data (pix_out_data)
  );

  // frame control
  hsu_frame_ctrl u_frame (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .config_set     (config_set),
    .config_valid   (config_valid),
    .config_pending (config_pending),
    .update_busy    (update_busy),
    .update_done    (update_done),
    .p0_de          (p0_de),
    .p0_vs          (p0_vs),
    .frame_take     (frame_take),
    .frame_start    (frame_start),
    .frame_built    (frame_built),
    .frame_uses_map (frame_uses_map),
    .pix_active     (pix_active),
    .pix_in_frame   (pix_in_frame),
    .pix_t          (pix_t),
    .pix_y          (pix_y),
    .line_end       (line_end),
    .line_end_y     (line_end_y),
    .update_start   (update_start),
    .update_abandon (update_abandon),
    .prepare_done   (prepare_done),
    .ev_geometry    (ev_geometry),
    .ev_late        (ev_late),
    .ev_empty       (ev_empty),
    .frame_count    (frame_count),
    .map_used       (map_used),
    .pass_strobe    (pass_strobe),
    .pass_row       (pass_row),
    .pass_col       (pass_col),
    .pass_flush     (pass_flush)
  );

  // map pipeline
  hsu_stats u_stats (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .config_set     (config_set),
    .p0_data        (p0_data),
    .pix_in_frame   (pix_in_frame),
    .pix_t          (pix_t),
    .pix_y          (pix_y),
    .frame_take     (frame_take),
    .pass_strobe    (pass_strobe),
    .pass_row       (pass_row),
    .pass_col       (pass_col),
    .pass_flush     (pass_flush),
    .acc_cs         (acc_cs),
    .acc_we         (acc_we),
    .acc_wmask      (acc_wmask),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .col_valid      (col_valid),
    .col_row        (col_row),
    .col_index      (col_index),
    .col_mean_above (col_mean_above),
    .col_max_mid    (col_max_mid),
    .col_mean_mid   (col_mean_mid),
    .col_mean_below (col_mean_below),
    .col_max_below  (col_max_below),
    .col_above_ok   (col_above_ok),
    .col_mid_ok     (col_mid_ok),
    .col_below_ok   (col_below_ok)
  );

  hsu_detect u_detect (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .config_set     (config_set),
    .frame_take     (frame_take),
    .col_valid      (col_valid),
    .col_row        (col_row),
    .col_index      (col_index),
    .col_mean_above (col_mean_above),
    .col_max_mid    (col_max_mid),
    .col_mean_mid   (col_mean_mid),
    .col_mean_below (col_mean_below),
    .col_mid_ok     (col_mid_ok),
    .lvl_valid      (lvl_valid),
    .lvl_row        (lvl_row),
    .lvl_col        (lvl_col),
    .lvl_level      (lvl_level)
  );

  hsu_dilate u_dilate (
    .clk        (clk_pix),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .config_set (config_set),
    .frame_take (frame_take),
    .lvl_valid  (lvl_valid),
    .lvl_row    (lvl_row),
    .lvl_col    (lvl_col),
    .lvl_level  (lvl_level),
    .dil_valid  (dil_valid),
    .dil_row    (dil_row),
    .dil_col    (dil_col),
    .dil_level  (dil_level),
    .lvl_req    (lvl_req),
    .lvl_we     (lvl_we),
    .lvl_bank   (lvl_bank),
    .lvl_addr   (lvl_addr),
    .lvl_wdata  (lvl_wdata),
    .lvl_gnt    (lvl_gnt),
    .lvl_rvalid (lvl_rvalid),
    .lvl_rdata  (lvl_rdata),
    .dil0_cs    (dil0_cs),
    .dil0_we    (dil0_we),
    .dil0_wmask (dil0_wmask),
    .dil0_addr  (dil0_addr),
    .dil0_wdata (dil0_wdata),
    .dil0_rdata (dil0_rdata),
    .dil1_cs    (dil1_cs),
    .dil1_we    (dil1_we),
    .dil1_wmask (dil1_wmask),
    .dil1_addr  (dil1_addr),
    .dil1_wdata (dil1_wdata),
    .dil1_rdata (dil1_rdata)
  );

  hsu_distance u_distance (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .config_set     (config_set),
    .frame_start    (frame_start),
    .update_start   (update_start),
    .update_abandon (update_abandon),
    .update_done    (update_done),
    .dil_valid      (dil_valid),
    .dil_row        (dil_row),
    .dil_col        (dil_col),
    .dil_level      (dil_level),
    .bwd_valid      (bwd_valid),
    .bwd_row        (bwd_row),
    .bwd_col        (bwd_col),
    .bwd_dist       (bwd_dist),
    .bwd_last       (bwd_last),
    .bwd_stall      (bwd_stall),
    .map_req        (map_req),
    .map_addr       (map_addr),
    .map_rvalid     (map_rvalid),
    .map_rdata      (map_rdata),
    .dist0_cs       (dist0_cs),
    .dist0_we       (dist0_we),
    .dist0_wmask    (dist0_wmask),
    .dist0_addr     (dist0_addr),
    .dist0_wdata    (dist0_wdata),
    .dist0_rdata    (dist0_rdata),
    .dist1_cs       (dist1_cs),
    .dist1_we       (dist1_we),
    .dist1_wmask    (dist1_wmask),
    .dist1_addr     (dist1_addr),
    .dist1_wdata    (dist1_wdata),
    .dist1_rdata    (dist1_rdata),
    .dist2_cs       (dist2_cs),
    .dist2_we       (dist2_we),
    .dist2_wmask    (dist2_wmask),
    .dist2_addr     (dist2_addr),
    .dist2_wdata    (dist2_wdata),
    .dist2_rdata    (dist2_rdata),
    .dist3_cs       (dist3_cs),
    .dist3_we       (dist3_we),
    .dist3_wmask    (dist3_wmask),
    .dist3_addr     (dist3_addr),
    .dist3_wdata    (dist3_wdata),
    .dist3_rdata    (dist3_rdata)
  );

  // update, caps and lift lines
  hsu_zone u_zone (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .config_set     (config_set),
    .frame_start    (frame_start),
    .update_start   (update_start),
    .update_abandon (update_abandon),
    .update_busy    (update_busy),
    .update_done    (update_done),
    .col_valid      (col_valid),
    .col_row        (col_row),
    .col_index      (col_index),
    .col_max_below  (col_max_below),
    .col_below_ok   (col_below_ok),
    .bwd_valid      (bwd_valid),
    .bwd_row        (bwd_row),
    .bwd_col        (bwd_col),
    .bwd_dist       (bwd_dist),
    .bwd_last       (bwd_last),
    .bwd_stall      (bwd_stall),
    .lvl_req        (lvl_req),
    .lvl_we         (lvl_we),
    .lvl_bank       (lvl_bank),
    .lvl_addr       (lvl_addr),
    .lvl_wdata      (lvl_wdata),
    .lvl_gnt        (lvl_gnt),
    .lvl_rvalid     (lvl_rvalid),
    .lvl_rdata      (lvl_rdata),
    .zone_cs        (zone_cs),
    .zone_we        (zone_we),
    .zone_wmask     (zone_wmask),
    .zone_addr      (zone_addr),
    .zone_wdata     (zone_wdata),
    .zone_rdata     (zone_rdata),
    .line_req       (line_req),
    .line_addr      (line_addr),
    .line_rvalid    (line_rvalid),
    .line_rdata     (line_rdata),
    .caps_req       (caps_req),
    .caps_addr      (caps_addr),
    .caps_gnt       (caps_gnt),
    .caps_rvalid    (caps_rvalid),
    .caps_rdata     (caps_rdata)
  );

  hsu_cap_stream u_caps (
    .clk          (clk_pix),
    .rst_n        (rst_n),
    .config_set   (config_set),
    .update_start (update_start),
    .update_done  (prepare_done),
    .cap_valid    (cap_valid),
    .cap_data     (cap_data),
    .cap_ready    (cap_ready),
    .caps_req     (caps_req),
    .caps_addr    (caps_addr),
    .caps_gnt     (caps_gnt),
    .caps_rvalid  (caps_rvalid),
    .caps_rdata   (caps_rdata),
    .ev_restart   (ev_restart)
  );

  hsu_lift_line u_line (
    .clk            (clk_pix),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .config_set     (config_set),
    .update_done    (update_done),
    .frame_uses_map (frame_uses_map),
    .line_end       (line_end),
    .line_end_y     (line_end_y),
    .map_req        (map_req),
    .map_addr       (map_addr),
    .map_rvalid     (map_rvalid),
    .map_rdata      (map_rdata),
    .line_req       (line_req),
    .line_addr      (line_addr),
    .line_rvalid    (line_rvalid),
    .line_rdata     (line_rdata),
    .lane_set       (lane_set),
    .tx_start       (tx_start),
    .zero_flags     (zero_flags),
    .lift_left      (lift_left),
    .lift_delta     (lift_delta)
  );

  // register bus and crossings
  hsu_apb_regs u_regs (
    .clk                (clk_apb),
    .rst_n              (rst_apb_sync_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cfg_req            (cfg_req),
    .cfg_data           (cfg_data),
    .cfg_ack            (cfg_ack),
    .cfg_need           (cfg_need),
    .status_req         (status_req),
    .status_events      (status_events),
    .status_map_used    (status_map_used),
    .status_frame_count (status_frame_count),
    .status_ack         (status_ack)
  );

  hsu_config_link u_link (
    .clk                (clk_pix),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_data           (cfg_data),
    .cfg_ack            (cfg_ack),
    .cfg_need           (cfg_need),
    .frame_take         (frame_take),
    .config_set         (config_set),
    .config_valid       (config_valid),
    .config_pending     (config_pending),
    .ev_geometry        (ev_geometry),
    .ev_late            (ev_late),
    .ev_restart         (ev_restart),
    .ev_empty           (ev_empty),
    .frame_count        (frame_count),
    .map_used           (map_used),
    .status_req         (status_req),
    .status_events      (status_events),
    .status_map_used    (status_map_used),
    .status_frame_count (status_frame_count),
    .status_ack         (status_ack)
  );

  // memories
  hsu_sram_256x32 u_mem_acc (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (acc_cs),
    .we      (acc_we),
    .wmask   (acc_wmask),
    .addr    (acc_addr),
    .wdata   (acc_wdata),
    .rdata   (acc_rdata)
  );

  hsu_sram_256x32 u_mem_dil0 (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (dil0_cs),
    .we      (dil0_we),
    .wmask   (dil0_wmask),
    .addr    (dil0_addr),
    .wdata   (dil0_wdata),
    .rdata   (dil0_rdata)
  );

  hsu_sram_256x32 u_mem_dil1 (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (dil1_cs),
    .we      (dil1_we),
    .wmask   (dil1_wmask),
    .addr    (dil1_addr),
    .wdata   (dil1_wdata),
    .rdata   (dil1_rdata)
  );

  hsu_sram_512x32 u_mem_dist0 (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (dist0_cs),
    .we      (dist0_we),
    .wmask   (dist0_wmask),
    .addr    (dist0_addr),
    .wdata   (dist0_wdata),
    .rdata   (dist0_rdata)
  );

  hsu_sram_512x32 u_mem_dist1 (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (dist1_cs),
    .we      (dist1_we),
    .wmask   (dist1_wmask),
    .addr    (dist1_addr),
    .wdata   (dist1_wdata),
    .rdata   (dist1_rdata)
  );

  hsu_sram_512x32 u_mem_dist2 (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (dist2_cs),
    .we      (dist2_we),
    .wmask   (dist2_wmask),
    .addr    (dist2_addr),
    .wdata   (dist2_wdata),
    .rdata   (dist2_rdata)
  );

  hsu_sram_512x32 u_mem_dist3 (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (dist3_cs),
    .we      (dist3_we),
    .wmask   (dist3_wmask),
    .addr    (dist3_addr),
    .wdata   (dist3_wdata),
    .rdata   (dist3_rdata)
  );

  hsu_sram_512x32 u_mem_zone (
    .clk     (clk_pix),
    .scan_en (scan_en),
    .cs      (zone_cs),
    .we      (zone_we),
    .wmask   (zone_wmask),
    .addr    (zone_addr),
    .wdata   (zone_wdata),
    .rdata   (zone_rdata)
  );

endmodule
