#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice against its floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import utilization  # noqa: E402

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d+$")
FILLERS = re.compile(r"^sg13g2_(fill|decap)_\d+$")

# Bus ports of the south edge, their feedthrough partner beside them on the
# south edge and the far end of that feedthrough on the north edge.
PIN_GROUPS = [
    (["core_rst_n", "ring_rst_n", "scan_en", "test_mode"], "ft_ctl_in", "ft_ctl_out"),
    (["smp_valid", "smp_data"], "ft_smp_in", "ft_smp_out"),
    (["eq_valid", "eq_data"], "ft_eq_out", "ft_eq_in"),
    (["dec_valid", "dec_hold", "dec_data"], "ft_dec_in", "ft_dec_out"),
    (["ring_in_valid", "ring_in_data"], "ft_ring_up_in", "ft_ring_up_out"),
    (["ring_out_valid", "ring_out_data"], "ft_ring_dn_out", "ft_ring_dn_in"),
    (["scan_in"], "ft_scan_up_in", "ft_scan_up_out"),
    (["scan_out"], "ft_scan_dn_out", "ft_scan_dn_in"),
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(path, values=None):
    """Variables of a make include and the files that it includes, later
    settings over earlier ones, with $(NAME) references resolved."""
    text = open(path).read().replace("\\\n", " ")
    values = {} if values is None else values
    folder = os.path.dirname(os.path.abspath(path))
    for line in text.splitlines():
        included = re.match(r"^\s*include\s+\$\(PROJECT_ROOT\)/flow/eq_slice/(\S+)\s*$", line)
        if included:
            read_config(os.path.join(folder, included.group(1)), values)
            continue
        if re.match(r"^\s*-?include\b", line):
            raise SystemExit(f"{path}: cannot follow '{line.strip()}'")
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    for name, value in values.items():
        values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|REGIONS|GROUPS|BLOCKAGES|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return sections


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = def_sections(text)

    components = {}
    for statement in sections.get("COMPONENTS", []):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in sections.get("PINS", []):
        name = statement.split()[1].replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[name] = {
            "layers": layers,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    regions = {}
    for statement in sections.get("REGIONS", []):
        name = statement.split()[1]
        box = [float(v) / units for v in re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
        regions[name] = box

    groups = {}
    for statement in sections.get("GROUPS", []):
        words = statement.split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = [w.replace("\\", "") for w in words[2:words.index("+")]] if "+" in words else words[2:]
        groups[words[1]] = (region.group(1) if region else None, members)

    blockages = []
    for statement in sections.get("BLOCKAGES", []):
        if statement.startswith("- PLACEMENT"):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            blockages.append([float(v) / units for v in box.groups()])

    return die, components, pins, regions, groups, blockages


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def port_bits(pins, ports):
    """Bits of the named ports, most significant first."""
    bits = []
    for port in ports:
        if port in pins:
            bits.append(port)
            continue
        indexed = []
        for name in pins:
            match = re.match(re.escape(port) + r"\[(\d+)\]$", name)
            if match:
                indexed.append((int(match.group(1)), name))
        bits += [name for _, name in sorted(indexed, reverse=True)]
    return bits


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed slice against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, for the starting utilization")
    parser.add_argument("--synth-report", required=True, help="synthesis log with the cell table")
    args = parser.parse_args()

    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    die, components, pins, regions, groups, blockages = read_def(args.def_file)
    failures = []
    figures = []

    target = float(config["TARGET_UTILIZATION"])
    tolerance = float(config["UTILIZATION_TOLERANCE"])
    ceiling_channel = float(config["DENSITY_CEILING_CHANNEL"])
    ceiling_open = float(config["DENSITY_CEILING_OPEN"])
    halo = float(config["MACRO_HALO"])
    try:
        _, rows, _ = utilization.read_def(args.def_file)
        core = list(utilization.row_box(rows, utilization.read_lef(args.lef)))
    except (utilization.CheckError, OSError) as error:
        failures.append(f"the core cannot be read from the rows: {error}")
        report(failures, figures)
    sram_cell = config["SRAM_CELL"]
    orientation = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}[config["SRAM_ORIENTATION"]]

    def box_of(name):
        part = components[name]
        width, height = sizes[part["master"]]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [part["x"], part["y"], part["x"] + width, part["y"] + height]

    for name, part in components.items():
        if part["master"] not in sizes:
            failures.append(f"no LEF size for {part['master']} of {name}")
        elif part["status"] == "UNPLACED":
            failures.append(f"{name} is not placed")
    if failures:
        report(failures, figures)

    # Macros: column, orientation, halo and channel
    macros = sorted((n for n, p in components.items() if p["master"] == sram_cell), key=lambda n: -components[n]["y"])
    cells = [n for n, p in components.items() if p["master"] != sram_cell and not FILLERS.match(p["master"])]
    if len(macros) != 4:
        failures.append(f"{len(macros)} instances of {sram_cell}, not 4")
    for name in macros:
        part = components[name]
        box = box_of(name)
        if part["orient"] != orientation:
            failures.append(f"{name} is placed {part['orient']}, not {orientation} ({config['SRAM_ORIENTATION']})")
        if part["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"{name} is not fixed")
        if abs(box[0] - core[0]) > 0.01:
            failures.append(f"{name} is not at the core's west edge ({box[0]:.2f} against {core[0]:.2f})")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append(f"{name} lies outside the core")
        for other in macros:
            if other != name and overlap(grow(box, halo), box_of(other)) > 0:
                failures.append(f"the halo of {name} overlaps {other}")
        intruders = [c for c in cells if overlap(grow(box, halo - 0.01), box_of(c)) > 0]
        if intruders:
            failures.append(f"{len(intruders)} cells inside the halo of {name}, such as {intruders[0]}")

        # The channel runs from under this halo down to the next halo or the core edge.
        below = [box_of(m)[3] + halo for m in macros if box_of(m)[3] <= box[1]]
        depth = box[1] - halo - max(below + [core[1]])
        figures.append((f"channel under {name} um", f"{depth:.1f}"))
        if depth < float(config["SRAM_CHANNEL"]) - 1e-6:
            failures.append(f"the channel under {name} is {depth:.1f} um deep, less than {config['SRAM_CHANNEL']} um")

        region = regions.get(f"channel_{name}")
        if region is None:
            failures.append(f"no channel region under {name}")
            continue
        if region[3] > box[1] - halo + 1e-6 or region[3] < box[1] - halo - 4.0 or region[1] < box[1] - halo - depth - 1e-6:
            failures.append(f"the region of {name} does not lie at the top of its channel")
        if region[0] > box[0] + 1e-6 or region[2] < box[2] - 1e-6:
            failures.append(f"the region of {name} is narrower than the SRAM")

    # Channel membership
    for group, (region, members) in groups.items():
        box = regions.get(region)
        if box is None:
            failures.append(f"group {group} has no region")
            continue
        outside = [m for m in members if overlap(box_of(m), box) < 0.999 * area(box_of(m))]
        if outside:
            failures.append(f"{len(outside)} cells of {group} lie outside its region, such as {outside[0]}")
        if not members:
            failures.append(f"group {group} is empty")

    # Starting utilization, measured as the sign-off's own check measures it
    start = argparse.Namespace(top=config["DESIGN_NAME"], report=args.synth_report, floorplan=args.floorplan,
                               lef=args.lef, halo=[f"{sram_cell}={halo}"], strip_below=None)
    try:
        measured = utilization.measure(start)
    except (utilization.CheckError, OSError) as error:
        failures.append(f"starting utilization cannot be measured: {error}")
        measured = None
    if measured:
        figures.append(("starting utilization %", f"{measured['utilization']:.1f}"))
        failures += measured["problems"]
        if abs(measured["utilization"] - target) > tolerance:
            failures.append(f"starting utilization {measured['utilization']:.1f}% is more than "
                            f"{tolerance:g} point from the target {target:g}%")

    # Placed density by region, against the ceilings of a routed run of this
    # outline. The channel floors under placement blockages are left to wires.
    core_area = area(core)
    blocked = sum(overlap(grow(box_of(m), halo), core) for m in macros)
    kept_out = sum(area(box) for box in blockages)
    cell_area = sum(area(box_of(c)) for c in cells)
    figures.append(("cells", f"{len(cells)}"))
    figures.append(("cell area um2", f"{cell_area:.0f}"))
    figures.append(("macros and halos um2", f"{blocked:.0f}"))
    figures.append(("placement blockages um2", f"{kept_out:.0f}"))
    figures.append(("placed density of the free core %", f"{100.0 * cell_area / (core_area - blocked - kept_out):.1f}"))

    def cells_in(box):
        return sum(overlap(box_of(c), box) for c in cells)

    for name, box in sorted(regions.items()):
        local = 100.0 * cells_in(box) / area(box)
        figures.append((f"{name} %", f"{local:.1f}"))
        if local > ceiling_channel:
            failures.append(f"region {name} is {local:.1f}% full, over its ceiling of {ceiling_channel:g}%")
    open_area = core_area - blocked - kept_out - sum(area(box) for box in regions.values())
    open_cells = cell_area - sum(cells_in(box) for box in list(regions.values()) + blockages)
    local = 100.0 * open_cells / open_area
    figures.append(("open area %", f"{local:.1f}"))
    if local > ceiling_open:
        failures.append(f"the area outside the channels is {local:.1f}% full, over its ceiling of {ceiling_open:g}%")

    # Pins: buses south at the inner end, feedthroughs straight above
    pitch = float(config["PIN_PITCH"])
    column_east = max((box_of(m)[2] for m in macros), default=core[0])
    south = {n for n, p in pins.items() if p["use"] == "SIGNAL" and p["y"] is not None and abs(p["y"] - die[1]) < 2.0}
    north = {n for n, p in pins.items() if p["use"] == "SIGNAL" and p["y"] is not None and abs(p["y"] - die[3]) < 2.0}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if not set(pin["layers"]) <= set(SIGNAL_LAYERS):
            failures.append(f"pin {name} is on {pin['layers']}, outside Metal1 to Metal5")
        if name in south and pin["x"] < column_east:
            failures.append(f"pin {name} is on the south edge west of the inner end")

    for name in ("core_clk", "ring_clk"):
        if name not in south:
            failures.append(f"{name} is not on the south edge")
    if "core_clk" in south and any(pins[n]["x"] > pins["core_clk"]["x"] for n in south | north):
        failures.append("core_clk is not the pin nearest the south-east corner")

    for bus_ports, south_port, north_port in PIN_GROUPS:
        bus = port_bits(pins, bus_ports)
        partners = port_bits(pins, [south_port])
        far_ends = port_bits(pins, [north_port])
        if not bus or len(bus) != len(partners) or len(bus) != len(far_ends):
            failures.append(f"ports {bus_ports} do not pair with {south_port} and {north_port}")
            continue
        for bit, partner, far_end in zip(bus, partners, far_ends):
            if bit not in south:
                failures.append(f"bus pin {bit} is not on the south edge")
            if partner not in south:
                failures.append(f"feedthrough pin {partner} is not on the south edge")
            elif bit in south and abs(pins[partner]["x"] - pins[bit]["x"]) > 2 * pitch + 0.01:
                failures.append(f"feedthrough pin {partner} is not beside {bit}")
            if far_end not in north:
                failures.append(f"feedthrough pin {far_end} is not on the north edge")
            elif bit in south and abs(pins[far_end]["x"] - pins[bit]["x"]) > 0.01:
                failures.append(f"feedthrough pin {far_end} is not straight above {bit}")

    # Supply pins and routing layers
    for net in ("VDD", "VSS"):
        if net not in pins or "TopMetal1" not in pins[net]["layers"]:
            failures.append(f"supply {net} has no pin on TopMetal1")
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER"):
        if config.get(variable) not in SIGNAL_LAYERS:
            failures.append(f"{variable} is {config.get(variable)}, outside Metal1 to Metal5")
    if config.get("MAX_ROUTING_LAYER") != "Metal5":
        failures.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not Metal5")

    # Scan flip-flops
    scan = sum(1 for p in components.values() if SCAN_FLOPS.match(p["master"]))
    plain = [n for n, p in components.items() if PLAIN_FLOPS.match(p["master"])]
    figures.append(("scan flip-flops", f"{scan}"))
    if plain:
        failures.append(f"{len(plain)} flip-flops have no scan input, such as {plain[0]}")
    if scan == 0:
        failures.append("no scan flip-flop in the layout")

    report(failures, figures)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def report(failures, figures):
    for name, value in figures:
        print(f"  {name:<45} {value:>10}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS floorplan and scan targets")
    sys.exit(0)


if __name__ == "__main__":
    main()
