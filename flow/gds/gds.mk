# GDS and hand-off views of the block, included from flow/flow.mk

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
GDS_TOP := ophelia
GDS_DEF ?= $(FLOW_BUILD)/6_final.def
GDS_FILE ?= $(FLOW_BUILD)/6_final.gds
GDS_BUILD := build/gds
GDS_TECH := $(GDS_BUILD)/sky130hd.lyt
GDS_STOCK_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(SRAM_FLOW_LEF)
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
GDS_MACROS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
HANDOFF_CORNERS := slow fast

.PHONY: gds gds-missing-cells gds-stock-tech gds-lost-via

gds: $(GDS_FILE)

# Written by the finish stage with its database
$(FLOW_BUILD)/6_final.def $(HANDOFF_CORNERS:%=$(FLOW_BUILD)/6_final_%.spef): $(FLOW_BUILD)/6_final.odb ;

# Run-time technology with absolute LEF paths
$(GDS_TECH): $(GDS_STOCK_TECH) $(GDS_LEFS) flow/gds/tech.py flow/gds/gds.mk
	$(KLAYOUT_PYTHON) flow/gds/tech.py --stock $(GDS_STOCK_TECH) $(GDS_LEFS:%=--lef %) --out $@

# DEF to GDS
$(GDS_FILE): $(GDS_DEF) $(GDS_TECH) $(GDS_CELLS) $(GDS_MACROS) flow/gds/stream.py flow/gds/check_gds.py
	$(KLAYOUT_PYTHON) flow/gds/stream.py --tech $(GDS_TECH) --top $(GDS_TOP) \
	    --gds $(GDS_CELLS) --gds $(GDS_MACROS) $(GDS_DEF) $@.tmp
	$(KLAYOUT_PYTHON) flow/gds/check_gds.py --tech $(GDS_TECH) --top $(GDS_TOP) $(GDS_LEFS:%=--lef %) $(GDS_DEF) $@.tmp
	mv $@.tmp $@

# Bad inputs, kept to show that the checks fail: each of these targets must stop with an error.
# The first leaves out the standard cells' layouts, the second streams with the stock technology,
# and the third adds a wire with a LEF via to the DEF and leaves the technology LEF out.
gds-missing-cells: $(GDS_DEF) $(GDS_TECH)
	$(KLAYOUT_PYTHON) flow/gds/stream.py --tech $(GDS_TECH) --top $(GDS_TOP) \
	    --gds $(GDS_MACROS) $(GDS_DEF) $(GDS_BUILD)/missing_cells.gds

gds-stock-tech: $(GDS_DEF)
	$(KLAYOUT_PYTHON) flow/gds/stream.py --tech $(GDS_STOCK_TECH) --top $(GDS_TOP) \
	    --gds $(GDS_CELLS) --gds $(GDS_MACROS) $(GDS_DEF) $(GDS_BUILD)/stock_tech.gds

gds-lost-via: $(GDS_DEF)
	sed '0,/+ USE SIGNAL ;/s//+ USE SIGNAL + ROUTED met1 ( 100000 100000 ) ( 100000 101000 ) M1M2_PR ;/' \
	    $(GDS_DEF) > $(GDS_BUILD)/lost_via.def
	$(KLAYOUT_PYTHON) flow/gds/tech.py --stock $(GDS_STOCK_TECH) $(patsubst %,--lef %,$(filter-out %.tlef,$(GDS_LEFS))) \
	    --out $(GDS_BUILD)/lost_via.lyt
	$(KLAYOUT_PYTHON) flow/gds/stream.py --tech $(GDS_BUILD)/lost_via.lyt --top $(GDS_TOP) \
	    --gds $(GDS_CELLS) --gds $(GDS_MACROS) $(GDS_BUILD)/lost_via.def $(GDS_BUILD)/lost_via.gds
	$(KLAYOUT_PYTHON) flow/gds/check_gds.py --tech $(GDS_BUILD)/lost_via.lyt --top $(GDS_TOP) $(GDS_LEFS:%=--lef %) \
	    $(GDS_BUILD)/lost_via.def $(GDS_BUILD)/lost_via.gds

# Hand-off views
# Each revision's views go to build/handoff/REVISION/, and every file name
# carries the revision. The base revision is the flow's final database and
# ECO 2 the eco2 target's, which carries both ECOs.
# HANDOFF_PARASITICS = estimate times the models on placement estimates, for
# a database that is not routed yet, and leaves the SPEF out.
HANDOFF := build/handoff
HANDOFF_REVISIONS := base eco2
HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_SYNTH ?= $(FLOW_BUILD)/1_synth.v
HANDOFF_GDS ?= $(GDS_FILE)
HANDOFF_SIGNOFF ?= build/signoff/full
HANDOFF_PARASITICS ?= extracted
HANDOFF_ECO2_DB ?= build/ophelia_eco2/6_final.odb
HANDOFF_ECO2_SYNTH ?= build/eco2/1_synth.v
HANDOFF_ECO2_GDS ?= build/ophelia_eco2/6_final.gds
HANDOFF_ECO2_SIGNOFF ?= build/signoff/eco2
HANDOFF_ECO2_PARASITICS ?= $(HANDOFF_PARASITICS)
HANDOFF_CLOCK_TREE ?= 1
HANDOFF_PHYS ?= build/phys
HANDOFF_SCAN ?= build/scan
HANDOFF_PHYS_REPORTS := utilization cell_count clock_skew clock_sinks
HANDOFF_SCAN_REPORTS := scan_sim xcheck
HANDOFF_SIGNOFF_PARTS := timing ir drc lvs

# Corners
# The flow extracts the slow and fast corners with the final database. The
# typical corner is extracted here with the kit's nominal rules, and times
# the SRAM's typical view like the other two.
HANDOFF_VIEW_CORNERS := slow typical fast
HANDOFF_PVT_slow := ss_100C_1v60
HANDOFF_PVT_typical := tt_025C_1v80
HANDOFF_PVT_fast := ff_n40C_1v95
HANDOFF_RC_slow := max
HANDOFF_RC_typical := nom
HANDOFF_RC_fast := min
HANDOFF_SRAM_LIB_slow ?= build/flow/$(SRAM)_slow.lib
HANDOFF_SRAM_LIB_typical ?= build/flow/$(SRAM)_typical.lib
HANDOFF_SRAM_LIB_fast ?= build/flow/$(SRAM)_fast.lib
handoff_cell_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(HANDOFF_PVT_$(1)).lib
handoff_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre
handoff_estimate = $(filter estimate,$(1))
handoff_spef = $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_$(HANDOFF_PVT_$(2)).spef
handoff_timing_inputs = $(3) $(if $(call handoff_estimate,$(4)),,$(call handoff_spef,$(1),$(2))) constraints/func.sdc \
    $(call handoff_cell_lib,$(2)) $(HANDOFF_SRAM_LIB_$(2)) flow/handoff.tcl $(FLOW_LIBRARY)

# Views of one corner: $(1) revision, $(2) corner, $(3) database, $(4) parasitics
define handoff_corner
ifneq ($(filter $(2),$(HANDOFF_CORNERS)),)
$(call handoff_spef,$(1),$(2)): $(basename $(3))_$(2).spef
	@mkdir -p $$(@D)
	cp $$< $$@
else
$(call stage_hash,handoff-$(1)-extract-$(2),$(3) $(call handoff_rules,$(2)) flow/handoff.tcl $(FLOW_LIBRARY),)

$(call handoff_spef,$(1),$(2)): $(FLOW_HASHES)/handoff-$(1)-extract-$(2)
	@mkdir -p $$(@D) $(GDS_BUILD)
	HANDOFF_VIEW=extraction HANDOFF_DB=$(3) HANDOFF_CORNER=$(2) HANDOFF_RULES=$(call handoff_rules,$(2)) HANDOFF_SPEF=$$@ \
	    $(OPENROAD) -no_init -no_splash -exit -threads 2 -log $(GDS_BUILD)/handoff_$(1)_extract_$(2).log flow/handoff.tcl
endif

$(call stage_hash,handoff-$(1)-$(2),$(call handoff_timing_inputs,$(1),$(2),$(3),$(4)),$(4) $(HANDOFF_CLOCK_TREE))

$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_$(HANDOFF_PVT_$(2)).lib: $(FLOW_HASHES)/handoff-$(1)-$(2)
	@mkdir -p $$(@D) $(GDS_BUILD)
	HANDOFF_VIEW=timing HANDOFF_DB=$(3) HANDOFF_CORNER=$(2) HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) \
	    HANDOFF_CELL_LIB=$(call handoff_cell_lib,$(2)) HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB_$(2)) \
	    HANDOFF_RULES=$(call handoff_rules,$(2)) HANDOFF_SCRATCH=$(GDS_BUILD) \
	    HANDOFF_PARASITICS=$(if $(call handoff_estimate,$(4)),estimate,$(call handoff_spef,$(1),$(2))) \
	    HANDOFF_LIBERTY=$$@ \
	    $(OPENROAD) -no_init -no_splash -exit -threads 2 -log $(GDS_BUILD)/handoff_$(1)_$(2).log flow/handoff.tcl
endef

# Views and reports of one revision: $(1) name, $(2) database, $(3)
# synthesized netlist, $(4) GDS, $(5) sign-off run, $(6) parasitics
define handoff_revision
$(call stage_hash,handoff-$(1)-physical,$(2) flow/handoff.tcl $(FLOW_LIBRARY),)

$(HANDOFF)/$(1)/$(GDS_TOP)_$(1).v $(HANDOFF)/$(1)/$(GDS_TOP)_$(1).pg.v $(HANDOFF)/$(1)/$(GDS_TOP)_$(1).lef &: \
    $(FLOW_HASHES)/handoff-$(1)-physical
	@mkdir -p $(HANDOFF)/$(1) $(GDS_BUILD)
	HANDOFF_VIEW=physical HANDOFF_DB=$(2) HANDOFF_STEM=$(HANDOFF)/$(1)/$(GDS_TOP)_$(1) \
	    $(OPENROAD) -no_init -no_splash -exit -threads 2 -log $(GDS_BUILD)/handoff_$(1)_physical.log flow/handoff.tcl

$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_synth.v: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(GDS_TOP)_$(1).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Sign-off report with its timing, drop, DRC and LVS reports, without the
# layouts and extraction files that the checks leave beside them
$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_signoff.json: $(5)/report.json
	@for part in $(HANDOFF_SIGNOFF_PARTS); do \
	    test -d $(5)/$$$$part || { echo "handoff: $(5) has no $$$$part reports, so it is not a full run" >&2; exit 1; }; done
	rm -rf $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_signoff
	mkdir -p $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_signoff
	cd $(5) && find $(HANDOFF_SIGNOFF_PARTS) -type f \( -name '*.rpt' -o -name '*.log' -o -name '*.lyrdb' -o -name '*.txt' \) \
	    -exec cp --parents {} $(abspath $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_signoff) \;
	cp $$< $$@

# Project checks
$(HANDOFF_PHYS_REPORTS:%=$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_%.rpt): $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_%.rpt: $(HANDOFF_PHYS)/$(1)/%.rpt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_SCAN_REPORTS:%=$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_%.rpt): $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_%.rpt: $(HANDOFF_SCAN)/$(1)/%.rpt
	@mkdir -p $$(@D)
	cp $$< $$@

# Reports are never made here, only taken from their runs.
$(5)/report.json:
	@echo "handoff: no sign-off run in $(5); make signoff writes it" >&2; exit 1

$(HANDOFF_PHYS_REPORTS:%=$(HANDOFF_PHYS)/$(1)/%.rpt) $(HANDOFF_SCAN_REPORTS:%=$(HANDOFF_SCAN)/$(1)/%.rpt):
	@echo "handoff: no report $$@; make signoff runs the project checks on each revision" >&2; exit 1

handoff-$(1)-views: $(HANDOFF)/$(1)/$(GDS_TOP)_$(1).gds $(HANDOFF)/$(1)/$(GDS_TOP)_$(1).lef \
    $(HANDOFF)/$(1)/$(GDS_TOP)_$(1).v $(HANDOFF)/$(1)/$(GDS_TOP)_$(1).pg.v $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_synth.v \
    $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_$(HANDOFF_PVT_$(corner)).lib \
        $(if $(call handoff_estimate,$(6)),,$(call handoff_spef,$(1),$(corner)))) \
    $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_func.sdc $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_shift.sdc

handoff-$(1)-reports: $(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_signoff.json \
    $(foreach report,$(HANDOFF_PHYS_REPORTS) $(HANDOFF_SCAN_REPORTS),$(HANDOFF)/$(1)/$(GDS_TOP)_$(1)_$(report).rpt)
endef

$(eval $(call handoff_revision,base,$(HANDOFF_DB),$(HANDOFF_SYNTH),$(HANDOFF_GDS),$(HANDOFF_SIGNOFF),$(HANDOFF_PARASITICS)))
$(eval $(call handoff_revision,eco2,$(HANDOFF_ECO2_DB),$(HANDOFF_ECO2_SYNTH),$(HANDOFF_ECO2_GDS),$(HANDOFF_ECO2_SIGNOFF),$(HANDOFF_ECO2_PARASITICS)))
$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call handoff_corner,base,$(corner),$(HANDOFF_DB),$(HANDOFF_PARASITICS))))
$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call handoff_corner,eco2,$(corner),$(HANDOFF_ECO2_DB),$(HANDOFF_ECO2_PARASITICS))))

# The ECO's parasitics are written with its database.
$(HANDOFF_CORNERS:%=$(basename $(HANDOFF_ECO2_DB))_%.spef): $(HANDOFF_ECO2_DB) ;

.PHONY: handoff handoff-views handoff-reports handoff-check \
    $(HANDOFF_REVISIONS:%=handoff-%-views) $(HANDOFF_REVISIONS:%=handoff-%-reports)

handoff: handoff-views handoff-reports

handoff-views: $(HANDOFF_REVISIONS:%=handoff-%-views)

handoff-reports: $(HANDOFF_REVISIONS:%=handoff-%-reports)

# Views against their databases
# The periods are the specification's. --views-only in HANDOFF_CHECK_FLAGS
# leaves the reports out, before the sign-off runs exist.
HANDOFF_CLOCKS := func:clk=13.333 func:ahb_clk=20.0 shift:clk=40.0 shift:ahb_clk=40.0
HANDOFF_CHECK_FLAGS ?=
HANDOFF_CHECK = $(KLAYOUT_PYTHON) scripts/handoff/check_views.py --design $(GDS_TOP) --openroad $(OPENROAD) \
    $(foreach corner,$(HANDOFF_VIEW_CORNERS),--corner $(HANDOFF_PVT_$(corner))) $(HANDOFF_CLOCKS:%=--clock %) $(HANDOFF_CHECK_FLAGS)

handoff-check:
	status=0; \
	$(HANDOFF_CHECK) --revision base --db $(HANDOFF_DB) --views $(HANDOFF)/base --scratch $(GDS_BUILD)/check_base || status=1; \
	$(HANDOFF_CHECK) --revision eco2 --db $(HANDOFF_ECO2_DB) --views $(HANDOFF)/eco2 --scratch $(GDS_BUILD)/check_eco2 || status=1; \
	exit $$status
