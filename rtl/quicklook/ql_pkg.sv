// Types shared by the quick-look units.
package ql_pkg;

  localparam int BINS_LOG2 = 12;           // 4,096-point transform
  localparam int WORD_W    = 18;           // I and Q of a decimated or stage word

  typedef struct packed {
    logic [31:0] seq;                      // header word 1
    logic [31:0] trig_time;                // header word 2
    logic [15:0] flags;                    // header word 3, bits 31:16
    logic        page;                     // header word 3, bit 0
    logic [13:0] line_samples;             // header word 4, bits 13:0
    logic [31:0] line_start;               // header word 7
    logic [5:0]  trig_delay;               // stamped with the pulse
    logic [11:0] length;                   // L_d, decimated samples written
    logic [4:0]  bits;                     // b of the written words
  } ql_line_t;

endpackage
