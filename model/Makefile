# ============================================================================
# Makefile
# Build and check the Murphi protocol models
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 600

RUMUR   := rumur --threads $(THREADS) --deadlock-detection stuck
CC      := cc
CFLAGS  := -O2 -mcx16

MODELS  := lbs_messages lbs_copy_pipeline

# Each variant breaks one rule of the design and must be caught with the
# message given. A variant with an edit that does not apply fails the run. The flag
# variants switch the other flag off, so that it cannot hide the overflow,
# and the queue variant sends broadcast cells only, which reach it sooner.
VARIANTS := credits_above_entries late_destination queue_flag_late buffer_flag_late

credits_above_entries.model := lbs_messages
credits_above_entries.edit  := s/^  CREDITS:       2;/  CREDITS:       3;/
credits_above_entries.error := copy lands on a full reorder entry

late_destination.model      := lbs_copy_pipeline
late_destination.edit       := s/^  DEST_OFFSET:   3;/  DEST_OFFSET:   2;/
late_destination.error      := copy goes to a tile that crossbar B does not connect

queue_flag_late.model       := lbs_copy_pipeline
queue_flag_late.edit        := s/^  QUEUE_LIMIT:   QUEUE_DEPTH - 4;/  QUEUE_LIMIT:   QUEUE_DEPTH - 3;/; \
                               s/^  BUFFER_LIMIT:  CELLS - 3;/  BUFFER_LIMIT:  CELLS + 1;/; \
                               s/^  HALF_CELLS:    3;/  HALF_CELLS:    4;/; \
                               s/^  FANOUTS:       2;/  FANOUTS:       1;/
queue_flag_late.error       := push into a full pointer queue

buffer_flag_late.model      := lbs_copy_pipeline
buffer_flag_late.edit       := s/^  BUFFER_LIMIT:  CELLS - 3;/  BUFFER_LIMIT:  CELLS - 2;/; \
                               s/^  QUEUE_DEPTH:   5;/  QUEUE_DEPTH:   7;/; \
                               s/^  QUEUE_LIMIT:   QUEUE_DEPTH - 4;/  QUEUE_LIMIT:   QUEUE_DEPTH + 1;/
buffer_flag_late.error      := allocation from an empty free list

.PHONY: all models variants clean
.SECONDARY:

all: models variants

models: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/variant_%.caught)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@echo "run $*"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A3 "error trace for" $(BUILD)/$*.log || true; \
	sed -n '/^Status:/,$$p' $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "FAIL $* (exit $$status, log $(BUILD)/$*.log)"; exit 1; fi
	@touch $@

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

define variant
$(BUILD)/variant_$(1).m: $($(1).model).m
	@mkdir -p $(BUILD)
	sed -e '$($(1).edit)' $$< > $$@
	@edits=$$$$(echo '$($(1).edit)' | tr ';' '\n' | grep -c 's/'); \
	changed=$$$$(diff $$< $$@ | grep -c '^>'); \
	if [ $$$$changed -ne $$$$edits ]; then \
	  echo "FAIL variant $(1): $$$$changed of $$$$edits edits apply"; rm -f $$@; exit 1; fi

$(BUILD)/variant_$(1).caught: $(BUILD)/variant_$(1)
	@rm -f $$@
	@echo "run variant $(1)"
	@status=0; timeout $(LIMIT) $$< > $(BUILD)/variant_$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 0 ] || ! grep -q "$($(1).error)" $(BUILD)/variant_$(1).log; then \
	  echo "FAIL variant $(1): expected \"$($(1).error)\" (exit $$$$status)"; exit 1; fi; \
	grep -m1 "$($(1).error)" $(BUILD)/variant_$(1).log
	@touch $$@
endef

$(foreach v,$(VARIANTS),$(eval $(call variant,$(v))))

clean:
	rm -rf $(BUILD)
