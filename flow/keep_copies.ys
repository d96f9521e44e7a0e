# Registers whose names start with dup_ are deliberate copies of one another,
# made so that no single register drives thousands of loads. Yosys would fold
# identical registers into one (opt_merge); marking their cells keep stops it.
# Run after read_slang and before synth_ecp5.
proc
setattr -set keep 1 w:*dup_* %ci1:+[Q] w:*dup_* %d
