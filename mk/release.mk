# The base's and revision B's final DEF and GDS must stay release 1.0's

.PHONY: release-hashes

# runs/release_1.0.sha256 holds the hashes of the files that runs r11 and r12 signed off and
# released (commit d65d8da), written by scripts/release_check.py --write on that build. The merge
# stamps each GDS with the time that it was written, so a GDS is compared without those dates.
RELEASE_HASHES := runs/release_1.0.sha256
RELEASE_BAD := $(BUILD)/release_bad

release-hashes: $(OUT)/final.def $(OUT)/final.gds revb-route revb-gds
	@mkdir -p $(LOGS)
	python3 scripts/release_check.py $(RELEASE_HASHES) --root $(BUILD)
	@rm -rf $(RELEASE_BAD)
	@mkdir -p $(RELEASE_BAD)/drs $(RELEASE_BAD)/revb
	@sed '$$s/$$/ /' $(OUT)/final.def > $(RELEASE_BAD)/drs/final.def
	@cp $(OUT)/final.gds $(RELEASE_BAD)/drs/final.gds
	@printf X | dd of=$(RELEASE_BAD)/drs/final.gds bs=1 seek=38 conv=notrunc status=none
	@ln -s $(abspath $(BUILD))/revb/final.def $(RELEASE_BAD)/revb/final.def
	@ln -s $(abspath $(BUILD))/revb/final.gds $(RELEASE_BAD)/revb/final.gds
	@log=$(LOGS)/release_hashes_bad_input.log; \
	if python3 scripts/release_check.py $(RELEASE_HASHES) --root $(RELEASE_BAD) > $$log 2>&1; then \
		echo "FAIL release hashes: a base DEF with one byte added and a GDS with its library name changed passed"; exit 1; fi; \
	grep -q '^FAIL drs/final.def: differs' $$log && grep -q '^FAIL drs/final.gds: differs' $$log || \
		{ echo "FAIL release hashes: the bad DEF and GDS did not both fail, see $$log"; exit 1; }
	@echo "release hashes: a base DEF with one byte added and a GDS with its library name changed fail, as they must"
