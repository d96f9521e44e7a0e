// Sample phase and time from the reference phase clock, and trigger stamping.
module fe_timebase import sar_pkg::*; #(
  parameter int D = 24                 // samples from conversion to the beat
) (
  input  logic              ref_phase_clk,
  input  logic              clk,
  input  logic              rst,
  input  logic              prf_trigger,
  input  logic signed [5:0] trig_delay,
  output logic [1:0]        sample_phase,
  output logic [31:0]       sample_time,
  output logic              locked,
  output trig_t             trig
);
  // REFERENCE PHASE
  // The toggle changes on the falling edge of ref_phase_clk, half a reference
  // period after reference edge n, and is taken by the proc_clk edge 2/3 of a
  // period after it. Both clocks come from one PLL, so this is a timed path
  // with 5.5 ns from launch to capture and none of it near an edge. Its
  // clock-to-out plus route must stay under 4.0 ns. The phase-2 cycle then
  // sees the change and the next cycle, which starts on reference edge n + 1,
  // is phase 0.
  logic ref_toggle = 1'b0;
  logic ref_seen, ref_last;
  logic ref_edge;

  always_ff @(negedge ref_phase_clk) ref_toggle <= ~ref_toggle;

  always_ff @(posedge clk) begin
    ref_seen <= ref_toggle;
    ref_last <= ref_seen;
  end

  assign ref_edge = ref_seen ^ ref_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sample_phase <= '0;
      sample_time  <= '0;
      locked       <= 1'b0;
    end else begin
      // The phase is set once, on the first reference edge after a reset, and then
      // runs free. Both clocks come from one PLL, so it cannot drift while the PLL
      // is locked, and when the reference stops the domain is reset anyway. A
      // jump in between would only break the sample pipelines.
      if (ref_edge && !locked) begin
        sample_phase <= 2'd0;
        locked       <= 1'b1;
      end else if (sample_phase == 2'd2) begin
        sample_phase <= 2'd0;
        if (locked) sample_time <= sample_time + 1'b1;
      end else begin
        sample_phase <= sample_phase + 1'b1;
      end
    end

  // TRIGGER
  // prf_trigger is launched on a reference edge and reaches the pin 0 to 8 ns
  // later. It is used only as taken 2/3 of a period after the edge, which
  // leaves about 14 ns to the next sample point and 11 ns to the previous one.
  logic trig_sampled, trig_last, trig_rise;
  logic signed [7:0] delay_total;
  logic [6:0] wait_samples;            // whole samples between the sample found and the sample stamped, less one
  logic [3:0] slot_busy;
  logic [3:0][6:0] slot_left;
  logic [3:0][5:0] slot_delay;         // TRIG_DELAY at the rise, for the quick-look tap
  logic fire;
  logic [5:0] fire_delay;
  logic [1:0] free_slot;
  logic any_free;

  assign delay_total  = 8'(D) + 8'(trig_delay);
  assign wait_samples = delay_total < 8'sd1 ? 7'd0 : 7'(delay_total - 8'sd1);
  assign trig_rise    = trig_sampled && !trig_last;

  always_ff @(posedge clk) trig_sampled <= prf_trigger;

  always_comb begin
    fire       = 1'b0;
    fire_delay = trig_delay;
    for (int s = 3; s >= 0; s--)
      if (slot_busy[s] && slot_left[s] == '0) begin
        fire       = 1'b1;
        fire_delay = slot_delay[s];
      end
    if (trig_rise && wait_samples == '0) fire = 1'b1;
    any_free  = 1'b0;
    free_slot = '0;
    for (int s = 3; s >= 0; s--)
      if (!slot_busy[s]) begin
        any_free  = 1'b1;
        free_slot = 2'(s);
      end
  end

  // A trigger found in sample S is emitted on phase 0 of sample S + D + TRIG_DELAY,
  // so its stamp is the sample time it appears on. Four may wait at once. A
  // total below one sample is raised to one, so TRIG_DELAY below 1 - D acts as 1 - D.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trig_last <= 1'b0;
      slot_busy <= '0;
      slot_left <= '0;
      trig      <= '0;
    end else begin
      trig.valid <= 1'b0;
      if (locked && sample_phase == 2'd2) begin
        trig_last  <= trig_sampled;
        trig.valid <= fire;
        trig.time_ <= sample_time + 1'b1;
        trig.delay <= fire_delay;
        for (int s = 0; s < 4; s++)
          if (slot_busy[s]) begin
            if (slot_left[s] == '0) slot_busy[s] <= 1'b0;
            else                    slot_left[s] <= slot_left[s] - 1'b1;
          end
        if (trig_rise && wait_samples != '0 && any_free) begin
          slot_busy[free_slot] <= 1'b1;
          slot_left[free_slot] <= wait_samples - 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (locked && sample_phase == 2'd2 && trig_rise && wait_samples != '0 && any_free)
      slot_delay[free_slot] <= trig_delay;
endmodule
