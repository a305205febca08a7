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
	@echo "make signoff    every level to GDS, sign-off at both levels and the own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff"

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

# SIGN-OFF
# Every level from its netlist to GDS, the sign-off command at both levels and
# the project's own checks. It takes hours, so it runs outside CI.
.PHONY: signoff handoff
signoff: gds-dsirx_trio views-dsirx_trio gds-dsirx_top
	-$(SIGNOFF) run signoff/dsirx_trio.toml -j $(SIGNOFF_CORES)
	-$(SIGNOFF) run signoff/dsirx_top.toml -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory checks CHECKS_STAGE=6_final

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the partition, and
# GDS, netlist, SPEF and SDC of the top.
HANDOFF = build/handoff
handoff: gds-dsirx_trio views-dsirx_trio gds-dsirx_top
	mkdir -p $(HANDOFF)
	cp build/dsirx_trio/6_final.gds $(HANDOFF)/dsirx_trio.gds
	cp build/dsirx_trio/6_final.v $(HANDOFF)/dsirx_trio.v
	cp build/dsirx_trio/6_final.spef $(HANDOFF)/dsirx_trio.spef
	cp build/dsirx_trio/views/dsirx_trio.lef build/dsirx_trio/views/dsirx_trio_*.lib $(HANDOFF)/
	cp flow/constraints/dsirx_trio.sdc flow/constraints/dsirx_top.sdc $(HANDOFF)/
	cp build/dsirx_top/6_final.gds $(HANDOFF)/dsirx_top.gds
	cp build/dsirx_top/6_final.v $(HANDOFF)/dsirx_top.v
	cp build/dsirx_top/6_final.spef $(HANDOFF)/dsirx_top.spef
