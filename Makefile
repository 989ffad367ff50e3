# Dibble-ULMAC build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci ci-bank ci-top ci-verify chain-compare lock model-test figures xcheck bench throughput latency-strict coverage mutants formal formal-checks floorplan-check early-bank early-top clean

all: ci

include $(ROOT)/flow/bank.mk
include $(ROOT)/flow/top.mk

# Checks that run on every landing; the two flows and the coverage and
# mutant runs go side by side once the bench passes
# CI takes the top's bank views from the placed bank, to stay short
ci: lock model-test xcheck formal bench
	$(MAKE) --no-print-directory -j3 ci-bank ci-top ci-verify TOP_BANK_SOURCE=placed

ci-bank: floorplan-check early-bank
	$(MAKE) --no-print-directory floorplan-check rev=narrow

ci-top: early-top

ci-verify: coverage
	$(MAKE) --no-print-directory mutants SIGNOFF_CORES=4

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) tests/test_model.py

figures:
	$(PYTHON) model/run_figures.py

# Murphi models of sequence ownership, outside CI
include $(ROOT)/murphi/model.mk

# Four-state reset check of the RTL in Icarus
xcheck:
	bash scripts/xcheck.sh

# Testbench on the RTL, each level
bench:
	$(SIGNOFF) run signoff/ulmac_bank.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac_bank
	$(SIGNOFF) run signoff/ulmac.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac

# Sustained workload at seeds 1 to 15 on two jobs, after make bench; fails when the mean misses the goal
throughput:
	THROUGHPUT_JOBS=2 bash scripts/throughput.sh

# The latency run with the cases that still miss 14 cycles held to it, after make bench
latency-strict:
	LATENCY_JOBS=2 bash scripts/latency_strict.sh

coverage:
	$(SIGNOFF) run signoff/ulmac_bank.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac_bank_coverage
	$(SIGNOFF) run signoff/ulmac.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac_coverage

mutants:
	$(SIGNOFF) run signoff/ulmac_bank.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac_bank_mutants
	$(SIGNOFF) run signoff/ulmac.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac_mutants

# Mutant miters and the proofs of their assumptions, then the word planners' head and consumed items
formal:
	bash formal/prove.sh
	bash formal/planner_consume.sh

# The bench with the proofs' assumptions asserted inside the design, after make bench
formal-checks:
	bash formal/bench_checks.sh

# Floorplan and scan targets on the placed bank
floorplan-check: bank-place
	CHECK_ODB=$(BANK_RESULTS)/3_place.odb CHECK_REV=$(rev) CHECK_TOP_LAYER=$$(sed -n 's/^top_layer = "\(.*\)"/\1/p' signoff/ulmac_bank.limits.toml) \
	  CHECK_MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/ulmac_bank/config.mk) \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# Same scan chain order in both revisions of the placed bank
chain-compare:
	$(MAKE) --no-print-directory bank-place rev=base
	$(MAKE) --no-print-directory bank-place rev=narrow
	mkdir -p build/chain_compare
	for revision in base narrow; do \
	  CHAIN_ODB=build/flow/ulmac_bank_$$revision/results/asap7/ulmac_bank/$$revision/3_place.odb \
	  CHAIN_OUT=build/chain_compare/$$revision.txt openroad -exit -no_init scripts/chain_order.tcl || exit 1; \
	done
	cmp build/chain_compare/base.txt build/chain_compare/narrow.txt && echo "chain-compare: both revisions have the same chain order"

# Partition utilization of both revisions, on the placed and the final bank
# It builds nothing, so that it can read another build's databases
# (UTIL_BUILD). A missing database fails.
UTIL_BUILD ?= $(ROOT)/build
UTIL_REVISIONS ?= base narrow
UTIL_STAGES ?= placed final
.PHONY: utilization-check
utilization-check:
	@failed=0; \
	for revision in $(UTIL_REVISIONS); do \
	  for stage in $(UTIL_STAGES); do \
	    case $$stage in placed) file=3_place;; final) file=6_final;; *) echo "utilization-check: no stage $$stage"; exit 1;; esac; \
	    UTIL_ODB=$(UTIL_BUILD)/flow/ulmac_bank_$$revision/results/asap7/ulmac_bank/$$revision/$$file.odb \
	      UTIL_REV=$$revision UTIL_STAGE=$$stage openroad -exit -no_init -no_splash scripts/check_utilization.tcl || failed=1; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "utilization-check: FAIL"; exit 1; fi; \
	echo "utilization-check: PASS"

# Pin locations of both revisions, at the bank and at the top
# pin-compare builds both banks through placement and both tops' floorplans
# on the placed bank's views, as CI does, and compares them.
# pin-compare-run compares the databases of the stages named, and builds
# nothing.
PIN_BUILD ?= $(ROOT)/build
PIN_BANK_STAGE ?= 3_place
PIN_TOP_STAGE ?= 2_floorplan
.PHONY: pin-compare pin-compare-run
pin-compare:
	$(MAKE) --no-print-directory bank-place rev=base
	$(MAKE) --no-print-directory bank-place rev=narrow
	$(MAKE) --no-print-directory -f flow/top.mk top-floorplan rev=base TOP_BANK_SOURCE=placed
	$(MAKE) --no-print-directory -f flow/top.mk top-floorplan rev=narrow TOP_BANK_SOURCE=placed
	$(MAKE) --no-print-directory pin-compare-run

pin-compare-run:
	@failed=0; \
	for level in bank top; do \
	  case $$level in \
	    bank) design=ulmac_bank; stage=$(PIN_BANK_STAGE);; \
	    top) design=ulmac; stage=$(PIN_TOP_STAGE);; \
	  esac; \
	  PIN_LEVEL=$$level \
	    PIN_BASE_ODB=$(PIN_BUILD)/flow/$${design}_base/results/asap7/$$design/base/$$stage.odb \
	    PIN_NARROW_ODB=$(PIN_BUILD)/flow/$${design}_narrow/results/asap7/$$design/narrow/$$stage.odb \
	    openroad -exit -no_init -no_splash scripts/pin_compare.tcl || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "pin-compare: FAIL"; exit 1; fi; \
	echo "pin-compare: PASS at both levels"

# Constraints and taps before routing
early-bank: bank-place
	$(SIGNOFF) run signoff/ulmac_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac_bank_early

# The top's views come from the placed bank with TOP_BANK_SOURCE = placed,
# else from the routed bank (flow/top.mk)
top-bank-views: bank-place

early-top: top-synth top-bank-views
	$(SIGNOFF) run signoff/ulmac.toml --early build/flow/ulmac_base/results/asap7/ulmac/base/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff-ci/ulmac_early

# Scan shift of the bank's final netlist, from the flow's stitch order
BANK_FINAL_ODB ?= $(ROOT)/build/flow/ulmac_bank_base/results/asap7/ulmac_bank/base/6_final.odb
BANK_SCAN_ORDER ?= $(ROOT)/build/flow/ulmac_bank_base/scan_order.txt
.PHONY: scan-flush-bank
scan-flush-bank:
	@test -f $(BANK_FINAL_ODB) || { echo "scan-flush-bank: no final bank database $(BANK_FINAL_ODB); finish the bank flow first"; exit 1; }
	@test -f $(BANK_SCAN_ORDER) || { echo "scan-flush-bank: no stitch order $(BANK_SCAN_ORDER)"; exit 1; }
	mkdir -p build/scan_flush
	NETLIST_ODB=$(BANK_FINAL_ODB) NETLIST_OUT=build/scan_flush/ulmac_bank_final.v openroad -exit -no_init scripts/write_netlist.tcl
	bash scripts/scan_flush.sh build/scan_flush/ulmac_bank_final.v $(BANK_SCAN_ORDER)

clean:
	rm -rf build/signoff-ci build/xcheck

# Own checks across the hierarchy, on the final layouts of both levels
# Each runs two single-threaded sessions at a time, one corner and mode each.
OWN_OUT = $(ROOT)/build/own_checks/$(rev)
OWN_BANKS = u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_BANK_SPEF ?= $(BANK_RESULTS)/6_final.spef
FLAT_SDC_func ?= flow/ulmac/func.sdc
FLAT_SDC_shift ?= flow/ulmac/shift.sdc
FLAT_UNANNOTATED_MAX ?= 10
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
  FLAT_DESIGN=ulmac FLAT_BANKS="$(OWN_BANKS)" FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
  FLAT_SDC_func=$(FLAT_SDC_func) FLAT_SDC_shift=$(FLAT_SDC_shift) \
  FLAT_LIB_CONFIG=$(ROOT)/flow/ulmac_bank/config.mk

.PHONY: flat-timing hier-skew ir-sum clock-slew vt-share own-checks

flat-timing:
	$(FLAT_ENV) FLAT_OUT=$(OWN_OUT)/flat_timing bash scripts/flat_sessions.sh scripts/flat_timing.tcl "slow fast" "func shift"

hier-skew:
	$(FLAT_ENV) FLAT_OUT=$(OWN_OUT)/hier_skew SKEW_CLOCK=clk_core SKEW_MAX_PS=100 \
	  bash scripts/flat_sessions.sh scripts/hier_skew.tcl "slow fast" "func"

CLOCK_SLEW_BANK_SDC_func ?= flow/ulmac_bank/func.sdc
CLOCK_SLEW_BANK_SDC_shift ?= flow/ulmac_bank/shift.sdc
clock-slew:
	$(FLAT_ENV) FLAT_OUT=$(OWN_OUT)/clock_slew CLOCK_SLEW_BANK_SDC_func=$(CLOCK_SLEW_BANK_SDC_func) \
	  CLOCK_SLEW_BANK_SDC_shift=$(CLOCK_SLEW_BANK_SDC_shift) bash scripts/clock_slew.sh

# The bank's drop comes from its sign-off run, which must have judged the
# same layout, and the top's from its own analysis at the bank pins.
IR_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
IR_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
IR_BANK_REPORT ?= build/signoff/$(if $(filter base,$(rev)),ulmac_bank,ulmac_bank_$(rev))/report.json
ir-sum:
	IR_ODB=$(IR_TOP_ODB) IR_BANK_ODB=$(IR_BANK_ODB) IR_BANK_REPORT=$(IR_BANK_REPORT) IR_BANKS="$(OWN_BANKS)" \
	  IR_LIB_CONFIG=$(ROOT)/flow/ulmac_bank/config.mk IR_SDC=flow/ulmac/func.sdc \
	  IR_RC_SCRIPTS="$(FLOW_HOME)/platforms/asap7/setRC.tcl flow/ulmac/layer_rc.tcl" \
	  IR_OUT=$(OWN_OUT)/ir bash scripts/ir_sum.sh

# SLVT share of each level's final netlist
VT_NETLISTS ?= $(BANK_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v
vt-share:
	python3 scripts/vt_share.py 28 $(VT_NETLISTS)

own-checks:
	$(MAKE) --no-print-directory -k flat-timing hier-skew ir-sum clock-slew vt-share

# Sign-off of both levels in both revisions, from the RTL to GDS
# Each stage runs again when its inputs changed, so in a clean checkout this
# builds everything: each bank through its repair, threshold and closing
# ECOs to GDS and views, then each top through detailed routing to GDS on
# the routed bank's views. A level that cannot be built or whose sign-off
# fails stops the target there. A level left OPEN by its pending rows is
# noted and the next level built, and the target fails at the end, since
# only SIGNOFF PASS signs a level off. The own checks all run after the
# levels, and any failure among them fails the target too.
SIGNOFF_OPEN = build/signoff/open_levels.txt
signoff_level = $(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) --out $(2) && \
  verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(2)/report.json) && \
  echo "signoff: $(2) $$verdict" && { [ "$$verdict" = PASS ] || echo "$(2) $$verdict" >> $(SIGNOFF_OPEN); }
.PHONY: signoff signoff-checks
signoff: lock
	@mkdir -p build/signoff && rm -f $(SIGNOFF_OPEN)
	$(MAKE) --no-print-directory -f flow/bank.mk bank-views rev=base
	$(call signoff_level,signoff/ulmac_bank.toml -D rev=base,build/signoff/ulmac_bank)
	$(MAKE) --no-print-directory -f flow/bank.mk bank-views rev=narrow
	$(call signoff_level,signoff/ulmac_bank.toml -D rev=narrow,build/signoff/ulmac_bank_narrow)
	$(MAKE) --no-print-directory -f flow/top.mk top-finish rev=base TOP_BANK_SOURCE=routed
	$(call signoff_level,signoff/ulmac.toml -D rev=base,build/signoff/ulmac)
	$(MAKE) --no-print-directory -f flow/top.mk top-finish rev=narrow TOP_BANK_SOURCE=routed
	$(call signoff_level,signoff/ulmac.toml -D rev=narrow,build/signoff/ulmac_narrow)
	$(MAKE) --no-print-directory signoff-checks
	@if [ -s $(SIGNOFF_OPEN) ]; then echo "signoff: FAIL, not signed off:"; cat $(SIGNOFF_OPEN); exit 1; fi
	@echo "signoff: every level SIGNOFF PASS and every own check passed"

# Own checks on the final layouts of both levels and revisions
# Every check runs, and the target fails if any failed.
SIGNOFF_CHECKS = model-test xcheck formal chain-compare utilization-check \
  "floorplan-check rev=base" "floorplan-check rev=narrow" \
  "pin-compare-run PIN_BANK_STAGE=6_final PIN_TOP_STAGE=6_final" \
  "own-checks rev=base" "own-checks rev=narrow"
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed, $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL in $${failed#, }"; exit 1; fi; \
	echo "signoff-checks: PASS"
