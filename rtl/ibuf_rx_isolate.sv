// -----------------------------------------------------------------------------
// ibuf_rx_isolate.sv
// MAC receive bus held at zero between words
// -----------------------------------------------------------------------------
module ibuf_rx_isolate
  import ibuf_pkg::*;
(
  // MAC receive bus
  input  logic                  rx_valid,
  input  logic [WORD_BITS-1:0]  rx_data,
  input  logic                  rx_start,
  input  logic                  rx_end,
  input  logic [WBYTE_BITS-1:0] rx_bytes,
  input  logic                  rx_error,

  // Bus into the partition
  output logic [WORD_BITS-1:0]  word_data,
  output logic                  word_start,
  output logic                  word_end,
  output logic [WBYTE_BITS-1:0] word_bytes,
  output logic                  word_error
);

  // The partition uses these only in a word with rx_valid set, so outside a
  // word they are forced to zero. The wires and hold buffers behind the
  // gates then stay still while the MAC drives its bus in idle cycles.
  assign word_data  = rx_data & {WORD_BITS{rx_valid}};
  assign word_start = rx_start & rx_valid;
  assign word_end   = rx_end & rx_valid;
  assign word_bytes = rx_bytes & {WBYTE_BITS{rx_valid}};
  assign word_error = rx_error & rx_valid;

endmodule
