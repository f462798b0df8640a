`timescale 1ns/1ps

module sleep_probe;

  // PORT EVENTS
  always @(ldpc_top_tb.rx_abort or ldpc_top_tb.sleep_req)
    $display("port event at %0.3f ns: rx_abort %b sleep_req %b", $realtime,
             ldpc_top_tb.rx_abort, ldpc_top_tb.sleep_req);

  // NET DUMP
  // Only the nets of the top and of each engine are dumped, not the cells' own ports and inner
  // signals, which would multiply the dump many times over. The power script gives each net's
  // activity to the cell pins on it.
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, ldpc_top_tb.dut);
      $dumpvars(1, ldpc_top_tb.dut.u_engine0);
      $dumpvars(1, ldpc_top_tb.dut.u_engine1);
      $dumpvars(1, ldpc_top_tb.dut.u_engine2);
      $dumpvars(1, ldpc_top_tb.dut.u_engine3);
    end
  end

endmodule
