`timescale 1ns/1ps

// Edges of one clock, counted to the end of the run.
module gate_edge_counter #(parameter string NAME = "") (input wire clk);

  longint edges = 0;

  always @(posedge clk) edges++;

  final $display("GATE EDGES %s: %0d", NAME, edges);

endmodule

// Duty of the clock gates in a top bench run: edges passed by each gate against core_clk edges.
module gate_duty_probe;

  gate_edge_counter #(.NAME("core_clk")) u_core (.clk(ldpc_top_tb.dut.clk_core));

  gate_edge_counter #(.NAME("top data path")) u_gate0 (.clk(ldpc_top_tb.dut.u_data_gate.gated_clk));
  gate_edge_counter #(.NAME("top stream")) u_gate1 (.clk(ldpc_top_tb.dut.u_stream_gate.gated_clk));
  gate_edge_counter #(.NAME("top record RAM")) u_gate2 (.clk(ldpc_top_tb.dut.u_records.u_gate.gated_clk));
  gate_edge_counter #(.NAME("top reorder 0 read port")) u_gate3 (.clk(ldpc_top_tb.dut.u_reorder0.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("top reorder 0 write port")) u_gate4 (.clk(ldpc_top_tb.dut.u_reorder0.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("top skid entry 0 of engine 0")) u_gate5 (.clk(ldpc_top_tb.dut.u_collect.g_skid[0].g_entry[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("top collect counters")) u_gate6 (.clk(ldpc_top_tb.dut.u_collect.u_counter_gate.gated_clk));
  gate_edge_counter #(.NAME("top drain read stage")) u_gate7 (.clk(ldpc_top_tb.dut.u_drain.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("top drain raw stage")) u_gate8 (.clk(ldpc_top_tb.dut.u_drain.u_raw_gate.gated_clk));
  gate_edge_counter #(.NAME("top drain output stage")) u_gate9 (.clk(ldpc_top_tb.dut.u_drain.u_out_gate.gated_clk));
  gate_edge_counter #(.NAME("top gearbox word")) u_gate10 (.clk(ldpc_top_tb.dut.u_gearbox.u_word_gate.gated_clk));
  gate_edge_counter #(.NAME("top descrambler plain word")) u_gate11 (.clk(ldpc_top_tb.dut.u_descrambler.u_plain_gate.gated_clk));
  gate_edge_counter #(.NAME("top descrambler output")) u_gate12 (.clk(ldpc_top_tb.dut.u_descrambler.u_output_gate.gated_clk));
  gate_edge_counter #(.NAME("top parser check")) u_gate13 (.clk(ldpc_top_tb.dut.u_parser.u_check_gate.gated_clk));
  gate_edge_counter #(.NAME("top parser word")) u_gate14 (.clk(ldpc_top_tb.dut.u_parser.u_word_gate.gated_clk));
  gate_edge_counter #(.NAME("top parser record window")) u_gate16 (.clk(ldpc_top_tb.dut.u_parser.u_window_gate.gated_clk));
  gate_edge_counter #(.NAME("top parser answer")) u_gate17 (.clk(ldpc_top_tb.dut.u_parser.u_answer_gate.gated_clk));
  gate_edge_counter #(.NAME("top axis held word")) u_gate18 (.clk(ldpc_top_tb.dut.u_axis.u_held_gate.gated_clk));
  gate_edge_counter #(.NAME("top axis queue entry 1")) u_gate19 (.clk(ldpc_top_tb.dut.u_axis.g_entry[1].u_gate.gated_clk));
  gate_edge_counter #(.NAME("top sequencer copy")) u_gate20 (.clk(ldpc_top_tb.dut.u_sequencer.u_copy_gate.gated_clk));
  gate_edge_counter #(.NAME("top sequencer divider")) u_gate21 (.clk(ldpc_top_tb.dut.u_sequencer.u_divide_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 decoder shared control")) u_gate22 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.u_pipeline_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 decoder row 0")) u_gate23 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.g_row[0].u_row_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 row 0 records")) u_gate24 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.g_row[0].u_record_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 row 0 signs")) u_gate25 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.g_row[0].u_signs_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 row 0 running minimum")) u_gate26 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.g_row[0].u_update_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 row 0 final minimum")) u_gate27 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.g_row[0].u_final_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 decision FIFO entry 0")) u_gate28 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.u_decision_fifo.g_entry[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 loader")) u_gate29 (.clk(ldpc_top_tb.dut.u_engine0.u_loader.u_loader_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 loader write-out")) u_gate30 (.clk(ldpc_top_tb.dut.u_engine0.u_loader.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 output unit")) u_gate31 (.clk(ldpc_top_tb.dut.u_engine0.u_output.u_output_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 output gather")) u_gate32 (.clk(ldpc_top_tb.dut.u_engine0.u_output.u_gather_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 output column")) u_gate33 (.clk(ldpc_top_tb.dut.u_engine0.u_output.u_column_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 output packing")) u_gate34 (.clk(ldpc_top_tb.dut.u_engine0.u_output.u_packing_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 output beat entry 0")) u_gate35 (.clk(ldpc_top_tb.dut.u_engine0.u_output.g_beat[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 bank 0 read port")) u_gate36 (.clk(ldpc_top_tb.dut.u_engine0.u_banks.g_bank[0].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 bank 0 write port")) u_gate37 (.clk(ldpc_top_tb.dut.u_engine0.u_banks.g_bank[0].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 bank 1 read port")) u_gate38 (.clk(ldpc_top_tb.dut.u_engine0.u_banks.g_bank[1].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 bank 1 write port")) u_gate39 (.clk(ldpc_top_tb.dut.u_engine0.u_banks.g_bank[1].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 check record RAM")) u_gate40 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.u_check_store.g_macro[0].u_ram.u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 message FIFO read port")) u_gate41 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.u_message_fifo.g_macro[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 0 message FIFO write port")) u_gate42 (.clk(ldpc_top_tb.dut.u_engine0.u_decoder.u_message_fifo.g_macro[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 decoder shared control")) u_gate43 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.u_pipeline_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 decoder row 0")) u_gate44 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.g_row[0].u_row_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 row 0 records")) u_gate45 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.g_row[0].u_record_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 row 0 signs")) u_gate46 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.g_row[0].u_signs_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 row 0 running minimum")) u_gate47 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.g_row[0].u_update_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 row 0 final minimum")) u_gate48 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.g_row[0].u_final_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 decision FIFO entry 0")) u_gate49 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.u_decision_fifo.g_entry[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 loader")) u_gate50 (.clk(ldpc_top_tb.dut.u_engine1.u_loader.u_loader_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 loader write-out")) u_gate51 (.clk(ldpc_top_tb.dut.u_engine1.u_loader.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 output unit")) u_gate52 (.clk(ldpc_top_tb.dut.u_engine1.u_output.u_output_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 output gather")) u_gate53 (.clk(ldpc_top_tb.dut.u_engine1.u_output.u_gather_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 output column")) u_gate54 (.clk(ldpc_top_tb.dut.u_engine1.u_output.u_column_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 output packing")) u_gate55 (.clk(ldpc_top_tb.dut.u_engine1.u_output.u_packing_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 output beat entry 0")) u_gate56 (.clk(ldpc_top_tb.dut.u_engine1.u_output.g_beat[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 bank 0 read port")) u_gate57 (.clk(ldpc_top_tb.dut.u_engine1.u_banks.g_bank[0].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 bank 0 write port")) u_gate58 (.clk(ldpc_top_tb.dut.u_engine1.u_banks.g_bank[0].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 bank 1 read port")) u_gate59 (.clk(ldpc_top_tb.dut.u_engine1.u_banks.g_bank[1].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 bank 1 write port")) u_gate60 (.clk(ldpc_top_tb.dut.u_engine1.u_banks.g_bank[1].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 check record RAM")) u_gate61 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.u_check_store.g_macro[0].u_ram.u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 message FIFO read port")) u_gate62 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.u_message_fifo.g_macro[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 1 message FIFO write port")) u_gate63 (.clk(ldpc_top_tb.dut.u_engine1.u_decoder.u_message_fifo.g_macro[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 decoder shared control")) u_gate64 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.u_pipeline_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 decoder row 0")) u_gate65 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.g_row[0].u_row_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 row 0 records")) u_gate66 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.g_row[0].u_record_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 row 0 signs")) u_gate67 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.g_row[0].u_signs_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 row 0 running minimum")) u_gate68 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.g_row[0].u_update_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 row 0 final minimum")) u_gate69 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.g_row[0].u_final_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 decision FIFO entry 0")) u_gate70 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.u_decision_fifo.g_entry[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 loader")) u_gate71 (.clk(ldpc_top_tb.dut.u_engine2.u_loader.u_loader_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 loader write-out")) u_gate72 (.clk(ldpc_top_tb.dut.u_engine2.u_loader.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 output unit")) u_gate73 (.clk(ldpc_top_tb.dut.u_engine2.u_output.u_output_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 output gather")) u_gate74 (.clk(ldpc_top_tb.dut.u_engine2.u_output.u_gather_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 output column")) u_gate75 (.clk(ldpc_top_tb.dut.u_engine2.u_output.u_column_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 output packing")) u_gate76 (.clk(ldpc_top_tb.dut.u_engine2.u_output.u_packing_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 output beat entry 0")) u_gate77 (.clk(ldpc_top_tb.dut.u_engine2.u_output.g_beat[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 bank 0 read port")) u_gate78 (.clk(ldpc_top_tb.dut.u_engine2.u_banks.g_bank[0].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 bank 0 write port")) u_gate79 (.clk(ldpc_top_tb.dut.u_engine2.u_banks.g_bank[0].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 bank 1 read port")) u_gate80 (.clk(ldpc_top_tb.dut.u_engine2.u_banks.g_bank[1].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 bank 1 write port")) u_gate81 (.clk(ldpc_top_tb.dut.u_engine2.u_banks.g_bank[1].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 check record RAM")) u_gate82 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.u_check_store.g_macro[0].u_ram.u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 message FIFO read port")) u_gate83 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.u_message_fifo.g_macro[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 2 message FIFO write port")) u_gate84 (.clk(ldpc_top_tb.dut.u_engine2.u_decoder.u_message_fifo.g_macro[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 decoder shared control")) u_gate85 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.u_pipeline_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 decoder row 0")) u_gate86 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.g_row[0].u_row_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 row 0 records")) u_gate87 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.g_row[0].u_record_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 row 0 signs")) u_gate88 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.g_row[0].u_signs_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 row 0 running minimum")) u_gate89 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.g_row[0].u_update_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 row 0 final minimum")) u_gate90 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.g_row[0].u_final_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 decision FIFO entry 0")) u_gate91 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.u_decision_fifo.g_entry[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 loader")) u_gate92 (.clk(ldpc_top_tb.dut.u_engine3.u_loader.u_loader_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 loader write-out")) u_gate93 (.clk(ldpc_top_tb.dut.u_engine3.u_loader.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 output unit")) u_gate94 (.clk(ldpc_top_tb.dut.u_engine3.u_output.u_output_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 output gather")) u_gate95 (.clk(ldpc_top_tb.dut.u_engine3.u_output.u_gather_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 output column")) u_gate96 (.clk(ldpc_top_tb.dut.u_engine3.u_output.u_column_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 output packing")) u_gate97 (.clk(ldpc_top_tb.dut.u_engine3.u_output.u_packing_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 output beat entry 0")) u_gate98 (.clk(ldpc_top_tb.dut.u_engine3.u_output.g_beat[0].u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 bank 0 read port")) u_gate99 (.clk(ldpc_top_tb.dut.u_engine3.u_banks.g_bank[0].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 bank 0 write port")) u_gate100 (.clk(ldpc_top_tb.dut.u_engine3.u_banks.g_bank[0].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 bank 1 read port")) u_gate101 (.clk(ldpc_top_tb.dut.u_engine3.u_banks.g_bank[1].g_slice[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 bank 1 write port")) u_gate102 (.clk(ldpc_top_tb.dut.u_engine3.u_banks.g_bank[1].g_slice[0].u_ram.u_write_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 check record RAM")) u_gate103 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.u_check_store.g_macro[0].u_ram.u_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 message FIFO read port")) u_gate104 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.u_message_fifo.g_macro[0].u_ram.u_read_gate.gated_clk));
  gate_edge_counter #(.NAME("engine 3 message FIFO write port")) u_gate105 (.clk(ldpc_top_tb.dut.u_engine3.u_decoder.u_message_fifo.g_macro[0].u_ram.u_write_gate.gated_clk));

endmodule
