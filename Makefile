# Dolores-DSIRX: synthesis, physical stages, models and sign-off of both levels.

SHELL := /bin/bash
LEVELS := dsirx_trio dsirx_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include flow/synth.mk
include flow/physical.mk
include model/model.mk
include checks/checks.mk
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make test       the checks that CI runs (about 20 minutes)"
	@echo "make bench      bench runs of both levels under sign-off"
	@echo "make synth      synthesis of both levels"
	@echo "make physical   floorplan to detailed placement of both levels"
	@echo "make model      reference model self-test and Murphi models (needs rumur)"

# FUNCTION
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/dsirx_trio.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/check/dsirx_trio.bench
	$(SIGNOFF) run signoff/dsirx_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/check/dsirx_top.bench

# CI
# Function and mutants at both levels, the partition through placement with
# its floorplan check and early sign-off, and the top's early sign-off on its
# netlist.
.PHONY: test ci-function ci-partition ci-top
test:
	@bash .ci/checks

ci-function:
	$(SIGNOFF) run signoff/dsirx_trio.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/check/dsirx_trio.function
	$(SIGNOFF) run signoff/dsirx_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/check/dsirx_top.function

ci-partition: place-dsirx_trio check-floorplan-dsirx_trio
	$(SIGNOFF) run signoff/dsirx_trio.toml --early build/dsirx_trio/4_place.odb --out build/check/dsirx_trio.early

ci-top: synth-dsirx_top
	$(SIGNOFF) run signoff/dsirx_top.toml --early build/dsirx_top/synth/1_2_yosys.v --out build/check/dsirx_top.early
