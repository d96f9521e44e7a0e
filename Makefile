SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD   ?= build
PYTHON  ?= python3
# Committed seeds of the shipping images (the release packs these) and of the field upgrade
SLOT_SEED    ?= 2
GOLDEN_SEED  ?= 3
UPGRADE_SEED ?= 4
SEED    ?= $(SLOT_SEED)
SEEDS   ?= 1 2 3 4
STAGE   := $(PYTHON) scripts/stage.py

YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
ECP5_CELLS   := $(YOSYS_DATDIR)/ecp5/cells_bb.v
QL_RTL  := rtl/quicklook/ql_pkg.sv $(filter-out rtl/quicklook/ql_pkg.sv,$(sort $(wildcard rtl/quicklook/*.sv)))
PKG     := rtl/pkg/sar_pkg.sv $(filter-out rtl/pkg/sar_pkg.sv $(QL_RTL),$(sort $(wildcard rtl/*/*_pkg.sv))) rtl/pkg/cdc_lib.sv
RTL     := $(PKG) rtl/quicklook/ql_pkg.sv $(filter-out $(PKG) rtl/quicklook/ql_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
QL_LINT := rtl/pkg/sar_pkg.sv rtl/pkg/cdc_lib.sv rtl/dsp/mult18_reg.sv rtl/eth/eth_crc_byte.sv $(QL_RTL)
WAIVERS := rtl/lint.vlt $(filter-out rtl/lint.vlt,$(sort $(wildcard rtl/*.vlt rtl/*/*.vlt)))
LPF     := constraints/sweepsar.lpf
BLOCKS  := constraints/quicklook_blocks.txt
DEVICE  := --85k --package CABGA756 --speed 8

# The quick-look scenes of design review Q1 to Q4 and the flagged group take three to ten minutes each, so
# they run in the release and in sim-quicklook, and quicklook_short alone runs in CI.
QL_SCENES    := tests/cases/quicklook_commit_short.json tests/cases/quicklook_reload_short.json \
                tests/cases/quicklook_reset_short.json tests/cases/quicklook_fullscale_short.json \
                tests/cases/quicklook_flag_short.json
SHORT_SCENES := $(filter-out $(QL_SCENES),$(sort $(wildcard tests/cases/*_short.json)))

# Shipping scenes run again with the quick-look on in its default setup
QL_ON_SCENES := $(filter-out tests/cases/quicklook_%,$(SHORT_SCENES))
QL_ON_SAMPLE := tests/cases/points_short.json tests/cases/slip_short.json
FULL_SCENES  := $(sort $(wildcard tests/cases/*_full.json))

.PHONY: ci lint pinplan model-test unit unit-link unit-eth unit-dsp unit-ctrl unit-align \
        unit-line unit-frontend unit-cdc unit-quicklook unit-quicklook-engine unit-quicklook-group unit-quicklook-regs unit-quicklook-sender \
        unit-quicklook-sender-long \
        scenes sim sim-planted sim-quicklook sim-quicklook-on flash-update four-state \
        synth synth-upgrade sync-inputs fanout pack \
        pack-frontends mutants synth-golden pnr pnr-golden seeds seeds-golden seeds-all seeds-upgrade ooc full-scenes ref-lock flash-update-full netlist-smoke \
        coverage release release-summary align-full clean

# CI
ci: lint pinplan model-test unit sim sim-planted flash-update flash-image-standin four-state synth sync-inputs fanout pack mutants

lint:
	verilator --lint-only -Wall $(WAIVERS) $(RTL) -v $(ECP5_CELLS) --top-module sweepsar_top
	verilator --lint-only -Wall $(WAIVERS) $(RTL) -v $(ECP5_CELLS) --top-module sweepsar_top -GQUICKLOOK=1
	verilator --lint-only -Wall $(WAIVERS) $(QL_LINT) -v $(ECP5_CELLS) --top-module ql_engine
	verilator --lint-only -Wall $(WAIVERS) $(QL_LINT) -v $(ECP5_CELLS) --top-module ql_decimator
	verilator --lint-only -Wall $(WAIVERS) $(QL_LINT) -v $(ECP5_CELLS) --top-module ql_regs
	verilator --lint-only -Wall $(WAIVERS) $(QL_LINT) -v $(ECP5_CELLS) --top-module ql_group
	verilator --lint-only -Wall $(WAIVERS) $(QL_LINT) -v $(ECP5_CELLS) --top-module ql_sender

pinplan:
	$(PYTHON) scripts/pinplan.py --check-only
	mkdir -p $(BUILD)
	$(PYTHON) scripts/pinplan.py --out $(BUILD)/pinplan.lpf
	diff -u $(LPF) $(BUILD)/pinplan.lpf
	$(PYTHON) scripts/pinplan.py --check-table doc/pin_plan.rst

model-test:
	$(PYTHON) -m pytest -p no:cacheprovider model/tests tests/python

# UNIT TESTBENCHES
unit: unit-link unit-eth unit-dsp unit-ctrl unit-align unit-line unit-frontend unit-cdc unit-quicklook \
      unit-quicklook-engine unit-quicklook-group unit-quicklook-regs unit-quicklook-sender

unit-link:
	OUT=$(abspath $(BUILD))/unit/link bash tb/unit/link/run.sh

unit-eth:
	ETH_BUILD=$(abspath $(BUILD))/unit/eth bash tb/unit/eth/run_tb.sh

unit-dsp:
	$(PYTHON) tb/unit/dsp/run_tests.py --build $(BUILD)/unit/dsp

unit-ctrl:
	$(PYTHON) tb/unit/ctrl/run_tests.py --build $(BUILD)/unit/ctrl

unit-align:
	$(PYTHON) tb/unit/align/run.py --build $(BUILD)/unit/align

unit-line:
	$(PYTHON) tb/unit/line/run_tests.py --build $(BUILD)/unit/line

unit-frontend:
	BUILD=$(abspath $(BUILD))/unit/frontend sh tb/unit/frontend/run.sh

unit-cdc:
	$(PYTHON) tb/unit/cdc/run.py --build $(BUILD)/unit/cdc

# The quick-look units of the field upgrade, on their own until they enter the top level
unit-quicklook:
	$(PYTHON) tb/unit/quicklook/run_tests.py --build $(BUILD)/unit/quicklook

unit-quicklook-engine:
	$(PYTHON) tb/unit/quicklook_engine/run_tests.py --build $(BUILD)/unit/quicklook_engine

unit-quicklook-group:
	$(PYTHON) tb/unit/quicklook_group/run_tests.py --build $(BUILD)/unit/quicklook_group

unit-quicklook-regs:
	$(PYTHON) tb/unit/quicklook_regs/run_tests.py --build $(BUILD)/unit/quicklook_regs

unit-quicklook-sender:
	$(PYTHON) tb/unit/quicklook_sender/run_tests.py --build $(BUILD)/unit/quicklook_sender

# Release only: 400 random groups, the group number past 2**16 and four proc_clk ratios (about 3 min)
unit-quicklook-sender-long:
	$(PYTHON) tb/unit/quicklook_sender/run_tests.py --long --build $(BUILD)/unit/quicklook_sender_long

scenes:
	for scene in $(SHORT_SCENES); do \
	  name=$$(basename $$scene .json); \
	  $(PYTHON) -m model.scenes expand $$scene $(BUILD)/scenes/$$name; \
	done

sim: scenes
	$(PYTHON) scripts/run_scene.py --build $(BUILD)/sim --parallel 3 \
	  --cases tests/cases/eth_runs.txt --scene-root $(BUILD)/scenes \
	  $(foreach s,$(SHORT_SCENES),$(BUILD)/scenes/$(basename $(notdir $(s))))

# Planted wrong expectations in the reset scenes, and the bit-clock start-up and the lane training
# before their fixes; each run must fail on its own checks. The Ethernet reset plant runs over Ethernet.
sim-planted: scenes
	$(PYTHON) scripts/run_scene.py --build $(BUILD)/sim \
	  --planted $(BUILD)/scenes/reset_proc_short:resume_reason,first_status,first_data,cut_status \
	  --planted $(BUILD)/scenes/reset_adc_b_short:first_masked,chip_flag \
	  --planted $(BUILD)/scenes/sclk_stop_short:other_chip \
	  --planted $(BUILD)/scenes/sclk_stop_short:clock_start_c81d779 \
	  --planted $(BUILD)/scenes/reset_adc_train_short:training_chip \
	  --planted $(BUILD)/scenes/reset_adc_train_short:train_cut_4f3e43c \
	  --planted $(BUILD)/scenes/adc_setup_short:eye_margin,setup_writes \
	  --planted $(BUILD)/scenes/reset_eth_short:counts_kept

# With two shipping scenes on the quick-look's default setup. The flagged group's expected header, the
# preloaded spectrum of a default-setup scene, and the engine pass and the hand-over that the replay
# predicts with are planted wrong, and each run must fail.
sim-quicklook:
	for scene in $(QL_SCENES); do \
	  name=$$(basename $$scene .json); \
	  $(PYTHON) -m model.scenes expand $$scene $(BUILD)/scenes/$$name; \
	done
	for scene in $(QL_ON_SAMPLE); do \
	  name=$$(basename $$scene .json); \
	  $(PYTHON) -m model.scenes expand --quicklook $$scene $(BUILD)/scenes/$${name}_ql; \
	done
	$(PYTHON) scripts/run_scene.py --build $(BUILD)/sim --parallel 2 \
	  $(foreach s,$(QL_SCENES),$(BUILD)/scenes/$(basename $(notdir $(s)))) \
	  $(foreach s,$(QL_ON_SAMPLE),$(BUILD)/scenes/$(basename $(notdir $(s)))_ql) \
	  --planted $(BUILD)/scenes/quicklook_flag_short:ql_header \
	  --planted $(BUILD)/scenes/points_short_ql:ql_spectrum \
	  --planted $(BUILD)/scenes/points_short_ql:ql_engine_pass \
	  --planted $(BUILD)/scenes/slip_short_ql:ql_handover

# Release only: every shipping short scene with the quick-look on (about 18 minutes at two at a time),
# and the Ethernet reset planted away from the expectation, which must fail
sim-quicklook-on:
	for scene in $(QL_ON_SCENES); do \
	  name=$$(basename $$scene .json); \
	  $(PYTHON) -m model.scenes expand --quicklook $$scene $(BUILD)/scenes/$${name}_ql; \
	done
	$(PYTHON) scripts/run_scene.py --build $(BUILD)/sim --parallel 2 \
	  $(foreach s,$(QL_ON_SCENES),$(BUILD)/scenes/$(basename $(notdir $(s)))_ql) \
	  --planted $(BUILD)/scenes/reset_eth_short_ql:ql_eth_reset

flash-update:
	$(PYTHON) scripts/flash_update.py --cuts ci --build $(BUILD)/flash

four-state:
	$(PYTHON) scripts/four_state.py --build $(BUILD)/four_state --plant

# SYNTHESIS
# The smoke-test netlist comes from the same script read with SIMULATION, which shortens the
# Ethernet PHY reset from 10 ms to 10 us so that a short scene can reach the register bus.
SYNTH_READ = read_slang $(1) -v $(ECP5_CELLS) $(RTL) --top sweepsar_top; \
  script flow/keep_copies.ys; \
  synth_ecp5 -top sweepsar_top -nowidelut

synth: $(BUILD)/synth/sweepsar.json

$(BUILD)/synth/sweepsar.json: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) $(BUILD)/synth/.stamp $(RTL) flow/keep_copies.ys -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p \
	  "$(call SYNTH_READ) -json $(BUILD)/synth/mapped.json; \
	   tee -o $(BUILD)/synth/stat.txt stat"
	$(STAGE) $(BUILD)/synth/.stamp-globals $(BUILD)/synth/mapped.json scripts/order_globals.py -- \
	  $(PYTHON) scripts/order_globals.py $(BUILD)/synth/mapped.json $@

# The golden image is the same RTL with GOLDEN set, packed with the launch sector as its next address
synth-golden: $(BUILD)/synth-golden/sweepsar.json

$(BUILD)/synth-golden/sweepsar.json: FORCE
	mkdir -p $(BUILD)/synth-golden
	$(STAGE) $(BUILD)/synth-golden/.stamp $(RTL) flow/keep_copies.ys -- \
	  yosys -q -l $(BUILD)/synth-golden/yosys.log -p \
	  "$(call SYNTH_READ,-G GOLDEN=1) -json $(BUILD)/synth-golden/mapped.json; \
	   tee -o $(BUILD)/synth-golden/stat.txt stat"
	$(STAGE) $(BUILD)/synth-golden/.stamp-globals $(BUILD)/synth-golden/mapped.json scripts/order_globals.py -- \
	  $(PYTHON) scripts/order_globals.py $(BUILD)/synth-golden/mapped.json $@

# The field upgrade is the slot image with QUICKLOOK set, its quick-look memories and multipliers
# at the sites of the block list
synth-upgrade: $(BUILD)/synth-upgrade/sweepsar_blocks.json

$(BUILD)/synth-upgrade/sweepsar_blocks.json: FORCE
	mkdir -p $(BUILD)/synth-upgrade
	$(STAGE) $(BUILD)/synth-upgrade/.stamp $(RTL) flow/keep_copies.ys -- \
	  yosys -q -l $(BUILD)/synth-upgrade/yosys.log -p \
	  "$(call SYNTH_READ,-G QUICKLOOK=1) -json $(BUILD)/synth-upgrade/mapped.json; \
	   tee -o $(BUILD)/synth-upgrade/stat.txt stat"
	$(STAGE) $(BUILD)/synth-upgrade/.stamp-globals $(BUILD)/synth-upgrade/mapped.json scripts/order_globals.py -- \
	  $(PYTHON) scripts/order_globals.py $(BUILD)/synth-upgrade/mapped.json $(BUILD)/synth-upgrade/sweepsar.json
	$(STAGE) $(BUILD)/synth-upgrade/.stamp-blocks $(BUILD)/synth-upgrade/sweepsar.json $(BLOCKS) scripts/place_blocks.py -- \
	  $(PYTHON) scripts/place_blocks.py $(BUILD)/synth-upgrade/sweepsar.json $(BLOCKS) $@

sync-inputs: synth
	$(PYTHON) scripts/check_sync_inputs.py $(BUILD)/synth/sweepsar.json

fanout: synth
	$(PYTHON) scripts/check_fanout.py $(BUILD)/synth/sweepsar.json

pack: synth pack-frontends
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/sweepsar.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log

pack-frontends:
	mkdir -p $(BUILD)/pack
	yosys -q -l $(BUILD)/pack/yosys.log -p \
	  "read_slang -v $(ECP5_CELLS) tests/cases/pack_frontends/frontends_top.sv; \
	   synth_ecp5 -top frontends_top -json $(BUILD)/pack/frontends.json"
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/pack/frontends.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack/pack.log
	$(PYTHON) scripts/check_eclk.py $(BUILD)/pack/pack.log

mutants:
	$(PYTHON) scripts/mutants.py run --build $(BUILD)/mutants

# PLACE AND ROUTE (outside CI)
# Timing-driven static placement; the run records under runs/ compare it with the other placers.
# PLACE AND ROUTE
# IMAGE=golden routes the golden image into $(BUILD)/pnr-golden, IMAGE=upgrade the field upgrade
# into $(BUILD)/pnr-upgrade. A seed that router1 has not
# finished after PNR_TIMEOUT seconds is stopped and counts as not clean. Finished seeds of the
# full design took 1,450 to 5,100 s of router1 plus about 20 minutes to place, so 9,000 s bounds
# the release run without stopping a seed that routes at the usual pace.
IMAGE       ?= slot
PNR_TIMEOUT ?= 9000
PNR_DIR     = $(BUILD)/pnr$(if $(filter-out slot,$(IMAGE)),-$(IMAGE))/seed$(SEED)
NETLIST     = $(BUILD)/$(if $(filter golden,$(IMAGE)),synth-golden/sweepsar.json,$(if $(filter upgrade,$(IMAGE)),synth-upgrade/sweepsar_blocks.json,synth/sweepsar.json))

pnr: $(NETLIST)
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/clean
	$(STAGE) $(PNR_DIR)/.stamp $(NETLIST) $(LPF) -- \
	  timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) \
	  --placer static --router router1 --seed $(SEED) \
	  --textcfg $(PNR_DIR)/sweepsar.config \
	  --report $(PNR_DIR)/report.json --detailed-timing-report \
	  --write $(PNR_DIR)/placed.json \
	  --log $(PNR_DIR)/nextpnr.log
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/placed.json $(PNR_DIR)/placed.png
	$(PYTHON) scripts/placement_png.py $(PNR_DIR)/placed.json $(PNR_DIR)/units.png --by-unit
	$(PYTHON) scripts/pnr_report.py $(PNR_DIR)
	$(PYTHON) scripts/check_routed.py $(PNR_DIR)
	$(PYTHON) scripts/marker_skew.py $(PNR_DIR)
	$(PYTHON) scripts/reset_tree.py $(PNR_DIR)
	$(PYTHON) scripts/check_eclk.py --full $(PNR_DIR)/nextpnr.log
	touch $(PNR_DIR)/clean

pnr-golden:
	$(MAKE) pnr IMAGE=golden SEED=$(GOLDEN_SEED)

# The release needs the committed seed and one of the others clean, so a miss on one seed does
# not stop the rest, and the verdict is taken over all four.
seeds: synth
	-$(MAKE) -k -j4 $(foreach s,$(SEEDS),seed-$(s))
	$(PYTHON) scripts/seed_verdict.py --committed $(SLOT_SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

seeds-golden: synth-golden
	-$(MAKE) -k -j4 $(foreach s,$(SEEDS),golden-seed-$(s))
	$(PYTHON) scripts/seed_verdict.py --committed $(GOLDEN_SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr-golden/seed$(s))

# Both images side by side, eight nextpnr processes
seeds-all: synth synth-golden
	-$(MAKE) -k -j8 $(foreach s,$(SEEDS),seed-$(s) golden-seed-$(s))
	$(PYTHON) scripts/seed_verdict.py --committed $(SLOT_SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))
	$(PYTHON) scripts/seed_verdict.py --committed $(GOLDEN_SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr-golden/seed$(s))

# The field upgrade on four seeds (outside the release of the shipping images)
seeds-upgrade: synth-upgrade
	-$(MAKE) -k -j4 $(foreach s,$(SEEDS),upgrade-seed-$(s))
	$(PYTHON) scripts/seed_verdict.py --committed $(UPGRADE_SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr-upgrade/seed$(s))

seed-%:
	$(MAKE) pnr SEED=$*

upgrade-seed-%:
	$(MAKE) pnr IMAGE=upgrade SEED=$*

golden-seed-%:
	$(MAKE) pnr IMAGE=golden SEED=$*

ooc:
	$(PYTHON) scripts/ooc.py --build $(BUILD)/ooc

# Full-length lines give the quick-look four datagram segments a group, so three full scenes run again
# with it on in its default setup.
FULL_QL_ON := tests/cases/points_full.json tests/cases/slip_full.json tests/cases/commit_full.json

full-scenes:
	for scene in $(FULL_SCENES); do \
	  name=$$(basename $$scene .json); \
	  $(PYTHON) -m model.scenes expand $$scene $(BUILD)/scenes/$$name; \
	done
	for scene in $(FULL_QL_ON); do \
	  name=$$(basename $$scene .json); \
	  $(PYTHON) -m model.scenes expand --quicklook $$scene $(BUILD)/scenes/$${name}_ql; \
	done
	$(PYTHON) scripts/run_scene.py --build $(BUILD)/sim --parallel 4 --timeout 7200 \
	  $(foreach s,$(FULL_SCENES),$(BUILD)/scenes/$(basename $(notdir $(s)))) \
	  $(foreach s,$(FULL_QL_ON),$(BUILD)/scenes/$(basename $(notdir $(s)))_ql)

# Reference loss at 2.5 kHz with the testbench relock time and with the assumed data-sheet maximum
REF_LOCK := ref_lock_50us_release ref_lock_15000us_release

ref-lock:
	for name in $(REF_LOCK); do \
	  $(PYTHON) -m model.scenes expand tests/cases/$$name.json $(BUILD)/scenes/$$name; \
	done
	$(PYTHON) scripts/run_scene.py --build $(BUILD)/sim --timeout 7200 \
	  $(foreach s,$(REF_LOCK),$(BUILD)/scenes/$(s))

flash-update-full:
	$(PYTHON) scripts/flash_update.py --cuts all --build $(BUILD)/flash


# The scene runs on the netlist with Yosys's ECP5 cells and tb/prims for the PLL, clock,
# DDR, delay and multiplier cells, and a planted multiplier fault must fail it.
netlist-smoke:
	mkdir -p $(BUILD)/netlist
	$(STAGE) $(BUILD)/netlist/.stamp $(RTL) flow/keep_copies.ys -- \
	  yosys -q -l $(BUILD)/netlist/yosys.log -p \
	  "$(call SYNTH_READ,-D SIMULATION); \
	   rename sweepsar_top sweepsar_netlist; \
	   write_verilog -noattr $(BUILD)/netlist/sweepsar_netlist.v"
	$(PYTHON) -m model.scenes expand tests/cases/points_short.json $(BUILD)/scenes/points_short
	$(PYTHON) scripts/netlist_smoke.py --build $(BUILD)/netlist --plant \
	  $(BUILD)/netlist/sweepsar_netlist.v $(BUILD)/scenes/points_short

# BITSTREAMS AND FLASH IMAGE
# Both images are packed for fast read at a 38.8 MHz master clock, and every setting is read back
# from the packed file.
SLOT_CONFIG   ?= $(BUILD)/pnr/seed$(SLOT_SEED)/sweepsar.config
GOLDEN_CONFIG ?= $(BUILD)/pnr-golden/seed$(GOLDEN_SEED)/sweepsar.config
RELEASE       := $(BUILD)/release
SPI_MODE      := fast-read
MCLK_MHZ      := 38.8
LAUNCH_ADDR   := 0xC20000
PACK          := ecppack --compress --spimode $(SPI_MODE) --freq $(MCLK_MHZ)
CHECK_BIT     := $(PYTHON) scripts/check_bitstream.py --spimode $(SPI_MODE) --freq $(MCLK_MHZ)

.PHONY: bitstreams flash-image flash-image-sim flash-image-standin

bitstreams:
	ls $(SLOT_CONFIG) $(GOLDEN_CONFIG) > /dev/null
	mkdir -p $(RELEASE)
	$(PACK) --bootaddr 0 $(SLOT_CONFIG) $(RELEASE)/sweepsar_slot.bit
	$(PACK) --bootaddr $(LAUNCH_ADDR) $(GOLDEN_CONFIG) $(RELEASE)/sweepsar_golden.bit
	$(CHECK_BIT) --bootaddr 0 $(RELEASE)/sweepsar_slot.bit
	$(CHECK_BIT) --bootaddr $(LAUNCH_ADDR) $(RELEASE)/sweepsar_golden.bit
	cd $(RELEASE) && sha256sum sweepsar_slot.bit sweepsar_golden.bit

flash-image: bitstreams
	$(PYTHON) scripts/flash_image.py --golden $(RELEASE)/sweepsar_golden.bit --slot $(RELEASE)/sweepsar_slot.bit \
	  --out $(RELEASE)/sweepsar_flash.bin --manifest $(RELEASE)/sweepsar_flash.manifest
	cd $(RELEASE) && sha256sum sweepsar_slot.bit sweepsar_golden.bit sweepsar_flash.bin

# The golden build at top level checks slot 1 at 35 eth_clk cycles a byte, so the four cases on
# a 1.6 MB slot take about 40 minutes on three cores. It builds in a folder of its own, so that it
# can run while the flash update runs.
flash-image-sim: flash-image
	$(PYTHON) scripts/flash_image_sim.py --build $(BUILD)/flash-image --image $(RELEASE)/sweepsar_flash.bin

# The same runs on an image of small stand-in parts; it shares the golden build of flash-update.
flash-image-standin:
	$(PYTHON) scripts/flash_image_sim.py --build $(BUILD)/flash --standin tests/cases/flash_image_standin.json

# COVERAGE
COVERAGE_MIN ?=

coverage:
	$(PYTHON) scripts/line_coverage.py --build $(BUILD)/coverage --causes tests/cases/coverage_causes.csv \
	  $(if $(COVERAGE_MIN),--min $(COVERAGE_MIN))

# RELEASE
# Every full-size result from committed files, with each stage's result and run time in
# $(BUILD)/release/stages.md
release:
	$(PYTHON) scripts/release_run.py --build $(BUILD)

# doc/resource_timing.rst from the four seeds of both images
release-summary:
	$(PYTHON) scripts/release_summary.py --build $(BUILD) --seed $(SLOT_SEED) --golden-seed $(GOLDEN_SEED)

align-full:
	$(PYTHON) tb/unit/align/run.py --full --build $(BUILD)/unit/align-full

clean:
	rm -rf $(BUILD)/*

FORCE:
