# =============================================================================
# Makefile
# Murphi protocol model checks with rumur
# =============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
LIMIT   ?= 300
BUILD   ?= $(abspath ../build/model)
MURPHI  := $(abspath murphi)

# ---- Model run --------------------------------------------------------------
# $(1) model, $(2) deadlock mode. A run past LIMIT seconds, or any error, fails.
define check
$(RUMUR) --threads $(THREADS) --deadlock-detection $(2) --output $(BUILD)/$(1).c $(MURPHI)/$(1).m
$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
  grep -E "states, [0-9]+ rules fired" $(BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'; \
  if [ $$status -eq 124 ]; then echo "$(1): FAIL, over $(LIMIT) s"; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
    grep -A2 "error trace for" $(BUILD)/$(1).log; echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; fi; \
  echo "$(1): PASS"
endef

# ---- Variant run ------------------------------------------------------------
# $(1) model, $(2) deadlock mode, $(3) rule constant set false, $(4) expected error.
# Each variant drops one protocol rule and must fail with the expected error.
define variant
sed 's/^\(  $(3) *: *\)true;/\1false;/' $(MURPHI)/$(1).m > $(BUILD)/$(1)_no_$(3).m
grep -q "^  $(3) *: *false;" $(BUILD)/$(1)_no_$(3).m
$(RUMUR) --threads $(THREADS) --deadlock-detection $(2) --output $(BUILD)/$(1)_no_$(3).c $(BUILD)/$(1)_no_$(3).m
$(CC) -O2 -mcx16 -o $(BUILD)/$(1)_no_$(3) $(BUILD)/$(1)_no_$(3).c -lpthread
timeout $(LIMIT) $(BUILD)/$(1)_no_$(3) > $(BUILD)/$(1)_no_$(3).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || ! grep -q "$(4)" $(BUILD)/$(1)_no_$(3).log; then \
    echo "$(1) without $(3): FAIL, expected \"$(4)\""; exit 1; fi; \
  echo "$(1) without $(3): fails as expected in $$(grep -c '^Rule' $(BUILD)/$(1)_no_$(3).log) steps"
endef

.PHONY: model
model:
	mkdir -p $(BUILD)
	$(call check,amsdu_messages,stuck)
	$(call check,amsdu_pipeline,stuttering)
	$(call check,amsdu_frames,stuttering)
	$(call variant,amsdu_messages,stuck,KEEP_AFTER_TAIL,undefined value in m.head)
	$(call variant,amsdu_pipeline,stuttering,KEEP_AFTER_TAIL,each station queue holds its own frames in order)
	$(call variant,amsdu_pipeline,stuttering,ATOMIC_RMW,station read returned a stale entry)
	$(call variant,amsdu_pipeline,stuttering,HOLD_UNTIL_SWEPT,station read returned a stale entry)
	$(call variant,amsdu_pipeline,stuttering,WRITE_NEXT_CYCLE,station read returned a stale entry)
	$(call variant,amsdu_pipeline,stuttering,MERGE_AFTER_WRITE,enqueue merges into a free cell)
	$(call variant,amsdu_pipeline,stuttering,OPEN_WAITS_MERGE,walker followed a link that was never written)
	$(call variant,amsdu_pipeline,stuttering,OPEN_WAITS_TAIL,walker read a link entry before its write)
	$(call variant,amsdu_pipeline,stuttering,CLOSE_WAITS_MERGE,enqueue merges into a free cell)
	$(call variant,amsdu_pipeline,stuttering,OPEN_OTHER_STATION,walker reached a cell outside its queue)
	$(call variant,amsdu_pipeline,stuttering,FREE_WAITS_READ,packer link read reached a freed cell)
	$(call variant,amsdu_frames,stuttering,READS_IN_ORDER,packer took the response of its younger read as the older)
	$(call variant,amsdu_frames,stuttering,FREE_WAITS_READ,packer link read reached a freed cell)
	$(call variant,amsdu_frames,stuttering,OPEN_OTHER_STATION,walker reached a cell outside its queue)
