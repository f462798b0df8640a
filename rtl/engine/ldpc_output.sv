// Output unit: hard decisions of the decoded bank packed into 64-bit beats at the dec_* pins.
module ldpc_output
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        flush,
  input  logic [M_WIDTH-1:0]          column_words,
  input  logic [6:0]                  info_words,

  // RECORD QUEUE
  input  logic                        record_valid,
  input  logic [1:0]                  record_kind,
  input  logic                        record_bank,
  output logic                        record_pop,

  // BANK MANAGER
  input  logic [1:0]                  bank_decoded,
  input  logic [ITER_WIDTH-1:0]       bank_iterations [2],
  input  logic [1:0]                  bank_fail,
  output logic                        release_bank,
  output logic                        bank,

  // BANK READ PORT
  output logic                        read_en,
  output logic [PST_ADDR_WIDTH-1:0]   read_addr,
  input  logic [LANE_BUS_WIDTH-1:0]   read_data,     // one cycle after read_en

  // PINS
  input  logic                        dec_ready,
  output logic [BEAT_WIDTH-1:0]       dec_data,
  output logic                        dec_valid,
  output logic                        dec_last,
  output logic [STATUS_WIDTH-1:0]     dec_status
);

  localparam int SLOTS       = PROCESSORS * 3;
  localparam int BEAT_DEPTH  = 8;
  localparam int BEAT_INDEX  = $clog2(BEAT_DEPTH);
  localparam int ENTRY_WIDTH = BEAT_WIDTH + 1 + STATUS_WIDTH;

  // BEAT FIFO
  logic                   beat_push;
  logic [BEAT_WIDTH-1:0]  beat_data;
  logic                   beat_last;
  logic [STATUS_WIDTH-1:0] beat_status;
  logic [ENTRY_WIDTH-1:0] beats [BEAT_DEPTH];
  logic [BEAT_INDEX-1:0]  beat_head;
  logic [BEAT_INDEX-1:0]  beat_tail;
  logic [BEAT_INDEX:0]    beat_used;
  logic                   beat_pop;
  logic                   ready_pin;

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    FINISH
  } phase_t;

  phase_t                  phase;
  logic [6:0]              word;
  logic [1:0]              word_in_column;
  logic [3:0]              pending;                  // words read whose chunk is not packed yet
  logic [STATUS_WIDTH-1:0] status;
  logic                    issue;
  logic                    issue_last;
  logic                    credit;
  logic                    short_record;
  logic                    pipeline_empty;
  logic                    append;

  // At most eight chunks in flight give four full beats, and the closing beat one more.
  assign credit         = pending < 4'd8 && beat_used <= (BEAT_INDEX+1)'(BEAT_DEPTH - 5);
  assign issue          = phase == READ && credit;
  assign issue_last     = issue && word == info_words - 7'd1;
  assign short_record   = phase == IDLE && record_valid && record_kind != RECORD_DECODED &&
                          beat_used != (BEAT_INDEX+1)'(BEAT_DEPTH);
  assign pipeline_empty = pending == '0;

  // CLOCK GATE
  // Open while a bank waits for output or is read out, while beats wait for the pins, and while a
  // dropped or truncated codeword waits to be reported. The dec_* pin registers stay on clk.
  logic output_clk;
  logic output_on;

  assign output_on = reset || flush || bank_decoded != 2'b00 || phase != IDLE || beat_used != '0 ||
                     (record_valid && record_kind != RECORD_DECODED);

  ldpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_on),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      phase          <= IDLE;
      word           <= '0;
      word_in_column <= '0;
      bank           <= 1'b0;
      status         <= '0;
    end else begin
      case (phase)
        IDLE: begin
          word           <= '0;
          word_in_column <= '0;
          if (record_valid && record_kind == RECORD_DECODED && bank_decoded[record_bank]) begin
            phase  <= READ;
            bank   <= record_bank;
            status <= STATUS_WIDTH'({bank_fail[record_bank], bank_iterations[record_bank]});
          end
        end
        READ: begin
          if (issue) begin
            word <= word + 7'd1;
            if (word_in_column == column_words - 2'd1) begin
              word_in_column <= '0;
            end else begin
              word_in_column <= word_in_column + 2'd1;
            end
          end
          if (issue_last) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign record_pop   = short_record || phase == FINISH;
  assign release_bank = phase == FINISH;

  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      pending <= '0;
    end else begin
      pending <= pending + 4'(issue) - 4'(append);
    end
  end

  // READ
  logic       read_last;
  logic [1:0] read_offset;                           // word within its block column

  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      read_en     <= 1'b0;
      read_addr   <= '0;
      read_last   <= 1'b0;
      read_offset <= '0;
    end else begin
      read_en     <= issue;
      read_addr   <= word;
      read_last   <= issue_last;
      read_offset <= word_in_column;
    end
  end

  // HARD DECISIONS
  // The macro output gets a whole cycle; only the sign bits are kept.
  logic                  fetch_valid;               // macro output holds the word
  logic                  fetch_last;
  logic [1:0]            fetch_offset;
  logic                  decision_valid;
  logic                  decision_last;
  logic [1:0]            decision_offset;
  logic [PROCESSORS-1:0] decision;

  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      fetch_valid  <= 1'b0;
      fetch_last   <= 1'b0;
      fetch_offset <= '0;
    end else begin
      fetch_valid  <= read_en;
      fetch_last   <= read_last;
      fetch_offset <= read_offset;
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      decision_valid  <= 1'b0;
      decision_last   <= 1'b0;
      decision_offset <= '0;
      decision        <= '0;
    end else begin
      decision_valid  <= fetch_valid;
      decision_last   <= fetch_last;
      decision_offset <= fetch_offset;
      if (fetch_valid) begin
        for (int l = 0; l < PROCESSORS; l++) begin
          decision[l] <= read_data[MSG_WIDTH*l + MSG_WIDTH - 1];
        end
      end
    end
  end

`ifndef SYNTHESIS
  // MACRO READ DATA
  // The bank's read clock is gated by its access, so its word is taken in the cycle after the
  // read and never later.
  logic read_seen;

  always_ff @(posedge clk) begin
    read_seen <= read_en;
    if (!reset && !flush) begin
      assert (!fetch_valid || read_seen)
        else $error("output: posterior word taken without a read in the cycle before");
    end
  end
`endif

  // COLUMN GATHER
  // Bit v of a block column is lane v div m of word v mod m.
  logic [SLOTS-1:0] gather;
  logic [SLOTS-1:0] gather_next;
  logic             column_complete;

  always_comb begin
    gather_next = gather;
    for (int l = 0; l < PROCESSORS; l++) begin
      case (column_words)
        2'd2:    gather_next[2*l + 32'(decision_offset[0])] = decision[l];
        2'd3:    gather_next[3*l + 32'(decision_offset)]    = decision[l];
        default: gather_next[l]                             = decision[l];
      endcase
    end
  end

  assign column_complete = decision_valid && decision_offset == column_words - 2'd1;

  logic gather_clk;

  ldpc_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (decision_valid || reset || flush),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (reset || flush) begin
      gather <= '0;
    end else begin
      gather <= gather_next;
    end
  end

  // CHUNKS
  // A finished column leaves as m chunks of 27 consecutive bits.
  logic [SLOTS-1:0]      column_bits;
  logic                  column_last;
  logic [1:0]            chunks_left;
  logic [1:0]            chunk_index;
  logic                  chunk_valid;
  logic                  chunk_last;
  logic [PROCESSORS-1:0] chunk;
  logic                  emit;

  assign emit = chunks_left != '0;

  logic column_clk;

  ldpc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_complete || reset || flush),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (reset || flush) begin
      column_bits <= '0;
      column_last <= 1'b0;
    end else begin
      column_bits <= gather_next;
      column_last <= decision_last;
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      chunks_left <= '0;
      chunk_index <= '0;
    end else if (column_complete) begin
      chunks_left <= column_words;
      chunk_index <= '0;
    end else if (emit) begin
      chunks_left <= chunks_left - 2'd1;
      chunk_index <= chunk_index + 2'd1;
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      chunk_valid <= 1'b0;
      chunk_last  <= 1'b0;
      chunk       <= '0;
    end else begin
      chunk_valid <= emit;
      chunk_last  <= emit && column_last && chunks_left == 2'd1;
      case (chunk_index)
        2'd1:    chunk <= column_bits[PROCESSORS +: PROCESSORS];
        2'd2:    chunk <= column_bits[2*PROCESSORS +: PROCESSORS];
        default: chunk <= column_bits[PROCESSORS-1:0];
      endcase
    end
  end

  // PACKING
  logic [BEAT_WIDTH-1:0]            packed_bits;
  logic [5:0]                       fill;
  logic [BEAT_WIDTH+PROCESSORS-1:0] combined;
  logic [6:0]                       fill_sum;
  logic                             full_beat;
  logic                             closing_beat;

  assign append       = chunk_valid;
  assign combined     = (BEAT_WIDTH+PROCESSORS)'(packed_bits) | ((BEAT_WIDTH+PROCESSORS)'(chunk) << fill);
  assign fill_sum     = 7'(fill) + 7'(PROCESSORS);
  assign full_beat    = append && fill_sum[6];
  assign closing_beat = phase == FINISH && fill != '0;

  logic packing_clk;

  ldpc_clock_gate u_packing_gate (
    .clk         (clk),
    .enable      (append || closing_beat || reset || flush),
    .test_enable (scan_en),
    .gated_clk   (packing_clk)
  );

  always_ff @(posedge packing_clk) begin
    if (reset || flush || closing_beat) begin
      packed_bits <= '0;
      fill        <= '0;
    end else if (full_beat) begin
      packed_bits <= BEAT_WIDTH'(combined[BEAT_WIDTH +: PROCESSORS]);
      fill        <= fill_sum[5:0];
    end else begin
      packed_bits <= combined[BEAT_WIDTH-1:0];
      fill        <= fill_sum[5:0];
    end
  end

  always_comb begin
    beat_push   = 1'b0;
    beat_data   = '0;
    beat_last   = 1'b0;
    beat_status = '0;
    if (full_beat) begin
      beat_push = 1'b1;
      beat_data = combined[BEAT_WIDTH-1:0];
      if (chunk_last && fill_sum == 7'd64) begin
        beat_last   = 1'b1;
        beat_status = status;
      end
    end else if (closing_beat) begin
      beat_push   = 1'b1;
      beat_data   = packed_bits;
      beat_last   = 1'b1;
      beat_status = status;
    end else if (short_record) begin
      beat_push   = 1'b1;
      beat_last   = 1'b1;
      if (record_kind == RECORD_OVERRUN) begin
        beat_status[STATUS_OVERRUN] = 1'b1;
      end else begin
        beat_status[STATUS_TRUNCATED] = 1'b1;
      end
    end
  end

  // BEAT FIFO
  always_ff @(posedge output_clk) begin
    if (reset || flush) begin
      beat_head <= '0;
      beat_tail <= '0;
      beat_used <= '0;
    end else begin
      if (beat_pop) begin
        beat_head <= beat_head + BEAT_INDEX'(1);
      end
      if (beat_push) begin
        beat_tail <= beat_tail + BEAT_INDEX'(1);
      end
      beat_used <= beat_used + (BEAT_INDEX+1)'(beat_push) - (BEAT_INDEX+1)'(beat_pop);
    end
  end

  for (genvar index = 0; index < BEAT_DEPTH; index++) begin : g_beat
    logic                   beat_clk;
    logic [ENTRY_WIDTH-1:0] held;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((beat_push && beat_tail == BEAT_INDEX'(index)) || reset || flush),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      held <= {beat_status, beat_last, beat_data};
    end

    assign beats[index] = held;
  end

  // PINS
  // dec_valid in cycle t needs dec_ready in cycle t-2: the pin register samples it and the
  // output register launches the beat.
  assign beat_pop = ready_pin && beat_used != '0 && !flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_pin <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      ready_pin <= dec_ready;
      dec_valid <= beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_data   <= '0;
      dec_last   <= 1'b0;
      dec_status <= '0;
    end else if (beat_pop) begin
      {dec_status, dec_last, dec_data} <= beats[beat_head];
    end
  end

endmodule
