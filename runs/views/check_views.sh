#!/usr/bin/env bash
# Checks of the hand-off views

set -u -o pipefail
if [[ "${1:-}" == -h || "${1:-}" == --help ]]; then
  echo "usage: VIEWS_RUN=NAME $0 [RESULTS [WORK [sdc|abstract|models|audit|pins ...]]]"
  exit 0
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$(realpath -s "${1:-$root/build/flagstaff_hf}")
work=$(realpath -sm "${2:-$results/views_check}")
shift $(( $# > 2 ? 2 : $# ))
checks=${*:-sdc abstract models audit pins}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
mkdir -p "$work"
failed=""
echo "views: checking $results into $work: $checks"

fail() {
  echo "views: FAIL $1"
  [[ " $failed " == *" $2 "* ]] || failed="$failed $2"
}

# Time each corner in fresh sessions, once for each mode's SDC and once as the models are written
# The timing sessions also feed the model comparison, so that check reruns them too.
if [[ " $checks " == *" sdc "* || " $checks " == *" models "* ]]; then
  for corner in $corners; do
    for mode in func shift model; do
      log=$work/$mode.$corner.log
      echo "views: session $mode at $corner, log $log"
      VIEWS_RESULTS=$results VIEWS_WORK=$work VIEWS_CORNER=$corner VIEWS_MODE=$mode \
        sta -threads 2 -exit "$root/runs/views/block_timing.tcl" > "$log" 2>&1
      grep '^views: insertion' "$log"
      if ! grep -q "^views: $mode at $corner done" "$log"; then
        fail "$mode at $corner: the session stopped: $(tail -n 1 "$log")" "session"
        continue
      fi
      [ "$mode" = model ] && continue

      # Print what reading the SDC printed, verbatim, up to five lines
      warnings=$(sed -n '/^views: sdc begin/,/^views: sdc end/p' "$log" | grep -v '^views: sdc')
      if [ -n "$warnings" ]; then
        echo "$warnings" | head -n 5
        fail "6_final.$mode.sdc at $corner prints $(echo "$warnings" | wc -l) lines, the first shown above, all in $log" "sdc"
      else
        echo "views: 6_final.$mode.sdc at $corner loads without a message"
      fi
      if grep -q 'propagated 0' "$log"; then
        fail "6_final.$mode.sdc at $corner leaves a clock ideal: $(grep 'propagated 0' "$log" | tr '\n' ' ')" "sdc"
      fi
    done
  done
fi

# Compare the timing models with the block's own timing
if [[ " $checks " == *" models "* ]]; then
  python3 "$root/runs/views/compare_models.py" --results "$results" --work "$work" | tee "$work/models.log" \
    || fail "timing models" "models"
fi

# Check the abstract against the GDS, the DEF and the pin plan
if [[ " $checks " == *" abstract "* ]]; then
  python3 "$root/runs/views/check_abstract.py" --results "$results" | tee "$work/abstract.log" \
    || fail "LEF abstract" "abstract"
fi

# Audit the final netlist and database against the approved list
if [[ " $checks " == *" audit "* ]]; then
  python3 "$root/scripts/approved_cells.py" audit --approved "$results/approved/approved_cells.txt" \
    --macro sky130_sram_2kbyte_1rw1r_32x512_8 --macro sky130_sram_1kbyte_1rw1r_32x256_8 \
    "$results/6_final.v" "$results/6_final.odb" | tee "$work/audit.log" || fail "approved-list audit" "audit"
fi

# Write the pin table of the integration notes
if [[ " $checks " == *" pins "* ]]; then
  python3 "$root/runs/views/pin_table.py" "$results/6_final.lef" --run "${VIEWS_RUN:-unnamed}" > "$work/pin_table.rst" \
    && echo "views: pin table written to $work/pin_table.rst" || fail "pin table" "pins"
fi

if [ -n "$failed" ]; then
  echo "views: FAIL in$failed"
  exit 1
fi
echo "views: PASS"
