# ============================================================================
# Makefile
# Lint, test, synthesis, pack and place-and-route targets
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -euo pipefail -c

PYTHON     ?= /usr/bin/python3
BUILD      ?= build
SEED       ?= 2
SEEDS      ?= 1 2 3 4
TESTS      ?=

DEVICE     := --85k --package CABGA554 --speed 8
LPF        := constraints/card.lpf
CROSSINGS  := constraints/crossings.tsv
TOP        := card_top

RTL        := rtl/card_pkg.sv rtl/cdc_sync.sv $(filter-out rtl/card_pkg.sv rtl/cdc_sync.sv,$(sort $(wildcard rtl/*.sv)))
LINT_WAIVE := -Wno-DECLFILENAME -Wno-UNUSEDPARAM flow/lint.vlt
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v rtl/cells/ecp5_io_buffers.v

# Where ccache is installed, the C++ of every Verilator model goes through a
# cache in the build folder, so that a planted fault or a second build
# compiles only the files that differ. The cache is keyed on the content of
# each file and its headers; without ccache every build compiles in full.
# The locale is left out of the key because Python sets LC_CTYPE for the
# builds it starts, which would keep the planted faults from every hit.
ifneq ($(shell command -v ccache 2>/dev/null),)
export OBJCACHE          := ccache
export CCACHE_BASEDIR    := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
export CCACHE_DIR        := $(CCACHE_BASEDIR)/ccache
export CCACHE_NOHASHDIR  := 1
export CCACHE_SLOPPINESS := locale,pch_defines,time_macros,include_file_mtime,include_file_ctime
endif

.PHONY: all test lint model-test pins report-check unit tb tb-full tb-loop-full coverage synth pack unit-util pnr seeds floorplan ooc faults loop-study release clean FORCE \
        netlist-smoke netlist-loop four-state release-full cell-settings

all: test

# ---------------------------------------------------------------- content stamps
# A stage reruns when the content of its inputs changes, not their dates.
$(BUILD)/stamp/%.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/stamp.py $@ $(STAMP_$*)

STAMP_rtl   := $(RTL)
STAMP_synth := $(RTL) rtl/cells/ecp5_io_buffers.v Makefile flow/check_tool_log.py
STAMP_pnr   := $(RTL) rtl/cells/ecp5_io_buffers.v $(LPF) Makefile flow/pnr_report.py flow/placement_png.py flow/route_launch.py flow/dump_placement.py \
               flow/dump_crossings.py flow/check_crossings.py $(CROSSINGS) flow/dsp_clocks.py flow/dump_dsp_blocks.py \
               flow/check_dsp_blocks.py flow/dump_cells.py

# ---------------------------------------------------------------- test
# The stages run side by side with their output kept whole, and the planted
# faults come last, so that their builds find the card testbench's C++ in
# the cache.
test:
	$(MAKE) -k -j8 --output-sync=target lint model-test pins report-check unit tb synth pack
	$(MAKE) faults
	@echo "make test: all stages passed"

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall $(LINT_WAIVE) --top-module $(TOP) $(ECP5_CELLS) $(RTL)
	verilator --lint-only -Wall $(LINT_WAIVE) -DSHORT_FRAMES --top-module $(TOP) $(ECP5_CELLS) $(RTL)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -DSYNTHESIS $(ECP5_CELLS) $(RTL) --top $(TOP); hierarchy -check -top $(TOP)"

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

pins:
	$(PYTHON) flow/check_pins.py $(LPF)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/check_pins.py tests/cases/bad_pins.lpf
	$(PYTHON) flow/pin_table.py $(LPF) --check doc/pin_table.rst
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/pin_table.py $(LPF) --check tests/cases/pin_table/stale.rst
	for lpf in no_ball foreign_ball two_vccio unparsed; do \
	  $(PYTHON) flow/expect_fail.py $(PYTHON) flow/pin_table.py tests/cases/pin_table/$$lpf.lpf; \
	done

CELL_CASE := --netlist tests/cases/cell_settings/netlist.json

report-check:
	$(PYTHON) flow/pnr_report.py --log tests/cases/pnr_report/good.log --nets tests/cases/pnr_report/good_nets.tsv $(NET_CHECKS)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/pnr_report.py --log tests/cases/pnr_report/bad.log \
	  --nets tests/cases/pnr_report/good_nets.tsv $(NET_CHECKS)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/pnr_report.py --log tests/cases/pnr_report/good.log \
	  --nets tests/cases/pnr_report/bad_nets.tsv $(NET_CHECKS)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/pnr_report.py --log tests/cases/pnr_report/unpacked_io.log \
	  --nets tests/cases/pnr_report/good_nets.tsv $(NET_CHECKS)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/pnr_report.py --log tests/cases/pnr_report/unpacked_sync.log \
	  --nets tests/cases/pnr_report/good_nets.tsv $(NET_CHECKS)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/pnr_report.py --log tests/cases/pnr_report/good.log \
	  --nets tests/cases/pnr_report/fabric_sync_nets.tsv $(NET_CHECKS)
	$(PYTHON) flow/seed_verdict.py tests/cases/seed_verdict/good 2 1 2 3 4
	$(PYTHON) flow/seed_verdict.py tests/cases/seed_verdict/stopped 2 1 2 3 4
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/seed_verdict.py tests/cases/seed_verdict/stopped 4 1 2 3 4
	$(PYTHON) flow/ooc_summary.py weight_unit 120 tests/cases/ooc_report/good
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/ooc_summary.py weight_unit 120 tests/cases/ooc_report/bad
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/seed_verdict.py tests/cases/seed_verdict/bad 2 1 2 3 4
	$(PYTHON) flow/unit_utilization.py tests/cases/unit_util/good.json $(BUILD)/report-check/unit_util > /dev/null
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/unit_utilization.py tests/cases/unit_util/unmapped.json $(BUILD)/report-check/unit_util
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/unit_utilization.py tests/cases/unit_util/unknown_cell.json $(BUILD)/report-check/unit_util
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/unit_utilization.py tests/cases/unit_util/no_design.json $(BUILD)/report-check/unit_util
	$(PYTHON) flow/placement_png.py tests/cases/placement/small.tsv $(BUILD)/report-check/small.png
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/placement_png.py tests/cases/placement/malformed.tsv $(BUILD)/report-check/bad.png
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/placement_png.py tests/cases/placement/empty.tsv $(BUILD)/report-check/bad.png
	@mkdir -p $(BUILD)/report-check
	$(PYTHON) flow/floorplan_summary.py tests/cases/floorplan/seed1/placement.tsv tests/cases/floorplan/seed2/placement.tsv \
	  > $(BUILD)/report-check/floorplan.txt
	grep -x 'floorplan_summary: 8 of 9 units on the same side on every seed, moved: Antenna weighting unit 3' \
	  $(BUILD)/report-check/floorplan.txt
	grep -x 'floorplan_summary: 2 of 3 I/O and clock cells on the same site on every seed, moved: clocks.pll_dsp' \
	  $(BUILD)/report-check/floorplan.txt
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/floorplan_summary.py tests/cases/floorplan/seed1/placement.tsv \
	  tests/cases/placement/malformed.tsv
	$(PYTHON) flow/check_tool_log.py tests/cases/tool_log/good.log
	$(PYTHON) flow/check_crossings.py --table tests/cases/crossings/table.tsv --paths tests/cases/crossings/good.tsv > /dev/null
	$(foreach case,over spread missing unnamed malformed logic,$(PYTHON) flow/expect_fail.py $(PYTHON) flow/check_crossings.py \
	  --table tests/cases/crossings/table.tsv --paths tests/cases/crossings/$(case).tsv;)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/seed_verdict.py tests/cases/seed_verdict/bad_crossings 2 1 2 3 4
	$(PYTHON) flow/check_dsp_blocks.py tests/cases/dsp_blocks/good.tsv > /dev/null
	$(foreach case,two_clocks off_clk0 two_nets ce_strobe ce_low ce_open ce_unrouted rst_net rst_open malformed empty,$(PYTHON) \
	  flow/expect_fail.py $(PYTHON) flow/check_dsp_blocks.py \
	  tests/cases/dsp_blocks/$(case).tsv;)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/seed_verdict.py tests/cases/seed_verdict/bad_dsp_blocks 2 1 2 3 4
	$(PYTHON) flow/cell_settings.py $(CELL_CASE) --cells tests/cases/cell_settings/cells.jsonl \
	  --config tests/cases/cell_settings/good.config > /dev/null
	$(foreach case,differs malformed,$(PYTHON) flow/expect_fail.py $(PYTHON) flow/cell_settings.py $(CELL_CASE) \
	  --cells tests/cases/cell_settings/cells.jsonl --config tests/cases/cell_settings/$(case).config;)
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/cell_settings.py $(CELL_CASE) \
	  --cells tests/cases/cell_settings/cells_missing.jsonl --config tests/cases/cell_settings/good.config
	@mkdir -p $(BUILD)/report-check/crossings
	yosys -q -p "read_verilog tests/cases/crossings/two_clocks.v; synth_ecp5 -top two_clocks -json $(BUILD)/report-check/crossings/two_clocks.json"
	CROSSINGS_OUT=$(BUILD)/report-check/crossings/paths.tsv nextpnr-ecp5 $(DEVICE) \
	  --json $(BUILD)/report-check/crossings/two_clocks.json --post-route flow/dump_crossings.py -q \
	  -l $(BUILD)/report-check/crossings/nextpnr.log > /dev/null
	$(PYTHON) flow/check_crossings.py --table tests/cases/crossings/two_clocks.tsv --paths $(BUILD)/report-check/crossings/paths.tsv
	@mkdir -p $(BUILD)/report-check/launch
	yosys -q -p "read_slang tests/cases/route_launch/launch4.v --top launch4; synth_ecp5 -top launch4 -json $(BUILD)/report-check/launch/launch4.json"
	LAUNCH_NETS='^s[0-3]$$' nextpnr-ecp5 $(DEVICE) --json $(BUILD)/report-check/launch/launch4.json --post-route flow/route_launch.py \
	  -q -l $(BUILD)/report-check/launch/good.log | tee $(BUILD)/report-check/launch/good.txt | tail -1
	awk '/kept the spread of/ {spread = $$6} END {exit !(spread != "" && spread <= 0.1)}' $(BUILD)/report-check/launch/good.txt
	LAUNCH_NETS='^s[0-2]$$' $(PYTHON) flow/expect_fail.py nextpnr-ecp5 $(DEVICE) --json $(BUILD)/report-check/launch/launch4.json \
	  --post-route flow/route_launch.py -q -l $(BUILD)/report-check/launch/bad.log
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/check_tool_log.py tests/cases/tool_log/abc_crash.log
	$(PYTHON) flow/coverage_report.py tests/cases/coverage/good.info tests/cases/coverage/rtl > /dev/null
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/coverage_report.py tests/cases/coverage/low.info tests/cases/coverage/rtl
	$(PYTHON) flow/expect_fail.py $(PYTHON) flow/coverage_report.py tests/cases/coverage/missing_file.info tests/cases/coverage/rtl

unit:
	tb/unit/run_fft.sh $(BUILD)/unit/fft
	tb/unit/run_lms.sh $(BUILD)/unit/lms
	tb/unit/run_stats.sh $(BUILD)/unit/stats

tb:
	tb/run_tests.sh $(BUILD)/tb $(TESTS)

tb-full:
	tb/run_tests.sh --full $(BUILD)/tb-full smoke tb_selfcheck release_offset_jump release_offset_start

tb-loop-full:
	TEST_TIMEOUT=7200 tb/run_tests.sh --full $(BUILD)/tb-full loop_step_full loop_delay_step_full

# ---------------------------------------------------------------- line coverage
# Every test of make tb and make unit again, built with line coverage. Takes
# the full testbench time again, so it runs at a release and not in CI. A
# failing test still leaves its report but fails the target.
COVERAGE_DIR := $(BUILD)/coverage

coverage:
	@mkdir -p $(COVERAGE_DIR)
	rm -f $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/merged.info
	status=0; \
	COVERAGE=1 tb/run_tests.sh $(COVERAGE_DIR)/tb $(TESTS) || status=1; \
	for script in tb/unit/run_*.sh; do \
	  COVERAGE=1 $$script $(COVERAGE_DIR)/unit/$$(basename $$script .sh) || status=1; \
	done; \
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat \
	  $(COVERAGE_DIR)/tb/coverage/*.dat $(COVERAGE_DIR)/unit/*/coverage/*.dat; \
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat; \
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat; \
	$(PYTHON) flow/coverage_report.py $(COVERAGE_DIR)/merged.info rtl | tee $(COVERAGE_DIR)/report.txt; \
	test $$status -eq 0

# ---------------------------------------------------------------- synthesis and pack
synth: $(BUILD)/synth/$(TOP).json

# ABC's &mfs step aborts on an assertion for this design, and yosys then keeps
# the mapping written before it with only a warning. The step is left out, so
# the netlist is the same and a crash in the log always fails the stage.
$(BUILD)/synth/$(TOP).json: $(BUILD)/stamp/synth.sha
	@mkdir -p $(@D)
	yosys -q -l $(BUILD)/synth/yosys.log \
	  -p "read_slang -DSYNTHESIS $(ECP5_CELLS) $(RTL) --top $(TOP)" \
	  -p "scratchpad -set abc9.nomfs 1" \
	  -p "synth_ecp5 -top $(TOP) -nowidelut -json $@" \
	  -p "tee -o $(BUILD)/synth/stat.txt stat"
	$(PYTHON) flow/check_tool_log.py $(BUILD)/synth/yosys.log || { rm -f $@; exit 1; }
	@grep -A40 "=== design hierarchy ===" $(BUILD)/synth/stat.txt | tail -n +1 | head -5 || true

pack: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -q -l $(BUILD)/pack/nextpnr.log
	$(PYTHON) flow/pnr_report.py --pack-only --log $(BUILD)/pack/nextpnr.log

# ---------------------------------------------------------------- netlist simulation
# The netlist that is placed and routed runs the full-size smoke test. The
# closed-loop step needs short frames, so it runs on a netlist synthesized
# with SHORT_FRAMES by the same commands. Both stay outside CI.
SHORT_SYNTH := $(BUILD)/synth-short

netlist-smoke: $(BUILD)/synth/$(TOP).json
	flow/netlist_sim.sh --full $< $(BUILD)/netlist-full smoke tb_selfcheck

netlist-loop: $(SHORT_SYNTH)/$(TOP).json
	flow/netlist_sim.sh $< $(BUILD)/netlist-short loop_step

$(SHORT_SYNTH)/$(TOP).json: $(BUILD)/stamp/synth.sha
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log \
	  -p "read_slang -DSYNTHESIS -DSHORT_FRAMES $(ECP5_CELLS) $(RTL) --top $(TOP)" \
	  -p "scratchpad -set abc9.nomfs 1" \
	  -p "synth_ecp5 -top $(TOP) -nowidelut -json $@"
	$(PYTHON) flow/check_tool_log.py $(@D)/yosys.log || { rm -f $@; exit 1; }

# ---------------------------------------------------------------- four-state run
# The card in Icarus with every register unknown until its reset, checked
# for X at the pins and in register reads. +inject_x must fail it.
four-state:
	tb/four_state.sh $(BUILD)/four-state

# ---------------------------------------------------------------- per-unit utilization
# read_slang flattens the design unless told to keep the hierarchy.
HIER := $(BUILD)/hier

unit-util:
	@mkdir -p $(HIER)
	yosys -q -l $(HIER)/yosys.log \
	  -p "read_slang -DSYNTHESIS $(ECP5_CELLS) $(RTL) --top $(TOP) --keep-hierarchy" \
	  -p "scratchpad -set abc9.nomfs 1" \
	  -p "synth_ecp5 -top $(TOP) -nowidelut -noflatten" \
	  -p "tee -q -o $(HIER)/stat.json stat -json -top $(TOP)"
	$(PYTHON) flow/check_tool_log.py $(HIER)/yosys.log
	$(PYTHON) flow/unit_utilization.py $(HIER)/stat.json $(HIER) --flat $(BUILD)/synth/stat.txt

# ---------------------------------------------------------------- place and route
PNR_DIR = $(BUILD)/pnr/seed$(SEED)
PLACER  ?= heap
LONGEST := weighting\.chain_word weighting\.gather
NET_CHECKS := --spread 'clocks\.stop_at_(0|90|180|270)$$=0.4' --bound 'clocks\.tx_eclk_stop$$=32' \
              --bound '^(clocks\.)?tx_(phy|div)_rst$$=32' \
              --io-register '^spi\.sck_pin' --io-register '^spi\.mosi_pin' --io-register '^spi\.miso_out' \
              --io-register '^sync_in_reg' --bound '^sync_in\$$TRELLIS_IO_IN$$=0.05'

# A timing miss still leaves the placement, the reports and the net delays
# for the run record; the target fails after writing them. A seed still in
# the router after PNR_LIMIT seconds is stopped and reported as not met,
# because router1 can spend hours on a few arcs and every seed of a release
# must be reported.
PNR_LIMIT ?= 7200

pnr: $(BUILD)/synth/$(TOP).json $(BUILD)/stamp/pnr.sha
	@mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/dsp_blocks.tsv $(PNR_DIR)/cells.jsonl $(PNR_DIR)/crossings.tsv \
	  $(PNR_DIR)/summary.txt $(PNR_DIR)/crossings.txt $(PNR_DIR)/dsp_blocks.txt
	status=0; \
	PLACEMENT_OUT=$(PNR_DIR)/placement.tsv CROSSINGS_OUT=$(PNR_DIR)/crossings.tsv DSP_BLOCKS_OUT=$(PNR_DIR)/dsp_blocks.tsv \
	CELLS_OUT=$(PNR_DIR)/cells.jsonl \
	timeout $(PNR_LIMIT) nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer $(PLACER) --seed $(SEED) \
	  --report $(PNR_DIR)/report.json --detailed-timing-report --pre-route flow/dsp_clocks.py \
	  --post-route flow/route_launch.py --post-route flow/dump_placement.py --post-route flow/dump_crossings.py \
	  --post-route flow/dump_dsp_blocks.py --post-route flow/dump_cells.py \
	  --textcfg $(PNR_DIR)/$(TOP).config -q -l $(PNR_DIR)/nextpnr.log > $(PNR_DIR)/route_launch.txt || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  for report in summary crossings dsp_blocks; do \
	    echo "verdict: not met: nextpnr stopped after $(PNR_LIMIT) s" > $(PNR_DIR)/$$report.txt; \
	  done; \
	  exit 1; \
	fi; \
	$(PYTHON) flow/placement_png.py $(PNR_DIR)/placement.tsv $(PNR_DIR)/placement.png; \
	$(PYTHON) flow/check_crossings.py --table $(CROSSINGS) --paths $(PNR_DIR)/crossings.tsv \
	  --summary $(PNR_DIR)/crossings.txt || status=1; \
	$(PYTHON) flow/check_dsp_blocks.py $(PNR_DIR)/dsp_blocks.tsv --summary $(PNR_DIR)/dsp_blocks.txt || status=1; \
	$(PYTHON) flow/pnr_report.py --log $(PNR_DIR)/nextpnr.log --nets $(PNR_DIR)/placement_nets.tsv \
	  $(foreach pattern,$(LONGEST),--longest '$(pattern)') $(NET_CHECKS) --summary $(PNR_DIR)/summary.txt; \
	test $$status -eq 0
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit

# Every parameter of the vendor cells against the text configuration that the
# bitstream of one seed is packed from. ecpunpack's reading of the bitstream
# cannot stand in for it, because it decodes a setting spread over several
# tiles in each tile alone.
cell-settings:
	$(PYTHON) flow/cell_settings.py --netlist $(BUILD)/synth/$(TOP).json --cells $(PNR_DIR)/cells.jsonl \
	  --config $(PNR_DIR)/$(TOP).config --summary $(PNR_DIR)/cell_settings.txt

# Every seed is reported; the committed seed and one other must meet.
seeds: $(BUILD)/synth/$(TOP).json
	$(MAKE) -k -j4 $(addprefix seed-,$(SEEDS)) || true
	$(PYTHON) flow/seed_verdict.py $(BUILD)/pnr $(SEED) $(SEEDS)

seed-%:
	$(MAKE) pnr SEED=$*

# Where each unit sits on every seed that has a placement
floorplan:
	$(PYTHON) flow/floorplan_summary.py $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/placement.tsv) \
	  | tee $(BUILD)/pnr/floorplan.txt

# ---------------------------------------------------------------- out-of-context timing
# Each unit alone on the device, without pins, against OOC_MHZ.
OOC_UNITS ?= obs_fft lms_engine correlator adapt_path
OOC_MHZ   ?= 120

ooc: $(foreach unit,$(OOC_UNITS),$(BUILD)/ooc/$(unit)/summary.txt)
	@cat $^

$(BUILD)/ooc/%/summary.txt: $(BUILD)/stamp/rtl.sha
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log \
	  -p "read_slang -DSYNTHESIS $(ECP5_CELLS) $(RTL) --top $*" \
	  -p "scratchpad -set abc9.nomfs 1" \
	  -p "synth_ecp5 -top $* -nowidelut -json $(@D)/$*.json" \
	  -p "tee -q -o $(@D)/stat.txt stat"
	$(PYTHON) flow/check_tool_log.py $(@D)/yosys.log
	status=0; \
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(@D)/$*.json --freq $(OOC_MHZ) \
	  --placer $(PLACER) --seed 1 --report $(@D)/report.json -q -l $(@D)/nextpnr.log || status=$$?; \
	$(PYTHON) flow/ooc_summary.py $* $(OOC_MHZ) $(@D) > $(@D)/summary.new || status=1; \
	cat $(@D)/summary.new; \
	test $$status -eq 0 && mv $(@D)/summary.new $@

# ---------------------------------------------------------------- planted faults
faults:
	$(PYTHON) flow/plant_faults.py run --table tests/cases/faults.tsv --directed tests/cases/directed_faults.tsv \
	  --work $(BUILD)/faults --jobs 10

# ---------------------------------------------------------------- studies and release
STUDY_JOBS ?= 6

loop-study:
	$(PYTHON) -m model.loop_study --out runs/loop_study --jobs $(STUDY_JOBS)

# After the tests, the long runs go side by side: the seeds, line coverage,
# the full-size runs, the netlist runs, the four-state run and the
# utilization per unit. Every one is reported before the target fails.
RELEASE_RUNS := seeds coverage release-full netlist-smoke netlist-loop four-state unit-util

release:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamp
	$(MAKE) test
	$(MAKE) -k -j7 $(RELEASE_RUNS) SEED=$(SEED) JOBS=4
	$(MAKE) floorplan

release-full:
	$(MAKE) tb-full
	$(MAKE) tb-loop-full

clean:
	rm -rf $(BUILD)/*
