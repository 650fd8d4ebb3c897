// -----------------------------------------------------------------------------
// ibuf_config.sv
// Core side of configuration and counter reads
// -----------------------------------------------------------------------------
module ibuf_config
  import ibuf_pkg::*;
#(
  parameter int CONFIG_BITS = PORTS + 4 * PORTS * FREE_BITS
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Configuration transfer
  input  logic                                   config_request,
  input  logic [CONFIG_BITS-1:0]                 config_shadow,
  output logic                                   config_acknowledge,
  output logic                                   config_load,

  // Configuration to the partitions
  output logic [PORTS-1:0]                       cfg_enable,
  output logic [PORTS-1:0][FREE_BITS-1:0]        cfg_admit_threshold,
  output logic [PORTS-1:0][FREE_BITS-1:0]        cfg_fill_threshold1,
  output logic [PORTS-1:0][FREE_BITS-1:0]        cfg_fill_threshold2,
  output logic [PORTS-1:0][FREE_BITS-1:0]        cfg_fill_threshold3,

  // Counter read
  input  logic                                   count_request,
  input  logic [4:0]                             count_address,
  output logic                                   count_acknowledge,
  output logic [COUNT_BITS-1:0]                  count_snapshot,

  // Counters of the partitions and the stores
  input  logic [PORTS-1:0][COUNT_BITS-1:0]       cnt_received,
  input  logic [PORTS-1:0][COUNT_BITS-1:0]       cnt_admitted,
  input  logic [PORTS-1:0][COUNT_BITS-1:0]       cnt_dropped,
  input  logic [PORTS-1:0][COUNT_BITS-1:0]       cnt_runt,
  input  logic [PORTS-1:0][COUNT_BITS-1:0]       cnt_truncated,
  input  logic [PORTS-1:0][COUNT_BITS-1:0]       cnt_overflow,
  input  logic [PORTS-1:0][FREE_BITS-1:0]        occupancy
);

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  logic                   config_request_seen;
  logic                   config_apply;
  logic                   config_clk;
  logic                   config_acknowledge_q;
  logic                   config_load_q;
  logic [CONFIG_BITS-1:0] config_q;

  ibuf_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_seen)
  );

  assign config_apply = config_request_seen & !config_acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge_q <= 1'b0;
    end else begin
      config_acknowledge_q <= config_request_seen;
    end
  end

  // The stages beside the partitions load one cycle after the copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_load_q <= 1'b0;
    end else begin
      config_load_q <= config_apply;
    end
  end

  // The copy is clocked only when a transfer is applied
  ibuf_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_apply | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Ports stay disabled after a core reset until the first transfer
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_q <= {{PORTS{FREE_BITS'(192)}}, {PORTS{FREE_BITS'(128)}}, {PORTS{FREE_BITS'(64)}}, {PORTS{FREE_BITS'(MAX_FRAME_BEATS)}}, {PORTS{1'b0}}};
    end else begin
      config_q <= config_shadow;
    end
  end

  assign config_acknowledge = config_acknowledge_q;
  assign config_load        = config_load_q;

  assign {cfg_fill_threshold3, cfg_fill_threshold2, cfg_fill_threshold1, cfg_admit_threshold, cfg_enable} = config_q;

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------

  logic                  count_request_seen;
  logic                  count_acknowledge_q;
  logic                  snapshot_clk;
  logic [COUNT_BITS-1:0] selected;
  logic [COUNT_BITS-1:0] snapshot_q;
  logic [1:0]            port;

  ibuf_sync u_count_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_request),
    .q     (count_request_seen)
  );

  assign port = count_address[4:3];

  always_comb begin
    case (count_address[2:0])
      3'd0:    selected = cnt_received[port];
      3'd1:    selected = cnt_admitted[port];
      3'd2:    selected = cnt_dropped[port];
      3'd3:    selected = cnt_runt[port];
      3'd4:    selected = cnt_truncated[port];
      3'd5:    selected = cnt_overflow[port];
      3'd6:    selected = COUNT_BITS'(occupancy[port]);
      default: selected = '0;
    endcase
  end

  // A request is new while it differs from the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_acknowledge_q <= 1'b0;
    end else begin
      count_acknowledge_q <= count_request_seen;
    end
  end

  ibuf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (count_request_seen != count_acknowledge_q),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= selected;
  end

  assign count_acknowledge = count_acknowledge_q;
  assign count_snapshot    = snapshot_q;

endmodule
