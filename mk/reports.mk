# Path reports on the sign-off's own parasitics

PATH_SIGNOFF_DIR = $(BUILD)/signoff/drs
PATH_TIMER_HOOK ?= tools/signoff_timer.tcl
PATH_SESSIONS := func:ss_100C_1v60 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95
PATH_TIMEOUT := 900
PATH_CONFIG ?= base

# A class that matches registers and a macro but no path between them must fail.
PATH_BAD_CLASS := {no path: ring frame to L9 address} func {max min} {cells u_ring.frame_data*} {pins u_heap.u_l9.u_macro/addr*}

.PHONY: report-paths report-paths-p4 report-paths-f85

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

# F85's classes on F85's build, sign-off and constraints
report-paths-f85:
	$(MAKE) --no-print-directory report-paths OUT=$(BUILD)/f85 PATH_SIGNOFF_DIR=$(BUILD)/signoff/drs_f85 PATH_CONFIG=f85 \
		FUNC_SDC=flow/f85/drs_func.sdc SHIFT_SDC=flow/f85/drs_shift.sdc

# The output classes' worst setup at ss in mode func, under the sign-off's reading of the output
# budgets and under the stricter one (capture at the reference pin's early arrival, with the tree
# it shares with the launching register credited), for each configuration that has a sign-off.
# Name, build folder, sign-off folder, class set, functional constraints
OUTPUT_CONFIGS := base:$(OUT):drs:base:$(FUNC_SDC) revb:$(BUILD)/revb:drs_revb:base:$(FUNC_SDC) \
	p4:$(BUILD)/p4:drs_p4:p4:$(FUNC_SDC) f85:$(BUILD)/f85:drs_f85:f85:flow/f85/drs_func.sdc
OUTPUT_TABLE := $(BUILD)/reports/outputs_by_reading.txt

.PHONY: report-outputs
report-outputs:
	@mkdir -p $(LOGS) $(dir $(OUTPUT_TABLE))
	@status=0; rows=$$(mktemp); \
	for entry in $(OUTPUT_CONFIGS); do \
		IFS=: read -r name out signoff config sdc <<< "$$entry"; \
		for reading in signoff strict; do \
			log=$(LOGS)/outputs_$${name}_$$reading.log; \
			if DRS_OUT=$$out DRS_CONFIG=$$config DRS_MODE=func DRS_CORNER=ss_100C_1v60 DRS_SIGNOFF=$(BUILD)/signoff/$$signoff \
				DRS_FUNC_SDC=$$sdc DRS_READING=$$reading DRS_CLASSES='* out' DRS_TIMER_HOOK=$(PATH_TIMER_HOOK) \
				timeout $(PATH_TIMEOUT) $(PNR) scripts/report_paths.tcl > $$log 2>&1 \
				&& [ $$(grep -c '^PASS .* out  *setup' $$log) -eq 6 ]; then \
				awk -v name=$$name -v reading=$$reading '/^PASS .* out +setup/ {print name, reading, $$2, $$5}' $$log >> $$rows; \
			else echo "FAIL outputs $$name $$reading: no six output classes, see $$log"; status=1; fi; \
		done; \
	done; \
	{ echo "output classes' worst setup slack at ss_100C_1v60, mode func, ns: sign-off reading / stricter reading"; \
	  printf '%-8s %-10s %10s %10s %10s\n' config class sign-off stricter difference; \
	  awk '{key = $$1 " " $$3; if ($$2 == "signoff") s[key] = $$4; else t[key] = $$4; if (!(key in seen)) {seen[key] = 1; order[++n] = key}} \
	       END {for (i = 1; i <= n; i++) {split(order[i], f, " "); printf "%-8s %-10s %+10.3f %+10.3f %+10.3f\n", f[1], f[2], s[order[i]], t[order[i]], t[order[i]] - s[order[i]]}}' $$rows; \
	} > $(OUTPUT_TABLE); rm -f $$rows; \
	cat $(OUTPUT_TABLE); \
	exit $$status
