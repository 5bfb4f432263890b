# Revision B sources: patched copies of the frozen RTL, testbench and model

.PHONY: revb-src

REVB_SRC_OUT := $(BUILD)/revb
REVB_SRC_RTL_FILES := $(shell find rtl -type f | LC_ALL=C sort)
REVB_SRC_BASE_FILES := $(shell find rtl tb model -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

# reorder first, then backlog, then the bench and model patches
REVB_SRC_RTL_PATCHES := eco/rtl_reorder.patch eco/rtl_backlog.patch
REVB_SRC_RTL_PATCHES += $(filter-out $(REVB_SRC_RTL_PATCHES),$(sort $(wildcard eco/rtl_*.patch)))
REVB_SRC_PATCHES := $(REVB_SRC_RTL_PATCHES) $(sort $(wildcard eco/tb_*.patch)) $(sort $(wildcard eco/model_*.patch))
REVB_SRC_DESIGN_PATCH := $(wildcard eco/design.patch)

define revb_src_need
	@for patch in $(1); do test -f $$patch || { echo "revb-src: $$patch is missing"; exit 1; }; done
endef

# Folder, folders copied, patches in order. The old copy goes first, so that a patch that does not apply
# exactly (fuzz, a reversed or repeated hunk) leaves no copy behind to be used by mistake.
define revb_src_copy
	$(call revb_src_need,$(3))
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -R $(2) $(1).new/
	@for patch in $(3); do \
		if patch -d $(1).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-i $(CURDIR)/$$patch > $(1).log 2>&1; then \
			echo "revb-src: applied $$patch to $(1)"; \
		else \
			cat $(1).log; echo "revb-src: $$patch does not apply to $(2) of $(1)"; exit 1; \
		fi; \
	done
	@$(if $(strip $(3)),sha256sum $(3),true) > $(1).new/patches.txt
	mv $(1).new $(1)
endef

# reorder alone
$(REVB_SRC_OUT)/src_reorder.stamp: FORCE
	$(call revb_src_need,eco/rtl_reorder.patch)
	$(call stamp,$(REVB_SRC_RTL_FILES) eco/rtl_reorder.patch,copy rtl patch eco/rtl_reorder.patch)

$(REVB_SRC_OUT)/src_reorder/patches.txt: $(REVB_SRC_OUT)/src_reorder.stamp
	$(call revb_src_copy,$(REVB_SRC_OUT)/src_reorder,rtl,eco/rtl_reorder.patch)

$(REVB_SRC_OUT)/design_reorder.stamp: FORCE
	$(call stamp,$(DESIGN) scripts/revb_design.py,revb_design rtl)

$(REVB_SRC_OUT)/design_reorder.json: $(REVB_SRC_OUT)/design_reorder.stamp $(REVB_SRC_OUT)/src_reorder/patches.txt
	python3 scripts/revb_design.py $(DESIGN) $@ --source $(REVB_SRC_OUT)/src_reorder --roots rtl

# every patch
$(REVB_SRC_OUT)/src.stamp: FORCE
	$(call revb_src_need,$(REVB_SRC_PATCHES))
	$(call stamp,$(REVB_SRC_BASE_FILES) $(REVB_SRC_PATCHES),copy rtl tb model patch $(REVB_SRC_PATCHES))

$(REVB_SRC_OUT)/src/patches.txt: $(REVB_SRC_OUT)/src.stamp
	$(call revb_src_copy,$(REVB_SRC_OUT)/src,rtl tb model,$(REVB_SRC_PATCHES))

$(REVB_SRC_OUT)/design.stamp: FORCE
	$(call stamp,$(DESIGN) $(REVB_SRC_DESIGN_PATCH) scripts/revb_design.py,revb_design rtl tb model $(REVB_SRC_DESIGN_PATCH))

# The design patch is written against design.json, so the copy keeps that name.
$(REVB_SRC_OUT)/design.json: $(REVB_SRC_OUT)/design.stamp $(REVB_SRC_OUT)/src/patches.txt
	$(call revb_src_copy,$(REVB_SRC_OUT)/design,$(DESIGN),$(REVB_SRC_DESIGN_PATCH))
	@test -f $(REVB_SRC_OUT)/design/design.json || { echo "revb-src: the design copy must be named design.json"; exit 1; }
	python3 scripts/revb_design.py $(REVB_SRC_OUT)/design/design.json $@ --source $(REVB_SRC_OUT)/src

revb-src: $(REVB_SRC_OUT)/design_reorder.json $(REVB_SRC_OUT)/design.json
