#!/usr/bin/env python3
import argparse
import sys

import numpy as np

CAP_UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


class SpefError(Exception):
    pass


# NETS AND PINS
# One line a net: its name, its routed length (um), the driver node, then
# each sink node with its pin capacitance (fF). Nodes are named as in SPEF,
# without escapes.
def read_nets(path):
    nets = {}
    lengths = {}
    with open(path) as fd:
        for line in fd:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 5 or len(fields) % 2 == 0:
                raise SpefError(f"{path}: unparsed line: {line.strip()}")
            sinks = {fields[i]: float(fields[i + 1]) for i in range(3, len(fields), 2)}
            nets[fields[0]] = (fields[2], sinks)
            lengths[fields[0]] = float(fields[1])
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets, lengths


def plain(name):
    return name.replace("\\", "")


# SPEF
# Coupling capacitance is taken to ground at the net's own node, as the flow
# reads the extraction. OpenRCX writes either node first, so the own node is
# the one on the net's resistor network.
def ground_coupling(name, net, path):
    nodes = {node for node1, node2, _ in net["res"] for node in (node1, node2)}
    for node1, node2, value in net.pop("coupling"):
        if node1 in nodes or (node2 not in nodes and node1.startswith(name + ":")):
            own = node1
        elif node2 in nodes or node2.startswith(name + ":"):
            own = node2
        else:
            raise SpefError(f"{path}: net {name}: coupling between {node1} and {node2} has no own node")
        net["caps"][own] = net["caps"].get(own, 0.0) + value


def read_spef(path, wanted):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None

    def resolve(token):
        if token.startswith("*"):
            head, _, tail = token[1:].partition(":")
            if head not in names:
                raise SpefError(f"{path}: unmapped name {token}")
            token = names[head] + (":" + tail if tail else "")
        return plain(token)

    with open(path) as fd:
        for line in fd:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * CAP_UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * RES_UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                name = resolve(line.split()[1])
                net = {"caps": {}, "res": [], "coupling": []} if name in wanted else None
                if net is not None:
                    nets[name] = net
                section = None
            elif line.startswith("*END"):
                if net is not None:
                    ground_coupling(name, net, path)
                net = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "map" and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key[1:]] = value.strip()
                elif not line.startswith(("*I", "*P", "*N", "*CONN")):
                    section = None
            elif net is not None and section in ("cap", "res"):
                fields = line.split()
                if not fields:
                    continue
                if section == "cap":
                    if len(fields) == 3:
                        node = resolve(fields[1])
                        net["caps"][node] = net["caps"].get(node, 0.0) + float(fields[2]) * cap_scale
                    elif len(fields) == 4:
                        net["coupling"].append((resolve(fields[1]), resolve(fields[2]), float(fields[3]) * cap_scale))
                    else:
                        raise SpefError(f"{path}: unparsed capacitance: {line.strip()}")
                else:
                    if len(fields) != 4:
                        raise SpefError(f"{path}: unparsed resistance: {line.strip()}")
                    net["res"].append((resolve(fields[1]), resolve(fields[2]), float(fields[3]) * res_scale))
    if cap_scale is None or res_scale is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT")
    if any("coupling" in net for net in nets.values()):
        raise SpefError(f"{path}: a net has no *END")
    missing = [name for name in wanted if name not in nets]
    if missing:
        raise SpefError(f"{path}: {len(missing)} nets missing, the first {missing[0]}")
    return nets


# ELMORE DELAY
# Each resistance and node capacitance is a vector: a fixed part, then one
# part for each fitted layer. The delay to a sink is then a matrix M, and
# with layer scales a (resistance) and b (capacitance) it is
# [1 a] M [1 b]. A resistor that closes a loop is dropped from the tree and
# counted.
def elmore(net, driver, sinks, width):
    neighbours = {}
    for index, (node1, node2, _) in enumerate(net["res"]):
        neighbours.setdefault(node1, []).append((node2, index))
        neighbours.setdefault(node2, []).append((node1, index))
    if driver not in neighbours:
        raise SpefError(f"driver {driver} is not on the network")
    parent = {driver: None}
    order = [driver]
    loops = 0
    for node in order:
        for other, index in neighbours[node]:
            if other in parent:
                if parent[node] is None or parent[node][1] != index:
                    loops += 1
                continue
            parent[other] = (node, index)
            order.append(other)
    below = {node: np.array(net["cvec"].get(node, np.zeros(width))) for node in order}
    for node, pin_cap in sinks.items():
        if node not in below:
            raise SpefError(f"sink {node} is not on the network")
        below[node][0] += pin_cap
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    matrix = {driver: np.zeros((width, width))}
    for node in order[1:]:
        up, index = parent[node]
        matrix[node] = matrix[up] + np.outer(net["rvec"][index], below[node])
    return {node: matrix[node] for node in sinks}, loops // 2


def plain_vectors(net):
    net["cvec"] = {node: np.array([value]) for node, value in net["caps"].items()}
    net["rvec"] = [np.array([value]) for _, _, value in net["res"]]


# The estimate is written once with the kit's values and once with each
# fitted layer's resistance or capacitance doubled. The difference splits
# each element into its layers. A layer that a level does not route has no
# part in its nets.
def layer_vectors(base, r_runs, c_runs, layers):
    for name, net in base.items():
        net["rvec"] = []
        for index, (node1, node2, value) in enumerate(net["res"]):
            parts = np.zeros(len(layers))
            for column, layer in enumerate(layers):
                if layer in r_runs:
                    other = r_runs[layer][name]["res"][index]
                    if other[:2] != (node1, node2):
                        raise SpefError(f"net {name}: the estimates differ in topology")
                    parts[column] = other[2] - value
            net["rvec"].append(np.concatenate(([value - parts.sum()], parts)))
        net["cvec"] = {}
        for node, value in net["caps"].items():
            parts = np.zeros(len(layers))
            for column, layer in enumerate(layers):
                if layer in c_runs:
                    if node not in c_runs[layer][name]["caps"]:
                        raise SpefError(f"net {name}: the estimates differ in topology")
                    parts[column] = c_runs[layer][name]["caps"][node] - value
            net["cvec"][node] = np.concatenate(([value - parts.sum()], parts))


# The figure for a net is the delay to its slowest sink in the extraction,
# compared with the estimate's delay to the same sink.
def worst_sinks(extracted, nets):
    worst = {}
    loops = 0
    for name, (driver, sinks) in nets.items():
        plain_vectors(extracted[name])
        delays, count = elmore(extracted[name], driver, sinks, 1)
        loops += count
        sink = max(delays, key=lambda node: delays[node][0, 0])
        worst[name] = (sink, delays[sink][0, 0], sum(extracted[name]["caps"].values()))
    return worst, loops


def percentiles(errors):
    errors = np.abs(np.asarray(errors))
    return 100 * np.median(errors), 100 * np.percentile(errors, 95)


def compare(estimated, nets, worst):
    errors = {}
    for name, (driver, sinks) in nets.items():
        plain_vectors(estimated[name])
        sink, delay, _ = worst[name]
        if delay <= 0:
            raise SpefError(f"net {name}: no extracted delay")
        estimate, _ = elmore(estimated[name], driver, sinks, 1)
        errors[name] = estimate[sink][0, 0] / delay - 1
    return errors


# FIT
# Capacitance per layer by least squares on each net's wire capacitance,
# then resistance per layer on the slowest sink's delay with that
# capacitance, both on relative error. A net enters once for every copy in
# the selection. The placement estimate has one resistance, which is scaled
# for the lowest error against the limits instead, because least squares
# there follows the long tail and lowers the median's accuracy. A layer with
# under 1% of the estimated wire keeps its value, because its scale is not
# determined.
def least_squares(rows, fixed, target, usable):
    scale = np.ones(rows.shape[1])
    columns = [i for i in range(rows.shape[1]) if usable[i]]
    weights = 1 / target
    residual = target - fixed - rows[:, [i for i in range(rows.shape[1]) if not usable[i]]].sum(axis=1)
    solution, *_ = np.linalg.lstsq(rows[:, columns] * weights[:, None], residual * weights, rcond=None)
    for column, value in zip(columns, solution):
        if value <= 0:
            raise SpefError(f"layer {column}: fitted scale {value:.3f} is not positive")
        scale[column] = value
    return scale


def fit(base, nets, worst, layers, selection):
    width = len(layers) + 1
    matrix_of = {}
    cap_of = {}
    for name in set(selection):
        driver, sinks = nets[name]
        delays, _ = elmore(base[name], driver, sinks, width)
        matrix_of[name] = delays[worst[name][0]]
        cap_of[name] = sum(base[name]["cvec"].values())
    matrices = np.array([matrix_of[name] for name in selection])
    caps = np.array([cap_of[name] for name in selection])
    totals = np.array([worst[name][2] for name in selection])
    usable = caps[:, 1:].sum(axis=0) > 0.01 * caps.sum()
    cap_scale = least_squares(caps[:, 1:], caps[:, 0], totals, usable)
    b = np.concatenate(([1.0], cap_scale))
    delay = matrices @ b
    target = np.array([worst[name][1] for name in selection])
    res_scale = least_squares(delay[:, 1:], delay[:, 0], target, usable)
    a = np.concatenate(([1.0], res_scale))
    predicted = np.einsum("i,nij,j->n", a, matrices, b) / target - 1
    return res_scale, cap_scale, usable, predicted


def fit_single(base, nets, worst, selection):
    pin_of = {}
    wire_of = {}
    cap_of = {}
    for name in set(selection):
        driver, sinks = nets[name]
        net = base[name]
        net["cvec"] = {node: np.array([0.0, value]) for node, value in net["caps"].items()}
        net["rvec"] = [np.array([0.0, value]) for _, _, value in net["res"]]
        delays, _ = elmore(net, driver, sinks, 2)
        matrix = delays[worst[name][0]]
        pin_of[name] = matrix[1, 0]
        wire_of[name] = matrix[1, 1]
        cap_of[name] = sum(net["caps"].values())
    caps = np.array([cap_of[name] for name in selection])
    totals = np.array([worst[name][2] for name in selection])
    cap_scale = np.sum(caps / totals) / np.sum((caps / totals) ** 2)
    target = np.array([worst[name][1] for name in selection])
    unit = (np.array([pin_of[name] for name in selection])
            + cap_scale * np.array([wire_of[name] for name in selection])) / target
    res_scale = min(np.linspace(0.5, 1.5, 201), key=lambda scale: max(
        np.median(np.abs(scale * unit - 1)) / 0.10, np.percentile(np.abs(scale * unit - 1), 95) / 0.20))
    return res_scale, cap_scale, res_scale * unit - 1, unit - 1


# LEVELS
# Each level's folder holds its longest nets (nets.txt), its kit values and
# placed blocks (level.txt), its blocks by instance (macros.txt) and its
# estimates. A level placed as a block counts once for every instance, so
# every physical copy of a net enters the engine's selection.
def read_level(folder):
    info = {"layers": [], "resistance": {}, "capacitance": {}, "blocks": {}, "signal": None, "extracted": None}
    with open(f"{folder}/level.txt") as fd:
        for line in fd:
            fields = line.split()
            if fields[:1] == ["extracted"] and len(fields) == 2:
                info["extracted"] = fields[1]
            elif fields[:1] == ["block"] and len(fields) == 3:
                info["blocks"][fields[1]] = int(fields[2])
            elif fields[:1] == ["layer"] and len(fields) == 4:
                info["layers"].append(fields[1])
                info["resistance"][fields[1]] = float(fields[2])
                info["capacitance"][fields[1]] = float(fields[3])
            elif fields[:1] == ["signal"] and len(fields) == 3:
                info["signal"] = (float(fields[1]), float(fields[2]))
            else:
                raise SpefError(f"{folder}/level.txt: unparsed line: {line.strip()}")
    if info["extracted"] is None or info["signal"] is None or not info["layers"]:
        raise SpefError(f"{folder}/level.txt: no extraction, layers or signal values")
    return info


def select(entries, count):
    ranked = sorted(entries, key=lambda entry: -entry[0])
    if len(ranked) < count:
        raise SpefError(f"only {len(ranked)} nets, {count} needed")
    return [key for _, key in ranked[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DESIGN", "FOLDER"))
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--placement")
    parser.add_argument("--write")
    parser.add_argument("--label", default="estimate")
    args = parser.parse_args()

    try:
        infos = {design: read_level(folder) for design, folder in args.level}
        copies = {design: 1 for design in infos}
        for design, info in infos.items():
            for master, count in info["blocks"].items():
                if master in copies:
                    copies[master] = count * copies[design]
        nets, lengths, extracted = {}, {}, {}
        for design, folder in args.level:
            level_nets, level_lengths = read_nets(f"{folder}/nets.txt")
            spef = read_spef(infos[design]["extracted"], level_nets)
            for name in level_nets:
                nets[(design, name)] = level_nets[name]
                lengths[(design, name)] = level_lengths[name]
                extracted[(design, name)] = spef[name]
        worst, loops = worst_sinks(extracted, nets)

        # SELECTIONS
        engine = select([(lengths[key], key) for key in nets for _ in range(copies[key[0]])], args.count)
        scopes = [("", engine)]
        if len(infos) > 1:
            scopes.append(("@once_counted", select([(lengths[key], key) for key in nets], args.count)))
            for design in infos:
                scopes.append((f"@{design}_alone", select([(lengths[key], key) for key in nets if key[0] == design], args.count)))
        print("copies " + " ".join(f"{design} {count}" for design, count in copies.items()))
        print(f"nets {len(engine)} distinct {len(set(engine))} " + " ".join(
            f"{design} {sum(key[0] == design for key in engine)}" for design in infos))
        print(f"longest {lengths[engine[0]]:.1f} um shortest {lengths[engine[-1]]:.1f} um")
        print(f"extraction_loops {loops}")

        def read_estimate(file_name, wanted=None):
            estimate = {}
            for design, folder in args.level:
                names = {name for level, name in (wanted or nets) if level == design}
                spef = read_spef(f"{folder}/{file_name}", names) if names else {}
                for name in names:
                    estimate[(design, name)] = spef[name]
            return estimate

        estimated = read_estimate(args.estimated)
        errors = compare(estimated, nets, worst)
        for suffix, selection in scopes:
            median, p95 = percentiles([errors[key] for key in selection])
            print(f"{args.label}_error_pct{suffix} median {median:.1f} p95 {p95:.1f}")
        if not args.write:
            return 0

        # LAYERS
        layers = []
        for info in infos.values():
            layers += [layer for layer in info["layers"] if layer not in layers]
        resistance, capacitance = {}, {}
        for info in infos.values():
            for layer in info["layers"]:
                if resistance.setdefault(layer, info["resistance"][layer]) != info["resistance"][layer] \
                        or capacitance.setdefault(layer, info["capacitance"][layer]) != info["capacitance"][layer]:
                    raise SpefError(f"{layer}: the levels start from different kit values")
        wanted = set(engine)
        base = read_estimate(args.estimated, wanted)
        for design, folder in args.level:
            level_base = {name: base[(design, name)] for level, name in wanted if level == design}
            if not level_base:
                continue
            r_runs = {layer: read_spef(f"{folder}/estimate_r_{layer}.spef", level_base) for layer in infos[design]["layers"]}
            c_runs = {layer: read_spef(f"{folder}/estimate_c_{layer}.spef", level_base) for layer in infos[design]["layers"]}
            layer_vectors(level_base, r_runs, c_runs, layers)
        res_scale, cap_scale, usable, predicted = fit(base, nets, worst, layers, engine)
        median, p95 = percentiles(predicted)
        print(f"predicted_error_pct median {median:.1f} p95 {p95:.1f}")
        lines = []
        for layer, r, c, used in zip(layers, res_scale, cap_scale, usable):
            print(f"layer {layer} resistance_scale {r:.3f} capacitance_scale {c:.3f}{'' if used else ' kept'}")
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer] * r:.5E} -capacitance {capacitance[layer] * c:.5E}")

        # PLACEMENT ESTIMATE
        if args.placement:
            signals = {info["signal"] for info in infos.values()}
            if len(signals) != 1:
                raise SpefError("the levels start from different signal wire values")
            signal = signals.pop()
            placement = read_estimate(args.placement, wanted)
            r, c, after, before = fit_single(placement, nets, worst, engine)
            print("placement_error_pct median {:.1f} p95 {:.1f}".format(*percentiles(before)))
            print("placement_predicted_error_pct median {:.1f} p95 {:.1f}".format(*percentiles(after)))
            print(f"signal resistance_scale {r:.3f} capacitance_scale {c:.3f}")
            lines.append(f"set_wire_rc -signal -resistance {signal[0] * r:.5E} -capacitance {signal[1] * c:.5E}")

        with open(args.write, "w") as fd:
            fd.write("# Generated by tech/fit_layer_rc.tcl with tech/wire_delay.py, from the OpenRCX extraction of the routed "
                     + " and ".join(infos) + "\n")
            fd.write("\n".join(lines) + "\n")
        return 0
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
