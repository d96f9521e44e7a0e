// Places every taken line in its group, sums its powers and hands a finished group to the sender.
module ql_group import ql_pkg::*; (
  input  logic               clk, rst,
  // settings as seen in proc_clk
  input  logic               enable,
  input  logic [7:0]         looks,
  input  logic [1:0]         bins_log2,
  input  logic [5:0]         scale_shift,
  input  logic [5:0]         out_shift,
  input  logic               settings_changed,
  // decimator
  input  logic               line_taken, line_skipped, gap_seen,
  input  logic               setup_valid,
  input  ql_setup_t          line_setup,
  input  logic               line_done,
  input  ql_line_t           line_info,
  input  logic               dec_busy,
  output logic               buffer_free,
  // engine
  output logic               engine_start,
  output logic [11:0]        engine_length,
  output logic [4:0]         engine_bits,
  output logic [5:0]         engine_shift,
  input  logic               engine_free, engine_busy,
  input  logic               out_valid,
  input  logic [11:0]        out_bin,
  input  logic signed [15:0] out_i, out_q,
  input  logic               out_last,
  // sender
  output ql_header_t         header,
  output logic               handover,
  input  logic               handback,
  input  logic               eth_clk,
  input  logic [11:0]        read_addr,
  output logic [15:0]        read_data,
  // status
  output logic [31:0]        lines_taken, lines_skipped, groups_dropped,
  output logic               idle
);

  localparam logic [2:0] COMPLETE   = 3'd0;
  localparam logic [2:0] LINE_SETUP = 3'd1;
  localparam logic [2:0] GAP        = 3'd2;
  localparam logic [2:0] SKIPPED    = 3'd3;
  localparam logic [2:0] SETTINGS   = 3'd4;
  localparam logic [2:0] DISABLED   = 3'd5;

  localparam int TAKES_LOG2  = 2;          // lines taken and not yet placed
  localparam int CLOSED_LOG2 = 2;          // groups closed and not yet handed over
  localparam int LINES_LOG2  = 2;          // lines placed and not yet summed
  localparam int COUNT_W     = LINES_LOG2 + 2;

  // A group finding the buffer owned waits bins + WAIT_EXTRA cycles. It is
  // seen ready ten cycles after the out_last of its last line, so the drop
  // falls at bins + 32, inside the model's hand-over bound of bins to bins + 64.
  localparam logic [12:0] WAIT_EXTRA = 13'd22;

  typedef struct packed {
    logic [7:0] looks;
    logic [1:0] bins_log2;
    logic [5:0] scale_shift;
    logic [5:0] out_shift;
  } settings_t;

  // Fields of the open group that placing and closing use; the rest of its
  // header goes into the closed-group store at the opening.
  typedef struct packed {
    logic [15:0] flags;
    logic [7:0]  lines;
    logic [7:0]  looks;
    logic [1:0]  bins_log2;
    logic [5:0]  shift;
    logic        page;
    logic [13:0] line_samples;
    logic [31:0] line_start;
    logic [5:0]  trig_delay;
  } open_t;

  // Header fields fixed when a group opens, and those known at its close
  typedef struct packed {
    logic [31:0] seq;
    logic [31:0] trig_time;
    logic        page;
    logic [15:0] skipped;
    logic [31:0] line_start;
    logic [13:0] line_samples;
    logic [5:0]  trig_delay;
    logic [11:0] bin_count;
    logic [7:0]  looks;
    logic [1:0]  bins_log2;
    logic [5:0]  shift;
    logic [5:0]  out_shift;
  } opened_t;

  typedef struct packed {
    logic [15:0] flags;
    logic [2:0]  reason;
    logic [7:0]  lines;
  } closed_t;

  // Events between two takes: the first close and the skips.
  typedef struct packed {
    logic        close;
    logic [2:0]  reason;
    logic [15:0] skips;
  } events_t;

  function automatic events_t merge(input events_t old, input logic close, input logic [2:0] reason,
                                    input logic skip);
    events_t result;
    result.close  = old.close || close;
    result.reason = old.close ? old.reason : reason;
    result.skips  = old.skips + 16'(skip && old.skips != 16'hFFFF);
    return result;
  endfunction

  function automatic logic [15:0] add_sat(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = 17'(a) + 17'(b);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // SETTINGS AND ENABLE
  // Two registers put a change behind a take decided on the same inputs. A
  // change that a later write undid before the word crossed arrives as
  // settings_changed with the old values, and closes the group all the same.
  settings_t settings_in, settings_1, settings_2, settings_3;
  logic      enable_1, enable_2, enable_3;
  logic      changed_1, changed_2;

  assign settings_in = '{looks: looks, bins_log2: bins_log2, scale_shift: scale_shift, out_shift: out_shift};

  always_ff @(posedge clk) begin
    settings_1 <= settings_in;
    settings_2 <= settings_1;
    settings_3 <= settings_2;
    if (rst) begin
      {enable_1, enable_2, enable_3} <= '0;
      {changed_1, changed_2}         <= '0;
    end else begin
      {enable_1, enable_2, enable_3} <= {enable, enable_1, enable_2};
      {changed_1, changed_2}         <= {settings_changed, changed_1};
    end
  end

  wire settings_change = settings_2 != settings_3 || changed_2;
  wire enable_clear    = enable_3 && !enable_2;

  // EVENTS OF THIS CYCLE
  // A tap event comes before a control change of the same cycle.
  logic       event_close;
  logic [2:0] event_reason;

  always_comb begin
    event_close = line_skipped || gap_seen || settings_change || enable_clear;
    if (line_skipped)         event_reason = SKIPPED;
    else if (gap_seen)        event_reason = GAP;
    else if (settings_change) event_reason = SETTINGS;
    else                      event_reason = DISABLED;
  end

  // TAKE QUEUE
  // Each taken line waits here with the settings of its take and the events
  // that followed it, until it is placed. Events while no line waits are
  // loose and act at once. The events after the newest line gather in a
  // register and enter the queue when the next line is taken, because a
  // read and write back of the queue's LUT RAM in one cycle missed 120 MHz.
  typedef enum logic [2:0] {IDLE, COMPARE, SPLIT, PLACE, FINISH} place_t;

  settings_t             take_settings [2**TAKES_LOG2];
  events_t               take_after    [2**TAKES_LOG2];
  events_t               newest_after;
  ql_setup_t             take_setup    [2**TAKES_LOG2];
  logic [2**TAKES_LOG2-1:0] take_known;  // setup kept from header word 7
  logic [TAKES_LOG2-1:0] take_head, take_tail, take_newest;
  logic [TAKES_LOG2:0]   take_count, take_left;
  events_t               loose;
  logic                  loose_any, pop;
  place_t                state;

  assign take_newest = take_tail - 1'b1;
  assign pop         = state == FINISH;
  assign take_left   = take_count - (TAKES_LOG2+1)'(pop);
  assign loose_any   = loose.close || loose.skips != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_head  <= '0;
      take_tail  <= '0;
      take_count <= '0;
      take_known <= '0;
      loose      <= '0;
    end else begin
      take_count <= take_left + (TAKES_LOG2+1)'(line_taken);
      if (pop)        take_head <= take_head + 1'b1;
      if (line_taken) take_tail <= take_tail + 1'b1;

      if (line_taken)       take_known[take_tail] <= 1'b0;
      else if (setup_valid) take_known[take_newest] <= 1'b1;

      if (!line_taken && take_left == '0)
        loose <= merge(state == IDLE ? '0 : loose, event_close, event_reason, line_skipped);
      else if (state == IDLE)
        loose <= '0;
    end

    if (line_taken) begin
      take_settings[take_tail] <= settings_3;
      take_after[take_newest]  <= newest_after;
      newest_after             <= merge('0, event_close, event_reason, 1'b0);
    end else if (take_left != '0) begin
      newest_after             <= merge(newest_after, event_close, event_reason, line_skipped);
    end
    if (setup_valid) take_setup[take_newest] <= line_setup;
  end

  // PLACEMENT
  // IDLE applies loose events, COMPARE and SPLIT close the open group on a
  // new setup, PLACE adds the line and starts the engine, FINISH closes a
  // full group and applies the events after the line.
  ql_line_t            line;
  logic                done_waiting, compared, differs;
  open_t               group;               // the open group, as far as placing needs it
  logic                group_open;
  logic [15:0]         skips;               // lines skipped since a group last opened
  logic [COUNT_W-1:0]  placed, summed;
  settings_t           head_settings;
  events_t             head_after;
  ql_setup_t           head_setup, setup_of_line, group_setup;

  wire done_any  = line_done || done_waiting;
  wire may_place = state == IDLE && !loose_any && take_count != '0;
  wire to_compare = may_place && !compared && (take_known[take_head] || done_any);
  wire to_place   = may_place && compared && done_any;

  assign head_settings = take_settings[take_head];
  assign head_after    = take_count == (TAKES_LOG2+1)'(1) ? newest_after : take_after[take_head];
  assign setup_of_line = '{page: line.page, line_samples: line.line_samples,
                           line_start: line.line_start, trig_delay: line.trig_delay};
  assign head_setup    = take_known[take_head] ? take_setup[take_head] : setup_of_line;
  assign group_setup   = '{page: group.page, line_samples: group.line_samples,
                           line_start: group.line_start, trig_delay: group.trig_delay};

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      done_waiting <= 1'b0;
      compared     <= 1'b0;
    end else begin
      if (line_done) done_waiting <= 1'b1;
      else if (state == PLACE) done_waiting <= 1'b0;
      case (state)
        IDLE:    if (to_compare)    state <= COMPARE;
                 else if (to_place) state <= PLACE;
        COMPARE: state <= SPLIT;
        SPLIT:   state <= done_any ? PLACE : IDLE;
        PLACE:   state <= FINISH;
        default: state <= IDLE;
      endcase
      if (state == SPLIT)       compared <= 1'b1;
      else if (state == FINISH) compared <= 1'b0;
    end
    if (line_done) line <= line_info;
    differs <= head_setup != group_setup;
  end

  // CLOSING
  logic       close_now;
  logic [2:0] close_reason;

  always_comb begin
    close_now    = 1'b0;
    close_reason = COMPLETE;
    case (state)
      IDLE:   {close_now, close_reason} = {loose.close, loose.reason};
      SPLIT:  {close_now, close_reason} = {differs, LINE_SETUP};
      FINISH: if (group.lines == group.looks) {close_now, close_reason} = {1'b1, COMPLETE};
              else                            {close_now, close_reason} = {head_after.close, head_after.reason};
      default: ;
    endcase
    close_now = close_now && group_open;
  end

  // A group's slot in the store is closed_tail from its opening. The fields
  // fixed at the opening are written then, and the rest at the close. The
  // open group takes a slot beyond the closed ones, so the store has twice
  // as many as may wait.
  opened_t                  store_opened [2**(CLOSED_LOG2+1)];
  closed_t                  store_closed [2**(CLOSED_LOG2+1)];
  logic [COUNT_W-1:0]       closed_mark  [2**(CLOSED_LOG2+1)];  // lines placed at the close
  logic [CLOSED_LOG2:0]     closed_head, closed_tail;
  logic [CLOSED_LOG2:0]     closed_count;
  logic                     closed_pop;
  opened_t                  head_opened;
  closed_t                  head_closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_head  <= '0;
      closed_tail  <= '0;
      closed_count <= '0;
    end else begin
      closed_count <= closed_count + (CLOSED_LOG2+1)'(close_now) - (CLOSED_LOG2+1)'(closed_pop);
      if (close_now)  closed_tail <= closed_tail + 1'b1;
      if (closed_pop) closed_head <= closed_head + 1'b1;
    end
    if (close_now) begin
      store_closed[closed_tail] <= '{flags: group.flags, reason: close_reason, lines: group.lines};
      closed_mark[closed_tail]  <= placed;
    end
  end

  assign head_opened = store_opened[closed_head];
  assign head_closed = store_closed[closed_head];

  // GROUP
  logic [LINES_LOG2-1:0] line_head, line_tail;
  logic [2:0]            line_attr [2**LINES_LOG2];  // bins_log2 and first of each placed line
  wire                   opening          = !group_open;
  wire [1:0]             line_bins_log2   = opening ? head_settings.bins_log2 : group.bins_log2;
  wire [5:0]             line_scale_shift = opening ? head_settings.scale_shift : group.shift;
  wire [12:0]            bins_round       = 13'(4'hF >> (3'd4 - 3'(head_settings.bins_log2)));

  always_ff @(posedge clk) begin
    if (rst) begin
      group_open   <= 1'b0;
      skips        <= '0;
      placed       <= '0;
      line_tail    <= '0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= state == PLACE;
      if (close_now) group_open <= 1'b0;
      else if (state == PLACE) group_open <= 1'b1;
      case (state)
        IDLE:    skips <= add_sat(skips, loose.skips);
        PLACE:   if (opening) skips <= '0;
        FINISH:  skips <= add_sat(skips, head_after.skips);
        default: ;
      endcase
      if (state == PLACE) begin
        placed    <= placed + 1'b1;
        line_tail <= line_tail + 1'b1;
      end
    end

    if (state == PLACE) begin
      line_attr[line_tail] <= {line_bins_log2, opening};
      engine_length <= line.length;
      engine_bits   <= line.bits;
      engine_shift  <= line_scale_shift;
      if (opening) begin
        group.flags        <= line.flags;
        group.lines        <= 8'd1;
        group.page         <= line.page;
        group.line_start   <= line.line_start;
        group.line_samples <= line.line_samples;
        group.trig_delay   <= line.trig_delay;
        group.looks        <= head_settings.looks;
        group.bins_log2    <= head_settings.bins_log2;
        group.shift        <= head_settings.scale_shift;
        store_opened[closed_tail] <= '{
          seq:          line.seq,
          trig_time:    line.trig_time,
          page:         line.page,
          skipped:      skips,
          line_start:   line.line_start,
          line_samples: line.line_samples,
          trig_delay:   line.trig_delay,
          bin_count:    12'((13'(line.length) + bins_round) >> head_settings.bins_log2),
          looks:        head_settings.looks,
          bins_log2:    head_settings.bins_log2,
          shift:        head_settings.scale_shift,
          out_shift:    head_settings.out_shift
        };
      end else begin
        group.lines <= group.lines + 8'd1;
        group.flags <= group.flags | line.flags;
      end
    end
  end

  // DETECTION AND SUMS
  logic       line_summed, scale_start, scale_done;
  logic       buf_we;
  logic [11:0] buf_addr;
  logic [15:0] buf_data;

  always_ff @(posedge clk)
    if (rst) begin
      line_head <= '0;
      summed    <= '0;
    end else begin
      if (out_valid && out_last) line_head <= line_head + 1'b1;
      if (line_summed)           summed    <= summed + 1'b1;
    end

  ql_multilook u_multilook (
    .clk, .rst,
    .in_valid(out_valid), .in_bin(out_bin), .in_i(out_i), .in_q(out_q), .in_last(out_last),
    .bins_log2(line_attr[line_head][2:1]), .first(line_attr[line_head][0]),
    .line_summed,
    .scale_start, .scale_count(head_opened.bin_count),
    .scale_out_shift(head_opened.out_shift), .scale_done,
    .buf_we, .buf_addr, .buf_data
  );

  ql_out_buffer u_out_buffer (
    .clk, .we(buf_we), .write_addr(buf_addr), .write_data(buf_data),
    .read_clk(eth_clk), .read_addr, .read_data
  );

  // HAND-OVER
  // The toggles and the header are not reset: a group handed over before a
  // processing reset stays the sender's until it returns the buffer.
  typedef enum logic [2:0] {H_IDLE, H_WAIT, H_SCALE, H_HEADER, H_HAND} hand_t;

  hand_t              hand;
  logic               handback_seen;
  logic [12:0]        wait_count;
  logic [COUNT_W-1:0] lines_left;

  // hand is known before the first reset edge as well, or a four-state run
  // would take handover, which is never reset, to an unknown value.
  initial handover = 1'b0;
  initial hand     = H_IDLE;

  cdc_bit u_handback (.clk, .rst(1'b0), .d(handback), .q(handback_seen));

  wire owned = handover != handback_seen;

  // the head group is ready once the lines placed at its close are summed
  assign lines_left = closed_mark[closed_head] - summed;
  wire ready = closed_count != '0 && (lines_left == '0 || lines_left[COUNT_W-1]);

  assign closed_pop = (hand == H_HAND) || (hand == H_WAIT && owned && wait_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      hand           <= H_IDLE;
      scale_start    <= 1'b0;
      groups_dropped <= '0;
    end else begin
      scale_start <= 1'b0;
      case (hand)
        H_IDLE:
          if (ready) begin
            if (!owned) begin
              scale_start <= 1'b1;
              hand        <= H_SCALE;
            end else begin
              hand <= H_WAIT;
            end
          end
        H_WAIT:
          if (!owned) begin
            scale_start <= 1'b1;
            hand        <= H_SCALE;
          end else if (wait_count == '0) begin
            hand <= H_IDLE;
            if (groups_dropped != '1) groups_dropped <= groups_dropped + 1'b1;
          end
        H_SCALE:
          if (scale_done) hand <= H_HEADER;
        H_HEADER:
          hand <= H_HAND;
        default:
          hand <= H_IDLE;
      endcase
    end
    if (hand == H_IDLE) wait_count <= 13'(head_opened.bin_count) + WAIT_EXTRA;
    else if (hand == H_WAIT) wait_count <= wait_count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (hand == H_HEADER)
      header <= '{seq: head_opened.seq, trig_time: head_opened.trig_time, flags: head_closed.flags,
                  reason: head_closed.reason, page: head_opened.page, lines: head_closed.lines,
                  skipped: head_opened.skipped, line_start: head_opened.line_start,
                  line_samples: head_opened.line_samples, trig_delay: head_opened.trig_delay,
                  bin_count: head_opened.bin_count, looks: head_opened.looks, bins_log2: head_opened.bins_log2,
                  shift: head_opened.shift, out_shift: head_opened.out_shift};
    if (hand == H_HAND)   handover <= !handover;
  end

  // COUNTERS
  always_ff @(posedge clk)
    if (rst) begin
      lines_taken   <= '0;
      lines_skipped <= '0;
    end else begin
      if (line_taken && lines_taken != '1)     lines_taken   <= lines_taken + 1'b1;
      if (line_skipped && lines_skipped != '1) lines_skipped <= lines_skipped + 1'b1;
    end

  // TAKE RULE AND IDLE
  // A line waits for the engine from its take until the engine begins it,
  // and another line is taken only while none waits or the engine is idle.
  // A loose close with no group open leaves nothing to do, so idle ignores it.
  wire line_waits = dec_busy || take_count != '0 || state != IDLE || !engine_free;

  always_ff @(posedge clk)
    if (rst) begin
      buffer_free <= 1'b0;
      idle        <= 1'b0;
    end else begin
      buffer_free <= !engine_busy || !line_waits;
      idle        <= !(enable || enable_1 || enable_2 || enable_3) && !line_waits && !engine_busy
                     && !done_waiting && !group_open && closed_count == '0
                     && hand == H_IDLE && placed == summed;
    end

  // HAZARDS
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(line_taken && !pop && take_count == (TAKES_LOG2+1)'(2**TAKES_LOG2)))
        else $error("ql_group: more than %0d lines taken and not placed", 2**TAKES_LOG2);
      assert (!(close_now && !closed_pop && closed_count == (CLOSED_LOG2+1)'(2**CLOSED_LOG2)))
        else $error("ql_group: more than %0d groups closed and not handed over", 2**CLOSED_LOG2);
      assert (!(line_done && done_waiting))
        else $error("ql_group: line_done before the previous line was placed");
      assert (!(state == PLACE && COUNT_W'(placed - summed) >= COUNT_W'(2**LINES_LOG2)))
        else $error("ql_group: more than %0d lines placed and not summed", 2**LINES_LOG2);
      assert (!(hand == H_HEADER && owned))
        else $error("ql_group: header loaded while the sender reads it");
    end
`endif

endmodule
