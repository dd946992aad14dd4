# Sibuyan-HRQ flow settings

# design
export DESIGN_NAME = hrq
export DESIGN_NICKNAME = hrq
export PLATFORM = asap7

HRQ_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export HRQ_ROOT

export VERILOG_FILES ?= $(sort $(wildcard $(HRQ_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HRQ_ROOT)/constraints/hrq_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
KIT_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
KIT_MACRO_LIBS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
QST_DIR ?= $(HRQ_ROOT)/macros/ram_1r1w_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(QST_DIR)/ram_1r1w_64x64.lef
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS) $(QST_DIR)/ram_1r1w_64x64_SS.lib

# corners
# The kit's fake RAMs have one typical view, which stands in at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(QST_DIR)/ram_1r1w_64x64_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(QST_DIR)/ram_1r1w_64x64_FF.lib

# threshold flavours
# LVT comes first, so flops, taps and tree buffers are LVT. Synthesis leaves SLVT out.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ADDER_MAP_FILE =
export SYNTH_MEMORY_MAX_BITS = 4096
export SYNTH_CANONICALIZE_TCL = $(HRQ_ROOT)/flow/canonicalize.tcl

# floorplan
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 2

export FOOTPRINT_TCL = $(HRQ_ROOT)/flow/floorplan.tcl

export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(HRQ_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 0

# placement
export PLACE_DENSITY = 0.62
# CI places without the timing-driven rounds (GPL_TIMING_DRIVEN=0 from its script), since it
# judges the placed design's floorplan, constraints and taps and not its timing.
GPL_TIMING_DRIVEN ?= 1
export GPL_TIMING_DRIVEN
# The columns leave only M6 for horizontal wires across the south band. Cell inflation cannot
# relieve that, and each routability pass costs minutes, so placement is timing driven only.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HRQ_ROOT)/flow/place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# repair
export SETUP_SLACK_MARGIN = 0
export SKIP_LAST_GASP = 1

# reports
# The stage reports of the flow cost about half a minute each; the project's own scripts report instead.
export SKIP_REPORT_METRICS = 1

# later stages
include $(HRQ_ROOT)/flow/backend.mk
