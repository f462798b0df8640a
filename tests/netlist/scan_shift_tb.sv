`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 10.0;  // scan_clk
  localparam int QUIET = 16;      // bits around each walking bit

  // DUT
  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  logic       test_mode = 1'b1;
  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire [1:0]  m_axis_tuser;
  wire        m_axis_tlast, m_axis_tvalid, rx_abort, sleep_req;
  wire        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire [1:0]  s_axil_bresp, s_axil_rresp;
  wire [31:0] s_axil_rdata;

  ldpc_top dut (
    .core_clk(1'b0), .rst_core_n(1'b0), .cfg_clk(1'b0), .rst_cfg_n(1'b0),
    .lane_clk0(1'b0), .lane_clk1(1'b0), .lane_clk2(1'b0), .lane_clk3(1'b0),
    .rst_lane0_n(1'b0), .rst_lane1_n(1'b0), .rst_lane2_n(1'b0), .rst_lane3_n(1'b0),
    .lane0_data(10'd0), .lane1_data(10'd0), .lane2_data(10'd0), .lane3_data(10'd0),
    .lane0_mark(1'b0), .lane1_mark(1'b0), .lane2_mark(1'b0), .lane3_mark(1'b0),
    .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b0),
    .rx_abort(rx_abort), .sleep_req(sleep_req),
    .s_axil_awaddr(12'd0), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(1'b0),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  wire [63:0] dec_data;
  wire [5:0]  dec_status;
  wire        dec_valid, dec_last;

  // The engine has no scan clock pin: in shift its two clock pins carry scan_clk.
  ldpc_engine dut (
    .core_clk(scan_clk), .rst_core_n(1'b0), .lane_clk(scan_clk), .rst_lane_n(1'b0),
    .lane_data(10'd0), .lane_mark(1'b0),
    .ctl_arm(1'b0), .ctl_abort(1'b0), .ctl_code(4'd0), .ctl_max_iter(3'd0), .ctl_early_stop(1'b0),
    .dec_data(dec_data), .dec_valid(dec_valid), .dec_last(dec_last), .dec_status(dec_status), .dec_ready(1'b0),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: +chains must give %0d chains", CHAINS);
    end
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "scan shift: no +length%0d", k);
      end
      if (!$value$plusargs($sformatf("inverting%0d=%%d", k), value)) begin
        $fatal(1, "scan shift: no +inverting%0d", k);
      end
      inverting[k] = value[0];
      if (length[k] > longest) longest = length[k];
    end
  end

  // PATTERN
  // Each chain gets its own random word. The stream is followed by zeros.
  function automatic bit stream_bit(int chain, int position, bit [31:0] word);
    if (position < QUIET) return 1'b0;
    if (position == QUIET) return 1'b1;
    if (position < 2 * QUIET + 1) return 1'b0;
    if (position < 2 * QUIET + 33) return word[position - 2 * QUIET - 1];
    if (position < 3 * QUIET + 33) return 1'b1;
    if (position == 3 * QUIET + 33) return 1'b0;
    if (position < 4 * QUIET + 34) return 1'b1;
    return 1'b0;
  endfunction

  localparam int STREAM = 4 * QUIET + 34;

  // SHIFT
  // Each cycle applies scan_in, raises scan_clk a quarter period later and lowers it three
  // quarters in, so that falling-edge flops at the head of a chain take the same bit.
  bit [31:0] word [CHAINS];
  int errors = 0;
  int checked = 0;

  initial begin
    #1;
    foreach (word[k]) word[k] = $urandom;
    for (int cycle = 1; cycle <= longest + STREAM; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stream_bit(k, cycle - 1, word[k]);
      end
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      #(PERIOD / 5);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < length[k]) begin
          if (cycle == length[k] - 1 && !$isunknown(scan_out[k])) begin
            $error("scan shift: chain %0d shows a known bit after %0d cycles, before its %0d flops are filled",
                   k, cycle, length[k]);
            errors++;
          end
        end else if (cycle - length[k] < STREAM) begin
          logic expected;
          expected = stream_bit(k, cycle - length[k], word[k]) ^ inverting[k];
          checked++;
          if (scan_out[k] !== expected) begin
            if (errors < 20) begin
              $error("scan shift: chain %0d, stream bit %0d: scan_out %b, expected %b after %0d cycles",
                     k, cycle - length[k], scan_out[k], expected, cycle);
            end
            errors++;
          end
        end
      end
      #(PERIOD - PERIOD / 4 - PERIOD / 2 - PERIOD / 5);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("scan shift: chain %0d, %0d flops, %s", k, length[k], inverting[k] ? "inverting" : "not inverting");
    end
    if (errors != 0 || checked != CHAINS * STREAM) begin
      $fatal(1, "scan shift: FAIL, %0d errors in %0d bits checked", errors, checked);
    end
    $display("scan shift: PASS, %0d bits checked on %0d chains", checked, CHAINS);
    $finish;
  end

endmodule
