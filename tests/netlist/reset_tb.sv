`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 16;   // core_clk cycles with every reset asserted
  localparam int RUN_CYCLES = 200;    // after the release
  localparam int SETTLE_CYCLES = 2;   // core_clk edges after the assertion before checking

  logic core_clk = 1'b0;
  logic resets_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

`ifdef TOP_LEVEL
  localparam int CONTROLS = 9;
  localparam string NAMES [CONTROLS] = '{"rx_abort", "sleep_req", "m_axis_tvalid", "m_axis_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

  // CLOCKS
  // cfg_clk is core_clk divided by two and in phase. Each lane clock starts at its own phase.
  logic cfg_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  always @(posedge core_clk) cfg_clk <= ~cfg_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.13 + 0.29 * lane);
      forever #1.0415 lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // DUT
  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire [1:0]  m_axis_tuser;
  wire        m_axis_tlast, m_axis_tvalid, rx_abort, sleep_req;
  wire        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire [1:0]  s_axil_bresp, s_axil_rresp;
  wire [31:0] s_axil_rdata;
  wire [19:0] scan_out;

  ldpc_top dut (
    .core_clk(core_clk), .rst_core_n(resets_n), .cfg_clk(cfg_clk), .rst_cfg_n(resets_n),
    .lane_clk0(lane_clk[0]), .lane_clk1(lane_clk[1]), .lane_clk2(lane_clk[2]), .lane_clk3(lane_clk[3]),
    .rst_lane0_n(resets_n), .rst_lane1_n(resets_n), .rst_lane2_n(resets_n), .rst_lane3_n(resets_n),
    .lane0_data(10'd0), .lane1_data(10'd0), .lane2_data(10'd0), .lane3_data(10'd0),
    .lane0_mark(1'b0), .lane1_mark(1'b0), .lane2_mark(1'b0), .lane3_mark(1'b0),
    .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b1),
    .rx_abort(rx_abort), .sleep_req(sleep_req),
    .s_axil_awaddr(12'd0), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(1'b1),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] control = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                                 m_axis_tlast, m_axis_tvalid, sleep_req, rx_abort};
`else
  localparam int CONTROLS = 8;
  localparam string NAMES [CONTROLS] = '{"dec_valid", "dec_last", "dec_status[0]", "dec_status[1]",
    "dec_status[2]", "dec_status[3]", "dec_status[4]", "dec_status[5]"};

  // CLOCKS
  logic lane_clk = 1'b0;

  initial begin
    #0.13;
    forever #1.0415 lane_clk = ~lane_clk;
  end

  // DUT
  wire [63:0] dec_data;
  wire [5:0]  dec_status;
  wire        dec_valid, dec_last;
  wire [3:0]  scan_out;

  ldpc_engine dut (
    .core_clk(core_clk), .rst_core_n(resets_n), .lane_clk(lane_clk), .rst_lane_n(resets_n),
    .lane_data(10'd0), .lane_mark(1'b0),
    .ctl_arm(1'b0), .ctl_abort(1'b0), .ctl_code(4'd0), .ctl_max_iter(3'd0), .ctl_early_stop(1'b0),
    .dec_data(dec_data), .dec_valid(dec_valid), .dec_last(dec_last), .dec_status(dec_status), .dec_ready(1'b1),
    .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] control = {dec_status[5:0], dec_last, dec_valid};
`endif

  // CHECK
  // Sampled at every falling edge of core_clk, from shortly after the resets assert to the end.
  int errors = 0;
  int samples = 0;

  initial begin
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    forever begin
      @(negedge core_clk);
      samples++;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (errors < 20) $error("reset: %s is %b at %0.1f ns", NAMES[bit_index], control[bit_index], $realtime);
          errors++;
        end
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.3 resets_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.1;
    if (errors != 0 || samples < RESET_CYCLES + RUN_CYCLES - SETTLE_CYCLES) begin
      $fatal(1, "reset: FAIL, %0d unknown control outputs in %0d samples", errors, samples);
    end
    $display("reset: PASS, %0d control outputs known in each of %0d samples", CONTROLS, samples);
    $finish;
  end

endmodule
