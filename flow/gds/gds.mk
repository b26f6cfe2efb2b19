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
# HANDOFF_PARASITICS = estimate times the models on placement estimates, for
# a database that is not routed yet.
HANDOFF := build/handoff
HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_PARASITICS ?= extracted
HANDOFF_CLOCK_TREE ?= 1
HANDOFF_ESTIMATE := $(filter estimate,$(HANDOFF_PARASITICS))
HANDOFF_RUN = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_SCRATCH=$(GDS_BUILD) \
    HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE)

.PHONY: handoff

handoff: $(HANDOFF)/$(GDS_TOP).v $(HANDOFF)/$(GDS_TOP).pg.v $(HANDOFF)/$(GDS_TOP).lef \
    $(HANDOFF_CORNERS:%=$(HANDOFF)/$(GDS_TOP)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(GDS_TOP)_%.spef) \
    $(HANDOFF)/$(GDS_TOP)_func.sdc $(HANDOFF)/$(GDS_TOP)_shift.sdc $(HANDOFF)/$(GDS_TOP).gds

$(HANDOFF)/$(GDS_TOP).v $(HANDOFF)/$(GDS_TOP).pg.v $(HANDOFF)/$(GDS_TOP).lef &: $(HANDOFF_DB) flow/handoff.tcl
	@mkdir -p $(GDS_BUILD)
	$(HANDOFF_RUN) HANDOFF_VIEW=physical \
	    $(OPENROAD) -no_init -no_splash -exit -threads 2 -log $(GDS_BUILD)/handoff_physical.log flow/handoff.tcl

$(HANDOFF)/$(GDS_TOP)_%.lib: $(HANDOFF_DB) $(if $(HANDOFF_ESTIMATE),,$(FLOW_BUILD)/6_final_%.spef) constraints/func.sdc \
    $(SRAM_FLOW_LIBS) $(FLOW_LIBRARY) flow/handoff.tcl
	@mkdir -p $(GDS_BUILD)
	$(HANDOFF_RUN) HANDOFF_VIEW=timing HANDOFF_CORNER=$* \
	    HANDOFF_PARASITICS=$(if $(HANDOFF_ESTIMATE),estimate,$(FLOW_BUILD)/6_final_$*.spef) \
	    $(OPENROAD) -no_init -no_splash -exit -threads 2 -log $(GDS_BUILD)/handoff_$*.log flow/handoff.tcl

$(HANDOFF)/$(GDS_TOP)_%.spef: $(FLOW_BUILD)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(GDS_TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(GDS_TOP).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@
