# Tracklet processor

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
NUM_CORES := 4
# The project's own simulation and power scripts take one to four threads
SCRIPT_THREADS = $(shell n=$(NUM_CORES); if [ $$n -gt 4 ]; then n=4; fi; echo $$n)
RTL_DIR ?= rtl
PLATFORM := ihp-sg13g2

# ORFS runs, one work folder per level under build/
# The flow runs its stages in order, so its make takes one job even under make -j
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)
TILE_ORFS = $(ORFS) DESIGN_CONFIG=flow/tkl_tile/config.mk
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/tkl_top/config.mk

TILE_RESULTS = build/tkl_tile/results/$(PLATFORM)/tkl_tile/base
TOP_RESULTS = build/tkl_top/results/$(PLATFORM)/tkl_top/base
TILE_VIEWS = build/tkl_tile/views

.PHONY: help
help:
	@echo "Flow:      synth-tile place-tile abstract-tile synth-top place-top"
	@echo "           route-tile final-tile route-top final-top eco-tile eco-top eco-top-misses"
	@echo "Reports:   timing-tile timing-top congestion-tile congestion-top (REPORT_STAGE=3_place)"
	@echo "Checks:    early ci-flow check-floorplan scan-shift four-state flat-timing clock-figures power antennas antennas-selftest"
	@echo "Outline:   outline-report outline-measure"
	@echo "More:      cut-nets gate-sim power-synth views views-readback"

# ---------------------------------------------------------------------------
# Outline

# Replace the fragment only when its content changes, since a newer fragment
# starts the level again from its floorplan
build/tkl_tile/outline.mk build/tkl_top/outline.mk: build/%/outline.mk: flow/outline.py flow/measured_area.mk
	@mkdir -p $(dir $@)
	$(PYTHON) flow/outline.py make $* > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: outline-report outline-measure
outline-report:
	$(PYTHON) flow/outline.py report

outline-measure:
	$(PYTHON) flow/outline.py measure \
	  $(if $(wildcard $(TILE_RESULTS)/3_place.odb),--tile $(TILE_RESULTS)/3_place.odb) \
	  $(if $(wildcard $(TOP_RESULTS)/3_place.odb),--top $(TOP_RESULTS)/3_place.odb)
	$(PYTHON) flow/outline.py report

# ---------------------------------------------------------------------------
# Tile

.PHONY: synth-tile place-tile abstract-tile route-tile final-tile
synth-tile: build/tkl_tile/outline.mk
	$(TILE_ORFS) synth
	$(TILE_ORFS) synth-report

# Start again from the floorplan whenever the outline has moved
place-tile: build/tkl_tile/outline.mk
	if [ -e $(TILE_RESULTS)/2_1_floorplan.odb ] && [ build/tkl_tile/outline.mk -nt $(TILE_RESULTS)/2_1_floorplan.odb ]; then \
	  $(TILE_ORFS) clean_floorplan clean_place; fi
	$(TILE_ORFS) place

# Write each corner's view in a session of its own, from the routed tile
ABSTRACT_SOURCE ?= 6_final
abstract-tile: build/tkl_tile/outline.mk
	@mkdir -p $(TILE_VIEWS)
	for corner in slow fast typ; do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner TKL_VIEWS=$(TILE_VIEWS) || exit 1; \
	done

route-tile: build/tkl_tile/outline.mk
	$(TILE_ORFS) route

final-tile: build/tkl_tile/outline.mk
	$(TILE_ORFS) finish

# Timing ECO rounds on the routed tile (flow/eco.tcl), each followed by the
# final stage again from its result. On r22 (-4.1 ns) a round resized 255
# cells and its detailed routing did not converge (r30); on r40 (-0.06 ns) a
# margin of 0.1 ns touched 156 nets, which routed clean in 13 minutes (r44).
# A second repair round stopped on RSZ-0074 after r50, so the second round
# only buffers the slow wires left on its failing paths (r53).
.PHONY: eco-tile eco-top
# A round whose detailed routing left violations stops after saving the
# level (flow/eco.tcl); flow/eco_reroute.tcl then routes their nets again in
# a new session and ends the round
TILE_REROUTE = if [ -e $(TILE_RESULTS)/eco_reroute ]; then $(TILE_ORFS) run RUN_SCRIPT=flow/eco_reroute.tcl RUN_LOG_NAME_STEM=eco_reroute; fi
# Each round times the routed level with sign-off's own extraction, which its
# parasitics check writes; a failed check stops the ECO, since a net that it
# finds open or partly extracted would be timed without its wire (r107)
eco-tile: build/tkl_tile/outline.mk
	signoff run signoff/tkl_tile.toml --only parasitics -j $(NUM_CORES) --out build/signoff/tkl_tile.par
	$(TILE_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco TKL_ECO_SPEF_DIR=build/signoff/tkl_tile.par/parasitics TKL_ECO_SETUP_MARGIN=0.1
	$(TILE_REROUTE)
	$(TILE_ORFS) finish
	signoff run signoff/tkl_tile.toml --only parasitics -j $(NUM_CORES) --out build/signoff/tkl_tile.par
	$(TILE_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_wires TKL_ECO_SPEF_DIR=build/signoff/tkl_tile.par/parasitics \
	  TKL_ECO_SETUP_MARGIN=0.1 TKL_ECO_SLOW_WIRE_SLEW=0.6 TKL_ECO_REPAIR=0
	$(TILE_REROUTE)
	$(TILE_ORFS) finish

# ---------------------------------------------------------------------------
# Top

.PHONY: synth-top place-top route-top final-top
synth-top: build/tkl_top/outline.mk $(TILE_VIEWS)/tkl_tile.lef
	$(TOP_ORFS) synth
	$(TOP_ORFS) synth-report

place-top: build/tkl_top/outline.mk
	if [ -e $(TOP_RESULTS)/2_1_floorplan.odb ] && [ build/tkl_top/outline.mk -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then \
	  $(TOP_ORFS) clean_floorplan clean_place; fi
	$(TOP_ORFS) place

$(TILE_VIEWS)/tkl_tile.lef:
	@echo "The top needs the tile's views: run make place-tile abstract-tile first" && false

route-top: build/tkl_top/outline.mk
	$(TOP_ORFS) route

final-top: build/tkl_top/outline.mk
	$(TOP_ORFS) finish

# Port buffer and net names from before the stitcher's fix, on a routed tile
# (flow/eco_names.tcl; nothing to do on a tile stitched since), then the final
# stage again
.PHONY: names-tile
names-tile: build/tkl_tile/outline.mk
	$(TILE_ORFS) run RUN_SCRIPT=flow/eco_names.tcl RUN_LOG_NAME_STEM=eco_names
	$(TILE_ORFS) finish

# ECO rounds on the routed top, each on sign-off's extraction of the last:
# the tree's delay buffers and port register clocks
# (flow/clock_ports_top.tcl), macro ties and the tiles' reset buffers
# (flow/eco_top.tcl), slow and overloaded wires, then repair that keeps those
# buffers. A round's new nets route longer than estimated, so its repairs
# use nothing weaker than sg13g2_buf_4 and long nets that gain a far load
# get a strong driver. Two rounds without those rules left -0.826 ns and 14
# electrical misses (r79t), a third with them -0.032 ns and one (r81), and
# a fourth +0.194 ns with the same one, an SRAM output that the round's own
# timer does not flag (r82). The split takes every pin within 3% of its
# limit from the ranked report (the report of violators listed no
# capacitance pin, and a register at 300.6 fF against 300 stayed open in
# r84). Rounds after a clean one leave the top as it stands.
#
# The rounds do not improve monotonically (r102 read -0.012 ns before its
# fifth round and -0.898 ns after it), so flow/eco_best.py keeps a copy of
# the best level that a round read, the last level is measured as well
# (round "last", which changes nothing), and the best one stands at the end.
# A round on a level within 0.1 ns and 5 pins of every limit is a light one
# (flow/eco.tcl): port clocks left alone, repairs to the split's margin,
# hold repaired to 0.02 ns in place of the flow's 0.08 ns. A failed
# extraction stops the loop: in r107 it failed before rounds 2 to 6 on an
# open clock net, and the rounds went on with the SPEF of the rest.
#
# Rounds 7 and 8 may walk a late port group's gate past the clock splits
# that the earlier rounds' slew repair put ahead of it (TKL_ECO_SPLIT_WALK):
# r115t's six rounds met setup, hold and every limit but left u_slice2's
# read gate and u_sort_south's gate 0.55 to 0.69 ns late behind such splits.
# The rounds after such a move leave the port clocks as they are and repair
# hold on the routed clocks (flow/eco.tcl, the file eco_split_walked).
TOP_ECO_ROUNDS ?= 1 2 3 4 5 6 7 8 9
TOP_ECO_WALK_ROUNDS = 7 8
TOP_ECO_ARGS = TKL_CLOCK_BRANCH=flow/clock_ports_top.tcl TKL_ECO_EDITS=flow/eco_top.tcl TKL_ECO_SLOW_WIRE_SLEW=0.8 \
  TKL_ECO_SPLIT_WIRES=1 TKL_ECO_CLOCK_POWER=1 TKL_ECO_KEEP_BUFFERS=1 TKL_ECO_LONG_NET=500 \
  TKL_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" TKL_ECO_DESIGN_MARGIN=10 TKL_ECO_SPLIT_MARGIN=3 \
  TKL_ECO_SKIP_CLEAN=1 TKL_ECO_LIGHT_BELOW="0.1 5" TKL_ECO_LIGHT_HOLD_MARGIN=0.02 TKL_ECO_MACRO_DIODES=1
eco-top: build/tkl_top/outline.mk
	rm -f $(TOP_RESULTS)/eco_clean $(TOP_RESULTS)/eco_split_walked
	rm -rf $(TOP_RESULTS)/eco_levels
	for round in $(TOP_ECO_ROUNDS) last; do \
	  signoff run signoff/tkl_top.toml --only parasitics -j $(NUM_CORES) --out build/signoff/tkl_top.par || exit 1; \
	  python3 flow/eco_best.py save $(TOP_RESULTS) || exit 1; \
	  echo $$round > $(TOP_RESULTS)/eco_levels/last; \
	  measure=$$([ $$round = last ] && echo TKL_ECO_MEASURE_ONLY=1); \
	  walk=$$(case " $(TOP_ECO_WALK_ROUNDS) " in *" $$round "*) echo TKL_ECO_SPLIT_WALK=1;; esac); \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_$$round TKL_ECO_SPEF_DIR=build/signoff/tkl_top.par/parasitics \
	    $(TOP_ECO_ARGS) TKL_ECO_FIGURES=$(TOP_RESULTS)/eco_levels/current/figures $$measure $$walk || exit 1; \
	  python3 flow/eco_best.py keep $(TOP_RESULTS) $$round || exit 1; \
	  if [ -e $(TOP_RESULTS)/eco_clean ] || [ $$round = last ]; then break; fi; \
	  if [ -e $(TOP_RESULTS)/eco_reroute ]; then \
	    $(TOP_ORFS) run RUN_SCRIPT=flow/eco_reroute.tcl RUN_LOG_NAME_STEM=eco_$${round}_reroute || exit 1; fi; \
	  $(TOP_ORFS) finish || exit 1; \
	done; \
	python3 flow/eco_best.py restore $(TOP_RESULTS)

# Two rounds of edits alone on the best level of the rounds
# (flow/eco_last_misses.tcl): the tiles' reset pins moved from the far
# leaves of the core reset's tree to a chain of their own from its gate
# (TKL_ECO_TILE_RESETS, for mode shift's path from rst_n, which only flat
# timing sees), hold buffers on failing setup paths made faster delay cells
# where hold allows, the cells of paths that still miss setup sized without
# buffering, and a delay cell ahead of each endpoint under 0.01 ns of hold
# with at least 1 ns of setup slack. No other repair runs, so no other net's
# cells move: a light round with its repairs mended r128e's setup misses but
# moved cells on the core reset's enable net (r130). The first round's
# estimate missed its routed level by 0.075 to 0.12 ns on the core reset's
# enables into the gates (r134: +0.053 to -0.039 ns; r136; r138: +0.053 to
# -0.022 ns), and a second round's sizing on the routed level mended such a
# miss (r132 on r131's level: -0.030 to +0.062 ns estimated; r139 on r138's:
# -0.022 ns to a passing slack check). The level after them is
# measured (round misses_last, whose log does not take the place of
# eco-top's measuring round's), and a level from these rounds stands unless
# it ranks worse than the one before (flow/eco_best.py keep --ties).
TOP_MISSES_ARGS = TKL_ECO_EDITS=flow/eco_last_misses.tcl TKL_ECO_REPAIR=0 TKL_ECO_TILE_RESETS=1 TKL_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" \
  TKL_ECO_MACRO_DIODES=1
.PHONY: eco-top-misses
eco-top-misses: build/tkl_top/outline.mk
	for round in misses misses2 misses_last; do \
	  signoff run signoff/tkl_top.toml --only parasitics -j $(NUM_CORES) --out build/signoff/tkl_top.par || exit 1; \
	  python3 flow/eco_best.py save $(TOP_RESULTS) || exit 1; \
	  echo $$round > $(TOP_RESULTS)/eco_levels/last; \
	  measure=$$([ $$round = misses_last ] && echo TKL_ECO_MEASURE_ONLY=1); \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_$$round TKL_ECO_SPEF_DIR=build/signoff/tkl_top.par/parasitics \
	    $(TOP_MISSES_ARGS) TKL_ECO_FIGURES=$(TOP_RESULTS)/eco_levels/current/figures $$measure || exit 1; \
	  python3 flow/eco_best.py keep $(TOP_RESULTS) $$round $$([ $$round != misses ] && echo --ties) || exit 1; \
	  if [ $$round = misses_last ]; then break; fi; \
	  if [ -e $(TOP_RESULTS)/eco_reroute ]; then \
	    $(TOP_ORFS) run RUN_SCRIPT=flow/eco_reroute.tcl RUN_LOG_NAME_STEM=eco_$${round}_reroute || exit 1; fi; \
	  $(TOP_ORFS) finish || exit 1; \
	done; \
	python3 flow/eco_best.py restore $(TOP_RESULTS)

# r143's routed top only: each SRAM input keeps one macro diode and
# A_DIN[31]'s long net is routed again (flow/eco_sram_diodes.tcl), in a round
# of edits alone, then the final stage.
# Outside make layout and CI: a level laid out at e749a5b or later adds no
# second diode, and the edits stop with an error on such a level.
.PHONY: eco-top-sram-diodes
eco-top-sram-diodes: build/tkl_top/outline.mk
	signoff run signoff/tkl_top.toml --only parasitics -j $(NUM_CORES) --out build/signoff/tkl_top.par
	$(TOP_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_sram_diodes TKL_ECO_SPEF_DIR=build/signoff/tkl_top.par/parasitics \
	  TKL_ECO_EDITS=flow/eco_sram_diodes.tcl TKL_ECO_REPAIR=0 TKL_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" \
	  TKL_ECO_REROUTE_NETS=tkl_eco_split_net13000
	if [ -e $(TOP_RESULTS)/eco_reroute ]; then $(TOP_ORFS) run RUN_SCRIPT=flow/eco_reroute.tcl RUN_LOG_NAME_STEM=eco_sram_diodes_reroute; fi
	$(TOP_ORFS) finish

# ---------------------------------------------------------------------------
# Reports

# Slow-corner setup and fast-corner hold of a placed level in mode func
REPORT_STAGE ?= 3_place
.PHONY: timing-tile timing-top
timing-tile: build/tkl_tile/outline.mk
	$(TILE_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) \
	  TKL_REPORT_STAGE=$(REPORT_STAGE) TKL_REPORT_SDC=flow/sdc/tkl_tile.func.sdc

timing-top: build/tkl_top/outline.mk
	$(TOP_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE) \
	  TKL_REPORT_STAGE=$(REPORT_STAGE) TKL_REPORT_SDC=flow/sdc/tkl_top.func.sdc

# Global-route congestion of a placed level, before the clock tree
.PHONY: congestion-tile congestion-top
congestion-tile: build/tkl_tile/outline.mk
	$(TILE_ORFS) run RUN_SCRIPT=flow/report_congestion.tcl RUN_LOG_NAME_STEM=congestion_$(REPORT_STAGE) \
	  TKL_REPORT_STAGE=$(REPORT_STAGE)

congestion-top: build/tkl_top/outline.mk
	$(TOP_ORFS) run RUN_SCRIPT=flow/report_congestion.tcl RUN_LOG_NAME_STEM=congestion_$(REPORT_STAGE) \
	  TKL_REPORT_STAGE=$(REPORT_STAGE)

# Logic cells and flip-flops of each unit, from the RTL synthesized unit by
# unit, set against the flow's flat synthesis where it has run
UNIT_DIR ?= build/unit_cells
.PHONY: unit-cells
unit-cells:
	@mkdir -p $(UNIT_DIR)
	UNIT_LEVEL=tkl_tile UNIT_WORK=$(UNIT_DIR) UNIT_FLAT_STAT=$(wildcard build/tkl_tile/reports/$(PLATFORM)/tkl_tile/base/synth_stat.txt) \
	  yosys -q -l $(UNIT_DIR)/tkl_tile.log -c scripts/unit_cells.tcl
	UNIT_LEVEL=tkl_top UNIT_WORK=$(UNIT_DIR) UNIT_FLAT_STAT=$(wildcard build/tkl_top/reports/$(PLATFORM)/tkl_top/base/synth_stat.txt) \
	  yosys -q -l $(UNIT_DIR)/tkl_top.log -c scripts/unit_cells.tcl

# ---------------------------------------------------------------------------
# Checks

# Constraints and taps of each level, on its placed database or, for a top
# not yet placed, on its netlist
TOP_EARLY = $(if $(wildcard $(TOP_RESULTS)/3_place.odb),$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/1_2_yosys.v)
.PHONY: early
early:
	signoff run signoff/tkl_tile.toml -j $(NUM_CORES) --early $(TILE_RESULTS)/3_place.odb --out build/signoff/tkl_tile.early
	signoff run signoff/tkl_top.toml -j $(NUM_CORES) --early $(TOP_EARLY) --out build/signoff/tkl_top.early

# The tile through global placement, then its constraints, macros and supplies
.PHONY: ci-flow
ci-flow: build/tkl_tile/outline.mk
	$(TILE_ORFS) 3_3_place_gp
	$(PYTHON) scripts/check_flow.py --level tkl_tile --odb $(TILE_RESULTS)/3_3_place_gp.odb

.PHONY: check-floorplan
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level tkl_tile --odb $(TILE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level tkl_top --odb $(TOP_RESULTS)/3_place.odb

# Nets across the top's east-west cuts against the logic column's tracks
CUT_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
CUT_MAP ?= scripts/top_bands.map
.PHONY: cut-nets
cut-nets:
	$(PYTHON) scripts/cut_nets.py --netlist $(CUT_NETLIST) --map $(CUT_MAP)

# ---------------------------------------------------------------------------
# Verification

.PHONY: cases test-model check-cases lock function-top function-tile
cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q tests

# Fail when the committed cases differ from what the generator writes
check-cases:
	rm -rf build/cases-check && mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	$(PYTHON) model/make_cases.py
	diff -r build/cases-check/committed tests/cases

lock:
	signoff lock

function-top:
	signoff run signoff/tkl_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/tkl_top.function

function-tile:
	signoff run signoff/tkl_tile.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/tkl_tile.function

# The APB bridge and reset synchronizers under random resets, with first
# synchronizer stages that resolve late
.PHONY: bridge-check
bridge-check:
	$(PYTHON) scripts/bridge_check.py --jobs $(SCRIPT_THREADS)

# ---------------------------------------------------------------------------
# Continuous integration

# The top's constraints on its synthesized netlist, since CI places only the tile
.PHONY: early-ci ci
early-ci: build/tkl_top/outline.mk
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/tkl_tile.toml -j $(NUM_CORES) --early $(TILE_RESULTS)/3_3_place_gp.odb --out build/signoff/tkl_tile.early
	signoff run signoff/tkl_top.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/tkl_top.early

# Run the two function checks and the tile's placement side by side, four threads each
ci:
	$(MAKE) --no-print-directory test-model
	$(MAKE) --no-print-directory check-cases
	$(MAKE) --no-print-directory bridge-check
	$(MAKE) --no-print-directory lock
	$(MAKE) --no-print-directory antennas-selftest
	$(MAKE) --no-print-directory -j 3 --output-sync=target function-tile function-top ci-flow
	$(MAKE) --no-print-directory early-ci
	$(PYTHON) scripts/check_floorplan.py --level tkl_tile --odb $(TILE_RESULTS)/3_3_place_gp.odb

# ---------------------------------------------------------------------------
# Antennas across the macros' edges

# The stricter antenna check of the top's GDS, with the wire and gates inside
# the tiles and SRAMs, which check_antennas and the kit's deck do not count
# (scripts/antenna_strict.py). The summary goes to build/antennas/tkl_top.
ANTENNA_DIR ?= build/antennas
.PHONY: antennas antennas-selftest
antennas:
	$(PYTHON) scripts/antenna_strict.py $(TOP_RESULTS)/6_final.gds tkl_top $(ANTENNA_DIR)/tkl_top --threads $(NUM_CORES)

# The check on four small layouts: a gate behind 249 times its area of
# Metal2 and one behind 207 times must fail; the first with a diode on its
# strip must pass; the second with a diode joined only through Metal3 must
# fail on Metal2 alone, since the diode protects it from Metal3 up
antennas-selftest:
	@if [ -z "$(PYTHON_EXE)" ]; then echo "antennas-selftest: PYTHON_EXE (Python with the klayout module) is not set"; exit 1; fi
	@mkdir -p $(ANTENNA_DIR)/selftest
	for kind in bad stand good late; do \
	  $(PYTHON_EXE) scripts/antenna_test_gds.py $$kind $(ANTENNA_DIR)/selftest/$$kind.gds || exit 1; \
	done
	for kind in bad stand late; do \
	  if $(PYTHON) scripts/antenna_strict.py $(ANTENNA_DIR)/selftest/$$kind.gds antenna_test $(ANTENNA_DIR)/selftest/$$kind; then \
	    echo "antennas-selftest: the check passed the gate over the limit in layout $$kind"; exit 1; fi; \
	done
	grep -q "over: Ant.b_Metal2 ratio 207" $(ANTENNA_DIR)/selftest/stand/summary.txt || \
	  { echo "antennas-selftest: the gate at 207 times its area is not listed"; exit 1; }
	grep -q "over: Ant.b_Metal2 ratio 207" $(ANTENNA_DIR)/selftest/late/summary.txt || \
	  { echo "antennas-selftest: the gate unprotected on Metal2 is not listed"; exit 1; }
	if grep "over:" $(ANTENNA_DIR)/selftest/late/summary.txt | grep -v "Ant.b_Metal2 "; then \
	  echo "antennas-selftest: the gate protected from Metal3 up is listed above Metal2"; exit 1; fi
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_DIR)/selftest/good.gds antenna_test $(ANTENNA_DIR)/selftest/good
	@echo "antennas-selftest: PASS"

# ---------------------------------------------------------------------------
# Power

# The three loads on the final netlists with their parasitics, by block, at the
# typical corner. The result lines go to build/power/summary.txt.
POWER_BLOCKS ?= scripts/power_blocks.map
.PHONY: power power-final power-synth
power:
	$(PYTHON) scripts/power_loads.py --threads $(SCRIPT_THREADS) --work build/power --blocks $(POWER_BLOCKS) \
	  --tile-netlist $(TILE_RESULTS)/6_final.v --top-netlist $(TOP_RESULTS)/6_final.v \
	  --tile-spef $(TILE_RESULTS)/6_final.spef --top-spef $(TOP_RESULTS)/6_final.spef

# Kept under its former name, since the sign-off list calls it
power-final: power

# The same loads on the synthesized netlists, without parasitics
power-synth:
	$(PYTHON) scripts/power_loads.py --threads $(SCRIPT_THREADS) --work build/power_synth --blocks $(POWER_BLOCKS) \
	  --tile-netlist $(TILE_RESULTS)/1_2_yosys.v --top-netlist $(TOP_RESULTS)/1_2_yosys.v

# Layout pictures of both levels at a stage
.PHONY: pictures
PICTURE_STAGE ?= 6_final
pictures:
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_FILE=build/tkl_top_$(PICTURE_STAGE).png xvfb-run -a openroad -no_init scripts/layout_picture.tcl
	PICTURE_ODB=$(TILE_RESULTS)/$(PICTURE_STAGE).odb PICTURE_FILE=build/tkl_tile_$(PICTURE_STAGE).png xvfb-run -a openroad -no_init scripts/layout_picture.tcl

# ---------------------------------------------------------------------------
# Flat timing and clock figures

# Flat timing of the top with every tile bound to the tile's netlist, in one
# sta session for each mode and corner. It reads the netlists and per-corner
# extractions of each level's sign-off run in FLAT_SIGNOFF/<level>. The flow's
# 6_final.v leaves out the antenna diodes that its SPEF names, and its SPEF
# is the typical extraction. FLAT_ESTIMATE=1 times placement estimates of
# FLAT_SOURCE=3_place instead, which is no flat timing result.
FLAT_SOURCE ?= 6_final
FLAT_SIGNOFF ?= build/signoff
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 2
FLAT_ESTIMATE ?= 0
ifeq ($(FLAT_ESTIMATE),1)
FLAT_TILE_NETLIST ?= $(FLAT_DIR)/estimate/tkl_tile.v
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/estimate/tkl_top.v
flat_spef = $(FLAT_DIR)/estimate/$(1).spef
else
FLAT_TILE_NETLIST ?= $(FLAT_SIGNOFF)/tkl_tile/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/tkl_top/layout/final.v
flat_spef = $(FLAT_SIGNOFF)/$(1)/parasitics/$(2).spef
endif
FLAT_TILE_SPEF_slow ?= $(call flat_spef,tkl_tile,slow_1p08V_125C)
FLAT_TILE_SPEF_fast ?= $(call flat_spef,tkl_tile,fast_1p32V_m40C)
FLAT_TOP_SPEF_slow ?= $(call flat_spef,tkl_top,slow_1p08V_125C)
FLAT_TOP_SPEF_fast ?= $(call flat_spef,tkl_top,fast_1p32V_m40C)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/flat_* $(FLAT_DIR)/summary.txt
	@if [ "$(FLAT_ESTIMATE)" = 1 ]; then \
	  FLAT_ODB=$(TILE_RESULTS)/$(FLAT_SOURCE).odb FLAT_NETLIST=$(FLAT_TILE_NETLIST) FLAT_SPEF=$(call flat_spef,tkl_tile) \
	    openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_estimate.tcl || exit 1; \
	  FLAT_ODB=$(TOP_RESULTS)/$(FLAT_SOURCE).odb FLAT_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SPEF=$(call flat_spef,tkl_top) \
	    openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_estimate.tcl || exit 1; \
	fi
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in \
	      slow) tile_spef=$(FLAT_TILE_SPEF_slow); top_spef=$(FLAT_TOP_SPEF_slow);; \
	      fast) tile_spef=$(FLAT_TILE_SPEF_fast); top_spef=$(FLAT_TOP_SPEF_fast);; \
	    esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_OUT=$(FLAT_DIR) \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$$tile_spef \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
	      sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 \
	      | tee $(FLAT_DIR)/flat_$${mode}_$${corner}.log || status=1; \
	    if [ -s $(FLAT_DIR)/flat_$${mode}_$${corner}.summary ]; then \
	      cat $(FLAT_DIR)/flat_$${mode}_$${corner}.summary >> $(FLAT_DIR)/summary.txt; \
	    else \
	      echo "FLAT FAIL $$mode $$corner: no summary, see flat_$${mode}_$${corner}.log" >> $(FLAT_DIR)/summary.txt; status=1; \
	    fi; \
	    echo >> $(FLAT_DIR)/summary.txt; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then verdict=FAIL; elif [ "$(FLAT_ESTIMATE)" = 1 ]; then verdict=ESTIMATE; else verdict=PASS; fi; \
	echo "FLAT $$verdict" | tee -a $(FLAT_DIR)/summary.txt; \
	echo "Summary in $(FLAT_DIR)/summary.txt"; \
	exit $$status

# Utilization, clock insertion delay and skew of each level, at the slow and
# fast corners. CLOCK_ESTIMATE=1 takes placement estimates instead of the SPEF.
CLOCK_SOURCE ?= 6_final
CLOCK_DIR ?= build/clock
CLOCK_ESTIMATE ?= 0

.PHONY: clock-figures
clock-figures:
	@mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/clock_*
	@status=0; \
	for level in tkl_tile tkl_top; do \
	  if [ $$level = tkl_tile ]; then results=$(TILE_RESULTS); else results=$(TOP_RESULTS); fi; \
	  for corner in slow fast; do \
	    CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) CLOCK_OUT=$(CLOCK_DIR) \
	    CLOCK_ODB=$$results/$(CLOCK_SOURCE).odb CLOCK_SPEF=$$results/$(CLOCK_SOURCE).spef CLOCK_TILE_VIEWS=$(TILE_VIEWS) \
	      openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/clock_figures.tcl 2>&1 \
	      | tee $(CLOCK_DIR)/clock_$${level}_$${corner}.log || status=1; \
	    if [ -s $(CLOCK_DIR)/clock_$${level}_$${corner}.txt ]; then \
	      cat $(CLOCK_DIR)/clock_$${level}_$${corner}.txt >> $(CLOCK_DIR)/clock_figures.txt; \
	    else \
	      echo "CLOCK FAIL $$level $$corner: no figures, see clock_$${level}_$${corner}.log" >> $(CLOCK_DIR)/clock_figures.txt; status=1; \
	    fi; \
	    echo >> $(CLOCK_DIR)/clock_figures.txt; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then verdict=FAIL; elif [ "$(CLOCK_ESTIMATE)" = 1 ]; then verdict=ESTIMATE; else verdict=PASS; fi; \
	echo "CLOCK $$verdict" | tee -a $(CLOCK_DIR)/clock_figures.txt; \
	echo "Figures in $(CLOCK_DIR)/clock_figures.txt"; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift and four-state simulations

# Chains of both levels from the flow's latest netlists, or from SCAN_TILE and SCAN_TOP
SCAN_LEVEL ?= both
.PHONY: scan-shift four-state
scan-shift:
	$(PYTHON) scripts/scan_shift.py --threads $(SCRIPT_THREADS) --level $(SCAN_LEVEL) \
	  $(if $(SCAN_TILE),--tile $(SCAN_TILE)) $(if $(SCAN_TOP),--top $(SCAN_TOP))

# Control outputs after reset, on the RTL and the synthesized netlists
four-state:
	$(PYTHON) scripts/four_state.py

# Every bench run on both synthesized netlists with the kit's models, in Icarus
GATE_TILE ?= $(TILE_RESULTS)/1_2_yosys.v
GATE_TOP ?= $(TOP_RESULTS)/1_2_yosys.v
.PHONY: gate-sim
gate-sim:
	$(PYTHON) scripts/gate_sim.py --jobs $(SCRIPT_THREADS) --tile-netlist $(GATE_TILE) --top-netlist $(GATE_TOP)

# ---------------------------------------------------------------------------
# Hand-off views

# GDS, abstract, netlist, one timing view, SPEF and SDC of each level in
# build/views/<level>/, from the routed levels in TILE_RESULTS and TOP_RESULTS
# and the extraction of each level's sign-off run in build/signoff/<level>.
# Each corner is characterized in a session of its own, the tile first, since
# the top's view is written with the tile's view of the same corner.
VIEWS_DIR ?= build/views
VIEWS_SOURCE ?= 6_final
VIEWS_CELL_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
VIEWS_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_CORNER_slow = 1p08V_125C
VIEWS_CORNER_typ = 1p20V_25C
VIEWS_CORNER_fast = 1p32V_m40C
VIEWS_SRAM_CORNER_fast = 1p32V_m55C
views_libs = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_$(1)_$(VIEWS_CORNER_$(1)).lib \
  $(if $(filter tkl_top,$(2)),$(foreach m,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIBS)/$(m)_$(1)_$(or $(VIEWS_SRAM_CORNER_$(1)),$(VIEWS_CORNER_$(1))).lib) \
    $(VIEWS_DIR)/tkl_tile/tkl_tile_$(1).lib)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
views_env = VIEWS_LEVEL=$(1) VIEWS_ODB=$(2)/$(VIEWS_SOURCE).odb VIEWS_DIR=$(VIEWS_DIR)/$(1) FLOW_DIR=flow \
  VIEWS_LIBS_slow="$(call views_libs,slow,$(1))" VIEWS_LIBS_typ="$(call views_libs,typ,$(1))" \
  VIEWS_LIBS_fast="$(call views_libs,fast,$(1))"

# Recipe lines for one level: corners, modes, then the files taken as they are
define views_level
	rm -rf $(VIEWS_DIR)/$(1) && mkdir -p $(VIEWS_DIR)/$(1)
	for corner in slow typ fast; do \
	  if [ $$corner = slow ]; then lef=1; else lef=0; fi; \
	  $(call views_env,$(1),$(2)) VIEWS_CORNER=$$corner VIEWS_SDC=flow/sdc/$(1).flow.sdc VIEWS_SPEF_DIR=build/signoff/$(1)/parasitics VIEWS_LEF=$$lef \
	    $(VIEWS_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$(1)_$$corner.log || exit 1; \
	done
	for mode in func shift; do \
	  $(call views_env,$(1),$(2)) VIEWS_SDC=flow/sdc/$(1).$$mode.sdc VIEWS_OUT=$(VIEWS_DIR)/$(1)/$(1).$$mode.sdc \
	    $(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$(1)_$$mode.log || exit 1; \
	done
	cp $(2)/$(VIEWS_SOURCE).gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(2)/$(VIEWS_SOURCE).v $(VIEWS_DIR)/$(1)/$(1).v

endef

.PHONY: views
views:
	@for file in $(TILE_RESULTS)/$(VIEWS_SOURCE).odb $(TILE_RESULTS)/$(VIEWS_SOURCE).v $(TILE_RESULTS)/$(VIEWS_SOURCE).gds \
	  $(TOP_RESULTS)/$(VIEWS_SOURCE).odb $(TOP_RESULTS)/$(VIEWS_SOURCE).v $(TOP_RESULTS)/$(VIEWS_SOURCE).gds \
	  build/signoff/tkl_tile/parasitics/slow_1p08V_125C.spef build/signoff/tkl_top/parasitics/slow_1p08V_125C.spef; do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing"; exit 1; fi; \
	done
	@mkdir -p $(VIEWS_DIR)/logs
	$(call views_level,tkl_tile,$(TILE_RESULTS))
	$(call views_level,tkl_top,$(TOP_RESULTS))
	@echo "views: written to $(VIEWS_DIR)"

# The macro's abstract and timing view read into an empty die and timed at
# its ports at the slow and fast corners, port by port against the sign-off
# run in READBACK_SIGNOFF
READBACK_SIGNOFF ?= build/signoff/tkl_top/timing
READBACK_DIR ?= $(VIEWS_DIR)/readback
.PHONY: views-readback
views-readback:
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	for corner in slow fast; do \
	  READBACK_CORNER=$$corner READBACK_VIEWS=$(VIEWS_DIR)/tkl_top READBACK_OUT=$(READBACK_DIR) \
	  READBACK_SIGNOFF=$(READBACK_SIGNOFF) \
	  $(if $(READBACK_LEF),READBACK_LEF=$(READBACK_LEF)) $(if $(READBACK_LIB),READBACK_LIB=$(READBACK_LIB)) \
	    $(VIEWS_OPENROAD) scripts/views_readback.tcl 2>&1 | tee $(READBACK_DIR)/readback_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "READBACK FAIL"; else echo "READBACK PASS"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Sign-off

# Every level from a clean checkout to GDS, then the sign-off command on each
# level and the project's own checks. Each check runs even when one before it
# fails, and the target fails at the end if any did.
SIGNOFF_CHECKS = signoff-tile signoff-top antennas views scan-shift four-state gate-sim flat-timing clock-figures power

.PHONY: layout signoff signoff-tile signoff-top
layout:
	$(MAKE) --no-print-directory synth-tile
	$(MAKE) --no-print-directory place-tile
	$(MAKE) --no-print-directory route-tile
	$(MAKE) --no-print-directory final-tile
	$(MAKE) --no-print-directory eco-tile
	$(MAKE) --no-print-directory abstract-tile
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory route-top
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory eco-top-misses

signoff-tile:
	signoff run signoff/tkl_tile.toml -j $(NUM_CORES) --out build/signoff/tkl_tile

signoff-top:
	signoff run signoff/tkl_top.toml -j $(NUM_CORES) --out build/signoff/tkl_top

signoff: layout
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"
