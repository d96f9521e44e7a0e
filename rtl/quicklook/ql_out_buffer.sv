// Quick-look output buffer, written in proc_clk and read in eth_clk three cycles after the address.
module ql_out_buffer (
  input  logic        clk,
  input  logic        we,
  input  logic [11:0] write_addr,
  input  logic [15:0] write_data,
  input  logic        read_clk,
  input  logic [11:0] read_addr,
  output logic [15:0] read_data
);
  localparam int BANKS      = 3;           // 2,176 words in banks of 1,024
  localparam int BANK_DEPTH = 1024;

  logic [15:0] bank_data [BANKS];
  logic [1:0]  select_1, select_2;

  // The EBR output (about 4.3 ns after the clock) is registered beside
  // each bank before the banks are merged.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // The sender reads only what it owns, so no address is read and written at once.
    (* no_rw_check *) logic [15:0] mem [BANK_DEPTH];
    logic [15:0] read_word;

    always_ff @(posedge clk)
      if (we && write_addr[11:10] == 2'(b)) mem[write_addr[9:0]] <= write_data;

    always_ff @(posedge read_clk) begin
      read_word    <= mem[read_addr[9:0]];
      bank_data[b] <= read_word;
    end
  end

  always_ff @(posedge read_clk) begin
    select_1  <= read_addr[11:10];
    select_2  <= select_1;
    read_data <= select_2[1] ? bank_data[2] : select_2[0] ? bank_data[1] : bank_data[0];
  end
endmodule
