// -----------------------------------------------------------------------------
// port_admission.sv
// Frame admission and sequence numbers
// -----------------------------------------------------------------------------
module port_admission
  import ibuf_pkg::*;
#(
  parameter int LEFT_BITS = 5
) (
  input  logic                 core_clk,
  input  logic                 core_reset_n,

  // Region and configuration
  input  logic [FREE_BITS-1:0] region_free,
  input  logic                 cfg_enable,
  input  logic [FREE_BITS-1:0] cfg_admit_threshold,

  // Packer
  input  logic                 beat_valid,
  input  logic [LEFT_BITS-1:0] beats_left,
  input  logic                 admit,
  output logic                 admit_ok,
  output logic [SEQ_BITS-1:0]  frame_seq
);

  // Beats in flight
  // The margin register of this unit samples region_free pins that count a
  // beat from the third edge after the beat register sends it: the top's
  // beat register takes the beat at the first edge and its region_free
  // register counts it at the second. At each margin edge the beat in
  // beat_valid and the one before it are therefore not yet counted.
  localparam int MARGIN_BITS = FREE_BITS + 2;

  logic                   flight_q;
  logic [1:0]             flight_count;
  logic [FREE_BITS-1:0]   admit_floor;
  logic [MARGIN_BITS-1:0] reserve;
  logic [MARGIN_BITS-1:0] margin;
  logic [MARGIN_BITS-1:0] demand;
  logic [1:0]             enable_delay;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flight_q <= 1'b0;
    end else begin
      flight_q <= beat_valid;
    end
  end

  // Beats of the two edges before the next margin edge
  assign flight_count = 2'(beat_valid) + 2'(flight_q);

  // Threshold floor of one longest frame
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      admit_floor <= FREE_BITS'(MAX_FRAME_BEATS);
    end else if (cfg_admit_threshold < FREE_BITS'(MAX_FRAME_BEATS)) begin
      admit_floor <= FREE_BITS'(MAX_FRAME_BEATS);
    end else begin
      admit_floor <= cfg_admit_threshold;
    end
  end

  // Margin over the floor, less the beats already in flight
  // Registered from next-cycle values, so the compare below sees the same
  // sum as region_free - in flight - reservation >= floor in its own cycle.
  // Only the last subtraction follows the region_free input.
  assign reserve = MARGIN_BITS'(admit_floor) + MARGIN_BITS'(flight_count);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      margin <= MARGIN_BITS'(REGION_DEPTH - MAX_FRAME_BEATS);
    end else begin
      margin <= MARGIN_BITS'(region_free) - reserve;
    end
  end

  // Enable, delayed to land with the threshold's floor and margin registers,
  // so that one transfer is judged whole
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[0], cfg_enable};
    end
  end

  // The latest beat and the open frame's remaining beats
  assign demand   = MARGIN_BITS'(beats_left) + MARGIN_BITS'(beat_valid);
  assign admit_ok = enable_delay[1] & ($signed(margin) >= $signed(demand));

  // Sequence number
  // Resets to all ones so that the first admitted frame carries 0.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_seq <= '1;
    end else if (admit) begin
      frame_seq <= frame_seq + 1'b1;
    end
  end

endmodule
