// A-MPDU delimiter parser, record memory port and the fields of the first MPDU.
module ldpc_parser (
  input  logic        clk,            // data path clock
  input  logic        root_clk,       // ungated, for the record window and the register gates
  input  logic        scan_en,
  input  logic        reset,
  input  logic        flush,          // arm and abort flush
  input  logic        arm,
  input  logic        clear,
  input  logic        run,
  input  logic [20:0] psdu_len,

  // PSDU WORDS
  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic [3:0]  in_flags,
  input  logic [3:0]  in_carried,
  input  logic [3:0]  in_partial,
  input  logic        in_end,
  input  logic [15:0] in_next_half,   // octets 4j + 4 and 4j + 5
  input  logic [1:0]  in_next_flags,
  input  logic        service_flag,

  // FIRST MPDU
  output logic        first_check,
  output logic        first_delimiter_ok,
  output logic        first_clean,
  output logic [47:0] first_address,
  output logic [15:0] first_duration,
  input  logic        abort_now,

  // WORDS TO THE STREAM
  output logic        out_valid,
  output logic [31:0] out_word,
  output logic [3:0]  out_keep,
  output logic [3:0]  out_flags,
  output logic        out_last,
  output logic        out_error,

  // RECORD MEMORY
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  // RECORD WINDOW
  input  logic        rec_req,
  input  logic [7:0]  rec_index,
  output logic        rec_done,
  output logic [31:0] rec_data,

  // COUNTERS
  output logic [19:0] rec_count,
  output logic [19:0] crc_errors,
  output logic [19:0] pad_count,
  output logic        rec_overflow,
  output logic        busy
);

  localparam logic [7:0] SIGNATURE = 8'h4E;

  // CRC-8 over the first 16 delimiter bits in transmit order, x^8 + x^2 + x + 1.
  function automatic logic [7:0] delimiter_crc(input logic [15:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    delimiter_crc = ~crc;
  endfunction

  // The CRC goes out most significant bit first, so bit 16 of the word holds CRC bit 7.
  function automatic logic [7:0] received_crc(input logic [31:0] word);
    for (int i = 0; i < 8; i++) begin
      received_crc[7 - i] = word[16 + i];
    end
  endfunction

  // DELIMITER CHECK STAGE
  logic        check_valid;
  logic [31:0] check_word;
  logic [3:0]  check_flags;
  logic [3:0]  check_carried;
  logic [3:0]  check_partial;
  logic        check_end;
  logic [15:0] check_next_half;
  logic [1:0]  check_next_flags;
  logic        check_pass;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      check_valid <= 1'b0;
    end else if (run) begin
      check_valid <= in_valid;
    end
  end

  // The checked word is only read with check_valid, so it loads only with a valid input word.
  logic check_clk;

  ldpc_clock_gate u_check_gate (
    .clk         (root_clk),
    .enable      ((run & in_valid) | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_word <= in_word;
    check_flags <= in_flags;
    check_carried <= in_carried;
    check_partial <= in_partial;
    check_end <= in_end;
    check_next_half <= in_next_half;
    check_next_flags <= in_next_flags;
    check_pass <= (delimiter_crc(in_word[15:0]) == received_crc(in_word)) & (in_word[31:24] == SIGNATURE);
  end

  // PSDU EXTENT
  logic [18:0] last_word;
  logic [2:0]  last_octets;
  logic        psdu_empty;

  always_ff @(posedge clk) begin
    last_word <= 19'((psdu_len - 21'd1) >> 2);
    last_octets <= 3'((psdu_len - 21'd1) & 21'd3) + 3'd1;
    psdu_empty <= psdu_len == 21'd0;
  end

  // PARSE STAGE
  logic [18:0] word_index;
  logic [12:0] skip;                  // MPDU words still to pass
  logic        searching;
  logic        finished;              // the PSDU is complete or was cut off
  logic [15:0] distance;              // words since the last record
  logic        step;
  logic        is_last;
  logic [3:0]  inside_psdu;           // octets inside PSDU_LEN
  logic [3:0]  keep;
  logic        uncarried;             // an octet inside PSDU_LEN lies wholly or partly past the data field
  logic        full_word;
  logic [13:0] length;
  logic        at_delimiter;
  logic        record;
  logic [31:0] record_word;
  logic        count_pad;
  logic        count_error;
  logic        words_clean;

  assign step = run & check_valid & ~finished & ~psdu_empty;
  assign is_last = word_index == last_word;

  // An octet is kept when it lies inside PSDU_LEN and holds a bit of a codeword or of the filler
  // for a lost one. Only a word of four kept octets is parsed.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      inside_psdu[i] = ~is_last | (3'(i) < last_octets);
    end
  end

  assign keep = inside_psdu & check_carried;
  assign uncarried = |(inside_psdu & (~check_carried | check_partial));
  assign full_word = &keep;
  assign length = {check_word[3:2], check_word[15:4]};
  assign at_delimiter = (skip == 13'd0) & full_word;

  always_comb begin
    record = 1'b0;
    record_word = 32'b0;
    count_pad = 1'b0;
    count_error = 1'b0;
    if (at_delimiter) begin
      if (check_pass & (length == 14'd0)) begin
        count_pad = 1'b1;
      end else if (check_pass) begin
        record = 1'b1;
        record_word = {1'b0, check_word[0], length, word_index[15:0]};
      end else if (~searching) begin
        record = 1'b1;
        count_error = 1'b1;
        record_word = {1'b1, check_word[0], length, word_index[15:0]};
      end
    end
    // Offsets are kept modulo 2^16, so a marker goes in before two records can be 2^16 apart.
    if (~record & (distance == 16'hFFFF)) begin
      record = 1'b1;
      record_word = {16'b0, word_index[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      word_index <= 19'd0;
      skip <= 13'd0;
      searching <= 1'b0;
      finished <= 1'b0;
      distance <= 16'd0;
      out_valid <= 1'b0;
    end else if (run) begin
      out_valid <= step;
      if (step) begin
        word_index <= word_index + 19'd1;
        distance <= record ? 16'd1 : distance + 16'd1;
        if (skip != 13'd0) begin
          skip <= skip - 13'd1;
        end else if (at_delimiter & check_pass & (length != 14'd0)) begin
          skip <= 13'((length + 14'd3) >> 2);
          searching <= 1'b0;
        end else if (at_delimiter & check_pass) begin
          searching <= 1'b0;
        end else if (at_delimiter) begin
          searching <= 1'b1;
        end
        if (is_last | check_end | abort_now) begin
          finished <= 1'b1;
        end
      end
    end
  end

  // A data field that ends before the PSDU closes the packet with an error. The flush stays out
  // of this enable, because the word that closes an aborted packet waits here for the stream.
  logic word_clk;

  ldpc_clock_gate u_word_gate (
    .clk         (root_clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word <= check_word;
    out_keep <= keep;
    out_flags <= check_flags & keep;
    out_last <= is_last | check_end | abort_now;
    out_error <= (check_end & (~is_last | uncarried)) | abort_now;
  end

  // FIRST MPDU
  // Only a delimiter at offset 0 that passes leads to an abort, and Address 1 must lie
  // inside its MPDU (octets 4 to 9 of the MPDU, 10 octets at least). Address 1 is PSDU
  // octets 8 to 13, so it is compared at word 2 with octets 12 and 13 held beside it, and the
  // abort does not wait for the codeword that holds octets 14 and 15.
  assign first_check = step & (word_index == 19'd2);
  assign first_address = {check_next_half, check_word};
  assign first_clean = words_clean & ~service_flag & (check_flags == 4'b0000) & (check_next_flags == 2'b00);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      first_delimiter_ok <= 1'b0;
      words_clean <= 1'b1;
      first_duration <= 16'd0;
    end else if (step) begin
      if (word_index == 19'd0) begin
        first_delimiter_ok <= check_pass & (length >= 14'd10) & full_word;
      end
      if (word_index == 19'd1) begin
        first_duration <= check_word[31:16];
      end
      if (word_index < 19'd2) begin
        words_clean <= words_clean & (check_flags == 4'b0000);
      end
    end
  end

  // RECORD WRITES
  logic        write_pending;
  logic [7:0]  write_index;
  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    if (reset | arm) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= step & record & (rec_count < 20'd256);
      write_index <= rec_count[7:0];
      write_word <= record_word;
    end
  end

  // COUNTERS AND RECORD WINDOW
  // Software reads these after the PSDU and during sleep, so they have their own gate, which
  // opens for a parser step and for a window access.
  logic window_clk;
  logic read_issue;
  logic read_pending;
  logic read_written;

  ldpc_clock_gate u_window_gate (
    .clk         (root_clk),
    .enable      (step | rec_req | rec_done | read_pending | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset | arm) begin
      rec_count <= 20'd0;
      crc_errors <= 20'd0;
      pad_count <= 20'd0;
      rec_overflow <= 1'b0;
    end else begin
      if (step & record) begin
        rec_count <= rec_count + 20'd1;
        if (rec_count >= 20'd256) begin
          rec_overflow <= 1'b1;
        end
      end
      if (step & count_error) begin
        crc_errors <= crc_errors + 20'd1;
      end
      if (step & count_pad) begin
        pad_count <= pad_count + 20'd1;
      end
    end
  end

  // The parser's write has the port. A window read waits for a free cycle, so a read of a
  // record written in the same cycle returns the new record. Unwritten records read 0.
  assign read_issue = rec_req & ~rec_done & ~read_pending & ~write_pending & ~reset;
  assign ram_ce = (write_pending & ~reset) | read_issue;
  assign ram_we = write_pending & ~reset;
  assign ram_addr = write_pending ? write_index : rec_index;
  assign ram_wdata = write_word;

  always_ff @(posedge window_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_written <= 1'b0;
      rec_done <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_written <= ({12'b0, rec_index} < rec_count) & ~write_pending;
      end
      if (read_pending) begin
        rec_done <= 1'b1;
      end else if (~rec_req) begin
        rec_done <= 1'b0;
      end
    end
  end

  // The RAM output is taken only in the cycle after the read, so the flush stays out of this
  // enable. A record answered just before an ARM is still waiting for the slave.
  logic answer_clk;

  ldpc_clock_gate u_answer_gate (
    .clk         (root_clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (reset) begin
      rec_data <= 32'd0;
    end else begin
      rec_data <= read_written ? ram_rdata : 32'd0;
    end
  end

`ifndef SYNTHESIS
  logic record_read_previous;

  always_ff @(posedge root_clk) begin
    record_read_previous <= ram_ce & ~ram_we;
    if (~reset) begin
      assert (!(read_pending && read_written && !record_read_previous))
        else $error("parser: record RAM output taken without its read in the cycle before");
      assert (read_pending == record_read_previous)
        else $error("parser: a record RAM read was not followed by its take");
    end
  end
`endif

  // CLOCK DEMAND
  assign busy = check_valid | out_valid | write_pending;

endmodule
