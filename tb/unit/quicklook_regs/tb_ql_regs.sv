// Testbench of ql_regs on unrelated eth_clk and proc_clk, with the register outcomes of the quick-look model.
`timescale 1ps/1ps
module tb_ql_regs;
  import sar_pkg::*;

  // REGISTER MAP
  localparam logic [23:0] A_CONTROL      = 24'h300000;
  localparam logic [23:0] A_MULTILOOK    = 24'h300004;
  localparam logic [23:0] A_SCALE        = 24'h300008;
  localparam logic [23:0] A_STATUS       = 24'h30000C;
  localparam logic [23:0] A_MAC_HI       = 24'h300010;
  localparam logic [23:0] A_MAC_LO       = 24'h300014;
  localparam logic [23:0] A_IP           = 24'h300018;
  localparam logic [23:0] A_PORT         = 24'h30001C;
  localparam logic [23:0] A_GROUPS       = 24'h300020;
  localparam logic [23:0] A_DATAGRAMS    = 24'h300024;
  localparam logic [23:0] A_TAKEN        = 24'h300100;
  localparam logic [23:0] A_SKIPPED      = 24'h300104;
  localparam logic [23:0] A_DROPPED      = 24'h300108;
  localparam logic [23:0] A_SPECTRUM     = 24'h308000;
  localparam logic [23:0] A_SPECTRUM_END = 24'h30C000;
  localparam int          POINTS         = 4096;
  localparam logic [23:0] READABLE [13]  = '{A_CONTROL, A_MULTILOOK, A_SCALE, A_STATUS, A_MAC_HI, A_MAC_LO, A_IP,
                                             A_PORT, A_GROUPS, A_DATAGRAMS, A_TAKEN, A_SKIPPED, A_DROPPED};

  // The proc_clk outputs as one word: enable, bins_log2, looks, out_shift, scale_shift
  localparam logic [22:0] RESET_WORD = {1'b0, 2'd0, 8'd1, 6'd14, 6'd32};

  // BOUNDS
  localparam longint ETH_PS      = 8000;     // 125 MHz
  localparam int     ETH_ANSWER  = 4;        // cycles to answer an eth_clk register
  localparam int     PROC_ANSWER = 64;       // cycles to answer a counter
  localparam int     NOT_READY   = 16;       // cycles of NOT_READY after the processing reset
  localparam int     SYNC        = 4;        // a level through two flops, with a cycle of margin
  localparam int     REACH       = 64;       // a settings write to the proc_clk outputs
  localparam int     LIVE_WRITE  = 80;       // QL_CONTROL clear to spectrum writes accepted
  localparam int     LIVE_IDLE   = 8;        // processing idle to spectrum writes accepted
  localparam int     TIMEOUT     = 2000;
  localparam int     SHOWN       = 8;        // failures printed per check
  localparam longint NEVER       = 64'sh3FFF_FFFF_FFFF_FFFF;

  string plant = "";
  string phase = "start";

  // CLOCKS
  // proc_clk drifts by up to 0.3 ns a cycle around its nominal period and carries edge jitter, so
  // that its phase against eth_clk moves through every value.
  localparam int DRIFT  = 150;
  localparam int JITTER = 20;

  logic eth_clk = 1'b0, proc_clk = 1'b0;
  int   proc_half = 5556;
  int   drift = 0, drift_step = 1;

  always #(ETH_PS / 2) eth_clk = !eth_clk;

  initial begin
    void'($value$plusargs("proc_half=%d", proc_half));
    left_before = 4 * 2 * longint'(proc_half + DRIFT + JITTER) + 2 * ETH_PS;
    forever begin
      #(proc_half + drift + int'($urandom_range(2 * JITTER)) - JITTER);
      proc_clk = !proc_clk;
      drift += drift_step;
      if (drift == DRIFT || drift == -DRIFT) drift_step = -drift_step;
    end
  end

  // DUT
  logic        eth_rst = 1'b1, proc_rst = 1'b1;
  rb_req_t     rb_req = '0;
  rb_rsp_t     rb_rsp;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [31:0] groups_sent = '0, datagrams_sent = '0;
  logic        sender_busy = 1'b0;
  logic        enable;
  logic [7:0]  looks;
  logic [1:0]  bins_log2;
  logic [5:0]  scale_shift, out_shift;
  logic        settings_changed;
  logic        idle = 1'b1, line_taken = 1'b0, line_skipped = 1'b0, group_dropped = 1'b0;
  logic [11:0] spec_addr = '0;
  logic [15:0] spec_re, spec_im;

  ql_regs dut (.*);

  // TALLIES
  // A failure is counted against its check and the phase it happened in, so that the runner can
  // tell a listed miss.
  int passed [string];
  int failed [string];
  int by_case [string];
  int corners [string];

  function automatic void pass(string check);
    passed[check] = passed.exists(check) ? passed[check] + 1 : 1;
  endfunction

  function automatic void fail(string check, string detail);
    string key = {check, " ", phase};
    failed[check] = failed.exists(check) ? failed[check] + 1 : 1;
    by_case[key]  = by_case.exists(key) ? by_case[key] + 1 : 1;
    if (failed[check] <= SHOWN) $display("%s: %s, %0t: %s", check, phase, $time, detail);
  endfunction

  `define CHECK(name, ok, detail) begin if (ok) pass(name); else fail(name, detail); end

  function automatic void corner(string name);
    corners[name] = corners.exists(name) ? corners[name] + 1 : 1;
  endfunction

  // REGISTERS AS THE HOST LEFT THEM
  logic [31:0] sh_control, sh_multilook, sh_scale, sh_mac_hi, sh_mac_lo, sh_ip, sh_port;

  task automatic shadow_reset();
    sh_control   = 32'h0;
    sh_multilook = 32'h1;
    sh_scale     = 32'h0E20;
    sh_mac_hi    = 32'h0;
    sh_mac_lo    = 32'h0;
    sh_ip        = 32'h0;
    sh_port      = 32'h514C;
  endtask

  function automatic logic [22:0] settings_word();
    return {sh_control[0], sh_multilook[9:8], sh_multilook[7:0], sh_scale[13:8], sh_scale[5:0]};
  endfunction

  function automatic logic [2:0] write_status(logic [23:0] address, logic [31:0] data);
    if (address == A_MULTILOOK)
      return (data[7:0] != 0 && (int'(data[7:0]) << data[9:8]) <= 31) ? RB_OK : RB_RANGE;
    if (address == A_SCALE) return data[13:8] <= 6'd35 ? RB_OK : RB_RANGE;
    return RB_OK;
  endfunction

  function automatic logic [31:0] shadow_of(logic [23:0] address);
    case (address)
      A_CONTROL:   return sh_control;
      A_MULTILOOK: return sh_multilook;
      A_SCALE:     return sh_scale;
      A_MAC_HI:    return sh_mac_hi;
      A_MAC_LO:    return sh_mac_lo;
      A_IP:        return sh_ip;
      A_PORT:      return sh_port;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] masked(logic [23:0] address, logic [31:0] data);
    case (address)
      A_CONTROL:        return data & 32'h1;
      A_MULTILOOK:      return data & 32'h3FF;
      A_SCALE:          return data & 32'h3F3F;
      A_MAC_HI, A_PORT: return data & 32'hFFFF;
      default:          return data;
    endcase
  endfunction

  task automatic shadow_write(logic [23:0] address, logic [31:0] data);
    case (address)
      A_CONTROL:   sh_control   = masked(address, data);
      A_MULTILOOK: sh_multilook = masked(address, data);
      A_SCALE:     sh_scale     = masked(address, data);
      A_MAC_HI:    sh_mac_hi    = masked(address, data);
      A_MAC_LO:    sh_mac_lo    = data;
      A_IP:        sh_ip        = data;
      A_PORT:      sh_port      = masked(address, data);
      default: ;
    endcase
  endtask

  typedef enum {K_SETTINGS, K_DEST, K_STATUS, K_ETH_COUNT, K_COUNTER, K_SPECTRUM, K_DECODE} kind_t;

  function automatic kind_t classify(bit we, logic [23:0] address);
    if (address[1:0] != 2'd0) return K_DECODE;
    if (address >= A_SPECTRUM && address < A_SPECTRUM_END) return we ? K_SPECTRUM : K_DECODE;
    case (address)
      A_CONTROL, A_MULTILOOK, A_SCALE:  return K_SETTINGS;
      A_MAC_HI, A_MAC_LO, A_IP, A_PORT: return K_DEST;
      A_STATUS:                         return we ? K_DECODE : K_STATUS;
      A_GROUPS, A_DATAGRAMS:            return we ? K_DECODE : K_ETH_COUNT;
      A_TAKEN, A_SKIPPED, A_DROPPED:    return we ? K_DECODE : K_COUNTER;
      default:                          return K_DECODE;
    endcase
  endfunction

  // SETTINGS HISTORY
  // Every word the Ethernet side has held, from the request that wrote it. The proc_clk outputs
  // must step through these words in order, skipping some, and reach the last within REACH cycles
  // of its acknowledge.
  logic [22:0] hist_word [$];
  longint      hist_start [$], hist_ack [$];

  function automatic int hist_before(longint t);
    int last = 0;
    for (int i = 0; i < hist_word.size(); i++) if (hist_ack[i] <= t) last = i;
    return last;
  endfunction

  int reach_ptr = 0;

  function automatic int hist_reach(longint t);
    while (reach_ptr + 1 < hist_word.size() && hist_ack[reach_ptr + 1] <= t) reach_ptr++;
    return reach_ptr;
  endfunction

  // BUSY RULE STATE
  bit     accepted_state = 1'b0;       // accepted since the last QL_CONTROL write
  longint ctrl_ack_t = 0;
  longint accept_wait_most = 0;
  longint clear_pending_t = -1;
  bit     planted_busy = 1'b0;

  // CHANGING WRITES
  // Each write that changes QL_MULTILOOK or QL_SCALE must raise settings_changed once, from its
  // request to REACH cycles after its acknowledge, and several may share one pulse. A pulse covers
  // every pending change acknowledged before the word it comes with can have left, and may cover
  // the later ones (maybe).
  longint change_start [$], change_ack [$];
  bit     change_maybe [$];

  function automatic void changes_drop(longint t);
    while (change_start.size() > 0 && change_start[0] <= t) begin
      void'(change_start.pop_front());
      void'(change_ack.pop_front());
      void'(change_maybe.pop_front());
    end
  endfunction

  // RESETS
  longint proc_assert_t = 0, proc_release_t = 0, eth_release_t = 0;
  bit     clear_through_reset = 1'b0;      // proc_rst came while QL_CONTROL bit 0 was clear

  task automatic proc_reset_assert();
    clear_pending_t = -1;
    proc_rst      = 1'b1;
    proc_assert_t = $time;
    clear_through_reset = !sh_control[0];
  endtask

  bit releasing = 1'b0;

  task automatic proc_reset_release();
    releasing = 1'b1;
    repeat (2) @(posedge proc_clk);
    #1;
    releasing = 1'b0;
    proc_rst       = 1'b0;
    proc_release_t = $time;
  endtask

  // Every domain is held by the Ethernet reset, as the clock and reset unit does.
  int eth_resets = 0;

  task automatic eth_reset_assert();
    eth_rst = 1'b1;
    eth_resets++;
    proc_reset_assert();
    clear_through_reset = 1'b0;
    shadow_reset();
    hist_word.push_back(RESET_WORD);
    hist_start.push_back($time);
    hist_ack.push_back($time);
    accepted_state = 1'b0;
    changes_drop(NEVER);
  endtask

  task automatic eth_reset_release();
    @(posedge eth_clk);
    #1;
    eth_rst       = 1'b0;
    eth_release_t = $time;
  endtask

  // PROCESSING SIDE
  // Lines are taken on an edge where enable is high, as the decimator takes a header, and the
  // idle flag falls on that edge or one cycle later, the latest the port allows.
  int      take_mode = 0;          // 0 none, 1 at random while enabled, 2 on every enabled edge with no line
  int      take_chance = 100;      // mode 1: one take in this many enabled edges
  int      line_min = 2, line_max = 400;
  bit      pulse_mode = 1'b0;
  bit      idle_in_reset = 1'b1;
  longint  pcycle = 0;
  longint  edge_t [4];             // times of this edge and the three before
  bit      rst_at [4];             // proc_rst as sampled on those edges
  bit      in_flight = 1'b0;
  longint  flight_end = 0, last_take = -10, idle_since_t = 0;
  bit      idle_drop_next = 1'b0;
  int      takes = 0;
  logic [22:0] word_q = RESET_WORD;
  bit      changed_q = 1'b0, pulse_q = 1'b0;
  longint  left_before;            // a word taken on an edge left at least this long before it
  int      hist_index = 0;
  bit      first_pending = 1'b1;
  longint  release_edge_t = 0;
  longint  enable_rises = 0;
  longint  counts [3] = '{0, 0, 0};
  longint  count_peak [3] = '{0, 0, 0};
  longint  last_pulse [3] = '{-10, -10, -10};
  longint  reach_most = -NEVER, reach_least = NEVER;

  // H2 of the BUSY rule: once a spectrum write is accepted, enable may rise in proc_clk only after
  // a later QL_CONTROL write that sets it.
  longint  last_accept_t = -1, last_set_start_t = -2;

  // CHIRP SPECTRUM STORE AS WRITTEN
  logic [31:0] store_now [POINTS], store_old [POINTS];
  longint      store_t [POINTS];
  bit          store_either [POINTS];
  bit          sweeping = 1'b0;
  int          sweep_next = 0;
  bit          sweep_done = 1'b0;
  logic [11:0] addr_q [2];

  function automatic void check_outputs(logic [22:0] word);
    bit     changed, moved, found, pulse;
    longint set_t = edge_t[1];
    int     want;

    // outputs of this cycle were set by the previous edge
    if (rst_at[1]) begin
      `CHECK("crossing", word == RESET_WORD, $sformatf("outputs %h in reset, expected %h", word, RESET_WORD))
      `CHECK("settings", settings_changed === 1'b0, "settings_changed in reset")
      first_pending = 1'b1;
      changed_q     = 1'b0;
      pulse_q       = 1'b0;
      changes_drop(set_t);
      return;
    end
    if (rst_at[2]) begin
      release_edge_t = set_t;
      hist_index     = hist_before(set_t);
    end
    if (first_pending && set_t - release_edge_t > (REACH + 8) * ETH_PS) first_pending = 1'b0;

    changed = word[21:0] != word_q[21:0];
    moved   = word != word_q;

    // coherence: a word the Ethernet side held, no older than the last one shown
    found = 1'b0;
    for (int i = hist_index; i < hist_word.size() && !found; i++)
      if (hist_word[i] == word && hist_start[i] <= set_t) begin
        // the figure is taken only where the word can belong to no later write
        if (moved && i != hist_index && hist_ack[i] != NEVER && hist_ack[i] > release_edge_t
            && (i + 1 == hist_word.size() || hist_start[i + 1] > set_t)) begin
          if (set_t - hist_ack[i] > reach_most)  reach_most  = set_t - hist_ack[i];
          if (set_t - hist_ack[i] < reach_least) reach_least = set_t - hist_ack[i];
        end
        hist_index = i;
        found      = 1'b1;
      end
    if (!found && first_pending && word == RESET_WORD) found = 1'b1;
    `CHECK("crossing", found, $sformatf("outputs %h were never held by the Ethernet side after entry %0d (%h)",
          word, hist_index, hist_word[hist_index]))

    // reach: up to the end of this cycle the outputs show the last word acknowledged REACH cycles
    // before, or a later one
    if (edge_t[0] - release_edge_t >= REACH * ETH_PS) begin
      want = hist_reach(edge_t[0] - REACH * ETH_PS);
      if (hist_index < want) begin
        found = 1'b0;
        for (int i = want; i < hist_word.size() && !found; i++)
          if (hist_word[i] == word && hist_start[i] <= set_t) begin
            hist_index = i;
            found      = 1'b1;
          end
        `CHECK("crossing", found, $sformatf("outputs %h until %0t, entry %0d (%h) acknowledged %0d ps before",
              word, edge_t[0], want, hist_word[want], edge_t[0] - hist_ack[want]))
      end
    end

    // settings_changed: never on the first word after a reset, which takes every change before it,
    // with every visible change, only with a change pending, and for every change in time
    pulse = plant == "pulse" ? pulse_q : settings_changed;
    pulse_q = settings_changed;
    if (first_pending) begin
      `CHECK("settings", pulse === 1'b0, "settings_changed on the first word after the reset")
      changes_drop(set_t);
      if (moved) begin
        first_pending = 1'b0;
        if (changed) corner("first word after a reset changes the settings");
      end
    end else begin
      if (changed)
        `CHECK("settings", pulse === 1'b1, $sformatf("outputs %h after %h with no settings_changed", word, word_q))
      if (pulse === 1'b1) begin
        `CHECK("settings", change_start.size() > 0 && change_start[0] <= set_t,
               "settings_changed with no changing write pending")
        while (change_start.size() > 0 && change_ack[0] <= set_t - left_before) begin
          void'(change_start.pop_front());
          void'(change_ack.pop_front());
          void'(change_maybe.pop_front());
        end
        foreach (change_start[i]) if (change_start[i] <= set_t) change_maybe[i] = 1'b1;
        corner("settings_changed");
        if (!changed) corner("settings_changed for a change undone before proc_clk");
      end else if (pulse !== 1'b0)
        `CHECK("settings", 1'b0, "settings_changed unknown")
      while (change_start.size() > 0 && change_ack[0] + REACH * ETH_PS < edge_t[0]) begin
        `CHECK("settings", change_maybe[0], $sformatf("no settings_changed for the change acknowledged at %0t",
               change_ack[0]))
        void'(change_start.pop_front());
        void'(change_ack.pop_front());
        void'(change_maybe.pop_front());
      end
    end
    changed_q = changed;
    if (word[22] && !word_q[22]) begin
      enable_rises++;
      `CHECK("busy_hazard", !(last_accept_t > last_set_start_t), $sformatf(
            "enable rose in proc_clk after a spectrum write accepted at %0t with no set since", last_accept_t))
    end
  endfunction

  // Data of this cycle answers the address of two cycles ago, read on the edge that ended it.
  function automatic void check_store();
    logic [11:0] address = plant == "store_latency" ? addr_q[0] : addr_q[1];
    longint      read_t  = edge_t[2];
    logic [31:0] data    = {spec_re, spec_im};
    bit          near;
    if (rst_at[0] || rst_at[1] || rst_at[2] || rst_at[3] || pcycle < 4) return;
    near = store_t[address] >= read_t - 2 * ETH_PS && store_t[address] <= edge_t[1] + 2 * ETH_PS;
    if (store_either[address] || near)
      `CHECK("store", data === store_now[address] || data === store_old[address], $sformatf(
            "bin %0d read %h, expected %h or %h", address, data, store_now[address], store_old[address]))
    else if (store_t[address] > edge_t[1])
      `CHECK("store", data === store_old[address], $sformatf("bin %0d read %h, expected %h before its write",
            address, data, store_old[address]))
    else
      `CHECK("store", data === store_now[address], $sformatf("bin %0d read %h, expected %h",
            address, data, store_now[address]))
  endfunction

  always @(posedge proc_clk) begin
    logic [22:0] word;
    bit          take, pulse;
    pcycle++;
    for (int i = 3; i > 0; i--) begin
      edge_t[i] = edge_t[i - 1];
      rst_at[i] = rst_at[i - 1];
    end
    edge_t[0] = $time;
    rst_at[0] = proc_rst;
    word = {enable, bins_log2, looks, out_shift, scale_shift};

    if (pcycle > 2) check_outputs(word);
    word_q = word;

    // COUNTS AS THE UNIT SAMPLES THEM
    if (proc_rst) counts = '{0, 0, 0};
    else begin
      counts[0] += line_taken;
      counts[1] += line_skipped;
      counts[2] += group_dropped;
    end
    for (int k = 0; k < 3; k++) if (counts[k] > count_peak[k]) count_peak[k] = counts[k];

    // STORE
    check_store();
    addr_q[1] = addr_q[0];
    addr_q[0] = spec_addr;
    if (sweeping) begin
      spec_addr <= 12'(sweep_next);
      sweep_next++;
      if (sweep_next == POINTS + 4) begin
        sweeping   = 1'b0;
        sweep_done = 1'b1;
      end
    end else
      spec_addr <= 12'($urandom_range(POINTS - 1));

    // LINES
    take = 1'b0;
    if (proc_rst) begin
      in_flight      = 1'b0;
      flight_end     = 0;
      idle_drop_next = 1'b0;
      idle          <= idle_in_reset;
      idle_since_t   = $time;
    end else begin
      if (idle_drop_next) begin
        idle          <= 1'b0;
        idle_drop_next = 1'b0;
      end else if (in_flight && pcycle >= flight_end) begin
        in_flight    = 1'b0;
        idle        <= 1'b1;
        idle_since_t = $time;
      end else if (!in_flight && idle !== 1'b1) begin
        idle        <= 1'b1;
        idle_since_t = $time;
      end
      if (enable && pcycle - last_take >= 3)
        case (take_mode)
          1: take = $urandom_range(take_chance - 1) == 0;
          2: take = !in_flight;
          default: ;
        endcase
      if (take) begin
        flight_end = pcycle + longint'($urandom_range(line_max, line_min));
        in_flight  = 1'b1;
        last_take  = pcycle;
        takes++;
        if ($urandom_range(1)) idle <= 1'b0;
        else                   idle_drop_next = 1'b1;
      end
    end
    line_taken <= take;

    // SKIPPED AND DROPPED, one pulse at most every other cycle, also noise in reset
    for (int k = 1; k < 3; k++) begin
      pulse = (pulse_mode || proc_rst) && !releasing && pcycle - last_pulse[k] >= 2 && $urandom_range(5) == 0;
      if (pulse) last_pulse[k] = pcycle;
      if (k == 1) line_skipped  <= pulse;
      else        group_dropped <= pulse;
    end
  end

  // ETHERNET SIDE
  bit     outstanding = 1'b0;
  bit     dest_writing = 1'b0;
  longint dest_quiet_t = 0;
  bit     sender_mode = 1'b0;
  longint req_t, ack_t;
  logic [31:0] seen_groups [$], seen_datagrams [$];
  logic        seen_busy [$];

  always @(posedge eth_clk) begin
    if (!eth_rst && $time > eth_release_t + ETH_PS) begin
      if (rb_rsp.ack !== 1'b0)
        `CHECK("access", outstanding && rb_rsp.ack === 1'b1, "acknowledge with no request outstanding")
      if (!dest_writing && $time > dest_quiet_t)
        `CHECK("fields", dest_mac === {sh_mac_hi[15:0], sh_mac_lo} && dest_ip === sh_ip && dest_port === sh_port[15:0],
              $sformatf("dest outputs %h %h %h, registers %h %h %h", dest_mac, dest_ip, dest_port,
                        {sh_mac_hi[15:0], sh_mac_lo}, sh_ip, sh_port[15:0]))
    end
    if (sender_mode) begin
      if ($urandom_range(7) == 0) groups_sent <= $urandom_range(3) == 0 ? 32'hFFFF_FFFF : $urandom;
      if ($urandom_range(7) == 0) datagrams_sent <= $urandom;
      if ($urandom_range(5) == 0) sender_busy <= !sender_busy;
    end
  end

  // One register bus access as the hub's stage makes it: the request is held through the cycle of
  // the acknowledge and dropped after it, and the fields carry noise while it is low.
  task automatic access(input bit we, input logic [23:0] address, input logic [31:0] wdata,
                        output logic [2:0] status, output logic [31:0] rdata, output int cycles, output bit cut);
    @(posedge eth_clk);
    #1;
    rb_req      = '{req: 1'b1, we: we, addr: address, wdata: wdata};
    outstanding = 1'b1;
    seen_groups.delete();
    seen_datagrams.delete();
    seen_busy.delete();
    cut    = 1'b0;
    cycles = 0;
    forever begin
      @(posedge eth_clk);
      if (cycles == 0) req_t = $time;
      seen_groups.push_back(groups_sent);
      seen_datagrams.push_back(datagrams_sent);
      seen_busy.push_back(sender_busy);
      #1;
      cycles++;
      if (eth_rst) begin
        cut = 1'b1;
        break;
      end
      if (rb_rsp.ack === 1'b1) break;
      if (cycles == TIMEOUT) begin
        fail("access", $sformatf("no answer to %s of %h in %0d cycles", we ? "a write" : "a read", address, TIMEOUT));
        cut = 1'b1;
        break;
      end
    end
    ack_t  = $time - 1;
    status = rb_rsp.status;
    rdata  = rb_rsp.rdata;
    if (!cut) begin
      @(posedge eth_clk);
      #1;
      if (!eth_rst) `CHECK("access", rb_rsp.ack === 1'b0, "acknowledge repeated on the request left high after it")
    end
    rb_req      = '{req: 1'b0, we: 1'($urandom), addr: 24'($urandom), wdata: $urandom};
    outstanding = 1'b0;
  endtask

  // BUSY RULE
  // busy_hazard: an accepted spectrum write or a status of one finds QL_CONTROL bit 0 clear, no
  // line in flight and enable low in proc_clk, and enable does not rise again before the host
  // sets it (above). busy_release: once QL_CONTROL is clear and the processing side idle, writes
  // are accepted within the bench bounds, and stay accepted until the next QL_CONTROL write.
  // reset_accept: writes are accepted while proc_rst is seen, and after it while bit 0 stays clear.
  task automatic busy_outcome(bit accepted, string what);
    longint ready_t;
    bit     must;
    if (plant == "busy_window" && !planted_busy && what == "spectrum write" && in_flight && !sh_control[0]) begin
      planted_busy = 1'b1;
      `CHECK("busy_hazard", accepted, {what, " refused in the BUSY window, planted expectation of OK"})
    end
    if (accepted) begin
      `CHECK("busy_hazard", !sh_control[0] && !in_flight && enable === 1'b0, $sformatf(
            "%s accepted with QL_CONTROL %0d, a line in flight %0d, enable in proc_clk %b",
            what, sh_control[0], in_flight, enable))
      last_accept_t = ack_t;
      // the polled phases only, where the first acceptance is close to the rule's own delay
      if (clear_pending_t >= 0 && (phase == "quick" || phase == "in_flight")) begin
        ready_t = ctrl_ack_t > idle_since_t ? ctrl_ack_t : idle_since_t;
        if (req_t - ready_t > accept_wait_most) accept_wait_most = req_t - ready_t;
        clear_pending_t = -1;
      end
      if (proc_rst) corner("spectrum write accepted in a processing reset");
    end else if (in_flight && !sh_control[0]) corner("spectrum write refused with a line in flight after the clear");

    // in a processing reset, and after one that came while bit 0 was clear
    if (!sh_control[0] && proc_rst && req_t >= proc_assert_t + SYNC * ETH_PS)
      `CHECK("reset_accept", accepted, {what, " refused in a processing reset with QL_CONTROL clear"})
    else if (!sh_control[0] && clear_through_reset && !proc_rst && req_t >= proc_assert_t + SYNC * ETH_PS) begin
      `CHECK("reset_accept", accepted, $sformatf("%s refused %0d cycles after a processing reset released with QL_CONTROL clear",
            what, (req_t - proc_release_t) / ETH_PS))
      if (req_t < proc_release_t + LIVE_WRITE * ETH_PS) corner("write just after a reset released with the enable clear");
    end

    // accepted once the clear and the idle flag have had their time
    must = accepted_state;
    if (!sh_control[0] && enable === 1'b0 && !in_flight && !proc_rst && idle === 1'b1
        && req_t >= ctrl_ack_t + LIVE_WRITE * ETH_PS && req_t >= idle_since_t + LIVE_IDLE * ETH_PS
        && req_t >= proc_release_t + LIVE_WRITE * ETH_PS && req_t >= eth_release_t + LIVE_WRITE * ETH_PS)
      must = 1'b1;
    if (must)
      `CHECK("busy_release", accepted, $sformatf("%s refused, %0d cycles after the QL_CONTROL write, %0d after idle%s",
            what, (req_t - ctrl_ack_t) / ETH_PS, (req_t - idle_since_t) / ETH_PS,
            accepted_state ? ", after an earlier acceptance" : ""))
    if (accepted) accepted_state = 1'b1;
  endtask

  // REGISTER ACCESS WITH ITS CHECKS
  // model_status and model_data, when given, are the model's outcome for the access.
  int spectrum_writes_ok = 0, spectrum_writes_busy = 0;
  int answer_most = 0, counter_answer_most = 0;

  task automatic reg_access(input bit we, input logic [23:0] address, input logic [31:0] wdata,
                            output logic [2:0] status, output logic [31:0] rdata, input int model_status = -1,
                            input logic [31:0] model_data = '0);
    kind_t       kind = classify(we, address);
    int          cycles, index, resets, hist_entry = -1, change_entry = -1;
    bit          cut;
    logic [2:0]  want;
    longint      low [3], index_count;
    logic [31:0] previous;

    // ahead of the access
    if (we && address == A_CONTROL) begin
      accepted_state = 1'b0;
      clear_through_reset = 1'b0;
      if (wdata[0]) last_set_start_t = $time;
    end
    if (kind == K_SETTINGS && we && write_status(address, wdata) == RB_OK) begin
      previous = shadow_of(address);
      if (address != A_CONTROL && masked(address, wdata) != previous) begin
        change_start.push_back($time);
        change_ack.push_back(NEVER);
        change_maybe.push_back(1'b0);
        change_entry = change_start.size() - 1;
      end
      shadow_write(address, wdata);
      hist_word.push_back(settings_word());
      hist_start.push_back($time);
      hist_ack.push_back(NEVER);
      hist_entry = hist_word.size() - 1;
      shadow_write(address, previous);
    end
    if (kind == K_DEST && we) dest_writing = 1'b1;
    for (int k = 0; k < 3; k++) begin
      low[k] = counts[k];
      count_peak[k] = counts[k];
    end

    // An Ethernet reset in the cycle after the acknowledge also undoes the access.
    resets = eth_resets;
    access(we, address, wdata, status, rdata, cycles, cut);
    cut |= eth_resets != resets;
    if (hist_entry >= 0) hist_ack[hist_entry] = cut ? proc_assert_t : ack_t;
    if (change_entry >= 0 && change_entry < change_start.size() && change_ack[change_entry] == NEVER)
      change_ack[change_entry] = cut ? proc_assert_t : ack_t;
    if (cut) begin
      dest_writing = 1'b0;
      if (kind == K_SPECTRUM) begin
        index = (address - A_SPECTRUM) >> 2;
        store_old[index]    = store_now[index];
        store_now[index]    = wdata;
        store_either[index] = 1'b1;
      end
      corner("access cut by an Ethernet reset");
      return;
    end

    // model outcome
    if (model_status >= 0) begin
      `CHECK("model", status == 3'(model_status) && (we || rdata == model_data), $sformatf(
            "%s %h data %h: status %0d data %h, model %0d data %h", we ? "write" : "read", address, wdata,
            status, rdata, model_status, model_data))
    end

    // answer time
    if (kind == K_COUNTER) begin
      if (status == RB_OK && cycles > counter_answer_most) counter_answer_most = cycles;
    end else if (cycles > answer_most) answer_most = cycles;
    if (kind == K_COUNTER)
      `CHECK("access", cycles <= PROC_ANSWER, $sformatf("counter %h answered in %0d cycles", address, cycles))
    else
      `CHECK("access", cycles <= ETH_ANSWER, $sformatf("%h answered in %0d cycles", address, cycles))

    case (kind)
      K_SETTINGS, K_DEST: begin
        want = we ? write_status(address, wdata) : RB_OK;
        `CHECK("fields", status == want, $sformatf("%s %h data %h: status %0d, expected %0d", we ? "write" : "read",
              address, wdata, status, want))
        if (we && want == RB_OK) shadow_write(address, wdata);
        if (!we) `CHECK("fields", rdata == shadow_of(address), $sformatf("read %h gave %h, expected %h", address,
                       rdata, shadow_of(address)))
        if (we && want == RB_RANGE) corner("RANGE refusal");
        if (we && address == A_CONTROL) begin
          ctrl_ack_t = ack_t;
          if (!wdata[0]) clear_pending_t = ack_t;
        end
        if (kind == K_DEST && we) begin
          dest_writing = 1'b0;
          dest_quiet_t = ack_t + 2 * ETH_PS;
        end
      end
      K_DECODE: begin
        `CHECK("fields", status == RB_DECODE && (we || rdata == 32'h0), $sformatf(
              "%s %h: status %0d data %h, expected DECODE and zero", we ? "write" : "read", address, status, rdata))
      end
      K_ETH_COUNT: begin
        logic [31:0] seen [$];
        seen = address == A_GROUPS ? seen_groups : seen_datagrams;
        `CHECK("fields", status == RB_OK && rdata inside {seen}, $sformatf("read %h gave %h status %0d, input %h",
              address, rdata, status, seen[0]))
      end
      K_STATUS: begin
        `CHECK("status", status == RB_OK && rdata[31:2] == 30'd0 && rdata[1] inside {seen_busy}, $sformatf(
              "QL_STATUS %h status %0d, sender_busy %b", rdata, status, seen_busy[0]))
        busy_outcome(rdata[0], "QL_STATUS bit 0");
      end
      K_SPECTRUM: begin
        `CHECK("busy_hazard", status inside {RB_OK, RB_BUSY}, $sformatf("spectrum write status %0d", status))
        busy_outcome(status == RB_OK, "spectrum write");
        if (status == RB_OK) begin
          index = (address - A_SPECTRUM) >> 2;
          store_old[index]    = store_now[index];
          store_now[index]    = wdata;
          store_t[index]      = ack_t;
          store_either[index] = 1'b0;
          spectrum_writes_ok++;
        end else spectrum_writes_busy++;
      end
      K_COUNTER: begin
        int  which = address == A_TAKEN ? 0 : address == A_SKIPPED ? 1 : 2;
        int  window = plant == "not_ready" ? NOT_READY + 8 : NOT_READY;
        bit  in_reset, after, running;
        in_reset = proc_rst && proc_assert_t <= req_t - SYNC * ETH_PS;
        after    = !proc_rst && proc_release_t > proc_assert_t && req_t > proc_release_t
                   && req_t <= proc_release_t + window * ETH_PS;
        running  = !proc_rst && proc_release_t > proc_assert_t
                   && req_t >= proc_release_t + (NOT_READY + SYNC + 1) * ETH_PS;
        if (in_reset || after) begin
          `CHECK("counters", status == RB_NOT_READY && rdata == 32'h0, $sformatf(
                "counter %h in reset or %0d cycles after it: status %0d data %h", address,
                (req_t - proc_release_t) / ETH_PS, status, rdata))
          if (after) corner("counter NOT_READY after the release");
        end else if (running) begin
          `CHECK("counters", status == RB_OK && rdata >= low[which] && rdata <= count_peak[which], $sformatf(
                "counter %h gave %0d status %0d, expected %0d to %0d", address, rdata, status, low[which],
                count_peak[which]))
          if (rdata > 0) corner("counter read of a count");
        end else
          `CHECK("counters", status == RB_NOT_READY && rdata == 32'h0 || status == RB_OK && rdata <= count_peak[which],
                $sformatf("counter %h near a reset gave %0d status %0d", address, rdata, status))
      end
      default: ;
    endcase
  endtask

  // One process makes every access, so that the checks above are built once and not at each call.
  bit          op_valid = 1'b0, op_done = 1'b0, op_we;
  logic [23:0] op_address;
  logic [31:0] op_wdata, op_rdata, op_model_data;
  logic [2:0]  op_status;
  int          op_model_status;

  initial forever begin
    wait (op_valid);
    op_valid = 1'b0;
    reg_access(op_we, op_address, op_wdata, op_status, op_rdata, op_model_status, op_model_data);
    op_done = 1'b1;
  end

  task automatic bus(input bit we, input logic [23:0] address, input logic [31:0] wdata, output logic [2:0] status,
                     output logic [31:0] rdata, input int model_status = -1, input logic [31:0] model_data = '0);
    op_we           = we;
    op_address      = address;
    op_wdata        = wdata;
    op_model_status = model_status;
    op_model_data   = model_data;
    op_valid        = 1'b1;
    wait (op_done);
    op_done = 1'b0;
    status  = op_status;
    rdata   = op_rdata;
  endtask

  task automatic write(logic [23:0] address, logic [31:0] data);
    logic [2:0]  status;
    logic [31:0] rdata;
    bus(1'b1, address, data, status, rdata);
  endtask

  task automatic read(logic [23:0] address);
    logic [2:0]  status;
    logic [31:0] rdata;
    bus(1'b0, address, 32'h0, status, rdata);
  endtask

  task automatic eth_cycles(int count);
    repeat (count) @(posedge eth_clk);
  endtask

  task automatic sweep_store();
    sweep_done = 1'b0;
    sweep_next = 0;
    sweeping   = 1'b1;
    wait (sweep_done);
  endtask

  task automatic spectrum_write_random();
    write(A_SPECTRUM + 24'($urandom_range(POINTS - 1)) * 4, $urandom);
  endtask

  // Poll with spectrum writes and status reads until a few in a row are accepted
  task automatic poll_until_accepted(int limit);
    int row = 0;
    logic [2:0]  status;
    logic [31:0] rdata;
    for (int i = 0; i < limit && row < 3; i++) begin
      if ($urandom_range(3) == 0) begin
        bus(1'b0, A_STATUS, 32'h0, status, rdata);
        row = rdata[0] ? row + 1 : 0;
      end else begin
        bus(1'b1, A_SPECTRUM + 24'($urandom_range(POINTS - 1)) * 4, $urandom, status, rdata);
        row = status == RB_OK ? row + 1 : 0;
      end
      eth_cycles($urandom_range(3));
    end
  endtask

  function automatic logic [31:0] random_multilook();
    logic [31:0] value = $urandom;
    case ($urandom_range(3))
      0: value[9:0] = 10'($urandom_range(3)) << 8 | 10'($urandom_range(31 >> value[9:8], 1));
      1: value[9:0] = {2'($urandom_range(3)), 8'((31 >> $urandom_range(3)) + 1)};
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] random_scale();
    logic [31:0] value = $urandom;
    if ($urandom_range(3) != 0) value[13:8] = 6'($urandom_range(35));
    return value;
  endfunction

  // MODEL VECTORS
  // Accesses and resets from gen_regs.py with the model's outcomes. Each row is issued no sooner
  // after the one before than in the model's time line.
  task automatic model_phase(string name, string store_name);
    int          file, we, status_want, count = 0;
    string       kind, label;
    longint      at, previous_at = 0, issued_t;
    logic [23:0] address;
    logic [31:0] data, data_want;
    logic [2:0]  status;
    logic [31:0] rdata;
    logic [31:0] model_store [POINTS];

    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "tb_ql_regs: cannot open %s", name);
    issued_t = $time;
    forever begin
      if ($fscanf(file, "%s", kind) != 1) $fatal(1, "tb_ql_regs: %s ends without 'end'", name);
      if (kind == "end") break;
      case (kind)
        "case": begin
          if ($fscanf(file, "%s", label) != 1) $fatal(1, "tb_ql_regs: bad case row in %s", name);
          phase = {"model_", label};
        end
        "access": begin
          if ($fscanf(file, "%d %d %h %h %d %h %s", at, we, address, data, status_want, data_want, label) != 7)
            $fatal(1, "tb_ql_regs: bad access row %0d in %s", count, name);
          if ($time < issued_t + (at - previous_at)) #(issued_t + (at - previous_at) - $time);
          issued_t    = $time;
          previous_at = at;
          bus(1'(we), address, data, status, rdata, status_want, data_want);
          count++;
        end
        "assert": begin
          if ($fscanf(file, "%s %d", label, at) != 2) $fatal(1, "tb_ql_regs: bad assert row in %s", name);
          if ($time < issued_t + (at - previous_at)) #(issued_t + (at - previous_at) - $time);
          issued_t    = $time;
          previous_at = at;
          if (label == "eth") begin
            eth_reset_assert();
            eth_cycles(16);
            eth_reset_release();
          end else proc_reset_assert();
        end
        "release": begin
          if ($fscanf(file, "%d", at) != 1) $fatal(1, "tb_ql_regs: bad release row in %s", name);
          if ($time < issued_t + (at - previous_at)) #(issued_t + (at - previous_at) - $time);
          proc_reset_release();
          issued_t    = $time;
          previous_at = at;
        end
        default: $fatal(1, "tb_ql_regs: unparsed row '%s' in %s", kind, name);
      endcase
    end
    $fclose(file);
    if (count == 0) $fatal(1, "tb_ql_regs: no accesses in %s", name);

    // the store the model holds after these writes
    file = $fopen(store_name, "r");
    if (file == 0) $fatal(1, "tb_ql_regs: cannot open %s", store_name);
    for (int i = 0; i < POINTS; i++)
      if ($fscanf(file, "%h", model_store[i]) != 1) $fatal(1, "tb_ql_regs: %s ends at bin %0d", store_name, i);
    $fclose(file);
    phase = "model_store";
    for (int i = 0; i < POINTS; i++)
      `CHECK("model", store_now[i] == model_store[i] && !store_either[i], $sformatf(
            "bin %0d holds %h after the model's writes, model %h", i, store_now[i], model_store[i]))
    eth_cycles(8);
    sweep_store();
  endtask

  // PHASES
  task automatic settings_phase();
    phase     = "settings";
    take_mode = 0;
    repeat (500) begin
      int gap = $urandom_range(9);
      eth_cycles(gap < 4 ? 0 : gap < 7 ? $urandom_range(20, 1) : $urandom_range(150, 20));
      case ($urandom_range(10))
        0, 1:    write(A_CONTROL, $urandom);
        2, 3, 4: write(A_MULTILOOK, random_multilook());
        5, 6, 7: write(A_SCALE, random_scale());
        // A change undone at once, with no other change for long enough that a later pulse
        // cannot stand for the missing one.
        8: begin
          logic [31:0] kept = sh_scale;
          eth_cycles(REACH + 16);
          write(A_SCALE, random_scale());
          eth_cycles($urandom_range(3));
          write(A_SCALE, kept | ($urandom & 32'hFFFF_C0C0));
          eth_cycles(REACH + 16);
        end
        9:       write(A_MULTILOOK, sh_multilook | ($urandom & 32'hFFFF_FC00));
        default: read($urandom_range(1) ? A_MULTILOOK : A_SCALE);
      endcase
    end
    write(A_CONTROL, 0);
    eth_cycles(200);
  endtask

  // Enable set and cleared in quick succession with a processing side that takes a line on the
  // first edge it sees the enable.
  task automatic quick_phase();
    phase     = "quick";
    take_mode = 2;
    line_min  = 2;
    line_max  = 300;
    write(A_CONTROL, 0);
    poll_until_accepted(400);
    repeat (250) begin
      int     gap = $urandom_range(3) == 0 ? $urandom_range(60) : $urandom_range(6);
      longint rises = enable_rises;
      if ($urandom_range(3) == 0) line_max = 8;
      else line_max = 300;
      write(A_CONTROL, 1);
      eth_cycles(gap);
      write(A_CONTROL, 0);
      poll_until_accepted(600);
      if (enable_rises == rises) corner("quick set and clear merged before proc_clk");
      else corner("quick set and clear seen in proc_clk");
    end
  endtask

  task automatic in_flight_phase();
    phase       = "in_flight";
    take_mode   = 1;
    take_chance = 60;
    line_min    = 100;
    line_max    = 4000;
    repeat (30) begin
      write(A_CONTROL, 1);
      eth_cycles($urandom_range(3000, 50));
      write(A_CONTROL, 0);
      poll_until_accepted(4000);
      eth_cycles($urandom_range(40));
    end
  endtask

  task automatic proc_reset_phase();
    phase       = "proc_reset";
    take_mode   = 1;
    take_chance = 20;
    line_min    = 50;
    line_max    = 3000;
    pulse_mode  = 1'b1;
    repeat (24) begin
      int variant = $urandom_range(3);
      write(A_CONTROL, 1);
      eth_cycles($urandom_range(600, 100));
      if (variant == 0) write(A_CONTROL, 0);
      idle_in_reset = $urandom_range(1);
      #($urandom_range(int'(ETH_PS)));
      proc_reset_assert();
      repeat ($urandom_range(8)) begin
        if ($urandom_range(1)) spectrum_write_random();
        else read(A_TAKEN + 24'($urandom_range(2)) * 4);
      end
      if (variant == 1) write(A_CONTROL, 0);
      if (variant != 3) begin
        write(A_MULTILOOK, random_multilook());
        write(A_SCALE, random_scale());
      end
      repeat ($urandom_range(12, 4)) begin
        eth_cycles($urandom_range(20));
        if ($urandom_range(2) == 0) spectrum_write_random();
        else if ($urandom_range(1)) read(A_STATUS);
        else read(A_TAKEN + 24'($urandom_range(2)) * 4);
      end
      proc_reset_release();
      repeat (12) begin
        eth_cycles($urandom_range(4));
        case ($urandom_range(2))
          0: spectrum_write_random();
          1: read(A_STATUS);
          default: read(A_TAKEN + 24'($urandom_range(2)) * 4);
        endcase
      end
      eth_cycles(REACH + 16);
      if (variant == 2 || variant == 3) write(A_CONTROL, 0);
      poll_until_accepted(4000);
      for (int k = 0; k < 3; k++) read(A_TAKEN + 24'(k) * 4);
    end
    pulse_mode = 1'b0;
  endtask

  task automatic counters_phase();
    phase       = "counters";
    take_mode   = 1;
    take_chance = 4;
    line_min    = 2;
    line_max    = 10;
    pulse_mode  = 1'b1;
    write(A_CONTROL, 1);
    repeat (8) begin
      repeat (40) begin
        eth_cycles($urandom_range(12));
        read(A_TAKEN + 24'($urandom_range(2)) * 4);
      end
      #($urandom_range(int'(ETH_PS)));
      proc_reset_assert();
      eth_cycles($urandom_range(30, 6));
      read(A_SKIPPED);
      proc_reset_release();
      for (int offset = 0; offset < NOT_READY + 12; offset += 1 + $urandom_range(2)) begin
        read(A_TAKEN + 24'($urandom_range(2)) * 4);
      end
    end
    write(A_CONTROL, 0);
    pulse_mode = 1'b0;
    take_mode  = 0;
  endtask

  task automatic eth_reset_phase();
    logic [2:0]  status;
    logic [31:0] rdata;
    phase       = "eth_reset";
    take_mode   = 1;
    take_chance = 30;
    line_min    = 10;
    line_max    = 500;
    repeat (12) begin
      write(A_MULTILOOK, random_multilook());
      write(A_SCALE, random_scale());
      write($urandom_range(1) ? A_PORT : A_IP, $urandom);
      write(A_MAC_HI, $urandom);
      write(A_CONTROL, $urandom);
      eth_cycles($urandom_range(200, 20));
      fork
        begin
          eth_cycles($urandom_range(6));
          #($urandom_range(int'(ETH_PS) - 2, 1));
          eth_reset_assert();
        end
      join_none
      case ($urandom_range(3))
        0: bus(1'b0, A_TAKEN, 32'h0, status, rdata);
        1: bus(1'b1, A_MULTILOOK, random_multilook(), status, rdata);
        2: bus(1'b1, A_SPECTRUM + 24'($urandom_range(POINTS - 1)) * 4, $urandom, status, rdata);
        default: bus(1'b1, A_IP, $urandom, status, rdata);
      endcase
      wait (eth_rst);
      eth_cycles($urandom_range(40, 16));
      eth_reset_release();
      repeat ($urandom_range(3)) begin
        eth_cycles($urandom_range(10));
        spectrum_write_random();
      end
      proc_reset_release();
      eth_cycles(REACH + 16);
      foreach (READABLE[i]) read(READABLE[i]);
      poll_until_accepted(400);
    end
    take_mode = 0;
  endtask

  task automatic random_phase();
    phase       = "random";
    take_mode   = 1;
    take_chance = 200;
    line_min    = 20;
    line_max    = 2000;
    pulse_mode  = 1'b1;
    repeat (2500) begin
      logic [23:0] address;
      eth_cycles($urandom_range(3) == 0 ? $urandom_range(30) : 0);
      case ($urandom_range(11))
        0:       address = READABLE[$urandom_range(12)];
        1:       address = 24'h300000 | 24'($urandom_range(16'hFFFF)) << 2 & 24'h00FFFC;
        2:       address = $urandom_range(1) ? 24'($urandom) & 24'hFFFFFC : 24'($urandom);
        3, 4, 5: address = A_SPECTRUM + 24'($urandom_range(POINTS - 1)) * 4;
        default: address = READABLE[$urandom_range(12)];
      endcase
      case (address)
        A_CONTROL:   write(A_CONTROL, $urandom_range(4) == 0 ? 32'h1 : $urandom & 32'hFFFF_FFFE);
        A_MULTILOOK: write(A_MULTILOOK, random_multilook());
        A_SCALE:     write(A_SCALE, random_scale());
        default:     if ($urandom_range(1)) write(address, $urandom); else read(address);
      endcase
    end
    pulse_mode = 1'b0;
    take_mode  = 0;
    write(A_CONTROL, 0);
    poll_until_accepted(4000);
  endtask

  // SEQUENCE
  initial begin
    string accesses_name, store_name;
    int    total_pass, total_fail;
    string checks [12] = '{"model", "store", "access", "fields", "crossing", "settings", "counters",
                           "busy_hazard", "busy_release", "reset_accept", "status", "cover"};
    string required [12] = '{"settings_changed for a change undone before proc_clk", "settings_changed", "RANGE refusal", "spectrum write accepted in a processing reset",
                             "spectrum write refused with a line in flight after the clear",
                             "quick set and clear merged before proc_clk", "quick set and clear seen in proc_clk",
                             "counter NOT_READY after the release", "counter read of a count",
                             "access cut by an Ethernet reset", "first word after a reset changes the settings",
                             "write just after a reset released with the enable clear"};

    if (!$value$plusargs("accesses=%s", accesses_name) || !$value$plusargs("store=%s", store_name))
      $fatal(1, "tb_ql_regs: +accesses= and +store= are required");
    void'($value$plusargs("plant=%s", plant));
    shadow_reset();
    hist_word.push_back(RESET_WORD);
    hist_start.push_back(0);
    hist_ack.push_back(0);
    for (int i = 0; i < POINTS; i++) begin
      store_now[i] = '0;
      store_old[i] = '0;
      store_t[i]   = -NEVER;
    end

    // out of reset, and the store read whole before any write
    #20000;
    eth_rst = 1'b0;
    eth_release_t = $time;
    eth_cycles(10);
    proc_reset_release();
    phase = "configuration";
    sweep_store();
    eth_cycles(REACH + 16);

    model_phase(accesses_name, store_name);
    settings_phase();
    quick_phase();
    in_flight_phase();
    proc_reset_phase();
    counters_phase();
    eth_reset_phase();
    sender_mode = 1'b1;
    random_phase();
    phase = "end";
    eth_cycles(100);
    sweep_store();

    foreach (required[i]) `CHECK("cover", corners.exists(required[i]), {"never reached: ", required[i]})

    // SUMMARY
    total_pass = 0;
    total_fail = 0;
    foreach (checks[c]) begin
      int good, bad;
      good = passed.exists(checks[c]) ? passed[checks[c]] : 0;
      bad  = failed.exists(checks[c]) ? failed[checks[c]] : 0;
      $display("%s: %0d passed, %0d failed", checks[c], good, bad);
      total_pass += good;
      total_fail += bad;
    end
    foreach (by_case[key]) $display("FAILED %s %0d", key, by_case[key]);
    foreach (corners[name]) $display("corner %0d x %s", corners[name], name);
    $display("%0d proc_clk cycles, %0d lines taken, %0d enable rises, spectrum writes %0d accepted and %0d refused",
             pcycle, takes, enable_rises, spectrum_writes_ok, spectrum_writes_busy);
    $display("answers within %0d cycles, counter reads with OK within %0d", answer_most, counter_answer_most);
    $display("settings reached proc_clk %0.1f to %0.1f ns after their acknowledge (bound %0d ns)",
             real'(reach_least) / 1000.0, real'(reach_most) / 1000.0, REACH * ETH_PS / 1000);
    $display("first spectrum write accepted at most %0.1f ns after the later of the clear and idle, polling included",
             real'(accept_wait_most) / 1000.0);
    $display("ql_regs: %0d passed, %0d failed", total_pass, total_fail);
    if (total_fail > 0) $fatal(1, "tb_ql_regs: failed");
    $finish;
  end

  initial begin
    #2s;
    $fatal(1, "tb_ql_regs: time-out");
  end

endmodule
