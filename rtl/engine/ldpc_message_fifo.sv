// Variable messages from the check-node update to the distribution, in three two-port macros.
module ldpc_message_fifo
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      ram_clk,         // ungated, for the macros' own gates
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic [LANE_BUS_WIDTH-1:0] write_data,
  input  logic                      read,
  output logic [LANE_BUS_WIDTH-1:0] read_data     // registered, two cycles after read
);

  localparam int WORD_WIDTH = PST_MACROS * MACRO_WIDTH;

  logic [PST_ADDR_WIDTH-1:0] write_pointer;
  logic [PST_ADDR_WIDTH-1:0] read_pointer;
  logic [WORD_WIDTH-1:0]     macro_write_data;
  logic [WORD_WIDTH-1:0]     macro_read_data;

  // POINTERS
  // Occupancy never exceeds the longest row plus a few cycles, far below the 128 words.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + PST_ADDR_WIDTH'(1);
      end
      if (read) begin
        read_pointer <= read_pointer + PST_ADDR_WIDTH'(1);
      end
    end
  end

  // MACROS
  assign macro_write_data = {(WORD_WIDTH - LANE_BUS_WIDTH)'(0), write_data};

  for (genvar index = 0; index < PST_MACROS; index++) begin : g_macro
    ldpc_ram_2p_128x64 u_ram (
      .clk      (ram_clk),
      .clock_on (reset),
      .scan_en  (scan_en),
      .rd_en   (read),
      .rd_addr (read_pointer),
      .rd_data (macro_read_data[MACRO_WIDTH*index +: MACRO_WIDTH]),
      .wr_en   (write),
      .wr_addr (write_pointer),
      .wr_data (macro_write_data[MACRO_WIDTH*index +: MACRO_WIDTH])
    );
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_read_data[LANE_BUS_WIDTH-1:0];
  end

endmodule
