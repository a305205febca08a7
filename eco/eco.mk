# ECO 2 SOURCES
# The status clear takes a second bit, which clears the sticky overflow bits
# and keeps the counters. The frozen RTL, bench and model stay as they are.
# Their copy in build/eco2/src takes the patches of eco/ and is made again
# whenever the content of a source or a patch changes. A patch that needs an
# offset or fuzz to apply fails the target.
ECO2_SRC := build/eco2/src
ECO2_PATCHES := eco/dsirx_dcs_config.patch eco/dsirx_status.patch eco/dsirx_top.patch eco/dsirx_model.patch \
  eco/dsirx_tb_pkg.patch eco/dsirx_top_tb.patch
ECO2_INPUTS := rtl tb model designs/dsirx_top.json $(ECO2_PATCHES) eco/eco.mk

.PHONY: eco2-sources
eco2-sources:
	@digest=$$(find $(ECO2_INPUTS) -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -c1-64); \
	if [ -f $(ECO2_SRC)/.inputs ] && [ "$$(cat $(ECO2_SRC)/.inputs)" = "$$digest" ]; then \
	  echo "eco2-sources: $(ECO2_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO2_SRC); \
	mkdir -p $(ECO2_SRC)/designs; \
	cp -r rtl tb model $(ECO2_SRC)/; \
	cp designs/dsirx_top.json $(ECO2_SRC)/designs/; \
	for patch in $(ECO2_PATCHES); do \
	  output=$$(patch -p1 -d $(ECO2_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch 2>&1); \
	  status=$$?; \
	  echo "$$output" | sed "s|^|$$patch: |"; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -qiE "offset|fuzz|reject"; then \
	    echo "eco2-sources: $$patch does not apply cleanly"; rm -rf $(ECO2_SRC); exit 1; \
	  fi; \
	done; \
	echo "$$digest" > $(ECO2_SRC)/.inputs

# FUNCTION
# The ECO's own checks of RTL, bench, model and the planted release 2.0 rule.
.PHONY: eco2-model-self-test ci-eco2-function
eco2-model-self-test: eco2-sources
	python3 $(ECO2_SRC)/model/dsirx_model.py --self-test

ci-eco2-function: eco2-sources
	$(SIGNOFF) run signoff/dsirx_top_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants,faults \
	  --out build/check/dsirx_top_eco2.function

# LONG RUN
# A saturated sts_header_errors that counts at the edge of a status clear, on
# the patched copy. It needs 65,540 bursts, so it stays outside CI.
.PHONY: eco2-saturation
eco2-saturation: eco2-sources
	python3 $(ECO2_SRC)/tb/long_runs.py saturation_clear --threads $(LONG_RUNS_THREADS) \
	  --out $(abspath build/eco2/long_runs)
