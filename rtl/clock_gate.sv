// Clock gate wrapper; the gate is held open while its domain is in reset
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gclk
);

  logic enable_any;

  assign enable_any = enable | force_on;

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (enable_any),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
