// -----------------------------------------------------------------------------
// port_fill_status.sv
// Region fill level to the MAC
// -----------------------------------------------------------------------------
module port_fill_status
  import ibuf_pkg::*;
(
  // Core side
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  input  logic [FREE_BITS-1:0] region_free,
  input  logic                 cfg_enable,
  input  logic [FREE_BITS-1:0] cfg_fill_threshold1,
  input  logic [FREE_BITS-1:0] cfg_fill_threshold2,
  input  logic [FREE_BITS-1:0] cfg_fill_threshold3,

  // rx side
  input  logic                 rx_clk,
  input  logic                 rx_core_reset_n,
  output logic [1:0]           rx_fill
);

  // Gray code of level 3, the pause level shown while the core is in reset
  localparam logic [1:0] PAUSE_CODE = 2'b10;

  // Hysteresis band, 24 rows (1,536 bytes, the largest frame)
  localparam int BAND_ROWS = 24;

  logic [FREE_BITS-1:0] occupancy;
  logic [1:0]           reached;
  logic [1:0]           held;
  logic [1:0]           target;
  logic [1:0]           level;
  logic [1:0]           level_next;
  logic [1:0]           level_code;
  logic [1:0]           hold;
  logic [1:0]           fill_code;

  // A threshold is held on the way down while the occupancy lies fewer than
  // min(threshold, BAND_ROWS) rows below it
  function automatic logic threshold_held(input logic [FREE_BITS-1:0] rows, input logic [FREE_BITS-1:0] threshold);
    logic [FREE_BITS-1:0] floor_rows;
    floor_rows = (threshold >= FREE_BITS'(BAND_ROWS)) ? threshold - FREE_BITS'(BAND_ROWS) : '0;
    return (rows >= threshold) || (rows > floor_rows);
  endfunction

  // Levels reached and held
  // A disabled port takes both as 3, so that its MAC is asked to pause
  assign occupancy = FREE_BITS'(REGION_DEPTH) - region_free;
  assign reached   = !cfg_enable ? 2'd3
                   : 2'(occupancy >= cfg_fill_threshold1) + 2'(occupancy >= cfg_fill_threshold2) + 2'(occupancy >= cfg_fill_threshold3);
  assign held      = !cfg_enable ? 2'd3
                   : 2'(threshold_held(occupancy, cfg_fill_threshold1)) + 2'(threshold_held(occupancy, cfg_fill_threshold2))
                   + 2'(threshold_held(occupancy, cfg_fill_threshold3));

  // Rise to the count reached, fall only to the count held. The target keeps
  // its value inside the bands, so that a climb that has started completes
  // even when the occupancy drops back below the threshold.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      target <= 2'd3;
    end else if (reached > target) begin
      target <= reached;
    end else if (held < target) begin
      target <= held;
    end
  end

  // Step one level at a time, each held three cycles
  // Single steps keep the Gray code to one changing bit per crossing. The
  // hold, 2.4 ns at 0.8 ns, is longer than one rx period, so rx_clk samples
  // every level at least once.
  always_comb begin
    if (hold != '0) begin
      level_next = level;
    end else if (target > level) begin
      level_next = level + 1'b1;
    end else if (target < level) begin
      level_next = level - 1'b1;
    end else begin
      level_next = level;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      level      <= 2'd3;
      level_code <= PAUSE_CODE;
      hold       <= '0;
    end else begin
      level      <= level_next;
      level_code <= {level_next[1], ^level_next};
      hold       <= (level_next != level) ? 2'd2 : ((hold != '0) ? hold - 1'b1 : hold);
    end
  end

  // Crossing into rx_clk
  for (genvar index = 0; index < 2; index++) begin : g_fill_sync
    ibuf_sync #(
      .RESET_VALUE (PAUSE_CODE[index])
    ) u_sync (
      .clk   (rx_clk),
      .rst_n (rx_core_reset_n),
      .d     (level_code[index]),
      .q     (fill_code[index])
    );
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_core_reset_n) begin
      rx_fill <= 2'd3;
    end else begin
      rx_fill <= {fill_code[1], ^fill_code};
    end
  end

endmodule
