# Build and check flow of the l1tt FPGA image (LFE5U-85F-7, CABGA554)

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

TOP   := l1tt_top
BUILD := build/flow
LPF   := constraints/l1tt.lpf

.PHONY: test test-synth lint refmodel model tb synth pack pins floorplan selftest faults ooc pnr paths pnr-all crossings crossings-all bit release
.PHONY: coverage four-state netlist-smoke long

# CI. Synthesis takes one core for about sixteen minutes, and the testbench
# and the planted faults each take about as long, so all three run side by
# side. The fault runs build their own copies of the testbench.
test: lint refmodel
	$(MAKE) -j3 test-synth tb faults

test-synth: synth pack pins floorplan selftest

$(BUILD):
	mkdir -p $@

# lint
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# The default build has thirteen engines, and the twelve of release 1.1 must
# still elaborate and lint.
lint:
	flow/check_filelist.sh flow/rtl_files.f rtl
	verilator --lint-only -Wall --top-module $(TOP) -v $(CELLS_BB) flow/lint_waivers.vlt -f flow/rtl_files.f
	verilator --lint-only -Wall --top-module $(TOP) -GENGINES=12 -v $(CELLS_BB) flow/lint_waivers.vlt -f flow/rtl_files.f

# reference model and top-level tests, owned by their own makefile and script
refmodel:
	$(MAKE) -C model
	$(MAKE) -C model test

# protocol models of the spy and HyperRAM unit, outside CI (Rumur, from the
# rumur package)
model:
	model/protocol/run.sh

# Every bench runs even after one has failed, and any failure fails the
# target. The engine bench runs on engine 3 and on engine 12's pair, about
# 45 s each, and the receive bench adds about 50 s.
tb:
	status=0; \
	tb/run_tests.sh || status=1; \
	tb/hram/run.sh || status=1; \
	tb/unit/engine/run.sh || status=1; \
	ENGINE=12 ENGINE_TB_OUT=build/engine/tb12 tb/unit/engine/run.sh || status=1; \
	tb/unit/rx/run.sh || status=1; \
	exit $$status

# synthesis
RTL := $(shell cat flow/rtl_files.f)

# TOP_PARAMETERS (for example -G ENGINES=2, with BUILD set apart) gives a
# reduced design to try the flow on. Every figure that counts is full size.
TOP_PARAMETERS :=

# Out of context, engine_slice came to 6,186 LUT4 and 117.1 MHz with
# -nowidelut against 6,384 LUT4 and 113.3 MHz with wide LUTs (seed 1 each),
# so the PFUMX and L6MUX21 chains are left out.
SYNTH_OPTIONS := -nowidelut

synth: $(BUILD)/l1tt.json

# A fresh checkout dates every file anew, so the long stages follow the content
# of their inputs. A stamp holds the checksums of the inputs, the options and
# the tool version, and is rewritten only when they change.
stamp = { sha256sum $(2); echo '$(3)'; } | cmp -s - $(1) || { sha256sum $(2); echo '$(3)'; } > $(1)

.PHONY: FORCE
FORCE:

TABLES := $(wildcard rtl/tables/*.hex)

$(BUILD)/synth.stamp: FORCE | $(BUILD)
	@$(call stamp,$@,$(RTL) flow/rtl_files.f flow/keep_units.ys flow/kept_copies.ys $(TABLES),$(SYNTH_OPTIONS) $(TOP_PARAMETERS) $(shell yosys -V))

$(BUILD)/l1tt.json: $(BUILD)/synth.stamp
	SECONDS=0; \
	yosys -q -l $(BUILD)/synth.log \
	  -p "read_slang -v $(CELLS_BB) -f flow/rtl_files.f --top $(TOP) $(TOP_PARAMETERS)" \
	  -p "script flow/keep_units.ys" \
	  -p "synth_ecp5 $(SYNTH_OPTIONS) -top $(TOP) -json $@" \
	  -p "script flow/kept_copies.ys" \
	  -p "tee -q -o $(BUILD)/synth_stat.txt stat"; \
	echo "synth: $$SECONDS s" | tee $(BUILD)/synth.seconds
	grep -A40 'Number of cells' $(BUILD)/synth_stat.txt | grep -E 'cells|LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4' || true

# elaborated netlist, ports and PLL connections in seconds, for the fault runs
$(BUILD)/l1tt_elab.json: $(RTL) flow/rtl_files.f | $(BUILD)
	yosys -q -l $(BUILD)/elab.log \
	  -p "read_slang -v $(CELLS_BB) -f flow/rtl_files.f --top $(TOP) $(TOP_PARAMETERS)" \
	  -p "hierarchy -top $(TOP); write_json $@"

# pack
DEVICE := --85k --package CABGA554 --speed 7

pack: $(BUILD)/pack.log

$(BUILD)/pack.log: $(BUILD)/l1tt.json $(LPF)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --pack-only -q --log $@.tmp
	! grep '^ERROR' $@.tmp
	mv $@.tmp $@

# pins
pins: $(BUILD)/l1tt.json $(BUILD)/pack.log
	python3 scripts/pinplan.py --check
	python3 scripts/check_pins.py --lpf $(LPF) --json $(BUILD)/l1tt.json --pack-log $(BUILD)/pack.log \
	  --clocks constraints/clocks.tsv

# the floorplan that make pnr applies before placement, on the packed design
floorplan: $(BUILD)/l1tt.json
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --run flow/floorplan_check.py -q > $(BUILD)/floorplan.out 2>&1 \
	  || { cat $(BUILD)/floorplan.out; exit 1; }
	grep '^floorplan' $(BUILD)/floorplan.out

# A launch flop on a clock delayed through fabric LUTs, one net from its
# capture flop, which nextpnr reports as a hold violation. Seconds to build.
HOLD := build/hold

$(HOLD)/pnr_1.log: tests/cases/flow/hold/hold_violation.v
	mkdir -p $(HOLD)
	yosys -q -p "read_verilog -lib $(CELLS_BB); read_verilog $<; synth_ecp5 -top hold_violation -json $(HOLD)/hold.json"
	SECONDS=0; status=0; \
	nextpnr-ecp5 $(DEVICE) --json $(HOLD)/hold.json --freq 100 --seed 1 \
	  --report $(HOLD)/report_1.json --detailed-timing-report --sdf $(HOLD)/hold_1.sdf -q --log $@.tmp || status=$$?; \
	echo "$$SECONDS s, status $$status" > $(HOLD)/pnr_1.seconds; \
	mv $@.tmp $@

# The core and tx clocks as l1tt_clocks makes them, with a toggle from each
# core edge into the tx domain, to measure clock skew on. Seconds to route.
SKEW_CASE := build/skew_case
SKEW_CASE_ENV := L1TT_SKEW_CLOCKS=tests/cases/flow/skew/clocks.tsv
SKEW_CASE_RUN := nextpnr-ecp5 $(DEVICE) --json $(SKEW_CASE)/skew.json --seed 1 --post-route scripts/clock_skew.py -q

$(SKEW_CASE)/skew.json: tests/cases/flow/skew/skew_pair.v
	mkdir -p $(SKEW_CASE)
	yosys -q -p "read_verilog -lib $(CELLS_BB); read_verilog $<; synth_ecp5 -top skew_pair -json $@"

# The hold case as nextpnr reported it, with a report section dropped, a
# delay written as text, a flop given a cell type of no known arcs and a
# critical path half a nanosecond longer than its routing
TIMING_BAD := tests/cases/flow/timing_paths_bad

# the flow checks, each on a bad input that it must reject
selftest: $(BUILD)/l1tt.json $(HOLD)/pnr_1.log $(SKEW_CASE)/skew.json
	L1TT_FLOORPLAN_OFF=1 flow/expect_fail.sh tests/cases/flow/floorplan_off.expect \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --run flow/floorplan_check.py -q
	L1TT_TOGGLE_OFF=1 flow/expect_fail.sh tests/cases/flow/toggle_off.expect \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --run flow/floorplan_check.py -q
	L1TT_DOMAINS_OFF=rx2,tx flow/expect_fail.sh tests/cases/flow/domains_off.expect \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --run flow/floorplan_check.py -q
	flow/expect_fail.sh tests/cases/flow/bad_pins.expect \
	  python3 scripts/check_pins.py --lpf tests/cases/flow/bad_pins.lpf --json $(BUILD)/l1tt.json \
	  --clocks constraints/clocks.tsv
	flow/expect_fail.sh tests/cases/flow/bad_plls.expect \
	  python3 scripts/check_pins.py --lpf $(LPF) --json $(BUILD)/l1tt.json \
	  --clocks constraints/clocks.tsv --plls tests/cases/flow/bad_plls.tsv
	flow/expect_fail.sh tests/cases/flow/bad_crossings.expect \
	  python3 scripts/check_crossings.py --log tests/cases/flow/bad_crossings.log
	flow/expect_fail.sh tests/cases/flow/summary_unrouted.expect \
	  python3 scripts/pnr_summary.py --build tests/cases/flow/summary_unrouted 1
	flow/expect_fail.sh tests/cases/flow/hold_violation.expect \
	  python3 scripts/pnr_summary.py --build $(HOLD) --clocks tests/cases/flow/hold/clocks.tsv 1
	python3 scripts/timing_paths.py --report $(HOLD)/report_1.json --sdf $(HOLD)/hold_1.sdf --validate
	flow/expect_fail.sh tests/cases/flow/timing_paths_no_section.expect \
	  python3 scripts/timing_paths.py --report $(TIMING_BAD)/no_section.json --sdf $(TIMING_BAD)/hold.sdf
	flow/expect_fail.sh tests/cases/flow/timing_paths_bad_field.expect \
	  python3 scripts/timing_paths.py --report $(TIMING_BAD)/bad_field.json --sdf $(TIMING_BAD)/hold.sdf
	flow/expect_fail.sh tests/cases/flow/timing_paths_unknown_cell.expect \
	  python3 scripts/timing_paths.py --report $(TIMING_BAD)/report.json --sdf $(TIMING_BAD)/unknown_cell.sdf
	flow/expect_fail.sh tests/cases/flow/timing_paths_wrong_delay.expect \
	  python3 scripts/timing_paths.py --report $(TIMING_BAD)/wrong_delay.json --sdf $(TIMING_BAD)/hold.sdf --validate
	$(SKEW_CASE_ENV) L1TT_SKEW_OUT=$(SKEW_CASE)/skew.tsv $(SKEW_CASE_RUN) --log $(SKEW_CASE)/pnr.log
	$(SKEW_CASE_ENV) L1TT_SKEW_OUT=$(SKEW_CASE)/none.tsv L1TT_SKEW_FROM=hram flow/expect_fail.sh tests/cases/flow/skew_none.expect \
	  $(SKEW_CASE_RUN) --log $(SKEW_CASE)/none.log
	flow/expect_fail.sh tests/cases/flow/coverage_bad.expect \
	  python3 scripts/coverage_report.py --files tests/cases/flow/coverage_bad/files.f \
	  --data tests/cases/flow/coverage_bad/coverage.dat --annotated tests/cases/flow/coverage_bad/annotated --minimum 90

# planted faults
faults:
	python3 scripts/faults.py run

# out-of-context unit, UNIT is engine_slice, engine_row_ooc, tagger, rx_link, l1tt_host, tx or spy
UNIT := engine_slice
OOC  := $(BUILD)/ooc_$(UNIT)

# DELAYF and IDDRX1F can only be placed next to a pad, so rx_link runs in its
# harness, which gives the forwarded clock and data pairs their pins.
OOC_TOP_rx_link   := rx_link_ooc
OOC_FILES_rx_link := flow/trellis_io_bb.v rtl/rx/ooc/rx_link_ooc.sv

# one DSP row: the broadcast row stage and four engine slices, with the
# per-engine copies kept by the engine lines of flow/keep_units.ys
OOC_FILES_engine_row_ooc := rtl/engine/ooc/engine_row_ooc.sv
OOC_KEEP_engine_row_ooc  := setattr -set keep 1 w:*.u_engine.start_delay %ci1:+[Q] w:* %d; \
  setattr -set keep 1 w:*_port.active w:*_port.step %u w:*_port.live %u %ci1:+[Q] w:* %d; \
  setattr -set keep 1 w:*.u_calc.s?_bank %ci1:+[Q] w:* %d; \
  setattr -set keep 1 w:*.g_slice_reset*.copy %ci1:+[Q] w:* %d; select -assert-min 64 a:keep w:* %d

# The host is read inside the core and kept as l1tt_core builds it, with the
# counter increment widths that the core derives and its engine count. Its
# counter groups keep their own sweep, strobe and reset copies, as the host's
# line of flow/keep_units.ys does in the full design. That script as a whole
# asserts the count of the full design, so only the line is taken here.
OOC_READ_l1tt_host := --top l1tt_core --keep-hierarchy
OOC_TOP_l1tt_host  := l1tt_host\$$l1tt_core.u_host
OOC_KEEP_l1tt_host := setattr -set keep 1 w:*.sweep_copy w:*.snapshot_copy %u w:*.clear_copy %u w:*.rst_copy %u \
  %ci1:+[Q] w:* %d; select -assert-min 64 a:keep w:* %d

# tx runs in its harness on the transmit pins and the reference pin, with the
# frame buffers and the divider-phase flops bound as make pnr binds them.
OOC_TOP_tx   := tx_ooc
OOC_FILES_tx := flow/trellis_io_bb.v rtl/top/ooc/tx_ooc.sv
OOC_PNR_tx   := --pre-place flow/floorplan.py
OOC_ENV_tx   := L1TT_FLOORPLAN_SCOPE=transmit

# the spy in its harness on the HyperRAM pins, as rtl/spy/ooc/ooc.sh runs it
OOC_TOP_spy   := spy_ooc
OOC_FILES_spy := flow/trellis_io_bb.v rtl/spy/ooc/spy_ooc.sv

OOC_TOP  := $(or $(OOC_TOP_$(UNIT)),$(UNIT))
OOC_READ := $(or $(OOC_READ_$(UNIT)),--top $(OOC_TOP))

# two seeds side by side, each must meet the clock of the unit's constraints
OOC_SEEDS := 1 2

ooc: | $(BUILD)
	yosys -q -l $(OOC)_synth.log \
	  -p "read_slang -v $(CELLS_BB) -f flow/rtl_files.f $(OOC_FILES_$(UNIT)) $(OOC_READ)" \
	  -p "hierarchy -top $(OOC_TOP)" \
	  $(if $(OOC_KEEP_$(UNIT)),-p "$(OOC_KEEP_$(UNIT))") \
	  -p "synth_ecp5 $(SYNTH_OPTIONS) -top $(OOC_TOP) -json $(OOC).json" \
	  -p "tee -q -o $(OOC)_stat.txt stat"
	$(MAKE) -j2 $(foreach seed,$(OOC_SEEDS),$(OOC)_pnr_$(seed).log)
	status=0; for seed in $(OOC_SEEDS); do \
	  echo "seed $$seed: $$(cat $(OOC)_$$seed.seconds)"; \
	  grep -E 'Total LUT4s|Total DFFs|DP16KD|MULT18X18D' $(OOC)_pnr_$$seed.log | head -4; \
	  result=$$(sed -n '/Routing complete/,$$p' $(OOC)_pnr_$$seed.log | grep 'Max frequency' || echo "not routed"); \
	  echo "$$result"; \
	  grep -q 'status 0' $(OOC)_$$seed.seconds && echo "$$result" | grep -q PASS || status=1; \
	done; exit $$status

# The log is kept when nextpnr fails, and the ooc recipe turns the status
# and the routed clock into the result. OOC_REPORT_OPTIONS adds to the report,
# for example --detailed-timing-report for scripts/timing_paths.py.
OOC_REPORT_OPTIONS :=

$(OOC)_pnr_%.log: FORCE
	SECONDS=0; status=0; \
	$(OOC_ENV_$(UNIT)) nextpnr-ecp5 $(DEVICE) --json $(OOC).json --out-of-context --placer static --threads 1 --seed $* \
	  $(OOC_PNR_$(UNIT)) --sdc constraints/ooc/$(UNIT).sdc --report $(OOC)_report_$*.json $(OOC_REPORT_OPTIONS) -q --log $@.tmp || status=$$?; \
	echo "place and route $$SECONDS s, status $$status" > $(OOC)_$*.seconds; \
	mv $@.tmp $@

# place and route, one seed. The log is kept when nextpnr fails, and the
# summary turns its status, clocks and hold into the result. With the
# floorplan and the growing present-congestion weight, seeds 3 and 5 finished
# routing after 94 and 109 router2 iterations, while seeds 2 and 1 came down
# to 47 and 48 overused wires and then rose again (runs/pnr_full.md, fifth
# round). Seed 3 also met all six receive clocks.
SEED := 3

pnr: $(BUILD)/pnr_$(SEED).log
	python3 scripts/pnr_summary.py --build $(BUILD) $(SEED)

# failing core endpoints of the committed seed, after a check against the report
paths: $(BUILD)/pnr_$(SEED).log
	python3 scripts/timing_paths.py --report $(BUILD)/report_$(SEED).json --sdf $(BUILD)/l1tt_$(SEED).sdf --validate
	python3 scripts/timing_paths.py --report $(BUILD)/report_$(SEED).json --sdf $(BUILD)/l1tt_$(SEED).sdf \
	  > $(BUILD)/paths_$(SEED).txt
	sed -n '/^unit\t/,$$p' $(BUILD)/paths_$(SEED).txt

# Placed for wirelength alone (--no-tmdriv) the design had about a seventh
# less wire than with the timing-driven placement, and both routers got much
# further on it (runs/pnr_full.md, third round). Since the shared port queues
# the timing-driven placement costs 1.3% more wire, still routes, and lifts
# the core clock from 46.36 to 63.20 MHz and hram from 86.56 to 107.97 MHz
# (runs 74 and 75, ninth round), so the placer is timing-driven again. router1 had 125,000 of
# 334,000 arcs left after 80 minutes in the first round, so the runs take
# router2, which also uses the threads. With its default weights router2
# stalls after about a dozen iterations and its overuse then rises again.
# The alternate weights with a bounding-box margin of 16 tiles kept lowering
# it for longer (fourth round), but with a present-congestion weight held at 5
# they too stalled, at about 1,450 overused wires. A weight that starts at 0.5
# and grows took the same placement to 162 after 32 iterations (fifth round).
# nextpnr 0.11 adds currCongWeightMult to the weight after every iteration, so
# it is 0.5 + 1.03 (n - 1) in iteration n, not a growth of 3% (Full-size place
# and route, "Seed 3 routing"). With that step a local stalemate turns into
# spreading overuse once the weight passes about 60, which stopped seed 3 in
# runs 78 and 84 and seed 2 in run 83. A step of 0.5 routed run 78's seed 3
# and keeps the weight below 80 for twice as many iterations, so it is the
# step of make pnr since run 85. nextpnr takes these settings only from
# the netlist's settings. Region constraints and pinned flops both failed in
# nextpnr 0.11. flow/floorplan.py binds the engines' multipliers and block
# RAMs, and the block RAMs of the links, taggers and mergers, to the sites of
# the plan's floorplan before placement, and the placer places the logic
# around them (fifth round). It also binds the three divider-phase flops,
# which have no LUT in front of them, by the transmit pins, and the flops,
# their paired LUTs and the LUT RAM of the receive and transmit domains next
# to their pins, each flop with its LUT so that no cluster is bound in part.
PNR_THREADS := 3
PNR_OPTIONS := --placer static --router router2 --pre-place flow/floorplan.py
ROUTER_SETTINGS := router2/bbMargin/x=16 router2/bbMargin/y=16 \
  router2/alt-weights=1 router2/initCurrCongWeight=0.5 router2/histCongWeight=0.5 \
  router2/currCongWeightMult=0.5 router2/estimateWeight=1.0

$(BUILD)/pnr.stamp: FORCE | $(BUILD)
	@$(call stamp,$@,$(LPF) flow/pnr_settings.py flow/floorplan.py,$(PNR_THREADS) $(PNR_OPTIONS) $(ROUTER_SETTINGS) $(shell nextpnr-ecp5 --version 2>&1))

# nextpnr 0.11 has no iteration limit for router2, which can negotiate for
# hours on a design it does not converge on, so a run is stopped after
# PNR_TIME_LIMIT seconds (status 124) and counts as failed. Runs 52 and 53,
# which routed, took about 2,450 s from start to end.
PNR_TIME_LIMIT := 6000

# nextpnr prints one critical path a clock. The detailed report adds the worst
# arrival at every endpoint, and the SDF file the routed delay of every net
# and the delay of every cell arc, from which scripts/timing_paths.py lists
# every failing endpoint of the core clock with its path, so that a run can
# fix them in batches.
$(BUILD)/pnr_%.log: $(BUILD)/l1tt.json $(BUILD)/pnr.stamp
	python3 flow/pnr_settings.py $< $(BUILD)/pnr_in_$*.json --top $(TOP) $(ROUTER_SETTINGS)
	SECONDS=0; status=0; \
	L1TT_SKEW_OUT=$(BUILD)/skew_$*.tsv L1TT_PLACE_DUMP=$(BUILD)/place_$* \
	timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(BUILD)/pnr_in_$*.json $(PNR_OPTIONS) --seed $* \
	  --threads $(PNR_THREADS) --pre-route scripts/place_dump.py --post-route scripts/clock_skew.py \
	  --report $(BUILD)/report_$*.json --detailed-timing-report --sdf $(BUILD)/l1tt_$*.sdf --textcfg $(BUILD)/l1tt_$*.config -q --log $@.tmp || status=$$?; \
	echo "$$SECONDS s, status $$status" > $(BUILD)/pnr_$*.seconds; \
	mv $@.tmp $@

# the committed seed and three others side by side, all reported
SEEDS    := $(SEED) 1 2 5
PNR_JOBS := 4

pnr-all: $(BUILD)/l1tt.json
	$(MAKE) -j$(PNR_JOBS) $(foreach seed,$(SEEDS),$(BUILD)/pnr_$(seed).log)
	python3 scripts/pnr_summary.py --build $(BUILD) --committed $(SEED) $(SEEDS)

# The skew of the core and tx clock trees at their toggles is measured after
# routing (scripts/clock_skew.py) and taken off the budgets of those crossings.
crossings: $(BUILD)/pnr_$(SEED).log
	python3 scripts/check_crossings.py --log $< --skew $(BUILD)/skew_$(SEED).tsv

# The same check on every seed of pnr-all that finished routing. A seed that
# did not route has no crossings to check and fails pnr-all instead, and with
# no routed seed at all the check fails, since it checked nothing.
crossings-all:
	status=0; checked=0; \
	for seed in $(SEEDS); do \
	  if [ -f $(BUILD)/skew_$$seed.tsv ]; then \
	    echo "seed $$seed:"; checked=$$((checked + 1)); \
	    python3 scripts/check_crossings.py --log $(BUILD)/pnr_$$seed.log --skew $(BUILD)/skew_$$seed.tsv || status=1; \
	  else \
	    echo "seed $$seed: not routed, crossings not checked"; \
	  fi; \
	done; \
	if [ $$checked = 0 ]; then echo "crossings-all: FAIL no seed routed, no crossing checked"; status=1; fi; \
	exit $$status

# bitstream of the committed seed
bit: $(BUILD)/l1tt.bit

# It is packed whenever routing finished, also with a clock missed, because
# packing is a release check of its own.
$(BUILD)/l1tt.bit: $(BUILD)/pnr_$(SEED).log
	grep -q 'Routing complete' $< || { echo "bit: seed $(SEED) did not finish routing"; exit 1; }
	test -s $(BUILD)/l1tt_$(SEED).config || { echo "bit: seed $(SEED) wrote no configuration"; exit 1; }
	ecppack --compress $(BUILD)/l1tt_$(SEED).config $@

# line coverage of the RTL by the short test list, at least 90%
coverage:
	tb/release/coverage.sh

# no unknown control output after reset (Icarus), and the check seen to fail
# on an output forced to x
four-state:
	tb/release/four_state.sh
	flow/expect_fail.sh tests/cases/flow/four_state_x.expect tb/release/four_state.sh +fault=1

# The smoke test of the top-level testbench on the synthesized netlist, after
# a check of the block RAM and multiplier models against the RTL
netlist-smoke: $(BUILD)/l1tt.json
	tb/release/ram_check/run.sh
	NETLIST_JSON=$< tb/release/netlist_smoke.sh

# The long runs, each at one occupancy, and their truncation rates against
# the model's. About 50 minutes on three cores, 20 of them for the -O2 build.
LONG_TESTS := tests/cases/tb/long.txt

long:
	$(MAKE) -C model
	flow/expect_fail.sh tests/cases/flow/long_bad.expect python3 scripts/long_rates.py \
	  --rates build/model/l1tt_rates tests/cases/flow/long_bad/*.log
	TEST_LIST=$(LONG_TESTS) tb/release/long_runs.sh

# Every release check, side by side, each to its own log under build/release
# with a summary table. A failed check does not stop the others.
release:
	flow/release.sh
