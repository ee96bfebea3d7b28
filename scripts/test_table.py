#!/usr/bin/env python3
# ==============================================================================
# test_table.py
# BIST, scan and reset results on the final netlists
# ==============================================================================

import argparse
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "fht_pkg.sv")

MACROS = 32
LEVELS = ("cheviot_fht", "fht_lane", "fht_stats")
RESET_TESTS = ("reset", "bistreset")
RESET_SEEDS = 2

MBIST_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+x\d+(?: 1R1W)?)\s+(pass|fail)\s+(PASS|FAIL)\s+(\S+)$")
MBIST_CYCLES = re.compile(r"^cycles (\d+)$")
IDLE_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(PASS|FAIL)((?<=PASS)|(?<=FAIL) .+)$")
CHAIN_ROW = re.compile(r"^(\d+)\s+(\d+|-)\s+(true|inverted|-)\s+(PASS|FAIL)((?<=PASS) \d+ bits|(?<=FAIL) .+)$")
RESET_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+|-)\s+(\d+)\s+(PASS|FAIL)((?<=PASS)|(?<=FAIL) .+)$")
BENCH_SUMMARY = re.compile(r"^(MBIST|IDLE|RESET) (PASS|FAIL) (\S+) (\S+) (\S+)$")
SCAN_SUMMARY = re.compile(r"^SCAN (PASS|FAIL) (\S+) (\S+)$")


class TableError(Exception):
    pass


# ==============================================================================
# Reports
# ==============================================================================

def report_lines(path, header):
    if not os.path.isfile(path):
        raise TableError(f"report {path} does not exist")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not lines[0].startswith(header):
        raise TableError(f"{path}: no table headed '{header}'")
    return lines[1:]


def summary_of(path, line, kind):
    """Verdict, level, run and build folder of a bench report"""
    match = BENCH_SUMMARY.match(line)
    if match is None or match.group(1) != kind:
        raise TableError(f"{path}: unread line '{line}'")
    if match.group(3) != "cheviot_fht":
        raise TableError(f"{path} is a run on {match.group(3)}, not on the assembled top")
    return match.group(2), match.group(4), match.group(5)


def read_mbist(path):
    macros = {}
    cycles = None
    summary = None
    reasons = []
    for line in report_lines(path, "macro"):
        match = MBIST_ROW.match(line)
        if match:
            bit = int(match.group(1))
            if bit in macros:
                raise TableError(f"{path}: macro {bit} is reported twice")
            fault = None if match.group(6) == "-" else match.group(6)
            macros[bit] = (match.group(2), match.group(3), match.group(5), fault)
            continue
        match = MBIST_CYCLES.match(line)
        if match:
            cycles = int(match.group(1))
            continue
        if line.startswith("FAIL  "):
            reasons.append(line[6:].strip())
            continue
        summary = summary_of(path, line, "MBIST")
    if summary is None:
        raise TableError(f"{path}: no MBIST summary line")
    if sorted(macros) != list(range(MACROS)):
        raise TableError(f"{path}: results for {len(macros)} of {MACROS} macros")
    return summary, macros, cycles, reasons


def read_idle(path):
    results = {}
    tests = []
    summary = None
    reasons = []
    for line in report_lines(path, "test"):
        match = IDLE_ROW.match(line)
        if match:
            test = match.group(1)
            chain = int(match.group(2))
            if (test, chain) in results:
                raise TableError(f"{path}: {test} chain {chain} is reported twice")
            if test not in tests:
                tests.append(test)
            results[(test, chain)] = (int(match.group(3)), int(match.group(4)), match.group(6),
                                      match.group(7).strip())
            continue
        if line.startswith("FAIL  "):
            reasons.append(line[6:].strip())
            continue
        summary = summary_of(path, line, "IDLE")
    if summary is None:
        raise TableError(f"{path}: no IDLE summary line")
    if not results:
        raise TableError(f"{path}: no chain rows")
    return summary, tests, results, reasons


def read_reset(path):
    runs = []
    summary = None
    reasons = []
    for line in report_lines(path, "test"):
        match = RESET_ROW.match(line)
        if match:
            test, seed, cycles, seconds, verdict, detail = match.groups()
            if any(run[:2] == (test, int(seed)) for run in runs):
                raise TableError(f"{path}: {test} seed {seed} is reported twice")
            runs.append((test, int(seed), None if cycles == "-" else int(cycles), int(seconds),
                         verdict, detail.strip()))
            continue
        if line.startswith("FAIL  "):
            reasons.append(line[6:].strip())
            continue
        summary = summary_of(path, line, "RESET")
    if summary is None:
        raise TableError(f"{path}: no RESET summary line")
    if not runs:
        raise TableError(f"{path}: no run rows")
    return summary, runs, reasons


def read_scan(path):
    chains = []
    summary = None
    reasons = []
    for line in report_lines(path, "chain"):
        match = CHAIN_ROW.match(line)
        if match:
            chains.append((int(match.group(1)), match.group(2), match.group(3),
                           match.group(4), match.group(5).strip()))
            continue
        if line.startswith("FAIL  "):
            reasons.append(line[6:].strip())
            continue
        match = SCAN_SUMMARY.match(line)
        if match is None:
            raise TableError(f"{path}: unread line '{line}'")
        summary = match.groups()
    if summary is None:
        raise TableError(f"{path}: no SCAN summary line")
    if not chains:
        raise TableError(f"{path}: no chain rows")
    if [chain[0] for chain in chains] != list(range(len(chains))):
        raise TableError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return summary, chains, reasons


# ==============================================================================
# Names
# ==============================================================================

def package_constant(name):
    with open(PACKAGE) as handle:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise TableError(f"no {name} in {PACKAGE}")
    return int(match.group(1))


def chain_owner(chain):
    """Partition and local chain of a chain at the top's ports"""
    lane_chains = package_constant("LANE_CHAINS")
    stats_chains = package_constant("STATS_CHAINS")
    if chain < 4 * lane_chains:
        return f"``u_lane{chain // lane_chains}`` chain {chain % lane_chains}"
    if chain < 4 * lane_chains + stats_chains:
        return f"``u_stats`` chain {chain - 4 * lane_chains}"
    return f"top chain {chain - 4 * lane_chains - stats_chains}"


def build_path(path, build):
    """A file of the run's build folder, named as the repository's build/"""
    relative = os.path.relpath(os.path.realpath(path), build)
    if relative.startswith(".."):
        raise TableError(f"{path} is outside the build folder {build}")
    return "build/" + relative


def check_run(path, summary, run, build):
    _, report_run, location = summary
    if report_run != run:
        raise TableError(f"{path} comes from run {report_run}, not {run}")
    build_path(location, build)


# ==============================================================================
# Table
# ==============================================================================

def report_misses(check, reasons, listed):
    """A failed check's own reasons, where they name no file, else its verdict"""
    plain = [reason for reason in reasons if "/" not in reason]
    if plain:
        return [f"{check}: {reason}" for reason in plain]
    if listed:
        return []
    return [f"the {check} check failed (see its report)"]


def compact(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in spans)


def paragraph(text, first="", rest=""):
    return textwrap.wrap(text, 79, initial_indent=first, subsequent_indent=rest,
                         break_long_words=False, break_on_hyphens=False) + [""]


def list_table(rows, widths="18 26 14 42"):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="BIST, scan and reset results on the final netlists")
    parser.add_argument("--run", required=True, help="name of the run that made the netlists")
    parser.add_argument("--build", required=True, help="that run's build folder")
    parser.add_argument("--mbist", required=True, help="mbist.rpt of tests/netlist/netlist_bench.py")
    parser.add_argument("--idle", required=True, help="idle.rpt of tests/netlist/netlist_bench.py")
    parser.add_argument("--scan", required=True, help="scan_shift.rpt of the assembled top")
    parser.add_argument("--reset", required=True, help="reset.rpt of tests/netlist/netlist_bench.py")
    parser.add_argument("--output", required=True, help="table file")
    arguments = parser.parse_args()
    build = os.path.realpath(arguments.build)

    misses = []
    rows = [("Item", "Instance or chain", "Size", "Result")]
    try:
        if not arguments.run.strip():
            raise TableError("no run name")
        mbist_summary, macros, cycles, mbist_reasons = read_mbist(arguments.mbist)
        check_run(arguments.mbist, mbist_summary, arguments.run, build)
        idle_summary, tests, idle, idle_reasons = read_idle(arguments.idle)
        check_run(arguments.idle, idle_summary, arguments.run, build)
        if "workload" not in tests:
            raise TableError(f"{arguments.idle} holds no workload run")
        scan_summary, chains, scan_reasons = read_scan(arguments.scan)
        netlists = [build_path(os.path.join(build, level, "results", "asap7", level, "base", "6_final.v"), build)
                    for level in LEVELS]
        if scan_summary[1] != "cheviot_fht" or build_path(scan_summary[2], build) != netlists[0]:
            raise TableError(f"{arguments.scan} is a scan run of {scan_summary[2]}, not of {netlists[0]}")

        for bit in range(MACROS):
            instance, size, check, fault = macros[bit]
            text = "March C- pass" if check == "PASS" else "March C- FAIL"
            if check != "PASS":
                misses.append(f"macro {bit} ({instance}) fails March C-")
            if fault:
                text += f", injected fault caught ({fault})"
            rows.append((f"MBIST_FAIL[{bit}]", f"``{instance}``", size, text))
        if mbist_summary[0] != "PASS":
            misses += report_misses("March C-", mbist_reasons, misses)

        expected = (4 * package_constant("LANE_CHAINS") + package_constant("STATS_CHAINS")
                    + package_constant("TOP_CHAINS"))
        if len(chains) != expected:
            raise TableError(f"{arguments.scan}: {len(chains)} chains, the package gives {expected}")
        idle_misses = {test: [] for test in tests}
        for chain, flops, polarity, result, detail in chains:
            if result == "PASS":
                text = f"shift pass, {polarity} output"
            else:
                text = f"shift FAIL, {detail}"
                misses.append(f"chain {chain}: shift {result} {detail}")
            for test in tests:
                if (test, chain) not in idle:
                    raise TableError(f"{arguments.idle}: no {test} row for chain {chain}")
                cycles_checked, nonzero, verdict, detail = idle[(test, chain)]
                if verdict == "PASS":
                    text += f", 0 in {test} ({cycles_checked} cycles)"
                else:
                    text += f", {test} {detail.replace('FAIL ', '') or 'FAIL'}"
                    idle_misses[test].append(chain)
            size = f"{flops} flops" if flops != "-" else "untraced"
            rows.append((f"``dft_scan_out[{chain}]``", chain_owner(chain), size, text))
        for test, failing in idle_misses.items():
            if failing:
                misses.append(f"{len(failing)} of {expected} scan outputs not 0 in the {test} run"
                              f" (chains {compact(failing)})")
        extra = sorted({chain for _, chain in idle} - set(range(expected)))
        if extra:
            raise TableError(f"{arguments.idle}: chain {extra[0]} is not in the scan report")
        if scan_summary[0] != "PASS":
            misses += report_misses("scan shift", scan_reasons, misses)
        if idle_summary[0] != "PASS":
            other = [reason for reason in idle_reasons if "dft_scan_out[" not in reason]
            misses += report_misses("idle", other, [miss for miss in misses if "scan outputs not 0" in miss])

        # Reset runs
        reset_summary, resets, reset_reasons = read_reset(arguments.reset)
        check_run(arguments.reset, reset_summary, arguments.run, build)
        reset_rows = [("Test", "Seed", "Cycles", "Result")]
        reset_misses = []
        for test, seed, cycles_out, _, verdict, detail in resets:
            detail = re.sub(r" \(see [^)]*\)", "", detail)
            reset_rows.append((f"``{test}``", str(seed), "-" if cycles_out is None else str(cycles_out),
                               "pass" if verdict == "PASS" else f"FAIL, {detail}"))
            if verdict != "PASS":
                reset_misses.append(f"reset test {test}, seed {seed}: {detail}")
        for test in RESET_TESTS:
            seeds = sum(1 for run in resets if run[0] == test)
            if seeds < RESET_SEEDS:
                reset_misses.append(f"reset test {test}: {seeds} of {RESET_SEEDS} seeds run")
        if reset_summary[0] != "PASS":
            reset_misses += report_misses("reset", [reason for reason in reset_reasons if " seed " not in reason],
                                          reset_misses)
        misses += reset_misses
    except (TableError, OSError) as error:
        print(f"FAIL  {error}")
        print(f"TABLE FAIL, {arguments.output} not written")
        return 1

    make = f"FHT_NETLIST_RUN={arguments.run}"
    if cycles is None:
        mbist_text = f"``make netlist-mbist {make}`` ran the top bench's March C- run, which gave no cycle count."
    else:
        mbist_text = (f"``make netlist-mbist {make}`` ran the top bench's March C- run once without a fault, "
                      f"which took {cycles} cycles, and once with a fault in one macro of each type.")
    lines = [
        ".. " + "=" * 76,
        f".. {os.path.basename(arguments.output)}",
        ".. BIST, scan and reset results on the final netlists",
        ".. " + "=" * 76,
        "",
        ".. Written by scripts/test_table.py from the reports of make netlist-tests.",
        ".. Do not edit.",
        "",
        "Test results",
        "============",
        "",
    ]
    lines += paragraph(
        f"The following table gives the results of run {arguments.run} on its assembled final netlists, "
        f"in which the top's netlist (``{netlists[0]}``) is linked with those of the routed lane "
        f"(``{netlists[1]}``) and statistics (``{netlists[2]}``) partitions. The SRAM macros are their "
        "behavioural models, and the simulations are functional, without delays.")
    lines += paragraph(mbist_text, "* ", "  ")[:-1]
    lines += paragraph(f"``make netlist-idle {make}`` ran the top bench's {' and '.join(tests)} runs and "
                       "checked every scan output against 0 in each cycle after the first reset.", "* ", "  ")[:-1]
    lines += paragraph(f"``make netlist-scan {make}`` traced and shifted every scan chain of the top with its "
                       "partitions.", "* ", "  ")[:-1]
    lines += paragraph(f"``make netlist-reset {make}`` ran the top bench's reset tests, each from a random "
                       "start state at every seed.", "* ", "  ")
    if misses:
        lines += ["The following items fail:", ""]
        for miss in misses:
            lines += paragraph(miss, "* ", "  ")[:-1]
        lines += [""]

    lines += ["1. Macros and scan chains", "-" * 25, ""]
    lines += paragraph("The following table gives the March C- result of every macro and the shift and idle "
                       "results of every scan chain.")
    lines += list_table(rows) + [""]

    lines += ["2. Reset runs", "-" * 13, ""]
    lines += paragraph("The ``reset`` test applies minimum-length resets in mid-traffic and in the middle of a "
                       "configuration packet's beats, records and response, each followed by an access in "
                       "the first cycle after the reset. The ``bistreset`` test applies one in each phase of a "
                       "March C- run. Every run is judged by the testbench's own verdict, and a run that "
                       "gives none, crashes or times out fails. Cycles are those with ``rst_n`` high after "
                       "the first reset.")
    lines += paragraph("The following table gives every reset run.")
    lines += list_table(reset_rows, "18 10 14 58") + [""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))

    for miss in misses:
        print(f"FAIL  {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"TABLE {verdict} run {arguments.run}, {MACROS} macros, {len(chains)} chains, "
          f"{len(resets)} reset runs, {len(misses)} failing items, {arguments.output} written")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
