# Top level sources

# The bank's sources are read for its ports only, since synthesis keeps
# ulmac_bank as a black box.
BANK_REPO_DIR ?= $(TOP_REPO_DIR)
include $(TOP_REPO_DIR)/flow/ulmac_bank/sources.mk

TOP_MODULES = ulmac ulmac_reset_sync ulmac_regfile \
  ulmac_write_side ulmac_pdu_input ulmac_ring_state ulmac_prefetch_engine \
  ulmac_event_counter ulmac_skid_buffer ulmac_store_location \
  ulmac_scheduler ulmac_grant_input ulmac_lcp_timer ulmac_planner ulmac_windows \
  ulmac_window_shift ulmac_packers ulmac_bank_arbiter ulmac_packer_nr ulmac_packer_lte ulmac_sdu_list \
  ulmac_done_queue ulmac_word_planner ulmac_step_merge ulmac_output_fifo \
  ulmac_lte_aligner ulmac_lte_header ulmac_lte_port
TOP_VERILOG_FILES = $(BANK_VERILOG_FILES) $(foreach module,$(TOP_MODULES),$(TOP_REPO_DIR)/rtl/$(module).sv)
