// Lane delay training, word alignment and frame lock for one ADC, in adc_sclk.
module adc_train #(
  parameter int TAPS      = 128,
  parameter int SETTLE    = 2,         // frames ignored after a tap move or a bit slip
  parameter int CHECK     = 6,         // frames compared per tap
  parameter int LOCK_GOOD = 16,        // good frames in a row to declare frame lock
  parameter int LOCK_BAD  = 4,         // bad frames in a row to drop it
  parameter int MIN_EYE   = 8,         // narrowest eye accepted, in taps
  parameter int MODE_WAIT = 32,        // frames after a test-pattern switch
  parameter int LOCK_WAIT = 1024,      // frames allowed for frame lock after the frame lane is set
  parameter int RETRY     = 1024       // frames between failed trainings
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             word_valid,
  input  logic [8:0][13:0] word,       // lane 8 is the frame lane
  input  logic             train_req,  // pulse
  input  logic             auto_train,
  input  logic             pattern_applied,
  output logic             want_pattern,
  output logic [8:0]       delay_loadn,
  output logic [8:0]       delay_move,
  output logic [8:0][6:0]  tap,
  output logic             slip,
  output logic [3:0]       slip_count,
  output logic             frame_locked,
  output logic             loss_toggle,
  output logic             train_done,
  output logic             streaming
);
  localparam logic [13:0] FRAME_WORD = 14'b11111110000000;
  localparam int FW = $clog2(SETTLE + CHECK + 1);

  typedef enum logic [3:0] {
    T_START, T_LOAD, T_SWEEP_MOVE, T_SWEEP_FRAMES, T_SWEEP_EVAL, T_SWEEP_END, T_SET_LOAD, T_MOVE_TO,
    T_LOCK, T_PATTERN_ON, T_PATTERN_OFF, T_RUN, T_RETRY
  } state_t;

  typedef struct packed {
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [6:0] best_start;
    logic [7:0] best_length;
  } run_t;

  state_t state;
  logic to_pattern_off;                // after the taps are set: 1 T_PATTERN_OFF, 0 T_LOCK
  logic running;                       // state is T_RUN, kept in its own flop
  logic train_forced, train_complete;
  logic sweep_data;                    // 0 frame lane, 1 data lanes
  logic [8:0] active;
  logic [6:0] sweep_tap, moved;
  logic [3:0] step, lane_index;
  logic [FW-1:0] tap_frame;
  logic [10:0] frames;
  logic lock_enable;
  logic eye_ok;
  logic [8:0] load_now, move_now;
  logic [6:0] early_start, frame_early;  // first wide frame-lane eye and its centre
  logic [7:0] early_length;
  logic early_done, early_tried, use_early;

  // The chosen taps and the trained flag follow the DELAYF cells, which no
  // fabric reset clears, so they have no reset either. Both start at zero with
  // the configuration, as DEL_VALUE does.
  logic [8:0][6:0] chosen = '0;
  logic trained = 1'b0;

  // PER-FRAME CHECKS
  // A data lane must show one of the two alternating test words, each the
  // inverse of the last. The frame lane must show one rotation of the frame
  // word and keep it through the check. Each word is checked on the cycle
  // after it arrives, from pattern tests registered on that cycle, and a word
  // stays in place for three cycles at least.
  logic [8:0] tap_good, tap_good_next, frame_ok, pattern_ok;
  logic [7:0] last_lsb;
  logic [13:0] first_frame, run_frame;
  logic check_valid, check_first, check_keep, frame_same;

  // A rotation of the frame word is the inverse of itself turned by seven
  // bits, and its low seven bits change value at most once.
  function automatic logic is_frame_rotation(input logic [13:0] w);
    logic [5:0] changes;
    changes = w[5:0] ^ w[6:1];
    return (w[6:0] == ~w[13:7]) && ((changes & (changes - 1'b1)) == '0);
  endfunction

  always_comb begin
    for (int l = 0; l < 8; l++)
      frame_ok[l] = pattern_ok[l] && (check_first || word[l][0] != last_lsb[l]);
    frame_ok[8] = pattern_ok[8] && (check_first || word[8] == first_frame);

    tap_good_next = tap_good;
    if (check_valid && check_first)     tap_good_next = frame_ok;
    else if (check_valid && check_keep) tap_good_next = tap_good & frame_ok;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_valid <= 1'b0;
      check_first <= 1'b0;
      check_keep  <= 1'b0;
      pattern_ok  <= '0;
      frame_same  <= 1'b0;
      tap_good    <= '0;
      last_lsb    <= '0;
      first_frame <= '0;
    end else begin
      check_valid <= word_valid && state == T_SWEEP_FRAMES && !(sweep_data && !frame_locked);
      check_first <= tap_frame == FW'(SETTLE);
      check_keep  <= tap_frame > FW'(SETTLE);
      for (int l = 0; l < 8; l++) pattern_ok[l] <= &(word[l][12:0] ^ word[l][13:1]);
      pattern_ok[8] <= is_frame_rotation(word[8]);
      frame_same    <= first_frame == run_frame;
      tap_good      <= tap_good_next;
      if (check_valid) begin
        for (int l = 0; l < 8; l++) last_lsb[l] <= word[l][0];
        if (check_first) first_frame <= word[8];
      end
    end

  // EYE SEARCH
  // Lanes are visited one per cycle after each tap and go through three
  // registered steps: the run record is read, the next record is formed and
  // written back. The steps of the last lanes overlap the next state. Every
  // lane keeps its current run of good taps and its longest run so far. The
  // frame lane's run must also keep one rotation. A second pass after the
  // last tap reads the records for the eye centres. The check of the last
  // word lands on the cycle lane 0 is read, so lane 0 takes its result from
  // the check directly.
  run_t run_memory [9];
  logic issue, read_valid, result_valid, read_eval, result_eval;
  logic [3:0] read_lane, result_lane;
  logic [6:0] read_tap;
  run_t read_run, result_run;
  logic read_good, read_continues, read_active, result_active;
  logic result_short;
  logic [6:0] result_centre;

  assign issue = state == T_SWEEP_EVAL || state == T_SWEEP_END;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid   <= issue;
      result_valid <= read_valid;
    end

  // READ
  // frame_same compares registers that have held still since the frames
  // were checked, and run_frame moves on the cycle lane 8 is read.
  always_ff @(posedge clk) begin
    read_eval      <= state == T_SWEEP_EVAL;
    read_lane      <= lane_index;
    read_tap       <= sweep_tap;
    read_run       <= sweep_tap == '0 ? '0 : run_memory[lane_index];
    read_good      <= lane_index == '0 ? tap_good_next[0] : tap_good[lane_index];
    read_continues <= lane_index != 4'd8 || frame_same;
    read_active    <= active[lane_index];
  end

  // NEXT RUN RECORD AND EYE CENTRE
  always_ff @(posedge clk) begin
    result_eval   <= read_eval;
    result_lane   <= read_lane;
    result_active <= read_active;
    result_run    <= read_run;
    if (read_good && read_run.run_length != '0 && read_continues) begin
      result_run.run_length <= read_run.run_length + 1'b1;
      if (read_run.run_length >= read_run.best_length) begin
        result_run.best_length <= read_run.run_length + 1'b1;
        result_run.best_start  <= read_run.run_start;
      end
    end else if (read_good) begin
      result_run.run_start  <= read_tap;
      result_run.run_length <= 8'd1;
      if (read_run.best_length == '0) begin
        result_run.best_start  <= read_tap;
        result_run.best_length <= 8'd1;
      end
    end else begin
      result_run.run_length <= '0;
    end
    result_short  <= read_run.best_length < 8'(MIN_EYE);
    result_centre <= read_run.best_start + read_run.best_length[7:1];
  end

  // WRITE
  always_ff @(posedge clk)
    if (result_valid && result_eval && result_active) run_memory[result_lane] <= result_run;

  // SECOND CHANCE FOR THE FRAME LANE
  // A frame lane one bit late against the data lanes leaves the data lanes'
  // matching eye beyond the last tap. When the data lanes find no eye, the
  // frame lane is moved once to its first wide eye, which lies a bit earlier,
  // and the data lanes are swept again.
  assign use_early = state == T_SET_LOAD && step == 4'd7 && !eye_ok && sweep_data && !early_tried &&
                     frame_early != chosen[8];

  // TAP CONTROL
  // The tap wanted for the lane being set is registered, so its moves start
  // on the second cycle of each four, once lane_index has settled. A move
  // counts on the second cycle, so the count compared on the third holds
  // for the fourth, which decides.
  logic [6:0] target;
  logic [8:0] target_lane;
  logic target_active, at_target, move_one;

  always_ff @(posedge clk) begin
    target        <= chosen[lane_index];
    target_lane   <= 9'd1 << lane_index;
    target_active <= active[lane_index];
    at_target     <= moved == target;
  end

  assign move_one = state == T_MOVE_TO && step[1:0] == 2'd1 && target_active && moved != target;

  always_comb begin
    load_now = '0;
    move_now = '0;
    case (state)
      T_LOAD:       load_now = '1;
      T_SET_LOAD:   load_now = active;
      T_SWEEP_MOVE: if (step == 4'd0 && sweep_tap != '0) move_now = active;
      T_MOVE_TO:    if (move_one) move_now = target_lane;
      default: ;
    endcase
  end

  // One tap per one-cycle MOVE pulse
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay_loadn <= '1;
      delay_move  <= '0;
    end else begin
      delay_loadn <= ~load_now;
      delay_move  <= move_now;
    end

  always_ff @(posedge clk) begin
    if (result_valid && !result_eval && result_active) chosen[result_lane] <= result_centre;
    if (use_early) chosen[8] <= frame_early;
    if (state == T_LOAD)     trained <= 1'b0;
    else if (train_complete) trained <= 1'b1;
  end

  assign tap        = chosen;
  assign train_done = trained;

  // TRAINING SEQUENCE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= T_START;
      running        <= 1'b0;
      to_pattern_off <= 1'b0;
      train_forced   <= 1'b0;
      train_complete <= 1'b0;
      sweep_data     <= 1'b0;
      active         <= '0;
      step           <= '0;
      lane_index     <= '0;
      moved          <= '0;
      sweep_tap      <= '0;
      tap_frame      <= '0;
      frames         <= '0;
      want_pattern   <= 1'b0;
      lock_enable    <= 1'b0;
      eye_ok         <= 1'b0;
      run_frame      <= '0;
      early_start    <= '0;
      early_length   <= '0;
      early_done     <= 1'b0;
      early_tried    <= 1'b0;
      frame_early    <= '0;
    end else begin
      train_complete <= 1'b0;
      if (train_req) train_forced <= 1'b1;

      case (state)
        // Without a training after reset the taps stay as the DELAYF cells hold them
        T_START: begin
          step <= step + 1'b1;
          if (step == 4'd15) begin
            step <= '0;
            if (auto_train || train_forced) begin
              state <= T_LOAD;
            end else begin
              lock_enable <= 1'b1;
              state       <= T_RUN;
              running     <= 1'b1;
            end
          end
        end

        // every lane back to tap 0, then the frame lane sweep
        T_LOAD: begin
          lock_enable  <= 1'b0;
          train_forced <= 1'b0;
          early_length <= '0;
          early_done   <= 1'b0;
          early_tried  <= 1'b0;
          step         <= step + 1'b1;
          if (step == 4'd15) begin
            step       <= '0;
            sweep_data <= 1'b0;
            sweep_tap  <= '0;
            active     <= 9'h100;
            state      <= T_SWEEP_MOVE;
          end
        end

        // SWEEP
        T_SWEEP_MOVE: begin
          step <= step + 1'b1;
          if (step == 4'd7) begin
            tap_frame <= '0;
            state     <= T_SWEEP_FRAMES;
          end
        end

        T_SWEEP_FRAMES: begin
          step       <= '0;
          lane_index <= '0;
          if (sweep_data && !frame_locked) begin
            state <= T_RETRY;
          end else if (word_valid) begin
            tap_frame <= tap_frame + 1'b1;
            if (tap_frame == FW'(SETTLE + CHECK - 1)) state <= T_SWEEP_EVAL;
          end
        end

        T_SWEEP_EVAL: begin
          lane_index <= lane_index + 1'b1;
          if (lane_index == 4'd8) begin
            if (tap_good[8]) run_frame <= first_frame;
            lane_index <= '0;
            eye_ok     <= 1'b1;
            if (sweep_tap == 7'(TAPS - 1)) begin
              state <= T_SWEEP_END;
            end else begin
              sweep_tap <= sweep_tap + 1'b1;
              state     <= T_SWEEP_MOVE;
            end
          end
        end

        // centre of the longest run per lane
        T_SWEEP_END: begin
          lane_index <= lane_index + 1'b1;
          if (lane_index == 4'd8) begin
            step           <= '0;
            lane_index     <= '0;
            to_pattern_off <= sweep_data;
            state          <= T_SET_LOAD;
          end
        end

        // SET THE CHOSEN TAPS, ONE LANE AT A TIME
        // The eye checks wait for the last step of the load, by which the
        // records of the last lanes are in.
        T_SET_LOAD: begin
          step  <= step + 1'b1;
          moved <= '0;
          if (step == 4'd7) begin
            step <= '0;
            if (use_early) begin
              early_tried    <= 1'b1;
              eye_ok         <= 1'b1;
              lock_enable    <= 1'b0;
              active         <= 9'h100;
              to_pattern_off <= 1'b0;
            end else if (!eye_ok) begin
              state <= T_RETRY;
            end else begin
              state <= T_MOVE_TO;
            end
          end
        end

        T_MOVE_TO: begin
          step <= step + 1'b1;
          if (move_one) moved <= moved + 1'b1;
          if (step[1:0] == 2'd3 && (!target_active || at_target)) begin
            moved      <= '0;
            lane_index <= lane_index + 1'b1;
            if (lane_index == 4'd8) begin
              lane_index <= '0;
              frames     <= '0;
              state      <= to_pattern_off ? T_PATTERN_OFF : T_LOCK;
            end
          end
        end

        // FRAME LOCK, THEN THE DATA LANES ON THE TEST PATTERN
        T_LOCK: begin
          lock_enable <= 1'b1;
          if (frame_locked) begin
            frames <= '0;
            state  <= T_PATTERN_ON;
          end else if (word_valid) begin
            frames <= frames + 1'b1;
            if (frames == 11'(LOCK_WAIT)) state <= T_RETRY;
          end
        end

        T_PATTERN_ON: begin
          want_pattern <= 1'b1;
          if (!frame_locked) begin
            state <= T_RETRY;
          end else if (pattern_applied && word_valid) begin
            frames <= frames + 1'b1;
            if (frames == 11'(MODE_WAIT)) begin
              sweep_data <= 1'b1;
              active     <= 9'h0FF;
              sweep_tap  <= '0;
              step       <= '0;
              state      <= T_SWEEP_MOVE;
            end
          end
        end

        T_PATTERN_OFF: begin
          want_pattern <= 1'b0;
          if (!pattern_applied && word_valid) begin
            frames <= frames + 1'b1;
            if (frames == 11'(MODE_WAIT)) begin
              train_complete <= 1'b1;
              state          <= T_RUN;
              running        <= 1'b1;
            end
          end
        end

        T_RUN: begin
          lock_enable <= 1'b1;
          if (train_forced) begin
            step    <= '0;
            state   <= T_LOAD;
            running <= 1'b0;
          end
        end

        // T_RETRY
        default: begin
          want_pattern <= 1'b0;
          lock_enable  <= 1'b0;
          step         <= '0;
          if (word_valid) frames <= frames + 1'b1;
          if (train_forced || (word_valid && frames == 11'(RETRY))) state <= T_LOAD;
        end
      endcase

      // EYE SEARCH RESULTS
      if (result_valid && result_eval && result_lane == 4'd8 && result_active && !early_done) begin
        if (result_run.run_length != '0) begin
          early_start  <= result_run.run_start;
          early_length <= result_run.run_length;
        end else if (early_length >= 8'(MIN_EYE)) begin
          early_done <= 1'b1;
        end
      end
      if (result_valid && !result_eval && result_active && result_short) eye_ok <= 1'b0;
      if (result_valid && !result_eval && result_lane == 4'd8 && result_active)
        frame_early <= early_length >= 8'(MIN_EYE) ? early_start + early_length[7:1] : result_centre;
    end

  // WORD ALIGNMENT AND FRAME LOCK
  logic [4:0] good_run;
  logic [2:0] bad_run;
  logic [1:0] hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_locked <= 1'b0;
      good_run     <= '0;
      bad_run      <= '0;
      hold         <= '0;
      slip         <= 1'b0;
      slip_count   <= '0;
      loss_toggle  <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (!lock_enable) begin
        frame_locked <= 1'b0;
        good_run     <= '0;
        bad_run      <= '0;
        hold         <= '0;
      end else if (word_valid) begin
        if (hold != '0) begin
          hold <= hold - 1'b1;
        end else if (!frame_locked) begin
          if (word[8] == FRAME_WORD) begin
            if (good_run == 5'(LOCK_GOOD - 1)) begin
              frame_locked <= 1'b1;
              bad_run      <= '0;
            end else begin
              good_run <= good_run + 1'b1;
            end
          end else begin
            good_run   <= '0;
            slip       <= 1'b1;
            slip_count <= slip_count == 4'd13 ? 4'd0 : slip_count + 1'b1;
            hold       <= 2'(SETTLE);
          end
        end else if (word[8] == FRAME_WORD) begin
          bad_run <= '0;
        end else if (bad_run == 3'(LOCK_BAD - 1)) begin
          frame_locked <= 1'b0;
          good_run     <= '0;
          bad_run      <= '0;
          loss_toggle  <= ~loss_toggle;
        end else begin
          bad_run <= bad_run + 1'b1;
        end
      end
    end

  // streaming is taken from flops and not from a decode of the state, which
  // could pass through T_RUN between two others.
  assign streaming = frame_locked && running;
endmodule
