# TOOLS ON THE MACHINE
# make ci starts here, so that a missing tool stops the run before anything is built.
REQUIRED_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad verilator yosys

.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null 2>&1 || { echo "required tool $$tool is not installed" >&2; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"
