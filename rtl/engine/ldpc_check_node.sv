// One check-node processor: previous message, running minimum, new message and posterior.
module ldpc_check_node
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 record_clk,        // gated: a record is loaded
  input  logic                 signs_clk,         // gated: edge signs are loaded
  input  logic                 update_clk,        // gated: an edge updates the running minimum
  input  logic                 final_clk,         // gated: the last edge of a sub-layer

  // stored record and edge signs, raw from the record store (c2)
  input  logic [27:0]          stored,

  // previous check message (c3)
  input  logic [4:0]           old_index,
  input  logic                 old_zero,          // first iteration

  // variable message (c4)
  input  logic [MSG_WIDTH-1:0] posterior,
  output logic [MSG_WIDTH-1:0] message,           // c5
  output logic                 decision,          // hard decision of the posterior as read, c5

  // running update (c5)
  input  logic                 update_valid,
  input  logic [4:0]           update_index,
  input  logic [23:0]          update_select,     // one-hot edge position
  output logic                 parity,            // parity of the sub-layer so far, this edge included

  // record write data (c6 and c7)
  input  logic                 write_second,
  output logic [27:0]          record_word,

  // distribution (d2)
  input  logic [MSG_WIDTH-1:0] fifo_message,
  input  logic [4:0]           new_index,
  output logic [MSG_WIDTH-1:0] posterior_new      // d4
);

  localparam logic signed [MSG_WIDTH:0] LIMIT = (MSG_WIDTH+1)'(63);

  function automatic logic [4:0] reduce(input logic [4:0] magnitude);
    reduce = (magnitude == 5'd0) ? 5'd0 : magnitude - 5'd1;
  endfunction

  // record fields: {sign product, index, min2, min1}
  function automatic logic signed [5:0] check_message(
    input logic [15:0] record,
    input logic [4:0]  edge_index,
    input logic        edge_sign
  );
    logic [4:0] magnitude;
    logic [4:0] reduced;
    logic       negative;
    magnitude = (edge_index == record[14:10]) ? record[9:5] : record[4:0];
    reduced   = reduce(magnitude);
    negative  = record[15] ^ edge_sign;
    check_message = negative ? -$signed({1'b0, reduced}) : $signed({1'b0, reduced});
  endfunction

  function automatic logic [MSG_WIDTH-1:0] saturate(input logic signed [MSG_WIDTH:0] value);
    if (value > LIMIT) begin
      saturate = MSG_WIDTH'(63);
    end else if (value < -LIMIT) begin
      saturate = MSG_WIDTH'(-63);
    end else begin
      saturate = value[MSG_WIDTH-1:0];
    end
  endfunction

  logic [15:0]                old_record;
  logic [11:0]                old_signs;
  logic                       old_sign;
  logic [3:0]                 old_group;
  logic signed [5:0]          old_message;
  logic signed [5:0]          old_message_next;
  logic signed [MSG_WIDTH:0]  difference;
  logic                       held;               // posterior at +-63, passed unchanged
  logic [MSG_WIDTH:0]         difference_abs;
  logic [4:0]                 magnitude_next;
  logic [4:0]                 magnitude;
  logic [4:0]                 min1;
  logic [4:0]                 min2;
  logic [4:0]                 min_index;
  logic                       sign_product;
  logic [4:0]                 min1_next;
  logic [4:0]                 min2_next;
  logic [4:0]                 min_index_next;
  logic                       sign_product_next;
  logic                       parity_held;
  logic [11:0]                signs_low;          // edges 0 to 11
  logic [11:0]                signs_high;         // edges 12 to 23
  logic [4:0]                 min1_reduced_next;
  logic [4:0]                 min2_reduced_next;
  logic [4:0]                 final_min1;          // offset already taken off
  logic [4:0]                 final_min2;
  logic [4:0]                 final_index;
  logic                       final_sign_product;
  logic signed [5:0]          new_message_next;
  logic signed [5:0]          new_message;
  logic [MSG_WIDTH-1:0]       delayed_message;
  logic signed [MSG_WIDTH:0]  sum;

  // STORED RECORD
  always_ff @(posedge record_clk) begin
    old_record <= stored[15:0];
  end

  always_ff @(posedge signs_clk) begin
    old_signs <= stored[27:16];
  end

  // PREVIOUS MESSAGE
  always_comb begin
    old_group = (old_index >= 5'd12) ? 4'(old_index - 5'd12) : old_index[3:0];
    old_sign  = old_signs[old_group];
    old_message_next = old_zero ? 6'sd0 : check_message(old_record, old_index, old_sign);
  end

  always_ff @(posedge clk) begin
    old_message <= old_message_next;
  end

  // VARIABLE MESSAGE
  assign difference = $signed({posterior[MSG_WIDTH-1], posterior}) - $signed({{2{old_message[5]}}, old_message});

  // A saturated posterior no longer holds the old message, so it is passed on without the
  // subtraction. Taking the message off again would pull a decided bit towards zero.
  assign held = (posterior == MSG_WIDTH'(63)) || (posterior == MSG_WIDTH'(-63));

  // The magnitude for the running minimum is taken here to keep the c5 update short. The
  // saturation at 63 never changes a magnitude clamped to 31.
  assign difference_abs = difference[MSG_WIDTH] ? (MSG_WIDTH+1)'(-difference) : difference;
  assign magnitude_next = (held || difference_abs > (MSG_WIDTH+1)'(31)) ? 5'd31 : difference_abs[4:0];

  always_ff @(posedge clk) begin
    message   <= held ? posterior : saturate(difference);
    magnitude <= magnitude_next;
    decision  <= posterior[MSG_WIDTH-1];
  end

  // RUNNING MINIMUM
  always_comb begin
    if (update_index == 5'd0) begin
      min1_next         = magnitude;
      min2_next         = 5'd31;
      min_index_next    = 5'd0;
      sign_product_next = message[MSG_WIDTH-1];
      parity            = decision;
    end else begin
      sign_product_next = sign_product ^ message[MSG_WIDTH-1];
      parity            = parity_held ^ decision;
      if (magnitude < min1) begin
        min1_next      = magnitude;
        min2_next      = min1;
        min_index_next = update_index;
      end else if (magnitude < min2) begin
        min1_next      = min1;
        min2_next      = magnitude;
        min_index_next = min_index;
      end else begin
        min1_next      = min1;
        min2_next      = min2;
        min_index_next = min_index;
      end
    end
  end

  always_ff @(posedge update_clk) begin
    min1         <= min1_next;
    min2         <= min2_next;
    min_index    <= min_index_next;
    sign_product <= sign_product_next;
    parity_held  <= parity;
  end

  // EDGE SIGNS
  always_ff @(posedge clk) begin
    for (int position = 0; position < 12; position++) begin
      if (update_valid && update_select[position]) begin
        signs_low[position] <= message[MSG_WIDTH-1];
      end
      if (update_valid && update_select[position + 12]) begin
        signs_high[position] <= message[MSG_WIDTH-1];
      end
    end
  end

  // The record is written from the running registers in the cycle after the last edge, before the
  // next sub-layer's first edge overwrites them.
  assign record_word = {write_second ? signs_high : signs_low, sign_product, min_index, min2, min1};

  // FINISHED RECORD
  // The distribution copy holds the minimums less the offset. They are selected from values
  // reduced in parallel with the comparisons, which keeps the offset out of the d2 stage.
  always_comb begin
    if (update_index == 5'd0) begin
      min1_reduced_next = reduce(magnitude);
      min2_reduced_next = reduce(5'd31);
    end else if (magnitude < min1) begin
      min1_reduced_next = reduce(magnitude);
      min2_reduced_next = reduce(min1);
    end else if (magnitude < min2) begin
      min1_reduced_next = reduce(min1);
      min2_reduced_next = reduce(magnitude);
    end else begin
      min1_reduced_next = reduce(min1);
      min2_reduced_next = reduce(min2);
    end
  end

  always_ff @(posedge final_clk) begin
    final_min1         <= min1_reduced_next;
    final_min2         <= min2_reduced_next;
    final_index        <= min_index_next;
    final_sign_product <= sign_product_next;
  end

  // NEW MESSAGE
  always_comb begin
    logic [4:0] reduced;
    logic       negative;
    reduced     = (new_index == final_index) ? final_min2 : final_min1;
    negative    = final_sign_product ^ fifo_message[MSG_WIDTH-1];
    new_message_next = negative ? -$signed({1'b0, reduced}) : $signed({1'b0, reduced});
  end

  always_ff @(posedge clk) begin
    new_message     <= new_message_next;
    delayed_message <= fifo_message;
  end

  // NEW POSTERIOR
  assign sum = $signed({delayed_message[MSG_WIDTH-1], delayed_message}) + $signed({{2{new_message[5]}}, new_message});

  always_ff @(posedge clk) begin
    posterior_new <= saturate(sum);
  end

endmodule
