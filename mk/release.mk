# The final DEF and GDS of the base, revision B, D4 and F85 must stay release 1.4's

.PHONY: release-hashes

# runs/release_1.4.sha256 holds the hashes of the files that the release 1.4 runs signed off,
# written by scripts/release_check.py --write on that build. The merge stamps each GDS with the
# time that it was written, so a GDS is compared without those dates. The files of releases 1.0
# to 1.3 in runs/ hold the hashes of earlier layouts, which their own commits build.
RELEASE_HASHES := runs/release_1.4.sha256
RELEASE_BAD := $(BUILD)/release_bad

release-hashes: $(OUT)/final.def $(OUT)/final.gds p4-gds revb-route revb-gds f85-gds
	@mkdir -p $(LOGS)
	python3 scripts/release_check.py $(RELEASE_HASHES) --root $(BUILD)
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
