# ECO 2 on the base's routed top, in metal alone. The base's scripts and
# databases are left as they are. The patched RTL is synthesised again for
# equivalence, the hand-written gate patch is mapped onto free spares of the
# base's final database, only the patch's nets are routed, and the result is
# written to build/dsirx_top_eco2.
ECO2 = build/dsirx_top_eco2
ECO2_START = build/dsirx_top/6_final.odb
ECO2_GATES = eco/eco2_gates.tsv
ECO2_MAP = eco/dsirx_top_eco2.map
SDC_dsirx_top_eco2 = flow/constraints/dsirx_top.sdc
eco2_map_settings = LEVEL=dsirx_top ECO_START=$(ECO2_START) ECO_GATES=$(ECO2_GATES) ECO_MAP=$(ECO2_MAP) ECO_REACH=30
eco2_route_settings = LEVEL=dsirx_top ECO_TOP_LAYER=M3
eco2_final_settings = LEVEL=dsirx_top CORNERS='SS FF'
eco2_top_inputs = $(call top_inputs,dsirx_top)

# SYNTHESIS OF THE PATCHED RTL
# The top's configuration and settings, read from a copy beside the patched
# sources so that its paths resolve there.
ECO2_SYNTH_SRC = $(ECO2)/synth_src
eco2_synth_inputs = $(sort $(wildcard $(ECO2_SRC)/rtl/*/*.sv)) $(wildcard flow/dsirx_top/*) \
  flow/constraints/dsirx_top.sdc flow/synth.mk flow/eco2.mk

.PHONY: eco2-synth
eco2-synth: eco2-sources
	@mkdir -p $(ECO2)/synth
	@hash=$$( { sha256sum $(eco2_synth_inputs); echo "$(SYNTH_SETTINGS)"; } | sha256sum | cut -d ' ' -f 1 ); \
	stamp=$(ECO2)/synth/inputs.sha256; \
	if [ -f $(ECO2)/synth/1_2_yosys.v ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "eco2-synth: inputs unchanged, $(ECO2)/synth is up to date"; \
	else \
	  rm -rf $$stamp $(ECO2_SYNTH_SRC) && mkdir -p $(ECO2_SYNTH_SRC)/flow && \
	  cp -r $(ECO2_SRC)/rtl $(ECO2_SYNTH_SRC)/ && cp -r flow/dsirx_top flow/constraints $(ECO2_SYNTH_SRC)/flow/ && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO2_SYNTH_SRC))/flow/dsirx_top/config.mk \
	    WORK_HOME=$(abspath $(ECO2)) RESULTS_DIR=$(abspath $(ECO2))/synth LOG_DIR=$(abspath $(ECO2))/synth/logs \
	    REPORTS_DIR=$(abspath $(ECO2))/synth/reports OBJECTS_DIR=$(abspath $(ECO2))/synth/objects \
	    $(SYNTH_SETTINGS) clean_synth $(abspath $(ECO2))/synth/1_2_yosys.v && \
	  echo $$hash > $$stamp; \
	fi

$(ECO2)/synth/1_2_yosys.v: eco2-synth ;

# MAP
# The gate patch goes onto the nearest free spares of the base's final
# database. The stage fails when the map it writes differs from the committed
# one, which the spares check reads.
$(eval $(call stage,dsirx_top_eco2,eco2_map,eco_map.tcl,\
  $(ECO2_START) $(ECO2_GATES) $(ECO2_MAP) flow/scripts/eco_map.tcl $(eco2_top_inputs),\
  $(ECO2)/eco2_map.odb,$(eco2_map_settings)))

# ROUTE
# A scratch session holds every other net as special wiring and routes the
# patch's nets on M2 and M3. Its database is kept for inspection only.
$(eval $(call stage,dsirx_top_eco2,eco2_route,eco_spare_route.tcl,\
  $(ECO2)/eco2_map.odb flow/scripts/eco_spare_route.tcl $(eco2_top_inputs),\
  $(ECO2)/eco2_route.odb,$(eco2_route_settings)))

# FINAL
# The patch's wiring goes into the mapped database. Cells and fill are the
# base's, so nothing is placed or filled here.
$(eval $(call stage,dsirx_top_eco2,6_final,eco_final.tcl,\
  $(ECO2)/eco2_route.odb flow/constraints/dsirx_top.sdc flow/scripts/eco_final.tcl flow/scripts/check_supplies.tcl \
  $(eco2_top_inputs),\
  $(ECO2)/6_final.odb,$(eco2_final_settings)))

$(ECO2)/6_final.gds: $(ECO2)/6_final.odb flow/scripts/merge_gds.py $(macro_gds_dsirx_top)
	$(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd design=dsirx_top \
	  -rd def_file=$(ECO2)/6_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(cells_lef) $(macro_lef_dsirx_top)" -rd gds_files="$(macro_gds_dsirx_top) $(cells_gds)" \
	  -rd allow_empty='fakeram.*' -rd out_file=$(ECO2)/6_final.new.gds > $(ECO2)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO2)/logs/6_gds.log; exit 1; }
	mv $(ECO2)/6_final.new.gds $@

# REPORTS
# The masks that changed, layer by layer against the base's GDS, and a
# picture of the patch with its spares and wires.
$(ECO2)/reports/eco2_layers.rpt: $(ECO2)/6_final.gds build/dsirx_top/6_final.gds flow/scripts/gds_layer_diff.py
	$(KLAYOUT) -b -r flow/scripts/gds_layer_diff.py -rd base=build/dsirx_top/6_final.gds -rd eco=$(ECO2)/6_final.gds \
	  -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd report=$@.new > $(ECO2)/logs/eco2_layers.log 2>&1 \
	  || { tail -n 20 $(ECO2)/logs/eco2_layers.log; exit 1; }
	mv $@.new $@
	cat $@

$(ECO2)/reports/dsirx_top_eco2_patch.png: $(ECO2)/6_final.odb $(ECO2_MAP) flow/scripts/eco_picture_shapes.tcl \
  flow/scripts/eco_picture.py
	env BUILD_DIR=$(ECO2) ECO_MAP=$(ECO2_MAP) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/scripts/eco_picture_shapes.tcl > $(ECO2)/logs/eco2_picture.log 2>&1
	$(KLAYOUT) -zz -r flow/scripts/eco_picture.py -rd shapes=$(ECO2)/reports/eco2_picture_shapes.txt \
	  -rd image=$@ >> $(ECO2)/logs/eco2_picture.log 2>&1

$(ECO2)/reports/dsirx_top_eco2_routed.png: $(ECO2)/6_final.gds flow/scripts/gds_picture.py
	$(KLAYOUT) -zz -r flow/scripts/gds_picture.py -rd gds=$< \
	  -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@ > $(ECO2)/logs/6_picture.log 2>&1

.PHONY: eco2-map eco2-route eco2-final eco2-gds eco2-reports
eco2-map: $(ECO2)/eco2_map.odb
eco2-route: $(ECO2)/eco2_route.odb
eco2-final: $(ECO2)/6_final.odb
eco2-gds: $(ECO2)/6_final.gds
eco2-reports: $(ECO2)/reports/eco2_layers.rpt $(ECO2)/reports/dsirx_top_eco2_patch.png \
  $(ECO2)/reports/dsirx_top_eco2_routed.png

# LONG RUN
# The maximum-skew workload on the patched RTL, the partition and the ECO's
# top, with the patched copy's own bench.
.PHONY: eco2-maxskew
eco2-maxskew: eco2-sources
	python3 $(ECO2_SRC)/tb/long_runs.py maxskew --seeds $(LONG_RUNS_SEEDS) --jobs $(LONG_RUNS_JOBS) \
	  --threads $(LONG_RUNS_THREADS) --partition-netlist $(abspath build/dsirx_trio/6_final.v) \
	  --top-netlist $(abspath $(ECO2)/6_final.v) --out $(abspath $(ECO2)/long_runs)

# PLANTED FAULT
# A gate patch that asks for a cell type that no spare group carries. The
# goal succeeds only if the map stage stops on it and names the gate.
ECO2_FAULT_OUT = build/eco2_fault
.PHONY: eco2-map-fault
eco2-map-fault: $(ECO2_START)
	@rm -rf $(ECO2_FAULT_OUT) && mkdir -p $(ECO2_FAULT_OUT)/reports
	@env $(call environment,dsirx_top) BUILD_DIR=$(ECO2_FAULT_OUT) $(eco2_map_settings) \
	  ECO_GATES=tests/faults/eco2/no_spare_type.tsv ECO_MAP=$(ECO2_FAULT_OUT)/none.map \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/eco_map.tcl > $(ECO2_FAULT_OUT)/eco2_map.log 2>&1; \
	status=$$?; grep -m1 "no free" $(ECO2_FAULT_OUT)/eco2_map.log; \
	if [ $$status -ne 0 ] && grep -q "gate overflow_clear: no free AND2x2 spare" $(ECO2_FAULT_OUT)/eco2_map.log; then \
	  echo "eco2-map-fault: the map stage stopped on the patch, as expected"; \
	else echo "eco2-map-fault: the map stage did not stop on the patch"; exit 1; fi
