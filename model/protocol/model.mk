# Protocol models

PROTOCOL_DIR := model/protocol
PROTOCOL_BUILD := build/protocol
PROTOCOL_MODELS := kvc_messages kvc_pipeline
PROTOCOL_THREADS ?= 4
PROTOCOL_TIMEOUT ?= 300

.PHONY: model-protocol model-protocol-selftest
.PRECIOUS: $(PROTOCOL_BUILD)/%.c $(PROTOCOL_BUILD)/%.bin $(PROTOCOL_BUILD)/selftest/%.m

model-protocol: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.log)

# Generate the checker with its thread count built in
$(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.c): $(PROTOCOL_BUILD)/%.c: $(PROTOCOL_DIR)/%.m
	@mkdir -p $(@D)
	rumur --threads $(PROTOCOL_THREADS) --output $@ $<

$(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.bin): $(PROTOCOL_BUILD)/%.bin: $(PROTOCOL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the checker exits 0 and reports no error
$(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.log): $(PROTOCOL_BUILD)/%.log: $(PROTOCOL_BUILD)/%.bin
	@echo "model $*: checking, limit $(PROTOCOL_TIMEOUT) s"
	@rm -f $@
	@timeout $(PROTOCOL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	  grep -E "error\(s\) found|No error found|states, .* rules fired|cover .* (hit|not hit)" $@.run; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	    echo "model $*: FAILED (exit $$status), see $@.run"; exit 1; \
	  fi
	@mv $@.run $@
	@echo "model $*: passed"

# Each selftest removes one rule from a copy of a model, and the checker must then stop
# with the named error
PROTOCOL_SELFTESTS := messages-wrap pipeline-bank pipeline-spacing pipeline-buffer pipeline-hold

PROTOCOL_SOURCE_messages-wrap := kvc_messages
PROTOCOL_BREAK_messages-wrap := -e 's/^  & !slot_unread(pool\[[01]\], wr_layer, wr_index)$$/  \& true/'
PROTOCOL_EXPECT_messages-wrap := slot overwritten before an accepted gather read it

PROTOCOL_SOURCE_pipeline-bank := kvc_pipeline
PROTOCOL_BREAK_pipeline-bank := -e 's/^    if !(read_valid & read_bank = s % BANKS) & !slot_unread(s) then$$/    if !slot_unread(s) then/'
PROTOCOL_EXPECT_pipeline-bank := bank read meets a write

PROTOCOL_SOURCE_pipeline-spacing := kvc_pipeline
PROTOCOL_BREAK_pipeline-spacing := -e 's/^  if rewrite_waits() & gather_count > 0 & .*then$$/  if false then/'
PROTOCOL_EXPECT_pipeline-spacing := coefficient row finished while the buffer is full

PROTOCOL_SOURCE_pipeline-buffer := kvc_pipeline
PROTOCOL_BREAK_pipeline-buffer := -e 's/^      if coef_read | coef_write then$$/      if false then/'
PROTOCOL_EXPECT_pipeline-buffer := coefficient SRAM read and written in one cycle

PROTOCOL_SOURCE_pipeline-hold := kvc_pipeline
PROTOCOL_BREAK_pipeline-hold := -e 's/^  if (ap_state = A_LAST_HELD | ap_state = A_REWRITE) & ap_kind = K_EVICT then$$/  if false then/'
PROTOCOL_EXPECT_pipeline-hold := gather reads old and new coefficient rows

model-protocol-selftest: $(PROTOCOL_SELFTESTS:%=$(PROTOCOL_BUILD)/selftest/%.log)

.SECONDEXPANSION:
$(PROTOCOL_BUILD)/selftest/%.m: $(PROTOCOL_DIR)/$$(PROTOCOL_SOURCE_$$*).m
	@mkdir -p $(@D)
	sed $(PROTOCOL_BREAK_$*) $< > $@
	@if cmp -s $< $@; then echo "selftest $*: rule to remove not found"; exit 1; fi

$(PROTOCOL_BUILD)/selftest/%.log: $(PROTOCOL_BUILD)/selftest/%.m
	@echo "selftest $*: checking $(PROTOCOL_SOURCE_$*) without one rule"
	rumur --threads $(PROTOCOL_THREADS) --output $(@:.log=.c) $<
	cc -O2 -mcx16 -o $(@:.log=.bin) $(@:.log=.c) -lpthread
	@timeout $(PROTOCOL_TIMEOUT) $(@:.log=.bin) > $@.run 2>&1; status=$$?; \
	  grep -E "Assertion failed|Invariant .* failed|error\(s\) found|states, .* rules fired" $@.run; \
	  if [ $$status -ne 1 ] || ! grep -q "$(PROTOCOL_EXPECT_$*)" $@.run; then \
	    echo "selftest $*: the broken copy was not caught (exit $$status)"; exit 1; \
	  fi
	@mv $@.run $@
	@echo "selftest $*: caught, $(PROTOCOL_EXPECT_$*)"
