# Sibuyan-HRQ build

FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
HRQ_ROOT := $(CURDIR)
include $(DESIGN_CONFIG)

# threads
# Flow runs use eight threads, pinned to a fixed set of cores. The floorplan and global placement
# run on four: the layout of record (g3c, runs/index.rst) was placed on four threads, and a stage
# repeats exactly only at the thread count that made it. CI, which judges the placed floorplan and
# not the placement, passes PLACE_CORES=8.
NUM_CORES ?= 8
FLOW_CPUS ?= 0-7
PLACE_CORES ?= 4
PLACE_CPUS ?= 0-3

# work areas
FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/hrq/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/hrq/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# don't-use lists by stage
# The platform overwrites DONT_USE_CELLS, so each stage passes its list on the command line.
# DFFHQx4 has no scan twin, and synthesis leaves SLVT to timing repair.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
PLACE_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES)

# stage keys
# A stage reruns when the content of its inputs or its settings change, never on file dates.
content = $(shell cat $(1) /dev/null | sha1sum | cut -c1-16)
SYNTH_KEY := $(call content,$(VERILOG_FILES) $(SDC_FILE) $(DESIGN_CONFIG) flow/canonicalize.tcl $(QST_DIR)/*.lib $(QST_DIR)/*.lef)-$(word 1,$(shell echo '$(SYNTH_DONT_USE)' | sha1sum))
FLOORPLAN_KEY := $(word 1,$(shell echo $(SYNTH_KEY) $(call content,flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/place.tcl) '$(PLACE_DONT_USE)' | sha1sum))
PLACE_KEY := $(word 1,$(shell echo $(FLOORPLAN_KEY) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) | sha1sum))

# Drop a stamp whose database is gone
ifeq ($(wildcard $(RESULTS)/1_synth.odb),)
  $(shell rm -f $(STAMPS)/synth.*)
endif
ifeq ($(wildcard $(RESULTS)/2_floorplan.odb),)
  $(shell rm -f $(STAMPS)/floorplan.*)
endif
ifeq ($(wildcard $(RESULTS)/3_3_place_gp.odb),)
  $(shell rm -f $(STAMPS)/place_gp.*)
endif

.PHONY: synth floorplan place-gp ci-flow early check-floorplan report-placed flow-checks layout-image cell-count clean-flow

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
place-gp: $(STAMPS)/place_gp.$(PLACE_KEY)

# synthesis
$(STAMPS)/synth.$(SYNTH_KEY):
	@mkdir -p $(STAMPS)
	@echo "synth: inputs changed, running synthesis"
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	@rm -f $(STAMPS)/synth.*
	@touch $@

# floorplan, taps and power grid
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): private NUM_CORES = $(PLACE_CORES)
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): private FLOW_CPUS = $(PLACE_CPUS)
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(STAMPS)/synth.$(SYNTH_KEY)
	@echo "floorplan: inputs changed, running floorplan"
	$(ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' do-floorplan
	@rm -f $(STAMPS)/floorplan.*
	@touch $@

# global placement
$(STAMPS)/place_gp.$(PLACE_KEY): private NUM_CORES = $(PLACE_CORES)
$(STAMPS)/place_gp.$(PLACE_KEY): private FLOW_CPUS = $(PLACE_CPUS)
$(STAMPS)/place_gp.$(PLACE_KEY): | $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	@echo "place-gp: inputs changed, running global placement"
	$(ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@rm -f $(STAMPS)/place_gp.*
	@touch $@

# checks on the placed design
PLACED := $(RESULTS)/3_3_place_gp.odb
CHECK = $(ORFS) DONT_USE_CELLS='$(PLACE_DONT_USE)' HRQ_ODB=$(PLACED) run

.PHONY: flow-check-func flow-check-shift
flow-checks: flow-check-func flow-check-shift

flow-check-func: place-gp
	$(CHECK) HRQ_MODE=func HRQ_SDC=$(CURDIR)/constraints/hrq_func.sdc RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func

flow-check-shift: place-gp
	$(CHECK) HRQ_MODE=shift HRQ_SDC=$(CURDIR)/constraints/hrq_shift.sdc RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift

report-placed: place-gp
	$(CHECK) RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

check-floorplan: place-gp
	$(CHECK) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

layout-image: place-gp
	$(CHECK) RUN_SCRIPT=$(CURDIR)/scripts/save_layout.tcl RUN_LOG_NAME_STEM=save_layout

cell-count: synth
	$(CHECK) HRQ_ODB=$(RESULTS)/1_synth.odb RUN_SCRIPT=$(CURDIR)/scripts/count_cells.tcl RUN_LOG_NAME_STEM=count_cells

# placed checks, side by side
# Each check loads the placed database in a session of its own. report-placed judges nothing, so
# CI leaves it out.
ci-flow: place-gp
	$(MAKE) --no-print-directory -j 3 --keep-going --output-sync=target flow-checks check-floorplan

# early sign-off on the placed database
SIGNOFF_CONFIG ?= signoff/hrq.toml
early: place-gp
	taskset -c $(FLOW_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED) --out build/signoff/early

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/hrq/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/hrq/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/asap7/hrq/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/hrq/$(FLOW_VARIANT) $(STAMPS)

# clock tree, routing and hand-off views
include flow/backend_targets.mk

# timing ECO on the routed base
include flow/eco.mk

# power sources at the assumed M8 crossings, written into the sign-off configuration
.PHONY: power-sources
power-sources: floorplan
	HRQ_ODB=$(RESULTS)/2_floorplan.odb HRQ_SOURCES=$(CURDIR)/signoff/power_sources.toml \
	  openroad -exit -no_init scripts/power_sources.tcl

# The committed layout picture, runs/layout.png, from a stage's database
# A routed database is drawn with its macros, cells, wires and pins, a placed one as its
# placement density. The ECO's picture, runs/layout_eco.png, is made with
# LAYOUT_ODB=build/eco/results/6_final.odb LAYOUT_IMAGE=$(CURDIR)/runs/layout_eco.png.
LAYOUT_STAGE ?= 6_final
LAYOUT_ODB ?= $(RESULTS)/$(LAYOUT_STAGE).odb
LAYOUT_IMAGE ?= $(CURDIR)/runs/layout.png
.PHONY: layout-picture
layout-picture:
	HRQ_ODB=$(LAYOUT_ODB) HRQ_IMAGE=$(LAYOUT_IMAGE) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(FLOW_CPUS) openroad -no_init -threads $(NUM_CORES) -exit scripts/layout_picture.tcl

# utilization at the floorplan and on the final layout, and the threshold flavours
.PHONY: report-final
report-final: final
	HRQ_ODB=$(RESULTS)/2_floorplan.odb HRQ_STAGE=starting openroad -exit -no_init scripts/report_final.tcl
	HRQ_ODB=$(RESULTS)/6_final.odb HRQ_STAGE=final openroad -exit -no_init scripts/report_final.tcl

# Swap every third cell of the placed database to SLVT, which report-final must reject
.PHONY: report-final-bad
report-final-bad: place-gp
	@mkdir -p build/checks
	HRQ_ODB=$(PLACED) HRQ_BAD_ODB=$(CURDIR)/build/checks/slvt_heavy.odb openroad -exit -no_init tests/cases/slvt_heavy.tcl
	HRQ_ODB=$(CURDIR)/build/checks/slvt_heavy.odb HRQ_STAGE=final openroad -exit -no_init scripts/report_final.tcl

# whole sign-off, from the checkout to the GDS, the command and the project's own scripts
.PHONY: signoff
signoff: final
	scripts/signoff_all

# protocol models, outside CI
.PHONY: model model-broken
model:
	$(MAKE) -C model

model-broken:
	$(MAKE) -C model broken

# four-state reset simulation
.PHONY: reset-xcheck
reset-xcheck:
	scripts/reset_xcheck

# resets taken as data
# The bad case answers a pending core register access from the raw core reset, as the APB completer
# once did, and must fail.
.PHONY: reset-data-check reset-data-check-bad
reset-data-check:
	scripts/reset_data_check

reset-data-check-bad:
	rm -rf build/reset_data_check_bad && mkdir -p build/reset_data_check_bad/rtl
	cp rtl/*.sv build/reset_data_check_bad/rtl/
	sed -i 's/apb_pslverr <= core_rst_seen;/apb_pslverr <= core_rst;/' build/reset_data_check_bad/rtl/hrq_apb.sv
	grep -q 'apb_pslverr <= core_rst;' build/reset_data_check_bad/rtl/hrq_apb.sv
	! RTL_DIR=$(CURDIR)/build/reset_data_check_bad/rtl OUT=$(CURDIR)/build/reset_data_check_bad/out scripts/reset_data_check

# landing checks, as the README gives them
.PHONY: ci bench
ci:
	scripts/ci

bench:
	signoff run signoff/hrq.toml --only lock,design,bench --out build/signoff/bench -j 4
