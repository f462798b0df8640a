// Loader: assembles block columns from the lane and writes them into the loading bank.
module ldpc_loader
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        flush,
  input  logic                        armed,
  input  logic                        lane_drop,      // lane reset seen in core_clk
  input  logic [M_WIDTH-1:0]          column_words,

  // LANE FIFO
  input  logic                        entry_valid,
  input  logic [LANE_ENTRY_WIDTH-1:0] entry,
  output logic                        entry_ready,

  // BANK MANAGER
  input  logic [1:0]                  bank_free,
  output logic                        load_start,
  output logic                        load_bank,
  output logic                        load_done,
  output logic                        load_abandon,

  // RECORD QUEUE
  output logic                        record_push,
  output logic [1:0]                  record_kind,
  output logic                        record_bank,

  // BANK WRITE PORT
  output logic                        write_en,
  output logic                        write_bank,
  output logic [PST_ADDR_WIDTH-1:0]   write_addr,
  output logic [LANE_BUS_WIDTH-1:0]   write_data
);

  localparam int SLOTS = PROCESSORS * 3;             // LLRs of one block column at Z = 81

  logic clear;

  assign clear = reset || flush;

  // WAKE
  // While no codeword loads, the loader sleeps and the FIFO entries without a marker are popped
  // and dropped here. An entry with a marker stays at the FIFO head and wakes the loader, which
  // then runs until the codeword's last word, queue included, is in the bank.
  logic loader_clk;
  logic open;                                        // a codeword is loading
  logic awake;
  logic entry_marked;
  logic idle;
  logic push;

  assign entry_marked = entry[LANE_DATA_WIDTH] || entry[LANE_ENTRY_WIDTH-1];

  always_ff @(posedge clk) begin
    if (clear || lane_drop) begin
      awake <= 1'b0;
    end else if (!awake) begin
      awake <= entry_valid && entry_marked;
    end else if (idle && !push) begin
      awake <= 1'b0;
    end
  end

  ldpc_clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (awake || clear || lane_drop),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  // INPUT QUEUE
  // Two entries deep.
  logic [LANE_ENTRY_WIDTH-1:0] queue [2];
  logic [1:0]                  queue_valid;
  logic                        pop;

  // Outside a codeword an unmarked entry is dropped here even while the loader is awake, so that
  // lane data between codewords lets it sleep.
  logic drop;

  assign drop        = !entry_marked && (!awake || (!open && queue_valid == 2'b00));
  assign entry_ready = drop || (awake && !queue_valid[1]);
  assign push        = entry_valid && awake && !drop && !queue_valid[1];

  always_ff @(posedge loader_clk) begin
    if (clear || lane_drop) begin
      queue_valid <= 2'b00;
    end else if (pop) begin
      queue_valid[0] <= queue_valid[1] || push;
      queue_valid[1] <= queue_valid[1] && push;
    end else if (push) begin
      queue_valid[0] <= 1'b1;
      queue_valid[1] <= queue_valid[0];
    end
  end

  always_ff @(posedge loader_clk) begin
    if (pop) begin
      queue[0] <= queue_valid[1] ? queue[1] : entry;
      queue[1] <= entry;
    end else if (push) begin
      if (queue_valid[0]) begin
        queue[1] <= entry;
      end else begin
        queue[0] <= entry;
      end
    end
  end

  // HEAD ENTRY
  // LLRs 0 and 1 come from the rising edge, 2 and 3 from the falling edge.
  logic [LLR_WIDTH-1:0] head_llr [LANE_LLRS];
  logic                 mark_rise;
  logic                 mark_fall;

  assign head_llr[0] = queue[0][LLR_WIDTH-1:0];
  assign head_llr[1] = queue[0][2*LLR_WIDTH-1:LLR_WIDTH];
  assign mark_rise   = queue[0][LANE_DATA_WIDTH];
  assign head_llr[2] = queue[0][LANE_DATA_WIDTH+1+LLR_WIDTH-1:LANE_DATA_WIDTH+1];
  assign head_llr[3] = queue[0][LANE_DATA_WIDTH+1+2*LLR_WIDTH-1:LANE_DATA_WIDTH+1+LLR_WIDTH];
  assign mark_fall   = queue[0][LANE_ENTRY_WIDTH-1];

  // CODEWORD STATE
  logic                      writing;               // a finished column is being written out
  logic [1:0]                offset;                // next LLR of the head entry
  logic                      marker_done;           // the marker at offset has been handled
  logic [6:0]                column_size;           // Z
  logic [6:0]                position;              // LLRs of the column received
  logic [4:0]                column;
  logic [PST_ADDR_WIDTH-1:0] word_base;             // column * m
  logic [1:0]                write_word;

  // STEP
  logic       at_marker;
  logic       consume;
  logic [2:0] limit;
  logic [2:0] available;
  logic [6:0] column_left;
  logic [2:0] take;
  logic [2:0] offset_next;
  logic       column_end;
  logic       write_last;
  logic       codeword_end;

  assign at_marker   = queue_valid[0] && !writing && !marker_done &&
                       ((offset == 2'd0 && mark_rise) || (offset == 2'd2 && mark_fall));
  assign consume     = queue_valid[0] && !writing && !at_marker;
  assign limit       = (offset < 2'd2 && mark_fall) ? 3'd2 : 3'd4;
  assign available   = limit - 3'(offset);
  assign column_left = column_size - position;

  always_comb begin
    if (open && column_left < 7'(available)) begin
      take = column_left[2:0];
    end else begin
      take = available;
    end
  end

  assign offset_next  = 3'(offset) + take;
  assign pop          = consume && offset_next[2];
  assign column_end   = consume && open && column_left == 7'(take);
  assign write_last   = writing && write_word == column_words - 2'd1;
  assign codeword_end = write_last && column == 5'(BASE_COLUMNS - 1);
  assign idle         = !open && !writing && queue_valid == 2'b00 && !write_en &&
                        !load_start && !load_done && !load_abandon;

  always_ff @(posedge loader_clk) begin
    if (clear || lane_drop) begin
      offset      <= 2'd0;
      marker_done <= 1'b0;
    end else if (at_marker) begin
      marker_done <= 1'b1;
    end else if (consume) begin
      offset      <= offset_next[1:0];
      marker_done <= 1'b0;
    end
  end

  always_ff @(posedge loader_clk) begin
    if (reset) begin
      column_size <= 7'(PROCESSORS);
    end else begin
      column_size <= 7'(PROCESSORS) * 7'(column_words);
    end
  end

  // MARKERS
  // A marker at the head in the cycle of a lane drop goes with the drop. The FIFO may hand over
  // a stale entry in the cycle before the drop reaches it, and that entry must not open a bank or
  // push a record.
  logic marker;
  logic start;
  logic truncate;
  logic overrun;

  assign marker   = at_marker && armed && !lane_drop;
  assign start    = marker && !open && bank_free != 2'b00;
  assign truncate = marker && open;
  assign overrun  = marker && !open && bank_free == 2'b00;

  always_ff @(posedge loader_clk) begin
    if (clear) begin
      open      <= 1'b0;
      load_bank <= 1'b0;
    end else if (lane_drop || codeword_end) begin
      open      <= 1'b0;
    end else if (start) begin
      open      <= 1'b1;
      load_bank <= !bank_free[0];
    end
  end

  always_ff @(posedge loader_clk) begin
    if (clear || lane_drop || start || truncate) begin
      position   <= '0;
      column     <= '0;
      word_base  <= '0;
      writing    <= 1'b0;
      write_word <= '0;
    end else if (column_end) begin
      position   <= '0;
      writing    <= 1'b1;
      write_word <= '0;
    end else if (write_last) begin
      column     <= column + 5'd1;
      word_base  <= word_base + PST_ADDR_WIDTH'(column_words);
      writing    <= 1'b0;
    end else if (writing) begin
      write_word <= write_word + 2'd1;
    end else if (consume && open) begin
      position   <= position + 7'(take);
    end
  end

  // COLUMN BUFFER
  // Slot v holds LLR v of the block column.
  logic [LLR_WIDTH-1:0] aligned [LANE_LLRS];
  logic [LLR_WIDTH-1:0] column_llrs [SLOTS];

  always_comb begin
    for (int j = 0; j < LANE_LLRS; j++) begin
      aligned[j] = head_llr[(32'(offset) + j) % LANE_LLRS];
    end
  end

  always_ff @(posedge loader_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < LANE_LLRS; j++) begin
        if (consume && open && 3'(j) < take && 32'(position) + j == s) begin
          column_llrs[s] <= aligned[j];
        end
      end
    end
  end

  // WRITE-OUT
  // Word r of the column holds LLR l * m + r in lane l, sign-extended to seven bits.
  logic [LLR_WIDTH-1:0] word_llr [PROCESSORS];

  always_comb begin
    for (int l = 0; l < PROCESSORS; l++) begin
      case ({column_words, write_word})
        {2'd2, 2'd1}: word_llr[l] = column_llrs[2*l + 1];
        {2'd2, 2'd0}: word_llr[l] = column_llrs[2*l];
        {2'd3, 2'd2}: word_llr[l] = column_llrs[3*l + 2];
        {2'd3, 2'd1}: word_llr[l] = column_llrs[3*l + 1];
        {2'd3, 2'd0}: word_llr[l] = column_llrs[3*l];
        default:      word_llr[l] = column_llrs[l];
      endcase
    end
  end

  always_ff @(posedge loader_clk) begin
    if (clear || lane_drop) begin
      write_en <= 1'b0;
    end else begin
      write_en <= writing;
    end
  end

  logic write_clk;

  ldpc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (writing || clear),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (clear) begin
      write_bank <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_bank <= load_bank;
      write_addr <= word_base + PST_ADDR_WIDTH'(write_word);
      for (int l = 0; l < PROCESSORS; l++) begin
        write_data[MSG_WIDTH*l +: MSG_WIDTH] <= MSG_WIDTH'(signed'(word_llr[l]));
      end
    end
  end

  // EVENTS
  always_ff @(posedge loader_clk) begin
    if (clear) begin
      load_start   <= 1'b0;
      load_done    <= 1'b0;
      load_abandon <= 1'b0;
    end else begin
      load_start   <= start;
      load_done    <= codeword_end && !lane_drop;
      load_abandon <= lane_drop && open;
    end
  end

  // Records leave in marker order: a loaded codeword's record is queued when its last word is
  // written, a truncated or dropped one's at the marker that ends or drops it.
  always_comb begin
    record_push = (codeword_end && !lane_drop) || truncate || overrun;
    record_bank = load_bank;
    if (truncate) begin
      record_kind = RECORD_TRUNCATED;
    end else if (overrun) begin
      record_kind = RECORD_OVERRUN;
    end else begin
      record_kind = RECORD_DECODED;
    end
  end

endmodule
