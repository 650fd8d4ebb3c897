// -----------------------------------------------------------------------------
// ibuf.sv
// Ingress buffer top, four ports to one pipeline
// -----------------------------------------------------------------------------
module ibuf
  import ibuf_pkg::*;
(
  // Core clock and reset, north edge
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // MAC receive, south edge, port 0
  input  logic                   rx_clk0,
  input  logic                   rx_rst_n0,
  input  logic [WORD_BITS-1:0]   rx0_data,
  input  logic                   rx0_valid,
  input  logic                   rx0_start,
  input  logic                   rx0_end,
  input  logic [WBYTE_BITS-1:0]  rx0_bytes,
  input  logic                   rx0_error,
  output logic [1:0]             rx0_fill,

  // MAC receive, port 1
  input  logic                   rx_clk1,
  input  logic                   rx_rst_n1,
  input  logic [WORD_BITS-1:0]   rx1_data,
  input  logic                   rx1_valid,
  input  logic                   rx1_start,
  input  logic                   rx1_end,
  input  logic [WBYTE_BITS-1:0]  rx1_bytes,
  input  logic                   rx1_error,
  output logic [1:0]             rx1_fill,

  // MAC receive, port 2
  input  logic                   rx_clk2,
  input  logic                   rx_rst_n2,
  input  logic [WORD_BITS-1:0]   rx2_data,
  input  logic                   rx2_valid,
  input  logic                   rx2_start,
  input  logic                   rx2_end,
  input  logic [WBYTE_BITS-1:0]  rx2_bytes,
  input  logic                   rx2_error,
  output logic [1:0]             rx2_fill,

  // MAC receive, port 3
  input  logic                   rx_clk3,
  input  logic                   rx_rst_n3,
  input  logic [WORD_BITS-1:0]   rx3_data,
  input  logic                   rx3_valid,
  input  logic                   rx3_start,
  input  logic                   rx3_end,
  input  logic [WBYTE_BITS-1:0]  rx3_bytes,
  input  logic                   rx3_error,
  output logic [1:0]             rx3_fill,

  // Pipeline output, north edge
  output logic                   out_valid,
  output logic [BEAT_BITS-1:0]   out_data,
  output logic [1:0]             out_port,
  output logic                   out_start,
  output logic                   out_end,
  output logic [BBYTE_BITS-1:0]  out_bytes,
  output logic                   out_error,
  output logic [SEQ_BITS-1:0]    out_seq,

  // APB, west edge
  input  logic                   pclk,
  input  logic                   preset_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan, west edge
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int STORE_BITS  = CTRL_BITS + BEAT_BITS;
  localparam int CONFIG_BITS = PORTS + 4 * PORTS * FREE_BITS;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic apb_reset_n;
  logic core_up;

  ibuf_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  // Both pclk resets are sampled by plain synchronizers, not cleared at the
  // fall, because the APB outputs must change only after pclk edges. Neither
  // has a reset of its own.
  ibuf_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (preset_n),
    .q     (apb_reset_n)
  );

  // Core reset as seen on pclk
  ibuf_sync u_core_seen_reset (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // ---------------------------------------------------------------------------
  // Port partitions
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 beat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]  beat_data;
  logic [PORTS-1:0]                 beat_start;
  logic [PORTS-1:0]                 beat_end;
  logic [PORTS-1:0][BBYTE_BITS-1:0] beat_bytes;
  logic [PORTS-1:0]                 beat_error;
  logic [PORTS-1:0][SEQ_BITS-1:0]   beat_seq;
  logic [PORTS-1:0][FREE_BITS-1:0]  region_free;
  logic [PORTS-1:0]                 cfg_enable;
  logic [PORTS-1:0][FREE_BITS-1:0]  cfg_admit_threshold;
  logic [PORTS-1:0][FREE_BITS-1:0]  cfg_fill_threshold1;
  logic [PORTS-1:0][FREE_BITS-1:0]  cfg_fill_threshold2;
  logic [PORTS-1:0][FREE_BITS-1:0]  cfg_fill_threshold3;
  logic                             config_load;
  logic [PORTS-1:0]                 config_enable;
  logic [PORTS-1:0][FREE_BITS-1:0]  config_admit_threshold;
  logic [PORTS-1:0][FREE_BITS-1:0]  config_fill_threshold1;
  logic [PORTS-1:0][FREE_BITS-1:0]  config_fill_threshold2;
  logic [PORTS-1:0][FREE_BITS-1:0]  config_fill_threshold3;
  logic [PORTS-1:0][COUNT_BITS-1:0] cnt_received;
  logic [PORTS-1:0][COUNT_BITS-1:0] cnt_admitted;
  logic [PORTS-1:0][COUNT_BITS-1:0] cnt_dropped;
  logic [PORTS-1:0][COUNT_BITS-1:0] cnt_runt;
  logic [PORTS-1:0][COUNT_BITS-1:0] cnt_truncated;

  // MAC buses into the partitions, held at zero between words
  logic [PORTS-1:0][WORD_BITS-1:0]  word_data;
  logic [PORTS-1:0]                 word_start;
  logic [PORTS-1:0]                 word_end;
  logic [PORTS-1:0][WBYTE_BITS-1:0] word_bytes;
  logic [PORTS-1:0]                 word_error;

  ibuf_rx_isolate u_rx_isolate0 (
    .rx_valid   (rx0_valid),
    .rx_data    (rx0_data),
    .rx_start   (rx0_start),
    .rx_end     (rx0_end),
    .rx_bytes   (rx0_bytes),
    .rx_error   (rx0_error),
    .word_data  (word_data[0]),
    .word_start (word_start[0]),
    .word_end   (word_end[0]),
    .word_bytes (word_bytes[0]),
    .word_error (word_error[0])
  );

  ibuf_port u_port0 (
    .rx_clk              (rx_clk0),
    .rx_rst_n            (rx_rst_n0),
    .rx_data             (word_data[0]),
    .rx_valid            (rx0_valid),
    .rx_start            (word_start[0]),
    .rx_end              (word_end[0]),
    .rx_bytes            (word_bytes[0]),
    .rx_error            (word_error[0]),
    .rx_fill             (rx0_fill),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_valid          (beat_valid[0]),
    .beat_data           (beat_data[0]),
    .beat_start          (beat_start[0]),
    .beat_end            (beat_end[0]),
    .beat_bytes          (beat_bytes[0]),
    .beat_error          (beat_error[0]),
    .beat_seq            (beat_seq[0]),
    .region_free         (region_free[0]),
    .cfg_enable          (cfg_enable[0]),
    .cfg_admit_threshold (cfg_admit_threshold[0]),
    .cfg_fill_threshold1 (cfg_fill_threshold1[0]),
    .cfg_fill_threshold2 (cfg_fill_threshold2[0]),
    .cfg_fill_threshold3 (cfg_fill_threshold3[0]),
    .cnt_received        (cnt_received[0]),
    .cnt_admitted        (cnt_admitted[0]),
    .cnt_dropped         (cnt_dropped[0]),
    .cnt_runt            (cnt_runt[0]),
    .cnt_truncated       (cnt_truncated[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_OWN_CHAINS+0*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out            (scan_out[TOP_OWN_CHAINS+0*PORT_CHAINS+:PORT_CHAINS])
  );

  ibuf_rx_isolate u_rx_isolate1 (
    .rx_valid   (rx1_valid),
    .rx_data    (rx1_data),
    .rx_start   (rx1_start),
    .rx_end     (rx1_end),
    .rx_bytes   (rx1_bytes),
    .rx_error   (rx1_error),
    .word_data  (word_data[1]),
    .word_start (word_start[1]),
    .word_end   (word_end[1]),
    .word_bytes (word_bytes[1]),
    .word_error (word_error[1])
  );

  ibuf_port u_port1 (
    .rx_clk              (rx_clk1),
    .rx_rst_n            (rx_rst_n1),
    .rx_data             (word_data[1]),
    .rx_valid            (rx1_valid),
    .rx_start            (word_start[1]),
    .rx_end              (word_end[1]),
    .rx_bytes            (word_bytes[1]),
    .rx_error            (word_error[1]),
    .rx_fill             (rx1_fill),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_valid          (beat_valid[1]),
    .beat_data           (beat_data[1]),
    .beat_start          (beat_start[1]),
    .beat_end            (beat_end[1]),
    .beat_bytes          (beat_bytes[1]),
    .beat_error          (beat_error[1]),
    .beat_seq            (beat_seq[1]),
    .region_free         (region_free[1]),
    .cfg_enable          (cfg_enable[1]),
    .cfg_admit_threshold (cfg_admit_threshold[1]),
    .cfg_fill_threshold1 (cfg_fill_threshold1[1]),
    .cfg_fill_threshold2 (cfg_fill_threshold2[1]),
    .cfg_fill_threshold3 (cfg_fill_threshold3[1]),
    .cnt_received        (cnt_received[1]),
    .cnt_admitted        (cnt_admitted[1]),
    .cnt_dropped         (cnt_dropped[1]),
    .cnt_runt            (cnt_runt[1]),
    .cnt_truncated       (cnt_truncated[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_OWN_CHAINS+1*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out            (scan_out[TOP_OWN_CHAINS+1*PORT_CHAINS+:PORT_CHAINS])
  );

  ibuf_rx_isolate u_rx_isolate2 (
    .rx_valid   (rx2_valid),
    .rx_data    (rx2_data),
    .rx_start   (rx2_start),
    .rx_end     (rx2_end),
    .rx_bytes   (rx2_bytes),
    .rx_error   (rx2_error),
    .word_data  (word_data[2]),
    .word_start (word_start[2]),
    .word_end   (word_end[2]),
    .word_bytes (word_bytes[2]),
    .word_error (word_error[2])
  );

  ibuf_port u_port2 (
    .rx_clk              (rx_clk2),
    .rx_rst_n            (rx_rst_n2),
    .rx_data             (word_data[2]),
    .rx_valid            (rx2_valid),
    .rx_start            (word_start[2]),
    .rx_end              (word_end[2]),
    .rx_bytes            (word_bytes[2]),
    .rx_error            (word_error[2]),
    .rx_fill             (rx2_fill),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_valid          (beat_valid[2]),
    .beat_data           (beat_data[2]),
    .beat_start          (beat_start[2]),
    .beat_end            (beat_end[2]),
    .beat_bytes          (beat_bytes[2]),
    .beat_error          (beat_error[2]),
    .beat_seq            (beat_seq[2]),
    .region_free         (region_free[2]),
    .cfg_enable          (cfg_enable[2]),
    .cfg_admit_threshold (cfg_admit_threshold[2]),
    .cfg_fill_threshold1 (cfg_fill_threshold1[2]),
    .cfg_fill_threshold2 (cfg_fill_threshold2[2]),
    .cfg_fill_threshold3 (cfg_fill_threshold3[2]),
    .cnt_received        (cnt_received[2]),
    .cnt_admitted        (cnt_admitted[2]),
    .cnt_dropped         (cnt_dropped[2]),
    .cnt_runt            (cnt_runt[2]),
    .cnt_truncated       (cnt_truncated[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_OWN_CHAINS+2*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out            (scan_out[TOP_OWN_CHAINS+2*PORT_CHAINS+:PORT_CHAINS])
  );

  ibuf_rx_isolate u_rx_isolate3 (
    .rx_valid   (rx3_valid),
    .rx_data    (rx3_data),
    .rx_start   (rx3_start),
    .rx_end     (rx3_end),
    .rx_bytes   (rx3_bytes),
    .rx_error   (rx3_error),
    .word_data  (word_data[3]),
    .word_start (word_start[3]),
    .word_end   (word_end[3]),
    .word_bytes (word_bytes[3]),
    .word_error (word_error[3])
  );

  ibuf_port u_port3 (
    .rx_clk              (rx_clk3),
    .rx_rst_n            (rx_rst_n3),
    .rx_data             (word_data[3]),
    .rx_valid            (rx3_valid),
    .rx_start            (word_start[3]),
    .rx_end              (word_end[3]),
    .rx_bytes            (word_bytes[3]),
    .rx_error            (word_error[3]),
    .rx_fill             (rx3_fill),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_valid          (beat_valid[3]),
    .beat_data           (beat_data[3]),
    .beat_start          (beat_start[3]),
    .beat_end            (beat_end[3]),
    .beat_bytes          (beat_bytes[3]),
    .beat_error          (beat_error[3]),
    .beat_seq            (beat_seq[3]),
    .region_free         (region_free[3]),
    .cfg_enable          (cfg_enable[3]),
    .cfg_admit_threshold (cfg_admit_threshold[3]),
    .cfg_fill_threshold1 (cfg_fill_threshold1[3]),
    .cfg_fill_threshold2 (cfg_fill_threshold2[3]),
    .cfg_fill_threshold3 (cfg_fill_threshold3[3]),
    .cnt_received        (cnt_received[3]),
    .cnt_admitted        (cnt_admitted[3]),
    .cnt_dropped         (cnt_dropped[3]),
    .cnt_runt            (cnt_runt[3]),
    .cnt_truncated       (cnt_truncated[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_OWN_CHAINS+3*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out            (scan_out[TOP_OWN_CHAINS+3*PORT_CHAINS+:PORT_CHAINS])
  );

  // ---------------------------------------------------------------------------
  // Store controllers and regions
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0]                 request_kept;
  logic [PORTS-1:0]                 request_granted;
  logic [PORTS-1:0]                 grant;
  logic [PORTS-1:0]                 read_valid;
  logic [PORTS-1:0][STORE_BITS-1:0] read_beat;
  logic [PORTS-1:0][COUNT_BITS-1:0] cnt_overflow;
  logic [PORTS-1:0][FREE_BITS-1:0]  occupancy;

  ibuf_store u_store0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid[0]),
    .beat_data       (beat_data[0]),
    .beat_start      (beat_start[0]),
    .beat_end        (beat_end[0]),
    .beat_bytes      (beat_bytes[0]),
    .beat_error      (beat_error[0]),
    .beat_seq        (beat_seq[0]),
    .region_free     (region_free[0]),
    .request_kept    (request_kept[0]),
    .request_granted (request_granted[0]),
    .grant           (grant[0]),
    .read_valid      (read_valid[0]),
    .read_beat       (read_beat[0]),
    .overflow_count  (cnt_overflow[0]),
    .occupancy       (occupancy[0])
  );

  ibuf_store u_store1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid[1]),
    .beat_data       (beat_data[1]),
    .beat_start      (beat_start[1]),
    .beat_end        (beat_end[1]),
    .beat_bytes      (beat_bytes[1]),
    .beat_error      (beat_error[1]),
    .beat_seq        (beat_seq[1]),
    .region_free     (region_free[1]),
    .request_kept    (request_kept[1]),
    .request_granted (request_granted[1]),
    .grant           (grant[1]),
    .read_valid      (read_valid[1]),
    .read_beat       (read_beat[1]),
    .overflow_count  (cnt_overflow[1]),
    .occupancy       (occupancy[1])
  );

  ibuf_store u_store2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid[2]),
    .beat_data       (beat_data[2]),
    .beat_start      (beat_start[2]),
    .beat_end        (beat_end[2]),
    .beat_bytes      (beat_bytes[2]),
    .beat_error      (beat_error[2]),
    .beat_seq        (beat_seq[2]),
    .region_free     (region_free[2]),
    .request_kept    (request_kept[2]),
    .request_granted (request_granted[2]),
    .grant           (grant[2]),
    .read_valid      (read_valid[2]),
    .read_beat       (read_beat[2]),
    .overflow_count  (cnt_overflow[2]),
    .occupancy       (occupancy[2])
  );

  ibuf_store u_store3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid[3]),
    .beat_data       (beat_data[3]),
    .beat_start      (beat_start[3]),
    .beat_end        (beat_end[3]),
    .beat_bytes      (beat_bytes[3]),
    .beat_error      (beat_error[3]),
    .beat_seq        (beat_seq[3]),
    .region_free     (region_free[3]),
    .request_kept    (request_kept[3]),
    .request_granted (request_granted[3]),
    .grant           (grant[3]),
    .read_valid      (read_valid[3]),
    .read_beat       (read_beat[3]),
    .overflow_count  (cnt_overflow[3]),
    .occupancy       (occupancy[3])
  );

  // ---------------------------------------------------------------------------
  // Arbiter and output
  // ---------------------------------------------------------------------------

  ibuf_arbiter u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .request_kept    (request_kept),
    .request_granted (request_granted),
    .grant           (grant)
  );

  ibuf_output u_output (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_beat  (read_beat),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_port   (out_port),
    .out_start  (out_start),
    .out_end    (out_end),
    .out_bytes  (out_bytes),
    .out_error  (out_error),
    .out_seq    (out_seq)
  );

  // ---------------------------------------------------------------------------
  // APB registers and core-side configuration
  // ---------------------------------------------------------------------------

  logic                   config_request;
  logic [CONFIG_BITS-1:0] config_shadow;
  logic                   config_acknowledge;
  logic                   count_request;
  logic [4:0]             count_address;
  logic                   count_acknowledge;
  logic [COUNT_BITS-1:0]  count_snapshot;

  ibuf_apb u_apb (
    .pclk               (pclk),
    .rst_n              (apb_reset_n),
    .core_up            (core_up),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .config_request     (config_request),
    .config_shadow      (config_shadow),
    .config_acknowledge (config_acknowledge),
    .count_request      (count_request),
    .count_address      (count_address),
    .count_acknowledge  (count_acknowledge),
    .count_snapshot     (count_snapshot)
  );

  ibuf_config u_config (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .config_request      (config_request),
    .config_shadow       (config_shadow),
    .config_acknowledge  (config_acknowledge),
    .config_load         (config_load),
    .cfg_enable          (config_enable),
    .cfg_admit_threshold (config_admit_threshold),
    .cfg_fill_threshold1 (config_fill_threshold1),
    .cfg_fill_threshold2 (config_fill_threshold2),
    .cfg_fill_threshold3 (config_fill_threshold3),
    .count_request       (count_request),
    .count_address       (count_address),
    .count_acknowledge   (count_acknowledge),
    .count_snapshot      (count_snapshot),
    .cnt_received        (cnt_received),
    .cnt_admitted        (cnt_admitted),
    .cnt_dropped         (cnt_dropped),
    .cnt_runt            (cnt_runt),
    .cnt_truncated       (cnt_truncated),
    .cnt_overflow        (cnt_overflow),
    .occupancy           (occupancy)
  );

  // ---------------------------------------------------------------------------
  // Configuration stages
  // ---------------------------------------------------------------------------

  // One register stage a port, placed by its partition's north edge, so that
  // the wire across the die has a cycle of its own
  ibuf_config_stage u_config_stage0 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .load               (config_load),
    .enable_in          (config_enable[0]),
    .admit_threshold_in (config_admit_threshold[0]),
    .fill_threshold1_in (config_fill_threshold1[0]),
    .fill_threshold2_in (config_fill_threshold2[0]),
    .fill_threshold3_in (config_fill_threshold3[0]),
    .enable             (cfg_enable[0]),
    .admit_threshold    (cfg_admit_threshold[0]),
    .fill_threshold1    (cfg_fill_threshold1[0]),
    .fill_threshold2    (cfg_fill_threshold2[0]),
    .fill_threshold3    (cfg_fill_threshold3[0])
  );

  ibuf_config_stage u_config_stage1 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .load               (config_load),
    .enable_in          (config_enable[1]),
    .admit_threshold_in (config_admit_threshold[1]),
    .fill_threshold1_in (config_fill_threshold1[1]),
    .fill_threshold2_in (config_fill_threshold2[1]),
    .fill_threshold3_in (config_fill_threshold3[1]),
    .enable             (cfg_enable[1]),
    .admit_threshold    (cfg_admit_threshold[1]),
    .fill_threshold1    (cfg_fill_threshold1[1]),
    .fill_threshold2    (cfg_fill_threshold2[1]),
    .fill_threshold3    (cfg_fill_threshold3[1])
  );

  ibuf_config_stage u_config_stage2 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .load               (config_load),
    .enable_in          (config_enable[2]),
    .admit_threshold_in (config_admit_threshold[2]),
    .fill_threshold1_in (config_fill_threshold1[2]),
    .fill_threshold2_in (config_fill_threshold2[2]),
    .fill_threshold3_in (config_fill_threshold3[2]),
    .enable             (cfg_enable[2]),
    .admit_threshold    (cfg_admit_threshold[2]),
    .fill_threshold1    (cfg_fill_threshold1[2]),
    .fill_threshold2    (cfg_fill_threshold2[2]),
    .fill_threshold3    (cfg_fill_threshold3[2])
  );

  ibuf_config_stage u_config_stage3 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .load               (config_load),
    .enable_in          (config_enable[3]),
    .admit_threshold_in (config_admit_threshold[3]),
    .fill_threshold1_in (config_fill_threshold1[3]),
    .fill_threshold2_in (config_fill_threshold2[3]),
    .fill_threshold3_in (config_fill_threshold3[3]),
    .enable             (cfg_enable[3]),
    .admit_threshold    (cfg_admit_threshold[3]),
    .fill_threshold1    (cfg_fill_threshold1[3]),
    .fill_threshold2    (cfg_fill_threshold2[3]),
    .fill_threshold3    (cfg_fill_threshold3[3])
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched in the flow
  assign scan_out[TOP_OWN_CHAINS-1:0] = '0;

endmodule
