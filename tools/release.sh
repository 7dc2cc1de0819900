#!/usr/bin/env bash
# The release run (make release): both levels from the committed sources to GDS, their hand-off views, and
# each level's sign-off as a release run (signoff run --release), then the project's own checks. Release
# 1.1 follows on the same build: the metal-only change on the routed top of release 1.0, its hand-off
# views, its own sign-off configuration as a release run, its own checks, and the drc runs with further
# seeds that judge every window holding a changed net.
#
# A release compares its figures with runs/signoff.csv and may not write them, so each level first gets a
# run of the checks that give the recorded figures, with --record (make bank-record, top-record). The bench's
# figures come from the RTL, which a rebuild does not change, so the bench is left to the release run.
#
# Order: the bank to its ECO round, extraction and hand-off views; then the bank's sign-off beside the
# top's flow, which needs only the bank's views; then the top's hand-off views, its record run (which also
# gives the ir report that the IR-split fault reads), and the top's sign-off beside the project's own checks
# on the flow's extracted copies. The IR split is judged next, on both release runs, and the scan shift
# simulations last, alone.
#
# The committed views (LEF and Liberty of both levels, the top's early Liberty, and the manifest) are replaced by the release
# build's, each file that differed being named in build/release/views_changed.txt, before the level's
# sign-off compares them in its rebuilt check. The release commit carries them.
#
# Each step's start, end and exit status go to build/release/steps.tsv. The run goes on past a failed
# sign-off verdict so that every figure is made, and exits non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."
OUT=build/release
mkdir -p "$OUT"
: > "$OUT/steps.tsv"
: > "$OUT/views_changed.txt"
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

refresh_views() {
  local level=$1 file
  local files=("$level.lef" "${level}_SS.lib" "${level}_TT.lib" "${level}_FF.lib")
  if [ "$level" = l2f_top ]; then
    files+=("${level}_SS_early.lib" "${level}_TT_early.lib" "${level}_FF_early.lib")
  fi
  for file in "${files[@]}"; do
    if [ ! -f "build/handoff/$level/$file" ]; then
      echo "FAIL views: build/handoff/$level/$file was not built"; return 1
    fi
    if ! cmp -s "build/handoff/$level/$file" "views/$file"; then
      echo "views/$file differs from the release build: replaced" | tee -a "$OUT/views_changed.txt"
      cp "build/handoff/$level/$file" "views/$file"
    fi
  done
}

m() { make --no-print-directory "$@"; }

bank_build() {
  m bank-final && m build/l2f_bank/results/asap7/l2f_bank/eco/6_final.gds && m targets-extract-bank && m -j3 handoff-bank
}
top_build() {
  m top-final && m top-eco-final && m targets-extract-top && m -j3 handoff
}

step bank_build bank_build || { echo "release: the bank did not build"; exit 1; }
step views_bank refresh_views l2f_bank || exit 1

# The bank's sign-off beside the top's flow.
( step bank_record m bank-record && step bank_signoff m bank-signoff SIGNOFF_FLAGS=--release; echo $? > "$OUT/bank_signoff.rc" ) &
bank_pid=$!
step top_build top_build; top_rc=$?
wait "$bank_pid"
bank_rc=$(cat "$OUT/bank_signoff.rc" 2>/dev/null || echo 1)
[ "$bank_rc" = 0 ] || failed=1
tail -3 "$OUT/bank_signoff.log"
[ "$top_rc" = 0 ] || { echo "release: the top did not build"; exit 1; }

step views_top refresh_views l2f_top || exit 1
cp build/handoff/MANIFEST views/MANIFEST

step top_record m top-record
( step own_checks nice -n 5 make --no-print-directory -k check-reset-x flat-timing clock-report check-model bank-clock-slew \
    target-hold target-slvt target-floorplan TARGETS_TOP_RUN=build/targets/extracted/l2f_top \
    TARGETS_BANK_RUN=build/targets/extracted/l2f_bank; echo $? > "$OUT/own_checks.rc" ) &
own_pid=$!
step top_signoff m top-signoff SIGNOFF_FLAGS=--release TOP_SIGNOFF_JOBS="$TOP_JOBS"
tail -3 "$OUT/top_signoff.log"
wait "$own_pid"
[ "$(cat "$OUT/own_checks.rc" 2>/dev/null)" = 0 ] || failed=1
step target_ir m target-ir TARGETS_TOP_RUN=build/targets/runs/l2f_top TARGETS_BANK_RUN=build/targets/runs/l2f_bank
# The scan shift simulations run last, on an idle machine: beside the top's sign-off they ran past their
# time limits in the first release run and were not judged.
step scan_shift m -k check-scan-final

# RELEASE 1.1
# The change starts from the routed top of release 1.0 built above, and its views go under views/release_1_1.
refresh_change_views() {
  local file
  for file in l2f_top.lef l2f_top_SS.lib l2f_top_TT.lib l2f_top_FF.lib l2f_top_SS_early.lib l2f_top_TT_early.lib \
      l2f_top_FF_early.lib MANIFEST; do
    local built=build/handoff_wb_sent/l2f_top/$file
    [ "$file" = MANIFEST ] && built=build/handoff_wb_sent/MANIFEST
    if [ ! -f "$built" ]; then
      echo "FAIL views: $built was not built"; return 1
    fi
    if ! cmp -s "$built" "views/release_1_1/$file"; then
      echo "views/release_1_1/$file differs from the release build: replaced" | tee -a "$OUT/views_changed.txt"
      cp "$built" "views/release_1_1/$file"
    fi
  done
}
change_build() {
  m eco-sources && m eco-synth && m eco-final && m eco-extract && m eco-handoff
}
# The change goes on when its own build succeeds, even if a check of release 1.0 above failed, so that a
# release run gives every figure of both releases.
change_rc=0
step change_build change_build || { failed=1; change_rc=1; }
if [ "$change_rc" = 0 ]; then
  step views_change refresh_change_views || failed=1
  step change_record m eco-record
  ( step change_checks nice -n 5 make --no-print-directory -k eco-checks eco-check-model; \
    echo $? > "$OUT/change_checks.rc" ) &
  change_pid=$!
  step change_signoff m eco-signoff SIGNOFF_FLAGS=--release TOP_SIGNOFF_JOBS="$TOP_JOBS"
  tail -3 "$OUT/change_signoff.log"
  wait "$change_pid"
  [ "$(cat "$OUT/change_checks.rc" 2>/dev/null)" = 0 ] || failed=1
  step change_target_ir m eco-target-ir
  step change_scan_shift m eco-check-scan
  # Sign-off's drc judges a fifth of the windows; the further seeds of make eco-drc-windows judge the rest
  # of those that hold a changed net, and the step fails unless every such window was judged.
  step change_drc_windows m eco-drc-windows ECO_DRC_JOBS="$TOP_JOBS"
fi

for level in l2f_bank l2f_top l2f_top_wb_sent; do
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
grep -q "SIGNOFF PASS" <(grep l2f_bank "$OUT/verdicts.txt") || failed=1
grep -q "SIGNOFF PASS" <(grep "^l2f_top:" "$OUT/verdicts.txt") || failed=1
grep -q "SIGNOFF PASS" <(grep "^l2f_top_wb_sent:" "$OUT/verdicts.txt") || failed=1
echo "release: steps in $OUT/steps.tsv, exit $failed"
exit "$failed"
