// Headford-LDPC top: four decoder engines, codeword reorder, descrambler, delimiter parser and the MAC stream.
module ldpc_top (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,

  // LANES
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        rst_lane0_n,
  input  logic        rst_lane1_n,
  input  logic        rst_lane2_n,
  input  logic        rst_lane3_n,
  input  logic [9:0]  lane0_data,
  input  logic [9:0]  lane1_data,
  input  logic [9:0]  lane2_data,
  input  logic [9:0]  lane3_data,
  input  logic        lane0_mark,
  input  logic        lane1_mark,
  input  logic        lane2_mark,
  input  logic        lane3_mark,

  // MAC STREAM
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // DEMAPPER AND POWER CONTROL
  output logic        rx_abort,
  output logic        sleep_req,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // TEST
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // CLOCK ROOTS
  logic clk_core;
  logic clk_cfg;

  ldpc_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  ldpc_clock_mux u_cfg_clock_mux (
    .clk       (cfg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_cfg)
  );

  // One mux for each lane, placed beside the lane's pins, in front of its engine's lane_clk pin.
  logic [3:0] lane_clk;
  logic [3:0] clk_lane;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};

  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    ldpc_clock_mux u_lane_clock_mux (
      .clk       (lane_clk[k]),
      .scan_clk  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (clk_lane[k])
    );
  end

  // RESET SYNCHRONIZERS
  logic       core_rst_sync_n;
  logic       cfg_rst_sync_n;
  logic [3:0] lane_rst_n;
  logic [3:0] lane_rst_sync_n;
  logic       reset;
  logic       cfg_reset;
  logic       core_reset_cfg;
  logic [3:0] lane_reset;
  logic [3:0] lane_reset_async;

  assign lane_rst_n = {rst_lane3_n, rst_lane2_n, rst_lane1_n, rst_lane0_n};

  ldpc_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_rst_sync_n)
  );

  ldpc_reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .rst_sync_n (cfg_rst_sync_n)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    ldpc_reset_sync u_lane_reset_sync (
      .clk        (clk_core),
      .rst_n      (lane_rst_n[k]),
      .rst_sync_n (lane_rst_sync_n[k])
    );
  end

  assign reset = ~core_rst_sync_n;
  assign cfg_reset = ~cfg_rst_sync_n;
  assign lane_reset_async = ~lane_rst_sync_n;

  // RESET FLAGS
  // A reset synchronizer asserts at once, so logic that it does not reset reads it through two
  // more flops. The core flag keeps no reset of its own, since it must rise while the core is in
  // reset. The configuration side reads it as a core_clk register, like the status.
  ldpc_sync u_core_reset_flag_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .async_in (reset),
    .sync_out (core_reset_cfg)
  );

  // The lane synchronizers reset nothing here. They hold a short lane reset pulse until the
  // flags have taken it.
  ldpc_sync #(
    .WIDTH (4)
  ) u_lane_reset_flag_sync (
    .clk      (clk_core),
    .reset    (reset),
    .async_in (lane_reset_async),
    .sync_out (lane_reset)
  );

  // REGISTERS ON CFG_CLK
  logic        arm_level;
  logic [3:0]  cfg_code;
  logic [2:0]  cfg_max_iter;
  logic        cfg_early_stop;
  logic [13:0] cfg_cw_count;
  logic [15:0] cfg_shorten;
  logic [20:0] cfg_psdu_len;
  logic [47:0] cfg_sta_addr;
  logic [15:0] cfg_ppdu_time;
  logic [4:0]  core_status;
  logic [13:0] cw_ok;
  logic [13:0] cw_failed;
  logic [13:0] cw_dropped;
  logic [19:0] rec_count;
  logic [19:0] crc_errors;
  logic [19:0] pad_count;
  logic        rec_overflow;
  logic        rec_req;
  logic [7:0]  rec_index;
  logic        rec_done;
  logic [31:0] rec_data;

  ldpc_axil u_axil (
    .clk            (clk_cfg),
    .reset          (cfg_reset),
    .core_reset     (core_reset_cfg),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .arm_level      (arm_level),
    .cfg_code       (cfg_code),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .cfg_cw_count   (cfg_cw_count),
    .cfg_shorten    (cfg_shorten),
    .cfg_psdu_len   (cfg_psdu_len),
    .cfg_sta_addr   (cfg_sta_addr),
    .cfg_ppdu_time  (cfg_ppdu_time),
    .core_status    (core_status),
    .cw_ok          (cw_ok),
    .cw_failed      (cw_failed),
    .cw_dropped     (cw_dropped),
    .rec_count      (rec_count),
    .crc_errors     (crc_errors),
    .pad_count      (pad_count),
    .rec_req        (rec_req),
    .rec_index      (rec_index),
    .rec_done       (rec_done),
    .rec_data       (rec_data)
  );

  // SEQUENCER
  logic              ctl_arm;
  logic              ctl_abort;
  logic [3:0]        ctl_code;
  logic [2:0]        ctl_max_iter;
  logic              ctl_early_stop;
  logic              flush;
  logic              arm;
  logic              running;
  logic              accepting;
  logic              lane_end;
  logic              setup_done;
  logic [13:0]       cw_count;
  logic [20:0]       psdu_len;
  logic [47:0]       sta_addr;
  logic [15:0]       ppdu_time;
  logic [10:0]       info_bits;
  logic [15:0]       shorten_base;
  logic [13:0]       shorten_extra;
  logic [3:0][12:0]  quota;
  logic              abort_now;
  logic              arm_next;
  logic              drain_done;

  ldpc_sequencer u_sequencer (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .arm_level      (arm_level),
    .cfg_code       (cfg_code),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .cfg_cw_count   (cfg_cw_count),
    .cfg_shorten    (cfg_shorten),
    .cfg_psdu_len   (cfg_psdu_len),
    .cfg_sta_addr   (cfg_sta_addr),
    .cfg_ppdu_time  (cfg_ppdu_time),
    .lane_reset     (lane_reset),
    .abort          (abort_now),
    .drain_done     (drain_done),
    .ctl_arm        (ctl_arm),
    .ctl_abort      (ctl_abort),
    .ctl_code       (ctl_code),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_early_stop (ctl_early_stop),
    .flush          (flush),
    .arm            (arm),
    .arm_next       (arm_next),
    .running        (running),
    .accepting      (accepting),
    .lane_end       (lane_end),
    .setup_done     (setup_done),
    .cw_count       (cw_count),
    .psdu_len       (psdu_len),
    .sta_addr       (sta_addr),
    .ppdu_time      (ppdu_time),
    .info_bits      (info_bits),
    .shorten_base   (shorten_base),
    .shorten_extra  (shorten_extra),
    .quota          (quota)
  );

  // CLOCK GATES
  // The data path clock runs from the collect to the parser while a PPDU is armed and its last
  // word has not yet left the parser, and while an engine beat, a skid entry or a filled slot is
  // pending. The stream clock runs while a word or a close request comes in and while a beat
  // waits on TREADY. Everything else on core_clk is either ungated or has a gate of its own.
  logic clock_on;
  logic collect_pending;
  logic drain_busy;
  logic gearbox_busy;
  logic descrambler_busy;
  logic parser_busy;
  logic stream_pending;
  logic data_enable;
  logic stream_enable;
  logic clk_data;
  logic clk_stream;

  assign clock_on = reset | flush;
  assign data_enable = clock_on | lane_end | running | collect_pending | drain_busy | gearbox_busy |
                       descrambler_busy | parser_busy;
  assign stream_enable = clock_on | stream_pending;

  ldpc_clock_gate #(.DRIVE(5)) u_data_gate (
    .clk         (clk_core),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  ldpc_clock_gate u_stream_gate (
    .clk         (clk_core),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  // ENGINES
  logic [3:0][63:0] dec_data;
  logic [3:0]       dec_valid;
  logic [3:0]       dec_last;
  logic [3:0][5:0]  dec_status;
  logic [3:0]       dec_ready;

  ldpc_engine u_engine0 (
    .lane_clk       (clk_lane[0]),
    .rst_lane_n     (rst_lane0_n),
    .lane_data      (lane0_data),
    .lane_mark      (lane0_mark),
    .core_clk       (clk_core),
    .rst_core_n     (rst_core_n),
    .ctl_arm        (ctl_arm),
    .ctl_abort      (ctl_abort),
    .ctl_code       (ctl_code),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_early_stop (ctl_early_stop),
    .dec_data       (dec_data[0]),
    .dec_valid      (dec_valid[0]),
    .dec_last       (dec_last[0]),
    .dec_status     (dec_status[0]),
    .dec_ready      (dec_ready[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  ldpc_engine u_engine1 (
    .lane_clk       (clk_lane[1]),
    .rst_lane_n     (rst_lane1_n),
    .lane_data      (lane1_data),
    .lane_mark      (lane1_mark),
    .core_clk       (clk_core),
    .rst_core_n     (rst_core_n),
    .ctl_arm        (ctl_arm),
    .ctl_abort      (ctl_abort),
    .ctl_code       (ctl_code),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_early_stop (ctl_early_stop),
    .dec_data       (dec_data[1]),
    .dec_valid      (dec_valid[1]),
    .dec_last       (dec_last[1]),
    .dec_status     (dec_status[1]),
    .dec_ready      (dec_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  ldpc_engine u_engine2 (
    .lane_clk       (clk_lane[2]),
    .rst_lane_n     (rst_lane2_n),
    .lane_data      (lane2_data),
    .lane_mark      (lane2_mark),
    .core_clk       (clk_core),
    .rst_core_n     (rst_core_n),
    .ctl_arm        (ctl_arm),
    .ctl_abort      (ctl_abort),
    .ctl_code       (ctl_code),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_early_stop (ctl_early_stop),
    .dec_data       (dec_data[2]),
    .dec_valid      (dec_valid[2]),
    .dec_last       (dec_last[2]),
    .dec_status     (dec_status[2]),
    .dec_ready      (dec_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  ldpc_engine u_engine3 (
    .lane_clk       (clk_lane[3]),
    .rst_lane_n     (rst_lane3_n),
    .lane_data      (lane3_data),
    .lane_mark      (lane3_mark),
    .core_clk       (clk_core),
    .rst_core_n     (rst_core_n),
    .ctl_arm        (ctl_arm),
    .ctl_abort      (ctl_abort),
    .ctl_code       (ctl_code),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_early_stop (ctl_early_stop),
    .dec_data       (dec_data[3]),
    .dec_valid      (dec_valid[3]),
    .dec_last       (dec_last[3]),
    .dec_status     (dec_status[3]),
    .dec_ready      (dec_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // The top's own chains are stitched in the layout flow.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[3:0];
  assign scan_out[3:0] = 4'b0;

  // REORDER BUFFER
  logic [1:0]       reorder_wr_en;
  logic [1:0][6:0]  reorder_wr_addr;
  logic [1:0][63:0] reorder_wr_data;
  logic [1:0]       reorder_rd_en;
  logic [1:0][6:0]  reorder_rd_addr;
  logic [1:0][63:0] reorder_rd_data;
  logic             release_slot;
  logic [1:0]       release_engine;
  logic [3:0]       head_full;
  logic [3:0][5:0]  head_status;
  logic [3:0]       head_slot;

  ldpc_collect u_collect (
    .clk            (clk_data),
    .root_clk       (clk_core),
    .scan_en        (scan_en),
    .reset          (reset),
    .arm            (arm),
    .flush          (flush),
    .accepting      (accepting),
    .quota          (quota),
    .pending        (collect_pending),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_status     (dec_status),
    .dec_ready      (dec_ready),
    .ram_wr_en      (reorder_wr_en),
    .ram_wr_addr    (reorder_wr_addr),
    .ram_wr_data    (reorder_wr_data),
    .release_slot   (release_slot),
    .release_engine (release_engine),
    .head_full      (head_full),
    .head_status    (head_status),
    .head_slot      (head_slot),
    .cw_ok          (cw_ok),
    .cw_failed      (cw_failed),
    .cw_dropped     (cw_dropped)
  );

  // The reorder macros' port gates take the ungated clock. Their accesses come only while the
  // data path gate is open, and one gate below the root keeps the macro pins with the registers.
  ldpc_ram_2p_128x64 u_reorder0 (
    .clk      (clk_core),
    .clock_on (clock_on),
    .scan_en  (scan_en),
    .rd_en    (reorder_rd_en[0]),
    .rd_addr  (reorder_rd_addr[0]),
    .rd_data  (reorder_rd_data[0]),
    .wr_en    (reorder_wr_en[0]),
    .wr_addr  (reorder_wr_addr[0]),
    .wr_data  (reorder_wr_data[0])
  );

  ldpc_ram_2p_128x64 u_reorder1 (
    .clk      (clk_core),
    .clock_on (clock_on),
    .scan_en  (scan_en),
    .rd_en    (reorder_rd_en[1]),
    .rd_addr  (reorder_rd_addr[1]),
    .rd_data  (reorder_rd_data[1]),
    .wr_en    (reorder_wr_en[1]),
    .wr_addr  (reorder_wr_addr[1]),
    .wr_data  (reorder_wr_data[1])
  );

  // DATA PATH TO THE STREAM
  // Everything from the drain to the stream queue advances together on run.
  logic        run;
  logic        pipe_clear;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [6:0]  beat_bits;
  logic        beat_flag;
  logic        beat_end;
  logic        beat_take;
  logic        data_valid;
  logic [31:0] data_word;
  logic [3:0]  data_flags;
  logic [3:0]  data_carried;
  logic [3:0]  data_partial;
  logic        data_end;
  logic        psdu_valid;
  logic [31:0] psdu_word;
  logic [3:0]  psdu_flags;
  logic [3:0]  psdu_carried;
  logic [3:0]  psdu_partial;
  logic        psdu_end;
  logic [15:0] psdu_next_half;
  logic [1:0]  psdu_next_flags;
  logic        service_flag;

  assign pipe_clear = arm | lane_end | ctl_abort;

  ldpc_drain u_drain (
    .clk            (clk_data),
    .root_clk       (clk_core),
    .scan_en        (scan_en),
    .reset          (reset),
    .flush          (flush),
    .clear          (pipe_clear),
    .start          (running & setup_done),
    .run            (run),
    .take           (beat_take),
    .cw_count       (cw_count),
    .info_bits      (info_bits),
    .shorten_base   (shorten_base),
    .shorten_extra  (shorten_extra),
    .head_full      (head_full),
    .head_status    (head_status),
    .head_slot      (head_slot),
    .release_slot   (release_slot),
    .release_engine (release_engine),
    .ram_rd_en      (reorder_rd_en),
    .ram_rd_addr    (reorder_rd_addr),
    .ram_rd_data    (reorder_rd_data),
    .out_valid      (beat_valid),
    .out_data       (beat_data),
    .out_bits       (beat_bits),
    .out_flag       (beat_flag),
    .out_end        (beat_end),
    .done           (drain_done),
    .busy           (drain_busy)
  );

  ldpc_gearbox u_gearbox (
    .clk         (clk_data),
    .root_clk    (clk_core),
    .scan_en     (scan_en),
    .reset       (reset),
    .flush       (flush),
    .clear       (pipe_clear),
    .run         (run),
    .in_valid    (beat_valid),
    .in_data     (beat_data),
    .in_bits     (beat_bits),
    .in_flag     (beat_flag),
    .in_end      (beat_end),
    .take        (beat_take),
    .out_valid   (data_valid),
    .out_word    (data_word),
    .out_flags   (data_flags),
    .out_carried (data_carried),
    .out_partial (data_partial),
    .out_end     (data_end),
    .busy        (gearbox_busy)
  );

  ldpc_descrambler u_descrambler (
    .clk          (clk_data),
    .root_clk     (clk_core),
    .scan_en      (scan_en),
    .reset        (reset),
    .flush        (flush),
    .clear        (pipe_clear),
    .run          (run),
    .in_valid     (data_valid),
    .in_word      (data_word),
    .in_flags     (data_flags),
    .in_carried   (data_carried),
    .in_partial   (data_partial),
    .in_end       (data_end),
    .out_valid    (psdu_valid),
    .out_word     (psdu_word),
    .out_flags    (psdu_flags),
    .out_carried  (psdu_carried),
    .out_partial  (psdu_partial),
    .out_end      (psdu_end),
    .next_half    (psdu_next_half),
    .next_flags   (psdu_next_flags),
    .service_flag (service_flag),
    .busy         (descrambler_busy)
  );

  // PARSER AND RECORDS
  logic        first_check;
  logic        first_delimiter_ok;
  logic        first_clean;
  logic [47:0] first_address;
  logic [15:0] first_duration;
  logic        word_valid;
  logic [31:0] word;
  logic [3:0]  word_keep;
  logic [3:0]  word_flags;
  logic        word_last;
  logic        word_error;
  logic        record_ce;
  logic        record_we;
  logic [7:0]  record_addr;
  logic [31:0] record_wdata;
  logic [31:0] record_rdata;

  // An abort leaves the parser's output alone so that the word that closes the packet goes out.
  ldpc_parser u_parser (
    .clk                (clk_data),
    .root_clk           (clk_core),
    .scan_en            (scan_en),
    .reset              (reset),
    .flush              (flush),
    .arm                (arm),
    .clear              (arm | lane_end),
    .run                (run),
    .psdu_len           (psdu_len),
    .in_valid           (psdu_valid),
    .in_word            (psdu_word),
    .in_flags           (psdu_flags),
    .in_carried         (psdu_carried),
    .in_partial         (psdu_partial),
    .in_end             (psdu_end),
    .in_next_half       (psdu_next_half),
    .in_next_flags      (psdu_next_flags),
    .service_flag       (service_flag),
    .first_check        (first_check),
    .first_delimiter_ok (first_delimiter_ok),
    .first_clean        (first_clean),
    .first_address      (first_address),
    .first_duration     (first_duration),
    .abort_now          (abort_now),
    .out_valid          (word_valid),
    .out_word           (word),
    .out_keep           (word_keep),
    .out_flags          (word_flags),
    .out_last           (word_last),
    .out_error          (word_error),
    .ram_ce             (record_ce),
    .ram_we             (record_we),
    .ram_addr           (record_addr),
    .ram_wdata          (record_wdata),
    .ram_rdata          (record_rdata),
    .rec_req            (rec_req),
    .rec_index          (rec_index),
    .rec_done           (rec_done),
    .rec_data           (rec_data),
    .rec_count          (rec_count),
    .crc_errors         (crc_errors),
    .pad_count          (pad_count),
    .rec_overflow       (rec_overflow),
    .busy               (parser_busy)
  );

  // The record RAM stays on core_clk, because software reads records after the PSDU and during
  // sleep. Its wrapper gates it by access.
  ldpc_ram_sp_256x32 u_records (
    .clk      (clk_core),
    .clock_on (clock_on),
    .scan_en  (scan_en),
    .ce       (record_ce),
    .we       (record_we),
    .addr     (record_addr),
    .wdata    (record_wdata),
    .rdata    (record_rdata)
  );

  // ABORT AND SLEEP
  ldpc_abort u_abort (
    .clk                (clk_core),
    .reset              (reset),
    .arm                (arm),
    .arm_next           (arm_next),
    .sta_addr           (sta_addr),
    .psdu_len           (psdu_len),
    .ppdu_time          (ppdu_time),
    .first_check        (first_check),
    .first_delimiter_ok (first_delimiter_ok),
    .first_clean        (first_clean),
    .first_address      (first_address),
    .first_duration     (first_duration),
    .abort_now          (abort_now),
    .rx_abort           (rx_abort),
    .sleep_req          (sleep_req)
  );

  // STREAM
  logic stream_busy;
  logic error_end;

  ldpc_axis u_axis (
    .clk           (clk_stream),
    .root_clk      (clk_core),
    .scan_en       (scan_en),
    .reset         (reset),
    .close_request (arm | lane_end),
    .aborted       (rx_abort),
    .in_valid      (word_valid),
    .in_word       (word),
    .in_keep       (word_keep),
    .in_flags      (word_flags),
    .in_last       (word_last),
    .in_error      (word_error),
    .run           (run),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .busy          (stream_busy),
    .error_end     (error_end),
    .pending       (stream_pending)
  );

  // STATUS
  assign core_status = {error_end, rec_overflow, sleep_req, rx_abort, running | stream_busy};

endmodule
