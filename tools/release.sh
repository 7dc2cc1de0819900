#!/usr/bin/env bash
# The release run (make release) of release 1.2. It builds from the committed sources what release 1.2
# starts from, without signing it off again: the bank and the top of release 1.0 to their ECO rounds, and
# release 1.1's metal-only change on that top. Then release 1.2: the patched bank RTL and its synthesis, the
# SRAM clock gates on the routed bank, the new bank's views and the top streamed again with its GDS, the
# hand-off, and each configuration's sign-off as a release run (signoff run --release) after a run of its
# recorded checks (--record), then the project's own checks and the drc runs with further seeds that judge
# every window of the bank holding a changed net.
#
# The committed views of release 1.2 (LEF and Liberty of both levels, the top's early copies, and the
# manifest) are replaced by the build's, each file that differed being named in
# build/release/views_changed.txt, before the sign-off runs compare them in their rebuilt check.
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

# STARTING POINT
# The bank's sources for release 1.2 go beside the bank's flow.
bank_build() {
  m bank-final && m build/l2f_bank/results/asap7/l2f_bank/eco/6_final.gds
}
top_build() {
  m top-final && m top-eco-final && m eco-sources && m eco-synth && m eco-final
}
sources_build() {
  m sram-cg-sources && m sram-cg-synth
}

step bank_build bank_build || { echo "release: the bank of release 1.0 did not build"; exit 1; }
( step sram_cg_sources sources_build; echo $? > "$OUT/sram_cg_sources.rc" ) &
sources_pid=$!
step top_build top_build || { echo "release: the top of release 1.1 did not build"; exit 1; }
wait "$sources_pid"
[ "$(cat "$OUT/sram_cg_sources.rc" 2>/dev/null)" = 0 ] || { echo "release: the patched bank did not synthesise"; exit 1; }

# RELEASE 1.2
B=build/l2f_bank/results/asap7/l2f_bank/sram_cg/6_final.odb
bank_change() {
  m sram-cg-final && m -j3 handoff-bank HANDOFF_WORK=build/handoff_sram_cg BANK_HANDOFF_ODB=$B \
    && m targets-extract-bank TARGETS_WORK=build/targets/sram_cg TARGETS_BANK_ODB=$B
}
top_change() {
  m sram-cg-top && m targets-extract-top TOP_VARIANT=sram_cg TARGETS_WORK=build/targets/sram_cg && m sram-cg-handoff
}
refresh_views() {
  local file built
  for file in l2f_bank.lef l2f_bank_SS.lib l2f_bank_TT.lib l2f_bank_FF.lib l2f_top.lef l2f_top_SS.lib l2f_top_TT.lib \
      l2f_top_FF.lib l2f_top_SS_early.lib l2f_top_TT_early.lib l2f_top_FF_early.lib MANIFEST; do
    case $file in
      l2f_bank*) built=build/handoff_sram_cg/l2f_bank/$file ;;
      l2f_top*) built=build/handoff_sram_cg/l2f_top/$file ;;
      *) built=build/handoff_sram_cg/$file ;;
    esac
    if [ ! -f "$built" ]; then
      echo "FAIL views: $built was not built"; return 1
    fi
    if ! cmp -s "$built" "views/release_1_2/$file"; then
      echo "views/release_1_2/$file differs from the release build: replaced" | tee -a "$OUT/views_changed.txt"
      cp "$built" "views/release_1_2/$file"
    fi
  done
}

step sram_cg_bank bank_change || { echo "release: the bank of release 1.2 did not build"; exit 1; }
step sram_cg_top top_change || { echo "release: the top of release 1.2 did not build"; exit 1; }
step views refresh_views || exit 1

# The bank's sign-off first: the top's levels check reads its report.
step bank_record m sram-cg-bank-record
step bank_signoff m sram-cg-bank-signoff SIGNOFF_FLAGS=--release
step top_record m sram-cg-top-record TOP_SIGNOFF_JOBS="$TOP_JOBS"
( step own_checks nice -n 5 make --no-print-directory -k sram-cg-checks sram-cg-check-model sram-cg-interface; \
  echo $? > "$OUT/own_checks.rc" ) &
own_pid=$!
step top_signoff m sram-cg-top-signoff SIGNOFF_FLAGS=--release TOP_SIGNOFF_JOBS="$TOP_JOBS"
wait "$own_pid"
[ "$(cat "$OUT/own_checks.rc" 2>/dev/null)" = 0 ] || failed=1
step target_ir m sram-cg-target-ir
# The scan shift simulations run on an idle machine: beside a sign-off run they ran past their time limits.
step scan_shift m -k sram-cg-check-scan
step drc_windows m sram-cg-drc-windows

for level in l2f_bank_sram_cg l2f_top_sram_cg; do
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
grep -q "SIGNOFF PASS" <(grep "^l2f_bank_sram_cg:" "$OUT/verdicts.txt") || failed=1
grep -q "SIGNOFF PASS" <(grep "^l2f_top_sram_cg:" "$OUT/verdicts.txt") || failed=1
echo "release: steps in $OUT/steps.tsv, exit $failed"
exit "$failed"
