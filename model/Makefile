# Protocol models

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 600
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

.PHONY: all broken clean exchange pipeline pipeline_faulty pipeline_rows

all: exchange pipeline pipeline_faulty pipeline_rows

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
FAULTY := s/^  FAULTY_EVENTS : false;/  FAULTY_EVENTS : true;/

exchange:
	$(call expect_pass,exchange,exchange.m,)

pipeline:
	$(call expect_pass,pipeline,pipeline.m,)

pipeline_faulty:
	$(call expect_pass,pipeline_faulty,pipeline.m,$(FAULTY))

pipeline_rows:
	$(call expect_pass,pipeline_rows,pipeline.m,$(ROWS);$(FAULTY))

# Broken variants

SWEEP_RAM := s/advance(ctx\[x\]\.count$(comma) SWEEP_STEP)/advance(ctx[x].ram_count$(comma) SWEEP_STEP)/
REUSE_SAME := s/push_free(x$(comma) advance(k$(comma) 1));/push_free(x$(comma) k);/
NO_FREE := s/^  push_free(x$(comma) advance(k$(comma) 1));/  ctx[x].buffered := true;/
ALIASED := engine still holds|another exchange use

NUMBER_ONLY := s/ & a.count = b.count;/;/
COUNT_IGNORED := s/^  return c.state = OPEN & c.count = count;/  return c.state = OPEN;/
DROPPED_WRITES := s/^    if result.valid & !result.dropped then/    if result.valid then/
DROPPED_PUSH := s/^        next_result.finished := s4.kind = FINAL & !next_result.dropped;/        next_result.finished := s4.kind = FINAL;/
OPEN_ON_FREE_LIST := s/^  ram.state := FINISHED;/  ram.state := OPEN;/
NO_RETIRE_WB := /^      tracked_wb := false;$$/d
NO_RETIRE_INIT := $(ROWS);/^      tracked_init := false;$$/d
NO_DRAIN_WRITE := /^      ram := drain_data;$$/d
INIT_STUCK := $(FAULTY);s/^    init_room := init_free > in_transit;/    init_room := init_free > in_transit + 2;/
NO_ADMISSION := $(ROWS);s/^    init_room := init_free > in_transit;/    init_room := init_free > 0;/
NO_ROOM := $(ROWS);s/^    bank_room := wb_free >= ready_reserve + XC_MARGIN;/    bank_room := true;/;s/^  WB_ENTRIES : 9;/  WB_ENTRIES : 2;/
STUCK_READY := $(ROWS);s/^  XC_MARGIN : 3;/  XC_MARGIN : 10;/

broken:
	$(call expect_error,broken_sweep_ram,exchange.m,$(SWEEP_RAM),$(ALIASED))
	$(call expect_error,broken_reuse_count,exchange.m,$(REUSE_SAME),$(ALIASED))
	$(call expect_error,broken_free_push,exchange.m,$(NO_FREE),deadlock|violated)
	$(call expect_error,broken_forward_number,pipeline.m,$(NUMBER_ONLY),differs from the sequential context)
	$(call expect_error,broken_count_ignored,pipeline.m,$(COUNT_IGNORED),event of another reuse count accepted)
	$(call expect_error,broken_dropped_writes,pipeline.m,$(DROPPED_WRITES),row that another use owns)
	$(call expect_error,broken_dropped_push,pipeline.m,$(DROPPED_PUSH),number that is already free)
	$(call expect_error,broken_open_on_free_list,pipeline.m,$(OPEN_ON_FREE_LIST),initial write to an open context)
	$(call expect_error,broken_no_retire_wb,pipeline.m,$(NO_RETIRE_WB),one buffer entry per row)
	$(call expect_error,broken_no_retire_init,pipeline.m,$(NO_RETIRE_INIT),one buffer entry per row)
	$(call expect_error,broken_no_drain_write,pipeline.m,$(NO_DRAIN_WRITE),quiet row holds the sequential context)
	$(call expect_error,broken_init_stuck,pipeline.m,$(INIT_STUCK),init_ready rises again. violated)
	$(call expect_error,broken_init_admission,pipeline.m,$(NO_ADMISSION),initial-context entries overflow)
	$(call expect_error,broken_ready_room,pipeline.m,$(NO_ROOM),write-back entries overflow)
	$(call expect_error,broken_ready_stuck,pipeline.m,$(STUCK_READY),xc_ready rises again. violated)

clean:
	rm -rf $(BUILD)
