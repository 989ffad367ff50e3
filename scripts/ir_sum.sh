#!/usr/bin/env bash
# Static drop of both levels per rail

# Usage: ir_sum.sh with IR_ODB (the top's final layout), IR_BANK_REPORT (the
# bank's sign-off report.json), IR_BANK_ODB, IR_BANKS, IR_LIB_CONFIG,
# IR_RC_SCRIPTS, IR_SDC and IR_OUT in the environment.
set -u
here=$(dirname "$0")
mkdir -p "$IR_OUT"
rm -f "$IR_OUT"/ir_top.log "$IR_OUT"/VDD.csv "$IR_OUT"/VSS.csv

# Take the bank's power from its sign-off run
power=$(python3 "$here/ir_sum.py" power "$IR_BANK_REPORT") || power=""
echo "ir-sum: bank power ${power:-missing} W from $IR_BANK_REPORT"

# Solve the top with each bank drawing that power
if [ ! -s "$IR_ODB" ]; then
  echo "ir-sum: FAIL top layout $IR_ODB missing"
elif [ -n "$power" ]; then
  libs=$(for name in TC_NLDM_LIB_FILES ADDITIONAL_LIBS; do
    make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$IR_LIB_CONFIG" \
      ASAP7_USE_VT="LVT RVT SLVT" WORK_HOME="$IR_OUT/orfs" "print-$name" | sed "s/^$name: //"
  done)
  echo "ir-sum: solving the top's rails in $IR_ODB"
  IR_LIBS="$libs" IR_BANK_POWER_W=$power /usr/bin/time -f "ir-sum: top analysis took %e s, peak %M kB" \
    openroad -exit -no_init -no_splash -threads 2 "$here/ir_top.tcl" > "$IR_OUT/ir_top.log" 2>&1
  grep -E "^ir-sum|^ir-top|Worstcase IR drop|ERROR" "$IR_OUT/ir_top.log"
fi

# Add the levels, failing on any figure that is missing
exec python3 "$here/ir_sum.py" judge --bank-report "$IR_BANK_REPORT" --bank-odb "$IR_BANK_ODB" \
  --top-dir "$IR_OUT" --banks "$IR_BANKS"
