// Simulation model of the ASAP7 integrated clock gate, whose library model needs timing checks to run
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && open;

endmodule
