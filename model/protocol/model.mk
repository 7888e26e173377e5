# Protocol models

PROTOCOL_DIR := model/protocol
PROTOCOL_BUILD := build/protocol
PROTOCOL_MODELS := kvc_messages kvc_pipeline
PROTOCOL_THREADS ?= 4
PROTOCOL_TIMEOUT ?= 300

.PHONY: model-protocol model-protocol-selftest
.PRECIOUS: $(PROTOCOL_BUILD)/%.c $(PROTOCOL_BUILD)/%.bin

model-protocol: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.log)

# Generate the checker with its thread count built in
$(PROTOCOL_BUILD)/%.c: $(PROTOCOL_DIR)/%.m
	@mkdir -p $(@D)
	rumur --threads $(PROTOCOL_THREADS) --output $@ $<

$(PROTOCOL_BUILD)/%.bin: $(PROTOCOL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the checker exits 0 and reports no error
$(PROTOCOL_BUILD)/%.log: $(PROTOCOL_BUILD)/%.bin
	@echo "model $*: checking, limit $(PROTOCOL_TIMEOUT) s"
	@rm -f $@
	@timeout $(PROTOCOL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	  grep -E "error\(s\) found|No error found|states, .* rules fired|cover .* (hit|not hit)" $@.run; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	    echo "model $*: FAILED (exit $$status), see $@.run"; exit 1; \
	  fi
	@mv $@.run $@
	@echo "model $*: passed"

# Each checker must find the error in a copy with one rule removed
PROTOCOL_BREAK_kvc_messages := -e 's/^  & !slot_unread(pool\[[01]\], wr_layer, wr_index)$$/  \& true/'
PROTOCOL_BREAK_kvc_pipeline := -e 's/^    if !(read_valid & read_bank = s % BANKS) & !slot_unread(s) then$$/    if !slot_unread(s) then/'

model-protocol-selftest: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/selftest/%.log)

$(PROTOCOL_BUILD)/selftest/%.m: $(PROTOCOL_DIR)/%.m
	@mkdir -p $(@D)
	sed $(PROTOCOL_BREAK_$*) $< > $@
	@if cmp -s $< $@; then echo "model $*: rule to remove not found"; exit 1; fi

$(PROTOCOL_BUILD)/selftest/%.log: $(PROTOCOL_BUILD)/selftest/%.m
	@echo "model $*: checking a copy without one rule"
	rumur --threads $(PROTOCOL_THREADS) --output $(@:.log=.c) $<
	cc -O2 -mcx16 -o $(@:.log=.bin) $(@:.log=.c) -lpthread
	@timeout $(PROTOCOL_TIMEOUT) $(@:.log=.bin) > $@.run 2>&1; status=$$?; \
	  grep -E "Assertion failed|error\(s\) found|states, .* rules fired" $@.run; \
	  if [ $$status -ne 1 ] || ! grep -q "Assertion failed" $@.run; then \
	    echo "model $*: the broken copy was not caught (exit $$status)"; exit 1; \
	  fi
	@mv $@.run $@
	@echo "model $*: broken copy caught"
