#!/usr/bin/env python3
# ==============================================================================
# netlist_bench.py
# Top bench on the assembled final netlists
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.dont_write_bytecode = True

import scan_shift  # noqa: E402

LEVELS = ("cheviot_fht", "fht_lane", "fht_stats")
PACKAGE = os.path.join(ROOT, "rtl", "fht_pkg.sv")
HERE = os.path.join(ROOT, "tests", "netlist")
CELLS = os.path.join(HERE, "netlist_cells.v")
MONITOR = os.path.join(HERE, "scan_idle_monitor.sv")

# Bench runs of the idle check at each level. A partition's own netlist
# can be checked before the assembled top's is routed.
IDLE_TESTS = {
    "cheviot_fht": ("workload", "mbist"),
    "fht_lane": ("workload",),
    "fht_stats": ("workload", "bist"),
}

# Reset tests of the top bench, each from a random start state per seed
RESET_TESTS = ("reset", "bistreset")
RESET_SEEDS = (1, 2)

MACROS = 32
MBIST_CYCLE_LIMIT = 30000

# One fault per macro type, each in its own run. The fault hook of the macro
# models looks for this text in the instance path. Lane 1 sends pattern
# frames in the BIST run before the start, so its pattern banks are left out.
FAULTS = (
    (19, "dut.u_lane3.u_txbank1."),
    (16, "dut.u_lane2.u_table."),
    (23, "dut.u_lane3.u_profile."),
    (25, "dut.u_stats.u_hist1."),
    (30, "dut.u_stats.u_flowcnt2."),
)

MACRO_SIZES = (
    (re.compile(r"\.u_(txbank|rxcopy)\d$"), "256x128"),
    (re.compile(r"\.u_table$"), "256x64"),
    (re.compile(r"\.u_profile$"), "64x28"),
    (re.compile(r"\.u_hist\d$"), "128x64 1R1W"),
    (re.compile(r"\.u_flowcnt\d$"), "64x64 1R1W"),
)

MBIST_LINE = re.compile(r"^MBIST macro (\d+) (\S+) (pass|fail)$")
IDLE_LINE = re.compile(r"^SCAN_IDLE chain (\d+) cycles (\d+) nonzero (\d+) toggles (\d+) first (-?\d+)$")
TEST_LINE = re.compile(r"^SCAN_IDLE test_cycles (\d+)$")
CYCLES_LINE = re.compile(r"^FIGURE mbist_cycles (\d+)$")


class BenchError(Exception):
    pass


# ==============================================================================
# Inputs
# ==============================================================================

def netlist_paths(build, level):
    """The level's netlist, then those of the partitions that it links"""
    paths = []
    for name in (LEVELS if level == "cheviot_fht" else (level,)):
        path = os.path.join(build, name, "results", "asap7", name, "base", "6_final.v")
        if not os.path.isfile(path):
            raise BenchError(f"final netlist {path} does not exist")
        paths.append(os.path.realpath(path))
    return paths


def design_of(level):
    path = os.path.join(ROOT, "designs", f"{level}.json")
    with open(path) as handle:
        design = json.load(handle)
    clocks = design["clocks"]
    if len(clocks) != 1 or not clocks[0].get("period_ns"):
        raise BenchError(f"{path} does not give exactly one clock period")
    bench = design["bench"]
    if len(bench["files"]) != 1:
        raise BenchError(f"{path}: the bench is not one file")
    return bench["top"], os.path.join(ROOT, bench["files"][0]), clocks[0]["period_ns"]


def macro_size(instance):
    for pattern, size in MACRO_SIZES:
        if pattern.search(instance):
            return size
    raise BenchError(f"no macro size known for {instance}")


# ==============================================================================
# Build
# ==============================================================================

def fingerprint(command, generated):
    """Command line, generated files by content, other sources by size and time"""
    digest = hashlib.sha256(" ".join(command).encode())
    for path in command:
        if path in generated:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        elif os.path.isfile(path):
            status = os.stat(path)
            digest.update(f"{path} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def run_tool(command, log_path, timeout, cwd=None, own_group=False):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=own_group)
        except FileNotFoundError:
            raise BenchError(f"{command[0]} is not installed")

        # verilator is a wrapper script, so the build runs in its own process
        # group and a time-out kills the whole group. A verilator_bin left
        # running would go on writing the model.
        try:
            returncode = process.wait(timeout=timeout)
        except BaseException as error:
            if own_group:
                os.killpg(process.pid, signal.SIGKILL)
            else:
                process.kill()
            process.wait()
            if isinstance(error, subprocess.TimeoutExpired):
                raise BenchError(f"{os.path.basename(command[0])} timed out after {timeout} s (see {log_path})")
            raise
    if returncode != 0:
        raise BenchError(f"{os.path.basename(command[0])} exited with {returncode} (see {log_path})")


def build(out, level, netlists, jobs, timeout):
    """Verilator model of the level's bench on its netlists; returns the
    executable and the number of scan chains"""
    bench_top, bench, _ = design_of(level)

    # Cell models
    try:
        modules = scan_shift.read_netlists(netlists)
        library_text, macro_files = scan_shift.cell_library(
            scan_shift.used_cells(modules), scan_shift.model_texts(CELLS), scan_shift.macro_models(),
            writer="tests/netlist/netlist_bench.py", own_cells=CELLS, timescale="1ns/1ps")
    except scan_shift.ScanError as error:
        raise BenchError(str(error))
    if level not in modules:
        raise BenchError(f"no module {level} in the netlists")
    if "dft_scan_out" not in modules[level].ports:
        raise BenchError(f"{level} has no dft_scan_out port")
    chains = len(modules[level].bits_of("dft_scan_out"))
    library = os.path.join(out, "netlist_cell_models.v")
    with open(library, "w") as handle:
        handle.write(library_text)

    # Idle monitor on the bench's own signals
    bind = os.path.join(out, "scan_idle_bind.sv")
    with open(bind, "w") as handle:
        handle.write("// Written by tests/netlist/netlist_bench.py. Do not edit.\n")
        handle.write(f"bind {bench_top} scan_idle_monitor #(.CHAINS({chains})) u_scan_idle (\n"
                     "  .clk(clk), .rst_n(rst_n), .dft_scan_en(dft_scan_en),\n"
                     "  .dft_test_mode(dft_test_mode), .dft_scan_out(dft_scan_out));\n")

    # Every file is compiled at -O0. The top bench's main initial process
    # becomes one C++ function of about 300,000 lines, which GCC took 25
    # minutes to compile at -O1 and 75 s at -O0.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench_top, "--prefix", "Vnetlist", "-o", "netlist_bench",
               "--Mdir", os.path.join(out, "obj"), "--build-jobs", str(jobs),
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               PACKAGE, bench, MONITOR, bind, library] + macro_files + netlists

    # A model built from the same command and sources is used again
    image = os.path.join(out, "obj", "netlist_bench")
    stamp_path = os.path.join(out, "build.stamp")
    stamp = fingerprint(command, (bind, library))
    if os.path.isfile(image) and os.path.isfile(stamp_path):
        with open(stamp_path) as handle:
            if handle.read().strip() == stamp:
                print(f"NOTE  {level}: model of the same sources in {image}")
                return image, chains
    if os.path.exists(stamp_path):
        os.remove(stamp_path)

    start = time.time()
    run_tool(command, os.path.join(out, "build.log"), timeout, cwd=ROOT, own_group=True)
    if not os.path.isfile(image):
        raise BenchError(f"Verilator gave no {image}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    print(f"NOTE  {level}: Verilator build {time.time() - start:.0f} s")
    return image, chains


# ==============================================================================
# Bench runs
# ==============================================================================

def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs)


def simulate(image, level, out, plusargs, seed, timeout, name=None):
    """One bench run; returns its name and log lines"""
    name = name or run_name(plusargs)
    log_path = os.path.join(out, f"run.{name}.log")
    command = [image] + plusargs + [f"+period_ns={design_of(level)[2]}",
                                    f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    start = time.time()
    try:
        run_tool(command, log_path, timeout, cwd=ROOT)
    except BenchError as error:
        raise BenchError(f"run {name}: {error}")
    print(f"NOTE  run {name}: {time.time() - start:.0f} s")
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    return name, lines


def bench_verdict(name, lines):
    """BENCH PASS as the last verdict, and no failure or crash on the way"""
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    for line in lines:
        if line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line:
            return f"FAIL {line.strip()}"
    if not verdicts:
        return "FAIL no BENCH verdict"
    if verdicts[-1] != "BENCH PASS" or len(verdicts) != 1:
        errors = [line.strip() for line in lines if line.startswith("ERROR ")]
        return f"FAIL {verdicts[-1]}" + (f" ({errors[0]})" if errors else "")
    return "PASS"


def read_idle(name, lines, chains):
    rows = {}
    test_cycles = None
    for line in lines:
        if not line.startswith("SCAN_IDLE"):
            continue
        match = IDLE_LINE.match(line)
        if match:
            chain, cycles, nonzero, toggles, first = (int(value) for value in match.groups())
            if chain in rows:
                raise BenchError(f"run {name}: chain {chain} reported twice")
            rows[chain] = (cycles, nonzero, toggles, first)
            continue
        match = TEST_LINE.match(line)
        if match:
            test_cycles = int(match.group(1))
            continue
        raise BenchError(f"run {name}: unread line '{line}'")
    if sorted(rows) != list(range(chains)):
        missing = sorted(set(range(chains)) - set(rows))
        raise BenchError(f"run {name}: no idle result for {len(missing)} of {chains} chains")
    if test_cycles is None:
        raise BenchError(f"run {name}: no test_cycles line from the idle monitor")
    return rows, test_cycles


def read_mbist(name, lines):
    macros = {}
    cycles = None
    for line in lines:
        match = MBIST_LINE.match(line)
        if match:
            bit = int(match.group(1))
            if bit in macros or bit >= MACROS:
                raise BenchError(f"run {name}: macro {bit} reported twice or out of range")
            macros[bit] = (match.group(2), match.group(3))
            continue
        if line.startswith("MBIST "):
            raise BenchError(f"run {name}: unread line '{line}'")
        match = CYCLES_LINE.match(line)
        if match:
            cycles = int(match.group(1))
    if sorted(macros) != list(range(MACROS)):
        raise BenchError(f"run {name}: results for {len(macros)} of {MACROS} macros")
    return macros, cycles


def log_lines(path):
    if not os.path.isfile(path):
        return []
    with open(path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle]


def first_error(lines):
    for line in lines:
        if line.startswith(("%Error", "%Fatal", "ERROR ", "BENCH FAIL")) or "Assertion failed" in line:
            return line.strip()
    return None


# ==============================================================================
# Checks
# ==============================================================================

def check_idle(arguments, image, chains):
    rows = []
    failures = []
    for test in arguments.tests or IDLE_TESTS[arguments.level]:
        plusargs = [f"+test={test}", "+scan_idle"]
        try:
            name, lines = simulate(image, arguments.level, arguments.out, plusargs, arguments.seed,
                                   arguments.timeout)
            verdict = bench_verdict(name, lines)
            results, test_cycles = read_idle(name, lines, chains)
        except BenchError as error:
            failures.append(str(error))
            continue
        if verdict != "PASS":
            failures.append(f"run {name}: bench {verdict}")
        if test_cycles:
            print(f"NOTE  run {name}: {test_cycles} cycles with a test pin high were not checked")
        for chain in range(chains):
            cycles, nonzero, toggles, first = results[chain]
            if cycles == 0:
                result = "FAIL nothing checked"
                failures.append(f"run {name}: chain {chain} checked in no cycle")
            elif nonzero:
                result = f"FAIL not 0 in {nonzero} cycles, first in cycle {first}"
                failures.append(f"run {name}: dft_scan_out[{chain}] not 0 in {nonzero} of {cycles} cycles")
            else:
                result = "PASS"
            rows.append(f"{test:<10} {chain:<6} {cycles:>8} {nonzero:>8} {toggles:>8}  {result}")

    header = f"{'test':<10} {'chain':<6} {'cycles':>8} {'nonzero':>8} {'toggles':>8}  result"
    return header, rows, failures


def check_mbist(arguments, image, chains):
    failures = []
    rows = []
    runs = [(None, ["+test=mbist"])]
    runs += [(bit, ["+test=mbist", f"+fht_fault={text}", f"+fault_bit={bit}"]) for bit, text in FAULTS]
    clean = None
    cycles = None
    caught = {}
    for bit, plusargs in runs:
        try:
            name, lines = simulate(image, arguments.level, arguments.out, plusargs, arguments.seed,
                                   arguments.timeout)
            verdict = bench_verdict(name, lines)
            macros, figure = read_mbist(name, lines)
        except BenchError as error:
            failures.append(str(error))
            continue
        if verdict != "PASS":
            failures.append(f"run {name}: bench {verdict}")
        failing = sorted(index for index, (_, result) in macros.items() if result == "fail")
        if bit is None:
            clean = macros
            cycles = figure
            if failing:
                failures.append(f"run {name}: macros {failing} fail March C- without a fault")
        elif failing == [bit] and verdict == "PASS":
            caught[bit] = name
        else:
            failures.append(f"run {name}: fault in macro {bit} read back as failing macros {failing}")

    if clean is None:
        failures.append("no clean March C- run")
    elif cycles is None:
        failures.append("the clean run gave no FIGURE mbist_cycles")
    elif cycles > MBIST_CYCLE_LIMIT:
        failures.append(f"March C- took {cycles} cycles, over {MBIST_CYCLE_LIMIT}")
    for bit, _ in FAULTS:
        if bit not in caught:
            failures.append(f"the fault in macro {bit} was not caught")

    for bit in range(MACROS):
        if clean is None:
            break
        instance, result = clean[bit]
        try:
            size = macro_size(instance)
        except BenchError as error:
            failures.append(str(error))
            size = "-"
        fault = caught.get(bit, "-")
        verdict = "PASS" if result == "pass" else "FAIL"
        rows.append(f"{bit:<6} {instance:<22} {size:<12} {result:<6} {verdict:<5} {fault}")

    header = f"{'macro':<6} {'instance':<22} {'size':<12} {'clean':<6} {'check':<5} fault caught"
    if cycles is not None:
        rows.append(f"cycles {cycles}")
    return header, rows, failures


def reset_run(arguments, image, test, seed):
    """One reset test at one seed; returns test, seed, cycles, seconds, verdict"""
    plusargs = [f"+test={test}", "+scan_idle"]
    name = f"{run_name(plusargs)},seed={seed}"
    start = time.time()
    try:
        _, lines = simulate(image, arguments.level, arguments.out, plusargs, seed, arguments.timeout, name)
        verdict = bench_verdict(name, lines)
    except BenchError as error:
        lines = log_lines(os.path.join(arguments.out, f"run.{name}.log"))
        detail = first_error(lines)
        verdict = f"FAIL {error}" + (f" ({detail})" if detail else "")

    # The idle monitor counts the cycles out of reset after the first reset
    cycles = None
    for line in lines:
        match = IDLE_LINE.match(line)
        if match and match.group(1) == "0":
            cycles = int(match.group(2))
    return test, seed, cycles, time.time() - start, verdict


def check_reset(arguments, image, chains):
    cases = [(test, seed) for test in arguments.tests or RESET_TESTS for seed in arguments.seeds]

    # Up to --jobs runs at once, one thread each
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda case: reset_run(arguments, image, *case), cases))

    rows = []
    failures = []
    for test, seed, cycles, seconds, verdict in results:
        count = "-" if cycles is None else str(cycles)
        rows.append(f"{test:<10} {seed:>6} {count:>8} {seconds:>8.0f}  {verdict}")
        if verdict != "PASS":
            failures.append(f"{test} seed {seed}: {verdict.removeprefix('FAIL ')}")

    header = f"{'test':<10} {'seed':>6} {'cycles':>8} {'seconds':>8}  result"
    return header, rows, failures


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Top bench on the assembled final netlists")
    parser.add_argument("check", choices=("idle", "mbist", "reset"))
    parser.add_argument("--build", required=True, help="build folder that holds the three levels' results")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist to use instead of the build folder's, the level's first")
    parser.add_argument("--run", required=True, help="name of the run that made the netlists")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--level", choices=LEVELS, default="cheviot_fht")
    parser.add_argument("--tests", nargs="+", help="bench tests of the idle or reset check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(RESET_SEEDS),
                        help="seeds of the reset check, one run of each test per seed")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, f"{arguments.check}.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)
    build_root = os.path.realpath(arguments.build)

    header = ""
    rows = []
    failures = []
    try:
        if not re.fullmatch(r"\S+", arguments.run):
            raise BenchError(f"run name '{arguments.run}' is empty or holds a space")
        if arguments.check in ("mbist", "reset") and arguments.level != "cheviot_fht":
            raise BenchError(f"the {arguments.check} check runs on the assembled top only")
        if arguments.netlist:
            netlists = [os.path.realpath(path) for path in arguments.netlist]
            for path in netlists:
                if not os.path.isfile(path):
                    raise BenchError(f"netlist {path} does not exist")
        else:
            netlists = netlist_paths(build_root, arguments.level)
        image, chains = build(arguments.out, arguments.level, netlists, arguments.jobs, arguments.timeout)
        checks = {"idle": check_idle, "mbist": check_mbist, "reset": check_reset}
        header, rows, failures = checks[arguments.check](arguments, image, chains)
        if not rows:
            failures.append("no result rows")
    except (BenchError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    verdict = "FAIL" if failures else "PASS"
    label = arguments.check.upper()
    location = os.path.realpath(arguments.netlist[0]) if arguments.netlist else build_root
    summary = f"{label} {verdict} {arguments.level} {arguments.run} {location}"
    lines = ([header] if header else []) + rows + [f"FAIL  {failure}" for failure in failures] + [summary]
    for line in lines:
        print(line)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
