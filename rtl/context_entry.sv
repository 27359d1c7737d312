// ============================================================================
// context_entry.sv
// One live context's register bank
// ============================================================================

module context_entry
  import hfbs_pkg::*;
#(
  parameter int DRIVE        = 0,
  parameter int POINTER_BITS = $clog2(SLICE_WORDS) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // allocation and release
  input  logic                    alloc_hit,
  input  logic [4:0]              alloc_ncq,
  input  logic [15:0]             alloc_uas_tag,
  input  logic                    alloc_write,
  input  logic                    release_hit,

  // shared count port
  input  logic                    count_write,
  input  logic [23:0]             count_left,
  input  logic                    count_zero,
  input  logic                    count_big,
  input  logic [POINTER_BITS-1:0] count_request_ptr,

  // router events
  input  logic                    setup_valid,
  input  logic [DRIVE_BITS-1:0]   setup_drive,
  input  logic [4:0]              setup_ncq,
  input  logic                    setup_write,
  input  logic                    setup_auto,
  output logic                    setup_match,
  input  logic                    act_hit,
  input  logic                    answer_hit,
  input  logic                    sdb_hit,
  input  logic                    fail_hit,
  input  logic [2:0]              fail_code,
  input  logic                    fail_info_take,
  input  logic                    ctx_fail_hit,
  input  logic [2:0]              ctx_fail_code,

  // grant and slice traffic
  input  logic                    pick_hit,
  input  logic                    tx_hit,
  input  logic [POINTER_BITS-1:0] read_ptr_next,
  input  logic                    tx_empty,
  input  logic                    dout_hit,
  input  logic [1:0]              dout_gen,
  input  logic [POINTER_BITS-1:0] data_ptr_next,

  // entry
  output logic                    live,
  output logic                    write,
  output logic                    ended,
  output logic                    sdb_seen,
  output logic                    armed,
  output logic [1:0]              gen,
  output logic [4:0]              ncq,
  output logic [15:0]             uas_tag,
  output logic [23:0]             left,
  output logic                    left_zero,
  output logic                    left_big,
  output logic [2:0]              code,
  output logic                    info_ref,
  output logic [POINTER_BITS-1:0] read_ptr,
  output logic [POINTER_BITS-1:0] data_ptr,
  output logic [POINTER_BITS-1:0] request_ptr,
  output logic [POINTER_BITS-1:0] reserved,
  output logic                    fill_nonzero
);

  // ---------------------------------------------------------------- event decode
  logic own_setup;
  logic setup_arm;
  logic fail_now;
  logic dout_ok;
  logic first_error;
  logic answered;

  assign own_setup   = setup_valid && (setup_drive == DRIVE_BITS'(DRIVE));
  assign setup_match = own_setup && live && answered && !ended && (setup_ncq == ncq) && (setup_write == write);
  assign setup_arm   = setup_match && setup_write && setup_auto;
  assign fail_now    = fail_hit && live && !ended;
  assign dout_ok     = dout_hit && live && (dout_gen == gen);
  assign first_error = (code == CPL_GOOD);

  // ---------------------------------------------------------------- state flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live     <= 1'b0;
      answered <= 1'b0;
      ended    <= 1'b0;
      sdb_seen <= 1'b0;
      armed    <= 1'b0;
      code     <= CPL_GOOD;
      info_ref <= 1'b0;
    end else if (alloc_hit) begin
      live     <= 1'b1;
      answered <= 1'b0;
      ended    <= 1'b0;
      sdb_seen <= 1'b0;
      armed    <= 1'b0;
      code     <= CPL_GOOD;
      info_ref <= 1'b0;
    end else begin
      if (release_hit) begin
        live <= 1'b0;
      end

      if (answer_hit) begin
        answered <= 1'b1;
      end

      if (fail_now) begin
        ended <= 1'b1;
      end

      if (sdb_hit && live) begin
        sdb_seen <= 1'b1;
      end

      if (fail_now || pick_hit) begin
        armed <= 1'b0;
      end else if (setup_arm || (act_hit && live && write && !ended)) begin
        armed <= 1'b1;
      end

      if (fail_now && first_error) begin
        code     <= fail_code;
        info_ref <= fail_info_take;
      end else if (ctx_fail_hit && live && first_error) begin
        code <= ctx_fail_code;
      end
    end
  end

  // ---------------------------------------------------------------- command identity
  logic identity_clk;

  clock_gate u_identity_gate (
    .clk         (clk),
    .enable      (alloc_hit),
    .test_enable (test_enable),
    .gclk        (identity_clk)
  );

  always_ff @(posedge identity_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen <= 2'd0;
    end else begin
      gen <= gen + 2'd1;
    end
  end

  always_ff @(posedge identity_clk) begin
    write   <= alloc_write;
    ncq     <= alloc_ncq;
    uas_tag <= alloc_uas_tag;
  end

  // ---------------------------------------------------------------- count, written through the shared port
  // left counts the dwords still to reach data-in (read) or still to be
  // requested from data-out (write), and left_big is set from 2048 up.
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_write),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      left        <= '0;
      left_zero   <= 1'b1;
      left_big    <= 1'b0;
      request_ptr <= '0;
    end else begin
      left        <= count_left;
      left_zero   <= count_zero;
      left_big    <= count_big;
      request_ptr <= count_request_ptr;
    end
  end

  // ---------------------------------------------------------------- slice pointers
  // The incremented values come from the scoreboard, which moves at most one
  // read pointer and one data pointer per cycle.
  logic read_clk;
  logic data_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (alloc_hit || tx_hit),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (alloc_hit || dout_ok),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (alloc_hit) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr_next;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ptr <= '0;
    end else if (alloc_hit) begin
      data_ptr <= '0;
    end else begin
      data_ptr <= data_ptr_next;
    end
  end

  assign reserved = request_ptr - read_ptr;

  // slice holds a word, cleared when the sending context reads its last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_nonzero <= 1'b0;
    end else if (alloc_hit) begin
      fill_nonzero <= 1'b0;
    end else if (dout_ok) begin
      fill_nonzero <= 1'b1;
    end else if (tx_hit && tx_empty) begin
      fill_nonzero <= 1'b0;
    end
  end

endmodule
