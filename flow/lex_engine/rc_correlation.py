#!/usr/bin/env python3
"""Compare the global-route estimates of rc_correlation.tcl with the extraction."""

import os
import re
import statistics
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Bounds on the project's estimate against the extraction. The setup and
# slew bounds are the worst errors that the repair margins at global route
# must cover (record of run 10).
LONG_NET_UM = 20.0
LONG_NET_CAP_PCT = 5.0
TOTAL_CAP_PCT = 3.0
SETUP_OPTIMISM_PS = 30.0
SLEW_SHORTFALL_PCT = 35.0
SLEW_LIMIT_PS = 320.0


def fail(message):
    sys.exit(f"rc_correlation: {message}")


# SPEF: wire capacitance (fF) and resistance (ohm) of every net
def read_spef(path):
    if not path.is_file():
        fail(f"no SPEF {path}")
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"KOHM": 1000.0, "OHM": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1].isdigit():
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key.replace("\\", ""))
                nets[net] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line {line.strip()}")
                nets[net][1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        fail(f"{path}: no *C_UNIT, no *R_UNIT or no net")
    return nets


# DEF: routed length by layer (um) and via count of every net
def read_def(path):
    if not path.is_file():
        fail(f"no DEF {path}")
    nets = {}
    dbu = None
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as def_file:
        statement = []
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    net = text.split()[1].replace("\\", "")
                    lengths = dict.fromkeys(LAYERS, 0.0)
                    vias = 0
                    for piece in re.split(r"\+ ROUTED\s|\sNEW\s", text)[1:]:
                        piece = piece.split("+")[0]
                        tokens = piece.split()
                        layer = tokens[0]
                        coords = point.findall(piece)
                        if "RECT" in tokens:
                            continue
                        x, y = None, None
                        for px, py in coords:
                            nx = x if px == "*" else float(px)
                            ny = y if py == "*" else float(py)
                            if x is not None and layer in lengths:
                                lengths[layer] += (abs(nx - x) + abs(ny - y)) / dbu
                            x, y = nx, ny
                        after = piece[piece.rfind(")") + 1:].split()
                        if after and not after[0].startswith(("(", "RECT", "MASK")):
                            vias += 1
                    nets[net] = (lengths, vias)
    if dbu is None or not nets:
        fail(f"{path}: no units or no routed net")
    return nets


def read_guides(path):
    if not path.is_file():
        fail(f"no guide dump {path}")
    nets = {}
    with open(path) as guides:
        header = guides.readline().split()
        if header[0] != "gcell_um":
            fail(f"{path}: no gcell size")
        for line in guides:
            fields = line.split()
            lengths = dict.fromkeys(LAYERS, 0.0)
            for layer, length in zip(fields[2::2], fields[3::2]):
                lengths[layer] = lengths.get(layer, 0.0) + float(length)
            nets[fields[0].replace("\\", "")] = (fields[1], lengths)
    return nets


def read_setup(path):
    if not path.is_file():
        fail(f"no setup dump {path}")
    figures = {}
    endpoints = {}
    with open(path) as setup:
        for line in setup:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif len(fields) == 5:
                endpoints[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
            else:
                fail(f"{path}: unparsed line {line.strip()}")
    if "wns_ps" not in figures or not endpoints:
        fail(f"{path}: no WNS or no endpoint")
    return figures, endpoints


def read_slew(path):
    if not path.is_file():
        fail(f"no slew dump {path}")
    slews = {}
    with open(path) as slew:
        for line in slew:
            pin, value = line.split()
            slews[pin] = float(value)
    if not slews:
        fail(f"{path}: no pin")
    return slews


# Layer RC of the platform, as set_layer_rc lines (C in fF/um, R in kohm/um)
def read_platform_rc():
    path = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/setRC.tcl"
    if not path.is_file():
        fail(f"no platform RC {path}")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(3)), float(match.group(2)))
    if any(layer not in values for layer in LAYERS):
        fail(f"{path}: a routing layer has no set_layer_rc")
    return values


# Least squares without numpy: C = sum of c_layer * length_layer
def fit(rows, targets):
    size = len(rows[0])
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            right[i] += row[i] * target
            for j in range(size):
                normal[i][j] += row[i] * row[j]
    # A layer that no net uses gets a figure of zero
    for i in range(size):
        if normal[i][i] == 0.0:
            normal[i][i] = 1.0
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(normal[k][i]))
        normal[i], normal[pivot] = normal[pivot], normal[i]
        right[i], right[pivot] = right[pivot], right[i]
        for k in range(i + 1, size):
            factor = normal[k][i] / normal[i][i]
            for j in range(i, size):
                normal[k][j] -= factor * normal[i][j]
            right[k] -= factor * right[i]
    solution = [0.0] * size
    for i in reversed(range(size)):
        solution[i] = (right[i] - sum(normal[i][j] * solution[j] for j in range(i + 1, size))) / normal[i][i]
    return solution


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rc_correlation.py DUMP_FOLDER")
    folder = Path(sys.argv[1])
    states = ["platform", "corrected"]
    misses = {state: [] for state in states}
    extracted = read_spef(folder / "extracted.spef")
    estimates = {state: read_spef(folder / f"{state}_slow.spef") for state in states}
    routed = read_def(folder / "route.def")
    guides = read_guides(folder / "guides.txt")

    signal = [net for net, (kind, _) in guides.items()
              if kind == "SIGNAL" and net in routed and net in extracted]
    clock = [net for net, (kind, _) in guides.items()
             if kind == "CLOCK" and net in routed and net in extracted]
    print(f"nets compared: {len(signal)} signal, {len(clock)} clock")

    # Length by layer, guides against routed wires
    print("\nlayer  guide_um  routed_um  routed/guide")
    for layer in LAYERS:
        guide = sum(guides[net][1][layer] for net in signal + clock)
        wire = sum(routed[net][0][layer] for net in signal + clock)
        ratio = wire / guide if guide else float("nan")
        print(f"{layer:5s} {guide:10.0f} {wire:10.0f} {ratio:8.3f}")
    guide_total = sum(sum(guides[net][1].values()) for net in signal + clock)
    wire_total = sum(sum(routed[net][0].values()) for net in signal + clock)
    print(f"all   {guide_total:10.0f} {wire_total:10.0f} {wire_total / guide_total:8.3f}")

    # Detour: routed over guide length, nets over 20 um of guide
    ratios = sorted(sum(routed[net][0].values()) / sum(guides[net][1].values())
                    for net in signal if sum(guides[net][1].values()) > 20.0)
    print(f"\ndetour ratio, {len(ratios)} nets over 20 um: median {statistics.median(ratios):.3f}, "
          f"90th {ratios[int(0.9 * len(ratios))]:.3f}, worst {ratios[-1]:.3f}")

    # Extracted C and R per um by layer, fitted on the routed lengths
    for label, nets in (("signal", signal), ("clock", clock)):
        rows = [[routed[net][0][layer] for layer in LAYERS[1:]] + [routed[net][1]] for net in nets]
        caps = fit(rows, [extracted[net][0] for net in nets])
        resistances = fit(rows, [extracted[net][1] for net in nets])
        print(f"\nextracted per um on routed length, {label} nets (last: per via)")
        for name, c, r in zip(LAYERS[1:] + ["via"], caps, resistances):
            print(f"{name:4s} C {c:.4f} fF  R {r:.2f} ohm")
        rows = [[guides[net][1][layer] for layer in LAYERS[1:]] for net in nets]
        caps = fit(rows, [extracted[net][0] for net in nets])
        resistances = fit(rows, [extracted[net][1] for net in nets])
        print(f"extracted per um of guide length, {label} nets")
        for name, c, r in zip(LAYERS[1:], caps, resistances):
            print(f"{name:4s} C {c:.4f} fF  R {r:.2f} ohm")

    # Correction: each layer's platform value scaled by the ratio of the
    # extracted to the estimated figure per um of guide, fitted on nets of
    # at least 5 um with a constant per net for pin access and vias
    platform_rc = read_platform_rc()
    for state in states:
        estimate = estimates[state]
        nets = [net for net in signal if net in estimate and sum(guides[net][1].values()) >= 5.0]
        rows = [[guides[net][1][layer] for layer in LAYERS[1:]] + [1.0] for net in nets]
        print(f"\nper um of guide on {len(nets)} signal nets, {state} estimate against extraction")
        print("layer  C est  C ext  ratio   R est  R ext  ratio   platform C, R   scaled C, R")
        c_est = fit(rows, [estimate[net][0] for net in nets])
        c_ext = fit(rows, [extracted[net][0] for net in nets])
        r_est = fit(rows, [estimate[net][1] for net in nets])
        r_ext = fit(rows, [extracted[net][1] for net in nets])
        for i, layer in enumerate(LAYERS[1:]):
            c_ratio = c_ext[i] / c_est[i]
            r_ratio = r_ext[i] / r_est[i]
            c_platform, r_platform = platform_rc[layer]
            print(f"{layer:5s} {c_est[i]:6.4f} {c_ext[i]:6.4f} {c_ratio:6.3f}  {r_est[i]:6.2f} {r_ext[i]:6.2f} {r_ratio:6.3f}"
                  f"   {c_platform:.4f} {1000 * r_platform:5.2f}   {c_platform * c_ratio:.4f} {1000 * r_platform * r_ratio:5.2f}")
        print(f"per net  C {c_est[-1]:.3f} / {c_ext[-1]:.3f} fF, R {r_est[-1]:.1f} / {r_ext[-1]:.1f} ohm")

    # Net totals
    print("\nnet totals        wire C (pF)   R (kohm)   C ratio median  C ratio 10th/90th")
    total_c = sum(extracted[net][0] for net in signal + clock)
    total_r = sum(extracted[net][1] for net in signal + clock)
    print(f"{'extracted':16s} {total_c / 1000:10.2f} {total_r / 1000:10.1f}")
    for state in states:
        estimate = estimates[state]
        nets = [net for net in signal if net in estimate and extracted[net][0] > 1.0]
        c_sum = sum(estimate[net][0] for net in signal + clock if net in estimate)
        r_sum = sum(estimate[net][1] for net in signal + clock if net in estimate)
        ratios = sorted(estimate[net][0] / extracted[net][0] for net in nets)
        print(f"{state:16s} {c_sum / 1000:10.2f} {r_sum / 1000:10.1f}   {statistics.median(ratios):8.3f}"
              f"        {ratios[len(ratios) // 10]:.3f} / {ratios[9 * len(ratios) // 10]:.3f}")
        error = 100.0 * (c_sum / total_c - 1.0)
        if abs(error) > TOTAL_CAP_PCT:
            misses[state].append(f"total wire C {error:+.1f}% against the extraction (bound {TOTAL_CAP_PCT:.0f}%)")

    # Estimate over extraction by guide length
    print("\nby guide length     nets   C est/ext   R est/ext   (sums over the bin)")
    bins = [(0.0, 5.0), (5.0, 20.0), (20.0, 50.0), (50.0, 100.0), (100.0, 1e9)]
    for state in states:
        estimate = estimates[state]
        for low, high in bins:
            nets = [net for net in signal if net in estimate
                    and low <= sum(guides[net][1].values()) < high]
            if not nets:
                continue
            c_ratio = sum(estimate[net][0] for net in nets) / sum(extracted[net][0] for net in nets)
            r_ratio = sum(estimate[net][1] for net in nets) / max(sum(extracted[net][1] for net in nets), 1e-9)
            print(f"{state:10s} {low:5.0f}-{min(high, 999):<5.0f} {len(nets):6d} {c_ratio:10.3f} {r_ratio:10.3f}")
            if low >= LONG_NET_UM and abs(100.0 * (c_ratio - 1.0)) > LONG_NET_CAP_PCT:
                misses[state].append(f"wire C of nets of {low:.0f} to {high:.0f} um {100.0 * (c_ratio - 1.0):+.1f}%"
                                     f" (bound {LONG_NET_CAP_PCT:.0f}%)")

    # Setup: the extraction's worst 50 endpoints
    extracted_figures, extracted_paths = read_setup(folder / "extracted_setup.txt")
    worst = sorted(extracted_paths, key=lambda pin: extracted_paths[pin][1])[:50]
    print(f"\nsetup, worst 50 endpoints of the extraction (WNS {extracted_figures['wns_ps']:.2f} ps)")
    for state in states:
        figures, paths = read_setup(folder / f"{state}_setup.txt")
        missing = [pin for pin in worst if pin not in paths]
        if missing:
            fail(f"{state}: {len(missing)} of the worst 50 endpoints not in its dump")
        errors = [paths[pin][1] - extracted_paths[pin][1] for pin in worst]
        launch = [paths[pin][3] - extracted_paths[pin][3] for pin in worst]
        data = [(paths[pin][2] - paths[pin][3]) - (extracted_paths[pin][2] - extracted_paths[pin][3]) for pin in worst]
        required = [(paths[pin][1] + paths[pin][2]) - (extracted_paths[pin][1] + extracted_paths[pin][2]) for pin in worst]
        print(f"{state:10s} WNS {figures['wns_ps']:7.2f} ps, slack over extracted: mean {statistics.mean(errors):6.2f},"
              f" range {min(errors):6.2f} to {max(errors):6.2f} ps")
        print(f"{'':10s} mean over extracted: launch {statistics.mean(launch):6.2f}, data path {statistics.mean(data):6.2f},"
              f" required time {statistics.mean(required):6.2f} ps")
        if max(errors) > SETUP_OPTIMISM_PS:
            misses[state].append(f"setup slack {max(errors):.1f} ps above the extraction's (bound {SETUP_OPTIMISM_PS:.0f} ps)")
    for pin in worst[:5]:
        line = f"  {pin} extracted {extracted_paths[pin][1]:7.2f}"
        for state in states:
            line += f"  {state} {read_setup(folder / f'{state}_setup.txt')[1][pin][1]:7.2f}"
        print(line)

    # Slew: the extraction's worst 100 pins
    extracted_slew = read_slew(folder / "extracted_slew.txt")
    worst = sorted(extracted_slew, key=extracted_slew.get, reverse=True)[:100]
    print(f"\nslew, worst 100 pins of the extraction ({extracted_slew[worst[0]]:.1f} to {extracted_slew[worst[-1]]:.1f} ps)")
    for state in states:
        slews = read_slew(folder / f"{state}_slew.txt")
        missing = [pin for pin in worst if pin not in slews]
        if missing:
            fail(f"{state}: {len(missing)} of the worst 100 pins not in its dump")
        errors = [100.0 * (slews[pin] - extracted_slew[pin]) / extracted_slew[pin] for pin in worst]
        over = sum(1 for value in slews.values() if value > SLEW_LIMIT_PS)
        print(f"{state:10s} estimate over extracted: mean {statistics.mean(errors):6.2f}%,"
              f" range {min(errors):6.2f}% to {max(errors):6.2f}%; pins over {SLEW_LIMIT_PS:.0f} ps {over}")
        if min(errors) < -SLEW_SHORTFALL_PCT:
            misses[state].append(f"slew {min(errors):.1f}% below the extraction's (bound {SLEW_SHORTFALL_PCT:.0f}%)")
    over = sum(1 for value in extracted_slew.values() if value > SLEW_LIMIT_PS)
    print(f"extracted  pins over {SLEW_LIMIT_PS:.0f} ps {over}")
    for pin in worst[:5]:
        line = f"  {pin} extracted {extracted_slew[pin]:6.1f}"
        for state in states:
            line += f"  {state} {read_slew(folder / f'{state}_slew.txt')[pin]:6.1f}"
        print(line)

    # Verdict on the project's estimate; the platform's is shown for reference
    print()
    for state in states:
        for miss in misses[state]:
            print(f"{state}: {miss}")
    if misses["corrected"]:
        print("rc_correlation: FAIL, the corrected estimate is outside its bounds")
        sys.exit(1)
    print("rc_correlation: PASS, the corrected estimate is within its bounds")


main()
