# Top level flow

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

rev ?= base
# The top runs on 4 threads. On 8, timing-driven global placement of the
# merged netlist of 7f4c4b1 stopped with signal 11 in its first timing step,
# and on 4 it ran through.
TOP_NUM_CORES := 4
TOP_FLOW := $(TOP_ROOT)/flow/ulmac
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_WORK := $(TOP_ROOT)/build/flow/ulmac_$(rev)
TOP_RESULTS := $(TOP_WORK)/results/asap7/ulmac/$(rev)
TOP_LOGS := $(TOP_WORK)/logs/asap7/ulmac/$(rev)
TOP_BASE_RESULTS := $(TOP_ROOT)/build/flow/ulmac_base/results/asap7/ulmac/base
TOP_VIEWS := $(TOP_WORK)/bank_views
TOP_BANK_PLACED := $(TOP_ROOT)/build/flow/ulmac_bank_$(rev)/results/asap7/ulmac_bank/$(rev)/3_place.odb

# Run the flow with an unlimited stack. The timing-driven global placement
# of the RTL of 6d65195 ended with signal 11 at 2 and 4 threads, in
# repair_design's recursion over one net's buffer tree, 8,000 frames deep,
# which overran the default stack of 8 MB.
TOP_ORFS = prlimit --stack=unlimited $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(rev) \
  NUM_CORES=$(TOP_NUM_CORES) rev=$(rev)

# From the clock tree on, the flow reads route.mk, which adds to config.mk
TOP_ROUTE_CONFIG := $(TOP_FLOW)/route.mk
TOP_ORFS_ROUTE = $(TOP_ORFS) DESIGN_CONFIG=$(TOP_ROUTE_CONFIG)

# Stage inputs, hashed by content
TOP_REPO_DIR := $(TOP_ROOT)
include $(TOP_FLOW)/sources.mk
TOP_COMMON = $(TOP_CONFIG) $(TOP_FLOW)/func.sdc
TOP_SYNTH_INPUTS = $(TOP_VERILOG_FILES) $(TOP_FLOW)/sources.mk $(TOP_COMMON)
TOP_VIEWS_INPUTS = $(TOP_BANK_PLACED) $(TOP_ROOT)/flow/ulmac_bank/func.sdc $(TOP_FLOW)/bank_views.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_synth.inputs $(TOP_BANK_STAMP) $(TOP_COMMON) \
  $(addprefix $(TOP_FLOW)/,row.tcl outline.tcl pins.tcl macros.tcl regions.tcl tapcell.tcl pdn.tcl \
    floorplan_post.tcl bank_latency.tcl bank_clock.tcl) \
  $(TOP_ROOT)/flow/ulmac_bank/scan_swap.tcl \
  $(if $(filter narrow,$(rev)),$(call top_bank_stamp,base))
TOP_GLOBAL_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.inputs $(TOP_COMMON) $(TOP_FLOW)/scan_stitch.tcl \
  $(if $(filter narrow,$(rev)),$(TOP_ROOT)/build/flow/ulmac_base/scan_order.txt)
TOP_PLACE_INPUTS = $(TOP_RESULTS)/3_4_place_resized.inputs $(TOP_COMMON) \
  $(addprefix $(TOP_FLOW)/,regions_lift.tcl regions_restore.tcl place_repair.tcl bank_links.tcl)
TOP_REPORT_INPUTS = $(TOP_RESULTS)/3_place.inputs $(TOP_FLOW)/report_place.tcl $(TOP_FLOW)/pictures.tcl
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.inputs $(TOP_COMMON) $(TOP_ROUTE_CONFIG) \
  $(addprefix $(TOP_FLOW)/,regions_lift.tcl cts_pre.tcl cts_post.tcl bank_clock.tcl scan_reorder.tcl cts_repair.tcl hold_chains.tcl bank_links.tcl) \
  $(if $(filter narrow,$(rev)),$(TOP_ROOT)/build/flow/ulmac_base/scan_leaf_order.txt)
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.inputs $(TOP_COMMON) $(TOP_ROUTE_CONFIG) \
  $(addprefix $(TOP_FLOW)/,fastroute.tcl grt_repair.tcl)
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.inputs $(TOP_COMMON) $(TOP_ROUTE_CONFIG)
TOP_BANK_FINAL = $(TOP_ROOT)/build/flow/ulmac_bank_$(rev)/results/asap7/ulmac_bank/$(rev)/6_final.inputs
TOP_FINISH_INPUTS = $(TOP_RESULTS)/5_route.inputs $(TOP_BANK_FINAL) $(TOP_COMMON) $(TOP_ROUTE_CONFIG) \
  $(addprefix $(TOP_FLOW)/,layer_rc.tcl final_report.tcl route_picture.tcl)

# Run a stage unless the hash of its inputs matches the stamp beside its output
# $(1) stamp file, $(2) input files, $(3) command
define top_stage
	@mkdir -p $(dir $(1))
	@want=$$( { cd $(TOP_ROOT) && sha256sum $(patsubst $(TOP_ROOT)/%,%,$(2)); \
	  echo "rev=$(rev) cores=$(TOP_NUM_CORES)"; openroad -version; yosys -V; } | sha256sum | cut -c1-64 ); \
	stamp=$(1); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$want" ]; then \
	  echo "ulmac $(rev) $(notdir $(1)): inputs unchanged, skipped"; \
	else \
	  echo "ulmac $(rev) $(notdir $(1)): running"; rm -f $$stamp; \
	  $(3) && echo $$want > $$stamp; \
	fi
endef

.PHONY: top-synth top-bank-views top-floorplan top-place top-place-report \
  top-cts top-cts-repair top-grt top-grt-diag top-grt-picture top-route top-finish top-clean

# Synthesize once, in the base revision
# yosys-slang passes the bank's genvars as parameters of its black box, which
# no netlist reader accepts, so they are dropped from the bank instances.
ifeq ($(rev),base)
top-synth:
	$(call top_stage,$(TOP_RESULTS)/1_synth.inputs,$(TOP_SYNTH_INPUTS),\
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys && \
	  perl -0pi -e 's/^(\s*ulmac_bank) \#\(\n.*?\n\s*\) (u_bank\d)/$$1 $$2/gms' $(TOP_RESULTS)/1_2_yosys.v)
else
top-synth:
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk top-synth rev=base
	$(call top_stage,$(TOP_RESULTS)/1_synth.inputs,$(TOP_BASE_RESULTS)/1_synth.inputs,\
	  cp $(addprefix $(TOP_BASE_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc) $(TOP_RESULTS)/)
endif

# Bank views of this revision
# The routed bank's views come from bank-views in flow/bank.mk. With
# TOP_BANK_SOURCE = placed, the views are written here from the placed bank
# instead, so that the top can start before the bank is routed (CI does). Both
# write the same folder, so each removes the other's stamp, and a later run
# from the other source writes the views again.
TOP_BANK_SOURCE ?= routed
top_bank_stamp = $(if $(filter placed,$(TOP_BANK_SOURCE)),$(TOP_ROOT)/build/flow/ulmac_$(1)/bank_views/views.inputs,\
  $(TOP_ROOT)/build/flow/ulmac_bank_$(1)/results/asap7/ulmac_bank/$(1)/7_views.inputs)
TOP_BANK_STAMP = $(call top_bank_stamp,$(rev))

# Each corner needs a session of its own, or the fast model takes the slow
# corner's clock-to-output.
top-bank-views:
	@case "$(TOP_BANK_SOURCE)" in placed|routed) ;; \
	  *) echo "top-bank-views: TOP_BANK_SOURCE must be placed or routed, not $(TOP_BANK_SOURCE)"; exit 1;; esac
ifeq ($(TOP_BANK_SOURCE),placed)
	@rm -f $(TOP_ROOT)/build/flow/ulmac_bank_$(rev)/results/asap7/ulmac_bank/$(rev)/7_views.inputs
	$(call top_stage,$(TOP_VIEWS)/views.inputs,$(TOP_VIEWS_INPUTS),\
	  sed '/set_driving_cell/d' $(TOP_ROOT)/flow/ulmac_bank/func.sdc > $(TOP_VIEWS)/bank_views.sdc && \
	  for corner in slow fast typical; do \
	    TOP_VIEW_CORNER=$$corner $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/bank_views.tcl \
	      TOP_BANK_PLACED=$(TOP_BANK_PLACED) RUN_LOG_NAME_STEM=0_bank_views_$$corner && \
	    test -s $(TOP_VIEWS)/ulmac_bank_$$corner.lib || exit 1; \
	  done)
else
	@rm -f $(TOP_VIEWS)/views.inputs
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/bank.mk bank-views rev=$(rev)
endif

# The narrow revision starts from the base netlist and the base outline
ifeq ($(rev),base)
top-floorplan: top-synth top-bank-views
else
top-floorplan: top-synth top-bank-views
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk top-bank-views rev=base
endif
	$(call top_stage,$(TOP_RESULTS)/2_floorplan.inputs,$(TOP_FLOORPLAN_INPUTS),\
	  $(TOP_ORFS) do-1_synth do-floorplan)

# Place in two stages, global placement with resizing and then detailed placement with its repair passes,
# so that a stopped repair restarts from the resized database
# The narrow revision stitches its scan chains in the order of the base placement
ifeq ($(rev),base)
top-place: top-floorplan
else
top-place: top-floorplan
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk top-place rev=base
endif
	$(call top_stage,$(TOP_RESULTS)/3_4_place_resized.inputs,$(TOP_GLOBAL_PLACE_INPUTS),\
	  $(TOP_ORFS) do-3_1_place_gp_skip_io && $(TOP_ORFS) do-3_2_place_iop && \
	  $(TOP_ORFS) do-3_3_place_gp && $(TOP_ORFS) do-3_4_place_resized)
	$(call top_stage,$(TOP_RESULTS)/3_place.inputs,$(TOP_PLACE_INPUTS),\
	  $(TOP_ORFS) do-3_5_place_dp && $(TOP_ORFS) do-3_place && $(TOP_ORFS) do-3_place.sdc)

# Report cells, region utilization and timing of the placed top, with a picture
top-place-report: top-place
	$(call top_stage,$(TOP_RESULTS)/3_place_report.inputs,$(TOP_REPORT_INPUTS),\
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_7_place_report)

# Clock tree with its balance against the banks, and bounded repair
# The narrow revision restitches its scan chains in the base revision's order
ifeq ($(rev),base)
top-cts: top-place
else
top-cts: top-place
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk top-cts rev=base
endif
	$(call top_stage,$(TOP_RESULTS)/4_cts.inputs,$(TOP_CTS_INPUTS),$(TOP_ORFS_ROUTE) do-cts)

# Repeat the repair after the tree on the tree that top-cts kept
top-cts-repair:
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/cts_resume.tcl RUN_LOG_NAME_STEM=4_1_cts_repair && \
	  $(TOP_ORFS_ROUTE) do-4_cts

# Global route with bounded repair, to be judged before detailed routing
top-grt: top-cts
	$(call top_stage,$(TOP_RESULTS)/5_1_grt.inputs,$(TOP_GRT_INPUTS),$(TOP_ORFS_ROUTE) do-5_1_grt)

# Route the kept tree with few congestion iterations, for the map and report
top-grt-diag:
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/grt_diag.tcl RUN_LOG_NAME_STEM=5_1_grt_diag

# Save the congestion map of the global route, or of its failure
top-grt-picture:
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/grt_picture.tcl RUN_LOG_NAME_STEM=5_1_grt_picture

# Detailed route with the stock antenna repair, and fill cells
top-route: top-grt
	$(call top_stage,$(TOP_RESULTS)/5_route.inputs,$(TOP_ROUTE_INPUTS),\
	  $(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final report at each corner and the GDS with the routed bank merged
top-finish: top-route
	$(call top_stage,$(TOP_RESULTS)/6_final.inputs,$(TOP_FINISH_INPUTS),\
	  $(TOP_ORFS_ROUTE) do-finish do-gds)

top-clean:
	rm -rf $(TOP_WORK)
