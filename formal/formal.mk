# Formal proof of the status block at a status clear, every input free. The
# goal fails unless the proof and the covers both end PASS. An undecided
# result, a time-out or an error fails it, as does a task that left no status.
FORMAL_OUT := build/formal
FORMAL_JOBS ?= 2
FORMAL_STATUS := formal/dsirx_status_clear.sby

.PHONY: formal-status formal-status-fault
formal-status:
	@rm -rf $(FORMAL_OUT)/status_prove $(FORMAL_OUT)/status_cover && mkdir -p $(FORMAL_OUT)
	@start=$$SECONDS; \
	sby -j $(FORMAL_JOBS) --prefix $(FORMAL_OUT)/status $(FORMAL_STATUS) prove cover > $(FORMAL_OUT)/status.log 2>&1; \
	status=$$?; failed=0; \
	grep -E "summary: +(engine_|reached cover)" $(FORMAL_OUT)/status.log; \
	for task in prove cover; do \
	  verdict=$$(cut -d ' ' -f 1 $(FORMAL_OUT)/status_$$task/status 2>/dev/null); \
	  echo "formal-status: $$task $${verdict:-ERROR}"; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; \
	echo "formal-status: $$((SECONDS - start)) s, log in $(FORMAL_OUT)/status.log"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# PLANTED FAULT
# The same proof on the clear of release 1.1, which zeroes every counter and
# sticky bit at its edge. The goal succeeds only if the proof fails, and
# exactly on the seven assertions of a clearing edge. The fault task reads its
# RTL from build/formal/fault, so FORMAL_OUT is fixed.
FORMAL_STATUS_FAULT := tests/faults/bench/old_clear.patch

formal-status-fault:
	@rm -rf $(FORMAL_OUT)/fault $(FORMAL_OUT)/status_fault && mkdir -p $(FORMAL_OUT)/fault/rtl/top
	@cp rtl/top/dsirx_status.sv $(FORMAL_OUT)/fault/rtl/top/
	@patch -p1 -d $(FORMAL_OUT)/fault --batch --forward --fuzz=0 --no-backup-if-mismatch < $(FORMAL_STATUS_FAULT) \
	  || { echo "formal-status-fault: $(FORMAL_STATUS_FAULT) does not apply"; exit 1; }
	@sby --prefix $(FORMAL_OUT)/status $(FORMAL_STATUS) fault > $(FORMAL_OUT)/status_fault.log 2>&1; \
	status=$$?; \
	verdict=$$(cut -d ' ' -f 1 $(FORMAL_OUT)/status_fault/status 2>/dev/null); \
	failed=$$(grep -o "failed assertion [^ ]*" $(FORMAL_OUT)/status_fault/FAIL 2>/dev/null \
	  | sed 's/^failed assertion dsirx_status_clear\.//' | sort -u); \
	echo "$$failed" | sed '/^$$/d; s/^/formal-status-fault: failed /'; \
	echo "formal-status-fault: fault $${verdict:-ERROR}, expected FAIL"; \
	[ $$status -eq 0 ] && [ "$$verdict" = FAIL ] \
	  && [ $$(echo "$$failed" | grep -c '_at_clear$$') -eq 7 ] && ! echo "$$failed" | grep -qv '_at_clear$$'

# EVENTS AT A STATUS CLEAR
# Proof on the deskew, merge, payload CRC, DCS and line-buffer blocks with the
# partition read sides free. The goal fails unless the proof and the covers
# both end PASS, and an undecided result, a time-out, an error or a missing
# status fails it.
FORMAL_EVENTS := formal/dsirx_status_events.sby

.PHONY: formal-events formal-events-fault
formal-events:
	@rm -rf $(FORMAL_OUT)/events_prove $(FORMAL_OUT)/events_cover && mkdir -p $(FORMAL_OUT)
	@start=$$SECONDS; \
	sby -j $(FORMAL_JOBS) --prefix $(FORMAL_OUT)/events $(FORMAL_EVENTS) prove cover > $(FORMAL_OUT)/events.log 2>&1; \
	status=$$?; failed=0; \
	grep -E "summary: +engine_|Reached cover statement|Unreached cover statement" $(FORMAL_OUT)/events.log | sed "s/.*engine_0: ## *[0-9:]* *//"; \
	for task in prove cover; do \
	  verdict=$$(cut -d ' ' -f 1 $(FORMAL_OUT)/events_$$task/status 2>/dev/null); \
	  echo "formal-events: $$task $${verdict:-ERROR}"; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; \
	echo "formal-events: $$((SECONDS - start)) s, log in $(FORMAL_OUT)/events.log"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# PLANTED FAULT
# The same proof with the DCS write, and so the status clear, one edge early.
# The goal succeeds only if the proof fails on exactly the six assertions that
# such a clear breaks. The fault task reads its RTL from build/formal/early_clear,
# so FORMAL_OUT is fixed.
FORMAL_EVENTS_FAULT := tests/faults/formal/early_clear.patch
FORMAL_EVENTS_BROKEN := clear_four_edges crc_after_clear crc_before_clear dropped_before_clear lost_before_clear written_before_clear

formal-events-fault:
	@rm -rf $(FORMAL_OUT)/early_clear $(FORMAL_OUT)/events_fault && mkdir -p $(FORMAL_OUT)/early_clear/rtl/top
	@cp rtl/top/dsirx_payload_crc.sv $(FORMAL_OUT)/early_clear/rtl/top/
	@patch -p1 -d $(FORMAL_OUT)/early_clear --batch --forward --fuzz=0 --no-backup-if-mismatch < $(FORMAL_EVENTS_FAULT) \
	  || { echo "formal-events-fault: $(FORMAL_EVENTS_FAULT) does not apply"; exit 1; }
	@start=$$SECONDS; \
	sby --prefix $(FORMAL_OUT)/events $(FORMAL_EVENTS) fault > $(FORMAL_OUT)/events_fault.log 2>&1; \
	status=$$?; \
	verdict=$$(cut -d ' ' -f 1 $(FORMAL_OUT)/events_fault/status 2>/dev/null); \
	failed=$$(grep -o "failed assertion [^ ]*" $(FORMAL_OUT)/events_fault/FAIL 2>/dev/null \
	  | sed 's/^failed assertion dsirx_status_events\.//' | LC_ALL=C sort -u | tr '\n' ' ' | sed 's/ $$//'); \
	for name in $$failed; do echo "formal-events-fault: failed $$name"; done; \
	echo "formal-events-fault: fault $${verdict:-ERROR}, expected FAIL on $(words $(FORMAL_EVENTS_BROKEN)) assertions, $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && [ "$$verdict" = FAIL ] && [ "$$failed" = "$(FORMAL_EVENTS_BROKEN)" ]

# ECO 2 STATUS CLEAR
# Proof on the DCS and status blocks of the ECO 2 copy (build/eco2/src)
# together, with the DCS decoder's inputs and the events free, and one
# assertion for each row of the status clear's table. The goal fails unless
# the proof and the covers both end PASS, and an undecided result, a time-out,
# an error or a missing status fails it.
FORMAL_ECO2_OUT := build/formal_eco2
FORMAL_ECO2 := formal/dsirx_clear_eco2.sby

.PHONY: formal-eco2 formal-eco2-fault
formal-eco2: eco2-sources
	@rm -rf $(FORMAL_ECO2_OUT)/clear_prove $(FORMAL_ECO2_OUT)/clear_cover && mkdir -p $(FORMAL_ECO2_OUT)
	@start=$$SECONDS; \
	sby -j $(FORMAL_JOBS) --prefix $(FORMAL_ECO2_OUT)/clear $(FORMAL_ECO2) prove cover > $(FORMAL_ECO2_OUT)/clear.log 2>&1; \
	status=$$?; failed=0; \
	grep -E "summary: +engine_|Reached cover statement|Unreached cover statement" $(FORMAL_ECO2_OUT)/clear.log \
	  | sed "s/.*engine_0: ## *[0-9:]* *//"; \
	for task in prove cover; do \
	  verdict=$$(cut -d ' ' -f 1 $(FORMAL_ECO2_OUT)/clear_$$task/status 2>/dev/null); \
	  echo "formal-eco2: $$task $${verdict:-ERROR}"; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; \
	echo "formal-eco2: $$((SECONDS - start)) s, log in $(FORMAL_ECO2_OUT)/clear.log"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# PLANTED FAULT
# The same proof with the release 2.0 rule in the DCS block, where only bit 0
# clears the sticky bits. The goal succeeds only if the proof fails on the
# assertion of row 10 and on no other. The fault task reads its RTL from
# build/formal_eco2/fault, so FORMAL_ECO2_OUT is fixed.
FORMAL_ECO2_FAULT := tests/faults/eco2/old_clear.patch

formal-eco2-fault: eco2-sources
	@rm -rf $(FORMAL_ECO2_OUT)/fault $(FORMAL_ECO2_OUT)/clear_fault && mkdir -p $(FORMAL_ECO2_OUT)/fault/rtl/top
	@cp $(ECO2_SRC)/rtl/top/dsirx_dcs_config.sv $(FORMAL_ECO2_OUT)/fault/rtl/top/
	@patch -p1 -d $(FORMAL_ECO2_OUT)/fault --batch --forward --fuzz=0 --no-backup-if-mismatch < $(FORMAL_ECO2_FAULT) \
	  || { echo "formal-eco2-fault: $(FORMAL_ECO2_FAULT) does not apply"; exit 1; }
	@start=$$SECONDS; \
	sby --prefix $(FORMAL_ECO2_OUT)/clear $(FORMAL_ECO2) fault > $(FORMAL_ECO2_OUT)/clear_fault.log 2>&1; \
	status=$$?; \
	verdict=$$(cut -d ' ' -f 1 $(FORMAL_ECO2_OUT)/clear_fault/status 2>/dev/null); \
	failed=$$(grep -o "failed assertion [^ ]*" $(FORMAL_ECO2_OUT)/clear_fault/FAIL 2>/dev/null \
	  | sed 's/^failed assertion dsirx_clear_eco2\.//' | LC_ALL=C sort -u | tr '\n' ' ' | sed 's/ $$//'); \
	for name in $$failed; do echo "formal-eco2-fault: failed $$name"; done; \
	echo "formal-eco2-fault: fault $${verdict:-ERROR}, expected FAIL on row_10 alone, $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && [ "$$verdict" = FAIL ] && [ "$$failed" = "row_10" ]
