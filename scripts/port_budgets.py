#!/usr/bin/env python3
# ==============================================================================
# port_budgets.py
# Partition port budgets against the routed top
# ==============================================================================

import argparse
import os
import re
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
PARTITION_BUDGET = 611.65
TEST_BUDGET = 2500.0

CONFIGURATION_IN = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata"]
CONFIGURATION_OUT = ["cfg_ack", "cfg_status", "cfg_rdata"]
BIST_IN = ["bist_sel", "bist_ce", "bist_we", "bist_bg", "bist_cmp", "bist_clr", "bist_addr"]
EVENTS = ["lat_valid", "lat_bin", "err_valid", "err_flow", "err_count"]
SCAN_IN = ["dft_scan_in", "dft_scan_en", "dft_test_mode"]

# Interfaces: partition, title, direction, ports, mode, SDC budget and the
# flat timing classes that hold their pins
INTERFACES = [
    ("fht_lane", "MAC receive (rx_*)", "input",
     ["rx_tdata", "rx_tkeep", "rx_tlast", "rx_tvalid", "rx_tuser"], "func", 410.0, ["mac_in"]),
    ("fht_lane", "tx_tready", "input", ["tx_tready"], "func", 410.0, ["mac_in"]),
    ("fht_lane", "MAC transmit (tx_*)", "output",
     ["tx_tdata", "tx_tkeep", "tx_tlast", "tx_tvalid"], "func", 360.0, ["mac_out"]),
    ("fht_lane", "Time of day", "input", ["tod_time"], "func", PARTITION_BUDGET, ["time_of_day"]),
    ("fht_lane", "Reset", "input", ["rst_n"], "func", PARTITION_BUDGET, ["reset"]),
    ("fht_lane", "Configuration and response beats", "input",
     CONFIGURATION_IN + ["divert_en", "lane_lock", "rsp_pending", "rsp_beats", "rsp_data",
                         "rsp_keep", "rsp_last"],
     "func", PARTITION_BUDGET, ["configuration", "band_to_lane"]),
    ("fht_lane", "Configuration, diverted frames, response requests", "output",
     CONFIGURATION_OUT + ["lane_idle", "cfgrx_data", "cfgrx_keep", "cfgrx_last", "cfgrx_user",
                          "cfgrx_valid", "rsp_req", "rsp_index", "rsp_done"],
     "func", PARTITION_BUDGET, ["configuration", "lane_to_band"]),
    ("fht_lane", "Collar select and BIST bus", "input", BIST_IN, "mbist", PARTITION_BUDGET, ["bist"]),
    ("fht_lane", "BIST fail flags", "output", ["bist_fail"], "mbist", PARTITION_BUDGET, ["bist"]),
    ("fht_lane", "Events to statistics", "output", EVENTS, "func", PARTITION_BUDGET, ["lane_to_band"]),
    ("fht_lane", "Scan (mode shift)", "input", SCAN_IN, "shift", TEST_BUDGET,
     ["scan_chain", "scan_enable"]),
    ("fht_lane", "Scan (mode shift)", "output", ["dft_scan_out"], "shift", TEST_BUDGET, ["scan_chain"]),
    ("fht_stats", "Events from the lanes", "input", EVENTS, "func", PARTITION_BUDGET, ["stats_events"]),
    ("fht_stats", "Reset", "input", ["rst_n"], "func", PARTITION_BUDGET, ["reset"]),
    ("fht_stats", "Configuration", "input", CONFIGURATION_IN + ["lanes_idle"], "func",
     PARTITION_BUDGET, ["configuration"]),
    ("fht_stats", "Configuration", "output", CONFIGURATION_OUT + ["stats_sweeping"], "func",
     PARTITION_BUDGET, ["configuration"]),
    ("fht_stats", "Collar select and BIST bus", "input", BIST_IN, "mbist", PARTITION_BUDGET, ["bist"]),
    ("fht_stats", "BIST fail flags", "output", ["bist_fail"], "mbist", PARTITION_BUDGET, ["bist"]),
    ("fht_stats", "Scan (mode shift)", "input", SCAN_IN, "shift", TEST_BUDGET,
     ["scan_chain", "scan_enable"]),
    ("fht_stats", "Scan (mode shift)", "output", ["dft_scan_out"], "shift", TEST_BUDGET, ["scan_chain"]),
]

# Flat timing times the BIST classes in mbist and the scan classes in shift.
FLAT_MODES = {"bist": "mbist", "scan_enable": "shift", "scan_chain": "shift"}

MEAN_LINE = re.compile(r"^\s*(-?[\d.]+) ps mean latency of all registers")
HEADER_LINE = re.compile(r"^clock_report: (\S+) (\S+) (\S+),")


class BudgetError(Exception):
    pass


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_file(path, what):
    if not os.path.isfile(path):
        raise BudgetError(f"{what} {path} is missing")


# ==============================================================================
# Inputs
# ==============================================================================

def read_session(folder, mode, corner):
    """Header fields and pin rows of one openroad session"""
    path = os.path.join(folder, f"{mode}-{corner}.tsv")
    check_file(path, "session table")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    header = lines[0].split("\t") if lines else []
    if len(header) != 8 or header[0] != "#" or header[1:3] != [mode, corner] or header[7] == "-":
        raise BudgetError(f"{path}: unread header '{lines[0] if lines else ''}'")
    if len(lines) < 2 or lines[1].split("\t") != ["instance", "level", "pin", "direction",
                                                  "clock_arrival", "late", "early"]:
        raise BudgetError(f"{path}: unread column line")
    pins = []
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 7 or fields[3] not in ("input", "output"):
            raise BudgetError(f"{path}: unread line '{line}'")
        instance, level, pin, direction = fields[:4]
        try:
            clock, late, early = (None if value == "-" else float(value) for value in fields[4:])
        except ValueError:
            raise BudgetError(f"{path}: unread line '{line}'")
        pins.append({"instance": instance, "level": level, "pin": pin, "direction": direction,
                     "clock": clock, "late": late, "early": early})
    if not pins:
        raise BudgetError(f"{path}: no partition pins")
    return {"period": float(header[3]), "odb": header[4], "spef": header[5],
            "reference": (header[6], float(header[7])), "pins": pins}


def read_mean(folder, level, corner):
    path = os.path.join(folder, f"{level}-{corner}.txt")
    check_file(path, "clock report")
    header = None
    mean = None
    with open(path) as handle:
        for line in handle:
            match = HEADER_LINE.match(line)
            if match:
                header = match.groups()
            match = MEAN_LINE.match(line)
            if match:
                mean = float(match.group(1))
    if header is None or header[0] != level or header[2] != corner or mean is None:
        raise BudgetError(f"{path}: no mean register latency of {level} at the {corner} corner")
    return mean


def read_flat(folder, mode, corner, newer_than):
    path = os.path.join(folder, f"{mode}-{corner}.boundary.tsv")
    check_file(path, "flat timing table")
    if os.path.getmtime(path) < newer_than:
        raise BudgetError(f"{path} is older than the top's database, so it is from an earlier run")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["mode", "corner", "class", "check", "slack_ps"] or len(header) != 10:
            raise BudgetError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10 or fields[3] not in ("setup", "hold"):
                raise BudgetError(f"{path}: unread line '{line.strip()}'")
            slack = None if fields[4] == "none" else float(fields[4])
            rows[(fields[2], fields[3])] = (slack, fields[5], fields[6], fields[7])
    return rows


# ==============================================================================
# Measurement
# ==============================================================================

def delay(pin, period, mean, late):
    """Delay that the top leaves the partition, counted from its mean register arrival"""
    arrival = pin["clock"] + mean
    if pin["direction"] == "input":
        value = pin["late"] if late else pin["early"]
        return None if value is None else value - arrival
    if late:
        return None if pin["late"] is None else period + arrival - pin["late"]
    return None if pin["early"] is None else arrival - pin["early"]


def measure(sessions, means):
    rows = []
    for level, title, direction, ports, mode, budget, classes in INTERFACES:
        members = set(ports)
        found = [pin for pin in sessions[(mode, "slow")]["pins"]
                 if pin["level"] == level and pin["direction"] == direction
                 and port_of(pin["pin"]) in members]
        if not found:
            raise BudgetError(f"{level} {title} ({direction}) matches no partition pin")
        missing = members - {port_of(pin["pin"]) for pin in found}
        if missing:
            raise BudgetError(f"{level} {title} ({direction}): no pin {', '.join(sorted(missing))}")

        worst = None
        earliest = None
        untimed = set()
        for corner in CORNERS:
            session = sessions[(mode, corner)]
            mean = means[(level, corner)]
            for pin in session["pins"]:
                if pin["level"] != level or pin["direction"] != direction \
                        or port_of(pin["pin"]) not in members:
                    continue
                name = f"{pin['instance']}/{pin['pin']}"
                if corner == "slow":
                    value = delay(pin, session["period"], mean, True)
                    if value is None:
                        untimed.add(name)
                    elif worst is None or value > worst[0]:
                        worst = (value, name)
                value = delay(pin, session["period"], mean, False)
                if value is not None and (earliest is None or value < earliest[0]):
                    earliest = (value, name, corner)
        if worst is None or earliest is None:
            raise BudgetError(f"{level} {title} ({direction}) has no timed pin in {mode}")
        rows.append({"level": level, "title": title, "direction": direction, "mode": mode,
                     "budget": budget, "classes": classes, "ports": members, "worst": worst,
                     "earliest": earliest, "untimed": len(untimed), "pins": len(found)})
    return rows


def unclassified(sessions):
    """Partition ports that no interface names"""
    named = {(level, direction, port) for level, _, direction, ports, _, _, _ in INTERFACES
             for port in ports}
    left = set()
    for session in sessions.values():
        for pin in session["pins"]:
            key = (pin["level"], pin["direction"], port_of(pin["pin"]))
            if key not in named:
                left.add(f"{pin['level']} {key[2]} ({key[1]})")
    return sorted(left)


def flat_slack(row, flat, instances):
    """Setup at the slow corner and hold at the fast corner of the row's classes"""
    figures = []
    for key in row["classes"]:
        mode = FLAT_MODES.get(key, "func")
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            found = flat[(mode, corner)].get((key, check))
            if found is None:
                raise BudgetError(f"flat timing of {mode} {corner} has no row for {key} {check}")
            if found[0] is None:
                continue
            instance, _, pin = found[3].partition("/")
            figures.append({"slack": found[0], "check": check, "class": key, "start": found[1],
                            "end": found[2], "boundary": found[3],
                            "own": instances.get(instance) == row["level"]
                            and port_of(pin) in row["ports"],
                            "estimate": any(".u_macro/" in name for name in found[1:3])})
    return sorted(figures, key=lambda figure: figure["slack"])


# ==============================================================================
# Table
# ==============================================================================

def flat_text(figures):
    """The row's worst flat slack, or the range it must lie in

    A class's worst path that crosses another row's pins bounds this row's
    slack from below, and one that crosses this row's pins from above.
    """
    if not figures:
        return "none"
    own = [figure for figure in figures if figure["own"]]
    lowest = figures[0]
    if own and own[0] is lowest:
        text = f"{lowest['slack']:+.1f} {lowest['check']}"
    elif own:
        text = f"{lowest['slack']:+.1f} to {own[0]['slack']:+.1f}"
    else:
        text = f">= {lowest['slack']:+.1f}"
    if lowest["estimate"] or (own and own[0]["estimate"]):
        text += " (estimate)"
    return text


def write(path, run, rows, sessions, means, flat_folder):
    session = sessions[("func", "slow")]
    lines = [f"Partition port budgets, run {run}", ""]
    lines += [f"Top database   {session['odb']}"]
    for corner in CORNERS:
        lines += [f"Parasitics     {sessions[('func', corner)]['spef']} ({corner})"]
    lines += [f"Flat timing    {flat_folder}"]
    lines += ["Partition means (clock report, late arrival without derate): " + ", ".join(
        f"{level} {corner} {means[(level, corner)]:.1f} ps"
        for level in ("fht_lane", "fht_stats") for corner in CORNERS)]
    arrivals = {}
    for (mode, corner), data in sorted(sessions.items()):
        if mode != "func":
            continue
        for pin in data["pins"]:
            arrivals[(pin["instance"], corner)] = pin["clock"]
    lines += ["Clock pin arrivals, slow/fast: " + ", ".join(
        f"{instance} {arrivals[(instance, 'slow')]:.1f}/{arrivals[(instance, 'fast')]:.1f} ps"
        for instance in sorted({key[0] for key in arrivals}))]
    for corner in CORNERS:
        pin, arrival = sessions[("func", corner)]["reference"]
        lines += [f"Reference register ({corner}): {pin} at {arrival:.1f} ps"]
    lines += ["Delays in ps from the partition's mean register arrival. Worst is the late "
              "delay at the slow corner, earliest the early delay at either corner.", ""]

    header = ["Partition", "Interface", "Dir", "Mode", "SDC", "Worst slow", "Earliest", "Flat slack",
              "Pins", "Untimed"]
    table = [header]
    for row in rows:
        table.append([row["level"], row["title"], "in" if row["direction"] == "input" else "out",
                      row["mode"], f"{row['budget']:g}", f"{row['worst'][0]:.1f}",
                      f"{row['earliest'][0]:+.1f}", flat_text(row["flat"]), str(row["pins"]),
                      str(row["untimed"])])
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())

    lines += ["", "Worst and earliest pins"]
    for row in rows:
        over = " OVER BUDGET" if row["worst"][0] > row["budget"] else ""
        under = " BELOW 0" if row["earliest"][0] < 0 else ""
        lines.append(f"  {row['level']} {row['title']} ({row['direction']}): worst "
                     f"{row['worst'][0]:.1f} at {row['worst'][1]}{over}; earliest "
                     f"{row['earliest'][0]:+.1f} at {row['earliest'][1]} ({row['earliest'][2]}){under}")

    lines += ["", "Flat timing paths, worst of each class and check (* crosses the row's pins)"]
    for row in rows:
        lines.append(f"  {row['level']} {row['title']} ({row['direction']})")
        if not row["flat"]:
            lines.append("    no flat path")
        for figure in row["flat"]:
            lines.append(f"    {'*' if figure['own'] else ' '} {figure['class']} {figure['check']} "
                         f"{figure['slack']:+.1f} ps, {figure['start']} -> {figure['end']} "
                         f"through {figure['boundary']}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the openroad session tables")
    parser.add_argument("--clock-report", required=True, help="folder of the partitions' clock reports")
    parser.add_argument("--flat", required=True, help="flat timing output folder of the same run")
    parser.add_argument("--run", required=True, help="run name for the table")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        sessions = {(mode, corner): read_session(args.sessions, mode, corner)
                    for mode in MODES for corner in CORNERS}
        databases = {session["odb"] for session in sessions.values()}
        if len(databases) != 1:
            raise BudgetError(f"the sessions read different databases: {', '.join(sorted(databases))}")
        odb = databases.pop()
        check_file(odb, "top database")
        for session in sessions.values():
            check_file(session["spef"], "parasitics")
            if os.path.getmtime(session["spef"]) < os.path.getmtime(odb):
                raise BudgetError(f"{session['spef']} is older than {odb}")

        left = unclassified(sessions)
        if left:
            raise BudgetError(f"partition ports in no interface: {', '.join(left)}")

        means = {(level, corner): read_mean(args.clock_report, level, corner)
                 for level in ("fht_lane", "fht_stats") for corner in CORNERS}
        rows = measure(sessions, means)
        flat = {(mode, corner): read_flat(args.flat, mode, corner, os.path.getmtime(odb))
                for mode in MODES for corner in CORNERS}
        instances = {pin["instance"]: pin["level"] for pin in sessions[("func", "slow")]["pins"]}
        for row in rows:
            row["flat"] = flat_slack(row, flat, instances)
    except BudgetError as error:
        print(f"FAIL  port_budgets: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    write(args.output, args.run, rows, sessions, means, args.flat)
    print(f"port_budgets: {len(rows)} interfaces of run {args.run} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
