# Bench runs outside CI: the maximum-skew workload on RTL and both routed
# netlists, and a status clear that meets a header error on a saturated
# counter, on RTL. Each writes its table to LONG_RUNS_OUT.
LONG_RUNS_OUT ?= build/long_runs
LONG_RUNS_SEEDS ?= 12
LONG_RUNS_JOBS ?= 2
LONG_RUNS_THREADS ?= 4

.PHONY: maxskew saturation-clear
maxskew:
	python3 tb/long_runs.py maxskew --seeds $(LONG_RUNS_SEEDS) --jobs $(LONG_RUNS_JOBS) \
	  --threads $(LONG_RUNS_THREADS) --out $(LONG_RUNS_OUT)

saturation-clear:
	python3 tb/long_runs.py saturation_clear --threads $(LONG_RUNS_THREADS) --out $(LONG_RUNS_OUT)
