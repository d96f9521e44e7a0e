`verilator_config
// Several small cells share one file
lint_off -rule DECLFILENAME
// Package sizes are used by some units only
lint_off -rule UNUSEDPARAM -file "*/sar_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/ql_pkg.sv"
// Domain resets assert asynchronously and release synchronously, so one net feeds both flop styles
lint_off -rule SYNCASYNCNET
