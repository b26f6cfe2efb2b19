# Ophelia-RFIT build
#
# make test        what CI runs: sign-off of the sources and bench, the flow
#                  through global placement, the early sign-off and the
#                  floorplan check
# make signoff     everything from a clean checkout to GDS, then the full run

SHELL := /bin/bash
PYTHON ?= python3
LANES ?= 2
JOBS ?= 8

.PHONY: all model model-check bench mutants coverage early signoff test test-sources test-flow test-eco clean

all: test

# Reference model and test cases
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/fold.py
	$(PYTHON) model/saturation.py --jobs $(JOBS)
	$(PYTHON) model/cases.py $(LANES)
	$(PYTHON) model/cases.py $(LANES) --revision eco1
	$(PYTHON) model/cases.py $(LANES) --revision eco2

model-check:
	$(PYTHON) model/selftest.py

# Sign-off of the sources
bench:
	signoff run signoff/ophelia.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/ophelia.toml --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run signoff/ophelia.toml --only coverage -j $(JOBS) --out build/signoff/coverage

include flow/flow.mk
include eco/eco.mk

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/ophelia.toml --early $(FLOW_BUILD)/3_place.odb -j $(JOBS) --out build/signoff/early

# Physical figures that sign-off does not report
# The slow corner's SPEF of the database is read when it exists, else the
# clock report estimates parasitics from placement.
# REVISION names the report folders, so that each revision keeps its own.
REVISION ?= base
PHYS_SYNTH ?= $(FLOW_BUILD)/1_synth.v
PHYS_DB ?= $(FLOW_BUILD)/6_final.odb
PHYS_SPEF ?= $(firstword $(wildcard $(basename $(PHYS_DB))_slow.spef $(basename $(PHYS_DB)).spef))
PHYS_REPORTS := build/phys/$(REVISION)
PHYS_RUN = set -o pipefail; mkdir -p $(PHYS_REPORTS); PHYS_SYNTH=$(PHYS_SYNTH) PHYS_DB=$(PHYS_DB) PHYS_SPEF=$(PHYS_SPEF) PHYS_REPORTS=$(PHYS_REPORTS) \
    $(OPENROAD) -no_init -no_splash -exit scripts/phys/$(1).tcl 2>&1 | tee $(PHYS_REPORTS)/$(1).rpt

.PHONY: utilization cell-count clock-skew channel-census

utilization:
	$(call PHYS_RUN,utilization)

cell-count:
	$(call PHYS_RUN,cell_count)

clock-skew:
	$(call PHYS_RUN,clock_skew)

# The census reads the placed design unless PHYS_DB is given.
channel-census: PHYS_DB = $(FLOW_BUILD)/3_place.odb
channel-census:
	$(call PHYS_RUN,channel_census)

# Gate-level scan shift and four-state reset simulations
GATE_NETLIST ?= $(FLOW_BUILD)/6_final.v

.PHONY: scan-sim xcheck

# ID's value names the revision that xcheck expects.
XCHECK_ID ?= 4F520102

scan-sim:
	set -o pipefail; mkdir -p build/scan/$(REVISION); \
	$(PYTHON) scripts/gate_level/scan_sim.py --netlist $(GATE_NETLIST) --build build/scan/$(REVISION)/shift 2>&1 | tee build/scan/$(REVISION)/scan_sim.rpt

xcheck:
	set -o pipefail; mkdir -p build/scan/$(REVISION); \
	$(PYTHON) scripts/gate_level/xcheck.py --netlist $(GATE_NETLIST) --build build/scan/$(REVISION)/xcheck --id $(XCHECK_ID) 2>&1 | tee build/scan/$(REVISION)/xcheck.rpt

# Full sign-off
# Every stage to GDS and both ECOs, then the sign-off run of each revision,
# recorded, and the project's own scripts on each revision. A failing run or
# script does not stop the others.
SIGNOFF_RECORD ?= --record
PROJECT_CHECKS := scan-sim xcheck utilization cell-count clock-skew check-floorplan
ECO1_CHECKS := REVISION=eco1 XCHECK_ID=4F520202 GATE_NETLIST=build/ophelia_eco1/6_final.v \
    PHYS_SYNTH=build/eco1/1_synth.v PHYS_DB=build/ophelia_eco1/6_final.odb CHECK_DB=build/ophelia_eco1/6_final.odb
ECO2_CHECKS := REVISION=eco2 XCHECK_ID=4F520302 GATE_NETLIST=build/ophelia_eco2/6_final.v \
    PHYS_SYNTH=build/eco2/1_synth.v PHYS_DB=build/ophelia_eco2/6_final.odb CHECK_DB=build/ophelia_eco2/6_final.odb

signoff: $(GDS_FILE)
	status=0; \
	signoff run signoff/ophelia.toml -j $(JOBS) $(SIGNOFF_RECORD) --out build/signoff/full || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check CHECK_DB=$(FLOW_BUILD)/6_final.odb || status=1; done; \
	$(MAKE) --no-print-directory eco1-src eco1-synth eco1 eco2-src eco2-synth eco2 || status=1; \
	signoff run signoff/ophelia_eco1.toml -j $(JOBS) $(SIGNOFF_RECORD) --out build/signoff/eco1 || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO1_CHECKS) || status=1; done; \
	signoff run signoff/ophelia_eco2.toml -j $(JOBS) $(SIGNOFF_RECORD) --out build/signoff/eco2 || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO2_CHECKS) || status=1; done; \
	$(MAKE) --no-print-directory eco-frozen || status=1; \
	exit $$status

# Continuous integration
# The source sign-off and the flow share nothing, so they run side by side.
test:
	$(MAKE) --no-print-directory -j3 test-sources test-flow test-eco

test-sources:
	signoff run signoff/ophelia.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/sources

test-flow: place check-floorplan early

# The ECO revisions' sources and benches, on their patched copies
test-eco: eco1-src eco2-src
	signoff run signoff/ophelia_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1_sources
	signoff run signoff/ophelia_eco2.toml --only lock,design,bench -j 4 --out build/signoff/eco2_sources

clean:
	rm -rf build/ophelia build/signoff
