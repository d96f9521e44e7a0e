// Recorder record framer, 8b/10b lanes and 10-to-4 gearboxes in rec_sclk.
module rec_framer import sar_pkg::*; #(
  parameter int PREFILL = 256,          // words buffered before a long record starts
  parameter int LEVEL_W = 12
) (
  input  logic               clk,
  input  logic               rst,
  // FIFO head
  input  logic [33:0]        head,      // sop, eop, data
  input  logic               empty,
  input  logic [LEVEL_W-1:0] level,
  input  logic               last_pending,
  output logic               pop,
  // lanes, bit 0 of each nibble leaves first
  output logic [1:0][3:0]    lane_bits,
  // records
  output logic               publish,   // end symbol of a counted record has left
  output logic [31:0]        publish_count,
  output logic               idle
);
  typedef enum logic [2:0] {
    S_IDLE, S_HIGH, S_LOW, S_CRC_HIGH, S_CRC_LOW, S_END
  } state_t;

  localparam logic [9:0] K28_5_NEG = 10'b0011111010;

  // FIFO HEAD
  logic        next_valid, next_sop, next_eop, take_word;
  logic [31:0] next_word;

  assign next_valid = !empty;
  assign {next_sop, next_eop, next_word} = head;
  assign pop = take_word;

  // SYMBOL SLOTS
  // Each lane takes one symbol every 2.5 cycles, so a pair of symbols is
  // loaded on phases 0 and 2 of a five-cycle frame.
  // The record state takes its own copy of the slot, placed by its enables.
  logic [2:0] phase;
  logic       slot, dup_slot_state, slot_ahead;

  assign slot_ahead = (phase == 3'd4) || (phase == 3'd1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase          <= '0;
      slot           <= 1'b1;
      dup_slot_state <= 1'b1;
    end else begin
      phase          <= (phase == 3'd4) ? 3'd0 : phase + 1'b1;
      slot           <= slot_ahead;
      dup_slot_state <= slot_ahead;
    end

  // RECORD STATE
  state_t      state;
  logic [1:0]  idle_count;
  logic [1:0]  word_index;               // saturates at 3
  logic [15:0] word_low;
  logic        word_last;
  logic [31:0] crc, crc_from_crc, crc_from_data, crc_sent;
  logic [7:0]  record_type;
  logic [31:0] record_first, record_count;
  logic [2:0]  publish_wait;
  logic [31:0] publish_next;
  logic        start_ok, start, cut, enough;
  logic [15:0] pair_bytes;
  logic [1:0]  pair_k;

  // CRC TERMS
  // The CRC step is linear, so its register and data terms are formed apart.
  // Each is built from kept four-input parities, because ABC otherwise shares
  // XOR terms across bits and chains eight or nine LUTs.
  logic [31:0] crc_shifted, crc_data_term;
  (* keep *) logic [15:0] crc_data;

  assign crc_data = state == S_LOW ? word_low : next_word[31:16];

  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [31:0] SHIFT_TAPS = link_pkg::crc_taps(5'(j));
    localparam logic [15:0] DATA_TAPS  = link_pkg::crc_data_taps(5'(j));
    (* keep *) logic [7:0] shift_part;
    (* keep *) logic [3:0] data_part;

    for (genvar g = 0; g < 8; g++) begin : g_shift
      assign shift_part[g] = ^(crc[4*g +: 4] & SHIFT_TAPS[4*g +: 4]);
    end
    for (genvar g = 0; g < 4; g++) begin : g_data
      assign data_part[g] = ^(crc_data[4*g +: 4] & DATA_TAPS[4*g +: 4]);
    end

    assign crc_shifted[j]   = ^shift_part;
    assign crc_data_term[j] = ^data_part;
  end

  // SLOT DECISIONS
  // Slots are at least two cycles apart, and the state, the CRC and the head
  // word change only on a slot or, for a head that was empty, in between. So
  // every slot decision and the symbol pair are taken on the cycle ahead of
  // the slot and registered. A word that lands in that cycle is seen one slot
  // later, by the decisions and the FIFO read alike.
  logic cut_ahead;

  // A record is cut when the FIFO runs dry or a new record begins inside it
  assign cut_ahead = !next_valid || (next_sop != (word_index == 2'd0));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_from_crc  <= '0;
      crc_from_data <= '0;
      cut           <= 1'b1;
      start         <= 1'b0;
      enough        <= 1'b0;
      take_word     <= 1'b0;
    end else begin
      crc_from_crc  <= crc_shifted;
      crc_from_data <= crc_data_term;
      enough        <= level >= LEVEL_W'(PREFILL) || last_pending;
      take_word     <= slot_ahead && ((state == S_HIGH && !cut_ahead) ||
                                      (state == S_IDLE && next_valid && !next_sop));
      if (slot_ahead) begin
        cut   <= cut_ahead;
        start <= start_ok;
      end
    end

  assign crc_sent = ~crc;
  assign start_ok = idle_count == 2'd2 && next_valid && next_sop && enough;

  // RECORD FIELDS
  // The fields feed the published count, which sits by the Ethernet side, so
  // they are taken a cycle after their word from registered copies of the
  // word, its index and the take, not from the slot decision itself.
  logic        field_take;
  logic [1:0]  field_index;
  logic [31:0] field_word;

  always_ff @(posedge clk) begin
    field_take  <= dup_slot_state && state == S_HIGH && !cut;
    field_index <= word_index;
    field_word  <= next_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_type  <= '0;
      record_first <= '0;
      record_count <= '0;
    end else if (field_take) begin
      unique case (field_index)
        2'd0:    record_type  <= field_word[31:24];
        2'd1:    record_first <= field_word;
        2'd2:    record_count <= field_word;
        default: ;
      endcase
    end

  // PUBLISHED COUNT
  // Formed ahead of the end pair. The record fields settle a cycle after word 2 or 3,
  // and the end pair is chosen three slots after the last word at least.
  logic [31:0] line_publish, gap_publish;
  logic        line_done, gap_done;

  always_ff @(posedge clk) begin
    line_publish <= record_first + 1'b1;
    gap_publish  <= record_first + record_count;
    line_done    <= record_type == REC_LINE && word_index >= 2'd2;
    gap_done     <= record_type == REC_GAP && word_index == 2'd3;
  end

  always_comb begin
    pair_bytes = {K28_5, K28_5};
    pair_k     = 2'b11;
    unique case (state)
      S_IDLE:     if (start_ok) pair_bytes = {K27_7, K27_7};
      S_HIGH:     if (cut_ahead) pair_bytes = {K30_7, K30_7};
                  else begin pair_bytes = next_word[31:16]; pair_k = 2'b00; end
      S_LOW:      begin pair_bytes = word_low;        pair_k = 2'b00; end
      S_CRC_HIGH: begin pair_bytes = crc_sent[31:16]; pair_k = 2'b00; end
      S_CRC_LOW:  begin pair_bytes = crc_sent[15:0];  pair_k = 2'b00; end
      default:    pair_bytes = {K29_7, K29_7};
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= S_IDLE;
      idle_count   <= '0;
      word_index   <= '0;
      word_low     <= '0;
      word_last    <= 1'b0;
      crc          <= link_pkg::CRC_INIT;
      publish_wait <= '0;
    end else if (dup_slot_state) begin
      if (publish_wait != '0) publish_wait <= publish_wait - 1'b1;

      unique case (state)
        S_IDLE:
          if (start) begin
            state      <= S_HIGH;
            word_index <= '0;
            crc        <= link_pkg::CRC_INIT;
          end else if (idle_count != 2'd2) begin
            idle_count <= idle_count + 1'b1;
          end

        S_HIGH:
          if (cut) begin
            state      <= S_IDLE;
            idle_count <= '0;
          end else begin
            state     <= S_LOW;
            word_low  <= next_word[15:0];
            word_last <= next_eop;
            crc       <= crc_from_crc ^ crc_from_data;
            if (word_index != 2'd3) word_index <= word_index + 1'b1;
          end

        S_LOW: begin
          crc   <= crc_from_crc ^ crc_from_data;
          state <= word_last ? S_CRC_HIGH : S_HIGH;
        end

        S_CRC_HIGH: state <= S_CRC_LOW;
        S_CRC_LOW:  state <= S_END;

        default: begin
          state      <= S_IDLE;
          idle_count <= '0;
          if (line_done || gap_done) publish_wait <= 3'd6;
        end
      endcase
    end

  // The next count is loaded two cycles after the end pair is chosen, through
  // two registers, because the count registers sit by the Ethernet side and
  // the record state by the output pins (5.6 ns of routing into a single
  // load register on slot seed 1 of a934717). It is needed only six slots
  // later, and the fields it is formed from change only with the next
  // record's second word.
  logic publish_end, publish_end_line, publish_load, publish_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      publish_end      <= 1'b0;
      publish_end_line <= 1'b0;
      publish_load     <= 1'b0;
      publish_line     <= 1'b0;
    end else begin
      publish_end      <= dup_slot_state && state == S_END && (line_done || gap_done);
      publish_end_line <= line_done;
      publish_load     <= publish_end;
      publish_line     <= publish_end_line;
    end

  always_ff @(posedge clk)
    if (publish_load) publish_next <= publish_line ? line_publish : gap_publish;

  // The count is published six slots after the end pair is chosen, which is
  // after its last bit has left the gearbox and the output register.
  logic publish_early;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      publish_early <= 1'b0;
      publish       <= 1'b0;
      idle          <= 1'b0;
    end else begin
      publish_early <= slot && publish_wait == 3'd1;
      publish       <= publish_early;
      idle          <= state == S_IDLE && idle_count == 2'd2 && empty &&
                       publish_wait == '0 && !publish_early && !publish;
    end

  // The published count is read only with publish, so it takes no reset and
  // may sit by the Ethernet side away from the reset net. Its load enable is
  // a register, because the slot logic sits by the output pins and the count
  // by the reader (6.2 ns of routing into the enable on golden seed 4 of
  // a934717).
  always_ff @(posedge clk)
    if (publish_early) publish_count <= publish_next;

  // ENCODE
  // The pair is encoded for both starting disparities over the two cycles
  // after it is chosen, 5b/6b then 3b/4b, and the next slot only picks one
  // form, which keeps the code tables out of the slot path.
  localparam logic [9:0] K28_5_POS = 10'b1100000101;

  logic [1:0][7:0] pair_data;              // indexed by lane
  logic [1:0]      pair_is_k;

  // After a reset the first pair chosen is an abort, so a receiver drops a
  // record that the reset cut. Two K28.5 from the code registers go ahead of
  // it for the receiver to lock on.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pair_data <= {K30_7, K30_7};
      pair_is_k <= 2'b11;
    end else if (slot_ahead) begin
      pair_data <= {pair_bytes[7:0], pair_bytes[15:8]};
      pair_is_k <= {pair_k[0], pair_k[1]};
    end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [1:0][5:0] six, six_q;           // indexed by starting disparity
    logic [1:0]      mid, mid_q, alternate, alternate_q;
    logic [1:0][3:0] four;
    logic [1:0]      after, after_q;
    logic [1:0][9:0] code_q;
    logic [9:0]      code;
    logic            disparity;

    for (genvar d = 0; d < 2; d++) begin : g_form
      logic [7:0] stage_a;
      logic [4:0] stage_b;

      for (genvar n = 0; n < 8; n++) begin : g_5b6b
        table6 #(.TRUTH(link_pkg::table_5b6b(3'(n), 1'(d)))) u_bit (
          .index({pair_is_k[l], pair_data[l][4:0]}), .out(stage_a[n])
        );
      end
      for (genvar n = 0; n < 5; n++) begin : g_3b4b
        table6 #(.TRUTH(link_pkg::table_3b4b(3'(n)))) u_bit (
          .index({pair_is_k[l], pair_data[l][7:5], mid_q[d], alternate_q[d]}), .out(stage_b[n])
        );
      end

      assign {six[d], mid[d], alternate[d]} = stage_a;
      assign {four[d], after[d]}            = stage_b;
    end

    // code_q resets to the two forms of K28.5, which the first slot takes
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        six_q       <= '0;
        mid_q       <= '0;
        alternate_q <= '0;
        code_q      <= {K28_5_POS, K28_5_NEG};
        after_q     <= 2'b01;
      end else begin
        six_q       <= six;
        mid_q       <= mid;
        alternate_q <= alternate;
        code_q      <= {{six_q[1], four[1]}, {six_q[0], four[0]}};
        after_q     <= after;
      end

    // The first symbol after reset is K28.5 sent at negative disparity
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        code      <= K28_5_NEG;
        disparity <= 1'b1;
      end else if (slot) begin
        code      <= code_q[disparity];
        disparity <= after_q[disparity];
      end

    // GEARBOX
    logic [9:0]  line_order;
    logic [7:0]  store;
    logic [11:0] merged;
    logic [3:0]  bits;

    for (genvar b = 0; b < 10; b++) begin : g_bit
      assign line_order[b] = code[9-b];
    end

    always_comb
      unique case (phase)
        3'd0:    merged = {2'b00, line_order};
        3'd2:    merged = {line_order, store[1:0]};
        default: merged = {4'b0000, store};
      endcase

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        store <= '0;
        bits  <= '0;
      end else begin
        store <= merged[11:4];
        bits  <= merged[3:0];
      end

    assign lane_bits[l] = bits;
  end

endmodule
