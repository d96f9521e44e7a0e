// Transmit framer for ARP replies and register protocol replies.
module eth_tx_frame (
  input  logic        clk,
  input  logic        rst,
  // ARP request seen, fields valid with the pulse
  input  logic        arp_valid,
  input  logic [47:0] arp_peer_mac,
  input  logic [31:0] arp_peer_ip,
  input  logic [47:0] arp_station_mac,
  input  logic [31:0] arp_station_ip,
  // register protocol reply, fields held until reply_sent
  input  logic        reply_ready,
  input  logic [47:0] reply_dst_mac,
  input  logic [31:0] reply_dst_ip,
  input  logic [15:0] reply_dst_port,
  input  logic [47:0] reply_src_mac,
  input  logic [31:0] reply_src_ip,
  input  logic [15:0] reply_src_port,
  input  logic [8:0]  reply_words,
  output logic        reply_sent,
  output logic [8:0]  reply_raddr,
  input  logic [31:0] reply_rdata,
  // transmit share
  input  logic        hold,                // start no frame
  output logic        idle,                // between frames, past the gap, nothing waiting
  // byte stream to the PHY
  output logic        tx_en,
  output logic [7:0]  tx_data
);
  localparam int HEADER_BYTES = 42;
  localparam int MIN_DATA     = 60;
  localparam int GAP_BYTES    = 12;

  typedef enum logic [2:0] {T_IDLE, T_PREAMBLE, T_DATA, T_FCS, T_GAP} tx_state_t;

  tx_state_t   state;
  logic [10:0] pos;

  // pending ARP reply
  logic        arp_pending;
  logic [47:0] pend_peer_mac, pend_station_mac;
  logic [31:0] pend_peer_ip, pend_station_ip;
  logic        reply_taken;

  // frame being sent
  logic        is_arp;
  logic [47:0] arp_dst_mac, arp_src_mac;
  logic [31:0] arp_dst_ip, arp_src_ip;
  logic [10:0] payload_early, data_early;   // one before the last payload and data bytes
  logic [10:0] reply_payload_early, reply_data_early;
  logic        header_end, payload_end, data_end;
  logic [15:0] ip_len, udp_len;
  logic [16:0] csum_src, csum_dst, csum_len;
  logic [18:0] csum_sum;
  logic [16:0] csum_fold;
  logic [15:0] ip_csum;
  logic [335:0] udp_header, arp_header, header_shift;
  logic        header_load, header_step;    // registered copies of the state, to keep fanout off the decode
  logic        in_header, in_payload;
  logic [7:0]  header_byte, payload_byte;
  logic [1:0]  payload_lane;                // byte of the buffer word, payload starts at byte 42

  // pipeline stage ahead of the output register
  logic        s1_en, s1_data, s1_sfd, s1_fcs;
  logic [7:0]  s1_byte;
  logic [1:0]  s1_fcs_index;
  logic [31:0] crc, crc_next;

  // HEADERS
  // The reply fields are held from long before reply_ready until reply_sent,
  // so the registered lengths and checksum have settled when the header loads.
  assign ip_len  = 16'd28 + {5'd0, reply_words, 2'b00};
  assign udp_len = 16'd8 + {5'd0, reply_words, 2'b00};

  always_ff @(posedge clk) begin
    reply_payload_early <= 11'(HEADER_BYTES - 2) + {reply_words, 2'b00};
    reply_data_early    <= reply_words < 9'd5 ? 11'(MIN_DATA - 2)
                                              : 11'(HEADER_BYTES - 2) + {reply_words, 2'b00};
    csum_src  <= {1'b0, reply_src_ip[31:16]} + {1'b0, reply_src_ip[15:0]};
    csum_dst  <= {1'b0, reply_dst_ip[31:16]} + {1'b0, reply_dst_ip[15:0]};
    csum_len  <= {1'b0, ip_len} + 17'h0C511;
    csum_sum  <= {2'd0, csum_src} + {2'd0, csum_dst} + {2'd0, csum_len};
    csum_fold <= {1'b0, csum_sum[15:0]} + {14'd0, csum_sum[18:16]};
    ip_csum   <= ~(csum_fold[15:0] + {15'd0, csum_fold[16]});
  end

  assign udp_header = {reply_dst_mac, reply_src_mac, 16'h0800,
                       8'h45, 8'h00, ip_len, 16'h0000, 16'h4000, 8'h40, 8'h11, ip_csum,
                       reply_src_ip, reply_dst_ip, reply_src_port, reply_dst_port, udp_len, 16'h0000};
  assign arp_header = {arp_dst_mac, arp_src_mac, 16'h0806,
                       16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002, arp_src_mac, arp_src_ip,
                       arp_dst_mac, arp_dst_ip};

  // A shift register, because a byte multiplexer over the header does not
  // meet timing at 166 MHz.
  always_ff @(posedge clk)
    if (header_load)      header_shift <= is_arp ? arp_header : udp_header;
    else if (header_step) header_shift <= {header_shift[327:0], 8'h00};

  assign header_byte  = header_shift[335:328];
  assign payload_lane = pos[1:0] ^ 2'b10;
  assign payload_byte = reply_rdata[31 - 8 * int'(payload_lane) -: 8];

  // Byte-position compares are registered one byte ahead, because pos counts
  // up by one a cycle through the data state.
  always_ff @(posedge clk) begin
    header_end  <= state == T_DATA && pos == 11'(HEADER_BYTES - 2);
    payload_end <= state == T_DATA && pos == payload_early;
    data_end    <= state == T_DATA && pos == data_early;
  end

  // FRAME SEQUENCE
  always_ff @(posedge clk)
    if (rst) begin
      state       <= T_IDLE;
      is_arp      <= 1'b0;
      header_load <= 1'b0;
      header_step <= 1'b0;
      arp_pending <= 1'b0;
      reply_taken <= 1'b0;
      reply_sent  <= 1'b0;
      s1_en       <= 1'b0;
      s1_data     <= 1'b0;
      s1_sfd      <= 1'b0;
      s1_fcs      <= 1'b0;
    end else begin
      reply_sent  <= 1'b0;
      header_load <= 1'b0;
      s1_en       <= 1'b0;
      s1_data     <= 1'b0;
      s1_sfd      <= 1'b0;
      s1_fcs      <= 1'b0;
      if (!reply_ready) reply_taken <= 1'b0;

      case (state)
        T_IDLE: begin
          pos <= '0;
          if (!hold && arp_pending) begin
            arp_pending  <= 1'b0;
            is_arp       <= 1'b1;
            arp_dst_mac  <= pend_peer_mac;
            arp_dst_ip   <= pend_peer_ip;
            arp_src_mac  <= pend_station_mac;
            arp_src_ip   <= pend_station_ip;
            payload_early <= '1;
            data_early    <= 11'(MIN_DATA - 2);
            state        <= T_PREAMBLE;
          end else if (!hold && reply_ready && !reply_taken) begin
            reply_taken  <= 1'b1;
            is_arp       <= 1'b0;
            payload_early <= reply_payload_early;
            data_early    <= reply_data_early;
            state        <= T_PREAMBLE;
          end
        end

        T_PREAMBLE: begin
          s1_en       <= 1'b1;
          s1_sfd      <= pos == 11'd7;
          s1_byte     <= pos == 11'd7 ? 8'hD5 : 8'h55;
          pos         <= pos + 11'd1;
          header_load <= pos == 11'd6;
          if (pos == 11'd7) begin
            pos         <= '0;
            header_step <= 1'b1;
            in_header   <= 1'b1;
            in_payload  <= 1'b0;
            state       <= T_DATA;
          end
        end

        // Payload words are addressed three bytes ahead of use, to cover the buffer read latency.
        T_DATA: begin
          s1_en   <= 1'b1;
          s1_data <= 1'b1;
          s1_byte <= in_header ? header_byte : in_payload ? payload_byte : 8'h00;
          if (header_end) begin
            in_header  <= 1'b0;
            in_payload <= !is_arp;
          end
          if (payload_end) in_payload <= 1'b0;

          if (pos == 11'd39)                            reply_raddr <= '0;
          else if (pos >= 11'd43 && pos[1:0] == 2'b11)  reply_raddr <= reply_raddr + 9'd1;

          pos <= pos + 11'd1;
          if (data_end) begin
            pos         <= '0;
            header_step <= 1'b0;
            state       <= T_FCS;
            reply_sent  <= !is_arp;
          end
        end

        T_FCS: begin
          s1_en        <= 1'b1;
          s1_fcs       <= 1'b1;
          s1_fcs_index <= pos[1:0];
          pos          <= pos + 11'd1;
          if (pos == 11'd3) begin
            pos   <= '0;
            state <= T_GAP;
          end
        end

        default: begin
          pos <= pos + 11'd1;
          if (pos == 11'(GAP_BYTES - 1)) state <= T_IDLE;
        end
      endcase

      // A request arriving while another waits replaces it.
      if (arp_valid) begin
        arp_pending      <= 1'b1;
        pend_peer_mac    <= arp_peer_mac;
        pend_peer_ip     <= arp_peer_ip;
        pend_station_mac <= arp_station_mac;
        pend_station_ip  <= arp_station_ip;
      end
    end

  assign idle = state == T_IDLE && !arp_pending && !(reply_ready && !reply_taken);

  // OUTPUT AND FCS
  eth_crc_byte u_crc (.crc_in(crc), .data(s1_byte), .crc_out(crc_next));

  always_ff @(posedge clk)
    if (rst) begin
      tx_en   <= 1'b0;
      tx_data <= '0;
      crc     <= '1;
    end else begin
      tx_en   <= s1_en;
      tx_data <= !s1_en ? 8'h00 : s1_fcs ? ~crc[8 * int'(s1_fcs_index) +: 8] : s1_byte;
      if (s1_sfd)       crc <= '1;
      else if (s1_data) crc <= crc_next;
    end
endmodule
