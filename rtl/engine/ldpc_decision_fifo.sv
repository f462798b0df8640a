// Hard decisions as read, word address and rotation of every edge in flight, in flops.
module ldpc_decision_fifo
  import ldpc_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                      clk,
  input  logic                      entry_clk,       // ungated: each entry has its own gate
  input  logic                      scan_en,
  input  logic                      reset,
  input  logic                      push,
  input  logic [HD_WIDTH-1:0]       push_decisions,
  input  logic [PST_ADDR_WIDTH-1:0] push_word,
  input  logic [4:0]                push_rotation,
  input  logic                      pop,
  output logic [HD_WIDTH-1:0]       head_decisions,
  output logic [PST_ADDR_WIDTH-1:0] head_word,
  output logic [4:0]                head_rotation
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = HD_WIDTH + PST_ADDR_WIDTH + 5;

  logic [ENTRY_WIDTH-1:0]   entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   gated_clk;
    logic [ENTRY_WIDTH-1:0] held;

    ldpc_clock_gate u_gate (
      .clk         (entry_clk),
      .enable      ((push && write_pointer == POINTER_WIDTH'(index)) || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= {push_decisions, push_word, push_rotation};
    end

    assign entries[index] = held;
  end

  assign {head_decisions, head_word, head_rotation} = entries[read_pointer];

endmodule
