  // DOMAIN RESETS
  // A reset tied to a record is made a set time after that record has started at the recorder.
  // After every reset the scene's first-cycle accesses behind its domain follow each other on the
  // auxiliary port, the first one driven on the edge that ends the domain's own reset. Cut accesses
  // are driven on the edge that starts it, or as soon as the CONTROL write has left the port.
  int resets_made;
  int first_done;

  task automatic wait_domain_start(int domain);
    case (domain)
      0: @(posedge probe_proc_rst);
      1: @(posedge probe_rec_rst);
      2: @(posedge probe_domain_rst[0]);
      3: @(posedge probe_domain_rst[1]);
      4: @(posedge probe_domain_rst[2]);
      default: @(posedge probe_eth_rst);
    endcase
  endtask

  task automatic wait_domain_release(int domain);
    case (domain)
      0: begin
        wait (probe_proc_rst);
        @(negedge probe_proc_rst);
      end
      1: begin
        wait (probe_rec_rst);
        @(negedge probe_rec_rst);
      end
      2: begin
        wait (probe_domain_rst[0]);
        @(negedge probe_domain_rst[0]);
      end
      3: begin
        wait (probe_domain_rst[1]);
        @(negedge probe_domain_rst[1]);
      end
      4: begin
        wait (probe_domain_rst[2]);
        @(negedge probe_domain_rst[2]);
      end
      default: begin
        wait (probe_eth_rst);
        @(negedge probe_eth_rst);
      end
    endcase
  endtask

  task automatic control_bit(int index, bit value, int line);
    logic [31:0] data;
    bit acked;
    data = value ? control | (32'd1 << index) : control & ~(32'd1 << index);
    control = data;
    if (data[1]) rec_held = 1'b1;
    aux_cycle('{req: 1'b1, we: 1'b1, addr: sar_pkg::A_CONTROL, wdata: data}, acked);
    if (!acked || aux_status != sar_pkg::RB_OK)
      fail($sformatf("events.txt line %0d: CONTROL write %08h %s", line, data,
                     acked ? $sformatf("status %0d", aux_status) : "not acknowledged"));
    if (!data[1] && rec_held) begin
      rec_held = 1'b0;
      rec_released = $time;
    end
    if (verbose) note($sformatf("events.txt line %0d: CONTROL %08h", line, data));
  endtask

  // The Ethernet domain is reset only by its PLL, so the oscillator stops instead of a CONTROL write.
  task automatic domain_hold(int domain, bit value, int line);
    if (domain != 5) begin
      control_bit(domain, value, line);
    end else if (value) begin
      rec_held = 1'b1;
      osc_run = 1'b0;
    end else begin
      osc_run = 1'b1;
      rec_held = 1'b0;
      rec_released = $time;
    end
  endtask

  task automatic wait_record_start(longint index, int line);
    if (index >= expected.size()) begin
      fail($sformatf("events.txt line %0d: reset tied to expected record %0d of %0d", line, index,
                     expected.size()));
      return;
    end
    while (!(u_rec.received == index && u_rec.in_record)) begin
      #10000;
      if (u_rec.received > index) begin
        fail($sformatf("events.txt line %0d: expected record %0d passed without a reset", line, index));
        return;
      end
    end
  endtask

  task automatic first_accesses(int domain, longint moment, bit at_start);
    foreach (events[i]) begin
      sar_pkg::rb_req_t request;
      string what, kind, moment_name;
      bit acked;
      if (events[i].kind != EV_FIRST || events[i].chip != domain || events[i].at_start != at_start) continue;
      kind = "first";
      moment_name = "ended";
      if (at_start) begin
        kind = "cut";
        moment_name = "started";
      end
      what = $sformatf("events.txt line %0d (%s %s %06h)", events[i].line, kind,
                       events[i].write ? "wr" : "rd", events[i].addr);
      if (!at_start && longint'($time) == moment && aux_busy)
        fail($sformatf("%s: the port is busy on the first cycle", what));
      request = '{req: 1'b1, we: events[i].write, addr: events[i].addr,
                  wdata: events[i].write ? events[i].data : '0};
      aux_cycle(request, acked);
      first_done++;
      if (!acked)
        fail($sformatf("%s: not acknowledged", what));
      else if (aux_status != events[i].status)
        fail($sformatf("%s completed with status %0d, expected %0d", what, aux_status, events[i].status));
      else if (!events[i].write && (aux_rdata & events[i].mask) != (events[i].data & events[i].mask))
        fail($sformatf("%s read %08h, expected %08h under mask %08h", what, aux_rdata, events[i].data,
                       events[i].mask));
      else begin
        note($sformatf("%s status %0d data %08h, %0d ps after the reset %s", what, aux_status,
                       events[i].write ? events[i].data : aux_rdata, longint'($time) - moment, moment_name));
      end
    end
  endtask

  initial begin
    wait (scene_loaded);
    foreach (events[i])
      if (events[i].kind == EV_RESET) begin
        automatic int k = i;
        fork
          begin
            longint released;
            if (bus_path != "aux" && events[k].chip != 5) fail("resets of domains other than Ethernet need +bus=aux");
            if (events[k].cut_at < 0) wait_until(edge_time(events[k].sample));
            else begin
              wait_record_start(events[k].cut_at, events[k].line);
              wait_until(longint'($time) + events[k].cut_wait * REF_PERIOD);
            end
            fork
              begin
                longint started;
                wait_domain_start(events[k].chip);
                started = $time;
                first_accesses(events[k].chip, started, 1'b1);
              end
            join_none
            if (events[k].cut_at >= 0) begin
              note($sformatf("reset of domain %0d at sample %0d, %0d samples into record %0d on the link",
                             events[k].chip, sample_at($time), events[k].cut_wait, events[k].cut_at));
              domain_hold(events[k].chip, 1'b1, events[k].line);
              fork
                begin
                  wait_until(longint'($time) + events[k].duration * REF_PERIOD);
                  domain_hold(events[k].chip, 1'b0, events[k].line);
                end
              join_none
            end
            wait_domain_release(events[k].chip);
            released = $time;
            note($sformatf("domain %0d out of reset at sample %0d", events[k].chip,
                           sample_at($time)));
            first_accesses(events[k].chip, released, 1'b0);
            resets_made++;
          end
        join_none
      end
  end

  // TRAINING IN PROGRESS
  // A reset meant to cut a training is checked to land inside one, so that a change of the
  // training's timing cannot move it out unnoticed.
  int trainings_seen = 0;

  initial begin
    wait (scene_loaded);
    foreach (events[i])
      if (events[i].kind == EV_TRAINING) begin
        int away;
        wait_until(edge_time(events[i].sample));
        away = 0;
        for (int l = 0; l < 9; l++) begin
          if (probe_taps[events[i].chip][l] < 0 || probe_chosen[events[i].chip][l] < 0) away = -1;
          else if (away >= 0 && probe_taps[events[i].chip][l] != probe_chosen[events[i].chip][l]) away++;
        end
        if (away < 0)
          fail($sformatf("events.txt line %0d: the delay cells are not visible in this build", events[i].line));
        else if (away == 0)
          fail($sformatf("events.txt line %0d: chip %c not inside a training at sample %0d, every delay cell on its chosen tap",
                         events[i].line, 8'h61 + 8'(events[i].chip), events[i].sample));
        else
          note($sformatf("chip %c inside a training at sample %0d, %0d delay cells away from their chosen taps",
                         8'h61 + 8'(events[i].chip), events[i].sample, away));
        trainings_seen++;
      end
  end

  function automatic void resets_final_check();
    int wanted, accesses, trainings;
    wanted = 0;
    accesses = 0;
    trainings = 0;
    foreach (events[i]) begin
      if (events[i].kind == EV_RESET) wanted++;
      if (events[i].kind == EV_FIRST) accesses++;
      if (events[i].kind == EV_TRAINING) trainings++;
    end
    if (resets_made != wanted)
      fail($sformatf("%0d of %0d domain resets ran to their release", resets_made, wanted));
    if (trainings_seen != trainings)
      fail($sformatf("%0d of %0d training checks made", trainings_seen, trainings));
    if (first_done != accesses)
      fail($sformatf("%0d of %0d first-cycle accesses made", first_done, accesses));
  endfunction

  // RECOVERY AFTER A REFERENCE LOSS
  // Counted from the expected records, which the received ones have matched when the scene passes.
  longint proc_back_ps [$];

  initial begin
    wait (scene_loaded);
    foreach (losses[i])
      if (losses[i].kind == EV_REF_LOSS) begin
        wait_until(edge_time(losses[i].sample + losses[i].duration));
        wait (!probe_proc_rst);
        proc_back_ps.push_back(longint'($time) - edge_time(losses[i].sample + losses[i].duration));
      end
  end

  function automatic void recovery_report();
    longint trig_at [$];
    int loss;
    foreach (events[i])
      if (events[i].kind == EV_TRIG) trig_at.push_back(events[i].sample);
    loss = 0;
    foreach (losses[i]) begin
      longint back;
      int pulses;
      if (losses[i].kind != EV_REF_LOSS) continue;
      back = losses[i].sample + losses[i].duration;
      pulses = 0;
      foreach (expected[r])
        if (pulses == 0 && expected[r].kind == "L" && expected[r].words[1] < trig_at.size()
            && trig_at[expected[r].words[1]] >= back)
          foreach (trig_at[k])
            if (trig_at[k] >= back && k <= int'(expected[r].words[1])) pulses++;
      if (errors != 0) note("recovery: not counted, the scene failed");
      else
        note($sformatf("recovery: reference back at sample %0d, processing out of reset %0.3f ms later, first line record is pulse %0d after the return",
                       back, loss < proc_back_ps.size() ? real'(proc_back_ps[loss]) / 1.0e9 : -1.0, pulses));
      loss++;
    end
  endfunction
