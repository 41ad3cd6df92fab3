#!/usr/bin/env bash
# =============================================================================
# test_eco_patch_copies.sh : the ECO compare's clock gate copies, good and bad
# =============================================================================
#
# ODB is a final database of the base with cloned clock gates (the clock
# tree stage's clk_gate_clone_* cells), NETLIST the base's synthesis. The
# compare (eco/eco_patch.py --check) must take the database as equal to
# the netlist, and must refuse it once one copy's GATE pin is moved to a
# net that is no gate's enable, naming that copy as only in the database.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/eco_patch_copies_test
mkdir -p "$out"
views=$root/build/views
args=(--netlist "$NETLIST"
      --liberty "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
      --macro-liberty "$views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
      --macro-liberty "$views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" --check)
passed=0
failed=0

result() {
  if [ "$2" = yes ]; then
    echo "PASS $1"; passed=$((passed + 1))
  else
    echo "FAIL $1, see $out/$1.log"; failed=$((failed + 1))
  fi
}

# The bad database: clk_gate_clone_0's GATE on a register's data net,
# which is no clock gate's enable. A copy moved to another gate's enable
# net is taken as a copy of that gate: the compare does not check which
# gate clocks which register (the bench on the final netlist does).
cat > "$out/rewire.py" <<'PY'
import os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
copy = block.findInst("clk_gate_clone_0")
own = copy.findITerm("GATE").getNet()
for inst in block.getInsts():
    term = inst.findITerm("D") if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdfxtp") else None
    if term is not None and term.getNet() is not None:
        copy.findITerm("GATE").disconnect()
        copy.findITerm("GATE").connect(term.getNet())
        print("rewire: clk_gate_clone_0 GATE from", own.getName(), "to", term.getNet().getName())
        break
odb.write_db(db, os.environ["BAD"])
PY
ODB="$ODB" BAD="$out/bad.odb" openroad -python -no_splash -exit "$out/rewire.py" > "$out/rewire.log" 2>&1

openroad -python -no_splash -exit "$root/eco/eco_patch.py" "${args[@]}" --odb "$ODB" \
  --work "$out/good" > "$out/good.log" 2>&1
status=$?
[ $status -eq 0 ] && grep -q 'clock gate copies' "$out/good.log" && grep -q ' equals ' "$out/good.log" \
  && result good yes || result good no

openroad -python -no_splash -exit "$root/eco/eco_patch.py" "${args[@]}" --odb "$out/bad.odb" \
  --work "$out/bad" > "$out/bad.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q 'only in the database pin clk_gate_clone_0 GATE' "$out/bad.log" \
  && result rewired_copy yes || result rewired_copy no

echo "test_eco_patch_copies: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
