// PPDU sequencing: arm, configuration copy, engine control and the end of a PPDU.
module ldpc_sequencer
  import ldpc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // CONFIGURATION ON CFG_CLK
  input  logic              arm_level,
  input  logic [3:0]        cfg_code,
  input  logic [2:0]        cfg_max_iter,
  input  logic              cfg_early_stop,
  input  logic [13:0]       cfg_cw_count,
  input  logic [15:0]       cfg_shorten,
  input  logic [20:0]       cfg_psdu_len,
  input  logic [47:0]       cfg_sta_addr,
  input  logic [15:0]       cfg_ppdu_time,

  // EVENTS
  input  logic [3:0]        lane_reset,
  input  logic              abort,
  input  logic              drain_done,

  // ENGINE CONTROL
  output logic              ctl_arm,
  output logic              ctl_abort,
  output logic [3:0]        ctl_code,
  output logic [2:0]        ctl_max_iter,
  output logic              ctl_early_stop,
  output logic              flush,          // engine beats of the old PPDU may still arrive

  // PPDU
  output logic              arm,
  output logic              arm_next,       // arm one cycle ahead
  output logic              running,
  output logic              accepting,
  output logic              lane_end,
  output logic              setup_done,
  output logic [13:0]       cw_count,
  output logic [20:0]       psdu_len,
  output logic [47:0]       sta_addr,
  output logic [15:0]       ppdu_time,
  output logic [10:0]       info_bits,
  output logic [15:0]       shorten_base,
  output logic [13:0]       shorten_extra,
  output logic [3:0][12:0]  quota
);

  // ARM FROM CFG_CLK
  // The cfg pulse lasts two core cycles, so only its first cycle arms.
  logic arm_level_q;
  logic arm_pulse;
  logic flush_q;

  assign arm_pulse = arm_level & ~arm_level_q;
  assign arm = ctl_arm;
  assign arm_next = arm_pulse;
  assign flush = ctl_arm | ctl_abort | flush_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      arm_level_q <= 1'b0;
      ctl_arm <= 1'b0;
      ctl_abort <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      arm_level_q <= arm_level;
      ctl_arm <= arm_pulse;
      ctl_abort <= abort;
      flush_q <= ctl_arm | ctl_abort;
    end
  end

  // CONFIGURATION COPY
  // The copy is taken at ARM alone. An abort flush would load a configuration written for the
  // next PPDU, so the flush stays out of this enable.
  logic [15:0] shorten;
  logic        copy_clk;

  ldpc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (arm_pulse | reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      ctl_code <= 4'd0;
      ctl_max_iter <= 3'd6;
      ctl_early_stop <= 1'b1;
      cw_count <= 14'd0;
      shorten <= 16'd0;
      psdu_len <= 21'd0;
      sta_addr <= 48'd0;
      ppdu_time <= 16'd0;
    end else begin
      ctl_code <= cfg_code;
      ctl_max_iter <= cfg_max_iter;
      ctl_early_stop <= cfg_early_stop;
      cw_count <= cfg_cw_count;
      shorten <= cfg_shorten;
      psdu_len <= cfg_psdu_len;
      sta_addr <= cfg_sta_addr;
      ppdu_time <= cfg_ppdu_time;
    end
  end

  // CODEWORD SIZE AND ENGINE QUOTAS
  // Engine k holds codewords k, k + 4, k + 8 and so on.
  always_ff @(posedge clk) begin
    if (reset) begin
      info_bits <= 11'd0;
      quota <= '0;
    end else begin
      info_bits <= code_info_bits(ctl_code);
      for (int k = 0; k < 4; k++) begin
        quota[k] <= 13'((15'(cw_count) + 15'(3 - k)) >> 2);
      end
    end
  end

  // SHORTENING SPLIT
  // Restoring division of the shortening bits by the codeword count, one quotient bit a cycle.
  // An abort flush clocks the divider after it has finished. The count then stays at zero, and
  // the quotient and remainder it shifts are loaded again at the next ARM before the drain
  // reads them.
  logic [4:0]  divide_steps;
  logic [13:0] remainder;
  logic [15:0] quotient;
  logic [14:0] trial;
  logic        divide_clk;

  assign trial = {remainder, quotient[15]};

  ldpc_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      ((divide_steps != 5'd0) | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (reset) begin
      divide_steps <= 5'd0;
      setup_done <= 1'b0;
      remainder <= 14'd0;
      quotient <= 16'd0;
    end else if (arm) begin
      divide_steps <= 5'd16;
      setup_done <= 1'b0;
      remainder <= 14'd0;
      quotient <= shorten;
    end else begin
      if (divide_steps != 5'd0) begin
        divide_steps <= divide_steps - 5'd1;
      end
      if (trial >= {1'b0, cw_count}) begin
        remainder <= 14'(trial - {1'b0, cw_count});
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= 14'(trial);
        quotient <= {quotient[14:0], 1'b0};
      end
      if (divide_steps == 5'd1) begin
        setup_done <= 1'b1;
      end
    end
  end

  // A PPDU without codewords has nothing to shorten.
  assign shorten_base = (cw_count == 14'd0) ? 16'd0 : quotient;
  assign shorten_extra = (cw_count == 14'd0) ? 14'd0 : remainder;

  // RUNNING AND ACCEPTING
  logic lane_event;

  assign lane_event = running & (|lane_reset) & ~arm;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      accepting <= 1'b0;
      lane_end <= 1'b0;
    end else begin
      lane_end <= lane_event;
      if (arm) begin
        running <= 1'b1;
        accepting <= 1'b1;
      end else if (abort | lane_event) begin
        running <= 1'b0;
        accepting <= 1'b0;
      end else if (drain_done) begin
        running <= 1'b0;
      end
    end
  end

endmodule
