# Dolores-DSIRX: synthesis, physical stages, models and sign-off of both levels.

SHELL := /bin/bash
LEVELS := dsirx_trio dsirx_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include flow/synth.mk
include flow/physical.mk
include model/model.mk
include checks/checks.mk
include tb/long_runs.mk
include formal/formal.mk
include eco/eco.mk
include flow/eco2.mk
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make test       the checks that CI runs (about 20 minutes)"
	@echo "make bench      bench runs of both levels under sign-off"
	@echo "make synth      synthesis of both levels"
	@echo "make physical   floorplan to detailed placement of both levels"
	@echo "make model      reference model self-test and Murphi models (needs rumur)"
	@echo "make signoff    every level to GDS and ECO 2, sign-off of all three and the own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff (top with ECO 2)"
	@echo "make digests    sha256 of every stage database, to compare a rebuild with a recorded run"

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
# Every level from its netlist to GDS, ECO 2 on the base's top, the sign-off
# command on the partition, the base's top and the ECO's top, and the
# project's own checks on both tops. Each step runs whatever failed before
# it, and the goal fails at the end unless all three gave SIGNOFF PASS and
# every check passed. A level whose misses are all pending gives SIGNOFF OPEN,
# and exit status 0, so the verdict is read from its report. The partition's
# sign-off can run beside the top's layout (make -j2). It takes hours, outside
# CI.
.PHONY: signoff signoff-dsirx_trio signoff-dsirx_top signoff-checks signoff-dsirx_top_eco2 signoff-checks-eco2
signoff: signoff-dsirx_trio signoff-dsirx_top signoff-checks signoff-dsirx_top_eco2 signoff-checks-eco2
	@failed=""; \
	for level in dsirx_trio dsirx_top dsirx_top_eco2; do \
	  verdict=$$(cat build/signoff/$$level.verdict); echo "$$level: SIGNOFF $$verdict"; \
	  [ "$$verdict" = PASS ] || failed="$$failed $$level"; \
	done; \
	[ "$$(cat build/signoff/checks.status)" = 0 ] || failed="$$failed checks"; \
	[ "$$(cat build/signoff/checks_eco2.status)" = 0 ] || failed="$$failed checks-eco2"; \
	$(MAKE) --no-print-directory digests > /dev/null; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "signed off: both levels of the base, the top with ECO 2, and every own check passed"

verdict = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/$(1)/report.json \
  > build/signoff/$(1).verdict 2>/dev/null || echo ERROR > build/signoff/$(1).verdict

signoff-dsirx_trio: gds-dsirx_trio views-dsirx_trio picture-routed-dsirx_trio
	@mkdir -p build/signoff
	-$(SIGNOFF) run signoff/dsirx_trio.toml -j $(SIGNOFF_CORES) --record
	@$(call verdict,dsirx_trio)

signoff-dsirx_top: signoff-dsirx_trio gds-dsirx_top picture-routed-dsirx_top
	-$(SIGNOFF) run signoff/dsirx_top.toml -j $(SIGNOFF_CORES) --record
	@$(call verdict,dsirx_top)

signoff-checks: signoff-dsirx_top
	@$(MAKE) --no-print-directory checks CHECKS_STAGE=6_final; echo $$? > build/signoff/checks.status
	-@$(MAKE) --no-print-directory picture-spares-dsirx_trio picture-spares-dsirx_top CHECKS_STAGE=6_final

# ECO 2 starts from the base top's final database. Its sign-off waits for
# the base's, so that the two never run at once, and the own checks read the
# ECO's top with the partition and the committed map of its spares.
signoff-dsirx_top_eco2: signoff-dsirx_top eco2-synth eco2-gds eco2-reports
	-$(SIGNOFF) run signoff/dsirx_top_eco2.toml -j $(SIGNOFF_CORES) --record
	@$(call verdict,dsirx_top_eco2)

signoff-checks-eco2: signoff-dsirx_top_eco2 signoff-checks
	@$(MAKE) --no-print-directory checks CHECKS_STAGE=6_final CHECKS_BUILD_dsirx_top=$(ECO2) \
	  CHECKS_DESIGN=eco/dsirx_top_eco2.json CHECKS_OUT=build/checks_eco2 CHECKS_SPARES_MAP=$(ECO2_MAP); \
	  echo $$? > build/signoff/checks_eco2.status

# STAGE DIGESTS
# The sha256 of each level's saved stage databases, in stage order, so that a
# rebuild can be compared stage by stage with a recorded run
# (runs/digests_*.txt). A database's own bytes differ from run to run in
# content that no design view shows, such as the router's stored access
# points, so each is digested as its DEF (placement, wiring, power grid, date
# line left out), and the global routes as their guide file.
DIGEST_LEVELS = dsirx_trio dsirx_top dsirx_top_eco2
DIGEST_STAGES = 2_floorplan 2_scan_swap 3_pdn 4_global_place 4_spares 4_scan_stitch 4_place 5_cts 5_balance 5_grt \
  6_route 6_eco eco2_map eco2_route 6_final
DIGEST_JOBS ?= 4

.PHONY: digests
digests:
	@mkdir -p build/digests
	@for level in $(DIGEST_LEVELS); do for stage in $(DIGEST_STAGES); do \
	  if [ -f build/$$level/$$stage.odb ]; then echo $$level $$stage; fi; \
	done; done | xargs -P $(DIGEST_JOBS) -n 2 sh -c 'def=build/digests/$$0_$$1.def; \
	  env ODB=build/$$0/$$1.odb DEF=$$def $(OPENROAD) -exit -no_init flow/scripts/write_stage_def.tcl \
	  > build/digests/$$0_$$1.log 2>&1 && test -s $$def || echo "digests: no DEF of build/$$0/$$1.odb" >&2'
	@for level in $(DIGEST_LEVELS); do for stage in $(DIGEST_STAGES); do \
	  def=build/digests/$${level}_$$stage.def; \
	  if [ -f build/$$level/$$stage.odb ]; then \
	    if [ -s $$def ]; then echo "$$(grep -v '^DATE' $$def | sha256sum | cut -c1-64)  $$level/$$stage.odb (DEF)"; \
	    else echo "missing  $$level/$$stage.odb (DEF)"; fi; \
	  fi; \
	  if [ $$stage = 5_grt ] && [ -f build/$$level/5_grt.guide ]; then \
	    echo "$$(sha256sum < build/$$level/5_grt.guide | cut -c1-64)  $$level/5_grt.guide"; fi; \
	done; done | tee build/digests.txt
	@rm -f build/digests/*.def
	@! grep -q '^missing' build/digests.txt

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC per mode and
# corner of both levels, taken from the routed databases as they stand. It
# builds none of them, so the views are those of the layout that sign-off
# read. The partition's LEF and Liberty are its own views, which the top was
# built with.
HANDOFF ?= build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_CHECK_CORNERS ?= SS FF
handoff_build_dsirx_trio = build/dsirx_trio
# The shipped top is the base's final database with ECO 2.
handoff_build_dsirx_top = $(ECO2)
handoff_sources = $(foreach level,$(LEVELS),$(foreach kind,odb gds v spef,$(handoff_build_$(level))/6_final.$(kind))) \
  $(TRIO_VIEWS)/dsirx_trio.lef $(foreach corner,$(HANDOFF_CORNERS),$(TRIO_VIEWS)/dsirx_trio_$(corner).lib)
handoff_files = $(foreach level,$(LEVELS),$(foreach kind,gds lef v spef,$(HANDOFF)/$(level).$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(mode)_$(corner).sdc)))

# session level, settings, script, log name
handoff_session = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TRIO_VIEWS=$(TRIO_VIEWS) HANDOFF=$(HANDOFF) \
  LEVEL=$(1) BUILD_DIR=$(handoff_build_$(1)) SDC_FILE=$(call sdc,$(1)) $(2) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/$(3) > $(HANDOFF)/logs/$(4).log 2>&1 \
  || { tail -n 20 $(HANDOFF)/logs/$(4).log; echo "handoff: $(4) failed"; exit 1; }

.PHONY: handoff handoff-check
handoff:
	@for file in $(handoff_sources); do \
	  test -f $$file || { echo "handoff: no $$file, which make signoff builds"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	$(foreach level,$(LEVELS),for kind in gds v spef; do cp $(handoff_build_$(level))/6_final.$$kind $(HANDOFF)/$(level).$$kind; done;)
	cp $(TRIO_VIEWS)/dsirx_trio.lef $(foreach corner,$(HANDOFF_CORNERS),$(TRIO_VIEWS)/dsirx_trio_$(corner).lib) $(HANDOFF)/
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: SDC of both levels, $$mode mode, $$corner"; \
	  $(call handoff_session,dsirx_trio,CORNER=$$corner SIGNOFF_MODE=$$mode,write_handoff_sdc.tcl,dsirx_trio_$${mode}_$${corner}_sdc); \
	  $(call handoff_session,dsirx_top,CORNER=$$corner SIGNOFF_MODE=$$mode,write_handoff_sdc.tcl,dsirx_top_$${mode}_$${corner}_sdc); \
	done; done
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: top timing model at $$corner"; \
	  $(call handoff_session,dsirx_top,CORNER=$$corner,write_handoff_model.tcl,dsirx_top_$${corner}_model); \
	done
	cd $(HANDOFF) && sha256sum $(notdir $(handoff_files)) > SHA256SUMS
	@$(MAKE) --no-print-directory handoff-check

# HAND-OFF CHECK
# Each SDC is read in a fresh session against the hand-off netlist and SPEF
# alone. It fails on any message, on a file it reads, on an incomplete
# check_setup, or on a worst setup or hold slack more than 1 ps from what the
# project SDC gives in the same session at each corner.
handoff-check:
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/check
	@for file in $(handoff_files); do \
	  test -s $$file || { echo "handoff-check: no $$file"; exit 1; }; \
	done
	@failed=0; \
	for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	  for constraints in project handoff; do \
	    name=$${level}_$${mode}_$$corner.$$constraints; \
	    rm -f $(HANDOFF)/check/$$name $(HANDOFF)/check/$$name.rpt; \
	    env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) HANDOFF=$(HANDOFF) LEVEL=$$level \
	      HANDOFF_MODE=$$mode CORNER=$$corner CONSTRAINTS=$$constraints \
	      $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/check_handoff_sdc.tcl \
	      > $(HANDOFF)/logs/check_$$name.log 2>&1 || failed=1; \
	    if [ -f $(HANDOFF)/check/$$name.rpt ]; then cat $(HANDOFF)/check/$$name.rpt; \
	    else tail -n 5 $(HANDOFF)/logs/check_$$name.log; echo "FAIL $$name: the session wrote no report"; failed=1; fi; \
	  done; \
	done; done; done; \
	[ $$failed -eq 0 ] && echo "handoff-check: every SDC passed" || { echo "handoff-check: failed"; exit 1; }
