// Sends each group that ql_group hands over as quick-look datagrams and returns the output buffer.
module ql_sender import ql_pkg::*; (
  input  logic        clk, rst,
  // group hand-over
  input  logic        handover,
  input  ql_header_t  header,
  output logic        handback,
  output logic [11:0] read_addr,
  input  logic [15:0] read_data,
  // station and destination
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [15:0] src_port,
  input  logic [47:0] dest_mac,
  input  logic [31:0] dest_ip,
  input  logic [15:0] dest_port,
  // transmit share
  output logic        tx_want,
  input  logic        tx_go,
  output logic        tx_en,
  output logic [7:0]  tx_data,
  output logic        tx_busy,
  // status
  output logic [31:0] groups_sent, datagrams_sent,
  output logic        sender_busy
);
  localparam logic [31:0] WORD0        = 32'h514C010A;   // magic, format 1, ten header words
  localparam logic [11:0] SEGMENT_BINS = 12'd512;
  localparam logic [10:0] HEADER_LAST  = 11'd81;         // last byte before the bins, counted from the first MAC byte
  localparam logic [6:0]  WORDS_FIRST  = 7'd42;          // first byte of header word 0
  localparam logic [3:0]  GAP_BYTES    = 4'd12;

  // Bytes of the Ethernet, IPv4 and UDP headers that are not constant, first byte on top
  typedef struct packed {
    logic [47:0] dest_mac;
    logic [47:0] src_mac;
    logic [15:0] ip_length;
    logic [15:0] ip_checksum;
    logic [31:0] src_ip;
    logic [31:0] dest_ip;
    logic [15:0] src_port;
    logic [15:0] dest_port;
    logic [15:0] udp_length;
  } ring_t;

  localparam int RING_W = $bits(ring_t);

  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_HEADER, S_BINS, S_FCS, S_GAP} state_t;

  // HAND-OVER
  // The synchronizer is not reset, so the sender can return on its own reset
  // a group handed over before or during it.
  logic handover_seen;
  logic active;                            // a group is taken and not yet returned

  initial handback = 1'b0;

  cdc_bit u_handover (.clk, .rst(1'b0), .d(handover), .q(handover_seen));

  assign sender_busy = handback != handover_seen;

  wire take = sender_busy && !active;

  // SEGMENT SET-UP
  // Runs after the take and, for the next segment, while the FCS and the gap
  // go out, so the checksum is in the header ring before tx_want rises.
  state_t        state;
  ring_t         ring;
  logic [15:0]   number;                   // group number, groups_sent at the take
  logic [11:0]   left;                     // bins of this segment and the ones after it
  logic [7:0]    segment;
  logic [4:0]    prep;
  logic [9:0]    seg_bins;
  logic          seg_last, sending_last;
  logic [15:0]   ip_length, udp_length;
  logic [10:0]   bins_end;                 // byte before the last bin byte
  logic [16:0]   sum_src;
  logic [17:0]   sum_dest;
  logic [18:0]   sum_all;
  logic [16:0]   sum_fold;
  logic          frame_ready;
  logic          bins_last, fcs_done;

  wire go           = tx_go && tx_want;
  wire next_segment = state == S_BINS && bins_last && !sending_last;
  wire finish       = (fcs_done && sending_last) || (prep[0] && left == '0);

  always_ff @(posedge clk) begin
    seg_bins   <= left > SEGMENT_BINS ? 10'd512 : left[9:0];
    seg_last   <= left <= SEGMENT_BINS;
    ip_length  <= 16'd68 + {5'd0, seg_bins, 1'b0};
    udp_length <= 16'd48 + {5'd0, seg_bins, 1'b0};
    bins_end   <= 11'd80 + {seg_bins, 1'b0};
    sum_src    <= {1'b0, ring.src_ip[31:16]} + {1'b0, ring.src_ip[15:0]};
    sum_dest   <= {2'd0, ring.dest_ip[31:16]} + {2'd0, ring.dest_ip[15:0]} + 18'h0C511;
    sum_all    <= {2'd0, sum_src} + {1'b0, sum_dest} + {3'd0, ip_length};
    sum_fold   <= {1'b0, sum_all[15:0]} + {14'd0, sum_all[18:16]};
  end

  always_ff @(posedge clk)
    if (rst) begin
      handback       <= handover_seen;
      active         <= 1'b0;
      prep           <= '0;
      frame_ready    <= 1'b0;
      groups_sent    <= '0;
      datagrams_sent <= '0;
    end else begin
      prep <= {prep[3:1], prep[0] && left != '0, take || next_segment};
      if (take) begin
        active  <= 1'b1;
        segment <= '0;
        left    <= header.bin_count;
        number  <= groups_sent[15:0];
      end
      if (next_segment) begin
        segment <= segment + 8'd1;
        left    <= left - SEGMENT_BINS;
      end
      if (prep[4])  frame_ready <= 1'b1;
      else if (go)  frame_ready <= 1'b0;

      if (take && groups_sent != '1)         groups_sent    <= groups_sent + 1'b1;
      if (fcs_done && datagrams_sent != '1) datagrams_sent <= datagrams_sent + 1'b1;
      if (finish) begin
        active   <= 1'b0;
        handback <= !handback;
      end
    end

  // HEADER RING
  // The station, destination and segment bytes leave through a ring that
  // turns one byte a cycle as they go out and stands in place again after
  // the UDP header, which keeps a multiplexer over 30 bytes off the byte
  // path. The fields that change with the segment are written into it while
  // it stands. The constant bytes in between come from the byte position.
  logic ring_step;

  always_ff @(posedge clk)
    if (take) begin
      ring <= '{
        dest_mac:    dest_mac,
        src_mac:     src_mac,
        ip_length:   16'h0000,
        ip_checksum: 16'h0000,
        src_ip:      src_ip,
        dest_ip:     dest_ip,
        src_port:    src_port,
        dest_port:   dest_port,
        udp_length:  16'h0000
      };
    end else if (ring_step) begin
      ring <= {ring[RING_W-9:0], ring[RING_W-1 -: 8]};
    end else if (prep[4]) begin
      ring.ip_length   <= ip_length;
      ring.ip_checksum <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});
      ring.udp_length  <= udp_length;
    end

  // HEADER WORDS
  // The ten header words are read from header, which ql_group holds while
  // the sender owns the buffer, and shift out of a word register loaded
  // every four bytes.
  logic [9:0]  word_select;                // one-hot, word 0 in bit 0
  logic [31:0] word_next, head_word;
  logic [31:0] words [10];
  logic [3:0]  segments;

  always_comb begin
    segments = 4'(header.bin_count[11:9]) + 4'(header.bin_count[8:0] != '0);
    words = '{WORD0, header.seq, header.trig_time,
              {header.flags, 5'd0, header.reason, 7'd0, header.page},
              {8'd0, header.lines, header.skipped},
              {number, segment, 4'd0, segments},
              header.line_start,
              {2'd0, header.line_samples, 10'd0, header.trig_delay},
              {4'd0, header.bin_count, header.looks, 8'd1 << header.bins_log2},
              {10'd0, header.shift, 10'd0, header.out_shift}};
    word_next = '0;
    for (int w = 0; w < 10; w++)
      word_next = word_next | (words[w] & {32{word_select[w]}});
  end

  // FRAME SEQUENCE
  // Byte positions are counted from the first MAC byte. The compares are
  // registered one byte ahead, and the bin reads are addressed three bytes
  // ahead of use to cover the buffer latency.
  logic [10:0] pos;
  logic [3:0]  gap_count;
  logic        head_fetch, head_last, word_step;
  logic [7:0]  bin_low;

  // pipeline stage ahead of the output register
  logic        s1_en, s1_data, s1_sfd, s1_fcs, s1_fcs_last;
  logic [7:0]  s1_byte;
  logic [1:0]  s1_fcs_index;

  // constant bytes of the Ethernet, IPv4 and UDP headers
  function automatic logic [7:0] fixed_byte(input logic [6:0] k);
    case (k)
      7'd12:   return 8'h08;                // type 0x0800
      7'd14:   return 8'h45;                // version 4, five words
      7'd20:   return 8'h40;                // don't fragment
      7'd22:   return 8'h40;                // TTL 64
      7'd23:   return 8'h11;                // UDP
      default: return 8'h00;
    endcase
  endfunction

  // each header word is loaded on the byte before its first
  always_ff @(posedge clk)
    if (go) begin
      word_select <= 10'd1;
    end else if (state == S_HEADER && (word_step || pos[6:0] == WORDS_FIRST - 7'd1) && pos[1:0] == 2'd1) begin
      head_word   <= word_next;
      word_select <= word_select << 1;
    end else begin
      head_word   <= head_word << 8;
    end

  always_ff @(posedge clk) begin
    head_fetch <= state == S_HEADER && pos == HEADER_LAST - 11'd2;
    head_last  <= state == S_HEADER && pos == HEADER_LAST - 11'd1;
    bins_last  <= state == S_BINS && pos == bins_end;
  end

  always_ff @(posedge clk)
    if (rst) begin
      state        <= S_IDLE;
      tx_want      <= 1'b0;
      tx_busy      <= 1'b0;
      ring_step    <= 1'b0;
      word_step    <= 1'b0;
      s1_en        <= 1'b0;
      s1_data      <= 1'b0;
      s1_sfd       <= 1'b0;
      s1_fcs       <= 1'b0;
      s1_fcs_last  <= 1'b0;
    end else begin
      s1_en       <= 1'b0;
      s1_data     <= 1'b0;
      s1_sfd      <= 1'b0;
      s1_fcs      <= 1'b0;
      s1_fcs_last <= 1'b0;
      s1_byte     <= 8'h55;
      pos         <= pos + 11'd1;

      case (state)
        S_IDLE:
          if (frame_ready) tx_want <= 1'b1;

        S_PREAMBLE: begin
          s1_en <= 1'b1;
          if (pos[2:0] == 3'd7) begin
            s1_byte   <= 8'hD5;
            s1_sfd    <= 1'b1;
            pos       <= '0;
            ring_step <= 1'b1;
            word_step <= 1'b0;
            state     <= S_HEADER;
          end
        end

        S_HEADER: begin
          s1_en     <= 1'b1;
          s1_data   <= 1'b1;
          s1_byte   <= ring_step ? ring[RING_W-1 -: 8] : word_step ? head_word[31:24] : fixed_byte(pos[6:0]);
          // The ring stands under the constant bytes 12 to 15, 18 to 23 and
          // 40 to 41, so each step is set on the byte before it is needed.
          case (pos[6:0])
            7'd11, 7'd17, 7'd39: ring_step <= 1'b0;
            7'd15, 7'd23:        ring_step <= 1'b1;
            WORDS_FIRST - 7'd1:  word_step <= 1'b1;
            default: ;
          endcase
          if (head_last) begin
            word_step <= 1'b0;
            state     <= S_BINS;
          end
        end

        S_BINS: begin
          s1_en   <= 1'b1;
          s1_data <= 1'b1;
          s1_byte <= pos[0] ? bin_low : read_data[15:8];
          if (!pos[0]) bin_low <= read_data[7:0];
          if (bins_last) begin
            pos   <= '0;
            state <= S_FCS;
          end
        end

        S_FCS: begin
          s1_en        <= 1'b1;
          s1_fcs       <= 1'b1;
          s1_fcs_index <= pos[1:0];
          s1_fcs_last  <= pos[1:0] == 2'd3;
          if (pos[1:0] == 2'd3) begin
            gap_count <= '0;
            state     <= S_GAP;
          end
        end

        // The next frame may be started on the last cycle of tx_busy, so its
        // first byte follows exactly twelve idle bytes.
        default: begin
          gap_count <= gap_count + 4'd1;
          if (gap_count == GAP_BYTES && frame_ready) tx_want <= 1'b1;
          if (gap_count == GAP_BYTES + 4'd1) begin
            tx_busy <= 1'b0;
            state   <= S_IDLE;
          end
        end
      endcase

      // The first preamble byte is already in s1_byte when tx_go arrives.
      if (go) begin
        tx_want      <= 1'b0;
        tx_busy      <= 1'b1;
        s1_en        <= 1'b1;
        sending_last <= seg_last;
        pos          <= 11'd2;
        state        <= S_PREAMBLE;
      end
    end

  // BUFFER READ
  // The address stops at the segment's last bin, so the reads that run ahead
  // of the byte path never leave the group.
  logic [9:0] reads_left;

  always_ff @(posedge clk)
    if (go) begin
      read_addr  <= {segment[2:0], 9'd0};
      reads_left <= seg_bins - 10'd1;
    end else if ((head_fetch || (state == S_BINS && !pos[0])) && reads_left != '0) begin
      read_addr  <= read_addr + 12'd1;
      reads_left <= reads_left - 10'd1;
    end

  // OUTPUT AND FCS
  logic [31:0] crc, crc_next;

  eth_crc_byte u_crc (.crc_in(crc), .data(s1_byte), .crc_out(crc_next));

  always_ff @(posedge clk)
    if (rst) begin
      tx_en    <= 1'b0;
      tx_data  <= '0;
      fcs_done <= 1'b0;
      crc      <= '1;
    end else begin
      tx_en    <= go || s1_en;
      tx_data  <= s1_fcs ? ~crc[8 * int'(s1_fcs_index) +: 8] : go || s1_en ? s1_byte : 8'h00;
      fcs_done <= s1_fcs_last;
      if (s1_sfd)       crc <= '1;
      else if (s1_data) crc <= crc_next;
    end

endmodule
