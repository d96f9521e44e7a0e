// Unit testbench of eth_top with an RGMII PHY model and a register bus slave.
`timescale 1ps / 1ps

module tb_eth;
  import sar_pkg::*;

  localparam int CLK_HALF      = 4000;          // eth_clk 125 MHz
  localparam int PHY_RESET     = 1250;          // cycles, SIMULATION build
  localparam int SYNC_TIMEOUT  = 400_000;       // cycles

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        eth_rxc = 1'b0;
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd = '0;
  wire         eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  wire  [3:0]  eth_txd;
  wire         eth_mdio;
  logic [47:0] mac_addr = 48'h02005A520001;
  logic [31:0] ip_addr = 32'hC0A80164;
  logic [15:0] udp_port = 16'h5A52;
  rb_req_t     rb_req;
  rb_rsp_t     rb_rsp;
  logic        link_active;
  logic        ql_tx_want = 1'b0, ql_tx_en = 1'b0, ql_tx_busy = 1'b0;
  logic [7:0]  ql_tx_data = '0;
  logic        ql_tx_go;

  eth_top dut (
    .clk, .rst, .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .eth_mdc, .eth_mdio, .eth_rst_n, .mac_addr, .ip_addr, .udp_port, .rb_req, .rb_rsp, .link_active,
    .frame_count(), .ql_tx_want, .ql_tx_go, .ql_tx_en, .ql_tx_data, .ql_tx_busy
  );

  always #(CLK_HALF) clk = ~clk;

  // RESULTS
  int    passed = 0;
  int    failed = 0;
  string mutate = "";

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endfunction

  function automatic logic [7:0] hex_byte(input string text, input int index);
    string pair;
    pair = text.substr(2 * index, 2 * index + 1);
    return 8'(pair.atohex());
  endfunction

  // EXPECTED DATA
  string       arp_expect[$];
  string       udp_expect[$];
  string       bus_expect[$];
  string       ql_expect[$];
  int          arp_seen = 0;
  int          udp_seen = 0;
  int          ql_seen = 0;
  int          bus_seen = 0;

  task automatic load_lines(input string path, inout string lines[$]);
    int    fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0) lines.push_back(line);
    end
    $fclose(fd);
  endtask

  // RGMII RECEIVE PHY
  // Data changes a quarter period before each rxc edge, as a PHY with the
  // receive clock delay presents it.
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } phy_byte_t;

  phy_byte_t rx_queue[$];
  int        rx_quarter = 2000;

  initial begin
    phy_byte_t b;
    forever begin
      b = rx_queue.size() != 0 ? rx_queue.pop_front() : '0;
      eth_rxd    = b.data[3:0];
      eth_rx_ctl = b.dv;
      #(rx_quarter) eth_rxc = 1'b1;
      #(rx_quarter);
      eth_rxd    = b.data[7:4];
      eth_rx_ctl = b.dv ^ b.er;
      #(rx_quarter) eth_rxc = 1'b0;
      #(rx_quarter);
    end
  end

  task automatic queue_bytes(input string text, input bit add_preamble, input int error_at, input int gap);
    if (add_preamble) begin
      for (int k = 0; k < 7; k++) rx_queue.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55});
      rx_queue.push_back('{dv: 1'b1, er: 1'b0, data: 8'hD5});
    end
    for (int k = 0; k < text.len() / 2; k++)
      rx_queue.push_back('{dv: 1'b1, er: k == error_at, data: hex_byte(text, k)});
    for (int k = 0; k < gap; k++) rx_queue.push_back('0);
  endtask

  task automatic drain_queue();
    while (rx_queue.size() != 0) #(4 * rx_quarter);
  endtask

  // RGMII TRANSMIT PHY
  // Sampled 2 ns after each txc edge, where the PHY's own clock delay puts it.
  logic [3:0] tx_low;
  logic       tx_ctl_low;
  logic [7:0] tx_bytes[$];
  bit         tx_in_frame = 0;
  int         tx_idle = 1000;

  always @(posedge eth_txc) begin
    #2000;
    tx_low     = eth_txd;
    tx_ctl_low = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    logic [7:0] b;
    logic       en, er;
    #2000;
    b  = {eth_txd, tx_low};
    en = tx_ctl_low;
    er = tx_ctl_low ^ eth_tx_ctl;
    if (er) check(0, "transmit error signalled");
    if (en) begin
      if (!tx_in_frame) begin
        check(tx_idle >= 12, $sformatf("inter-frame gap of %0d bytes", tx_idle));
        tx_bytes.delete();
      end
      tx_in_frame = 1;
      tx_bytes.push_back(b);
    end else begin
      if (tx_in_frame) take_frame();
      tx_in_frame = 0;
      tx_idle++;
    end
    if (en) tx_idle = 0;
  end

  task automatic take_frame();
    string expect_text, kind;
    int    length, first_bad;
    bit    preamble_ok;

    preamble_ok = tx_bytes.size() >= 8;
    for (int k = 0; k < 8 && k < tx_bytes.size(); k++)
      if (tx_bytes[k] != (k == 7 ? 8'hD5 : 8'h55)) preamble_ok = 0;
    check(preamble_ok, "preamble and SFD");
    if (!preamble_ok || tx_bytes.size() < 22) return;

    length = tx_bytes.size() - 8;
    if ({tx_bytes[20], tx_bytes[21]} == 16'h0806) begin
      kind = "ARP";
      if (arp_seen >= arp_expect.size()) begin
        check(0, "unexpected ARP reply");
        return;
      end
      expect_text = arp_expect[arp_seen++];
    end else if (tx_bytes.size() >= 46 && {tx_bytes[44], tx_bytes[45]} == 16'h514C) begin
      kind = "datagram";
      if (ql_seen >= ql_expect.size()) begin
        check(0, "unexpected datagram");
        return;
      end
      expect_text = ql_expect[ql_seen++];
    end else begin
      kind = "UDP";
      if (udp_seen >= udp_expect.size()) begin
        check(0, "unexpected UDP frame");
        return;
      end
      expect_text = udp_expect[udp_seen++];
    end

    first_bad = -1;
    for (int k = 0; k < length && first_bad < 0; k++)
      if (k >= expect_text.len() / 2 || tx_bytes[8 + k] != hex_byte(expect_text, k)) first_bad = k;
    if (first_bad < 0 && length != expect_text.len() / 2) first_bad = length;
    check(first_bad < 0, $sformatf("%s reply %0d differs from byte %0d (%0d bytes, expected %0d)",
                                   kind, kind == "ARP" ? arp_seen : kind == "UDP" ? udp_seen : ql_seen, first_bad,
                                   length, expect_text.len() / 2));
  endtask

  // FILTER VERDICTS
  // Each frame gets one verdict. A frame to be dropped names the filter flag
  // that must refuse it, and every other frame must be accepted.
  string expect_drop = "-";
  int    verdicts = 0;

  always @(posedge clk)
    if (dut.u_parse.frame_done) begin
      bit accepted, flagged;
      accepted = dut.u_parse.arp_ok || dut.u_parse.ip_ok;
      case (expect_drop)
        "fcs":     flagged = !dut.u_parse.crc_ok;
        "ipsum":   flagged = !dut.u_parse.csum_ok;
        "ip":      flagged = dut.u_parse.ip_bad;
        "udp":     flagged = dut.u_parse.udp_bad;
        "mac":     flagged = !dut.u_parse.dst_unicast;
        "request": flagged = dut.u_parse.req_bad || dut.u_parse.req_state != 2'd0 || !dut.u_parse.reply_ok;
        "runt":    flagged = !dut.u_parse.long_enough;
        "long":    flagged = dut.u_parse.too_long;
        "error":   flagged = dut.u_parse.err_seen;
        "short":   flagged = !dut.u_parse.ip_complete;
        "type":    flagged = !dut.u_parse.is_ip && !dut.u_parse.is_arp;
        "arp":     flagged = dut.u_parse.arp_bad;
        "space":   flagged = !dut.u_parse.space_ok;
        default:   flagged = 1'b0;
      endcase
      if (expect_drop == "-") check(accepted, $sformatf("frame %0d refused", verdicts));
      else check(!accepted && flagged, $sformatf("frame %0d not refused for %s", verdicts, expect_drop));
      verdicts++;
    end

  // REGISTER BUS SLAVE
  // Status by address bits 23:20 (1 BUSY, 3 NOT_READY, 5 DECODE), data from a
  // memory that starts from a hash of the address. Acks come after 0 to 3
  // wait cycles from an LFSR, or never while hold is set.
  logic [31:0] memory[int unsigned];
  bit          hold = 0;
  bit          busy = 0;
  bit          after_ack = 0;
  int          wait_cycles = 0;
  logic [15:0] lfsr = 16'hACE1;
  rb_req_t     open_access;
  rb_req_t     bus_req;                         // the DUT request as the slave sees it
  bit          drop_glitch = 0;
  bit          raise_glitch = 0;
  bit          addr_glitch = 0;

  always_comb begin
    bus_req         = rb_req;
    bus_req.req     = (rb_req.req && !drop_glitch) || raise_glitch;
    bus_req.addr[2] = rb_req.addr[2] ^ addr_glitch;
  end

  function automatic logic [2:0] region_status(input logic [23:0] address);
    case (address[23:20])
      4'd1:    return RB_BUSY;
      4'd3:    return RB_NOT_READY;
      4'd5:    return RB_DECODE;
      default: return RB_OK;
    endcase
  endfunction

  function automatic logic [31:0] read_memory(input logic [23:0] address);
    if (memory.exists(int'(address))) return memory[int'(address)];
    return {8'd0, address} * 32'h9E3779B1 + 32'h12345678;
  endfunction

  initial rb_rsp = '0;

  always @(posedge clk) begin
    string seen;
    rb_rsp.ack <= 1'b0;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (after_ack) check(!bus_req.req, "request raised again on the cycle after an ack");
    after_ack <= rb_rsp.ack;

    if (rst) begin
      busy <= 0;
    end else if (busy) begin
      check(bus_req.req, "request dropped before its ack");
      check(bus_req.we == open_access.we && bus_req.addr == open_access.addr &&
            (!bus_req.we || bus_req.wdata == open_access.wdata), "request changed while open");
      if (wait_cycles != 0) begin
        wait_cycles <= wait_cycles - 1;
      end else if (!hold) begin
        busy          <= 0;
        rb_rsp.ack    <= 1'b1;
        rb_rsp.status <= region_status(open_access.addr);
        rb_rsp.rdata  <= 32'hDEADBEEF;
        if (region_status(open_access.addr) == RB_OK) begin
          if (open_access.we) memory[int'(open_access.addr)] = open_access.wdata;
          else                rb_rsp.rdata <= read_memory(open_access.addr);
        end
      end
    end else if (bus_req.req && !rb_rsp.ack && !after_ack) begin
      busy        <= 1;
      open_access <= bus_req;
      wait_cycles <= int'(lfsr[1:0]);
      seen = bus_req.we ? $sformatf("W %06x %08x", bus_req.addr, bus_req.wdata)
                       : $sformatf("R %06x", bus_req.addr);
      if (bus_seen >= bus_expect.size()) check(0, {"unexpected bus access ", seen});
      else begin
        check(seen == bus_expect[bus_seen], $sformatf("bus access %0d is %s, expected %s",
                                                      bus_seen, seen, bus_expect[bus_seen]));
        bus_seen++;
      end
    end
  end

  // QUICK-LOOK SENDER
  // Sends each queued datagram as the sender's ports give it: want until go,
  // the first byte on the cycle after go, busy until the twelfth cycle after
  // the last FCS byte. +mutate=ql_nogo starts without waiting for go.
  string ql_queue[$];
  string ql_frame;
  int    ql_pos = -1;
  int    ql_gap = 0;

  always @(posedge clk) begin
    if (ql_pos < 0 && ql_gap == 0 && ql_queue.size() != 0 && !ql_tx_want) ql_tx_want <= 1'b1;
    if (ql_tx_want && (ql_tx_go || (mutate == "ql_nogo" && !ql_tx_busy))) begin
      ql_tx_want <= 1'b0;
      ql_tx_busy <= 1'b1;
      ql_frame   = {"55555555555555d5", ql_queue.pop_front()};
      ql_pos     = 0;
    end else if (ql_pos >= 0) begin
      ql_tx_en   <= 1'b1;
      ql_tx_data <= hex_byte(ql_frame, ql_pos);
      ql_pos++;
      if (ql_pos == ql_frame.len() / 2) begin
        ql_pos = -1;
        ql_gap = 13;
      end
    end else begin
      ql_tx_en   <= 1'b0;
      ql_tx_data <= '0;
      if (ql_gap != 0) begin
        ql_gap--;
        if (ql_gap == 0) ql_tx_busy <= 1'b0;
      end
    end
  end

  // TRANSMIT SHARE
  // A datagram starts only while the framer is idle with nothing waiting, and
  // a waiting reply or ARP reply sees at most one datagram start before its
  // own. Both waits must occur at least once.
  int reply_waits = 0, datagram_waits = 0, starts_seen = 0;
  int starts_allowed;
  bit framer_waiting = 0, was_waiting = 0;

  initial starts_allowed = $test$plusargs("mutate=ql_wait") ? 0 : 1;

  always @(posedge clk)
    if (!rst) begin
      framer_waiting = dut.u_frame.state == 3'd0 && !dut.u_frame.idle;
      if (ql_tx_go) check(!framer_waiting, "datagram started while a reply waits");
      if (ql_tx_want && !dut.u_frame.idle) datagram_waits++;
      if (framer_waiting && !was_waiting) begin
        starts_seen = int'(ql_tx_busy || ql_tx_go);
        reply_waits += starts_seen;
      end else if (framer_waiting && ql_tx_go) begin
        starts_seen++;
      end
      if (was_waiting && !framer_waiting)
        check(starts_seen <= starts_allowed, $sformatf("a reply waited for %0d datagrams", starts_seen));
      was_waiting = framer_waiting;
    end

  // PHY RESET AND MANAGEMENT
  initial begin
    int cycles;
    int expected;
    expected = $test$plusargs("mutate=phy_reset") ? PHY_RESET - 1 : PHY_RESET;
    wait (rst == 1'b0);
    cycles = 0;
    while (eth_rst_n !== 1'b1 && cycles < 10 * PHY_RESET) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles == expected, $sformatf("PHY reset released after %0d cycles", cycles));
    check(eth_mdc === $test$plusargs("mutate=mdc"), "MDC held low");
  end

  // STIMULUS
  initial begin
    string dir, line, command, text;
    int    fd, gap, index, n_arp, n_udp, n_bus, waited, value, verdicts_before;
    string drop;
    logic [47:0] new_mac;
    logic [31:0] new_ip;
    logic [15:0] new_port;

    if (!$value$plusargs("vectors=%s", dir)) dir = ".";
    if (!$value$plusargs("quarter=%d", rx_quarter)) rx_quarter = 2000;
    void'($value$plusargs("mutate=%s", mutate));
    load_lines({dir, "/arp.hex"}, arp_expect);
    load_lines({dir, "/udp.hex"}, udp_expect);
    load_lines({dir, "/bus.txt"}, bus_expect);
    load_lines({dir, "/ql.hex"}, ql_expect);

    // Bad inputs that each check must catch.
    if (mutate == "reply_byte") udp_expect[0] = {udp_expect[0].substr(0, 59), "ff",
                                                 udp_expect[0].substr(62, udp_expect[0].len() - 1)};
    if (mutate == "arp_byte")   arp_expect[0] = {arp_expect[0].substr(0, 59), "ff",
                                                 arp_expect[0].substr(62, arp_expect[0].len() - 1)};
    if (mutate == "ql_byte")    ql_expect[0] = {ql_expect[0].substr(0, 99), "00",
                                                ql_expect[0].substr(102, ql_expect[0].len() - 1)};
    if (mutate == "extra_frame") void'(udp_expect.pop_back());
    if (mutate == "extra_arp")   void'(arp_expect.pop_back());
    if (mutate == "bus_data")    bus_expect[2] = "W 000044 cafef00e";
    if (mutate == "extra_expect") begin
      arp_expect.push_back(arp_expect[0]);
      udp_expect.push_back(udp_expect[0]);
      bus_expect.push_back(bus_expect[0]);
    end

    repeat (20) @(posedge clk);
    rst <= 1'b0;
    wait (eth_rst_n === 1'b1);
    repeat (100) @(posedge clk);

    fd = $fopen({dir, "/stim.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus");
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      void'($sscanf(line, "%s", command));
      case (command)
        "frame", "frame_er": begin
          index = -1;
          if (command == "frame") void'($sscanf(line, "%s %d %s %s", command, gap, drop, text));
          else void'($sscanf(line, "%s %d %s %d %s", command, gap, drop, index, text));
          verdicts_before = verdicts;
          expect_drop = drop;
          queue_bytes(text, 1, index, gap);
          drain_queue();
          check(verdicts == verdicts_before + ($test$plusargs("mutate=verdicts") ? 2 : 1),
                $sformatf("%0d verdicts for one frame", verdicts - verdicts_before));
        end
        "raw": begin
          void'($sscanf(line, "%s %d %s", command, gap, text));
          verdicts_before = verdicts;
          expect_drop     = "-";
          queue_bytes(text, 0, -1, gap);
          drain_queue();
          check(verdicts == verdicts_before, "verdict on a frame without a preamble");
        end
        "idle": begin
          void'($sscanf(line, "%s %d", command, gap));
          queue_bytes("", 0, -1, gap);
          drain_queue();
        end
        "sync": begin
          void'($sscanf(line, "%s %d %d %d", command, n_arp, n_udp, n_bus));
          waited = 0;
          while ((arp_seen < n_arp || udp_seen < n_udp || bus_seen < n_bus) && waited < SYNC_TIMEOUT) begin
            @(posedge clk);
            waited++;
          end
          check(waited < SYNC_TIMEOUT, $sformatf("timed out waiting for %0d ARP, %0d UDP, %0d bus (seen %0d, %0d, %0d)",
                                                 n_arp, n_udp, n_bus, arp_seen, udp_seen, bus_seen));
          repeat (2000) @(posedge clk);
        end
        "link": begin
          void'($sscanf(line, "%s %d", command, value));
          check(link_active == value[0], $sformatf("link_active is %0b, expected %0d", link_active, value));
        end
        "hold": begin
          void'($sscanf(line, "%s %d", command, value));
          hold = mutate == "timeout" ? 1'b1 : value[0];
        end
        "datagram": begin
          void'($sscanf(line, "%s %s %s", command, drop, text));
          if (drop == "reply") begin
            waited = 0;
            while (dut.u_frame.state == 3'd0 && waited < SYNC_TIMEOUT) begin
              @(posedge clk);
              waited++;
            end
            check(waited < SYNC_TIMEOUT, "timed out waiting for a reply frame");
          end
          ql_queue.push_back(text);
        end
        "ql_sync": begin
          void'($sscanf(line, "%s %d", command, n_udp));
          waited = 0;
          while (ql_seen < n_udp && waited < SYNC_TIMEOUT) begin
            @(posedge clk);
            waited++;
          end
          check(waited < SYNC_TIMEOUT, $sformatf("timed out waiting for %0d datagrams (seen %0d)", n_udp, ql_seen));
        end
        "station": begin
          void'($sscanf(line, "%s %h %h %h", command, new_mac, new_ip, new_port));
          @(posedge clk);
          mac_addr <= new_mac;
          ip_addr  <= new_ip;
          udp_port <= new_port;
        end
        "end": ;
        default: check(0, {"unknown stimulus line: ", line});
      endcase
    end
    $fclose(fd);

    repeat (5000) @(posedge clk);
    check(arp_seen == arp_expect.size(), $sformatf("%0d of %0d ARP replies", arp_seen, arp_expect.size()));
    check(udp_seen == udp_expect.size(), $sformatf("%0d of %0d UDP replies", udp_seen, udp_expect.size()));
    check(bus_seen == bus_expect.size(), $sformatf("%0d of %0d bus accesses", bus_seen, bus_expect.size()));
    check(ql_seen == ql_expect.size(), $sformatf("%0d of %0d datagrams", ql_seen, ql_expect.size()));
    check(reply_waits != 0 || ql_expect.size() == 0, "no reply waited for a datagram");
    check(datagram_waits != 0 || ql_expect.size() == 0, "no datagram waited for a reply");
    $display("eth_top: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 60_000;
    #(limit_us * 64'd1_000_000);
    check(0, "simulation time limit");
    $display("eth_top: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // PROTOCOL FAULT INJECTION
  initial
    if ($test$plusargs("mutate=bus_drop")) begin
      wait (busy);
      @(negedge clk);
      drop_glitch = 1;
      @(negedge clk);
      drop_glitch = 0;
    end

  initial
    if ($test$plusargs("mutate=bus_change")) begin
      wait (busy);
      @(negedge clk);
      addr_glitch = 1;
      @(negedge clk);
      addr_glitch = 0;
    end

  initial
    if ($test$plusargs("mutate=bus_raise")) begin
      wait (rb_rsp.ack);
      @(negedge clk);
      @(negedge clk);
      raise_glitch = 1;
      @(negedge clk);
      raise_glitch = 0;
    end

  initial
    if ($test$plusargs("mutate=tx_error")) begin
      wait (tx_in_frame);
      @(negedge eth_txc);
      force eth_tx_ctl = 1'b0;
      #(CLK_HALF);
      release eth_tx_ctl;
    end

  initial
    if ($test$plusargs("mutate=tx_gap")) begin
      wait (tx_in_frame);
      wait (!tx_in_frame);
      repeat (4) @(negedge clk);
      force dut.tx_en = 1'b1;
      @(negedge clk);
      release dut.tx_en;
    end

  initial
    if ($test$plusargs("mutate=tx_format")) begin
      wait (eth_rst_n === 1'b1);
      repeat (50) @(negedge clk);
      force dut.tx_en = 1'b1;
      repeat (3) @(negedge clk);
      release dut.tx_en;
    end
endmodule
