// Simulation models of the ICG clock gates
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule

// The gate stages of the clock tree use the larger drive
module ICGx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_gate (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
