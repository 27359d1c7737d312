// ============================================================================
// sata_dev_pkg.sv
// SATA device side: clock, pins, knobs, media, checks
// ============================================================================

package sata_dev_pkg;

  localparam int DRIVES = 5;
  localparam int PM_PORT = 15;

  // ==========================================================================
  // Clock and PHY pin variables
  // ==========================================================================

  // The bench top toggles sata_clk. The PHY model drives rx_* and phy_ready
  // onto its pins and samples tx_* and comreset from them on the falling edge
  // of clk_in. The device writes and reads them on the rising edge of sata_clk.
  bit        sata_clk = 1'b0;

  bit [31:0] rx_data = 32'h7B4A_4ABC;
  bit [3:0]  rx_k = 4'h1;
  bit        rx_err = 1'b0;
  bit [31:0] tx_data = '0;
  bit [3:0]  tx_k = '0;
  bit        phy_ready = 1'b0;
  bit        comreset = 1'b0;

  // A PHY that loses its clock holds sata_clk low for clock_stop_ns from its
  // next falling edge, with phy_ready still high. The drives run on the same
  // clock, so the line pauses with it and no dword is lost.
  real       clock_stop_ns = 0.0;

  // ==========================================================================
  // Primitives
  // ==========================================================================

  localparam bit [31:0] P_ALIGN   = 32'h7B4A_4ABC;
  localparam bit [31:0] P_CONT    = 32'h9999_AA7C;
  localparam bit [31:0] P_DMAT    = 32'h3636_B57C;
  localparam bit [31:0] P_EOF     = 32'hD5D5_B57C;
  localparam bit [31:0] P_HOLD    = 32'hD5D5_AA7C;
  localparam bit [31:0] P_HOLDA   = 32'h9595_AA7C;
  localparam bit [31:0] P_PMACK   = 32'h9595_957C;
  localparam bit [31:0] P_PMNAK   = 32'hF5F5_957C;
  localparam bit [31:0] P_PMREQ_P = 32'h1717_B57C;
  localparam bit [31:0] P_PMREQ_S = 32'h7575_757C;
  localparam bit [31:0] P_R_ERR   = 32'h5656_B57C;
  localparam bit [31:0] P_R_IP    = 32'h5555_B57C;
  localparam bit [31:0] P_R_OK    = 32'h3535_B57C;
  localparam bit [31:0] P_R_RDY   = 32'h4A4A_957C;
  localparam bit [31:0] P_SOF     = 32'h3737_B57C;
  localparam bit [31:0] P_SYNC    = 32'hB5B5_957C;
  localparam bit [31:0] P_WTRM    = 32'h5858_B57C;
  localparam bit [31:0] P_X_RDY   = 32'h5757_B57C;

  function automatic bit is_primitive(bit [31:0] data, bit [3:0] k);
    return k == 4'b0001 && (data[7:0] == 8'h7C || data[7:0] == 8'hBC);
  endfunction

  // ==========================================================================
  // Scrambler and CRC
  // ==========================================================================

  localparam bit [15:0] SCRAMBLER_SEED = 16'hFFFF;
  localparam bit [31:0] CRC_SEED = 32'h5232_5032;

  // One dword of scrambler output. The LFSR shifts towards bit 15 with the
  // feedback taps of x^16 + x^15 + x^13 + x^4 + 1 (A011h), and output bit n
  // of the dword is the bit shifted out in step n. scrambler_next gives the
  // state for the following dword.
  function automatic bit [31:0] scrambler_word_serial(bit [15:0] state);
    bit [31:0] word;
    for (int n = 0; n < 32; n++) begin
      word[n] = state[15];
      state = state[15] ? {state[14:0], 1'b0} ^ 16'hA011 : {state[14:0], 1'b0};
    end
    return word;
  endfunction

  function automatic bit [15:0] scrambler_next_serial(bit [15:0] state);
    for (int n = 0; n < 32; n++)
      state = state[15] ? {state[14:0], 1'b0} ^ 16'hA011 : {state[14:0], 1'b0};
    return state;
  endfunction

  // CRC-32 over one dword, bit 31 first, no reflection
  function automatic bit [31:0] crc_word_serial(bit [31:0] crc, bit [31:0] data);
    for (int n = 31; n >= 0; n--) begin
      bit feedback = crc[31] ^ data[n];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // Byte tables
  // Scrambler and CRC are linear, so each is the XOR of one table entry per
  // input byte. The bit-serial forms above fill the tables once, which keeps
  // 64 LFSR steps and 32 CRC steps per dword out of every link cycle.
  bit [31:0] scrambler_word_table[2][256];
  bit [15:0] scrambler_next_table[2][256];
  bit [31:0] crc_table[4][256];

  function automatic void build_tables();
    for (int v = 0; v < 256; v++) begin
      for (int b = 0; b < 2; b++) begin
        scrambler_word_table[b][v] = scrambler_word_serial(16'(v) << (8 * b));
        scrambler_next_table[b][v] = scrambler_next_serial(16'(v) << (8 * b));
      end
      for (int b = 0; b < 4; b++)
        crc_table[b][v] = crc_word_serial(32'(v) << (8 * b), 32'h0);
    end
  endfunction

  function automatic bit [31:0] scrambler_word(bit [15:0] state);
    return scrambler_word_table[0][state[7:0]] ^ scrambler_word_table[1][state[15:8]];
  endfunction

  function automatic bit [15:0] scrambler_next(bit [15:0] state);
    return scrambler_next_table[0][state[7:0]] ^ scrambler_next_table[1][state[15:8]];
  endfunction

  // The data dword enters the CRC register before the 32 shifts
  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [31:0] data);
    bit [31:0] x = crc ^ data;
    return crc_table[0][x[7:0]] ^ crc_table[1][x[15:8]] ^ crc_table[2][x[23:16]] ^ crc_table[3][x[31:24]];
  endfunction

  // ==========================================================================
  // Knobs
  // ==========================================================================

  // bays
  int unsigned bays_fitted = 5;
  bit          link_enable = 1'b1;

  // per drive
  bit          auto_activate[DRIVES] = '{default: 1'b1};
  bit          ncq_supported[DRIVES] = '{default: 1'b1};
  int unsigned queue_depth[DRIVES] = '{default: 32};
  longint      capacity_blocks[DRIVES] = '{64'd1953525168, 64'd3907029168, 64'd7814037168, 64'd976773168, 64'd11721045168};
  int unsigned order_seed[DRIVES] = '{1, 2, 3, 4, 5};
  int unsigned signature_delay[DRIVES] = '{default: 16};
  int unsigned command_delay[DRIVES] = '{default: 12};
  int unsigned features_delay[DRIVES] = '{default: 10};
  int unsigned data_fis_split[DRIVES] = '{default: 0};
  bit          highest_tag_first[DRIVES] = '{default: 1'b0};

  // per drive error injection
  longint      medium_error_lba[DRIVES] = '{default: -1};
  int unsigned crc_bad_nth[DRIVES] = '{default: 0};
  int unsigned r_err_nth[DRIVES] = '{default: 0};
  bit          no_signature[DRIVES] = '{default: 1'b0};

  // link
  bit          cont_enable = 1'b1;
  int unsigned align_interval = 256;
  int unsigned collide_percent = 25;
  int unsigned tx_hold_per_mille = 1;
  int unsigned tx_hold_cycles = 8;
  int unsigned rx_hold_per_mille = 2;
  int unsigned rx_hold_cycles = 48;
  int unsigned hold_slack = 32;
  int unsigned link_seed = 1;

  // One HOLD of rx_hold_long cycles in the next host frame of at least
  // rx_hold_long_after dwords, then the knob clears itself.
  int unsigned rx_hold_long = 0;
  int unsigned rx_hold_long_after = 64;
  int unsigned rx_holds_long = 0;

  // One PHY clock stop of stop_in_grant_ns inside the next write DMA Setup
  // with auto-activate, or DMA Activate, that follows a device Data FIS. The
  // stop starts as the device sends the dword at stop_in_grant_at of the
  // frame (SOF is 0, the frame's last dword is followed by CRC and EOF),
  // then the knob clears itself.
  real         stop_in_grant_ns = 0.0;
  int unsigned stop_in_grant_at = 8;
  int unsigned clock_stops = 0;

  // OOB from a COMRESET (or the return of the cable) to phy_ready, and from
  // a port start to the drive's link, at the shortest that SATA allows: six
  // COMRESET bursts of 106.7 ns with gaps of 320 ns, the same for COMINIT,
  // and six COMWAKE bursts with gaps of 106.7 ns each way, 7.68 us in all.
  int unsigned oob_cycles = 576;

  // checks
  bit          trace_frames = 1'b0;
  int unsigned abandon_frames = 400;
  int unsigned sdb_merge_percent = 25;

  // held answers
  // While completion_hold is set the drive sends no SDB for its completed
  // commands, and its further data phases wait too. The next FLUSH CACHE EXT
  // is answered after flush_hold cycles instead of 200, then the knob clears
  // itself; a drive reset drops the answer still owed.
  bit          completion_hold[DRIVES] = '{default: 1'b0};
  int unsigned flush_hold[DRIVES] = '{default: 0};

  // frame faults
  // The next device frame other than a Data FIS that directly follows a
  // device Data FIS, with no host frame between, gets follow_fault once: 1 a
  // bad CRC, 2 rx_err on its dword follow_fault_at (SOF is 0), 3 an unknown K
  // pattern (0010b) on that dword, 4 WTRM in place of that dword. A frame cut
  // by WTRM is sent again after one SYNC. With follow_other set, only a
  // frame from another port than the Data FIS's is hit.
  int unsigned follow_fault = 0;
  int unsigned follow_fault_at = 2;
  bit          follow_other = 1'b0;

  // A cut frame against the host's ALIGN pair
  // With cut_state set to 1, the next host X_RDY meets a device X_RDY for a
  // vendor FIS (C7h) of 32 dwords from port cut_port. After cut_after dwords
  // the device sends HOLD, then WTRM at the dword that puts the host's next
  // ALIGN pair at the device's input cut_lead dwords after the WTRM. The FIS
  // is not sent again. cut_state is 2 in the frame, 3 from the WTRM and 4
  // once the host has answered it.
  int          cut_state = 0;
  int unsigned cut_port = 4;
  int unsigned cut_after = 4;
  int unsigned cut_lead = 100;

  // errors at chosen points
  // error_after_activate fails the drive's write with ABRT after its next
  // DMA Activate, and its error SDB meets the host's X_RDY for the Data FIS.
  // error_after_release counts the drive's releases down and fails the drive
  // with the last one, and the error SDB follows at once.
  bit          error_after_activate[DRIVES] = '{default: 1'b0};
  int unsigned error_after_release[DRIVES] = '{default: 0};

  // protocol faults, each sent once
  // With setup_before_release a drive sends the DMA Setup of its next NCQ
  // command ahead of the release. With stray_data_dwords it sends, once it
  // is idle, a Data FIS of that many dwords that no command asked for. With
  // setup_offset it puts that buffer offset in dword 4 of its next DMA
  // Setup. Each knob then clears itself.
  bit          setup_before_release[DRIVES] = '{default: 1'b0};
  int unsigned stray_data_dwords[DRIVES] = '{default: 0};
  bit [31:0]   setup_offset[DRIVES] = '{default: 32'h0};
  int unsigned early_setups_sent[DRIVES] = '{default: 0};
  int unsigned stray_data_sent[DRIVES] = '{default: 0};
  int unsigned offset_setups_sent[DRIVES] = '{default: 0};

  localparam longint DEFAULT_CAPACITY[DRIVES] = '{
    64'd1953525168, 64'd3907029168, 64'd7814037168, 64'd976773168, 64'd11721045168
  };

  // power-on values
  function automatic void set_defaults();
    bays_fitted = 5;
    link_enable = 1'b1;
    cont_enable = 1'b1;
    align_interval = 256;
    collide_percent = 25;
    tx_hold_per_mille = 1;
    tx_hold_cycles = 8;
    rx_hold_per_mille = 2;
    rx_hold_cycles = 48;
    hold_slack = 32;
    rx_hold_long = 0;
    rx_hold_long_after = 64;
    stop_in_grant_ns = 0.0;
    oob_cycles = 576;
    link_seed = 1;
    abandon_frames = 400;
    sdb_merge_percent = 25;
    for (int d = 0; d < DRIVES; d++) begin
      auto_activate[d] = 1'b1;
      ncq_supported[d] = 1'b1;
      queue_depth[d] = 32;
      capacity_blocks[d] = DEFAULT_CAPACITY[d];
      order_seed[d] = d + 1;
      signature_delay[d] = 16;
      command_delay[d] = 12;
      features_delay[d] = 10;
      data_fis_split[d] = 0;
      highest_tag_first[d] = 1'b0;
      medium_error_lba[d] = -1;
      crc_bad_nth[d] = 0;
      r_err_nth[d] = 0;
      no_signature[d] = 1'b0;
    end
    for (int d = 0; d < DRIVES; d++) begin
      completion_hold[d] = 1'b0;
      flush_hold[d] = 0;
    end

    // frame faults and errors at chosen points
    follow_fault = 0;
    follow_fault_at = 2;
    follow_other = 1'b0;
    cut_state = 0;
    cut_port = 4;
    cut_after = 4;
    cut_lead = 100;
    for (int d = 0; d < DRIVES; d++) begin
      error_after_activate[d] = 1'b0;
      error_after_release[d] = 0;
    end
    for (int d = 0; d < DRIVES; d++) begin
      setup_before_release[d] = 1'b0;
      stray_data_dwords[d] = 0;
      setup_offset[d] = 32'h0;
    end
  endfunction

  function automatic void set_drive(int drive, bit aa, int unsigned depth, longint blocks);
    auto_activate[drive] = aa;
    queue_depth[drive] = depth;
    capacity_blocks[drive] = blocks;
  endfunction

  function automatic void clear_injections();
    for (int d = 0; d < DRIVES; d++) begin
      medium_error_lba[d] = -1;
      crc_bad_nth[d] = 0;
      r_err_nth[d] = 0;
      no_signature[d] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Media
  // ==========================================================================

  // Content of a block that was never written
  function automatic bit [31:0] media_word(int drive, longint lba, int index);
    bit [63:0] x = (64'(lba) << 12) ^ (64'(drive) << 8) ^ 64'(index) ^ 64'h5A17_C3E9_0000_0000;
    x ^= x >> 30;
    x *= 64'hBF58_476D_1CE4_E5B9;
    x ^= x >> 27;
    x *= 64'h94D0_49BB_1331_11EB;
    x ^= x >> 31;
    return x[31:0];
  endfunction

  bit [31:0] written[longint];

  function automatic longint word_key(int drive, longint lba, int index);
    return (longint'(drive) << 56) | (lba << 7) | longint'(index);
  endfunction

  function automatic bit [31:0] read_word(int drive, longint lba, int index);
    longint key = word_key(drive, lba, index);
    if (written.exists(key))
      return written[key];
    return media_word(drive, lba, index);
  endfunction

  function automatic void write_word(int drive, longint lba, int index, bit [31:0] value);
    written[word_key(drive, lba, index)] = value;
  endfunction

  function automatic void erase_media();
    written.delete();
  endfunction

  // ==========================================================================
  // Violations
  // ==========================================================================

  typedef enum int {
    V_UNEXPECTED_FIS,
    V_DUPLICATE_TAG,
    V_BAD_TAG,
    V_ABANDONED_DATA,
    V_NON_QUEUED_WITH_NCQ,
    V_DATA_OVER_8K,
    V_DATA_WITHOUT_GRANT,
    V_DATA_OVERRUN,
    V_UNSUPPORTED_COMMAND,
    V_HOST_CRC,
    V_LINK_PROTOCOL,
    V_KINDS
  } violation_t;

  localparam string VIOLATION_NAME[V_KINDS] = '{
    "unexpected FIS for the drive state",
    "duplicate NCQ tag",
    "NCQ tag beyond the queue depth",
    "abandoned data phase",
    "non-queued command with NCQ outstanding",
    "host Data FIS over 8 KiB",
    "host data without a grant",
    "host data beyond the transfer count",
    "unsupported command or register",
    "host frame with a bad CRC",
    "link protocol"
  };

  int unsigned violation_count[V_KINDS];
  string       violation_first[V_KINDS];
  bit          violation_quiet = 1'b0;

  function automatic void violation(violation_t kind, int port, string text);
    if (violation_count[kind] == 0)
      violation_first[kind] = $sformatf("[%0t] port %0d: %s", $time, port, text);
    violation_count[kind]++;
    if (!violation_quiet)
      $display("[%0t] sata_device violation, port %0d, %s: %s", $time, port, VIOLATION_NAME[kind], text);
  endfunction

  function automatic int unsigned violation_of(violation_t kind);
    return violation_count[kind];
  endfunction

  function automatic void clear_violations();
    for (int k = 0; k < V_KINDS; k++) begin
      violation_count[k] = 0;
      violation_first[k] = "";
    end
  endfunction

  // ==========================================================================
  // Drive state published by the device model
  // ==========================================================================

  bit [31:0]   drive_sactive[DRIVES];
  bit          drive_grant_open[DRIVES];
  bit          drive_ready[DRIVES];
  bit          drive_error_state[DRIVES];
  bit          aa_enabled[DRIVES];

  // Open work at the end of a run: outstanding NCQ commands or an open write
  // grant mean the host dropped a command that the drive still runs.
  function automatic int unsigned open_drive_count();
    int unsigned count = 0;
    for (int d = 0; d < DRIVES; d++)
      if (drive_sactive[d] != 0 || drive_grant_open[d])
        count++;
    return count;
  endfunction

  function automatic int unsigned violation_total();
    int unsigned total = open_drive_count();
    for (int k = 0; k < V_KINDS; k++)
      total += violation_count[k];
    return total;
  endfunction

  function automatic void report_violations();
    for (int k = 0; k < V_KINDS; k++)
      if (violation_count[k] != 0)
        $display("sata_device: %0d x %s, first %s", violation_count[k], VIOLATION_NAME[k], violation_first[k]);
    for (int d = 0; d < DRIVES; d++)
      if (drive_sactive[d] != 0 || drive_grant_open[d])
        $display("sata_device: drive %0d still has SActive %08h, write grant %0b", d, drive_sactive[d], drive_grant_open[d]);
  endfunction

  // ==========================================================================
  // Activity counters
  // ==========================================================================

  int unsigned host_data_fis_count[DRIVES];
  int unsigned highest_ncq_tag[DRIVES];
  int unsigned device_data_fis_count[DRIVES];
  int unsigned commands_done[DRIVES];
  int unsigned ncq_errors[DRIVES];
  int unsigned drive_resets[DRIVES];
  int unsigned soft_resets[DRIVES];
  int unsigned signatures_sent[DRIVES];
  int unsigned flushes[DRIVES];
  int unsigned log_reads[DRIVES];
  int unsigned pm_signatures = 0;
  int unsigned frames_received = 0;
  int unsigned frames_sent = 0;
  int unsigned host_r_err = 0;
  int unsigned frame_retries = 0;
  int unsigned collisions = 0;
  int unsigned holds_received = 0;
  int unsigned link_resets = 0;
  int unsigned cont_sent = 0;

  function automatic void report_activity();
    $display("sata_device: %0d frames in, %0d out, %0d retries, %0d R_ERR from host, %0d collisions, %0d host HOLDs, %0d link resets",
             frames_received, frames_sent, frame_retries, host_r_err, collisions, holds_received, link_resets);
    for (int d = 0; d < DRIVES; d++)
      $display("sata_device: drive %0d: %0d commands, %0d device Data FIS, %0d host Data FIS, %0d NCQ errors, %0d resets, %0d flushes",
               d, commands_done[d], device_data_fis_count[d], host_data_fis_count[d], ncq_errors[d], drive_resets[d], flushes[d]);
  endfunction

  // ==========================================================================
  // Line records
  // ==========================================================================

  // frames hit by a fault, and the host's answer to a cut frame in cycles
  // from the first WTRM (-1 while not seen)
  int unsigned follow_faults = 0;
  int          follow_fault_port = -1;
  bit [7:0]    follow_fault_type = 8'h00;
  int          cut_sync_delay = -1;
  int          cut_align_delay = -1;

  // grant FISes (write DMA Setup with A, DMA Activate) that directly follow
  // a device Data FIS of their own port or of another port
  int unsigned grant_after_own_data[DRIVES] = '{default: 0};
  int unsigned grant_after_other_data[DRIVES] = '{default: 0};

  // error SDBs sent, with the start of the last one and whether its X_RDY
  // met the host's X_RDY
  int unsigned error_sdbs[DRIVES] = '{default: 0};
  realtime     error_sdb_time[DRIVES];
  bit          error_sdb_collided[DRIVES];

  // dword 0 of every host frame, at its first dword, while frame_log_on is set
  bit          frame_log_on = 1'b0;
  bit [31:0]   frame_log_word[$];
  realtime     frame_log_time[$];

endpackage
