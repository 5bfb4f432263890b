# Scan chain order of each configuration, walked on its routed netlist

.PHONY: chain-order p4-chain-order revb-chain-order f85-chain-order

# This file is read ahead of p4.mk and revb.mk, so their folders are set here too.
P4 ?= $(BUILD)/p4
REVB ?= $(BUILD)/revb
F85 ?= $(BUILD)/f85

CHAIN_ORDER := python3 scripts/chain_order.py
CHAIN_ORDER_INPUTS := scripts/chain_order.py scripts/check_floorplan.py flow/settings.tcl
# The kit's rules always run and rewrite a LEF only when it changes, so the LEFs come in order-only.
CHAIN_ORDER_KIT := $(KIT_CELL_LEF) $(KIT_LEFS)
CHAIN_BAD := $(OUT)/own_bad_input

# base and D4
# The stitch stage wrote each order on the placed database. The routed netlist must give it back
# unchanged, through the clock tree and the hold buffers that came after.
$(VIEWS)/$(TOP)_chain_order.csv: $(OUT)/final.v $(CHAIN_ORDER_INPUTS) | $(CHAIN_ORDER_KIT)
	$(CHAIN_ORDER) $< --compare $(OUT)/reports/4_scan_order.txt --view $@

$(P4)/views/$(TOP)_chain_order.csv: $(P4)/final.v $(CHAIN_ORDER_INPUTS) | $(CHAIN_ORDER_KIT)
	$(CHAIN_ORDER) $< --compare $(P4)/reports/4_scan_order.txt --view $@

$(F85)/views/$(TOP)_chain_order.csv: $(F85)/final.v $(CHAIN_ORDER_INPUTS) | $(CHAIN_ORDER_KIT)
	$(CHAIN_ORDER) $< --compare $(F85)/reports/4_scan_order.txt --view $@

# revision B
# Its chains differ from the base's by the spare flops of the scan stitch step, so the report and
# the order are written here from the routed netlist, with the spare gates used as scan delay.
# They must equal the base's order with each stitched flop after its link's A, as the step's edit
# list gives it.
$(REVB)/reports/chain_order_expected.txt: $(OUT)/reports/4_scan_order.txt $(REVB)/final_stitch.txt scripts/revb_stitch.py
	@mkdir -p $(@D)
	python3 scripts/revb_stitch.py expected-order --base-order $< --edits $(REVB)/final_stitch.txt --out $@

$(REVB)/views/$(TOP)_chain_order.csv $(REVB)/reports/chains.rpt $(REVB)/reports/chain_order.txt &: \
		$(REVB)/final.v $(REVB)/final_spares.csv $(REVB)/reports/chain_order_expected.txt $(CHAIN_ORDER_INPUTS) | $(CHAIN_ORDER_KIT)
	@mkdir -p $(REVB)/views
	$(CHAIN_ORDER) $< --spare-map $(REVB)/final_spares.csv --compare $(REVB)/reports/chain_order_expected.txt \
		--view $(REVB)/views/$(TOP)_chain_order.csv --report $(REVB)/reports/chains.rpt --order $(REVB)/reports/chain_order.txt

# bad input
# A copy of the base's netlist with the middle flop of chain 3 cut from its link must break that chain.
$(CHAIN_BAD)/final_cut_chain3.v: $(OUT)/final.v scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); from pathlib import Path; import scan_shift; \
		flops = scan_shift.read_order(Path(sys.argv[2]), 3); \
		Path(sys.argv[3]).write_text(scan_shift.cut_scan_input(Path(sys.argv[1]).read_text(), flops[len(flops) // 2]))' \
		$< $(OUT)/reports/4_scan_order.txt $@

chain-order: $(VIEWS)/$(TOP)_chain_order.csv $(CHAIN_BAD)/final_cut_chain3.v
	@mkdir -p $(LOGS)
	@if $(CHAIN_ORDER) $(CHAIN_BAD)/final_cut_chain3.v > $(LOGS)/chain_order_bad_input.log 2>&1; then \
		echo "FAIL chain order: passed $(CHAIN_BAD)/final_cut_chain3.v"; exit 1; fi
	@grep -q '^FAIL chain order: chain 3 breaks' $(LOGS)/chain_order_bad_input.log || \
		{ echo "FAIL chain order: $(CHAIN_BAD)/final_cut_chain3.v did not break chain 3, see $(LOGS)/chain_order_bad_input.log"; exit 1; }
	@echo "chain order: fails on $(CHAIN_BAD)/final_cut_chain3.v, as it must"

p4-chain-order: $(P4)/views/$(TOP)_chain_order.csv

revb-chain-order: $(REVB)/views/$(TOP)_chain_order.csv $(REVB)/reports/chains.rpt $(REVB)/reports/chain_order.txt

f85-chain-order: $(F85)/views/$(TOP)_chain_order.csv
