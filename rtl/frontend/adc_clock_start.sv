// Edge-clock start-up and bit-clock watchdog for one ADC, run from eth_clk.
module adc_clock_start #(
  parameter int STEP_CYCLES = 16,      // eth_clk cycles per sequence step
  parameter int DEAD_CYCLES = 256,     // no sclk toggle for this long means the bit clock is gone
  parameter int LIVE_CYCLES = 256      // toggles seen this long before the domain leaves reset (2 us)
) (
  input  logic eth_clk,
  input  logic rst_req,                // asynchronous, active high
  input  logic sclk_alive,             // toggles on every adc_sclk edge
  output logic eclk_stop = 1'b0,
  output logic div_rst = 1'b1,
  output logic domain_rst = 1'b1,      // asynchronous reset for adc_sclk logic
  output logic running = 1'b0
);
  typedef enum logic [2:0] {S_HOLD, S_STOP, S_RELEASE, S_START, S_RUN} state_t;

  // Only the ADC domain's own reset restarts the sequence. An eth_clk reset
  // leaves a running capture alone, and the power-up values start it.
  state_t state = S_HOLD;
  logic rst_sync;
  logic alive_sync, alive_last;
  logic [$clog2(DEAD_CYCLES+1)-1:0] quiet = '0;
  logic [$clog2(LIVE_CYCLES+1)-1:0] live = '0;
  logic [$clog2(STEP_CYCLES+1)-1:0] wait_count = '0;
  logic step_done, clock_live;

  cdc_reset u_rst (.clk(eth_clk), .rst_in(rst_req), .rst_out(rst_sync));

  // The synchronizer sits by the reset controller that drives its set, so
  // one register more carries the reset to this unit's flops, which sit by
  // the converter's pins (5.45 ns of routing from the synchronizer on slot
  // seed 1 of facee4f). Assertion is a cycle late, which only delays a
  // restart.
  logic dup_rst_local = 1'b1;

  always_ff @(posedge eth_clk) dup_rst_local <= rst_sync;

  cdc_bit u_alive (.clk(eth_clk), .rst(dup_rst_local), .d(sclk_alive), .q(alive_sync));

  assign step_done  = wait_count == STEP_CYCLES[$bits(wait_count)-1:0];
  assign clock_live = live == LIVE_CYCLES[$bits(live)-1:0];

  // SEQUENCE
  // The divider leaves reset while the edge clock is stopped, so the divider
  // and every IDDRX2F start on the same edge-clock cycle when it restarts.
  // The domain stays in reset in S_START until the divided clock has toggled
  // for LIVE_CYCLES, and a bit clock that is still missing there starts the
  // sequence again.
  always_ff @(posedge eth_clk or posedge dup_rst_local)
    if (dup_rst_local) begin
      state      <= S_HOLD;
      wait_count <= '0;
      quiet      <= '0;
      live       <= '0;
      alive_last <= 1'b0;
    end else begin
      alive_last <= alive_sync;
      wait_count <= step_done ? '0 : wait_count + 1'b1;

      // WATCHDOG
      if (state != S_START && state != S_RUN) quiet <= '0;
      else if (alive_sync != alive_last)     quiet <= '0;
      else if (quiet != DEAD_CYCLES[$bits(quiet)-1:0]) quiet <= quiet + 1'b1;

      if (state != S_START || quiet > 8)  live <= '0;
      else if (!clock_live)               live <= live + 1'b1;

      case (state)
        S_HOLD:    if (step_done) state <= S_STOP;
        S_STOP:    if (step_done) state <= S_RELEASE;
        S_RELEASE: if (step_done) state <= S_START;
        S_START:   if (quiet == DEAD_CYCLES[$bits(quiet)-1:0]) state <= S_HOLD;
                   else if (clock_live)                       state <= S_RUN;
        default:   if (quiet == DEAD_CYCLES[$bits(quiet)-1:0]) state <= S_HOLD;
      endcase
    end

  // Registered so that no state change can glitch STOP or the divider reset
  always_ff @(posedge eth_clk or posedge dup_rst_local)
    if (dup_rst_local) begin
      eclk_stop  <= 1'b0;
      div_rst    <= 1'b1;
      domain_rst <= 1'b1;
      running    <= 1'b0;
    end else begin
      eclk_stop  <= state == S_STOP || state == S_RELEASE;
      div_rst    <= state == S_HOLD || state == S_STOP;
      domain_rst <= state != S_RUN;
      running    <= state == S_RUN;
    end
endmodule
