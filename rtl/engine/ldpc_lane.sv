// Lane interface: DDR capture at the pins and the FIFO into core_clk.
module ldpc_lane
  import ldpc_pkg::*;
(
  input  logic                        lane_clk,
  input  logic                        lane_reset,
  input  logic [LANE_DATA_WIDTH-1:0]  lane_data,
  input  logic                        lane_mark,

  input  logic                        clk,
  input  logic                        reset,
  input  logic                        lane_drop,
  input  logic                        flush,
  output logic                        entry_valid,
  output logic [LANE_ENTRY_WIDTH-1:0] entry,
  input  logic                        entry_ready
);

  logic [LANE_ENTRY_WIDTH-1:0] captured;

  ldpc_lane_capture u_capture (
    .clk       (lane_clk),
    .reset     (lane_reset),
    .lane_data (lane_data),
    .lane_mark (lane_mark),
    .entry     (captured)
  );

  ldpc_lane_fifo u_fifo (
    .lane_clk        (lane_clk),
    .lane_reset      (lane_reset),
    .write_entry     (captured),
    .clk             (clk),
    .reset           (reset),
    .lane_drop       (lane_drop),
    .flush           (flush),
    .read_valid      (entry_valid),
    .read_entry      (entry),
    .read_ready      (entry_ready)
  );

endmodule
