#!/usr/bin/env bash
# =============================================================================
# clock_report.sh : clock tree report over the three corners
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

odb=$root/build/flow/base/results/sky130hd/gianyar_efc/base/6_final.odb
spef=""
estimate=0
sdc=$root/constraints/gianyar_efc_func.sdc
out=$root/build/clock
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
threads=4
insertion_max=3.5
skew_max=0.6
match_max=0.6

usage() {
  cat <<EOF
usage: $0 [options]
  --odb FILE            database with a clock tree (default the base variant's 6_final.odb)
  --spef FILE           read this SPEF instead of extracting
  --estimate            estimate parasitics from placement, for a database without routes
  --sdc FILE            constraints (default constraints/gianyar_efc_func.sdc)
  --corners "LIST"      default "$corners"
  --out DIR             default build/clock
  --insertion-max NS    clk_core insertion delay limit, default $insertion_max
  --skew-max NS         clk_core register skew limit, default $skew_max
  --match-max NS        clk_axi against clk_core mean insertion delay, default $match_max
  --threads N           default $threads
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --odb)           odb=$2; shift 2 ;;
    --spef)          spef=$2; shift 2 ;;
    --estimate)      estimate=1; shift ;;
    --sdc)           sdc=$2; shift 2 ;;
    --corners)       corners=$2; shift 2 ;;
    --out)           out=$2; shift 2 ;;
    --insertion-max) insertion_max=$2; shift 2 ;;
    --skew-max)      skew_max=$2; shift 2 ;;
    --match-max)     match_max=$2; shift 2 ;;
    --threads)       threads=$2; shift 2 ;;
    *)               usage ;;
  esac
done

# =============================================================================
# Inputs
# =============================================================================

missing=0
for file in "$odb" "$sdc" ${spef:+"$spef"}; do
  if [ ! -f "$file" ]; then
    echo "ERROR missing input $file"
    missing=1
  fi
done
if ! ls "$root"/build/views/*.lib > /dev/null 2>&1; then
  echo "ERROR missing input: no SRAM Liberty views in $root/build/views (make views)"
  missing=1
fi
if [ -n "$spef" ] && [ $estimate -eq 1 ]; then
  echo "ERROR --spef and --estimate exclude each other"
  missing=1
fi
if ! command -v openroad > /dev/null; then
  echo "ERROR openroad is not on PATH"
  missing=1
fi
if [ $missing -ne 0 ]; then
  echo "RESULT FAIL, no check was run"
  exit 2
fi

# =============================================================================
# One OpenROAD session per corner
# =============================================================================

# With several corners in one session the clock latencies mix corners, so
# each corner is timed in a session of its own.
mkdir -p "$out"
errors=0
stopped=""
for corner in $corners; do
  rm -f "$out/$corner".{table,rpt,log,spef}
  CLOCK_ODB=$odb CLOCK_SPEF=$spef CLOCK_ESTIMATE=$estimate CLOCK_SDC=$sdc \
  CLOCK_CORNER=$corner CLOCK_OUT=$out CLOCK_VIEWS=$root/build/views \
  CLOCK_INSERTION_MAX=$insertion_max CLOCK_SKEW_MAX=$skew_max CLOCK_MATCH_MAX=$match_max \
    openroad -no_splash -threads "$threads" -exit "$root/scripts/clock_report.tcl" \
    > "$out/$corner.log" 2>&1
  status=$?
  if [ $status -gt 1 ] || [ ! -f "$out/$corner.table" ]; then
    stopped+="ERROR $corner: openroad stopped with status $status, see $out/$corner.log"$'\n'
    stopped+=$(grep -E '^(Error|\[ERROR)' "$out/$corner.log" | head -3)$'\n'
    errors=$((errors + 1))
  fi
done

# =============================================================================
# Combined report
# =============================================================================

# A check that did not run is listed as a failure.
expected="clk_core insertion|clk_core skew|clk_axi match"
{
  echo "Gianyar-EFC clock tree"
  echo
  printf "%-11s %s\n" Database "$odb"
  printf "%-11s %s\n" SDC "$sdc"
  printf "%-11s clk_core insertion %s ns, clk_core skew %s ns, clk_axi match %s ns\n" \
    Limits "$insertion_max" "$skew_max" "$match_max"
  for corner in $corners; do
    if [ -f "$out/$corner.rpt" ]; then
      printf "%-11s %s: %s\n" Parasitics "$corner" \
        "$(sed -n 's/^Parasitics *//p' "$out/$corner.rpt")"
    fi
  done
  echo
  if [ -n "$stopped" ]; then
    echo -n "$stopped"
    echo
  fi
  header=""
  for corner in $corners; do
    if [ -f "$out/$corner.table" ]; then
      [ -z "$header" ] && header=$(head -1 "$out/$corner.table") && echo "$header"
      tail -n +2 "$out/$corner.table"
    fi
  done
  echo
  echo "skew_ns, the figure judged, is max minus min latency over register sinks. sta_setup and"
  echo "sta_hold are report_clock_skew's figures. Each corner's pins are listed in CORNER.rpt."
  echo
  for corner in $corners; do
    if [ -f "$out/$corner.rpt" ]; then
      grep -E '^(PASS|FAIL) ' "$out/$corner.rpt"
    fi
    IFS='|'
    for check in $expected; do
      if ! grep -qE "^(PASS|FAIL) $check $corner:" "$out/$corner.rpt" 2> /dev/null; then
        echo "FAIL $check $corner: not run, the session stopped (see $corner.log)"
      fi
    done
    unset IFS
  done
} > "$out/clock_report.new"

passed=$(grep -c '^PASS ' "$out/clock_report.new")
failed=$(grep -c '^FAIL ' "$out/clock_report.new")
{
  echo
  echo "Checks: $passed passed, $failed failed, $errors corner sessions stopped"
  if [ "$failed" -eq 0 ] && [ $errors -eq 0 ]; then
    echo "RESULT PASS"
  else
    echo "RESULT FAIL"
  fi
} >> "$out/clock_report.new"
mv "$out/clock_report.new" "$out/clock_report.txt"
cat "$out/clock_report.txt"

if [ $errors -ne 0 ]; then
  exit 2
fi
[ "$failed" -eq 0 ]
