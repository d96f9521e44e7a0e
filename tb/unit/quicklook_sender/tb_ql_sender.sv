// Testbench of ql_sender against frames built from the quick-look model, on unrelated eth_clk and proc_clk.
`timescale 1ps/1ps
module tb_ql_sender;
  import ql_pkg::*;

  localparam int     MAX_GROUPS = 70000;
  localparam int     MAX_CASES  = 64;
  localparam int     MAX_FRAMES = 70000;
  localparam int     MAX_BYTES  = 1 << 23;
  localparam int     MAX_VALUES = 1 << 20;
  localparam int     COLUMNS    = 45;         // numbers per row of groups.txt
  localparam longint ETH_PS     = 8000;       // 125 MHz
  localparam int     GAP        = 12;         // interframe gap, cycles
  localparam int     WANT_BOUND = 64;         // take to the first tx_want of a group
  localparam int     TAKE_BOUND = 8;          // flip out of the bench's two flops to the take
  localparam int     EMPTY_BOUND = 16;        // flip out of the two flops to the return of a group of no bins
  localparam int     STALL      = 100000;     // cycles without a frame byte or a return before the run stops
  localparam int     SHOWN      = 4;          // failures printed per case and check
  localparam int     NEVER      = 1 << 30;
  localparam int     NUMBER_BYTE = 70;        // header word 5 bits 31:16 in the frame, preamble included

  localparam int SENT = 0, CUT_FRAME = 1, CUT_WAITING = 2, CUT_AT_GO = 3, FLIP_IN_RESET = 4;
  localparam int FRAME = 0, START = 1, GAP_CHECK = 2, BUSY = 3, WANT = 4, READ = 5, HANDBACK = 6, COUNTERS = 7,
                 NUMBER = 8, OWNER = 9, RESET = 10, PROGRESS = 11, IDLE = 12;
  localparam int CHECKS = 13;

  string plant = "";
  bit    trace = 1'b0;

  // CLOCKS
  // proc_clk drifts up to 150 ps a half period around its nominal value and carries 20 ps of
  // jitter, so its phase against eth_clk takes every value.
  localparam int DRIFT  = 150;
  localparam int JITTER = 20;

  logic eth_clk = 1'b0, proc_clk = 1'b0;
  int   proc_half = 5556;
  int   drift = 0, drift_step = 1;

  always #(ETH_PS / 2) eth_clk = !eth_clk;

  initial begin
    void'($value$plusargs("proc_half=%d", proc_half));
    forever begin
      #(proc_half + drift + int'($urandom_range(2 * JITTER)) - JITTER);
      proc_clk = !proc_clk;
      drift += drift_step;
      if (drift == DRIFT || drift == -DRIFT) drift_step = -drift_step;
    end
  end

  // DUT
  logic        eth_rst = 1'b1;
  logic        handover = 1'b0;
  ql_header_t  header = '0;
  logic        handback, handback_dut;
  logic [11:0] read_addr;
  logic [15:0] read_data = '0;
  logic [47:0] src_mac, dest_mac;
  logic [31:0] src_ip, dest_ip;
  logic [15:0] src_port, dest_port;
  logic        tx_want, tx_go, tx_en, tx_busy, tx_busy_dut;
  logic [7:0]  tx_data;
  logic [31:0] groups_sent, datagrams_sent;
  logic        sender_busy;

  ql_sender dut (
    .clk(eth_clk), .rst(eth_rst), .handover, .header, .handback(handback_dut), .read_addr, .read_data,
    .src_mac, .src_ip, .src_port, .dest_mac, .dest_ip, .dest_port, .tx_want, .tx_go, .tx_en, .tx_data,
    .tx_busy(tx_busy_dut), .groups_sent, .datagrams_sent, .sender_busy
  );

  // SCHEDULE
  longint gr [MAX_GROUPS][COLUMNS];
  int     groups;
  localparam int G_CASE = 0, G_BINS = 1, G_SEGMENTS = 2, G_NUMBER = 3, G_FATE = 4, G_CUT_SEGMENT = 5,
                 G_CUT_POINT = 6, G_RESET_LENGTH = 7, G_PRE_RESET = 8, G_LEAD = 9, G_HEADER_LEAD = 10,
                 G_CHANGE_AT = 11, G_VALUES = 12, G_GOES = 13, G_HEADER = 18, G_STATION = 33,
                 G_DESTINATION = 36, G_CHANGED = 39;

  int     fr_group [MAX_FRAMES], fr_segment [MAX_FRAMES], fr_offset [MAX_FRAMES], fr_length [MAX_FRAMES];
  int     fr_full [MAX_FRAMES];
  int     frames;
  logic [7:0]  frame_byte [MAX_BYTES];
  logic [15:0] value_word [MAX_VALUES];

  string  case_name [MAX_CASES];
  int     case_first [MAX_CASES], case_last [MAX_CASES];
  int     cases;

  // RESULTS
  int    errors [MAX_CASES][CHECKS];
  int    compares [MAX_CASES][CHECKS];
  string check_name [CHECKS] = '{"frame", "start", "gap", "busy", "want", "read", "handback", "counters", "number",
                                 "owner", "reset", "progress", "idle"};
  longint cycle = 0;
  int     now_case = 0;

  function automatic void check(int what, bit ok, string text);
    compares[now_case][what]++;
    if (ok) return;
    if (errors[now_case][what] < SHOWN)
      $display("ERROR %s (%s) at eth cycle %0d: %s", case_name[now_case], check_name[what], cycle, text);
    errors[now_case][what]++;
  endfunction

  // corners and figures for the summary
  int corner_reset_handover [2];
  int corner_want_same_cycle = 0;
  int corner_busy_lag = 0;
  int want_latency_max = 0;
  int return_lag_min = NEVER, return_lag_max = 0;
  int count_lag_max = 0;
  longint frames_seen = 0, bytes_seen = 0;

  // SHARED BETWEEN THE DOMAINS
  int flipped_group = -1;                     // last group handed over
  int finished = -2;                          // last group the eth side has closed, -2 before the first release
  int reset_request = -1, reset_done = -1;    // a reset with no group before a hand-over
  int flip_request = -1, flip_ready = -1;     // a hand-over inside a reset
  int fields_group = -1;                      // group whose station and destination are on the ports
  int changed_group = -1;                     // group whose fields have been changed after its take

  // STATION AND DESTINATION
  logic [47:0] noise_mac = '0;
  logic [31:0] noise_ip = '0;
  logic [15:0] noise_port = '0;

  function automatic longint field(int column);
    if (fields_group < 0) return column % 3 == 0 ? longint'(noise_mac) : column % 3 == 1 ? longint'(noise_ip)
                                                                                          : longint'(noise_port);
    if (changed_group == fields_group) return gr[fields_group][column - G_STATION + G_CHANGED];
    return gr[fields_group][column];
  endfunction

  always @(posedge eth_clk) begin
    src_mac   <= 48'(field(G_STATION));
    src_ip    <= 32'(field(G_STATION + 1));
    src_port  <= 16'(field(G_STATION + 2));
    dest_mac  <= 48'(field(G_DESTINATION));
    dest_ip   <= 32'(field(G_DESTINATION + 1));
    dest_port <= 16'(field(G_DESTINATION + 2));
  end

  // OUTPUT BUFFER
  // Data three eth_clk cycles after the address. The read_off plant answers the next bin.
  logic [15:0] buffer [4096];
  logic [15:0] read_1 = '0, read_2 = '0;

  always @(posedge eth_clk) begin
    read_1    <= buffer[plant == "read_off" ? read_addr + 12'd1 : read_addr];
    read_2    <= read_1;
    read_data <= read_2;
  end

  // PROCESSING SIDE
  // The ql_group stand-in hands over the next group once it sees handback equal to handover
  // through two flops and the eth side has closed the previous group. It sets the header, the
  // station and destination fields and the output buffer one to three cycles before the flip
  // and gives noise on all of them while the sender does not own the buffer.
  localparam int P_WAIT = 0, P_PRE_RESET = 1, P_LEAD = 2, P_HEADER = 3, P_RESET_FLIP = 4;
  int         p_state = P_WAIT;
  int         p_next = 0, p_count = 0, p_bins = 0;
  logic [1:0] back_sync = '0;

  function automatic ql_header_t header_of(int g);
    ql_header_t h;
    h.seq          = 32'(gr[g][G_HEADER]);
    h.trig_time    = 32'(gr[g][G_HEADER + 1]);
    h.flags        = 16'(gr[g][G_HEADER + 2]);
    h.reason       = 3'(gr[g][G_HEADER + 3]);
    h.page         = 1'(gr[g][G_HEADER + 4]);
    h.lines        = 8'(gr[g][G_HEADER + 5]);
    h.skipped      = 16'(gr[g][G_HEADER + 6]);
    h.line_start   = 32'(gr[g][G_HEADER + 7]);
    h.line_samples = 14'(gr[g][G_HEADER + 8]);
    h.trig_delay   = 6'(gr[g][G_HEADER + 9]);
    h.bin_count    = 12'(gr[g][G_HEADER + 10]);
    h.looks        = 8'(gr[g][G_HEADER + 11]);
    h.bins_log2    = 2'(gr[g][G_HEADER + 12]);
    h.shift        = 6'(gr[g][G_HEADER + 13]);
    h.out_shift    = 6'(gr[g][G_HEADER + 14]);
    return h;
  endfunction

  function automatic ql_header_t header_noise();
    logic [$bits(ql_header_t)-1:0] bits;
    for (int k = 0; k < $bits(ql_header_t); k += 32) bits = {bits, $urandom()};
    return ql_header_t'(bits);
  endfunction

  always @(posedge proc_clk) begin
    back_sync <= {back_sync[0], handback};
    case (p_state)
      P_WAIT:
        if (p_next < groups && back_sync[1] == handover && finished == p_next - 1) begin
          header <= header_noise();
          fields_group = -1;
          noise_mac  = {$urandom(), $urandom()};
          noise_ip   = $urandom();
          noise_port = 16'($urandom());
          for (int k = 0; k < p_bins + 64 && k < 4096; k++) buffer[k] = 16'($urandom());
          p_count = int'(gr[p_next][G_LEAD]);
          if (gr[p_next][G_PRE_RESET] != 0) begin
            reset_request = p_next;
            p_state = P_PRE_RESET;
          end else
            p_state = P_LEAD;
        end
      P_PRE_RESET:
        if (reset_done == p_next) p_state = P_LEAD;
      P_LEAD:
        if (p_count > 0) p_count--;
        else begin
          header <= header_of(p_next);
          fields_group = p_next;
          p_bins = int'(gr[p_next][G_BINS]);
          for (int k = 0; k < p_bins; k++) buffer[k] = value_word[int'(gr[p_next][G_VALUES]) + k];
          for (int k = p_bins; k < p_bins + 64 && k < 4096; k++) buffer[k] = 16'($urandom());
          p_count = int'(gr[p_next][G_HEADER_LEAD]);
          p_state = P_HEADER;
        end
      P_HEADER:
        if (p_count > 1) p_count--;
        else if (gr[p_next][G_FATE] == FLIP_IN_RESET) begin
          flip_request = p_next;
          p_state = P_RESET_FLIP;
        end else begin
          handover <= !handover;
          flipped_group = p_next++;
          p_state = P_WAIT;
          if (trace) $display("%0t flip group %0d", $time, flipped_group);
        end
      P_RESET_FLIP:
        if (flip_ready == p_next) begin
          handover <= !handover;
          flipped_group = p_next++;
          p_state = P_WAIT;
          if (trace) $display("%0t flip group %0d in eth_rst", $time, flipped_group);
        end
      default: $fatal(1, "tb_ql_sender: proc state %0d", p_state);
    endcase
  end

  // TRANSMIT SHARE
  // tx_go follows tx_want combinationally after the group's delay for the segment, so a delay of
  // zero gives it in the first cycle of tx_want.
  int   want_cycles = 0;                      // cycles tx_want has been high before this one
  int   go_delay = NEVER;
  int   want_run;
  logic go_block = 1'b0;
  logic go_in_reset = 1'b0;                   // a reset planned to meet tx_go

  assign tx_go = tx_want && !go_block && want_cycles >= go_delay && (!eth_rst || go_in_reset);

  // PLANTED OUTPUT FAULTS
  // handback_early shows the flip of handback when the frame before the last of a group ends;
  // busy_gap shows tx_busy low in the interframe gap.
  logic early_active = 1'b0, early_value = 1'b0;
  logic gap_mask = 1'b0;
  assign handback = early_active && handback_dut != early_value ? early_value : handback_dut;
  assign tx_busy  = tx_busy_dut && !gap_mask;

  // ETH SIDE
  logic [1:0] over_sync = '0;                 // the bench's own two flops on handover
  int     cur = -1;                           // group the sender owns
  longint take_cycle = 0;
  longint take_count = 0;
  int     started = 0, done_frames = 0;       // segments given tx_go and frames completed
  logic   in_frame = 1'b0;                    // from tx_go to the end of its frame
  logic   expect_first = 1'b0;
  longint go_cycle = -1;
  int     frame_row = -1, next_frame = 0, byte_count = 0;
  longint last_byte = -1000;                  // cycle of the last byte of the last frame
  logic   reset_since_frame = 1'b1;
  longint busy_from = NEVER, busy_to = -1;
  longint last_rst = -1000;
  longint exp_groups = 0, exp_datagrams = 0;
  longint groups_due = -1;                    // last cycle groups_sent may count the take, or -1
  longint datagrams_due = -1;                 // cycle datagrams_sent must count a frame, or -1
  longint return_from = -1;                   // first cycle handback may flip for the owned group
  longint want_at = -1;                       // cycle tx_want must rise for the next segment, or -1
  int     want_wait = 0;
  logic   want_late_flagged = 1'b0;
  int     rst_count = 8;
  logic   hold_for_flip = 1'b0;
  longint flip_seen = -1;
  int     closing = -1;                       // group closed by the reset in progress
  longint idle_since = 0;
  logic   ended = 1'b0;

  logic [7:0]  last_data = '0;
  logic        en_1 = 1'b0, want_1 = 1'b0, go_1 = 1'b0, rst_1 = 1'b0, back_1 = 1'b0, own_1 = 1'b0, sync_1 = 1'b0;
  logic [11:0] addr_1 = '0;

  function automatic int go_delay_of(int g, int segment);
    if (g < 0 || segment >= gr[g][G_SEGMENTS]) return NEVER;
    return int'(gr[g][G_GOES + segment]);
  endfunction

  always @(posedge eth_clk) begin
    longint c;
    logic   own, synced, rst_now;
    c = cycle;
    cycle++;
    synced  = over_sync[1];
    rst_now = eth_rst;
    if (cur >= 0) now_case = int'(gr[cur][G_CASE]);
    else if (flipped_group >= 0) now_case = int'(gr[flipped_group][G_CASE]);

    // RESET TAKEN AT THE LAST EDGE
    if (rst_1) begin
      check(RESET, !tx_en, "tx_en high the cycle after eth_rst");
      check(RESET, !tx_want, "tx_want high the cycle after eth_rst");
      if (plant == "counters_kept")
        check(COUNTERS, groups_sent == 32'(exp_groups) && datagrams_sent == 32'(exp_datagrams),
              "counters cleared by eth_rst");
      else
        check(COUNTERS, groups_sent == 0 && datagrams_sent == 0,
              $sformatf("counters %0d and %0d after eth_rst", groups_sent, datagrams_sent));
      if (plant != "counters_kept") begin
        exp_groups = 0;
        exp_datagrams = 0;
      end
      groups_due = -1;
      datagrams_due = -1;
      return_from = -1;
      want_at = -1;
      if (cur >= 0) begin
        closing = cur;
        cur = -1;
      end
      in_frame = 1'b0;
      expect_first = 1'b0;
      reset_since_frame = 1'b1;
    end
    if (rst_now) last_rst = c;
    if (trace && rst_now && !rst_1) $display("%0t eth cycle %0d eth_rst", $time, c);
    if (trace && handback != back_1) $display("%0t eth cycle %0d handback %0d", $time, c, handback);
    if (!rst_now && rst_1) begin
      check(RESET, handback == synced, "handback differs from the synchronized handover after eth_rst");
      corner_reset_handover[synced]++;
      if (finished == -2) finished = -1;
      if (closing >= 0) begin
        finished = closing;
        closing = -1;
      end
    end

    // FRAME BYTES
    if (tx_en && !en_1) begin
      if (plant == "start_late")
        check(START, go_1 == 1'b0 && go_cycle == c - 2, "first byte not two cycles after tx_go");
      else
        check(START, expect_first && go_cycle == c - 1, "first byte without tx_go in the cycle before");
      if (!reset_since_frame)
        check(GAP_CHECK, c - last_byte > GAP, $sformatf("%0d idle cycles before the frame", c - last_byte - 1));
      frame_row = next_frame < frames ? next_frame : -1;
      if (frame_row < 0)
        check(FRAME, 1'b0, "a frame beyond the expected ones");
      else begin
        next_frame++;
        check(FRAME, fr_group[frame_row] == cur && fr_segment[frame_row] == started - 1,
              $sformatf("frame of group %0d segment %0d, expected group %0d segment %0d", cur, started - 1,
                        fr_group[frame_row], fr_segment[frame_row]));
      end
      byte_count = 0;
      frames_seen++;
    end
    if (expect_first && !(tx_en && !en_1) && plant != "start_late")
      check(START, 1'b0, "no first byte the cycle after tx_go");
    expect_first = 1'b0;
    if (tx_en) begin
      if (frame_row >= 0) begin
        if (byte_count < fr_length[frame_row]) begin
          logic [7:0] expected;
          expected = frame_byte[fr_offset[frame_row] + byte_count];
          check(FRAME, tx_data == expected, $sformatf("group %0d segment %0d byte %0d is %02x, expected %02x",
                                                      fr_group[frame_row], fr_segment[frame_row], byte_count,
                                                      tx_data, expected));
        end else if (byte_count == fr_length[frame_row])
          check(FRAME, 1'b0, $sformatf("group %0d segment %0d longer than %0d bytes", fr_group[frame_row],
                                       fr_segment[frame_row], fr_length[frame_row]));
        if (byte_count == NUMBER_BYTE + 1 && cur >= 0) begin
          logic [15:0] number, taken;
          number = {last_data, tx_data};
          taken  = 16'(plant == "number_late" ? take_count + 1 : take_count);
          check(NUMBER, number == taken, $sformatf("group number %0d, groups_sent was %0d at the take", number,
                                                   take_count));
        end
      end
      last_data = tx_data;
      byte_count++;
      bytes_seen++;
      idle_since = c;
    end
    if (!tx_en && en_1) begin
      // the frame's last byte was in the cycle before
      logic complete;
      complete = frame_row >= 0 && byte_count == fr_full[frame_row] && last_rst != c - 1;
      if (frame_row >= 0)
        check(FRAME, byte_count == fr_length[frame_row],
              $sformatf("group %0d segment %0d ended after %0d bytes, expected %0d", fr_group[frame_row],
                        fr_segment[frame_row], byte_count, fr_length[frame_row]));
      last_byte = c - 1;
      in_frame = 1'b0;
      if (trace) $display("%0t eth cycle %0d frame of %0d bytes ended", $time, c - 1, byte_count);
      reset_since_frame = last_rst >= c - 1;
      if (complete && cur >= 0) begin
        done_frames++;
        busy_to = c - 1 + GAP;
        datagrams_due = c;
        if (done_frames == gr[cur][G_SEGMENTS]) return_from = c;
        else want_at = c - 1 + GAP;
        if (plant == "busy_gap") gap_mask <= 1'b1;
        if (plant == "handback_early" && done_frames == gr[cur][G_SEGMENTS] - 1) begin
          early_active <= 1'b1;
          early_value  <= !handback_dut;
        end
      end else
        busy_to = c - 1;
      frame_row = -1;
    end
    if (plant == "busy_gap" && c >= busy_to) gap_mask <= 1'b0;
    if (early_active && handback_dut == early_value) early_active <= 1'b0;

    // IDLE BYTES
    if (!tx_en && finished != -2) check(IDLE, tx_data == 8'h00, $sformatf("tx_data %02x while tx_en is low", tx_data));

    // TX_GO GIVEN IN THIS CYCLE
    if (tx_go) begin
      check(WANT, tx_want, "tx_go given without tx_want");
      go_cycle = c;
      byte_count = 0;
      if (trace) $display("%0t eth cycle %0d tx_go segment %0d%s", $time, c, started, rst_now ? " in eth_rst" : "");
      started++;
      if (!rst_now) begin
        in_frame = 1'b1;
        expect_first = 1'b1;
        if (busy_to < c) busy_from = c + 1;
        busy_to = NEVER;
      end
    end

    // TX_BUSY
    if (c > last_rst + GAP + 1)
      check(BUSY, tx_busy == (c >= busy_from && c <= busy_to),
            $sformatf("tx_busy %0d, frame from cycle %0d to %0d", tx_busy, busy_from, busy_to));

    // TX_WANT
    if (!rst_1 && !rst_now) begin
      if (tx_want) begin
        check(WANT, cur >= 0 && started - int'(tx_go) < gr[cur < 0 ? 0 : cur][G_SEGMENTS] && !(in_frame && !tx_go),
              "tx_want high with no segment ready");
        if (go_1) check(WANT, 1'b0, "tx_want still high the cycle after tx_go");
        if (!want_1 && tx_go) corner_want_same_cycle++;
      end
      if (want_1 && !tx_want && !go_1) check(WANT, 1'b0, "tx_want fell without tx_go");
      if (want_at >= 0 && c < want_at && tx_want)
        check(WANT, 1'b0, $sformatf("tx_want %0d cycles after the last FCS byte, before the last cycle of tx_busy",
                                    c - want_at + GAP));
      if (want_at >= 0 && c == want_at) begin
        check(WANT, tx_want, "tx_want low in the last cycle of tx_busy with a segment to send");
        want_at = -1;
      end
      if (cur >= 0 && started == 0 && gr[cur][G_SEGMENTS] > 0 && !tx_want && c > take_cycle) begin
        want_wait++;
        if (want_wait > WANT_BOUND && !want_late_flagged) begin
          check(PROGRESS, 1'b0, $sformatf("no tx_want %0d cycles after the take", WANT_BOUND));
          want_late_flagged = 1'b1;
        end
      end else if (tx_want && started == 0) begin
        if (want_wait > want_latency_max) want_latency_max = want_wait;
        if (!want_late_flagged && !want_1) check(PROGRESS, 1'b1, "");
        want_wait = 0;
        want_late_flagged = 1'b0;
      end
    end

    // OWNERSHIP
    own = handback != synced;
    if (!rst_now && !rst_1) begin
      if (sender_busy != own && own && !own_1 && !sender_busy) corner_busy_lag++;
      else check(OWNER, sender_busy == own, $sformatf("sender_busy %0d while handback %0d and handover seen %0d",
                                                      sender_busy, handback, synced));
    end

    // HANDBACK
    if (handback != back_1) begin
      if (rst_1)
        check(HANDBACK, handback == sync_1, "handback flipped in eth_rst away from the synchronized handover");
      else if (cur >= 0 && return_from >= 0) begin
        if (gr[cur][G_SEGMENTS] == 0)
          check(HANDBACK, c <= take_cycle + EMPTY_BOUND,
                $sformatf("group of no bins returned %0d cycles after the flip", c - take_cycle));
        else
          check(HANDBACK, c == return_from, $sformatf("handback %0d cycles after the last FCS byte",
                                                      c - return_from + 1));
        if (gr[cur][G_SEGMENTS] != 0) begin
          if (c - return_from + 1 < return_lag_min) return_lag_min = int'(c - return_from + 1);
          if (c - return_from + 1 > return_lag_max) return_lag_max = int'(c - return_from + 1);
        end
        finished = cur;
        cur = -1;
        return_from = -1;
      end else
        check(HANDBACK, 1'b0, "handback flipped with the group not finished");
    end else if (cur >= 0 && return_from >= 0 && !rst_now &&
                 c == (gr[cur][G_SEGMENTS] == 0 ? take_cycle + EMPTY_BOUND : return_from))
      check(HANDBACK, 1'b0, gr[cur][G_SEGMENTS] == 0 ? "group of no bins not returned"
                                                      : "no handback the cycle after the last FCS byte");

    // COUNTERS
    if (!rst_1 && !rst_now) begin
      if (datagrams_due == c) begin
        exp_datagrams++;
        datagrams_due = -1;
      end
      if (groups_sent == 32'(exp_groups + 1) && groups_due >= 0) begin
        exp_groups++;
        groups_due = -1;
      end
      check(COUNTERS, datagrams_sent == 32'(exp_datagrams),
            $sformatf("datagrams_sent %0d, expected %0d", datagrams_sent, exp_datagrams));
      check(COUNTERS, groups_sent == 32'(exp_groups) || (groups_due >= 0 && c < groups_due),
            $sformatf("groups_sent %0d, expected %0d", groups_sent, exp_groups));
      if (groups_due >= 0 && c >= groups_due) begin
        exp_groups++;
        groups_due = -1;
      end
    end

    // READ ADDRESSES
    if (own && cur >= 0 && read_addr != addr_1)
      check(READ, int'(read_addr) < gr[cur][G_BINS],
            $sformatf("read of bin %0d in a group of %0d bins", read_addr, gr[cur][G_BINS]));

    // TAKE
    if (synced != sync_1) begin
      if (rst_now || rst_1 || hold_for_flip) begin
        if (flipped_group >= 0 && gr[flipped_group][G_FATE] == FLIP_IN_RESET) begin
          closing = flipped_group;
          flip_seen = c;
        end
      end else begin
        check(OWNER, cur < 0, "handover flipped while the sender owns the buffer");
        cur = flipped_group;
        now_case = int'(gr[cur][G_CASE]);
        take_cycle = c;
        take_count = groups_sent;
        if (trace) $display("%0t eth cycle %0d take group %0d, groups_sent %0d", $time, c, cur, groups_sent);
        started = 0;
        done_frames = 0;
        want_wait = 0;
        want_late_flagged = 1'b0;
        groups_due = c + TAKE_BOUND;
        if (gr[cur][G_SEGMENTS] == 0) return_from = c + 1;
        check(COUNTERS, groups_sent == 32'(exp_groups) || plant == "counters_kept",
              "groups_sent at the take differs from the groups taken");
      end
    end
    if (cur >= 0 && c == take_cycle + gr[cur][G_CHANGE_AT]) changed_group = cur;

    // RESETS TO GIVE
    want_run = tx_want && !tx_go ? want_cycles + 1 : 0;
    if (rst_count > 0) rst_count--;
    else if (cur >= 0 && gr[cur][G_FATE] == CUT_FRAME && in_frame && started - 1 == gr[cur][G_CUT_SEGMENT] &&
             byte_count == gr[cur][G_CUT_POINT] && !rst_now && (tx_go || tx_en))
      rst_count = int'(gr[cur][G_RESET_LENGTH]);
    else if (cur >= 0 && gr[cur][G_FATE] == CUT_WAITING && tx_want && started == gr[cur][G_CUT_SEGMENT] &&
             want_run == gr[cur][G_CUT_POINT] + 1 && !rst_now)
      rst_count = int'(gr[cur][G_RESET_LENGTH]);
    else if (cur >= 0 && gr[cur][G_FATE] == CUT_AT_GO && tx_want && !tx_go &&
             started == gr[cur][G_CUT_SEGMENT] && want_run == go_delay && !rst_now) begin
      rst_count = int'(gr[cur][G_RESET_LENGTH]);
      go_in_reset <= 1'b1;
    end else if (reset_request >= 0 && reset_done != reset_request && cur < 0 && !in_frame && c > busy_to + 1 &&
                 !rst_now && !rst_1) begin
      rst_count = int'(gr[reset_request][G_PRE_RESET]);
      closing = -1;
    end else if (flip_request >= 0 && flip_ready != flip_request && !hold_for_flip && cur < 0 && !in_frame &&
                 !rst_now) begin
      hold_for_flip = 1'b1;
      flip_seen = -1;
      rst_count = int'(gr[flip_request][G_RESET_LENGTH]);
    end
    if (hold_for_flip) begin
      if (rst_now && c >= last_rst && flip_ready != flip_request && rst_1) flip_ready = flip_request;
      if (flip_seen >= 0 && c >= flip_seen + 16 && rst_count == 0) hold_for_flip = 1'b0;
    end
    if (!rst_now && rst_1 && reset_request >= 0 && reset_done != reset_request && cur < 0) reset_done = reset_request;
    eth_rst <= rst_count > 0 || hold_for_flip;
    if (rst_count == 0 && !hold_for_flip) go_in_reset <= 1'b0;

    // NEXT GO
    want_cycles <= want_run;
    go_block <= tx_go ? 1'b1 : tx_want ? go_block : 1'b0;
    go_delay <= go_delay_of(cur, started);

    // HISTORY
    over_sync <= {over_sync[0], handover};
    en_1     <= tx_en;
    want_1   <= tx_want;
    go_1     <= tx_go;
    rst_1    <= rst_now;
    back_1   <= handback;
    own_1    <= own;
    sync_1   <= synced;
    addr_1   <= read_addr;
    if (tx_en || handback != back_1) idle_since = c;
    if (c > idle_since + STALL && !ended) begin
      check(PROGRESS, 1'b0, $sformatf("nothing sent or returned for %0d cycles", STALL));
      ended = 1'b1;
    end
  end

  // REPORT
  task automatic report();
    int cases_failed;
    int pass_count [CHECKS], fail_count [CHECKS];
    cases_failed = 0;
    if (next_frame != frames) begin
      now_case = fr_group[next_frame] >= 0 ? int'(gr[fr_group[next_frame]][G_CASE]) : 0;
      check(FRAME, 1'b0, $sformatf("%0d of %0d expected frames seen", next_frame, frames));
    end
    for (int k = 0; k < CHECKS; k++) begin pass_count[k] = 0; fail_count[k] = 0; end
    for (int n = 0; n < cases; n++) begin
      string row;
      bit bad;
      row = "";
      bad = 1'b0;
      for (int k = 0; k < CHECKS; k++)
        if (errors[n][k] != 0) begin
          bad = 1'b1;
          fail_count[k]++;
          row = {row, " ", check_name[k]};
          $display("FAILED %s %s %0d", check_name[k], case_name[n], errors[n][k]);
        end else if (compares[n][k] != 0)
          pass_count[k]++;
      if (bad) cases_failed++;
      $display("%s %-20s%s", bad ? "FAIL" : "pass", case_name[n], bad ? {" failing:", row} : "");
    end
    $display("frames %0d, bytes %0d, eth cycles %0d", frames_seen, bytes_seen, cycle);
    $display("tx_want to tx_go in the same cycle %0d times, longest wait for tx_want %0d cycles", corner_want_same_cycle,
             want_latency_max);
    if (return_lag_min == NEVER) $display("no return after a frame, sender_busy one cycle after the flip %0d times",
                                          corner_busy_lag);
    else $display("handback %0d to %0d cycles after the last FCS byte, sender_busy one cycle after the flip %0d times",
                  return_lag_min, return_lag_max, corner_busy_lag);
    $display("resets released with handover 0: %0d, with handover 1: %0d", corner_reset_handover[0],
             corner_reset_handover[1]);
    for (int k = 0; k < CHECKS; k++)
      $display("%s: %0d passed, %0d failed", check_name[k], pass_count[k], fail_count[k]);
    $display("ql_sender: %0d passed, %0d failed", cases - cases_failed, cases_failed);
    if (cases_failed != 0) $fatal(1, "tb_ql_sender: failed");
  endtask

  // FILES
  initial begin
    string folder;
    int    file, fields;
    void'($value$plusargs("plant=%s", plant));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "tb_ql_sender: +vectors= is required");
    $readmemh({folder, "/frames.hex"}, frame_byte);
    $readmemh({folder, "/values.hex"}, value_word);

    file = $fopen({folder, "/cases.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_sender: cannot open cases.txt");
    cases = 0;
    forever begin
      string name;
      fields = $fscanf(file, "%s %d %d", name, case_first[cases], case_last[cases]);
      if (fields <= 0) break;
      if (fields != 3) $fatal(1, "tb_ql_sender: unparsed line %0d of cases.txt", cases + 1);
      case_name[cases++] = name;
    end
    $fclose(file);

    file = $fopen({folder, "/groups.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_sender: cannot open groups.txt");
    groups = 0;
    forever begin
      fields = 0;
      for (int k = 0; k < COLUMNS; k++) fields += $fscanf(file, "%d", gr[groups][k]) == 1;
      if (fields == 0) break;
      if (fields != COLUMNS) $fatal(1, "tb_ql_sender: unparsed line %0d of groups.txt", groups + 1);
      groups++;
    end
    $fclose(file);

    file = $fopen({folder, "/frames.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_sender: cannot open frames.txt");
    frames = 0;
    forever begin
      fields = $fscanf(file, "%d %d %d %d %d", fr_group[frames], fr_segment[frames], fr_offset[frames],
                       fr_length[frames], fr_full[frames]);
      if (fields <= 0) break;
      if (fields != 5) $fatal(1, "tb_ql_sender: unparsed line %0d of frames.txt", frames + 1);
      frames++;
    end
    $fclose(file);
    if (groups == 0 || frames == 0 || cases == 0) $fatal(1, "tb_ql_sender: empty schedule");

    wait (ended || (p_next == groups && finished == groups - 1));
    repeat (64) @(posedge eth_clk);
    report();
    $finish;
  end

endmodule
