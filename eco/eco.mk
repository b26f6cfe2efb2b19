# ECO revisions, included by the top Makefile
#
# Each revision is a copy of the frozen sources under build/ecoN/src with its
# patches applied (ECO 2 on top of ECO 1), a design description
# build/ecoN/design.json that points at the copy, and its synthesized netlist.
# As in the flow, a copy is redone only when the content of a base file or a
# patch changes.

ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f))
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco1-src eco2-src eco1-synth eco2-synth eco-hash-force

eco-hash-force:

# Design description of a copy
# Sources, bench, bench data and model come from the copy, and the bench
# reads its test cases there.
define eco_design_script
import json, os, sys
folder = sys.argv[1]
source = os.path.join(folder, "src")
def copy(path):
    return os.path.join(source, path)
design = json.load(open(copy("design.json")))
design["files"] = [copy(path) for path in design["files"]]
design["inc"] = [copy(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [copy(path) for path in bench[key]]
bench["plusargs"] = [f"{args} +case_dir={copy('tests/cases')}" for args in bench["plusargs"]]
design["model"] = copy(design["model"])
with open(os.path.join(folder, "design.json"), "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export eco_design_script

# Revision: $(1) name, $(2) patches in the order applied
define eco_revision
build/$(1)/hashes/src: $(ECO_SOURCES) $(2) eco/eco.mk eco-hash-force
	@mkdir -p $$(@D)
	@sha256sum $(ECO_SOURCES) $(2) eco/eco.mk | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): sources changed"; fi

build/$(1)/design.json: build/$(1)/hashes/src
	@echo "$(1): copy of the sources with $(2)"
	@rm -rf build/$(1)/src
	@mkdir -p build/$(1)/src
	@cp --parents $(ECO_SOURCES) build/$(1)/src
	@for file in $(2); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d build/$(1)/src < $$$$file || exit 1; done
	$$(PYTHON) -c "$$$$eco_design_script" build/$(1)

$(1)-src: build/$(1)/design.json

build/$(1)/hashes/synth: build/$(1)/design.json flow/synth.tcl flow/ophelia/setup.tcl eco-hash-force
	@{ echo "LANES=$$(LANES)"; sha256sum build/$(1)/design.json build/$(1)/src/rtl/*.sv flow/synth.tcl flow/ophelia/setup.tcl; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) synth: inputs changed"; fi

build/$(1)/1_synth.v: build/$(1)/hashes/synth
	@mkdir -p build/$(1)/logs
	RTL_FILES="$$$$($$(PYTHON) -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))')" \
	    LANES="$$(LANES)" SYNTH_NETLIST=$$@.tmp SYNTH_REPORTS=build/$(1)/synth \
	    $$(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl
	mv $$@.tmp $$@

$(1)-synth: build/$(1)/1_synth.v
endef

$(eval $(call eco_revision,eco1,$(ECO1_PATCHES)))
$(eval $(call eco_revision,eco2,$(ECO2_PATCHES)))

# Physical ECOs
# Each ECO starts from the previous revision's final database and writes
# its own final database, netlist, DEF and parasitics, then its GDS.
ECO_THREADS := 4
$(eval $(call stage_hash,eco1,$(FLOW_BUILD)/6_final.odb eco/eco.tcl eco/eco1/netlist.tcl $(FLOW_LIBRARY),))
$(eval $(call stage_hash,eco2,build/ophelia_eco1/6_final.odb eco/eco.tcl eco/eco2/netlist.tcl $(FLOW_LIBRARY),))

.PHONY: eco1 eco2 eco-frozen

define eco_physical
build/ophelia_$(1)/6_final.odb: $(FLOW_HASHES)/$(1)
	@mkdir -p build/ophelia_$(1)
	ECO_START=$(2) ECO_NETLIST=eco/$(1)/netlist.tcl ECO_OUTPUT=build/ophelia_$(1) FLOW_THREADS=$(ECO_THREADS) \
	    $$(OPENROAD) -no_init -no_splash -exit -log build/ophelia_$(1)/eco.log eco/eco.tcl

build/ophelia_$(1)/6_final.gds: build/ophelia_$(1)/6_final.odb
	$$(MAKE) --no-print-directory gds GDS_DEF=build/ophelia_$(1)/6_final.def GDS_FILE=$$@

$(1): build/ophelia_$(1)/6_final.gds
endef

$(eval $(call eco_physical,eco1,$(FLOW_BUILD)/6_final.odb))
$(eval $(call eco_physical,eco2,build/ophelia_eco1/6_final.odb))

# Clock wires, supply wires and macros of each ECO against its start
eco-frozen: build/ophelia_eco1/6_final.odb build/ophelia_eco2/6_final.odb
	status=0; \
	PHYS_START=$(FLOW_BUILD)/6_final.odb PHYS_DB=build/ophelia_eco1/6_final.odb \
	    $(OPENROAD) -no_init -no_splash -exit scripts/phys/eco_frozen.tcl || status=1; \
	PHYS_START=build/ophelia_eco1/6_final.odb PHYS_DB=build/ophelia_eco2/6_final.odb \
	    $(OPENROAD) -no_init -no_splash -exit scripts/phys/eco_frozen.tcl || status=1; \
	exit $$status
