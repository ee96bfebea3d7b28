#!/usr/bin/env python3
# ==============================================================================
# test_table.py
# Per-macro BIST and per-chain scan results table
# ==============================================================================

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "fht_pkg.sv")

MACROS = 32
MACRO_SIZES = (
    (re.compile(r"\.u_(txbank|rxcopy)\d$"), "256x128"),
    (re.compile(r"\.u_table$"), "256x64"),
    (re.compile(r"\.u_profile$"), "64x28"),
    (re.compile(r"\.u_hist\d$"), "128x64 1R1W"),
    (re.compile(r"\.u_flowcnt\d$"), "64x64 1R1W"),
)

MBIST_LINE = re.compile(r"^MBIST macro (\d+) (\S+) (pass|fail)$")
CHAIN_LINE = re.compile(r"^(\d+)\s+(\d+|-)\s+(true|inverted|-)\s+(PASS|FAIL)\b(.*)$")
SUMMARY_LINE = re.compile(r"^SCAN (PASS|FAIL) (\S+) (\S+)$")


class TableError(Exception):
    pass


# ==============================================================================
# Memory BIST logs
# ==============================================================================

def read_mbist(path):
    """Macro lines of one bench run, whose last verdict must be BENCH PASS"""
    if not os.path.isfile(path):
        raise TableError(f"bench log {path} does not exist")
    macros = {}
    last = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                last = line.strip()
            if line.startswith(("BENCH FAIL", "%Error", "%Fatal")):
                raise TableError(f"{path}: {line}")
            match = MBIST_LINE.match(line)
            if match:
                bit = int(match.group(1))
                if bit in macros:
                    raise TableError(f"{path}: macro {bit} is reported twice")
                macros[bit] = (match.group(2), match.group(3))
    if last != "BENCH PASS":
        raise TableError(f"{path}: the run gave no BENCH PASS")
    extra = sorted(set(macros) - set(range(MACROS)))
    if extra:
        raise TableError(f"{path}: macro {extra[0]} is beyond the {MACROS} macros")
    if sorted(macros) != list(range(MACROS)):
        missing = sorted(set(range(MACROS)) - set(macros))
        raise TableError(f"{path}: no result for {len(missing)} macros, first macro {missing[0]}")
    return macros


def run_name(path):
    name = os.path.basename(path)
    return re.sub(r"^run\.|\.log$", "", name)


def project_path(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def macro_size(instance):
    for pattern, size in MACRO_SIZES:
        if pattern.search(instance):
            return size
    raise TableError(f"no macro size known for {instance}")


# ==============================================================================
# Scan reports
# ==============================================================================

def read_scan(path):
    if not os.path.isfile(path):
        raise TableError(f"scan report {path} does not exist")
    chains = []
    summary = None
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not lines[0].startswith("chain"):
        raise TableError(f"{path}: no chain table")
    for line in lines[1:]:
        match = CHAIN_LINE.match(line)
        if match:
            chains.append((int(match.group(1)), match.group(2), match.group(3),
                           match.group(4), match.group(5).strip()))
            continue
        match = SUMMARY_LINE.match(line)
        if match:
            summary = match.groups()
            continue
        if line.startswith("FAIL  "):
            continue
        raise TableError(f"{path}: unread line '{line}'")
    if summary is None:
        raise TableError(f"{path}: no SCAN summary line")
    if not chains:
        raise TableError(f"{path}: no chain lines")
    numbers = [chain[0] for chain in chains]
    if numbers != list(range(len(chains))):
        raise TableError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return summary, chains


def package_constant(name):
    with open(PACKAGE) as handle:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise TableError(f"no {name} in {PACKAGE}")
    return int(match.group(1))


def chain_owner(level, chain):
    """Partition and local chain of a chain at the top's ports"""
    if level != "cheviot_fht":
        return f"``{level}`` chain {chain}"
    lane_chains = package_constant("LANE_CHAINS")
    stats_chains = package_constant("STATS_CHAINS")
    if chain < 4 * lane_chains:
        return f"``u_lane{chain // lane_chains}`` chain {chain % lane_chains}"
    if chain < 4 * lane_chains + stats_chains:
        return f"``u_stats`` chain {chain - 4 * lane_chains}"
    return f"top chain {chain - 4 * lane_chains - stats_chains}"


# ==============================================================================
# Table
# ==============================================================================

def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 18 30 16 36", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Per-macro BIST and per-chain scan results table")
    parser.add_argument("--bench", required=True, help="bench folder of a sign-off run of cheviot_fht")
    parser.add_argument("--scan", action="append", default=[], help="report of scripts/scan_shift.py")
    parser.add_argument("--output", help="table file (default: standard output)")
    arguments = parser.parse_args()

    failures = []
    rows = [("Item", "Instance or chain", "Size", "Result")]
    sources = []
    chain_count = 0
    try:
        clean_run = os.path.join(arguments.bench, "run.test=mbist.log")
        macros = read_mbist(clean_run)
        sources.append(f"memory BIST run ``{project_path(clean_run)}``")
        caught = {}
        for path in sorted(glob.glob(os.path.join(arguments.bench, "run.test=mbist,*.log"))):
            for bit, (_, result) in read_mbist(path).items():
                if result == "fail":
                    caught.setdefault(bit, []).append(run_name(path))
            sources.append(f"fault run ``{project_path(path)}``")
        for bit in range(MACROS):
            instance, result = macros[bit]
            text = "March C- pass" if result == "pass" else "March C- FAIL"
            if result != "pass":
                failures.append(f"macro {bit} ({instance}) fails March C-")
            if bit in caught:
                text += f", injected fault caught ({', '.join(caught[bit])})"
            rows.append((f"MBIST_FAIL[{bit}]", f"``{instance}``", macro_size(instance), text))

        if not arguments.scan:
            raise TableError("no scan report given")
        for path in arguments.scan:
            (verdict, level, netlist), chains = read_scan(path)
            if verdict != "PASS":
                failures.append(f"{path}: SCAN {verdict}")
            sources.append(f"scan shift simulation of ``{level}`` on ``{netlist}``")
            for chain, flops, polarity, result, detail in chains:
                if result != "PASS":
                    failures.append(f"{level} chain {chain}: {result} {detail}")
                text = f"shift pass, {polarity} output" if result == "PASS" else f"shift FAIL, {detail}"
                size = f"{flops} flops" if flops != "-" else "untraced"
                rows.append((f"``dft_scan_out[{chain}]``", chain_owner(level, chain), size, text))
                chain_count += 1
    except TableError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print("TABLE FAIL" + (f", {arguments.output} not written" if arguments.output else ""))
        return 1

    lines = [
        ".. " + "=" * 76,
        f".. {os.path.basename(arguments.output or 'test_results.rst')}",
        ".. Memory BIST result per macro and scan result per chain",
        ".. " + "=" * 76,
        "",
        ".. Written by scripts/test_table.py. Do not edit.",
        "",
        "Test results",
        "============",
        "",
        "The following table gives the March C- result of every macro and the shift",
        "result of every scan chain, from these runs:",
        "",
    ]
    lines += [f"* {source}" for source in sources]
    lines += [""] + list_table(rows) + [""]
    text = "\n".join(lines)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"TABLE PASS {MACROS} macros, {chain_count} chains", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
