// Shares the RGMII transmitter between the reply framer and the quick-look sender, whole frames only.
module eth_tx_share (
  input  logic       clk,
  input  logic       rst,
  // reply framer
  input  logic       frame_idle,           // between frames, past its gap, nothing waiting
  output logic       frame_hold,
  input  logic       frame_tx_en,
  input  logic [7:0] frame_tx_data,
  // quick-look sender
  input  logic       ql_tx_want,
  output logic       ql_tx_go,
  input  logic       ql_tx_en,
  input  logic [7:0] ql_tx_data,
  input  logic       ql_tx_busy,
  // to the RGMII transmitter
  output logic       tx_en,
  output logic [7:0] tx_data
);

  // START
  // tx_go is registered, so the datagram's first byte leaves two cycles after
  // the framer is seen idle. The framer's output runs two cycles behind its
  // state, so this keeps its last frame's gap at twelve bytes. The hold covers
  // the go cycle as well, because a reply may arrive in the cycle go is decided.
  always_ff @(posedge clk)
    if (rst) ql_tx_go <= 1'b0;
    else     ql_tx_go <= ql_tx_want && !ql_tx_busy && !ql_tx_go && frame_idle;

  assign frame_hold = ql_tx_go || ql_tx_busy;

  // OUTPUT
  // Registered, so that the output DDR cells are fed from flops as before.
  always_ff @(posedge clk)
    if (rst) begin
      tx_en   <= 1'b0;
      tx_data <= '0;
    end else if (ql_tx_busy) begin
      tx_en   <= ql_tx_en;
      tx_data <= ql_tx_data;
    end else begin
      tx_en   <= frame_tx_en;
      tx_data <= frame_tx_data;
    end

endmodule
