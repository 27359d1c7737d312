// ============================================================================
// async_fifo_tb.sv
// Flop FIFO against a skewed far reset
// ============================================================================

`timescale 1ns/1ps

module async_fifo_tb;

  parameter int DEPTH_BITS = 3;
  parameter int FILL       = 5;

  localparam int WIDTH = 8;
  localparam int LAP   = 2 ** (DEPTH_BITS + 1);

  // ==========================================================================
  // Clocks, FIFO
  // ==========================================================================

  // write side at the SATA clock, read side at the core clock
  logic w_clk = 1'b0;
  logic r_clk = 1'b0;

  always #6.6665 w_clk = ~w_clk;
  always #4.237  r_clk = ~r_clk;

  logic             w_rst_n = 1'b0;
  logic             r_rst_n = 1'b0;
  logic             w_up;
  logic             w_valid = 1'b0;
  logic [WIDTH-1:0] w_data = '0;
  logic             w_ready;
  logic             r_up;
  logic             r_valid;
  logic [WIDTH-1:0] r_data;
  logic             r_ready = 1'b1;

  async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_BITS (DEPTH_BITS)
  ) u_fifo (
    .w_clk   (w_clk),
    .w_rst_n (w_rst_n),
    .w_up    (w_up),
    .w_valid (w_valid),
    .w_data  (w_data),
    .w_ready (w_ready),
    .r_clk   (r_clk),
    .r_rst_n (r_rst_n),
    .r_up    (r_up),
    .r_valid (r_valid),
    .r_data  (r_data),
    .r_ready (r_ready)
  );

  // ==========================================================================
  // Read side record
  // ==========================================================================

  // Every entry taken is logged. The read side takes at once, so after a
  // drain nothing more may appear until the next write.
  logic [WIDTH-1:0] taken[$];
  int unsigned      failures = 0;

  always @(posedge r_clk)
    if (r_valid && r_ready)
      taken.push_back(r_data);

  function automatic void fail(string message);
    failures++;
    $display("[%0t] FIFO CHECK FAILED: %s", $time, message);
  endfunction

  function automatic logic [DEPTH_BITS:0] gray(int value);
    logic [DEPTH_BITS:0] binary = (DEPTH_BITS + 1)'(value);
    return binary ^ (binary >> 1);
  endfunction

  // Forced synchronizer inputs, one per pointer bit
  logic [DEPTH_BITS:0] early_mask = '0;

  for (genvar i = 0; i <= DEPTH_BITS; i++) begin : g_early
    always @(early_mask[i])
      if (early_mask[i])
        force u_fifo.g_sync_write[i].u_sync.d = 1'b0;
      else
        release u_fifo.g_sync_write[i].u_sync.d;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_up(string when);
    int cycles = 0;
    while (!(w_up && r_up) && cycles < 200) begin
      @(posedge r_clk);
      cycles++;
    end
    if (!(w_up && r_up))
      fail($sformatf("%s: w_up %0b r_up %0b after 200 read cycles", when, w_up, r_up));
    repeat (4) @(posedge w_clk);
  endtask

  task automatic write_entry(logic [WIDTH-1:0] value);
    @(negedge w_clk);
    w_valid = 1'b1;
    w_data = value;
    do
      @(posedge w_clk);
    while (!w_ready);
    #0.1;
    w_valid = 1'b0;
  endtask

  // Entries written and drained, with the order and values checked
  task automatic fill_and_drain(int count, logic [WIDTH-1:0] base, string when);
    taken.delete();
    for (int i = 0; i < count; i++)
      write_entry(base + WIDTH'(i));
    repeat (12) @(posedge r_clk);
    if (taken.size() != count) begin
      fail($sformatf("%s: %0d entries read, %0d written", when, taken.size(), count));
    end else begin
      foreach (taken[i])
        if (taken[i] != base + WIDTH'(i))
          fail($sformatf("%s: entry %0d read as %02h, written as %02h", when, i, taken[i], base + WIDTH'(i)));
    end
    taken.delete();
  endtask

  // One write-side reset with both pointers at FILL, a full lap after the
  // start, so every slot holds an entry already consumed. With early set to
  // a pointer bit, that bit's synchronizer input takes its reset value one
  // read edge before the reset, so it sees the reset one edge ahead of the
  // request's synchronizer. Nothing may be read from then on.
  task automatic far_reset(int early);
    string what = "far reset";
    logic [DEPTH_BITS:0] fill_gray = gray(FILL);

    if (early >= 0)
      what = $sformatf("far reset, pointer bit %0d one edge early", early);

    r_rst_n = 1'b0;
    w_rst_n = 1'b0;
    #50;
    r_rst_n = 1'b1;
    w_rst_n = 1'b1;
    wait_up({what, ", start"});
    fill_and_drain(LAP + FILL, 8'h40, {what, ", fill"});
    if (u_fifo.write_gray != fill_gray || u_fifo.read_pointer != (DEPTH_BITS + 1)'(FILL))
      fail($sformatf("%s: pointers not at %0d before the reset; case not reached", what, FILL));
    if (early >= 0 && !fill_gray[early])
      fail($sformatf("%s: bit %0d does not change at the reset; case not reached", what, early));

    @(posedge r_clk);
    #0.5;
    if (early >= 0)
      early_mask[early] = 1'b1;
    @(posedge r_clk);
    #0.5;
    w_rst_n = 1'b0;
    repeat (2) @(posedge w_clk);
    early_mask = '0;
    repeat (4) @(posedge w_clk);
    @(negedge w_clk);
    w_rst_n = 1'b1;
    wait_up({what, ", return"});
    repeat (8) @(posedge r_clk);

    // stale entries, then one fresh entry through
    if (taken.size() != 0)
      foreach (taken[i])
        fail($sformatf("%s: entry %02h read after the reset, although every entry written was consumed before it", what, taken[i]));
    else
      $display("[%0t] %s: nothing read", $time, what);
    fill_and_drain(1, 8'h5C, {what, ", after"});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [DEPTH_BITS:0] fill_gray;

  initial begin
    $display("FIFO depth %0d, pointers at %0d", 2 ** DEPTH_BITS, FILL);
    far_reset(-1);
    fill_gray = gray(FILL);
    for (int bit_index = 0; bit_index <= DEPTH_BITS; bit_index++)
      if (fill_gray[bit_index])
        far_reset(bit_index);
    if (failures == 0)
      $display("FIFO PASS depth %0d", 2 ** DEPTH_BITS);
    else
      $display("FIFO FAIL depth %0d: %0d checks failed", 2 ** DEPTH_BITS, failures);
    $finish;
  end

  initial begin
    #(100us);
    $display("FIFO FAIL depth %0d: still running after 100 us", 2 ** DEPTH_BITS);
    $finish;
  end

endmodule
