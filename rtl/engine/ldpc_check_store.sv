// Check records and edge signs of every sub-layer, in three single-port macros.
module ldpc_check_store (
  input  logic         clk,
  input  logic         clock_on,
  input  logic         scan_en,

  // read at c1, data at the macro outputs in c2
  input  logic         read,
  input  logic         read_second,
  input  logic [5:0]   read_sublayer,

  // whole-word writes: the first word at c6, the second at c7
  input  logic         write_first,
  input  logic [5:0]   write_first_sublayer,
  input  logic         write_second,
  input  logic [4:0]   write_second_sublayer,
  input  logic [767:0] write_data,

  output logic [767:0] read_data           // raw macro outputs
);

  localparam int MACROS = 3;

  logic       enable;
  logic       write_enable;
  logic [5:0] address;

  // Writes win over reads here, but the read gate in the decoder keeps them apart.
  // The first word of sub-layer s is at address s and the second at s + 32. Codes with two
  // words a row have at most 18 sub-layers, so the two ranges never meet.
  always_comb begin
    if (write_first) begin
      address = write_first_sublayer;
    end else if (write_second) begin
      address = {1'b1, write_second_sublayer};
    end else if (read_second) begin
      address = {1'b1, read_sublayer[4:0]};
    end else begin
      address = read_sublayer;
    end
  end

  assign write_enable = write_first || write_second;
  assign enable       = read || write_enable;

  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    ldpc_ram_sp_64x256 u_ram (
      .clk      (clk),
      .clock_on (clock_on),
      .scan_en  (scan_en),
      .ce    (enable),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[256*index +: 256]),
      .rdata (read_data[256*index +: 256])
    );
  end

endmodule
