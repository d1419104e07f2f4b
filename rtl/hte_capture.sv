// Read data capture register beside the PHY pins
module hte_capture #(
  parameter int WIDTH = 304
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] phy_data,
  input  logic             phy_valid,
  output logic [WIDTH-1:0] data,
  output logic             valid
);

  always_ff @(posedge clk) begin
    data <= phy_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= phy_valid;
  end

endmodule
