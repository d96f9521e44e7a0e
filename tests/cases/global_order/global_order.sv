// Seven clocks and eight resets, each on a global buffer, for the network-order check.
module global_order (
  input  logic [6:0]  clk,
  input  logic [7:0]  rst_req,
  input  logic [7:0]  d,
  output logic [55:0] q,
  output logic [7:0]  r
);
  logic [6:0] clk_global;
  logic [7:0] rst_sync, rst_global;

  // CLOCKS
  // The clock buffers sort after the reset buffers by name, which is the
  // order that leaves resets without a network unless the netlist is renamed.
  for (genvar c = 0; c < 7; c++) begin : z_clock
    logic [7:0] shift;

    DCCA u_buffer (.CLKI(clk[c]), .CE(1'b1), .CLKO(clk_global[c]));

    always_ff @(posedge clk_global[c]) shift <= {shift[6:0], d[c]};

    assign q[8*c +: 8] = shift;
  end

  // RESETS
  for (genvar g = 0; g < 8; g++) begin : g_reset
    logic [7:0] shift;

    always_ff @(posedge clk_global[0]) rst_sync[g] <= rst_req[g];

    DCCA u_buffer (.CLKI(rst_sync[g]), .CE(1'b1), .CLKO(rst_global[g]));

    always_ff @(posedge clk_global[0] or posedge rst_global[g])
      if (rst_global[g]) shift <= '0;
      else               shift <= {shift[6:0], d[g]};

    assign r[g] = ^shift;
  end
endmodule
