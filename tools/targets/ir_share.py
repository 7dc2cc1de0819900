#!/usr/bin/python3
import argparse
import json
import sys
from pathlib import Path

# The 3% static drop is shared out between the levels, because a bank's drop adds to the top's.
SHARES = {"l2f_top": 2.0, "l2f_bank": 1.0}
TOTAL = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--top-run", type=Path, default=Path("build/signoff/l2f_top"))
parser.add_argument("--bank-run", type=Path, default=Path("build/signoff/l2f_bank"))
# The top's run may be that of another configuration of the same level, such as a metal-only change.
parser.add_argument("--top-name", default="l2f_top")
parser.add_argument("--bank-name", default="l2f_bank")
arguments = parser.parse_args()

failures = 0


def result(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1


def level_drop(level, run, name=None):
    report = run / "report.json"
    if not report.is_file():
        result(False, f"{level}: no signoff run, {report} is missing")
        return None
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        result(False, f"{level}: {report} is not readable JSON ({error})")
        return None
    if data.get("name") != (name or level):
        result(False, f"{level}: {report} is the run of {data.get('name')}")
        return None
    if data.get("early"):
        result(False, f"{level}: {report} is an early run, which has no ir check")
        return None
    check = data.get("checks", {}).get("ir")
    if check is None:
        result(False, f"{level}: the run in {run} did not run ir")
        return None
    # A check's figure is a table with its value, the run's figure a bare number.
    figures = {name: entry.get("value") if isinstance(entry, dict) else entry
               for name, entry in check.get("figures", {}).items()}
    drop = figures.get("ir_drop_pct", data.get("figures", {}).get("ir_drop_pct"))
    if not isinstance(drop, (int, float)):
        result(False, f"{level}: ir in {run} gives no ir_drop_pct (check status {check.get('status')})")
        return None
    millivolts = figures.get("ir_drop_mv", data.get("figures", {}).get("ir_drop_mv"))
    detail = f", {millivolts:.2f} mV" if isinstance(millivolts, (int, float)) else ""
    result(drop <= SHARES[level],
           f"{level}: static drop {drop:.3f}%{detail} (share at most {SHARES[level]}%), "
           f"ir {check.get('status')}, run verdict {data.get('verdict')}, {report}")
    return drop


top = level_drop("l2f_top", arguments.top_run, arguments.top_name)
bank = level_drop("l2f_bank", arguments.bank_run, arguments.bank_name)
if top is None or bank is None:
    result(False, "block: not judged, a run is missing")
else:
    result(top + bank <= TOTAL, f"block: top and bank drops add to {top + bank:.3f}% (at most {TOTAL}%)")

print(f"IR DROP SHARE FAIL ({failures})" if failures else "IR DROP SHARE PASS")
sys.exit(1 if failures else 0)
