// RGMII gigabit PHY with its management port, and the host that talks to the image through it.
`timescale 1ps/1ps
module eth_phy (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       rst_n
);
  import tb_pkg::*;

  typedef byte unsigned bytes_t [$];

  localparam longint QUARTER = 2000;           // ps, quarter of the 8 ns receive clock
  localparam longint TX_EYE_MARGIN = 600;
  localparam logic [3:0] INBAND_STATUS = 4'b1101;  // full duplex, 1000 Mb/s, link up

  // HOST AND STATION ADDRESSES
  logic [47:0] host_mac = 48'h02_00_00_00_00_10;
  logic [31:0] host_ip = 32'hC0A8010A;
  logic [15:0] host_port = 16'hC350;
  logic [47:0] station_mac = 48'h0200_5A520001;
  logic [31:0] station_ip = 32'hC0A80164;
  logic [15:0] station_port = 16'h5A52;
  logic [47:0] pending_mac = 48'h0200_5A520001;   // differ from station_* while a request changes them
  logic [31:0] pending_ip = 32'hC0A80164;
  logic [15:0] pending_port = 16'h5A52;
  logic [15:0] ip_ident;
  logic [15:0] next_tag;

  longint tx_sample;                           // ps after each txc edge
  int     ppm;
  bit     verbose;
  int     frames_sent, frames_received;

  // QUICK-LOOK DATAGRAMS
  // UDP frames to the quick-look port go to ql_received.txt in the run folder, one frame a line
  // without its FCS, and never to the register host.
  logic [15:0] ql_port;
  int          ql_file, ql_frames;

  initial begin
    tx_sample = longint'(arg_int("rgmii_tx_sample_ps", 2000));
    if (tx_sample < 1 || tx_sample >= 2 * QUARTER)
      $fatal(1, "+rgmii_tx_sample_ps must lie in 1 to %0d", 2 * QUARTER - 1);
    ppm = arg_int("phy_ppm", -40);
    verbose = $test$plusargs("verbose");
    tx_changed = -1_000_000;
    tx_sampled = -1_000_000;
    ip_ident = 16'h1000;
    next_tag = 16'h0001;
    ql_port = 16'(arg_int("ql_port", 16'h514C));
    ql_file = $fopen("ql_received.txt", "w");
    if (ql_file == 0) $fatal(1, "cannot open ql_received.txt");
  end

  always @(posedge rst_n or negedge rst_n) note($sformatf("PHY reset %s", rst_n ? "released" : "asserted"));

  // RECEIVE CLOCK AND DATA TO THE IMAGE
  // The PHY delays its clock by a quarter period (RGMII with internal delay), so the data is
  // centred on both clock edges at the pins.
  bytes_t send_queue [$];
  bit     sending;

  initial begin
    real slip;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = INBAND_STATUS;
    slip = 0.0;
    forever begin
      wait (rst_n === 1'b1);
      #1_000_000;
      while (rst_n === 1'b1) begin
        if (send_queue.size() > 0) begin
          bytes_t wire_bytes;
          wire_bytes = send_queue.pop_front();
          sending = 1'b1;
          foreach (wire_bytes[i]) rx_cycle(wire_bytes[i], 1'b1, slip);
          sending = 1'b0;
          for (int i = 0; i < 12; i++) rx_cycle(8'h00, 1'b0, slip);
        end else begin
          rx_cycle(8'h00, 1'b0, slip);
        end
      end
      rxc = 1'b0;
    end
  end

  task automatic rx_cycle(byte unsigned value, bit valid, ref real slip);
    longint extra;
    slip += real'(ppm) * 8.0e-3;
    extra = longint'(slip);
    slip -= real'(extra);
    rxd = valid ? value[3:0] : INBAND_STATUS;
    rx_ctl = valid;
    #(QUARTER);
    rxc = 1'b1;
    #(QUARTER);
    rxd = valid ? value[7:4] : INBAND_STATUS;
    rx_ctl = valid;
    #(QUARTER);
    rxc = 1'b0;
    #(QUARTER + extra);
  endtask

  // Frames shorter than 60 bytes are padded unless pad is clear, which leaves a runt.
  task automatic queue_frame(bytes_t frame, bit pad = 1'b1, bit bad_fcs = 1'b0);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    while (pad && frame.size() < 60) frame.push_back(8'h00);
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    fcs = crc32_bytes(frame, 0, frame.size());
    if (bad_fcs) fcs = ~fcs;
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    send_queue.push_back(wire_bytes);
    frames_sent++;
  endtask

  task automatic wait_sent();
    wait (send_queue.size() == 0 && !sending);
  endtask

  task automatic send_frame(bytes_t frame);
    queue_frame(frame);
    wait_sent();
  endtask

  // TRANSMIT DATA FROM THE IMAGE
  logic [3:0] rise_data;
  logic       rise_ctl;
  bit         in_frame;
  bytes_t     tx_bytes;
  bytes_t     received [$];
  longint     tx_changed;
  longint     tx_sampled;

  initial
    forever begin
      @(txd or tx_ctl);
      tx_changed = $time;
      if (rst_n && longint'($time) - tx_sampled < TX_EYE_MARGIN)
        fail($sformatf("RGMII transmit data changed %0d ps after the PHY sampled it", longint'($time) - tx_sampled));
    end

  always @(posedge txc) begin
    #(tx_sample);
    check_tx_eye();
    rise_data = txd;
    rise_ctl = tx_ctl;
  end

  always @(negedge txc) begin
    #(tx_sample);
    check_tx_eye();
    take_tx({txd, rise_data}, rise_ctl, rise_ctl ^ tx_ctl);
  end

  function automatic void check_tx_eye();
    tx_sampled = $time;
    if (rst_n && longint'($time) - tx_changed < TX_EYE_MARGIN)
      fail($sformatf("RGMII transmit data changed %0d ps before the PHY sampled it", longint'($time) - tx_changed));
  endfunction

  function automatic void take_tx(byte unsigned value, bit enable, bit error);
    if (enable) begin
      if (error) fail("RGMII transmit error signalled inside a frame");
      tx_bytes.push_back(value);
      in_frame = 1'b1;
    end else if (in_frame) begin
      in_frame = 1'b0;
      end_tx_frame();
    end
  endfunction

  function automatic void end_tx_frame();
    int start;
    logic [31:0] fcs;
    bytes_t frame;
    start = 0;
    while (start < tx_bytes.size() && tx_bytes[start] == 8'h55) start++;
    if (start < 7 || start >= tx_bytes.size() || tx_bytes[start] != 8'hD5) begin
      fail($sformatf("image sent a frame with %0d preamble bytes and no start delimiter", start));
      tx_bytes.delete();
      return;
    end
    start++;
    if (tx_bytes.size() - start < 64) begin
      fail($sformatf("image sent a runt frame of %0d bytes", tx_bytes.size() - start));
      tx_bytes.delete();
      return;
    end
    fcs = crc32_bytes(tx_bytes, start, tx_bytes.size() - start - 4);
    if (fcs != {tx_bytes[$], tx_bytes[$-1], tx_bytes[$-2], tx_bytes[$-3]})
      fail("image sent a frame with a bad FCS");
    for (int i = start; i < tx_bytes.size() - 4; i++) frame.push_back(tx_bytes[i]);
    if (verbose) note($sformatf("PHY: %0d byte frame from the image, type %04h", frame.size(), get16(frame, 12)));
    tx_bytes.delete();
    if (frame.size() >= 42 && get16(frame, 12) == 16'h0800 && frame[23] == 8'd17 && get16(frame, 36) == ql_port) begin
      string text;
      text = "";
      foreach (frame[i]) text = {text, $sformatf("%02x", frame[i])};
      $fdisplay(ql_file, "%0d %s", $time, text);
      $fflush(ql_file);
      ql_frames++;
      return;
    end
    received.push_back(frame);
    frames_received++;
  endfunction

  // FRAME FUNCTIONS
  function automatic void put16(ref bytes_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t frame, input logic [31:0] value);
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t frame, input logic [47:0] value);
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t frame, input int at);
    return {frame[at], frame[at + 1]};
  endfunction

  function automatic logic [31:0] get32(const ref bytes_t frame, input int at);
    return {get16(frame, at), get16(frame, at + 2)};
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t frame, input int at);
    return {get16(frame, at), get32(frame, at + 2)};
  endfunction

  function automatic logic [15:0] ip_checksum(const ref bytes_t frame, input int at);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {16'd0, get16(frame, at + i)};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // Wait for the next frame from the image; an empty result means the time-out passed.
  task automatic next_frame(longint timeout_ps, output bytes_t frame);
    longint deadline;
    deadline = longint'($time) + timeout_ps;
    frame.delete();
    while (received.size() == 0 && longint'($time) < deadline) #100_000;
    if (received.size() > 0) frame = received.pop_front();
  endtask

  // ADDRESS RESOLUTION
  task automatic arp_resolve(longint timeout_ps, output bit ok);
    bytes_t frame, reply;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, host_mac);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, host_mac);
    put32(frame, host_ip);
    put48(frame, 48'h0);
    put32(frame, station_ip);
    send_frame(frame);
    next_frame(timeout_ps, reply);
    ok = 1'b0;
    if (reply.size() == 0) begin
      if (verbose) note($sformatf("PHY: no ARP reply, %0d frames sent, reset %b", frames_sent, rst_n));
      return;
    end
    if (reply.size() < 42 || get16(reply, 12) != 16'h0806 || get16(reply, 20) != 16'h0002
        || get48(reply, 0) != host_mac || get48(reply, 6) != station_mac || get48(reply, 22) != station_mac
        || get32(reply, 28) != station_ip || get48(reply, 32) != host_mac || get32(reply, 38) != host_ip
        || get16(reply, 14) != 16'h0001 || get16(reply, 16) != 16'h0800) begin
      fail("ARP reply from the image is malformed");
      return;
    end
    ok = 1'b1;
  endtask

  // REGISTER PROTOCOL EXCHANGE
  // The payload holds the commands only; the header is added here and removed from the reply.
  function automatic bytes_t request_frame(bytes_t commands, logic [15:0] tag);
    bytes_t frame;
    logic [15:0] ip_length, udp_length;
    ip_ident++;
    udp_length = 16'(8 + 4 + commands.size());
    ip_length = 16'(20) + udp_length;
    put48(frame, station_mac);
    put48(frame, host_mac);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, ip_length);
    put16(frame, ip_ident);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, host_ip);
    put32(frame, station_ip);
    {frame[24], frame[25]} = ip_checksum(frame, 14);
    put16(frame, host_port);
    put16(frame, station_port);
    put16(frame, udp_length);
    put16(frame, 16'h0000);
    put16(frame, 16'h5A52);
    put16(frame, tag);
    foreach (commands[i]) frame.push_back(commands[i]);
    return frame;
  endfunction

  function automatic logic [15:0] new_tag();
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  task automatic exchange(bytes_t commands, longint timeout_ps, output bytes_t reply, output bit ok);
    logic [15:0] tag;
    tag = new_tag();
    send_frame(request_frame(commands, tag));
    take_reply(tag, timeout_ps, reply, ok);
  endtask

  task automatic take_reply(logic [15:0] tag, longint timeout_ps, output bytes_t reply, output bit ok);
    bytes_t answer;
    logic [15:0] ip_length, udp_length;
    int at;
    ok = 1'b0;
    reply.delete();
    next_frame(timeout_ps, answer);
    if (answer.size() == 0) begin
      fail($sformatf("no reply to register request %04h", tag));
      return;
    end
    at = 14;
    if (answer.size() < 46 || get16(answer, 12) != 16'h0800 || answer[14] != 8'h45 || answer[23] != 8'd17) begin
      fail($sformatf("reply to request %04h is not an IPv4 UDP frame", tag));
      return;
    end
    if (get48(answer, 0) != host_mac || (get48(answer, 6) != station_mac && get48(answer, 6) != pending_mac))
      fail($sformatf("reply to request %04h has MAC %012h to %012h", tag, get48(answer, 6), get48(answer, 0)));
    if (ip_checksum(answer, at) != 16'h0000)
      fail($sformatf("reply to request %04h has a bad IPv4 header checksum", tag));
    if ((get16(answer, 20) & 16'h3FFF) != 16'h0000)
      fail($sformatf("reply to request %04h is fragmented", tag));
    if ((get32(answer, 26) != station_ip && get32(answer, 26) != pending_ip) || get32(answer, 30) != host_ip)
      fail($sformatf("reply to request %04h has IP %08h to %08h", tag, get32(answer, 26), get32(answer, 30)));
    if ((get16(answer, 34) != station_port && get16(answer, 34) != pending_port) || get16(answer, 36) != host_port)
      fail($sformatf("reply to request %04h has port %04h to %04h", tag, get16(answer, 34), get16(answer, 36)));
    if (get16(answer, 40) != 16'h0000)
      fail($sformatf("reply to request %04h has a nonzero UDP checksum", tag));
    udp_length = get16(answer, 38);
    ip_length = get16(answer, 16);
    if (ip_length != udp_length + 16'd20 || 14 + int'(ip_length) > answer.size() || udp_length < 12) begin
      fail($sformatf("reply to request %04h has IP length %0d and UDP length %0d in a %0d byte frame",
                     tag, ip_length, udp_length, answer.size()));
      return;
    end
    if (get16(answer, 42) != 16'h5A52 || get16(answer, 44) != tag) begin
      fail($sformatf("reply to request %04h carries magic %04h tag %04h", tag, get16(answer, 42), get16(answer, 44)));
      return;
    end
    for (int i = 46; i < 34 + int'(udp_length); i++) reply.push_back(answer[i]);
    ok = 1'b1;
    station_mac = pending_mac;
    station_ip = pending_ip;
    station_port = pending_port;
  endtask

  // MANAGEMENT PORT
  logic [15:0] mii [32];
  logic        mdio_drive, mdio_value;
  int          ones_seen, bit_index;
  logic [11:0] header;
  logic [15:0] shift_data;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  initial begin
    for (int r = 0; r < 32; r++) mii[r] = 16'h0000;
    mii[0] = 16'h1140;
    mii[1] = 16'h796D;
    mii[2] = 16'h0022;
    mii[3] = 16'h1622;
    mii[4] = 16'h01E1;
    mii[5] = 16'hC1E1;
    mii[9] = 16'h0300;
    mii[10] = 16'h3800;
    mii[15] = 16'h3000;
    mdio_drive = 1'b0;
    mdio_value = 1'b1;
    bit_index = 0;
  end

  always @(posedge mdc) begin
    logic b;
    b = (mdio === 1'b0) ? 1'b0 : 1'b1;
    if (bit_index == 0) begin
      if (b) ones_seen++;
      else if (ones_seen >= 32) begin
        bit_index = 1;
        header = '0;
      end else ones_seen = 0;
    end else begin
      bit_index++;
      if (bit_index >= 3 && bit_index <= 14) header = {header[10:0], b};
      if (bit_index == 2 && b != 1'b1) begin
        bit_index = 0;
        ones_seen = 0;
      end
      // read: turnaround zero, then sixteen data bits
      if (header[11:10] == 2'b10 && bit_index >= 15) begin
        #10_000;
        if (bit_index == 15) begin
          shift_data = mii[header[4:0]];
          mdio_value = 1'b0;
          mdio_drive = 1'b1;
        end else if (bit_index <= 31) begin
          mdio_value = shift_data[15];
          shift_data = {shift_data[14:0], 1'b0};
        end else begin
          mdio_drive = 1'b0;
          bit_index = 0;
          ones_seen = 0;
        end
      end else if (bit_index >= 17) begin
        shift_data = {shift_data[14:0], b};
        if (bit_index == 32) begin
          if (header[11:10] == 2'b01) mii[header[4:0]] = header[4:0] == 5'd0 ? (shift_data & 16'h7FFF) : shift_data;
          bit_index = 0;
          ones_seen = 0;
        end
      end
    end
  end
endmodule
