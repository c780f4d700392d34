#!/usr/bin/env python3
"""Pin order of a level's LEF abstract, edge by edge, held to the order in the integration notes."""
import argparse
import re
import sys
from pathlib import Path


def rtl_parameters(path=Path(__file__).resolve().parent.parent / "rtl" / "fmb_params.vh"):
    values = {}
    for name, expression in re.findall(r"localparam\s+integer\s+(\w+)\s*=\s*([^;]+);", path.read_text()):
        values[name] = eval(expression, {}, dict(values))
    for name in ("EXP_PES", "TILE_CHAINS", "SCAN_CHAINS"):
        if name not in values:
            sys.exit(f"{path} has no {name}")
    return values


PARAMETERS = rtl_parameters()
EXP_PES = PARAMETERS["EXP_PES"]
SCAN_CHAINS = PARAMETERS["SCAN_CHAINS"]
TILE_CHAINS = PARAMETERS["TILE_CHAINS"]
SOUTH_PITCH_UM = 0.384


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Top, south edge from the west: bytes 0 to 7, the handshakes, bytes 8 to 15
def top_south():
    order = []
    for byte in range(16):
        if byte == 8:
            order += ["act_valid", "act_ready", "wgt_valid", "wgt_ready", "out_valid", "out_ready"]
        for stream in ("act", "wgt", "out"):
            order += [f"{stream}_data[{bit}]" for bit in range(8 * byte, 8 * byte + 8)]
    return order


# Top, west edge from the south, None for a free slot
def top_west():
    return (["stat_busy", "stat_error"] + bus("scan_out", SCAN_CHAINS)
            + [None, "clk", None, "rst_n", "scan_en"] + bus("scan_in", SCAN_CHAINS))


# Tile, pin edge from the south, in the groups of the tile's floorplan
def tile_west():
    return (bus("rd_data", 32) + bus("rd_sel", 5)
            + ["dr_valid", "dr_start", "dr_first"] + bus("dr_act_max", 8) + bus("dr_shift", 6)
            + bus("dr_mult", 16) + bus("dr_weight", 64)
            + ["clk", "rst_n", "scan_en"] + bus("scan_in", TILE_CHAINS) + bus("scan_out", TILE_CHAINS)
            + ["ex_valid", "ex_first", "ex_last"] + bus("ex_act", 8) + bus("ex_weight", 8 * EXP_PES))


# Edges, layers and supplies
LEVELS = {
    "fmb_top": {"edges": {"south": ("M5", top_south(), SOUTH_PITCH_UM), "west": ("M4", top_west(), None)},
                "supply": "M9"},
    "fmb_tile": {"edges": {"west": ("M4", tile_west(), None)}, "supply": "M6"},
}


def read_lef(path):
    """Macro name, size and pins {name: (use, [(layer, x1, y1, x2, y2)])} of a one-macro LEF."""
    if not Path(path).is_file():
        sys.exit(f"pin_order: no file {path}")
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"pin_order: {path} holds no macro")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"pin_order: {path}: {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "SHAPE", "PORT", "END", "CLASS"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
                shapes.append((layer, *map(float, words[1:5])))
            else:
                sys.exit(f"pin_order: {path}: pin {pin}: cannot read '{line.strip()}'")
        if not use or not shapes:
            sys.exit(f"pin_order: {path}: pin {pin} has no USE or no shape")
        pins[pin] = (use.group(1), shapes)
    if not pins:
        sys.exit(f"pin_order: {path}: {name} has no pins")
    return name, float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    for edge, touches in (("west", x1 <= 0.0), ("east", x2 >= width), ("south", y1 <= 0.0), ("north", y2 >= height)):
        if touches:
            return edge
    return "inside"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def bit_of(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


# Runs of one bus with rising bits on consecutive slots, for the tables
def runs(placed):
    grouped = []
    for slot, pin, position in placed:
        base, bit = bit_of(pin)
        if grouped:
            last = grouped[-1]
            last_base, last_bit = bit_of(last[-1][1])
            if bit is not None and base == last_base and last_bit is not None and bit == last_bit + 1 \
                    and slot == last[-1][0] + 1:
                last.append((slot, pin, position))
                continue
        grouped.append([(slot, pin, position)])
    rows = []
    for run in grouped:
        (first_slot, first_pin, first_at), (last_slot, last_pin, last_at) = run[0], run[-1]
        slots = f"{first_slot}" if len(run) == 1 else f"{first_slot} to {last_slot}"
        pins = first_pin if len(run) == 1 else f"{first_pin} to {last_pin}"
        at = f"{first_at:.3f}" if len(run) == 1 else f"{first_at:.3f} to {last_at:.3f}"
        rows.append((slots, pins, at))
    return rows


def check_edge(edge, layer, expected, pitch, pins, width, height):
    """Pins of one edge in order, with their slots, and the differences from the expected order."""
    axis = 1 if edge in ("south", "north") else 2
    found = []
    problems = []
    for pin, (use, shapes) in pins.items():
        if use != "SIGNAL" or edge_of(shapes[0], width, height) != edge:
            continue
        _, x1, y1, x2, y2 = shapes[0]
        found.append(((x1 + x2) / 2 if axis == 1 else (y1 + y2) / 2, pin))
        if any(shape[0] != layer for shape in shapes):
            problems.append(f"{pin} is on {sorted({shape[0] for shape in shapes})}, not {layer}")
    found.sort()
    if len(found) < 2:
        return [], [f"{edge} edge holds {len(found)} pins"]

    # Slots on the edge's own pitch, the smallest step between pins, so that a free slot shows
    step = pitch or min(b[0] - a[0] for a, b in zip(found, found[1:]))
    slots = [round((position - found[0][0]) / step) for position, _ in found]
    if pitch and any(abs(position - found[0][0] - slot * step) > 0.001 for (position, _), slot in zip(found, slots)):
        problems.append(f"{edge} pins are not on a {pitch} um pitch")
    if pitch:
        length = width if axis == 1 else height
        centre = (found[0][0] + found[-1][0]) / 2
        if abs(centre - length / 2) > pitch:
            problems.append(f"{edge} pins are centred at {centre:.3f} um, not {length / 2:.3f} um")

    # A pitch or a free slot makes the slots part of the order, else the pins are counted in turn
    if not (pitch or None in expected):
        slots = list(range(len(found)))
    placed = [(slot, pin, position) for slot, (position, pin) in zip(slots, found)]
    if pitch or None in expected:
        placed_slots = {pin: slot for slot, pin, _ in placed}
        for slot, pin in enumerate(expected):
            if pin and placed_slots.get(pin, slot) != slot:
                problems.append(f"{pin} is in slot {placed_slots[pin]} of the {edge} edge, not {slot}")
                break
    order = [pin for _, pin, _ in placed]
    wanted = [pin for pin in expected if pin]
    if order != wanted:
        index = next((i for i, (a, b) in enumerate(zip(order, wanted)) if a != b), min(len(order), len(wanted)))
        problems.append(f"{edge} order differs at position {index}: "
                        f"{order[index] if index < len(order) else 'nothing'} where "
                        f"{wanted[index] if index < len(wanted) else 'nothing'} belongs")
    return placed, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the level's LEF abstract, e.g. build/top/views/fmb_top.lef")
    args = parser.parse_args()

    name, width, height, pins = read_lef(args.lef)
    if name not in LEVELS:
        sys.exit(f"pin_order: no pin order is known for {name}")
    level = LEVELS[name]
    problems = []
    print(f"{name}, {width} x {height} um, from {args.lef}\n")

    # Edges
    edged = set()
    for edge, (layer, expected, pitch) in level["edges"].items():
        placed, edge_problems = check_edge(edge, layer, expected, pitch, pins, width, height)
        problems += edge_problems
        edged |= {pin for _, pin, _ in placed}
        axis = "x" if edge in ("south", "north") else "y"
        direction = "west to east" if axis == "x" else "south to north"
        rows = runs(placed)
        if None in expected:
            taken = {slot for slot, _, _ in placed}
            rows += [(str(slot), "free", "") for slot in range(len(expected)) if expected[slot] is None
                     and slot not in taken]
            rows.sort(key=lambda row: int(row[0].split()[0]))
        print(f"{name} {edge} edge, {layer}, {direction}\n")
        print(table(("Slots", "Pins", f"{axis} (um)"), rows))
        print()

    # Every signal pin on a listed edge
    stray = sorted(pin for pin, (use, _) in pins.items() if use == "SIGNAL" and pin not in edged)
    if stray:
        problems.append(f"{len(stray)} signal pins off the listed edges: {stray[:5]}")

    # Supplies, each strap by its longest shape
    rows = []
    for pin, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        if layers != [level["supply"]]:
            problems.append(f"{pin} is on {layers}, not {level['supply']}")
        straps = set()
        for _, x1, y1, x2, y2 in shapes:
            vertical = y2 - y1 > x2 - x1
            if max(x2 - x1, y2 - y1) > 0.5 * min(width, height):
                straps.add((round((x1 + x2) / 2 if vertical else (y1 + y2) / 2, 3),
                            round(min(x2 - x1, y2 - y1), 3), "x" if vertical else "y"))
        widths = "/".join(f"{size:g}" for size in sorted({strap[1] for strap in straps}))
        axes = "/".join(sorted({strap[2] for strap in straps}))
        centres = ", ".join(f"{strap[0]:g}" for strap in sorted(straps))
        rows.append((pin, ",".join(layers), len(straps), widths, f"{axes} = {centres}"))
    if [row[0] for row in rows] != ["VDD", "VSS"]:
        problems.append(f"supply pins are {[row[0] for row in rows]}, not VDD and VSS")
    print(f"{name} supply pins\n")
    print(table(("Net", "Layer", "Straps", "Width (um)", "Centres (um)"), rows))
    print()

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"pin order FAIL: {name}, {len(problems)} of its pins or edges out of order")
        return 1
    print(f"pin order PASS: {name}, {len(edged)} signal pins in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
