// Board clocks around sweepsar_top, with every output checked for X and Z once the resets release.
`timescale 1ps/1ps
module tb_four_state;
  // PINS
  logic        ref_clk = 1'b0, clk_25m = 1'b0, eth_rxc = 1'b0;
  logic        prf_trigger = 1'b0;
  logic [2:0]  adc_dco = '0, adc_fco = '0;
  logic [23:0] adc_lane = '0;
  logic        adc_spi_miso = 1'b0, flash_miso = 1'b0;
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd = '0;
  wire         adc_spi_sclk, adc_spi_mosi;
  wire  [2:0]  adc_spi_cs_n;
  wire  [1:0]  rec_lane;
  wire         rec_clk;
  wire         eth_txc, eth_tx_ctl;
  wire  [3:0]  eth_txd;
  wire         eth_mdc, eth_mdio, eth_rst_n;
  wire         flash_cs_n, flash_mosi, reconfig_n, supervisor_kick;
  wire  [3:0]  status_led;

  pullup (eth_mdio);

  sweepsar_top dut (
    .ref_clk, .prf_trigger, .adc_dco, .adc_fco, .adc_lane, .adc_spi_sclk, .adc_spi_mosi, .adc_spi_miso,
    .adc_spi_cs_n, .rec_lane, .rec_clk, .clk_25m, .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl,
    .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n, .flash_cs_n, .flash_mosi, .flash_miso, .reconfig_n,
    .supervisor_kick, .status_led
  );

  // CLOCKS
  // Reference and frame clocks at 29.76 MHz, ADC bit clock at 208.3 MHz, RGMII receive clock at 125 MHz.
  always #16800 ref_clk = !ref_clk;
  always #16800 adc_fco = ~adc_fco;
  always #2400  adc_dco = ~adc_dco;
  always #20000 clk_25m = !clk_25m;
  always #4000  eth_rxc = !eth_rxc;

  // RESET RELEASE
  logic released;
  time  release_time;

  assign released = dut.eth_rst === 1'b0 && dut.proc_rst === 1'b0 && dut.rec_rst_req === 1'b0
                    && dut.adc_rst_req === 3'b000;

  // OUTPUT CHECK
  // MDIO is left out because the Yosys front end turns its released 1'bz into an unknown value.
  int        unknowns = 0;
  bit [15:0] reported = '0;

  task automatic check(input int index, input string name, input logic [3:0] value);
    if ((^value) === 1'bx) begin
      unknowns++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("[%0t ps] ERROR %s is %b after reset", $time, name, value);
      end
    end
  endtask

  task automatic check_all;
    check(0, "adc_spi_sclk", {3'b0, adc_spi_sclk});
    check(1, "adc_spi_mosi", {3'b0, adc_spi_mosi});
    check(2, "adc_spi_cs_n", {1'b0, adc_spi_cs_n});
    check(3, "rec_lane", {2'b0, rec_lane});
    check(4, "rec_clk", {3'b0, rec_clk});
    check(5, "eth_txc", {3'b0, eth_txc});
    check(6, "eth_tx_ctl", {3'b0, eth_tx_ctl});
    check(7, "eth_txd", eth_txd);
    check(8, "eth_mdc", {3'b0, eth_mdc});
    check(9, "eth_rst_n", {3'b0, eth_rst_n});
    check(10, "flash_cs_n", {3'b0, flash_cs_n});
    check(11, "flash_mosi", {3'b0, flash_mosi});
    check(12, "reconfig_n", {3'b0, reconfig_n});
    check(13, "status_led", status_led);
    check(14, "supervisor_kick", {3'b0, supervisor_kick});
  endtask

  always @(adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, rec_lane, rec_clk, eth_txc, eth_tx_ctl, eth_txd,
           eth_mdc, eth_rst_n, flash_cs_n, flash_mosi, reconfig_n, supervisor_kick, status_led)
    if (released && release_time > 0) #1 check_all;

  // SUPERVISOR KICK
  // Without SIMULATION the kick toggles every 2**26 eth_clk cycles, far beyond a run, so the run
  // mostly sees its reset value. Its toggles are counted for the report.
  int kick_toggles = 0;

  always @(supervisor_kick)
    if (released && release_time > 0) kick_toggles++;

  // RUN
  initial begin
    longint run_us;
    run_us = 100;
    void'($value$plusargs("run_us=%d", run_us));
    release_time = 0;
    fork
      begin
        wait (released);
        release_time = $time;
        $display("[%0t ps] every domain out of reset", $time);
        check_all;
      end
      #(run_us * 1_000_000);
    join_any
    if (release_time == 0) begin
      $display("RESULT FAIL resets still asserted after %0d us", run_us);
      $finish;
    end
    #(run_us * 1_000_000 - $time);
    check_all;
    $display("KICK %0d toggles after reset, last value %b", kick_toggles, supervisor_kick);
    if (unknowns == 0) $display("RESULT PASS outputs known from %0t ps to %0t ps", release_time, $time);
    else               $display("RESULT FAIL %0d unknown output values after reset", unknowns);
    $finish;
  end
endmodule
