#!/usr/bin/env python3
"""Fit per-layer wire RC for the parasitic estimate to an extracted SPEF."""

import argparse
import os
import re
import sys
import time

ROUTING_LAYER = re.compile(r"^M(\d+)$")
CUT_LAYER = re.compile(r"^V(\d+)$")
LEF_VIA = re.compile(r"^VIA(\d)(\d)")
GENERATED_VIA = re.compile(r"^via(\d+)_(\d+)_")
NET_ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN",
                  "ORIGINAL", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK",
                  "PROPERTY", "SHIELDNET", "VPIN", "SUBNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
MAX_LAYER = 10


class InputError(Exception):
    pass


class Net:
    __slots__ = ("name", "clock", "length", "vias", "via_count", "ground", "coupling", "total", "res", "loads", "driver",
                 "bank_load", "in_spef")

    def __init__(self, name):
        self.name = name
        self.clock = False
        self.length = [0.0] * (MAX_LAYER + 1)
        self.vias = [0.0] * (MAX_LAYER + 1)
        self.via_count = [0] * (MAX_LAYER + 1)
        self.ground = 0.0
        self.coupling = 0.0
        self.total = 0.0
        self.res = 0.0
        self.loads = []
        self.driver = ""
        self.bank_load = False
        self.in_spef = False

    @property
    def wire_length(self):
        return sum(self.length)

    @property
    def wire_cap(self):
        return self.ground + self.coupling


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"fit_layer_rc: error: {message}", file=sys.stderr)
    sys.exit(1)


# Platform RC

def read_platform(path):
    layers = {}
    vias = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                match = ROUTING_LAYER.match(options["-layer"])
                if match:
                    layers[int(match.group(1))] = (float(options.get("-resistance", 0.0)),
                                                   float(options.get("-capacitance", 0.0)))
            elif "-via" in options:
                match = CUT_LAYER.match(options["-via"])
                if match:
                    vias[int(match.group(1))] = float(options["-resistance"])
    if not layers:
        raise InputError(f"{path}: no set_layer_rc -layer lines")
    return layers, vias


# DEF

def via_cut(name, defined):
    if name in defined:
        return defined[name]
    match = LEF_VIA.match(name) or GENERATED_VIA.match(name)
    if match:
        return int(match.group(1)), 1
    return None


def parse_via_definition(text):
    words = text.split()
    name = words[1]
    cut = None
    cuts = 0
    if "LAYERS" in words:
        position = words.index("LAYERS")
        match = CUT_LAYER.match(words[position + 2])
        if match:
            cut = int(match.group(1))
        cuts = 1
        if "ROWCOL" in words:
            position = words.index("ROWCOL")
            cuts = int(words[position + 1]) * int(words[position + 2])
    for position, word in enumerate(words):
        if word == "RECT":
            match = CUT_LAYER.match(words[position + 1])
            if match:
                cut = int(match.group(1))
                cuts += 1
    if cut is None or cuts == 0:
        raise InputError(f"DEF via {name}: no cut layer found")
    return name, (cut, cuts)


def parse_routing(net, words, start, scale, vias, where):
    position = start
    layer = None
    last = None
    count = len(words)
    while position < count:
        word = words[position]
        if word == "NEW" or word in WIRING:
            position += 1
            if position >= count:
                continue
            match = ROUTING_LAYER.match(words[position])
            if not match:
                raise InputError(f"{where}: net {net.name}: layer expected, found {words[position]}")
            layer = int(match.group(1))
            if layer > MAX_LAYER:
                raise InputError(f"{where}: net {net.name}: layer {words[position]} out of range")
            last = None
            position += 1
        elif word == "(":
            closing = words.index(")", position)
            values = words[position + 1:closing]
            if len(values) not in (2, 3) or layer is None or (last is None and "*" in values[:2]):
                raise InputError(f"{where}: net {net.name}: bad point {' '.join(words[position:closing + 1])}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                net.length[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
            position = closing + 1
        elif word == "TAPER":
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word == "RECT":
            position = words.index(")", position) + 1
        elif word == "VIRTUAL":
            closing = words.index(")", position)
            values = words[position + 2:closing]
            if len(values) != 2 or last is None:
                raise InputError(f"{where}: net {net.name}: bad VIRTUAL point")
            last = (last[0] if values[0] == "*" else int(values[0]),
                    last[1] if values[1] == "*" else int(values[1]))
            position = closing + 1
        elif word == "+":
            return position
        elif word == ";":
            return position + 1
        else:
            found = via_cut(word, vias)
            if found is None or last is None:
                raise InputError(f"{where}: net {net.name}: unknown token {word}")
            cut, cuts = found
            net.vias[cut] += 1.0 / cuts
            net.via_count[cut] += 1
            if layer == cut:
                layer = cut + 1
            elif layer == cut + 1:
                layer = cut
            position += 1
    return position


def parse_net(words, scale, vias, where):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{where}: net statement expected, found {' '.join(words[:3])}")
    net = Net(plain(words[1]))
    position = 2
    count = len(words)
    while position < count:
        word = words[position]
        if word == "(":
            position = words.index(")", position) + 1
        elif word == "+":
            keyword = words[position + 1]
            if keyword in WIRING:
                position = parse_routing(net, words, position + 1, scale, vias, where)
            elif keyword == "USE":
                net.clock = words[position + 2] == "CLOCK"
                position += 3
            elif keyword in NET_ATTRIBUTES:
                position += 2
                while position < count and words[position] not in ("+", ";"):
                    position += 1
            else:
                raise InputError(f"{where}: net {net.name}: unparsed attribute + {keyword}")
        elif word == ";":
            position += 1
        else:
            raise InputError(f"{where}: net {net.name}: unparsed token {word}")
    return net


def read_def(path, bank_cell):
    scale = None
    vias = {}
    banks = set()
    nets = {}
    section = None
    statement = []
    statement_line = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    scale = float(words[3])
                elif head in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = head
                    statement = []
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{statement_line}: unterminated statement in {section}")
                section = None
                continue
            if section == "COMPONENTS":
                if head == "-" and len(words) > 2 and words[2] == bank_cell:
                    banks.add(plain(words[1]))
                continue
            if section == "SPECIALNETS":
                continue
            if not statement:
                statement_line = number
            statement.extend(words)
            if words[-1] != ";":
                continue
            where = f"{path}:{statement_line}"
            if section == "VIAS":
                name, definition = parse_via_definition(" ".join(statement))
                vias[name] = definition
            else:
                if scale is None:
                    raise InputError(f"{path}: NETS before UNITS DISTANCE MICRONS")
                net = parse_net(statement, scale, vias, where)
                nets[net.name] = net
            statement = []
    if section is not None:
        raise InputError(f"{path}: section {section} not closed")
    if not nets:
        raise InputError(f"{path}: no NETS")
    return nets, banks


# SPEF

UNIT_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path, nets, banks):
    names = {}
    cap_scale = None
    res_scale = None
    section = "HEADER"
    net = None
    unknown = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            where = f"{path}:{number}"

            if head == "*D_NET":
                if net is not None:
                    raise InputError(f"{where}: *D_NET inside net {net.name}")
                name = plain(names.get(words[1], words[1]))
                net = nets.get(name)
                if net is None:
                    unknown.append(name)
                    net = Net(name)
                net.in_spef = True
                net.total = float(words[2]) * cap_scale
                section = "NET"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise InputError(f"{where}: {head} outside *D_NET")
                section = head
                continue
            if head == "*END":
                net = None
                section = "BODY"
                continue

            if section == "*CONN":
                if head == "*I" and len(words) >= 3:
                    node, pin = words[1].rsplit(":", 1)
                    instance = plain(names.get(node, node))
                    if words[2] == "O":
                        cell = words[words.index("*D") + 1] if "*D" in words else ""
                        net.driver = f"{instance}/{plain(pin)} ({cell})"
                    elif instance in banks:
                        net.bank_load = True
                        net.loads.append(f"{instance}/{plain(pin)}")
                elif head == "*P" and len(words) >= 3:
                    if words[2] == "I":
                        net.driver = plain(names.get(words[1], words[1]))
                else:
                    raise InputError(f"{where}: unparsed line in *CONN: {line.strip()}")
            elif section == "*CAP":
                if len(words) == 3:
                    net.ground += float(words[2]) * cap_scale
                elif len(words) == 4:
                    net.coupling += float(words[3]) * cap_scale
                else:
                    raise InputError(f"{where}: unparsed line in *CAP: {line.strip()}")
            elif section == "*RES":
                if len(words) != 4:
                    raise InputError(f"{where}: unparsed line in *RES: {line.strip()}")
                net.res += float(words[3]) * res_scale
            elif section == "NAME_MAP":
                if head.startswith("*") and len(words) == 2:
                    names[head] = words[1]
                elif head == "*PORTS":
                    section = "PORTS"
                else:
                    raise InputError(f"{where}: unparsed line in *NAME_MAP: {line.strip()}")
            elif section == "HEADER":
                if head == "*C_UNIT":
                    cap_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif head == "*R_UNIT":
                    res_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "NAME_MAP"
                elif head == "*PORTS":
                    section = "PORTS"
            elif section in ("NET", "BODY"):
                raise InputError(f"{where}: unparsed line: {line.strip()}")

    if cap_scale is None or res_scale is None:
        raise InputError(f"{path}: *C_UNIT or *R_UNIT missing")
    if net is not None:
        raise InputError(f"{path}: net {net.name} has no *END")
    if unknown:
        raise InputError(f"{path}: {len(unknown)} SPEF nets not in the DEF, first {unknown[0]}")


# Least squares

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            raise InputError("singular normal equations")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for k in range(column, size + 1):
                rows[row][k] -= factor * rows[column][k]
    result = [0.0] * size
    for row in range(size - 1, -1, -1):
        total = rows[row][size] - sum(rows[row][k] * result[k] for k in range(row + 1, size))
        result[row] = total / rows[row][row]
    return result


def nnls(gram, moment):
    """Lawson-Hanson on the normal equations: min x'Gx/2 - h'x with x >= 0."""
    size = len(moment)
    tolerance = 1e-10 * max(abs(value) for value in moment)
    x = [0.0] * size
    passive = []
    for _ in range(3 * size + 10):
        gradient = [moment[i] - sum(gram[i][k] * x[k] for k in range(size)) for i in range(size)]
        free = [i for i in range(size) if i not in passive and gradient[i] > tolerance]
        if not free:
            break
        passive.append(max(free, key=lambda i: gradient[i]))
        while True:
            sub = solve([[gram[i][k] for k in passive] for i in passive], [moment[i] for i in passive])
            trial = [0.0] * size
            for i, value in zip(passive, sub):
                trial[i] = value
            if all(trial[i] > 0 for i in passive):
                x = trial
                break
            step = min(x[i] / (x[i] - trial[i]) for i in passive if trial[i] <= 0)
            x = [x[i] + step * (trial[i] - x[i]) for i in range(size)]
            passive = [i for i in passive if x[i] > 1e-15]
    return x


def fit(rows, targets, weights):
    size = len(rows[0])
    gram = [[0.0] * size for _ in range(size)]
    moment = [0.0] * size
    for row, target, weight in zip(rows, targets, weights):
        for i in range(size):
            if row[i] == 0.0:
                continue
            value = weight * row[i]
            moment[i] += value * target
            for k in range(size):
                gram[i][k] += value * row[k]
    return nnls(gram, moment)


# Statistics

def quantile(values, fraction):
    if not values:
        return float("nan")
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def estimate(net, layer_cap):
    return sum(layer_cap.get(layer, 0.0) * length for layer, length in enumerate(net.length))


def ratios(nets, layer_cap):
    values = []
    for net in nets:
        predicted = estimate(net, layer_cap)
        if predicted > 0:
            values.append(net.wire_cap / predicted)
    return values


# Report

def main():
    parser = argparse.ArgumentParser(description="Fit set_layer_rc values to an extracted SPEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("spef_file", metavar="SPEF")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "setRC.tcl"))
    parser.add_argument("--output", default="flow/cre_top/layer_rc.tcl")
    parser.add_argument("--bank-cell", default="cre_bank")
    parser.add_argument("--slew-report", help="max_slew.rpt whose worst bank pins are listed")
    parser.add_argument("--worst", type=int, default=20)
    arguments = parser.parse_args()

    started = time.time()
    for path in (arguments.def_file, arguments.spef_file, arguments.platform):
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    try:
        platform_layers, platform_vias = read_platform(arguments.platform)
        nets, banks = read_def(arguments.def_file, arguments.bank_cell)
        read_spef(arguments.spef_file, nets, banks)
    except (InputError, ValueError, IndexError, KeyError) as error:
        fail(str(error))
    read_time = time.time() - started

    # Net sets
    extracted = [net for net in nets.values() if net.in_spef]
    signal = [net for net in extracted if not net.clock and net.wire_length > 0]
    clock = [net for net in extracted if net.clock and net.wire_length > 0]
    unextracted = len(nets) - len(extracted)
    total_mismatch = sum(1 for net in extracted
                         if abs(net.total - net.wire_cap) > 1e-3 + 0.01 * net.total)
    if not signal:
        fail("no routed signal net found in both DEF and SPEF, nothing to fit")
    layers = [layer for layer in range(MAX_LAYER + 1)
              if any(net.length[layer] > 0 for net in signal)]
    cuts = [cut for cut in range(MAX_LAYER + 1) if any(net.vias[cut] > 0 for net in signal)]

    # Capacitance fit
    # Weighting each net by 1/length makes the fitted estimate match the extracted
    # total over the fit set, and keeps the long nets from deciding every layer.
    weights = [1.0 / net.wire_length for net in signal]
    rows = [[net.length[layer] for layer in layers] for net in signal]
    cap = fit(rows, [net.wire_cap for net in signal], weights)

    # Resistance fit, with via resistance held at the platform's and free
    fixed_targets = [net.res - sum(platform_vias.get(cut, 0.0) * net.vias[cut] for cut in cuts)
                     for net in signal]
    res_fixed = fit(rows, fixed_targets, weights)
    rows_vias = [row + [net.vias[cut] for cut in cuts] for row, net in zip(rows, signal)]
    res_free = fit(rows_vias, [net.res for net in signal], weights)

    def res_error(values, with_vias):
        total = 0.0
        for net, weight in zip(signal, weights):
            predicted = sum(values[i] * net.length[layer] for i, layer in enumerate(layers))
            if with_vias:
                predicted += sum(values[len(layers) + i] * net.vias[cut] for i, cut in enumerate(cuts))
            else:
                predicted += sum(platform_vias.get(cut, 0.0) * net.vias[cut] for cut in cuts)
            total += weight * (net.res - predicted) ** 2
        return (total / sum(weights)) ** 0.5

    error_fixed = res_error(res_fixed, False)
    error_free = res_error(res_free, True)
    via_free_values = res_free[len(layers):]
    use_free_vias = error_free < 0.9 * error_fixed and all(value > 0 for value in via_free_values)
    layer_res = res_free[:len(layers)] if use_free_vias else res_fixed
    via_res = {cut: (via_free_values[i] if use_free_vias else platform_vias.get(cut, 0.0))
               for i, cut in enumerate(cuts)}

    for layer, value in zip(layers, cap):
        if value <= 0:
            fail(f"fitted capacitance of M{layer} is {value:.3g} fF/um (not positive)")
    for layer, value in zip(layers, layer_res):
        if value <= 0:
            fail(f"fitted resistance of M{layer} is {value:.3g} kohm/um (not positive)")
    for cut, value in via_res.items():
        if value <= 0:
            fail(f"resistance of via V{cut} is {value:.3g} kohm (not positive)")

    # Tcl
    fitted_cap = dict(zip(layers, cap))
    platform_cap = {layer: values[1] for layer, values in platform_layers.items()}
    output = [f"# Generated by flow/scripts/fit_layer_rc.py from {arguments.def_file} and {arguments.spef_file}",
              f"# {len(signal)} signal nets, platform values from {arguments.platform}",
              "",
              "# The platform's figures stand for every layer, via and wire default not fitted here",
              "source $::env(PLATFORM_DIR)/setRC.tcl",
              ""]
    for layer, resistance in zip(layers, layer_res):
        output.append(f"set_layer_rc -layer M{layer} -resistance {resistance:.5E} "
                      f"-capacitance {fitted_cap[layer]:.5E}")
    output.append("")
    for cut in cuts:
        output.append(f"set_layer_rc -via V{cut} -resistance {via_res[cut]:.3E}")
    directory = os.path.dirname(arguments.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")

    # Fit report
    print(f"nets: {len(nets)} DEF, {len(extracted)} in SPEF, {unextracted} DEF nets without parasitics, "
          f"{len(signal)} signal and {len(clock)} clock nets fitted or reported")
    print(f"D_NET total differs from ground + coupling by over 1% on {total_mismatch} nets")
    print()
    print("layer  nets      um       C platform  C fitted  (fF/um)  R platform  R fitted  (kohm/um)")
    for index, layer in enumerate(layers):
        count = sum(1 for net in signal if net.length[layer] > 0)
        length = sum(net.length[layer] for net in signal)
        platform = platform_layers.get(layer)
        platform_text = (f"{platform[1]:10.4f}", f"{platform[0]:10.4f}") if platform else ("         -",) * 2
        print(f"M{layer:<5} {count:6d} {length:10.0f}   {platform_text[0]}  {cap[index]:8.4f}"
              f"           {platform_text[1]}  {layer_res[index]:8.4f}")
    via_note = "fitted" if use_free_vias else "platform kept"
    print(f"via  count      platform  used ({via_note}; free fit "
          f"{' '.join(f'{value:.4f}' for value in via_free_values)})")
    for cut in cuts:
        count = sum(net.via_count[cut] for net in signal)
        print(f"V{cut:<4} {count:7d}    {platform_vias.get(cut, 0.0):8.4f}  {via_res[cut]:8.4f}")
    print(f"weighted rms of net resistance: {error_fixed * 1e3:.1f} ohm with platform vias, "
          f"{error_free * 1e3:.1f} ohm with fitted vias")
    predicted_total = sum(estimate(net, fitted_cap) for net in signal)
    extracted_total = sum(net.wire_cap for net in signal)
    print(f"signal wire cap: extracted {extracted_total / 1e3:.2f} pF, fitted estimate "
          f"{predicted_total / 1e3:.2f} pF, platform estimate "
          f"{sum(estimate(net, platform_cap) for net in signal) / 1e3:.2f} pF")
    print()

    bank = [net for net in signal if net.bank_load]
    others = [net for net in signal if not net.bank_load]
    classes = [("(a) bank load", bank),
               ("(a) longer than 100 um", [net for net in bank if net.wire_length > 100]),
               ("(b) other > 50 um", [net for net in others if net.wire_length > 50]),
               ("(c) other < 10 um", [net for net in others if net.wire_length < 10]),
               ("all signal", signal),
               ("clock", clock)]
    print("extracted/estimated cap   nets   median p90 platform   median p90 fitted")
    for label, members in classes:
        before = ratios(members, platform_cap)
        after = ratios(members, fitted_cap)
        print(f"{label:22s} {len(members):8d}   {quantile(before, 0.5):6.2f} {quantile(before, 0.9):5.2f}"
              f"            {quantile(after, 0.5):6.2f} {quantile(after, 0.9):5.2f}")
    clock_length = sum(net.wire_length for net in clock)
    if clock_length > 0:
        print(f"clock: {clock_length:.0f} um, {sum(net.wire_cap for net in clock) / clock_length:.4f} fF/um "
              f"extracted on average (set_wire_rc -clock is used for clock nets in the flow)")
    print()

    if bank:
        coupling = sum(net.coupling for net in bank)
        total = sum(net.wire_cap for net in bank)
        length = sum(net.wire_length for net in bank)
        print(f"(a) {len(bank)} nets, {length:.0f} um, {total / length:.3f} fF/um extracted: "
              f"coupling {100 * coupling / total:.0f}%, ground {100 * (total - coupling) / total:.0f}%")
        mix = ", ".join(f"M{layer} {100 * sum(net.length[layer] for net in bank) / length:.1f}%"
                        for layer in layers)
        print(f"(a) layer mix by length: {mix}")

        # Bank loads alone
        bank_cap = fit([[net.length[layer] for layer in layers] for net in bank],
                       [net.wire_cap for net in bank], [1.0 / net.wire_length for net in bank])
        bank_fit = dict(zip(layers, bank_cap))
        long_bank = [net for net in bank if net.wire_length > 100]
        print("(a) fitted alone (fF/um): " + ", ".join(f"M{layer} {value:.3f}" for layer, value in bank_fit.items())
              + f"; (a) > 100 um median {quantile(ratios(long_bank, bank_fit), 0.5):.2f}"
              f" p90 {quantile(ratios(long_bank, bank_fit), 0.9):.2f}")

    # Worst bank pins
    if arguments.slew_report:
        if not os.path.isfile(arguments.slew_report):
            fail(f"{arguments.slew_report}: no such file")
        slews = {}
        with open(arguments.slew_report) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 4 and "/" in words[0]:
                    try:
                        slews[words[0]] = max(slews.get(words[0], 0.0), float(words[2]))
                    except ValueError:
                        continue
        by_pin = {pin: net for net in bank for pin in net.loads}
        worst = sorted((pin for pin in slews if pin in by_pin), key=lambda pin: -slews[pin])[:arguments.worst]
        if not worst:
            fail(f"{arguments.slew_report}: no bank input pin found")
        print()
        print("worst bank input pins  slew ps   um  top layer   C platform fitted extracted (fF)"
              "  R fitted extracted (ohm)")
        sums = [0.0] * 5
        for pin in worst:
            net = by_pin[pin]
            top = max(layer for layer in layers if net.length[layer] > 0)
            share = 100 * net.length[top] / net.wire_length
            resistance = (sum(value * net.length[layer] for layer, value in zip(layers, layer_res))
                          + sum(via_res[cut] * net.vias[cut] for cut in cuts))
            values = (estimate(net, platform_cap), estimate(net, fitted_cap), net.wire_cap,
                      1e3 * resistance, 1e3 * net.res)
            sums = [total + value for total, value in zip(sums, values)]
            print(f"{pin:22s} {1e3 * slews[pin]:7.0f} {net.wire_length:4.0f}  M{top} {share:3.0f}%"
                  f"    {values[0]:6.1f} {values[1]:6.1f}  {values[2]:6.1f}          "
                  f"{values[3]:6.0f} {values[4]:6.0f}")
        means = [total / len(worst) for total in sums]
        print(f"{'mean':22s} {'':7s} {'':4s}  {'':8s}    {means[0]:6.1f} {means[1]:6.1f}  {means[2]:6.1f}"
              f"          {means[3]:6.0f} {means[4]:6.0f}")
        print(f"{len(slews)} pins over the limit, {sum(1 for pin in slews if pin in by_pin)} of them bank inputs")

    print()
    print(f"wrote {arguments.output}, read {read_time:.0f} s, total {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
