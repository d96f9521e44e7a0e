// RGMII transmit output stage with the forwarded clock.
module eth_rgmii_tx (
  input  logic       clk,
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);
  // The forwarded clock is edge-aligned with the data, because the PHY adds
  // the transmit clock delay (RGMII-TXID).
  ODDRX1F u_clock (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  ODDRX1F u_ctl (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(tx_ctl));

  for (genvar k = 0; k < 4; k++) begin : g_oddr
    ODDRX1F u_data (.SCLK(clk), .RST(1'b0), .D0(tx_data[k]), .D1(tx_data[k+4]), .Q(txd[k]));
  end
endmodule
