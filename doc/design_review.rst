Design Review
=============

Before design work the plan of the receive image was checked by working
concrete cases through it, and only faults shown with a failing case were kept.
Rows R1 to R9 come from that review and rows S1 to S6 from a second reading of
the plan. Rows T1 to T6 were found while the Receive Image Specification was
written. Rows U1 to U6 were found when the units were put together and run,
rows U7 to U10 when the full device was placed and routed, row U11 while the
ADC training was pipelined, rows U12 and U14 from the routed runs after it,
row U13 by the bit-clock stop scene, row U15 while the Ethernet timing budget
was worked through, row U16 when the routed nets of run H were checked for
routing, row U17 from the router times and reset nets of run K, row U18
from the release run of 9914409 and run M, row U19 from runs M and N and
the release run of 4bf057c, rows U20 and U21 from the seeds of 4bf057c and
a934717, rows U22 and U23 from the release run of facee4f, row U24 from the release run of 42fb76f, row U25 from the packed upgrade image and row U26 from its placement. The fixes are in the specification unless the row says otherwise.

The last column names every test, run and check that covers the row, the make
target that runs it and, in parentheses, the commit on which it last passed.
Every name in it exists in the repository. "Planned" marks a scene or
testbench that is not written yet, and a row covered by a document alone names
its section. The test sets stand as follows.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs in
     - Last passed
   * - ``make unit`` (twelve unit testbenches with the four of the quick-look units, 28 points in ``unit-align``, ``unit-cdc`` with no listed miss, the answer-tag proofs in ``unit-ctrl``)
     - ``make ci``
     - 9914409 in the release run's CI stage (eight benches), and the RTL of 566166f with the quick-look units in a full ``make ci``
   * - ``make sim`` (23 short scenes and the Ethernet runs of ``tests/cases/eth_runs.txt``, 30 runs)
     - ``make ci``
     - 9914409 in the release run's CI stage, 566166f in a full ``make ci``, and 30f125f
   * - ``make model-test`` (model tests and flow tests)
     - ``make ci``
     - 9914409 in the release run's CI stage, and 566166f with the quick-look units
   * - ``make pinplan``
     - ``make ci``
     - 9914409 in the release run's CI stage, with its failing cases in the flow tests
   * - ``make sim-planted``, ``make flash-update``, ``make four-state``, ``make fanout``, ``make pack`` (with ``make pack-frontends``) and ``make mutants``
     - ``make ci``
     - 9914409 in the release run's CI stage, and 566166f with the quick-look units
   * - ``make flash-image-standin``
     - ``make ci`` since 181ab89
     - 9914409 in the release run's CI stage
   * - ``make full-scenes``
     - release
     - 23 of 23 on 9914409 (release run)
   * - ``make align-full`` (``tb/unit/align/run.py --full``)
     - release
     - 316 of 316 points on e45e32a; the release run of 9914409 did not reach it
   * - ``make flash-update-full``
     - release
     - 777 of 777 cases on 9914409 (release run)
   * - ``make ref-lock``
     - release
     - 2 of 2 on 9914409 (release run)
   * - ``make netlist-smoke``
     - release
     - the netlist of 9914409 (release run), with its planted fault failing
   * - ``make coverage``
     - release
     - 95.6 % on d8587ee; the release run of 9914409 was still measuring it when this table was written
   * - ``make flash-image-sim``
     - release
     - 4 of 4 on 181ab89, with run H's slot configuration packed as both images
   * - ``make ooc``
     - release
     - 16 of 16 units on 9914409 (release run)
   * - ``make pnr`` (``pnr_report.py``, ``check_routed.py``, ``marker_skew.py``, ``reset_tree.py``, ``check_eclk.py --full``)
     - release (``make seeds-all``)
     - slot seeds 1, 2 and 4 of 9914409 (release run), golden seeds 3 and 4 and slot seed 3 of 566166f (run M); run records *Release run of 9914409* and *Full device, fifth round*

The release run of 9914409 is the first release-only run on the RTL after run H.
Run H (ba7141d) no longer stands as a closure result, because four of its global
nets have no routing (U16). The routed figures of runs J to M and of the release
run are in their run records; a row covered by a routed check names the check
and leaves the figures to those records. Rows about timing budgets name the budget section of the
Receive Image Specification and, where one exists, the pin-plan check of
``make pinplan`` with its failing case. The open flow does not analyse input
or clock-to-output timing, so no routed run checks these budgets.

Rows Q1 to Q5 come from a reading of the quick-look and wide-swath parts of
the plan against the routed shipping image, and their model tests are in
``model/tests/test_quicklook.py``.

.. list-table::
   :header-rows: 1

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Chip alignment pairs the wrong sample
     - Chips A and C have no skew and their frame boundaries sit 10 ns before the rounding point. One marker is quantized by each chip's own 105 MHz phase, so A rounds to 0 and C to 1, and elements 8 to 11 land one address off in every line with no check able to see it.
     - high
     - Six marker edges on successive ``proc_clk`` cycles give a 1.6 ns vernier, so the budget is 6 + 1.6 + 2.4 + 1.5 = 11.5 ns against 16.7 ns. Rounding is against ``ALIGN_ANCHOR`` (see S5).
     - Scenes ``random_phase_z``, ``random_phase_p6`` and ``random_phase_m6`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model test ``test_random_phase_variants_differ_only_in_adc`` (7ff1a1f). Aligner testbench ``tb/unit/align`` over skew, marker phase, one frame-lane UI and side delay, 28 points in ``make unit-align`` (7ff1a1f) and every combination in ``make align-full`` (316 of 316 on e45e32a). ``scripts/marker_skew.py`` in ``make pnr`` reads the routed net from each chip's own marker flop to its synchronizer and fails a spread above 1.5 ns. Its failing cases are the flow tests ``test_marker_skew_over_bound_fails``, ``test_marker_skew_needs_every_chip_and_the_section`` and ``test_marker_skew_flop_of_another_chip_fails`` (7ff1a1f). The results of runs J and K are in the run record *Full device, third round*. nextpnr models no clock insertion, so the left-right insertion difference in the same term is not read from a routed run.
   * - R2
     - A configuration commit reaches pulses in flight
     - At 2.5 kHz with a 5.5 ms line start about 14 pulses wait for their windows. A commit to a 5.0 ms line start swaps the one shadow copy, an element waiting for a pulse 5.05 ms old finds its open time past and opens 1,500 samples late or never, and a line that never closes holds the drain.
     - high
     - Two pages stamped per pulse, the old page ``BUSY`` while in use, bound tests on elapsed time and a forced close at ``LINE_SPAN``
     - Scene ``commit`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model test ``test_commit_pages_and_busy`` (7ff1a1f). ``tb_control`` ``test_page_rules`` and ``test_commit`` in ``make unit-ctrl`` (7ff1a1f).
   * - R3
     - Frame-lock loss leaves lines unflagged and keeps the chip out too long
     - With a 5.5 ms line start, chip B loses frame lock at 0 and is realigned at 0.5 ms. Only the line open at 0 is flagged, and the 14 pulses triggered from -5.2 to +0.5 ms open later without chip B and unflagged.
     - high
     - Decided per window: the chip joins every window that opens after realignment, and every line with a window of the chip open or due in the outage is flagged
     - Scene ``frame_loss`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model test ``test_frame_loss_flags_and_rejoin`` (7ff1a1f).
   * - R4
     - PLL relock alone can exceed the ten-pulse recovery
     - Ten pulses at 2.5 kHz last 4.0 ms. With a PLL lock time of 15 ms (assumed) and relock, ADC recovery, alignment and clear in series, the first aligned line comes at least 15.1 ms (38 pulses) after the reference returns.
     - high
     - Frame alignment runs during relock and the clear overlaps chip alignment, leaving the lock time and about 0.2 ms in series. The remainder cannot be fixed and is a known limitation (see T4).
     - Scene ``ref_dropout`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model test ``test_ref_dropout_gap`` (7ff1a1f). Scenes ``ref_lock_50us_release`` and ``ref_lock_15000us_release``, a reference loss at 2.5 kHz with the testbench and the assumed data-sheet relock time, in ``make ref-lock`` (release only, last on the RTL of 8ff77cb), and model test ``test_recovery_pulses_at_the_lock_time_limits`` (7ff1a1f).
   * - R5
     - A failed update boots the golden image, not the previous one
     - The flash holds golden, slot A running and slot B. The second update writes B, checks it, then erases and reprograms the boot selection. Power fails after the erase, or B does not configure, and the device loads the golden image, which is not A.
     - high
     - Selection records appended with a CRC to two alternating sectors, a new slot good only after it confirms, and a golden image that boots the last confirmed slot. Built in ``flash_ctrl``: the record scan at every Ethernet reset, appends that are read back, ``BOOT_TRIAL`` and ``BOOT_CONFIRM``, and the boot rules in the golden build (``GOLDEN`` on ``sweepsar_top``).
     - ``make flash-update`` in ``make ci`` (3ae7d3d) runs the update of ``tests/cases/flash_update.json`` at top level, cuts it after one SPI command of each kind (``cut_slot1_*``), and runs the boot model and the golden build on the flash each cut leaves (``golden_cut_*``, and ``golden_again_cut_*`` after a trial that never confirms). ``make flash-update-full`` (release only, 773 of 773 on d8587ee) takes every cut, and the record cuts of a start with sector A full and older records in sector B. Model test ``test_every_cut_of_an_update_boots_a_confirmed_or_complete_trial`` in ``test_boot.py`` (7ff1a1f).
   * - R6
     - Crossings reset one end at a time
     - The host writes a ``proc_clk`` register and the Ethernet side flips its request. ``proc_clk`` resets before it sees the toggle, and after release it performs the write with whatever is held and acknowledges the next access early.
     - medium
     - Every crossing takes both resets and is ready only when both ends are out of reset and agree. Accesses before that complete with ``NOT_READY``.
     - ``tb_control`` ``test_pstat_resets``, ``test_copy_resets`` and ``test_first_cycle`` in ``make unit-ctrl``, and the processing and recorder reset cases of ``tb_rec_link`` in ``make unit-link`` (7ff1a1f). Scenes ``reset_proc``, ``reset_rec``, ``reset_adc_a``, ``reset_adc_b``, ``reset_adc_c`` and ``reset_eth`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with an access cut by the start of each reset and accesses on the first cycle after it (model tests in ``test_resets.py``, 7ff1a1f). Planted wrong expectations in ``reset_proc`` and ``reset_adc_b`` must fail in ``make sim-planted`` (3ae7d3d).
   * - R7
     - The quick-look transform does not hold a wide-swath line
     - At 8,704 samples a line decimates to 2,176 samples, 128 more than a 2,048-point transform holds. At 8,192 samples the transform is exactly full and the correlation wraps about 300 outputs for a 40 us chirp.
     - medium
     - Quick-look sized for 2,176 samples plus the chirp from its first release, on a radix-4 engine
     - model test ``test_point_target_in_last_128_of_wide_line`` (bin 2,100 of 2,176, at full scale and 48 dB down, against the floating-point correlation); wide-swath quick-look scene at top level: planned (``quick_look_wide``)
   * - R8
     - Recorder PLL fed through fabric
     - With the reference on the upper-right PLL input, the recorder PLL on the left side takes it through fabric and adds jitter to the 600 Mb/s link.
     - low
     - Reference on the lower-left PLL input in bank 6 beside the recorder. The processing PLL, not the recorder's, takes the reference over general routing. It clocks only the fabric, where added jitter costs timing margin and not the eye of the link. The trigger budget counts the route at 1.0 to 5.0 ns (assumed) until it is read from a routed run.
     - Budgets in Receive Image Specification, Recorder output timing and Trigger and reference inputs, which close with the recorder window, board skew, PLL jitter, duty cycle and reference route assumed. ``make pinplan`` in ``make ci`` checks the two lanes and ``rec_clk`` as true LVDS A/B pairs in bank 6 with free complement pads, and ``ref_clk`` on its PLL input pin (``test_plan_is_clean``, 7ff1a1f). Its failing cases are the flow tests ``test_lvds_output_on_cd_pair_fails``, ``test_complement_pad_in_use_fails`` and, for a clock pin off its function, ``test_clock_off_pclk_fails``. One bank-6 edge clock for the three ODDRX2F and the recorder PLL at the lower-left site were read by hand from the full-design pack log of 53e67c6. ``scripts/check_routed.py`` in ``make pnr`` fails if the reference net to the processing PLL has no routing. The results of runs J and K are in the run record *Full device, third round*.
   * - R9
     - Edge-clock dividers collide in the stock flow
     - With ADC A in bank 2 and ADC B in bank 3 both get edge clock 0, both dividers land on divider 0 and the pack stops with a routing failure. The left side fails the same way with ADC C in bank 6 and the recorder in bank 7.
     - high
     - The two edge-clock users of each side share one bank (A and B in bank 3, C and the recorder in bank 6)
     - Run record *Pack-only run of the four edge-clock users*. ``make pack-frontends`` runs ``scripts/check_eclk.py`` as part of ``make pack`` in ``make ci`` (3ae7d3d), and ``test_eclk_collision_fails`` is its failing case in the flow tests (7ff1a1f). ``make pinplan`` keeps every ADC in the planned bank of its bit clock (``test_wrong_bank_fails``, ``test_adc_chip_over_two_banks_fails``, ``test_bit_clock_off_bank_pclk_fails``, flow tests, 7ff1a1f). The budget is in Receive Image Specification, ADC input timing. ``scripts/check_eclk.py --full`` reads the routed log and placed netlist in ``make pnr`` (``test_eclk_full_*`` in the flow tests; run H seeds 2 to 4 pass it).
   * - S1
     - The frame-count check cannot see a chip that slips by a whole sample
     - A converter loses one conversion. Its frame for that sample is missing at the pins, so its frames and frame count run one sample behind while every later sample arrives at its own time. Every read still matches, and its elements sum one sample early into every line.
     - high
     - Re-measurement every 1,024 samples. The chip is taken out and realigned, every line it fed since the last clean measurement is flagged, and lines drain only after a clean measurement.
     - Scene ``slip`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model test ``test_slip_flags_one_line`` (7ff1a1f).
   * - S2
     - An update that configures but does not work has no safe way back
     - Slot B passes its CRC, configures and hangs. Nothing reloads the device, and if B had been recorded as the boot slot the previous image is out of reach.
     - high
     - A supervisor on PROGRAMN that the image services only once confirmed, the golden image's attempted record, and the last confirmed slot never erased. Built: ``supervisor_kick`` toggles in a confirmed image from the end of its scan and in a trial only after ``BOOT_CONFIRM``, and the guard refuses program and erase in the running and last confirmed slots.
     - ``make flash-update`` in ``make ci`` (3ae7d3d) and ``make flash-update-full`` (release only, 773 of 773 on d8587ee). In case ``trial_never_confirms`` the trial image leaves ``FLASH_STATUS`` bit 12 clear, and the boot model and the golden build then boot the previous slot. Case ``trial_confirms`` takes the other branch, and ``kick_confirmed_image`` checks ``supervisor_kick`` at its pin against four planted wrong expectations (``kick_check_catches_wrong_*``). Model test ``test_settle_without_confirmation_returns_to_the_previous_image`` in ``test_boot.py`` (7ff1a1f).
   * - S3
     - A reset destroys what the gap record after a reference loss needs
     - The processing reset clears the counts, and a trigger between ``proc_clk`` stopping and ``eth_clk`` seeing the loss is counted by neither domain.
     - high
     - Every trigger counted in ``eth_clk`` at all times, ``RECORDED_COUNT`` kept there, and the resume token sent right after a counted trigger
     - Scene ``ref_dropout`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model tests ``test_ref_dropout_gap`` and ``test_reference_loss_gap`` (7ff1a1f). ``tb_control`` ``test_sequence`` in ``make unit-ctrl`` (7ff1a1f).
   * - S4
     - A commit to an earlier window makes elements skip a pulse without a flag
     - After a commit that moves windows earlier, an element waiting on an old-page pulse passes the new page's first window before it gets to it, and the new line misses that element unflagged.
     - medium
     - One waiting pointer per element and page, both tested every sample, with ``OVERLAP``, ``LATE_OPEN`` and ``SKIPPED``
     - Model tests in ``test_gate.py`` (``test_other_page_overlaps``, ``test_skipped_inside_older_window``, ``test_late_open_flag``, ``test_overlap_flag_across_pages``, ``test_one_pointer_per_page_check_rejects_shared_pointer``, 7ff1a1f). Scenes ``overlap``, ``close_open`` and ``commit`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb).
   * - S5
     - Alignment relative to chip A ties nothing to trigger time
     - Rounding against chip A fixes only the differences between chips. Chip A's own offset is rounded from a phase near half a sample, so after one reset all chips present sample ``n`` at ``n + D`` and after the next at ``n + D + 1``, and every window opens a sample late against its trigger. While chip A is out, the other chips have nothing to realign against.
     - high
     - Sample-phase sampler from ``ref_phase_clk``, rounding against ``ALIGN_ANCHOR``, and every chip released at ``n + D``
     - Scenes ``random_phase_*`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb). Aligner testbench points ``anchor_nominal+96`` and ``anchor_nominal-96_reset`` in ``make unit-align`` (7ff1a1f), and 13 fixed anchors across the rounding window in ``make align-full`` (316 of 316 on e45e32a).
   * - S6
     - Saturating after each chip's addition corrupts sums that fit the word
     - Partial sums of +100,000, +60,000 and -50,000 saturate to 131,071 after the second and give 81,071 instead of 110,000.
     - medium
     - Full-width three-chip sum and one saturation at the write
     - Scene ``saturation`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model tests ``test_saturation_sum`` and ``test_arith.py`` (7ff1a1f).
   * - T1
     - A converter latency above ``D - 5`` never aligns
     - Scenes ``close_open`` program ``ADC_LATENCY`` 22, and the generator draws 8 to 23. The frame of sample ``n`` ends at the pins at ``n + 23.4`` samples, and capture and crossing take 2.1 more, after its read at ``n + 24``. The chip never aligns.
     - high
     - The specification limits ``ADC_LATENCY`` to 19 for ``D = 24``, and the register hub refuses a larger write with ``RANGE`` and keeps the field. The scene generator draws 8 to 16.
     - Scene ``close_open`` writes 20 and expects ``RANGE`` and the old value on read-back (``test_close_open_latency_write_refused``), and it fails on a register hub without the check. It runs in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb). ``test_adc_latency_above_limit_refused``, ``test_scene_latency_legal`` and ``test_illegal_latency_is_a_scene_error`` check the model's register and every scene's converter latency (7ff1a1f). ``tb_control`` ``ADC_LATENCY`` cases in ``make unit-ctrl`` (19 taken, 20, 0x40 and 0xFFFFFFEA refused, planted fault ``ADC_LATENCY range`` caught, 7ff1a1f).
   * - T2
     - A recorder reset alone loses records without a gap record
     - The host sets ``CONTROL`` bit 1 while line ``k`` drains. The drain FIFO empties, the framer drops the rest of the record up to the next start word, and no record ever names ``k``. ``RECORDED_COUNT`` then passes ``k`` when ``k + 1`` is sent.
     - high
     - The processing domain is reset with the recorder, so the ``PROC_RESET`` gap record names ``k``. In the RTL (``clock_reset``).
     - ``tb_rec_link`` recorder reset case in ``make unit-link`` (link side only, 7ff1a1f). Scene ``reset_rec``, a recorder reset 64 words into a line record, in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model test ``test_reset_names_the_cut_record`` (7ff1a1f).
   * - T3
     - A run of lost triggers is held back until a trigger with another outcome
     - Triggers stay disabled for the rest of a pass. The RTL keeps the ``DISABLED`` run open until an accepted trigger closes it, so no gap record is sent and ``RECORDED_COUNT`` stops. When the sequencer reaches the run before the next disabled trigger, the model sends two gap records and the RTL one.
     - medium
     - The specification follows the model: a run is closed once the sequencer reaches it. In the RTL (``gate_sched`` order queue).
     - Model test ``test_disabled_triggers_share_a_gap`` (7ff1a1f). Scene ``no_buffer`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), which failed before the fix on its last gap record.
   * - T4
     - The 3.7 ms lock-time bound does not count the token pulse
     - The lock time is 3.6 ms and a trigger falls 0.05 ms after the reference returns. Processing runs at 3.8 ms, the token takes the 11th pulse (4.05 ms) and the first line is the 12th.
     - medium
     - None possible. The specification gives 3.0 ms for the first line (3.4 ms before the token's own pulse was counted) and 3.7 ms for alignment, and the 15 ms figure as a known limitation.
     - Scenes ``ref_lock_50us_release`` and ``ref_lock_15000us_release`` in ``make ref-lock`` (release only, last on the RTL of 8ff77cb), with the first line record at pulse 3 and pulse 40, and model test ``test_recovery_pulses_at_the_lock_time_limits`` (7ff1a1f).
   * - T5
     - The golden image cannot choose between two slots with a fixed next address
     - Each bitstream carries the address that PROGRAMN loads next, fixed when it is packed. A golden image packed for slot 1 cannot boot slot 2 when slot 1 is the one being updated.
     - high
     - A launch sector that the golden image rewrites, resting on an assumed jump in the configuration engine. The 50 bytes of the jump are given in the specification and still rest on that assumption. ``supervisor_kick`` and ``REBOOT`` are built.
     - The jump of the configuration engine is still to be confirmed against the sysCONFIG usage guide, and the configuration engine is not simulated. ``make flash-update`` (3ae7d3d) and ``make flash-update-full`` (d8587ee) check only that the golden build writes the jump bytes of the specification for the slot the boot model chooses (``golden_*`` cases). ``make flash-image-sim`` (release only, 4 of 4 on 181ab89, with run H's slot configuration packed as both images) runs the golden build on the full-size image, where it reboots without writing and rewrites only the launch sector when that points at the golden image, and both planted cases fail. ``make flash-image-standin`` runs the same four cases on small stand-in parts in ``make ci`` since 181ab89, with no recorded pass. ``scripts/check_bitstream.py`` read the next address of both packed images back in the same run on 181ab89. Its failing case ``test_bitstream_wrong_next_address_fails`` is a flow test that 7ff1a1f does not hold, and it has no recorded pass.
   * - T6
     - A chip dropout releases lines without a clean measurement
     - Chip B slips, feeds a line that closes 200 samples later, and its frame lane glitches 300 samples after that. The RTL clears the line's wait when the chip drops out, and the line leaves unflagged with chip B one sample late.
     - low
     - Lines still waiting for chip B are flagged ``CHIP_B`` when the chip drops out (Receive Image Specification, Lines and buffers). In the RTL (``gate_sched`` chip release) and the model, which rejects a scene where the flag depends on the measurement times.
     - Scene ``slip_glitch`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb), with model test ``test_slip_glitch_flags_the_waiting_line``, ``tb_line`` case ``dropout`` in ``make unit-line`` and ``test_chip_faults.py`` (7ff1a1f). The scene and the line case fail on the ``gate_sched`` without the flag. The scene catches it only when the frame-lock loss comes before the first measurement after the slip, as it does with the committed timing.
   * - U1
     - The resume token overtakes the trigger it names
     - The token reaches ``proc_clk`` about 100 ns after the counted edge, but the stamped trigger arrives D + TRIG_DELAY samples (at least 267 ns) later. Numbered literally, that trigger gets a second sequence number and every later record is one too high.
     - high
     - The Ethernet side sends the token 1 us after the counted edge, and ``gate_sched`` ignores a trigger within 150 samples of the token.
     - Every short scene in ``make sim`` (7ff1a1f) and every full-length scene in ``make full-scenes`` (8ff77cb), which check the opening gap record and every sequence number after it.
   * - U2
     - The converter model kept every conversion across a slip
     - With every later frame one period late and no conversion lost, realignment by time puts sample n at n + D + 1 for the rest of the scene. A converter that misses an edge loses that conversion, and only the frames in its pipeline leave late.
     - medium
     - Converter model and the scene event definition corrected; the RTL was right.
     - Scene ``slip`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb). Slip points of the aligner testbench in ``make unit-align`` (7ff1a1f) and ``make align-full`` (316 of 316 on e45e32a).
   * - U3
     - A frame lane 2 ns or more later than its data lanes never trains
     - Training centres the frame lane in its longest eye, about 2.2 ns of delay, and the data lanes then need more than the 3.2 ns the delay cells give.
     - medium
     - If the data lanes find no eye, the frame lane is moved once to its first wide eye and the data sweep repeats.
     - Points ``frame_late_b`` and ``frame_early_c`` in ``make unit-align`` (7ff1a1f). The frame lane one UI late and early on every chip, alone and with the worst skew and side delay, in ``make align-full`` (316 of 316 on e45e32a). The margin is in Receive Image Specification, ADC input timing, Training margin.
   * - U4
     - A short record waits for the recorder prefill
     - With a 256-word prefill a record of up to 256 words starts only when all of it is in the FIFO, so it takes twice its length on the link and misses the latency the specification gives (W = 1,000 takes 1,261 samples against 1,114).
     - low
     - Prefill lowered to 64 words. The drain and the link both move 30 M words/s, so the level stays near 64.
     - ``tb_rec_link`` in ``make unit-link`` (7ff1a1f). Scene ``no_buffer`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb).
   * - U5
     - Header words 4 to 6 of a fault-flagged line depend on detection time
     - A slip is detected up to 1,100 samples after it happens. The hardware counts dropped window samples until then, the model from the slip, and the counts differ by the detection delay.
     - low
     - Words 4 to 6 of lines flagged ``CHIP_x`` or ``COND_CHANGE`` are not compared, like their payload (Receive Image Interface, Line record).
     - Scene ``slip`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8ff77cb).
   * - U6
     - The full design does not route at 61 % LUT and 75 % register use
     - Three full runs placed the design (51,188 logic cells, 63,001 registers, 111 EBR, 101 multipliers) but router1 and router2 were still far from a legal routing after more than an hour. The netlist holds nets with over 10,000 loads (``proc_rst``, the conditioning phase register).
     - high
     - Multipliers use their own registers, the live conditioning set sits in the bank (one copy), accumulators use EBRs of 8,192 x 2 without read multiplexers, sample delays sit in LUT RAM, and resets rode global networks (again since U17, for the three domain resets): 47,978 registers. The design then routed with router1 in 932 s and 766 s (two netlists); proc_clk and eth_clk still miss their targets.
     - Run record *First routed full device*. ``make pnr`` stops router1 after ``PNR_TIMEOUT`` and counts that seed as not clean, and ``scripts/check_routed.py`` in ``make pnr`` fails on a net left without routing. The results of runs J and K are in the run record *Full device, third round*.
   * - U7
     - Yosys folds deliberate register copies into one
     - The twelve per-element phase registers of the conditioning bank and the four per-unit reset copies were identical registers, and Yosys merged them: the phase nets carried 7,154 and 5,067 loads and led the router2 congestion list.
     - high
     - Copies are named ``dup_`` and kept in a variable of their own each; ``flow/keep_copies.ys`` marks their cells keep before ``synth_ecp5``.
     - ``scripts/check_fanout.py`` in ``make fanout`` (``make ci``, 3ae7d3d) fails above 2,000 loads on any net but clocks, resets and global nets. It was seen to fail on the earlier netlist with seven nets, and ``test_fanout_merged_copy_fails`` is its failing case in the flow tests (7ff1a1f).
   * - U8
     - The gate scheduler's decision path limits proc_clk in the full device
     - Routed, the stage-B path from the elapsed-time registers through the window-end compare into the lane flags takes 14.7 to 15.0 ns, about 12 ns of it routing across the die; the unit alone reaches 122.4 MHz against its 120 MHz target.
     - high
     - Window tests are registered in stage A from bounds formed a cycle earlier, so stage B decides from registered booleans, and the pulse table, allocation and pointer writes are decided a cycle ahead. The unit alone reaches 164.6 and 155.1 MHz on seeds 1 and 2. Routed whole, proc_clk was then limited by the order queue's EBR output into the record sequencer (89.5 to 89.7 MHz with timing-driven placement), so the queue is in LUT RAM with a registered head. Run B meets proc_clk on seeds 1 and 4 (101.9 and 90.8 MHz); seed 2 misses at 89.3 MHz on a sample FIFO read into the aligner.
     - Run records *First routed full device*, *Gate scheduler timing out of context* and *Full device after the register cuts: four seeds*. ``make ooc`` (16 of 16 units on the RTL of 8ff77cb). ``scripts/pnr_report.py`` in ``make pnr`` fails on a missed clock or a hold violation and lists each crossing against its bound. The results of runs J and K are in the run record *Full device, third round*.
   * - U9
     - The ADC word-alignment training limits ``adc_sclk`` in the full device
     - Routed, the path from the lane index through the run-length memory, the run compare and the state logic takes 9.3 to 12.6 ns against 9.5 ns, 7.5 to 10.7 ns of it routing, and the three ADC clocks reach 75.4 to 109.1 MHz.
     - high
     - The lanes pass through registered read, compare and write steps, the per-word tests and the tap to set are registered ahead of use, the sample FIFO full and empty tests use the Gray pointers, and the marker sums are split. Training keeps its cycle count exactly. One chip reaches 190.2 to 212.3 MHz out of context against 140. Routed on seed 2 without timing weights, ADC A and B meet 105 MHz and ADC C misses at 94.0 MHz on its sample FIFO write side, which the placer puts in the middle of the die. With timing-driven placement run A meets all three ADC clocks on seeds 2 and 3 and misses ADC C on seed 1 (86.8 MHz, the same write path), so the sample FIFO write is now registered before its RAM; run B seed 1 meets all three (133.0 MHz or more).
     - ``make unit-align`` and ``make unit-frontend`` (7ff1a1f). Run records *ADC capture and recorder link timing* and *Full device after the register cuts: four seeds*. ``make ooc`` (16 of 16 units on the RTL of 8ff77cb). ``scripts/pnr_report.py`` in ``make pnr`` fails on a missed clock or a hold violation and lists each crossing against its bound. The results of runs J and K are in the run record *Full device, third round*.
   * - U10
     - The drain FIFO read limits ``rec_sclk``
     - The inferred EBR has no output register, and its 4.26 ns clock-to-output plus routing to the output register leaves the recorder link at 182 to 194 MHz out of context against 200.
     - medium
     - Four DP16KD of 2,048 x 9 read through their output registers into a three-word queue. The link reaches 226.2 to 241.0 MHz out of context. Routed on seed 2 without timing weights, rec_sclk still misses at 135.0 MHz on the queue to framer path, placed 31 rows apart. With timing-driven placement it meets on seeds 1 and 3 of run A (169.1 and 156.7 MHz), misses by 1.1 MHz on seed 2, and meets on run B seed 1 (180.1 MHz).
     - ``make unit-link`` (7ff1a1f). Run records *ADC capture and recorder link timing* and *Full device after the register cuts: four seeds*. ``make ooc`` (16 of 16 units on the RTL of 8ff77cb). ``scripts/pnr_report.py`` in ``make pnr`` fails on a missed clock or a hold violation and lists each crossing against its bound. The results of runs J and K are in the run record *Full device, third round*.
   * - U11
     - A slip seen soon after it happens passes the conversions in flight one sample late
     - Chip C slips four samples before a measurement slot (alignment testbench point ``skew_+6_-6_-3_slip`` with the training 256 samples longer). The measurement sees the new offset at once, the chip realigns while the conversions that were in the converter pipeline at the slip still drain, and those 11 samples leave one sample late with ``chip_ok`` set and no flag.
     - medium
     - An aligned chip whose measured offset moves is taken out and held out for 32 samples, more than ``D + 1``, and realigns at the next clean measurement, so the conversions in flight at the slip leave while it is out. The late samples are not only those in the converter pipeline: with ``ADC_LATENCY`` 0 a slip two samples before a slot still passed 11, because the entries waiting in the sample FIFO shift too, so the hold is sized on ``D``.
     - Aligner testbench points ``slip_c_1_before_slot``, ``slip_c_4_before_slot``, ``slip_a_4_before_slot_auto`` and ``slip_b_2_before_slot_lat0`` in ``make unit-align`` (7ff1a1f), which failed on 53e67c6 with 7 to 11 samples one late. 18 slip points 0 to 12 samples before a slot in ``make align-full`` (316 of 316 on e45e32a).
   * - U12
     - eth_clk paths cross the die in the full device
     - Routed, the register hub's store index (10.2 ns), the snapshot read multiplexer (11.0 ns), the front end's read multiplexer over both sides of the die (8.1 to 11.0 ns) and the flash controller's lane logic (8.9 to 11.4 ns) each exceed the 8 ns period, and eth_clk reaches 87.7 to 98.4 MHz.
     - high
     - The register bus is a registered tree with a stage to the far units, the snapshot read a registered tree, the hub's decode split over two cycles, and the front end reads its chips' status from local copies. eth_clk reaches 103.8 to 123.1 MHz on run A; run B meets it on seed 4 (126.5 MHz) and misses on seeds 1 and 2 (112.8 and 119.1 MHz), where the flash controller's lane logic (8.87 ns) and the reference monitor into an ADC restart request (8.40 ns) are the open paths. The flash controller now decodes a request into registers on its first cycle and serves it on the next, the domain hold conditions are registered, and the front-end register window answers from registered read data. Since 8ff77cb each chip's word is formed beside the chip from a local copy of the offset and registered once per side, and the word is used on the fifth cycle of a request. Run H meets eth_clk at 145.9 MHz (seed 4) and 127.9 (seed 2); a netlist with one flip-flop more elsewhere (run I) missed at 114.0 to 117.5 MHz on the front-end read multiplexer, so the margin is thin. Run H's figures do not stand as a closure result (U16).
     - ``make unit-eth``, ``make unit-ctrl`` and ``make unit-frontend`` (7ff1a1f). Run records *eth_clk units after the register bus tree*, *Full device after the register cuts: four seeds* and *Full device, second round of cuts: committed seed and one other clean*. ``make ooc`` (16 of 16 units on the RTL of 8ff77cb). ``scripts/pnr_report.py`` in ``make pnr`` fails on a missed clock or a hold violation and lists each crossing against its bound. The results of runs J and K are in the run record *Full device, third round*.
   * - U13
     - A converter whose bit clock stops is reported running while it is gone
     - Chip B's bit clock stops for 3,600 samples in mid-traffic (scene ``sclk_stop``). The watchdog restarts the edge-clock sequence after 2 us without toggles, but releases the domain reset at the end of each restart whether or not the clock is back, so the front end shows the domain running for 61 of every 77 samples, a training request can be accepted and lost, and after the clock returns the domain leaves reset after 15 samples instead of the 2 us that the specification's release rule asks.
     - medium
     - The start sequence waits in its last step until the divided clock has toggled for 2 us and goes back to the hold if it stays quiet, so the domain stays in reset while the clock is missing.
     - Scene ``sclk_stop`` in ``make sim`` (7ff1a1f) and ``make full-scenes`` (8 of 8 records on the RTL of 8ff77cb). Six ``FE_CTRL`` training requests to chip B spread over the stop and one 30 samples after the clock returns must complete with ``NOT_READY``, and one after the last record with ``OK`` (model test ``test_training_request_during_sclk_stop``, 7ff1a1f). ``make sim-planted`` (3ae7d3d) builds the short scene with the start-up sequence of c81d779, where all seven requests complete with ``OK`` while the records still match, and must fail.
   * - U14
     - Single registers and far-side tests set proc_clk, the ADC C clock and rec_sclk in the routed device
     - Run B and run D, routed: the timebase's sample phase register crosses the die into the gate scheduler's window-bound subtractions (proc_clk 83.4 and 93.3 MHz); a converter's sample FIFO read pointer crosses to the RAM by its writer and back into the aligner (11.2 ns); chip C's sample FIFO full test, placed by the reader's synchronizers, sits between the domain reset and the RAM write enable (ADC C 83.4 MHz); and the framer's single slot register drives the record state across the die (rec_sclk 137.0 MHz).
     - high
     - The gate scheduler runs from its own copy of the sample phase, checked against the timebase's on every beat by a simulation assertion. The aligner reads its FIFOs a cycle earlier into a stage beside them. The crossing FIFO registers full from the next write pointer and the read pointer as last seen, which can only hold it a cycle too long. The framer's record state has its own slot copy. Run H meets every clock on seeds 4 and 2 without an allow-fail option; seed 3 misses rec_sclk by 0.4 MHz on the recorder reset into the published count. These figures do not stand, because four nets of run H have no routing (U16).
     - ``make unit-line`` (the phase assertion), ``make unit-cdc``, ``make unit-align`` and the short scenes in ``make sim`` (7ff1a1f). Run record *Full device, second round of cuts: committed seed and one other clean*. ``scripts/pnr_report.py`` in ``make pnr`` fails on a missed clock or a hold violation and lists each crossing against its bound. The results of runs J and K are in the run record *Full device, third round*.
   * - U15
     - RGMII receive hold fails with the PHY's receive delay
     - The PHY is strapped RGMII-ID and centres ``eth_rxc`` in the data at its pins. nextpnr promotes ``eth_rxc`` to a global network, so the clock reaches the IDDRX1F cells 1.0 to 3.0 ns (assumed) after the pin while the data arrives without delay. The hold side fails for any insertion above 0.903 ns and is 2.097 ns short at 3.0 ns.
     - high
     - The board straps the PHY without receive delay and with its transmit delay on (RGMII-TXID), so the data changes with ``eth_rxc`` at the pins and the insertion delay places the capture edge in the eye. The transmit side and the RTL are unchanged. The budget now closes for an insertion from 0.905 to 2.803 ns, and the hold side is still 0.197 ns short at 3.0 ns with the 45 % duty cycle that RGMII allows (a known limitation).
     - Ethernet timing budget (Receive Image Specification, Ethernet timing, Receive), a document and not a test. nextpnr models no clock insertion, so the 1.0 to 3.0 ns range is assumed and not read from a routed run. The testbench PHY models centre the data on ``eth_rxc`` and do not exercise this timing. ``make pinplan`` keeps the receive pins and ``eth_rxc`` in one bank with the clock on a PCLKT pin (``test_rgmii_receive_over_two_banks_fails``, ``test_rgmii_receive_clock_off_pclk_fails``, flow tests, 7ff1a1f).
   * - U16
     - Global buffers beyond eight left unrouted
     - nextpnr 0.11 routes at most eight global networks whose loads include pins other than flip-flop, LUT RAM and I/O logic clocks (a reset input, an EBR or multiplier clock, a PLL input) and skips any further buffer without a message, and the router then leaves its net alone. Run H (ba7141d) has twelve buffered nets. On seed 4 ``proc_rst`` (6,826 loads), ``rst_cond`` (2,792), ``rst_line`` (2,432) and ``u_clocks.ref_global`` (the reference to the processing PLL, 2 loads) have no routing at all. The timing report counts them at zero and the routed design gives the processing PLL no input, although nextpnr exits without error and reports every clock met, so run H does not stand as a closure result.
     - high
     - Ten global networks, each from a DCCA in the RTL: ``proc_clk``, ``eth_clk``, ``rec_sclk`` (EBR and multiplier clocks) and the domain resets ``proc_rst``, ``eth_rst`` and ``rec_rst`` have loads other than clocks, and ``eth_rxc`` and the three ``adc_sclk`` reach only flip-flop, LUT RAM and I/O logic clocks. ``scripts/order_globals.py`` renames the buffers in the synthesized netlist so that nextpnr meets the six with other loads first, and they take networks 0 to 5. It fails on more than eight such buffers and on a clock net without a buffer. The reference reaches the processing PLL over general routing, without a DCCA. Run K's registered per-unit reset copies on general routing are gone (row U17). The cap of eight networks with other loads stands for the field upgrade, which can add two (Receive Image Specification, Clocks).
     - ``scripts/check_routed.py`` in ``make pnr`` fails on any driven net with loads and no routing. Its failing cases are the flow tests ``test_unrouted_global_fails``, and ``test_routed_check_needs_a_routed_result`` for a result without routing (7ff1a1f), and run H seed 4 fails it with exit 1 on the four nets above. ``test_global_order_routes_every_buffer`` routes ``tests/cases/global_order`` (seven clock and eight reset buffers) after the renaming with every net routed, and ``test_global_order_without_renaming_leaves_resets_unrouted`` shows seven resets unrouted without it. ``test_order_globals_nine_fabric_buffers_fail`` and ``test_order_globals_unbuffered_clock_fails`` are the renaming's own failing cases. ``scripts/reset_tree.py`` in ``make pnr`` checks the routed delay of every reset net of 32 or more flops (``test_reset_tree_long_recorder_reset_fails``, ``test_reset_tree_long_global_reset_fails``), and ``scripts/release_summary.py`` fails a seed whose log leaves a global net unrouted (``test_summary_unrouted_global_fails``). The results of runs J and K are in the run record *Full device, third round*.
   * - U17
     - Fabric domain resets stall the router and miss their bound
     - Run K (8ff77cb) kept ``proc_rst`` on the only free network and drove every other domain reset from registered copies over general routing, about 8,000 reset-pin arcs more than run H routed. Router1 took 8,191 s on the committed slot seed, three of the eight seeds were still routing after about 10,600 s (1,466 to 111,233 arcs left), and three finished seeds met every clock but failed the reset-net bound (the control hub's ``eth_rst`` copy at 5.18 ns against 5.00, the framer's recorder copy at 4.64 against 4.00, ADC C ``sclk_rst`` at 6.36 against 6.14, the flash controller's copy with 1,173 loads).
     - high
     - ``eth_rst`` and ``rec_rst`` join ``proc_rst`` on global networks, the clocks take networks 8 and up (row U16), and every registered per-unit copy of a domain reset is removed, so each unit of a domain leaves reset on the same edge. The ADC domain resets and the resets inside the crossings stay on general routing, each serving one unit.
     - ``scripts/reset_tree.py`` and ``scripts/check_routed.py`` in ``make pnr`` on four seeds of each image (``make seeds-all``), and ``make sim``, ``make unit`` and the reset scenes (``reset_proc``, ``reset_eth``, ``reset_rec``, ``reset_adc_*``) on the new reset tree. The routed results are in the run record *Full device, fourth round*.
   * - U18
     - Logic drawn across the die by a pad or a far reader
     - With the resets on global networks, the worst eth_clk and rec_sclk paths are single nets that the placer stretches towards a pad or a reader on the other side. In the release run of 9914409 golden seed 4 misses eth_clk at 98.7 MHz, because the status LED pads drew the status crossing's processing-reset synchronizer to the bottom of the die and its request logic then crossed back to the control unit (4.6 ns of routing), and golden seed 3 misses rec_sclk at 148.0 MHz on the framer's record fields, placed by the published count near the Ethernet side (6.0 ns of routing). In run M slot seed 4 misses rec_sclk at 135.2 MHz on the same fields. Run L slot seeds 1 and 3 met eth_clk by 0.04 ns on the flash controller's accept fanned out to its sequencer.
     - high
     - The status crossing gives its far users a registered ``ready`` and keeps the direct one for its access logic, the flash controller registers an address or length write on its bus side before it clears ``crc_checked`` (ebcf65e), the status LEDs come from registers (566166f), and the framer takes its record fields a cycle later from registered copies of the word, its index and the take.
     - ``make unit-ctrl`` with the answer-tag proofs and ``make unit-link`` pass on each change, and ``make sim`` on the framer change. Runs M (566166f) and N (30f125f, committed seeds only) in the run record *Full device, fifth round*: run N's slot seed 4 meets rec_sclk at 162.8 MHz on the framer path.
   * - U19
     - A crossing's reset built as a gate of two resets
     - Each side of the crossing FIFOs and word crossings took its reset as a LUT of its own domain reset, from a global network, and the other side's synchronized reset. That LUT drove every reset load of the side, so its net started wherever the placer put it: the control FIFO's write reset (140 loads) took 5.16 to 6.32 ns against the 5.00 ns bound in the release run of 9914409 and runs M and N, and the recorder FIFO's read reset 4.61 ns against 4.00. With a flop after the gate, the recorder FIFO's read reset (168 loads) still took 5.25 ns on slot seed 4 of the release run of 4bf057c.
     - high
     - ``cdc_reset_join`` puts a flop after the gate, set at once by either reset and released on the next edge, and named as a ``dup_`` copy so that synthesis keeps one per crossing (cbfbac6). The RGMII receive side writes only while its FIFO shows ready, because the later release counted the first frame after the PHY reset as an overrun. The recorder FIFO's read reset drives a global network (a934717).
     - ``make unit-cdc`` with the reset plants edited to the join (cbfbac6), ``make sim`` with the Ethernet runs (cbfbac6, a934717). Release run of 4bf057c: no reset net over its bound on seven of eight seeds, slot seed 4 over on the recorder FIFO's read reset. The routed result of a934717 is in the run record *Release run of 4bf057c*.
   * - U20
     - A LUT RAM's read register moved to its address by synthesis
     - The gate scheduler reads its order queue head into a register so that the record sequencer sees no RAM delay. Yosys (memory_dff) moved that register to the LUT RAM's read address, so the RAM read, its bank multiplexer and the write bypass sat in front of the sequencer again: slot seed 4 of a934717 missed proc_clk at 85.8 MHz with 9.72 ns of routing on that path.
     - high
     - ``flow/keep_copies.ys`` marks registers named ``kept_`` keep after ``proc``, which stops the move, and the head register is ``kept_order_head`` (5b5ead2). On the same seed the framer's published count took its load enable across the die (golden seed 4, rec_sclk 148.4 MHz); the enable is now a register (69db135). On slot seed 1 of a934717 the end-of-record flag reached the count's single load register with 5.59 ns of routing (rec_sclk 149.1 MHz); it now passes two registers (91408bb).
     - Flow test ``test_kept_read_register_stays_on_the_data`` on ``tests/cases/kept_read`` (71 data flops kept, fewer when the register is renamed), ``make ci`` (69db135), ``make unit-link`` on the two-register load (91408bb). Release run of facee4f: no proc_clk or rec_sclk miss on its five finished seeds.
   * - U21
     - Sample FIFO read decided in the cycle of the LUT RAM read
     - The aligner decides each sample FIFO's read enable from the head word's tag in the cycle of the LUT RAM read, and the placer spreads the 121-bit RAM between the converter's pins and the aligner. Proc_clk missed at 85.5 to 89.2 MHz on four of eighteen seeds (golden seed 3 of the release run of 4bf057c, slot and golden seed 3 of a934717, golden seed 1 of the write-stage change on the branch ``capfifo``), with 9.9 to 10.6 ns of routing.
     - high
     - Each chip's read decision reads registers only: the frame count due, and a copy per chip of the read phase and of the alignment state (``dup_read_now``, ``dup_rd_state``, kept apart in synthesis). The state machine takes the take and the failed read from registers a cycle later, and the beat's ok flag is loaded on the read phase, so no path runs from the LUT RAM read to a register in the middle of the die. The sample FIFO also writes its LUT RAM from a register stage, so the converter's write enable drives one flop, not the RAM's enables (golden seed 1 of the release run of 4bf057c, ADC C 98.6 MHz). A read stage in ``cdc_fifo`` (the head word from a register) was tried first: it delays every entry by a cycle, and a slipped chip at ``ADC_LATENCY`` 19, whose next entry is due with no margin in the sample FIFO budget of Memory, was then taken out by its failed read (``slip_a_at_slot_auto``, ``slip_a_4_before_slot_auto``), so it is not in the design.
     - ``make unit-align`` (28 points, with ``slip_a_at_slot_auto`` and ``slip_a_4_before_slot_auto``), ``make align-full`` (316 points), ``make unit-frontend``, ``make unit-cdc`` with a seventh plant for the write stage, and the frontend out of context at 136.3 MHz proc_clk (129.4 before), all on 91408bb. Release run of facee4f: proc_clk 94.3 to 105.4 MHz on its five finished seeds, and the worst proc_clk path of none of them runs through a sample FIFO; release run of 42fb76f (the RTL of be3566e): 97.6 to 109.6 MHz on all eight seeds.
   * - U22
     - Snapshot memory read into a register placed by the multiplexer
     - Each snapshot memory's output (4.26 ns after the clock in the timing model) went to one register, and the placer put that register by the group's multiplexer. On committed slot seed 4 of the release run of facee4f it sat 50 columns from its EBR, and eth_clk missed at 115.8 MHz with 4.38 ns of routing on that net. The same seed met every other clock.
     - high
     - Two registers follow each memory, so the first can stay beside the EBR and the distance to the multiplexer is split over two cycles. A snapshot read takes six cycles from the request in the unit and eleven in the hub (Receive Image Specification, Register access).
     - ``make unit-link`` (``tb_snapshot`` reads six cycles after the request), ``make unit-ctrl`` (the hub's snapshot model at six cycles), ``snapshot_short`` over Ethernet and its two planted runs in ``make sim``, on be3566e. In the release run of 42fb76f (the RTL of be3566e) the committed slot seed 4 meets eth_clk at 135.7 MHz and passes every check of ``make pnr``.
   * - U23
     - A reset synchronizer placed by the driver of its set
     - The clock start-up of each converter resets its eth_clk flops from a two-flop synchronizer whose set comes from the reset controller. The placer drew the synchronizer to its set's driver: on slot seed 1 of the release run of facee4f it sat at X9/Y91 and its 33 loads by chip A's pins at X118 to X124, with 5.45 ns of routing against the 5.00 ns bound of the reset-net check.
     - medium
     - A plain register after the synchronizer drives the start-up's flops (``dup_rst_local``), so the long hop is a timed data path of one load and the reset net stays among its loads. Assertion comes a cycle later, which only delays a restart (9a55ac4).
     - ``make unit-frontend`` (14 of 14), ``sclk_stop_short``, ``reset_adc_a_short`` and ``adc_setup_short`` on 9a55ac4; ``scripts/reset_tree.py`` in ``make pnr`` on seeds 1 and 4 of the upgrade netlist of 9ab4ad0, which has the change (none of 30 reset nets over its bound), and on all eight seeds of the release run of 42fb76f, without it.
   * - U24
     - The status crossing decides its request from the synchronizer's output in the same cycle
     - ``ready_now`` in the status crossing is formed from the last flop of the processing reset's synchronizer and the settle count, and the request, the pending access and the answer tag's enable take it through three to five LUTs in the same eth_clk cycle. On slot seed 1 of the release run of 42fb76f the synchronizer sat at (24, 55) and the request logic at (79, 62), and eth_clk missed at 118.8 MHz (8.42 ns, 3.06 ns of it on one hop). The other seven seeds of that run meet eth_clk.
     - medium
     - Open in the Release 1.0 image, which meets the release bar without it. ``ready_now`` is to be taken from a register loaded a cycle ahead from the settle count and the synchronizer chain, with the reset's assertion still cutting an access in the cycle it arrives, and the answer tag's proof repeated on the new form. The quick-look's counter crossing repeats this logic and is to share the changed crossing.
     - Release run of 42fb76f (slot seed 1 routed, eth_clk missed on this path; the other three slot seeds clean).
   * - U25
     - Upgrade image too full to place and route
     - The upgrade image (the shipping image with the quick-look at top level) packed to 63,311 logic cells (75 %) and 59,542 registers (71 %). On seed 4 nextpnr's static placer had not legalised the cells after 110 minutes, and on seed 1 router1 still had 147,941 arcs left after 5,883 s. The largest register groups of the shipping units were configuration kept in registers and read through multiplexers: the shadow loader's staging copy of the conditioning set (2,784 registers), the conditioning bank's live set with its tap 0 and tap 1 copies (3,072 more, beside the adders and multiplexers that formed each tap's operands) and the element schedules of both pages (2,112, read by three-way multiplexers in each of the 24 pointer lanes).
     - high
     - The conditioning coefficients sit in LUT RAM in the conditioning bank, three banks per RAM (two that take turns as the written and the live set, one with the reset values). The copy engine's words go straight to the bank that is not live, each tap's three multiplier operands are stored ready and read into the multiplier's own input register, and ``COND_APPLY`` switches banks on the same sample boundary as before (6c1d447). The element schedules sit in LUT RAM beside the gate scheduler's pointer lanes (631818d). The pointer ring and the event shift register stay in registers: every word of the ring is read in all three pointer stages and by the pulse query every cycle, and the event registers of all 24 lanes are read at once in stage 6, so LUT RAM would need a copy per reader and add cells. The upgrade image now packs to 60,369 logic cells (72 %) and 50,035 registers (59 %) on 631818d (run record *Register stores of the shipping units*).
     - ``make unit-dsp`` with three planted stimulus faults for the bank contract (a set applied with a word missing, a word written into a bank still read, two words of one write path on neighbouring cycles), ``make unit-ctrl`` (the bench keeps the banks and schedules from the word stream and checks the word timing, with ``--faults`` and ``--mutants``), ``make unit-line``, ``make lint``, ``make sim`` (31 of 31), ``make mutants``, ``make netlist-smoke``, ``make four-state`` and out-of-context runs of ``cond_bank``, ``gate_sched`` and ``control``, all on 631818d. Place and route: not run.
   * - U26
     - The quick-look's memories and multipliers spread over the die
     - Without placement constraints nextpnr's static placer put the quick-look's hard blocks wherever the shipping units left room: the engine's twelve multipliers over all three multiplier rows, each rotation's four over two or three rows, its twiddle tables in three of the four EBR rows and the group unit at the far corner. The longest quick-look nets ran 100 to 143 tiles, the placer estimated proc_clk at 49 to 54 MHz, and router1 had over 100,000 arcs left after 3,400 s on both seeds tried.
     - high
     - ``constraints/quicklook_blocks.txt`` fixes the quick-look's 32 EBRs and 17 multipliers: one block of four multipliers a rotation in row Y58 with the engine's memories twelve rows away in Y70, the decimator and detection multipliers beside them, the chirp spectrum store by the register block and the output buffer towards the sender. ``scripts/place_blocks.py`` writes the sites into the slot image's netlist in ``make synth``, and ``make pnr`` routes that netlist. The quick-look register block registers its address decode (0556f23), which was the worst eth_clk path with the sites fixed.
     - ``tests/python/test_flow_checks.py`` (the sites set, and nine failing cases: a missing cell, a site of the wrong kind or off the device, a cell or site listed twice, a cell of another type, a bad line, an empty list) in ``make ci``; ``make pnr`` on seeds 1 and 4 of 9ab4ad0's netlist, both clean (run record *Upgrade image: place and route with the quick-look's memories and multipliers at fixed sites*).
   * - Q1
     - Multilook sums wrap on a bright target
     - A target that compresses to I = Q = 65,536 on 18 bits has a power of 2**33. Eight looks make 2**36, which a 36-bit sum holds as zero, so the brightest pixel of the image is black.
     - high
     - I and Q are rounded and saturated to 16 bits before squaring, so a power is at most 2**31, and ``QL_MULTILOOK`` refuses looks times summed bins above 31 with ``RANGE`` (Receive Image Specification, Detection and multilook).
     - ``test_full_scale_at_largest_multilook`` (31 x 1, 15 x 2, 7 x 4 and 3 x 8 with I and Q saturated at the peak, against sums in unlimited integers) and ``test_next_larger_multilook_is_refused``; both fail with the saturation or the refusal taken out (``test_planted_fault_is_caught``). The ``ql_group`` unit bench runs the four largest products at full scale and compares the sums bit-exactly (cases ``full_scale_*``), and fails with the RTL's sums cut to 32 bits (``--mutants``). At top level ``quicklook_fullscale_short`` (``make sim-quicklook``) compresses a target to I = Q = -32,768, sums it over 31 lines of one bin and then 3 lines of eight bins, and matches the model's two datagrams byte for byte at the PHY, the first with 63,488 (31 x 2**31 >> 20) at the peak. The next larger products, 32 x 1, 16 x 2, 8 x 4 and 4 x 8, and zero looks are each refused with ``RANGE`` and ``QL_MULTILOOK`` reads back 3 x 8 (252bafd, the scene added in 11ab18a).
   * - Q2
     - A commit inside a multilook group sums lines registered differently
     - With eight looks, a commit after the fourth line moves ``LINE_START`` 1,200 samples later. A target at bin 1,500 of the first lines is at bin 1,200 of the others, the datagram shows two weaker targets, and its header cannot tell why. A ``TRIG_DELAY`` or ``LINE_SAMPLES`` change does the same.
     - high
     - A group ends before a line whose page, ``LINE_START``, ``LINE_SAMPLES`` or ``TRIG_DELAY`` differs from its first line's, and the header names all four.
     - ``test_commit_inside_group_gives_two_datagrams``, ``test_line_parameter_change_ends_group``, ``test_line_samples_change_ends_group``, each failing when the group ignores the change. The ``ql_group`` unit bench runs the commit and each of the other three changes inside a group (cases ``commit_page`` and ``setup_changes``), and fails with the RTL comparing the page alone (``--mutants``). At top level ``quicklook_commit_short`` (``make sim-quicklook``) commits a page with ``LINE_START`` 16 samples earlier after the second line of a group of four and matches the model's three datagrams byte for byte at the PHY (c82f60a).
   * - Q3
     - The chirp spectrum can change under a line in flight
     - The host clears the enable during the drain of line ``k + 1`` and reloads the spectrum at once. The enable is off and the writes land, but the spectrum products of lines ``k`` and ``k + 1`` run tens and hundreds of microseconds later against a half-written table.
     - high
     - Spectrum writes return ``BUSY`` until the processing domain has acknowledged the cleared enable and has no line in decimation, in the engine or waiting to be scaled.
     - ``test_spectrum_writes_busy_until_idle`` (writes at once after a disable are refused until the last line is handed over, which keeps the old table, and the next line uses the new one); it fails with a rule that looks at the enable alone. The ``ql_regs`` unit bench (``make unit-quicklook-regs``) sets and clears the enable 0 to 60 cycles apart against a processing side that takes a line on the first edge it sees the enable, and passes on the RTL of 23ca560. A store opened on the clear enable alone, or a rule that a ``QL_CONTROL`` write does not restart, fails it. At top level ``quicklook_reload_short`` (``make sim-quicklook``) clears the enable with a line in the engine, has a spectrum write 64 samples later refused with ``BUSY`` and ``QL_STATUS`` bit 0 read clear, then reads it set, reloads the table with another chirp and matches the model's four datagrams, the last two on the new table.
   * - Q4
     - A processing reset cannot report the group it cuts
     - With four looks, a processing reset after the second line clears the group's sequence number, count and flags in ``proc_clk``, while the sums RAM keeps two lines of power. The next datagram then holds six lines under a header that says four.
     - medium
     - The reset drops the cut group without a datagram, and the first line of every group writes its powers instead of adding them.
     - ``test_processing_reset_drops_cut_group`` (no datagram for the cut group and the next group equal to the model of its own lines), which fails when the first line adds. The ``ql_group`` unit bench resets after two summed lines of four and compares the next group bit-exactly (case ``reset_in_group``), and fails with a planted first line that adds and with the RTL's first line adding (``--mutants``). At top level ``quicklook_reset_short`` (``make sim-quicklook``) resets the processing domain 64 words into the third line of a group of four and matches the model's one datagram, from the next four lines (c82f60a). It is a scene of its own at 6,600 samples between triggers, because the 1,500 of ``reset_proc_short`` would make the quick-look skip lines at instants the model cannot fix.
   * - Q5
     - The quick-look budget starts from the estimate, not the built image
     - The shipping image routed at 53,797 logic cells, 1.26 times its estimate, and closes on two seeds of four. At that ratio the quick-look takes about 9,450 cells and the upgrade about 63,000 (76 %), and a 2,048-point transform is not a radix-4 size.
     - high
     - Counted again from the built image with the 4,096-point radix-4 engine and the wide-swath RAMs: 153 DP16KD and 118 MULT18X18D (Receive Image Specification, Quick-look path, Resources; the twiddle table takes three EBRs, detection two multipliers of its own). The quick-look is to be placed and routed in the full image as soon as its units synthesize.
     - Unit timing of the four quick-look units built so far (Receive Image Specification, Quick-look path, What was run: about 8,300 logic cells and 32 DP16KD between them, without the sender). The upgrade image with all five units synthesizes to 37,758 LUT4, 149 DP16KD and 118 MULT18X18D (3836b55, Receive Image Specification, Quick-look path, What was run). Place and route of the upgrade image was still running when this row was written. After packing nextpnr counts 63,311 logic cells (75 %) against the 63,000 projected here, and no routed result exists yet (run record *Quick-look scenes at top level*).
