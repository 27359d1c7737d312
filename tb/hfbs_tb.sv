// ============================================================================
// hfbs_tb.sv
// Chip testbench
// ============================================================================

module hfbs_tb;

  import hfbs_tb_pkg::*;

  localparam int DRIVES = 5;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name = "workload";
  real    core_period_ns = 8.474;
  real    usb_period_ns = 8.000;
  real    sata_period_ns = 13.333;
  int     sata_phase_ps = 0;
  int     watchdog_us = 0;
  int     seed = 1;
  real    sata_stretch_ns = 0.0;

  // ==========================================================================
  // Pads
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic       bist_start = 1'b0;
  logic [3:0] strap = 4'b0101;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;
  wire  [4:0] led_drive;
  wire        led_host;

  hfbs_chip dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .strap         (strap),
    .led_drive     (led_drive),
    .led_host      (led_host),
    .usb_ssrx_p    (),
    .usb_ssrx_n    (),
    .usb_sstx_p    (),
    .usb_sstx_n    (),
    .usb_dp        (),
    .usb_dm        (),
    .usb_vbus      (),
    .usb_rext      (),
    .usb_xi        (),
    .usb_xo        (),
    .usb_avdd      (),
    .usb_avss      (),
    .sata_rx_p     (),
    .sata_rx_n     (),
    .sata_tx_p     (),
    .sata_tx_n     (),
    .sata_rext     (),
    .sata_refclk_p (),
    .sata_refclk_n (),
    .sata_avdd     (),
    .sata_avss     ()
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  usb_host       u_host ();
  sata_device    u_sata ();
  hfbs_ref_model u_ref ();

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("sata_phase_ps=%d", sata_phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    sata_dev_pkg::trace_frames = $test$plusargs("sata_trace");
    void'($urandom(seed));
  end

  initial begin
    #(core_period_ns / 4.0);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    usb_clk = 1'b0;
    forever #(usb_period_ns / 2.0) usb_clk = ~usb_clk;
  end

  // A stretch lengthens one low phase of the SATA clock, which moves its
  // phase against core_clk for the next measurement. A PHY clock stop holds
  // the clock low after a falling edge.
  initial begin
    sata_dev_pkg::sata_clk = 1'b0;
    #(sata_phase_ps * 1ps);
    forever begin
      #(sata_period_ns / 2.0) sata_dev_pkg::sata_clk = 1'b1;
      #(sata_period_ns / 2.0 + sata_stretch_ns) sata_dev_pkg::sata_clk = 1'b0;
      sata_stretch_ns = 0.0;
      if (sata_dev_pkg::clock_stop_ns > 0.0) begin
        #(sata_dev_pkg::clock_stop_ns);
        sata_dev_pkg::clock_stop_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  always @(posedge usb_clk)
    while (u_host.completed.size() != 0)
      u_ref.check(u_host.completed.pop_front());

  // quiet pins while the USB side is in reset
  // The model samples the pins on the falling edge before the reset it
  // drives there has acted, so the check starts two rising edges later.
  bit usb_reset_seen = 1'b0;
  bit usb_reset_held = 1'b0;
  bit chip_reset_seen = 1'b0;
  bit chip_reset_held = 1'b0;
  bit bist_hold_seen = 1'b0;

  always @(posedge usb_clk) begin
    u_host.quiet_expected = (usb_reset_held && usb_reset_seen) || (chip_reset_held && chip_reset_seen) || bist_hold_seen;
    usb_reset_held = usb_reset_seen;
    chip_reset_held = chip_reset_seen;
    usb_reset_seen = !usb_rst_n;
    chip_reset_seen = !rst_n;
    if (!bist_start)
      bist_hold_seen = 1'b0;
  end

  // activity on the LED pads
  int unsigned led_drive_changes[DRIVES];
  int unsigned led_host_changes = 0;

  initial
    foreach (led_drive_changes[d])
      led_drive_changes[d] = 0;

  always @(led_drive) begin
    for (int d = 0; d < DRIVES; d++)
      led_drive_changes[d]++;
  end

  always @(led_host)
    led_host_changes++;

  // ==========================================================================
  // SATA device knobs
  // ==========================================================================

  function automatic void sata_defaults();
    sata_dev_pkg::bays_fitted = 5;
    for (int d = 0; d < DRIVES; d++) begin
      sata_dev_pkg::auto_activate[d] = 1'b1;
      sata_dev_pkg::queue_depth[d] = 32;
      sata_dev_pkg::order_seed[d] = seed + d;
      sata_dev_pkg::highest_tag_first[d] = 1'b0;
      sata_dev_pkg::medium_error_lba[d] = -1;
      sata_dev_pkg::crc_bad_nth[d] = 0;
      sata_dev_pkg::r_err_nth[d] = 0;
      sata_dev_pkg::no_signature[d] = 1'b0;
    end
  endfunction

  function automatic int unsigned sata_violations();
    return sata_dev_pkg::violation_total();
  endfunction

  function automatic void sata_report();
    sata_dev_pkg::report_violations();
  endfunction

  function automatic int unsigned sata_host_data_fis(int drive);
    return sata_dev_pkg::host_data_fis_count[drive];
  endfunction

  function automatic longint sata_capacity(int drive);
    return sata_dev_pkg::capacity_blocks[drive];
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  int unsigned next_tag = 1;

  function automatic bit [15:0] new_tag();
    bit [15:0] tag;
    do begin
      tag = 16'(next_tag);
      next_tag = next_tag >= 16'hEFFF ? 1 : next_tag + 1;
    end while (u_host.tag_busy(tag));
    return tag;
  endfunction

  // Commands reach the model and the host through one dispatcher, so the
  // model's code is elaborated once and not at every call site.
  host_command issue_queue[$];
  event        issue_event;

  function automatic void issue(host_command command, bit value_checked = 1'b1);
    command.value_checked = value_checked;
    issue_queue.push_back(command);
    ->issue_event;
  endfunction

  always @(issue_event or posedge usb_clk) begin
    host_command command;
    while (issue_queue.size() != 0) begin
      command = issue_queue.pop_front();
      u_ref.predict(command, command.value_checked);
      if (command.forced.size() != 0)
        command.allowed = command.forced;
      foreach (command.extra[i])
        command.allowed.push_back(command.extra[i]);
      u_host.submit(command);
    end
  end

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  task automatic usb_cycles(int count);
    repeat (count) @(posedge usb_clk);
  endtask

  // USB edge at a fixed core_clk phase
  // The USB edges slip against core_clk by the period difference in every
  // cycle, so the first edge whose phase falls below the level lies within
  // one slip of it.
  realtime core_rise = 0;

  always @(posedge core_clk)
    core_rise = $realtime;

  task automatic usb_edge_at_core_phase(realtime level = 4ns);
    realtime phase;
    realtime last = 0;

    forever begin
      @(posedge usb_clk);
      phase = $realtime - core_rise;
      if (phase < level && last >= level)
        break;
      last = phase;
    end
  endtask

  task automatic wait_done(host_command command, real limit_us);
    realtime limit = $realtime + limit_us * 1us;
    while (!command.done && !command.dropped && $realtime < limit)
      @(posedge usb_clk);
    if (!command.done && !command.dropped)
      fail($sformatf("%s: no status within %0.1f us", command.name, limit_us));
    @(posedge usb_clk);
  endtask

  task automatic wait_sent(host_command command, real limit_us);
    realtime limit = $realtime + limit_us * 1us;
    while (!command.sent && $realtime < limit)
      @(posedge usb_clk);
    if (!command.sent)
      fail($sformatf("%s: IU not sent within %0.1f us", command.name, limit_us));
  endtask

  task automatic wait_idle(real limit_us);
    realtime limit = $realtime + limit_us * 1us;
    host_command list[$];
    @(posedge usb_clk);
    while (u_host.busy_count() != 0 && $realtime < limit)
      @(posedge usb_clk);
    if (u_host.busy_count() != 0) begin
      fail($sformatf("%0d commands without status after %0.1f us", u_host.busy_count(), limit_us));
      u_host.snapshot(list);
      foreach (list[i])
        $display("  outstanding: %s", list[i].name);
    end
    usb_cycles(2);
  endtask

  task automatic wait_din(longint unsigned mark, real limit_us);
    realtime limit = $realtime + limit_us * 1us;
    while (u_host.din_bytes < mark && $realtime < limit)
      @(posedge usb_clk);
    if (u_host.din_bytes < mark)
      fail($sformatf("data-in stopped at %0d bytes, %0d awaited", u_host.din_bytes, mark));
  endtask

  task automatic wait_dout(longint unsigned mark, real limit_us);
    realtime limit = $realtime + limit_us * 1us;
    while (u_host.dout_words < mark && $realtime < limit)
      @(posedge usb_clk);
    if (u_host.dout_words < mark)
      fail($sformatf("data-out stopped at %0d dwords, %0d awaited", u_host.dout_words, mark));
  endtask

  task automatic wait_data(host_command command, int bytes, real limit_us);
    realtime limit = $realtime + limit_us * 1us;
    while (command.data_in.size() < bytes && !command.done && !command.dropped && $realtime < limit)
      @(posedge usb_clk);
    if (command.data_in.size() < bytes && !command.done && !command.dropped)
      fail($sformatf("%s: %0d data-in bytes after %0.0f us, %0d awaited", command.name, command.data_in.size(), limit_us, bytes));
  endtask

  // Run one command alone and wait for its status
  task automatic run(host_command command, real limit_us = 200.0, bit value_checked = 1'b1);
    issue(command, value_checked);
    wait_done(command, limit_us);
  endtask

  function automatic bit [31:0] data_word(host_command command);
    if (command.data_in.size() < 4)
      return 32'hFFFF_FFFF;
    return {command.data_in[0], command.data_in[1], command.data_in[2], command.data_in[3]};
  endfunction

  task automatic read_register(byte unsigned address, output bit [31:0] value, input bit value_checked = 1'b1);
    host_command command = u_host.make_config_read(0, new_tag(), address);
    run(command, 100.0, value_checked);
    value = data_word(command);
  endtask

  task automatic write_register(byte unsigned address, bit [31:0] value);
    host_command command = u_host.make_config_write(0, new_tag(), address, value);
    run(command, 100.0);
  endtask

  // Chip reset with the USB macro reset around it
  task automatic chip_reset();
    u_ref.chip_reset();
    rst_n = 1'b0;
    usb_rst_n = 1'b0;
    u_host.drop_all();
    #(200ns);
    @(negedge core_clk);
    rst_n = 1'b1;
    usb_cycles(4);
    usb_rst_n = 1'b1;
  endtask

  // Drives the model expects after bring-up
  function automatic void expect_drives(bit [4:0] present_mask);
    u_ref.link_up = 1'b1;
    for (int d = 0; d < DRIVES; d++) begin
      u_ref.present[d] = present_mask[d];
      u_ref.ready[d] = present_mask[d];
      u_ref.capacity[d] = sata_capacity(d);
      u_ref.unsettled[d] = 1'b0;
    end
  endfunction

  function automatic void expect_down();
    u_ref.link_up = 1'b0;
    for (int d = 0; d < DRIVES; d++) begin
      u_ref.ready[d] = 1'b0;
      u_ref.unsettled[d] = 1'b1;
    end
  endfunction

  // Poll STATUS until link up, present and ready match the mask
  task automatic wait_bring_up(bit [4:0] present_mask, real limit_us = 400.0);
    realtime limit = $realtime + limit_us * 1us;
    bit [31:0] value;
    bit [31:0] wanted = {11'b0, present_mask, 3'b0, present_mask, 7'b0, 1'b1};
    do begin
      read_register(REG_STATUS, value, 1'b0);
      if ((value & 32'h001F_1F01) == wanted)
        break;
      #(1us);
    end while ($realtime < limit);
    if ((value & 32'h001F_1F01) != wanted)
      fail($sformatf("bring-up: STATUS %08h after %0.0f us, expected %08h", value, limit_us, wanted));
    else
      $display("[%0t] bring-up done, STATUS %08h", $time, value);
    for (int d = 0; d < DRIVES; d++)
      if (present_mask[d] && sata_dev_pkg::aa_enabled[d] != sata_dev_pkg::auto_activate[d])
        fail($sformatf("bring-up: drive %0d has auto-activate %0s, but %0s it", d,
                       sata_dev_pkg::aa_enabled[d] ? "enabled" : "disabled", sata_dev_pkg::auto_activate[d] ? "supports" : "does not support"));
    expect_drives(present_mask);
  endtask

  task automatic start_chip(bit [4:0] present_mask = 5'h1F);
    sata_defaults();
    chip_reset();
    wait_bring_up(present_mask);
  endtask

  // Widen what in-flight commands may end with after a reset of the SATA side
  function automatic void allow_reset_outcomes();
    host_command list[$];
    u_host.snapshot(list);
    foreach (list[i]) begin
      host_command command = list[i];
      u_ref.allow(command, u_ref.retry());
      u_ref.allow(command, u_ref.not_ready());
      u_ref.allow(command, u_ref.not_present());
      if (command.kind == KIND_WRITE)
        u_ref.forget_write(command);
    end
  endfunction

  function automatic void allow_drop_all();
    host_command list[$];
    u_host.snapshot(list);
    foreach (list[i])
      list[i].drop_allowed = 1'b1;
  endfunction

  // Forget commands that the bridge ends silently
  function automatic void forget(host_command command);
    if (u_host.outstanding.exists(command.tag) && u_host.outstanding[command.tag] == command) begin
      command.drop_allowed = 1'b1;
      command.dropped = 1'b1;
      u_host.outstanding.delete(command.tag);
      u_host.completed.push_back(command);
      u_host.finished++;
    end
  endfunction

  function automatic void forget_lun(int lun);
    host_command doomed[$];
    host_command list[$];
    u_host.snapshot(list);
    foreach (list[i])
      if (list[i].lun == lun && list[i].kind != KIND_TMF)
        doomed.push_back(list[i]);
    foreach (doomed[i])
      forget(doomed[i]);
  endfunction

  // Sequential reads, a few outstanding per drive
  task automatic stream_reads(bit [4:0] drives, int reads_per_drive, int blocks, int depth, longint base_lba,
                              real limit_us);
    // One flat list: a queue per drive in an array lost elements in the
    // simulator used.
    int issued[DRIVES];
    int open[DRIVES];
    host_command live[$];
    host_command kept[$];
    realtime limit = $realtime + limit_us * 1us;
    int unsigned seen;
    bit busy = 1'b1;

    foreach (issued[d])
      issued[d] = 0;

    // The list is rebuilt only when some command has ended. Copying it in
    // every USB cycle was one of the larger costs of the bench.
    seen = u_host.finished - 1;
    do begin
      if (u_host.finished != seen) begin
        seen = u_host.finished;
        busy = 1'b0;
        kept.delete();
        foreach (open[d])
          open[d] = 0;
        foreach (live[i])
          if (!live[i].done && !live[i].dropped) begin
            kept.push_back(live[i]);
            open[live[i].lun]++;
          end
        live = kept;
        for (int d = 0; d < DRIVES; d++) begin
          if (!drives[d])
            continue;
          while (open[d] < depth && issued[d] < reads_per_drive) begin
            host_command command = u_host.make_read(d, new_tag(), base_lba + longint'(issued[d]) * blocks, blocks, issued[d][0]);
            issue(command);
            live.push_back(command);
            open[d]++;
            issued[d]++;
          end
          if (open[d] != 0 || issued[d] < reads_per_drive)
            busy = 1'b1;
        end
      end
      @(posedge usb_clk);
    end while (busy && $realtime < limit);
    if (busy)
      fail($sformatf("reads not finished within %0.0f us", limit_us));
  endtask

  // One read to every drive at once
  task automatic read_each_drive(longint lba, int blocks);
    for (int d = 0; d < DRIVES; d++)
      issue(u_host.make_read(d, new_tag(), lba, blocks));
    wait_idle(300.0);
  endtask

  // Media of the device model against the reference model's copy
  function automatic void check_media(int lun, longint lba, int blocks, string what);
    for (int b = 0; b < blocks; b++) begin
      if (!u_ref.block_known(lun, lba + b))
        continue;
      for (int i = 0; i < 128; i++) begin
        bit [31:0] stored = sata_dev_pkg::read_word(lun, lba + b, i);
        bit [31:0] expected = u_ref.media_word(lun, lba + b, i);
        if (stored != expected) begin
          fail($sformatf("%s: drive %0d block %0d dword %0d holds %08h, expected %08h", what, lun, lba + b, i, stored, expected));
          return;
        end
      end
    end
  endfunction

  // A write, then its blocks checked in the device model or read back
  task automatic write_and_check(int lun, longint lba, int blocks, int write_seed, bit read_back = 1'b0,
                                 real limit_us = 400.0);
    host_command write = u_host.make_write(lun, new_tag(), lba, blocks, write_seed);
    run(write, limit_us);
    if (read_back)
      run(u_host.make_read(lun, new_tag(), lba, blocks), limit_us);
    else
      check_media(lun, lba, blocks, write.name);
  endtask

  // First failure of a case
  // Its own BENCH FAIL line comes ahead of the run's verdict, so the first
  // such line of a run names what failed.
  function automatic void case_verdict(int unsigned failures_before);
    if (failures > failures_before)
      $display("BENCH FAIL %s: %s", test_name, failure_text[failures_before]);
  endfunction

  // ==========================================================================
  // Link case checks
  // ==========================================================================

  // A failed check of a link case also names itself on a BENCH FAIL line
  function automatic void link_case_fail(string text);
    $display("BENCH FAIL %s: %s", test_name, text);
    fail(text);
  endfunction

  function automatic bit ended_with_retry(host_command command);
    return command.done && !command.status.response && command.status.status == STATUS_CHECK
           && command.status.sense_key == 8'h0B && command.status.asc == 8'h00 && command.status.ascq == 8'h00;
  endfunction

  // GOOD and every data-in dword as the media holds it
  function automatic void check_read_exact(host_command command, string what);
    int words = command.blocks * 128;

    if (!command.done || command.status.status != STATUS_GOOD || command.status.response) begin
      link_case_fail($sformatf("%s: %s ended %s, expected GOOD", what, command.name,
                               command.done ? u_ref.describe(command.status) : "without status"));
      return;
    end
    if (command.data_in.size() != 4 * words) begin
      link_case_fail($sformatf("%s: %s gave %0d data-in dwords, expected %0d", what, command.name, command.data_in.size() / 4, words));
      return;
    end
    for (int i = 0; i < words; i++) begin
      bit [31:0] got = {command.data_in[4 * i + 3], command.data_in[4 * i + 2], command.data_in[4 * i + 1], command.data_in[4 * i]};
      bit [31:0] wanted = u_ref.media_word(command.lun, command.lba + i / 128, i % 128);
      if (got != wanted) begin
        link_case_fail($sformatf("%s: %s data-in dword %0d is %08h, expected %08h", what, command.name, i, got, wanted));
        return;
      end
    end
  endfunction

  // A link loss and bring-up, after a case that left the link stuck
  task automatic recover_link();
    note("link loss to recover");
    allow_reset_outcomes();
    expect_down();
    sata_dev_pkg::link_enable = 1'b0;
    #(3us);
    sata_dev_pkg::link_enable = 1'b1;
    wait_idle(200.0);
    wait_bring_up(5'h1F);
  endtask

  function automatic void clear_frame_log();
    sata_dev_pkg::frame_log_word.delete();
    sata_dev_pkg::frame_log_time.delete();
  endfunction

  // Frames to a drive from a point in time until its first Device Control
  // FIS, from the frame log, with the first of them
  function automatic int frames_ahead_of_srst(int drive, realtime from, output bit [31:0] first_word,
                                              output realtime first_time, output bit srst_seen);
    int count = 0;
    first_word = '0;
    first_time = 0;
    srst_seen = 1'b0;
    foreach (sata_dev_pkg::frame_log_word[i]) begin
      bit [31:0] word = sata_dev_pkg::frame_log_word[i];
      if (sata_dev_pkg::frame_log_time[i] < from || word[11:8] != 4'(drive))
        continue;
      if (word[7:0] == 8'h27 && !word[15]) begin
        srst_seen = 1'b1;
        break;
      end
      if (count == 0) begin
        first_word = word;
        first_time = sata_dev_pkg::frame_log_time[i];
      end
      count++;
    end
    return count;
  endfunction

  function automatic string host_fis_name(bit [31:0] word);
    if (word[7:0] != 8'h27)
      return $sformatf("FIS type %02hh", word[7:0]);
    case (word[23:16])
      8'h60:   return "READ FPDMA QUEUED";
      8'h61:   return "WRITE FPDMA QUEUED";
      default: return $sformatf("command %02hh", word[23:16]);
    endcase
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  longint unsigned low_mark = '1;
  longint unsigned high_mark = '1;
  longint unsigned low_bytes = 0;
  longint unsigned high_bytes = 0;
  realtime         low_time = 0;
  realtime         high_time = 0;

  always @(posedge usb_clk) begin
    if (low_time == 0 && u_host.din_bytes >= low_mark) begin
      low_time = $realtime;
      low_bytes = u_host.din_bytes;
    end
    if (high_time == 0 && u_host.din_bytes >= high_mark) begin
      high_time = $realtime;
      high_bytes = u_host.din_bytes;
    end
  end

  task automatic test_workload();
    int reads = 3;
    int depth = 2;
    int blocks = 16;
    longint unsigned total;
    int mbps;

    void'($value$plusargs("reads=%d", reads));
    void'($value$plusargs("depth=%d", depth));
    start_chip();

    total = longint'(DRIVES) * reads * blocks * 512;
    low_mark = u_host.din_bytes + total / 10;
    high_mark = u_host.din_bytes + total * 9 / 10;
    stream_reads(5'h1F, reads, blocks, depth, 64, 2000.0);
    wait_idle(500.0);

    if (high_time == 0) begin
      fail("workload: steady window not reached");
    end else begin
      mbps = int'(real'(high_bytes - low_bytes) / ((high_time - low_time) / 1us));
      $display("FIGURE read_mbps %0d", mbps);
      $display("steady window %0.2f to %0.2f us, %0d bytes", low_time / 1us, high_time / 1us, high_bytes - low_bytes);
      if (mbps < 255)
        fail($sformatf("workload: %0d MB/s on data-in, below the floor of 255", mbps));
    end

    for (int d = 0; d < DRIVES; d++)
      if (led_drive_changes[d] == 0)
        fail($sformatf("led_drive[%0d] never changed during traffic", d));
    if (led_host_changes == 0)
      fail("led_host never changed during traffic");

    // one drive alone must still fill the link to the floor
    note("drive 1 streaming alone");
    total = longint'(4) * blocks * 512;
    low_time = 0;
    high_time = 0;
    low_mark = u_host.din_bytes + total / 10;
    high_mark = u_host.din_bytes + total * 9 / 10;
    stream_reads(5'h02, 4, blocks, depth, 4096, 1000.0);
    wait_idle(300.0);
    if (high_time == 0) begin
      fail("drive 1 alone: steady window not reached");
    end else begin
      mbps = int'(real'(high_bytes - low_bytes) / ((high_time - low_time) / 1us));
      $display("drive 1 alone: %0d MB/s on data-in", mbps);
      if (mbps < 255)
        fail($sformatf("drive 1 alone: %0d MB/s on data-in, below the floor of 255", mbps));
    end
  endtask

  // ==========================================================================
  // Run: write
  // ==========================================================================

  task automatic test_write();
    int fis_before;
    int fis_count;
    int latency;
    int worst = 0;
    int phases = 6;
    bit [31:0] value;
    host_command batch[$];
    host_command flush;
    realtime last_write_done;
    realtime limit;
    int waiting;

    sata_defaults();
    sata_dev_pkg::auto_activate[3] = 1'b0;
    chip_reset();
    wait_bring_up(5'h1F);

    // 24 KiB with auto-activate set (drive 4) and clear (drive 3)
    note("multi-FIS writes");
    for (int lun = 4; lun >= 3; lun--) begin
      fis_before = sata_host_data_fis(lun);
      write_and_check(lun, 4096, 48, 10 + lun);
      fis_count = sata_host_data_fis(lun) - fis_before;
      if (fis_count != 3)
        fail($sformatf("24 KiB write to drive %0d (auto-activate %0b) took %0d host Data FISes, expected 3", lun, sata_dev_pkg::auto_activate[lun], fis_count));
    end

    // DMA Setup latency, drive 4 alone, over SATA clock phases
    // Odd steps take two host Data FISes, so DMA Activate is measured too.
    note("DMA Setup latency");
    for (int phase = 0; phase < phases; phase++) begin
      sata_stretch_ns = sata_period_ns * (phase + 1) / (phases + 1);
      usb_cycles(4);
      write_register(REG_DMA_LATENCY, 32'h0);
      write_and_check(4, 8192 + 64 * phase, phase % 2 == 0 ? 4 : 17, 20 + phase);
      read_register(REG_DMA_LATENCY, value, 1'b0);
      latency = value[7:0];
      $display("DMA Setup latency, phase step %0d: %0d core cycles", phase, latency);
      if (latency == 0)
        fail($sformatf("DMA_LATENCY reads 0 after an uncontended write (phase step %0d)", phase));
      if (latency > worst)
        worst = latency;
    end
    latency_after_data(worst);
    $display("FIGURE dma_setup_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("DMA Setup latency %0d core cycles, above the ceiling of 10", worst));

    // SYNCHRONIZE CACHE behind outstanding NCQ writes
    note("flush behind writes");
    batch.delete();
    for (int i = 0; i < 3; i++) begin
      host_command write = u_host.make_write(2, new_tag(), 30000 + 64 * i, 4, 60 + i);
      issue(write);
      batch.push_back(write);
    end
    flush = u_host.make_sync_cache(2, new_tag());
    issue(flush);
    for (int i = 3; i < 5; i++) begin
      host_command write = u_host.make_write(2, new_tag(), 30000 + 64 * i, 4, 60 + i);
      issue(write);
    end
    wait_idle(800.0);
    last_write_done = 0;
    foreach (batch[i])
      if (batch[i].done_at > last_write_done)
        last_write_done = batch[i].done_at;
    if (flush.done && flush.done_at < last_write_done)
      fail("SYNCHRONIZE CACHE ended before the writes issued ahead of it");
    for (int i = 0; i < 5; i++)
      check_media(2, 30000 + 64 * i, 4, "write around SYNCHRONIZE CACHE");
    run(u_host.make_read(2, new_tag(), 30000 + 64 * 4, 4));

    // writes in every live slot, data held back
    // In round n each drive gets n writes and serves the newest tag first,
    // while the host sends no data-out until the DMA Setups are in. The
    // grant must wait for the first word in the slice.
    note("writes in every live slot, data held back");
    for (int d = 0; d < DRIVES; d++) begin
      sata_dev_pkg::highest_tag_first[d] = 1'b1;
      sata_dev_pkg::command_delay[d] = 1500;
    end
    for (int count = 1; count <= 4; count++) begin
      batch.delete();
      u_host.dout_gap_percent = 100;
      for (int i = 0; i < count; i++)
        for (int d = 0; d < DRIVES; d++) begin
          host_command write = u_host.make_write(d, new_tag(), 32000 + 64 * count + 16 * i, 2, 120 + 8 * d + 2 * count + i);
          issue(write);
          batch.push_back(write);
        end
      wait_sent(batch[batch.size() - 1], 200.0);
      limit = $realtime + 100us;
      do begin
        waiting = 0;
        for (int d = 0; d < DRIVES; d++)
          waiting += u_sata.grant_open[d];
        @(posedge usb_clk);
      end while (waiting < DRIVES && $realtime < limit);
      for (int d = 0; d < DRIVES; d++)
        if (!u_sata.grant_open[d])
          fail($sformatf("round %0d: drive %0d asked for no data before data-out began; case not reached", count, d));
      u_host.dout_gap_percent = 0;
      wait_idle(400.0);
      foreach (batch[i])
        check_media(batch[i].lun, batch[i].lba, 2, batch[i].name);
    end
    for (int d = 0; d < DRIVES; d++) begin
      sata_dev_pkg::highest_tag_first[d] = 1'b0;
      sata_dev_pkg::command_delay[d] = 12;
    end

    data_router_alternation();
    router_behind_held_data();
    grant_round_robin();
  endtask

  // Data FISes and router FISes both waiting
  // Drives 0 and 1 open their grants before any data-out, so the second
  // 8 KiB Data FIS waits all through the first. A read to drive 2 and a
  // LOGICAL UNIT RESET of drive 3 arrive early in the first Data FIS, so
  // their two router FISes wait behind it as well.
  task automatic data_router_alternation();
    host_command writes[$];
    host_command read;
    host_command reset;
    longint unsigned mark;
    realtime limit;
    int first;
    int second;
    int between;
    int after_first;
    int data_fis_before;
    bit requests_early;

    note("Data FISes and router FISes alternate");
    u_host.dout_gap_percent = 100;
    for (int d = 0; d < 2; d++) begin
      host_command write = u_host.make_write(d, new_tag(), 36000, 16, 140 + d);
      issue(write);
      writes.push_back(write);
    end
    limit = $realtime + 100us;
    while (!(u_sata.grant_open[0] && u_sata.grant_open[1]) && $realtime < limit)
      @(posedge usb_clk);
    if (!(u_sata.grant_open[0] && u_sata.grant_open[1]))
      fail("drives 0 and 1 did not both open a write grant before data-out; case not reached");

    u_sata.host_log_port.delete();
    u_sata.host_log_type.delete();
    u_sata.host_log_time.delete();
    u_sata.host_log_length.delete();
    u_sata.host_log_on = 1'b1;
    data_fis_before = sata_host_data_fis(0) + sata_host_data_fis(1);
    mark = u_host.dout_words;
    u_host.dout_gap_percent = 0;
    wait_dout(mark + 256, 100.0);

    read = u_host.make_read(2, new_tag(), 36000, 1);
    reset = u_host.make_tmf(3, new_tag(), 8'h08, 16'h0);
    issue(read);
    issue(reset);
    wait_sent(read, 50.0);
    wait_sent(reset, 50.0);
    requests_early = sata_host_data_fis(0) + sata_host_data_fis(1) == data_fis_before;
    wait_done(reset, 400.0);
    if (reset.done)
      forget_lun(3);
    wait_idle(400.0);
    u_sata.host_log_on = 1'b0;

    // frames from the end of the first Data FIS to the start of the next
    first = -1;
    second = -1;
    between = 0;
    after_first = 0;
    foreach (u_sata.host_log_type[i]) begin
      bit data = u_sata.host_log_type[i] == 8'h46;
      if (first < 0) begin
        if (data)
          first = i;
      end else if (second < 0) begin
        if (data)
          second = i;
        else
          between++;
      end
      if (first >= 0 && i != first && !data && (u_sata.host_log_port[i] == 2 || u_sata.host_log_port[i] == 3))
        after_first++;
    end
    if (first < 0 || second < 0 || u_sata.host_log_port[first] == u_sata.host_log_port[second])
      fail("the two 8 KiB writes did not give Data FISes to drives 0 and 1; case not reached");
    else if (!requests_early || after_first < 2)
      fail($sformatf("the read and the reset were not both waiting behind the first Data FIS (%0d router FISes to drives 2 and 3 after it); case not reached",
                     after_first));
    else if (between > 1)
      fail($sformatf("%0d router FISes between the Data FISes of drives %0d and %0d, while both kinds waited",
                     between, u_sata.host_log_port[first], u_sata.host_log_port[second]));
    foreach (writes[i])
      check_media(writes[i].lun, 36000, 16, writes[i].name);
  endtask

  // Router FISes behind a held Data FIS
  // Two reads wait behind an 8 KiB Data FIS to drive 0, which the drive
  // holds for 13 us once it has taken 1537 dwords. The rest of the FIS and
  // the first four dwords of a command FIS then fill the transmit queue, and
  // the command FIS's last dword waits for room until the hold ends. The
  // offset was found by a sweep of +held_tail with the queue watch of
  // scripts/txq_commit.sh, and a change of the link timing can move it.
  task automatic router_behind_held_data();
    host_command write;
    host_command reads[$];
    realtime limit;
    realtime sent_by = 0;
    int unsigned holds_before = sata_dev_pkg::rx_holds_long;
    int tail_after = 1537;
    int data_index = -1;
    int behind = 0;

    note("router FISes behind a held Data FIS");
    void'($value$plusargs("held_tail=%d", tail_after));
    u_sata.host_log_port.delete();
    u_sata.host_log_type.delete();
    u_sata.host_log_time.delete();
    u_sata.host_log_length.delete();
    u_sata.host_log_on = 1'b1;
    sata_dev_pkg::rx_hold_long_after = tail_after;
    sata_dev_pkg::rx_hold_long = 1000;
    write = u_host.make_write(0, new_tag(), 37000, 16, 150);
    issue(write);

    limit = $realtime + 100us;
    while (u_sata.rx_frame.size() < 1024 && $realtime < limit)
      @(posedge usb_clk);
    for (int d = 1; d <= 2; d++) begin
      host_command read = u_host.make_read(d, new_tag(), 37000, 1);
      issue(read);
      reads.push_back(read);
    end
    foreach (reads[i])
      wait_sent(reads[i], 20.0);
    sent_by = $realtime;

    limit = $realtime + 50us;
    while (sata_dev_pkg::rx_holds_long == holds_before && $realtime < limit)
      @(posedge usb_clk);
    if (sata_dev_pkg::rx_holds_long == holds_before) begin
      sata_dev_pkg::rx_hold_long = 0;
      fail("drive 0 never held the 8 KiB Data FIS; case not reached");
    end
    wait_done(write, 300.0);
    wait_idle(300.0);
    u_sata.host_log_on = 1'b0;

    // lengths as built, and the command FISes queued behind the Data FIS
    foreach (u_sata.host_log_type[i]) begin
      if (u_sata.host_log_type[i] == 8'h46 && u_sata.host_log_port[i] == 0 && data_index < 0) begin
        data_index = i;
        if (u_sata.host_log_length[i] != 2049)
          fail($sformatf("held Data FIS to drive 0 arrived with %0d dwords, built with 2049", u_sata.host_log_length[i]));
      end
      if (u_sata.host_log_type[i] == 8'h27) begin
        if (u_sata.host_log_length[i] != 5)
          fail($sformatf("Register FIS to drive %0d arrived with %0d dwords, built with 5", u_sata.host_log_port[i], u_sata.host_log_length[i]));
        if (data_index >= 0 && (u_sata.host_log_port[i] == 1 || u_sata.host_log_port[i] == 2))
          behind++;
      end
    end
    if (data_index < 0)
      fail("no Data FIS to drive 0 in the log; case not reached");
    else if (u_sata.host_log_time[data_index] < sent_by)
      fail("the Data FIS to drive 0 ended before the reads were sent; case not reached");
    else if (behind < 2)
      fail($sformatf("%0d command FISes to drives 1 and 2 after the held Data FIS, expected 2; case not reached", behind));
    check_media(0, 37000, 16, write.name);
  endtask

  // DMA Setup directly after a device Data FIS
  // A write DMA Setup with A set follows a Data FIS with nothing else on the
  // link, at two phase steps of the SATA clock. The Data FIS is drive 0's
  // for drive 1's write, or drive 2's own: drive 2 serves its last read
  // first, holds that read's SDB behind the first read and serves the write
  // next.
  // Drives 0 and 1 hold their commands until both are in, because the
  // write's command FIS can reach drive 1 only after drive 0's Data FIS.
  // Drive 1 then starts a number of SATA cycles after drive 0, and an
  // attempt that misses the Data FIS is made again with the next spacing.
  task automatic latency_after_data(inout int worst);
    localparam int ATTEMPTS = 4;
    int spacing[ATTEMPTS] = '{300, 200, 400, 120};
    bit [31:0] value;
    int latency;
    realtime limit;

    note("DMA Setup directly after a device Data FIS");
    void'($value$plusargs("latency_spacing=%d", spacing[0]));
    for (int step = 0; step < 4; step++) begin
      bit own = step % 2 == 1;
      int drive = own ? 2 : 1;
      bit reached = 1'b0;

      sata_stretch_ns = sata_period_ns * (step / 2 + 1) / 3;
      for (int attempt = 0; attempt < ATTEMPTS && !reached; attempt++) begin
        int unsigned cases = own ? sata_dev_pkg::grant_after_own_data[drive] : sata_dev_pkg::grant_after_other_data[drive];
        longint lba = 44000 + 64 * step + 256 * attempt;
        host_command write = u_host.make_write(drive, new_tag(), lba, 4, 180 + step);

        usb_cycles(4);
        write_register(REG_DMA_LATENCY, 32'h0);
        if (own) begin
          host_command first = u_host.make_read(drive, new_tag(), lba + 8, 4);
          host_command last = u_host.make_read(drive, new_tag(), lba + 16, 1);
          sata_dev_pkg::highest_tag_first[drive] = 1'b1;
          sata_dev_pkg::sdb_merge_percent = 100;
          sata_dev_pkg::command_delay[drive] = 1500;
          issue(first);
          issue(write);
          issue(last);
          limit = $realtime + 50us;
          while (!($countones(u_sata.queued[drive]) == 3 && write.dout_bytes >= 512) && $realtime < limit)
            @(posedge usb_clk);
          sata_dev_pkg::command_delay[drive] = 12;
          if (u_sata.service_timer[drive] > 1)
            u_sata.service_timer[drive] = 1;
        end else begin
          sata_dev_pkg::command_delay[0] = 1000000;
          sata_dev_pkg::command_delay[drive] = 1000000;
          issue(u_host.make_read(0, new_tag(), lba, 4));
          issue(write);
          limit = $realtime + 50us;
          while (!(u_sata.queued[0] != 0 && u_sata.queued[drive] != 0) && $realtime < limit)
            @(posedge usb_clk);
          sata_dev_pkg::command_delay[0] = 12;
          sata_dev_pkg::command_delay[drive] = 12;
          u_sata.service_timer[0] = 1;
          u_sata.service_timer[drive] = spacing[attempt];
        end
        wait_idle(300.0);
        sata_dev_pkg::highest_tag_first[drive] = 1'b0;
        sata_dev_pkg::sdb_merge_percent = 25;
        check_media(drive, write.lba, 4, write.name);

        reached = (own ? sata_dev_pkg::grant_after_own_data[drive] : sata_dev_pkg::grant_after_other_data[drive]) != cases;
        if (!reached)
          note($sformatf("DMA Setup of drive %0d missed the Data FIS in attempt %0d", drive, attempt));
      end

      if (!reached) begin
        link_case_fail($sformatf("DMA Setup of drive %0d did not directly follow a Data FIS of %s in %0d attempts; case not reached",
                                 drive, own ? "its own" : "drive 0", ATTEMPTS));
        continue;
      end
      read_register(REG_DMA_LATENCY, value, 1'b0);
      latency = value[7:0];
      $display("DMA Setup latency of drive %0d after a Data FIS of %s: %0d core cycles", drive, own ? "its own" : "drive 0", latency);
      if (latency == 0)
        link_case_fail($sformatf("DMA_LATENCY reads 0 after a DMA Setup of drive %0d directly after a Data FIS", drive));
      else if (latency > 10)
        link_case_fail($sformatf("DMA Setup of drive %0d directly after a Data FIS of %s: %0d core cycles, above the ceiling of 10",
                                 drive, own ? "its own" : "drive 0", latency));
      if (latency > worst)
        worst = latency;
    end
  endtask

  // Grant order over several drives
  // Drives 0 to 3 each write 24 blocks, host Data FISes of 2048 and 1024
  // dwords, and the device wins every X_RDY collision, so each DMA Activate
  // follows the drive's first Data FIS at once. The engine takes a grant only
  // once the Data FIS before it has entered the transmit queue, and a Data
  // FIS longer than the queue cannot all be in it before it starts, so the
  // grant for Data FIS i is picked while Data FIS i-2 is on the wire. A
  // drive whose grant opened before that FIS ended was therefore ready at
  // the pick, and none of them may lie between the drives of Data FISes i-1
  // and i in cyclic order.
  task automatic grant_round_robin();
    localparam int QUEUE_DWORDS = 512;
    int unsigned failures_before = failures;
    int drives = 4;
    int blocks = 24;
    host_command writes[$];
    int opened_drive[$];
    realtime opened_at[$];
    int fis_drive[$];
    realtime fis_end[$];
    int fis_length[$];
    bit was_open[DRIVES];
    int ended;
    int contested = 0;
    int out_of_turn = 0;
    realtime limit;

    note("grant order over several drives");
    void'($value$plusargs("grant_drives=%d", drives));
    void'($value$plusargs("grant_blocks=%d", blocks));
    sata_dev_pkg::collide_percent = 100;
    for (int d = 0; d < drives; d++)
      sata_dev_pkg::command_delay[d] = 300;
    u_sata.host_log_port.delete();
    u_sata.host_log_type.delete();
    u_sata.host_log_time.delete();
    u_sata.host_log_length.delete();
    u_sata.host_log_on = 1'b1;
    foreach (was_open[d])
      was_open[d] = u_sata.grant_open[d];
    for (int d = drives - 1; d >= 0; d--) begin
      host_command write = u_host.make_write(d, new_tag(), 38000, blocks, 180 + d);
      issue(write);
      writes.push_back(write);
    end

    // grant openings at the drives
    limit = $realtime + 800us;
    do begin
      for (int d = 0; d < DRIVES; d++) begin
        if (u_sata.grant_open[d] && !was_open[d]) begin
          opened_drive.push_back(d);
          opened_at.push_back($realtime);
        end
        was_open[d] = u_sata.grant_open[d];
      end
      ended = 0;
      foreach (writes[i])
        ended += writes[i].done || writes[i].dropped;
      @(posedge usb_clk);
    end while (ended < writes.size() && $realtime < limit);
    u_sata.host_log_on = 1'b0;
    sata_dev_pkg::collide_percent = 25;
    for (int d = 0; d < drives; d++)
      sata_dev_pkg::command_delay[d] = 12;
    if (ended < writes.size())
      fail($sformatf("grant order: %0d of %0d writes ended within 800 us", ended, writes.size()));

    foreach (u_sata.host_log_type[i])
      if (u_sata.host_log_type[i] == 8'h46) begin
        fis_drive.push_back(u_sata.host_log_port[i]);
        fis_end.push_back(u_sata.host_log_time[i]);
        fis_length.push_back(u_sata.host_log_length[i]);
      end
    $display("grant order: host Data FISes to drives %p", fis_drive);

    for (int i = 2; i < fis_drive.size(); i++) begin
      int last = fis_drive[i - 1];
      int next = fis_drive[i];
      int ready = 0;
      if (fis_length[i - 2] <= QUEUE_DWORDS)
        continue;
      for (int m = 0; m < DRIVES; m++) begin
        bit waiting = 1'b0;
        if (m == last || m == next)
          continue;

        // still waiting at the pick
        foreach (opened_drive[n])
          if (opened_drive[n] == m && opened_at[n] < fis_end[i - 2]) begin
            realtime closed = 0;
            for (int f = 0; f < fis_drive.size() && closed == 0; f++)
              if (fis_drive[f] == m && fis_end[f] > opened_at[n])
                closed = fis_end[f];
            if (closed == 0 || closed > fis_end[i])
              waiting = 1'b1;
          end
        if (!waiting)
          continue;
        ready++;
        if ((m - last + DRIVES) % DRIVES < (next - last + DRIVES) % DRIVES) begin
          out_of_turn++;
          if (out_of_turn <= 3)
            fail($sformatf("grant order: host Data FIS %0d went to drive %0d after drive %0d, while drive %0d waited with its grant open and ready",
                           i, next, last, m));
        end
      end
      if (ready != 0)
        contested++;
    end
    $display("grant order: %0d picks with another drive waiting", contested);
    if (out_of_turn > 3)
      fail($sformatf("grant order: %0d grants out of round-robin turn in all", out_of_turn));
    if (fis_drive.size() != drives * ((blocks * 128 + 2047) / 2048))
      fail($sformatf("grant order: %0d host Data FISes, expected %0d; case not reached", fis_drive.size(), drives * ((blocks * 128 + 2047) / 2048)));
    else if (contested == 0)
      fail("grant order: no grant was picked while another drive waited; case not reached");
    foreach (writes[i])
      check_media(writes[i].lun, 38000, blocks, writes[i].name);
    case_verdict(failures_before);
  endtask

  // ==========================================================================
  // Run: enumeration and configuration
  // ==========================================================================

  task automatic test_enum();
    bit [31:0] value;
    host_command command;
    host_command deep[$];

    sata_defaults();
    chip_reset();

    // registers answer before any drive is up
    run(u_host.make_config_read(0, new_tag(), REG_ID));
    run(u_host.make_config_read(3, new_tag(), REG_SIG_TIMEOUT));
    run(u_host.make_config_read(0, new_tag(), REG_CONTROL));
    wait_bring_up(5'h1F);

    // host enumeration
    note("host enumeration");
    for (int lun = 0; lun < DRIVES; lun++)
      run(u_host.make_inquiry(lun, new_tag(), 36));
    run(u_host.make_report_luns(0, new_tag(), 256));
    for (int lun = 0; lun < DRIVES; lun++)
      run(u_host.make_read_capacity16(lun, new_tag(), 32));
    for (int lun = 0; lun < DRIVES; lun++)
      run(u_host.make_test_unit_ready(lun, new_tag()));
    for (int lun = 0; lun < DRIVES; lun++)
      run(u_host.make_read(lun, new_tag(), 0, 8));
    for (int lun = 0; lun < DRIVES; lun++)
      run(u_host.make_read(lun, new_tag(), 1000 + lun, 4, 1'b1));

    // remaining discovery commands and edge cases
    note("discovery edge cases");
    run(u_host.make_inquiry(2, new_tag(), 20));
    run(u_host.make_inquiry(1, new_tag(), 255, 1'b1));
    run(u_host.make_report_luns(0, new_tag(), 16));
    run(u_host.make_read_capacity10(3, new_tag()));
    run(u_host.make_read_capacity16(4, new_tag(), 12));
    run(u_host.make_request_sense(0, new_tag(), 18));
    run(u_host.make_mode_sense6(1, new_tag(), 192));
    run(u_host.make_mode_sense10(2, new_tag(), 8));
    run(u_host.make_other(0, new_tag(), 8'h15));
    run(u_host.make_other(3, new_tag(), 8'h04));
    run(u_host.make_test_unit_ready(5, new_tag()));
    run(u_host.make_inquiry(7, new_tag(), 36));
    run(u_host.make_read(6, new_tag(), 0, 1));
    run(u_host.make_read(0, new_tag(), 0, 0));
    run(u_host.make_write(1, new_tag(), 0, 0, 1));
    run(u_host.make_read(2, new_tag(), 0, 70000, 1'b1));

    // configuration registers
    note("configuration IUs");
    run(u_host.make_config_read(0, new_tag(), REG_ID));
    run(u_host.make_config_read(0, new_tag(), REG_STATUS));
    run(u_host.make_config_read(0, new_tag(), REG_LINK_ERRORS));
    write_register(REG_CONTROL, 32'h0000_0003);
    run(u_host.make_config_read(2, new_tag(), REG_CONTROL));
    write_register(REG_SIG_TIMEOUT, 32'hABCD_0200);
    run(u_host.make_config_read(4, new_tag(), REG_SIG_TIMEOUT));
    run(u_host.make_config_read(0, new_tag(), 8'h20));
    run(u_host.make_config_write(0, new_tag(), 8'h3C, 32'h1));
    write_register(REG_SIG_TIMEOUT, 32'd1000);

    // invalid IU and task management answers
    note("invalid IU and task management answers");
    command = u_host.make_raw(new_tag(), 8'h07, 16);
    run(command);
    command = u_host.make_tmf(0, new_tag(), 8'h80, 16'h7777);
    run(command);
    command = u_host.make_tmf(0, new_tag(), 8'h01, 16'h7778);
    run(command);
    command = u_host.make_tmf(0, new_tag(), 8'h20, 16'h0000);
    command.forced.push_back(u_ref.response(8'h04));
    run(command);
    command = u_host.make_tmf(6, new_tag(), 8'h08, 16'h0000);
    command.forced.push_back(u_ref.response(8'h09));
    run(command);

    // reads with the context limit at 3 and a slow host
    note("context limit 3, slow host");
    u_host.din_stall_percent = 30;
    u_host.sts_stall_percent = 30;
    stream_reads(5'h1F, 4, 2, 4, 5000, 1000.0);
    u_host.din_stall_percent = 0;
    u_host.sts_stall_percent = 0;
    write_register(REG_CONTROL, 32'h0);

    // Drive 2 runs eight reads more first, so its deep queue below starts
    // at another place in its issue order than the other drives' queues.
    note("eight reads on drive 2");
    stream_reads(5'h04, 8, 1, 8, 10000, 300.0);

    // 26 commands per drive held in the issue order, so the tag mapper
    // hands out tags up to 25; the drives serve once all are queued
    note("NCQ tags above 24");
    for (int d = 0; d < DRIVES; d++)
      sata_dev_pkg::command_delay[d] = 4000;
    for (int i = 0; i < 26; i++)
      for (int d = 0; d < DRIVES; d++) begin
        host_command read = u_host.make_read(d, new_tag(), 11000 + 2 * i, 1);
        issue(read);
        deep.push_back(read);
      end
    wait_sent(deep[deep.size() - 1], 200.0);
    #(5us);
    for (int d = 0; d < DRIVES; d++)
      sata_dev_pkg::command_delay[d] = 12;
    wait_idle(800.0);
    for (int d = 0; d < DRIVES; d++)
      if (sata_dev_pkg::highest_ncq_tag[d] < 24)
        fail($sformatf("drive %0d: highest NCQ tag %0d, below 24; case not reached", d, sata_dev_pkg::highest_ncq_tag[d]));
  endtask

  // ==========================================================================
  // Run: FIS boundaries, CRC error, interleave
  // ==========================================================================

  task automatic test_fis();
    host_command first;
    host_command second;
    int switches;

    sata_defaults();
    sata_dev_pkg::data_fis_split[0] = 1000;
    chip_reset();
    wait_bring_up(5'h1F);

    // reads from drive 0 in Data FISes of 1000 and 1048 dwords, then 512
    note("split Data FISes");
    run(u_host.make_read(0, new_tag(), 100, 16));
    run(u_host.make_read(0, new_tag(), 140, 20));

    // data-in alternating between two streams
    // The drives wait 4 us before serving, so both commands are out before
    // either data phase starts. A drive that streams at once keeps the link,
    // because the host yields on every X_RDY collision.
    note("two streams");
    sata_dev_pkg::command_delay[0] = 300;
    sata_dev_pkg::command_delay[2] = 300;
    switches = u_host.din_stream_switches;
    first = u_host.make_read(0, new_tag(), 400, 32);
    second = u_host.make_read(2, new_tag(), 400, 32);
    issue(first);
    issue(second);
    wait_idle(300.0);
    sata_dev_pkg::command_delay[0] = 12;
    sata_dev_pkg::command_delay[2] = 12;
    switches = u_host.din_stream_switches - switches;
    if (switches < 4)
      fail($sformatf("two concurrent reads switched data-in stream only %0d times", switches));

    // one device Data FIS with a bad CRC on drive 1
    note("bad device CRC");
    sata_dev_pkg::crc_bad_nth[1] = 3;
    u_ref.crc_window[1] = 1'b1;
    stream_reads(5'h02, 5, 8, 3, 600, 800.0);
    wait_idle(500.0);
    u_ref.crc_window[1] = 1'b0;
    if (u_ref.count_of(1, 8'h0B, 8'h47) != 1)
      fail($sformatf("bad CRC on drive 1: %0d commands ended 0B/47h, expected 1", u_ref.count_of(1, 8'h0B, 8'h47)));
    u_ref.link_errors = 1;
    run(u_host.make_config_read(0, new_tag(), REG_LINK_ERRORS));
    run(u_host.make_read(1, new_tag(), 600, 16));

    clock_stop_in_setup();
    cut_against_align();
    frame_after_data_faults();
    stray_data_fis();
  endtask

  // SATA clock stopped inside a write DMA Setup
  // Drive 1 serves a write while drive 0 sends a read, so the write's DMA
  // Setup follows a device Data FIS. The PHY clock then stops before the
  // FIS's EOF, for two lengths over 2 us. The FIS's first dword and record
  // are published together after the stop, so the count must stay within
  // the ceiling of 10 cycles.
  task automatic clock_stop_in_setup();
    real lengths[2] = '{3000.0, 3140.0};
    int unsigned link_resets = sata_dev_pkg::link_resets;
    int unsigned soft_resets[DRIVES];
    bit [31:0] value;

    note("SATA clock stopped inside a DMA Setup");
    void'($value$plusargs("stop_at=%d", sata_dev_pkg::stop_in_grant_at));
    if ($value$plusargs("stop_ns=%f", lengths[0]))
      lengths[1] = lengths[0];
    foreach (soft_resets[d])
      soft_resets[d] = sata_dev_pkg::soft_resets[d];
    foreach (lengths[i]) begin
      int unsigned stops = sata_dev_pkg::clock_stops;
      host_command write = u_host.make_write(1, new_tag(), 42000 + 64 * i, 1, 160 + i);

      write_register(REG_DMA_LATENCY, 32'h0);
      sata_dev_pkg::stop_in_grant_ns = lengths[i];
      sata_dev_pkg::command_delay[1] = 300;
      issue(u_host.make_read(0, new_tag(), 42000 + 64 * i, 4));
      issue(write);
      wait_idle(300.0);
      sata_dev_pkg::command_delay[1] = 12;
      sata_dev_pkg::stop_in_grant_ns = 0.0;
      if (sata_dev_pkg::clock_stops == stops) begin
        fail($sformatf("no PHY clock stop of %0.0f ns inside a DMA Setup after a Data FIS; case not reached", lengths[i]));
        continue;
      end
      read_register(REG_DMA_LATENCY, value, 1'b0);
      $display("DMA_LATENCY after a PHY clock stop of %0.0f ns: %02h", lengths[i], value[7:0]);
      if (value[7:0] == 8'h00 || value[7:0] > 8'd10)
        link_case_fail($sformatf("DMA_LATENCY %0d core cycles after a PHY clock stop of %0.0f ns inside a DMA Setup that follows a Data FIS, expected 1 to 10",
                                 value[7:0], lengths[i]));
      check_media(1, write.lba, 1, write.name);
    end

    // nothing resets across a stop with phy_ready high
    if (sata_dev_pkg::link_resets != link_resets)
      fail($sformatf("%0d link resets across the PHY clock stops", sata_dev_pkg::link_resets - link_resets));
    foreach (soft_resets[d])
      if (sata_dev_pkg::soft_resets[d] != soft_resets[d])
        fail($sformatf("drive %0d got SRST across the PHY clock stops", d));
    read_register(REG_STATUS, value, 1'b0);
    if ((value & 32'h001F_1F01) != 32'h001F_1F01)
      fail($sformatf("STATUS %08h after the PHY clock stops, expected every drive present and ready", value));
  endtask

  // Faults in the frame after a device Data FIS
  // A read on drive 3 ends with its Data FIS and then its SDB, which carries
  // a bad CRC, rx_err on its second dword or an unknown K pattern there. The
  // link answers R_ERR, the drive sends the SDB again, and the read and the
  // next one must give exact data. Last, drives 0 and 1 read at once, and the
  // first frame of one that follows a Data FIS of the other is cut by WTRM.
  // A variant that fails is followed by a link loss, so that the next one
  // starts from a clean link.
  task automatic frame_after_data_faults();
    string names[3] = '{"a bad CRC", "rx_err on a dword", "an unknown K pattern"};
    host_command reads[$];

    note("faults in the frame after a Data FIS");
    for (int kind = 1; kind <= 3; kind++) begin
      host_command first = u_host.make_read(3, new_tag(), 45000 + 64 * kind, 4);
      host_command second = u_host.make_read(3, new_tag(), 45000 + 64 * kind + 8, 4);
      int unsigned faults = sata_dev_pkg::follow_faults;
      int unsigned refused = sata_dev_pkg::host_r_err;
      int unsigned failed = failures;

      sata_dev_pkg::follow_fault_at = 2;
      sata_dev_pkg::follow_other = 1'b0;
      sata_dev_pkg::follow_fault = kind;
      run(first, 100.0);
      sata_dev_pkg::follow_fault = 0;
      if (sata_dev_pkg::follow_faults == faults || sata_dev_pkg::follow_fault_type != 8'hA1 || sata_dev_pkg::follow_fault_port != 3) begin
        link_case_fail($sformatf("no SDB of drive 3 with %s directly after its Data FIS; case not reached", names[kind - 1]));
      end else begin
        if (sata_dev_pkg::host_r_err == refused)
          link_case_fail($sformatf("the SDB with %s was not answered with R_ERR", names[kind - 1]));
        run(second, 100.0);
        check_read_exact(first, $sformatf("read ended by an SDB with %s", names[kind - 1]));
        check_read_exact(second, $sformatf("read after an SDB with %s", names[kind - 1]));
      end
      if (failures != failed)
        recover_link();
    end

    begin
      int unsigned faults = sata_dev_pkg::follow_faults;
      int unsigned failed = failures;

      sata_dev_pkg::follow_fault_at = 3;
      sata_dev_pkg::follow_other = 1'b1;
      sata_dev_pkg::follow_fault = 4;
      for (int i = 0; i < 4; i++) begin
        host_command read = u_host.make_read(i % 2, new_tag(), 45400 + 8 * i, 4);
        issue(read);
        reads.push_back(read);
      end
      wait_idle(200.0);
      sata_dev_pkg::follow_fault = 0;
      if (sata_dev_pkg::follow_faults == faults) begin
        link_case_fail("no frame cut by WTRM directly after a Data FIS of another drive; case not reached");
      end else begin
        for (int d = 0; d < 2; d++) begin
          host_command read = u_host.make_read(d, new_tag(), 45440 + 8 * d, 4);
          run(read, 100.0);
          reads.push_back(read);
        end
        foreach (reads[i])
          check_read_exact(reads[i], $sformatf("read around a FIS %02h of port %0d cut by WTRM",
                                               sata_dev_pkg::follow_fault_type, sata_dev_pkg::follow_fault_port));
      end
      if (failures != failed)
        recover_link();
    end
  endtask

  // WTRM against the host's ALIGN pair
  // The host's X_RDY for a read's command FIS meets the device's X_RDY for a
  // vendor FIS from port 4, which the device cuts with WTRM. A first cut far
  // from the host's ALIGN pair gives the dwords from the WTRM to the host's
  // SYNC. Three more cuts then bring the ALIGN pair onto that dword and one
  // dword to either side of it. The link has no timeouts, so a link that
  // stops answering is caught by a bounded wait, and a link loss ends it.
  task automatic cut_against_align();
    int loop_delay;
    int align_delay;
    bit on_sync = 1'b0;

    note("WTRM against the host's ALIGN pair");
    cut_frame(100, loop_delay, align_delay);
    if (loop_delay <= 1 || loop_delay > 200) begin
      link_case_fail($sformatf("the host answered a cut frame's WTRM with SYNC after %0d dwords; case not reached", loop_delay));
      return;
    end
    for (int lead = loop_delay - 1; lead <= loop_delay + 1; lead++) begin
      int sync_delay;
      cut_frame(lead, sync_delay, align_delay);
      if (align_delay == loop_delay)
        on_sync = 1'b1;
    end
    if (!on_sync)
      link_case_fail($sformatf("no cut frame had the host's ALIGN pair on the dword of its SYNC (%0d after the WTRM); case not reached", loop_delay));
  endtask

  task automatic cut_frame(int lead, output int sync_delay, output int align_delay);
    host_command read = u_host.make_read(2, new_tag(), 46000 + lead, 1);
    realtime limit;

    sata_dev_pkg::cut_port = 4;
    sata_dev_pkg::cut_after = 4;
    sata_dev_pkg::cut_lead = lead;
    sata_dev_pkg::cut_state = 1;
    issue(read);
    limit = $realtime + 30us;
    while (sata_dev_pkg::cut_state < 3 && $realtime < limit)
      @(posedge usb_clk);
    sync_delay = -1;
    align_delay = -1;
    if (sata_dev_pkg::cut_state < 3) begin
      sata_dev_pkg::cut_state = 0;
      link_case_fail("no host X_RDY met a device frame to be cut; case not reached");
      wait_done(read, 100.0);
      return;
    end

    limit = $realtime + 20us;
    while (sata_dev_pkg::cut_state == 3 && $realtime < limit)
      @(posedge usb_clk);
    sync_delay = sata_dev_pkg::cut_sync_delay;
    align_delay = sata_dev_pkg::cut_align_delay;
    $display("cut for the ALIGN pair %0d dwords after the WTRM: ALIGN after %0d, SYNC after %0d", lead, align_delay, sync_delay);
    if (sata_dev_pkg::cut_state != 3) begin
      wait_done(read, 100.0);
      return;
    end

    link_case_fail($sformatf("link deadlock: the device's WTRM had no SYNC for 20 us, the host's ALIGN pair came %0d dwords after it", align_delay));
    recover_link();
  endtask

  // Data FIS that no transfer asked for
  // Drive 2 ends a read, then takes one-block reads into every live context
  // and releases them without serving them. It then sends a Data FIS of 128
  // dwords with no DMA Setup before it, and serves the reads after that. The
  // bridge expects neither read nor PIO data from the drive at that point,
  // so the FIS must be dropped and each read must get exactly its own data.
  task automatic stray_data_fis();
    int unsigned failures_before = failures;
    host_command held[$];
    int unsigned sent = sata_dev_pkg::stray_data_sent[2];
    realtime limit;

    note("Data FIS that no transfer asked for");
    run(u_host.make_read(2, new_tag(), 44000, 4));
    sata_dev_pkg::command_delay[2] = 1000000;
    for (int i = 0; i < 4; i++) begin
      host_command read = u_host.make_read(2, new_tag(), 44100 + 8 * i, 1);
      read.extra.push_back(u_ref.retry());
      issue(read);
      held.push_back(read);
    end
    wait_sent(held[held.size() - 1], 50.0);
    limit = $realtime + 50us;
    while ($countones(sata_dev_pkg::drive_sactive[2]) < held.size() && $realtime < limit)
      @(posedge usb_clk);
    #(2us);
    if ($countones(sata_dev_pkg::drive_sactive[2]) != held.size())
      fail($sformatf("stray Data FIS: drive 2 holds %0d commands, expected %0d; case not reached",
                     $countones(sata_dev_pkg::drive_sactive[2]), held.size()));

    sata_dev_pkg::stray_data_dwords[2] = 128;
    limit = $realtime + 20us;
    while (sata_dev_pkg::stray_data_sent[2] == sent && $realtime < limit)
      @(posedge usb_clk);
    if (sata_dev_pkg::stray_data_sent[2] == sent) begin
      sata_dev_pkg::stray_data_dwords[2] = 0;
      fail("stray Data FIS: drive 2 sent none; case not reached");
    end
    #(3us);

    sata_dev_pkg::command_delay[2] = 12;
    if (u_sata.service_timer[2] > 1)
      u_sata.service_timer[2] = 1;
    foreach (held[i])
      wait_done(held[i], 100.0);
    foreach (held[i])
      for (int n = 0; n + 3 < held[i].data_in.size(); n += 4)
        if ({held[i].data_in[n + 3], held[i].data_in[n + 2]} == 16'hD47A) begin
          fail($sformatf("stray Data FIS: %s took its dwords as read data", held[i].name));
          break;
        end
    run(u_host.make_read(2, new_tag(), 44000, 4));
    case_verdict(failures_before);
  endtask

  // ==========================================================================
  // Run: contexts and tags exhausted
  // ==========================================================================

  task automatic test_contexts();
    host_command reads[$];
    int good;
    int full;

    sata_defaults();
    sata_dev_pkg::queue_depth[2] = 2;
    chip_reset();
    wait_bring_up(5'h1F);

    // more commands to one drive than it has live contexts
    note("live contexts exhausted");
    for (int i = 0; i < 12; i++)
      issue(u_host.make_read(3, new_tag(), 7000 + 4 * i, 2));
    wait_idle(800.0);

    // context limit 2, reads and writes on two drives
    note("context limit 2");
    write_register(REG_CONTROL, 32'h0000_0002);
    for (int i = 0; i < 8; i++)
      issue(u_host.make_read(3, new_tag(), 8000 + 4 * i, 4));
    for (int i = 0; i < 4; i++)
      issue(u_host.make_write(4, new_tag(), 8000 + 8 * i, 4, 70 + i));
    wait_idle(800.0);
    write_register(REG_CONTROL, 32'h0);
    for (int i = 0; i < 4; i++)
      check_media(4, 8000 + 8 * i, 4, "write at context limit 2");
    run(u_host.make_read(4, new_tag(), 8000, 4));

    // more commands than free NCQ tags: drive 2 reports a queue depth of 2
    note("NCQ tags exhausted");
    u_ref.full_window[2] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      host_command read = u_host.make_read(2, new_tag(), 9000 + 8 * i, 8);
      issue(read);
      reads.push_back(read);
    end
    issue(u_host.make_read(1, new_tag(), 9000, 8));
    wait_idle(800.0);
    u_ref.full_window[2] = 1'b0;
    good = 0;
    full = 0;
    foreach (reads[i])
      if (reads[i].done && reads[i].status.status == STATUS_GOOD)
        good++;
      else if (reads[i].done && reads[i].status.status == STATUS_TASK_SET_FULL)
        full++;
    $display("drive 2 at depth 2: %0d reads GOOD, %0d TASK SET FULL", good, full);
    if (full == 0)
      fail("eight reads to a drive of queue depth 2 met no TASK SET FULL");
    if (good < 2)
      fail($sformatf("eight reads to a drive of queue depth 2: only %0d ended GOOD", good));
    for (int i = 0; i < 2; i++)
      run(u_host.make_read(2, new_tag(), 9100 + 8 * i, 8));

    allocation_against_request();
    generation_against_request();
  endtask

  // Allocation against a data-out request
  // Drives 0, 1 and 3 take one-block writes but do not serve them, and the
  // host holds their data-out, so four requests stay outstanding and the
  // next waits. Each burst the host lets through admits one more request,
  // and a one-block read to drive 4 follows the burst one USB cycle later in
  // each round, so the read's allocation sweeps across the cycle in which
  // the scoreboard writes the next request's count. The two meet within
  // one core cycle, when the request leaves about 176 ns after the read's
  // IU. Every burst is let through at the same core_clk phase, because the
  // free-running phase can step the offset by two core cycles between
  // rounds and miss that cycle.
  task automatic allocation_against_request();
    int rounds = 10;
    int lead = 46;
    realtime first_gap = 0;
    realtime last_gap = 0;
    int writes_total;
    host_command writes[$];
    realtime limit;
    int unsigned requests_start;

    note("allocation against a data-out request");
    void'($value$plusargs("sweep_rounds=%d", rounds));
    void'($value$plusargs("sweep_lead=%d", lead));
    writes_total = rounds + 5;
    for (int d = 0; d < 4; d++)
      if (d != 2)
        sata_dev_pkg::command_delay[d] = 1000000;
    u_host.dout_hold = 1'b1;
    u_host.dout_release = 0;
    requests_start = u_host.dout_requests;
    for (int i = 0; i < writes_total; i++) begin
      host_command write = u_host.make_write(i % 3 == 2 ? 3 : i % 3, new_tag(), 43000 + 8 * (i / 3), 1, 170 + i);
      issue(write);
      writes.push_back(write);
    end
    wait_sent(writes[writes_total - 1], 200.0);
    limit = $realtime + 50us;
    while (u_host.dout_requests < requests_start + 4 && $realtime < limit)
      @(posedge usb_clk);
    usb_cycles(100);
    if (u_host.dout_requests != requests_start + 4)
      fail($sformatf("%0d data-out requests with the host holding data-out, expected 4; case not reached", u_host.dout_requests - requests_start));

    for (int round = 0; round < rounds; round++) begin
      host_command read = u_host.make_read(4, new_tag(), 43500 + round, 1);
      int unsigned requests = u_host.dout_requests;
      realtime sent_at;

      usb_edge_at_core_phase();
      u_host.dout_release = 1;
      usb_cycles(lead + round);
      issue(read);
      limit = $realtime + 20us;
      while (!read.sent && $realtime < limit)
        @(posedge usb_clk);
      sent_at = $realtime;
      while (u_host.dout_requests == requests && $realtime < limit)
        @(posedge usb_clk);
      if (u_host.dout_requests == requests) begin
        fail($sformatf("round %0d: no data-out request followed the burst; case not reached", round));
        break;
      end
      last_gap = u_host.dout_request_at - sent_at;
      if (round == 0)
        first_gap = last_gap;
      $display("round %0d: request %0.1f ns after the read's IU", round, last_gap);
      wait_done(read, 100.0);
    end
    if (first_gap < 176ns || last_gap > 144ns)
      fail($sformatf("the requests left %0.0f to %0.0f ns after the reads' IUs, which misses 144 to 176 ns; case not reached",
                     first_gap, last_gap));

    // let the drives serve and the data flow
    u_host.dout_hold = 1'b0;
    for (int d = 0; d < 4; d++) begin
      if (d == 2)
        continue;
      sata_dev_pkg::command_delay[d] = 12;
      if (u_sata.service_timer[d] > 1)
        u_sata.service_timer[d] = 1;
    end
    wait_idle(400.0);
    foreach (writes[i])
      check_media(writes[i].lun, writes[i].lba, 1, writes[i].name);
  endtask

  // Generation against an outstanding data-out request
  // A one-block write to drive 1 waits at the drive with its data-out
  // requested, the host holding every burst, and ABORT TASK frees its
  // context. Three reads, one at a time, and a four-block write then take
  // the drive's contexts, so the fourth allocation of the first write's slot
  // is the second write's. The host then answers the held requests in
  // order, the first write's with its own stream and data. Those bursts must
  // be dropped, and the second write must reach the drive exact.
  task automatic generation_against_request();
    int unsigned failures_before = failures;
    host_command first = u_host.make_write(1, new_tag(), 46000, 1, 200);
    host_command second;
    host_command abort;
    int unsigned requests = u_host.dout_requests;
    int held;
    realtime limit;

    note("generation against an outstanding data-out request");
    sata_dev_pkg::command_delay[1] = 1000000;
    u_host.dout_hold = 1'b1;
    u_host.dout_release = 0;
    issue(first);
    limit = $realtime + 20us;
    while (u_host.dout_requests == requests && $realtime < limit)
      @(posedge usb_clk);
    usb_cycles(50);
    if (u_host.dout_requests == requests)
      fail("first write: no data-out request with the host holding data-out; case not reached");

    abort = u_host.make_tmf(1, new_tag(), 8'h01, first.tag);
    run(abort, 200.0);
    sata_dev_pkg::command_delay[1] = 12;
    for (int i = 0; i < 3; i++)
      run(u_host.make_read(1, new_tag(), 46100 + 8 * i, 1), 100.0);

    second = u_host.make_write(1, new_tag(), 46200, 4, 201);
    requests = u_host.dout_requests;
    issue(second);
    limit = $realtime + 20us;
    while (u_host.dout_requests == requests && $realtime < limit)
      @(posedge usb_clk);
    usb_cycles(50);
    if (u_host.dout_requests == requests)
      fail("second write: no data-out request with the host holding data-out; case not reached");

    held = 0;
    foreach (u_host.bursts[i])
      held += u_host.bursts[i].stream == first.tag;
    if (held == 0)
      fail("first write: no data-out burst held for it when the second write was requested; case not reached");

    // The first write stays known to the host until its bursts have gone,
    // so they carry its data.
    u_host.dout_hold = 1'b0;
    wait_done(second, 200.0);
    forget(first);
    check_media(1, 46200, 4, second.name);
    case_verdict(failures_before);
  endtask

  // ==========================================================================
  // Run: SATA reset
  // ==========================================================================

  task automatic sata_reset_in_traffic(bit [4:0] present_after);
    host_command early;
    host_command after;
    host_command write = u_host.make_write(1, new_tag(), 50000, 16, 80);
    longint unsigned mark;

    issue(write);
    mark = u_host.din_bytes + 4096;
    fork
      stream_reads(5'h1D, 3, 8, 3, 40000, 1500.0);
      begin
        wait_din(mark, 500.0);

        // link loss in mid-traffic
        note("link loss");
        allow_reset_outcomes();
        expect_down();
        sata_dev_pkg::link_enable = 1'b0;
        #(3us);
        allow_reset_outcomes();
        sata_dev_pkg::link_enable = 1'b1;

        // an access while the PHY is still down, and one in the first
        // cycle after it is ready
        @(posedge usb_clk);
        early = u_host.make_read(0, new_tag(), 60000, 8);
        issue(early);
        wait (sata_dev_pkg::phy_ready);
        @(posedge usb_clk);
        after = u_host.make_read(2, new_tag(), 60000, 8);
        issue(after);
      end
    join
    wait_idle(300.0);
    wait_bring_up(present_after);
    read_each_drive(61000, 4);
  endtask

  task automatic test_reset_sata();
    start_chip();

    // port disable takes effect at the next bring-up
    note("port 4 disabled");
    write_register(REG_CONTROL, 32'h0000_1000);
    sata_reset_in_traffic(5'h0F);
    run(u_host.make_read(4, new_tag(), 0, 1));
    run(u_host.make_report_luns(0, new_tag(), 64));

    // and ends at the one after
    note("port 4 enabled");
    write_register(REG_CONTROL, 32'h0);
    sata_reset_in_traffic(5'h1F);
    write_and_check(1, 50000, 16, 81, 1'b1);

    grant_waiting_at_link_loss();
    readiness_during_drain();
    readiness_inside_take();
    leds_in_sata_reset();
  endtask

  // Readiness returning during a drain
  // Drive 0 alone is brought up again, with one context, so its later
  // commands wait in the issue order across a link loss. The status pipe is
  // stalled until the drive has taken SET FEATURES, so those commands are
  // still draining with the retry code when the drive gets ready. The drive
  // answers SET FEATURES late, and the stall ends at a different point of
  // that wait in each of three rounds. Nothing in this step may reset the
  // drive with SRST.
  task automatic readiness_during_drain();
    int unsigned soft_before = sata_dev_pkg::soft_resets[0];
    realtime limit;

    note("readiness returning during a drain");
    write_register(REG_CONTROL, 32'h0000_1E01);
    sata_dev_pkg::features_delay[0] = 120;
    for (int round = 0; round < 3; round++) begin
      host_command held[$];
      int retried = 0;
      int good = 0;

      sata_dev_pkg::command_delay[0] = 1000000;
      for (int i = 0; i < 10; i++) begin
        host_command read = u_host.make_read(0, new_tag(), 52000 + 64 * round + 4 * i, 1);
        issue(read);
        held.push_back(read);
      end
      wait_sent(held[held.size() - 1], 100.0);
      #(5us);

      u_host.sts_stall_percent = 100;
      allow_reset_outcomes();
      expect_down();
      sata_dev_pkg::link_enable = 1'b0;
      #(3us);
      sata_dev_pkg::link_enable = 1'b1;
      sata_dev_pkg::command_delay[0] = 12;

      limit = $realtime + 200us;
      while (sata_dev_pkg::aa_enabled[0] && $realtime < limit)
        @(posedge usb_clk);
      while (!sata_dev_pkg::aa_enabled[0] && $realtime < limit)
        @(posedge usb_clk);
      if (!sata_dev_pkg::aa_enabled[0])
        fail($sformatf("round %0d: drive 0 got no SET FEATURES within 200 us", round));
      usb_cycles(210 + 5 * round);
      u_host.sts_stall_percent = 0;
      wait_idle(300.0);
      wait_bring_up(5'h01);

      foreach (held[i])
        if (held[i].done && held[i].status.status == STATUS_GOOD)
          good++;
        else if (held[i].done)
          retried++;
      $display("round %0d: %0d held reads retried, %0d ended GOOD", round, retried, good);
      if (retried == 0 || good == 0)
        fail($sformatf("round %0d: the held reads did not drain across the return of readiness; case not reached", round));
    end
    sata_dev_pkg::features_delay[0] = 10;
    if (sata_dev_pkg::soft_resets[0] != soft_before)
      fail($sformatf("drive 0 got %0d SRST in a step without any cause for a drive reset", sata_dev_pkg::soft_resets[0] - soft_before));
  endtask

  // Readiness returning inside one take
  // The drain of the step before is repeated with the status stall ending
  // 3 USB cycles later in each of four rounds. A take of the drain lasts
  // about 10 USB cycles, so in one round the drive gets ready while a take
  // made for the not-ready drive is still reading the tag table. Each held
  // read must end, with the retry code or GOOD, retries ahead of GOODs in
  // arrival order, and the drive must not be reset.
  task automatic readiness_inside_take();
    int unsigned failures_before = failures;
    int unsigned soft_before = sata_dev_pkg::soft_resets[0];
    realtime limit;

    note("readiness returning inside one take");
    write_register(REG_CONTROL, 32'h0000_1E01);
    sata_dev_pkg::features_delay[0] = 120;
    for (int round = 0; round < 4 && failures == failures_before; round++) begin
      host_command held[$];
      int retried = 0;
      int good = 0;

      // reads held behind one context
      sata_dev_pkg::command_delay[0] = 1000000;
      for (int i = 0; i < 10; i++) begin
        host_command read = u_host.make_read(0, new_tag(), 53000 + 64 * round + 4 * i, 1);
        issue(read);
        held.push_back(read);
      end
      wait_sent(held[held.size() - 1], 100.0);
      #(5us);

      // link loss with the status pipe stalled
      u_host.sts_stall_percent = 100;
      allow_reset_outcomes();
      expect_down();
      sata_dev_pkg::link_enable = 1'b0;
      #(3us);
      sata_dev_pkg::link_enable = 1'b1;
      sata_dev_pkg::command_delay[0] = 12;

      // stall ends after SET FEATURES
      limit = $realtime + 200us;
      while (sata_dev_pkg::aa_enabled[0] && $realtime < limit)
        @(posedge usb_clk);
      while (!sata_dev_pkg::aa_enabled[0] && $realtime < limit)
        @(posedge usb_clk);
      if (!sata_dev_pkg::aa_enabled[0])
        fail($sformatf("round %0d: drive 0 got no SET FEATURES within 200 us", round));
      usb_cycles(206 + 3 * round);
      u_host.sts_stall_percent = 0;
      wait_idle(100.0);
      wait_bring_up(5'h01);

      // outcome of each held read
      foreach (held[i]) begin
        if (!held[i].done) begin
          fail($sformatf("round %0d: %s ended without status", round, held[i].name));
        end else if (held[i].status.status == STATUS_GOOD) begin
          good++;
        end else if (ended_with_retry(held[i])) begin
          retried++;
          if (good != 0)
            fail($sformatf("round %0d: %s ended with retry after a later read ended GOOD", round, held[i].name));
        end else begin
          fail($sformatf("round %0d: %s ended with neither GOOD nor the retry code", round, held[i].name));
        end
      end
      $display("round %0d: %0d held reads retried, %0d ended GOOD", round, retried, good);
      if (retried == 0 || good == 0)
        fail($sformatf("round %0d: the held reads did not drain across the return of readiness; case not reached", round));
      if (sata_dev_pkg::soft_resets[0] != soft_before)
        fail($sformatf("round %0d: drive 0 got %0d SRST in a step without any cause for a drive reset", round,
                       sata_dev_pkg::soft_resets[0] - soft_before));
    end
    sata_dev_pkg::features_delay[0] = 10;
    case_verdict(failures_before);
  endtask

  // LEDs in a SATA reset
  // From 1 us after phy_ready falls until it rises again, led_drive is
  // sampled at every change and must be off. The link losses of this run
  // come in traffic on every drive, so the LEDs are lit as the first begins.
  bit [4:0]    sata_reset_leds_at_start = '0;
  bit [4:0]    sata_reset_leds_lit = '0;
  int unsigned sata_resets_watched = 0;

  initial
    forever begin
      bit [4:0] at_fall;
      @(negedge sata_dev_pkg::phy_ready);
      at_fall = led_drive ^ {5{strap[3]}};
      #(1us);
      if (!sata_dev_pkg::phy_ready && rst_n) begin
        sata_resets_watched++;
        sata_reset_leds_at_start |= at_fall;
        while (!sata_dev_pkg::phy_ready && rst_n) begin
          sata_reset_leds_lit |= led_drive ^ {5{strap[3]}};
          @(led_drive or posedge sata_dev_pkg::phy_ready or negedge rst_n);
        end
      end
    end

  task automatic leds_in_sata_reset();
    note("LEDs in the SATA resets");
    if (sata_resets_watched == 0 || sata_reset_leds_at_start != 5'h1F)
      fail($sformatf("led_drive %05b as the %0d SATA resets began, expected every LED lit in one; case not reached",
                     sata_reset_leds_at_start, sata_resets_watched));
    if (sata_reset_leds_lit != 5'h00)
      fail($sformatf("led_drive %05b lit in a SATA reset, from 1 us after phy_ready fell until it rose", sata_reset_leds_lit));
  endtask

  // Link loss with a grant waiting
  // Drives 0 and 1 hold 4-block writes until the data-out that the host
  // lets through has filled both slices, then send their DMA Setups with A
  // set back to back. The host holds the rest of the data-out, so the first
  // host Data FIS runs dry, and the link is lost 3 us later and stays down.
  // Both writes must end with retry while it is down.
  task automatic grant_waiting_at_link_loss();
    host_command writes[$];
    realtime limit;
    longint unsigned mark = u_host.dout_words;

    note("link loss with a grant waiting");
    for (int d = 0; d < 2; d++) begin
      host_command write = u_host.make_write(d, new_tag(), 62000, 4, 190 + d);
      sata_dev_pkg::command_delay[d] = 1000000;
      writes.push_back(write);
    end
    u_host.dout_hold = 1'b1;
    u_host.dout_release = 4;
    foreach (writes[i])
      issue(writes[i]);
    wait_dout(mark + 256, 50.0);
    usb_cycles(100);

    // both DMA Setups posted in the same cycle
    for (int d = 0; d < 2; d++) begin
      sata_dev_pkg::command_delay[d] = 12;
      u_sata.service_timer[d] = 1;
    end
    limit = $realtime + 30us;
    while (!(u_sata.grant_open[0] && u_sata.grant_open[1] && u_sata.rx_frame.size() >= 100) && $realtime < limit)
      @(posedge usb_clk);
    if (!(u_sata.grant_open[0] && u_sata.grant_open[1] && u_sata.rx_frame.size() >= 100)) begin
      link_case_fail("drives 0 and 1 did not both open a write grant with a host Data FIS under way; case not reached");
      u_host.dout_hold = 1'b0;
      wait_idle(300.0);
      return;
    end
    #(3us);
    if (u_sata.rx_frame.size() >= 513)
      link_case_fail("the first host Data FIS did not run dry; case not reached");

    allow_reset_outcomes();
    expect_down();
    sata_dev_pkg::link_enable = 1'b0;
    limit = $realtime + 30us;
    while (!(writes[0].done && writes[1].done) && $realtime < limit)
      @(posedge usb_clk);
    foreach (writes[i])
      if (!writes[i].done)
        link_case_fail($sformatf("%s: no status within 30 us of a link loss, with its grant waiting", writes[i].name));
      else if (!ended_with_retry(writes[i]))
        link_case_fail($sformatf("%s: %s after a link loss, expected retry", writes[i].name, u_ref.describe(writes[i].status)));

    sata_dev_pkg::link_enable = 1'b1;
    u_host.dout_hold = 1'b0;
    wait_idle(300.0);
    wait_bring_up(5'h1F);
    for (int d = 0; d < 2; d++)
      write_and_check(d, 62000, 4, 192 + d);
  endtask

  // ==========================================================================
  // Run: USB reset and a missing signature
  // ==========================================================================

  task automatic usb_reset_pulse(real duration_us);
    allow_drop_all();
    usb_rst_n = 1'b0;
    usb_cycles(3);
    #(1ns);
    u_host.drop_all();
    #(duration_us * 1us);
    @(posedge usb_clk);
    usb_rst_n = 1'b1;
  endtask

  task automatic test_reset_usb();
    host_command write;
    host_command after;
    host_command long_read;
    longint unsigned mark;

    start_chip();

    // Two units keep the signature timeout below 20 us
    write_register(REG_SIG_TIMEOUT, 32'd2);

    // reset during a host Data FIS of a 16 KiB write
    note("USB reset during a host Data FIS");
    write = u_host.make_write(1, new_tag(), 9000, 32, 90);
    issue(write);
    for (int d = 0; d < DRIVES; d++)
      if (d != 1)
        issue(u_host.make_read(d, new_tag(), 9000, 8));
    mark = u_host.dout_words + 1024;
    wait_dout(mark, 300.0);
    usb_reset_pulse(2.0);

    // access in the first cycle after the reset ends
    after = u_host.make_read(1, new_tag(), 12000, 8);
    issue(after);
    wait_done(after, 400.0);
    wait_idle(200.0);
    read_each_drive(13000, 4);
    write_and_check(1, 9000, 16, 91);

    // a drive that never returns its signature after SRST
    note("missing signature");
    sata_dev_pkg::no_signature[2] = 1'b1;
    long_read = u_host.make_read(2, new_tag(), 14000, 16);
    issue(long_read);
    issue(u_host.make_read(0, new_tag(), 14000, 8));
    issue(u_host.make_read(3, new_tag(), 14000, 8));
    wait_data(long_read, 4, 300.0);
    usb_reset_pulse(1.0);
    after = u_host.make_read(0, new_tag(), 15000, 8);
    issue(after);
    wait_done(after, 400.0);
    wait_bring_up(5'h1B, 300.0);
    read_each_drive(16000, 4);
    run(u_host.make_report_luns(0, new_tag(), 64));
    run(u_host.make_test_unit_ready(2, new_tag()));

    usb_reset_in_task_function();
    usb_reset_with_requests();
    command_held_at_usb_reset();
  endtask

  // Status words on one stream while the watch is on
  // Taken here in the half cycle before the rising edge, when the chip's
  // valid and the host's ready for that edge are both on the pins.
  bit          status_watch = 1'b0;
  bit [15:0]   status_watch_tag;
  int unsigned status_watch_words = 0;

  always @(negedge usb_clk)
    if (status_watch) begin
      #(usb_period_ns / 4.0);
      if (sts_valid_in && sts_ready && sts_stream_in == status_watch_tag)
        status_watch_words++;
    end

  // USB reset with a task function open
  // Drive 4 holds three reads unserved, and ABORT TASK SET of its LUN dooms
  // them and resets the drive. The USB reset comes 50 and 600 core cycles
  // after the function's IU, inside that drive reset. The function is
  // outstanding at the reset, so no status may carry its tag afterwards.
  task automatic usb_reset_in_task_function();
    int offsets[2] = '{50, 600};
    int reached = 0;

    note("USB reset with a task function open");
    foreach (offsets[round]) begin
      host_command reads[$];
      host_command function_iu;
      host_command after;

      sata_dev_pkg::command_delay[4] = 1000000;
      for (int i = 0; i < 3; i++) begin
        host_command read = u_host.make_read(4, new_tag(), 19000 + 8 * (3 * round + i), 1);
        issue(read);
        reads.push_back(read);
      end
      wait_sent(reads[2], 50.0);
      #(3us);
      if (sata_dev_pkg::drive_sactive[4] == 0)
        fail($sformatf("round %0d: drive 4 holds none of the three reads; case not reached", round));

      function_iu = u_host.make_tmf(4, new_tag(), 8'h02, 16'h0);
      issue(function_iu);
      wait_sent(function_iu, 20.0);
      repeat (offsets[round]) @(posedge core_clk);
      if (function_iu.done)
        $display("round %0d: ABORT TASK SET answered within %0d core cycles, before the USB reset", round, offsets[round]);
      else
        reached++;

      status_watch_tag = function_iu.tag;
      status_watch_words = 0;
      status_watch = 1'b1;
      sata_dev_pkg::command_delay[4] = 12;
      usb_reset_pulse(1.0);
      after = u_host.make_read(4, new_tag(), 19500 + 8 * round, 4);
      issue(after);
      wait_done(after, 400.0);
      usb_cycles(500);
      status_watch = 1'b0;
      if (status_watch_words != 0)
        fail($sformatf("round %0d: %0d status words on tag %0d of the ABORT TASK SET that was open at the USB reset %0d core cycles after its IU",
                       round, status_watch_words, function_iu.tag, offsets[round]));
    end
    if (reached == 0)
      fail("no USB reset came while the ABORT TASK SET was open; case not reached");
  endtask

  // USB reset with data-out requests open
  // Six writes wait at drives 0, 1, 3 and 4 while the host holds data-out,
  // so four requests are outstanding and more are sized behind them. No
  // request may follow the reset for any of them, and six new writes that
  // reuse their UAS tags must get exactly their own data.
  task automatic usb_reset_with_requests();
    int unsigned failures_before = failures;
    int lun[6] = '{0, 1, 3, 4, 0, 1};
    host_command writes[$];
    int unsigned requests = u_host.dout_requests;
    realtime limit;

    note("USB reset with data-out requests open");
    foreach (lun[i])
      sata_dev_pkg::command_delay[lun[i]] = 1000000;
    u_host.dout_hold = 1'b1;
    u_host.dout_release = 0;
    foreach (lun[i]) begin
      host_command write = u_host.make_write(lun[i], new_tag(), 48000 + 8 * i, 2, 220 + i);
      issue(write);
      writes.push_back(write);
    end
    wait_sent(writes[writes.size() - 1], 100.0);
    limit = $realtime + 20us;
    while (u_host.dout_requests < requests + 4 && $realtime < limit)
      @(posedge usb_clk);
    usb_cycles(100);
    if (u_host.dout_requests != requests + 4)
      fail($sformatf("%0d data-out requests with the host holding data-out, expected 4; case not reached", u_host.dout_requests - requests));

    usb_reset_pulse(1.0);
    u_host.dout_hold = 1'b0;
    foreach (lun[i])
      sata_dev_pkg::command_delay[lun[i]] = 12;

    // no request before cmd_ready
    requests = u_host.dout_requests;
    limit = $realtime + 300us;
    while (!cmd_ready_in && $realtime < limit)
      @(posedge usb_clk);
    usb_cycles(20);
    if (!cmd_ready_in)
      fail("cmd_ready still low 300 us after the USB reset");
    if (u_host.dout_requests != requests)
      fail($sformatf("%0d data-out requests after the USB reset for writes that it ended", u_host.dout_requests - requests));

    foreach (writes[i]) begin
      host_command write = u_host.make_write(lun[i], writes[i].tag, 48100 + 8 * i, 2, 230 + i);
      issue(write);
      writes[i] = write;
    end
    wait_idle(300.0);
    foreach (writes[i])
      check_media(lun[i], writes[i].lba, 2, writes[i].name);
    case_verdict(failures_before);
  endtask

  // Held command FIS at a USB reset
  // Drive 3 takes a write and opens its grant with a DMA Setup with A set,
  // while the host holds data-out, so the slice stays empty. Before that the
  // host stalls data-in, and an 8-block read fills drive 0's read ring and
  // leaves the rest of its Data FIS in the receive queue, so the DMA Setup
  // waits behind it and the core does not learn of the grant. A read or
  // write for LUN 3 taken then is held by the link's grant flag and built
  // again after each TX_HELD, about every 36 core cycles. The USB reset comes
  // at eight offsets 5 core cycles apart, and drives 0 to 2 are reset ahead
  // of drive 3. Only an offset that finds the FIS on its way to the link
  // tests the hold, because one not yet built is withdrawn at once. From its
  // grant until its SRST, drive 3 must get no FIS.
  task automatic command_held_at_usb_reset();
    int rounds = 8;
    int step = 5;
    int fill_blocks = 8;

    note("held command FIS at a USB reset");
    void'($value$plusargs("held_usb_rounds=%d", rounds));
    void'($value$plusargs("held_usb_step=%d", step));
    void'($value$plusargs("held_usb_fill=%d", fill_blocks));
    for (int round = 0; round < rounds; round++) begin
      int offset = step * round;
      longint lba = 57000 + 64 * round;
      int unsigned resets = sata_dev_pkg::soft_resets[3];
      int unsigned fis_before = sata_dev_pkg::device_data_fis_count[0];
      host_command write;
      host_command fill;
      host_command held;
      realtime limit;
      realtime opened;
      realtime reset_at;
      realtime first_time;
      bit [31:0] first_word;
      bit srst_seen;
      bit reached;
      int late;

      clear_frame_log();
      sata_dev_pkg::frame_log_on = 1'b1;
      u_host.dout_hold = 1'b1;
      u_host.dout_release = 0;
      for (int d = 1; d <= 3; d++)
        sata_dev_pkg::command_delay[d] = 1000000;

      // drives 1 and 2 hold a read, drive 3 a write
      for (int d = 1; d <= 2; d++)
        issue(u_host.make_read(d, new_tag(), lba, 1));
      write = u_host.make_write(3, new_tag(), lba, 8, 240 + round);
      issue(write);
      limit = $realtime + 50us;
      while (u_sata.queued[3] == 0 && $realtime < limit)
        @(posedge usb_clk);
      #(2us);

      // data-in stalled behind drive 0's read
      u_host.din_stall_percent = 100;
      fill = u_host.make_read(0, new_tag(), lba, fill_blocks);
      issue(fill);
      limit = $realtime + 50us;
      while (sata_dev_pkg::device_data_fis_count[0] == fis_before && $realtime < limit)
        @(posedge usb_clk);

      // grant on an empty slice, then a command for LUN 3
      sata_dev_pkg::command_delay[3] = 12;
      u_sata.service_timer[3] = 1;
      limit = $realtime + 20us;
      while (!u_sata.grant_open[3] && $realtime < limit)
        @(posedge usb_clk);
      opened = $realtime;
      if (round % 2 == 0)
        held = u_host.make_read(3, new_tag(), lba + 16, 1);
      else
        held = u_host.make_write(3, new_tag(), lba + 16, 1, 250 + round);
      issue(held);
      wait_sent(held, 20.0);
      #(2us);
      repeat (offset) @(posedge core_clk);

      reached = u_sata.grant_open[3] && fill.data_in.size() < 512 * fill_blocks;

      // Data-in runs again just ahead of the reset, because the host model
      // counts a word on offer that the reset withdraws as a fault. Drive
      // 0's data takes microseconds to drain, and the DMA Setup waits behind
      // it all that time.
      u_host.din_stall_percent = 0;
      usb_cycles(2);
      reset_at = $realtime;
      usb_reset_pulse(1.0);
      u_host.dout_hold = 1'b0;
      for (int d = 1; d <= 3; d++)
        sata_dev_pkg::command_delay[d] = 12;

      // drive 3 serves again
      run(u_host.make_read(3, new_tag(), lba + 32, 4), 400.0);
      sata_dev_pkg::frame_log_on = 1'b0;

      late = frames_ahead_of_srst(3, opened, first_word, first_time, srst_seen);
      $display("offset %0d: USB reset with %s held, %0d FIS to drive 3 between its grant and its SRST",
               offset, held.name, late);
      if (!reached) begin
        link_case_fail($sformatf("offset %0d: drive 3 had no open grant, or data-in was not backed up, at the USB reset; case not reached",
                                 offset));
      end else if (late != 0) begin
        link_case_fail($sformatf("offset %0d: %s reached drive 3 at %0.3f us, %0.0f ns after the USB reset, while it waited for the Data FIS of its DMA Setup and before its SRST",
                                 offset, host_fis_name(first_word), first_time / 1us, (first_time - reset_at) / 1ns));
      end
      if (!srst_seen || sata_dev_pkg::soft_resets[3] == resets)
        link_case_fail($sformatf("offset %0d: drive 3 got no SRST after the USB reset", offset));
    end
    write_and_check(3, 57600, 8, 260);
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic test_reset_core();
    host_command after;
    host_command id;
    longint unsigned mark;

    start_chip();
    issue(u_host.make_write(3, new_tag(), 17000, 16, 95));
    for (int d = 0; d < DRIVES; d++)
      if (d != 3)
        issue(u_host.make_read(d, new_tag(), 17000, 16));
    mark = u_host.din_bytes + 8192;
    wait_din(mark, 300.0);

    // chip reset in mid-traffic; the macro stays out of reset
    note("chip reset in traffic");
    allow_drop_all();
    rst_n = 1'b0;
    usb_cycles(3);
    #(1ns);
    u_host.drop_all();
    u_ref.chip_reset();
    #(1us);
    @(negedge core_clk);
    rst_n = 1'b1;

    // access in the first cycle after the reset ends
    id = u_host.make_config_read(0, new_tag(), REG_ID);
    issue(id);
    after = u_host.make_read(0, new_tag(), 18000, 8);
    issue(after);
    wait_done(id, 100.0);
    wait_done(after, 300.0);
    wait_bring_up(5'h1F, 300.0);
    run(u_host.make_config_read(0, new_tag(), REG_SIG_TIMEOUT));
    run(u_host.make_config_read(0, new_tag(), REG_LINK_ERRORS));
    read_each_drive(18000, 4);
    write_and_check(3, 17000, 16, 96, 1'b1);
  endtask

  // ==========================================================================
  // Run: medium error and R_ERR recovery
  // ==========================================================================

  // Commands of other drives that end while drive 2 recovers
  function automatic int others_done_between(realtime from, realtime to);
    int count = 0;
    foreach (u_host.history[i])
      if (u_host.history[i].lun != 2 && u_host.history[i].done && u_host.history[i].done_at > from && u_host.history[i].done_at < to)
        count++;
    return count;
  endfunction

  function automatic realtime first_failure(int lun, realtime after);
    realtime first = 0;
    foreach (u_host.history[i])
      if (u_host.history[i].lun == lun && u_host.history[i].done && u_host.history[i].queued_at >= after
          && u_host.history[i].status.status != STATUS_GOOD && (first == 0 || u_host.history[i].done_at < first))
        first = u_host.history[i].done_at;
    return first;
  endfunction

  task automatic test_media();
    longint bad_lba = 2000 + 4 * 2 + 1;
    realtime phase_start;
    realtime failed_at;
    int failed_writes;
    host_command writes[$];

    start_chip();

    // medium error on drive 2 with every drive streaming
    note("medium error");
    sata_dev_pkg::medium_error_lba[2] = bad_lba;
    u_ref.medium_window[2] = 1'b1;
    u_ref.medium_lba[2] = bad_lba;
    phase_start = $realtime;
    fork
      stream_reads(5'h1B, 4, 4, 3, 2000, 1000.0);
      stream_reads(5'h04, 5, 4, 4, 2000, 1000.0);
    join
    wait_idle(300.0);
    u_ref.medium_window[2] = 1'b0;
    if (u_ref.count_of(2, 8'h03, 8'h11) != 1)
      fail($sformatf("medium error on drive 2: %0d commands ended 03/11h, expected 1", u_ref.count_of(2, 8'h03, 8'h11)));
    failed_at = first_failure(2, phase_start);
    if (failed_at == 0)
      fail("medium error on drive 2 was not reported");
    else if (others_done_between(failed_at - 60us, failed_at + 60us) < 2)
      fail("other drives completed fewer than 2 commands within 60 us of the medium error");
    run(u_host.make_read(2, new_tag(), 2000, 8), 300.0);
    run(u_host.make_read(2, new_tag(), 2000 + 4 * 3, 4));

    // R_ERR on the second host Data FIS of a write to drive 2, after its DMA
    // Activate, with other drives streaming
    note("R_ERR on a host Data FIS");
    sata_dev_pkg::medium_error_lba[2] = -1;
    sata_dev_pkg::r_err_nth[2] = 2;
    u_ref.write_error_window[2] = 1'b1;
    phase_start = $realtime;
    fork
      stream_reads(5'h1B, 3, 4, 3, 3000, 1000.0);
      for (int i = 0; i < 4; i++) begin
        host_command write = u_host.make_write(2, new_tag(), 3000 + 32 * i, 17, 100 + i);
        issue(write);
        writes.push_back(write);
        #(2us);
      end
    join
    wait_idle(500.0);
    u_ref.write_error_window[2] = 1'b0;
    failed_writes = 0;
    foreach (writes[i])
      if (writes[i].done && writes[i].status.status != STATUS_GOOD)
        failed_writes++;
    if (failed_writes == 0)
      fail("R_ERR on a host Data FIS of drive 2 ended no write with CHECK CONDITION");
    failed_at = first_failure(2, phase_start);
    if (failed_at != 0 && others_done_between(failed_at - 60us, failed_at + 60us) < 2)
      fail("other drives completed fewer than 2 commands within 60 us of the R_ERR failure");
    foreach (writes[i])
      write_and_check(2, writes[i].lba, 4, 110 + i, i == 0);
  endtask

  // ==========================================================================
  // Run: memory BIST
  // ==========================================================================

  task automatic test_bist();
    realtime limit;

    start_chip();
    for (int d = 0; d < DRIVES; d++)
      issue(u_host.make_read(d, new_tag(), 500, 16));
    wait_din(2048, 300.0);

    // BIST start in traffic holds every functional domain in reset
    note("BIST start");
    allow_drop_all();
    bist_start = 1'b1;
    usb_cycles(6);
    u_host.drop_all();
    bist_hold_seen = 1'b1;
    limit = $realtime + 1000us;
    while (!bist_done && $realtime < limit)
      @(posedge core_clk);
    if (!bist_done)
      fail("bist_done not raised within 1000 us");
    else if (bist_fail)
      fail("bist_fail raised");
    else
      $display("[%0t] BIST done, no failure", $time);
    usb_cycles(100);
    if (!bist_done || bist_fail)
      fail("bist_done or bist_fail changed before chip reset");

    // chip reset ends BIST and brings the bridge back
    bist_start = 1'b0;
    bist_hold_seen = 1'b0;
    expect_down();
    chip_reset();
    usb_cycles(8);
    if (bist_done || bist_fail)
      fail("bist_done or bist_fail still high after chip reset");
    wait_bring_up(5'h1F, 300.0);
    read_each_drive(500, 4);

    leds_in_bist_hold();
  endtask

  // LEDs in the BIST hold
  // Each LED is sampled at every change from 1 us after bist_start rises
  // until the chip reset, and must be off throughout.
  bit [5:0] bist_leds_at_start = '0;
  bit [5:0] bist_leds_lit = '0;

  initial
    forever begin
      @(posedge bist_start);
      bist_leds_at_start = {led_host, led_drive} ^ {6{strap[3]}};
      #(1us);
      while (rst_n) begin
        bist_leds_lit |= {led_host, led_drive} ^ {6{strap[3]}};
        @(led_drive or led_host or negedge rst_n);
      end
    end

  task automatic leds_in_bist_hold();
    note("LEDs in the BIST hold");
    if (bist_leds_at_start != 6'h3F)
      fail($sformatf("LEDs %06b (led_host, led_drive[4:0]) when bist_start rose, expected every LED lit; case not reached",
                     bist_leds_at_start));
    if (bist_leds_lit != 6'h00)
      fail($sformatf("LEDs %06b (led_host, led_drive[4:0]) lit in the BIST hold, from 1 us after bist_start rose until the chip reset",
                     bist_leds_lit));
  endtask

  // ==========================================================================
  // Run: task management
  // ==========================================================================

  task automatic test_abort();
    host_command victim;
    host_command sibling;
    host_command abort;
    host_command query;
    host_command reuse;
    host_command batch[$];
    bit [15:0] victim_tag;
    bit [15:0] twin_tag;

    start_chip();

    // ABORT TASK of a long read on drive 0
    // The victim's UAS tag has bit 9 set and its twin with bit 9 clear is
    // left unused, so a scan that compares fewer than 16 bits answers wrong.
    note("ABORT TASK");
    do begin
      twin_tag = new_tag() & ~16'h0200;
      victim_tag = twin_tag | 16'h0200;
    end while (u_host.tag_busy(victim_tag) || u_host.tag_busy(twin_tag));
    victim = u_host.make_read(0, victim_tag, 21000, 32);
    sibling = u_host.make_read(0, new_tag(), 22000, 16);
    sibling.extra.push_back(u_ref.retry());
    issue(victim);
    issue(sibling);
    issue(u_host.make_read(1, new_tag(), 21000, 16));
    wait_data(victim, 1024, 300.0);

    query = u_host.make_tmf(0, new_tag(), 8'h80, victim_tag);
    query.forced.push_back(u_ref.response(8'h08));
    run(query);
    run(u_host.make_tmf(0, new_tag(), 8'h80, twin_tag));

    abort = u_host.make_tmf(0, new_tag(), 8'h01, victim_tag);
    issue(abort);
    wait_done(abort, 400.0);
    if (abort.done) begin
      forget(victim);
      if (victim.done && victim.status.status == STATUS_GOOD)
        $display("note: the victim read ended before the abort arrived");
    end

    // nothing more on the aborted tag, then the tag on another drive
    usb_cycles(200);
    reuse = u_host.make_read(2, victim_tag, 21000, 4);
    issue(reuse);
    wait_idle(300.0);

    query = u_host.make_tmf(0, new_tag(), 8'h80, victim_tag);
    run(query);

    // LOGICAL UNIT RESET with commands outstanding on drive 3
    note("LOGICAL UNIT RESET");
    batch.delete();
    for (int i = 0; i < 4; i++) begin
      host_command read = u_host.make_read(3, new_tag(), 23000 + 64 * i, 8);
      issue(read);
      batch.push_back(read);
    end
    issue(u_host.make_read(4, new_tag(), 23000, 8));
    wait_data(batch[0], 512, 300.0);
    abort = u_host.make_tmf(3, new_tag(), 8'h08, 16'h0);
    issue(abort);
    wait_done(abort, 400.0);
    if (abort.done)
      forget_lun(3);
    usb_cycles(200);
    wait_idle(300.0);
    for (int i = 0; i < 4; i++)
      issue(u_host.make_read(3, new_tag(), 23000 + 64 * i, 4));
    wait_idle(300.0);

    // I_T NEXUS RESET with every drive busy
    note("I_T NEXUS RESET");
    batch.delete();
    for (int d = 0; d < DRIVES; d++) begin
      host_command read = u_host.make_read(d, new_tag(), 24000, 8);
      issue(read);
      batch.push_back(read);
    end
    wait_data(batch[4], 512, 300.0);
    abort = u_host.make_tmf(0, new_tag(), 8'h10, 16'h0);
    issue(abort);
    wait_done(abort, 600.0);
    if (abort.done)
      for (int d = 0; d < DRIVES; d++)
        forget_lun(d);
    usb_cycles(200);
    read_each_drive(24000, 4);

    abort_against_completion();
    abort_completion_sweep();
    abort_behind_flush();
    command_held_at_lun_reset();
    grant_under_nexus_reset();
  endtask

  // ABORT TASK against the completion of its command
  // A one-block read on drive 1 has sent its data and the drive holds its
  // SDB. The SDB is let go a fifth of a core cycle later after the ABORT TASK
  // IU in each round, so the completion moves across the scan at the read's
  // entry. An early completion ends the read GOOD and the function is
  // answered at once. Once the scan finds the read, the drive is reset and
  // the read ends without status. The link state moves the meeting point by
  // a cycle or two from round to round, so the outcomes mix over several
  // rounds, and the sweep ends after six rounds that found the read. Every
  // function must be answered with 00h, no round may both end the read with
  // status and reset the drive, and the rounds must see both outcomes, or
  // the completion never met the scan.
  //
  // The read's entry (drive 1, NCQ tag 0) comes after the 32 entries of
  // drive 0, and the SDB needs its own trip over the link to reach the
  // completion stage, so the two meet with the SDB let go 4 to 5 core cycles
  // after the IU's last dword. The window runs from 2 to 7.8 cycles.
  task automatic abort_against_completion();
    int  rounds = 30;
    int  found_limit = 6;
    real lead = 2.0;
    real step = 0.2;
    int  found = 0;
    int  completed = 0;
    bit  hung = 1'b0;
    bit [15:0] last_tag;

    note("ABORT TASK against a completion");
    void'($value$plusargs("abort_rounds=%d", rounds));
    void'($value$plusargs("abort_found=%d", found_limit));
    void'($value$plusargs("abort_lead=%f", lead));
    void'($value$plusargs("abort_step=%f", step));
    for (int round = 0; round < rounds && found < found_limit; round++) begin
      host_command read = u_host.make_read(1, new_tag(), 25000 + round, 1);
      host_command abort;
      int unsigned resets = sata_dev_pkg::soft_resets[1];
      real cycles = lead + step * round;

      sata_dev_pkg::completion_hold[1] = 1'b1;
      issue(read);
      wait_data(read, 512, 100.0);
      usb_cycles(20);
      if (u_sata.done_pending[1] == 0) begin
        sata_dev_pkg::completion_hold[1] = 1'b0;
        fail($sformatf("round %0d: drive 1 holds no completion after the read's data; case not reached", round));
        wait_done(read, 100.0);
        continue;
      end

      abort = u_host.make_tmf(1, new_tag(), 8'h01, read.tag);
      last_tag = read.tag;
      issue(abort);
      wait_sent(abort, 20.0);
      #(cycles * core_period_ns * 1ns);
      sata_dev_pkg::completion_hold[1] = 1'b0;
      wait_done(abort, 100.0);
      if (!abort.done) begin
        fail($sformatf("round %0d: ABORT TASK not answered, with the read's SDB let go %0.2f core cycles after the IU",
                       round, cycles));
        hung = 1'b1;
        break;
      end

      // a status of the read after the RESPONSE is caught by the host
      if (sata_dev_pkg::soft_resets[1] != resets) begin
        found++;
        if (read.done)
          fail($sformatf("round %0d: read ended %s and drive 1 was reset, with the SDB let go %0.2f core cycles after the IU",
                         round, u_ref.describe(read.status), cycles));
        else
          forget(read);
      end else begin
        wait_done(read, 50.0);
        completed++;
      end
      $display("round %0d: SDB let go %0.2f core cycles after the IU, read %0s", round, cycles,
               sata_dev_pkg::soft_resets[1] != resets ? "found by the scan" : "completed first");
    end
    sata_dev_pkg::completion_hold[1] = 1'b0;
    if (hung)
      return;

    // the pipe still takes IUs
    run(u_host.make_tmf(1, new_tag(), 8'h80, last_tag), 50.0);
    run(u_host.make_read(1, new_tag(), 25100, 1), 100.0);
    if (found == 0 || completed == 0)
      fail($sformatf("%0d reads found by the scan and %0d completed first; the completion never met the scan, case not reached",
                     found, completed));
  endtask

  // Task functions swept across the completion
  // Each sweep moves the release of a held SDB over the moment the scan
  // reaches the command's entry, half a core cycle per try. The IU's last
  // dword is taken about 6 core cycles after its issue. Drive 0's entries
  // come first in the scan, so its meeting point lies 32 core cycles earlier
  // than drive 1's: the SDB must be let go some 20 cycles before the IU is
  // issued, against about 10 cycles after it on drive 1.
  task automatic abort_completion_sweep();
    note("ABORT TASK swept across a completion");
    function_against_completion(8'h01, 1, 1'b0, 26000, -2.0);
    function_against_completion(8'h01, 0, 1'b1, 26000, -34.0);
  endtask

  // QUERY TASK against completion, a run of its own
  // Its RESPONSE 08h can follow the status of a command that completes in
  // the cycles after the scan has found it, so the run fails and stays out
  // of the runs of design.json, which the mutants need passing.
  task automatic test_query_order();
    start_chip();
    query_completion_sweep();
  endtask

  task automatic query_completion_sweep();
    note("QUERY TASK swept across a completion");
    function_against_completion(8'h80, 1, 1'b0, 27000, -2.0);
    function_against_completion(8'h80, 0, 1'b1, 27000, -34.0);
  endtask

  // One sweep of a task function against its command's completion
  // A one-block read or write on the LUN has moved its data and the drive
  // holds its SDB. The function's IU is issued at a USB edge of fixed core
  // phase, and the SDB is let go first + try * step core cycles from there
  // (negative: ahead of the IU). The sweep ends after six tries that found
  // the command, or at first + 40 cycles.
  //
  // ABORT TASK allows two outcomes per try: the command ends GOOD, its drive
  // is not reset and RESPONSE 00h comes within answer_limit_us of the IU; or
  // the command ends without status, its drive gets an SRST and the RESPONSE
  // follows the SRST. QUERY TASK must leave the command GOOD and the drive
  // alone, may not answer 08h after the command's status, nor 00h before the
  // drive let the completion go. Both outcomes must be seen.
  task automatic function_against_completion(byte unsigned function_code, int lun, bit write, longint base_lba,
                                             real first);
    bit  query = function_code == 8'h80;
    real step = 0.5;
    real span = 40.0;
    int  found_limit = 6;
    real answer_limit_us = 5.0;
    int  lead;
    int  found = 0;
    int  completed = 0;
    string what = $sformatf("%0s on drive %0d, %0s", query ? "QUERY TASK" : "ABORT TASK", lun, write ? "WRITE" : "READ");

    void'($value$plusargs("sweep_step=%f", step));
    void'($value$plusargs("sweep_span=%f", span));
    void'($value$plusargs("sweep_found=%d", found_limit));
    lead = first < 0.0 ? int'($ceil(-first * core_period_ns / usb_period_ns)) + 1 : 0;

    for (int try_index = 0; step * try_index <= span && found < found_limit; try_index++) begin
      real offset = first + step * try_index;
      longint lba = base_lba + 64 * lun + try_index;
      host_command command = write ? u_host.make_write(lun, new_tag(), lba, 1, 300 + try_index)
                                   : u_host.make_read(lun, new_tag(), lba, 1);
      host_command task_iu;
      int unsigned resets = sata_dev_pkg::soft_resets[lun];
      realtime limit;
      realtime sent_at = 0;
      realtime release_at = 0;
      realtime reset_at = 0;
      real release_cycles;
      real answer_us;
      bit  reset;
      bit  good;
      byte unsigned code;
      string problem = "";

      // command with its SDB held
      // A read's completion is taken only once its data has left on data-in,
      // so the try waits for the data at the host before it moves the SDB.
      sata_dev_pkg::completion_hold[lun] = 1'b1;
      issue(command);
      if (!write)
        wait_data(command, 512, 100.0);
      limit = $realtime + 100us;
      while (u_sata.done_pending[lun] == 0 && !command.done && $realtime < limit)
        @(posedge usb_clk);
      if (u_sata.done_pending[lun] == 0) begin
        sata_dev_pkg::completion_hold[lun] = 1'b0;
        fail($sformatf("%s try %0d: drive %0d holds no completion after the data; case not reached", what, try_index, lun));
        wait_done(command, 100.0);
        continue;
      end
      usb_cycles(20);

      // function IU, SDB release and the drive's resets
      task_iu = u_host.make_tmf(lun, new_tag(), function_code, command.tag);
      if (query) begin
        task_iu.forced.push_back(u_ref.response(8'h00));
        task_iu.forced.push_back(u_ref.response(8'h08));
      end
      usb_edge_at_core_phase();
      fork
        begin
          #((lead * usb_period_ns + offset * core_period_ns) * 1ns);
          sata_dev_pkg::completion_hold[lun] = 1'b0;
          release_at = $realtime;
        end
        begin
          usb_cycles(lead);
          issue(task_iu);
        end
        begin
          limit = $realtime + 100us;
          do begin
            @(posedge usb_clk);
            if (sent_at == 0 && task_iu.sent)
              sent_at = $realtime;
            if (reset_at == 0 && sata_dev_pkg::soft_resets[lun] != resets)
              reset_at = $realtime;
          end while (!task_iu.done && $realtime < limit);
        end
      join
      if (!task_iu.done) begin
        fail($sformatf("%s try %0d: function not answered, with the SDB let go %0.1f core cycles from its issue",
                       what, try_index, offset));
        return;
      end

      // a late status or SRST
      limit = $realtime + 10us;
      while (!command.done && $realtime < limit) begin
        @(posedge usb_clk);
        if (reset_at == 0 && sata_dev_pkg::soft_resets[lun] != resets)
          reset_at = $realtime;
      end
      usb_cycles(200);
      if (reset_at == 0 && sata_dev_pkg::soft_resets[lun] != resets)
        reset_at = $realtime;
      if (!command.done)
        forget(command);

      reset = reset_at != 0;
      good = command.done && !command.status.response && command.status.status == STATUS_GOOD;
      code = task_iu.status.response ? task_iu.status.response_code : 8'hFF;
      release_cycles = (release_at - sent_at) / (core_period_ns * 1ns);
      answer_us = (task_iu.done_at - sent_at) / 1us;

      // verdict of the try
      if (query) begin
        if (!good)
          problem = $sformatf("%s ended %s, expected GOOD", command.name,
                              command.done ? u_ref.describe(command.status) : "without status");
        else if (reset)
          problem = $sformatf("drive %0d was reset", lun);
        else if (code == 8'h08 && command.done_at < task_iu.done_at)
          problem = $sformatf("RESPONSE 08h came %0.0f ns after the command's status", task_iu.done_at - command.done_at);
        else if (code == 8'h00 && release_at > task_iu.done_at)
          problem = "RESPONSE 00h came before the drive let the completion go";
        else if (code != 8'h00 && code != 8'h08)
          problem = $sformatf("answered %s", u_ref.describe(task_iu.status));
      end else if (code != 8'h00) begin
        problem = $sformatf("answered %s", u_ref.describe(task_iu.status));
      end else if (command.done && reset) begin
        problem = $sformatf("%s ended %s and drive %0d was reset", command.name, u_ref.describe(command.status), lun);
      end else if (!command.done && !reset) begin
        problem = $sformatf("%s ended without status and drive %0d was not reset", command.name, lun);
      end else if (command.done && !good) begin
        problem = $sformatf("%s ended %s without a reset", command.name, u_ref.describe(command.status));
      end else if (command.done && answer_us > answer_limit_us) begin
        problem = $sformatf("RESPONSE %0.2f us after the IU without a reset", answer_us);
      end else if (command.done && release_at > task_iu.done_at) begin
        problem = "RESPONSE came before the drive let the completion go, with the command still open";
      end else if (!command.done && task_iu.done_at <= reset_at) begin
        problem = "RESPONSE came ahead of the drive's SRST";
      end

      if (problem == "" && (query ? code == 8'h08 : reset))
        found++;
      else if (problem == "")
        completed++;
      $display("%s try %0d: SDB let go %0.1f core cycles after the IU, RESPONSE %02h after %0.2f us, %0s, drive %0s%0s",
               what, try_index, release_cycles, code, answer_us,
               command.done ? u_ref.describe(command.status) : "no status", reset ? "reset" : "not reset",
               problem == "" ? "" : " (wrong)");
      if (problem != "")
        fail($sformatf("%s try %0d: SDB let go %0.1f core cycles after the IU: %s", what, try_index, release_cycles, problem));
    end
    sata_dev_pkg::completion_hold[lun] = 1'b0;

    // the pipe still takes IUs
    run(u_host.make_read(lun, new_tag(), base_lba + 64 * lun + 63, 1), 100.0);
    $display("%s: %0d tries found the command, %0d completed first", what, found, completed);
    if (found == 0 || completed == 0)
      fail($sformatf("%s: %0d tries found the command and %0d completed first; the completion never met the scan, case not reached",
                     what, found, completed));
  endtask

  // ABORT TASK of a read queued behind an unanswered flush
  // Drive 2 never answers its FLUSH CACHE EXT, so the read behind the
  // SYNCHRONIZE CACHE waits in the issue order, and its abort resets the
  // drive. The signature after SRST does not answer the flush. The
  // SYNCHRONIZE CACHE must end with the retry code, or the flush must be sent
  // again and its own answer complete it.
  task automatic abort_behind_flush();
    host_command write = u_host.make_write(2, new_tag(), 25200, 4, 180);
    host_command flush = u_host.make_sync_cache(2, new_tag());
    host_command read = u_host.make_read(2, new_tag(), 25300, 4);
    host_command abort;
    int unsigned flushes = sata_dev_pkg::flushes[2];
    int unsigned resets = sata_dev_pkg::soft_resets[2];
    realtime limit;

    note("ABORT TASK behind an unanswered flush");
    sata_dev_pkg::flush_hold[2] = 1000000;
    flush.extra.push_back(u_ref.retry());
    issue(write);
    issue(flush);
    issue(read);
    wait_done(write, 200.0);
    limit = $realtime + 50us;
    while (sata_dev_pkg::flushes[2] == flushes && $realtime < limit)
      @(posedge usb_clk);
    if (sata_dev_pkg::flushes[2] == flushes)
      fail("drive 2 got no FLUSH CACHE EXT after the write; case not reached");
    wait_sent(read, 20.0);
    usb_cycles(20);

    abort = u_host.make_tmf(2, new_tag(), 8'h01, read.tag);
    issue(abort);
    wait_done(abort, 100.0);
    if (sata_dev_pkg::soft_resets[2] == resets) begin
      fail("the ABORT TASK of the read behind the flush reset no drive; case not reached");
      wait_done(read, 100.0);
    end else if (abort.done) begin
      forget(read);
    end
    wait_done(flush, 100.0);
    sata_dev_pkg::flush_hold[2] = 0;
    $display("SYNCHRONIZE CACHE after the drive reset: %0s, %0d FLUSH CACHE EXT sent",
             flush.done ? u_ref.describe(flush.status) : "no status", sata_dev_pkg::flushes[2] - flushes);
    if (flush.done && flush.status.status == STATUS_GOOD && sata_dev_pkg::flushes[2] - flushes < 2)
      fail("SYNCHRONIZE CACHE ended GOOD after the drive reset, with its only FLUSH CACHE EXT unanswered");
    run(u_host.make_read(2, new_tag(), 25300, 4));
  endtask

  // LOGICAL UNIT RESET against a held command FIS
  // Drive 4 holds three reads. It releases the first two and sends an error
  // SDB at once, so the third read's command FIS is held back by the link. A
  // LOGICAL UNIT RESET of LUN 4 follows the SDB after a delay swept over
  // several steps. The drive must get no command FIS between its error SDB
  // and the SRST or READ LOG EXT.
  task automatic command_held_at_lun_reset();
    int steps = 6;
    int spacing = 2;

    note("LOGICAL UNIT RESET against a held command FIS");
    void'($value$plusargs("held_steps=%d", steps));
    void'($value$plusargs("held_spacing=%d", spacing));
    for (int step = 0; step < steps; step++) begin
      host_command reads[$];
      host_command reset;
      int unsigned errors = sata_dev_pkg::error_sdbs[4];
      realtime limit;
      bit third_waiting;
      int earlier = 0;
      int late = 0;
      bit sequencer = 1'b0;

      sata_dev_pkg::command_delay[4] = 1000000;
      sata_dev_pkg::error_after_release[4] = 2;
      sata_dev_pkg::collide_percent = 100;
      clear_frame_log();
      sata_dev_pkg::frame_log_on = 1'b1;
      for (int i = 0; i < 3; i++) begin
        host_command read = u_host.make_read(4, new_tag(), 48000 + 64 * step + 8 * i, 1);
        read.extra.push_back(u_ref.retry());
        issue(read);
        reads.push_back(read);
      end
      limit = $realtime + 50us;
      while (sata_dev_pkg::error_sdbs[4] == errors && $realtime < limit)
        @(posedge usb_clk);
      third_waiting = reads[2].sent;
      usb_cycles(spacing * step);
      reset = u_host.make_tmf(4, new_tag(), 8'h08, 16'h0);
      issue(reset);
      wait_done(reset, 400.0);
      if (reset.done)
        forget_lun(4);
      wait_idle(300.0);
      sata_dev_pkg::frame_log_on = 1'b0;
      sata_dev_pkg::error_after_release[4] = 0;
      sata_dev_pkg::command_delay[4] = 12;
      sata_dev_pkg::collide_percent = 25;

      if (sata_dev_pkg::error_sdbs[4] == errors) begin
        link_case_fail("drive 4 sent no error SDB after its second release; case not reached");
        continue;
      end

      // register FISes to drive 4 around the error SDB
      foreach (sata_dev_pkg::frame_log_word[i]) begin
        bit [31:0] word = sata_dev_pkg::frame_log_word[i];
        if (word[11:0] != 12'h427)
          continue;
        if (sata_dev_pkg::frame_log_time[i] < sata_dev_pkg::error_sdb_time[4]) begin
          earlier++;
        end else if (!sequencer) begin
          if (!word[15] || word[23:16] == 8'h2F)
            sequencer = 1'b1;
          else
            late++;
        end
      end
      $display("step %0d: LOGICAL UNIT RESET %0d USB cycles after the error SDB, %0d command FISes before it, %0d after it",
               step, spacing * step, earlier, late);
      if (!third_waiting || earlier != 2)
        link_case_fail($sformatf("step %0d: the third read's command FIS was not waiting at the error SDB; case not reached", step));
      if (late != 0)
        link_case_fail($sformatf("step %0d: %0d command FIS to drive 4 after its error SDB and before SRST or READ LOG EXT", step, late));
    end
    run(u_host.make_read(4, new_tag(), 48500, 4));
  endtask

  // Grant opened under I_T NEXUS RESET
  // Drive 2 takes a write and holds it, while the host holds data-out. A
  // second write for LUN 2 is taken while drive 4 sends the one 8 KiB Data
  // FIS of a read, so its command FIS waits for the line. I_T NEXUS RESET
  // follows after a delay swept over four steps, and drive 2 then serves the
  // first write with a DMA Setup with A set. The device wins every X_RDY
  // collision, so that FIS goes first once drive 4's Data FIS has ended.
  // Drives 0 and 1 are reset first, so drive 2 opens its grant before its
  // turn. From the function until its SRST, drive 2 must get no FIS.
  task automatic grant_under_nexus_reset();
    int rounds = 4;
    int spacing_ns = 3000;

    note("grant opened under I_T NEXUS RESET");
    void'($value$plusargs("nexus_rounds=%d", rounds));
    void'($value$plusargs("nexus_spacing=%d", spacing_ns));
    for (int round = 0; round < rounds; round++) begin
      int delay_ns = 1000 + spacing_ns * round;
      longint lba = 58000 + 64 * round;
      int unsigned resets = sata_dev_pkg::soft_resets[2];
      host_command first;
      host_command second;
      host_command long_read;
      host_command nexus;
      realtime limit;
      realtime begun = $realtime;
      realtime sent_at;
      realtime first_time;
      bit [31:0] first_word;
      bit srst_seen;
      bit line_busy;
      bit turn_waiting;
      int delivered;
      int late;

      clear_frame_log();
      sata_dev_pkg::frame_log_on = 1'b1;
      sata_dev_pkg::collide_percent = 100;
      u_host.dout_hold = 1'b1;
      u_host.dout_release = 0;
      sata_dev_pkg::command_delay[2] = 1000000;

      // first write held by drive 2
      first = u_host.make_write(2, new_tag(), lba, 4, 270 + round);
      issue(first);
      limit = $realtime + 50us;
      while (u_sata.queued[2] == 0 && $realtime < limit)
        @(posedge usb_clk);
      #(2us);

      // second write behind drive 4's Data FIS
      long_read = u_host.make_read(4, new_tag(), lba, 16);
      issue(long_read);
      wait_data(long_read, 512, 100.0);
      second = u_host.make_write(2, new_tag(), lba + 8, 4, 280 + round);
      issue(second);
      wait_sent(second, 20.0);
      #(delay_ns * 1ns);

      nexus = u_host.make_tmf(0, new_tag(), 8'h10, 16'h0);
      issue(nexus);
      wait_sent(nexus, 20.0);
      sent_at = $realtime;
      line_busy = long_read.data_in.size() < 16 * 512;
      delivered = frames_ahead_of_srst(2, begun, first_word, first_time, srst_seen);
      #(1us);
      sata_dev_pkg::command_delay[2] = 12;
      u_sata.service_timer[2] = 1;
      limit = $realtime + 30us;
      while (!u_sata.grant_open[2] && $realtime < limit)
        @(posedge usb_clk);
      turn_waiting = u_sata.grant_open[2] && sata_dev_pkg::soft_resets[2] == resets;

      wait_done(nexus, 600.0);
      if (nexus.done)
        for (int d = 0; d < DRIVES; d++)
          forget_lun(d);
      u_host.dout_hold = 1'b0;
      sata_dev_pkg::collide_percent = 25;
      sata_dev_pkg::command_delay[2] = 12;
      usb_cycles(200);
      run(u_host.make_read(2, new_tag(), lba + 16, 4));
      sata_dev_pkg::frame_log_on = 1'b0;

      late = frames_ahead_of_srst(2, sent_at, first_word, first_time, srst_seen);
      $display("step %0d: I_T NEXUS RESET %0d ns after the second write's IU, %0d FIS to drive 2 between the function and its SRST",
               round, delay_ns, late);
      if (!line_busy || delivered != 1) begin
        link_case_fail($sformatf("step %0d: the second write's command FIS was not waiting for the line at the I_T NEXUS RESET; case not reached",
                                 round));
      end else if (!turn_waiting) begin
        link_case_fail($sformatf("step %0d: drive 2 opened no write grant between the I_T NEXUS RESET and its turn; case not reached", round));
      end else if (late != 0) begin
        link_case_fail($sformatf("step %0d: %s reached drive 2 at %0.3f us, %0.0f ns after the I_T NEXUS RESET IU, with its grant opened under the function and before its SRST",
                                 round, host_fis_name(first_word), first_time / 1us, (first_time - sent_at) / 1ns));
      end
      if (!srst_seen || sata_dev_pkg::soft_resets[2] == resets)
        link_case_fail($sformatf("step %0d: drive 2 got no SRST from the I_T NEXUS RESET", round));
    end
    write_and_check(2, 58600, 8, 290);
  endtask

  // ==========================================================================
  // Run: protocol model counterexamples
  // ==========================================================================

  // Two writes and a read on one drive, served highest tag first, so the drive
  // asks for the second write while the first one's data sits in its slice.
  task automatic shared_slice_case(int lun, int write_seed);
    host_command first = u_host.make_write(lun, new_tag(), 40000, 8, write_seed);
    host_command second = u_host.make_write(lun, new_tag(), 40100, 4, write_seed + 1);
    host_command read = u_host.make_read(lun, new_tag(), 40200, 4);
    int prefetched;

    sata_dev_pkg::highest_tag_first[lun] = 1'b1;
    sata_dev_pkg::command_delay[lun] = 300;
    issue(first);
    issue(second);
    issue(read);
    wait_done(second, 300.0);
    prefetched = first.dout_bytes;
    wait_idle(300.0);
    sata_dev_pkg::highest_tag_first[lun] = 1'b0;
    sata_dev_pkg::command_delay[lun] = 12;

    // the case is reached only if the drive served the first write last
    // and its data was already requested by then
    if (first.done && second.done && first.done_at <= second.done_at)
      fail($sformatf("drive %0d served the first write before the second; slice case not reached", lun));
    if (prefetched == 0)
      fail($sformatf("drive %0d: no data-out for the first write before the second ended; slice case not reached", lun));
    $display("drive %0d: %0d bytes of the first write requested before the second ended", lun, prefetched);
    check_media(lun, 40000, 8, first.name);
    check_media(lun, 40100, 4, second.name);
  endtask

  task automatic test_protocol();
    host_command victim;
    host_command abort;
    host_command next;
    host_command failing;

    sata_defaults();
    sata_dev_pkg::auto_activate[3] = 1'b0;
    chip_reset();
    wait_bring_up(5'h1F);

    // slice per live context: auto-activate set (drive 1) and clear (drive 3)
    note("two writes and a read in the drive's order");
    shared_slice_case(1, 40);
    shared_slice_case(3, 50);

    // A single context per drive makes the next command reuse the context
    // of the failed one, and a stalled data-in pipe keeps its words in the
    // staging buffer when it fails.
    write_register(REG_CONTROL, 32'h0000_0001);
    u_host.din_stall_percent = 70;

    note("ABORT TASK, next read in the same context");
    victim = u_host.make_read(0, new_tag(), 26000, 32);
    issue(victim);
    wait_data(victim, 512, 300.0);
    abort = u_host.make_tmf(0, new_tag(), 8'h01, victim.tag);
    issue(abort);
    wait_done(abort, 400.0);
    if (abort.done)
      forget(victim);
    next = u_host.make_read(0, new_tag(), 27000, 8);
    issue(next);
    wait_idle(400.0);

    note("bad device CRC, next read in the same context");
    sata_dev_pkg::crc_bad_nth[4] = 1;
    failing = u_host.make_read(4, new_tag(), 28000, 8);
    failing.extra.push_back(u_ref.check_condition(8'h0B, 8'h47, 8'h00));
    issue(failing);
    next = u_host.make_read(4, new_tag(), 29000, 4);
    issue(next);
    wait_idle(400.0);
    if (!(failing.done && failing.status.status == STATUS_CHECK))
      fail("read with a bad device CRC on drive 4 did not end with CHECK CONDITION");

    u_host.din_stall_percent = 0;
    write_register(REG_CONTROL, 32'h0);
    read_each_drive(29500, 4);

    data_after_error_sdb();
    setup_before_release();
    offset_in_dma_setup();
  endtask

  // Error SDB right after a DMA Activate
  // Drive 3 runs without auto-activate. It sends the DMA Setup of a 17-block
  // write, then its DMA Activate, and at once an error SDB, which wins the
  // X_RDY collision with the host's Data FIS. No host Data FIS may reach the
  // drive after that SDB, and the log's ABRT ends the write with retry.
  task automatic data_after_error_sdb();
    host_command write = u_host.make_write(3, new_tag(), 47000, 17, 200);
    int unsigned errors = sata_dev_pkg::error_sdbs[3];
    int late = 0;

    note("error SDB right after a DMA Activate");
    write.extra.push_back(u_ref.retry());
    sata_dev_pkg::collide_percent = 100;
    sata_dev_pkg::error_after_activate[3] = 1'b1;
    clear_frame_log();
    sata_dev_pkg::frame_log_on = 1'b1;
    run(write, 300.0);
    wait_idle(200.0);
    sata_dev_pkg::frame_log_on = 1'b0;
    sata_dev_pkg::error_after_activate[3] = 1'b0;
    sata_dev_pkg::collide_percent = 25;

    if (sata_dev_pkg::error_sdbs[3] == errors) begin
      link_case_fail("drive 3 sent no error SDB after its DMA Activate; case not reached");
      return;
    end
    $display("error SDB of drive 3 %0s the host's X_RDY", sata_dev_pkg::error_sdb_collided[3] ? "met" : "did not meet");
    foreach (sata_dev_pkg::frame_log_word[i])
      if (sata_dev_pkg::frame_log_word[i][11:0] == 12'h346 && sata_dev_pkg::frame_log_time[i] > sata_dev_pkg::error_sdb_time[3])
        late++;
    if (late != 0)
      link_case_fail($sformatf("%0d host Data FIS to drive 3 after its error SDB", late));
    if (!ended_with_retry(write))
      link_case_fail($sformatf("%s: %s after an error SDB with ABRT, expected retry", write.name,
                               write.done ? u_ref.describe(write.status) : "no status"));
    write_and_check(3, 47000, 17, 201);
  endtask

  // DMA Setup ahead of the release
  // Drive 1 sends the DMA Setup of a queued read, then of a queued write,
  // before the register FIS that releases it. Each must reset the drive and
  // end with the retry code, and the drive must serve a read after it.
  task automatic setup_before_release();
    int unsigned failures_before = failures;
    for (int kind = 0; kind < 2; kind++) begin
      host_command command;
      int unsigned setups = sata_dev_pkg::early_setups_sent[1];
      int unsigned resets = sata_dev_pkg::soft_resets[1];
      realtime limit;

      if (kind == 0)
        command = u_host.make_read(1, new_tag(), 45000, 4);
      else
        command = u_host.make_write(1, new_tag(), 45100, 4, 190);
      note($sformatf("DMA Setup ahead of the release, %s", command.name));
      command.forced.push_back(u_ref.retry());
      sata_dev_pkg::setup_before_release[1] = 1'b1;
      issue(command);

      limit = $realtime + 20us;
      while (sata_dev_pkg::early_setups_sent[1] == setups && $realtime < limit)
        @(posedge usb_clk);
      if (sata_dev_pkg::early_setups_sent[1] == setups) begin
        sata_dev_pkg::setup_before_release[1] = 1'b0;
        fail($sformatf("%s: drive 1 sent no DMA Setup ahead of the release; case not reached", command.name));
      end
      limit = $realtime + 30us;
      while (sata_dev_pkg::soft_resets[1] == resets && $realtime < limit)
        @(posedge usb_clk);
      if (sata_dev_pkg::soft_resets[1] == resets)
        fail($sformatf("%s: no SRST to drive 1 within 30 us of a DMA Setup ahead of the release", command.name));
      wait_done(command, 100.0);
      run(u_host.make_read(1, new_tag(), 45000, 4), 100.0);
    end
    case_verdict(failures_before);
  endtask

  // Non-zero DMA buffer offset
  // Drive 2 sends the DMA Setup of a queued read, then of a queued write,
  // with a buffer offset of 200h. Each command must end with the protocol
  // code, the drive must be reset, and drives 2 and 0 must then serve a read.
  task automatic offset_in_dma_setup();
    int unsigned failures_before = failures;
    for (int kind = 0; kind < 2; kind++) begin
      host_command command;
      host_command same;
      host_command other;
      int unsigned setups = sata_dev_pkg::offset_setups_sent[2];
      int unsigned resets = sata_dev_pkg::soft_resets[2];
      realtime limit;

      if (kind == 0)
        command = u_host.make_read(2, new_tag(), 46000, 4);
      else
        command = u_host.make_write(2, new_tag(), 46100, 4, 195);
      note($sformatf("DMA Setup with a non-zero buffer offset, %s", command.name));
      command.extra.push_back(u_ref.check_condition(8'h0B, 8'h4B, 8'h00));
      sata_dev_pkg::setup_offset[2] = 32'h0000_0200;
      issue(command);

      limit = $realtime + 20us;
      while (sata_dev_pkg::offset_setups_sent[2] == setups && $realtime < limit)
        @(posedge usb_clk);
      if (sata_dev_pkg::offset_setups_sent[2] == setups) begin
        sata_dev_pkg::setup_offset[2] = 32'h0;
        fail($sformatf("%s: drive 2 sent no DMA Setup with a buffer offset; case not reached", command.name));
      end
      limit = $realtime + 30us;
      while (sata_dev_pkg::soft_resets[2] == resets && $realtime < limit)
        @(posedge usb_clk);
      wait_done(command, 100.0);
      $display("%s: %s, %0d SRST to drive 2", command.name, command.done ? u_ref.describe(command.status) : "no status",
               sata_dev_pkg::soft_resets[2] - resets);

      if (!(command.done && !command.status.response && command.status.status == STATUS_CHECK
            && command.status.sense_key == 8'h0B && command.status.asc == 8'h4B && command.status.ascq == 8'h00))
        fail($sformatf("%s: %s after a DMA Setup with buffer offset 200h on drive 2, expected CHECK CONDITION 0Bh/4Bh/00h",
                       command.name, command.done ? u_ref.describe(command.status) : "no status"));
      if (sata_dev_pkg::soft_resets[2] == resets)
        fail($sformatf("%s: no SRST to drive 2 within 30 us of a DMA Setup with buffer offset 200h", command.name));

      // both drives serve again
      same = u_host.make_read(2, new_tag(), 46000, 4);
      other = u_host.make_read(0, new_tag(), 46000, 4);
      issue(same);
      issue(other);
      wait_done(same, 100.0);
      wait_done(other, 100.0);
      check_read_exact(same, "after the offset fault");
      check_read_exact(other, "after the offset fault");
    end
    case_verdict(failures_before);
  endtask

  // ==========================================================================
  // Sequence, watchdog and verdict
  // ==========================================================================

  // Each run's limit is about three times its length, so a hang under a
  // mutant costs little simulation.
  function automatic int watchdog_default(string name);
    case (name)
      "bist":       return 2500;
      "reset_sata": return 2500;
      "reset_usb":  return 3500;
      "media":      return 2500;
      "abort":      return 3500;
      default:      return 2000;
    endcase
  endfunction

  initial begin
    int limit_us;
    #(1ps);
    limit_us = watchdog_us != 0 ? watchdog_us : watchdog_default(test_name);
    #(limit_us * 1us);
    $display("BENCH FAIL watchdog: %s still running after %0d us", test_name, limit_us);
    $finish;
  end

  initial begin
    int unsigned violations;
    #(1ps);
    $display("[%0t] run %s, core_clk %0.3f ns, SATA phase %0d ps", $time, test_name, core_period_ns, sata_phase_ps);

    case (test_name)
      "workload":   test_workload();
      "write":      test_write();
      "enum":       test_enum();
      "fis":        test_fis();
      "contexts":   test_contexts();
      "reset_sata": test_reset_sata();
      "reset_usb":  test_reset_usb();
      "reset_core": test_reset_core();
      "media":      test_media();
      "bist":       test_bist();
      "abort":      test_abort();
      "protocol":   test_protocol();
      "query_order": test_query_order();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // every command answered and checked
    wait_idle(300.0);
    usb_cycles(20);
    if (u_ref.checked != u_host.history.size())
      fail($sformatf("%0d commands issued, %0d checked", u_host.history.size(), u_ref.checked));
    if (u_host.quiet_faults != 0)
      fail($sformatf("USB pins active in reset in %0d cycles", u_host.quiet_faults));

    violations = sata_violations();
    if (violations != 0) begin
      sata_report();
      fail($sformatf("SATA device model counted %0d violations", violations));
    end

    $display("[%0t] %0d commands, %0d data-in bytes, %0d data-out dwords", $time, u_host.history.size(), u_host.din_bytes, u_host.dout_words);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

endmodule
