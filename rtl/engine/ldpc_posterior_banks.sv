// Two posterior banks of three register files each, shared by loader, decoder and output unit.
module ldpc_posterior_banks
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      flush,
  input  logic                      scan_en,

  // DECODER
  input  logic                      decoding,
  input  logic                      decoding_bank,
  input  logic                      decoder_rd_en,
  input  logic [PST_ADDR_WIDTH-1:0] decoder_rd_addr,
  output logic [LANE_BUS_WIDTH-1:0] decoder_rd_data,
  input  logic                      decoder_wr_en,
  input  logic [PST_ADDR_WIDTH-1:0] decoder_wr_addr,
  input  logic [LANE_BUS_WIDTH-1:0] decoder_wr_data,

  // LOADER
  input  logic                      load_wr_en,
  input  logic                      load_wr_bank,
  input  logic [PST_ADDR_WIDTH-1:0] load_wr_addr,
  input  logic [LANE_BUS_WIDTH-1:0] load_wr_data,

  // OUTPUT UNIT
  input  logic                      output_rd_en,
  input  logic                      output_rd_bank,
  input  logic [PST_ADDR_WIDTH-1:0] output_rd_addr,
  output logic [LANE_BUS_WIDTH-1:0] output_rd_data
);

  localparam int BANK_WIDTH = PST_MACROS * MACRO_WIDTH;

  logic [BANK_WIDTH-1:0] rd_data [2];
  logic                  output_bank_seen;           // bank of the read one cycle back

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                      decoder_owns;
    logic                      rd_en;
    logic [PST_ADDR_WIDTH-1:0] rd_addr;
    logic                      wr_en;
    logic [PST_ADDR_WIDTH-1:0] wr_addr;
    logic [BANK_WIDTH-1:0]     wr_data;

    assign decoder_owns = decoding && decoding_bank == 1'(b);

    always_comb begin
      if (decoder_owns) begin
        rd_en   = decoder_rd_en;
        rd_addr = decoder_rd_addr;
        wr_en   = decoder_wr_en;
        wr_addr = decoder_wr_addr;
        wr_data = BANK_WIDTH'(decoder_wr_data);
      end else begin
        rd_en   = output_rd_en && output_rd_bank == 1'(b);
        rd_addr = output_rd_addr;
        wr_en   = load_wr_en && load_wr_bank == 1'(b);
        wr_addr = load_wr_addr;
        wr_data = BANK_WIDTH'(load_wr_data);
      end
    end

    for (genvar i = 0; i < PST_MACROS; i++) begin : g_slice
      ldpc_ram_2p_128x64 u_ram (
        .clk      (clk),
        .clock_on (reset || flush),
        .scan_en  (scan_en),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data[b][MACRO_WIDTH*i +: MACRO_WIDTH]),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data[MACRO_WIDTH*i +: MACRO_WIDTH])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_bank_seen <= 1'b0;
    end else if (output_rd_en) begin
      output_bank_seen <= output_rd_bank;
    end
  end

  assign decoder_rd_data = decoding_bank ? rd_data[1][LANE_BUS_WIDTH-1:0] : rd_data[0][LANE_BUS_WIDTH-1:0];
  assign output_rd_data  = output_bank_seen ? rd_data[1][LANE_BUS_WIDTH-1:0] : rd_data[0][LANE_BUS_WIDTH-1:0];

endmodule
