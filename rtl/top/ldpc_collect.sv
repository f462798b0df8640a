// Reorder buffer write side: skid buffers, slots and the two macro write ports.
module ldpc_collect (
  input  logic              clk,            // data path clock
  input  logic              root_clk,       // ungated, for the register gates
  input  logic              scan_en,
  input  logic              reset,
  input  logic              arm,
  input  logic              flush,
  input  logic              accepting,
  input  logic [3:0][12:0]  quota,
  output logic              pending,        // a beat, a skid entry or a filled slot needs the clock

  // ENGINE RECORDS
  input  logic [3:0][63:0]  dec_data,
  input  logic [3:0]        dec_valid,
  input  logic [3:0]        dec_last,
  input  logic [3:0][5:0]   dec_status,
  output logic [3:0]        dec_ready,

  // MACRO WRITE PORTS
  output logic [1:0]        ram_wr_en,
  output logic [1:0][6:0]   ram_wr_addr,
  output logic [1:0][63:0]  ram_wr_data,

  // SLOTS SEEN BY THE DRAIN
  input  logic              release_slot,
  input  logic [1:0]        release_engine,
  output logic [3:0]        head_full,
  output logic [3:0][5:0]   head_status,
  output logic [3:0]        head_slot,

  // CODEWORD COUNTERS
  output logic [13:0]       cw_ok,
  output logic [13:0]       cw_failed,
  output logic [13:0]       cw_dropped
);

  // Four entries cover the two beats still in flight after dec_ready falls, the beat that
  // arrives while it is decided and one beat of write latency, so an engine runs at full rate.
  localparam int SKID_DEPTH = 4;

  // SKID BUFFERS
  logic [63:0]                      skid_data [4][SKID_DEPTH];
  logic                             skid_last [4][SKID_DEPTH];
  logic [5:0]                       skid_status [4][SKID_DEPTH];
  logic [3:0][1:0]                  write_pointer;
  logic [3:0][1:0]                  read_pointer;
  logic [3:0][2:0]                  fill;
  logic [3:0]                       ready_previous;   // dec_ready one cycle earlier
  logic [3:0][12:0]                 records_taken;

  logic [3:0]                       push;
  logic [3:0]                       pop;
  logic [3:0][63:0]                 head_data;
  logic [3:0]                       head_last;
  logic [3:0][5:0]                  head_record_status;
  logic [3:0][2:0]                  fill_next;

  // SLOTS
  logic [3:0][1:0]                  slot_full;
  logic [3:0][1:0][5:0]             slot_status;
  logic [3:0]                       write_slot;
  logic [3:0]                       read_slot;
  logic [3:0][4:0]                  beat_index;

  // MACRO ARBITRATION
  logic [3:0]                       request;
  logic [1:0]                       last_grant_low;   // the even engine won the last conflict

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push[k] = dec_valid[k] & ~flush & accepting & (records_taken[k] < quota[k]);
      head_data[k] = skid_data[k][read_pointer[k]];
      head_last[k] = skid_last[k][read_pointer[k]];
      head_record_status[k] = skid_status[k][read_pointer[k]];
      request[k] = (fill[k] != 3'd0) & ~slot_full[k][write_slot[k]] & accepting & ~reset;
      head_full[k] = slot_full[k][read_slot[k]];
      head_status[k] = slot_status[k][read_slot[k]];
      head_slot[k] = read_slot[k];
    end

    for (int m = 0; m < 2; m++) begin
      pop[2*m] = request[2*m] & (~request[2*m+1] | ~last_grant_low[m]);
      pop[2*m+1] = request[2*m+1] & (~request[2*m] | last_grant_low[m]);
      ram_wr_en[m] = pop[2*m] | pop[2*m+1];
      if (pop[2*m+1]) begin
        ram_wr_addr[m] = {1'b1, write_slot[2*m+1], beat_index[2*m+1]};
        ram_wr_data[m] = head_data[2*m+1];
      end else begin
        ram_wr_addr[m] = {1'b0, write_slot[2*m], beat_index[2*m]};
        ram_wr_data[m] = head_data[2*m];
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (~accepting) begin
        fill_next[k] = 3'd0;
      end else begin
        fill_next[k] = fill[k] + 3'(push[k]) - 3'(pop[k]);
      end
    end
  end

  // READY
  // A beat can arrive two cycles after dec_ready, so the beats already allowed by this
  // cycle's and the last cycle's dec_ready are counted against the free entries.
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_ready <= 4'b0;
      ready_previous <= 4'b0;
    end else begin
      ready_previous <= dec_ready;
      for (int k = 0; k < 4; k++) begin
        dec_ready[k] <= (4'(fill_next[k]) + 4'(dec_ready[k]) + 4'(ready_previous[k])) <= 4'(SKID_DEPTH - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | arm) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        fill[k] <= fill_next[k];
        if (~accepting) begin
          write_pointer[k] <= 2'd0;
          read_pointer[k] <= 2'd0;
        end else begin
          if (push[k]) begin
            write_pointer[k] <= write_pointer[k] + 2'd1;
          end
          if (pop[k]) begin
            read_pointer[k] <= read_pointer[k] + 2'd1;
          end
        end
      end
    end
  end

  // A beat that is not pushed (past the quota) lands in the free entry at the write pointer,
  // which nothing reads. dec_ready leaves room for every beat, pushed or not.
  for (genvar k = 0; k < 4; k++) begin : g_skid
    for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry_data;
      logic        entry_last;
      logic [5:0]  entry_status;

      ldpc_clock_gate u_gate (
        .clk         (root_clk),
        .enable      ((dec_valid[k] & accepting & (write_pointer[k] == 2'(e))) | reset | flush),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= dec_data[k];
        entry_last <= dec_last[k];
        entry_status <= dec_status[k];
      end

      assign skid_data[k][e] = entry_data;
      assign skid_last[k][e] = entry_last;
      assign skid_status[k][e] = entry_status;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (~reset) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(push[k] && fill[k] == 3'(SKID_DEPTH)))
          else $error("collect: engine %0d beat arrived with its skid buffer full", k);
        assert (!(pop[k] && !head_last[k] && beat_index[k] == 5'd31))
          else $error("collect: engine %0d record longer than a slot", k);
      end
    end
  end
`endif

  // SLOT STATE AND RECORD QUOTAS
  always_ff @(posedge clk) begin
    if (reset | arm) begin
      slot_full <= '0;
      write_slot <= '0;
      read_slot <= '0;
      beat_index <= '0;
      records_taken <= '0;
      last_grant_low <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (push[k] & dec_last[k]) begin
          records_taken[k] <= records_taken[k] + 13'd1;
        end
        if (pop[k]) begin
          if (head_last[k]) begin
            beat_index[k] <= 5'd0;
            write_slot[k] <= ~write_slot[k];
          end else begin
            beat_index[k] <= beat_index[k] + 5'd1;
          end
        end
        if (release_slot & (release_engine == 2'(k))) begin
          read_slot[k] <= ~read_slot[k];
        end
        for (int s = 0; s < 2; s++) begin
          if (~accepting) begin
            slot_full[k][s] <= 1'b0;
          end else if (pop[k] & head_last[k] & (write_slot[k] == s[0])) begin
            slot_full[k][s] <= 1'b1;
          end else if (release_slot & (release_engine == 2'(k)) & (read_slot[k] == s[0])) begin
            slot_full[k][s] <= 1'b0;
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (request[2*m] & request[2*m+1]) begin
          last_grant_low[m] <= pop[2*m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pop[k] & head_last[k]) begin
        slot_status[k][write_slot[k]] <= head_record_status[k];
      end
    end
  end

  // CODEWORD COUNTERS
  // A codeword counts when its last beat is written into the reorder buffer. The counters are
  // read over AXI4-Lite, so they sit outside the data path gate.
  logic [3:0] record_dropped;
  logic [3:0] record_failed;
  logic [3:0] record_ok;
  logic [2:0] dropped_sum;
  logic [2:0] failed_sum;
  logic [2:0] ok_sum;

  always_comb begin
    dropped_sum = 3'd0;
    failed_sum = 3'd0;
    ok_sum = 3'd0;
    for (int k = 0; k < 4; k++) begin
      record_dropped[k] = pop[k] & head_last[k] & (head_record_status[k][4] | head_record_status[k][5]);
      record_failed[k] = pop[k] & head_last[k] & ~record_dropped[k] & head_record_status[k][3];
      record_ok[k] = pop[k] & head_last[k] & ~record_dropped[k] & ~head_record_status[k][3];
      dropped_sum = dropped_sum + 3'(record_dropped[k]);
      failed_sum = failed_sum + 3'(record_failed[k]);
      ok_sum = ok_sum + 3'(record_ok[k]);
    end
  end

  logic counter_clk;

  ldpc_clock_gate u_counter_gate (
    .clk         (root_clk),
    .enable      ((accepting & (|fill)) | reset | flush),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset | arm) begin
      cw_ok <= 14'd0;
      cw_failed <= 14'd0;
      cw_dropped <= 14'd0;
    end else begin
      cw_ok <= cw_ok + 14'(ok_sum);
      cw_failed <= cw_failed + 14'(failed_sum);
      cw_dropped <= cw_dropped + 14'(dropped_sum);
    end
  end

  // CLOCK DEMAND
  // dec_ready settles at all ones two cycles after the skid buffers empty.
  assign pending = (accepting & (|dec_valid)) | (|fill) | (|slot_full) |
                   ~(&{dec_ready, ready_previous});

endmodule
