#!/usr/bin/env bash
# Clock path slew on the final layout

# Usage: clock_slew.sh with FLAT_* as for flat_sessions.sh, and
# CLOCK_SLEW_BANK_SDC_func and _shift naming the bank's SDC of each mode.
set -u
here=$(dirname "$0")
modes="func shift"

# Read each mode's limits from the top's and the bank's SDC
limited=""
unjudged=""
for mode in $modes; do
  top_var=FLAT_SDC_$mode
  bank_var=CLOCK_SLEW_BANK_SDC_$mode
  lines=""
  for pair in "top ${!top_var}" "bank ${!bank_var}"; do
    set -- $pair
    level=$1
    file=$2
    found=$(tclsh "$here/sdc_limits.tcl" "$file")
    case "$found" in
      *" unreadable")
        echo "clock-slew: FAIL $file cannot be read"
        exit 1;;
      *" none")
        echo "clock-slew: $mode: $file sets no clock transition limit";;
      *)
        echo "$found" | sed "s/^/clock-slew: $mode: /"
        lines+=$(echo "$found" | awk -v level=$level '{print level, $3, $4, $5}')$'\n';;
    esac
  done
  export CLOCK_SLEW_LIMITS_$mode="$lines"
  if [ -n "$lines" ]; then
    limited+=" $mode"
  else
    echo "clock-slew: $mode: not judged, neither level limits clock slew in this mode"
    unjudged+=" $mode"
  fi
done

# Judge the limited modes
status=0
if [ -n "$limited" ]; then
  bash "$here/flat_sessions.sh" "$here/clock_slew.tcl" "slow fast" "$limited"
  status=$?
fi

# Fail where a mode has no limit to judge against
# A mode without a limit leaves its clock paths unchecked, so the check
# fails there rather than pass on the other mode alone.
if [ -n "$unjudged" ]; then
  echo "clock-slew: NOT JUDGED in $(echo $unjudged | sed 's/ / and /g'), since no SDC of either level sets a clock transition limit (set_max_transition) there"
  echo "clock-slew: FAIL"
  exit 1
fi
exit $status
