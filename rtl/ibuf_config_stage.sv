// -----------------------------------------------------------------------------
// ibuf_config_stage.sv
// Configuration register stage beside one partition
// -----------------------------------------------------------------------------
module ibuf_config_stage
  import ibuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,

  // From the configuration copy
  input  logic                 enable_in,
  input  logic [FREE_BITS-1:0] admit_threshold_in,
  input  logic [FREE_BITS-1:0] fill_threshold1_in,
  input  logic [FREE_BITS-1:0] fill_threshold2_in,
  input  logic [FREE_BITS-1:0] fill_threshold3_in,

  // To the partition
  output logic                 enable,
  output logic [FREE_BITS-1:0] admit_threshold,
  output logic [FREE_BITS-1:0] fill_threshold1,
  output logic [FREE_BITS-1:0] fill_threshold2,
  output logic [FREE_BITS-1:0] fill_threshold3
);

  logic stage_clk;

  // Clocked in the cycle after the copy changes, and through reset
  ibuf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Register map reset values, port disabled
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      admit_threshold <= FREE_BITS'(MAX_FRAME_BEATS);
      fill_threshold1 <= FREE_BITS'(64);
      fill_threshold2 <= FREE_BITS'(128);
      fill_threshold3 <= FREE_BITS'(192);
    end else begin
      enable          <= enable_in;
      admit_threshold <= admit_threshold_in;
      fill_threshold1 <= fill_threshold1_in;
      fill_threshold2 <= fill_threshold2_in;
      fill_threshold3 <= fill_threshold3_in;
    end
  end

endmodule
