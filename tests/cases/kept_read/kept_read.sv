// LUT RAM with a registered head read and a write bypass, as the order queue of the gate scheduler.
module kept_read (
  input  logic        clk,
  input  logic        we,
  input  logic [5:0]  write_addr,
  input  logic [5:0]  read_addr,
  input  logic [70:0] write_data,
  output logic [70:0] head
);
  (* ram_style = "distributed" *) logic [70:0] mem [64];
  logic [70:0] kept_head;

  always_ff @(posedge clk)
    if (we) mem[write_addr] <= write_data;

  always_ff @(posedge clk)
    kept_head <= (we && write_addr == read_addr) ? write_data : mem[read_addr];

  assign head = kept_head;
endmodule
