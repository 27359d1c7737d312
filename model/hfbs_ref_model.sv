// ============================================================================
// hfbs_ref_model.sv
// Transaction-level reference model of the bridge
// ============================================================================

module hfbs_ref_model;

  import hfbs_tb_pkg::*;

  localparam int DRIVES = 5;

  // ==========================================================================
  // Bridge state as the specification defines it
  // ==========================================================================

  int unsigned bays = 5;
  bit          link_up = 1'b0;
  bit          present[DRIVES];
  bit          ready[DRIVES];
  longint      capacity[DRIVES];
  bit [31:0]   control = 32'h0;
  bit [31:0]   sig_timeout = 32'd1000;
  int unsigned link_errors = 0;

  // Error windows opened by a run around an injection or a reset. While one
  // is open, commands to that drive may also end with the listed outcome.
  bit          retry_window[DRIVES];
  bit          medium_window[DRIVES];
  longint      medium_lba[DRIVES];
  bit          crc_window[DRIVES];
  bit          write_error_window[DRIVES];
  bit          full_window[DRIVES];
  bit          unsettled[DRIVES];

  // Outcome counts per drive, keyed by sense key and ASC
  int unsigned outcome_count[DRIVES][int];
  int unsigned checked = 0;

  // Host writes, per dword, and blocks whose content is undefined
  bit [31:0]   shadow[longint];
  bit          unknown[longint];

  initial begin
    foreach (present[d]) begin
      present[d] = 1'b0;
      ready[d] = 1'b0;
      capacity[d] = 0;
      retry_window[d] = 1'b0;
      medium_window[d] = 1'b0;
      medium_lba[d] = -1;
      crc_window[d] = 1'b0;
      write_error_window[d] = 1'b0;
      full_window[d] = 1'b0;
      unsettled[d] = 1'b0;
    end
  end

  // Power-on state: registers at reset, no drive up yet
  function automatic void chip_reset();
    link_up = 1'b0;
    control = 32'h0;
    sig_timeout = 32'd1000;
    link_errors = 0;
    foreach (present[d]) begin
      present[d] = 1'b0;
      ready[d] = 1'b0;
      unsettled[d] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Media
  // ==========================================================================

  function automatic longint word_key(int drive, longint lba, int index);
    return (longint'(drive) << 56) | (lba << 7) | longint'(index);
  endfunction

  function automatic longint block_key(int drive, longint lba);
    return (longint'(drive) << 56) | lba;
  endfunction

  function automatic bit [31:0] media_word(int drive, longint lba, int index);
    longint key = word_key(drive, lba, index);
    if (shadow.exists(key))
      return shadow[key];
    return sata_dev_pkg::media_word(drive, lba, index);
  endfunction

  function automatic void store_write(host_command command);
    for (int b = 0; b < command.blocks; b++) begin
      unknown.delete(block_key(command.lun, command.lba + b));
      for (int i = 0; i < 128; i++) begin
        bit [31:0] word;
        for (int k = 0; k < 4; k++)
          word[8 * k +: 8] = command.write_data[512 * b + 4 * i + k];
        shadow[word_key(command.lun, command.lba + b, i)] = word;
      end
    end
  endfunction

  function automatic bit block_known(int drive, longint lba);
    return !unknown.exists(block_key(drive, lba));
  endfunction

  function automatic void forget_write(host_command command);
    for (int b = 0; b < command.blocks; b++)
      unknown[block_key(command.lun, command.lba + b)] = 1'b1;
  endfunction

  // ==========================================================================
  // Outcomes
  // ==========================================================================

  function automatic outcome_t good(bit data);
    outcome_t outcome = '{default: 0};
    outcome.status = STATUS_GOOD;
    outcome.data_full = data;
    return outcome;
  endfunction

  function automatic outcome_t check_condition(byte key, byte asc, byte ascq);
    outcome_t outcome = '{default: 0};
    outcome.status = STATUS_CHECK;
    outcome.sense_key = key;
    outcome.asc = asc;
    outcome.ascq = ascq;
    outcome.data_prefix = 1'b1;
    return outcome;
  endfunction

  function automatic outcome_t response(byte code);
    outcome_t outcome = '{default: 0};
    outcome.response = 1'b1;
    outcome.response_code = code;
    return outcome;
  endfunction

  function automatic outcome_t not_ready();
    return check_condition(8'h02, 8'h04, 8'h00);
  endfunction

  function automatic outcome_t retry();
    return check_condition(8'h0B, 8'h00, 8'h00);
  endfunction

  function automatic outcome_t not_present();
    return check_condition(8'h05, 8'h25, 8'h00);
  endfunction

  function automatic outcome_t invalid_field();
    return check_condition(8'h05, 8'h24, 8'h00);
  endfunction

  function automatic outcome_t task_set_full();
    outcome_t outcome = '{default: 0};
    outcome.status = STATUS_TASK_SET_FULL;
    return outcome;
  endfunction

  function automatic void allow(host_command command, outcome_t outcome);
    command.allowed.push_back(outcome);
  endfunction

  // ==========================================================================
  // Expected data
  // ==========================================================================

  function automatic void expect_bytes(host_command command, byte unsigned data[$], int allocation);
    int length = allocation < data.size() ? allocation : data.size();
    command.expected.delete();
    command.expected_mask.delete();
    for (int i = 0; i < length; i++) begin
      command.expected.push_back(data[i]);
      command.expected_mask.push_back(8'hFF);
    end
  endfunction

  function automatic void push_string(ref byte unsigned data[$], input string text);
    for (int i = 0; i < text.len(); i++)
      data.push_back(text[i]);
  endfunction

  function automatic void push_be(ref byte unsigned data[$], input longint value, input int count);
    for (int i = count - 1; i >= 0; i--)
      data.push_back(8'((value >> (8 * i)) & 8'hFF));
  endfunction

  function automatic void expect_media(host_command command);
    command.expected.delete();
    command.expected_mask.delete();
    for (int b = 0; b < command.blocks; b++) begin
      bit undefined = unknown.exists(block_key(command.lun, command.lba + b));
      for (int i = 0; i < 128; i++) begin
        bit [31:0] word = media_word(command.lun, command.lba + b, i);
        for (int k = 0; k < 4; k++) begin
          command.expected.push_back(word[8 * k +: 8]);
          command.expected_mask.push_back(undefined ? 8'h00 : 8'hFF);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Prediction
  // ==========================================================================

  function automatic bit lun_present(int lun);
    return lun >= 0 && lun < DRIVES && present[lun];
  endfunction

  function automatic void predict_block(host_command command);
    int d = command.lun;
    if (!lun_present(d)) begin
      allow(command, not_present());
      if (d < DRIVES && unsettled[d])
        allow(command, not_ready());
      return;
    end
    if (!ready[d] || unsettled[d]) begin
      allow(command, not_ready());
      if (!unsettled[d])
        return;
    end
    if (command.blocks > 65535) begin
      allow(command, invalid_field());
      return;
    end
    if (command.kind == KIND_READ) begin
      expect_media(command);
      allow(command, good(command.blocks != 0));
      if (medium_window[d] && medium_lba[d] >= command.lba && medium_lba[d] < command.lba + command.blocks) begin
        outcome_t medium_error = check_condition(8'h03, 8'h11, 8'h00);
        medium_error.check_info = 1'b1;
        medium_error.info = medium_lba[d][31:0];
        allow(command, medium_error);
      end
      if (crc_window[d])
        allow(command, check_condition(8'h0B, 8'h47, 8'h00));
    end else if (command.kind == KIND_WRITE) begin
      allow(command, good(1'b0));
      if (write_error_window[d]) begin
        allow(command, check_condition(8'h0B, 8'h47, 8'h00));
        allow(command, check_condition(8'h0B, 8'h4B, 8'h00));
      end
      store_write(command);
      if (write_error_window[d] || retry_window[d] || unsettled[d])
        forget_write(command);
    end else begin
      allow(command, good(1'b0));
    end
    if (full_window[d] && command.kind != KIND_FLUSH)
      allow(command, task_set_full());
    if (retry_window[d] || medium_window[d] || crc_window[d] || write_error_window[d] || unsettled[d])
      allow(command, retry());
    if (unsettled[d])
      allow(command, not_present());
  endfunction

  function automatic void predict_info(host_command command);
    byte unsigned data[$];
    int lun = command.lun;
    byte unsigned opcode = command.cdb[0];
    bit usable = lun_present(lun) && ready[lun] && !unsettled[lun];
    bit settling = lun < DRIVES && lun >= 0 && unsettled[lun];

    if (!lun_present(lun) && !settling) begin
      allow(command, not_present());
      return;
    end

    case (opcode)
      8'h12: begin
        if (command.cdb[1][0]) begin
          allow(command, invalid_field());
          return;
        end
        data = '{8'h00, 8'h00, 8'h06, 8'h02, 8'h1F, 8'h00, 8'h00, 8'h00};
        push_string(data, "HINOJOSA");
        push_string(data, $sformatf("FBS BAY %0d       ", lun));
        push_string(data, "0100");
        expect_bytes(command, data, command.allocation);
        allow(command, good(1'b1));
        if (settling)
          allow(command, not_present());
        return;
      end
      8'hA0: begin
        int count = 0;
        for (int d = 0; d < DRIVES; d++)
          count += present[d];
        push_be(data, 8 * count, 4);
        push_be(data, 0, 4);
        for (int d = 0; d < DRIVES; d++)
          if (present[d]) begin
            push_be(data, 0, 1);
            push_be(data, d, 1);
            push_be(data, 0, 6);
          end
        expect_bytes(command, data, command.allocation);
        allow(command, good(1'b1));
        return;
      end
      default: ;
    endcase

    if (!usable) begin
      allow(command, not_ready());
      if (!settling)
        return;
      allow(command, not_present());
    end

    case (opcode)
      8'h00: begin
        allow(command, good(1'b0));
      end
      8'h25: begin
        push_be(data, capacity[lun] - 1 > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : capacity[lun] - 1, 4);
        push_be(data, 512, 4);
        expect_bytes(command, data, 8);
        allow(command, good(1'b1));
      end
      8'h9E: begin
        push_be(data, capacity[lun] - 1, 8);
        push_be(data, 512, 4);
        push_be(data, 0, 4);
        push_be(data, 0, 8);
        push_be(data, 0, 8);
        expect_bytes(command, data, command.allocation);
        allow(command, good(1'b1));
      end
      8'h03: begin
        data = '{8'h70, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h0A, 8'h00, 8'h00,
                 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        expect_bytes(command, data, command.allocation);
        allow(command, good(1'b1));
      end
      8'h1A: begin
        data = '{8'h03, 8'h00, 8'h00, 8'h00};
        expect_bytes(command, data, command.allocation);
        allow(command, good(1'b1));
      end
      8'h5A: begin
        data = '{8'h00, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        expect_bytes(command, data, command.allocation);
        allow(command, good(1'b1));
      end
      default: allow(command, check_condition(8'h05, 8'h20, 8'h00));
    endcase
  endfunction

  // Expected register value and the bits that are defined
  function automatic void register_value(byte unsigned address, output bit [31:0] value, output bit [31:0] mask, output bit known);
    bit [31:0] status;
    known = 1'b1;
    case (address)
      REG_ID: begin
        value = 32'h4846_4253;
        mask = 32'hFFFF_FFFF;
      end
      REG_CONTROL: begin
        value = control;
        mask = 32'h0000_1F0F;
      end
      REG_SIG_TIMEOUT: begin
        value = sig_timeout;
        mask = 32'h0000_FFFF;
      end
      REG_STATUS: begin
        status = {11'b0, ready[4], ready[3], ready[2], ready[1], ready[0], 3'b0,
                  present[4], present[3], present[2], present[1], present[0], 7'b0, link_up};
        value = status;
        mask = 32'h001F_1F01;
      end
      REG_LINK_ERRORS: begin
        value = link_errors;
        mask = 32'hFFFF_FFFF;
      end
      REG_DMA_LATENCY: begin
        value = 0;
        mask = 32'h0;
      end
      default: known = 1'b0;
    endcase
  endfunction

  // Register reads that a run polls are predicted without a value
  function automatic void predict_config(host_command command, bit value_checked);
    byte unsigned address = command.cdb[2];
    bit [31:0] value;
    bit [31:0] mask;
    bit known;

    register_value(address, value, mask, known);
    if (!known) begin
      allow(command, invalid_field());
      return;
    end

    if (command.kind == KIND_CONFIG_WRITE) begin
      bit [31:0] written = command.lba[31:0];
      allow(command, good(1'b0));
      case (address)
        REG_CONTROL: control = written & 32'h0000_1F0F;
        REG_SIG_TIMEOUT: sig_timeout = written & 32'h0000_FFFF;
        default: ;
      endcase
      return;
    end

    if (!value_checked)
      mask = 32'h0;
    command.expected.delete();
    command.expected_mask.delete();
    for (int i = 3; i >= 0; i--) begin
      command.expected.push_back(value[8 * i +: 8]);
      command.expected_mask.push_back(mask[8 * i +: 8]);
    end
    allow(command, good(1'b1));
  endfunction

  function automatic void predict(host_command command, bit value_checked = 1'b1);
    command.allowed.delete();
    command.expected.delete();
    command.expected_mask.delete();
    case (command.kind)
      KIND_READ, KIND_WRITE, KIND_FLUSH: predict_block(command);
      KIND_INFO, KIND_OTHER: predict_info(command);
      KIND_CONFIG_READ, KIND_CONFIG_WRITE: predict_config(command, value_checked);
      KIND_TMF: allow(command, response(8'h00));
      KIND_RAW: allow(command, response(8'h02));
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  function automatic string describe(iu_status_t status);
    if (status.response)
      return $sformatf("RESPONSE %02h", status.response_code);
    if (!status.sense_given)
      return $sformatf("status %02h", status.status);
    return $sformatf("status %02h sense %01h/%02h/%02h info %0s%08h", status.status, status.sense_key, status.asc, status.ascq,
                     status.info_valid ? "" : "(not valid) ", status.info);
  endfunction

  function automatic bit fits(iu_status_t status, outcome_t outcome);
    if (status.response != outcome.response)
      return 1'b0;
    if (outcome.response)
      return status.response_code == outcome.response_code;
    if (status.status != outcome.status)
      return 1'b0;
    if (outcome.status != STATUS_CHECK)
      return !status.sense_given;
    if (!status.sense_given || status.sense_key != outcome.sense_key || status.asc != outcome.asc || status.ascq != outcome.ascq)
      return 1'b0;
    if (outcome.check_info)
      return status.info_valid && status.info == outcome.info;
    return 1'b1;
  endfunction

  function automatic void compare_data(host_command command, bit full);
    int expected_words = (command.expected.size() + 3) / 4;
    int received_words = command.data_in.size() / 4;
    int first_bad = -1;

    if (full && received_words != expected_words) begin
      fail($sformatf("%s: %0d data-in dwords, expected %0d", command.name, received_words, expected_words));
    end else if (!full && received_words > expected_words) begin
      fail($sformatf("%s: %0d data-in dwords, more than the %0d of the command", command.name, received_words, expected_words));
    end

    for (int i = 0; i < command.data_in.size() && i < command.expected.size(); i++)
      if (((command.data_in[i] ^ command.expected[i]) & command.expected_mask[i]) != 0) begin
        first_bad = i;
        break;
      end
    if (first_bad >= 0)
      fail($sformatf("%s: data-in byte %0d is %02h, expected %02h", command.name, first_bad, command.data_in[first_bad], command.expected[first_bad]));
  endfunction

  function automatic void check(host_command command);
    int found = -1;
    checked++;

    if (command.dropped) begin
      if (!command.drop_allowed)
        fail($sformatf("%s: lost without status", command.name));
      if (command.kind == KIND_WRITE)
        forget_write(command);
      return;
    end

    foreach (command.allowed[i])
      if (found < 0 && fits(command.status, command.allowed[i]))
        found = i;

    if (found < 0) begin
      string list = "";
      foreach (command.allowed[i])
        list = {list, " ", describe_outcome(command.allowed[i])};
      fail($sformatf("%s: got %s, allowed:%s", command.name, describe(command.status), list));
      if (command.kind == KIND_WRITE)
        forget_write(command);
      return;
    end

    if (command.lun >= 0 && command.lun < DRIVES && !command.status.response) begin
      int code = command.status.sense_given ? (int'(command.status.sense_key) << 8) | int'(command.status.asc)
                                            : int'(command.status.status) << 16;
      if (command.kind == KIND_READ || command.kind == KIND_WRITE || command.kind == KIND_FLUSH)
        outcome_count[command.lun][code]++;
    end

    if (command.allowed[found].data_full)
      compare_data(command, 1'b1);
    else if (command.allowed[found].data_prefix)
      compare_data(command, 1'b0);
    else if (command.data_in.size() != 0)
      fail($sformatf("%s: %0d data-in bytes, none expected", command.name, command.data_in.size()));

    // final burst flag of a block read
    if (command.kind == KIND_READ && command.allowed[found].data_full && command.blocks != 0) begin
      int final_word = command.blocks * 128 - 1;
      if (command.last_positions.size() != 1 || command.last_positions[0] != final_word)
        fail($sformatf("%s: din_last at dwords %p, expected only at %0d", command.name, command.last_positions, final_word));
    end else if (command.last_positions.size() > 1) begin
      fail($sformatf("%s: din_last %0d times", command.name, command.last_positions.size()));
    end

    if (command.kind == KIND_WRITE) begin
      if (command.status.status == STATUS_GOOD && command.dout_bytes != command.write_data.size())
        fail($sformatf("%s: GOOD after %0d of %0d bytes of data-out", command.name, command.dout_bytes, command.write_data.size()));
      if (command.status.status != STATUS_GOOD)
        forget_write(command);
    end
  endfunction

  function automatic string describe_outcome(outcome_t outcome);
    if (outcome.response)
      return $sformatf("RESPONSE %02h", outcome.response_code);
    if (outcome.status != STATUS_CHECK)
      return $sformatf("status %02h", outcome.status);
    return $sformatf("CHECK %01h/%02h/%02h%s", outcome.sense_key, outcome.asc, outcome.ascq,
                     outcome.check_info ? $sformatf(" info %08h", outcome.info) : "");
  endfunction

  function automatic int unsigned count_of(int drive, byte key, byte asc);
    int code = (int'(key) << 8) | int'(asc);
    return outcome_count[drive].exists(code) ? outcome_count[drive][code] : 0;
  endfunction

  // Block commands of a drive that ended with a status and no sense data
  function automatic int unsigned status_count(int drive, byte status);
    int code = int'(status) << 16;
    return outcome_count[drive].exists(code) ? outcome_count[drive][code] : 0;
  endfunction

endmodule
