# Registers whose names start with dup_ are deliberate copies of one another,
# made so that no single register drives thousands of loads. Yosys would fold
# identical registers into one (opt_merge); marking their cells keep stops it.
# Registers whose names start with kept_ hold the read of a LUT RAM. Yosys
# would move them to the read address (memory_dff), which puts the RAM read
# back in front of their loads; keep stops that too.
# Run after read_slang and before synth_ecp5.
proc
setattr -set keep 1 w:*dup_* %ci1:+[Q] w:*dup_* %d
setattr -set keep 1 w:*kept_* %ci1:+[Q] w:*kept_* %d
