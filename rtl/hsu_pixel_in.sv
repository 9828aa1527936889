// Pixel input and transport stages

module hsu_pixel_in
  import hsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // west pins
  input  logic         pix_in_de,
  input  logic         pix_in_hs,
  input  logic         pix_in_vs,
  input  logic [159:0] pix_in_data,

  // stage P0
  output logic         p0_de,
  output logic         p0_hs,
  output logic         p0_vs,
  output logic [159:0] p0_data,

  // stage T2
  output logic         t2_de,
  output logic         t2_hs,
  output logic         t2_vs,
  output logic [159:0] t2_data
);

  logic         p0_de_q;
  logic         p0_hs_q;
  logic         p0_vs_q;
  logic [159:0] p0_data_q;
  logic         t1_de_q;
  logic         t1_hs_q;
  logic         t1_vs_q;
  logic [159:0] t1_data_q;
  logic         t2_de_q;
  logic         t2_hs_q;
  logic         t2_vs_q;
  logic [159:0] t2_data_q;

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_de_q <= 1'b0;
      p0_hs_q <= 1'b0;
      p0_vs_q <= 1'b0;
      p0_data_q <= '0;
    end else begin
      p0_de_q <= pix_in_de;
      p0_hs_q <= pix_in_hs;
      p0_vs_q <= pix_in_vs;
      p0_data_q <= pix_in_data;
    end
  end

  // carry across the upper channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_de_q <= 1'b0;
      t1_hs_q <= 1'b0;
      t1_vs_q <= 1'b0;
      t1_data_q <= '0;
      t2_de_q <= 1'b0;
      t2_hs_q <= 1'b0;
      t2_vs_q <= 1'b0;
      t2_data_q <= '0;
    end else begin
      t1_de_q <= p0_de_q;
      t1_hs_q <= p0_hs_q;
      t1_vs_q <= p0_vs_q;
      t1_data_q <= p0_data_q;
      t2_de_q <= t1_de_q;
      t2_hs_q <= t1_hs_q;
      t2_vs_q <= t1_vs_q;
      t2_data_q <= t1_data_q;
    end
  end

  assign p0_de = p0_de_q;
  assign p0_hs = p0_hs_q;
  assign p0_vs = p0_vs_q;
  assign p0_data = p0_data_q;
  assign t2_de = t2_de_q;
  assign t2_hs = t2_hs_q;
  assign t2_vs = t2_vs_q;
  assign t2_data = t2_data_q;

endmodule
