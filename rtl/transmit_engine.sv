// ============================================================================
// transmit_engine.sv
// Data FIS and router FIS writer for the transmit queue
// ============================================================================

module transmit_engine
  import hfbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // grant from the scoreboard
  input  logic                       gr_valid,
  input  logic [CTX_BITS-1:0]        gr_ctx,
  input  logic [DRIVE_BITS-1:0]      gr_drive,
  input  logic [8:0]                 gr_addr,
  input  logic [11:0]                gr_dwords,
  output logic                       gr_take,
  input  logic [6:0]                 ctx_tx_fill,
  input  logic                       ctx_tx_drop,

  // router FISes
  input  logic                       rtx_valid,
  input  logic [31:0]                rtx_data,
  input  logic                       rtx_last,
  input  logic [7:0]                 rtx_owner,
  output logic                       rtx_ready,

  // transmit queue
  input  logic                       txq_up,
  output logic                       txq_valid,
  output logic [31:0]                txq_data,
  input  logic                       txq_ready,
  output logic                       txq_commit,
  output logic                       txr_valid,
  output tx_rec_t                    txr_data,
  input  logic                       txr_ready,

  // slice reads, never refused by the scheduler
  output logic                       rd_req,
  output logic [DRIVE_BITS-1:0]      rd_drive,
  output logic [8:0]                 rd_addr,
  output logic                       rd_first,
  output logic [CTX_BITS-1:0]        rd_ctx,
  output logic                       rd_epoch,
  input  logic                       ret_valid,
  input  logic [63:0]                ret_data,
  input  logic                       ret_epoch,

  output logic                       fis_end
);

  localparam int SLICE_BITS = $clog2(SLICE_WORDS);
  localparam int DEPTH      = 4;

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_DATA,
    TX_ROUTER
  } tx_state_t;

  tx_state_t             state;
  logic [CTX_BITS-1:0]   ctx;
  logic [DRIVE_BITS-1:0] drive;
  logic [8:0]            addr;
  logic [10:0]           words_to_issue;
  logic [11:0]           dwords_to_emit;
  logic                  header_pending;
  logic                  drop;
  logic                  drop_now;
  logic                  epoch;
  logic [2:0]            held;
  logic                  read_last;
  logic [6:0]            fill_seen;
  logic                  prefer_router;
  logic [11:0]           router_count;

  // ---------------------------------------------------------------- start
  logic take_data;
  logic start_router;
  logic can_start;

  // A grant is taken even while the queue is down, and the FIS ends at
  // once, so a context failed by the link loss does not wait in the grant
  // register until the link returns.
  assign can_start    = (state == TX_IDLE) && !txr_valid;
  assign take_data    = can_start && gr_valid && (!rtx_valid || !prefer_router);
  assign start_router = can_start && txq_up && rtx_valid && !take_data;
  assign gr_take      = take_data;

  // ---------------------------------------------------------------- slice fill of the sending context
  // The scoreboard looks up the context granted in this cycle, else the
  // sending one. fill_seen lags it by one cycle and misses the read issued
  // in the cycle before, which is subtracted here.
  logic [CTX_BITS-1:0] fill_select;
  logic                words_available;

  assign fill_select = take_data ? gr_ctx : ctx;

  assign words_available = (fill_seen > 7'(read_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_seen <= '0;
      drop_now  <= 1'b0;
      read_last <= 1'b0;
    end else begin
      fill_seen <= ctx_tx_fill;
      drop_now  <= ctx_tx_drop;
      read_last <= rd_req;
    end
  end

  // ---------------------------------------------------------------- slice reads
  logic data_read;

  assign data_read = (state == TX_DATA) && txq_up && !drop && !drop_now && (words_to_issue != '0) &&
                     words_available && (held < 3'(DEPTH));
  assign rd_req    = take_data || data_read;
  assign rd_drive  = take_data ? gr_drive : drive;
  assign rd_addr   = take_data ? gr_addr : addr;
  assign rd_first  = take_data;
  assign rd_ctx    = fill_select;
  assign rd_epoch  = take_data ? !epoch : epoch;

  // ---------------------------------------------------------------- returned words
  logic [DEPTH-1:0][63:0] fifo;
  logic [1:0]             fifo_write_ptr;
  logic [1:0]             fifo_read_ptr;
  logic [2:0]             fifo_count;
  logic                   fifo_push;
  logic                   fifo_pop;
  logic                   half;

  assign fifo_push = ret_valid && (ret_epoch == epoch) && (state == TX_DATA) && !drop;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_ptr] <= ret_data;
    end
  end

  // ---------------------------------------------------------------- dword emission
  logic        emit_valid;
  logic [31:0] emit_data;
  logic        emit_commit;
  logic        emit_ready;
  logic        emit;
  logic        from_fifo;

  always_comb begin
    emit_valid  = 1'b0;
    emit_data   = '0;
    emit_commit = 1'b1;
    from_fifo   = 1'b0;
    if (state == TX_DATA) begin
      if (header_pending) begin
        emit_valid = 1'b1;
        emit_data  = {21'd0, drive, FIS_DATA};
      end else if (drop || drop_now) begin
        emit_valid = 1'b1;
      end else if (fifo_count != '0) begin
        emit_valid = 1'b1;
        from_fifo  = 1'b1;
        emit_data  = half ? fifo[fifo_read_ptr][63:32] : fifo[fifo_read_ptr][31:0];
      end
    end else if (state == TX_ROUTER) begin
      emit_valid  = rtx_valid && txq_up;
      emit_data   = rtx_data;
      emit_commit = rtx_last;
    end
  end

  assign emit      = emit_valid && emit_ready;
  assign fifo_pop  = emit && from_fifo && half;
  assign rtx_ready = (state == TX_ROUTER) && txq_up && emit_ready;

  skid_buffer #(
    .WIDTH (33)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (!txq_up),
    .in_valid  (emit_valid),
    .in_data   ({emit_commit, emit_data}),
    .in_ready  (emit_ready),
    .out_valid (txq_valid),
    .out_data  ({txq_commit, txq_data}),
    .out_ready (txq_ready)
  );

  // ---------------------------------------------------------------- control
  logic data_done;

  assign data_done = (state == TX_DATA) && emit && (dwords_to_emit == 12'd1);
  assign fis_end   = data_done || ((state == TX_DATA) && !txq_up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= TX_IDLE;
      ctx            <= '0;
      drive          <= '0;
      addr           <= '0;
      words_to_issue <= '0;
      dwords_to_emit <= '0;
      header_pending <= 1'b0;
      drop           <= 1'b0;
      epoch          <= 1'b0;
      held           <= '0;
      half           <= 1'b0;
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
      prefer_router  <= 1'b0;
      router_count   <= '0;
      txr_valid      <= 1'b0;
      txr_data       <= '0;
    end else begin
      if (txr_valid && (txr_ready || !txq_up)) begin
        txr_valid <= 1'b0;
      end

      if (fifo_push) begin
        fifo_write_ptr <= (fifo_write_ptr == 2'(DEPTH - 1)) ? 2'd0 : fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= (fifo_read_ptr == 2'(DEPTH - 1)) ? 2'd0 : fifo_read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      held       <= held + 3'(rd_req) - 3'(fifo_pop);

      if (rd_req) begin
        addr <= {rd_addr[8:SLICE_BITS], rd_addr[SLICE_BITS-1:0] + 1'b1};
      end

      case (state)
        TX_IDLE: begin
          if (take_data) begin
            state          <= TX_DATA;
            ctx            <= gr_ctx;
            drive          <= gr_drive;
            words_to_issue <= gr_dwords[11:1] - 11'd1;
            dwords_to_emit <= gr_dwords + 12'd1;
            header_pending <= 1'b1;
            drop           <= 1'b0;
            epoch          <= !epoch;
            held           <= 3'd1;
            half           <= 1'b0;
            fifo_write_ptr <= '0;
            fifo_read_ptr  <= '0;
            fifo_count     <= '0;
            prefer_router  <= 1'b1;
            txr_valid      <= 1'b1;
            txr_data       <= '{count: gr_dwords + 12'd1, owner: 8'h80 | 8'(gr_ctx)};
          end else if (start_router) begin
            state         <= TX_ROUTER;
            router_count  <= '0;
            prefer_router <= 1'b0;
          end
        end

        TX_DATA: begin
          if (data_read) begin
            words_to_issue <= words_to_issue - 11'd1;
          end
          if (drop_now) begin
            drop <= 1'b1;
          end
          if (emit) begin
            dwords_to_emit <= dwords_to_emit - 12'd1;
            header_pending <= 1'b0;
            if (from_fifo) begin
              half <= !half;
            end
          end
          if (data_done || !txq_up) begin
            state <= TX_IDLE;
          end
        end

        default: begin
          if (!txq_up) begin
            state <= TX_IDLE;
          end else if (emit) begin
            router_count <= router_count + 12'd1;
            if (rtx_last) begin
              state     <= TX_IDLE;
              txr_valid <= 1'b1;
              txr_data  <= '{count: router_count + 12'd1, owner: rtx_owner};
            end
          end
        end
      endcase
    end
  end

endmodule
