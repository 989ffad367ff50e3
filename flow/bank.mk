# Bank partition flow

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

rev ?= base
BANK_NUM_CORES := 8
BANK_FLOW := $(BANK_ROOT)/flow/ulmac_bank
BANK_CONFIG := $(BANK_FLOW)/config.mk
BANK_WORK := $(BANK_ROOT)/build/flow/ulmac_bank_$(rev)
BANK_RESULTS := $(BANK_WORK)/results/asap7/ulmac_bank/$(rev)
BANK_BASE_RESULTS := $(BANK_ROOT)/build/flow/ulmac_bank_base/results/asap7/ulmac_bank/base

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) FLOW_VARIANT=$(rev) \
  NUM_CORES=$(BANK_NUM_CORES) rev=$(rev)

# From the clock tree on, the flow reads route.mk, which adds to config.mk
BANK_ROUTE_CONFIG := $(BANK_FLOW)/route.mk
BANK_ORFS_ROUTE = $(BANK_ORFS) DESIGN_CONFIG=$(BANK_ROUTE_CONFIG)

# Stage inputs, hashed by content
BANK_REPO_DIR := $(BANK_ROOT)
include $(BANK_FLOW)/sources.mk
BANK_COMMON = $(BANK_CONFIG) $(BANK_FLOW)/func.sdc
BANK_SYNTH_INPUTS = $(BANK_VERILOG_FILES) $(BANK_FLOW)/sources.mk $(BANK_COMMON)
BANK_FLOORPLAN_INPUTS = $(BANK_RESULTS)/1_synth.inputs $(BANK_COMMON) \
  $(addprefix $(BANK_FLOW)/,outline.tcl pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
BANK_PLACE_INPUTS = $(BANK_RESULTS)/2_floorplan.inputs $(BANK_COMMON) $(addprefix $(BANK_FLOW)/,scan_stitch.tcl port_buffers.tcl place_repair.tcl) \
  $(if $(filter narrow,$(rev)),$(BANK_ROOT)/build/flow/ulmac_bank_base/scan_order.txt)
BANK_GLOBAL_ROUTE_INPUTS = $(BANK_RESULTS)/3_place.inputs $(BANK_FLOW)/global_route.tcl $(BANK_FLOW)/pictures.tcl
BANK_CTS_INPUTS = $(BANK_RESULTS)/3_place.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) \
  $(addprefix $(BANK_FLOW)/,cts_pre.tcl port_buffers.tcl cts_post.tcl)
BANK_GRT_INPUTS = $(BANK_RESULTS)/4_cts.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) $(BANK_FLOW)/fastroute.tcl
BANK_ROUTE_INPUTS = $(BANK_RESULTS)/5_1_grt.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG)
BANK_VIEWS := $(BANK_ROOT)/build/flow/ulmac_$(rev)/bank_views
BANK_VIEWS_INPUTS = $(BANK_RESULTS)/6_final.inputs $(BANK_FLOW)/func.sdc $(BANK_FLOW)/views.tcl
BANK_NAMES_INPUTS = $(BANK_RESULTS)/5_route.inputs $(BANK_FLOW)/scan_names.tcl
BANK_ECO_INPUTS = $(BANK_RESULTS)/5_4_names.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) \
  $(addprefix $(BANK_FLOW)/,eco_extract.tcl eco.tcl fastroute.tcl)
BANK_VT_INPUTS = $(BANK_RESULTS)/5_5_eco.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) \
  $(addprefix $(BANK_FLOW)/,vt_extract.tcl vt_swap.tcl)
BANK_CLOSE_INPUTS = $(BANK_RESULTS)/5_6_vt.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) \
  $(addprefix $(BANK_FLOW)/,close.tcl fastroute.tcl)
BANK_LATE_SWAP_INPUTS = $(BANK_RESULTS)/5_7_close.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) \
  $(BANK_FLOW)/late_swap.tcl
BANK_HOLD_INPUTS = $(BANK_RESULTS)/5_8_late_swap.inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) \
  $(BANK_FLOW)/hold_swap.tcl
BANK_FINISH_INPUTS = $(BANK_RESULTS)/$(BANK_FINISH_FROM).inputs $(BANK_COMMON) $(BANK_ROUTE_CONFIG) \
  $(addprefix $(BANK_FLOW)/,final_report.tcl route_picture.tcl)

# Run a stage unless the hash of its inputs matches the stamp beside its output
# $(1) stamp name, $(2) input files, $(3) command, $(4) settings of this
# revision's run, hashed with the files
define bank_stage
	@mkdir -p $(BANK_RESULTS)
	@want=$$( { cd $(BANK_ROOT) && sha256sum $(patsubst $(BANK_ROOT)/%,%,$(2)); \
	  echo "rev=$(rev) cores=$(BANK_NUM_CORES)$(if $(4), $(4))"; openroad -version; yosys -V; } | sha256sum | cut -c1-64 ); \
	stamp=$(BANK_RESULTS)/$(1).inputs; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$want" ]; then \
	  echo "ulmac_bank $(rev) $(1): inputs unchanged, skipped"; \
	else \
	  echo "ulmac_bank $(rev) $(1): running"; rm -f $$stamp; \
	  $(3) && echo $$want > $$stamp; \
	fi
endef

.PHONY: bank-synth bank-floorplan bank-place bank-place-report bank-global-route bank-cts bank-grt bank-route bank-names bank-eco bank-vt bank-close bank-late-swap bank-hold bank-finish bank-views bank-clean

# Synthesize once, in the base revision
ifeq ($(rev),base)
bank-synth:
	$(call bank_stage,1_synth,$(BANK_SYNTH_INPUTS),\
	  $(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
else
bank-synth:
	$(MAKE) --no-print-directory -f $(BANK_ROOT)/flow/bank.mk bank-synth rev=base
	$(call bank_stage,1_synth,$(BANK_BASE_RESULTS)/1_synth.inputs,\
	  cp $(addprefix $(BANK_BASE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) $(BANK_RESULTS)/)
endif

bank-floorplan: bank-synth
	$(call bank_stage,2_floorplan,$(BANK_FLOORPLAN_INPUTS),$(BANK_ORFS) do-floorplan)

# The narrow revision stitches its scan chains in the order of the base placement
ifeq ($(rev),base)
bank-place: bank-floorplan
else
bank-place: bank-floorplan
	$(MAKE) --no-print-directory -f $(BANK_ROOT)/flow/bank.mk bank-place rev=base
endif
	$(call bank_stage,3_place,$(BANK_PLACE_INPUTS),$(BANK_ORFS) do-place)

# Report utilization, threshold share and timing of the placed bank
bank-place-report: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(BANK_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_7_place_report

bank-global-route: bank-place
	$(call bank_stage,3_global_route,$(BANK_GLOBAL_ROUTE_INPUTS),\
	  $(BANK_ORFS) run RUN_SCRIPT=$(BANK_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=3_6_global_route)

bank-cts: bank-place
	$(call bank_stage,4_cts,$(BANK_CTS_INPUTS),$(BANK_ORFS_ROUTE) do-cts)

# Global route with repair, to be judged before detailed routing
# Hold repair in the narrow bank's global route stopped with GRT-0183, a
# heap underflow in the router's 3D maze on net222, which runs from an
# east input buffer to a west output buffer. That bank leaves hold to the
# repair after detailed routing.
BANK_GRT_SETTINGS = $(if $(filter narrow,$(rev)),HOLD_SLACK_MARGIN=-1000)
bank-grt: bank-cts
	$(call bank_stage,5_1_grt,$(BANK_GRT_INPUTS),\
	  $(BANK_ORFS_ROUTE) $(BANK_GRT_SETTINGS) do-5_1_grt,$(BANK_GRT_SETTINGS))

bank-route: bank-grt
	$(call bank_stage,5_route,$(BANK_ROUTE_INPUTS),\
	  $(BANK_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Give the scan port buffers and nets names that the SPEF keeps
bank-names: bank-route
	$(call bank_stage,5_4_names,$(BANK_NAMES_INPUTS),\
	  $(BANK_ORFS_ROUTE) run RUN_SCRIPT=$(BANK_FLOW)/scan_names.tcl RUN_LOG_NAME_STEM=5_4_names && \
	  grep -q "Bank scan names: wrote" $(BANK_WORK)/logs/asap7/ulmac_bank/$(rev)/5_4_names.log)

# Repair slew, setup and hold on the extracted wires, and route the changes
# The extraction runs in a session of its own, since it rewrites the wires
# that the repair session routes on.
bank-eco: bank-names
	$(call bank_stage,5_5_eco,$(BANK_ECO_INPUTS),\
	  $(BANK_ORFS_ROUTE) run RUN_SCRIPT=$(BANK_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract && \
	  $(BANK_ORFS_ROUTE) run RUN_SCRIPT=$(BANK_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco && \
	  grep -q "Bank ECO: wrote" $(BANK_WORK)/logs/asap7/ulmac_bank/$(rev)/5_5_eco.log)

# From the threshold swaps on, the flow also loads SLVT
# SLVT cells share the LVT and RVT footprints, so the stages before keep
# their libraries and stamps, and finish merges the SLVT GDS.
BANK_LATE_SETTINGS = ASAP7_USE_VT='LVT RVT SLVT'

# Swap thresholds on the repaired bank's extracted wires, with no routing
bank-vt: bank-eco
	$(call bank_stage,5_6_vt,$(BANK_VT_INPUTS),\
	  $(BANK_ORFS_ROUTE) run RUN_SCRIPT=$(BANK_FLOW)/vt_extract.tcl RUN_LOG_NAME_STEM=5_6_vt_extract && \
	  $(BANK_ORFS_ROUTE) $(BANK_LATE_SETTINGS) run RUN_SCRIPT=$(BANK_FLOW)/vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt && \
	  grep -q "Bank threshold: wrote" $(BANK_WORK)/logs/asap7/ulmac_bank/$(rev)/5_6_vt.log,$(BANK_LATE_SETTINGS))

# Size the slow feedthroughs' cells and split short capture branches, and
# route the changes
bank-close: bank-vt
	$(call bank_stage,5_7_close,$(BANK_CLOSE_INPUTS),\
	  $(BANK_ORFS_ROUTE) $(BANK_LATE_SETTINGS) run RUN_SCRIPT=$(BANK_FLOW)/close.tcl RUN_LOG_NAME_STEM=5_7_close && \
	  grep -q "Bank close: wrote" $(BANK_WORK)/logs/asap7/ulmac_bank/$(rev)/5_7_close.log,$(BANK_LATE_SETTINGS))

# Swap thresholds on the closed bank's extracted wires, with no routing
bank-late-swap: bank-close
	$(call bank_stage,5_8_late_swap,$(BANK_LATE_SWAP_INPUTS),\
	  $(BANK_ORFS_ROUTE) $(BANK_LATE_SETTINGS) run RUN_SCRIPT=$(BANK_FLOW)/late_swap.tcl RUN_LOG_NAME_STEM=5_8_late_swap && \
	  grep -q "Bank late swap: wrote" $(BANK_WORK)/logs/asap7/ulmac_bank/$(rev)/5_8_late_swap.log,$(BANK_LATE_SETTINGS))

# Slow the flops and cells of short capture paths by threshold, with no
# routing, so that hold keeps the margin that flat timing takes
# The narrow bank alone runs it, since its worst hold at sign-off was
# +2.4 ps at SS. The base bank finishes from the late swaps, as before.
ifeq ($(rev),narrow)
BANK_FINISH_FROM = 5_9_hold
bank-hold: bank-late-swap
	$(call bank_stage,5_9_hold,$(BANK_HOLD_INPUTS),\
	  $(BANK_ORFS_ROUTE) $(BANK_LATE_SETTINGS) run RUN_SCRIPT=$(BANK_FLOW)/hold_swap.tcl RUN_LOG_NAME_STEM=5_9_hold && \
	  grep -q "Bank hold: wrote" $(BANK_WORK)/logs/asap7/ulmac_bank/$(rev)/5_9_hold.log,$(BANK_LATE_SETTINGS))
else
BANK_FINISH_FROM = 5_8_late_swap
bank-hold: bank-late-swap
endif

# Finish the closed bank
# The bank takes no metal fill, so the swapped database stands in for the
# fill step, which would copy 5_route.odb.
bank-finish: bank-hold
	$(call bank_stage,6_final,$(BANK_FINISH_INPUTS),\
	  cp $(BANK_RESULTS)/$(BANK_FINISH_FROM).odb $(BANK_RESULTS)/6_1_fill.odb && \
	  $(BANK_ORFS_ROUTE) $(BANK_LATE_SETTINGS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds,$(BANK_LATE_SETTINGS))

# Write the bank's abstract and one timing model a corner from the routed bank
# Each corner needs a session of its own, or the fast model takes the slow
# corner's clock-to-output.
bank-views: bank-finish
	$(call bank_stage,7_views,$(BANK_VIEWS_INPUTS),\
	  mkdir -p $(BANK_VIEWS) && \
	  sed '/set_driving_cell/d' $(BANK_FLOW)/func.sdc > $(BANK_VIEWS)/bank_views.sdc && \
	  for corner in slow typical fast; do \
	    BANK_VIEW_CORNER=$$corner BANK_VIEWS=$(BANK_VIEWS) $(BANK_ORFS_ROUTE) $(BANK_LATE_SETTINGS) run \
	      RUN_SCRIPT=$(BANK_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner && \
	    test -s $(BANK_VIEWS)/ulmac_bank_$$corner.lib || exit 1; \
	  done,$(BANK_LATE_SETTINGS))

bank-clean:
	rm -rf $(BANK_WORK)

# Thread counts of the stages that route or swap after the routing, as the
# signed-off banks were built; a router's result depends on its thread count,
# so these are pinned here and hashed into each stage's stamp. Private, so
# that the stages before keep 8.
bank-eco bank-vt bank-hold: private BANK_NUM_CORES = 4
bank-close bank-late-swap bank-finish bank-views: private BANK_NUM_CORES = 2
