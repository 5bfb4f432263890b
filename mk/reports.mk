# Path reports on the sign-off's own parasitics

PATH_SIGNOFF_DIR = $(BUILD)/signoff/drs
PATH_TIMER_HOOK ?= tools/signoff_timer.tcl
PATH_SESSIONS := func:ss_100C_1v60 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95
PATH_TIMEOUT := 900
PATH_CONFIG ?= base

# A class that matches registers and a macro but no path between them must fail.
PATH_BAD_CLASS := {no path: ring frame to L9 address} func {max min} {cells u_ring.frame_data*} {pins u_heap.u_l9.u_macro/addr*}

.PHONY: report-paths report-paths-p4

# Reads the build and the sign-off as they stand, so it never starts either.
report-paths:
	@mkdir -p $(LOGS)
	@for file in $(OUT)/final.odb $(VIEWS)/$(TOP)_spares.csv $(PATH_SIGNOFF_DIR)/report.json; do \
		test -s $$file || { echo "FAIL paths: $$file is missing; run make signoff first"; exit 1; }; \
	done
	@status=0; \
	for session in $(PATH_SESSIONS); do \
		mode=$${session%%:*}; corner=$${session#*:}; log=$(LOGS)/paths_$${mode}_$$corner.log; \
		DRS_CONFIG=$(PATH_CONFIG) DRS_MODE=$$mode DRS_CORNER=$$corner DRS_SIGNOFF=$(PATH_SIGNOFF_DIR) DRS_TIMER_HOOK=$(PATH_TIMER_HOOK) \
			timeout $(PATH_TIMEOUT) $(PNR) scripts/report_paths.tcl > $$log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) (func|shift) |^FAIL |^worst ' $$log || true; \
		grep -q '^worst ' $$log || { echo "FAIL paths $$mode $$corner: no result, see $$log"; status=1; }; \
		echo "paths: $$(grep -c '^PASS ' $$log) passed, $$(grep -c '^FAIL ' $$log) failed, see $(OUT)/reports/paths_$${mode}_$$corner.txt"; \
	done; \
	log=$(LOGS)/paths_bad_input.log; \
	if DRS_CONFIG=$(PATH_CONFIG) DRS_MODE=func DRS_CORNER=ff_n40C_1v95 DRS_SIGNOFF=$(PATH_SIGNOFF_DIR) DRS_TIMER_HOOK=$(PATH_TIMER_HOOK) \
		DRS_EXTRA_CLASS='$(PATH_BAD_CLASS)' timeout $(PATH_TIMEOUT) $(PNR) scripts/report_paths.tcl > $$log 2>&1; then \
		echo "FAIL paths: passed a class without a path"; status=1; \
	elif grep -q '^FAIL no path: ring frame to L9 address' $$log; then \
		echo "paths: fails on a class without a path, as it must"; \
	else echo "FAIL paths: the bad class did not fail as a class, see $$log"; status=1; fi; \
	echo "paths: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# D4's classes on D4's build and sign-off
report-paths-p4:
	$(MAKE) --no-print-directory report-paths OUT=$(P4) PATH_SIGNOFF_DIR=$(BUILD)/signoff/drs_p4 PATH_CONFIG=p4
