// Gigabit Ethernet register path from the RGMII pins to the register bus.
module eth_top import sar_pkg::*; (
  input  logic        clk,                 // eth_clk, 125 MHz
  input  logic        rst,                 // synchronous to clk
  // RGMII
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,
  // station
  input  logic [47:0] mac_addr,
  input  logic [31:0] ip_addr,
  input  logic [15:0] udp_port,
  // register bus master
  output rb_req_t     rb_req,
  input  rb_rsp_t     rb_rsp,
  output logic        link_active,
  output logic [31:0] frame_count [4],     // accepted, damaged, ignored, ring full
  // quick-look sender
  input  logic        ql_tx_want,
  output logic        ql_tx_go,
  input  logic        ql_tx_en,
  input  logic [7:0]  ql_tx_data,
  input  logic        ql_tx_busy
);
`ifdef SIMULATION
  localparam int PHY_RESET_CYCLES = 1_250;         // 10 us
  localparam int LINK_HOLD_CYCLES = 5_000;         // 40 us
`else
  localparam int PHY_RESET_CYCLES = 1_250_000;     // 10 ms
  localparam int LINK_HOLD_CYCLES = 62_500_000;    // 0.5 s
`endif

  logic        rx_valid, rx_error, rx_end;
  logic [7:0]  rx_data;
  logic        ring_we;
  logic [9:0]  ring_waddr, ring_raddr;
  logic [31:0] ring_wdata, ring_rdata;
  logic [10:0] ring_commit, ring_release;
  logic        arp_valid, frame_accepted, frame_damaged, frame_ignored, frame_ring_full;
  logic [47:0] arp_peer_mac, arp_station_mac;
  logic [31:0] arp_peer_ip, arp_station_ip;
  logic        reply_we;
  logic [8:0]  reply_waddr, reply_raddr;
  logic [31:0] reply_wdata, reply_rdata;
  logic        reply_ready, reply_sent;
  logic [47:0] reply_dst_mac, reply_src_mac;
  logic [31:0] reply_dst_ip, reply_src_ip;
  logic [15:0] reply_dst_port, reply_src_port;
  logic [8:0]  reply_words;
  logic        frame_idle, frame_hold, frame_tx_en;
  logic [7:0]  frame_tx_data;
  logic        tx_en;
  logic [7:0]  tx_data;
  logic [20:0] phy_reset_count;
  logic [25:0] link_count;

  // PHY RESET AND MANAGEMENT
  // The PHYs are strapped, so management stays idle. Synthesis gets a
  // bidirectional buffer held in tristate, because Yosys reads a released
  // 1'bz on the port as an unknown and the pin would be driven.
  assign eth_mdc = 1'b0;

`ifdef SYNTHESIS
  BB u_mdio (.I(1'b0), .T(1'b1), .O(), .B(eth_mdio));
`else
  assign eth_mdio = 1'bz;
`endif

  always_ff @(posedge clk)
    if (rst) begin
      phy_reset_count <= '0;
      eth_rst_n       <= 1'b0;
    end else if (phy_reset_count != 21'(PHY_RESET_CYCLES - 1)) begin
      phy_reset_count <= phy_reset_count + 21'd1;
    end else begin
      eth_rst_n <= 1'b1;
    end

  // RECEIVE
  eth_rgmii_rx u_rx (
    .rxc(eth_rxc), .rx_ctl(eth_rx_ctl), .rxd(eth_rxd),
    .clk, .rst,
    .byte_valid(rx_valid), .byte_data(rx_data), .byte_error(rx_error), .frame_end(rx_end)
  );

  eth_rx_parse u_parse (
    .clk, .rst,
    .in_valid(rx_valid), .in_data(rx_data), .in_error(rx_error), .in_end(rx_end),
    .mac_addr, .ip_addr, .udp_port,
    .ring_we, .ring_waddr, .ring_wdata, .ring_commit, .ring_release,
    .arp_valid, .arp_peer_mac, .arp_peer_ip, .arp_station_mac, .arp_station_ip,
    .frame_accepted, .frame_damaged, .frame_ignored, .frame_ring_full
  );

  // RECEIVE COUNTERS
  logic [3:0] frame_verdict;

  assign frame_verdict = {frame_ring_full, frame_ignored, frame_damaged, frame_accepted};

  for (genvar k = 0; k < 4; k++) begin : g_count
    always_ff @(posedge clk)
      if (rst)                   frame_count[k] <= '0;
      else if (frame_verdict[k]) frame_count[k] <= frame_count[k] + 32'd1;
  end

  eth_ram #(.WIDTH(32), .DEPTH_LOG2(10)) u_ring (
    .clk, .we(ring_we), .waddr(ring_waddr), .wdata(ring_wdata), .raddr(ring_raddr), .rdata(ring_rdata)
  );

  // EXECUTE
  eth_exec u_exec (
    .clk, .rst,
    .ring_commit, .ring_release, .ring_raddr, .ring_rdata,
    .reply_we, .reply_waddr, .reply_wdata,
    .reply_ready, .reply_dst_mac, .reply_dst_ip, .reply_dst_port,
    .reply_src_mac, .reply_src_ip, .reply_src_port, .reply_words, .reply_sent,
    .rb_req, .rb_rsp
  );

  eth_ram #(.WIDTH(32), .DEPTH_LOG2(9)) u_reply (
    .clk, .we(reply_we), .waddr(reply_waddr), .wdata(reply_wdata), .raddr(reply_raddr), .rdata(reply_rdata)
  );

  // TRANSMIT
  eth_tx_frame u_frame (
    .clk, .rst,
    .arp_valid, .arp_peer_mac, .arp_peer_ip, .arp_station_mac, .arp_station_ip,
    .reply_ready, .reply_dst_mac, .reply_dst_ip, .reply_dst_port,
    .reply_src_mac, .reply_src_ip, .reply_src_port, .reply_words, .reply_sent,
    .reply_raddr, .reply_rdata,
    .hold(frame_hold), .idle(frame_idle),
    .tx_en(frame_tx_en), .tx_data(frame_tx_data)
  );

  eth_tx_share u_share (
    .clk, .rst,
    .frame_idle, .frame_hold, .frame_tx_en, .frame_tx_data,
    .ql_tx_want, .ql_tx_go, .ql_tx_en, .ql_tx_data, .ql_tx_busy,
    .tx_en, .tx_data
  );

  eth_rgmii_tx u_tx (
    .clk, .tx_en, .tx_data,
    .txc(eth_txc), .tx_ctl(eth_tx_ctl), .txd(eth_txd)
  );

  // LINK ACTIVITY
  always_ff @(posedge clk)
    if (rst)                 link_count <= '0;
    else if (frame_accepted) link_count <= 26'(LINK_HOLD_CYCLES);
    else if (link_count != '0) link_count <= link_count - 26'd1;

  assign link_active = link_count != '0;
endmodule

`ifdef SYNTHESIS
// Ports of the ECP5 BB buffer used above. Yosys maps it to a TRELLIS_IO in
// BIDIR mode; its cell library that the RTL is read with does not declare it.
(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
`endif
