#!/usr/bin/env bash
# =============================================================================
# test_eco_resume.sh : the ECO stage keeps finished rounds of a stopped stage
# =============================================================================
#
# Runs the Makefile's ECO stage rule with a stand-in for the flow's scripts
# (a shell script that writes each round's database and log) in a
# temporary folder:
#   1. round 3 fails: rounds 1 and 2 are kept, the stage stops;
#   2. the same inputs again: rounds 1 and 2 are kept, 3 and 4 run, and
#      round 4 finds nothing to repair, so the stage ends;
#   3. a changed input stamp: every round runs again.
# Each step checks which rounds ran. Exits non-zero on the first miss.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/results" "$work/logs" "$work/stamps"
echo "inputs 1" > "$work/stamps/eco.sum"
touch "$work/results/5_3_routed.odb"

cat > "$work/orfs" <<'FAKE'
#!/usr/bin/env bash
# Stand-in for '$(ORFS) run RUN_SCRIPT=... RUN_LOG_NAME_STEM=...'
stem=""
for arg in "$@"; do
  case "$arg" in RUN_LOG_NAME_STEM=*) stem="${arg#RUN_LOG_NAME_STEM=}" ;; esac
done
[ "$stem" = eco ] || exit 0
echo "$EFC_ECO_ROUND" >> "$FAKE_DIR/ran"
{
  echo "ECO round $EFC_ECO_ROUND, before: from $EFC_ECO_IN"
  [ "$EFC_ECO_ROUND" = "${FAKE_CLEAN_AT:-0}" ] && echo "ECO: clean"
} > "$FAKE_DIR/logs/eco.log"
[ "$EFC_ECO_ROUND" = "${FAKE_FAIL_AT:-0}" ] && exit 1
touch "$FAKE_DIR/results/$EFC_ECO_OUT.odb"
FAKE
chmod +x "$work/orfs"

stage() {
  rm -f "$work/ran" "$work/results/5_4_eco.odb"
  FAKE_DIR="$work" make --no-print-directory -C "$root" -o "$work/stamps/eco.sum" -o "$work/results/5_3_routed.odb" \
    RESULTS="$work/results" LOGS="$work/logs" STAMPS="$work/stamps" \
    ORFS="$work/orfs" "$work/results/5_4_eco.odb" > "$work/make.log" 2>&1
}
ran() { tr '\n' ' ' < "$work/ran" | sed 's/ $//'; }
fail() { echo "FAIL eco resume: $1"; cat "$work/make.log"; exit 1; }

export FAKE_FAIL_AT=3 FAKE_CLEAN_AT=0
if stage; then fail "step 1: the stage passed although round 3 failed"; fi
[ "$(ran)" = "1 2 3" ] || fail "step 1: rounds run '$(ran)', expected '1 2 3'"
echo "PASS eco resume step 1: rounds 1 2 3 ran, the stage stopped at round 3"

export FAKE_FAIL_AT=0 FAKE_CLEAN_AT=4
stage || fail "step 2: the stage failed"
[ "$(ran)" = "3 4" ] || fail "step 2: rounds run '$(ran)', expected '3 4'"
grep -q "ECO round 1: kept" "$work/make.log" || fail "step 2: round 1 not reported kept"
[ -f "$work/results/5_4_eco.odb" ] || fail "step 2: no 5_4_eco.odb"
echo "PASS eco resume step 2: rounds 1 and 2 kept, 3 and 4 ran"

echo "inputs 2" > "$work/stamps/eco.sum"
export FAKE_FAIL_AT=0 FAKE_CLEAN_AT=2
stage || fail "step 3: the stage failed"
[ "$(ran)" = "1 2" ] || fail "step 3: rounds run '$(ran)', expected '1 2'"
echo "PASS eco resume step 3: changed inputs ran every round again"
