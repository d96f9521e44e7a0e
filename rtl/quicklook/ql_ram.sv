// Simple dual-port memory of the quick-look engine, read two cycles after the address.
module ql_ram #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 36
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);
  // The engine never reads an address whose write is in flight, so the
  // collision behaviour is left open and Yosys adds no bypass.
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (we) mem[write_addr] <= write_data;

  // the second register keeps the EBR output path short
  logic [WIDTH-1:0] read_q;

  always_ff @(posedge clk) begin
    read_q    <= mem[read_addr];
    read_data <= read_q;
  end
endmodule
