SHELL := /bin/bash
export TMPDIR := /tmp

# a stage is redone when the content of its inputs changes, not their dates
SOURCE_TIMES := $(shell python3 scripts/keep_source_times.py)

include tools/tools.mk
include tools/layout.mk
include tools/backend.mk
include tools/checks.mk

SIGNOFF_CONFIG = signoff/texture_cache.toml
# four jobs, because the full run of about 125,000 placed cells needs most of 48 GB at that
SIGNOFF_JOBS ?= 4
# a release run adds --record, which renews runs/signoff.csv
SIGNOFF_FLAGS ?=
PLACED_DEF = $(LAYOUT_DIR)/7_detail_place.def

.DEFAULT_GOAL := all
.PHONY: all handoff test bench function early ci ci-layout signoff check-power-sources model clean

all: handoff

handoff: final views

# reference model and decoder against an independent package
test:
	python3 -m pytest -q tests

# The goals wait for the full run, which measures the die area of the routed block; the
# bench fails on its own when a rate, latency or wait misses its limit.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# the bench's checks of the RTL that every landing runs; they need far less memory than
# the layout checks, so they run on eight jobs to keep CI near 20 minutes
FUNCTION_JOBS ?= 8
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(FUNCTION_JOBS)

early: $(LAYOUT_DIR)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(SIGNOFF_JOBS)

# what every landing runs: the function checks beside the placement chain, whose early
# sign-off run is one long timing session, so that CI stays near 20 minutes
ci:
	$(MAKE) -j 2 function ci-layout

ci-layout:
	$(MAKE) -j 1 test place floorplan_check floorplan_check_test test-gpl-checks
	$(MAKE) -j 1 equiv EQUIV_NETLIST=$(LAYOUT_DIR)/7_detail_place.v
	$(MAKE) -j 1 early

# every level from a clean checkout, then the sign-off command and the project's own checks
signoff: handoff check-power-sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks test-checks

# the drop check's feed points must follow the routed DEF
check-power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py --def $(FINAL_DEF) --compare signoff/texture_cache.power.toml

model:
	sh model/murphi/run_models.sh

clean:
	rm -rf build/*
