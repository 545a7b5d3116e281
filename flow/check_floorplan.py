"""Hold a placed cre_bank or cre_top database and the flow's settings to the
floorplan and scan targets.

Run from the project's root:  openroad -python -exit flow/check_floorplan.py LEVEL ODB
Anything that cannot be read is a failure.
"""

import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
REGFILE = "fakeregfile_128x64"
BANK = "cre_bank"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MAX_CHANNEL_UM = 12.0
SLVT_SHARE = 0.35
SOURCE_PORTS = ("src_valid", "src_data", "src_chunk", "src_last", "src_credit", "src_active")
SOURCE_WIDTH = {"src_data": 64, "src_chunk": 16}


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, name, text):
        print(f"{name:<22} {text}")

    def check(self, name, passed, text):
        self.line(name, ("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


# Settings

def read_settings(level):
    settings = {}
    pattern = re.compile(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    for path in (ROOT / "flow/common.mk", ROOT / f"flow/{level}/config.mk"):
        for text in path.read_text().splitlines():
            match = pattern.match(text)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or not settings[name]:
        raise ValueError(f"setting {name} not found in the flow's configuration")
    return settings[name]


def read_limits(level):
    with open(ROOT / f"signoff/{level}.limits.toml", "rb") as handle:
        return tomllib.load(handle)


# Database helpers

def load(path):
    if not pathlib.Path(path).is_file():
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        raise RuntimeError(f"cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


class Geometry:
    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return (self.um(rect.xMin()), self.um(rect.yMin()), self.um(rect.xMax()), self.um(rect.yMax()))


def overlaps(first, second, margin=0.0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin
            and first[1] < second[3] + margin and second[1] < first[3] + margin)


def layer_index(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise ValueError(f"layer {name} not in the technology")
    return layer.getRoutingLevel()


def pin_box(geometry, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            boxes.append((geometry.box(shape), shape.getTechLayer().getName()))
    if not boxes or any(bpin.getPlacementStatus() in ("NONE", "UNPLACED") for bpin in bterm.getBPins()):
        raise ValueError(f"pin {bterm.getName()} is not placed")
    return boxes[0]


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def logic_cells(block):
    return [inst for inst in standard_cells(block)
            if not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]


def area(geometry, insts):
    return sum(geometry.um(inst.getMaster().getWidth()) * geometry.um(inst.getMaster().getHeight())
               for inst in insts)


def core_area(geometry, block):
    points = [(geometry.um(point.getX()), geometry.um(point.getY()))
              for point in block.getCoreAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    total = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


# Tracing through the netlist

def driver_inputs(net):
    """Data inputs of the cells that drive a net: clock and scan pins left out."""
    inputs = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            for pin in iterm.getInst().getITerms():
                if (pin.isInputSignal() and pin.getSigType() != "CLOCK"
                        and pin.getMTerm().getName() not in ("SE", "SI")):
                    inputs.append(pin)
    return inputs


def feeding_port(iterm, depth=16):
    frontier, seen = [iterm], set()
    for _ in range(depth):
        following = []
        for sink in frontier:
            net = sink.getNet()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            following.extend(driver_inputs(net))
        frontier = following
        if not frontier:
            break
    return ""


def is_buffer(inst):
    return re.match(r"^(BUF|HB\d)", inst.getMaster().getName()) is not None


def scan_sinks(net):
    """Scan inputs, bank scan pins and ports reached from a net through buffers."""
    found, frontier, seen = [], [net], set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst.getName(), inst))
            elif inst.getMaster().getName() == BANK and pin.startswith("scan_in"):
                found.append(("bank", f"{inst.getName()}/{pin}", inst))
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        frontier.append(output.getNet())
    return found


def clock_root(inst, depth=64):
    """Port at the root of a register's clock, through buffers and gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(depth):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ""
        gate = drivers[0].getInst()
        clock_pin = gate.findITerm("CLK") or gate.findITerm("A")
        if clock_pin is None:
            return ""
        net = clock_pin.getNet()
    return ""


def check_scan(report, block, chain_count, chain_clock):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    report.check("scan flops", not plain and bool(flops),
                 f"{len(flops)} scan flops, {len(plain)} plain DFFHQN left")
    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        raise ValueError("scan_en port or net missing")
    enable_nets = {scan_enable.getNet().getName()}
    for net_name in list(enable_nets):
        enable_nets |= {n.getName() for n in buffered_nets(block.findNet(net_name))}
    unconnected = [inst.getName() for inst in flops
                   if inst.findITerm("SE").getNet() is None
                   or inst.findITerm("SE").getNet().getName() not in enable_nets]
    report.check("scan enable", not unconnected,
                 f"{len(flops) - len(unconnected)} of {len(flops)} scan enables on scan_en")

    held = []
    for inst in flops:
        scan_net, own_net = inst.findITerm("SI").getNet(), inst.findITerm("QN").getNet()
        if scan_net is not None and own_net is not None and scan_net.getName() in (
                {own_net.getName()} | {net.getName() for net in buffered_nets(own_net)}):
            held.append(inst)
    if len(held) == len(flops):
        report.line("scan chains", "not stitched yet: every scan input is held on its own flop")
        return
    if held:
        report.check("scan chains", False, f"{len(held)} scan inputs still held on their own flop")

    on_chain = {}
    lengths = []
    for chain in range(chain_count):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            raise ValueError(f"scan_in[{chain}] missing")
        net, length, ended, clocks = port.getNet(), 0, "", set()
        for _ in range(len(flops) + 64):
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                ended = f"fans out to {len(sinks)} scan inputs"
                break
            kind, name, inst = sinks[0]
            if kind == "port":
                ended = name
                break
            if kind == "bank":
                out_pin = name.split("/")[1].replace("scan_in", "scan_out")
                net = inst.findITerm(out_pin).getNet()
                continue
            if name in on_chain:
                ended = f"loops back to {name}"
                break
            on_chain[name] = chain
            clocks.add(clock_root(inst))
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        expected_clock = chain_clock(chain)
        report.check(f"scan chain {chain}", ended == f"scan_out[{chain}]" and clocks <= {expected_clock},
                     f"{length} flops on {','.join(sorted(clocks)) or 'no clock'}, ends at {ended or 'nothing'}")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    report.check("scan coverage", not missing, f"{len(flops) - len(missing)} of {len(flops)} scan flops on a chain")


def buffered_nets(net):
    nets, frontier = [], [net]
    while frontier:
        current = frontier.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
                        frontier.append(output.getNet())
    return nets


# Checks common to both levels

def check_layers(report, block, geometry, limits, settings, supply_pin_layer):
    tech = block.getDataBase().getTech()
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check("routing layer", setting(settings, "MAX_ROUTING_LAYER") == top_layer,
                 f"flow routes up to {settings['MAX_ROUTING_LAYER']}, limit {top_layer}")
    top_level = layer_index(tech, top_layer)
    high_pins = [bterm.getName() for bterm in signal_bterms(block)
                 if layer_index(tech, pin_box(geometry, bterm)[1]) > top_level]
    report.check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")

    supply_level = layer_index(tech, supply_layer)
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        supply_layers.add(shape.getTechLayer().getName())
    highest = max(supply_layers, key=lambda name: layer_index(tech, name), default="none")
    report.check("supply layers", highest == supply_layer,
                 f"grid up to {highest}, limit {supply_layer}")
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {shape.getTechLayer().getName()
                  for bpin in (bterm.getBPins() if bterm else []) for shape in bpin.getBoxes()}
        report.check(f"{name} pins", layers == {supply_pin_layer},
                     f"on {','.join(sorted(layers)) or 'nothing'}, expected {supply_pin_layer}")


def check_slvt(report, block):
    cells = logic_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells)
    report.check("SLVT share", share <= SLVT_SHARE, f"{100 * share:.1f}% of {len(cells)} cells")


def check_keepout(report, geometry, block, macros, halo_x, halo_y, name):
    boxes = [geometry.box(inst.getBBox()) for inst in macros]
    inside = 0
    for inst in standard_cells(block):
        if not inst.isPlaced():
            continue
        box = geometry.box(inst.getBBox())
        for macro in boxes:
            grown = (macro[0] - halo_x + 1e-3, macro[1] - halo_y + 1e-3,
                     macro[2] + halo_x - 1e-3, macro[3] + halo_y - 1e-3)
            if overlaps(box, grown):
                inside += 1
                break
    report.check(name, inside == 0, f"{inside} cells inside the {halo_x:g} um keep-out of the {len(boxes)} macros")


def check_macros(report, block, geometry):
    die = geometry.box(block.getDieArea())
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    outside, off_grid, loose, overlapping = [], [], [], []
    boxes = []
    for inst in macros:
        box = geometry.box(inst.getBBox())
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            outside.append(inst.getName())
        x, y = inst.getLocation()
        if grid > 0 and (x % grid or y % grid):
            off_grid.append(inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(inst.getName())
        for other, other_box in boxes:
            if overlaps(box, other_box):
                overlapping.append(f"{other}/{inst.getName()}")
        boxes.append((inst.getName(), box))
    report.check("macros legal", bool(macros) and not (outside or off_grid or loose or overlapping),
                 f"{len(macros)} macros; outside the die {outside}, off the grid {off_grid}, "
                 f"not fixed {loose}, overlapping {overlapping}")


def check_supplies(report, block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply pins", not unconnected,
                 f"{len(unconnected)} supply pins without a supply net of their kind"
                 + (f" (first: {', '.join(unconnected[:3])})" if unconnected else ""))


# cre_bank

def source_of_pin(name):
    match = re.match(r"^wr_(en|addr|data)\[(\d+)\]$", name)
    if not match:
        return None
    width = {"en": 1, "addr": 7, "data": 64}[match.group(1)]
    return int(match.group(2)) // width


def check_bank(report, block, geometry, settings, limits, synth_block):
    die = geometry.box(block.getDieArea())
    core = geometry.box(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width / height - 1.5) < 0.03,
                 f"{width:.3f} x {height:.3f} um, aspect {width / height:.3f} (3:2 landscape)")

    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == REGFILE]
    target = float(setting(settings, "CORE_UTILIZATION")) / 100
    synth_geometry = Geometry(synth_block)
    synthesized = area(synth_geometry, synth_block.getInsts())
    start = synthesized / core_area(geometry, block)
    report.check("utilization", abs(start - target) < 0.01,
                 f"{100 * start:.1f}% from the synthesized {synthesized:.0f} um2, target {100 * target:g}%")
    placed = (area(geometry, standard_cells(block)) + area(geometry, macros)) / core_area(geometry, block)
    report.line("placed utilization", f"{100 * placed:.1f}% with scan, taps and repair")

    # Register files
    by_source = {}
    for inst in macros:
        port = feeding_port(inst.findITerm("wdata_in[0]"))
        match = re.match(r"^wr_data\[(\d+)\]$", port)
        if not match:
            raise ValueError(f"{inst.getName()} is not fed from wr_data (found '{port}')")
        by_source[int(match.group(1)) // 64] = inst
    report.check("register files", sorted(by_source) == list(range(8)),
                 f"{len(macros)} macros for sources {sorted(by_source)}")

    groups = {}
    for bterm in signal_bterms(block):
        box, _ = pin_box(geometry, bterm)
        source = source_of_pin(bterm.getName())
        groups.setdefault("middle" if source is None else source, []).append((box[0] + box[2]) / 2)
    spans = {key: (min(xs), max(xs)) for key, xs in groups.items()}

    bottom = min(geometry.box(inst.getBBox())[1] for inst in macros)
    wrong_orient, off_edge, not_under = [], [], []
    for source, inst in sorted(by_source.items()):
        box = geometry.box(inst.getBBox())
        if inst.getOrient() != ("MY" if source % 2 == 0 else "R0"):
            wrong_orient.append(f"{source}:{inst.getOrient()}")
        if box[1] - core[1] > 0.27 or abs(box[1] - bottom) > 0.01:
            off_edge.append(str(source))
        low, high = spans[source]
        if box[2] < low or box[0] > high:
            not_under.append(str(source))
    report.check("macro orientation", not wrong_orient,
                 "even sources MY, odd R0" + (f"; wrong: {', '.join(wrong_orient)}" if wrong_orient else ""))
    report.check("macro row", not off_edge,
                 "all on the south edge" + (f"; off: {', '.join(off_edge)}" if off_edge else ""))
    report.check("macros under pins", not not_under,
                 "each under its source's pins" + (f"; not: {', '.join(not_under)}" if not_under else ""))
    order = sorted(by_source, key=lambda source: geometry.box(by_source[source].getBBox())[0])
    report.check("macro order", order == list(range(8)), f"west to east {order}")
    channels = []
    for pair in range(4):
        even = geometry.box(by_source[2 * pair].getBBox())
        odd = geometry.box(by_source[2 * pair + 1].getBBox())
        channels.append(odd[0] - even[2])
    report.check("macro channels", min(channels) > 0,
                 "pin channels " + ", ".join(f"{value:.2f}" for value in channels) + " um")
    check_keepout(report, geometry, block, macros, float(setting(settings, "MACRO_ROWS_HALO_X")),
                  float(setting(settings, "MACRO_ROWS_HALO_Y")), "macro keep-out")

    # Pins
    off_north = [bterm.getName() for bterm in signal_bterms(block)
                 if abs(pin_box(geometry, bterm)[0][3] - die[3]) > 1e-3]
    report.check("pin side", not off_north,
                 f"{len(signal_bterms(block)) - len(off_north)} of {len(signal_bterms(block))} signal pins on the north edge")
    sequence = [0, 1, 2, 3, "middle", 4, 5, 6, 7]
    in_order = all(spans[sequence[index]][1] < spans[sequence[index + 1]][0] for index in range(len(sequence) - 1))
    report.check("pin order", in_order, "sources 0 to 3, control and result, sources 4 to 7, west to east")

    check_layers(report, block, geometry, limits, settings, "M6")
    check_slvt(report, block)
    check_scan(report, block, 4, lambda chain: "clk")


# cre_top

def top_source(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match or match.group(1) not in SOURCE_PORTS:
        return None
    return int(match.group(2)) // SOURCE_WIDTH.get(match.group(1), 1)


def check_top(report, block, geometry, settings, limits):
    die = geometry.box(block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width / height - 4 / 3) < 0.01,
                 f"{width:.3f} x {height:.3f} um bounding box, aspect {width / height:.3f} (4:3)")
    points = {(geometry.um(p.getX()), geometry.um(p.getY())) for p in block.getDieAreaPolygon().getPoints()}
    notch_x = max(x for x, y in points if y == die[3])
    notch_y = max(y for x, y in points if x == die[2])
    if len(points) != 6 or notch_x >= die[2] or notch_y >= die[3]:
        raise ValueError(f"die outline is not an L with its notch at the north-east: {sorted(points)}")
    notch = (notch_x, notch_y, die[2], die[3])
    report.check("notch", abs((die[2] - notch_x) / width - 0.40) < 0.005 and abs((die[3] - notch_y) / height - 0.45) < 0.005,
                 f"x from {notch_x:.3f}, y from {notch_y:.3f} um ({100 * (die[2] - notch_x) / width:.1f}% x {100 * (die[3] - notch_y) / height:.1f}%)")

    # Notch empty on every layer
    tech = block.getDataBase().getTech()
    routing = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if all(abs(a - b) < 1e-3 for a, b in zip(geometry.box(obstruction.getBBox()), notch))}
    report.check("notch obstructions", routing <= covered,
                 f"{len(routing & covered)} of {len(routing)} routing layers blocked")
    blocked = any(all(abs(a - b) < 1e-3 for a, b in zip(geometry.box(blockage.getBBox()), notch))
                  for blockage in block.getBlockages())
    report.check("notch blockage", blocked, "placement blockage over the notch")
    cells_in = [inst.getName() for inst in block.getInsts()
                if inst.isPlaced() and overlaps(geometry.box(inst.getBBox()), notch)]
    shapes_in = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(geometry.box(shape), notch):
                    shapes_in += 1
    pins_in = [bterm.getName() for bterm in block.getBTerms() if bterm.getBPins()
               and overlaps(pin_box(geometry, bterm)[0], notch, -1e-3)]
    report.check("notch empty", not cells_in and not shapes_in and not pins_in,
                 f"{len(cells_in)} cells, {shapes_in} supply shapes, {len(pins_in)} pins inside")

    # Bank rows
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == BANK:
            match = re.match(r"^u_bank(\d)$", inst.getName())
            if not match:
                raise ValueError(f"unexpected bank instance {inst.getName()}")
            banks[int(match.group(1))] = inst
    if sorted(banks) != list(range(8)):
        raise ValueError(f"expected u_bank0 to u_bank7, found {sorted(banks)}")
    boxes = {index: geometry.box(inst.getBBox()) for index, inst in banks.items()}
    rows = {"A": ([0, 1, 2], "R0"), "B": ([3, 4, 5], "MX"), "C": ([6, 7], "MX")}
    for row, (members, orient) in rows.items():
        level = {round(boxes[index][1], 3) for index in members}
        west_to_east = all(boxes[members[i]][2] <= boxes[members[i + 1]][0] for i in range(len(members) - 1))
        orients = {banks[index].getOrient() for index in members}
        report.check(f"row {row}", len(level) == 1 and west_to_east and orients == {orient},
                     f"u_bank{members[0]} to u_bank{members[-1]} west to east, {','.join(sorted(orients))} (expected {orient})")
        gaps = [boxes[members[i + 1]][0] - boxes[members[i]][2] for i in range(len(members) - 1)]
        report.check(f"row {row} channels", max(gaps) <= MAX_CHANNEL_UM,
                     ", ".join(f"{gap:.3f}" for gap in gaps) + f" um (at most {MAX_CHANNEL_UM:g})")
    report.check("row order", boxes[0][3] <= boxes[3][1] and boxes[3][3] <= boxes[6][1] and boxes[3][3] <= notch_y,
                 "A on the south edge, band, B below the notch, C above B")
    report.check("rows B to C", boxes[6][1] - boxes[3][3] <= MAX_CHANNEL_UM,
                 f"channel {boxes[6][1] - boxes[3][3]:.3f} um (at most {MAX_CHANNEL_UM:g})")
    band = (boxes[3][1] - boxes[0][3])
    report.line("crossbar band", f"{band:.3f} um high (y {boxes[0][3]:.3f} to {boxes[3][1]:.3f}), between rows A and B")
    report.check("row C clear", max(boxes[6][2], boxes[7][2]) <= notch_x,
                 f"row C ends at x {max(boxes[6][2], boxes[7][2]):.3f}, notch at {notch_x:.3f}")
    halo = float(setting(settings, "MACRO_ROWS_HALO_X"))
    check_keepout(report, geometry, block, list(banks.values()), halo, halo, "bank keep-out")

    # Pins by edge
    wrong = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        box, _ = pin_box(geometry, bterm)
        source = top_source(name)
        if source is not None and source < 4:
            good = abs(box[0] - die[0]) < 1e-3 and boxes[0][3] <= box[1] and box[3] <= boxes[3][1]
        elif source is not None:
            good = abs(box[1] - die[1]) < 1e-3
        elif name.startswith("egr_"):
            good = abs(box[2] - die[2]) < 1e-3 and box[3] <= notch_y
        else:
            good = abs(box[3] - notch_y) < 1e-3 and box[0] >= notch_x
        if not good:
            wrong.append(name)
    report.check("pin sides", not wrong,
                 "sources 0-3 west at the band, 4-7 south, egress east, APB, clocks and test on the notch"
                 + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))

    check_layers(report, block, geometry, limits, settings, "M9")
    check_slvt(report, block)
    check_scan(report, block, 9, lambda chain: "pclk" if chain == 8 else "clk")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in (BANK, "cre_top"):
        sys.exit("usage: openroad -python -exit flow/check_floorplan.py cre_bank|cre_top DATABASE")
    level, path = sys.argv[1], pathlib.Path(sys.argv[2])
    report = Report()
    try:
        settings = read_settings(level)
        limits = read_limits(level)
        block = load(path)
        geometry = Geometry(block)
        print(f"{level}: {path}")
        if level == BANK:
            check_bank(report, block, geometry, settings, limits, load(path.parent / "1_synth.odb"))
        else:
            check_top(report, block, geometry, settings, limits)
        check_macros(report, block, geometry)
        check_supplies(report, block)
    except Exception as error:
        print(f"FAIL  cannot check {path}: {type(error).__name__}: {error}")
        sys.exit(2)
    if report.failures:
        print(f"FAIL  {report.failures} floorplan or scan checks failed")
        sys.exit(1)
    print("PASS  floorplan and scan")


if __name__ == "__main__":
    main()
