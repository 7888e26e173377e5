# The four team tools and their versions

TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TEAM_TOOLS) ; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is missing" ; exit 1 ; } ; \
	done
	@echo "tools: $$(gatesyn --version | head -1)"
	@echo "tools: laypnr $$(laypnr -version 2>&1 | head -1)"
	@echo "tools: $$(poppy --version | head -1)"
	@echo "tools: $$(eqcheck --version | head -1)"
