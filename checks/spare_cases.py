#!/usr/bin/env python3
# Generate layouts with spare groups, and run the spare check's cases on them

import argparse
import math
import os
import re
import shutil
import sys
import time

import klayout.db as db

# Import the check from beside this file, leaving no byte code in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares

# Two rows of a group, left to right
GROUP_ROWS = (("flop", "tie_0", "nand2_0", "nand2_1", "inv_0"),
              ("tie_1", "tie_2", "nor2_0", "nor2_1", "inv_1", "mux2", "aoi21", "oai21", "buf4"))
GRID_PITCH_UM = 200.0
REACH_UM = 140.0


def read_level(def_file, tech_lef, lefs, level):
    args = argparse.Namespace(def_file=def_file, tech_lef=tech_lef, lef=lefs, level=level)
    return spares.read_inputs(args)


def ungated_flops(design):
    """Flops on an ungated, uninverted clk or pclk, each with its place and nets."""
    flops = []
    for component in design.components.values():
        if component.name.startswith("spare_") or not design.master(component).is_flop():
            continue
        clock = design.trace(component.name, "CLK", through_gates=True)
        if clock.port not in spares.CLOCK_PORTS or clock.gates or clock.inversions % 2:
            continue
        nets = [design.pin_net.get((component.name, pin)) for pin in ("CLK", "RESET_B", "SCE", "SCD")]
        if all(nets):
            flops.append((component, design.centre(component)))
    return flops


def grid_points(level, pitch):
    """Grid points that have a cell within half a pitch and lie clear of every block."""
    design = level.design
    cells = [design.centre(cell) for cell in level.measured_cells()]
    if not cells:
        raise SystemExit("add: no cells to cover")
    blocks = [design.box(c) for c in design.components.values() if design.master(c).is_block()]
    dbu = design.dbu

    def clear(x, y):
        return not any(b[0] <= x * dbu <= b[2] and b[1] <= y * dbu <= b[3] for b in blocks)
    low_x, high_x = min(x for x, _ in cells), max(x for x, _ in cells)
    low_y, high_y = min(y for _, y in cells), max(y for _, y in cells)
    points = []
    y = low_y + pitch / 2
    while y < high_y + pitch / 2:
        x = low_x + pitch / 2
        while x < high_x + pitch / 2:
            near = any(abs(cx - x) <= pitch / 2 and abs(cy - y) <= pitch / 2 for cx, cy in cells)
            if clear(x, y) and near:
                points.append((x, y))
            x += pitch
        y += pitch
    return cells, points


def group_centre(design, placed):
    boxes = [design.box(component) for component in placed]
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / design.dbu,
            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / design.dbu)


def row_near(design, y_um, x_um):
    """The row under a point, with the row above it, as (x0, y, orient, sites, step)."""
    rows = sorted((row for row in design.rows if row[2] <= x_um * design.dbu <= row[2] + row[5] * row[6]),
                  key=lambda row: abs(row[3] - y_um * design.dbu))
    if not rows:
        raise SystemExit(f"add: no row near ({x_um:.1f}, {y_um:.1f}) um")
    first = rows[0]
    above = [row for row in rows if row[3] > first[3] and row[2] <= first[2] + first[5] * first[6]]
    second = min(above, key=lambda row: row[3]) if above else max(
        (row for row in rows if row[3] < first[3]), key=lambda row: row[3])
    return first, second


def place_group(design, text, number, centre, donor):
    """Add one group's components and nets around a centre."""
    names = {role: f"spare_{number}_{role}" for role in spares.GROUP}
    rows = row_near(design, centre[1], centre[0])
    placed = []
    for members, row in zip(GROUP_ROWS, rows):
        _, _, row_x, row_y, orient, sites, step = row
        widths = [round(design.masters[spares.GROUP[role][0]].width * design.dbu) for role in members]
        start = round(centre[0] * design.dbu) - sum(widths) // 2
        start = row_x + max(0, min(sites * step - sum(widths), (start - row_x) // step * step))
        for role, width in zip(members, widths):
            text.add_component(names[role], spares.GROUP[role][0], start, row_y, orient)
            placed.append(spares.Component(names[role], spares.GROUP[role][0], "PLACED", start, row_y, orient))
            start += width

    # Inputs tied low, at most eight a tie
    inputs = [(names[role], pin) for role in spares.GROUP for pin in spares.GROUP[role][1]]
    for index, (instance, pin) in enumerate(inputs):
        tie = spares.TIE_ROLES[index // spares.TIE_FANOUT]
        text.connect(instance, pin, f"spare_{number}_{tie}_low")
    for tie in spares.TIE_ROLES:
        text.connect(names[tie], spares.TIE_PIN, f"spare_{number}_{tie}_low")

    # Flop on the donor's clock, reset and scan enable, in the chain just ahead of the donor
    flop = names["flop"]
    for pin in ("CLK", "RESET_B", "SCE"):
        text.connect(flop, pin, design.pin_net[(donor.name, pin)])
    text.connect(flop, "SCD", design.pin_net[(donor.name, "SCD")])
    text.connect(donor.name, "SCD", f"spare_{number}_scan")
    text.connect(flop, "Q", f"spare_{number}_scan")
    return placed


def place_revisions(design, text, near):
    """Add the eight revision cells in one row near a point, with neither tie loaded."""
    row = row_near(design, near[1], near[0])[0]
    _, _, row_x, row_y, orient, sites, step = row
    width = round(design.masters[spares.REVISION_MASTERS["hi"]].width * design.dbu)
    start = row_x + max(0, min(sites * step - 16 * width, (round(near[0] * design.dbu) - row_x) // step * step))
    placed = []
    for bit in range(spares.REVISION_COUNT):
        for side in ("hi", "lo"):
            name = f"revision_{bit}\\.u_tie_{side}"
            master = spares.REVISION_MASTERS[side]
            text.add_component(name, master, start, row_y, orient)
            placed.append(spares.Component(name, master, "PLACED", start, row_y, orient))
            start += width
    return placed


def add_references(design, gds_in, gds_out, components):
    layout = db.Layout()
    layout.read(gds_in)
    top = layout.cell(design.name)
    if top is None:
        raise SystemExit(f"add: no cell {design.name} in {gds_in}")
    for component in components:
        cell = layout.cell(component.master)
        if cell is None:
            raise SystemExit(f"add: no cell {component.master} in {gds_in}")
        angle, mirror, x, y = spares.reference(design, component, layout.dbu)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(angle, mirror, x, y)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_out, options)


# The groups are not legalized and may overlap other cells, which no item of the check looks at. Each flop takes the
# clock, reset and scan enable nets of the nearest flop on an ungated clock and goes into the chain just ahead of it.
def add(args):
    started = time.time()
    level = read_level(args.def_file, args.tech_lef, args.lef, args.level)
    design = level.design
    if level.spares:
        raise SystemExit(f"add: {args.def_file} already holds spare cells")
    donors = ungated_flops(design)
    if not donors:
        raise SystemExit("add: no flop on an ungated clock to take nets from")
    cells, points = grid_points(level, args.pitch)
    text = spares.DefText(args.def_file)
    added = []
    used = set()

    def place(point):
        free = [(component, centre) for component, centre in donors if component.name not in used]
        if not free:
            raise SystemExit("add: more groups than donor flops")
        donor = min(free, key=lambda item: math.hypot(item[1][0] - point[0], item[1][1] - point[1]))[0]
        used.add(donor.name)
        placed = place_group(design, text, f"{len(used) - 1:03d}", point, donor)
        added.extend(placed)
        return group_centre(design, placed)

    # Groups on the grid, then at the farthest cell until every cell is within reach of a group's centre
    centres = [place(point) for point in points]
    nearest = [min((math.hypot(cx - x, cy - y) for x, y in centres), default=math.inf) for cx, cy in cells]
    while max(nearest) > args.reach:
        index = max(range(len(cells)), key=nearest.__getitem__)
        x, y = place(cells[index])
        nearest = [min(d, math.hypot(cx - x, cy - y)) for d, (cx, cy) in zip(nearest, cells)]
        if nearest[index] > args.reach:
            raise SystemExit(f"add: no group lands within {args.reach:g} um of the cell at {cells[index]}")
    print(f"add: {len(used)} groups, {len(points)} on the grid, for {len(donors)} flops on ungated clocks",
          flush=True)

    # Revision cells beside the pclk flops, or the die's middle
    if args.revision:
        if level.revisions:
            raise SystemExit(f"add: {args.def_file} already holds revision cells")
        bus = [centre for component, centre in donors
               if design.trace(component.name, "CLK", through_gates=True).port == "pclk"]
        points = bus or [centre for _, centre in donors]
        near = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        added += place_revisions(design, text, near)

    text.write(args.out_def)
    add_references(design, args.gds, args.out_gds, added)
    print(f"add: {len(added)} cells added, {args.out_def} and {args.out_gds} written, "
          f"{time.time() - started:.1f} s", flush=True)
    return 0


# Synthetic ECO, a range test of two registers into a group's flop, with METAL bit 0 moved to its tie-high

def registers_near(design, centre, count):
    flops = []
    for component in design.components.values():
        if component.name.startswith("spare_") or not design.master(component).is_flop():
            continue
        if design.pin_net.get((component.name, "Q")) is None:
            continue
        x, y = design.centre(component)
        flops.append((math.hypot(x - centre[0], y - centre[1]), component.name))
    if len(flops) < count:
        raise SystemExit(f"eco: {len(flops)} registers, {count} wanted")
    return [design.components[name] for _, name in sorted(flops)[:count]]


def synthetic_eco(level, def_file, out_def, out_gates, group=None):
    """Rewire a copy of a level's DEF as a small metal-only ECO would, and write its gate list."""
    design = level.design
    complete = sorted(number_ for number_, found in level.groups.items() if found.complete)
    if len(complete) < 3:
        raise SystemExit(f"eco: {len(complete)} complete groups, three wanted")
    number_ = group or complete[0]
    if number_ not in complete:
        raise SystemExit(f"eco: no complete group {number_}")
    members = level.groups[number_].members
    first, second, target, fourth = registers_near(design, level.groups[number_].centre, 4)
    inverter, mux, flop = (members[role].name for role in ("inv_0", "mux2", "flop"))
    bit, sign = design.pin_net[(first.name, "Q")], design.pin_net[(second.name, "Q")]
    inverted, selected = f"eco_{number_}_inverted", f"eco_{number_}_selected"
    scan = design.pin_net[(flop, "Q")]
    rewired = [(inverter, "A", bit), (inverter, "Y", inverted), (mux, "S", sign), (mux, "A0", bit),
               (mux, "A1", inverted), (mux, "X", selected), (flop, "D", selected), (target.name, "D", scan)]
    text = spares.DefText(def_file)

    # METAL bit 0: its loads from the tie-low to the tie-high, and the tie-low's net removed
    low = level.revisions.get("revision_0.u_tie_lo")
    high = level.revisions.get("revision_0.u_tie_hi")
    low_net = design.pin_net.get((low.name, "L_LO")) if low else None
    consumers = [c for c in design.nets.get(low_net, []) if c != (low.name, "L_LO")] if low_net else []
    high_net = None
    if consumers and high:
        high_net = design.pin_net.get((high.name, "L_HI"))
        if high_net is None:
            high_net = "eco_metal_0"
            rewired.append((high.name, "L_HI", high_net))
        rewired += [(instance, pin, high_net) for instance, pin in consumers]
    for instance, pin, net in rewired:
        text.connect(instance, pin, net)
    if consumers and high:
        text.remove_net(low_net)
        rewired.append((low.name, "L_LO", None))
    text.write(out_def)

    # One line a cell, in the order of the rewiring
    cells = {}
    for instance, pin, net in rewired:
        cells.setdefault(instance, []).append(f"{pin}={spares.plain(net) if net else '-'}")
    lines = [f"# Synthetic ECO on group {number_} of {design.name}"]
    lines += [f"{spares.plain(instance)} {design.components[instance].master} {' '.join(pins)}"
              for instance, pins in cells.items()]
    with open(out_gates, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco: group {number_}, {len(cells)} cells and {len(rewired)} pins rewired, {out_def} and {out_gates} "
          f"written", flush=True)
    others = [n for n in complete if n != number_]
    return {"group": number_, "inverter": inverter, "mux": mux, "flop": flop, "target": target.name,
            "other": design.pin_net[(fourth.name, "Q")], "selected": selected, "spare": others[0],
            "neighbour": others[1], "low": low.name if low else None, "metal": high_net}


def eco(args):
    level = read_level(args.def_file, args.tech_lef, args.lef, args.level)
    os.makedirs(os.path.dirname(os.path.abspath(args.out_def)), exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.out_gates)), exist_ok=True)
    synthetic_eco(level, args.def_file, args.out_def, args.out_gates, args.group)
    return 0


# Small top written from scratch

DIE_UM = (600.0, 400.0)
ROW_UM = 3.78
SITE_UM = 0.48
PORTS = (("clk", "INPUT"), ("pclk", "INPUT"), ("rst_n", "INPUT"), ("presetn", "INPUT"), ("scan_en", "INPUT"),
         ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT"))
LOGIC_COLUMNS = 60
LOGIC_ROWS = 40


def small_top(folder):
    """A top of about 2,500 cells with clk, a gated branch of it, pclk, synchronized resets and two chains."""
    dbu = 1000
    components = []
    nets = {}

    def cell(name, master, x_um, y_um):
        row = min(int(round((y_um - ROW_UM) / ROW_UM)), int(DIE_UM[1] / ROW_UM) - 3)
        y = round((row + 1) * ROW_UM * dbu)
        x = round(round(x_um / SITE_UM) * SITE_UM * dbu)
        components.append((name, master, x, y, "N" if row % 2 == 0 else "FS"))

    def join(net, *connections):
        nets.setdefault(net, []).extend(connections)

    # Clock, reset and scan enable roots
    cell("clkbuf_0_clk", "sg13g2_buf_8", 20, 20)
    join("clk", ("PIN", "clk"), ("clkbuf_0_clk", "A"))
    cell("clkbuf_0_pclk", "sg13g2_buf_8", 300, 380)
    join("pclk", ("PIN", "pclk"), ("clkbuf_0_pclk", "A"))
    cell("u_gate", "sg13g2_slgcp_1", 200, 200)
    join("clknet_0_clk", ("clkbuf_0_clk", "X"), ("u_gate", "CLK"))
    join("gated_clk", ("u_gate", "GCLK"))
    join("pclknet_0", ("clkbuf_0_pclk", "X"))
    cell("u_scan_buf", "sg13g2_buf_4", 300, 20)
    join("scan_en", ("PIN", "scan_en"), ("u_scan_buf", "A"))
    join("scan_en_buf", ("u_scan_buf", "X"))
    for domain, port, clock_net, x_um, y_um in (("clk", "rst_n", "clknet_0_clk", 40, 20),
                                                ("pclk", "presetn", "pclknet_0", 320, 370)):
        sync = f"u_sync_{domain}"
        cell(sync, "sg13g2_sdfrbpq_1", x_um, y_um)
        cell(f"{sync}_buf", "sg13g2_buf_4", x_um + 20, y_um)
        cell(f"{sync}_hi", "sg13g2_tiehi", x_um + 30, y_um)
        join(f"{port}", ("PIN", port), (sync, "RESET_B"))
        join(f"{sync}_one", (f"{sync}_hi", "L_HI"), (sync, "D"))
        join(clock_net, (sync, "CLK"))
        join("scan_en_buf", (sync, "SCE"))
        join(f"{sync}_q", (sync, "Q"), (f"{sync}_buf", "A"))
        join(f"reset_{domain}", (f"{sync}_buf", "X"))

    # Flops on a grid: pclk along the north edge, a gated block in the middle, clk elsewhere
    chains = {"clk": ("PIN", "scan_in[0]"), "pclk": ("PIN", "scan_in[1]")}
    count = 0
    for row in range(8):
        for column in range(12):
            x_um, y_um = 25 + column * 47, 20 + row * 48
            name = f"flop_{count}"
            count += 1
            cell(name, "sg13g2_sdfrbpq_1", x_um, y_um)
            if y_um > 340:
                domain, clock_net = "pclk", "pclknet_0"
            elif 150 < x_um < 300 and 150 < y_um < 250:
                domain, clock_net = "clk", "gated_clk"
            else:
                domain, clock_net = "clk", "clknet_0_clk"
            join(clock_net, (name, "CLK"))
            join(f"reset_{domain}", (name, "RESET_B"))
            join("scan_en_buf", (name, "SCE"))
            join(f"scan_{name}", chains[domain], (name, "SCD"))
            chains[domain] = (name, "Q")
    for domain, port in (("clk", "scan_out[0]"), ("pclk", "scan_out[1]")):
        join(f"scan_end_{domain}", chains[domain], ("PIN", port))

    # Logic spread over the die
    for row in range(LOGIC_ROWS):
        for column in range(LOGIC_COLUMNS):
            cell(f"logic_{row}_{column}", "sg13g2_inv_1" if (row + column) % 2 else "sg13g2_nand2_1",
                 12 + column * 9.6, 8 + row * 9.45)

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ics_top ;",
             f"UNITS DISTANCE MICRONS {dbu} ;",
             f"DIEAREA ( 0 0 ) ( {round(DIE_UM[0] * dbu)} {round(DIE_UM[1] * dbu)} ) ;"]
    row_count = int(DIE_UM[1] / ROW_UM) - 2
    sites = int((DIE_UM[0] - 10) / SITE_UM)
    for row in range(row_count):
        lines.append(f"ROW ROW_{row} CoreSite 4800 {round((row + 1) * ROW_UM * dbu)} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {sites} BY 1 STEP {round(SITE_UM * dbu)} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PORTS)} ;")
    for name, direction in PORTS:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        joined = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {net} {joined} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    def_path = os.path.join(folder, "small_top.def")
    with open(def_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # GDS with an empty cell for each master, referenced as the DEF places it
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ics_top")
    masters = sorted({master for _, master, _, _, _ in components}
                     | {spares.GROUP[role][0] for role in spares.GROUP} | set(spares.REVISION_MASTERS.values()))
    for master in masters:
        layout.create_cell(master)
    return def_path, layout, top, components


def write_small_gds(folder, def_path, layout, top, components, tech_lef, lefs):
    design = read_level(def_path, tech_lef, lefs, "ics_top").design
    for name, master, _, _, _ in components:
        angle, mirror, gx, gy = spares.reference(design, design.components[name], layout.dbu)
        top.insert(db.CellInstArray(layout.cell(master).cell_index(), db.Trans(angle, mirror, gx, gy)))
    gds_path = os.path.join(folder, "small_top.gds")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_path, options)
    return gds_path


# Cases: each damages a copy of the generated top one way and names the items that must fail

def find_reference(layout, top, design, name):
    component = design.components[name]
    angle, mirror, x, y = spares.reference(design, component, layout.dbu)
    for instance in top.each_inst():
        transform = instance.trans
        if (layout.cell(instance.cell_index).name == component.master and transform.angle == angle
                and transform.is_mirror() == mirror and transform.disp.x == x and transform.disp.y == y):
            return instance
    raise SystemExit(f"cases: no reference of {name}")


def flop_on(design, net):
    flops = [c.name for c in design.components.values() if c.name.endswith("_flop")
             and design.pin_net.get((c.name, "CLK")) == net]
    return sorted(flops)[0]


def case_gate(text, design):
    text.connect(flop_on(design, "clknet_0_clk"), "CLK", "gated_clk")


def case_reset(text, design):
    text.connect(flop_on(design, "clknet_0_clk"), "RESET_B", "reset_pclk")


def case_tie_load(text, design):
    for pin in ("A0", "A1"):
        text.connect("spare_000_mux2", pin, "spare_000_tie_0_low")


def case_output(text, design):
    text.connect("spare_000_nand2_0", "Y", "spare_000_loaded")
    text.connect("logic_0_0", "A", "spare_000_loaded")


def case_foreign_tie(text, design):
    text.connect("spare_000_inv_0", "A", "spare_001_tie_2_low")


def case_second_load(text, design):
    text.connect("logic_0_1", "A", "spare_000_scan")


def case_enable(text, design):
    text.connect("spare_000_flop", "SCE", "reset_clk")


def case_spread(text, design):
    text.move_component("spare_002_oai21", 100 * design.dbu, 0)


def case_spread_gds(layout, top, design):
    find_reference(layout, top, design, "spare_002_oai21").transform(db.Trans(100000, 0))


def case_hold_buffer(text, design):
    net = text.net_of("spare_000_flop", "Q")
    load = [c for c in text.split(net)[0] if c != ("spare_000_flop", "Q")][0]
    text.disconnect(*load)
    x, y = (int(v) for v in re.search(r"\(\s*(-?\d+)\s+(-?\d+)", text.lines[text.components["spare_000_flop"]]).groups())
    text.add_component("hold_spare_000", "sg13g2_dlygate4sd3_1", x, y + 7560, "N")
    text.connect("hold_spare_000", "A", net)
    text.connect("hold_spare_000", "X", "spare_000_scan_held")
    text.connect(*load, "spare_000_scan_held")


def case_flop_sized(text, design):
    text.set_master("spare_001_flop", "sg13g2_sdfrbpq_2")


def case_flop_sized_gds(layout, top, design):
    reference = find_reference(layout, top, design, "spare_001_flop")
    reference.cell_index = (layout.cell("sg13g2_sdfrbpq_2") or layout.create_cell("sg13g2_sdfrbpq_2")).cell_index()


def case_flop_other(text, design):
    text.set_master("spare_001_flop", "sg13g2_sdfrbp_1")


def case_flop_other_gds(layout, top, design):
    reference = find_reference(layout, top, design, "spare_001_flop")
    reference.cell_index = (layout.cell("sg13g2_sdfrbp_1") or layout.create_cell("sg13g2_sdfrbp_1")).cell_index()


def case_member(text, design):
    text.remove_component("spare_001_mux2")


def case_moved(layout, top, design):
    instance = find_reference(layout, top, design, "spare_003_nand2_0")
    instance.transform(db.Trans(480, 0))


def case_flipped(layout, top, design):
    instance = find_reference(layout, top, design, "spare_003_aoi21")
    box = db.Box(0, 0, 2400, 3780)
    instance.trans = db.Trans(0, not instance.trans.is_mirror(), instance.trans.disp.x,
                              instance.trans.disp.y + (box.height() if not instance.trans.is_mirror() else -box.height()))


def case_extra(layout, top, design):
    top.insert(db.CellInstArray(layout.cell("sg13g2_tielo").cell_index(), db.Trans(1000, 1000)))


def case_revision_gds(layout, top, design):
    find_reference(layout, top, design, "revision_3\\.u_tie_hi").delete()


def case_revision_def(text, design):
    for side in ("hi", "lo"):
        text.remove_component(f"revision_7\\.u_tie_{side}")


def case_revision_both(layout, top, design):
    for side in ("hi", "lo"):
        find_reference(layout, top, design, f"revision_7\\.u_tie_{side}").delete()


DISTANCE, WIRING, CLOCK, COUNT, GDS, REVISION = spares.ITEM_NAMES
CASES = [
    ("as generated", None, None, set()),
    ("flop behind the clock gate", case_gate, None, {CLOCK}),
    ("flop reset from the pclk reset", case_reset, None, {CLOCK}),
    ("tie driving ten pins", case_tie_load, None, {WIRING}),
    ("gate output loaded", case_output, None, {WIRING}),
    ("input on another group's tie", case_foreign_tie, None, {WIRING}),
    ("flop Q with a second load", case_second_load, None, {WIRING}),
    ("flop scan enable from a reset", case_enable, None, {WIRING}),
    ("multiplexer removed from the DEF", case_member, None, {DISTANCE, WIRING, GDS}),
    ("group member 100 um from its group", case_spread, case_spread_gds, {DISTANCE, WIRING}),
    ("flop Q through a hold delay cell", case_hold_buffer, None, set()),
    ("flop sized up by repair", case_flop_sized, case_flop_sized_gds, set()),
    ("flop of another scan cell", case_flop_other, case_flop_other_gds, {DISTANCE, WIRING}),
    ("GDS reference moved one site", None, case_moved, {GDS}),
    ("GDS reference mirrored", None, case_flipped, {GDS}),
    ("extra tie-low in the GDS", None, case_extra, {GDS}),
    ("revision tie missing from the GDS", None, case_revision_gds, {GDS, REVISION}),
    ("revision cell removed from DEF and GDS", case_revision_def, case_revision_both, {REVISION}),
]


# ECO cases: each damages a copy of a synthetic ECO on the generated top, in its DEF, GDS or gate list

def tie_net(design, name, pin):
    return design.pin_net[(name, pin)]


def eco_pin_moved(text, gates, design, names):
    text.connect(names["mux"], "A0", names["other"])


def eco_left_out(text, gates, design, names):
    gates[:] = [line for line in gates if not line.startswith(names["mux"] + " ")]


def eco_unlisted(text, gates, design, names):
    gate = f"spare_{names['spare']}_nand2_0"
    text.connect(gate, "A", names["other"])
    text.connect(gate, "Y", f"{gate}_unlisted")


def eco_moved(text, gates, design, names):
    text.move_component(f"spare_{names['spare']}_oai21", 480, 0)


def eco_moved_gds(layout, top, design, names):
    find_reference(layout, top, design, f"spare_{names['spare']}_oai21").transform(db.Trans(480, 0))


def eco_stranger(text, gates, design, names):
    text.connect("logic_2_0", "A", tie_net(design, f"spare_{names['spare']}_inv_0", "A"))


def eco_other_tie(text, gates, design, names):
    text.connect(f"spare_{names['spare']}_inv_0", "A", tie_net(design, f"spare_{names['neighbour']}_inv_0", "A"))


def eco_flop_clock(text, gates, design, names):
    text.connect(names["flop"], "CLK", "gated_clk")
    gates[:] = [line + " CLK=gated_clk" if line.startswith(names["flop"] + " ") else line for line in gates]


def eco_flop_chain(text, gates, design, names):
    text.connect(names["flop"], "Q", f"{names['flop']}_flag")
    gates[:] = [line + f" Q={names['flop']}_flag" if line.startswith(names["flop"] + " ") else line for line in gates]


def eco_register(text, gates, design, names):
    text.connect(names["target"], "D", names["other"])


def eco_listed_net(text, gates, design, names):
    text.connect("logic_2_1", "A", names["selected"])


def eco_open_pin(text, gates, design, names):
    text.connect(names["low"], "L_LO", names["metal"])


def eco_unparsed(text, gates, design, names):
    gates.append(f"spare_{names['spare']}_nand2_1 sg13g2_nand2_1 A")


PLACEMENT, REFERENCES, UNUSED, USED, LISTED = spares.ECO_ITEM_NAMES
GATE_READERS = {UNUSED, USED, LISTED} | set(spares.ECO_RECORD_NAMES)
ECO_CASES = [
    ("as generated", None, None, set()),
    ("listed pin on another net", eco_pin_moved, None, {USED}),
    ("used multiplexer left out of the gate list", eco_left_out, None, {UNUSED, USED, LISTED}),
    ("unlisted spare put to use", eco_unlisted, None, {UNUSED, USED}),
    ("spare moved one site", eco_moved, eco_moved_gds, {PLACEMENT, REFERENCES}),
    ("spare reference moved in the GDS only", None, eco_moved_gds, {REFERENCES}),
    ("unused spare's tie also drives a logic cell", eco_stranger, None, {UNUSED}),
    ("unused spare on another group's tie", eco_other_tie, None, {UNUSED, USED}),
    ("used flop's clock moved, as listed", eco_flop_clock, None, {USED}),
    ("used flop's Q taken off its chain, as listed", eco_flop_chain, None, {USED}),
    ("listed register's D on another net", eco_register, None, {LISTED}),
    ("listed net with an unlisted load", eco_listed_net, None, {LISTED}),
    ("pin listed open on a driven net", eco_open_pin, None, {USED}),
    ("gate list with an unparsed line", eco_unparsed, None, GATE_READERS),
]


def eco_start(good_def, work):
    """The generated top with a load on each revision tie-low, as the VERSION register gives them."""
    text = spares.DefText(good_def)
    for bit in range(spares.REVISION_COUNT):
        text.connect(f"revision_{bit}\\.u_tie_lo", "L_LO", f"metal_{bit}_low")
        text.connect(f"logic_1_{bit}", "A", f"metal_{bit}_low")
    path = os.path.join(work, "eco_start.def")
    text.write(path)
    return path


def write_group_list(level, path, damaged=False):
    lines = []
    for number_, group in sorted(level.groups.items()):
        flop = group.members["flop"].name
        domain = level.design.trace(flop, "CLK", through_gates=True).port
        lines.append(f"spare_{number_} {group.centre[0]:.1f} {group.centre[1]:.1f} {domain} grid")
    if damaged:
        lines[1] = lines[1].replace(" grid", "")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_eco(start_def, eco_def, gds, gates, groups, tech_lef, lefs, report):
    args = argparse.Namespace(level="ics_top", def_file=eco_def, gds=gds, tech_lef=tech_lef, lef=lefs, report=report,
                              selftest=None, eco_start=start_def, gates=gates, groups=groups)
    return set(spares.run_eco(args))


def eco_cases(results, work, good_def, good_gds, tech_lef, lefs):
    folder = os.path.join(work, "eco")
    os.makedirs(folder)
    start_def = eco_start(good_def, folder)
    start = read_level(start_def, tech_lef, lefs, "ics_top")
    design = start.design
    groups = os.path.join(folder, "groups.txt")
    write_group_list(start, groups)
    eco_def, gates_path = os.path.join(folder, "eco.def"), os.path.join(folder, "gates.txt")
    names = synthetic_eco(start, start_def, eco_def, gates_path)
    with open(gates_path) as handle:
        gate_lines = handle.read().splitlines()

    for index, (name, def_edit, gds_edit, expected) in enumerate(ECO_CASES):
        case_def, case_gds, case_gates = eco_def, good_gds, gates_path
        lines = list(gate_lines)
        if def_edit:
            text = spares.DefText(eco_def)
            def_edit(text, lines, design, names)
            case_def = os.path.join(folder, f"case_{index}.def")
            text.write(case_def)
        if lines != gate_lines:
            case_gates = os.path.join(folder, f"case_{index}.gates.txt")
            with open(case_gates, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        if gds_edit:
            case_layout = db.Layout()
            case_layout.read(good_gds)
            gds_edit(case_layout, case_layout.cell("ics_top"), design, names)
            case_gds = os.path.join(folder, f"case_{index}.gds")
            case_layout.write(case_gds)
        failed = check_eco(start_def, case_def, case_gds, case_gates, groups, tech_lef, lefs,
                           os.path.join(folder, f"case_{index}.rpt"))
        judge(results, f"ECO {name}", failed, expected)

    # Inputs that cannot be read
    missing = os.path.join(folder, "missing.txt")
    judge(results, "ECO without a gate list", check_eco(start_def, eco_def, good_gds, missing, groups, tech_lef, lefs,
                                                        None), GATE_READERS)
    bad_groups = os.path.join(folder, "groups_damaged.txt")
    write_group_list(start, bad_groups, damaged=True)
    judge(results, "ECO with a group list line unparsed",
          check_eco(start_def, eco_def, good_gds, gates_path, bad_groups, tech_lef, lefs, None),
          {spares.ECO_RECORD_NAMES[0]})
    with open(eco_def) as handle:
        text = handle.read()
    cut_def = os.path.join(folder, "cut.def")
    with open(cut_def, "w") as handle:
        handle.write(text[:len(text) // 2])
    judge(results, "ECO DEF cut short", check_eco(start_def, cut_def, good_gds, gates_path, groups, tech_lef, lefs,
                                                  None), set(spares.ECO_ITEM_NAMES) | set(spares.ECO_RECORD_NAMES))

    # The ECO self-test on the synthetic ECO
    selftest = argparse.Namespace(level="ics_top", def_file=eco_def, gds=good_gds, tech_lef=tech_lef, lef=lefs,
                                  report=None, selftest=os.path.join(folder, "selftest"), eco_start=start_def,
                                  gates=gates_path, groups=groups)
    passed = spares.eco_selftest(selftest) == 0
    results.append(passed)
    print(f"case {'PASS' if passed else 'FAIL'} ECO self-test on the synthetic ECO", flush=True)


def check(def_path, gds_path, tech_lef, lefs, report):
    args = argparse.Namespace(level="ics_top", def_file=def_path, gds=gds_path, tech_lef=tech_lef, lef=lefs,
                              report=report, selftest=None)
    return set(spares.run_check(args))


def judge(results, name, failed, expected):
    passed = failed == expected
    results.append(passed)
    wanted = ", ".join(sorted(expected)) or "none"
    got = ", ".join(sorted(failed)) or "none"
    print(f"case {'PASS' if passed else 'FAIL'} {name}: must fail {wanted}; fails {got}", flush=True)


def cases(args):
    started = time.time()
    work = args.work
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    lefs = args.lef

    # The small top, with groups on the usual grid and with far too many
    def_path, layout, top, components = small_top(work)
    gds_path = write_small_gds(work, def_path, layout, top, components, args.tech_lef, lefs)
    print(f"cases: {def_path} and {gds_path} written, {len(components)} cells", flush=True)
    good_def, good_gds = os.path.join(work, "spares.def"), os.path.join(work, "spares.gds")
    add(argparse.Namespace(level="ics_top", def_file=def_path, gds=gds_path, tech_lef=args.tech_lef, lef=lefs,
                           out_def=good_def, out_gds=good_gds, pitch=GRID_PITCH_UM, reach=REACH_UM, revision=True))
    dense_def, dense_gds = os.path.join(work, "dense.def"), os.path.join(work, "dense.gds")
    add(argparse.Namespace(level="ics_top", def_file=def_path, gds=gds_path, tech_lef=args.tech_lef, lef=lefs,
                           out_def=dense_def, out_gds=dense_gds, pitch=100.0, reach=REACH_UM, revision=True))
    design = read_level(good_def, args.tech_lef, lefs, "ics_top").design
    results = []

    # Without spares, and with too many
    failed = check(def_path, gds_path, args.tech_lef, lefs, os.path.join(work, "no_spares.rpt"))
    judge(results, "no spares", failed, set(spares.ITEM_NAMES))
    failed = check(dense_def, dense_gds, args.tech_lef, lefs, os.path.join(work, "dense.rpt"))
    judge(results, "groups at 100 um", failed, {COUNT})

    # One damage a copy
    for index, (name, def_edit, gds_edit, expected) in enumerate(CASES):
        case_def, case_gds = good_def, good_gds
        if def_edit:
            text = spares.DefText(good_def)
            def_edit(text, design)
            case_def = os.path.join(work, f"case_{index}.def")
            text.write(case_def)
        if gds_edit:
            case_layout = db.Layout()
            case_layout.read(good_gds)
            gds_edit(case_layout, case_layout.cell("ics_top"), design)
            case_gds = os.path.join(work, f"case_{index}.gds")
            case_layout.write(case_gds)
        failed = check(case_def, case_gds, args.tech_lef, lefs, os.path.join(work, f"case_{index}.rpt"))
        judge(results, name, failed, expected)

    # Inputs that cannot be read
    with open(good_def) as handle:
        text = handle.read()
    cut_def = os.path.join(work, "cut.def")
    with open(cut_def, "w") as handle:
        handle.write(text[:len(text) // 2])
    judge(results, "DEF cut short", check(cut_def, good_gds, args.tech_lef, lefs, None), set(spares.ITEM_NAMES))
    missing_gds = os.path.join(work, "missing.gds")
    judge(results, "no GDS", check(good_def, missing_gds, args.tech_lef, lefs, None), {GDS, REVISION})

    # The self-test on the generated top
    selftest = argparse.Namespace(level="ics_top", def_file=good_def, gds=good_gds, tech_lef=args.tech_lef,
                                  lef=lefs, report=None, selftest=os.path.join(work, "selftest"))
    passed = spares.selftest(selftest) == 0
    results.append(passed)
    print(f"case {'PASS' if passed else 'FAIL'} self-test on the generated top", flush=True)

    # The ECO form on a synthetic ECO of the generated top
    eco_cases(results, work, good_def, good_gds, args.tech_lef, lefs)

    print(f"cases: {time.time() - started:.1f} s", flush=True)
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Generate layouts with spare groups and run the check's cases.")
    commands = parser.add_subparsers(dest="command", required=True)
    adding = commands.add_parser("add", help="add spare groups to copies of a level's DEF and GDS")
    adding.add_argument("level", choices=("ics_path", "ics_top"))
    adding.add_argument("--def", dest="def_file", required=True)
    adding.add_argument("--gds", required=True)
    adding.add_argument("--tech-lef", required=True)
    adding.add_argument("--lef", action="append", required=True)
    adding.add_argument("--out-def", required=True)
    adding.add_argument("--out-gds", required=True)
    adding.add_argument("--pitch", type=float, default=GRID_PITCH_UM, help="grid pitch in um")
    adding.add_argument("--reach", type=float, default=REACH_UM, help="farthest cell from a group in um")
    adding.add_argument("--revision", action="store_true", help="add the eight revision cells too")
    rewiring = commands.add_parser("eco", help="write a synthetic ECO of a level's DEF, with its gate list")
    rewiring.add_argument("level", choices=("ics_path", "ics_top"))
    rewiring.add_argument("--def", dest="def_file", required=True)
    rewiring.add_argument("--tech-lef", required=True)
    rewiring.add_argument("--lef", action="append", required=True)
    rewiring.add_argument("--out-def", required=True)
    rewiring.add_argument("--out-gates", required=True)
    rewiring.add_argument("--group", help="the group to use, by its three digits; the first complete one if not given")
    running = commands.add_parser("cases", help="run the check's cases on a small generated top")
    running.add_argument("--work", required=True, help="folder for the generated layouts and reports")
    running.add_argument("--tech-lef", required=True)
    running.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    return {"add": add, "eco": eco, "cases": cases}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
