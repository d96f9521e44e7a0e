// RGMII receive capture and byte crossing into eth_clk.
module eth_rgmii_rx (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  input  logic       clk,
  input  logic       rst,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_error,
  output logic       frame_end
);
  logic       fifo_rst, rx_rst;
  logic [4:0] pins, rise, fall;
  logic       dv, er, dv_last, overrun;
  logic [7:0] data;
  logic       wr_en, wr_full, wr_ready;
  logic [9:0] wr_data, rd_data;
  logic       rd_empty;
  logic       unused_rd_ready;
  logic [3:0] unused_wr_level, unused_rd_level;

  // The crossing takes a registered copy of rst, because it uses the reset
  // asynchronously while rst itself is synchronous.
  always_ff @(posedge clk) fifo_rst <= rst;

  cdc_reset u_rx_reset (.clk(rxc), .rst_in(fifo_rst), .rst_out(rx_rst));

  // DDR CAPTURE
  // The PHY is strapped RGMII-TXID, so rxc and the data change together at the pins. The
  // global network's insertion delay puts the capture edge in the data eye, and no input
  // delay is set here.
  assign pins = {rx_ctl, rxd};

  for (genvar k = 0; k < 5; k++) begin : g_iddr
    IDDRX1F u_iddr (.D(pins[k]), .SCLK(rxc), .RST(1'b0), .Q0(rise[k]), .Q1(fall[k]));
  end

  // BYTES AND FRAME END
  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) begin
      dv      <= 1'b0;
      er      <= 1'b0;
      data    <= '0;
      dv_last <= 1'b0;
      overrun <= 1'b0;
    end else begin
      dv      <= rise[4];
      er      <= rise[4] ^ fall[4];
      data    <= {fall[3:0], rise[3:0]};
      dv_last <= dv;
      if (wr_en && wr_full)   overrun <= 1'b1;
      else if (wr_en && !dv)  overrun <= 1'b0;
    end

  // A lost FIFO entry marks the frame bad on its end entry. Nothing is written
  // until the FIFO shows ready after a reset of either side, so bytes that
  // arrive meanwhile are dropped rather than counted as an overrun; the
  // parser discards a frame that starts without its preamble and SFD.
  assign wr_en   = (dv || dv_last) && wr_ready;
  assign wr_data = dv ? {1'b0, er, data} : {1'b1, overrun, 8'h00};

  cdc_fifo #(.W(10), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk(rxc), .wr_rst(rx_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(wr_full), .wr_ready(wr_ready), .wr_level(unused_wr_level),
    .rd_clk(clk), .rd_rst(fifo_rst), .rd_en(!rd_empty), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_ready(unused_rd_ready), .rd_level(unused_rd_level)
  );

  // ETH_CLK SIDE
  // The FIFO reads empty while either side is in reset.
  always_ff @(posedge clk) begin
    byte_valid <= !rd_empty && !rd_data[9];
    frame_end  <= !rd_empty && rd_data[9];
    byte_error <= rd_data[8];
    byte_data  <= rd_data[7:0];
  end
endmodule
