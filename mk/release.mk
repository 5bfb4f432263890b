# The base's final DEF and GDS must stay release 1.0's, D4's release 1.1's, revision B's release 1.2's and
# F85's release 1.3's, and release 1.0's revision B must still build from its steps

.PHONY: release-hashes

# runs/release_1.0.sha256 holds the hashes of the files that runs r11 and r12 signed off and
# released (commit d65d8da), and runs/release_1.1.sha256 those of D4 in runs r14 and r15 (commit
# 5ce5aaf), each written by scripts/release_check.py --write on that build. The merge stamps each
# GDS with the time that it was written, so a GDS is compared without those dates. Revision B
# changed in release 1.2 by its scan stitch, which works on the result of release 1.0's reorder
# and backlog steps, so the backlog step's DEF must be release 1.0's revision B.
# runs/release_1.2.sha256 holds the amended revision B's final DEF and GDS from run r17 (commit
# 2e4df18), written the same way, and runs/release_1.3.sha256 F85's from run r20.
RELEASE_HASHES := runs/release_1.0.sha256
RELEASE_P4_HASHES := runs/release_1.1.sha256
RELEASE_REVB_HASHES := runs/release_1.2.sha256
RELEASE_F85_HASHES := runs/release_1.3.sha256
RELEASE_BAD := $(BUILD)/release_bad
RELEASE_REVB_1_0 := $(BUILD)/release_revb_1.0

release-hashes: $(OUT)/final.def $(OUT)/final.gds $(BUILD)/revb/backlog.def p4-gds revb-route revb-gds f85-gds
	@mkdir -p $(LOGS) $(RELEASE_REVB_1_0)/revb
	python3 scripts/release_check.py $(RELEASE_HASHES) --root $(BUILD) --only drs/final.def --only drs/final.gds
	python3 scripts/release_check.py $(RELEASE_P4_HASHES) --root $(BUILD)
	python3 scripts/release_check.py $(RELEASE_REVB_HASHES) --root $(BUILD)
	python3 scripts/release_check.py $(RELEASE_F85_HASHES) --root $(BUILD)
	@ln -sfn $(abspath $(BUILD))/revb/backlog.def $(RELEASE_REVB_1_0)/revb/final.def
	python3 scripts/release_check.py $(RELEASE_HASHES) --root $(RELEASE_REVB_1_0) --only revb/final.def
	@rm -rf $(RELEASE_BAD)
	@mkdir -p $(RELEASE_BAD)/drs
	@sed '$$s/$$/ /' $(OUT)/final.def > $(RELEASE_BAD)/drs/final.def
	@cp $(OUT)/final.gds $(RELEASE_BAD)/drs/final.gds
	@printf X | dd of=$(RELEASE_BAD)/drs/final.gds bs=1 seek=38 conv=notrunc status=none
	@log=$(LOGS)/release_hashes_bad_input.log; \
	if python3 scripts/release_check.py $(RELEASE_HASHES) --root $(RELEASE_BAD) --only drs/final.def --only drs/final.gds > $$log 2>&1; then \
		echo "FAIL release hashes: a base DEF with one byte added and a GDS with its library name changed passed"; exit 1; fi; \
	grep -q '^FAIL drs/final.def: differs' $$log && grep -q '^FAIL drs/final.gds: differs' $$log || \
		{ echo "FAIL release hashes: the bad DEF and GDS did not both fail, see $$log"; exit 1; }
	@echo "release hashes: a base DEF with one byte added and a GDS with its library name changed fail, as they must"
