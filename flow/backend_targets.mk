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
PLACE_DP_KEY := $(call key,$(GP_KEY) $(call content,flow/resize.tcl) $(BACKEND_DONT_USE))
SCAN_KEY := $(call key,$(PLACE_DP_KEY) $(call content,scripts/scan_stitch.tcl))
CTS_KEY := $(call key,$(SCAN_KEY) $(call content,flow/clock.tcl flow/cts_repair.tcl flow/scan_reorder.tcl $(HRQ_FUNC_SDC)) \
  $(call settings,CTS_ARGS HRQ_MACRO_OFFSET_PS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT))
GRT_KEY := $(call key,$(CTS_KEY) $(call content,flow/route.tcl) $(call settings,MAX_REPAIR_ANTENNAS_ITER_GRT SKIP_INCREMENTAL_REPAIR GLOBAL_ROUTE_ARGS))
ROUTE_KEY := $(call key,$(GRT_KEY) $(call settings,MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION))
FINAL_KEY := $(call key,$(ROUTE_KEY))

# Drop a stamp whose database is gone
$(foreach pair,place_dp:3_5_place_dp scan:3_place cts:4_cts grt:5_1_grt route:5_route final:6_final, \
  $(if $(wildcard $(RESULTS)/$(word 2,$(subst :, ,$(pair))).odb),,$(shell rm -f $(STAMPS)/$(word 1,$(subst :, ,$(pair))).*)))

# The stages after global placement run on twelve threads, pinned to cores 0 to 11, which leaves
# three cores for the checks beside them. Results repeat at a fixed thread count.
BACKEND_CORES ?= 12
BACKEND_CPUS ?= 0-11
BACKEND = taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(BACKEND_CORES) DONT_USE_CELLS='$(BACKEND_DONT_USE)'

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
GRT_LOG = $(WORK_HOME)/logs/asap7/hrq/$(FLOW_VARIANT)/5_1_grt.log
$(STAMPS)/grt.$(GRT_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	@echo "grt: inputs changed, routing globally"
	$(BACKEND) do-5_1_grt
	@if grep -q 'finished with congestion' $(GRT_LOG); then echo "grt: overflow remains, see $(GRT_LOG)"; exit 1; fi
	@rm -f $(STAMPS)/grt.*
	@touch $@

# detailed routing and filler cells
$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/grt.$(GRT_KEY)
	@echo "route: inputs changed, routing in detail"
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@rm -f $(STAMPS)/route.*
	@touch $@

# final database, report and GDS
$(STAMPS)/final.$(FINAL_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	@echo "final: inputs changed, writing the final database and GDS"
	$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(BACKEND) do-gds
	@rm -f $(STAMPS)/final.*
	@touch $@

# timing repair on the routed database
# A separate step after the final stage, not yet part of it: it takes the routed database,
# repairs slew, setup and hold with extracted parasitics and writes the placed database
# (route_repair.tcl), routes the changed nets again in a session of its own and writes
# 6_1_fill.odb (route_repair_route.tcl), and the final report and GDS are then written again
# from it.
REPAIR_KEY := $(call key,$(FINAL_KEY) $(call content,flow/route_repair.tcl flow/clock_reroute.tcl flow/route_repair_route.tcl $(HRQ_FUNC_SDC)) \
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
.PHONY: scan-shift scan-shift-broken
scan-shift:
	scripts/scan_shift $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(CURDIR)/build/backend/scan_shift/$(FLOW_VARIANT)

# Cut chain 3 after its tenth flop in a copy of the netlist, which the simulation must reject
scan-shift-broken:
	scripts/scan_shift --cut 3:10 $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(CURDIR)/build/backend/scan_shift_broken/$(FLOW_VARIANT)

# hand-off views
VIEW = $(ORFS) HRQ_ODB=$(RESULTS)/6_final.odb HRQ_HANDOFF=$(HANDOFF) RUN_SCRIPT=$(CURDIR)/scripts/write_view.tcl
.PHONY: handoff gds lef lib netlist spef sdc
handoff: gds lef lib netlist spef sdc

gds: final
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/hrq.gds

lef: final
	@mkdir -p $(HANDOFF)
	$(VIEW) HRQ_VIEW=lef RUN_LOG_NAME_STEM=view_lef run

netlist: final
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.v $(HANDOFF)/hrq.v

spef: final
	@mkdir -p $(HANDOFF)
	$(VIEW) HRQ_VIEW=spef RUN_LOG_NAME_STEM=view_spef run

# Each corner is written in a session of its own, with only that corner's Liberty loaded.
lib: spef
	$(foreach corner,SS TT FF,$(VIEW) HRQ_VIEW=lib HRQ_CORNER=$(corner) RUN_LOG_NAME_STEM=view_lib_$(corner) run &&) true

sdc:
	@mkdir -p $(HANDOFF)
	cp constraints/hrq_func.sdc constraints/hrq_shift.sdc $(HANDOFF)/
