# Sibuyan-HRQ stages after global placement

# placed database
# PLACED_FROM names another variant whose global placement this variant takes over, so that the
# later stages can run while that variant is rebuilt.
key = $(word 1,$(shell echo '$(1)' | sha1sum))
settings = $(foreach name,$(1),$(name)=$($(name)))
PLACED_FROM ?=
ifeq ($(PLACED_FROM),)
  GP_KEY := $(PLACE_KEY)
  GP_STAMP := $(STAMPS)/place_gp.$(PLACE_KEY)
else
  PLACED_SOURCE := $(WORK_HOME)/results/asap7/hrq/$(PLACED_FROM)
  GP_KEY := $(call content,$(PLACED_SOURCE)/3_3_place_gp.odb $(PLACED_SOURCE)/2_floorplan.sdc)
  GP_STAMP := $(STAMPS)/import.$(GP_KEY)
endif

# stage keys
PLACE_DP_KEY := $(call key,$(GP_KEY) $(call content,$(sort flow/resize.tcl $(RESIZE_HOOK))) $(BACKEND_DONT_USE))
SCAN_KEY := $(call key,$(PLACE_DP_KEY) $(call content,scripts/scan_stitch.tcl))
CTS_KEY := $(call key,$(SCAN_KEY) $(call content,flow/clock.tcl flow/cts_repair.tcl flow/scan_reorder.tcl $(HRQ_FUNC_SDC)) \
  $(call settings,CTS_ARGS HRQ_MACRO_OFFSET_PS HRQ_MACRO_AIM_SHIFT_PS HRQ_TRUNK_SEGMENT_UM HRQ_TREE_SLEW_PS \
  HRQ_SPLIT_BUFFER_SINKS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT))
GRT_KEY := $(call key,$(CTS_KEY) $(call content,flow/route.tcl flow/grt_repair.tcl) $(call settings,MAX_REPAIR_ANTENNAS_ITER_GRT SKIP_INCREMENTAL_REPAIR GLOBAL_ROUTE_ARGS))
ROUTE_KEY := $(call key,$(GRT_KEY) $(call settings,MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION))
FINAL_KEY := $(call key,$(ROUTE_KEY) $(call content,flow/route_vt.tcl flow/route_vt_apply.tcl flow/routed_timing.tcl \
  flow/route_mend.tcl flow/route_mend_route.tcl flow/routed_edit.tcl flow/route.tcl flow/final_swaps.txt $(HRQ_FUNC_SDC)) \
  $(call settings,HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT))

# Drop a stamp whose database is gone
$(foreach pair,place_dp:3_5_place_dp scan:3_place cts:4_cts grt:5_1_grt route:5_route final:6_final, \
  $(if $(wildcard $(RESULTS)/$(word 2,$(subst :, ,$(pair))).odb),,$(shell rm -f $(STAMPS)/$(word 1,$(subst :, ,$(pair))).*)))

# The stages after global placement run on twelve threads, pinned to cores 0 to 11, which leaves
# three cores for the checks beside them. Results repeat at a fixed thread count.
BACKEND_CORES ?= 12
BACKEND_CPUS ?= 0-11
STAGE_CPUS = $(BACKEND_CPUS)
STAGE_CORES = $(BACKEND_CORES)
BACKEND_ON = taskset -c $(1) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(2) DONT_USE_CELLS='$(BACKEND_DONT_USE)'
BACKEND = $(call BACKEND_ON,$(STAGE_CPUS),$(STAGE_CORES))

.PHONY: place-dp scan cts grt route final
place-dp: $(STAMPS)/place_dp.$(PLACE_DP_KEY)
scan: $(STAMPS)/scan.$(SCAN_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
grt: $(STAMPS)/grt.$(GRT_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
final: $(STAMPS)/final.$(FINAL_KEY)

# import of another variant's placement
$(STAMPS)/import.$(GP_KEY):
	@mkdir -p $(STAMPS) $(RESULTS)
	@echo "import: taking the global placement of $(PLACED_FROM)"
	cp $(PLACED_SOURCE)/3_3_place_gp.odb $(PLACED_SOURCE)/2_floorplan.sdc $(RESULTS)/
	@rm -f $(STAMPS)/import.*
	@touch $@

# resizing and detailed placement
$(STAMPS)/place_dp.$(PLACE_DP_KEY): | $(GP_STAMP)
	@echo "place-dp: inputs changed, resizing and legalizing"
	$(BACKEND) do-3_4_place_resized do-3_5_place_dp
	@rm -f $(STAMPS)/place_dp.*
	@touch $@

# scan chains
$(STAMPS)/scan.$(SCAN_KEY): | $(STAMPS)/place_dp.$(PLACE_DP_KEY)
	@echo "scan: inputs changed, stitching the chains"
	$(BACKEND) SCAN_INPUT_ODB=$(RESULTS)/3_5_place_dp.odb SCAN_OUTPUT_ODB=$(RESULTS)/3_6_place_scan.odb \
	  SCAN_CHAIN_FILE=$(RESULTS)/scan_chains.txt RUN_SCRIPT=$(CURDIR)/scripts/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_place_scan run
	cp $(RESULTS)/3_6_place_scan.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_place.sdc
	@rm -f $(STAMPS)/scan.*
	@touch $@

# clock tree and repair
$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/scan.$(SCAN_KEY)
	@echo "cts: inputs changed, building the clock tree"
	$(BACKEND) do-4_1_cts do-4_cts
	@rm -f $(STAMPS)/cts.*
	@touch $@

# global routing and antenna repair
# The router only warns when overflow remains, and the target then fails, so that no
# congested route reaches detailed routing.
# It runs on eight threads, as the global route of the layout of record (g3) did, since a stage
# repeats exactly only at the thread count that made it.
GRT_LOG = $(WORK_HOME)/logs/asap7/hrq/$(FLOW_VARIANT)/5_1_grt.log
GRT_CORES ?= 8
GRT_CPUS ?= 0-7
$(STAMPS)/grt.$(GRT_KEY): private STAGE_CPUS = $(GRT_CPUS)
$(STAMPS)/grt.$(GRT_KEY): private STAGE_CORES = $(GRT_CORES)
$(STAMPS)/grt.$(GRT_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	@echo "grt: inputs changed, routing globally"
	$(BACKEND) do-5_1_grt
	@if grep -q 'finished with congestion' $(GRT_LOG); then echo "grt: overflow remains, see $(GRT_LOG)"; exit 1; fi
	@rm -f $(STAMPS)/grt.*
	@touch $@

# detailed routing and filler cells
# Detailed routing runs on ten threads: on twelve, base-r1's first passes held 41 to 46 GB of the
# machine's 47 GB, and rr-t1 was stopped at 48 GB. The router's memory grows with its threads.
ROUTE_CORES ?= 10
ROUTE_CPUS ?= 0-9
$(STAMPS)/route.$(ROUTE_KEY): private STAGE_CPUS = $(ROUTE_CPUS)
$(STAMPS)/route.$(ROUTE_KEY): private STAGE_CORES = $(ROUTE_CORES)
$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/grt.$(GRT_KEY)
	@echo "route: inputs changed, routing in detail"
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@rm -f $(STAMPS)/route.*
	@touch $@

# final database, report and GDS
# The last setup and hold misses are repaired by threshold swaps on the filled, routed database,
# which leave every wire as it is: route_vt.tcl finds them with extracted parasitics, and
# route_vt_apply.tcl makes them on the database as the router left it. What swaps cannot reach
# (hold cells on a path, a stronger driver, a clock leaf that a tap drives far ahead of the tree)
# is then mended by an edit of the routed database (route_mend.tcl) whose changed nets are routed
# again in a session of its own (route_mend_route.tcl), and the threshold swaps run once more on
# the result. Last come the swaps listed in flow/final_swaps.txt, each with the sign-off miss that
# it mends and that the flow's own timing does not see, before the final report extracts again.
# The stage runs on five threads, as g3c's did, and its detailed route on the detailed-route
# stage's ten.
FINAL_CORES ?= 5
FINAL_CPUS ?= 0-4
$(STAMPS)/final.$(FINAL_KEY): private STAGE_CPUS = $(FINAL_CPUS)
$(STAMPS)/final.$(FINAL_KEY): private STAGE_CORES = $(FINAL_CORES)
$(STAMPS)/final.$(FINAL_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	@echo "final: inputs changed, writing the final database and GDS"
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc
	$(BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_vt.tcl RUN_LOG_NAME_STEM=6_0_route_vt run
	$(BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_route_vt_apply run
	$(BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_mend.tcl RUN_LOG_NAME_STEM=6_0_route_mend run
	$(call BACKEND_ON,$(ROUTE_CPUS),$(ROUTE_CORES)) RUN_SCRIPT=$(CURDIR)/flow/route_mend_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_route_mend_route run
	$(BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_vt.tcl RUN_LOG_NAME_STEM=6_0_route_vt_mended run
	$(BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_route_vt_apply_mended run
	$(BACKEND) HRQ_VT_SWAPS=$(CURDIR)/flow/final_swaps.txt RUN_SCRIPT=$(CURDIR)/flow/route_vt_apply.tcl \
	  RUN_LOG_NAME_STEM=6_0_final_swaps run
	$(BACKEND) do-6_final.sdc do-6_report
	$(BACKEND) do-gds
	@rm -f $(STAMPS)/final.*
	@touch $@

# Give one buffer of the filled database another footprint before the threshold repair's check,
# which must reject it; the list goes to a file of its own and the database is not written.
ROUTE_VT_BAD = $(CURDIR)/build/backend/route_vt_bad/$(FLOW_VARIANT)
.PHONY: route-vt-bad
route-vt-bad:
	@rm -rf $(ROUTE_VT_BAD) && mkdir -p $(ROUTE_VT_BAD)
	@if $(ORFS) HRQ_VT_BAD=$(ROUTE_VT_BAD)/swaps.txt RUN_SCRIPT=$(CURDIR)/flow/route_vt.tcl \
	  RUN_LOG_NAME_STEM=route_vt_bad run > $(ROUTE_VT_BAD)/run.log 2>&1; then \
	  echo "route-vt-bad: the check passed a resized buffer"; exit 1; fi
	@grep -q 'route_vt: .* changed from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R' $(ROUTE_VT_BAD)/run.log || \
	  { tail -5 $(ROUTE_VT_BAD)/run.log; echo "route-vt-bad: failed, but not on the resized buffer"; exit 1; }
	@echo "route-vt-bad: the resized buffer was rejected, as it must be"

# timing repair on the routed database
# A separate step after the final stage, not yet part of it: it takes the routed database,
# repairs slew, setup and hold with extracted parasitics and writes the placed database
# (route_repair.tcl), routes the changed nets again in a session of its own and writes
# 6_1_fill.odb (route_repair_route.tcl), and the final report and GDS are then written again
# from it.
REPAIR_KEY := $(call key,$(FINAL_KEY) $(call content,flow/route_repair.tcl flow/clock_reroute.tcl flow/route_repair_route.tcl flow/routed_timing.tcl $(HRQ_FUNC_SDC)) \
  $(call settings,HRQ_CLOCK_SLEW_PS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT DETAILED_ROUTE_END_ITERATION))
.PHONY: route-repair
route-repair: $(STAMPS)/repair.$(REPAIR_KEY)
$(STAMPS)/repair.$(REPAIR_KEY): | $(STAMPS)/final.$(FINAL_KEY)
	@echo "route-repair: inputs changed, repairing timing on the routed database"
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill_routed.odb
	$(BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=6_0_route_repair run
	$(BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_repair_route.tcl RUN_LOG_NAME_STEM=6_0_route_repair_route run
	$(BACKEND) do-6_final.sdc do-6_report
	$(BACKEND) do-gds
	@rm -f $(STAMPS)/repair.*
	@touch $@

# timing at global route
# Times the globally routed database with its global routes' parasitics (scripts/report_grt_timing.tcl).
.PHONY: report-grt-timing
report-grt-timing:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/report_grt_timing.tcl RUN_LOG_NAME_STEM=report_grt_timing run \
	  > $(CURDIR)/build/backend/report_grt_timing_$(FLOW_VARIANT).log 2>&1
	@grep '^report_grt_timing:' $(CURDIR)/build/backend/report_grt_timing_$(FLOW_VARIANT).log

# global route against the routed layout
# Times the final layout with its SPEF and the global route with its estimate, each in a session
# of its own, on the endpoints within the windows of failing and the pins over their slew limit
# in the final layout, and sums up the differences (scripts/grt_correlation.tcl and .py). The
# repair margins at global route (flow/grt_repair.tcl) come from it. A report; it judges nothing.
CORRELATION = $(CURDIR)/build/backend/grt_correlation/$(FLOW_VARIANT)
.PHONY: grt-correlation
grt-correlation:
	@rm -rf $(CORRELATION) && mkdir -p $(CORRELATION)
	$(ORFS) HRQ_SIDE=routed HRQ_CORRELATION=$(CORRELATION) HRQ_SETUP_WINDOW_PS=100 HRQ_HOLD_WINDOW_PS=30 \
	  RUN_SCRIPT=$(CURDIR)/scripts/grt_correlation.tcl RUN_LOG_NAME_STEM=grt_correlation_routed run \
	  > $(CORRELATION)/routed.log 2>&1 || { tail -20 $(CORRELATION)/routed.log; exit 1; }
	$(ORFS) HRQ_SIDE=grt HRQ_CORRELATION=$(CORRELATION) \
	  RUN_SCRIPT=$(CURDIR)/scripts/grt_correlation.tcl RUN_LOG_NAME_STEM=grt_correlation_grt run \
	  > $(CORRELATION)/grt.log 2>&1 || { tail -20 $(CORRELATION)/grt.log; exit 1; }
	@grep -h '^grt_correlation:' $(CORRELATION)/routed.log $(CORRELATION)/grt.log
	python3 scripts/grt_correlation.py $(CORRELATION)

# clock report
# CLOCK_STAGE picks an earlier database, which is then timed with placement parasitics; the final
# one is timed with its extracted SPEF. Every corner runs in a session of its own, and the target
# fails after all three if any failed.
HANDOFF = $(CURDIR)/build/handoff
CLOCK_STAGE ?= 6_final
CLOCK_SPEF = $(if $(filter 6_final,$(CLOCK_STAGE)),$(HANDOFF)/hrq.spef)
CLOCK_REPORTS = $(CURDIR)/build/backend/clock/$(FLOW_VARIANT)
.PHONY: report-clock
report-clock: $(if $(CLOCK_SPEF),spef)
	@mkdir -p $(CLOCK_REPORTS)
	@status=0; for corner in SS TT FF; do \
	  echo "report-clock: $$corner"; \
	  $(ORFS) HRQ_ODB=$(RESULTS)/$(CLOCK_STAGE).odb HRQ_CORNER=$$corner HRQ_SPEF=$(CLOCK_SPEF) \
	    HRQ_REPORT=$(CLOCK_REPORTS)/$(CLOCK_STAGE)_$$corner.txt RUN_SCRIPT=$(CURDIR)/scripts/report_clock.tcl \
	    RUN_LOG_NAME_STEM=report_clock_$$corner run > $(CLOCK_REPORTS)/$(CLOCK_STAGE)_$$corner.log 2>&1 || status=1; \
	  grep '^report_clock:' $(CLOCK_REPORTS)/$(CLOCK_STAGE)_$$corner.log || status=1; \
	done; exit $$status

# scan shift simulation
.PHONY: scan-shift scan-shift-broken scan-shift-bad
scan-shift:
	scripts/scan_shift $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(CURDIR)/build/backend/scan_shift/$(FLOW_VARIANT)

# Cut chain 3 after its tenth flop in a copy of the netlist, which the simulation must reject
scan-shift-broken:
	scripts/scan_shift --cut 3:10 $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(CURDIR)/build/backend/scan_shift_broken/$(FLOW_VARIANT)

# Swap the tenth and eleventh flops of chain 3 in a copy of the chain list, which the order check
# must reject on chain 3 alone
SCAN_SHIFT_BAD ?= $(CURDIR)/build/backend/scan_shift_bad/$(FLOW_VARIANT)
scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_BAD)
	@rm -f $(SCAN_SHIFT_BAD)/status $(SCAN_SHIFT_BAD)/run.log
	@{ scripts/scan_shift --swap 3:10 $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(SCAN_SHIFT_BAD) 2>&1; \
	  echo $$? > $(SCAN_SHIFT_BAD)/status; } | tee $(SCAN_SHIFT_BAD)/run.log
	@if [ "$$(cat $(SCAN_SHIFT_BAD)/status)" = 0 ]; then echo "scan-shift-bad: the swapped list passed"; exit 1; fi
	@grep -q '^scan_shift: chain 3 order: .*, first at position 10, ' $(SCAN_SHIFT_BAD)/run.log && \
	  grep -qx '16 passed, 1 failed' $(SCAN_SHIFT_BAD)/run.log || \
	  { echo "scan-shift-bad: the check failed, but not on the order of chain 3 alone"; exit 1; }
	@echo "scan-shift-bad: the swapped list was rejected, as it must be"

# hand-off views
# REVISION picks the database, the folder and the constraint settings of the views. The base
# (hrq) is taken from the flow's final database, which is built first; the ECO (hrq_eco) from
# the ECO's own database, which must exist. HANDOFF_ODB and HANDOFF_OUT override either.
REVISION ?= hrq
ifeq ($(REVISION),hrq_eco)
  HANDOFF_ODB ?= $(CURDIR)/build/eco/results/6_final.odb
  HANDOFF_OUT ?= $(CURDIR)/build/handoff_eco
  HANDOFF_FUNC_VARS ?= HRQ_LINK_PS=500 HRQ_POST_QUARTER=1
  HANDOFF_SHIFT_VARS ?= HRQ_LINK_PS=500
else ifeq ($(REVISION),hrq)
  HANDOFF_OUT ?= $(HANDOFF)
else
  $(error REVISION is hrq or hrq_eco, not $(REVISION))
endif
HANDOFF_DATABASE = $(or $(HANDOFF_ODB),$(RESULTS)/6_final.odb)
HANDOFF_SOURCE = $(if $(HANDOFF_ODB),handoff-source,final)
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEWS = hrq.gds hrq.lef hrq.v $(foreach corner,$(HANDOFF_CORNERS),hrq_$(corner).lib hrq_$(corner).spef) \
  hrq_func.sdc hrq_shift.sdc
VIEW = $(ORFS) HRQ_ODB=$(HANDOFF_DATABASE) HRQ_HANDOFF=$(HANDOFF_OUT) HRQ_REVISION=$(REVISION) \
  HRQ_FUNC_VARS='$(HANDOFF_FUNC_VARS)' HRQ_SHIFT_VARS='$(HANDOFF_SHIFT_VARS)' RUN_SCRIPT=$(CURDIR)/scripts/write_view.tcl
.PHONY: handoff handoff-source gds lef lib netlist spef sdc
handoff: gds lef lib netlist spef sdc
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  [ -s $(HANDOFF_OUT)/$$view ] || { echo "handoff: $(HANDOFF_OUT)/$$view is missing"; missing=1; }; \
	done; [ $$missing = 0 ] && echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(REVISION) in $(HANDOFF_OUT)"

handoff-source:
	@[ -s $(HANDOFF_ODB) ] || { echo "handoff: $(HANDOFF_ODB) does not exist"; exit 1; }
	@mkdir -p $(HANDOFF_OUT)

gds: $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_DATABASE:.odb=.gds) $(HANDOFF_OUT)/hrq.gds

lef: $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_OUT)
	$(VIEW) HRQ_VIEW=lef RUN_LOG_NAME_STEM=view_$(REVISION)_lef run

netlist: $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_OUT)
	$(VIEW) HRQ_VIEW=netlist RUN_LOG_NAME_STEM=view_$(REVISION)_netlist run

# One extraction serves every corner's SPEF, since the kit has one set of extraction rules.
spef: $(HANDOFF_SOURCE)
	@mkdir -p $(HANDOFF_OUT)
	$(VIEW) HRQ_VIEW=spef RUN_LOG_NAME_STEM=view_$(REVISION)_spef run

# Each corner is written in a session of its own, with only that corner's Liberty loaded.
lib: spef
	$(foreach corner,$(HANDOFF_CORNERS),$(VIEW) HRQ_VIEW=lib HRQ_CORNER=$(corner) RUN_LOG_NAME_STEM=view_$(REVISION)_lib_$(corner) run &&) true

sdc:
	@mkdir -p $(HANDOFF_OUT)
	$(VIEW) HRQ_VIEW=sdc RUN_LOG_NAME_STEM=view_$(REVISION)_sdc run

# views read as a top level
# Each corner is timed twice, each time in a session of its own: flat (the netlist with its
# SPEF) and as the abstract and timing model inside a wrapper. Every corner runs, and the target
# then fails if any corner had a port over the tolerance (scripts/read_views.tcl).
READ_VIEWS = $(HANDOFF_OUT)
READ_VIEWS_WORK ?= $(CURDIR)/build/read_views/$(REVISION)
READ_VIEWS_TOLERANCE_PS ?= 10
READ = $(ORFS) HRQ_VIEWS=$(READ_VIEWS) HRQ_TOLERANCE_PS=$(READ_VIEWS_TOLERANCE_PS) RUN_SCRIPT=$(CURDIR)/scripts/read_views.tcl
.PHONY: read-views read-views-bad
read-views:
	@mkdir -p $(READ_VIEWS_WORK)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  for side in flat model; do \
	    echo "read-views: $(REVISION) $$corner $$side"; \
	    $(READ) HRQ_WORK=$(READ_VIEWS_WORK) HRQ_CORNER=$$corner HRQ_SIDE=$$side \
	      RUN_LOG_NAME_STEM=read_views_$(REVISION)_$${side}_$$corner run > $(READ_VIEWS_WORK)/$${side}_$$corner.log 2>&1 || status=1; \
	    grep '^read_views:' $(READ_VIEWS_WORK)/$${side}_$$corner.log || status=1; \
	  done; \
	done; exit $$status

# Write an FF model from the SDC with its driving cells left in, which read-views must reject
# The drivers are then counted into the input arcs, so some input figures must be over the
# tolerance, where the views of make handoff have none.
READ_VIEWS_BAD ?= $(CURDIR)/build/read_views/$(REVISION)_bad
read-views-bad:
	@mkdir -p $(READ_VIEWS_BAD)
	$(ORFS) HRQ_ODB=$(HANDOFF_DATABASE) HRQ_HANDOFF=$(READ_VIEWS_BAD) HRQ_SPEF=$(READ_VIEWS)/hrq.spef \
	  HRQ_MODEL_SDC=$(READ_VIEWS)/hrq_func.sdc HRQ_VIEW=lib HRQ_CORNER=FF RUN_SCRIPT=$(CURDIR)/scripts/write_view.tcl \
	  RUN_LOG_NAME_STEM=read_views_$(REVISION)_bad_lib run > $(READ_VIEWS_BAD)/lib_FF.log 2>&1
	@status=0; for side in flat model; do \
	  $(READ) HRQ_WORK=$(READ_VIEWS_BAD) HRQ_CORNER=FF HRQ_SIDE=$$side HRQ_LIB=$(READ_VIEWS_BAD)/hrq_FF.lib \
	    RUN_LOG_NAME_STEM=read_views_$(REVISION)_bad_$$side run > $(READ_VIEWS_BAD)/$${side}_FF.log 2>&1 || status=1; \
	  grep '^read_views:' $(READ_VIEWS_BAD)/$${side}_FF.log; \
	done; \
	if [ $$status = 0 ]; then echo "read-views-bad: the model with its driving cells passed"; exit 1; fi; \
	counts=$$(sed -n 's/^read_views: over .* at FF: \([0-9]*\) of \([0-9]*\) input figures.*/\1 \2/p' $(READ_VIEWS_BAD)/model_FF.log); \
	set -- $$counts; \
	if [ $$# = 2 ] && [ $$1 -gt 0 ]; then \
	  echo "read-views-bad: rejected, as it must be ($$1 of $$2 input figures over the tolerance)"; \
	else \
	  echo "read-views-bad: failed, but not on the input figures ($$counts)"; exit 1; \
	fi
