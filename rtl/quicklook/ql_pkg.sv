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

  // Fields that must match for two lines to share a group
  typedef struct packed {
    logic        page;
    logic [13:0] line_samples;
    logic [31:0] line_start;
    logic [5:0]  trig_delay;
  } ql_setup_t;

  // Datagram header fields known in proc_clk
  typedef struct packed {
    logic [31:0] seq;                      // word 1
    logic [31:0] trig_time;                // word 2
    logic [15:0] flags;                    // word 3, bits 31:16
    logic [2:0]  reason;                   // word 3, bits 11:8
    logic        page;                     // word 3, bit 0
    logic [7:0]  lines;                    // word 4, bits 31:16
    logic [15:0] skipped;                  // word 4, bits 15:0
    logic [31:0] line_start;               // word 6
    logic [13:0] line_samples;             // word 7, bits 29:16
    logic [5:0]  trig_delay;               // word 7, bits 5:0
    logic [11:0] bin_count;                // word 8, bits 31:16
    logic [7:0]  looks;                    // word 8, bits 15:8
    logic [1:0]  bins_log2;                // word 8, bits 7:0 hold 2**bins_log2
    logic [5:0]  shift;                    // word 9, bits 21:16
    logic [5:0]  out_shift;                // word 9, bits 5:0
  } ql_header_t;

endpackage
