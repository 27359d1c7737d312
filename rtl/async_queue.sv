// ============================================================================
// async_queue.sv
// Two-port SRAM queue with records between two clocks
// ============================================================================

module async_queue
  import hfbs_pkg::*;
#(
  parameter int ADDR_BITS = 9,
  parameter int REC_BITS  = 8
) (
  input  logic                w_clk,
  input  logic                w_rst_n,
  output logic                w_up,
  input  logic                w_valid,
  input  logic [31:0]         w_data,
  output logic                w_ready,
  input  logic                w_commit,
  input  logic                w_discard,
  output logic [ADDR_BITS:0]  w_room,
  output logic [15:0]         w_total,
  input  logic                wr_valid,
  input  logic [REC_BITS-1:0] wr_data,
  output logic                wr_ready,

  input  logic                r_clk,
  input  logic                r_rst_n,
  output logic                r_up,
  output logic                r_valid,
  output logic [31:0]         r_data,
  input  logic                r_ready,
  output logic [15:0]         r_total,
  output logic                rr_valid,
  output logic [REC_BITS-1:0] rr_data,
  input  logic                rr_ready,

  input  bist_req_t           bist_a,
  output logic [31:0]         bist_a_dout,
  input  bist_req_t           bist_b,
  output logic [31:0]         bist_b_dout
);

  localparam int DEPTH       = 2 ** ADDR_BITS;
  localparam int RECORD_BITS = 3;
  localparam int RECORDS     = 2 ** RECORD_BITS;
  localparam int SKID        = 3;

  typedef logic [ADDR_BITS:0]   pointer_t;
  typedef logic [RECORD_BITS:0] record_pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic record_pointer_t record_to_gray(record_pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic record_pointer_t record_to_binary(record_pointer_t value);
    record_pointer_t result;
    result[RECORD_BITS] = value[RECORD_BITS];
    for (int i = RECORD_BITS - 1; i >= 0; i--) begin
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

  // crossing pointers, each registered in its own domain
  pointer_t        publish_gray;
  pointer_t        taken_gray;
  record_pointer_t record_publish_gray;
  record_pointer_t record_read_gray;

  // record store: written on the write side, read through the published pointer
  logic [REC_BITS-1:0] record_data   [RECORDS];
  pointer_t            record_target [RECORDS];

  // SRAM ports
  logic        sram_a_write;
  logic [ADDR_BITS-1:0] sram_a_addr;
  logic [31:0] sram_a_din;
  logic        sram_b_read;
  logic [ADDR_BITS-1:0] sram_b_addr;
  logic [31:0] sram_b_dout;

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

  // ---------------------------------------------------------------- read pointers seen from the write side
  pointer_t        taken_gray_sync;
  pointer_t        taken_view;
  record_pointer_t record_read_gray_sync;
  record_pointer_t record_read_view;

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync_taken
    sync_cell u_sync (
      .clk   (w_clk),
      .rst_n (w_rst_n),
      .d     (taken_gray[i]),
      .q     (taken_gray_sync[i])
    );
  end

  for (genvar i = 0; i <= RECORD_BITS; i++) begin : g_sync_record_read
    sync_cell u_sync (
      .clk   (w_clk),
      .rst_n (w_rst_n),
      .d     (record_read_gray[i]),
      .q     (record_read_gray_sync[i])
    );
  end

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      taken_view       <= '0;
      record_read_view <= '0;
    end else begin
      taken_view       <= gray_to_binary(taken_gray_sync);
      record_read_view <= record_to_binary(record_read_gray_sync);
    end
  end

  // ---------------------------------------------------------------- dword writes, commit and discard
  pointer_t    write_pointer;
  pointer_t    write_next;
  pointer_t    write_used;
  logic [15:0] committed;
  pointer_t    commit_next;
  logic        commit_carry;
  logic        write_take;

  assign write_used = write_pointer - taken_view;
  assign w_ready    = w_up && !write_used[ADDR_BITS];
  assign w_room     = w_up ? pointer_t'(DEPTH) - write_used : '0;
  assign write_take = w_valid && w_ready;

  always_comb begin
    write_next = write_pointer;
    if (write_take) begin
      write_next = write_pointer + 1'b1;
    end
    commit_next = committed[ADDR_BITS:0];
    if (w_commit) begin
      commit_next = write_next;
    end
  end

  assign commit_carry = commit_next < committed[ADDR_BITS:0];

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      write_pointer <= '0;
      committed     <= '0;
    end else if (w_clear) begin
      write_pointer <= '0;
      committed     <= '0;
    end else begin
      if (w_discard && !w_commit) begin
        write_pointer <= committed[ADDR_BITS:0];
      end else begin
        write_pointer <= write_next;
      end
      committed[ADDR_BITS:0] <= commit_next;
      if (commit_carry) begin
        committed[15:ADDR_BITS+1] <= committed[15:ADDR_BITS+1] + 1'b1;
      end
    end
  end

  assign w_total = committed;

  // SRAM inputs are registered so that the macro pins see flop outputs only
  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      sram_a_write <= 1'b0;
    end else begin
      sram_a_write <= write_take;
    end
  end

  always_ff @(posedge w_clk) begin
    sram_a_addr <= write_pointer[ADDR_BITS-1:0];
    sram_a_din  <= w_data;
  end

  // ---------------------------------------------------------------- publish
  // A commit can move the committed pointer by many dwords, so the published
  // pointer follows it one step per cycle to keep the Gray code single-bit.
  pointer_t publish_pointer;

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      publish_pointer <= '0;
      publish_gray    <= '0;
    end else if (w_clear) begin
      publish_pointer <= '0;
      publish_gray    <= '0;
    end else if (publish_pointer != committed[ADDR_BITS:0]) begin
      publish_pointer <= publish_pointer + 1'b1;
      publish_gray    <= binary_to_gray(publish_pointer + 1'b1);
    end
  end

  // ---------------------------------------------------------------- records
  record_pointer_t record_write_pointer;
  record_pointer_t record_used;
  record_pointer_t record_publish_pointer;
  logic            record_take;
  logic            record_publish;

  assign record_used = record_write_pointer - record_read_view;
  assign wr_ready    = w_up && !record_used[RECORD_BITS];
  assign record_take = wr_valid && wr_ready;

  always_ff @(posedge w_clk) begin
    if (record_take) begin
      record_data[record_write_pointer[RECORD_BITS-1:0]]   <= wr_data;
      record_target[record_write_pointer[RECORD_BITS-1:0]] <= commit_next;
    end
  end

  // A record is published in the cycle after it is written, without waiting
  // for the published pointer to step through its dwords. Its target is
  // already committed, and the read side takes it as a bound for fetching.
  assign record_publish = record_publish_pointer != record_write_pointer;

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      record_write_pointer   <= '0;
      record_publish_pointer <= '0;
      record_publish_gray    <= '0;
    end else if (w_clear) begin
      record_write_pointer   <= '0;
      record_publish_pointer <= '0;
      record_publish_gray    <= '0;
    end else begin
      if (record_take) begin
        record_write_pointer <= record_write_pointer + 1'b1;
      end
      if (record_publish) begin
        record_publish_pointer <= record_publish_pointer + 1'b1;
        record_publish_gray    <= record_to_gray(record_publish_pointer + 1'b1);
      end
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

  // ---------------------------------------------------------------- write pointers seen from the read side
  pointer_t        publish_gray_sync;
  pointer_t        publish_view;
  record_pointer_t record_publish_gray_sync;
  record_pointer_t record_publish_view;
  record_pointer_t record_seen_stage1;

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync_publish
    sync_cell u_sync (
      .clk   (r_clk),
      .rst_n (r_rst_n),
      .d     (publish_gray[i]),
      .q     (publish_gray_sync[i])
    );
  end

  for (genvar i = 0; i <= RECORD_BITS; i++) begin : g_sync_record_publish
    sync_cell u_sync (
      .clk   (r_clk),
      .rst_n (r_rst_n),
      .d     (record_publish_gray[i]),
      .q     (record_publish_gray_sync[i])
    );
  end

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      publish_view        <= '0;
      record_publish_view <= '0;
    end else begin
      publish_view        <= gray_to_binary(publish_gray_sync);
      record_publish_view <= record_to_binary(record_publish_gray_sync);
    end
  end

  // ---------------------------------------------------------------- prefetch
  // Reads take two cycles to reach the wrapper's output register, and a
  // three-entry skid buffer holds what arrives while the reader stalls.
  pointer_t    fetch_pointer;
  logic        fetch;
  logic        fetch_stage1;
  logic        fetch_stage2;
  logic [1:0]  skid_count;
  logic [31:0] skid_data [SKID];
  logic        skid_push;
  logic        skid_pop;
  logic [2:0]  in_flight;
  logic        read_take;

  // ---------------------------------------------------------------- fetch bound from the newest record
  // A newly seen record's target is read once, in the cycle its pointer
  // arrives, and is held only while it lies ahead of the fetch pointer. The
  // fetch pointer steps by one, so it meets the bound exactly, and the bound
  // is dropped there so that a stale target is never compared after a wrap.
  record_pointer_t record_newest;
  pointer_t        record_bound;
  logic            record_bound_valid;
  pointer_t        bound_gap;
  pointer_t        publish_gap;
  logic            record_arrived;
  logic            publish_ahead;
  logic            bound_ahead;

  assign record_arrived = record_publish_view != record_seen_stage1;
  assign record_newest  = record_publish_view - 1'b1;
  assign bound_gap      = record_target[record_newest[RECORD_BITS-1:0]] - fetch_pointer;

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      record_bound       <= '0;
      record_bound_valid <= 1'b0;
    end else if (r_clear) begin
      record_bound_valid <= 1'b0;
    end else if (record_arrived) begin
      record_bound       <= record_target[record_newest[RECORD_BITS-1:0]];
      record_bound_valid <= r_up && (bound_gap != '0) && !bound_gap[ADDR_BITS];
    end else if (fetch_pointer == record_bound) begin
      record_bound_valid <= 1'b0;
    end
  end

  // The published pointer is at most a full queue ahead of the fetch pointer,
  // and behind it only while the record bound leads.
  assign publish_gap   = publish_view - fetch_pointer;
  assign publish_ahead = (publish_gap != '0) && (publish_gap <= pointer_t'(DEPTH));
  assign bound_ahead   = record_bound_valid && (record_bound != fetch_pointer);

  assign in_flight = {1'b0, skid_count} + {2'b00, fetch_stage1} + {2'b00, fetch_stage2};
  assign fetch     = r_up && (publish_ahead || bound_ahead) && (in_flight < 3'(SKID));

  assign sram_b_read = fetch;
  assign sram_b_addr = fetch_pointer[ADDR_BITS-1:0];

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      fetch_pointer <= '0;
      fetch_stage1  <= 1'b0;
      fetch_stage2  <= 1'b0;
    end else if (r_clear) begin
      fetch_pointer <= '0;
      fetch_stage1  <= 1'b0;
      fetch_stage2  <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end
      fetch_stage1 <= fetch;
      fetch_stage2 <= fetch_stage1;
    end
  end

  assign r_valid   = r_up && ((skid_count != 2'd0) || fetch_stage2);
  assign r_data    = (skid_count != 2'd0) ? skid_data[0] : sram_b_dout;
  assign read_take = r_valid && r_ready;
  assign skid_pop  = read_take && (skid_count != 2'd0);
  assign skid_push = fetch_stage2 && !(read_take && (skid_count == 2'd0));

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      skid_count <= 2'd0;
    end else if (r_clear) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // entry 0 is the head; a pop shifts the rest down
  always_ff @(posedge r_clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (skid_pop && (i < SKID - 1)) begin
        skid_data[i] <= skid_data[i + 1];
      end
      if (skid_push && (32'(i) == 32'(skid_count) - 32'(skid_pop))) begin
        skid_data[i] <= sram_b_dout;
      end
    end
  end

  // ---------------------------------------------------------------- taken count
  logic [15:0] taken;

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      taken      <= '0;
      taken_gray <= '0;
    end else if (r_clear) begin
      taken      <= '0;
      taken_gray <= '0;
    end else if (read_take) begin
      taken      <= taken + 1'b1;
      taken_gray <= binary_to_gray(taken[ADDR_BITS:0] + 1'b1);
    end
  end

  assign r_total = taken;

  // ---------------------------------------------------------------- records
  // The published record pointer is delayed by the bound register and the two
  // cycles of the SRAM read, so a record turns valid no earlier than the
  // dwords it describes.
  record_pointer_t record_seen_stage2;
  record_pointer_t record_seen;
  record_pointer_t record_read_pointer;
  logic            record_read_take;

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      record_seen_stage1 <= '0;
      record_seen_stage2 <= '0;
      record_seen        <= '0;
    end else if (r_clear) begin
      record_seen_stage1 <= '0;
      record_seen_stage2 <= '0;
      record_seen        <= '0;
    end else begin
      record_seen_stage1 <= record_publish_view;
      record_seen_stage2 <= record_seen_stage1;
      record_seen        <= record_seen_stage2;
    end
  end

  assign rr_valid         = r_up && (record_seen != record_read_pointer);
  assign rr_data          = record_data[record_read_pointer[RECORD_BITS-1:0]];
  assign record_read_take = rr_valid && rr_ready;

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      record_read_pointer <= '0;
      record_read_gray    <= '0;
    end else if (r_clear) begin
      record_read_pointer <= '0;
      record_read_gray    <= '0;
    end else if (record_read_take) begin
      record_read_pointer <= record_read_pointer + 1'b1;
      record_read_gray    <= record_to_gray(record_read_pointer + 1'b1);
    end
  end

  // ==========================================================================
  // SRAM: port A writes, port B reads
  // ==========================================================================

  logic [31:0] sram_a_dout;

  if (ADDR_BITS == 9) begin : g_sram_512
    sram_2p_512x32 u_sram (
      .a_clk    (w_clk),
      .a_men    (sram_a_write),
      .a_wen    (sram_a_write),
      .a_ren    (1'b0),
      .a_addr   (sram_a_addr),
      .a_din    (sram_a_din),
      .a_dout_q (sram_a_dout),
      .a_bist   (bist_a),
      .b_clk    (r_clk),
      .b_men    (sram_b_read),
      .b_wen    (1'b0),
      .b_ren    (sram_b_read),
      .b_addr   (sram_b_addr),
      .b_din    (32'h0000_0000),
      .b_dout_q (sram_b_dout),
      .b_bist   (bist_b)
    );
  end else if (ADDR_BITS == 8) begin : g_sram_256
    sram_2p_256x32 u_sram (
      .a_clk    (w_clk),
      .a_men    (sram_a_write),
      .a_wen    (sram_a_write),
      .a_ren    (1'b0),
      .a_addr   (sram_a_addr),
      .a_din    (sram_a_din),
      .a_dout_q (sram_a_dout),
      .a_bist   (bist_a),
      .b_clk    (r_clk),
      .b_men    (sram_b_read),
      .b_wen    (1'b0),
      .b_ren    (sram_b_read),
      .b_addr   (sram_b_addr),
      .b_din    (32'h0000_0000),
      .b_dout_q (sram_b_dout),
      .b_bist   (bist_b)
    );
  end

  assign bist_a_dout = sram_a_dout;
  assign bist_b_dout = sram_b_dout;

endmodule
