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

.PHONY: all model model-check bench mutants coverage early test test-sources test-flow clean

all: test

# Reference model and test cases
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/fold.py
	$(PYTHON) model/cases.py $(LANES)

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

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/ophelia.toml --early $(FLOW_BUILD)/3_place.odb -j $(JOBS) --out build/signoff/early

# Continuous integration
test: test-sources test-flow

test-sources:
	signoff run signoff/ophelia.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/sources

test-flow: place check-floorplan early

clean:
	rm -rf build/ophelia build/signoff
