// Clock gate cell model

module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK) enable_q = GATE | SCE;
  end

  assign GCLK = CLK & enable_q;

endmodule
