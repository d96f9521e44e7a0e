// Types passed between the gate scheduler, the record sequencer and the accumulators.
package gate_pkg;
  import sar_pkg::*;

  localparam int SLOT_W = 5;      // pulse table index

  // ORDER QUEUE ENTRY: one per accepted pulse or closed loss run, in sequence order
  typedef struct packed {
    logic              valid;
    logic              is_run;    // gap run of triggers that never entered the table
    logic              disabled;  // run reason DISABLED, else TABLE_FULL
    logic [SLOT_W-1:0] slot;      // pulse entries only
    logic [31:0]       first;     // first sequence number of a run
    logic [31:0]       count;     // length of a run
  } order_entry_t;

  // PULSE STATE, for the slot named by line_ack_t.query_slot
  typedef struct packed {
    logic [31:0]       time_;
    logic [31:0]       seq;
    logic              page;
    logic              opened;    // a window opened, so the line took a buffer or was lost
    logic              lost;      // NO_BUFFER
    logic [1:0]        buffer;
    logic              skipped;
    logic              ready;     // span ended and every element left the pulse
    logic [ADDR_W:0]   samples;   // LINE_SAMPLES of the page, limited to 1 .. LINE_MAX
    logic [ELAPSED_W-1:0] line_start;
    logic [5:0]        trig_delay;
  } pulse_info_t;

  // LINE STATE OF ONE BUFFER
  typedef struct packed {
    logic                drainable;   // complete, settled and released by every chip that fed it
    logic [CHIPS-1:0]    chip;
    logic                cond_change;
    logic                late_open;
    logic                overlap;
    logic [ELEMENTS-1:0] contributed;
    logic [15:0]         dropped_before;
    logic [15:0]         dropped_beyond;
  } buffer_info_t;

  typedef struct packed {
    order_entry_t                 order;
    pulse_info_t                  pulse;
    buffer_info_t [BUFFERS-1:0]   buffer;
  } line_event_t;

  // SEQUENCER BACK TO THE SCHEDULER
  typedef struct packed {
    logic              pop;          // order entry taken
    logic [SLOT_W-1:0] query_slot;
    logic              recorded;     // record of recorded_slot handed to the drain
    logic [SLOT_W-1:0] recorded_slot;
    logic              drain_start;  // buffer leaves COMPLETE for DRAIN
    logic [1:0]        drain_buffer;
  } line_ack_t;

endpackage
