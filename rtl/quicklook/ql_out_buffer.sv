// Quick-look output buffer, written in proc_clk and read in eth_clk two cycles after the address.
module ql_out_buffer (
  input  logic        clk,
  input  logic        we,
  input  logic [11:0] write_addr,
  input  logic [15:0] write_data,
  input  logic        read_clk,
  input  logic [11:0] read_addr,
  output logic [15:0] read_data
);
  localparam int DEPTH = 2176;

  // The sender reads only what it owns, so no address is read and written at once.
  (* no_rw_check *) logic [15:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (we) mem[write_addr] <= write_data;

  logic [15:0] read_q;

  always_ff @(posedge read_clk) begin
    read_q    <= mem[read_addr];
    read_data <= read_q;
  end
endmodule
