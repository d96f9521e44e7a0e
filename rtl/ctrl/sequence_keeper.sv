// Trigger count and the resume token that follows every processing reset.
module sequence_keeper import sar_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        prf_trigger,       // pad
  input  logic        running,
  input  logic        rec_idle,
  input  logic        ref_lost_event,
  input  logic [31:0] recorded_count,
  output logic [31:0] trig_count,
  output logic        token_valid,       // held until token_taken
  output logic [31:0] token_next_seq,
  output logic [31:0] token_recorded,
  output logic [7:0]  token_reason,
  input  logic        token_taken
);
  // The token leaves 1 us after the edge it names, so the processing domain
  // has already seen and ignored that trigger when the token arrives.
  localparam int GUARD_CYCLES = 128;

  // TRIGGER COUNT
  logic trig_sync, trig_last, trig_edge;

  cdc_bit u_trig (.clk, .rst, .d(prf_trigger), .q(trig_sync));
  assign trig_edge = trig_sync && !trig_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trig_last  <= 1'b0;
      trig_count <= '0;
    end else begin
      trig_last <= trig_sync;
      if (trig_edge) trig_count <= trig_count + 1'b1;
    end

  // REFERENCE LOSS SINCE THE LAST TOKEN
  // The monitor sits by the reference pin across the die, so its event is
  // registered here before any logic uses it. It acts a cycle later, still
  // ahead of the processing reset that the same loss starts.
  logic ref_lost, ref_lost_since;

  always_ff @(posedge clk or posedge rst)
    if (rst) ref_lost <= 1'b0;
    else     ref_lost <= ref_lost_event;

  always_ff @(posedge clk or posedge rst)
    if (rst)                           ref_lost_since <= 1'b0;
    else if (ref_lost)                 ref_lost_since <= 1'b1;
    else if (token_valid && token_taken) ref_lost_since <= 1'b0;

  // TOKEN
  typedef enum logic [1:0] {WAIT_EDGE, GUARD, OFFER, SENT} state_t;
  state_t state;
  logic [$clog2(GUARD_CYCLES)-1:0] guard_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= WAIT_EDGE;
      guard_count    <= '0;
      token_next_seq <= '0;
      token_recorded <= '0;
      token_reason   <= '0;
    end else if (!running || ref_lost) begin
      state <= WAIT_EDGE;
    end else begin
      case (state)
        WAIT_EDGE:
          if (rec_idle && trig_edge) begin
            token_next_seq <= trig_count + 1'b1;
            guard_count    <= '0;
            state          <= GUARD;
          end
        GUARD:
          if (guard_count != '1) begin
            guard_count <= guard_count + 1'b1;
          end else if (rec_idle) begin
            token_recorded <= recorded_count;
            token_reason   <= ref_lost_since ? GAP_REFERENCE_LOSS : GAP_PROC_RESET;
            state          <= OFFER;
          end else begin
            state <= WAIT_EDGE;
          end
        OFFER:
          if (token_taken) state <= SENT;
        default: ;
      endcase
    end

  assign token_valid = (state == OFFER);
endmodule
