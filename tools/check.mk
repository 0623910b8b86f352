# TOOL PRESENCE

TOOL_COMMANDS = gatesyn laypnr poppy eqcheck openroad verilator signoff klayout

.PHONY: tools-check

tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: $(TOOL_COMMANDS) found"
