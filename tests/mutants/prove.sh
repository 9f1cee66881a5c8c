#!/bin/bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: prove.sh LIST OUT_DIR"
  exit 2
fi
list=$1
out=$2
limit=${PROOF_SECONDS:-3600}
gold_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
count=0
failed=0

# Writes the Yosys commands for one copy of the block: miter_copy FILES NAME
miter_copy() {
  cat <<YOSYS
read_verilog -lib -sv models/fakeregfile_64x64.sv
read_slang --top vettore_lb --keep-hierarchy --ignore-assertions tests/models/ICGx1_ASAP7_75t_L.sv $1
hierarchy -top vettore_lb
blackbox vlb_sync\$* vlb_cfg_port\$*
proc
flatten
delete t:\$scopeinfo
memory_map
expose -evert vettore_lb/t:fakeregfile_64x64 vettore_lb/t:vlb_sync\$* vettore_lb/t:vlb_cfg_port\$*
opt_clean -purge
formalff -declockgate
opt_clean
select -set flops vettore_lb/t:\$dff vettore_lb/t:\$dffe
select -assert-none vettore_lb/t:\$* @flops %d vettore_lb/t:\$*ff* vettore_lb/t:\$*latch* %u %i
select -assert-none @flops vettore_lb/w:core_clk %co1:+[CLK] @flops %i %d
select -assert-none @flops r:CLK_POLARITY=0 %i
formalff -clk2ff
rename vettore_lb $2
design -stash $2
YOSYS
}

mkdir -p "$out"
while IFS='|' read -r name file original mutated expected; do
  case "$name" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  work="$out/$name"
  rm -rf "$work" && mkdir -p "$work"

  # MUTATION
  case "$file" in
    rtl/vlb_sync.sv|rtl/vlb_cfg_port.sv)
      echo "mutant $name: $file is cut out of the miter"
      failed=$((failed + 1))
      continue ;;
  esac
  cp -r rtl "$work/rtl"
  if ! python3 - "$work/$file" "$original" "$mutated" <<'PYTHON'
import sys
path, original, mutated = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: '{original}' found {text.count(original)} times, not once")
open(path, "w").write(text.replace(original, mutated))
PYTHON
  then
    echo "mutant $name: the change did not apply"
    failed=$((failed + 1))
    continue
  fi
  gate_files=$(for f in $gold_files; do printf '%s ' "$work/$f"; done)

  # MITER
  # Both copies start from zeros and share every input. The macros, the
  # synchronizers and the cfg side of the register port are cut out: their
  # outputs become inputs shared by both copies, and their inputs are
  # compared as outputs. What remains runs on core_clk alone, so each clock
  # gate becomes a load enable on core_clk. The checks refuse any other
  # flop, latch or clock.
  {
    miter_copy "$gold_files" gold
    miter_copy "$gate_files" gate
    cat <<YOSYS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
setundef -undriven -zero
setundef -init -zero
techmap
opt -fast
setundef -zero
aigmap
write_aiger -zinit $work/miter.aig
YOSYS
  } > "$work/miter.ys"
  if ! yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1; then
    echo "mutant $name: the miter was not built (see $work/miter.log)"
    failed=$((failed + 1))
    continue
  fi

  # PROOF
  # Signal correspondence by induction merges the two copies, and the full
  # sequential check then runs on what is left. Only a proof or a failing
  # frame counts; a limit reached is a failure.
  timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; strash; &get; &scorr -c; &put; print_stats; dprove" > "$work/proof.log" 2>&1
  if grep -qi "networks are not equivalent\|was asserted in frame\|^SATISFIABLE" "$work/proof.log"; then
    verdict=different
  elif grep -q "Networks are equivalent" "$work/proof.log" ||
       { grep -q "The network has no latches" "$work/proof.log" && grep -q "^UNSATISFIABLE" "$work/proof.log"; }; then
    verdict=equivalent
  else
    verdict=undecided
  fi

  if [ "$verdict" = "$expected" ]; then
    echo "mutant $name: $verdict, as expected"
  else
    echo "mutant $name: $verdict, expected $expected (see $work/proof.log)"
    failed=$((failed + 1))
  fi
done < "$list"

echo "$((count - failed)) passed, $failed failed"
test "$count" -gt 0 && test "$failed" -eq 0
