// AXI4-Stream output: octet packing into 64-bit beats and a queue held against TREADY.
module ldpc_axis (
  input  logic        clk,            // stream clock
  input  logic        root_clk,       // ungated, for the port registers and the register gates
  input  logic        scan_en,
  input  logic        reset,
  input  logic        close_request,  // arm or lane reset: end an open packet with an error
  input  logic        aborted,

  // WORDS FROM THE PARSER
  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic [3:0]  in_keep,
  input  logic [3:0]  in_flags,
  input  logic        in_last,
  input  logic        in_error,
  output logic        run,            // every stage from the drain to here advances

  // AXI4-STREAM
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        busy,
  output logic        error_end,
  output logic        pending         // the stream clock is needed
);

  localparam int QUEUE_DEPTH = 3;

  // PACKER
  logic        packet_open;
  logic        close_pending;
  logic        held_valid;
  logic [31:0] held_word;
  logic [3:0]  held_flags;

  logic        push;
  logic [63:0] push_data;
  logic [7:0]  push_keep;
  logic        push_last;
  logic [1:0]  push_user;
  logic        accept_word;

  assign accept_word = run & in_valid & ~close_request & ~close_pending;

  always_comb begin
    push = 1'b0;
    push_data = {32'b0, held_word};
    push_keep = {4'b0, {4{held_valid}}};
    push_last = 1'b1;
    push_user = {1'b1, held_valid & (|held_flags)};
    if (run & close_pending) begin
      push = 1'b1;
    end else if (accept_word & held_valid) begin
      push = 1'b1;
      push_data = {in_word, held_word};
      push_keep = {in_keep, 4'hF};
      push_last = in_last;
      push_user = {in_error, |{in_flags, held_flags}};
    end else if (accept_word & in_last) begin
      push = 1'b1;
      push_data = {32'b0, in_word};
      push_keep = {4'b0, in_keep};
      push_last = 1'b1;
      push_user = {in_error, |in_flags};
    end
  end

  // A packet opens with its first octet. A close request keeps the held word for the
  // closing beat, which goes out when the queue has room.
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      close_pending <= 1'b0;
      held_valid <= 1'b0;
      error_end <= 1'b0;
    end else begin
      if (close_request) begin
        packet_open <= 1'b0;
        if (packet_open) begin
          close_pending <= 1'b1;
        end
      end
      if (run & close_pending) begin
        close_pending <= 1'b0;
        held_valid <= 1'b0;
        error_end <= 1'b1;
      end else if (accept_word) begin
        packet_open <= ~in_last;
        if (in_last) begin
          error_end <= in_error & ~aborted;
        end
        if (held_valid | in_last) begin
          held_valid <= 1'b0;
        end else begin
          held_valid <= 1'b1;
        end
      end
    end
  end

  // The held word goes into the beat that closes a packet at an ARM, so the flush stays out of
  // this enable.
  logic held_clk;

  ldpc_clock_gate u_held_gate (
    .clk         (root_clk),
    .enable      ((accept_word & ~held_valid & ~in_last) | reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= in_word;
    held_flags <= in_flags;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(run && close_pending && in_valid))
        else $error("axis: a word arrived while a packet was being closed");
    end
  end
`endif

  // QUEUE
  // The head entry is the port register. Both next states of the queue are formed without
  // TREADY, which only picks one of them. run is registered and lets the stages advance
  // only while the queue can take one more beat.
  localparam int ENTRY_WIDTH = 64 + 8 + 1 + 2;

  logic [ENTRY_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] queue_hold [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] queue_shift [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [1:0]             fill;
  logic                   pop;

  assign pop = m_axis_tvalid & m_axis_tready;
  assign push_entry = {push_data, push_keep, push_last, push_user};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_hold[i] = (push & (fill == 2'(i))) ? push_entry : queue[i];
      if (i == QUEUE_DEPTH - 1) begin
        queue_shift[i] = (push & (fill == 2'(QUEUE_DEPTH))) ? push_entry : queue[i];
      end else begin
        queue_shift[i] = (push & (fill == 2'(i + 1))) ? push_entry : queue[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 2'd0;
      run <= 1'b0;
    end else begin
      if (pop) begin
        fill <= fill + 2'(push) - 2'd1;
      end else begin
        fill <= fill + 2'(push);
      end
      run <= (3'(fill) + 3'(push)) <= 3'(QUEUE_DEPTH - 1);
    end
  end

  // PORT REGISTERS
  always_ff @(posedge root_clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= (fill != 2'd1) | push;
    end else begin
      m_axis_tvalid <= (fill != 2'd0) | push;
    end
  end

  always_ff @(posedge root_clk) begin
    if (reset) begin
      head[10:0] <= 11'd0;
    end else if (pop) begin
      head <= queue_shift[0];
    end else begin
      head <= queue_hold[0];
    end
  end

  assign queue[0] = head;

  // The entries behind the head load only on a push into them or a pop. A flush edge would
  // overwrite a beat waiting on TREADY, so the flush stays out of these enables.
  for (genvar i = 1; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    ldpc_clock_gate u_gate (
      .clk         (root_clk),
      .enable      (pop | (push & (fill == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pop ? queue_shift[i] : push_entry;
      if (reset) begin
        entry[10:0] <= 11'd0;
      end
    end

    assign queue[i] = entry;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!(push && !pop && fill == 2'(QUEUE_DEPTH)))
        else $error("axis: beat pushed into a full queue");
    end
  end
`endif

  assign m_axis_tdata = queue[0][74:11];
  assign m_axis_tkeep = queue[0][10:3];
  assign m_axis_tlast = queue[0][2];
  assign m_axis_tuser = queue[0][1:0];
  assign busy = packet_open | close_pending | (fill != 2'd0);

  // CLOCK DEMAND
  // A beat held against TREADY keeps the clock, so the closing beat is taken.
  assign pending = in_valid | close_request | close_pending | ~run | m_axis_tvalid;

endmodule
