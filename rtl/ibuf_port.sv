// -----------------------------------------------------------------------------
// ibuf_port.sv
// Port partition, MAC receive to 512-bit beats
// -----------------------------------------------------------------------------
module ibuf_port
  import ibuf_pkg::*;
#(
  parameter int FIFO_DEPTH = 10
) (
  // MAC receive, south edge
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [WORD_BITS-1:0]   rx_data,
  input  logic                   rx_valid,
  input  logic                   rx_start,
  input  logic                   rx_end,
  input  logic [WBYTE_BITS-1:0]  rx_bytes,
  input  logic                   rx_error,
  output logic [1:0]             rx_fill,

  // Core side, north edge
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   beat_valid,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic                   beat_start,
  output logic                   beat_end,
  output logic [BBYTE_BITS-1:0]  beat_bytes,
  output logic                   beat_error,
  output logic [SEQ_BITS-1:0]    beat_seq,
  input  logic [FREE_BITS-1:0]   region_free,

  // Configuration from the top, core_clk
  input  logic                   cfg_enable,
  input  logic [FREE_BITS-1:0]   cfg_admit_threshold,
  input  logic [FREE_BITS-1:0]   cfg_fill_threshold1,
  input  logic [FREE_BITS-1:0]   cfg_fill_threshold2,
  input  logic [FREE_BITS-1:0]   cfg_fill_threshold3,

  // Counters, core_clk
  output logic [COUNT_BITS-1:0]  cnt_received,
  output logic [COUNT_BITS-1:0]  cnt_admitted,
  output logic [COUNT_BITS-1:0]  cnt_dropped,
  output logic [COUNT_BITS-1:0]  cnt_runt,
  output logic [COUNT_BITS-1:0]  cnt_truncated,

  // Scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [PORT_CHAINS-1:0] scan_in,
  output logic [PORT_CHAINS-1:0] scan_out
);

  localparam int LEFT_BITS = 5;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic core_rx_reset_n;
  logic rx_reset_n;
  logic rx_core_reset_n;
  logic rx_side_reset_n;
  logic rx_down;

  ibuf_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  ibuf_reset_sync u_core_rx_reset (
    .clk    (core_clk),
    .arst_n (rx_rst_n),
    .rst_n  (core_rx_reset_n)
  );

  ibuf_reset_sync u_rx_reset (
    .clk    (rx_clk),
    .arst_n (rx_rst_n),
    .rst_n  (rx_reset_n)
  );

  ibuf_reset_sync u_rx_core_reset (
    .clk    (rx_clk),
    .arst_n (core_rst_n),
    .rst_n  (rx_core_reset_n)
  );

  assign rx_side_reset_n = rx_reset_n & rx_core_reset_n;

  // rx down, registered once
  // The reset synchronizer asserts asynchronously, so one flop takes it and
  // every core-side unit sees the same value in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_down <= 1'b0;
    end else begin
      rx_down <= !core_rx_reset_n;
    end
  end

  // ---------------------------------------------------------------------------
  // rx side
  // ---------------------------------------------------------------------------

  logic                  capture_valid;
  logic [WORD_BITS-1:0]  capture_data;
  logic                  capture_start;
  logic                  capture_end;
  logic [WBYTE_BITS-1:0] capture_bytes;
  logic                  capture_error;

  port_rx_capture u_capture (
    .rx_clk        (rx_clk),
    .rx_reset_n    (rx_side_reset_n),
    .scan_en       (scan_en),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_end        (rx_end),
    .rx_bytes      (rx_bytes),
    .rx_error      (rx_error),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .capture_start (capture_start),
    .capture_end   (capture_end),
    .capture_bytes (capture_bytes),
    .capture_error (capture_error)
  );

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  logic                  word_valid;
  logic [WORD_BITS-1:0]  word_data;
  logic                  word_start;
  logic                  word_end;
  logic [WBYTE_BITS-1:0] word_bytes;
  logic                  word_error;

  port_cdc_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .rx_clk        (rx_clk),
    .write_reset_n (rx_core_reset_n),
    .rx_reset_n    (rx_side_reset_n),
    .scan_en       (scan_en),
    .write_valid   (capture_valid),
    .write_data    (capture_data),
    .write_start   (capture_start),
    .write_end     (capture_end),
    .write_bytes   (capture_bytes),
    .write_error   (capture_error),
    .core_clk      (core_clk),
    .read_reset_n  (core_reset_n),
    .read_valid    (word_valid),
    .read_data     (word_data),
    .read_start    (word_start),
    .read_end      (word_end),
    .read_bytes    (word_bytes),
    .read_error    (word_error)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic [FREE_BITS-1:0] region_free_in;
  logic                 admit_ok;
  logic                 admit;
  logic [SEQ_BITS-1:0]  frame_seq;
  logic [LEFT_BITS-1:0] beats_left;
  logic                 count_received;
  logic                 count_admitted;
  logic                 count_dropped;
  logic                 count_runt;
  logic                 count_truncated;

  // Region free entries, input register of the fill status
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      region_free_in <= FREE_BITS'(REGION_DEPTH);
    end else begin
      region_free_in <= region_free;
    end
  end

  port_packer #(
    .LEFT_BITS (LEFT_BITS)
  ) u_packer (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_start      (word_start),
    .word_end        (word_end),
    .word_bytes      (word_bytes),
    .word_error      (word_error),
    .rx_down         (rx_down),
    .admit_ok        (admit_ok),
    .frame_seq       (frame_seq),
    .admit           (admit),
    .beats_left      (beats_left),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_start      (beat_start),
    .beat_end        (beat_end),
    .beat_bytes      (beat_bytes),
    .beat_error      (beat_error),
    .beat_seq        (beat_seq),
    .count_received  (count_received),
    .count_admitted  (count_admitted),
    .count_dropped   (count_dropped),
    .count_runt      (count_runt),
    .count_truncated (count_truncated)
  );

  port_admission #(
    .LEFT_BITS (LEFT_BITS)
  ) u_admission (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .region_free         (region_free),
    .cfg_enable          (cfg_enable),
    .cfg_admit_threshold (cfg_admit_threshold),
    .beat_valid          (beat_valid),
    .beats_left          (beats_left),
    .admit               (admit),
    .admit_ok            (admit_ok),
    .frame_seq           (frame_seq)
  );

  port_counters u_counters (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .count_received  (count_received),
    .count_admitted  (count_admitted),
    .count_dropped   (count_dropped),
    .count_runt      (count_runt),
    .count_truncated (count_truncated),
    .cnt_received    (cnt_received),
    .cnt_admitted    (cnt_admitted),
    .cnt_dropped     (cnt_dropped),
    .cnt_runt        (cnt_runt),
    .cnt_truncated   (cnt_truncated)
  );

  port_fill_status u_fill_status (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .region_free         (region_free_in),
    .cfg_enable          (cfg_enable),
    .cfg_fill_threshold1 (cfg_fill_threshold1),
    .cfg_fill_threshold2 (cfg_fill_threshold2),
    .cfg_fill_threshold3 (cfg_fill_threshold3),
    .rx_clk              (rx_clk),
    .rx_core_reset_n     (rx_core_reset_n),
    .rx_fill             (rx_fill)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out    = '0;

endmodule
