// Lift divider

module hsu_divider
  import hsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [9:0]           level,
  input  logic [9:0]           divisor,
  output logic                 busy,
  output logic [LIFT_BITS-1:0] quotient
);

  // The caller keeps level >> 2 below the divisor, so the quotient of
  // level * 2^F fits LIFT_BITS, and holds the divisor until busy falls.

  localparam int STEPS = LIFT_BITS;
  localparam int COUNT_BITS = $clog2(STEPS + 1);

  logic [9:0]            remainder;
  logic [STEPS-1:0]      bits;
  logic [COUNT_BITS-1:0] count;
  logic [10:0]           trial;
  logic [6:0]            low;
  logic [4:0]            high_borrow;
  logic [4:0]            high_clear;
  logic [10:0]           difference;
  logic                  fits;

  // subtract the divisor on trial, the upper bits for either borrow at once
  assign trial = {remainder, bits[STEPS-1]};
  assign low = {1'b0, trial[5:0]} - {1'b0, divisor[5:0]};
  assign high_clear = trial[10:6] - {1'b0, divisor[9:6]};
  assign high_borrow = trial[10:6] - {1'b0, divisor[9:6]} - 5'd1;
  assign difference = {low[6] ? high_borrow : high_clear, low[5:0]};
  assign fits = !difference[10];

  // count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_BITS'(STEPS);
    end else if (busy) begin
      count <= count - 1'b1;
    end
  end

  assign busy = (count != '0);

  // shift quotient bits in as dividend bits leave
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, level[9:2]};
      bits <= {level[1:0], {(STEPS - 2){1'b0}}};
    end else if (busy) begin
      remainder <= fits ? difference[9:0] : trial[9:0];
      bits <= {bits[STEPS-2:0], fits};
    end
  end

  assign quotient = bits;

endmodule
