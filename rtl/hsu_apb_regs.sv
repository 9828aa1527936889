// APB register file

module hsu_apb_regs
  import hsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // settings to the pixel domain
  output logic        cfg_req,
  output hsu_config_t cfg_data,
  input  logic        cfg_ack,
  input  logic        cfg_need,

  // status from the pixel domain
  input  logic        status_req,
  input  logic [3:0]  status_events,
  input  logic        status_map_used,
  input  logic [15:0] status_frame_count,
  output logic        status_ack
);

  logic [1:0]  unused_byte_address;
  logic        regs_enable;
  logic        regs_clk;
  logic        held_clk;
  logic        in_page;
  logic [1:0]  group;
  logic [3:0]  index;
  logic        sample;
  logic        write;
  logic        ctrl_write;
  logic        status_write;
  logic        mapped;
  logic [31:0] read_data;
  logic [31:0] prdata_q;
  logic        slverr_q;
  hsu_config_t settings_q;
  hsu_config_t held_q;
  logic        ack_sync;
  logic        need_sync;
  logic [3:0]  settle_q;
  logic        ready;
  logic        commit_q;
  logic        req_q;
  logic        start;
  logic        load;
  logic        commit_open_q;
  logic        commit_busy;
  logic        status_req_sync;
  logic        status_ack_q;
  logic        capture;
  logic [3:0]  sticky_q;
  logic        map_used_q;
  logic [15:0] frame_count_q;

  // Stop the register file between transfers, and keep it running until
  // apb_pready rises. A simulation that starts with the reset already low
  // sees no falling edge, so the registers would take their reset values
  // only on a clock edge.
  assign regs_enable = apb_psel | ~ready;

  hsu_clock_gate u_regs_gate (
    .clk     (clk),
    .enable  (regs_enable),
    .scan_en (scan_en),
    .gclk    (regs_clk)
  );

  // split the word address
  assign unused_byte_address = apb_paddr[1:0];
  assign in_page = apb_paddr[11:8] == 4'd0;
  assign group = apb_paddr[7:6];
  assign index = apb_paddr[5:2];

  // decode the access
  assign write = apb_psel & apb_penable & apb_pwrite & ready;
  assign ctrl_write = write & in_page & group == 2'd0 & index == 4'd0;
  assign status_write = write & in_page & group == 2'd0 & index == 4'd1;

  // select the read word
  always_comb begin
    read_data = '0;
    mapped = in_page;
    case (group)
      2'd0: begin
        case (index)
          4'd0: read_data = {30'd0, commit_busy, settings_q.enable};
          4'd1: read_data = {frame_count_q, 11'd0, map_used_q, sticky_q};
          4'd2: read_data = {8'd0, settings_q.height_units, 9'd0, settings_q.width_cells};
          4'd3: read_data = {22'd0, settings_q.bright};
          4'd4: read_data = {22'd0, settings_q.dark};
          4'd5: read_data = {22'd0, settings_q.seed};
          4'd6: read_data = {22'd0, settings_q.object};
          4'd7: read_data = {20'd0, settings_q.weight_b, 4'd0, settings_q.weight_a};
          4'd8: read_data = {5'd0, settings_q.zone_h, 5'd0, settings_q.zone_w};
          4'd9: read_data = {11'd0, settings_q.zone_rows, 10'd0, settings_q.zone_cols};
          4'd10: read_data = {settings_q.recip_h, settings_q.recip_w};
          default: mapped = 1'b0;
        endcase
      end
      2'd1: read_data = {22'd0, settings_q.cap_curve[index]};
      2'd2: read_data = {18'd0, settings_q.lift_limit[index]};
      default: mapped = 1'b0;
    endcase
    if (!mapped) begin
      read_data = '0;
    end
  end

  // Register the answer in every cycle that does not complete the transfer,
  // which covers the setup phase and an access phase held by reset. The read
  // data has no reset. It loads the reset values of the registers while
  // apb_pready is low, so an access waiting on it completes with the right
  // data. Both hold through the completing edge.
  assign sample = apb_psel & ~(apb_penable & ready);

  always_ff @(posedge regs_clk) begin
    if (sample && !apb_pwrite) begin
      prdata_q <= read_data;
    end
  end

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      slverr_q <= 1'b0;
    end else if (sample) begin
      slverr_q <= ~mapped;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pslverr = slverr_q;
  assign apb_pready = ready;

  // write the settings registers
  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_q <= CONFIG_RESET;
    end else if (write && in_page) begin
      case (group)
        2'd0: begin
          case (index)
            4'd0: settings_q.enable <= apb_pwdata[0];
            4'd2: begin
              settings_q.width_cells <= apb_pwdata[6:0];
              settings_q.height_units <= apb_pwdata[23:16];
            end
            4'd3: settings_q.bright <= apb_pwdata[9:0];
            4'd4: settings_q.dark <= apb_pwdata[9:0];
            4'd5: settings_q.seed <= apb_pwdata[9:0];
            4'd6: settings_q.object <= apb_pwdata[9:0];
            4'd7: begin
              settings_q.weight_a <= apb_pwdata[3:0];
              settings_q.weight_b <= apb_pwdata[11:8];
            end
            4'd8: begin
              settings_q.zone_w <= apb_pwdata[10:0];
              settings_q.zone_h <= apb_pwdata[26:16];
            end
            4'd9: begin
              settings_q.zone_cols <= apb_pwdata[5:0];
              settings_q.zone_rows <= apb_pwdata[20:16];
            end
            4'd10: begin
              settings_q.recip_w <= apb_pwdata[15:0];
              settings_q.recip_h <= apb_pwdata[31:16];
            end
            default: ;
          endcase
        end
        2'd1: settings_q.cap_curve[index] <= apb_pwdata[9:0];
        2'd2: settings_q.lift_limit[index] <= apb_pwdata[13:0];
        default: ;
      endcase
    end
  end

  // synchronize the pixel side of the settings handshake
  hsu_sync u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  hsu_sync u_cfg_need_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_need),
    .q     (need_sync)
  );

  // Wait four cycles after reset before the first load, and complete no
  // transfer until then. The acknowledge synchronizer starts at 0 and shows
  // a still-high cfg_ack only after two cycles, and the held set must not
  // change while the pixel side may take it. Holding apb_pready low keeps
  // early writes out of the automatic commit, which loads on the first
  // cycle that apb_pready is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[2:0], 1'b1};
    end
  end

  assign ready = settle_q[3];

  // Open a transfer for a waiting commit, or send the held set again when
  // the pixel side has lost its own. Only a commit reloads the held set, so
  // a resend carries the last committed values and not later writes.
  assign start = ready & ~req_q & ~ack_sync & (commit_q | need_sync);
  assign load = start & commit_q;

  // remember a commit until its set is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b1;
    end else if (ctrl_write && apb_pwdata[1]) begin
      commit_q <= 1'b1;
    end else if (load) begin
      commit_q <= 1'b0;
    end
  end

  // request until the pixel side acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // tell a commit in flight from a resend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_open_q <= 1'b0;
    end else if (start) begin
      commit_open_q <= commit_q;
    end else if (ack_sync) begin
      commit_open_q <= 1'b0;
    end
  end

  assign commit_busy = commit_q | commit_open_q;
  assign cfg_req = req_q;

  // hold the set in flight
  hsu_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= settings_q;
  end

  assign cfg_data = held_q;

  // synchronize the status request
  hsu_sync u_status_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  // capture the held status once per transfer
  assign capture = status_req_sync & ~status_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack_q <= 1'b0;
    end else if (capture) begin
      status_ack_q <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  assign status_ack = status_ack_q;

  // keep events until software clears them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~({4{status_write}} & apb_pwdata[3:0])) | ({4{capture}} & status_events);
    end
  end

  // take the counters as delivered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_used_q <= 1'b0;
      frame_count_q <= '0;
    end else if (capture) begin
      map_used_q <= status_map_used;
      frame_count_q <= status_frame_count;
    end
  end

endmodule
