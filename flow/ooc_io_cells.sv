// Fabric stand-ins for the I/O and edge-clock cells in out-of-context runs.

// The divider and the edge-clock buffer pass the clock through, so the unit's
// divided clock is the input port and takes the port's constraint.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  assign ECLKO = ECLKI;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  assign CDIVX = CLKI;
endmodule

// The global buffer passes the clock through; out of context the unit's
// clocks are routed like the rest of its nets.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  assign CLKO = CLKI;
endmodule

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  assign Z     = A;
  assign CFLAG = 1'b0;
endmodule

// The I/O registers become fabric registers on SCLK
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);
  always_ff @(posedge SCLK) {Q3, Q2, Q1, Q0} <= {Q2, Q1, Q0, D};
endmodule

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);
  logic [3:0] taken;

  always_ff @(posedge SCLK) taken <= {D3, D2, D1, D0};

  assign Q = ^taken;
endmodule
