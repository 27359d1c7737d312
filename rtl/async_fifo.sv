// ============================================================================
// async_fifo.sv
// Flop FIFO between two clocks with unit reset
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_BITS = 3
) (
  input  logic             w_clk,
  input  logic             w_rst_n,
  output logic             w_up,
  input  logic             w_valid,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_ready,

  input  logic             r_clk,
  input  logic             r_rst_n,
  output logic             r_up,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  input  logic             r_ready
);

  localparam int DEPTH = 2 ** DEPTH_BITS;

  typedef logic [DEPTH_BITS:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[DEPTH_BITS] = value[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic w_request;
  logic w_acknowledge;
  logic w_clear;
  logic r_request;
  logic r_acknowledge;
  logic r_clear;

  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_pointer;
  pointer_t read_gray;

  logic [WIDTH-1:0] storage [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  queue_handshake u_w_handshake (
    .clk             (w_clk),
    .rst_n           (w_rst_n),
    .far_request     (r_request),
    .far_acknowledge (r_acknowledge),
    .request         (w_request),
    .acknowledge     (w_acknowledge),
    .clear           (w_clear),
    .up              (w_up)
  );

  pointer_t read_gray_sync;
  pointer_t read_seen;
  pointer_t read_view;
  pointer_t write_used;
  logic     write_take;

  for (genvar i = 0; i <= DEPTH_BITS; i++) begin : g_sync_read
    sync_cell u_sync (
      .clk   (w_clk),
      .rst_n (w_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // A view passes one register more than the far request does on its way to
  // up, so up falls no later than a far reset moves a view, even when a
  // pointer bit's synchronizer takes the reset one edge ahead of the request's.
  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      read_seen <= '0;
      read_view <= '0;
    end else begin
      read_seen <= gray_to_binary(read_gray_sync);
      read_view <= read_seen;
    end
  end

  assign write_used = write_pointer - read_view;
  assign w_ready    = w_up && !write_used[DEPTH_BITS];
  assign write_take = w_valid && w_ready;

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (w_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_take) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= binary_to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge w_clk) begin
    if (write_take) begin
      storage[write_pointer[DEPTH_BITS-1:0]] <= w_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  queue_handshake u_r_handshake (
    .clk             (r_clk),
    .rst_n           (r_rst_n),
    .far_request     (w_request),
    .far_acknowledge (w_acknowledge),
    .request         (r_request),
    .acknowledge     (r_acknowledge),
    .clear           (r_clear),
    .up              (r_up)
  );

  pointer_t write_gray_sync;
  pointer_t write_seen;
  pointer_t write_view;
  logic     read_take;

  for (genvar i = 0; i <= DEPTH_BITS; i++) begin : g_sync_write
    sync_cell u_sync (
      .clk   (r_clk),
      .rst_n (r_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      write_seen <= '0;
      write_view <= '0;
    end else begin
      write_seen <= gray_to_binary(write_gray_sync);
      write_view <= write_seen;
    end
  end

  assign r_valid   = r_up && (write_view != read_pointer);
  assign r_data    = storage[read_pointer[DEPTH_BITS-1:0]];
  assign read_take = r_valid && r_ready;

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (r_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_take) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= binary_to_gray(read_pointer + 1'b1);
    end
  end

endmodule
