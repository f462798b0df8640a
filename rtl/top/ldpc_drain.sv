// Reorder buffer read side: codewords in order, less their shortening bits, with filler for lost ones.
module ldpc_drain (
  input  logic              clk,            // data path clock
  input  logic              root_clk,       // ungated, for the register gates
  input  logic              scan_en,
  input  logic              reset,
  input  logic              flush,          // arm and abort flush
  input  logic              clear,
  input  logic              start,
  input  logic              run,
  input  logic              take,           // the gearbox takes the output beat

  // PPDU
  input  logic [13:0]       cw_count,
  input  logic [10:0]       info_bits,
  input  logic [15:0]       shorten_base,
  input  logic [13:0]       shorten_extra,

  // SLOTS
  input  logic [3:0]        head_full,
  input  logic [3:0][5:0]   head_status,
  input  logic [3:0]        head_slot,
  output logic              release_slot,
  output logic [1:0]        release_engine,

  // MACRO READ PORTS
  output logic [1:0]        ram_rd_en,
  output logic [1:0][6:0]   ram_rd_addr,
  input  logic [1:0][63:0]  ram_rd_data,

  // BEATS TO THE GEARBOX
  output logic              out_valid,
  output logic [63:0]       out_data,
  output logic [6:0]        out_bits,       // 1 to 64
  output logic              out_flag,       // filler or bits of a codeword that failed
  output logic              out_end,        // the closing beat, past the data field
  output logic              done,
  output logic              busy
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SIZE,
    WAIT,
    BEATS,
    PAD,
    FINISHED
  } state_t;

  state_t      state;
  logic [13:0] codeword;
  logic [1:0]  engine;
  logic [16:0] shorten_bits;
  logic [11:0] data_bits;
  logic [4:0]  beat;
  logic [4:0]  last_beat;
  logic [6:0]  last_bits;
  logic        lost;                         // dropped or truncated by the engine
  logic        flagged;
  logic        advance;
  logic        issue;
  logic        final_codeword;

  assign engine = codeword[1:0];
  assign advance = run & (~out_valid | take);
  assign issue = advance & ((state == BEATS) | (state == PAD));
  assign final_codeword = (codeword + 14'd1) == cw_count;
  assign done = state == FINISHED;

  // CODEWORD SEQUENCE
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      state <= IDLE;
      codeword <= 14'd0;
      release_slot <= 1'b0;
      release_engine <= 2'd0;
    end else begin
      release_slot <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            codeword <= 14'd0;
            state <= (cw_count == 14'd0) ? PAD : SETUP;
          end
        end
        SETUP: begin
          shorten_bits <= {1'b0, shorten_base} + 17'(codeword < shorten_extra);
          state <= SIZE;
        end
        SIZE: begin
          if (shorten_bits >= 17'(info_bits)) begin
            data_bits <= 12'd0;
          end else begin
            data_bits <= 12'(17'(info_bits) - shorten_bits);
          end
          state <= WAIT;
        end
        WAIT: begin
          last_beat <= 5'((data_bits - 12'd1) >> 6);
          last_bits <= 7'((data_bits - 12'd1) & 12'd63) + 7'd1;
          lost <= head_status[engine][4] | head_status[engine][5];
          flagged <= head_status[engine][3] | head_status[engine][4] | head_status[engine][5];
          beat <= 5'd0;
          if (head_full[engine]) begin
            if (data_bits == 12'd0) begin
              release_slot <= 1'b1;
              release_engine <= engine;
              codeword <= codeword + 14'd1;
              state <= final_codeword ? PAD : SETUP;
            end else begin
              state <= BEATS;
            end
          end
        end
        BEATS: begin
          if (advance) begin
            beat <= beat + 5'd1;
            if (beat == last_beat) begin
              release_slot <= 1'b1;
              release_engine <= engine;
              codeword <= codeword + 14'd1;
              state <= final_codeword ? PAD : SETUP;
            end
          end
        end
        // The closing beat of 16 bits pushes the last data word out of the descrambler. Its bits
        // lie past the data field, so it goes out flagged as filler, and the gearbox marks its
        // octets as not carried.
        PAD: begin
          if (advance) begin
            state <= FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // MACRO READS
  // A lost codeword has a one-beat record and is replaced by zeros, so nothing is read.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_rd_en[m] = issue & (state == BEATS) & ~lost & (engine[1] == m[0]) & ~reset;
      ram_rd_addr[m] = {engine[0], head_slot[engine], beat};
    end
  end

  // READ PIPELINE
  logic        read_valid;
  logic        read_from_ram;
  logic        read_macro;
  logic [6:0]  read_bits;
  logic        read_flag;
  logic        read_end;
  logic        read_fresh;                   // the macro output is from last cycle's read
  logic [63:0] read_copy;
  logic        raw_valid;
  logic [63:0] raw_data;
  logic [6:0]  raw_bits;
  logic        raw_flag;
  logic        raw_end;
  logic [63:0] keep_mask;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      read_valid <= 1'b0;
      raw_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue;
      raw_valid <= read_valid;
      out_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_fresh <= |ram_rd_en;
    if (advance) begin
      read_from_ram <= (state == BEATS) & ~lost;
      read_macro <= engine[1];
      read_bits <= ((state == PAD) | (beat == last_beat)) ? ((state == PAD) ? 7'd16 : last_bits) : 7'd64;
      read_flag <= ((state == BEATS) & flagged) | (state == PAD);
      read_end <= state == PAD;
    end
  end

  // A macro output is taken only in the cycle after its read. A beat that stalls in that cycle
  // keeps a copy, because the read clock is gated.
  logic read_clk;

  ldpc_clock_gate u_read_gate (
    .clk         (root_clk),
    .enable      (read_fresh | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_copy <= ram_rd_data[read_macro];
  end

  logic raw_clk;

  ldpc_clock_gate u_raw_gate (
    .clk         (root_clk),
    .enable      ((advance & read_valid) | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data <= read_from_ram ? (read_fresh ? ram_rd_data[read_macro] : read_copy) : 64'd0;
    raw_bits <= read_bits;
    raw_flag <= read_flag;
    raw_end <= read_end;
  end

  logic out_clk;

  ldpc_clock_gate u_out_gate (
    .clk         (root_clk),
    .enable      ((advance & raw_valid) | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= raw_data & keep_mask;
    out_bits <= raw_bits;
    out_flag <= raw_flag;
    out_end <= raw_end;
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      keep_mask[b] = 7'(b) < raw_bits;
    end
  end

`ifndef SYNTHESIS
  logic [1:0] read_previous;

  always_ff @(posedge root_clk) begin
    read_previous <= ram_rd_en;
    if (~reset) begin
      assert (!(read_fresh && !read_previous[read_macro]))
        else $error("drain: macro %0d output taken without its read in the cycle before", read_macro);
      assert (read_fresh == (|read_previous))
        else $error("drain: a macro read was not followed by its take");
    end
  end
`endif

  // CLOCK DEMAND
  assign busy = ((state != IDLE) & (state != FINISHED)) | release_slot | read_fresh | read_valid |
                raw_valid | out_valid;

endmodule
