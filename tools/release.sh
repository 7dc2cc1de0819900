#!/usr/bin/env bash
# The release run (make release) of release 1.4. It builds from the committed sources what release 1.4
# starts from, without signing it off again: the bank of release 1.0 to its ECO round and the SRAM clock
# gates of release 1.2 on it, with that bank's views. Beside that build the top of release 1.4 is laid out
# again from the patched RTL, to the end of its ECO rounds, on the committed copies of the bank's
# in-context Liberty and LEF (views/in_context), which the bank's build must then equal. Once the bank is
# done, its configuration is signed off as a release run (signoff run --release) while the top's GDS,
# extraction and hand-off are made. Then a partial run of the top's ir check, which reads the bank's report,
# and the top's configuration are run, with the project's own checks beside them.
# Both runs compare their figures with the committed record (runs/signoff.csv), which they may not write.
#
# The committed views of release 1.4 (LEF and Liberty of both levels, the top's early copies, and the
# manifest) are replaced by the build's, each file that differed being named in
# build/release/views_changed.txt, before the top's sign-off compares them in its rebuilt check.
#
# Each step's start, end and exit status go to build/release/steps.tsv. The run goes on past a failed
# sign-off verdict so that every figure is made, and exits non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."
OUT=build/release
mkdir -p "$OUT"
: > "$OUT/steps.tsv"
: > "$OUT/views_changed.txt"
: > "$OUT/verdicts.txt"
TOP_JOBS=${RELEASE_TOP_SIGNOFF_JOBS:-12}
failed=0

step() {
  local name=$1; shift
  local start end rc
  start=$(date -u +%FT%TZ)
  echo "== $start $name: $*"
  "$@" > "$OUT/$name.log" 2>&1
  rc=$?
  end=$(date -u +%FT%TZ)
  printf '%s\t%s\t%s\t%s\n' "$name" "$start" "$end" "$rc" >> "$OUT/steps.tsv"
  echo "== $end $name: exit $rc"
  [ "$rc" = 0 ] || failed=1
  return "$rc"
}

m() { make --no-print-directory "$@"; }

# STARTING POINT AND TOP LAYOUT
B=build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb
bank_build() {
  m bank-final && m build/l2f_bank/results/asap7/l2f_bank/eco/6_final.gds && m sram-cg-sources && m sram-cg-synth \
    && m sram-cg-final && m -j3 handoff-bank HANDOFF_WORK=build/handoff_sram_cg BANK_HANDOFF_ODB=$B \
    && m targets-extract-bank TARGETS_WORK=build/targets/sram_cg TARGETS_BANK_ODB=$B && m in-context-views
}
IN_CONTEXT="REPAIR_TREE_VIEWS=views/in_context/release_1_0 REPAIR_ECO_VIEWS=views/in_context/release_1_2"

step bank_build bank_build &
bank_pid=$!
step top_place m repair-top-place && step top_layout m repair-top-odb $IN_CONTEXT
top_rc=$?
wait "$bank_pid" || { echo "release: the bank of release 1.2 did not build"; exit 1; }
[ "$top_rc" = 0 ] || { echo "release: the top of release 1.4 did not reach the end of its ECO rounds"; exit 1; }
step in_context m in-context-check || exit 1

# RELEASE 1.4
# The bank's sign-off reads only the bank's build, and the top's levels check reads its report.
step bank_signoff m repair-bank-signoff SIGNOFF_FLAGS=--release &
bank_signoff_pid=$!
top_build() {
  m repair-top $IN_CONTEXT && m repair-extract && m repair-handoff
}
refresh_views() {
  local file built
  mkdir -p views/release_1_4
  for file in l2f_bank.lef l2f_bank_SS.lib l2f_bank_TT.lib l2f_bank_FF.lib l2f_top.lef l2f_top_SS.lib l2f_top_TT.lib \
      l2f_top_FF.lib l2f_top_SS_early.lib l2f_top_TT_early.lib l2f_top_FF_early.lib MANIFEST; do
    case $file in
      l2f_bank*) built=build/handoff_repair/l2f_bank/$file ;;
      l2f_top*) built=build/handoff_repair/l2f_top/$file ;;
      *) built=build/handoff_repair/$file ;;
    esac
    if [ ! -f "$built" ]; then
      echo "FAIL views: $built was not built"; return 1
    fi
    if ! cmp -s "$built" "views/release_1_4/$file"; then
      echo "views/release_1_4/$file differs from the release build: replaced" | tee -a "$OUT/views_changed.txt"
      cp "$built" "views/release_1_4/$file"
    fi
  done
}

step top_build top_build || { wait "$bank_signoff_pid"; echo "release: the top of release 1.4 did not build"; exit 1; }
step views refresh_views || { wait "$bank_signoff_pid"; exit 1; }
wait "$bank_signoff_pid" || failed=1

( step own_checks nice -n 5 make --no-print-directory -k repair-checks repair-check-model; \
  echo $? > "$OUT/own_checks.rc" ) &
own_pid=$!
# The top's IR-split fault reads this report of the top's ir check (mk/repair.mk). The ir check itself reads
# the bank's sign-off report, so it waits for the bank's run.
step top_ir m repair-top-ir-run TOP_IR_JOBS="$TOP_JOBS" || failed=1
step top_signoff m repair-top-signoff SIGNOFF_FLAGS=--release TOP_SIGNOFF_JOBS="$TOP_JOBS"
wait "$own_pid"
[ "$(cat "$OUT/own_checks.rc" 2>/dev/null)" = 0 ] || failed=1
step target_ir m repair-target-ir
# The scan shift simulations run on an idle machine: beside a sign-off run they ran past their time limits.
step scan_shift m -k repair-check-scan

for level in l2f_bank_repair l2f_top_repair; do
  /usr/bin/python3 - "$level" <<'EOF' | tee -a "$OUT/verdicts.txt"
import json, sys
level = sys.argv[1]
try:
    data = json.load(open(f"build/signoff/{level}/report.json"))
except (OSError, ValueError) as error:
    print(f"{level}: no readable sign-off report ({error})")
    sys.exit(0)
failed = [name for name, check in data.get("checks", {}).items() if check.get("status") not in ("pass", "n/a")]
print(f"{level}: SIGNOFF {data.get('verdict')}, release {data.get('release')}, {len(data.get('checks', {}))} checks"
      + (f", not passed: {' '.join(failed)}" if failed else ""))
EOF
done
grep -q "SIGNOFF PASS" <(grep "^l2f_bank_repair:" "$OUT/verdicts.txt") || failed=1
grep -q "SIGNOFF PASS" <(grep "^l2f_top_repair:" "$OUT/verdicts.txt") || failed=1
echo "release: steps in $OUT/steps.tsv, exit $failed"
exit "$failed"
