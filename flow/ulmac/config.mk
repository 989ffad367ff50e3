# Top level configuration

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = ulmac
export DESIGN_NICKNAME = ulmac
export PLATFORM = asap7

# Revision, base or narrow
rev ?= base
export TOP_REVISION = $(rev)

# Sources
# The bank is hardened on its own and enters as a macro.
export SYNTH_HDL_FRONTEND = slang
include $(TOP_FLOW_DIR)/sources.mk
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_BLACKBOXES = ulmac_bank
export SDC_FILE = $(TOP_FLOW_DIR)/func.sdc

# Bank views of this revision
# The abstract and the timing models come from the routed bank (bank-views in
# flow/bank.mk), or from the placed bank with TOP_BANK_SOURCE = placed
# (bank_views.tcl), whose figures are estimates.
export TOP_BANK_VIEWS = $(TOP_REPO_DIR)/build/flow/ulmac_$(rev)/bank_views
export ADDITIONAL_LEFS = $(TOP_BANK_VIEWS)/ulmac_bank.lef
export TOP_BASE_BANK_LEF = $(TOP_REPO_DIR)/build/flow/ulmac_base/bank_views/ulmac_bank.lef

# Libraries and corners
# The SRAM libraries name the cells that carry the SRAM derate in the SDC.
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram7_256x32.lib
# Synthesis maps to all three thresholds, and repair swaps them. Mapped to
# LVT and RVT alone, the placed top started its repair at -1304.6 ps against
# -960.5 ps with SLVT in synthesis (runs/ulmac_place.rst).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_BANK_VIEWS)/ulmac_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_BANK_VIEWS)/ulmac_bank_fast.lib

# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override keeps DFFHQx4 out. It has no scan twin, and every flop here is
# swapped for an SDFH after synthesis.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis
# Every module keeps its name, which the regions select by. A size threshold
# would need a cost for the bank's black box, which yosys refuses without one.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE =
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Remove the synthesis buffers at the floorplan, where repair_design sizes
# the nets again from their placement.
export REMOVE_ABC_BUFFERS = 1

# Stage reports
# The stock metrics reports take minutes a stage at this size, and
# report_place.tcl gives the placement figures.
export SKIP_REPORT_METRICS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# The stock macro placer runs after macros.tcl and skips the placed banks,
# but it still refuses a bank whose 10 um default halo exceeds the core.
export MACRO_PLACE_HALO = 1.08 1.08
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Row sum from west to east, in um, around six banks of the bank's own width
# The LTE port region's word entries are fed from the north strip, and with
# 10 um its column had too few vertical tracks for them at global route. Its
# east side holds a column for u_bank0's tie cells.
export TOP_LTE_REGION = 16
export TOP_TIE_COLUMN = 2.16
export TOP_CHANNEL = 4
export TOP_SHARED_GAP = 3
# The shared region's width follows the synthesized shared logic (row.tcl).
# At 62% in place of 55% the die is 43 um shorter. Placed, the worst slack
# came out 2 ps better at 71d529e and 10 ps better at 6e38d5e, and the total
# 47 ns better and 57 ns worse.
export TOP_SHARED_UTILIZATION = 0.62
# The east margin holds the bank grid's halo, the core margin and rows of
# 6.5 um for u_bank5's tie cells. With only the halo and the core margin, the
# placer put those ties into the north strip's corner, and their nets
# overflowed the global route there. With 4 um the grid stopped on a 0.6 um
# channel (PDN-0179) on some row widths, and rows under 5 um get no taps.
export TOP_EAST_MARGIN = 8.68

# Height above and below the banks, in um
# The strip over the banks carries the clock spine, the reset pipeline, the
# scan links and the LTE leg. The narrow revision moves the south edge up by
# 8% of the base height, and its banks are shorter by the bank flow's own cut.
export TOP_NORTH_STRIP = 17.01
export TOP_SOUTH_MARGIN = 1.62
export TOP_SOUTH_CUT = 0.08

# Placement
# Global placement is timing-driven, and the buffers of its repair are taken
# out again after each timing step. Kept, they joined no region, and the
# overflow of the area outside the regions swung between 0.37 and 0.50 for
# 1,300 iterations until the run was stopped. Timing-driven with the repair
# taken out, the placed top came to -223.6 ps against -290.7 ps without the
# timing mode (runs/ulmac_place.rst). The routability mode stays off: with
# both modes on, an earlier run diverged and fell back to an overflow of
# 0.19 after 13 minutes.
# With the row plan at 55%, at a target density of 0.60 the region's
# placement diverged and fell back to an overflow of 0.175
# and then 0.230, after which legalization ran for over half an hour. At 0.70
# it converged.
export PLACE_DENSITY = 0.70

# The narrow revision puts the same cells into a shared region 9% shorter,
# 66% full where the base one is 60%, and at 0.70 its global placement
# diverged and fell back to an overflow of 0.229. Its target keeps the
# base's ratio of target to use.
ifeq ($(rev),narrow)
export PLACE_DENSITY = 0.77
endif

# Stop the global placement at an overflow of 0.15. The shared region's
# placement diverged near 0.11 in one run and fell back to an overflow of
# 0.223, after which legalization did not finish in half an hour.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.15
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# Timing repair of the total slack stops after the worst 5% of the failing
# endpoints. Unbounded, the repair after placement ran for over 45 minutes
# at -470 ps on paths that only the RTL can mend, and the one after the
# tree went past 1,700 iterations on one path.
export TNS_END_PERCENT = 5

# Each pass of the repair after placement stops after this many iterations,
# and the repair after this many passes (place_repair.tcl).
export TOP_PLACE_REPAIR_ITERATIONS = 1500
export TOP_PLACE_REPAIR_PASSES = 4
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/regions_lift.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_SCAN_CHAINS = 8
export TOP_SCAN_ORDER = $(TOP_REPO_DIR)/build/flow/ulmac_base/scan_order.txt
ifeq ($(rev),base)
export TOP_SCAN_ORDER_WRITE = 1
endif

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
