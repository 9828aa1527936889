// Settings and status link, pixel side

module hsu_config_link
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // settings from the APB domain
  input  logic        cfg_req,
  input  hsu_config_t cfg_data,
  output logic        cfg_ack,
  output logic        cfg_need,

  // settings of the pixel domain
  input  logic        frame_take,
  output hsu_config_t config_set,
  output logic        config_valid,
  output logic        config_pending,

  // events and counters
  input  logic        ev_geometry,
  input  logic        ev_late,
  input  logic        ev_restart,
  input  logic        ev_empty,
  input  logic [15:0] frame_count,
  input  logic        map_used,

  // status to the APB domain
  output logic        status_req,
  output logic [3:0]  status_events,
  output logic        status_map_used,
  output logic [15:0] status_frame_count,
  input  logic        status_ack
);

  logic       req_sync;
  logic       take;
  logic       take_enable;
  logic       take_clk;
  logic       ack_q;
  logic       need_q;
  logic       status_ack_sync;
  logic [3:0] settle_q;
  logic       status_load;
  logic       status_req_q;
  logic [3:0] events_now;
  logic [3:0] events_q;

  // synchronize the request
  hsu_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // take a pending set at the frame start
  assign config_pending = req_sync & ~ack_q;
  assign take = frame_take & config_pending;

  // Clock the set only when it is taken, and during reset. A simulation that
  // starts with the reset already low sees no falling edge, so the set
  // would take its reset value only on a clock edge.
  assign take_enable = take | ~rst_n;

  hsu_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take_enable),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_set <= CONFIG_RESET;
    end else begin
      config_set <= cfg_data;
    end
  end

  // acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // ask for a set from reset until one is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_q <= 1'b1;
    end else if (take) begin
      need_q <= 1'b0;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_need = need_q;
  assign config_valid = ~need_q;

  // synchronize the status acknowledge
  hsu_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // Open no status transfer for four cycles after reset. The APB side may
  // still be acknowledging the transfer that the reset cut, and the
  // synchronized acknowledge shows it only after two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[2:0], 1'b1};
    end
  end

  assign status_load = settle_q[3] & ~status_req_q & ~status_ack_sync;

  // collect events between transfers
  assign events_now = {ev_empty, ev_restart, ev_late, ev_geometry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
    end else if (status_load) begin
      events_q <= '0;
    end else begin
      events_q <= events_q | events_now;
    end
  end

  // hold the status while the transfer is open
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_events <= events_q | events_now;
      status_map_used <= map_used;
      status_frame_count <= frame_count;
    end
  end

  // run the four-phase handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req_q <= 1'b0;
    end else if (status_load) begin
      status_req_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  assign status_req = status_req_q;

endmodule
