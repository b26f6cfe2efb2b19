# Ophelia-RFIT physical flow, included by the top Makefile
#
# Each stage reruns only when the content of its inputs changes: a stage's
# hash file is rewritten only when the hash of its inputs differs, and the
# stage depends on that file.

FLOW_BUILD := build/ophelia
FLOW_REPORTS := build/flow/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_HASHES := $(FLOW_BUILD)/hashes
FLOW_LIBRARY := flow/ophelia/setup.tcl $(wildcard flow/lib/*.tcl)
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
# Thread counts
# A stage repeats exactly only at the thread count that it ran at, so each
# stage's count is pinned here.
PLACE_THREADS := 4
GRT_THREADS := 8
ROUTE_THREADS := 12
REPAIR_THREADS := 14
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_FLOW_LIBS := build/flow/$(SRAM)_slow.lib build/flow/$(SRAM)_fast.lib
SRAM_FLOW_LEF := build/flow/$(SRAM).lef
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth floorplan place cts grt route route-repair route-eco finish picture route-early flow-report check-floorplan flow-hash-force

flow-hash-force:

# Stage hash: $(1) name, $(2) input files, $(3) extra text
define stage_hash
$(FLOW_HASHES)/$(1): $(2) flow-hash-force
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,synth,design.json $(RTL_FILES) flow/synth.tcl flow/ophelia/setup.tcl,LANES=$(LANES)))
$(eval $(call stage_hash,floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/ophelia/floorplan.tcl flow/ophelia/grid.tcl constraints/func.sdc $(FLOW_LIBRARY) $(SRAM_FLOW_LIBS) $(SRAM_FLOW_LEF),))
$(eval $(call stage_hash,place,$(FLOW_BUILD)/2_floorplan.odb flow/place.tcl constraints/func.sdc $(FLOW_LIBRARY),))
$(eval $(call stage_hash,cts,$(FLOW_BUILD)/3_place.odb flow/cts.tcl flow/ophelia/lift.tcl flow/ophelia/shift_hold.tcl constraints/func.sdc $(FLOW_LIBRARY),))
$(eval $(call stage_hash,grt,$(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/ophelia/routing.tcl constraints/func.sdc $(FLOW_LIBRARY),))
$(eval $(call stage_hash,route,$(FLOW_BUILD)/5_1_grt.odb flow/route.tcl flow/ophelia/tracks.tcl flow/ophelia/pin_clearance.tcl $(FLOW_LIBRARY),))
$(eval $(call stage_hash,route-repair,$(FLOW_BUILD)/5_route.odb flow/extract.tcl flow/route_repair.tcl flow/route_lib.tcl flow/ophelia/port_buffers.tcl flow/ophelia/shift_hold.tcl flow/ophelia/routing.tcl constraints/func.sdc $(FLOW_LIBRARY),))
$(eval $(call stage_hash,route-eco,$(FLOW_BUILD)/5_3_repair.odb flow/extract.tcl flow/route_eco.tcl flow/route_lib.tcl flow/ophelia/pin_clearance.tcl flow/ophelia/port_buffers.tcl flow/ophelia/shift_hold.tcl flow/ophelia/routing.tcl constraints/func.sdc $(FLOW_LIBRARY),))
$(eval $(call stage_hash,finish,$(FLOW_BUILD)/5_3_repair.odb flow/finish.tcl constraints/func.sdc $(FLOW_LIBRARY),))
$(eval $(call stage_hash,route-early,$(FLOW_BUILD)/3_place.odb flow/route_early.tcl flow/ophelia/routing.tcl $(FLOW_LIBRARY),))
$(eval $(call stage_hash,report,$(FLOW_BUILD)/3_place.odb flow/report.tcl constraints/func.sdc $(FLOW_LIBRARY),))

# SRAM timing view for the flow
# The kit's 0.04 ns limit on the address and mask pins stops repair_design
# at the slow corner. The SDC sets the limit that the flow and sign-off use.
build/flow/$(SRAM)_%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/^library *(\([^)]*\))/library (\1_$*)/' $< > $@

# SRAM abstract for the flow
# The kit's LEF gives the macro's inputs no gate area, so antenna checks and
# repair would pass nets into it that break the rule in the GDS. Each input
# pin gets the gate area of a small cell's input. Its met4 obstruction also
# reaches to 0.62 um of the pin edges, where the GDS has nothing but the
# pins' own wires, and the router kept wide-metal spacing from it (see
# flow/sram_abstract.py). The copy is held to the GDS before use.
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(SRAM_FLOW_LEF): $(SRAM_KIT_LEF) $(SRAM_GDS) flow/sram_abstract.py flow/check_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) flow/sram_abstract.py $< $@.tmp
	$(KLAYOUT_PYTHON) flow/check_abstract.py $@.tmp $(SRAM_GDS) $(SRAM)
	mv $@.tmp $@

# Synthesis
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_HASHES)/synth
	@mkdir -p $(FLOW_LOGS)
	RTL_FILES="$(RTL_FILES)" LANES="$(LANES)" SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(FLOW_BUILD)/synth \
	    $(YOSYS) -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl
	mv $@.tmp $@
	cp $@ $(FLOW_BUILD)/synth.v

# Floorplan, grid and scan flops
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_HASHES)/floorplan
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/1_synth.v STAGE_OUTPUT=$@ \
	    FLOW_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/2_floorplan.log flow/floorplan.tcl

# Placement, scan chains and repair
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_place.odb: $(FLOW_HASHES)/place
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/2_floorplan.odb STAGE_OUTPUT=$@ \
	    FLOW_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/3_place.log flow/place.tcl

# Clock trees and repair on them
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_HASHES)/cts
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/3_place.odb STAGE_OUTPUT=$@ \
	    FLOW_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/4_cts.log flow/cts.tcl

# Global routing
grt: $(FLOW_BUILD)/5_1_grt.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_HASHES)/grt
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/4_cts.odb STAGE_OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) \
	    FLOW_THREADS=$(GRT_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/5_1_grt.log flow/global_route.tcl

# Detailed routing, antennas and fill
route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_route.odb: $(FLOW_HASHES)/route
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/5_1_grt.odb STAGE_OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) \
	    FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/5_route.log flow/route.tcl

# Repair on extracted parasitics, incremental routing and fill
route-repair: $(FLOW_BUILD)/5_3_repair.odb

$(FLOW_BUILD)/5_3_repair.odb: $(FLOW_HASHES)/route-repair
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/5_route.odb SPEF_DIR=$(FLOW_BUILD)/repair \
	    FLOW_THREADS=$(REPAIR_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/5_2_extract.log flow/extract.tcl
	STAGE_INPUT=$(FLOW_BUILD)/5_route.odb STAGE_OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) SPEF_DIR=$(FLOW_BUILD)/repair \
	    FLOW_THREADS=$(REPAIR_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/5_3_repair.log flow/route_repair.tcl

# ECO stage on the repaired route: extracted parasitics again, detoured
# nets, electrical, setup and hold repair, incremental routing.
# Not yet in the chain: the finish stage reads the repair stage's output.
# On the lifted route the stage's rerouted nets took detours in the
# incremental global route and setup fell from -1.35 to -5.32 ns by the
# finish stage's extraction (run record *ECO stage on the routed
# database*).
route-eco: $(FLOW_BUILD)/5_4_eco.odb

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_HASHES)/route-eco
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/5_3_repair.odb SPEF_DIR=$(FLOW_BUILD)/eco \
	    FLOW_THREADS=$(REPAIR_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/5_4_extract.log flow/extract.tcl
	STAGE_INPUT=$(FLOW_BUILD)/5_3_repair.odb STAGE_OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) SPEF_DIR=$(FLOW_BUILD)/eco \
	    FLOW_THREADS=$(REPAIR_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/5_4_eco.log flow/route_eco.tcl

# Final database, DEF, netlist and parasitics
finish: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final.odb: $(FLOW_HASHES)/finish
	@mkdir -p $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_BUILD)/5_3_repair.odb STAGE_OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) \
	    FLOW_THREADS=$(GRT_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/6_finish.log flow/finish.tcl

# Picture of the final layout
picture: $(FLOW_REPORTS)/final_layout.png

$(FLOW_REPORTS)/final_layout.png: $(FLOW_BUILD)/6_final.odb flow/picture.tcl
	@mkdir -p $(FLOW_REPORTS)
	STAGE_INPUT=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# Early global routing for congestion
route-early: $(FLOW_REPORTS)/overflow.rpt

$(FLOW_REPORTS)/overflow.rpt: $(FLOW_HASHES)/route-early
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	STAGE_INPUT=$(FLOW_BUILD)/3_place.odb REPORT_DIR=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
	    FLOW_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/4_route_early.log flow/route_early.tcl
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/4_route_early.log > $@

# Timing by unit and the layout picture
flow-report: $(FLOW_REPORTS)/timing_units.rpt

$(FLOW_REPORTS)/timing_units.rpt: $(FLOW_HASHES)/report
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	STAGE_INPUT=$(FLOW_BUILD)/3_place.odb REPORT_DIR=$(FLOW_REPORTS) QT_QPA_PLATFORM=offscreen \
	    FLOW_THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/5_report.log flow/report.tcl

# Floorplan and scan targets on the placed design
CHECK_DB ?= $(FLOW_BUILD)/3_place.odb
CHECK_ROUTED ?= $(if $(filter %6_final.odb,$(CHECK_DB)),1,0)

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_ROUTED=$(CHECK_ROUTED) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

include flow/gds/gds.mk
