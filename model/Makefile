# Protocol models

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

.PHONY: all broken clean exchange pipeline pipeline_rows

all: exchange pipeline pipeline_rows

# Build a variant of a model: $(1) name, $(2) model, $(3) sed script or empty
define build_variant
	@mkdir -p $(BUILD)
	@echo "$(1): generating from $(2)"
	@if [ -z '$(3)' ]; then cp $(2) $(BUILD)/$(1).m; \
	else sed -e '$(3)' $(2) > $(BUILD)/$(1).m; \
	  if cmp -s $(2) $(BUILD)/$(1).m; then echo "$(1): FAIL, the edit matched nothing"; exit 1; fi; \
	fi
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# Run a variant that must pass
define expect_pass
	$(call build_variant,$(1),$(2),$(3))
	@echo "$(1): checking, log in $(BUILD)/$(1).log"
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	grep 'states, .* rules fired' $(BUILD)/$(1).log | tail -n 1; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then echo "$(1): PASS"; \
	else echo "$(1): FAIL, exit status $$status"; grep -A 2 'error trace for\|violated' $(BUILD)/$(1).log; exit 1; fi
endef

# Run a broken variant that must fail with the given message: $(4) extended regular expression
define expect_error
	$(call build_variant,$(1),$(2),$(3))
	@echo "$(1): checking, must fail"
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -Eq '$(4)' $(BUILD)/$(1).log; then \
	  echo "$(1): PASS, found: `grep -Eo '$(4)' $(BUILD)/$(1).log | head -n 1`"; \
	else echo "$(1): FAIL, exit status $$status without the expected error"; exit 1; fi
endef

comma := ,
ROWS := s/^  OTHER_ROWS : false;/  OTHER_ROWS : true;/

exchange:
	$(call expect_pass,exchange,exchange.m,)

pipeline:
	$(call expect_pass,pipeline,pipeline.m,)

pipeline_rows:
	$(call expect_pass,pipeline_rows,pipeline.m,$(ROWS))

# Broken variants

SWEEP_RAM := s/advance(ctx\[x\]\.count$(comma) SWEEP_STEP)/advance(ctx[x].ram_count$(comma) SWEEP_STEP)/
REUSE_SAME := s/push_free(x$(comma) advance(k$(comma) 1));/push_free(x$(comma) k);/
NO_FREE := s/^  push_free(x$(comma) advance(k$(comma) 1));/  ctx[x].buffered := true;/
NUMBER_ONLY := s/ & a.count = b.count;/;/
NO_ADMISSION := $(ROWS);s/^    init_ready := free_entries >= ready_reserve + INIT_MARGIN;/    init_ready := true;/
STUCK_READY := $(ROWS);s/^  READY_MARGIN : 2;/  READY_MARGIN : 9;/
ALIASED := engine still holds|another exchange use

broken:
	$(call expect_error,broken_sweep_ram,exchange.m,$(SWEEP_RAM),$(ALIASED))
	$(call expect_error,broken_reuse_count,exchange.m,$(REUSE_SAME),$(ALIASED))
	$(call expect_error,broken_free_push,exchange.m,$(NO_FREE),deadlock|violated)
	$(call expect_error,broken_forward_number,pipeline.m,$(NUMBER_ONLY),differs from the sequential|another reuse count accepted)
	$(call expect_error,broken_init_admission,pipeline.m,$(NO_ADMISSION),write buffer overflow)
	$(call expect_error,broken_ready_stuck,pipeline.m,$(STUCK_READY),xc_ready rises again. violated)

clean:
	rm -rf $(BUILD)
