// Single-port 64 x 256 RAM without a write mask, its clock gated by its access.
module ldpc_ram_sp_64x256 (
  input  logic         clk,
  input  logic         clock_on,  // reset or flush: the clock runs
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata     // one cycle after a read, held until the next read
);

  // PORT CLOCK
  logic ram_clk;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce || clock_on),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
