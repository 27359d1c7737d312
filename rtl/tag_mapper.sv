// ============================================================================
// tag_mapper.sv
// NCQ tag allocation, tag table and issue order
// ============================================================================

module tag_mapper
  import hfbs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // new commands from the UAS engine
  input  logic                            nc_valid,
  input  logic [DRIVE_BITS-1:0]           nc_lun,
  input  logic [15:0]                     nc_uas_tag,
  input  logic [47:0]                     nc_lba,
  input  logic [15:0]                     nc_blocks,
  input  logic [1:0]                      nc_kind,
  output logic                            nc_ready,
  output logic                            nc_rsp_valid,
  output logic                            nc_rsp_full,
  input  logic [DRIVES-1:0][4:0]          drv_queue_depth,

  // issue order to the router
  output logic                            iss_valid,
  output logic [DRIVE_BITS-1:0]           iss_drive,
  output logic [4:0]                      iss_ncq,
  output logic [1:0]                      iss_kind,
  input  logic                            iss_ready,

  // table reads and frees from the router
  input  logic                            tt_rd_valid,
  input  logic [DRIVE_BITS-1:0]           tt_rd_drive,
  input  logic [4:0]                      tt_rd_ncq,
  output logic                            tt_rsp_valid,
  output logic [15:0]                     tt_rsp_uas_tag,
  output logic [47:0]                     tt_rsp_lba,
  output logic [15:0]                     tt_rsp_blocks,
  output logic [1:0]                      tt_rsp_kind,
  input  logic                            tf_valid,
  input  logic [DRIVE_BITS-1:0]           tf_drive,
  input  logic [4:0]                      tf_ncq,
  output logic [DRIVES-1:0][NCQ_TAGS-1:0] tag_used,

  // tag table macros
  output logic                            ram_men,
  output logic                            ram_wen,
  output logic                            ram_ren,
  output logic [7:0]                      ram_addr,
  output logic [127:0]                    ram_din,
  input  logic [127:0]                    ram_dout
);

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic                            hold_valid;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] queued;
  logic [DRIVES-1:0][NCQ_TAGS-1:0] free_mask;
  logic [DRIVES-1:0][4:0]          lowest_free;
  logic [DRIVES-1:0]               none_free;
  logic [4:0]                      free_tag;
  logic                            lun_valid;
  logic                            full;
  logic                            nc_take;
  logic                            alloc;

  assign nc_ready  = !hold_valid;
  assign nc_take   = nc_valid && nc_ready;
  assign lun_valid = nc_lun < DRIVE_BITS'(DRIVES);

  // The lowest free tag of every drive is registered from the masks of the
  // cycle before. A request is never taken in the cycle after an allocation
  // (the table write is still held), so the registered value always includes
  // the last allocation. A tag freed in the cycle before is missed once.
  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      for (int t = 0; t < NCQ_TAGS; t++) begin
        free_mask[d][t] = !tag_used[d][t] && !queued[d][t] && (5'(t) <= drv_queue_depth[d]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_free <= '0;
      none_free   <= '1;
    end else begin
      for (int d = 0; d < DRIVES; d++) begin
        lowest_free[d] <= '0;
        for (int t = NCQ_TAGS - 1; t >= 0; t--) begin
          if (free_mask[d][t]) begin
            lowest_free[d] <= 5'(t);
          end
        end
        none_free[d] <= free_mask[d] == '0;
      end
    end
  end

  always_comb begin
    free_tag = '0;
    full     = 1'b1;
    for (int d = 0; d < DRIVES; d++) begin
      if (nc_lun == DRIVE_BITS'(d)) begin
        free_tag = lowest_free[d];
        full     = none_free[d];
      end
    end
  end

  assign alloc = nc_take && lun_valid && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nc_rsp_valid <= 1'b0;
      nc_rsp_full  <= 1'b0;
    end else begin
      nc_rsp_valid <= nc_take;
      nc_rsp_full  <= full;
    end
  end

  // ==========================================================================
  // Table entry waiting for its write
  // ==========================================================================

  logic        hold_clk;
  logic [7:0]  hold_addr;
  logic [47:0] hold_lba;
  logic [15:0] hold_blocks;
  logic [15:0] hold_uas_tag;
  logic [1:0]  hold_kind;
  logic        write_now;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr    <= {nc_lun, free_tag};
    hold_lba     <= nc_lba;
    hold_blocks  <= nc_blocks;
    hold_uas_tag <= nc_uas_tag;
    hold_kind    <= nc_kind;
  end

  // reads have the port first, so the write waits for an idle cycle
  assign write_now = hold_valid && !tt_rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (alloc) begin
      hold_valid <= 1'b1;
    end else if (write_now) begin
      hold_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Tag table port
  // ==========================================================================

  // entry: low word {blocks, LBA}, high word {state, kind, UAS tag}
  assign ram_ren  = tt_rd_valid;
  assign ram_wen  = write_now;
  assign ram_men  = tt_rd_valid || write_now;
  assign ram_addr = tt_rd_valid ? {tt_rd_drive, tt_rd_ncq} : hold_addr;
  assign ram_din  = {45'b0, 1'b1, hold_kind, hold_uas_tag, hold_blocks, hold_lba};

  logic [2:0] read_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], tt_rd_valid};
    end
  end

  assign tt_rsp_valid   = read_pipe[2];
  assign tt_rsp_lba     = ram_dout[47:0];
  assign tt_rsp_blocks  = ram_dout[63:48];
  assign tt_rsp_uas_tag = ram_dout[79:64];
  assign tt_rsp_kind    = ram_dout[81:80];

  // ==========================================================================
  // Issue FIFOs, one per drive
  // ==========================================================================

  // An entry is pushed in the cycle its table write is presented, so a read
  // of that entry by the router always reaches the macro after the write.
  logic [DRIVES-1:0][NCQ_TAGS-1:0][6:0] order;
  logic [DRIVES-1:0][4:0]               write_ptr;
  logic [DRIVES-1:0][4:0]               read_ptr;
  logic [DRIVES-1:0][5:0]               count;
  logic [DRIVES-1:0]                    push;
  logic [DRIVES-1:0]                    pop;
  logic [DRIVES-1:0][4:0]               head_tag;
  logic [DRIVES-1:0][1:0]               head_kind;
  logic [DRIVES-1:0]                    head_live;
  logic [DRIVES-1:0]                    showable;
  logic                                 take;

  assign take = iss_valid && iss_ready;

  // The head of each FIFO is kept in a register of its own, and the entry
  // after it is selected ahead of the pop, so a late iss_ready only steers
  // the last multiplexer.
  logic [DRIVES-1:0][6:0] head;
  logic [DRIVES-1:0][4:0] following_ptr;
  logic [DRIVES-1:0][6:0] following;
  logic [DRIVES-1:0][6:0] staying;
  logic [6:0]             pushed;

  assign pushed = {hold_kind, hold_addr[4:0]};

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      push[d]          = write_now && (hold_addr[7:5] == DRIVE_BITS'(d));
      head_tag[d]      = head[d][4:0];
      head_kind[d]     = head[d][6:5];
      head_live[d]     = tag_used[d][head_tag[d]];
      following_ptr[d] = read_ptr[d] + 5'd1;
      following[d]     = (push[d] && write_ptr[d] == following_ptr[d]) ? pushed : order[d][following_ptr[d]];
      staying[d]       = (push[d] && count[d] == 6'd0) ? pushed : head[d];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DRIVES; d++) begin
      head[d] <= pop[d] ? following[d] : staying[d];
    end
  end

  // A head whose tag was freed before issue is dropped here, never shown.
  // showable leaves out this cycle's take, which iss_ready decides late; the
  // round robin below applies it instead.
  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      pop[d] = (count[d] != 6'd0) && (!head_live[d] || (take && iss_drive == DRIVE_BITS'(d)));
      showable[d] = (count[d] != 6'd0) && head_live[d]
                    && !(tf_valid && tf_drive == DRIVE_BITS'(d) && tf_ncq == head_tag[d]);
    end
  end

  // each entry is a gated bank, so the 160 entries need no hold multiplexers
  for (genvar d = 0; d < DRIVES; d++) begin : g_order
    for (genvar e = 0; e < NCQ_TAGS; e++) begin : g_entry
      logic       entry_clk;
      logic [6:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[d] && write_ptr[d] == 5'(e)),
        .test_enable (test_enable),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= pushed;
      end

      assign order[d][e] = entry;
    end
  end

  // both outcomes of the count are formed ahead of the late pop
  logic [DRIVES-1:0][5:0] count_kept;
  logic [DRIVES-1:0][5:0] count_popped;

  always_comb begin
    for (int d = 0; d < DRIVES; d++) begin
      count_kept[d]   = push[d] ? count[d] + 6'd1 : count[d];
      count_popped[d] = push[d] ? count[d] : count[d] - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      for (int d = 0; d < DRIVES; d++) begin
        if (push[d]) begin
          write_ptr[d] <= write_ptr[d] + 5'd1;
        end
        if (pop[d]) begin
          read_ptr[d] <= following_ptr[d];
        end
        count[d] <= pop[d] ? count_popped[d] : count_kept[d];
      end
    end
  end

  // ==========================================================================
  // Used and queued masks
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_used <= '0;
      queued   <= '0;
    end else begin
      for (int d = 0; d < DRIVES; d++) begin
        for (int t = 0; t < NCQ_TAGS; t++) begin
          if (alloc && nc_lun == DRIVE_BITS'(d) && free_tag == 5'(t)) begin
            tag_used[d][t] <= 1'b1;
          end else if (tf_valid && tf_drive == DRIVE_BITS'(d) && tf_ncq == 5'(t)) begin
            tag_used[d][t] <= 1'b0;
          end
          if (push[d] && hold_addr[4:0] == 5'(t)) begin
            queued[d][t] <= 1'b1;
          end else if (pop[d] && head_tag[d] == 5'(t)) begin
            queued[d][t] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Round-robin view of the heads
  // ==========================================================================

  // The drive just shown comes last, so a take can only withdraw it when no
  // other drive has a head. The take then steers iss_valid alone.
  logic [DRIVE_BITS-1:0] next_drive;
  logic                  next_found;
  logic                  other_found;

  always_comb begin
    next_drive  = iss_drive;
    other_found = 1'b0;
    for (int step = DRIVES - 1; step >= 1; step--) begin
      if (showable[(int'(iss_drive) + step) % DRIVES]) begin
        next_drive  = DRIVE_BITS'((int'(iss_drive) + step) % DRIVES);
        other_found = 1'b1;
      end
    end
    next_found = other_found || (showable[iss_drive] && !take);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_drive <= '0;
      iss_ncq   <= '0;
      iss_kind  <= '0;
    end else begin
      iss_valid <= next_found;
      iss_drive <= next_drive;
      iss_ncq   <= head_tag[next_drive];
      iss_kind  <= head_kind[next_drive];
    end
  end

endmodule
