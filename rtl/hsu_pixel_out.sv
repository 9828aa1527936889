// Pixel output stage

module hsu_pixel_out
  import hsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // syncs at stage T2
  input  logic         t2_de,
  input  logic         t2_hs,
  input  logic         t2_vs,

  // lane results at stage L5
  input  logic [159:0] lane_data,

  // east pins
  output logic         pix_out_de,
  output logic         pix_out_hs,
  output logic         pix_out_vs,
  output logic [159:0] pix_out_data
);

  localparam int LANE_STAGES = 5;

  logic [LANE_STAGES-1:0][2:0] sync_q;
  logic                        out_de_q;
  logic                        out_hs_q;
  logic                        out_vs_q;
  logic [159:0]                out_data_q;

  // delay the syncs beside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[LANE_STAGES-2:0], {t2_vs, t2_hs, t2_de}};
    end
  end

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_de_q <= 1'b0;
      out_hs_q <= 1'b0;
      out_vs_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_de_q <= sync_q[LANE_STAGES-1][0];
      out_hs_q <= sync_q[LANE_STAGES-1][1];
      out_vs_q <= sync_q[LANE_STAGES-1][2];
      out_data_q <= lane_data;
    end
  end

  assign pix_out_de = out_de_q;
  assign pix_out_hs = out_hs_q;
  assign pix_out_vs = out_vs_q;
  assign pix_out_data = out_data_q;

endmodule
