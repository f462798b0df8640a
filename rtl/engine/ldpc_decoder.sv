// Layered offset min-sum decoder core over one posterior bank.
module ldpc_decoder
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      flush,
  input  logic                      scan_en,
  input  logic                      active,          // from the bank hand-over until done
  input  logic                      start,
  input  logic [CODE_WIDTH-1:0]     code,
  input  logic [ITER_WIDTH-1:0]     max_iter,
  input  logic                      early_stop,
  output logic                      busy,
  output logic                      done,
  output logic [ITER_WIDTH-1:0]     iterations,
  output logic                      fail,
  output logic                      pst_rd_en,
  output logic [PST_ADDR_WIDTH-1:0] pst_rd_addr,
  input  logic [LANE_BUS_WIDTH-1:0] pst_rd_data,
  output logic                      pst_wr_en,
  output logic [PST_ADDR_WIDTH-1:0] pst_wr_addr,
  output logic [LANE_BUS_WIDTH-1:0] pst_wr_data
);

  localparam int LANES = PROCESSORS;
  localparam int STAGES = 8;                       // c0 to c7
  localparam int DISTRIBUTION_STAGES = 7;          // d0 to d6
  localparam int RECORD_SLICE = 28;                // record and 12 edge signs of one check
  localparam int LANES_PER_MACRO = 9;

  typedef struct packed {
    logic [PST_ADDR_WIDTH-1:0] word;
    logic [4:0]                rotation;
    logic [4:0]                index;              // edge position in the sub-layer
    logic                      last;               // last edge of the sub-layer
    logic [5:0]                sublayer;
    logic                      iteration_end;      // the sub-layer ends the iteration
    logic [ITER_WIDTH-1:0]     iteration;
  } edge_tag_t;

  typedef struct packed {
    logic [4:0]                index;
    logic                      last;
    logic                      iteration_end;
    logic [ITER_WIDTH-1:0]     iteration;
    logic [PST_ADDR_WIDTH-1:0] word;
    logic [4:0]                rotation;
  } return_tag_t;

  // SETTINGS
  logic                  running;
  logic                  accept;
  logic                  finish;
  logic                  clear;
  logic [ITER_WIDTH-1:0] max_iter_held;
  logic                  early_stop_held;

  // CLOCK GATES
  // Register-level gates take the ungated clock, so that every gated register is one gate below
  // the tree's root; their enables are held only while a codeword is decoded.
  logic       decoder_on;
  logic       pipeline_clk;
  logic       forward_clk;
  logic       reverse_clk;
  logic       fifo_clk;
  logic [2:0] row_clk;
  logic [2:0] record_clk;
  logic [2:0] signs_clk;
  logic [2:0] update_clk;
  logic [2:0] final_clk;
  logic       load_record;
  logic       load_signs;
  logic       update_valid;
  logic       update_last;

  assign decoder_on = active || reset || flush;

  // The shared control has four gates on the same enable, one for each group of about 600
  // registers: the layer pipeline, the forward path, the reverse path and the FIFOs.
  ldpc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (decoder_on),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  ldpc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (decoder_on),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  ldpc_clock_gate u_reverse_gate (
    .clk         (clk),
    .enable      (decoder_on),
    .test_enable (scan_en),
    .gated_clk   (reverse_clk)
  );

  ldpc_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (decoder_on),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_row
    ldpc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (decoder_on),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    ldpc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (load_record || reset || flush),
      .test_enable (scan_en),
      .gated_clk   (record_clk[row])
    );

    ldpc_clock_gate u_signs_gate (
      .clk         (clk),
      .enable      (load_signs || reset || flush),
      .test_enable (scan_en),
      .gated_clk   (signs_clk[row])
    );

    ldpc_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (update_valid || reset || flush),
      .test_enable (scan_en),
      .gated_clk   (update_clk[row])
    );

    ldpc_clock_gate u_final_gate (
      .clk         (clk),
      .enable      ((update_valid && update_last) || reset || flush),
      .test_enable (scan_en),
      .gated_clk   (final_clk[row])
    );
  end

  assign accept = start && !running && !reset && !flush;
  assign clear  = reset || flush || finish;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      running <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      max_iter_held   <= ITER_WIDTH'(1);
      early_stop_held <= 1'b0;
    end else if (accept) begin
      early_stop_held <= early_stop;
      if (max_iter == ITER_WIDTH'(0)) begin
        max_iter_held <= ITER_WIDTH'(1);
      end else if (max_iter > ITER_WIDTH'(MAX_ITERATIONS)) begin
        max_iter_held <= ITER_WIDTH'(MAX_ITERATIONS);
      end else begin
        max_iter_held <= max_iter;
      end
    end
  end

  assign busy = running;

  // SCHEDULE
  logic                    two_words;
  logic                    head_valid;
  edge_tag_t               head;
  logic                    head_pending;
  logic                    issue;
  logic                    gap_ok;
  logic                    record_edge;
  logic                    record_write_ahead;
  logic [4:0]              gap;

  ldpc_layer_ctrl u_layer_ctrl (
    .clk                (pipeline_clk),
    .reset              (clear),
    .start              (accept),
    .code               (code_legal(code)),
    .max_iter           (max_iter_held),
    .two_words          (two_words),
    .head_valid         (head_valid),
    .head_word          (head.word),
    .head_rotation      (head.rotation),
    .head_index         (head.index),
    .head_last          (head.last),
    .head_sublayer      (head.sublayer),
    .head_iteration_end (head.iteration_end),
    .head_iteration     (head.iteration),
    .head_pop           (issue)
  );

  // READ ISSUE
  edge_tag_t        tag [STAGES];
  logic [STAGES-1:0] valid;
  return_tag_t      back [DISTRIBUTION_STAGES];
  logic [DISTRIBUTION_STAGES-1:0] back_valid;

  // Sub-layers are written back one after the other, so the last read of a sub-layer waits
  // until the previous sub-layer, w edges long, has had w cycles of write-back.
  assign gap_ok = !head.last || (gap == 5'd0);

  // An edge that needs a record word reads it in c1, which must not be a record write cycle
  // (c6 of a sub-layer's last edge, and c7 when rows take two words).
  assign record_edge        = (head.index == 5'd0) || (head.index == 5'd12);
  assign record_write_ahead = (valid[4] && tag[4].last) || (valid[5] && tag[5].last && two_words);

  assign issue = running && head_valid && !head_pending && gap_ok && !(record_edge && record_write_ahead);

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      gap <= 5'd0;
    end else if (issue && head.last) begin
      gap <= head.index;
    end else if (gap != 5'd0) begin
      gap <= gap - 5'd1;
    end
  end

  ldpc_scoreboard u_scoreboard (
    .clk           (pipeline_clk),
    .reset         (clear),
    .check_word    (head.word),
    .check_pending (head_pending),
    .set           (issue),
    .set_word      (head.word),
    .clear         (back_valid[5]),
    .clear_word    (back[5].word)
  );

  // EDGE STAGES
  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    tag[0] <= head;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  assign pst_rd_en   = valid[0];
  assign pst_rd_addr = tag[0].word;

  // POSTERIOR REGISTER AND FORWARD SHIFT
  logic [LANE_BUS_WIDTH-1:0] posterior_read;
  logic [LANE_BUS_WIDTH-1:0] posterior_shifted;

  always_ff @(posedge forward_clk) begin
    posterior_read <= pst_rd_data;
  end

  ldpc_shifter #(
    .REVERSE (1'b0)
  ) u_forward_shifter (
    .clk      (forward_clk),
    .data_in  (posterior_read),
    .rotation (tag[2].rotation),
    .data_out (posterior_shifted)
  );

  // CHECK RECORD STORE
  logic         first_iteration [STAGES];
  logic         record_read;
  logic         record_write_first;
  logic         record_write_second;
  logic [767:0] record_read_data;
  logic [767:0] record_write_data;

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      first_iteration[stage] = (tag[stage].iteration == ITER_WIDTH'(1));
    end
  end

  // Records are not read in the first iteration, where every previous message is zero.
  assign record_read         = valid[1] && !first_iteration[1] && (tag[1].index == 5'd0 || tag[1].index == 5'd12);
  assign load_record         = valid[2] && !first_iteration[2] && (tag[2].index == 5'd0);
  assign load_signs          = valid[2] && !first_iteration[2] && (tag[2].index == 5'd0 || tag[2].index == 5'd12);
  assign update_valid        = valid[5];
  assign update_last         = tag[5].last;
  assign record_write_first  = valid[6] && tag[6].last;
  assign record_write_second = valid[7] && tag[7].last && two_words;

  ldpc_check_store u_check_store (
    .clk                   (clk),
    .clock_on              (reset || flush),
    .scan_en               (scan_en),
    .read                  (record_read),
    .read_second           (tag[1].index == 5'd12),
    .read_sublayer         (tag[1].sublayer),
    .write_first           (record_write_first),
    .write_first_sublayer  (tag[6].sublayer),
    .write_second          (record_write_second),
    .write_second_sublayer (tag[7].sublayer[4:0]),
    .write_data            (record_write_data),
    .read_data             (record_read_data)
  );

  // DISTRIBUTION
  // The d0 stage streams the edges of a sub-layer again, in read order, from the cycle its
  // last edge reaches c4, when the finished record is two cycles away.
  logic [4:0]            distribution_index;
  logic [4:0]            distribution_last;
  logic                  distribution_iteration_end;
  logic [ITER_WIDTH-1:0] distribution_iteration;
  logic                  distribution_start;

  assign distribution_start = valid[3] && tag[3].last;

  always_ff @(posedge reverse_clk) begin
    if (clear) begin
      back_valid[0] <= 1'b0;
    end else if (distribution_start) begin
      back_valid[0] <= 1'b1;
    end else if (distribution_index == distribution_last) begin
      back_valid[0] <= 1'b0;
    end
  end

  always_ff @(posedge reverse_clk) begin
    if (distribution_start) begin
      distribution_index         <= 5'd0;
      distribution_last          <= tag[3].index;
      distribution_iteration_end <= tag[3].iteration_end;
      distribution_iteration     <= tag[3].iteration;
    end else if (back_valid[0]) begin
      distribution_index <= distribution_index + 5'd1;
    end
  end

  assign back[0] = '{
    index:         distribution_index,
    last:          (distribution_index == distribution_last),
    iteration_end: distribution_iteration_end,
    iteration:     distribution_iteration,
    word:          '0,
    rotation:      '0
  };

  logic [HD_WIDTH-1:0]       decisions_read;
  logic [HD_WIDTH-1:0]       decisions_old;
  logic [PST_ADDR_WIDTH-1:0] return_word;
  logic [4:0]                return_rotation;

  always_ff @(posedge reverse_clk) begin
    if (clear) begin
      back_valid[DISTRIBUTION_STAGES-1:1] <= '0;
    end else begin
      back_valid[DISTRIBUTION_STAGES-1:1] <= back_valid[DISTRIBUTION_STAGES-2:0];
    end
  end

  always_ff @(posedge reverse_clk) begin
    for (int stage = 1; stage < DISTRIBUTION_STAGES; stage++) begin
      back[stage] <= back[stage-1];
    end
    back[4].word     <= return_word;
    back[4].rotation <= return_rotation;
    decisions_old    <= decisions_read;
  end

  // VARIABLE MESSAGE FIFO
  logic [LANE_BUS_WIDTH-1:0] messages;
  logic [LANE_BUS_WIDTH-1:0] fifo_messages;

  ldpc_message_fifo u_message_fifo (
    .clk        (fifo_clk),
    .ram_clk    (clk),
    .scan_en    (scan_en),
    .reset      (clear),
    .write      (valid[5]),
    .write_data (messages),
    .read       (back_valid[0]),
    .read_data  (fifo_messages)
  );

  // HARD DECISION FIFO
  logic [HD_WIDTH-1:0] decisions;

  // At most the longest row plus one edge is in flight here (23 at 22 edges a row).
  ldpc_decision_fifo #(
    .DEPTH (24)
  ) u_decision_fifo (
    .clk            (fifo_clk),
    .entry_clk      (clk),
    .scan_en        (scan_en),
    .reset          (clear),
    .push           (valid[5]),
    .push_decisions (decisions),
    .push_word      (tag[5].word),
    .push_rotation  (tag[5].rotation),
    .pop            (back_valid[3]),
    .head_decisions (decisions_read),
    .head_word      (return_word),
    .head_rotation  (return_rotation)
  );

  // CHECK-NODE PROCESSORS
  logic [23:0] update_select;

  // The edge position is decoded once, a stage early, for the sign registers of every lane.
  always_ff @(posedge reverse_clk) begin
    for (int position = 0; position < 24; position++) begin
      update_select[position] <= (tag[4].index == 5'(position));
    end
  end

  logic [HD_WIDTH-1:0]       parities;
  logic [LANE_BUS_WIDTH-1:0] posterior_new;
  logic [HD_WIDTH-1:0]       decisions_new;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SLICE = 256 * (lane / LANES_PER_MACRO) + RECORD_SLICE * (lane % LANES_PER_MACRO);

    localparam int ROW = lane / LANES_PER_MACRO;

    ldpc_check_node u_check_node (
      .clk           (row_clk[ROW]),
      .record_clk    (record_clk[ROW]),
      .signs_clk     (signs_clk[ROW]),
      .update_clk    (update_clk[ROW]),
      .final_clk     (final_clk[ROW]),
      .stored        (record_read_data[SLICE +: RECORD_SLICE]),
      .old_index     (tag[3].index),
      .old_zero      (first_iteration[3]),
      .posterior     (posterior_shifted[MSG_WIDTH*lane +: MSG_WIDTH]),
      .message       (messages[MSG_WIDTH*lane +: MSG_WIDTH]),
      .decision      (decisions[lane]),
      .update_valid  (update_valid),
      .update_index  (tag[5].index),
      .update_select (update_select),
      .parity        (parities[lane]),
      .write_second  (record_write_second),
      .record_word   (record_write_data[SLICE +: RECORD_SLICE]),
      .fifo_message  (fifo_messages[MSG_WIDTH*lane +: MSG_WIDTH]),
      .new_index     (back[2].index),
      .posterior_new (posterior_new[MSG_WIDTH*lane +: MSG_WIDTH])
    );

    assign decisions_new[lane] = posterior_new[MSG_WIDTH*lane + MSG_WIDTH - 1];
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_record_pad
    assign record_write_data[256*macro + RECORD_SLICE*LANES_PER_MACRO +: 256 - RECORD_SLICE*LANES_PER_MACRO] = '0;
  end

  // EARLY STOP
  ldpc_early_stop u_early_stop (
    .clk                   (fifo_clk),
    .reset                 (reset || flush || accept),
    .early_stop            (early_stop_held),
    .max_iter              (max_iter_held),
    .sublayer_end          (valid[5] && tag[5].last),
    .iteration_end_update  (tag[5].iteration_end),
    .parities              (parities),
    .compare_valid         (back_valid[4]),
    .compare_iteration_end (back[4].last && back[4].iteration_end),
    .compare_iteration     (back[4].iteration),
    .decisions_new         (decisions_new),
    .decisions_old         (decisions_old),
    .write_valid           (back_valid[6]),
    .write_iteration_end   (back[6].last && back[6].iteration_end),
    .finish                (finish),
    .done                  (done),
    .iterations            (iterations),
    .fail                  (fail)
  );

`ifndef SYNTHESIS
  // MACRO READ DATA
  // Every macro port's clock is gated by its access, so its read data must be taken in the
  // cycle after that port's own read and never later.
  logic posterior_read_seen;
  logic record_read_seen;
  logic message_read_seen;

  always_ff @(posedge clk) begin
    posterior_read_seen <= pst_rd_en;
    record_read_seen    <= record_read && !record_write_first && !record_write_second;
    message_read_seen   <= back_valid[0];
    if (!reset && !flush) begin
      assert (!valid[1] || posterior_read_seen)
        else $error("decoder: posterior word taken without a read in the cycle before");
      assert (!load_signs || record_read_seen)
        else $error("decoder: check record taken without a read in the cycle before");
      assert (!back_valid[1] || message_read_seen)
        else $error("decoder: variable message taken without a read in the cycle before");
    end
  end
`endif

  // REVERSE SHIFT AND WRITE-BACK
  ldpc_shifter #(
    .REVERSE (1'b1)
  ) u_reverse_shifter (
    .clk      (reverse_clk),
    .data_in  (posterior_new),
    .rotation (back[4].rotation),
    .data_out (pst_wr_data)
  );

  assign pst_wr_en   = back_valid[6];
  assign pst_wr_addr = back[6].word;

endmodule
