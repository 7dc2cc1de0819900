#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# SOURCE_FOLDER holds rtl/, model/ and tb/. The enable is "gate" for sources with the SRAM clock gate, whose
# clock_enable is counted, and "predicted" for sources without it, where the monitor forms the gate's enable.
src=${1:-}
enable_kind=${2:-gate}
work=${DUTY_WORK:-build/duty/run}
jobs=${DUTY_JOBS:-4}
time_limit=${DUTY_TIME_LIMIT:-900}
period_ns=0.941
design=designs/l2f_bank.json
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ram_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v

fail() {
  echo "FAIL duty: $*" | tee -a "$work/duty.txt"
  exit 1
}

if [ -z "$src" ] || { [ "$enable_kind" != gate ] && [ "$enable_kind" != predicted ]; }; then
  echo "usage: $0 SOURCE_FOLDER [gate|predicted]"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work" || { echo "FAIL duty: cannot create $work"; exit 1; }
: > "$work/duty.txt"

for tool in verilator make /usr/bin/python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$design" "$liberty" "$ram_model" tests/reset_x/ICGx1_ASAP7_75t_L.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$src/rtl" ] || fail "no RTL folder $src/rtl"

# ENABLE SOURCE
defines=()
if grep -q '\bclock_enable\b' "$src/rtl/l2f_tag_sram.sv"; then
  [ "$enable_kind" = gate ] || fail "$src/rtl/l2f_tag_sram.sv has clock_enable, so its gate enable is counted (use gate)"
  defines=(+define+DUTY_CLOCK_ENABLE)
else
  [ "$enable_kind" = predicted ] || fail "$src/rtl/l2f_tag_sram.sv has no clock_enable input"
fi

# SRAM MODEL
# The kit's model ORs a written word into the old one. The write is made a plain store in a copy, as in the
# models that sign-off's bench build uses, because the bench's ECC checks fail on the merged words.
[ "$(grep -c 'mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);' "$ram_model")" = 1 ] ||
  fail "the write statement of $ram_model is not the one expected"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$ram_model" > "$work/fakeram_256x64.v"

# SOURCE LIST
# The bank's design file gives the order, as sign-off's bench check of the bank takes it.
sources=$(/usr/bin/python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(design["files"] + design["bench"]["files"]))' "$design") || fail "cannot read $design"
files=()
for source in $sources; do
  file="$src/$source"
  [ -f "$file" ] || fail "missing source $file"
  files+=("$file")
done

# BUILD
# The flags and the compile step are those of sign-off's bench build (its build.log.cmd and compile.log.cmd),
# with the corrected SRAM model, the project's ICG model and the monitor added.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module l2f_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I"$src/rtl" -I"$src/model" -I"$src/tb" "${defines[@]}" \
  "$work/fakeram_256x64.v" tests/reset_x/ICGx1_ASAP7_75t_L.sv "${files[@]}" \
  tests/duty/l2f_sram_duty.sv tests/duty/l2f_sram_duty_bind.sv > "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; fail "Verilator failed, log in $work/build.log"; }
make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1 ||
  { tail -20 "$work/compile.log"; fail "C++ compile failed, log in $work/compile.log"; }

# RUN
# The error limit is raised so that the patched RTL's own assertion on the gate does not stop the run before
# the monitors print their counts. A run with any error still fails on its log below.
timeout "$time_limit" "$work/obj/bench" +verilator+seed+1 +verilator+error+limit+1000000 +test=workload \
  +period_ns=$period_ns > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "workload ran past $time_limit s, log in $work/run.log"
grep '^DUTY MISSED' "$work/run.log" | head -4

# REPORT
/usr/bin/python3 tests/duty/duty_report.py "$work/run.log" "$liberty" --period-ns $period_ns \
  --status $status --enable "$enable_kind" --sources "$src" | tee -a "$work/duty.txt"
