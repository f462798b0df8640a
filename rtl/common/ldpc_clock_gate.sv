// Integrated clock gate; test_enable forces the clock on in shift.
module ldpc_clock_gate #(
  parameter int DRIVE = 4        // kit ICG strength, 1 to 5
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (DRIVE >= 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end

endmodule
