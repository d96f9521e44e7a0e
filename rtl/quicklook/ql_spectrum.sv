// Chirp spectrum store: 4,096 words written from one clock and read from another two cycles after the address.
module ql_spectrum (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [11:0] write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic [11:0] read_addr,
  output logic [31:0] read_data
);
  // The write rule keeps writes away from the reads, so no collision logic
  // is built.
  (* no_rw_check *) logic [31:0] mem [4096];

  // zero after configuration
  initial
    mem = '{default: '0};

  always_ff @(posedge write_clk)
    if (write_en) mem[write_addr] <= write_data;

  // the second register keeps the EBR output path short
  logic [31:0] read_q;

  always_ff @(posedge read_clk) begin
    read_q    <= mem[read_addr];
    read_data <= read_q;
  end
endmodule
