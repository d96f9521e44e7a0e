// Configuration flash commands, selection records and boot steps over SPI through USRMCLK.
module flash_ctrl import sar_pkg::*; #(
  parameter bit GOLDEN      = 1'b0,   // golden image: boot rules after the scan
  parameter int CLK_HALF    = 2,      // eth_clk cycles per SPI clock phase
  parameter int CS_GAP      = 16,     // eth_clk cycles of deselect between commands
  parameter int KICK_WIDTH  = 26,     // supervisor_kick toggles every 2**KICK_WIDTH cycles
  parameter int PULSE_WIDTH = 10      // reconfig_n low for 2**PULSE_WIDTH cycles
) (
  input  logic    clk, rst,
  input  rb_req_t rb_req,
  output rb_rsp_t rb_rsp,
  output logic    flash_cs_n, flash_mosi,
  input  logic    flash_miso,
  output logic    reconfig_n,
  output logic    supervisor_kick
);
  localparam logic [7:0] OP_READ   = 8'h03;
  localparam logic [7:0] OP_PROG   = 8'h02;
  localparam logic [7:0] OP_ERASE  = 8'hD8;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam logic [7:0] OP_WREN   = 8'h06;

  localparam logic [23:0] SECTOR_A     = 24'hC00000;
  localparam logic [23:0] SECTOR_B     = 24'hC10000;
  localparam logic [23:0] LAUNCH       = 24'hC20000;
  localparam logic [23:0] SLOT_BYTES   = 24'h400000;
  localparam logic [23:0] LAUNCH_BYTES = 24'd50;
  localparam logic [11:0] POSITIONS    = 12'd2048;     // records per selection sector

  localparam logic [31:0] REBOOT_KEY = 32'h5EB0_0700;

  localparam logic [1:0] STATE_NONE      = 2'd0;
  localparam logic [1:0] STATE_WRITTEN   = 2'd1;
  localparam logic [1:0] STATE_ATTEMPTED = 2'd2;
  localparam logic [1:0] STATE_REJECTED  = 2'd3;

  localparam int TICK_W = $clog2(2 * CLK_HALF);
  localparam int GAP_W  = $clog2(CS_GAP + 1);

  typedef enum logic [2:0] {
    K_NONE, K_READ, K_PROG, K_ERASE, K_STATUS, K_CRC, K_CONFIRM, K_TRIAL
  } kind_t;

  typedef enum logic [2:0] { PORT_NONE, PORT_BUFFER, PORT_CRC, PORT_RECORD, PORT_LAUNCH } port_t;

  typedef struct packed {
    logic [7:0]  code;
    logic [23:0] address;
    logic [23:0] count;      // data bytes
  } op_t;

  // Jump to a slot base, as the configuration engine reads it from the launch sector
  function automatic logic [7:0] launch_content(input logic [5:0] index, input logic [1:0] slot);
    unique case (index)
      6'd18:                            return 8'hBD;
      6'd19:                            return 8'hB3;
      6'd24:                            return 8'h7E;
      6'd25, 6'd26, 6'd27, 6'd30, 6'd31: return 8'h00;
      6'd28:                            return OP_READ;
      6'd29:                            return {slot, 6'd0};
      default:                          return 8'hFF;
    endcase
  endfunction

  // REGISTERS
  logic [23:0]  flash_addr, flash_len;
  logic [31:0]  flash_crc;
  logic [7:0]   status_byte;
  logic         busy, failed, scanned, boot_failed;
  logic         start, reboot_request;
  kind_t        start_kind;

  // RECORD IN FORCE
  // Byte k of a record sits in bits 255-8k downwards.
  logic [255:0] in_force;
  logic         have_record, in_force_sector;
  logic [1:0]   confirmed_slot, trial_slot, trial_state, running_slot;
  logic [1:0]   protect;                     // bit 0 slot 1, bit 1 slot 2
  logic         serviced;

  assign confirmed_slot = in_force[209:208];
  assign trial_slot     = in_force[201:200];
  assign trial_state    = in_force[193:192];
  assign running_slot   = GOLDEN ? 2'd0 : (trial_state == STATE_ATTEMPTED) ? trial_slot : confirmed_slot;

  // A slot image that does not know its own slot keeps both slots
  assign protect[0] = running_slot == 2'd1 || confirmed_slot == 2'd1 || (!GOLDEN && running_slot == 2'd0);
  assign protect[1] = running_slot == 2'd2 || confirmed_slot == 2'd2 || (!GOLDEN && running_slot == 2'd0);

  // HOST GUARD
  logic refused;

  always_ff @(posedge clk or posedge rst)
    if (rst) refused <= 1'b1;
    else
      unique case (flash_addr[23:22])
        2'd0: refused <= 1'b1;
        2'd1: refused <= protect[0];
        2'd2: refused <= protect[1];
        2'd3: refused <= flash_addr[21:18] == 4'd0 && flash_addr[17:16] != 2'd3;
      endcase

  // BUS
  // A request is decoded into registers on its first cycle and served on the
  // next, because the hub's stage register can sit across the die.
  logic        hit_cmd, hit_addr, hit_len, hit_status, hit_crc, hit_confirm, hit_trial, hit_reboot;
  logic        hit_record, hit_buf, known, accept;
  logic [11:0] offset;
  logic [7:0]  host_byte [4];
  logic [31:0] host_read;
  logic        host_write;
  logic [5:0]  host_word;
  logic [31:0] host_data;
  kind_t       cmd_kind, cmd_decoded;
  logic [31:0] record_word, record_read;

  assign offset = rb_req.addr[11:0];

  always_comb
    unique case (rb_req.wdata[7:0])
      8'd1:    cmd_decoded = K_READ;
      8'd2:    cmd_decoded = K_PROG;
      8'd3:    cmd_decoded = K_ERASE;
      8'd4:    cmd_decoded = K_STATUS;
      8'd5:    cmd_decoded = K_CRC;
      default: cmd_decoded = K_NONE;
    endcase

  always_comb begin
    record_word = '0;
    for (int w = 0; w < 8; w++)
      if (offset[4:2] == 3'(w)) record_word = in_force[255 - 32 * w -: 32];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      accept      <= 1'b0;
      hit_cmd     <= 1'b0;
      hit_addr    <= 1'b0;
      hit_len     <= 1'b0;
      hit_status  <= 1'b0;
      hit_crc     <= 1'b0;
      hit_confirm <= 1'b0;
      hit_trial   <= 1'b0;
      hit_reboot  <= 1'b0;
      hit_record  <= 1'b0;
      hit_buf     <= 1'b0;
      known       <= 1'b0;
      cmd_kind    <= K_NONE;
      record_read <= '0;
      host_read   <= '0;
    end else begin
      accept      <= rb_req.req && !rb_rsp.ack && !accept;
      hit_cmd     <= offset == 12'h000;
      hit_addr    <= offset == 12'h004;
      hit_len     <= offset == 12'h008;
      hit_status  <= offset == 12'h00C;
      hit_crc     <= offset == 12'h010;
      hit_confirm <= offset == 12'h014;
      hit_trial   <= offset == 12'h018;
      hit_reboot  <= offset == 12'h01C;
      hit_record  <= offset[11:5] == 7'b0000010 && offset[1:0] == 2'b00;
      hit_buf     <= offset[11:8] == 4'h1 && offset[1:0] == 2'b00;
      known       <= rb_req.addr[19:12] == 8'h00 &&
                     (offset[11:5] == '0 || offset[11:5] == 7'b0000010 || offset[11:8] == 4'h1) &&
                     offset[1:0] == 2'b00;
      cmd_kind    <= cmd_decoded;
      record_read <= record_word;
      host_read   <= {host_byte[0], host_byte[1], host_byte[2], host_byte[3]};
    end

  logic crc_checked;   // last command a CRC over a slot base, address and length unchanged since
  logic range_written; // FLASH_ADDR or FLASH_LEN written while idle

  // The bus side sits by the hub and the sequencer by the flash pins, so the
  // write that clears crc_checked is registered on the bus side first. No
  // command can be accepted in the cycle between.
  always_ff @(posedge clk or posedge rst)
    if (rst) range_written <= 1'b0;
    else     range_written <= !busy && !start && accept && known && rb_req.we && (hit_addr || hit_len);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rb_rsp         <= '0;
      flash_addr     <= '0;
      flash_len      <= '0;
      start          <= 1'b0;
      start_kind     <= K_NONE;
      reboot_request <= 1'b0;
      host_write     <= 1'b0;
      host_word      <= '0;
      host_data      <= '0;
    end else begin
      rb_rsp.ack     <= 1'b0;
      start          <= 1'b0;
      reboot_request <= 1'b0;
      host_write     <= 1'b0;

      if (accept) begin
        rb_rsp.ack    <= 1'b1;
        rb_rsp.status <= RB_OK;
        rb_rsp.rdata  <= '0;

        if (!known) begin
          rb_rsp.status <= RB_DECODE;
        end else if (rb_req.we) begin
          if (hit_status || hit_crc || hit_record) begin
            rb_rsp.status <= RB_DECODE;
          end else if (hit_reboot) begin
            reboot_request <= rb_req.wdata == REBOOT_KEY;
          end else if (busy || start) begin
            rb_rsp.status <= RB_BUSY;
          end else if (hit_cmd) begin
            start      <= rb_req.wdata[7:0] != 8'd0;
            start_kind <= cmd_kind;
          end else if (hit_confirm) begin
            start      <= rb_req.wdata[0];
            start_kind <= K_CONFIRM;
          end else if (hit_trial) begin
            start      <= rb_req.wdata[0];
            start_kind <= K_TRIAL;
          end else if (hit_addr) begin
            flash_addr <= rb_req.wdata[23:0];
          end else if (hit_len) begin
            flash_len <= rb_req.wdata[23:0];
          end else begin
            host_write <= 1'b1;
            host_word  <= offset[7:2];
            host_data  <= rb_req.wdata;
          end
        end else begin
          if (hit_addr)   rb_rsp.rdata <= {8'd0, flash_addr};
          if (hit_len)    rb_rsp.rdata <= {8'd0, flash_len};
          if (hit_status) rb_rsp.rdata <= {8'd0, status_byte, 2'd0, boot_failed, serviced, trial_state,
                                           trial_slot, confirmed_slot, running_slot, have_record, scanned,
                                           failed, busy || start};
          if (hit_crc)    rb_rsp.rdata <= flash_crc;
          if (hit_record) rb_rsp.rdata <= record_read;
          if (hit_buf)    rb_rsp.rdata <= host_read;
        end
      end
    end

  wire unused_bus = &{1'b0, rb_req.addr[23:20], 1'b0};

  // PAGE BUFFER
  // Four byte lanes of 64 entries, lane 0 holding bits 31:24 of each word. The
  // host write lands one cycle after its acknowledge, before any later request.
  logic [7:0] buffer_word [4];
  logic [7:0] data_index;
  logic       data_take, data_valid, engine_write;
  logic [7:0] rx;
  port_t      port;

  assign engine_write = data_valid && port == PORT_BUFFER;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [7:0] lane [64];
    logic       write;
    logic [5:0] write_addr;
    logic [7:0] write_data;

    assign write      = host_write || (engine_write && data_index[1:0] == 2'(l));
    assign write_addr = host_write ? host_word : data_index[7:2];
    assign write_data = host_write ? host_data[31-8*l -: 8] : rx;

    always_ff @(posedge clk)
      if (write) lane[write_addr] <= write_data;

    assign host_byte[l] = lane[offset[7:2]];

    always_ff @(posedge clk)
      buffer_word[l] <= lane[data_index[7:2]];
  end

  // SPI BYTE SHIFTER
  // Mode 0. MOSI changes as the clock falls. MISO is taken on the eth_clk edge
  // that drives the clock low, a whole bit after the flash launched it, which
  // leaves the USRMCLK and pad delays out of the read budget.
  logic              byte_go, byte_done, shifting, spi_clk;
  logic [7:0]        byte_tx, shift_tx, shift_rx;
  logic [2:0]        bit_count;
  logic [TICK_W-1:0] tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shifting  <= 1'b0;
      shift_tx  <= '0;
      shift_rx  <= '0;
      bit_count <= '0;
      tick      <= '0;
      spi_clk   <= 1'b0;
      byte_done <= 1'b0;
    end else begin
      byte_done <= 1'b0;
      if (byte_go) begin
        shifting  <= 1'b1;
        shift_tx  <= byte_tx;
        bit_count <= '0;
        tick      <= '0;
      end else if (shifting) begin
        tick <= tick + 1'b1;
        if (tick == TICK_W'(CLK_HALF - 1)) spi_clk <= 1'b1;
        if (tick == TICK_W'(2 * CLK_HALF - 1)) begin
          tick      <= '0;
          spi_clk   <= 1'b0;
          shift_rx  <= {shift_rx[6:0], flash_miso};
          shift_tx  <= {shift_tx[6:0], 1'b0};
          bit_count <= bit_count + 1'b1;
          if (bit_count == 3'd7) begin
            shifting  <= 1'b0;
            byte_done <= 1'b1;
          end
        end
      end
    end

  assign flash_mosi = shift_tx[7];
  assign rx         = shift_rx;

  USRMCLK u_mclk (.USRMCLKI(spi_clk), .USRMCLKTS(1'b0));

  // FLASH OPERATIONS
  // One SPI command with its data bytes. Program and erase are preceded by a
  // write enable and followed by status polls until the flash is idle. A status
  // command without data bytes is the polls alone.
  typedef enum logic [3:0] {
    F_IDLE, F_WREN, F_OPCODE, F_ADDRESS, F_DATA, F_POLL, F_POLL_READ, F_DESELECT, F_DONE
  } flash_state_t;

  flash_state_t     flash_state, after_gap;
  op_t              op;
  logic             op_start, op_done;
  logic [7:0]       tx_next;
  logic [23:0]      address, remaining;
  logic [1:0]       address_byte;
  logic             waiting, has_data, last_byte, writes, sends;
  logic [GAP_W-1:0] gap;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flash_state  <= F_IDLE;
      after_gap    <= F_IDLE;
      address      <= '0;
      remaining    <= '0;
      address_byte <= '0;
      waiting      <= 1'b0;
      has_data     <= 1'b0;
      last_byte    <= 1'b0;
      writes       <= 1'b0;
      sends        <= 1'b0;
      gap          <= '0;
      status_byte  <= '0;
      flash_cs_n   <= 1'b1;
      byte_go      <= 1'b0;
      byte_tx      <= '0;
      op_done      <= 1'b0;
      data_take    <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      byte_go    <= 1'b0;
      op_done    <= 1'b0;
      data_take  <= 1'b0;
      data_valid <= 1'b0;

      unique case (flash_state)
        F_IDLE:
          if (op_start) begin
            address     <= op.address;
            remaining   <= op.count;
            has_data    <= op.count != '0;
            last_byte   <= op.count == 24'd1;
            writes      <= op.code == OP_PROG || op.code == OP_ERASE;
            sends       <= op.code == OP_PROG;
            if (op.code == OP_PROG || op.code == OP_ERASE)
              flash_state <= F_WREN;
            else if (op.code == OP_STATUS && op.count == '0)
              flash_state <= F_POLL;
            else
              flash_state <= F_OPCODE;
          end

        F_WREN:
          if (!waiting) begin
            flash_cs_n <= 1'b0;
            byte_go    <= 1'b1;
            byte_tx    <= OP_WREN;
            waiting    <= 1'b1;
          end else if (byte_done) begin
            waiting     <= 1'b0;
            after_gap   <= F_OPCODE;
            flash_state <= F_DESELECT;
          end

        F_OPCODE:
          if (!waiting) begin
            flash_cs_n <= 1'b0;
            byte_go    <= 1'b1;
            byte_tx    <= op.code;
            waiting    <= 1'b1;
          end else if (byte_done) begin
            waiting      <= 1'b0;
            address_byte <= '0;
            after_gap    <= writes ? F_POLL : F_DONE;
            flash_state  <= (op.code != OP_STATUS) ? F_ADDRESS : has_data ? F_DATA : F_DESELECT;
          end

        F_ADDRESS:
          if (!waiting) begin
            byte_go <= 1'b1;
            byte_tx <= address[23:16];
            waiting <= 1'b1;
          end else if (byte_done) begin
            waiting      <= 1'b0;
            address      <= {address[15:0], address[23:16]};
            address_byte <= address_byte + 1'b1;
            if (address_byte == 2'd2) flash_state <= has_data ? F_DATA : F_DESELECT;
          end

        F_DATA:
          if (!waiting) begin
            byte_go   <= 1'b1;
            byte_tx   <= sends ? tx_next : 8'h00;
            data_take <= sends;
            waiting   <= 1'b1;
          end else if (byte_done) begin
            waiting    <= 1'b0;
            data_valid <= !sends;
            remaining  <= remaining - 1'b1;
            last_byte  <= remaining == 24'd2;
            if (op.code == OP_STATUS) status_byte <= rx;
            if (last_byte) flash_state <= F_DESELECT;
          end

        F_POLL:
          if (!waiting) begin
            flash_cs_n <= 1'b0;
            byte_go    <= 1'b1;
            byte_tx    <= OP_STATUS;
            waiting    <= 1'b1;
          end else if (byte_done) begin
            waiting     <= 1'b0;
            flash_state <= F_POLL_READ;
          end

        F_POLL_READ:
          if (!waiting) begin
            byte_go <= 1'b1;
            byte_tx <= 8'h00;
            waiting <= 1'b1;
          end else if (byte_done) begin
            waiting     <= 1'b0;
            status_byte <= rx;
            after_gap   <= rx[0] ? F_POLL : F_DONE;
            flash_state <= F_DESELECT;
          end

        F_DESELECT: begin
          flash_cs_n <= 1'b1;
          gap        <= gap + 1'b1;
          if (gap == GAP_W'(CS_GAP)) begin
            gap         <= '0;
            flash_state <= after_gap;
          end
        end

        default: begin
          op_done     <= 1'b1;
          flash_state <= F_IDLE;
        end
      endcase
    end

  // DATA PATH
  // Bytes move one at a time at least 16 cycles apart, so the transmit byte
  // is fetched into tx_next over two registered stages.
  typedef enum logic [4:0] {
    T_SETTLE, T_SCAN, T_SCAN_CHECK, T_IDLE, T_HOST, T_CRC_DONE, T_REQUEST, T_FINISH,
    T_APPEND, T_ERASE_OTHER, T_BUILD, T_PROGRAM, T_READBACK, T_APPEND_CHECK,
    T_DECIDE, T_LENGTH, T_CHECK_SLOT, T_SLOT_CHECKED, T_LAUNCH_READ, T_LAUNCH_COMPARE, T_LAUNCH_ERASE,
    T_LAUNCH_WRITE, T_LAUNCH_VERIFY, T_LAUNCH_VERIFIED, T_STAY, T_REBOOT
  } task_state_t;

  task_state_t  task_state;
  logic [255:0] record;
  logic [31:0]  crc, crc_next;
  logic [7:0]   crc_byte;
  logic         blank, mismatch, record_good, record_newer, take, crc_match, crc_listen;
  logic [1:0]   append_kind, new_trial_slot, boot_slot;
  logic [31:0]  boot_length, boot_crc;
  logic         compose, building, sealing, built, trial_ready, record_shift;
  logic [7:0]   record_in;

  assign crc_byte = building ? record[255:248] : rx;
  assign crc_next = link_pkg::crc32_byte(crc, crc_byte);
  assign take     = record_good && record_newer;

  assign trial_ready = trial_state == STATE_WRITTEN && trial_slot != 2'd0;

  // Every record move is a shift by one byte: flash bytes in, bytes out behind
  // 0xFF, the rotation past the CRC, then the four CRC bytes.
  always_comb begin
    record_shift = building || sealing || (port == PORT_RECORD && (data_take || data_valid));
    if (building)
      record_in = record[255:248];
    else if (sealing)
      record_in = ~crc[31 - 8 * data_index[1:0] -: 8];
    else if (data_take)
      record_in = 8'hFF;
    else
      record_in = rx;
  end

  always_ff @(posedge clk) begin
    unique case (port)
      PORT_BUFFER: tx_next <= buffer_word[data_index[1:0]];
      PORT_RECORD: tx_next <= record[255:248];
      default:     tx_next <= launch_content(data_index[5:0], boot_slot);
    endcase

    record_good  <= record[223:216] == 8'hA5 && record[215:210] == '0 && record[209:208] != 2'd3 &&
                    record[207:202] == '0 && record[201:200] != 2'd3 && record[199:194] == '0 &&
                    record[31:0] == ~crc;
    record_newer <= !have_record || record[255:224] > in_force[255:224];
    crc_match    <= ~crc == boot_crc;
    crc_listen   <= port == PORT_CRC || (port == PORT_RECORD && data_index < 8'd28);
  end

  // Conditions of the sequencer, registered a cycle behind their inputs. Every
  // input settles at least a cycle before it is tested; T_LENGTH is that cycle
  // for boot_length.
  logic length_zero, length_bad, slot_base, trial_allowed, confirm_allowed;

  always_ff @(posedge clk) begin
    length_zero     <= flash_len == '0;
    length_bad      <= boot_length == '0 || boot_length > {8'd0, SLOT_BYTES};
    slot_base       <= flash_addr[21:0] == '0 && flash_addr[23:22] != 2'd0 && flash_addr[23:22] != 2'd3 &&
                       flash_len != '0 && flash_len <= SLOT_BYTES;
    trial_allowed   <= crc_checked && flash_addr[23:22] != confirmed_slot && flash_addr[23:22] != running_slot;
    confirm_allowed <= !GOLDEN && have_record && trial_state == STATE_ATTEMPTED;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record     <= '0;
      crc        <= link_pkg::CRC_INIT;
      data_index <= '0;
      blank      <= 1'b1;
      mismatch   <= 1'b0;
      building   <= 1'b0;
      sealing    <= 1'b0;
      built      <= 1'b0;
    end else begin
      built <= 1'b0;

      if (op_start) begin
        crc        <= link_pkg::CRC_INIT;
        data_index <= '0;
        blank      <= 1'b1;
        mismatch   <= 1'b0;
      end

      if (data_take) data_index <= data_index + 1'b1;

      if (data_valid) begin
        data_index <= data_index + 1'b1;
        blank      <= blank && rx == 8'hFF;
        mismatch   <= mismatch || rx != launch_content(data_index[5:0], boot_slot);
        if (crc_listen) crc <= crc_next;
      end

      if (record_shift) record <= {record[247:0], record_in};

      // New record: fields, then the CRC over bytes 0 to 27 while they rotate past
      if (compose) begin
        crc             <= link_pkg::CRC_INIT;
        data_index      <= '0;
        building        <= 1'b1;
        record[255:224] <= in_force[255:224] + 1'b1;
        record[223:216] <= 8'hA5;
        record[215:208] <= (append_kind == STATE_NONE) ? in_force[207:200] : in_force[215:208];
        record[207:200] <= (append_kind == STATE_NONE)    ? 8'd0 :
                           (append_kind == STATE_WRITTEN) ? {6'd0, new_trial_slot} : in_force[207:200];
        record[199:192] <= {6'd0, append_kind};
        record[191:128] <= (append_kind == STATE_NONE) ? in_force[127:64] : in_force[191:128];
        record[127:64]  <= (append_kind == STATE_NONE)    ? 64'd0 :
                           (append_kind == STATE_WRITTEN) ? {8'd0, flash_len, flash_crc} : in_force[127:64];
        record[63:0]    <= '1;
      end

      if (building || sealing) data_index <= data_index + 1'b1;
      if (building) crc <= crc_next;
      if (building && data_index == 8'd27) begin
        building <= 1'b0;
        sealing  <= 1'b1;
      end
      if (sealing && data_index == 8'd31) begin
        sealing <= 1'b0;
        built   <= 1'b1;
      end
    end

  // SEQUENCER
  // A state that starts a command names it in op_next and stays until the
  // command is done.
  logic [10:0] position;
  logic        scan_sector, target;
  logic [11:0] free [2];
  logic [11:0] free_after;
  logic        last_position, issued;
  logic [23:0] append_address;
  logic        boot_attempt, boot_reboot, staying;
  op_t         op_next;
  port_t       port_next;

  always_comb begin
    op_next   = '{OP_READ, LAUNCH, LAUNCH_BYTES};
    port_next = PORT_LAUNCH;
    unique case (task_state)
      T_SETTLE: op_next = '{OP_STATUS, 24'd0, 24'd0};
      T_SCAN: begin
        op_next   = '{OP_READ, (scan_sector ? SECTOR_B : SECTOR_A) | {8'd0, position, 5'd0}, 24'd32};
        port_next = PORT_RECORD;
      end
      T_HOST:
        unique case (start_kind)
          K_READ: begin
            op_next   = '{OP_READ, {flash_addr[23:8], 8'h00}, 24'd256};
            port_next = PORT_BUFFER;
          end
          K_PROG: begin
            op_next   = '{OP_PROG, {flash_addr[23:8], 8'h00}, 24'd256};
            port_next = PORT_BUFFER;
          end
          K_ERASE:  op_next = '{OP_ERASE, {flash_addr[23:16], 16'h0000}, 24'd0};
          K_STATUS: op_next = '{OP_STATUS, 24'd0, 24'd1};
          default: begin
            op_next   = '{OP_READ, flash_addr, flash_len};
            port_next = PORT_CRC;
          end
        endcase
      T_ERASE_OTHER: op_next = '{OP_ERASE, in_force_sector ? SECTOR_A : SECTOR_B, 24'd0};
      T_PROGRAM: begin
        op_next   = '{OP_PROG, append_address, 24'd32};
        port_next = PORT_RECORD;
      end
      T_READBACK: begin
        op_next   = '{OP_READ, append_address, 24'd32};
        port_next = PORT_RECORD;
      end
      T_CHECK_SLOT: begin
        op_next   = '{OP_READ, {boot_slot, 22'd0}, boot_length[23:0]};
        port_next = PORT_CRC;
      end
      T_LAUNCH_ERASE: op_next = '{OP_ERASE, LAUNCH, 24'd0};
      T_LAUNCH_WRITE: op_next = '{OP_PROG, LAUNCH, LAUNCH_BYTES};
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      task_state      <= T_SETTLE;
      op              <= '0;
      port            <= PORT_NONE;
      op_start        <= 1'b0;
      issued          <= 1'b0;
      compose         <= 1'b0;
      busy            <= 1'b1;
      failed          <= 1'b0;
      scanned         <= 1'b0;
      boot_failed     <= 1'b0;
      boot_reboot     <= 1'b0;
      flash_crc       <= '0;
      crc_checked     <= 1'b0;
      in_force        <= '0;
      have_record     <= 1'b0;
      in_force_sector <= 1'b0;
      position        <= '0;
      last_position   <= 1'b0;
      scan_sector     <= 1'b0;
      target          <= 1'b0;
      free[0]         <= '0;
      free[1]         <= '0;
      free_after      <= '0;
      append_address  <= '0;
      append_kind     <= STATE_NONE;
      new_trial_slot  <= '0;
      boot_slot       <= '0;
      boot_length     <= '0;
      boot_crc        <= '0;
      boot_attempt    <= 1'b0;
      staying         <= 1'b0;
    end else begin
      op            <= op_next;
      port          <= port_next;
      op_start      <= 1'b0;
      compose       <= 1'b0;
      boot_reboot   <= 1'b0;
      last_position <= position == 11'd2047;

      if (range_written) crc_checked <= 1'b0;

      // Commands
      if (task_state inside {T_SETTLE, T_SCAN, T_HOST, T_ERASE_OTHER, T_PROGRAM, T_READBACK,
                             T_LAUNCH_READ, T_LAUNCH_ERASE, T_LAUNCH_WRITE, T_LAUNCH_VERIFY} ||
          (task_state == T_CHECK_SLOT && !length_bad)) begin
        op_start <= !issued;
        issued   <= !op_done;
      end

      unique case (task_state)
        // SCAN
        // An Ethernet reset can cut a program or erase that the flash then
        // finishes on its own (up to 2 s for a sector), and the flash ignores
        // every command but a status read until then. The scan therefore waits
        // for the flash to report idle.
        T_SETTLE:
          if (op_done) task_state <= T_SCAN;

        T_SCAN:
          if (op_done) task_state <= T_SCAN_CHECK;

        T_SCAN_CHECK: begin
          if (!blank && take) begin
            in_force        <= record;
            in_force_sector <= scan_sector;
            have_record     <= 1'b1;
          end
          position   <= position + 1'b1;
          task_state <= T_SCAN;
          if (blank || last_position) begin
            free[scan_sector] <= blank ? {1'b0, position} : POSITIONS;
            position          <= '0;
            scan_sector       <= 1'b1;
            if (scan_sector) begin
              scanned    <= 1'b1;
              task_state <= GOLDEN ? T_DECIDE : T_FINISH;
            end
          end
        end

        // HOST COMMANDS
        T_IDLE:
          if (start) begin
            busy   <= 1'b1;
            failed <= 1'b0;
            if (start_kind != K_TRIAL) crc_checked <= 1'b0;
            unique case (start_kind)
              K_READ, K_STATUS: task_state <= T_HOST;
              K_PROG, K_ERASE: begin
                failed     <= refused;
                task_state <= refused ? T_FINISH : T_HOST;
              end
              K_CRC:              task_state <= length_zero ? T_CRC_DONE : T_HOST;
              K_CONFIRM, K_TRIAL: task_state <= T_REQUEST;
              default: begin
                failed     <= 1'b1;
                task_state <= T_FINISH;
              end
            endcase
          end

        T_HOST:
          if (op_done) task_state <= (start_kind == K_CRC) ? T_CRC_DONE : T_FINISH;

        T_CRC_DONE: begin
          flash_crc   <= length_zero ? 32'd0 : ~crc;
          crc_checked <= slot_base;
          task_state  <= T_FINISH;
        end

        // BOOT_CONFIRM only in a trial that runs, BOOT_TRIAL only after a CRC over
        // a slot that is neither running nor confirmed
        T_REQUEST: begin
          crc_checked    <= 1'b0;
          append_kind    <= (start_kind == K_TRIAL) ? STATE_WRITTEN : STATE_NONE;
          new_trial_slot <= flash_addr[23:22];
          if (start_kind == K_TRIAL ? trial_allowed : confirm_allowed) begin
            task_state <= T_APPEND;
          end else begin
            failed     <= 1'b1;
            task_state <= T_FINISH;
          end
        end

        T_FINISH: begin
          busy       <= 1'b0;
          task_state <= T_IDLE;
        end

        // APPEND
        // A full sector in force moves the next record to the start of the other
        // sector, which is erased first.
        T_APPEND: begin
          target <= in_force_sector;
          if (free[in_force_sector][11]) begin
            task_state <= T_ERASE_OTHER;
          end else begin
            compose    <= 1'b1;
            task_state <= T_BUILD;
          end
        end

        T_ERASE_OTHER:
          if (op_done) begin
            free[!in_force_sector] <= '0;
            target                 <= !in_force_sector;
            compose                <= 1'b1;
            task_state             <= T_BUILD;
          end

        T_BUILD: begin
          append_address <= (target ? SECTOR_B : SECTOR_A) | {8'd0, free[target][10:0], 5'd0};
          free_after     <= free[target] + 1'b1;
          if (built) task_state <= T_PROGRAM;
        end

        T_PROGRAM:
          if (op_done) task_state <= T_READBACK;

        T_READBACK:
          if (op_done) task_state <= T_APPEND_CHECK;

        T_APPEND_CHECK: begin
          if (!blank) free[target] <= free_after;
          if (take) begin
            in_force        <= record;
            in_force_sector <= target;
            have_record     <= 1'b1;
            task_state      <= (append_kind == STATE_REJECTED)  ? T_DECIDE :
                               (append_kind == STATE_ATTEMPTED) ? T_LAUNCH_READ : T_FINISH;
          end else begin
            failed     <= 1'b1;
            task_state <= (append_kind == STATE_REJECTED || append_kind == STATE_ATTEMPTED) ? T_STAY : T_FINISH;
          end
        end

        // GOLDEN IMAGE BOOT RULES
        T_DECIDE: begin
          boot_attempt <= trial_ready;
          if (trial_ready) begin
            boot_slot   <= trial_slot;
            boot_length <= in_force[127:96];
            boot_crc    <= in_force[95:64];
          end else begin
            boot_slot   <= confirmed_slot;
            boot_length <= in_force[191:160];
            boot_crc    <= in_force[159:128];
          end
          append_kind <= STATE_REJECTED;
          if (!have_record)
            task_state <= T_STAY;
          else if (trial_state == STATE_ATTEMPTED)
            task_state <= T_APPEND;
          else if (trial_ready || confirmed_slot != 2'd0)
            task_state <= T_LENGTH;
          else
            task_state <= T_STAY;
        end

        T_LENGTH:
          task_state <= T_CHECK_SLOT;

        // A trial that fails its check is rejected, and the rules then fall
        // back to the last confirmed slot.
        T_CHECK_SLOT:
          if (length_bad) begin
            boot_failed <= 1'b1;
            failed      <= 1'b1;
            append_kind <= STATE_REJECTED;
            task_state  <= boot_attempt ? T_APPEND : T_STAY;
          end else if (op_done) begin
            task_state <= T_SLOT_CHECKED;
          end

        T_SLOT_CHECKED: begin
          flash_crc <= ~crc;
          if (!crc_match) begin
            boot_failed <= 1'b1;
            failed      <= 1'b1;
            append_kind <= STATE_REJECTED;
            task_state  <= boot_attempt ? T_APPEND : T_STAY;
          end else begin
            append_kind <= STATE_ATTEMPTED;
            task_state  <= boot_attempt ? T_APPEND : T_LAUNCH_READ;
          end
        end

        // A golden image that stays points the launch sector at itself, so that a
        // REBOOT from it runs the boot rules again.
        T_STAY: begin
          boot_slot  <= 2'd0;
          staying    <= 1'b1;
          task_state <= staying ? T_FINISH : T_LAUNCH_READ;
        end

        // The launch sector is rewritten only when it does not already jump to the slot
        T_LAUNCH_READ:
          if (op_done) task_state <= T_LAUNCH_COMPARE;

        T_LAUNCH_COMPARE:
          task_state <= mismatch ? T_LAUNCH_ERASE : staying ? T_FINISH : T_REBOOT;

        T_LAUNCH_ERASE:
          if (op_done) task_state <= T_LAUNCH_WRITE;

        T_LAUNCH_WRITE:
          if (op_done) task_state <= T_LAUNCH_VERIFY;

        T_LAUNCH_VERIFY:
          if (op_done) task_state <= T_LAUNCH_VERIFIED;

        T_LAUNCH_VERIFIED: begin
          failed     <= failed || mismatch;
          task_state <= mismatch ? T_STAY : staying ? T_FINISH : T_REBOOT;
        end

        T_REBOOT: begin
          boot_reboot <= 1'b1;
          task_state  <= T_FINISH;
        end

        default:
          task_state <= T_FINISH;
      endcase
    end

  // SUPERVISOR AND RECONFIGURATION
  logic [KICK_WIDTH-1:0]  kick_count;
  logic [PULSE_WIDTH-1:0] pulse_count;
  logic                   pulsing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serviced        <= 1'b0;
      kick_count      <= '0;
      supervisor_kick <= 1'b0;
      pulse_count     <= '0;
      pulsing         <= 1'b0;
    end else begin
      serviced <= scanned && (GOLDEN || (have_record && confirmed_slot != 2'd0 && trial_state != STATE_ATTEMPTED));

      kick_count <= serviced ? kick_count + 1'b1 : '0;
      if (serviced && &kick_count) supervisor_kick <= !supervisor_kick;

      if (reboot_request || boot_reboot) begin
        pulsing     <= 1'b1;
        pulse_count <= '0;
      end else if (pulsing) begin
        pulse_count <= pulse_count + 1'b1;
        if (&pulse_count) pulsing <= 1'b0;
      end
    end

  assign reconfig_n = !pulsing;

endmodule
