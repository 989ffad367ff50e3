{
 "top": "ulmac",
 "files": [
  "rtl/ulmac_pkg.sv",
  "rtl/ulmac.sv",
  "rtl/ulmac_bank.sv",
  "rtl/ulmac_bank_arbiter.sv",
  "rtl/ulmac_bank_capture.sv",
  "rtl/ulmac_byte_rotate.sv",
  "rtl/ulmac_clock_gate.sv",
  "rtl/ulmac_done_queue.sv",
  "rtl/ulmac_event_counter.sv",
  "rtl/ulmac_grant_input.sv",
  "rtl/ulmac_lcp_timer.sv",
  "rtl/ulmac_lte_aligner.sv",
  "rtl/ulmac_lte_header.sv",
  "rtl/ulmac_lte_port.sv",
  "rtl/ulmac_output_fifo.sv",
  "rtl/ulmac_packer_lte.sv",
  "rtl/ulmac_packer_nr.sv",
  "rtl/ulmac_packers.sv",
  "rtl/ulmac_pdu_input.sv",
  "rtl/ulmac_planner.sv",
  "rtl/ulmac_prefetch_buffer.sv",
  "rtl/ulmac_prefetch_engine.sv",
  "rtl/ulmac_read_rotator.sv",
  "rtl/ulmac_regfile.sv",
  "rtl/ulmac_reset_sync.sv",
  "rtl/ulmac_ring_state.sv",
  "rtl/ulmac_scheduler.sv",
  "rtl/ulmac_sdu_list.sv",
  "rtl/ulmac_skid_buffer.sv",
  "rtl/ulmac_sram_data.sv",
  "rtl/ulmac_sram_desc.sv",
  "rtl/ulmac_step_merge.sv",
  "rtl/ulmac_store_location.sv",
  "rtl/ulmac_window_shift.sv",
  "rtl/ulmac_windows.sv",
  "rtl/ulmac_word_planner.sv",
  "rtl/ulmac_write_aligner.sv",
  "rtl/ulmac_write_side.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  },
  {
   "port": "clk_reg",
   "period_ns": 2.0345,
   "target_ns": 2.0345
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ulmac_tb",
  "files": [
   "tb/ulmac_tb_pkg.sv",
   "tb/ulmac_axi_master.sv",
   "tb/ulmac_pdu_source.sv",
   "tb/ulmac_grant_source.sv",
   "tb/ulmac_tb_sink.sv",
   "tb/ulmac_scoreboard.sv",
   "tb/ulmac_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=small_sdus",
   "+test=lte_ready",
   "+test=ring_fill",
   "+test=split",
   "+test=collision",
   "+test=lte_pad",
   "+test=visibility",
   "+test=lte_many",
   "+test=room",
   "+test=resets"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ulmac_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "ulmac_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ulmac/config.mk",
  "sdc": [
   "flow/ulmac/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_words_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
