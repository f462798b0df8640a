// AXI4-Lite slave and the register map on cfg_clk.
module ldpc_axil (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,          // core domain in reset, a core_clk register
  input  logic        scan_en,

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

  // CONFIGURATION
  output logic        arm_level,           // high for one cfg_clk cycle
  output logic [3:0]  cfg_code,
  output logic [2:0]  cfg_max_iter,
  output logic        cfg_early_stop,
  output logic [13:0] cfg_cw_count,
  output logic [15:0] cfg_shorten,
  output logic [20:0] cfg_psdu_len,
  output logic [47:0] cfg_sta_addr,
  output logic [15:0] cfg_ppdu_time,

  // CORE STATUS
  input  logic [4:0]  core_status,
  input  logic [13:0] cw_ok,
  input  logic [13:0] cw_failed,
  input  logic [13:0] cw_dropped,
  input  logic [19:0] rec_count,
  input  logic [19:0] crc_errors,
  input  logic [19:0] pad_count,

  // RECORD WINDOW
  output logic        rec_req,
  output logic [7:0]  rec_index,
  input  logic        rec_done,
  input  logic [31:0] rec_data
);

  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CTRL        = 10'h001;
  localparam logic [9:0] REG_CODE        = 10'h002;
  localparam logic [9:0] REG_CW_COUNT    = 10'h003;
  localparam logic [9:0] REG_SHORTEN     = 10'h004;
  localparam logic [9:0] REG_PSDU_LEN    = 10'h005;
  localparam logic [9:0] REG_STA_ADDR_LO = 10'h006;
  localparam logic [9:0] REG_STA_ADDR_HI = 10'h007;
  localparam logic [9:0] REG_PPDU_TIME   = 10'h008;
  localparam logic [9:0] REG_STATUS      = 10'h009;
  localparam logic [9:0] REG_CW_OK       = 10'h00A;
  localparam logic [9:0] REG_CW_FAILED   = 10'h00B;
  localparam logic [9:0] REG_CW_DROPPED  = 10'h00C;
  localparam logic [9:0] REG_REC_COUNT   = 10'h00D;
  localparam logic [9:0] REG_CRC_ERR     = 10'h00E;
  localparam logic [9:0] REG_PAD_COUNT   = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
  endfunction

  // Addresses are word aligned.
  logic unused_address_bits;

  assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // WRITE CHANNEL
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic        write_error;
  logic        write_arm;
  logic [31:0] merged;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_go = aw_full & w_full & ~s_axil_bvalid;

  always_comb begin
    write_error = 1'b0;
    write_arm = 1'b0;
    merged = 32'b0;
    case (aw_word)
      REG_CTRL: begin
        write_error = core_reset;
        write_arm = ~core_reset & w_strb[0] & w_data[0];
      end
      REG_CODE:        merged = merge({23'b0, cfg_early_stop, 1'b0, cfg_max_iter, cfg_code}, w_data, w_strb);
      REG_CW_COUNT:    merged = merge({18'b0, cfg_cw_count}, w_data, w_strb);
      REG_SHORTEN:     merged = merge({16'b0, cfg_shorten}, w_data, w_strb);
      REG_PSDU_LEN:    merged = merge({11'b0, cfg_psdu_len}, w_data, w_strb);
      REG_STA_ADDR_LO: merged = merge(cfg_sta_addr[31:0], w_data, w_strb);
      REG_STA_ADDR_HI: merged = merge({16'b0, cfg_sta_addr[47:32]}, w_data, w_strb);
      REG_PPDU_TIME:   merged = merge({16'b0, cfg_ppdu_time}, w_data, w_strb);
      REG_ID, REG_STATUS, REG_CW_OK, REG_CW_FAILED, REG_CW_DROPPED, REG_REC_COUNT, REG_CRC_ERR, REG_PAD_COUNT: begin
        write_error = 1'b0;
      end
      default: begin
        write_error = aw_word[9:8] != 2'b01;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      arm_level <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
        aw_word <= s_axil_awaddr[11:2];
      end else if (write_go) begin
        aw_full <= 1'b0;
      end
      if (w_take) begin
        w_full <= 1'b1;
        w_data <= s_axil_wdata;
        w_strb <= s_axil_wstrb;
      end else if (write_go) begin
        w_full <= 1'b0;
      end
      s_axil_awready <= ~(aw_take | (aw_full & ~write_go));
      s_axil_wready <= ~(w_take | (w_full & ~write_go));

      if (write_go) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      arm_level <= write_go & write_arm;
    end
  end

  // CONFIGURATION REGISTERS
  // The low word of STA_ADDR is 32 bits written together, so it has its own gate.
  logic [31:0] sta_addr_low;
  logic [15:0] sta_addr_high;
  logic        sta_addr_clk;

  assign cfg_sta_addr = {sta_addr_high, sta_addr_low};

  ldpc_clock_gate u_sta_addr_gate (
    .clk         (clk),
    .enable      ((write_go & (aw_word == REG_STA_ADDR_LO)) | reset),
    .test_enable (scan_en),
    .gated_clk   (sta_addr_clk)
  );

  always_ff @(posedge sta_addr_clk) begin
    if (reset) begin
      sta_addr_low <= 32'd0;
    end else begin
      sta_addr_low <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_code <= 4'd0;
      cfg_max_iter <= 3'd6;
      cfg_early_stop <= 1'b1;
      cfg_cw_count <= 14'd0;
      cfg_shorten <= 16'd0;
      cfg_psdu_len <= 21'd0;
      sta_addr_high <= 16'd0;
      cfg_ppdu_time <= 16'd0;
    end else if (write_go) begin
      case (aw_word)
        REG_CODE: begin
          // A reserved code index leaves the field as it was.
          if (merged[3:0] < 4'd12) begin
            cfg_code <= merged[3:0];
          end
          cfg_max_iter <= merged[6:4];
          cfg_early_stop <= merged[8];
        end
        REG_CW_COUNT:    cfg_cw_count <= merged[13:0];
        REG_SHORTEN:     cfg_shorten <= merged[15:0];
        REG_PSDU_LEN:    cfg_psdu_len <= merged[20:0];
        REG_STA_ADDR_HI: sta_addr_high <= merged[15:0];
        REG_PPDU_TIME:   cfg_ppdu_time <= merged[15:0];
        default: begin
        end
      endcase
    end
  end

  // READ CHANNEL
  logic        ar_take;
  logic [9:0]  ar_word;
  logic        ar_record;
  logic        read_wait;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  logic        read_wait_next;
  logic        read_valid_next;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign ar_word = s_axil_araddr[11:2];
  assign ar_record = s_axil_araddr[11:10] == 2'b01;

  // Register reads complete from the state in the cycle of the AR handshake.
  always_comb begin
    read_data = 32'b0;
    read_resp = OKAY;
    case (ar_word)
      REG_ID:          read_data = ID_VALUE;
      REG_CTRL:        read_data = 32'b0;
      REG_CODE:        read_data = {23'b0, cfg_early_stop, 1'b0, cfg_max_iter, cfg_code};
      REG_CW_COUNT:    read_data = {18'b0, cfg_cw_count};
      REG_SHORTEN:     read_data = {16'b0, cfg_shorten};
      REG_PSDU_LEN:    read_data = {11'b0, cfg_psdu_len};
      REG_STA_ADDR_LO: read_data = cfg_sta_addr[31:0];
      REG_STA_ADDR_HI: read_data = {16'b0, cfg_sta_addr[47:32]};
      REG_PPDU_TIME:   read_data = {16'b0, cfg_ppdu_time};
      REG_STATUS:      read_data = core_reset ? 32'h0000_0020 : {27'b0, core_status};
      REG_CW_OK:       read_data = core_reset ? 32'b0 : {18'b0, cw_ok};
      REG_CW_FAILED:   read_data = core_reset ? 32'b0 : {18'b0, cw_failed};
      REG_CW_DROPPED:  read_data = core_reset ? 32'b0 : {18'b0, cw_dropped};
      REG_REC_COUNT:   read_data = core_reset ? 32'b0 : {12'b0, rec_count};
      REG_CRC_ERR:     read_data = core_reset ? 32'b0 : {12'b0, crc_errors};
      REG_PAD_COUNT:   read_data = core_reset ? 32'b0 : {12'b0, pad_count};
      default:         read_resp = SLVERR;
    endcase
    if (ar_word >= REG_STATUS && ar_word <= REG_PAD_COUNT && core_reset) begin
      read_resp = SLVERR;
    end
    if (ar_record) begin
      read_data = 32'b0;
      read_resp = SLVERR;
    end
  end

  always_comb begin
    read_wait_next = read_wait;
    read_valid_next = s_axil_rvalid & ~s_axil_rready;
    if (ar_take) begin
      read_wait_next = ar_record & ~core_reset;
      read_valid_next = ~(ar_record & ~core_reset);
    end else if (read_wait & (core_reset | rec_done)) begin
      read_wait_next = 1'b0;
      read_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'b0;
      read_wait <= 1'b0;
      rec_req <= 1'b0;
      rec_index <= 8'd0;
    end else begin
      s_axil_arready <= ~(read_wait_next | read_valid_next);
      s_axil_rvalid <= read_valid_next;
      read_wait <= read_wait_next;

      // RECORD WINDOW HANDSHAKE
      if (ar_take & ar_record & ~core_reset) begin
        rec_req <= 1'b1;
        rec_index <= s_axil_araddr[9:2];
      end else if (read_wait & (core_reset | rec_done)) begin
        rec_req <= 1'b0;
      end

      if (ar_take & ~(ar_record & ~core_reset)) begin
        s_axil_rdata <= read_data;
        s_axil_rresp <= read_resp;
      end else if (read_wait & core_reset) begin
        // A record read pending when the core enters reset ends with SLVERR.
        s_axil_rdata <= 32'b0;
        s_axil_rresp <= SLVERR;
      end else if (read_wait & rec_done) begin
        s_axil_rdata <= rec_data;
        s_axil_rresp <= OKAY;
      end
    end
  end

endmodule
