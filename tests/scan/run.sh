#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
work=${SCAN_WORK:-build/checks/scan}/$level
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
# Each shift simulation's time-out: about three times what the clock-gated bank netlist of release 1.2 took
# on this project's build machine beside a release run (184 s for the bank, 405 s for the top).
time_limit=${SCAN_TIME_LIMIT:-$([ "$level" = top ] && echo 1200 || echo 600)}
start=$SECONDS

fail() {
  echo "FAIL scan $level: $*"
  exit 1
}

[ "$level" = bank ] || [ "$level" = top ] || { echo "usage: $0 bank|top"; exit 2; }
for tool in iverilog vvp openroad /usr/bin/python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [ -f "$models/asap7sc7p5t_$model.v" ] || fail "no cell model $models/asap7sc7p5t_$model.v"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# NETLISTS
# The newest result of a flow from global placement on, where the chains are stitched.
stitched() {
  ls -t "$1"/3_[3-9]*.odb "$1"/3_place.odb "$1"/[456]_*.odb "$1"/[3456]_*.v 2> /dev/null | head -1
}

# Write $1 (.v, or .odb through OpenROAD) to $2
write_netlist() {
  case $1 in
    *.v)
      cp "$1" "$2" ;;
    *.odb)
      echo "read_db $1; write_verilog $2" > "$2.tcl"
      timeout 60 openroad -no_init -no_splash -exit -threads 1 "$2.tcl" > "$2.log" 2>&1 && [ -s "$2" ] ;;
    *)
      false ;;
  esac
}

# SCAN_BANK_NETLIST and SCAN_TOP_NETLIST (a .v or .odb) take the place of the flows' results.
bank_source=${SCAN_BANK_NETLIST:-$(stitched build/l2f_bank/results/asap7/l2f_bank/base)}
[ -n "$bank_source" ] || fail "no stitched bank netlist under build/l2f_bank (run the bank flow to global placement)"
echo "bank netlist: $bank_source"
write_netlist "$bank_source" "$work/l2f_bank.v" || fail "cannot write a netlist from $bank_source"

if [ "$level" = top ]; then
  top_source=${SCAN_TOP_NETLIST:-$(stitched build/l2f_top/results/asap7/l2f_top/base)}
  [ -n "$top_source" ] || fail "no stitched top netlist under build/l2f_top (run the top flow to global placement)"
  echo "top netlist: $top_source"
  write_netlist "$top_source" "$work/l2f_top.v" || fail "cannot write a netlist from $top_source"
fi

if [ "${SCAN_NETLIST_ONLY:-0}" = 1 ]; then
  echo "netlists written to $work"
  exit 0
fi

# CHAINS
# The trace gives each chain's length and polarity and writes the copies that are simulated. SCAN_FULL=1 keeps
# the functional logic in the copies, which takes several minutes for a bank.
full=()
[ "${SCAN_FULL:-0}" = 1 ] && full=(--full)
if [ "$level" = bank ]; then
  /usr/bin/python3 tests/scan/scan_chains.py "$work/l2f_bank.v" --top l2f_bank --chain 0 scan_in scan_out \
    --own-chains 0 --table "$work/chains.txt" --copy "$work/l2f_bank.v" "$work/l2f_bank_sim.v" "${full[@]}" ||
    fail "chain trace failed"
else
  /usr/bin/python3 tests/scan/scan_chains.py "$work/l2f_top.v" "$work/l2f_bank.v" --top l2f_top \
    $(for n in 0 1 2 3 4 5 6 7 8 9; do echo "--chain $n scan_in[$n] scan_out[$n]"; done) --own-chains 0 1 2 3 4 5 6 7 8 9 \
    --table "$work/chains.txt" --copy "$work/l2f_top.v" "$work/l2f_top_sim.v" \
    --copy "$work/l2f_bank.v" "$work/l2f_bank_sim.v" "${full[@]}" ||
    fail "chain trace failed"
fi

declare -A length invert
while read -r chain chain_length chain_invert; do
  length[$chain]=$chain_length
  invert[$chain]=$chain_invert
done < "$work/chains.txt"

# Plusargs for chain $1: walking zeros $2 (-1 for none), random bits $3, seed $4
chain_args() {
  echo "+chain$1_length=${length[$1]} +chain$1_invert=${invert[$1]} +chain$1_zeros=$2 +chain$1_random=$3 +chain$1_seed=$4"
}

# SIMULATION
# Compile and run one shift simulation: name, bench, defines, then plusargs
simulate() {
  local name=$1 bench=$2 defines=$3
  shift 3
  local sources=(tests/scan/$bench.sv tests/scan/l2f_scan_chain_check.sv tests/scan/fakeram_256x64.sv
    "$work"/*_sim.v "$models"/asap7sc7p5t_{AO_RVT_TT_201020,INVBUF_RVT_TT_201020,OA_RVT_TT_201020}.v
    "$models"/asap7sc7p5t_{SEQ_RVT_TT_220101,SIMPLE_RVT_TT_201020}.v "$models/empty.v")
  if ! iverilog -g2012 -o "$work/$name.vvp" -s "$bench" $defines "${sources[@]}" > "$work/$name.compile.log" 2>&1; then
    echo "FAIL scan $level: $name does not compile, log in $work/$name.compile.log"
    return 1
  fi
  timeout "$time_limit" vvp -n "$work/$name.vvp" "$@" > "$work/$name.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "FAIL scan $level: $name ran past $time_limit s"
  return $status
}

# Two runs at a time. A chain's 2L random bits are split between two runs, which halves the time.
statuses=()
run_pair() {
  simulate "${first[@]}" &
  local first_job=$!
  simulate "${second[@]}" &
  local second_job=$!
  wait $first_job
  statuses+=($?)
  wait $second_job
  statuses+=($?)
}

if [ "$level" = bank ]; then
  bank_length=${length[0]}
  first=(walk l2f_bank_scan_tb "" $(chain_args 0 63 "$bank_length" 1))
  second=(random l2f_bank_scan_tb "" $(chain_args 0 -1 "$bank_length" 2))
  run_pair
else
  # A bank chain takes a walking one and 64 random bits here, since the bank check has shifted the full
  # pattern through the same netlist. Each run holds four banks and leaves the other four empty, and carries
  # the walking one of one top chain and the second half of the random bits of the other.
  low=() high=()
  for n in 0 1 2 3; do low+=($(chain_args $n 63 64 1)); done
  for n in 4 5 6 7; do high+=($(chain_args $n 63 64 1)); done
  first=(banks_low l2f_top_scan_tb "-DBLACKBOX_u_bank4 -DBLACKBOX_u_bank5 -DBLACKBOX_u_bank6 -DBLACKBOX_u_bank7"
    "${low[@]}" $(chain_args 8 63 "${length[8]}" 1) $(chain_args 9 -1 "${length[9]}" 2))
  second=(banks_high l2f_top_scan_tb "-DBLACKBOX_u_bank0 -DBLACKBOX_u_bank1 -DBLACKBOX_u_bank2 -DBLACKBOX_u_bank3"
    "${high[@]}" $(chain_args 9 63 "${length[9]}" 1) $(chain_args 8 -1 "${length[8]}" 2))
  run_pair
fi

# RESULT
cat "$work"/*.log | grep -E '^(PASS|FAIL) scan chain' | sort -V
for status in "${statuses[@]}"; do
  [ "$status" -eq 0 ] || fail "a shift simulation failed, logs in $work"
done
for chain in "${!length[@]}"; do
  grep -q "^PASS scan chain $chain:" "$work"/*.log || fail "chain $chain was not checked"
done
chains=$(printf '%s\n' "${!length[@]}" | sort -n | paste -sd ' ')
echo "PASS scan $level: every chain ($chains) shifts as traced, in $((SECONDS - start)) s"
