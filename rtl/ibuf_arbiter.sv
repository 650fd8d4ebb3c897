// -----------------------------------------------------------------------------
// ibuf_arbiter.sv
// Round-robin grant over the four ports
// -----------------------------------------------------------------------------
module ibuf_arbiter
  import ibuf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request_kept,
  input  logic [PORTS-1:0] request_granted,
  output logic [PORTS-1:0] grant
);

  // A port raises either its bypass or its stored request, never both, so
  // the eight requests reduce to one per port here.

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  // The requests are registered here rather than in the store columns, so the
  // grant loop stays inside the arbiter and only the grant crosses the die in
  // its cycle. Each column sends its next request for both grant outcomes.
  logic [PORTS-1:0] request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        request_q[port] <= grant[port] ? request_granted[port] : request_kept[port];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] pointer;
  logic [PORTS-1:0] pointer_next;

  // First request at or after the pointer
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      grant[port] = 1'b0;
      for (int first = 0; first < PORTS; first++) begin
        logic blocked;
        blocked = 1'b0;
        for (int step = 0; step < (port - first + PORTS) % PORTS; step++) begin
          blocked = blocked | request_q[(first + step) % PORTS];
        end
        grant[port] = grant[port] | (pointer[first] & request_q[port] & !blocked);
      end
    end
  end

  // Pointer moves past the granted port
  always_comb begin
    pointer_next = pointer;
    if (|request_q) begin
      pointer_next = {grant[PORTS-2:0], grant[PORTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= {{(PORTS-1){1'b0}}, 1'b1};
    end else begin
      pointer <= pointer_next;
    end
  end

  // At most one grant per cycle
  assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);

  // Pointer stays one-hot
  assert property (@(posedge clk) disable iff (!rst_n) (pointer != '0) && ((pointer & (pointer - 1'b1)) == '0));

endmodule
