// ============================================================================
// queue_handshake.sv
// Unit reset handshake for one side of a queue
// ============================================================================

module queue_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic up
);

  logic far_request_sync;
  logic far_acknowledge_sync;

  // the acknowledge copy resets high so that our own reset is never taken as the far answer
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_request),
    .q     (far_request_sync)
  );

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_acknowledge),
    .q     (far_acknowledge_sync)
  );

  // request rises once the far side has answered our reset by clearing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (!far_acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // Clear and up come from flops of their own, not from the synchronizer, so
  // that their fanout starts at a register. Both act one cycle after the far
  // request is seen, and up never rises while clear is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
      up    <= 1'b0;
    end else begin
      clear <= !far_request_sync;
      up    <= request && acknowledge && far_request_sync && far_acknowledge_sync;
    end
  end

  // acknowledge follows the registered clear, falling in the same edge that clears our pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= !clear;
    end
  end

endmodule
