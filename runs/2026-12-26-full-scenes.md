# Full-length scenes on commit e0622b1

All thirteen full-length scenes were run again through the top-level testbench in Verilator after the register cuts of this session (conditioning apply interface, registered multipliers, accumulators in EBRs of 8,192 x 2 with an 8,192-cycle reset clear, LUT RAM sample delays, reset buffers). Every record on the recorder lanes matched the model's expected record. The scenes ran as three groups side by side, each with its own build folder.

    python3 -m model.scenes expand tests/cases/<scene>_full.json build/scenes/<scene>_full
    python3 scripts/run_scene.py --build build/fullsim<n> --timeout 2400 build/scenes/<scene>_full ...

| Scene | Records | Wall time | Result |
|---|---|---|---|
| close_open_full | 7 | 199 s | pass |
| commit_full | 16 | 290 s | pass |
| frame_loss_full | 23 | 454 s | pass |
| no_buffer_full | 41 | 114 s | pass |
| overlap_full | 8 | 128 s | pass |
| points_full | 9 | 239 s | pass |
| random_phase_m6_full | 5 | 139 s | pass |
| random_phase_p6_full | 5 | 111 s | pass |
| random_phase_z_full | 5 | 106 s | pass |
| ref_dropout_full | 5 | 221 s | pass |
| saturation_full | 6 | 131 s | pass |
| slip_full | 5 | 105 s | pass |
| straddle_full | 7 | 127 s | pass |
