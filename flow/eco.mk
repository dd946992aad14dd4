# Sibuyan-HRQ timing ECO

# The ECO edits the routed base, 6_final.odb of FLOW_VARIANT base, and builds in a tree of its own:
# ECO_HOME/results holds 6_final.odb, .gds, .v and .sdc.
ECO_FROM ?= base
ECO_START = $(WORK_HOME)/results/asap7/hrq/$(ECO_FROM)
ECO_HOME ?= $(CURDIR)/build/eco
ECO_RESULTS = $(ECO_HOME)/results
ECO_STAMPS = $(ECO_HOME)/stamps

# revised link budget of the next top-level floorplan
ECO_LINK_PS = 500

# setup slack that the final stage's threshold repair works to
# signoff timed eco-g3c's post_awready paths 21 ps worse than the ECO's own extraction
# (runs/eco_on_g3c.rst), so the repair asks for 25 ps.
ECO_VT_SETUP_MARGIN_PS = 25

# threads
# The ECO runs on ten threads, as eco-g3c did; in make signoff nothing else runs beside its
# detailed route. That route still works over the whole die, and fewer threads do not bring its
# memory down much: in trial eco-t1 on base-r2 it passed 24 GB a tenth of the way through its
# first pass at three threads, and eco-g3c's peaked at 40.3 GB at ten.
ECO_CORES ?= 10
ECO_CPUS ?= 0-9

ECO_ORFS = HRQ_ECO_START=$(ECO_START) HRQ_LINK_PS=$(ECO_LINK_PS) HRQ_POST_QUARTER=1 \
  taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ECO_HOME) FLOW_VARIANT=eco \
  RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_HOME)/logs REPORTS_DIR=$(ECO_HOME)/reports \
  OBJECTS_DIR=$(ECO_HOME)/objects NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(BACKEND_DONT_USE)'

# stage keys
# The base's database and extracted wires are read only for an eco goal, since hashing them
# takes a few seconds.
eco_key = $(word 1,$(shell echo '$(1)' | sha1sum))
eco_settings = $(foreach name,$(1),$(name)=$($(name)))
ifneq ($(filter eco%,$(MAKECMDGOALS)),)
  ECO_BASE_KEY := $(call content,$(ECO_START)/6_final.odb $(ECO_START)/6_final.spef)
  ECO_EDIT_KEY := $(call eco_key,$(ECO_BASE_KEY) \
    $(call content,eco/eco.tcl eco/eco_report.tcl flow/routed_edit.tcl flow/setup.tcl flow/route.tcl $(HRQ_FUNC_SDC)) \
    $(call eco_settings,ECO_LINK_PS BACKEND_DONT_USE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT))
  ECO_ROUTE_KEY := $(call eco_key,$(ECO_EDIT_KEY) $(call content,eco/eco_route.tcl flow/routed_edit.tcl) \
    $(call eco_settings,DETAILED_ROUTE_END_ITERATION))
  ECO_FINAL_KEY := $(call eco_key,$(ECO_ROUTE_KEY) $(call content,eco/eco_final.tcl flow/route_vt.tcl \
    flow/route_vt_apply.tcl flow/routed_timing.tcl) $(call eco_settings,ECO_VT_SETUP_MARGIN_PS))
endif

# Drop a stamp whose database is gone
$(foreach pair,edit:6_0_eco_placed route:6_1_fill final:6_final, \
  $(if $(wildcard $(ECO_RESULTS)/$(word 2,$(subst :, ,$(pair))).odb),,$(shell rm -f $(ECO_STAMPS)/$(word 1,$(subst :, ,$(pair))).*)))
$(if $(wildcard $(ECO_RESULTS)/6_final.gds),,$(shell rm -f $(ECO_STAMPS)/gds.*))

.PHONY: eco eco-edit eco-route eco-final eco-count eco-count-bad
eco-edit: $(ECO_STAMPS)/edit.$(ECO_EDIT_KEY)
eco-route: $(ECO_STAMPS)/route.$(ECO_ROUTE_KEY)
eco-final: $(ECO_STAMPS)/final.$(ECO_FINAL_KEY)
eco: $(ECO_STAMPS)/gds.$(ECO_FINAL_KEY)

# pins, timing repair, placement and global routing of the changed nets
$(ECO_STAMPS)/edit.$(ECO_EDIT_KEY):
	@mkdir -p $(ECO_STAMPS)
	@echo "eco-edit: inputs changed, editing the routed base $(ECO_START)/6_final.odb"
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_edit run
	@rm -f $(ECO_STAMPS)/edit.*
	@touch $@

# detailed routing of the changed nets, fill
$(ECO_STAMPS)/route.$(ECO_ROUTE_KEY): | $(ECO_STAMPS)/edit.$(ECO_EDIT_KEY)
	@echo "eco-route: inputs changed, routing the changed nets in detail"
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill_routed.odb
	@rm -f $(ECO_STAMPS)/route.*
	@touch $@

# threshold repair, extraction, timing and the final views
# The routed ECO takes the base's final-stage threshold repair (flow/route_vt.tcl) without its
# clock step, since the ECO keeps the clock tree as it is: setup, hold and slew are repaired by
# swapping cells between their R, L and SL flavours, which moves no cell and changes no wire.
$(ECO_STAMPS)/final.$(ECO_FINAL_KEY): | $(ECO_STAMPS)/route.$(ECO_ROUTE_KEY)
	@echo "eco-final: inputs changed, repairing by threshold swaps and writing the final views"
	cp $(ECO_RESULTS)/6_0_eco_placed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill_routed.odb $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) HRQ_VT_CLOCK=0 HRQ_VT_SETUP_MARGIN_PS=$(ECO_VT_SETUP_MARGIN_PS) \
	  RUN_SCRIPT=$(CURDIR)/flow/route_vt.tcl RUN_LOG_NAME_STEM=eco_route_vt run
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_vt_apply.tcl RUN_LOG_NAME_STEM=eco_route_vt_apply run
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/eco_final.tcl RUN_LOG_NAME_STEM=eco_final run
	@rm -f $(ECO_STAMPS)/final.*
	@touch $@

# GDS
$(ECO_STAMPS)/gds.$(ECO_FINAL_KEY): | $(ECO_STAMPS)/final.$(ECO_FINAL_KEY)
	@echo "eco: streaming the GDS"
	$(ECO_ORFS) do-gds
	@rm -f $(ECO_STAMPS)/gds.*
	@touch $@

# added, resized and moved instances against the base
ECO_COUNT = HRQ_ECO_BASE=$(ECO_START)/6_final.odb openroad -exit -no_init $(CURDIR)/scripts/eco_count.tcl
eco-count: eco-final
	HRQ_ECO_ODB=$(ECO_RESULTS)/6_final.odb HRQ_ECO_MOVED=$(ECO_HOME)/reports/eco_moved.txt $(ECO_COUNT)

# Move 3% of the base's cells in a copy, which the count must reject for its moves
eco-count-bad:
	@mkdir -p $(ECO_HOME)/checks
	HRQ_ODB=$(ECO_START)/6_final.odb HRQ_BAD_ODB=$(ECO_HOME)/checks/eco_moved.odb \
	  openroad -exit -no_init tests/cases/eco_moved_cells.tcl
	@if HRQ_ECO_ODB=$(ECO_HOME)/checks/eco_moved.odb $(ECO_COUNT) > $(ECO_HOME)/checks/eco_count_bad.log 2>&1; then \
	  cat $(ECO_HOME)/checks/eco_count_bad.log; echo "eco-count-bad: the count passed a copy with 3% of its cells moved"; exit 1; \
	fi
	@cat $(ECO_HOME)/checks/eco_count_bad.log
	@grep -q 'eco_count: moved .* over the limit' $(ECO_HOME)/checks/eco_count_bad.log || \
	  { echo "eco-count-bad: the count failed, but not on the moved cells"; exit 1; }
	@echo "eco-count-bad: the count rejected the moved copy, as it must"
