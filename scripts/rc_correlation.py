#!/usr/bin/env python3
"""Global route estimate against the routed top's extraction, for layer RC and timing.

usage: rc_correlation.py FOLDER DEF [FLOW_RC...]
       rc_correlation.py --endpoints FOLDER TAG

FOLDER holds what scripts/rc_correlation.tcl wrote for the estimate (est_*) and for the
extraction (ext_*); DEF is the routed database's DEF. It prints the per-layer lengths, the
fitted wire RC, the net RC totals and the worst endpoints' split, writes the fitted values to
FOLDER/fitted_rc.txt, and fails on a missing input or a line it cannot read.
"""
import json
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6"}


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net"""
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    net = None
    cap_unit = res_unit = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                cap_unit = cap_scale[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_unit = res_scale[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                _, key, total = line.split()
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * cap_unit, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*") and line[1:2].isalpha():
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: cannot read resistor line '{line.strip()}'")
                nets[net][1] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


def read_grt_lengths(path):
    """Per-layer global route length (um) and via count of each net"""
    nets = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:3] != ["tool", "net", "total_wl"]:
            fail(f"{path}: unexpected header")
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        vias = header.index("#vias")
        for line in stream:
            fields = line.split()
            if fields[0] != "grt:":
                fail(f"{path}: cannot read '{line.strip()}'")
            name = fields[1].replace("\\", "")
            nets[name] = ([float(fields[column]) for column in columns], int(fields[vias]))
    return nets


def read_def_routes(path):
    """Per-layer routed length (um) and vias by cut layer of each net, from the NETS section"""
    nets = {}
    units = None
    in_nets = False
    name = None
    layer = None
    point = None
    token_re = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|[A-Za-z_][\w\[\]\\.$/]*|;|\+|-")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = [[0.0] * len(LAYERS), {}]
                continue
            words = text.split()
            if not words:
                continue
            if words[0] == "+" and len(words) > 1 and words[1] == "ROUTED":
                words = words[2:]
            elif words[0] == "NEW":
                words = words[1:]
            else:
                continue
            if not words or name is None:
                continue
            layer = words[0]
            point = None
            rest = " ".join(words[1:])
            for match in token_re.finditer(rest):
                if match.group(1) is not None:
                    x, y = match.group(1), match.group(2)
                    x = point[0] if x == "*" else int(x)
                    y = point[1] if y == "*" else int(y)
                    if point is not None and layer in LAYERS:
                        nets[name][0][LAYERS.index(layer)] += (abs(x - point[0]) + abs(y - point[1])) / units
                    point = (x, y)
                elif match.group(0) in VIA_LAYERS:
                    cut = VIA_LAYERS[match.group(0)]
                    nets[name][1][cut] = nets[name][1].get(cut, 0) + 1
    if units is None or not nets:
        fail(f"{path}: no units or no routed nets")
    return nets


def fit(rows, values):
    """Least squares without intercept, coefficients kept non-negative"""
    matrix = np.array(rows, dtype=float)
    target = np.array(values, dtype=float)
    used = [column for column in range(matrix.shape[1]) if matrix[:, column].sum() > 0]
    coefficients = np.zeros(matrix.shape[1])
    solution, *_ = np.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients[used] = np.clip(solution, 0, None)
    return coefficients


def read_paths(path):
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        fail(f"{path}: no timing paths")
    return json.loads(text[start:])["checks"]


def split(check):
    """Launch clock arrival, data delay, capture clock arrival and slack, in ps"""
    source = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    launch = source[-1]["arrival"] if source else 0.0
    data_path = check["source_path"]
    data = data_path[-1]["arrival"] - (data_path[0]["arrival"] if source else 0.0)
    capture = target[-1]["arrival"] if target else 0.0
    return {"launch": 1e12 * launch, "data": 1e12 * data, "capture": 1e12 * capture,
            "slack": 1e12 * check["slack"]}


def worst(checks, count):
    ordered = sorted(checks, key=lambda check: check["slack"])
    seen = []
    for check in ordered:
        if check["endpoint"] not in [other["endpoint"] for other in seen]:
            seen.append(check)
        if len(seen) == count:
            break
    return seen


def write_endpoints(folder, tag):
    """The 20 worst setup and hold endpoints of one database, for the other's reports"""
    for kind, scene in (("setup", "ss"), ("hold", "ff")):
        checks = worst(read_paths(folder / f"{tag}_{kind}_{scene}.json"), 20)
        (folder / f"{tag}_{kind}_endpoints.txt").write_text("\n".join(c["endpoint"] for c in checks) + "\n")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--endpoints":
        write_endpoints(Path(sys.argv[2]), sys.argv[3])
        return
    if len(sys.argv) < 3:
        fail("usage: rc_correlation.py FOLDER DEF [FLOW_RC...]")
    folder = Path(sys.argv[1])
    for name in ["est_ss.spef", "ext_ss.spef", "est_length.txt", "est_clock_nets.txt",
                 "est_setup_ss.json", "est_hold_ff.json", "ext_setup_ss.json", "ext_hold_ff.json"]:
        if not (folder / name).is_file():
            fail(f"missing {folder / name}")
    estimate = read_spef(folder / "est_ss.spef")
    extraction = read_spef(folder / "ext_ss.spef")
    global_routes = read_grt_lengths(folder / "est_length.txt")
    routes = read_def_routes(sys.argv[2])
    classes = dict(line.split() for line in (folder / "est_clock_nets.txt").read_text().splitlines())
    clock_nets = set(classes)

    nets = [net for net in estimate if net in extraction and net in global_routes and net in routes
            and sum(routes[net][0]) > 0 and sum(global_routes[net][0]) > 0]
    if len(nets) < 0.9 * len(estimate):
        fail(f"only {len(nets)} of {len(estimate)} estimated nets found routed and extracted")

    # Lengths by layer
    print(f"nets compared: {len(nets)} ({len([n for n in nets if n in clock_nets])} clock)")

    def members_of(kind):
        return [net for net in nets if classes.get(net, "signal") == kind]

    print()
    print(f"{'layer':6} {'class':7} {'global um':>11} {'routed um':>11} {'ratio':>6}")
    for kind in ("signal", "tree", "leaf"):
        members = members_of(kind)
        for index, layer in enumerate(LAYERS):
            planned = sum(global_routes[net][0][index] for net in members)
            routed = sum(routes[net][0][index] for net in members)
            ratio = routed / planned if planned else float("nan")
            print(f"{layer:6} {kind:7} {planned:11.0f} {routed:11.0f} {ratio:6.3f}")
        planned = sum(sum(global_routes[net][0]) for net in members)
        routed = sum(sum(routes[net][0]) for net in members)
        print(f"{'all':6} {kind:7} {planned:11.0f} {routed:11.0f} {routed / planned:6.3f}")
        grt_vias = sum(global_routes[net][1] for net in members)
        drt_vias = sum(sum(routes[net][1].values()) for net in members)
        print(f"{'vias':6} {kind:7} {grt_vias:11d} {drt_vias:11d} {drt_vias / grt_vias:6.3f}")

    # Net totals
    print()
    print(f"{'class':7} {'est C fF':>11} {'ext C fF':>11} {'ratio':>6} {'est R kohm':>11} {'ext R kohm':>11} {'ratio':>6}")
    for kind in ("signal", "tree", "leaf"):
        members = members_of(kind)
        est_c = sum(estimate[net][0] for net in members)
        ext_c = sum(extraction[net][0] for net in members)
        est_r = sum(estimate[net][1] for net in members) / 1e3
        ext_r = sum(extraction[net][1] for net in members) / 1e3
        print(f"{kind:7} {est_c:11.0f} {ext_c:11.0f} {ext_c / est_c:6.3f} {est_r:11.0f} {ext_r:11.0f} {ext_r / est_r:6.3f}")

    # Fits
    # Per um of routed wire: the extraction's own RC. Per um of global route: what the estimate
    # must use to land on the extraction, detours and layer changes included.
    flow = {}
    for rc_file in sys.argv[3:]:
        for line in Path(rc_file).read_text().splitlines():
            match = re.search(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                flow[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    cuts = sorted(set(VIA_LAYERS.values()))
    fitted = []
    for kind in ("signal", "tree", "leaf"):
        members = members_of(kind)
        routed_rows = [routes[net][0] for net in members]
        planned_rows = [global_routes[net][0] for net in members]
        ext_c = [extraction[net][0] for net in members]
        ext_r = [extraction[net][1] for net in members]
        c_routed = fit(routed_rows, ext_c)
        c_planned = fit(planned_rows, ext_c)
        r_routed = fit([routes[net][0] + [routes[net][1].get(cut, 0) for cut in cuts] for net in members], ext_r)
        r_planned = fit([global_routes[net][0] + [global_routes[net][1]] for net in members], ext_r)
        lengths = np.array(planned_rows).sum(axis=0)
        print()
        print(f"{kind} nets ({len(members)}), fitted by least squares over the nets")
        print(f"{'layer':6} {'global um':>10} {'flow C':>8} {'C routed':>9} {'C global':>9} {'flow R':>8} {'R routed':>9} {'R global':>9}")
        print(f"{'':6} {'':>10} {'fF/um':>8} {'fF/um':>9} {'fF/um':>9} {'ohm/um':>8} {'ohm/um':>9} {'ohm/um':>9}")
        for index, layer in enumerate(LAYERS):
            flow_r, flow_c = flow.get(layer, (float("nan"), float("nan")))
            print(f"{layer:6} {lengths[index]:10.0f} {flow_c:8.4f} {c_routed[index]:9.4f} {c_planned[index]:9.4f} "
                  f"{flow_r:8.2f} {r_routed[index]:9.2f} {r_planned[index]:9.2f}")
            fitted.append(f"{kind} {layer} {r_planned[index] / 1e3:.4E} {c_planned[index]:.4E} {lengths[index]:.0f}")
        via_text = " ".join(f"{cut} {r_routed[len(LAYERS) + index]:.1f}" for index, cut in enumerate(cuts))
        print(f"via ohm per cut, routed: {via_text}; per global route via: {r_planned[len(LAYERS)]:.1f}")
        for label, coefficients, rows in (("C routed", c_routed, routed_rows), ("C global", c_planned, planned_rows)):
            predicted = np.array(rows) @ coefficients
            error = np.abs(predicted - np.array(ext_c)) / np.maximum(np.array(ext_c), 1e-3)
            print(f"{label}: median error {100 * np.median(error):.1f}%, 90th percentile {100 * np.percentile(error, 90):.1f}%")
    # Fits on the estimator's own wire model, where the probe estimates exist: each layer alone at
    # 1 fF/um and 1 kohm/um, and the vias alone at 1 kohm a cut. The coefficients are then the
    # layer values that the estimate needs.
    probes = sorted(folder.glob("probe_*_ss.spef"))
    if probes:
        shares = {}
        for path in probes:
            kind, layer = path.name.split("_")[1:3]
            shares[(kind, layer)] = read_spef(path)
        vias = ("r", "V") in shares
        for kind in ("signal", "tree", "leaf"):
            members = [net for net in members_of(kind) if all(net in share for share in shares.values())]
            c_rows = [[shares[("c", layer)][net][0] for layer in LAYERS] for net in members]
            r_rows = [[shares[("r", layer)][net][1] / 1e3 for layer in LAYERS]
                      + ([shares[("r", "V")][net][1] / 1e3] if vias else []) for net in members]
            c_fit = fit(c_rows, [extraction[net][0] for net in members])
            r_fit = fit(r_rows, [extraction[net][1] for net in members])
            used = np.array(c_rows).sum(axis=0)
            print()
            print(f"{kind} nets ({len(members)}), fitted on the estimator's own lengths")
            print(f"{'layer':6} {'est um':>9} {'flow C':>8} {'fit C':>8} {'flow R':>8} {'fit R':>8}")
            for index, layer in enumerate(LAYERS):
                flow_r, flow_c = flow.get(layer, (float("nan"), float("nan")))
                print(f"{layer:6} {used[index]:9.0f} {flow_c:8.4f} {c_fit[index]:8.4f} {flow_r:8.2f} {r_fit[index]:8.2f}")
                fitted.append(f"{kind}-estimator {layer} {r_fit[index] / 1e3:.4E} {c_fit[index]:.4E} {used[index]:.0f}")
            if vias:
                print(f"via ohm per cut: {r_fit[len(LAYERS)]:.1f}")
            predicted = np.array(c_rows) @ c_fit
            actual = np.array([extraction[net][0] for net in members])
            estimate_c = np.array([estimate[net][0] for net in members])
            print(f"C: fit {predicted.sum():.0f} fF, extraction {actual.sum():.0f} fF, estimate {estimate_c.sum():.0f} fF; "
                  f"median error fit {100 * np.median(np.abs(predicted - actual) / np.maximum(actual, 1e-3)):.1f}%, "
                  f"estimate {100 * np.median(np.abs(estimate_c - actual) / np.maximum(actual, 1e-3)):.1f}%")
    (folder / "fitted_rc.txt").write_text("class layer ohm_per_um_kohm ff_per_um global_um\n" + "\n".join(fitted) + "\n")

    # Endpoints
    for kind, scene in (("setup", "ss"), ("hold", "ff")):
        est_checks = read_paths(folder / f"est_{kind}_{scene}.json")
        ext_checks = read_paths(folder / f"ext_{kind}_{scene}.json")
        est_worst = worst(est_checks, 20)
        ext_worst = worst(ext_checks, 20)
        shared = set(c["endpoint"] for c in est_worst) & set(c["endpoint"] for c in ext_worst)
        print()
        print(f"{kind} at {scene.upper()}: WNS estimate {split(est_worst[0])['slack']:.1f} ps, "
              f"extraction {split(ext_worst[0])['slack']:.1f} ps; {len(shared)} of the 20 worst endpoints in both")
        other = folder / f"est_{kind}_other.json"
        if not other.is_file():
            fail(f"missing {other}: run rc_correlation.tcl on the estimate with OTHER set")
        est_all = {c["endpoint"]: c for c in est_checks} | {c["endpoint"]: c for c in read_paths(other)}
        ext_all = {c["endpoint"]: c for c in ext_checks}
        print(f"  {'endpoint':58} {'slack est':>9} {'ext':>7} {'d launch':>8} {'d data':>7} {'d capture':>9}")
        totals = {"launch": [], "data": [], "capture": [], "slack": []}
        for check in ext_worst:
            endpoint = check["endpoint"]
            if endpoint not in est_all:
                fail(f"{kind}: {endpoint} missing from the estimate's reports")
            before = split(est_all[endpoint])
            after = split(ext_all[endpoint])
            delta = {key: after[key] - before[key] for key in before}
            for key in totals:
                totals[key].append(delta[key])
            print(f"  {endpoint[-58:]:58} {before['slack']:9.1f} {after['slack']:7.1f} {delta['launch']:8.1f} "
                  f"{delta['data']:7.1f} {delta['capture']:9.1f}")
        print("  mean change, extraction less estimate: " + ", ".join(
            f"{key} {np.mean(values):+.1f} ps" for key, values in totals.items()))


if __name__ == "__main__":
    main()
