// Shared sizes, formats and unit boundary types of the receive image.
package sar_pkg;

  // SIZES
  localparam int CHIPS      = 3;
  localparam int ELEMENTS   = 12;
  localparam int CHIP_ELEMS = 4;
  localparam int LANES      = 8;     // data lanes per chip
  localparam int BUFFERS    = 4;
  localparam int MAX_ACCUM  = 3;     // lines accumulating at once
  localparam int PULSES     = 32;
  localparam int PAGES      = 2;
  localparam int WT_DEPTH   = 512;
  localparam int EQ_TAPS    = 6;
  localparam int SNAP_DEPTH = 512;
`ifdef WIDE_SWATH
  localparam int LINE_MAX   = 8704;
`else
  localparam int LINE_MAX   = 8192;
`endif
  localparam int ADDR_W     = 14;
  localparam int TIME_W     = 32;
  localparam int ELAPSED_W  = 20;

  // SAMPLE FORMATS
  typedef logic signed [13:0] adc_t;
  typedef logic signed [15:0] s16_t;
  typedef logic signed [17:0] s18_t;
  typedef logic signed [19:0] s20_t;

  typedef struct packed { adc_t i; adc_t q; } raw_iq_t;   // 28 bits
  typedef struct packed { s16_t i; s16_t q; } iq16_t;     // 32 bits
  typedef struct packed { s18_t i; s18_t q; } iq18_t;     // 36 bits, accumulator word
  typedef struct packed { s20_t i; s20_t q; } iq20_t;     // chip partial sum

  // ALIGNED SAMPLE STREAM (proc_clk, one beat per sample)
  typedef struct packed {
    logic                 valid;              // one cycle per sample, sample phase 0
    logic [TIME_W-1:0]    time_;              // sample time of this beat
    logic [CHIPS-1:0]     chip_ok;            // chip aligned and sample checked
    raw_iq_t [ELEMENTS-1:0] x;                // zero for a chip that is not ok
  } raw_beat_t;

  typedef struct packed {
    logic                 valid;
    logic [TIME_W-1:0]    time_;
    logic [CHIPS-1:0]     chip_ok;
    iq16_t [ELEMENTS-1:0] y;
  } cond_beat_t;

  // TRIGGER (proc_clk, one cycle, on the sample phase-0 cycle of its stamped sample)
  typedef struct packed {
    logic              valid;
    logic [TIME_W-1:0] time_;                 // stamped sample time, includes TRIG_DELAY
    logic [5:0]        delay;                 // TRIG_DELAY in force when the trigger was found
  } trig_t;

  // CONFIGURATION SHADOWS (proc_clk)
  typedef struct packed {
    adc_t dc_i;
    adc_t dc_q;
    s16_t bal_g;
    s16_t bal_p;
    s16_t [EQ_TAPS-1:0] eq_re;
    s16_t [EQ_TAPS-1:0] eq_im;
  } cond_coef_t;

  typedef struct packed {
    logic [ELAPSED_W-1:0] win_open;
    logic [ELAPSED_W-1:0] win_close;
    logic [23:0]          wt_start;
    logic [23:0]          wt_step;
  } elem_sched_t;

  // The element schedules of a page (page words 4 to 51) are not here: the
  // gate scheduler keeps them in LUT RAM, written from the shadow loader.
  typedef struct packed {
    logic [ELAPSED_W-1:0]       line_start;
    logic [ADDR_W-1:0]          line_samples;
    logic [ELAPSED_W-1:0]       line_span;
    logic [ELEMENTS-1:0]        elem_enable;
  } page_cfg_t;

  // GATE TO WEIGHTING (proc_clk, one beat per sample)
  typedef struct packed {
    logic        take;      // window open and the sample goes to a buffer
    logic [1:0]  buffer;    // line buffer that takes it
    logic        page;      // weight table page
    logic [23:0] pos;       // weight position
  } elem_gate_t;

  typedef struct packed {
    logic              active;    // buffer accumulating a line
    logic              in_range;  // address inside 0 .. LINE_SAMPLES-1 on this sample
    logic [ADDR_W-1:0] addr;
  } buf_gate_t;

  typedef struct packed {
    logic                       valid;
    logic [TIME_W-1:0]          time_;
    elem_gate_t [ELEMENTS-1:0]  elem;
    buf_gate_t  [BUFFERS-1:0]   buffer;
  } gate_beat_t;

  // WEIGHTED SAMPLES (proc_clk, one beat per sample)
  typedef struct packed {
    logic                       valid;
    logic [TIME_W-1:0]          time_;
    logic [ELEMENTS-1:0]        take;
    logic [ELEMENTS-1:0][1:0]   buffer;
    iq18_t [ELEMENTS-1:0]       z;
    buf_gate_t [BUFFERS-1:0]    buffer_info;
  } weighted_beat_t;

  // CHIP PARTIAL SUMS (proc_clk): chip c's sums arrive on sample phase c
  typedef struct packed {
    logic              valid;
    logic [ADDR_W-1:0] addr;
    iq20_t             sum;
  } partial_t;

  // ROUTED SUMS (proc_clk, one beat per sample): sum[c][b] is chip c's partial sum for buffer b
  typedef struct packed {
    logic                              valid;
    logic [TIME_W-1:0]                 time_;
    buf_gate_t [BUFFERS-1:0]           buffer_info;
    logic  [CHIPS-1:0][BUFFERS-1:0]    has;        // chip c has at least one element on buffer b
    iq20_t [CHIPS-1:0][BUFFERS-1:0]    sum;
  } routed_beat_t;

  // DRAIN STREAM (proc_clk into the recorder FIFO)
  typedef struct packed {
    logic        sop;       // header word 0
    logic        eop;       // last word before the CRC
    logic [31:0] data;
  } drain_word_t;

  // REGISTER BUS (eth_clk)
  typedef struct packed {
    logic        req;       // held until ack
    logic        we;
    logic [23:0] addr;
    logic [31:0] wdata;
  } rb_req_t;

  typedef struct packed {
    logic        ack;       // one cycle
    logic [2:0]  status;
    logic [31:0] rdata;
  } rb_rsp_t;

  localparam logic [2:0] RB_OK        = 3'd0;
  localparam logic [2:0] RB_BUSY      = 3'd1;
  localparam logic [2:0] RB_NOT_READY = 3'd2;
  localparam logic [2:0] RB_DECODE    = 3'd3;
  localparam logic [2:0] RB_RANGE     = 3'd4;

  // WEIGHT TABLE WRITE PORT (eth_clk)
  typedef struct packed {
    logic        we;
    logic [3:0]  elem;
    logic        page;
    logic [8:0]  addr;
    logic [31:0] data;     // I 31:16, Q 15:0
  } wt_write_t;

  // RECORD FORMAT
  localparam logic [7:0]  REC_LINE       = 8'h4C;
  localparam logic [7:0]  REC_GAP        = 8'h47;
  localparam logic [7:0]  REC_FORMAT     = 8'h01;
  localparam logic [15:0] LINE_HDR_WORDS = 16'd8;
  localparam logic [15:0] GAP_HDR_WORDS  = 16'd4;

  localparam int FLAG_CHIP_A      = 16;
  localparam int FLAG_CHIP_B      = 17;
  localparam int FLAG_CHIP_C      = 18;
  localparam int FLAG_COND_CHANGE = 19;
  localparam int FLAG_SATURATED   = 20;
  localparam int FLAG_LATE_OPEN   = 21;
  localparam int FLAG_OVERLAP     = 22;
  localparam int FLAG_SKIPPED     = 23;
  localparam int FLAG_EMPTY       = 24;

  localparam logic [7:0] GAP_NO_BUFFER      = 8'd1;
  localparam logic [7:0] GAP_TABLE_FULL     = 8'd2;
  localparam logic [7:0] GAP_REFERENCE_LOSS = 8'd3;
  localparam logic [7:0] GAP_PROC_RESET     = 8'd4;
  localparam logic [7:0] GAP_DISABLED       = 8'd5;

  // 8B/10B CONTROL CHARACTERS
  localparam logic [7:0] K28_5 = 8'hBC;   // idle
  localparam logic [7:0] K27_7 = 8'hFB;   // start
  localparam logic [7:0] K29_7 = 8'hFD;   // end
  localparam logic [7:0] K30_7 = 8'hFE;   // abort

  // REGISTER MAP
  localparam logic [23:0] A_ID             = 24'h000000;
  localparam logic [23:0] A_VERSION        = 24'h000004;
  localparam logic [23:0] A_STATUS         = 24'h000008;
  localparam logic [23:0] A_CONTROL        = 24'h00000C;
  localparam logic [23:0] A_COMMIT         = 24'h000010;
  localparam logic [23:0] A_TRIG_COUNT     = 24'h000014;
  localparam logic [23:0] A_RECORDED_COUNT = 24'h000018;
  localparam logic [23:0] A_ALIGN_ANCHOR   = 24'h00001C;
  localparam logic [23:0] A_ADC_LATENCY    = 24'h000020;
  localparam logic [23:0] A_COND_APPLY     = 24'h000024;
  localparam logic [23:0] A_TRIG_DELAY     = 24'h000028;
  localparam logic [23:0] A_SNAP_CTRL      = 24'h000030;
  localparam logic [23:0] A_SNAP_OFFSET    = 24'h000034;
  localparam logic [23:0] A_SNAP_STATUS    = 24'h000038;
  localparam logic [23:0] A_MAC_HI         = 24'h000040;
  localparam logic [23:0] A_MAC_LO         = 24'h000044;
  localparam logic [23:0] A_IP_ADDR        = 24'h000048;
  localparam logic [23:0] A_UDP_PORT       = 24'h00004C;
  localparam logic [23:0] A_PROC_STATUS    = 24'h000100;   // 0x100 .. 0x1FF
  localparam logic [23:0] A_FRONT_END      = 24'h000200;   // + 0x40 per chip
  localparam logic [23:0] A_COND           = 24'h001000;   // + 0x40 per element
  localparam logic [23:0] A_PAGE           = 24'h002000;   // + 0x400 per page
  localparam logic [23:0] A_WEIGHTS        = 24'h010000;   // + 0x800 per table
  localparam logic [23:0] A_SNAPSHOT       = 24'h100000;   // + 0x800 per element
  localparam logic [23:0] A_FLASH          = 24'h200000;

  localparam logic [31:0] IMAGE_ID      = 32'h53415231;
  localparam logic [31:0] IMAGE_VERSION = 32'h00010000;

endpackage
