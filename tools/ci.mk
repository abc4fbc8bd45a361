.PHONY: tools-check

# every tool that the flow and the checks call must be on the path
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad klayout verilator python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: all present"
