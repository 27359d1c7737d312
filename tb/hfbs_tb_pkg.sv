// ============================================================================
// hfbs_tb_pkg.sv
// USB clock, macro pin variables and bench types
// ============================================================================

package hfbs_tb_pkg;

  // ==========================================================================
  // USB clock and macro reset
  // ==========================================================================

  bit usb_clk = 1'b0;
  bit usb_rst_n = 1'b1;

  // ==========================================================================
  // Macro pin variables
  // ==========================================================================

  // The macro model drives its output pins from these on the falling edge of
  // usb_clk and samples the chip's outputs into the *_in copies on the same
  // edge. The host updates them on the rising edge, so a transfer at rising
  // edge N is seen by the host at edge N and the next word is on the pins by
  // edge N+1.

  // command pipe, host to chip
  bit [31:0] cmd_data = '0;
  bit        cmd_valid = 1'b0;
  bit        cmd_last = 1'b0;
  bit        cmd_ready_in = 1'b0;

  // status pipe, chip to host
  bit [31:0] sts_data_in = '0;
  bit [15:0] sts_stream_in = '0;
  bit        sts_valid_in = 1'b0;
  bit        sts_last_in = 1'b0;
  bit        sts_ready = 1'b0;

  // data-in pipe, chip to host
  bit [31:0] din_data_in = '0;
  bit [15:0] din_stream_in = '0;
  bit        din_valid_in = 1'b0;
  bit        din_last_in = 1'b0;
  bit        din_ready = 1'b0;

  // data-out pipe, host to chip
  bit [31:0] dout_data = '0;
  bit [15:0] dout_stream = '0;
  bit        dout_valid = 1'b0;
  bit        dout_last = 1'b0;
  bit        dout_ready_in = 1'b0;

  // data-out requests, chip to host
  bit [15:0] dout_req_stream_in = '0;
  bit [15:0] dout_req_len_in = '0;
  bit        dout_req_valid_in = 1'b0;
  bit        dout_req_ready = 1'b0;

  // ==========================================================================
  // Shared types
  // ==========================================================================

  typedef byte unsigned byte_queue_t[$];

  typedef enum int {
    KIND_READ,
    KIND_WRITE,
    KIND_FLUSH,
    KIND_INFO,
    KIND_CONFIG_READ,
    KIND_CONFIG_WRITE,
    KIND_OTHER,
    KIND_TMF,
    KIND_RAW
  } command_kind_t;

  // One status or response IU as parsed by the host
  typedef struct {
    bit          response;
    bit [15:0]   tag;
    byte         status;
    byte         response_code;
    int          length;
    bit          sense_given;
    byte         sense_key;
    byte         asc;
    byte         ascq;
    bit          info_valid;
    bit [31:0]   info;
    bit          sense_format_ok;
  } iu_status_t;

  // One outcome that the reference model allows for a command
  typedef struct {
    bit          response;
    byte         status;
    byte         response_code;
    byte         sense_key;
    byte         asc;
    byte         ascq;
    bit          check_info;
    bit [31:0]   info;
    bit          data_full;
    bit          data_prefix;
  } outcome_t;

  // SCSI status codes
  localparam byte STATUS_GOOD = 8'h00;
  localparam byte STATUS_CHECK = 8'h02;
  localparam byte STATUS_TASK_SET_FULL = 8'h28;

  // Bridge registers
  localparam byte REG_ID = 8'h00;
  localparam byte REG_CONTROL = 8'h04;
  localparam byte REG_SIG_TIMEOUT = 8'h08;
  localparam byte REG_STATUS = 8'h0C;
  localparam byte REG_LINK_ERRORS = 8'h10;
  localparam byte REG_DMA_LATENCY = 8'h14;

  // ==========================================================================
  // Host command record
  // ==========================================================================

  class host_command;
    command_kind_t kind;
    string         name;
    int            lun;
    bit [15:0]     tag;
    byte unsigned  cdb[16];
    bit [31:0]     iu[$];
    longint        lba;
    int            blocks;
    int            allocation;
    byte unsigned  function_code;
    bit [15:0]     managed_tag;

    // data moved
    byte unsigned  write_data[$];
    int            dout_bytes;
    byte unsigned  data_in[$];
    int            last_positions[$];

    // progress
    bit            sent;
    bit            done;
    bit            dropped;
    realtime       queued_at;
    realtime       done_at;
    iu_status_t    status;

    // expectations from the reference model
    outcome_t      allowed[$];
    byte unsigned  expected[$];
    byte unsigned  expected_mask[$];
    bit            drop_allowed;
    bit            value_checked;
    outcome_t      forced[$];
    outcome_t      extra[$];

    function new(command_kind_t kind, string name);
      this.kind = kind;
      this.name = name;
      foreach (cdb[i])
        cdb[i] = 8'h00;
      dout_bytes = 0;
      sent = 1'b0;
      done = 1'b0;
      dropped = 1'b0;
      drop_allowed = 1'b0;
      value_checked = 1'b1;
      allocation = 0;
      blocks = 0;
      lba = 0;
    endfunction

    function void put_byte(int index, byte unsigned value);
      while (iu.size() <= index / 4)
        iu.push_back(32'h0);
      iu[index / 4][8 * (index % 4) +: 8] = value;
    endfunction
  endclass

  // ==========================================================================
  // Failure count
  // ==========================================================================

  int unsigned failures = 0;
  string       failure_text[$];

  function automatic void fail(string message);
    failures++;
    failure_text.push_back(message);
    $display("[%0t] CHECK FAILED: %s", $time, message);
  endfunction

endpackage
