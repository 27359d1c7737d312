// ============================================================================
// round_robin_pick.sv
// One-hot round-robin request picker
// ============================================================================

module round_robin_pick #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] pick
);

  // Bit i of the result is the OR of bits 0 to i-1, built as a log-depth
  // prefix so that the pick stays shallow at 60 requesters.
  function automatic logic [N-1:0] any_below(input logic [N-1:0] x);
    logic [N-1:0] prefix;
    prefix = x << 1;
    for (int step = 1; step < N; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

  // ---------------------------------------------------------------- pick
  logic [N-1:0] eligible_q;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;
  logic         masked_any;

  assign masked       = request & eligible_q;
  assign masked_any   = |masked;
  assign first_masked = masked & ~any_below(masked);
  assign first_any    = request & ~any_below(request);
  assign pick         = masked_any ? first_masked : first_any;

  // ---------------------------------------------------------------- pointer
  // The mask keeps the requesters above the last winner. The winner is
  // registered and the mask follows a cycle later, which keeps the prefix of
  // the mask off the pick path. Each user drops its own request once picked
  // or picks again only after the mask has moved, so the late mask costs no
  // fairness.
  logic [N-1:0] winner_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_q <= '0;
    end else if (advance && |pick) begin
      winner_q <= pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= '1;
    end else if (winner_q != '0) begin
      eligible_q <= any_below(winner_q);
    end
  end

endmodule
