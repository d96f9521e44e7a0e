// Board around sweepsar_top: reference, trigger, converters, recorder, PHY, flash and host.
`timescale 1ps/1ps
module tb_top;
  import tb_pkg::*;

  // PINS
  logic        ref_clk, prf_trigger;
  logic [2:0]  adc_dco, adc_fco;
  logic [23:0] adc_lane;
  logic        adc_spi_sclk, adc_spi_mosi, adc_spi_miso;
  logic [2:0]  adc_spi_cs_n;
  logic [1:0]  rec_lane;
  logic        rec_clk;
  logic        clk_25m;
  logic        eth_rxc, eth_rx_ctl;
  logic [3:0]  eth_rxd;
  logic        eth_txc, eth_tx_ctl;
  logic [3:0]  eth_txd;
  logic        eth_mdc, eth_rst_n;
  wire         eth_mdio;
  logic        flash_cs_n, flash_mosi, flash_miso;
  logic        reconfig_n, supervisor_kick;
  logic [3:0]  status_led;

  pullup (eth_mdio);

`ifdef TB_GOLDEN
  sweepsar_top #(.GOLDEN(1)) dut (.*);
`elsif TB_QUICKLOOK
  sweepsar_top #(.QUICKLOOK(1)) dut (.*);
`else
  sweepsar_top dut (.*);
`endif

  // INTERNAL PROBES
  // The reset and eye checks watch signals inside the image. The netlist smoke test builds with
  // NETLIST_SIM on a flattened netlist, where they do not exist, so there they read as idle and a
  // scene with a domain reset would time out.
  logic                probe_proc_rst, probe_rec_rst, probe_eth_rst;
  logic [2:0]          probe_domain_rst, probe_trained, probe_eclk;
  logic [2:0][8:0]     probe_delayed;
  int                  probe_taps [3][9], probe_chosen [3][9];

`ifdef NETLIST_SIM
  assign probe_proc_rst   = 1'b0;
  assign probe_rec_rst    = 1'b0;
  assign probe_eth_rst    = 1'b0;
  assign probe_domain_rst = '0;
  assign probe_trained    = '0;
  assign probe_eclk       = '0;
  assign probe_delayed    = '0;
  for (genvar c = 0; c < 3; c++) begin : g_probe
    for (genvar l = 0; l < 9; l++) begin : g_lane
      assign probe_taps[c][l]   = -1;
      assign probe_chosen[c][l] = -1;
    end
  end
`else
  assign probe_proc_rst = dut.proc_rst;
  assign probe_rec_rst  = dut.u_rec.rec_rst;
  assign probe_eth_rst  = dut.eth_rst;
  for (genvar c = 0; c < 3; c++) begin : g_probe
    assign probe_domain_rst[c] = dut.u_frontend.g_chip[c].u_capture.domain_rst;
    assign probe_trained[c]    = dut.u_frontend.g_chip[c].u_capture.u_train.trained;
    assign probe_eclk[c]       = dut.u_frontend.g_chip[c].u_capture.eclk;
    assign probe_delayed[c]    = dut.u_frontend.g_chip[c].u_capture.delayed;
    for (genvar l = 0; l < 9; l++) begin : g_lane
      assign probe_taps[c][l]   = dut.u_frontend.g_chip[c].u_capture.g_lane[l].u_delay.taps;
      assign probe_chosen[c][l] = int'(dut.u_frontend.g_chip[c].u_capture.u_train.tap[l]);
    end
  end
`endif

  // SCENE
  string  bus_path;
  longint bus_timeout_ps;
  longint linger_ps;
  bit     verbose;

  initial begin
    string dir;
    dir = arg_str("scene", "");
    bus_path = arg_str("bus", "aux");
    verbose = $test$plusargs("verbose");
    max_error_lines = arg_int("error_lines", max_error_lines);
    bus_timeout_ps = longint'(arg_int("bus_timeout_us", 1000)) * 1_000_000;
    linger_ps = longint'(arg_int("linger_us", 20)) * 1_000_000;
    link_grace = longint'(arg_int("link_grace_us", arg_int("pll_relock_us", arg_int("pll_lock_us", 50)) + 150))
                 * 1_000_000;
    if (dir == "") $fatal(1, "no +scene=<folder> given");
    if (bus_path != "aux" && bus_path != "eth") $fatal(1, "+bus must be aux or eth");
`ifdef TB_TRACE
    if ($test$plusargs("trace")) begin
      $dumpfile(arg_str("trace_file", "trace.fst"));
      $dumpvars(0, tb_top);
    end
`endif
    build_decoder();
    load_scene(dir);
  end

  // The netlist smoke test has no hierarchy inside the image, so it has neither the preload nor
  // the tap times. Both need the quick-look build.
`ifdef TB_QUICKLOOK
`ifndef NETLIST_SIM
  // QUICK-LOOK SPECTRUM PRELOAD
  // A scene that turns the quick-look on by default brings the store's contents in
  // ql_spectrum.hex, written here after the store's own zero fill.
  initial begin
    int fd;
    string path;
    wait (scene_loaded);
    path = {tb_pkg::scene_dir, "/ql_spectrum.hex"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      #1 $readmemh(path, dut.g_quicklook.u_quicklook.u_regs.u_spectrum.mem);
      note("chirp spectrum preloaded from ql_spectrum.hex");
    end
  end

  // QUICK-LOOK TIMELINE
  // The time of every record start at the tap goes to ql_taps.txt, from which the datagrams of a
  // default-setup scene are predicted. ql_timeline.txt has the proc_clk edge, in ps, of every
  // record's first and last word at the tap and of the pulses of each taken line, which the
  // replay compares with the model's cycle counts. +ql_log also notes each take, skip, engine
  // start and engine release, in samples.
  initial begin
    int  taps, timeline;
    bit  log, handover_seen, reset_seen;
    taps = $fopen("ql_taps.txt", "w");
    if (taps == 0) $fatal(1, "cannot open ql_taps.txt");
    timeline = $fopen("ql_timeline.txt", "w");
    if (timeline == 0) $fatal(1, "cannot open ql_timeline.txt");
    log = $test$plusargs("ql_log");
    wait (scene_loaded);
    handover_seen = dut.g_quicklook.u_quicklook.handover;
    reset_seen = dut.g_quicklook.u_quicklook.proc_rst;
    forever begin
      @(posedge dut.g_quicklook.u_quicklook.proc_clk);
      if (dut.g_quicklook.u_quicklook.tap_valid && dut.g_quicklook.u_quicklook.tap_sop) begin
        $fdisplay(taps, "%0d", $time);
        $fflush(taps);
        $fdisplay(timeline, "%0d tap %02x", $time, dut.g_quicklook.u_quicklook.tap_data[31:24]);
      end
      if (dut.g_quicklook.u_quicklook.tap_valid && dut.g_quicklook.u_quicklook.tap_eop)
        $fdisplay(timeline, "%0d eop", $time);
      if (dut.g_quicklook.u_quicklook.line_taken) $fdisplay(timeline, "%0d take", $time);
      if (dut.g_quicklook.u_quicklook.line_skipped) $fdisplay(timeline, "%0d skip", $time);
      if (dut.g_quicklook.u_quicklook.line_done) $fdisplay(timeline, "%0d decimated", $time);
      if (dut.g_quicklook.u_quicklook.engine_start) $fdisplay(timeline, "%0d start", $time);
      if (dut.g_quicklook.u_quicklook.out_last) $fdisplay(timeline, "%0d done", $time);
      if (dut.g_quicklook.u_quicklook.handover != handover_seen) $fdisplay(timeline, "%0d handover", $time);
      if (dut.g_quicklook.u_quicklook.proc_rst != reset_seen)
        $fdisplay(timeline, "%0d %s", $time, dut.g_quicklook.u_quicklook.proc_rst ? "reset" : "release");
      handover_seen = dut.g_quicklook.u_quicklook.handover;
      reset_seen = dut.g_quicklook.u_quicklook.proc_rst;
      if (!log) continue;
      if (dut.g_quicklook.u_quicklook.tap_valid && dut.g_quicklook.u_quicklook.tap_sop)
        note($sformatf("ql tap %0d", sample_at($time)));
      if (dut.g_quicklook.u_quicklook.line_taken) note($sformatf("ql take %0d", sample_at($time)));
      if (dut.g_quicklook.u_quicklook.line_skipped) note($sformatf("ql skip %0d", sample_at($time)));
      if (dut.g_quicklook.u_quicklook.engine_start) note($sformatf("ql start %0d", sample_at($time)));
      if (dut.g_quicklook.u_quicklook.line_done) note($sformatf("ql decimated %0d", sample_at($time)));
      if (dut.g_quicklook.u_quicklook.out_last) note($sformatf("ql engine done %0d", sample_at($time)));
    end
  end
`endif
`endif

  task automatic wait_until(longint t);
    if (t > longint'($time)) #(t - longint'($time));
  endtask

  // RADAR REFERENCE
  initial begin
    ref_clk = 1'b0;
    wait (scene_loaded);
    for (longint n = 0; ; n++) begin
      wait_until(edge_time(n));
      if (!ref_lost(n)) ref_clk = 1'b1;
      wait_until(edge_time(n) + REF_PERIOD / 2);
      ref_clk = 1'b0;
    end
  end

  // TRIGGER
  // Launched 2 ns after its reference edge and held for one reference period.
  initial begin
    prf_trigger = 1'b0;
    wait (scene_loaded);
    foreach (events[i])
      if (events[i].kind == EV_TRIG) begin
        wait_until(edge_time(events[i].sample) + 2000);
        prf_trigger = 1'b1;
        if (verbose) note($sformatf("trigger at sample %0d", events[i].sample));
        #(REF_PERIOD);
        prf_trigger = 1'b0;
      end
  end

  // BOARD OSCILLATOR
  // 25 MHz with a fixed offset and a slow wander of +-5 ppm over 2 ms.
  localparam real OSC_WANDER_PPM = 5.0;
  bit  osc_run = 1'b1;
  real osc_offset_ppm;

  initial begin
    real edge_at, ppm;
    osc_offset_ppm = real'(arg_int("osc_ppm", 30));
    clk_25m = 1'b0;
    edge_at = 5000.0;
    forever begin
      wait_until(longint'(edge_at));
      clk_25m = osc_run ? ~clk_25m : 1'b0;
      ppm = osc_offset_ppm + OSC_WANDER_PPM * $sin(6.283185307179586 * edge_at / 2.0e9);
      edge_at += 20000.0 * (1.0 + ppm * 1.0e-6);
    end
  end

  // CONVERTERS
  logic [2:0] miso_bit, miso_drive;

  for (genvar c = 0; c < 3; c++) begin : g_adc
    adc_model #(.CHIP(c)) u_adc (
      .dco         (adc_dco[c]),
      .fco         (adc_fco[c]),
      .lane        (adc_lane[8*c +: 8]),
      .spi_sclk    (adc_spi_sclk),
      .spi_mosi    (adc_spi_mosi),
      .spi_cs_n    (adc_spi_cs_n[c]),
      .spi_miso    (miso_bit[c]),
      .spi_miso_oe (miso_drive[c])
    );
  end

  // shared line with a pull-up
  assign adc_spi_miso = (miso_drive == 3'b000) ? 1'b1 : |(miso_bit & miso_drive);

  // RECORDER, PHY AND FLASH
  rec_receiver u_rec (.rec_clk, .rec_lane);

  eth_phy u_phy (
    .rxc    (eth_rxc),
    .rx_ctl (eth_rx_ctl),
    .rxd    (eth_rxd),
    .txc    (eth_txc),
    .tx_ctl (eth_tx_ctl),
    .txd    (eth_txd),
    .mdc    (eth_mdc),
    .mdio   (eth_mdio),
    .rst_n  (eth_rst_n)
  );

  spi_flash u_flash (.cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // STATUS OUTPUTS
  initial
    forever begin
      @(status_led);
      if (verbose) note($sformatf("status_led %04b", status_led));
    end
  always @(negedge reconfig_n) note("reconfig_n asserted");

  // BUS OPERATIONS
  typedef enum int { OP_WRITE, OP_READ, OP_SET, OP_CLEAR } bus_kind_t;

  typedef struct {
    longint      sample;
    bus_kind_t   kind;
    logic [23:0] addr;
    logic [31:0] data;
    logic [2:0]  status;
    logic [31:0] mask;          // read data compared
    int          line;
  } bus_op_t;

  bus_op_t     ops [$];
  int          ops_done;
  bit          bus_finished;
  logic [31:0] control;

  function automatic void plan_bus();
    foreach (events[i]) begin
      bus_op_t op;
      op = '{sample: events[i].sample, kind: OP_WRITE, addr: events[i].addr, data: events[i].data,
             status: events[i].status, mask: events[i].mask, line: events[i].line};
      case (events[i].kind)
        EV_WR: ops.push_back(op);
        EV_RD: begin
          op.kind = OP_READ;
          ops.push_back(op);
        end
        EV_RESET: if (events[i].cut_at < 0) begin
          int at;
          op = '{sample: events[i].sample, kind: OP_SET, addr: sar_pkg::A_CONTROL, data: 32'(1) << events[i].chip,
                 status: sar_pkg::RB_OK, mask: '1, line: events[i].line};
          ops.push_back(op);
          op.sample = events[i].sample + events[i].duration;
          op.kind = OP_CLEAR;
          at = ops.size();
          while (at > 0 && ops[at - 1].sample > op.sample) at--;
          ops.insert(at, op);
        end
        default: ;
      endcase
    end
  endfunction

  // CONTROL bits follow the scene's own writes, and reset events set and clear single bits
  function automatic logic [31:0] op_data(bus_op_t op);
    case (op.kind)
      OP_SET:   return control | op.data;
      OP_CLEAR: return control & ~op.data;
      default:  return op.data;
    endcase
  endfunction

  function automatic void issued(bus_op_t op, logic [31:0] data);
    if (op.kind != OP_READ && op.addr == sar_pkg::A_CONTROL) begin
      control = data;
      if (data[1]) rec_held = 1'b1;
    end
  endfunction

  // A scene reads LANE_DELAY only while the chip is not training, when its delay cell must hold
  // the tap the register reads.
  localparam logic [23:0] FE_BASE = 24'h000200;

  function automatic void lane_delay_check(string what, logic [23:0] addr, logic [31:0] rdata);
    int chip, offset, lane;
    if (addr < FE_BASE || addr >= FE_BASE + 24'h0000C0) return;
    chip = int'(addr - FE_BASE) / 'h40;
    offset = int'(addr - FE_BASE) % 'h40;
    if (offset < 'h08 || offset >= 'h2C) return;
    lane = (offset - 'h08) / 4;
    if (probe_taps[chip][lane] < 0)
      fail($sformatf("%s: the delay cell of lane %0d is not visible in this build", what, lane));
    else if (int'(rdata[6:0]) != probe_taps[chip][lane])
      fail($sformatf("%s: LANE_DELAY %0d of chip %c reads %0d, its delay cell holds tap %0d", what, lane,
                     8'h61 + 8'(chip), rdata[6:0], probe_taps[chip][lane]));
  endfunction

  function automatic void completed(bus_op_t op, logic [31:0] data, logic [2:0] status, logic [31:0] rdata);
    string what;
    what = $sformatf("events.txt line %0d (%s %06h)", op.line, op.kind == OP_READ ? "rd" : "wr", op.addr);
    if (status != op.status)
      fail($sformatf("%s completed with status %0d, expected %0d", what, status, op.status));
    else if (op.kind == OP_READ && (rdata & op.mask) != (op.data & op.mask))
      fail(op.mask == '1 ? $sformatf("%s read %08h, expected %08h", what, rdata, op.data)
                         : $sformatf("%s read %08h, expected %08h under mask %08h", what, rdata, op.data, op.mask));
    else if (op.kind == OP_READ && status == sar_pkg::RB_OK) lane_delay_check(what, op.addr, rdata);
    if (op.kind != OP_READ && op.addr == sar_pkg::A_CONTROL && !data[1] && rec_held) begin
      rec_held = 1'b0;
      rec_released = $time;
    end
    if (op.kind != OP_READ && status == sar_pkg::RB_OK) begin
      if (op.addr == sar_pkg::A_MAC_HI) u_phy.pending_mac[47:32] = data[15:0];
      if (op.addr == sar_pkg::A_MAC_LO) u_phy.pending_mac[31:0] = data;
      if (op.addr == sar_pkg::A_IP_ADDR) u_phy.pending_ip = data;
      if (op.addr == sar_pkg::A_UDP_PORT) u_phy.pending_port = data[15:0];
    end
    if (op.kind != OP_READ && op.addr == sar_pkg::A_SNAP_CTRL && data[0] && status == sar_pkg::RB_OK) snapshot_armed(data[1]);
    if (verbose) note($sformatf("%s status %0d data %08h", what, status, op.kind == OP_READ ? rdata : data));
    ops_done++;
  endfunction

  // AUXILIARY MASTER
  // The top ties aux_req to zero; forcing it to a variable lets the testbench drive it. The request
  // is dropped in the acknowledge cycle itself, before the next eth_clk edge. Over Ethernet the
  // port still carries the accesses around a domain reset.
  bit               aux_port;
  sar_pkg::rb_req_t aux_drive;
  bit               aux_acked;
  logic [2:0]       aux_status;
  logic [31:0]      aux_rdata;

  always @(posedge dut.aux_rsp.ack)
    if (aux_port) begin
      if (!aux_drive.req) fail("aux_rsp.ack without a request");
      aux_acked = 1'b1;
      aux_status = dut.aux_rsp.status;
      aux_rdata = dut.aux_rsp.rdata;
      aux_drive.req = 1'b0;
    end

  // The port is shared with the first-cycle accesses after a reset.
  bit aux_busy;

  task automatic aux_cycle(input sar_pkg::rb_req_t request, output bit acked);
    longint deadline;
    wait (!aux_busy);
    aux_busy = 1'b1;
    aux_acked = 1'b0;
    aux_drive = request;
    deadline = longint'($time) + bus_timeout_ps;

    // the outer fork keeps disable fork away from the caller's other processes
    fork
      begin
        fork
          wait (aux_acked);
          wait_until(deadline);
        join_any
        disable fork;
      end
    join
    aux_drive.req = 1'b0;
    acked = aux_acked;
    aux_busy = 1'b0;
  endtask

  task automatic aux_word(bit write, logic [23:0] addr, logic [31:0] wdata, output bit acked,
                          output logic [2:0] status, output logic [31:0] rdata);
    aux_cycle('{req: 1'b1, we: write, addr: addr, wdata: write ? wdata : '0}, acked);
    status = aux_status;
    rdata = aux_rdata;
  endtask

  task automatic aux_access(bus_op_t op);
    logic [31:0] data, rdata;
    logic [2:0]  status;
    bit          acked;
    data = op_data(op);
    issued(op, data);
    aux_word(op.kind != OP_READ, op.addr, data, acked, status, rdata);
    if (!acked) begin
      fail($sformatf("events.txt line %0d: no acknowledge on aux_rsp", op.line));
      ops_done++;
      return;
    end
    completed(op, data, status, rdata);
    #16000;
  endtask

  // ETHERNET MASTER
  // Due operations are sent together, up to 1,400 bytes a request. Runs of writes or reads that
  // expect OK at consecutive addresses become one incrementing command.
  bit arp_done;

  task automatic eth_batch(int first, output int next);
    typedef byte unsigned bytes_t [$];
    bytes_t request, reply;
    int     group_first [$];
    int     group_count [$];
    logic [31:0] data [$];
    int     at, size, reply_size, index;
    bit     ok;

    // group due operations, keeping request and reply within 1,400 bytes
    size = 4;
    reply_size = 4;
    at = first;
    while (at < ops.size() && ops[at].sample <= sample_at($time)) begin
      int count;
      bit read, merge;
      read = ops[at].kind == OP_READ;
      count = 1;
      merge = ops[at].status == sar_pkg::RB_OK && ops[at].kind inside {OP_READ, OP_WRITE};
      while (merge && count < 255 && at + count < ops.size() && ops[at + count].sample <= sample_at($time)
             && ops[at + count].kind == ops[at].kind && ops[at + count].status == sar_pkg::RB_OK
             && ops[at + count].addr == ops[at].addr + 24'(4 * count)
             && size + 8 + 4 * (count + 1) <= 1400 && reply_size + 8 + 4 * (count + 1) <= 1400)
        count++;
      if (size + 8 + (read ? 0 : 4 * count) > 1400 || reply_size + 8 + (read ? 4 * count : 0) > 1400) break;
      size += 8 + (read ? 0 : 4 * count);
      reply_size += 8 + (read ? 4 * count : 0);
      group_first.push_back(at);
      group_count.push_back(count);
      at += count;
    end
    next = at;
    if (group_first.size() == 0) begin
      next = first;
      return;
    end

    // commands, with CONTROL values worked out in order
    foreach (group_first[g]) begin
      bus_op_t op;
      op = ops[group_first[g]];
      request.push_back(op.kind == OP_READ ? (group_count[g] > 1 ? 8'd3 : 8'd1) : (group_count[g] > 1 ? 8'd4 : 8'd2));
      request.push_back(8'(group_count[g]));
      request.push_back(8'd0);
      request.push_back(8'd0);
      for (int b = 3; b >= 0; b--) request.push_back(8'({8'd0, op.addr} >> (8 * b)));
      for (int w = 0; w < group_count[g]; w++) begin
        logic [31:0] value;
        value = op_data(ops[group_first[g] + w]);
        issued(ops[group_first[g] + w], value);
        data.push_back(value);
        if (op.kind != OP_READ)
          for (int b = 3; b >= 0; b--) request.push_back(value[8*b +: 8]);
      end
    end

    u_phy.exchange(request, bus_timeout_ps, reply, ok);
    if (!ok) begin
      for (int i = first; i < next; i++) ops_done++;
      return;
    end

    // replies, one per command
    at = 0;
    index = 0;
    foreach (group_first[g]) begin
      bus_op_t op;
      logic [2:0] status;
      int done;
      op = ops[group_first[g]];
      if (at + 8 > reply.size()) begin
        fail($sformatf("reply to events.txt line %0d is cut short", op.line));
        for (int w = 0; w < group_count[g]; w++) ops_done++;
        continue;
      end
      if (reply[at] != request[index] || reply[at + 1] != request[index + 1]
          || reply[at + 4] != request[index + 4] || reply[at + 5] != request[index + 5]
          || reply[at + 6] != request[index + 6] || reply[at + 7] != request[index + 7])
        fail($sformatf("reply to events.txt line %0d does not copy op, count and address", op.line));
      status = reply[at + 2][2:0];
      done = int'(reply[at + 3]);
      if (reply[at + 2] > 8'(sar_pkg::RB_RANGE)) fail($sformatf("reply to events.txt line %0d has status %0d", op.line, reply[at + 2]));
      if (done > group_count[g] || (status == sar_pkg::RB_OK && done != group_count[g]))
        fail($sformatf("reply to events.txt line %0d reports %0d of %0d words done with status %0d",
                       op.line, done, group_count[g], status));
      index += 8 + (op.kind == OP_READ ? 0 : 4 * group_count[g]);
      at += 8;
      for (int w = 0; w < group_count[g]; w++) begin
        logic [31:0] rdata;
        rdata = '0;
        if (op.kind == OP_READ) begin
          if (at + 4 <= reply.size()) rdata = {reply[at], reply[at + 1], reply[at + 2], reply[at + 3]};
          at += 4;
        end
        if (w < done) completed(ops[group_first[g] + w], data[0], sar_pkg::RB_OK, rdata);
        else if (w == done) completed(ops[group_first[g] + w], data[0], status, rdata);
        else begin
          fail($sformatf("events.txt line %0d was not executed after a failure in its command",
                         ops[group_first[g] + w].line));
          ops_done++;
        end
        void'(data.pop_front());
      end
    end
    if (at != reply.size())
      fail($sformatf("reply holds %0d bytes, %0d expected", reply.size(), at));
  endtask

  `include "host_jobs.svh"

  // BUS SEQUENCER
  // Each operation waits for its sample and for the previous one to complete.
  initial begin
    int at, next;
    aux_drive = '0;
    control = '0;
    wait (scene_loaded);
    aux_port = bus_path == "aux";
    foreach (events[i]) if (events[i].kind == EV_RESET) aux_port = 1'b1;
    if (aux_port) force dut.aux_req = aux_drive;
    plan_bus();
    at = 0;
    while (at < ops.size()) begin
      idle_work(edge_time(ops[at].sample));
      wait_until(edge_time(ops[at].sample));
      if (bus_path == "aux") begin
        aux_access(ops[at]);
        at++;
      end else begin
        if (!arp_done) begin
          longint deadline;
          deadline = longint'($time) + bus_timeout_ps;
          while (!arp_done && longint'($time) < deadline) begin
            u_phy.arp_resolve(20_000_000, arp_done);
          end
          if (!arp_done) begin
            fail("no ARP reply from the image");
            break;
          end
          note("ARP reply received");
        end
        eth_batch(at, next);
        at = next;
      end
    end
    idle_work(-1);
    if (bus_path == "eth" && arp_done) rx_counts_check("at the end");
    bus_finished = 1'b1;
  end

  `include "tb_resets.svh"
  `include "tb_eye.svh"
  `include "tb_rx_counts.svh"
  `include "tb_kick.svh"

  // END OF SCENE
  // The scene stops at its end sample, or once every expected record has arrived, every event
  // has run and nothing more has come for linger_us.
  initial begin
    longint last_event, quiet_since;
    int     seen;
    wait (scene_loaded);
    last_event = 0;
    foreach (events[i])
      if (events[i].kind != EV_END && events[i].sample + events[i].duration > last_event)
        last_event = events[i].sample + events[i].duration;
    quiet_since = -1;
    seen = -1;
    while (end_sample < 0 || longint'($time) < edge_time(end_sample)
           || (!bus_finished && longint'($time) < edge_time(end_sample) + host_grace_ps)) begin
      #1_000_000;
      if (stop_on_error && errors > 0 && !host_busy && fault_queue.size() == 0 && !ring_pending && !counts_pending)
        break;
      if (longint'($time) % 500_000_000 == 0)
        $display("[%0t ps] sample %0d, %0d records checked, %0d bus operations done", $time,
                 sample_at($time), u_rec.received, ops_done);
      if (end_sample < 0) break;
      if (u_rec.received != seen) begin
        seen = u_rec.received;
        quiet_since = $time;
      end
      if (quiet_since < edge_time(last_event)) quiet_since = edge_time(last_event);
      if (u_rec.next_expected >= expected.size() && bus_finished && sample_at($time) > last_event
          && longint'($time) - quiet_since >= linger_ps)
        break;
    end
    finish_scene();
  end

  function automatic void finish_scene();
    u_rec.final_check();
    resets_final_check();
    recovery_report();
    eye_report();
    host_final_check();
    rx_report();
    kick_final_check();
    if (ops_done < ops.size())
      fail($sformatf("%0d of %0d bus operations did not run", ops.size() - ops_done, ops.size()));
    $display("[%0t ps] stopped at sample %0d: %0d records checked, %0d matched, %0d aborted, %0d cut, %0d bus operations",
             $time, sample_at($time), u_rec.received, u_rec.matched, u_rec.aborted, u_rec.cut, ops_done);
    if (errors == 0) begin
      $display("RESULT PASS records %0d/%0d", u_rec.matched, expected.size());
      $finish;
    end else begin
      // $finish rather than $fatal, so that coverage and traces are written for a failing scene too
      $display("RESULT FAIL errors %0d records %0d/%0d first: %s", errors, u_rec.matched, expected.size(), first_error);
      $finish;
    end
  endfunction

`include "host_script.svh"
endmodule
