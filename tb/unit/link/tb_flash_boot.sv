// Flash controller boot after an Ethernet reset on a busy flash, and the golden image's trial checks.
`timescale 1ps/1ps
module tb_flash_boot;
  import sar_pkg::*;

  parameter bit GOLDEN = 1'b0;

  logic clk = 0, rst = 1;
  always #4000 clk = ~clk;

  rb_req_t rb_req;
  rb_rsp_t rb_rsp;
  logic    flash_cs_n, flash_mosi, flash_miso, reconfig_n, supervisor_kick;

  flash_ctrl #(.GOLDEN(GOLDEN), .KICK_WIDTH(6)) dut (.*);

  // Busy times of a W25Q128JV-like part, cut short for simulation but far
  // longer than a reset of the controller
  spi_flash_model #(.PROGRAM_NS(400_000), .ERASE_NS(2_000_000)) flash (
    .sck(dut.u_mclk.USRMCLKI), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  localparam logic [23:0] BASE = A_FLASH;
  localparam logic [23:0] CMD = BASE + 24'h000, ADDR = BASE + 24'h004, LEN = BASE + 24'h008;
  localparam logic [23:0] STATUS = BASE + 24'h00C, CRC = BASE + 24'h010, TRIAL = BASE + 24'h018;
  localparam logic [23:0] RECORD = BASE + 24'h040;

  localparam logic [23:0] SLOT_1 = 24'h400000, SLOT_2 = 24'h800000;
  localparam logic [23:0] SECTOR_A = 24'hC00000, LAUNCH = 24'hC20000;
  localparam int          SLOT_1_BYTES = 512, SLOT_2_BYTES = 384;
  localparam logic [31:0] STATUS_MASK = 32'h0000_3FFF;

  // FLASH_STATUS fields
  localparam logic [31:0] FAILED = 32'h2, READ = 32'h4, VALID = 32'h8, SERVICED = 32'h1000,
                          SLOT_FAILED = 32'h2000;   // golden image: a slot to boot failed its check
  function automatic logic [31:0] fields(input int running, confirmed, trial, state);
    return {20'd0, 2'(state), 2'(trial), 2'(confirmed), 2'(running), 4'd0};
  endfunction

  localparam logic [1:0] WRITTEN = 2'd1, ATTEMPTED = 2'd2, REJECTED = 2'd3;

  string build = GOLDEN ? "golden" : "slot";

  int errors = 0;
  int checks = 0;
  int bad_at = -1;   // +bad=N corrupts the expectation of check N

  task automatic check(input bit ok, input string text);
    if (checks == bad_at) ok = !ok;
    checks++;
    if (!ok) begin
      $display("[%0t] FAIL %s", $time, text);
      errors++;
    end
  endtask

  int pulses = 0, kicks = 0;
  always @(negedge reconfig_n) pulses++;
  always @(supervisor_kick) kicks++;

  // BUS
  task automatic access(input bit we, input logic [23:0] address, input logic [31:0] wdata,
                        output logic [2:0] status, output logic [31:0] rdata);
    @(negedge clk);
    rb_req.req   = 1'b1;
    rb_req.we    = we;
    rb_req.addr  = address;
    rb_req.wdata = wdata;
    do @(negedge clk); while (!rb_rsp.ack);
    status = rb_rsp.status;
    rdata  = rb_rsp.rdata;
    rb_req.req = 1'b0;
  endtask

  task automatic write(input logic [23:0] address, input logic [31:0] data);
    logic [2:0] status;
    logic [31:0] unused;
    access(1, address, data, status, unused);
    check(status == RB_OK, $sformatf("write %h gave status %0d", address, status));
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] data);
    logic [2:0] status;
    access(0, address, 32'h0, status, data);
    check(status == RB_OK, $sformatf("read %h gave status %0d", address, status));
  endtask

  // A scan behind a 2 ms erase needs more than the unit bench's usual poll limit
  task automatic wait_idle(output logic [31:0] status);
    longint limit = longint'($time) + 64'd10_000_000_000;
    logic [2:0] answer;
    do access(0, STATUS, 32'h0, answer, status); while (answer == RB_OK && status[0] && longint'($time) < limit);
    check(answer == RB_OK && !status[0], $sformatf("FLASH_STATUS %h (status %0d) 10 ms after the command",
                                                   status, answer));
  endtask

  // FLASH CONTENT
  function automatic logic [31:0] crc_step(input logic [31:0] c, input logic [7:0] value);
    c ^= {24'd0, value};
    for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc32(input logic [23:0] start, input int length);
    logic [31:0] c = 32'hFFFF_FFFF;
    for (int n = 0; n < length; n++) c = crc_step(c, flash.peek(start + 24'(n)));
    return ~c;
  endfunction

  // Byte 0 of a record in bits 255:248
  function automatic logic [255:0] record(input int serial, confirmed, trial, state,
                                          input logic [31:0] confirmed_length, confirmed_crc,
                                          input logic [31:0] trial_length, trial_crc);
    logic [255:0] r;
    logic [31:0]  c = 32'hFFFF_FFFF;
    r = {32'(serial), 8'hA5, 8'(confirmed), 8'(trial), 8'(state), confirmed_length, confirmed_crc,
         trial_length, trial_crc, 32'hFFFF_FFFF, 32'h0};
    for (int n = 0; n < 28; n++) c = crc_step(c, r[255 - 8 * n -: 8]);
    r[31:0] = ~c;
    return r;
  endfunction

  function automatic logic [255:0] held(input logic [23:0] address);
    logic [255:0] r;
    for (int n = 0; n < 32; n++) r[255 - 8 * n -: 8] = flash.peek(address + 24'(n));
    return r;
  endfunction

  task automatic put(input logic [23:0] address, input logic [255:0] r);
    for (int n = 0; n < 32; n++) flash.poke(address + 24'(n), r[255 - 8 * n -: 8]);
  endtask

  task automatic fill(input logic [23:0] address, input int length, input int seed);
    for (int n = 0; n < length; n++) flash.poke(address + 24'(n), 8'((n * 37 + seed * 11) ^ (n >> 3)));
  endtask

  function automatic logic [7:0] jump_byte(input int index, input logic [23:0] target);
    unique case (index)
      18:             return 8'hBD;
      19:             return 8'hB3;
      24:             return 8'h7E;
      25, 26, 27:     return 8'h00;
      28:             return 8'h03;
      29:             return target[23:16];
      30:             return target[15:8];
      31:             return target[7:0];
      default:        return 8'hFF;
    endcase
  endfunction

  task automatic put_jump(input logic [23:0] target);
    for (int n = 0; n < 50; n++) flash.poke(LAUNCH + 24'(n), jump_byte(n, target));
  endtask

  function automatic bit jumps_to(input logic [23:0] target);
    for (int n = 0; n < 50; n++) if (flash.peek(LAUNCH + 24'(n)) != jump_byte(n, target)) return 0;
    for (int n = 50; n < 256; n++) if (flash.peek(LAUNCH + 24'(n)) != 8'hFF) return 0;
    return 1;
  endfunction

  // Production image: slot 1 confirmed with the launch sector on it
  task automatic production(output logic [255:0] first);
    while (flash.wip) @(posedge clk);
    flash.clear();
    fill(SLOT_1, SLOT_1_BYTES, 1);
    first = record(1, 1, 0, 0, SLOT_1_BYTES, crc32(SLOT_1, SLOT_1_BYTES), 0, 0);
    put(SECTOR_A, first);
    put_jump(SLOT_1);
  endtask

  // CHECKS
  task automatic expect_record(input logic [255:0] wanted, input string where);
    logic [31:0] value;
    for (int w = 0; w < 8; w++) begin
      read(RECORD + 24'(4 * w), value);
      check(value == wanted[255 - 32 * w -: 32],
            $sformatf("%s: BOOT_RECORD word %0d %h, expected %h", where, w, value, wanted[255 - 32 * w -: 32]));
    end
  endtask

  task automatic expect_status(input logic [31:0] status, input logic [31:0] wanted, input logic [31:0] mask,
                               input string where);
    check((status & mask) == (wanted & mask),
          $sformatf("%s: FLASH_STATUS %h, expected %h under mask %h", where, status & STATUS_MASK, wanted, mask));
  endtask

  task automatic expect_kicks(input string where);
    int kicks_then = kicks;
    repeat (1000) @(posedge clk);
    check(kicks - kicks_then >= 10, $sformatf("%s: supervisor_kick toggled %0d times in 1000 cycles",
                                          where, kicks - kicks_then));
  endtask

  // A reboot pulse, if any, starts within a few cycles of the last boot step
  task automatic expect_pulses(input int wanted, input int pulses_then, input string where);
    repeat (20) @(posedge clk);
    check(pulses - pulses_then == wanted, $sformatf("%s: %0d reconfig_n pulses, expected %0d", where,
                                              pulses - pulses_then, wanted));
  endtask

  task automatic reset(input int width_ns);
    rst = 1'b1;
    #(longint'(width_ns) * 1000);
    @(negedge clk);
    rst = 1'b0;
  endtask

  // ETHERNET RESET WHILE THE FLASH IS BUSY
  // The controller is reset delay_ns after the part starts its program or
  // erase, and must then boot exactly as it did at power-up.
  task automatic reset_while_busy(input bit erase, input int delay_ns, input int width_ns);
    logic [255:0] first;
    logic [31:0]  up, after, value;
    logic [23:0]  target;
    string        where;
    int           pulses_then, busy_then, erases;

    where = erase ? "erase" : "page program";
    where = $sformatf("%s reset %0d us into the %s for %0d us", build, delay_ns / 1000, where, width_ns / 1000);
    target = erase ? SLOT_2 : SLOT_2 + 24'h100;

    // power-up
    production(first);
    pulses_then = pulses;
    reset(1000);
    wait_idle(up);
    expect_status(up, READ | VALID | SERVICED | fields(GOLDEN ? 0 : 1, 1, 0, 0), STATUS_MASK,
                  {where, ", power-up"});
    expect_pulses(GOLDEN ? 1 : 0, pulses_then, {where, ", power-up"});

    // host command into slot 2, cut by the reset
    busy_then = flash.busy_commands;
    write(ADDR, {8'd0, target});
    write(CMD, erase ? 32'd3 : 32'd2);
    repeat (100_000) if (!flash.wip) @(posedge clk);
    check(flash.wip, {where, ": flash never busy"});
    #(longint'(delay_ns) * 1000);
    pulses_then = pulses;
    reset(width_ns);
    check(flash.wip, {where, ": flash idle when the reset ended"});

    // boot after the reset
    wait_idle(after);
    check(flash.busy_commands == busy_then,
          $sformatf("%s: %0d instructions other than a status read reached the busy flash", where,
                    flash.busy_commands - busy_then));
    expect_status(after, READ | VALID | SERVICED | fields(GOLDEN ? 0 : 1, 1, 0, 0), STATUS_MASK, where);
    check((after & STATUS_MASK) == (up & STATUS_MASK),
          $sformatf("%s: FLASH_STATUS %h, %h at power-up", where, after & STATUS_MASK, up & STATUS_MASK));
    expect_record(first, where);
    expect_pulses(GOLDEN ? 1 : 0, pulses_then, where);
    check(jumps_to(SLOT_1), {where, ": launch sector does not hold the jump to slot 1"});
    check(held(SECTOR_A) == first && held(SECTOR_A + 24'd32) == '1, {where, ": selection sector A changed"});
    if (GOLDEN) begin
      read(CRC, value);
      check(value == first[159:128], $sformatf("%s: FLASH_CRC %h, slot 1 holds %h", where, value, first[159:128]));
    end
    expect_kicks(where);

    // the erase of slot 2 the image must still take
    erases = flash.erases;
    write(ADDR, {8'd0, SLOT_2});
    write(CMD, 32'd3);
    wait_idle(value);
    check(!value[1] && flash.erases == erases + 1, $sformatf("%s: later erase of slot 2 refused (status %h)",
                                                            where, value & STATUS_MASK));
    check(flash.busy_commands == busy_then,
          $sformatf("%s: %0d instructions other than a status read reached the busy flash", where,
                    flash.busy_commands - busy_then));
  endtask

  // GOLDEN IMAGE TRIAL CHECKS
  // Slot 1 confirmed, slot 2 as the trial in the state given. A trial that
  // fails its check is appended as rejected and slot 1 boots after its own
  // check, unless slot 1 fails as well.
  task automatic trial_boot(input string name, input logic [1:0] state, input bit trial_bad, input bit slot_bad,
                            input logic [31:0] trial_length);
    logic [255:0] first, trial, rejected;
    logic [31:0]  status, value, slot_crc;
    int           pulses_then, busy_then;

    production(first);
    fill(SLOT_2, SLOT_2_BYTES, 2);
    trial = record(2, 1, 2, state, first[191:160], first[159:128], trial_length, crc32(SLOT_2, SLOT_2_BYTES));
    put(SECTOR_A + 24'd32, trial);
    if (trial_bad) flash.poke(SLOT_2 + 24'd100, flash.peek(SLOT_2 + 24'd100) ^ 8'h10);
    if (slot_bad) flash.poke(SLOT_1 + 24'd7, flash.peek(SLOT_1 + 24'd7) ^ 8'h01);
    slot_crc = crc32(SLOT_1, SLOT_1_BYTES);
    rejected = record(3, 1, 2, REJECTED, first[191:160], first[159:128], trial_length, trial[95:64]);

    pulses_then = pulses;
    busy_then   = flash.busy_commands;
    reset(1000);
    wait_idle(status);

    check(held(SECTOR_A + 24'd64) == rejected,
          $sformatf("%s: sector A position 2 holds %h, expected the rejected record %h", name,
                    held(SECTOR_A + 24'd64), rejected));
    check(held(SECTOR_A + 24'd96) == '1, {name, ": a fourth record was appended"});
    expect_record(rejected, name);
    read(CRC, value);
    check(value == slot_crc, $sformatf("%s: FLASH_CRC %h, slot 1 holds %h", name, value, slot_crc));
    if (!slot_bad) begin
      // bit 1 is not observable once the image reboots, so it is left open here; bit 13 says
      // that the trial failed its check, also when the last confirmed slot boots instead
      expect_status(status, READ | VALID | SERVICED | (state == WRITTEN ? SLOT_FAILED : 32'h0)
                    | fields(0, 1, 2, REJECTED), STATUS_MASK & ~FAILED, name);
      expect_pulses(1, pulses_then, name);
      check(jumps_to(SLOT_1), {name, ": launch sector does not hold the jump to slot 1"});
    end else begin
      expect_status(status, READ | VALID | SERVICED | FAILED | SLOT_FAILED | fields(0, 1, 2, REJECTED), STATUS_MASK,
                    name);
      expect_pulses(0, pulses_then, name);
      check(jumps_to(24'h0), {name, ": launch sector does not hold the jump to the golden image"});
    end
    check(flash.busy_commands == busy_then,
          $sformatf("%s: %0d instructions other than a status read reached the busy flash", name,
                    flash.busy_commands - busy_then));
  endtask

  initial begin
    rb_req = '0;
    void'($value$plusargs("bad=%d", bad_at));

    reset_while_busy(1, 4_000, 2_000);
    reset_while_busy(1, 38_000, 10_000);
    reset_while_busy(0, 12_000, 4_000);

    if (GOLDEN) begin
      trial_boot("attempted trial", ATTEMPTED, 0, 0, SLOT_2_BYTES);
      trial_boot("trial fails its check", WRITTEN, 1, 0, SLOT_2_BYTES);
      trial_boot("trial and slot 1 fail their checks", WRITTEN, 1, 1, SLOT_2_BYTES);
      trial_boot("trial length over a slot", WRITTEN, 0, 0, 32'h0040_0004);
      trial_boot("trial length zero", WRITTEN, 0, 0, 32'h0);
    end

    $display("flash_boot %s: %0d passed, %0d failed", build, checks - errors, errors);
    if (errors != 0) $fatal(1, "flash_boot failed");
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    $fatal(1, "time-out");
  end
endmodule
