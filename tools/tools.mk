# Tool commands for the Makefile, with their fixed options

THREADS ?= 8
SIM_THREADS ?= 2

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim --threads $(SIM_THREADS)
EQUIV_SCRIPT = tools/eqcheck.py
EQUIV = python3 $(EQUIV_SCRIPT) --threads $(THREADS)

# The versions go into every stage's stamp, so a new tool rebuilds what it made.
TOOL_NAMES = gatesyn laypnr poppy eqcheck
TOOL_VERSIONS := $(foreach tool,$(TOOL_NAMES),$(shell $(tool) --version 2>/dev/null | head -n 1))

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_NAMES); do \
		command -v $$tool >/dev/null || { echo "check-tools: $$tool is not on PATH"; exit 1; }; \
		echo "$$($$tool --version 2>&1 | head -n 1)"; \
	done
