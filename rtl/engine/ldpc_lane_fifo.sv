// Eight-entry asynchronous FIFO from lane_clk into core_clk, reset as a whole.
module ldpc_lane_fifo
  import ldpc_pkg::*;
(
  // LANE SIDE
  input  logic                        lane_clk,
  input  logic                        lane_reset,
  input  logic [LANE_ENTRY_WIDTH-1:0] write_entry,

  // CORE SIDE
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        lane_drop,      // rst_lane_n synchronized into core_clk
  input  logic                        flush,
  output logic                        read_valid,
  output logic [LANE_ENTRY_WIDTH-1:0] read_entry,
  input  logic                        read_ready
);

  localparam int DEPTH         = 8;
  localparam int POINTER_WIDTH = 4;                    // one wrap bit above the index

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] value;
    value[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    to_binary = value;
  endfunction

  logic [LANE_ENTRY_WIDTH-1:0] mem [DEPTH];           // no reset, read only behind the write pointer
  logic                        write_hold;             // core side asks the write side to stay in reset
  logic                        write_ack;              // write side is in reset
  logic [POINTER_WIDTH-1:0]    write_gray;
  logic [POINTER_WIDTH-1:0]    read_gray;

  // WRITE SIDE
  logic                     hold_seen;
  logic                     write_reset;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] write_bin;
  logic [POINTER_WIDTH-1:0] write_bin_next;
  logic                     full;

  // The hold flag keeps no reset here, so a lane reset alone releases the write side on its own timing.
  ldpc_sync u_hold_sync (
    .clk      (lane_clk),
    .reset    (1'b0),
    .async_in (write_hold),
    .sync_out (hold_seen)
  );

  assign write_reset = lane_reset || hold_seen;

  always_ff @(posedge lane_clk) begin
    write_ack <= write_reset;
  end

  ldpc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk      (lane_clk),
    .reset    (write_reset),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  assign full           = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_seen[POINTER_WIDTH-3:0]};
  assign write_bin_next = write_bin + POINTER_WIDTH'(1);

  always_ff @(posedge lane_clk) begin
    if (write_reset) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (!full) begin
      write_bin  <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!write_reset && !full) begin
      mem[write_bin[POINTER_WIDTH-2:0]] <= write_entry;
    end
  end

  // RESET HANDSHAKE
  // The read side leaves reset only after it has seen the write side enter reset and leave it
  // again, so that the pointers restart together. A lane reset is waited out the same way.
  typedef enum logic [1:0] {
    RUN,
    WAIT_ACK,
    HOLD,
    RELEASE
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   ack_seen;
  logic   read_reset;

  ldpc_sync u_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (write_ack),
    .sync_out (ack_seen)
  );

  always_comb begin
    phase_next = phase;
    case (phase)
      RUN: begin
        if (lane_drop) begin
          phase_next = WAIT_ACK;
        end
      end
      WAIT_ACK, HOLD: begin
        if (ack_seen && !lane_drop) begin
          phase_next = RELEASE;
        end
      end
      default: begin
        if (lane_drop) begin
          phase_next = WAIT_ACK;
        end else if (!ack_seen) begin
          phase_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase      <= HOLD;
      write_hold <= 1'b1;
    end else begin
      phase      <= phase_next;
      write_hold <= phase_next == HOLD;
    end
  end

  assign read_reset = reset || lane_drop || phase != RUN;

  // READ SIDE
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic [POINTER_WIDTH-1:0] write_bin_seen;
  logic [POINTER_WIDTH-1:0] read_bin;
  logic [POINTER_WIDTH-1:0] read_bin_next;
  logic [POINTER_WIDTH-1:0] discard;                 // entries older than the last flush
  logic                     empty;
  logic                     pop;

  ldpc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  assign write_bin_seen = to_binary(write_gray_seen);
  assign empty          = read_gray == write_gray_seen;
  assign pop            = !empty && !read_reset && (discard != '0 || read_ready);
  assign read_bin_next  = read_bin + POINTER_WIDTH'(pop);
  assign read_valid     = !empty && !read_reset && discard == '0;
  assign read_entry     = mem[read_bin[POINTER_WIDTH-2:0]];

  always_ff @(posedge clk) begin
    if (read_reset) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  always_ff @(posedge clk) begin
    if (read_reset) begin
      discard <= '0;
    end else if (flush) begin
      discard <= write_bin_seen - read_bin_next;
    end else if (discard != '0 && pop) begin
      discard <= discard - POINTER_WIDTH'(1);
    end
  end

endmodule
