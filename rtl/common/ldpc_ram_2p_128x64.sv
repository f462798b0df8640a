// Two-port 128 x 64 register file, one read and one write port on one clock, each port's clock gated by its access.
module ldpc_ram_2p_128x64 (
  input  logic        clk,
  input  logic        clock_on,  // reset or flush: both port clocks run
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,   // one cycle after rd_en, held until the next read
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // PORT CLOCKS
  logic read_clk;
  logic write_clk;

  ldpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en || clock_on),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ldpc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en || clock_on),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
