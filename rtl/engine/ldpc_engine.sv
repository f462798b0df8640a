// LDPC decoder engine: lane interface, loader, posterior banks, decoder core and output unit.
module ldpc_engine
  import ldpc_pkg::*;
(
  // LANE
  input  logic                       lane_clk,
  input  logic                       rst_lane_n,
  input  logic [LANE_DATA_WIDTH-1:0] lane_data,
  input  logic                       lane_mark,

  // CORE
  input  logic                       core_clk,
  input  logic                       rst_core_n,
  input  logic                       ctl_arm,
  input  logic                       ctl_abort,
  input  logic [CODE_WIDTH-1:0]      ctl_code,
  input  logic [ITER_WIDTH-1:0]      ctl_max_iter,
  input  logic                       ctl_early_stop,
  output logic [BEAT_WIDTH-1:0]      dec_data,
  output logic                       dec_valid,
  output logic                       dec_last,
  output logic [STATUS_WIDTH-1:0]    dec_status,
  input  logic                       dec_ready,

  // TEST
  input  logic                       scan_en,        // clock gates' test enable, and the scan flops after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                 scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic lane_reset_n;
  logic lane_reset_core_n;
  logic reset;
  logic lane_reset;
  logic lane_reset_core;
  logic lane_drop;

  ldpc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_reset_n)
  );

  ldpc_reset_sync u_lane_reset_sync (
    .clk        (lane_clk),
    .rst_n      (rst_lane_n),
    .rst_sync_n (lane_reset_n)
  );

  // The lane reset is also taken into core_clk, where it empties the FIFO's read side and drops
  // the codeword being loaded. Its synchronizer asserts at once, and holds a short pulse for the
  // flag synchronizer behind it, which the read side and the loader take instead, so that all of
  // their registers see the drop in the same cycle.
  ldpc_reset_sync u_lane_reset_core_sync (
    .clk        (core_clk),
    .rst_n      (rst_lane_n),
    .rst_sync_n (lane_reset_core_n)
  );

  assign reset           = !core_reset_n;
  assign lane_reset      = !lane_reset_n;
  assign lane_reset_core = !lane_reset_core_n;

  ldpc_sync u_lane_drop_sync (
    .clk      (core_clk),
    .reset    (reset),
    .async_in (lane_reset_core),
    .sync_out (lane_drop)
  );

  // CONTROL
  logic                  flush;
  logic                  armed;
  logic [CODE_WIDTH-1:0] code;
  logic [ITER_WIDTH-1:0] max_iter;
  logic                  early_stop;
  logic [M_WIDTH-1:0]    column_words;
  logic [6:0]            info_words;

  ldpc_engine_control u_control (
    .clk            (core_clk),
    .reset          (reset),
    .ctl_arm        (ctl_arm),
    .ctl_abort      (ctl_abort),
    .ctl_code       (ctl_code),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_early_stop (ctl_early_stop),
    .flush          (flush),
    .armed          (armed),
    .code           (code),
    .max_iter       (max_iter),
    .early_stop     (early_stop),
    .column_words   (column_words),
    .info_words     (info_words)
  );

  // LANE INTERFACE
  logic                        entry_valid;
  logic [LANE_ENTRY_WIDTH-1:0] entry;
  logic                        entry_ready;

  ldpc_lane u_lane (
    .lane_clk        (lane_clk),
    .lane_reset      (lane_reset),
    .lane_data       (lane_data),
    .lane_mark       (lane_mark),
    .clk             (core_clk),
    .reset           (reset),
    .lane_drop       (lane_drop),
    .flush           (flush),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_ready     (entry_ready)
  );

  // LOADER
  logic [1:0]                bank_free;
  logic                      load_start;
  logic                      load_bank;
  logic                      load_done;
  logic                      load_abandon;
  logic                      record_push;
  logic [1:0]                record_kind;
  logic                      record_bank;
  logic                      load_wr_en;
  logic                      load_wr_bank;
  logic [PST_ADDR_WIDTH-1:0] load_wr_addr;
  logic [LANE_BUS_WIDTH-1:0] load_wr_data;

  ldpc_loader u_loader (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .flush        (flush),
    .armed        (armed),
    .lane_drop    (lane_drop),
    .column_words (column_words),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .entry_ready  (entry_ready),
    .bank_free    (bank_free),
    .load_start   (load_start),
    .load_bank    (load_bank),
    .load_done    (load_done),
    .load_abandon (load_abandon),
    .record_push  (record_push),
    .record_kind  (record_kind),
    .record_bank  (record_bank),
    .write_en     (load_wr_en),
    .write_bank   (load_wr_bank),
    .write_addr   (load_wr_addr),
    .write_data   (load_wr_data)
  );

  // BANK MANAGER
  logic                  decoder_busy;
  logic                  decoder_done;
  logic [ITER_WIDTH-1:0] decoder_iterations;
  logic                  decoder_fail;
  logic                  decoder_start;
  logic                  decoding;
  logic                  decoding_bank;
  logic                  output_release;
  logic                  output_bank;
  logic [1:0]            bank_decoded;
  logic [ITER_WIDTH-1:0] bank_iterations [2];
  logic [1:0]            bank_fail;

  ldpc_bank_manager u_bank_manager (
    .clk                (core_clk),
    .reset              (reset),
    .flush              (flush),
    .load_start         (load_start),
    .load_bank          (load_bank),
    .load_done          (load_done),
    .load_abandon       (load_abandon),
    .bank_free          (bank_free),
    .decoder_busy       (decoder_busy),
    .decoder_done       (decoder_done),
    .decoder_iterations (decoder_iterations),
    .decoder_fail       (decoder_fail),
    .decoder_start      (decoder_start),
    .decoding           (decoding),
    .decoding_bank      (decoding_bank),
    .output_release     (output_release),
    .output_bank        (output_bank),
    .bank_decoded       (bank_decoded),
    .bank_iterations    (bank_iterations),
    .bank_fail          (bank_fail)
  );

  // POSTERIOR BANKS
  logic                      pst_rd_en;
  logic [PST_ADDR_WIDTH-1:0] pst_rd_addr;
  logic [LANE_BUS_WIDTH-1:0] pst_rd_data;
  logic                      pst_wr_en;
  logic [PST_ADDR_WIDTH-1:0] pst_wr_addr;
  logic [LANE_BUS_WIDTH-1:0] pst_wr_data;
  logic                      output_rd_en;
  logic [PST_ADDR_WIDTH-1:0] output_rd_addr;
  logic [LANE_BUS_WIDTH-1:0] output_rd_data;

  ldpc_posterior_banks u_banks (
    .clk             (core_clk),
    .reset           (reset),
    .flush           (flush),
    .scan_en         (scan_en),
    .decoding        (decoding),
    .decoding_bank   (decoding_bank),
    .decoder_rd_en   (pst_rd_en),
    .decoder_rd_addr (pst_rd_addr),
    .decoder_rd_data (pst_rd_data),
    .decoder_wr_en   (pst_wr_en),
    .decoder_wr_addr (pst_wr_addr),
    .decoder_wr_data (pst_wr_data),
    .load_wr_en      (load_wr_en),
    .load_wr_bank    (load_wr_bank),
    .load_wr_addr    (load_wr_addr),
    .load_wr_data    (load_wr_data),
    .output_rd_en    (output_rd_en),
    .output_rd_bank  (output_bank),
    .output_rd_addr  (output_rd_addr),
    .output_rd_data  (output_rd_data)
  );

  // DECODER CORE
  ldpc_decoder u_decoder (
    .clk         (core_clk),
    .reset       (reset),
    .flush       (flush),
    .scan_en     (scan_en),
    .active      (decoding),
    .start       (decoder_start),
    .code        (code),
    .max_iter    (max_iter),
    .early_stop  (early_stop),
    .busy        (decoder_busy),
    .done        (decoder_done),
    .iterations  (decoder_iterations),
    .fail        (decoder_fail),
    .pst_rd_en   (pst_rd_en),
    .pst_rd_addr (pst_rd_addr),
    .pst_rd_data (pst_rd_data),
    .pst_wr_en   (pst_wr_en),
    .pst_wr_addr (pst_wr_addr),
    .pst_wr_data (pst_wr_data)
  );

  // RECORDS
  logic       head_valid;
  logic [1:0] head_kind;
  logic       head_bank;
  logic       head_pop;

  ldpc_record_queue u_records (
    .clk        (core_clk),
    .reset      (reset),
    .flush      (flush),
    .push       (record_push),
    .push_kind  (record_kind),
    .push_bank  (record_bank),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_bank  (head_bank),
    .pop        (head_pop)
  );

  // OUTPUT UNIT
  ldpc_output u_output (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .flush           (flush),
    .column_words    (column_words),
    .info_words      (info_words),
    .record_valid    (head_valid),
    .record_kind     (head_kind),
    .record_bank     (head_bank),
    .record_pop      (head_pop),
    .bank_decoded    (bank_decoded),
    .bank_iterations (bank_iterations),
    .bank_fail       (bank_fail),
    .release_bank    (output_release),
    .bank            (output_bank),
    .read_en         (output_rd_en),
    .read_addr       (output_rd_addr),
    .read_data       (output_rd_data),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_status      (dec_status)
  );

endmodule
