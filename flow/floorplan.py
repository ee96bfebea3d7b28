# ==============================================================================
# floorplan.py
# Macro placement and pin order for each level
# ==============================================================================

import argparse
import re
import sys

import odb

PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
PIN_MARGIN = 1.0

# Macro origins sit on the site width in x and on the M4 pitch in y, so that
# the macros' M4 pins line up with the routing tracks.
SITE_WIDTH = 0.054
M4_PITCH = 0.048

# ------------------------------------------------------------------------------
# Lane partition
# ------------------------------------------------------------------------------

LANE_SOUTH_BAND = 14.0
LANE_CHANNEL = 12.0

# Role, master, instance name pattern, orientation.
LANE_MACROS = [
    ("txbank0", "fakeram_256x128", r"u_txbank0\b", "MY"),
    ("txbank1", "fakeram_256x128", r"u_txbank1\b", "R0"),
    ("rxcopy0", "fakeram_256x128", r"u_rxcopy0\b", "MY"),
    ("rxcopy1", "fakeram_256x128", r"u_rxcopy1\b", "R0"),
    ("table", "fakeram_256x64", r"u_table\b", "MY"),
    ("profile", "fakeram7_64x28", r"u_profile\b", "R0"),
]

LANE_CONTROL_PINS = ["tx_tlast", "tx_tvalid", "tx_tready",
                     "rx_tlast", "rx_tvalid", "rx_tuser"]

# North edge groups, west to east.
LANE_NORTH_GROUPS = [
    r"dft_.*",
    r"bist_.*",
    r"cfg_.*|divert_en",
    r"cfgrx_.*",
    r"rsp_.*",
    r"clk|rst_n",
    r"tod_time",
    r"lane_lock|lane_idle",
    r"lat_.*|err_.*",
]

# ------------------------------------------------------------------------------
# Statistics partition
# ------------------------------------------------------------------------------

STATS_CHANNEL = 12.0
STATS_LANES = 4

STATS_MACROS = [
    ("hist", "fakeregfile_128x64", "MY"),
    ("flowcnt", "fakeregfile_64x64", "R0"),
]

# Event fields of one lane and their widths, in pin order.
STATS_EVENT_FIELDS = [("lat_valid", 1), ("lat_bin", 8), ("err_valid", 1), ("err_flow", 6), ("err_count", 16)]


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2)) if match.group(2) else -1)


def base_name(name):
    return bit_key(name)[0]


def mac_pin_order(bterm_names):
    """MAC pins in the byte-interleaved order of the MAC cluster, west to east."""
    order = []
    for byte in range(16):
        order += [f"tx_tdata[{8 * byte + bit}]" for bit in range(8)]
        order.append(f"tx_tkeep[{byte}]")
        order += [f"rx_tdata[{8 * byte + bit}]" for bit in range(8)]
        order.append(f"rx_tkeep[{byte}]")
    order += LANE_CONTROL_PINS
    missing = [name for name in order if name not in bterm_names]
    if missing:
        sys.exit(f"floorplan: MAC pins missing from the netlist: {missing[:8]}")
    return order


class Floorplan:
    def __init__(self, block):
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        core = block.getCoreArea()
        self.die = [v / self.units for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.core = [v / self.units for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
        self.macro_lines = []
        self.pin_lines = []
        self.placed_pins = set()

    # Queries

    def macros_of(self, master_name):
        return sorted((inst for inst in self.block.getInsts()
                       if inst.getMaster().getName() == master_name),
                      key=lambda inst: inst.getName())

    def ports_matching(self, pattern):
        regex = re.compile(rf"^(?:{pattern})$")
        names = [bterm.getName() for bterm in self.block.getBTerms()
                 if regex.match(base_name(bterm.getName())) and bterm.getSigType() not in ("POWER", "GROUND")]
        return sorted(names, key=bit_key)

    def master_size(self, master_name):
        master = self.block.getDb().findMaster(master_name)
        return master.getWidth() / self.units, master.getHeight() / self.units

    def tracks(self, layer_name):
        layer = self.block.getDb().getTech().findLayer(layer_name)
        grid = self.block.findTrackGrid(layer)
        return [x / self.units for x in grid.getGridX()]

    # Writers

    def place_macro(self, inst, x, y, orientation):
        wide, tall = self.master_size(inst.getMaster().getName())
        x = round(x / SITE_WIDTH) * SITE_WIDTH
        y = round(y / M4_PITCH) * M4_PITCH
        x = min(max(x, self.core[0]), self.core[2] - wide)
        y = min(max(y, self.core[1]), self.core[3] - tall)
        self.macro_lines.append(
            f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")

    def place_row(self, names, edge, x_lo, x_hi):
        """Spread pins evenly over [x_lo, x_hi] on distinct tracks of the north or south edge."""
        if not names:
            return
        tracks = [x for x in self.tracks(PIN_LAYER) if x_lo <= x <= x_hi]
        if len(tracks) < len(names):
            sys.exit(f"floorplan: {len(names)} pins do not fit {len(tracks)} tracks on the {edge} edge")
        step = (len(tracks) - 1) / max(len(names) - 1, 1)
        y = self.die[3] if edge == "north" else self.die[1]
        for index, name in enumerate(names):
            x = tracks[round(index * step)] if len(names) > 1 else tracks[len(tracks) // 2]
            self.pin_lines.append(
                f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
                f"-pin_size {{{PIN_WIDTH} {PIN_DEPTH}}} -force_to_die_boundary")
            self.placed_pins.add(name)

    def check_all_pins(self):
        left = [bterm.getName() for bterm in self.block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in self.placed_pins]
        if left:
            sys.exit(f"floorplan: pins with no place: {left[:8]}")

    def write(self, folder):
        with open(f"{folder}/macros.tcl", "w") as out:
            out.write("\n".join(self.macro_lines) + "\n")
        with open(f"{folder}/pins.tcl", "w") as out:
            out.write("\n".join(self.pin_lines) + "\n")


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

def lane(plan):
    x0, y0, x1, y1 = plan.core
    found = {}
    turn = {}
    for role, master, pattern, orientation in LANE_MACROS:
        hits = [inst for inst in plan.macros_of(master) if re.search(pattern, inst.getName())]
        if len(hits) != 1:
            sys.exit(f"floorplan: {role} matches {len(hits)} instances of {master}")
        found[role] = hits[0]
        turn[role] = orientation

    wide, tall = plan.master_size("fakeram_256x128")
    y = plan.die[1] + LANE_SOUTH_BAND

    # Transmit pair west, receive pair east, pins facing across each channel
    plan.place_macro(found["txbank0"], x0, y, turn["txbank0"])
    plan.place_macro(found["txbank1"], x0 + wide + LANE_CHANNEL, y, turn["txbank1"])
    plan.place_macro(found["rxcopy0"], x1 - 2 * wide - LANE_CHANNEL, y, turn["rxcopy0"])
    plan.place_macro(found["rxcopy1"], x1 - wide, y, turn["rxcopy1"])

    # Table at the foot and profile at the head of the centre column
    table_wide, _ = plan.master_size("fakeram_256x64")
    profile_wide, profile_tall = plan.master_size("fakeram7_64x28")
    centre = (x0 + x1) / 2
    plan.place_macro(found["table"], centre - table_wide / 2, y, turn["table"])
    plan.place_macro(found["profile"], centre - profile_wide / 2, y + tall - profile_tall, turn["profile"])

    # MAC pins south, everything else north
    names = {bterm.getName() for bterm in plan.block.getBTerms()}
    plan.place_row(mac_pin_order(names), "south", x0 + PIN_MARGIN, x1 - PIN_MARGIN)
    north = []
    for pattern in LANE_NORTH_GROUPS:
        north += plan.ports_matching(pattern)
    plan.place_row(north, "north", x0 + PIN_MARGIN, x1 - PIN_MARGIN)


# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------

def stats(plan):
    x0, y0, x1, y1 = plan.core
    groups = {}
    turn = {}
    for role, master, orientation in STATS_MACROS:
        hits = plan.macros_of(master)
        if len(hits) != STATS_LANES:
            sys.exit(f"floorplan: {len(hits)} instances of {master}, {STATS_LANES} expected")
        groups[role] = hits
        turn[role] = orientation

    hist_wide, hist_tall = plan.master_size("fakeregfile_128x64")
    count_wide, count_tall = plan.master_size("fakeregfile_64x64")
    pair = hist_wide + STATS_CHANNEL + count_wide
    gap = (x1 - x0 - STATS_LANES * pair) / (STATS_LANES - 1)

    # One facing pair per lane, west to east, hung from the north edge
    spans = []
    for lane_index in range(STATS_LANES):
        left = x0 + lane_index * (pair + gap)
        plan.place_macro(groups["hist"][lane_index], left, y1 - hist_tall, turn["hist"])
        plan.place_macro(groups["flowcnt"][lane_index], left + hist_wide + STATS_CHANNEL, y1 - count_tall, turn["flowcnt"])
        spans.append((left, left + pair))

    # Each lane's event pins under its own pair, control pins in the middle gap
    for lane_index, (left, right) in enumerate(spans):
        names = []
        for field, width in STATS_EVENT_FIELDS:
            names += [f"{field}[{lane_index * width + bit}]" for bit in range(width)]
        plan.place_row(names, "south", left + PIN_MARGIN, right - PIN_MARGIN)
    control = [name for name in plan.ports_matching(r".*") if name not in plan.placed_pins]
    plan.place_row(control, "south", spans[1][1] + PIN_MARGIN, spans[2][0] - PIN_MARGIN)


LEVELS = {"fht_lane": lane, "fht_stats": stats}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    plan = Floorplan(db.getChip().getBlock())
    LEVELS[args.level](plan)
    plan.check_all_pins()
    plan.write(args.out)
    print(f"floorplan: {len(plan.macro_lines)} macros and {len(plan.pin_lines)} pins for {args.level}")


if __name__ == "__main__":
    main()
