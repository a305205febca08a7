CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_THREADS ?= 2
CHECKS_PYTHON = cd $(CHECKS_ROOT) && PYTHONDONTWRITEBYTECODE=1 THREADS=$(CHECKS_THREADS) python3

# INPUTS
# Every check reads the stage named here, as database, netlist and SPEF of
# each level. CHECKS_ESTIMATED=1 takes the placement estimate of the
# parasitics instead, for an earlier stage (CHECKS_STAGE=5_cts, or 4_place,
# where the checks that need a clock tree fail).
CHECKS_STAGE ?= 6_final
CHECKS_ESTIMATED ?=
# CHECKS_BUILD_dsirx_top can name another build of the top, and CHECKS_DESIGN
# and CHECKS_OUT its RTL and the checks' own folder.
CHECKS_BUILD_dsirx_trio ?= build/dsirx_trio
CHECKS_BUILD_dsirx_top ?= build/dsirx_top
CHECKS_DESIGN ?= designs/dsirx_top.json
CHECKS_OUT ?= build/checks
checks_odb = $(CHECKS_BUILD_$(1))/$(CHECKS_STAGE).odb
checks_netlist = $(CHECKS_BUILD_$(1))/$(CHECKS_STAGE).v
checks_spef = $(CHECKS_BUILD_$(1))/$(CHECKS_STAGE).spef
CHECKS_PARTITION_LIB ?= build/dsirx_trio/views/dsirx_trio_SS.lib

# The specification's starting utilisation of each level.
utilisation_dsirx_trio = 58
utilisation_dsirx_top = 52

CHECKS = fourstate scanshift graybus clocks slvt utilisation spares flattiming

.PHONY: checks checks-selftest $(addprefix checks-,$(CHECKS))

# ALL CHECKS
# Every check runs, whatever failed before it, and one line sums them up.
checks:
	@passed=0; failed=0; misses=""; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); misses="$$misses $$check"; fi; \
	done; \
	[ -z "$$misses" ] || echo "checks missed:$$misses"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FUNCTION AND SCAN
checks-fourstate:
	$(CHECKS_PYTHON) checks/fourstate.py --design $(CHECKS_DESIGN) --out $(CHECKS_OUT)/fourstate

checks-scanshift:
	$(CHECKS_PYTHON) checks/scanshift.py --level dsirx_trio --odb $(call checks_odb,dsirx_trio) \
	  --out $(CHECKS_OUT)/scanshift/dsirx_trio
	$(CHECKS_PYTHON) checks/scanshift.py --level dsirx_top --odb $(call checks_odb,dsirx_top) \
	  --partition-odb $(call checks_odb,dsirx_trio) --out $(CHECKS_OUT)/scanshift/dsirx_top

# TIMING
# The Gray bus report goes to runs/ for a sign-off run, with the run's name
# and commit in its header: CHECKS_RUN=t8 GRAYBUS_REPORT=runs/graybus.rpt.
# The flat part needs extracted parasitics of both levels.
CHECKS_RUN ?=
CHECKS_COMMIT ?= $(shell git -C $(CHECKS_ROOT) rev-parse --short HEAD)
GRAYBUS_REPORT ?= $(CHECKS_BUILD_dsirx_top)/reports/graybus.rpt

checks-graybus:
	$(CHECKS_PYTHON) checks/graybus.py --odb $(call checks_odb,dsirx_trio) --report $(GRAYBUS_REPORT) \
	  --out $(CHECKS_OUT)/graybus \
	  $(if $(CHECKS_ESTIMATED),--partition-only,--spef $(call checks_spef,dsirx_trio) \
	  --top-netlist $(call checks_netlist,dsirx_top) --top-spef $(call checks_spef,dsirx_top) \
	  --partition-netlist $(call checks_netlist,dsirx_trio) --partition-spef $(call checks_spef,dsirx_trio)) \
	  $(if $(CHECKS_RUN),--run $(CHECKS_RUN) --commit $(CHECKS_COMMIT))

checks-clocks:
	$(CHECKS_PYTHON) checks/clocks.py --partition-lib $(CHECKS_PARTITION_LIB) --out $(CHECKS_OUT)/clocks \
	  $(if $(CHECKS_ESTIMATED),--partition-odb $(call checks_odb,dsirx_trio) --top-odb $(call checks_odb,dsirx_top),\
	  --partition-netlist $(call checks_netlist,dsirx_trio) --partition-spef $(call checks_spef,dsirx_trio) \
	  --top-netlist $(call checks_netlist,dsirx_top) --top-spef $(call checks_spef,dsirx_top))

checks-flattiming:
	$(CHECKS_PYTHON) checks/flattiming.py --out $(CHECKS_OUT)/flattiming \
	  --top-netlist $(call checks_netlist,dsirx_top) --top-spef $(call checks_spef,dsirx_top) \
	  --partition-netlist $(call checks_netlist,dsirx_trio) --partition-spef $(call checks_spef,dsirx_trio) \
	  $(if $(CHECKS_ESTIMATED),--estimated)

# AREA AND FLAVOURS
checks-slvt:
	$(CHECKS_PYTHON) checks/slvt.py --level dsirx_trio --odb $(call checks_odb,dsirx_trio) --out $(CHECKS_OUT)/slvt
	$(CHECKS_PYTHON) checks/slvt.py --level dsirx_top --odb $(call checks_odb,dsirx_top) --out $(CHECKS_OUT)/slvt \
	  --partition-odb $(call checks_odb,dsirx_trio)

checks-utilisation:
	$(CHECKS_PYTHON) checks/utilisation.py --level dsirx_trio --target $(utilisation_dsirx_trio) \
	  --odb $(call checks_odb,dsirx_trio) --out $(CHECKS_OUT)/utilisation
	$(CHECKS_PYTHON) checks/utilisation.py --level dsirx_top --target $(utilisation_dsirx_top) \
	  --odb $(call checks_odb,dsirx_top) --out $(CHECKS_OUT)/utilisation

# SPARE CELLS
# Both levels run, whatever the first gives, and each prints its own line.
# CHECKS_SPARES_MAP names the map of the spares that a metal-only change uses
# at the top, for example for ECO 2: CHECKS_BUILD_dsirx_top=build/dsirx_top_eco2
# CHECKS_SPARES_MAP=eco/dsirx_top_eco2.map CHECKS_OUT=build/checks_eco2.
CHECKS_SPARES_MAP ?=

checks-spares:
	status=0; \
	$(CHECKS_PYTHON) checks/spares.py --level dsirx_trio --odb $(call checks_odb,dsirx_trio) \
	  --out $(CHECKS_OUT)/spares || status=1; \
	$(CHECKS_PYTHON) checks/spares.py --level dsirx_top --odb $(call checks_odb,dsirx_top) \
	  $(if $(CHECKS_SPARES_MAP),--map $(CHECKS_SPARES_MAP)) --out $(CHECKS_OUT)/spares || status=1; \
	exit $$status

# The picture reads the database as it stands and never asks the flow to
# rebuild it, so it is remade on every call.
CHECKS_KLAYOUT ?= $(or $(KLAYOUT),klayout)
define spares_picture
.PHONY: picture-spares-$(1)
picture-spares-$(1):
	mkdir -p $(CHECKS_BUILD_$(1))/reports $(CHECKS_BUILD_$(1))/logs
	cd $(CHECKS_ROOT) && ODB=$(call checks_odb,$(1)) SHAPES=$(CHECKS_BUILD_$(1))/reports/spares_shapes.txt \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) checks/spares_shapes.tcl \
	  > $(CHECKS_BUILD_$(1))/logs/spares_picture.log 2>&1
	cd $(CHECKS_ROOT) && $(CHECKS_KLAYOUT) -zz -r checks/spares_picture.py \
	  -rd shapes=$(CHECKS_BUILD_$(1))/reports/spares_shapes.txt \
	  -rd image=$(CHECKS_BUILD_$(1))/reports/$(1)_spares.png >> $(CHECKS_BUILD_$(1))/logs/spares_picture.log 2>&1
endef
$(foreach level,dsirx_trio dsirx_top,$(eval $(call spares_picture,$(level))))

# SELF-TEST
# Each check runs once on a planted fault or a broken input and must fail for
# the stated reason. The faults on databases are made from the placed
# partition, and the clock skew fault from the top after its clock tree.
CHECKS_SELFTEST_ODB ?= build/dsirx_trio/4_place.odb
CHECKS_SELFTEST_FLOORPLAN ?= build/dsirx_trio/2_floorplan.odb
CHECKS_SELFTEST_TOP_ODB ?= build/dsirx_top/4_place.odb
CHECKS_SELFTEST_CTS_ODB ?= build/dsirx_trio/5_cts.odb
CHECKS_SELFTEST_TOP_CTS_ODB ?= build/dsirx_top/5_cts.odb

checks-selftest:
	cd $(CHECKS_ROOT) && THREADS=$(CHECKS_THREADS) SELFTEST_ODB=$(CHECKS_SELFTEST_ODB) \
	  SELFTEST_FLOORPLAN=$(CHECKS_SELFTEST_FLOORPLAN) SELFTEST_TOP_ODB=$(CHECKS_SELFTEST_TOP_ODB) \
	  SELFTEST_CTS_ODB=$(CHECKS_SELFTEST_CTS_ODB) SELFTEST_TOP_CTS_ODB=$(CHECKS_SELFTEST_TOP_CTS_ODB) \
	  SELFTEST_PARTITION_LIB=$(CHECKS_PARTITION_LIB) bash checks/selftest.sh
