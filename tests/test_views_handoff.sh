#!/usr/bin/env bash
# =============================================================================
# test_views_handoff.sh : each check of views-handoff fails on a bad view
# =============================================================================

# Copies a built hand-off folder once for each planted fault, damages one
# view in the copy and runs make views-handoff on the copy. Each case must
# stop make with the message of the check that it plants against. Run it
# after make views-handoff, with the same VARIANT.

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
variant=${VARIANT:-base}
handoff=${HANDOFF_OUT:-$root/build/handoff/$variant}
out=$root/build/checks/test_views_handoff
stem=gianyar_efc
python=${PYTHON_EXE:-python3}

if [ ! -f "$handoff/compare.txt" ]; then
  echo "FAIL inputs: no built hand-off in $handoff, run make views-handoff VARIANT=$variant"
  echo "test_views_handoff: 0 passed, 1 failed"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# case name, message that the failing check prints
cases=(
  "pins_moved|layout FAILED"
  "gds_other_top|layout FAILED"
  "sdc_source|sources a file"
  "lib_truncated|readback_tt_025C_1v80 FAILED"
  "lib_slow_as_fast|compare FAILED"
  "missing_input|missing input"
)

plant() {
  local name=$1 copy=$2
  case $name in
    pins_moved)
      # The first pin moves 10 um along its edge in the order file only
      awk 'NR == 1 || done { print; next } /^(west|north|south|east) / { $5 = sprintf("%.3f", $5 + 10.0); done = 1 } { print }' \
        "$handoff/${stem}_pins.txt" > "$copy/${stem}_pins.txt" ;;
    gds_other_top)
      "$python" -c "
import klayout.db as db
layout = db.Layout(); layout.read('$handoff/$stem.gds')
layout.cell('$stem').name = '${stem}_other'; layout.write('$copy/$stem.gds')" ;;
    sdc_source)
      sed -i '4a source /dev/null' "$copy/${stem}_shift.sdc" ;;
    lib_truncated)
      head -c 20000 "$handoff/${stem}_tt_025C_1v80.lib" > "$copy/${stem}_tt_025C_1v80.lib" ;;
    lib_slow_as_fast)
      # The fast model with the slow corner's delays, as a session with
      # both corners loaded writes it
      sed "s/${stem}_ss_100C_1v60/${stem}_ff_n40C_1v95/" "$handoff/${stem}_ss_100C_1v60.lib" \
        > "$copy/${stem}_ff_n40C_1v95.lib" ;;
    missing_input) ;;
  esac
}

passed=0
failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  message=${entry#*|}
  copy=$out/$name
  cp -a "$handoff" "$copy"
  plant "$name" "$copy"
  extra=()
  [ "$name" = missing_input ] && extra=(HANDOFF_PINS=$out/no_such_pins.txt)
  make --no-print-directory views-handoff VARIANT="$variant" HANDOFF_OUT="$copy" "${extra[@]}" \
    > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$out/$name.log"; then
    echo "pass $name: make stopped with '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: make exit $status, '$message' not found in $out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "test_views_handoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
