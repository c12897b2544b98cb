# Llobregat-INFL implementation flow
#
# Each stage reruns only when the content of its inputs changes: a stage's
# stamp (build/LEVEL/STAGE.hash) holds a hash of its scripts, constraints and
# upstream results, and is rewritten only when that hash moves. File dates
# play no part, since build/ outlives checkouts.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.NOTPARALLEL:

THREADS ?= 8
# Each level's flow runs at a fixed thread count, since the detailed router
# repeats its result exactly only at the same count: the lane at eight (r20),
# the top at twelve (r21 to r23). THREADS sets the sign-off runs' jobs.
LANE_THREADS := 8
TOP_THREADS := 12
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export THREADS FLOW_HOME PDK_ROOT

LANE := build/infl_lane
TOP := build/infl
HASH := $(PYTHON) scripts/content_hash.py
OPENROAD := openroad -no_init -exit

LANE_RTL ?= $(shell $(PYTHON) scripts/design_files.py designs/infl_lane.json)
TOP_RTL ?= $(shell $(PYTHON) scripts/design_files.py design.json)

LANE_DENSITY ?= 0.62
# The top's own logic has the half of the die below the lanes to itself. At
# 45%, with the corridor under the lanes, its placed netlist routed without
# overflow; a single pass at 35% overflowed a fifth more than at 45% (r12).
TOP_DENSITY ?= 0.45

# From the tree on, every stage repairs and reports at all three corners. The
# lane keeps 10 ps of hold in hand for the top's flat timing.
CORNERS := slow typical fast
LANE_HOLD_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 5
# The top's ECO repairs hold with 10 ps in hand: on r16's layout, flat timing
# read the worst hold 7.4 ps below the top's own timing with the lane's views
# (-30.9 against -23.5 ps at FF, the same path).
TOP_ECO_HOLD_MARGIN ?= 10
# The header's ROM keeps its address register as written (sign-off's register check)
TOP_SYNTH_ARGS := -nordff

# Detailed routing of the top stops after this iteration (the lane runs until clean)
TOP_DROUTE_ITERS ?= 6

# Views streamed to GDS
PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256,$(PLATFORM)/lef/$(sram).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM := $(LAYOUT_PYTHON) scripts/stream_gds.py

# The lane layout that its views and the top's finish are taken from: the ECO
# stage, or the finish stage (LANE_DONE=$(LANE)/final.odb) while the ECO is
# open, as in r15
LANE_DONE ?= $(LANE)/eco.done

LANE_LIBS := $(LANE)/infl_lane_slow.lib $(LANE)/infl_lane_typical.lib $(LANE)/infl_lane_fast.lib
LANE_VIEWS := $(LANE)/infl_lane.lef $(LANE_LIBS)
BLOCK_ENV := BLOCK_LEFS="$(LANE)/infl_lane.lef" BLOCK_LIBS="$(LANE_LIBS)"

# The top is placed, clocked and routed against views of the lane's finished
# layout before its ECO (finish.odb, a copy that the ECO leaves alone), and
# finished and repaired against the views of the lane's final layout. Views
# from the lane's clock tree, used up to r15, carried estimated clock wires and
# implant obstructions that differ from the final LEF's (sign-off's macros
# check, r15).
EARLY := $(LANE)/early
EARLY_LIBS := $(EARLY)/infl_lane_slow.lib $(EARLY)/infl_lane_typical.lib $(EARLY)/infl_lane_fast.lib
EARLY_VIEWS := $(EARLY)/infl_lane.lef $(EARLY_LIBS)
EARLY_ENV := BLOCK_LEFS="$(EARLY)/infl_lane.lef" BLOCK_LIBS="$(EARLY_LIBS)"
NO_BLOCKS := BLOCK_LEFS= BLOCK_LIBS=
COMMON := flow/common.tcl
LATE_STAGE := flow/common.tcl flow/reports.tcl flow/stages.tcl
CI_STEPS := ci-model ci-signoff-lane ci-signoff-top ci-lane-flow ci-early-lane ci-early-top ci-floorplan ci-xcheck ci-formal

.PHONY: all lane top lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-route lane-finish lane-eco lane-abstract \
	top-synth top-floorplan top-pdn top-place top-cts top-route top-finish top-eco views signoff \
	bumps pictures check-floorplan ci $(CI_STEPS) clean FORCE

all: lane top
lane: lane-eco lane-abstract
top: top-eco

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-place: $(LANE)/place.odb
lane-cts: $(LANE)/cts.odb
lane-route: $(LANE)/route.odb
lane-finish: $(LANE)/final.odb
lane-eco: $(LANE)/eco.done
lane-abstract: $(LANE_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-finish: $(TOP)/final.odb
top-eco: $(TOP)/eco.done

# Lane

$(LANE)/synth.hash: FORCE
	@$(HASH) $@ $(LANE_RTL) flow/synth.tcl flow/abc_delay.script scripts/cell_report.py "=$(LANE_RTL)"

$(LANE)/synth.v: $(LANE)/synth.hash
	LEVEL=infl_lane THREADS=$(LANE_THREADS) OUT=$(LANE) BLACKBOXES= RTL_FILES="$(LANE_RTL)" \
		yosys -q -l $(LANE)/synth.log -c flow/synth.tcl > /dev/null || (tail -20 $(LANE)/synth.log; false)
	$(PYTHON) scripts/cell_report.py $@ $(LANE)/synth_cells.json --level infl_lane

$(LANE)/floorplan.hash: $(LANE)/synth.v FORCE
	@$(HASH) $@ $(LANE)/synth.v $(COMMON) flow/floorplan_infl_lane.tcl flow/scan_swap.tcl flow/pins_infl_lane.tcl \
		constraints/infl_lane.func.sdc

$(LANE)/floorplan.odb: $(LANE)/floorplan.hash
	THREADS=$(LANE_THREADS) OUT=$(LANE) $(NO_BLOCKS) $(OPENROAD) flow/floorplan_infl_lane.tcl > $(LANE)/floorplan.log 2>&1 \
		|| (tail -30 $(LANE)/floorplan.log; false)

$(LANE)/pdn.hash: $(LANE)/floorplan.odb FORCE
	@$(HASH) $@ $(LANE)/floorplan.odb $(COMMON) flow/pdn_infl_lane.tcl

$(LANE)/pdn.odb: $(LANE)/pdn.hash
	THREADS=$(LANE_THREADS) OUT=$(LANE) $(NO_BLOCKS) $(OPENROAD) flow/pdn_infl_lane.tcl > $(LANE)/pdn.log 2>&1 \
		|| (tail -30 $(LANE)/pdn.log; false)

$(LANE)/place.hash: $(LANE)/pdn.odb FORCE
	@$(HASH) $@ $(LANE)/pdn.odb $(COMMON) flow/place.tcl flow/geometry.tcl flow/scan_stitch.tcl \
		flow/scan_infl_lane.tcl flow/pins_infl_lane.tcl constraints/infl_lane.func.sdc constraints/infl_lane.flow.sdc scripts/layout_png.py "=$(LANE_DENSITY)"

$(LANE)/place.odb: $(LANE)/place.hash
	LEVEL=infl_lane THREADS=$(LANE_THREADS) OUT=$(LANE) SDC=constraints/infl_lane.flow.sdc DENSITY=$(LANE_DENSITY) $(NO_BLOCKS) \
		$(OPENROAD) flow/place.tcl > $(LANE)/place.log 2>&1 || (tail -30 $(LANE)/place.log; false)
	$(LAYOUT_PYTHON) scripts/layout_png.py $(LANE)/reports/place_geometry.csv $(LANE)/reports/place.png
	@cat $(LANE)/reports/place_summary.txt

$(LANE)/cts.hash: $(LANE)/place.odb FORCE
	@$(HASH) $@ $(LANE)/place.odb $(LATE_STAGE) flow/cts.tcl flow/clock_infl_lane.tcl flow/scan_stitch.tcl flow/scan_infl_lane.tcl \
		constraints/infl_lane.func.sdc constraints/infl_lane.flow.sdc "=$(LANE_HOLD_MARGIN)"

$(LANE)/cts.odb: $(LANE)/cts.hash
	LEVEL=infl_lane THREADS=$(LANE_THREADS) OUT=$(LANE) SDC=constraints/infl_lane.flow.sdc CORNERS="$(CORNERS)" HOLD_MARGIN=$(LANE_HOLD_MARGIN) $(NO_BLOCKS) \
		$(OPENROAD) flow/cts.tcl > $(LANE)/cts.log 2>&1 || (tail -30 $(LANE)/cts.log; false)
	@cat $(LANE)/reports/cts_summary.txt $(LANE)/reports/cts_clock.txt

$(LANE)/groute.hash: $(LANE)/cts.odb FORCE
	@$(HASH) $@ $(LANE)/cts.odb $(LATE_STAGE) flow/groute.tcl "=$(LANE_HOLD_MARGIN)"

$(LANE)/groute.odb: $(LANE)/groute.hash
	LEVEL=infl_lane THREADS=$(LANE_THREADS) OUT=$(LANE) SDC=constraints/infl_lane.flow.sdc CORNERS="$(CORNERS)" HOLD_MARGIN=$(LANE_HOLD_MARGIN) $(NO_BLOCKS) \
		$(OPENROAD) flow/groute.tcl > $(LANE)/groute.log 2>&1 || (tail -30 $(LANE)/groute.log; false)
	sed -n '/Final congestion report/,/^Total/p' $(LANE)/groute.log > $(LANE)/reports/groute_layers.txt
	@cat $(LANE)/reports/groute_layers.txt $(LANE)/reports/groute_summary.txt

$(LANE)/route.hash: $(LANE)/groute.odb FORCE
	@$(HASH) $@ $(LANE)/groute.odb $(LATE_STAGE) flow/droute.tcl

$(LANE)/route.odb: $(LANE)/route.hash
	LEVEL=infl_lane THREADS=$(LANE_THREADS) OUT=$(LANE) SDC=constraints/infl_lane.flow.sdc CORNERS="$(CORNERS)" $(NO_BLOCKS) \
		$(OPENROAD) flow/droute.tcl > $(LANE)/droute.log 2>&1 || (tail -30 $(LANE)/droute.log; false)
	@cat $(LANE)/reports/droute_summary.txt

$(LANE)/finish.hash: $(LANE)/route.odb FORCE
	@$(HASH) $@ $(LANE)/route.odb $(LATE_STAGE) flow/finish.tcl scripts/stream_gds.py

$(LANE)/final.odb: $(LANE)/finish.hash
	LEVEL=infl_lane THREADS=$(LANE_THREADS) OUT=$(LANE) SDC=constraints/infl_lane.flow.sdc CORNERS="$(CORNERS)" $(NO_BLOCKS) \
		$(OPENROAD) flow/finish.tcl > $(LANE)/finish.log 2>&1 || (tail -30 $(LANE)/finish.log; false)
	$(STREAM) $(LANE)/final.def $(LANE)/final.gds --top infl_lane --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
		--cells $(CELL_GDS) > $(LANE)/stream.log 2>&1 || (tail -30 $(LANE)/stream.log; false)
	cp $(LANE)/final.odb $(LANE)/finish.odb; cp $(LANE)/final.spef $(LANE)/finish.spef
	@cat $(LANE)/reports/final_summary.txt

ECO_SCRIPTS := flow/eco.tcl flow/eco_open.tcl flow/eco_close.tcl

# The ECO starts from the finish stage's copies (finish.odb, finish.spef) and
# writes the final layout; its stamp follows the finish's inputs, so it reruns
# when they or its own script change.
$(LANE)/eco.hash: $(LANE)/final.odb FORCE
	@$(HASH) $@ $(LANE)/finish.hash $(LATE_STAGE) $(ECO_SCRIPTS) flow/eco_access_infl_lane.txt scripts/eco_run.sh scripts/stream_gds.py "=$(LANE_HOLD_MARGIN)"

$(LANE)/eco.done: $(LANE)/eco.hash
	LEVEL=infl_lane THREADS=$(LANE_THREADS) OUT=$(LANE) SDC=constraints/infl_lane.flow.sdc CORNERS="$(CORNERS)" HOLD_MARGIN=$(LANE_HOLD_MARGIN) $(NO_BLOCKS) \
		scripts/eco_run.sh $(LANE)
	$(STREAM) $(LANE)/final.def $(LANE)/final.gds --top infl_lane --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
		--cells $(CELL_GDS) > $(LANE)/stream.log 2>&1 || (tail -30 $(LANE)/stream.log; false)
	@cat $(LANE)/reports/eco_summary.txt
	cp $(LANE)/eco.hash $@

$(LANE)/abstract.hash: $(LANE_DONE) FORCE
	@$(HASH) $@ $(LANE)/final.odb $(COMMON) flow/abstract.tcl scripts/lef_pin_windows.py constraints/infl_lane.func.sdc

$(LANE_VIEWS) &: $(LANE)/abstract.hash
	for corner in slow typical fast; do \
		THREADS=$(LANE_THREADS) OUT=$(LANE) CORNERS=$$corner $(NO_BLOCKS) $(OPENROAD) flow/abstract.tcl > $(LANE)/abstract_$$corner.log 2>&1 \
			|| { tail -30 $(LANE)/abstract_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/lef_pin_windows.py $(LANE)/infl_lane.lef

$(EARLY)/abstract.hash: $(LANE)/final.odb FORCE
	@mkdir -p $(EARLY)
	@$(HASH) $@ $(LANE)/finish.odb $(COMMON) flow/abstract.tcl scripts/lef_pin_windows.py constraints/infl_lane.func.sdc

$(EARLY_VIEWS) &: $(EARLY)/abstract.hash
	for corner in slow typical fast; do \
		THREADS=$(LANE_THREADS) OUT=$(EARLY) DATABASE=$(LANE)/finish.odb CORNERS=$$corner $(NO_BLOCKS) $(OPENROAD) flow/abstract.tcl \
			> $(EARLY)/abstract_$$corner.log 2>&1 || { tail -30 $(EARLY)/abstract_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/lef_pin_windows.py $(EARLY)/infl_lane.lef

# Top

$(TOP)/synth.hash: FORCE
	@$(HASH) $@ $(TOP_RTL) flow/synth.tcl flow/abc_delay.script scripts/cell_report.py "=$(TOP_RTL)" "=$(TOP_SYNTH_ARGS)"

$(TOP)/synth.v: $(TOP)/synth.hash
	LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) BLACKBOXES=infl_lane RTL_FILES="$(TOP_RTL)" SYNTH_ARGS="$(TOP_SYNTH_ARGS)" \
		yosys -q -l $(TOP)/synth.log -c flow/synth.tcl > /dev/null || (tail -20 $(TOP)/synth.log; false)
	$(PYTHON) scripts/cell_report.py $@ $(TOP)/synth_cells.json --level infl

$(TOP)/floorplan.hash: $(TOP)/synth.v $(EARLY_VIEWS) FORCE
	@$(HASH) $@ $(TOP)/synth.v $(EARLY_VIEWS) $(COMMON) flow/floorplan_infl.tcl flow/scan_swap.tcl flow/pins_infl.tcl \
		constraints/infl.func.sdc

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	THREADS=$(TOP_THREADS) OUT=$(TOP) $(EARLY_ENV) $(OPENROAD) flow/floorplan_infl.tcl > $(TOP)/floorplan.log 2>&1 \
		|| (tail -30 $(TOP)/floorplan.log; false)

$(TOP)/pdn.hash: $(TOP)/floorplan.odb FORCE
	@$(HASH) $@ $(TOP)/floorplan.odb $(COMMON) flow/pdn_infl.tcl

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	THREADS=$(TOP_THREADS) OUT=$(TOP) $(EARLY_ENV) $(OPENROAD) flow/pdn_infl.tcl > $(TOP)/pdn.log 2>&1 \
		|| (tail -30 $(TOP)/pdn.log; false)

$(TOP)/place.hash: $(TOP)/pdn.odb FORCE
	@$(HASH) $@ $(TOP)/pdn.odb $(COMMON) flow/place.tcl flow/anchor_infl.tcl flow/geometry.tcl flow/scan_stitch.tcl \
		flow/scan_infl.tcl flow/pins_infl.tcl constraints/infl.func.sdc constraints/infl.flow.sdc scripts/layout_png.py "=$(TOP_DENSITY)"

$(TOP)/place.odb: $(TOP)/place.hash
	LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) SDC=constraints/infl.flow.sdc DENSITY=$(TOP_DENSITY) $(EARLY_ENV) \
		$(OPENROAD) flow/place.tcl > $(TOP)/place.log 2>&1 || (tail -30 $(TOP)/place.log; false)
	$(LAYOUT_PYTHON) scripts/layout_png.py $(TOP)/reports/place_geometry.csv $(TOP)/reports/place.png
	@cat $(TOP)/reports/place_summary.txt

$(TOP)/cts.hash: $(TOP)/place.odb FORCE
	@$(HASH) $@ $(TOP)/place.odb $(EARLY_VIEWS) $(LATE_STAGE) flow/cts.tcl flow/clock_infl.tcl flow/scan_stitch.tcl flow/scan_infl.tcl \
		constraints/infl.func.sdc constraints/infl.flow.sdc "=$(TOP_HOLD_MARGIN)"

$(TOP)/cts.odb: $(TOP)/cts.hash
	LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) SDC=constraints/infl.flow.sdc CORNERS="$(CORNERS)" HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(EARLY_ENV) \
		$(OPENROAD) flow/cts.tcl > $(TOP)/cts.log 2>&1 || (tail -30 $(TOP)/cts.log; false)
	@cat $(TOP)/reports/cts_summary.txt $(TOP)/reports/cts_clock.txt

$(TOP)/groute.hash: $(TOP)/cts.odb FORCE
	@$(HASH) $@ $(TOP)/cts.odb $(LATE_STAGE) flow/groute.tcl flow/vt_swap.tcl "=$(TOP_HOLD_MARGIN)"

$(TOP)/groute.odb: $(TOP)/groute.hash
	LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) SDC=constraints/infl.flow.sdc CORNERS="$(CORNERS)" HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(EARLY_ENV) \
		$(OPENROAD) flow/groute.tcl > $(TOP)/groute.log 2>&1 || (tail -30 $(TOP)/groute.log; false)
	sed -n '/Final congestion report/,/^Total/p' $(TOP)/groute.log > $(TOP)/reports/groute_layers.txt
	@cat $(TOP)/reports/groute_layers.txt $(TOP)/reports/groute_summary.txt

$(TOP)/route.hash: $(TOP)/groute.odb FORCE
	@$(HASH) $@ $(TOP)/groute.odb $(LATE_STAGE) flow/droute.tcl "=$(TOP_DROUTE_ITERS)"

$(TOP)/route.odb: $(TOP)/route.hash
	LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) SDC=constraints/infl.flow.sdc CORNERS="$(CORNERS)" DROUTE_END_ITER=$(TOP_DROUTE_ITERS) $(EARLY_ENV) \
		$(OPENROAD) flow/droute.tcl > $(TOP)/droute.log 2>&1 || (tail -30 $(TOP)/droute.log; false)
	@cat $(TOP)/reports/droute_summary.txt

$(TOP)/finish.hash: $(TOP)/route.odb $(LANE_DONE) $(LANE_VIEWS) FORCE
	@$(HASH) $@ $(TOP)/route.odb $(LANE)/final.gds $(LANE_VIEWS) $(LATE_STAGE) flow/finish.tcl scripts/stream_gds.py

$(TOP)/final.odb: $(TOP)/finish.hash
	LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) SDC=constraints/infl.flow.sdc CORNERS="$(CORNERS)" $(BLOCK_ENV) \
		$(OPENROAD) flow/finish.tcl > $(TOP)/finish.log 2>&1 || (tail -30 $(TOP)/finish.log; false)
	$(STREAM) $(TOP)/final.def $(TOP)/final.gds --top infl --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE)/infl_lane.lef \
		--cells $(CELL_GDS) --block $(LANE)/final.gds > $(TOP)/stream.log 2>&1 || (tail -30 $(TOP)/stream.log; false)
	cp $(TOP)/final.odb $(TOP)/finish.odb; cp $(TOP)/final.spef $(TOP)/finish.spef
	@cat $(TOP)/reports/final_summary.txt

# The top's ECO runs in rounds: the first mends the tree and the ports on
# the finished layout; a tree round takes two links of the register tree off
# bank SRAM 2, on the first round's layout (eco1.odb, a copy of its final
# layout; flow/eco_tree_infl.tcl); the second repairs setup, far clock sinks
# and the SRAMs' clock arrival on the tree round's extracted wires. Pins
# still over their slew limit then get an SLVT driver, which changes no wire
# (flow/eco_vt_infl.tcl). A further round mends the hold misses that are
# left (flow/eco_hold_infl.tcl). The database is then built again from the
# DEF with the lane's final view, the floorplan's core area and the supply
# shapes off the blocks' obstructions (flow/relink_infl.tcl), and threshold
# swaps repair setup without a reroute (flow/eco_skew_vt_infl.tcl). The hold
# round comes before the rebuild, whose database has no route guides: there,
# on r25's layout, its reroute of 31 nets among neighbours that it could not
# reroute stalled at 223 violations (r27). Clock cells
# then take a faster threshold where a top sink comes after the lanes' latest,
# and RVT where it comes more than the skew limit before it, again without a
# reroute (flow/eco_clock_vt_infl.tcl, with the floor and ceiling that
# scripts/clock_floor.py takes from the flow's flat timing). The final DEF is
# checked against the lanes' metal.
#
# flow/eco_edge_infl.tcl, the round that buffered ports meeting more than a
# buffer and rerouted top wires on a lane's own metal after the second round,
# found neither on r25's layout (0 port buffers, 0 of 1,733 nets to lane pins
# on a lane's metal) and is out of the chain; make top at c3dafa1 runs it.
# flow/eco_skew_infl.tcl, the round that took the output queue's clock one
# stage earlier for sign-off's port skew (r23), is out of the chain too: on
# r25's layout after the second round the 430 port registers read 21.4 ps
# before to 38.4 ps after the mean at slow (flow timing, midpoint of early
# and late arrival; limit 62.5 ps), the queue the latest, so the move would
# put the queue early instead; make top at c3dafa1 runs it.
#
# Each round has its own stamp (build/infl/eco_ROUND.hash, .done) and keeps
# its layout (build/infl/eco_ROUND/), so that a chain cut short, as by the end
# of a session, goes on from the last finished round; a round reruns when its
# own scripts or any earlier round's result change.
TOP_ECO_COMMON := $(LATE_STAGE) $(ECO_SCRIPTS) flow/eco_access_infl.txt scripts/eco_run.sh scripts/eco_snapshot.sh \
	"=$(TOP_ECO_HOLD_MARGIN)"
TOP_ECO_ENV = LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) SDC=constraints/infl.flow.sdc CORNERS="$(CORNERS)" $(BLOCK_ENV)
SNAPSHOT := bash scripts/eco_snapshot.sh $(TOP)
# From the hold round on, the rounds also time hold from the test pins into
# reg_clk's cells (constraints/infl.eco.sdc), as sign-off's shift mode does
TOP_ECO_LATE_ENV = LEVEL=infl THREADS=$(TOP_THREADS) OUT=$(TOP) SDC=constraints/infl.eco.sdc CORNERS="$(CORNERS)" $(BLOCK_ENV)

$(TOP)/eco_r1.hash: $(TOP)/final.odb FORCE
	@$(HASH) $@ $(TOP)/finish.hash $(TOP_ECO_COMMON) flow/eco_clock_infl.tcl

$(TOP)/eco_r1.done: $(TOP)/eco_r1.hash
	$(TOP_ECO_ENV) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) scripts/eco_run.sh $(TOP)
	cp $(TOP)/final.odb $(TOP)/eco1.odb; cp $(TOP)/final.spef $(TOP)/eco1.spef
	$(SNAPSHOT) save r1
	cp $< $@

$(TOP)/eco_tree.hash: $(TOP)/eco_r1.done FORCE
	@$(HASH) $@ $< $(TOP_ECO_COMMON) flow/eco_tree_infl.tcl

$(TOP)/eco_tree.done: $(TOP)/eco_tree.hash
	$(TOP_ECO_ENV) scripts/eco_run.sh $(TOP) flow/eco_tree_infl.tcl
	$(SNAPSHOT) save tree
	cp $< $@

$(TOP)/eco_r2.hash: $(TOP)/eco_tree.done FORCE
	@$(HASH) $@ $< $(TOP_ECO_COMMON) flow/eco2_infl.tcl

$(TOP)/eco_r2.done: $(TOP)/eco_r2.hash
	$(TOP_ECO_ENV) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) scripts/eco_run.sh $(TOP) flow/eco2_infl.tcl
	$(SNAPSHOT) save r2
	cp $< $@

$(TOP)/eco_vt.hash: $(TOP)/eco_r2.done FORCE
	@$(HASH) $@ $< $(TOP_ECO_COMMON) flow/eco_vt_infl.tcl

$(TOP)/eco_vt.done: $(TOP)/eco_vt.hash
	$(SNAPSHOT) restore r2
	$(TOP_ECO_ENV) $(OPENROAD) flow/eco_vt_infl.tcl > $(TOP)/eco_vt_infl.log 2>&1 || (tail -30 $(TOP)/eco_vt_infl.log; false)
	$(SNAPSHOT) save vt
	cp $< $@

$(TOP)/eco_relink.hash: $(TOP)/eco_hold.done FORCE
	@$(HASH) $@ $< $(TOP_ECO_COMMON) flow/relink_infl.tcl $(TOP)/floorplan.odb

$(TOP)/eco_relink.done: $(TOP)/eco_relink.hash
	$(SNAPSHOT) restore hold
	$(TOP_ECO_LATE_ENV) $(OPENROAD) flow/relink_infl.tcl > $(TOP)/relink.log 2>&1 || (tail -30 $(TOP)/relink.log; false)
	$(SNAPSHOT) save relink
	cp $< $@

$(TOP)/eco_hold.hash: $(TOP)/eco_vt.done FORCE
	@$(HASH) $@ $< $(TOP_ECO_COMMON) flow/eco_hold_infl.tcl constraints/infl.eco.sdc constraints/infl.flow.sdc constraints/infl.func.sdc

$(TOP)/eco_hold.done: $(TOP)/eco_hold.hash
	$(SNAPSHOT) restore vt
	$(TOP_ECO_LATE_ENV) scripts/eco_run.sh $(TOP) flow/eco_hold_infl.tcl
	$(SNAPSHOT) save hold
	cp $< $@

$(TOP)/eco_skewvt.hash: $(TOP)/eco_relink.done FORCE
	@$(HASH) $@ $< $(TOP_ECO_COMMON) flow/eco_skew_vt_infl.tcl flow/vt_swap.tcl

$(TOP)/eco_skewvt.done: $(TOP)/eco_skewvt.hash
	$(SNAPSHOT) restore relink
	$(TOP_ECO_LATE_ENV) $(OPENROAD) flow/eco_skew_vt_infl.tcl > $(TOP)/eco_skew_vt_infl.log 2>&1 || (tail -30 $(TOP)/eco_skew_vt_infl.log; false)
	$(SNAPSHOT) save skewvt
	cp $< $@

$(TOP)/eco_clockvt.hash: $(TOP)/eco_skewvt.done FORCE
	@$(HASH) $@ $< $(TOP_ECO_COMMON) flow/eco_clock_vt_infl.tcl scripts/clock_floor.py scripts/clock_tree.tcl \
		scripts/flat_design.tcl $(LANE)/final.v $(LANE)/final.spef

$(TOP)/eco_clockvt.done: $(TOP)/eco_clockvt.hash
	$(SNAPSHOT) restore skewvt
	$(PYTHON) scripts/clock_floor.py $(TOP)/final.v $(TOP)/final.spef $(LANE)/final.v $(LANE)/final.spef \
		$(TOP)/clock_floor $(TOP)/clock_floor.txt
	$(TOP_ECO_LATE_ENV) CLOCK_FLOOR=$(TOP)/clock_floor.txt $(OPENROAD) flow/eco_clock_vt_infl.tcl > $(TOP)/eco_clock_vt_infl.log 2>&1 \
		|| (tail -30 $(TOP)/eco_clock_vt_infl.log; false)
	$(SNAPSHOT) save clockvt
	cp $< $@

$(TOP)/eco.hash: $(TOP)/eco_clockvt.done FORCE
	@$(HASH) $@ $< scripts/stream_gds.py scripts/lane_edge_metal.py $(LANE)/final.gds $(LANE)/infl_lane.lef

$(TOP)/eco.done: $(TOP)/eco.hash
	$(SNAPSHOT) restore clockvt
	$(STREAM) $(TOP)/final.def $(TOP)/final.gds --top infl --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE)/infl_lane.lef \
		--cells $(CELL_GDS) --block $(LANE)/final.gds > $(TOP)/stream.log 2>&1 || (tail -30 $(TOP)/stream.log; false)
	$(LAYOUT_PYTHON) scripts/lane_edge_metal.py $(LANE)/final.gds $(LANE)/infl_lane.lef $(TOP)/final.def $(TOP)/lane_edge_final.tcl --expect-none
	@cat $(TOP)/reports/eco2_summary.txt $(TOP)/reports/relink_summary.txt \
		$(TOP)/reports/eco_skew_vt_summary.txt $(TOP)/reports/eco_clock_vt_summary.txt
	cp $< $@

# Views of both levels, from their finished layouts
VIEWS := build/views

views: $(LANE)/eco.done $(LANE_VIEWS) $(TOP)/eco.done
	mkdir -p $(VIEWS)
	for level in infl_lane infl; do \
		for kind in gds def v sdc spef; do cp build/$$level/final.$$kind $(VIEWS)/$$level.$$kind; done; \
	done
	cp $(LANE_VIEWS) $(VIEWS)/
	for corner in slow typical fast; do \
		THREADS=$(TOP_THREADS) OUT=$(TOP) DESIGN=infl CORNERS=$$corner $(BLOCK_ENV) $(OPENROAD) flow/abstract.tcl > $(TOP)/abstract_$$corner.log 2>&1 \
			|| { tail -30 $(TOP)/abstract_$$corner.log; exit 1; }; \
		cp $(TOP)/infl_$$corner.lib $(VIEWS)/; \
	done
	cp $(TOP)/infl.lef $(VIEWS)/

# Sign-off: every level to GDS, ECO included, then the lane's run and the top's

# Both runs and the own checks go ahead whatever the lane's verdict, and the
# target fails if any of them does.
signoff: lane top views
	status=0; \
	signoff run signoff/infl_lane.toml -j $(THREADS) || status=1; \
	signoff run signoff/infl.toml -j $(THREADS) || status=1; \
	$(MAKE) check-floorplan check-final || status=1; \
	exit $$status

# Bump map: rewrites signoff/infl_bumps.toml from the top's M9 straps
bumps: $(TOP)/pdn.odb
	$(PYTHON) scripts/bump_map.py $(TOP)/reports/m9_straps.csv signoff/infl_bumps.toml

# Layout pictures kept under runs/
pictures: $(LANE)/place.odb
	cp $(LANE)/reports/place.png runs/infl_lane_place.png
	if [ -f $(TOP)/reports/place.png ]; then cp $(TOP)/reports/place.png runs/infl_place.png; fi
	for level in infl_lane infl; do \
		if [ -f build/$$level/final.gds ]; then \
			$(LAYOUT_PYTHON) scripts/gds_png.py build/$$level/final.gds runs/$${level}_route.png; \
		fi; \
	done

# Checks

check-floorplan: $(LANE)/place.odb
	$(PYTHON) scripts/check_floorplan.py

# CI: each step runs on its own, and the tally closes the output

ci:
	@scripts/run_steps.sh $(CI_STEPS)

ci-signoff-lane:
	signoff run signoff/infl_lane.toml --only lock,design,bench,coverage --out build/signoff/infl_lane.only -j $(THREADS)

ci-signoff-top:
	signoff run signoff/infl.toml --only lock,design,bench,mutants,coverage --out build/signoff/infl.only -j $(THREADS)

ci-lane-flow: lane-place

ci-early-lane: $(LANE)/place.odb
	signoff run signoff/infl_lane.toml --early $(LANE)/place.odb -j $(THREADS)

ci-early-top: $(TOP)/synth.v
	signoff run signoff/infl.toml --early $(TOP)/synth.v -j $(THREADS)

ci-floorplan: check-floorplan

ci-model:
	$(PYTHON) -m unittest discover -s model/tests

# The two mutants that survive sign-off's draw at the top, shown equivalent
# on the sync window (two of the four miters must fail)
ci-formal:
	tests/formal/prove.sh build/formal

# Icarus can't take the stitcher's variable indices into packed arrays, so the
# four-state check runs on the synthesized netlists of both levels.
ci-xcheck: $(LANE)/synth.v $(TOP)/synth.v
	bash scripts/cell_models.sh build/xcheck/cells/asap7_cells.v
	bash scripts/xcheck.sh build/xcheck/cells/asap7_cells.v $(LANE)/synth.v $(TOP)/synth.v

clean:
	rm -rf $(LANE) $(TOP)

# Own checks on the final layouts, beside sign-off
# They read full sign-off runs' folders: build/signoff/infl and build/signoff/infl_lane.

SIGNOFF_OUT ?= build/signoff
CHECKS ?= build/checks
CHECK_JOBS ?= 4
FINAL_CHECKS := check-flat-timing check-clock-tree check-clock-slew check-outline check-slvt \
	check-ir-budget check-scan-flush check-xcheck-final

.PHONY: check-final $(FINAL_CHECKS) ratio-sweep

check-final:
	@scripts/run_steps.sh $(FINAL_CHECKS)

# Setup and hold of the whole hierarchy, flat, in func and shift at SS and FF
check-flat-timing:
	SIGNOFF_DIR=$(SIGNOFF_OUT) WORK=$(CHECKS) $(PYTHON) scripts/flat_checks.py flat_timing --jobs $(CHECK_JOBS)

# clk insertion (600 ps) and skew (100 ps) over every register and macro clock pin, at SS, TT and FF
check-clock-tree:
	SIGNOFF_DIR=$(SIGNOFF_OUT) WORK=$(CHECKS) $(PYTHON) scripts/flat_checks.py clock_tree --jobs $(CHECK_JOBS)

# Clock-network slew against any set_max_transition -clock_path in the SDCs
check-clock-slew:
	SIGNOFF_DIR=$(SIGNOFF_OUT) WORK=$(CHECKS) $(PYTHON) scripts/flat_checks.py clock_slew --jobs $(CHECK_JOBS)

# Lane utilization and outline, channels between the lanes
check-outline:
	$(PYTHON) scripts/check_outline.py --signoff $(SIGNOFF_OUT) --work $(CHECKS)

# SLVT share at each level and over the hierarchy
check-slvt:
	$(PYTHON) scripts/slvt_share.py --signoff $(SIGNOFF_OUT)

# Top and lane drops added per rail, at 1.25 times peak power
check-ir-budget:
	$(PYTHON) scripts/ir_budget.py --signoff $(SIGNOFF_OUT)

# Scan shift through all 21 chains of the final netlists
check-scan-flush:
	SIGNOFF_DIR=$(SIGNOFF_OUT) WORK=$(CHECKS) bash scripts/scan_flush.sh

# The four-state reset check of scripts/xcheck.sh on the final netlists
check-xcheck-final:
	bash scripts/cell_models.sh $(CHECKS)/cells/asap7_cells.v
	bash scripts/xcheck.sh $(CHECKS)/cells/asap7_cells.v $(SIGNOFF_OUT)/infl_lane/layout/final.v $(SIGNOFF_OUT)/infl/layout/final.v

# Sustained throughput on text from 2.4:1 to 6:1, suites and bench in RATIO_OUT
RATIO_OUT ?= build/ratio
ratio-sweep:
	bash scripts/ratio_sweep.sh $(RATIO_OUT) $(RATIO_SKEWS)
