#!/usr/bin/env python3
# ==============================================================================
# boundary_table.py
# View-based against flat slack at partition edges
# ==============================================================================

import argparse
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Interface classes as scripts/flat_timing.tcl names them, with the mode
# that exercises each and the partition pins of the class.
CLASSES = [
    ("mac_in", "MAC receive and tx_tready", "func",
     {"fht_lane": ["rx_tdata", "rx_tkeep", "rx_tlast", "rx_tvalid", "rx_tuser", "tx_tready"]}),
    ("mac_out", "MAC transmit", "func",
     {"fht_lane": ["tx_tdata", "tx_tkeep", "tx_tlast", "tx_tvalid"]}),
    ("time_of_day", "Time of day", "func",
     {"fht_lane": ["tod_time"]}),
    ("lane_to_band", "Lane to band", "func",
     {"fht_lane": ["lane_idle", "cfgrx_data", "cfgrx_keep", "cfgrx_last", "cfgrx_user",
                   "cfgrx_valid", "rsp_req", "rsp_index", "rsp_done", "lat_valid", "lat_bin",
                   "err_valid", "err_flow", "err_count"]}),
    ("band_to_lane", "Band to lane", "func",
     {"fht_lane": ["divert_en", "lane_lock", "rsp_pending", "rsp_beats", "rsp_data",
                   "rsp_keep", "rsp_last"]}),
    ("stats_events", "Statistics events", "func",
     {"fht_stats": ["lat_valid", "lat_bin", "err_valid", "err_flow", "err_count"]}),
    ("configuration", "Configuration", "func",
     {"fht_lane": ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_status",
                   "cfg_rdata"],
      "fht_stats": ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_status",
                    "cfg_rdata", "lanes_idle", "stats_sweeping"]}),
    ("bist", "BIST bus and collar select", "mbist",
     {level: ["bist_sel", "bist_ce", "bist_we", "bist_bg", "bist_cmp", "bist_clr", "bist_addr",
              "bist_fail"] for level in ("fht_lane", "fht_stats")}),
    ("reset", "Reset", "func",
     {level: ["rst_n"] for level in ("fht_lane", "fht_stats")}),
    ("scan_enable", "Scan enable", "shift",
     {level: ["dft_scan_en"] for level in ("fht_lane", "fht_stats")}),
    ("scan_chain", "Scan chain and test mode", "shift",
     {level: ["dft_scan_in", "dft_scan_out", "dft_test_mode"] for level in ("fht_lane", "fht_stats")}),
]

CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = (("setup", "max"), ("hold", "min"))
LIMIT_PS = 5.0

# default_max_transition of the ASAP7 standard-cell libraries
TRANSITION_LIMIT_PS = 320.0
INSTANCES = {"u_lane0": "fht_lane", "u_lane1": "fht_lane", "u_lane2": "fht_lane",
             "u_lane3": "fht_lane", "u_stats": "fht_stats"}

REFERENCE = re.compile(r"^\S+\s+\S+\s+port reference\s+(\S+) at (-?[\d.]+) to (-?[\d.]+) ps")


class TableError(Exception):
    pass


# ==============================================================================
# Sign-off timing table
# ==============================================================================

def partition_pin(name):
    """Level and port of an instance pin of a partition, or None"""
    instance, _, pin = name.partition("/")
    if instance not in INSTANCES or not pin or "/" in pin:
        return None
    return INSTANCES[instance], re.sub(r"\[\d+\]$", "", pin)


def class_of(name):
    found = partition_pin(name)
    if found is None:
        return None
    level, port = found
    for key, _, _, members in CLASSES:
        if port in members.get(level, []):
            return key
    return None


def read_signoff(path):
    """Worst slack per class and check, the port reference and the view pins with arcs"""
    if not os.path.isfile(path):
        raise TableError(f"sign-off timing table {path} does not exist")
    worst = {}
    endpoints = {}
    reference = None
    arcs = set()
    slack_lines = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) >= 4:
                reference = (fields[2], float(fields[3]) * 1000.0)
            if fields[0] == "cell_arc" and fields[1] in INSTANCES.values() and len(fields) >= 5:
                arcs.add((fields[1], re.sub(r"\[\d+\]$", "", fields[4])))
            if fields[0] != "slack":
                continue
            # Output ports carry their own check names.
            checks = {"setup": "setup", "hold": "hold", "output setup": "setup", "output hold": "hold"}
            if len(fields) != 7 or fields[2] not in checks:
                raise TableError(f"{path}: unread slack line '{line.strip()}'")
            slack_lines += 1
            check = checks[fields[2]]
            slack = float(fields[4]) * 1000.0
            endpoint, startpoint = fields[5], fields[6]
            endpoints[(check, endpoint)] = (slack, startpoint)
            key = class_of(endpoint) or class_of(startpoint)
            if key is None:
                continue
            pin = endpoint if class_of(endpoint) else startpoint
            if (key, check) not in worst or slack < worst[(key, check)][0]:
                worst[(key, check)] = (slack, startpoint, endpoint, pin)
    if slack_lines == 0:
        raise TableError(f"{path}: no slack lines")
    if not arcs:
        raise TableError(f"{path}: no arcs of the partition views")
    return worst, reference, arcs, endpoints


# ==============================================================================
# Flat timing results
# ==============================================================================

def read_flat(folder, mode, corner):
    path = os.path.join(folder, f"{mode}-{corner}.boundary.tsv")
    if not os.path.isfile(path):
        raise TableError(f"flat timing table {path} does not exist")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["mode", "corner", "class", "check", "slack_ps"] or len(header) != 10:
            raise TableError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                raise TableError(f"{path}: unread line '{line.strip()}'")
            slack = None if fields[4] == "none" else float(fields[4])
            slew = None if fields[9] == "-" else float(fields[9])
            rows[(fields[2], fields[3])] = (slack, fields[5], fields[6], fields[7], fields[8], slew)
    summary = os.path.join(folder, f"{mode}-{corner}.txt")
    reference = None
    if not os.path.isfile(summary):
        raise TableError(f"flat timing summary {summary} does not exist")
    with open(summary) as handle:
        for line in handle:
            match = REFERENCE.match(line)
            if match:
                reference = (match.group(1), (float(match.group(2)) + float(match.group(3))) / 2)
    return rows, reference


# ==============================================================================
# Causes
# ==============================================================================

def is_port(name):
    return name not in ("-", "") and "/" not in name


def cause(key, check, view, flat, view_reference, flat_reference, arcs, endpoints):
    """Why a view-based and a flat figure differ, or None where no known cause applies"""
    if view is None and (flat is None or flat[0] is None):
        return "not timed at either level"
    if flat is None or flat[0] is None:
        return "no flat path through these pins"
    _, start, end, boundary, crossing, slew = flat
    if crossing == "-":
        return None
    entering = crossing.split("/")[0] in INSTANCES
    transition = f"{slew:.0f} ps transition at {crossing}" if slew is not None else ""
    found = partition_pin(boundary)
    if found is not None and found not in arcs:
        return (f"no arc on {found[1]} in the view, whose partition SDC holds or cuts it; "
                f"{transition}")
    if view is None:
        return "no view-based endpoint on these pins"

    reasons = []
    other = endpoints.get((check, end))
    if not entering and other is not None and class_of(other[1]) != key:
        reasons.append(f"the sign-off keeps a worse path at {end} ({other[0]:+.1f} ps from "
                       f"{other[1]}), so the view figure is from {view[3]}")
    elif found is not None and view[3] != boundary:
        reasons.append(f"worst paths cross at {view[3]} (view) and {boundary} (flat)")
    if (is_port(start) or is_port(end)) and view_reference and flat_reference:
        offset = flat_reference[1] - view_reference[1]
        if abs(offset) > 1.0:
            reasons.append(f"port budgets count from {flat_reference[1]:.1f} ps in flat and "
                           f"{view_reference[1]:.1f} ps in the sign-off ({offset:+.1f} ps)")
    if entering:
        reasons.append(f"scalar margin in the view at an ideal transition and without derate, "
                       f"{transition}")
    elif check == "hold":
        reasons.append("the view's output arc is the late path, scaled by 0.95")
    else:
        reasons.append("the view's output arc is the late path without derate, scaled by 1.05")
    return "; ".join(reasons)


# ==============================================================================
# Table
# ==============================================================================

def figure(value):
    return "--" if value is None else f"{value:+.1f}"


def build(signoff, flat, label):
    rows = []
    unexplained = []
    transitions = {}
    for key, title, mode, _ in CLASSES:
        for corner, kit in CORNERS:
            view_rows, view_reference, arcs, endpoints = read_signoff(
                os.path.join(signoff, "cheviot_fht", "timing", mode, kit, "sta.tsv"))
            flat_rows, flat_reference = read_flat(flat, mode, corner)
            cells = []
            reasons = []
            for check, _ in CHECKS:
                view = view_rows.get((key, check))
                found = flat_rows.get((key, check))
                if found is None:
                    raise TableError(f"flat timing of {mode} {corner} has no row for {key} {check}")
                view_slack = None if view is None else view[0]
                flat_slack = found[0]
                if found[5] is not None and found[5] > TRANSITION_LIMIT_PS:
                    transitions[(found[3], kit)] = (found[4], found[5])
                difference = None
                if view_slack is not None and flat_slack is not None:
                    difference = flat_slack - view_slack
                cells += [figure(view_slack), figure(flat_slack), figure(difference)]
                if difference is None or abs(difference) > LIMIT_PS:
                    reason = cause(key, check, view, found, view_reference, flat_reference, arcs,
                                   endpoints)
                    if reason is None:
                        unexplained.append(f"{key} {mode} {corner} {check}")
                        reason = "not explained"
                    reasons.append(f"{check}: {reason}")
            rows.append([title, mode, kit] + cells + [". ".join(reasons) or "--"])
    return rows, unexplained, transitions


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, width=78) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def write(path, rows, transitions, label):
    title = f"Boundary timing, views against flat ({label})"
    lines = [".. " + "=" * 76, ".. boundary_timing.rst",
             ".. View-based against flat slack at partition edges", ".. " + "=" * 76, ""]
    lines += [f".. Written by scripts/boundary_table.py from the top's sign-off timing tables and",
              f".. the flat timing results of run {label}. Do not edit.", ""]
    lines += heading(title, "=")

    lines += heading("1. Comparison", "-")
    lines += paragraph(
        "The top's sign-off times each partition through its Liberty view, and flat timing "
        "(``scripts/flat_timing.sh``) times the same netlists with every level's extracted "
        f"parasitics. Both sets of figures are taken on the databases of run {label}. For each "
        "interface class the "
        "view-based figure is the worst endpoint slack that the sign-off's timing table lists "
        "on a partition pin of the class, and the flat figure is the worst path through those "
        "pins. Lane to band holds the lanes' outputs to the band registers, and statistics "
        "events the band registers' outputs to the statistics partition. The mode is the one "
        f"in which the class carries traffic. A difference over {LIMIT_PS:.0f} ps carries its "
        "cause. Slacks are in ps, and the difference is flat minus view.")
    lines += paragraph(f"The following table gives both figures of run {label} for every class "
                       "and corner.")
    lines += list_table(["Class", "Mode", "Corner", "Setup view", "Setup flat", "Setup diff",
                         "Hold view", "Hold flat", "Hold diff", "Cause"],
                        rows, [14, 6, 5, 7, 7, 7, 7, 7, 7, 33])

    lines += heading("2. Causes", "-")
    lines += paragraph(
        "The views are written by OpenSTA's ``write_timing_model``. It keeps one "
        "clock-to-output table per output, taken from the partition's late path without "
        "derate, and one scalar setup and hold margin per input, taken with the partition's "
        "driving cell ignored (an ideal transition at the pin) and without derate. At the top "
        "the 5% cell derate scales the output arcs but not the input margins. The early path "
        "of a partition is shorter than its late path even before derate, because the "
        "libraries give each pin a capacitance range. Flat timing derates every stage, takes "
        "the early path for hold, and drives the first cell inside the partition with the "
        "transition that the top's net delivers, which no scalar margin can follow.")
    lines += paragraph(
        "The port budgets count from the register nearest the mean clock arrival at the top's "
        "own registers, in the top's sign-off and in flat timing alike. Flat timing takes that "
        "register from a session of its own on the top's netlist with the partition views, "
        "since the mean over every register of the flat netlist lies later.")

    section = 3
    if transitions:
        lines += heading(f"{section}. Transitions at partition pins", "-")
        lines += paragraph(
            "The worst paths above enter a partition with a transition over the libraries' "
            f"{TRANSITION_LIMIT_PS:.0f} ps limit at the pins in the following table. A view's "
            "input pin carries no transition limit, so the top's sign-off does not check "
            "these nets.")
        lines += list_table(["Partition pin", "Corner", "First cell pin", "Transition (ps)"],
                            [[boundary, kit, crossing, f"{slew:.0f}"]
                             for (boundary, kit), (crossing, slew) in sorted(transitions.items())],
                            [30, 8, 40, 12])
        section += 1

    lines += heading(f"{section}. Not covered", "-")
    lines += paragraph(
        "The sign-off's timing table holds the worst path of each endpoint only, so a class "
        "whose pins lie behind an endpoint with a worse path of another class shows a "
        "view-based figure from another pin of the class, or none. The views are written from "
        "the partitions' func SDC and serve every mode of the top, so the top's mbist and "
        "shift timing see the partitions at their functional case values. Paths into or out "
        "of the SRAM macros rest on their typical-only models, so their slacks are estimates.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder holding cheviot_fht/")
    parser.add_argument("--flat", required=True, help="flat timing output folder")
    parser.add_argument("--label", required=True, help="run name for the title")
    parser.add_argument("--output", default=os.path.join(ROOT, "runs", "boundary_timing.rst"))
    args = parser.parse_args()

    try:
        rows, unexplained, transitions = build(args.signoff, args.flat, args.label)
    except TableError as error:
        print(f"FAIL  boundary_table: {error}")
        return 1
    write(args.output, rows, transitions, args.label)
    if unexplained:
        print(f"FAIL  boundary_table: no known cause for {', '.join(unexplained)}")
        return 1
    print(f"PASS  boundary_table: {len(rows)} rows written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
