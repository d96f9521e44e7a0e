// Clock generation, reference monitor and reset requests of every domain.
module clock_reset (
  input  logic       ref_clk,
  input  logic       clk_25m,
  output logic       proc_clk,
  output logic       ref_phase_clk,
  output logic       rec_eclk_pll,
  output logic       eth_clk,
  output logic       eth_rst,
  output logic       proc_rst,
  output logic       rec_rst_req,
  output logic [2:0] adc_rst_req,
  input  logic       proc_reset_hold,
  input  logic       rec_reset_hold,
  input  logic [2:0] adc_reset_hold,
  output logic       eth_locked, ref_present, proc_locked, rec_locked,
  output logic       ref_lost_event
);
  localparam int REF_TIMEOUT = 250;        // eth_clk cycles, 2 us
  localparam int SETTLE_W = 8;             // release 2 us after the last hold condition

  logic eth_pll_lock, proc_pll_lock, rec_pll_lock;
  logic proc_feedback, rec_feedback, eth_feedback;
  logic proc_clk_pll, eth_clk_pll, eth_rst_src, proc_rst_src;
  logic [3:0] proc_unused;
  logic [4:0] rec_unused, eth_unused;

  // REFERENCE TO THE PROCESSING PLL
  // The pad's dedicated route reaches only the lower-left PLL (recorder). The
  // processing PLL and the monitor take the reference over general routing,
  // because every global network that the flow can route to a PLL input is
  // taken by a clock or by the processing reset.
  logic ref_global;

  assign ref_global = ref_clk;

  // PROCESSING PLL
  // Feedback from the 30 MHz output keeps ref_phase_clk in phase with the
  // reference, so proc_clk edges fall at fixed points of every sample.
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(24), .CLKOS2_CPHASE(23), .CLKOS2_FPHASE(0)
  ) u_proc_pll (
    .CLKI(ref_global), .CLKFB(proc_feedback), .CLKINTFB(proc_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(proc_clk_pll), .CLKOS(proc_unused[0]), .CLKOS2(ref_phase_clk), .CLKOS3(proc_unused[1]),
    .LOCK(proc_pll_lock), .INTLOCK(proc_unused[2]), .REFCLK(proc_unused[3])
  );

  // RECORDER PLL
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) u_rec_pll (
    .CLKI(ref_clk), .CLKFB(rec_feedback), .CLKINTFB(rec_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(rec_eclk_pll), .CLKOS(rec_unused[0]), .CLKOS2(rec_unused[1]), .CLKOS3(rec_unused[2]),
    .LOCK(rec_pll_lock), .INTLOCK(rec_unused[3]), .REFCLK(rec_unused[4])
  );

  // ETHERNET PLL
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) u_eth_pll (
    .CLKI(clk_25m), .CLKFB(eth_feedback), .CLKINTFB(eth_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_clk_pll), .CLKOS(eth_unused[0]), .CLKOS2(eth_unused[1]), .CLKOS3(eth_unused[2]),
    .LOCK(eth_pll_lock), .INTLOCK(eth_unused[3]), .REFCLK(eth_unused[4])
  );

  // GLOBAL NETWORKS
  // Every clock and every domain-wide reset reaches its loads over a global
  // network from a buffer named here, never over general routing. The flow
  // (Receive Image Specification, Clocks and resets) gives the buffers whose
  // loads include memory, multiplier or reset pins the eight networks that
  // reach those pins, and the clock-only buffers the other eight.
  DCCA u_proc_clk_global (.CLKI(proc_clk_pll), .CE(1'b1), .CLKO(proc_clk));
  DCCA u_eth_clk_global  (.CLKI(eth_clk_pll),  .CE(1'b1), .CLKO(eth_clk));

  // ETHERNET RESET
  // Asserts at once and releases on an eth_clk edge, a global-network delay
  // later, at every register of the domain.
  cdc_reset u_eth_rst (.clk(eth_clk), .rst_in(!eth_pll_lock), .rst_out(eth_rst_src));
  DCCA u_eth_rst_global (.CLKI(eth_rst_src), .CE(1'b1), .CLKO(eth_rst));

  // LOCK STATUS
  cdc_bit u_eth_lock  (.clk(eth_clk), .rst(eth_rst), .d(eth_pll_lock),  .q(eth_locked));
  cdc_bit u_proc_lock (.clk(eth_clk), .rst(eth_rst), .d(proc_pll_lock), .q(proc_locked));
  cdc_bit u_rec_lock  (.clk(eth_clk), .rst(eth_rst), .d(rec_pll_lock),  .q(rec_locked));

  // REFERENCE MONITOR
  // The divider has no reset because its clock is the one being watched.
  logic ref_divider;
  logic ref_toggle, ref_last;
  logic [7:0] ref_quiet;

  initial ref_divider = 1'b0;
  always_ff @(posedge ref_global) ref_divider <= !ref_divider;

  cdc_bit #(.STAGES(3)) u_ref_sync (.clk(eth_clk), .rst(eth_rst), .d(ref_divider), .q(ref_toggle));

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      ref_last       <= 1'b0;
      ref_quiet      <= 8'(REF_TIMEOUT);
      ref_present    <= 1'b0;
      ref_lost_event <= 1'b0;
    end else begin
      ref_last       <= ref_toggle;
      ref_lost_event <= 1'b0;
      if (ref_toggle != ref_last) begin
        ref_quiet   <= '0;
        ref_present <= 1'b1;
      end else if (ref_quiet != 8'(REF_TIMEOUT)) begin
        ref_quiet <= ref_quiet + 1'b1;
      end else begin
        ref_present    <= 1'b0;
        ref_lost_event <= ref_present;
      end
    end

  // DOMAIN HOLDS
  // A domain is released only after its conditions have stayed clear for
  // 2 us, which rides over lock chatter while a PLL acquires.
  localparam int PROC = 0, REC = 1, ADC = 2;
  logic [4:0] hold_cond, hold;

  // A recorder reset cuts the record on the link, so the processing domain
  // is reset with it and names the lost records in its gap record. The
  // conditions are registered, because the reference monitor sits by its pin
  // and the ADC holds by their banks on the other side of the die.
  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) hold_cond <= '1;
    else begin
      hold_cond[PROC] <= !proc_locked || !ref_present || proc_reset_hold || hold[REC];
      hold_cond[REC]  <= !rec_locked || !ref_present || rec_reset_hold;
      for (int c = 0; c < 3; c++) hold_cond[ADC+c] <= !ref_present || adc_reset_hold[c];
    end

  for (genvar d = 0; d < 5; d++) begin : g_hold
    logic [SETTLE_W-1:0] settle;
    logic                held;

    always_ff @(posedge eth_clk or posedge eth_rst)
      if (eth_rst) begin
        settle  <= '0;
        held    <= 1'b1;
      end else if (hold_cond[d]) begin
        settle  <= '0;
        held    <= 1'b1;
      end else if (settle != '1) begin
        settle  <= settle + 1'b1;
      end else begin
        held    <= 1'b0;
      end

    assign hold[d] = held;
  end

  // RESET REQUESTS
  // The raw lock is ORed in so that a lock loss resets the domain at once,
  // before its clock is gone.
  cdc_reset u_proc_rst (.clk(proc_clk), .rst_in(hold[PROC] || !proc_pll_lock), .rst_out(proc_rst_src));
  DCCA u_proc_rst_global (.CLKI(proc_rst_src), .CE(1'b1), .CLKO(proc_rst));

  assign rec_rst_req = hold[REC] || !rec_pll_lock;
  assign adc_rst_req = hold[ADC+2:ADC];
endmodule
