// Descrambler for x^7 + x^4 + 1, 32 bits a cycle, and removal of the SERVICE field.
module ldpc_descrambler (
  input  logic        clk,            // data path clock
  input  logic        root_clk,       // ungated, for the register gates
  input  logic        scan_en,
  input  logic        reset,
  input  logic        flush,          // arm and abort flush
  input  logic        clear,
  input  logic        run,

  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic [3:0]  in_flags,
  input  logic [3:0]  in_carried,
  input  logic [3:0]  in_partial,
  input  logic        in_end,

  output logic        out_valid,      // PSDU word: octets 4j to 4j + 3
  output logic [31:0] out_word,
  output logic [3:0]  out_flags,
  output logic [3:0]  out_carried,
  output logic [3:0]  out_partial,
  output logic        out_end,
  output logic [15:0] next_half,      // octets 4j + 4 and 4j + 5
  output logic [1:0]  next_flags,
  output logic        service_flag,   // a SERVICE octet came from a failed or lost codeword
  output logic        busy
);

  // Sequence bits x[i] = x[i-7] ^ x[i-4]. state holds the last seven, oldest in bit 0.
  // The first seven bits of the data field are scrambled zeros, so they are the sequence.
  function automatic logic [38:0] descramble(input logic [31:0] data, input logic [6:0] state, input logic first);
    logic [38:0] sequence_bits;
    logic [31:0] plain;
    sequence_bits = {32'b0, state};
    for (int j = 0; j < 32; j++) begin
      if (first && j < 7) begin
        sequence_bits[j + 7] = data[j];
      end else begin
        sequence_bits[j + 7] = sequence_bits[j] ^ sequence_bits[j + 3];
      end
      plain[j] = data[j] ^ sequence_bits[j + 7];
    end
    descramble = {sequence_bits[38:32], plain};
  endfunction

  // DESCRAMBLE
  logic [6:0]  state;
  logic        first;
  logic [38:0] result;
  logic        plain_valid;
  logic [31:0] plain_word;
  logic [3:0]  plain_flags;
  logic [3:0]  plain_carried;
  logic [3:0]  plain_partial;
  logic        plain_end;
  logic        plain_first;

  assign result = descramble(in_word, state, first);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      state <= 7'd0;
      first <= 1'b1;
      plain_valid <= 1'b0;
      plain_first <= 1'b0;
    end else if (run) begin
      plain_valid <= in_valid;
      if (in_valid) begin
        state <= result[38:32];
        first <= 1'b0;
        plain_first <= first;
      end
    end
  end

  // The plain word is only read with plain_valid, so it loads only with a valid input word.
  logic plain_clk;

  ldpc_clock_gate u_plain_gate (
    .clk         (root_clk),
    .enable      ((run & in_valid) | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (plain_clk)
  );

  always_ff @(posedge plain_clk) begin
    plain_word <= result[31:0];
    plain_flags <= in_flags;
    plain_carried <= in_carried;
    plain_partial <= in_partial;
    plain_end <= in_end;
  end

  // SERVICE REMOVAL
  // PSDU word j is the upper half of data word j and the lower half of data word j + 1.
  logic [15:0] held_half;
  logic [1:0]  held_flags;
  logic [1:0]  held_carried;
  logic [1:0]  held_partial;
  logic        state_flag;            // the descrambler state came from a failed or lost codeword

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      out_valid <= 1'b0;
      service_flag <= 1'b0;
      state_flag <= 1'b0;
    end else if (run) begin
      out_valid <= plain_valid & ~plain_first;
      if (plain_valid & plain_first) begin
        service_flag <= |plain_flags[1:0];
        state_flag <= plain_flags[0];
      end
    end
  end

  // A flush loads the group too. It comes only while the pipe is cleared or empty, and the next
  // PSDU starts with the SERVICE word, which reloads the held half.
  logic output_clk;

  ldpc_clock_gate u_output_gate (
    .clk         (root_clk),
    .enable      ((run & plain_valid) | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The state comes from SERVICE octet 0, so every PSDU octet carries that octet's flag.
  // state_flag loads with the SERVICE word and is in place before PSDU word 0 goes out.
  always_ff @(posedge output_clk) begin
    held_half <= plain_word[31:16];
    held_flags <= plain_flags[3:2];
    held_carried <= plain_carried[3:2];
    held_partial <= plain_partial[3:2];
    out_word <= {plain_word[15:0], held_half};
    out_flags <= {plain_flags[1:0], held_flags} | {4{state_flag}};
    out_carried <= {plain_carried[1:0], held_carried};
    out_partial <= {plain_partial[1:0], held_partial};
    out_end <= plain_end;
  end

  // The upper half of the data word that completes PSDU word j is held beside it, so the
  // parser sees octets 4j + 4 and 4j + 5 with word j. An octet there that is not carried
  // counts as flagged, since the abort reads only these flags.
  assign next_half = held_half;
  assign next_flags = held_flags | ~held_carried | {2{state_flag}};

  // CLOCK DEMAND
  assign busy = plain_valid | out_valid;

endmodule
