// Bit gearbox: beats of 1 to 64 data bits in, 32-bit words out.
module ldpc_gearbox (
  input  logic        clk,            // data path clock
  input  logic        root_clk,       // ungated, for the register gates
  input  logic        scan_en,
  input  logic        reset,
  input  logic        flush,          // arm and abort flush
  input  logic        clear,
  input  logic        run,

  input  logic        in_valid,
  input  logic [63:0] in_data,        // bits above in_bits are zero
  input  logic [6:0]  in_bits,
  input  logic        in_flag,
  input  logic        in_end,         // the closing beat, past the data field
  output logic        take,

  output logic        out_valid,
  output logic [31:0] out_word,
  output logic [3:0]  out_flags,      // one for each octet
  output logic [3:0]  out_carried,    // the octet holds a bit of a codeword or its filler
  output logic [3:0]  out_partial,    // a carried octet that the closing beat completes
  output logic        out_end,
  output logic        busy
);

  logic [95:0] buffer;
  logic [6:0]  count;                 // valid bits in the buffer, 0 to 95
  logic [11:0] flags;
  logic [11:0] carried;
  logic [11:0] partial;
  logic        end_pending;

  logic        emit;
  logic        final_word;
  logic [95:0] shifted;
  logic [95:0] kept;
  logic [11:0] kept_flags;
  logic [11:0] kept_carried;
  logic [11:0] kept_partial;
  logic [6:0]  kept_count;
  logic [6:0]  reach;
  logic [11:0] touched;

  // A beat is taken while fewer than 64 bits are held. After the word goes out fewer than
  // 32 remain, so the insertion point is count[4:0] and the shifter starts at a register.
  assign emit = run & ((count >= 7'd32) | (end_pending & (count != 7'd0)));
  assign final_word = end_pending & (count <= 7'd32);
  assign take = run & in_valid & ~end_pending & (count < 7'd64);

  always_comb begin
    shifted = {32'b0, in_data} << count[4:0];
    reach = 7'(count[4:0]) + in_bits;
    for (int i = 0; i < 12; i++) begin
      touched[i] = (reach > 7'(8 * i)) & (7'(count[4:0]) < 7'(8 * i + 8));
    end

    if (emit) begin
      kept = {32'b0, buffer[95:32]};
      kept_flags = {4'b0, flags[11:4]};
      kept_carried = {4'b0, carried[11:4]};
      kept_partial = {4'b0, partial[11:4]};
      kept_count = final_word ? 7'd0 : count - 7'd32;
    end else begin
      kept = buffer;
      kept_flags = flags;
      kept_carried = carried;
      kept_partial = partial;
      kept_count = count;
    end
  end

  // Octets that only the closing beat touched are not carried, and a carried octet that it touched
  // is partial. The zero fill of the final word lies past the 16 bits of that beat, so no carried
  // octet holds any of it and it needs no flag.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      buffer <= 96'd0;
      count <= 7'd0;
      flags <= 12'd0;
      carried <= 12'd0;
      partial <= 12'd0;
      end_pending <= 1'b0;
    end else begin
      if (take) begin
        buffer <= kept | shifted;
        count <= kept_count + in_bits;
        flags <= kept_flags | (touched & {12{in_flag}});
        carried <= kept_carried | (touched & {12{~in_end}});
        partial <= kept_partial | (touched & kept_carried & {12{in_end}});
        end_pending <= in_end;
      end else begin
        buffer <= kept;
        count <= kept_count;
        flags <= kept_flags;
        carried <= kept_carried;
        partial <= kept_partial;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      out_valid <= 1'b0;
    end else if (run) begin
      out_valid <= emit;
    end
  end

  // The output word is only read with out_valid, so it loads only when a word goes out.
  logic word_clk;

  ldpc_clock_gate u_word_gate (
    .clk         (root_clk),
    .enable      (emit | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word <= buffer[31:0];
    out_flags <= flags[3:0];
    out_carried <= carried[3:0];
    out_partial <= partial[3:0];
    out_end <= final_word;
  end

  // CLOCK DEMAND
  assign busy = (count != 7'd0) | out_valid;

endmodule
