import argparse
import re
import sys

BANKS = 8
SRAMS = 4
COUNT_LINE = re.compile(
    r"^DUTY \S*u_bank(\d+)\.g_sram\[(\d+)\]\.u_sram\.u_duty sram (-?\d+) cycles (\d+) ce (\d+) open (\d+) "
    r"write (\d+) read (\d+) idle_open (\d+) missed (\d+) differ (\d+)$")
MISSED_LINE = re.compile(r"^DUTY MISSED \S*u_bank(\d+)\.g_sram\[(\d+)\]\.u_sram\.u_duty cycle (\d+) ")
FIELDS = ("cycles", "ce", "open", "write", "read", "idle_open", "missed", "differ")


def fail(message):
    print(f"FAIL duty: {message}")
    sys.exit(1)


def block(text, start):
    """Text of the brace group that opens at or after start."""
    depth = 0
    opening = text.index("{", start)
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise ValueError("unbalanced braces")


def clock_energy(path):
    """Energy of one clock cycle at the SRAM's clk pin in pJ, and the lines it was read from."""
    text = open(path).read()
    voltage = re.search(r'voltage_unit\s*:\s*"(\d*\.?\d+)\s*(m?V)"', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*(\d*\.?\d+)\s*,\s*(pf|ff)\s*\)", text)
    if not voltage or not capacitance:
        raise ValueError("no voltage_unit or capacitive_load_unit")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    picofarads = float(capacitance.group(1)) * (1e-3 if capacitance.group(2) == "ff" else 1.0)
    unit_pj = volts * volts * picofarads

    cell = block(text, text.index("cell(fakeram_256x64)"))
    pin = block(cell, re.search(r"pin\s*\(\s*clk\s*\)", cell).start())
    powers = [block(pin, match.start()) for match in re.finditer(r"internal_power\s*\(\s*\)", pin)]
    if len(powers) != 1 or "when" in powers[0]:
        raise ValueError(f"{len(powers)} internal_power groups on clk, expected one without a when condition")
    edges = {}
    for edge in ("rise_power", "fall_power"):
        values = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", powers[0])
        if not values:
            raise ValueError(f"no {edge} values on clk")
        edges[edge] = [float(value) * unit_pj for value in values.group(1).split(",")]
    return edges, unit_pj


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("liberty")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--enable", choices=("gate", "predicted"), required=True)
    parser.add_argument("--sources", required=True)
    arguments = parser.parse_args()

    # RUN LOG
    counts = {}
    first_missed = []
    errors = []
    bench_lines = []
    bench_cycles = None
    try:
        lines = open(arguments.log, errors="replace").readlines()
    except OSError as error:
        fail(f"cannot read the run's log: {error}")
    for line in lines:
        line = line.rstrip("\n")
        match = COUNT_LINE.match(line)
        if match:
            bank, sram, index = int(match.group(1)), int(match.group(2)), int(match.group(3))
            if index != sram:
                fail(f"monitor of bank {bank} SRAM {sram} read its index as {index}")
            counts[(bank, sram)] = dict(zip(FIELDS, (int(value) for value in match.groups()[3:])))
        elif MISSED_LINE.match(line):
            bank, sram, cycle = (int(value) for value in MISSED_LINE.match(line).groups())
            first_missed.append(f"bank {bank} SRAM {sram} from cycle {cycle}")
        elif line.startswith("DUTY "):
            fail(f"unparsed monitor line: {line}")
        elif "%Error" in line:
            errors.append(line)
        elif line.startswith("BENCH "):
            bench_lines.append(line)
        elif line.startswith("run workload:"):
            bench_cycles = int(line.split()[2])

    print(f"sources: {arguments.sources}")
    if arguments.enable == "gate":
        print("gate enable: clock_enable of each l2f_tag_sram")
    else:
        print("gate enable: predicted by the monitor from the fixed expression in l2f_tag_pipe "
              "(the sources have no SRAM clock gate)")
    print(f"run: +test=workload +period_ns={arguments.period_ns}, exit status {arguments.status}, "
          f"last bench line {bench_lines[-1] if bench_lines else 'none'}, "
          f"{bench_lines.count('BENCH FAIL')} BENCH FAIL lines, bench count {bench_cycles} cycles")
    print("window: the whole run, from time 0 to $finish, reset included")
    print()

    # TABLE
    print(f"{'bank':>4} {'sram':>4} {'cycles':>8} {'ce_in':>7} {'enable':>7} {'ce_duty':>8} {'en_duty':>8} "
          f"{'write':>6} {'read':>6} {'no_acc':>7} {'missed':>6} {'differ':>6}")
    for (bank, sram), count in sorted(counts.items()):
        cycles = max(count["cycles"], 1)
        print(f"{bank:>4} {sram:>4} {count['cycles']:>8} {count['ce']:>7} {count['open']:>7} "
              f"{100.0 * count['ce'] / cycles:>7.2f}% {100.0 * count['open'] / cycles:>7.2f}% "
              f"{count['write']:>6} {count['read']:>6} {count['idle_open']:>7} {count['missed']:>6} "
              f"{count['differ']:>6}")
    print()

    # SUMS
    def total(field, bank=None):
        return sum(count[field] for (number, _), count in counts.items() if bank is None or number == bank)

    for bank in sorted({bank for bank, _ in counts}):
        cycles = max(total("cycles", bank), 1)
        opened = max(total("open", bank), 1)
        print(f"bank {bank}: mean ce_in duty {100.0 * total('ce', bank) / cycles:.2f}%, "
              f"mean enable duty {100.0 * total('open', bank) / cycles:.2f}%; enable open cycles: "
              f"writes {total('write', bank)} ({100.0 * total('write', bank) / opened:.1f}%), "
              f"reads {total('read', bank)} ({100.0 * total('read', bank) / opened:.1f}%), "
              f"no access {total('idle_open', bank)} ({100.0 * total('idle_open', bank) / opened:.1f}%)")
    if counts:
        cycles = max(total("cycles"), 1)
        print(f"all banks: mean ce_in duty {100.0 * total('ce') / cycles:.2f}%, "
              f"mean enable duty {100.0 * total('open') / cycles:.2f}%")
    if arguments.enable == "gate":
        print(f"clock_enable differs from the fixed expression in {total('differ')} SRAM cycles")
    print()

    # SAVING OF BANK 0
    try:
        edges, unit_pj = clock_energy(arguments.liberty)
    except (OSError, ValueError, AttributeError) as error:
        fail(f"cannot read the clk pin's energy from {arguments.liberty}: {error}")
    rise, fall = max(edges["rise_power"]), max(edges["fall_power"])
    spread = max(max(values) - min(values) for values in edges.values())
    cycle_pj = rise + fall
    frequency_ghz = 1.0 / arguments.period_ns
    print(f"liberty: {arguments.liberty}")
    print(f"  pin clk internal_power, no when condition: rise_power {rise:.3f} pJ, fall_power {fall:.3f} pJ "
          f"(energy unit {unit_pj:g} pJ from voltage_unit and capacitive_load_unit, spread over slew {spread:g})")
    print(f"  {cycle_pj:.3f} pJ a cycle, {cycle_pj * frequency_ghz:.3f} mW an always-clocked SRAM "
          f"at {frequency_ghz:.4f} GHz")
    saving = 0.0
    terms = []
    for sram in range(SRAMS):
        count = counts.get((0, sram))
        if count and count["cycles"]:
            duty = count["open"] / count["cycles"]
            saving += (1.0 - duty) * cycle_pj * frequency_ghz
            terms.append(f"{1.0 - duty:.4f}")
    if len(terms) == SRAMS:
        print(f"predicted saving of bank 0: ({' + '.join(terms)}) x {cycle_pj:.3f} pJ x {frequency_ghz:.4f} GHz "
              f"= {saving:.2f} mW")
    else:
        print(f"predicted saving of bank 0: not computed, counts of {len(terms)} of its {SRAMS} SRAMs")
    print()

    # CHECKS
    problems = []
    missed = total("missed") if counts else 0
    if missed:
        where = ", ".join(f"bank {bank} SRAM {sram} {count['missed']}" for (bank, sram), count in sorted(counts.items())
                          if count["missed"])
        problems.append(f"ce_in high with the gate enable low in {missed} SRAM cycles ({where})")
    elif first_missed:
        # The patched RTL's own assertion can stop the run before the monitors print their counts.
        problems.append(f"ce_in high with the gate enable low at {', '.join(first_missed)}")
    if errors:
        problems.append(f"{len(errors)} errors in the run, the first: {errors[0]}")
    if arguments.status != 0:
        problems.append(f"the bench exited with status {arguments.status}")
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in bench_lines:
        problems.append("the run has a BENCH FAIL line or does not end with BENCH PASS")
    missing = [f"{bank}.{sram}" for bank in range(BANKS) for sram in range(SRAMS) if (bank, sram) not in counts]
    if missing:
        problems.append(f"no counts from bank.SRAM {', '.join(missing)}")
    if not counts or total("cycles") == 0:
        problems.append("no clock cycles were counted")
    for problem in problems:
        print(f"FAIL duty: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS duty: {len(counts)} SRAMs, {total('cycles') // len(counts)} cycles each, "
          f"no cycle with ce_in high and the gate enable low")


if __name__ == "__main__":
    main()
