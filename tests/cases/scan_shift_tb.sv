// ============================================================================
// scan_shift_tb.sv
// Scan shift through the four chains of a chip netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int LIMIT  = 8192;
  localparam int MARGIN = 200;
  localparam int SPREAD = 2;

  logic             core_clk   = 1'b0;
  logic             rst_n      = 1'b0;
  logic             test_mode  = 1'b0;
  logic             scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic             bist_start = 1'b0;
  logic [3:0]       strap      = 4'd5;

  wire  [CHAINS-1:0] scan_out;
  wire              bist_done;
  wire              bist_fail;
  wire  [4:0]       led_drive;
  wire              led_host;

  // 40 ns shift clock
  always #20 core_clk = !core_clk;

  hfbs_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .strap      (strap),
    .led_drive  (led_drive),
    .led_host   (led_host)
  );

  // ---------------------------------------------------------------- one shift
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the shift edge.
  logic [CHAINS-1:0] seen;
  int shifts = 0;

  task automatic shift(input logic [CHAINS-1:0] bits);
    shifts++;
    scan_in = bits;
    @(posedge core_clk);
    @(negedge core_clk);
    seen = scan_out;
  endtask

  // ---------------------------------------------------------------- pattern source
  // One 32-bit Galois LFSR per chain, each from its own seed
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  int length [CHAINS];
  int errors [CHAINS];
  bit failed;
  int scan_flops;
  int total;
  int longest;
  int shortest;
  int cycles;
  int ones [CHAINS];
  int compared [CHAINS];
  int reference;

  logic pattern [CHAINS][LIMIT + MARGIN];

  initial begin
    failed = 0;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = -1;
    end

    // ---------------------------------------------------------------- test mode, reset pulse
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // ---------------------------------------------------------------- flush
    repeat (LIMIT) shift('0);
    for (int c = 0; c < CHAINS; c++) begin
      if (seen[c] !== 1'b0) begin
        $display("chain %0d: scan_out[%0d] is %b after %0d shifts of 0", c, c, seen[c], LIMIT);
        failed = 1;
      end
    end

    // ---------------------------------------------------------------- marker
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      ones[c] = 0;
    end
    for (cycles = 1; cycles <= LIMIT; cycles++) begin
      shift(cycles == 1 ? '1 : '0);
      for (int c = 0; c < CHAINS; c++) begin
        if (seen[c] === 1'b1) begin
          ones[c]++;
          if (length[c] < 0) begin
            length[c] = cycles;
          end
        end
      end
      if (length[0] >= 0 && length[1] >= 0 && length[2] >= 0 && length[3] >= 0 &&
          cycles >= length[0] + 1 && cycles >= length[1] + 1 &&
          cycles >= length[2] + 1 && cycles >= length[3] + 1) begin
        break;
      end
    end

    longest = 0;
    shortest = LIMIT;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("chain %0d: marker not seen within %0d shifts", c, LIMIT);
        failed = 1;
      end else begin
        $display("chain %0d: length %0d flops", c, length[c]);
        if (ones[c] != 1) begin
          $display("chain %0d: marker came out as %0d ones", c, ones[c]);
          failed = 1;
        end
        total += length[c];
        longest = length[c] > longest ? length[c] : longest;
        shortest = length[c] < shortest ? length[c] : shortest;
      end
    end
    // the stitching balances the chains to within two flops
    if (longest - shortest > SPREAD) begin
      $display("chains differ by %0d flops, more than %0d", longest - shortest, SPREAD);
      failed = 1;
    end
    if (scan_flops >= 0) begin
      $display("chains hold %0d of the %0d scan flops of the netlist", total, scan_flops);
      if (total != scan_flops) begin
        failed = 1;
      end
    end

    // ---------------------------------------------------------------- pattern
    // The chains hold zeros ahead of the pattern, so every output bit has
    // one expected value from the first shift on. A chain that never showed
    // the marker is compared at the longest length found, to name its first
    // wrong bit.
    reference = longest > 0 ? longest : LIMIT;
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = length[c] >= 0 ? length[c] : reference;
      if (length[c] < 0) begin
        $display("chain %0d: pattern compared at length %0d", c, reference);
      end
    end
    lfsr[0] = 32'h1D872B41;
    lfsr[1] = 32'h6F3C0A95;
    lfsr[2] = 32'h52E8B7C3;
    lfsr[3] = 32'h0B94D26E;
    for (int i = 0; i < reference + MARGIN; i++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c][i] = lfsr[c][0];
        lfsr[c] = lfsr_step(lfsr[c]);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
    end
    for (int i = 0; i < 2 * reference + MARGIN; i++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = i < reference + MARGIN ? pattern[c][i] : 1'b0;
      end
      shift(bits);
      for (int c = 0; c < CHAINS; c++) begin
        int   index;
        logic expected;
        index = i - compared[c] + 1;
        expected = index >= 0 && index < reference + MARGIN ? pattern[c][index] : 1'b0;
        if (seen[c] !== expected) begin
          if (errors[c] == 0) begin
            $display("chain %0d: first mismatch at shift %0d (pattern bit %0d), expected %b, got %b",
                     c, i, index, expected, seen[c]);
          end
          errors[c]++;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d pattern bits, %0d mismatches", c, reference + MARGIN, errors[c]);
      if (errors[c] != 0) begin
        failed = 1;
      end
    end

    $display("chains shifted %0d times, %0d ns simulated", shifts, $time);
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
