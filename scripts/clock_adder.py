#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_adder.py  Where the core_clk tree's routing adder and delay lie
# ---------------------------------------------------------------------------
# Reads the tables that scripts/clock_pins.tcl writes for two readings of
# one tree (the tree step on estimated wires, and the routed layout on
# extracted wires), their SPEF files and the routed DEF, and reports:
#   nets     each clock net's class, routed length by layer, estimated and
#            extracted capacitance and resistance, and its delay (driver
#            cell and wire) in both readings, summed by class;
#   latest   the latest 1% of core_clk registers, the path of each cell by
#            cell in both readings, with padding and detours marked;
#   leaves   each leaf gate's bank: bits, load, span and delay to the
#            latest register, in both readings;
#   channels clock wires on met4 that cross each gap between SRAMs.
# Usage: clock_adder.py --early EST.tsv --late ROUTED.tsv --def FINAL.def
#        [--nom NOM.tsv] --out DIR
# Every figure needs its input; a missing net, pin or section stops the
# script with an error.

import argparse
import collections
import math
import os
import re
import statistics
import sys

PADDING = re.compile(r"^sky130_fd_sc_hd__(clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$")
# Buffers and inverters of the two weakest drives, which the tree builder
# puts in to slow a branch down
WEAK = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufbuf|bufinv)_[12]$")
GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
REGIONAL = re.compile(r"^u_clock_control\.u_gate_(port\d|dec|rpt|rx\d)\.u_cell$")


def fail(message):
    sys.exit("clock_adder: " + message)


INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


def read_pins(path):
    """Net -> {'driver': row, 'driver_input': row, 'loads': [rows]}, with each
    row's arrival and slew taken at the edge that a rising clock at the port
    gives there (the falling one behind an odd number of inverters)."""
    if not os.path.exists(path):
        fail(f"no table {path}")
    nets = collections.OrderedDict()
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# core_clk network"):
            fail(f"{path} is no clock_pins table")
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line!r}")
            row = dict(zip(header, fields))
            for key in ("x_um", "y_um"):
                row[key] = float(row[key])
            for key in ("rise_ns", "fall_ns", "rise_slew_ns", "fall_slew_ns"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    fail(f"no {key} at {row['pin']} in {path}")
            entry = nets.setdefault(row["net"], {"driver": None, "driver_input": None, "loads": []})
            if row["role"] in ("driver", "driver_input"):
                entry[row["role"]] = row
            else:
                entry["loads"].append(row)
    if "core_clk" not in nets:
        fail(f"no core_clk net in {path}")
    # polarity of each net from the port
    parent = {}
    for name, entry in nets.items():
        for load in entry["loads"]:
            if load["role"] == "load":
                parent[load["pin"].rsplit("/", 1)[0]] = name
    polarity = {}

    def net_polarity(name, depth=0):
        if name in polarity:
            return polarity[name]
        if depth > 100:
            fail(f"loop in the clock network at {name}")
        driver = nets[name]["driver"]
        if driver is None:
            value = 0
        else:
            inst = driver["pin"].rsplit("/", 1)[0]
            above = parent.get(inst)
            value = (net_polarity(above, depth + 1) if above else 0) + (1 if INVERTING.match(driver["cell"]) else 0)
        polarity[name] = value % 2
        return polarity[name]

    for name, entry in nets.items():
        odd = net_polarity(name)
        for row in entry["loads"] + ([entry["driver"]] if entry["driver"] else []):
            edge = "fall" if odd else "rise"
            row["arrival_ns"], row["slew_ns"] = row[f"{edge}_ns"], row[f"{edge}_slew_ns"]
        if entry["driver_input"]:
            row = entry["driver_input"]
            inst = row["pin"].rsplit("/", 1)[0]
            edge = "fall" if (net_polarity(parent[inst]) if inst in parent else 0) else "rise"
            row["arrival_ns"], row["slew_ns"] = row[f"{edge}_ns"], row[f"{edge}_slew_ns"]
    return first.strip(), nets


def read_spef(path):
    """Net name -> (total cap pF, summed resistance ohm)"""
    if not os.path.exists(path):
        fail(f"no SPEF {path}")
    names = {}
    result = {}
    section = None
    net = None
    cap_unit = 1.0
    res_unit = 1.0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line == "*NAME_MAP":
                section = "map"
                continue
            if line in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "other"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                result[net] = [float(cap) * cap_unit, 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value
            elif section == "res" and net is not None:
                fields = line.split()
                result[net][1] += float(fields[3]) * res_unit
    return result


def read_def(path, wanted):
    """Routed length in um by layer for the wanted nets, and the SRAMs' boxes."""
    if not os.path.exists(path):
        fail(f"no DEF {path}")
    text = open(path).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        fail("DEF without units")
    dbu = float(unit.group(1))
    macros = []
    comp = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not comp:
        fail("DEF without components")
    for match in re.finditer(r"- (\S+) sky130_sram_2kbyte_1rw1r_32x512_8 .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", comp.group(1)):
        macros.append((match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4)))
    nets_section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets_section:
        fail("DEF without nets")
    lengths = {}
    segments = {}
    for block in re.split(r"\n\s*- ", nets_section.group(1))[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in wanted:
            continue
        layers = collections.Counter()
        segs = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            i = 1
            while i < len(tokens):
                if tokens[i] == "(":
                    x, y = tokens[i + 1], tokens[i + 2]
                    px = points[-1][0] if points and x == "*" else (None if x == "*" else int(x))
                    py = points[-1][1] if points and y == "*" else (None if y == "*" else int(y))
                    points.append((px, py))
                    i = tokens.index(")", i) + 1
                elif tokens[i] in ("RECT", "VIRTUAL"):
                    break
                else:
                    i += 1
            for a, b in zip(points, points[1:]):
                length = (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
                layers[layer] += length
                segs.append((layer, a[0] / dbu, a[1] / dbu, b[0] / dbu, b[1] / dbu))
        lengths[name] = layers
        segments[name] = segs
    return lengths, segments, macros


def quantiles(values):
    if not values:
        return "-"
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]
    return f"{pick(0.1):.3f} / {statistics.median(values):.3f} / {pick(0.9):.3f} / {values[-1]:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--early", required=True, help="tree step table (estimated wires)")
    parser.add_argument("--late", required=True, help="routed table (extracted, max rules at ss)")
    parser.add_argument("--nom", help="routed table with the nominal rules at the same corner")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF, for its outline")
    parser.add_argument("--share", type=float, default=0.01, help="share of registers listed as latest")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    title_e, early = read_pins(args.early)
    title_l, late = read_pins(args.late)
    title_n, nom = read_pins(args.nom) if args.nom else (None, None)
    spef_e = read_spef(os.path.splitext(args.early)[0] + ".spef")
    spef_l = read_spef(os.path.splitext(args.late)[0] + ".spef")
    spef_n = read_spef(os.path.splitext(args.nom)[0] + ".spef") if args.nom else None
    lengths, segments, macros = read_def(args.def_file, set(late))

    # ---- net classes, from the routed network -----------------------------
    # root: above the regional gates; upper: from a regional gate to the leaf
    # gates; leaf_buffer: below a leaf gate, driving buffers; bank: nets with
    # register clock pins (below a leaf gate, or ungated: free_bank).
    parent = {}
    for name, entry in late.items():
        for load in entry["loads"]:
            if load["role"] == "load":
                parent_of = load["pin"].rsplit("/", 1)[0]
                parent[parent_of] = name
    driver_inst = {name: (e["driver"]["pin"].rsplit("/", 1)[0] if e["driver"] else None) for name, e in late.items()}
    net_of_inst_output = {inst: name for name, inst in driver_inst.items() if inst}

    def above(name):
        """Instances of gates passed from the port down to this net."""
        chain = []
        while True:
            inst = driver_inst.get(name)
            if inst is None:
                return chain
            cell = late[name]["driver"]["cell"]
            if GATE.match(cell):
                chain.append(inst)
            if inst not in parent:
                return chain
            name = parent[inst]

    classes = {}
    region = {}
    for name, entry in late.items():
        gates = above(name)
        regional = [g for g in gates if REGIONAL.match(g)]
        leaf = [g for g in gates if not REGIONAL.match(g)]
        sinks = [l for l in entry["loads"] if l["role"] == "sink"]
        region[name] = regional[0].split(".")[1] if regional else "ungated"
        if not regional and not leaf:
            classes[name] = "free_bank" if sinks else "root"
        elif leaf:
            classes[name] = "bank" if sinks else "leaf_buffer"
        else:
            classes[name] = "free_bank" if sinks else "upper"

    # ---- per net ------------------------------------------------------------
    def net_delays(table, name):
        entry = table.get(name)
        if entry is None or entry["driver"] is None:
            return None, None
        drv = entry["driver"]
        cell = drv["arrival_ns"] - entry["driver_input"]["arrival_ns"] if entry["driver_input"] else 0.0
        wire = max((l["arrival_ns"] - drv["arrival_ns"] for l in entry["loads"]), default=0.0)
        return cell, wire

    net_rows = []
    by_class = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, entry in late.items():
        if entry["driver"] is None:
            continue
        layers = lengths.get(name, collections.Counter())
        routed = sum(layers.values())
        ce, re_ = spef_e.get(name, (float("nan"), float("nan")))
        cl, rl = spef_l.get(name, (float("nan"), float("nan")))
        cn, rn = spef_n.get(name, (float("nan"), float("nan"))) if spef_n else (float("nan"), float("nan"))
        cell_e, wire_e = net_delays(early, name)
        cell_l, wire_l = net_delays(late, name)
        xs = [entry["driver"]["x_um"]] + [l["x_um"] for l in entry["loads"]]
        ys = [entry["driver"]["y_um"]] + [l["y_um"] for l in entry["loads"]]
        hpwl = max(xs) - min(xs) + max(ys) - min(ys)
        row = dict(net=name, cls=classes[name], region=region[name], cell=entry["driver"]["cell"],
                   fanout=len(entry["loads"]), hpwl=hpwl, routed=routed,
                   m1=layers.get("met1", 0.0), m2=layers.get("met2", 0.0), m3=layers.get("met3", 0.0),
                   m4=layers.get("met4", 0.0), li=layers.get("li1", 0.0),
                   cap_est=ce * 1e3, cap_max=cl * 1e3, cap_nom=cn * 1e3,
                   res_est=re_, res_max=rl, res_nom=rn,
                   cell_est=cell_e, cell_max=cell_l, wire_est=wire_e, wire_max=wire_l)
        net_rows.append(row)
        tally = by_class[row["cls"]]
        tally["nets"] += 1
        for key in ("hpwl", "routed", "m1", "m2", "m3", "m4", "cap_est", "cap_max", "cap_nom", "res_est", "res_max", "res_nom"):
            if not math.isnan(row[key]):
                tally[key] += row[key]

    with open(os.path.join(args.out, "nets.tsv"), "w") as handle:
        keys = list(net_rows[0].keys())
        handle.write("\t".join(keys) + "\n")
        for row in net_rows:
            handle.write("\t".join(f"{row[k]:.4f}" if isinstance(row[k], float) else str(row[k]) for k in keys) + "\n")

    report = []
    report.append(f"early: {title_e}")
    report.append(f"late:  {title_l}")
    if title_n:
        report.append(f"nom:   {title_n}")
    report.append("")
    report.append("Clock nets by class (lengths in um, capacitance in fF, resistance in ohm, summed)")
    report.append(f"{'class':12} {'nets':>6} {'hpwl':>9} {'routed':>9} {'met1':>8} {'met2':>8} {'met3':>9} {'met4':>9} "
                  f"{'C est':>9} {'C nom':>9} {'C max':>9} {'R est':>9} {'R nom':>9} {'R max':>9} {'fF/um est':>9} {'fF/um max':>9}")
    for cls in ("root", "upper", "leaf_buffer", "bank", "free_bank"):
        t = by_class.get(cls)
        if not t:
            continue
        per_e = t["cap_est"] / t["routed"] if t["routed"] else float("nan")
        per_l = t["cap_max"] / t["routed"] if t["routed"] else float("nan")
        report.append(f"{cls:12} {int(t['nets']):6d} {t['hpwl']:9.0f} {t['routed']:9.0f} {t['m1']:8.0f} {t['m2']:8.0f} {t['m3']:9.0f} {t['m4']:9.0f} "
                      f"{t['cap_est']:9.0f} {t['cap_nom']:9.0f} {t['cap_max']:9.0f} {t['res_est']:9.0f} {t['res_nom']:9.0f} {t['res_max']:9.0f} {per_e:9.4f} {per_l:9.4f}")
    report.append("Capacitance per um is the net's whole capacitance (wire and pins) over its routed length.")
    report.append("")

    # ---- latest registers, cell by cell ------------------------------------
    sinks = []
    for name, entry in late.items():
        for load in entry["loads"]:
            if load["role"] == "sink":
                sinks.append((load["arrival_ns"], name, load))
    sinks.sort(key=lambda s: -s[0])
    count = max(1, int(len(sinks) * args.share + 0.5))
    stage_sums = collections.defaultdict(lambda: [0.0, 0.0])
    early_pin = {}
    for name, entry in early.items():
        for role in ("driver", "driver_input"):
            if entry[role]:
                early_pin[entry[role]["pin"]] = entry[role]
        for load in entry["loads"]:
            early_pin[load["pin"]] = load

    def path_of(net, sink_row):
        stages = []
        pin_row = sink_row
        while True:
            entry = late[net]
            drv = entry["driver"]
            stages.append((net, drv, pin_row))
            inst = drv["pin"].rsplit("/", 1)[0] if drv else None
            if inst is None or inst not in parent:
                break
            pin_row = entry["driver_input"]
            net = parent[inst]
        return list(reversed(stages))

    def padded(stages):
        return any(drv and (PADDING.match(drv["cell"]) or WEAK.match(drv["cell"])) for _, drv, _ in stages)

    paths = {}
    for arrival, net, sink in sinks:
        paths[sink["pin"]] = path_of(net, sink)
    unpadded = [(arrival, net, sink) for arrival, net, sink in sinks if not padded(paths[sink["pin"]])]
    report.append(f"core_clk sinks: {len(sinks)}, of which {len(sinks) - len(unpadded)} lie behind a delay cell or a "
                  f"buffer or inverter of drive 1 or 2 ('pad'); latest routed {sinks[0][0]:.3f} ns, latest without "
                  f"padding {unpadded[0][0] if unpadded else float('nan'):.3f} ns")
    weak_cells = collections.Counter(late[n]["driver"]["cell"] for n in late
                                     if late[n]["driver"] and (WEAK.match(late[n]["driver"]["cell"]) or PADDING.match(late[n]["driver"]["cell"])))
    report.append("Padding cells in the tree: " + ", ".join(f"{c[16:]} {k}" for c, k in weak_cells.most_common()))

    # by region: arrivals, depth below the regional gate and walked length
    report.append("By region (routed / tree step, ns): sinks, earliest, latest, levels below the regional gate, "
                  "walked over straight length to the latest sink")
    by_region = collections.defaultdict(list)
    for arrival, net, sink in sinks:
        by_region[region[net]].append((arrival, net, sink))
    for name, items in sorted(by_region.items()):
        arrivals = [a for a, n, s in items]
        early_arr = [early_pin[s["pin"]]["arrival_ns"] for a, n, s in items if s["pin"] in early_pin]
        depths = []
        for a, n, s in items:
            stages = paths[s["pin"]]
            index = next((i for i, (sn, d, l) in enumerate(stages) if d and REGIONAL.match(d["pin"].rsplit("/", 1)[0])), None)
            depths.append(len(stages) - 1 - index if index is not None else len(stages))
        a0, n0, s0 = max(items, key=lambda item: item[0])
        walked = 0.0
        start = None
        for sn, d, l in paths[s0["pin"]]:
            if d and REGIONAL.match(d["pin"].rsplit("/", 1)[0]):
                walked, start = 0.0, d
            elif d:
                walked += abs(l["x_um"] - d["x_um"]) + abs(l["y_um"] - d["y_um"])
        straight = abs(s0["x_um"] - start["x_um"]) + abs(s0["y_um"] - start["y_um"]) if start else float("nan")
        report.append(f"    {name:12} {len(items):5d}  {min(arrivals):.3f} / {min(early_arr):.3f}  {max(arrivals):.3f} / {max(early_arr):.3f}"
                      f"  levels {min(depths)}-{max(depths)}  latest: {walked:.0f} um walked, {straight:.0f} um straight")

    def describe(arrival, net, sink):
        stages = paths[sink["pin"]]
        e_sink = early_pin.get(sink["pin"])
        out = [f"{sink['pin']}  routed {arrival:.3f} ns, tree step {e_sink['arrival_ns'] if e_sink else float('nan'):.3f} ns, region {region[net]}"]
        walked = 0.0
        gate_row = None
        for stage_net, drv, load in stages:
            cell = drv["cell"] if drv else "port"
            routed = sum(lengths.get(stage_net, {}).values())
            e_load = early_pin.get(load["pin"])
            e_drv = early_pin.get(drv["pin"]) if drv else None
            e_in = early_pin.get(late[stage_net]["driver_input"]["pin"]) if late[stage_net]["driver_input"] else None
            l_in = late[stage_net]["driver_input"]["arrival_ns"] if late[stage_net]["driver_input"] else 0.0
            stage_l = load["arrival_ns"] - l_in
            stage_e = (e_load["arrival_ns"] - (e_in["arrival_ns"] if e_in else 0.0)) if e_load else float("nan")
            fanout = len(late[stage_net]["loads"])
            mark = ""
            if drv and (PADDING.match(cell) or WEAK.match(cell)):
                mark = "pad"
            if drv and REGIONAL.match(drv["pin"].rsplit("/", 1)[0]):
                gate_row = drv
                walked = 0.0
            step = abs(load["x_um"] - drv["x_um"]) + abs(load["y_um"] - drv["y_um"]) if drv else 0.0
            walked += step
            out.append(f"    {stage_net[:40]:40} {cell[16:]:12} fo {fanout:3d} to ({load['x_um']:7.1f},{load['y_um']:7.1f}) "
                       f"step {step:5.0f} um, net {routed:5.0f} um; at {load['arrival_ns']:.3f} / "
                       f"{e_load['arrival_ns'] if e_load else float('nan'):.3f}; stage {stage_l:.3f} / {stage_e:.3f} {mark}")
            stage_sums[classes[stage_net]][0] += stage_l
            stage_sums[classes[stage_net]][1] += stage_e if not math.isnan(stage_e) else 0.0
        if gate_row:
            direct = abs(sink["x_um"] - gate_row["x_um"]) + abs(sink["y_um"] - gate_row["y_um"])
            out.append(f"    {walked:.0f} um walked from the regional gate, {direct:.0f} um straight")
        return out

    listed = sinks[:count]
    lines = []
    for item in listed:
        lines.extend(describe(*item))
    per_path = {k: (v[0] / count, v[1] / count) for k, v in stage_sums.items()}
    stage_sums.clear()
    report.append(f"Latest {count} sinks (1%), {sum(1 for a, n, s in listed if padded(paths[s['pin']]))} of them padded; "
                  "stage delay (driver input to load pin) by the net's class, per path, routed / tree step, ns:")
    for cls, (late_sum, early_sum) in per_path.items():
        report.append(f"    {cls:12} {late_sum:.3f} / {early_sum:.3f}")
    report.append("Slowest unpadded branches (the five latest sinks without padding):")
    for item in unpadded[:5]:
        report.extend(describe(*item))
    report.append("Latest sinks:")
    report.extend(lines[:300])
    report.append("")

    # ---- leaf gates -------------------------------------------------------
    leaf_rows = []
    for name, entry in late.items():
        drv = entry["driver"]
        if drv is None or not GATE.match(drv["cell"]) or REGIONAL.match(drv["pin"].rsplit("/", 1)[0]):
            continue
        # the bank: every sink below this gate's output, through buffers
        bank = []
        stack = [name]
        nets = []
        while stack:
            current = stack.pop()
            nets.append(current)
            for load in late[current]["loads"]:
                if load["role"] == "sink":
                    bank.append(load)
                else:
                    inst = load["pin"].rsplit("/", 1)[0]
                    if inst in net_of_inst_output:
                        stack.append(net_of_inst_output[inst])
        if not bank:
            continue
        clk_l = entry["driver_input"]["arrival_ns"]
        latest_l = max(b["arrival_ns"] for b in bank)
        e_in = early_pin.get(entry["driver_input"]["pin"])
        e_bank = [early_pin[b["pin"]]["arrival_ns"] for b in bank if b["pin"] in early_pin]
        xs = [b["x_um"] for b in bank]
        ys = [b["y_um"] for b in bank]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        cx, cy = statistics.mean(xs), statistics.mean(ys)
        distance = abs(cx - drv["x_um"]) + abs(cy - drv["y_um"])
        load_max = sum(spef_l.get(n, (0.0, 0.0))[0] for n in nets) * 1e3
        load_est = sum(spef_e.get(n, (0.0, 0.0))[0] for n in nets) * 1e3
        buffers = len(nets) - 1
        leaf_rows.append(dict(gate=drv["pin"].rsplit("/", 1)[0], region=region[name], bits=len(bank), buffers=buffers,
                              span=span, distance=distance, load_est=load_est, load_max=load_max,
                              clk_max=clk_l, clk_est=e_in["arrival_ns"] if e_in else float("nan"),
                              delay_max=latest_l - clk_l,
                              delay_est=(max(e_bank) - e_in["arrival_ns"]) if e_in and e_bank else float("nan"),
                              slew_max=max(b["slew_ns"] for b in bank)))
    with open(os.path.join(args.out, "leaves.tsv"), "w") as handle:
        keys = list(leaf_rows[0].keys())
        handle.write("\t".join(keys) + "\n")
        for row in leaf_rows:
            handle.write("\t".join(f"{row[k]:.4f}" if isinstance(row[k], float) else str(row[k]) for k in keys) + "\n")
    report.append(f"Leaf gates with a bank: {len(leaf_rows)} (10th percentile / median / 90th / worst)")
    for key, label in (("bits", "bits"), ("buffers", "buffers below the gate"), ("span", "bank span, um (half perimeter)"),
                       ("distance", "gate to bank centre, um"), ("load_est", "bank load, tree step, fF"),
                       ("load_max", "bank load, routed, fF"), ("delay_est", "gate CLK to latest register, tree step, ns"),
                       ("delay_max", "gate CLK to latest register, routed, ns"), ("clk_est", "gate CLK arrival, tree step, ns"),
                       ("clk_max", "gate CLK arrival, routed, ns"), ("slew_max", "worst register slew in bank, routed, ns")):
        report.append(f"    {label:44} {quantiles([r[key] for r in leaf_rows if not math.isnan(r[key])])}")
    over = [r for r in leaf_rows if r["delay_max"] > 0.45]
    report.append(f"    banks over 0.45 ns routed: {len(over)}; gates over 100 um from their bank's centre: "
                  f"{sum(1 for r in leaf_rows if r['distance'] > 100)}, of those with 8 bits or more: "
                  f"{sum(1 for r in leaf_rows if r['distance'] > 100 and r['bits'] >= 8)}")
    report.append("")

    # ---- SRAM channels ------------------------------------------------------
    # Gaps between SRAMs side by side in one row; the clock's met4 wires that
    # run across the row inside a gap are counted.
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read()) if args.lef else None
    if not size:
        fail("no SRAM outline: give --lef with the macro's LEF")
    sram_w, sram_h = float(size.group(1)), float(size.group(2))
    report.append("Clock wires crossing SRAM rows on met4, by gap (um): gap x-range, row y-range, nets, wire length")
    rows = collections.defaultdict(list)
    for name, x, y, orient in macros:
        rows[round(y, 1)].append((x, name))
    crossings = []
    for y, members in sorted(rows.items()):
        members.sort()
        for (x1, n1), (x2, n2) in zip(members, members[1:]):
            gap = (x1 + sram_w, x2)
            if gap[1] <= gap[0]:
                continue
            nets = set()
            length = 0.0
            for net, segs in segments.items():
                for layer, ax, ay, bx, by in segs:
                    if layer != "met4" or ax != bx:
                        continue
                    if gap[0] <= ax <= gap[1] and min(ay, by) < y + sram_h and max(ay, by) > y:
                        nets.add(net)
                        length += min(max(ay, by), y + sram_h) - max(min(ay, by), y)
            crossings.append((gap, y, len(nets), length, n1, n2))
            report.append(f"    {gap[0]:7.1f}-{gap[1]:7.1f}  row {y:7.1f}-{y + sram_h:7.1f}  {n1} | {n2}: {len(nets)} nets, {length:.0f} um")
    if not macros:
        fail("no SRAM in the DEF")

    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(text)
    print(text[:6000])


if __name__ == "__main__":
    main()
