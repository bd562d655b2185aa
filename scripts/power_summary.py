# ---------------------------------------------------------------------------
# power_summary.py  Idle against full-load power, and its hand-off view
# ---------------------------------------------------------------------------
# python3 scripts/power_summary.py WORK_DIR [VIEW_PREFIX]

import csv
import json
import os
import re
import sys

IDLE_LIMIT = 0.15
SUM_TOLERANCE = 1e-4
COMPONENTS = ["internal", "switching", "leakage", "total"]
REPORT_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Total"]

# Window names as the workload run prints them
WINDOWS = [
    ("idle", "Idle",
     "after reset and ranging table initialisation, no burst on any lane and no register access"),
    ("full", "Full load",
     "all four lanes bursting FEC frames at line rate, 8 byte errors in every codeword, "
     "every sixth frame a REPORT"),
]

# Groups of the view, and the report_power group that holds each
GROUPS = [
    ("sequential", "Sequential", "Sequential"),
    ("combinational", "Combinational", "Combinational"),
    ("clock_gate", "Clock gates", "Clock"),
    ("clock_buffer", "Clock tree buffers and inverters", "Clock"),
]
CELL_GROUPS = [group for group, _, _ in GROUPS]

# Units by the instance path that the flat netlist keeps in the names of
# registers, latches and clock gates. Cells without one are listed by kind.
UNITS = [
    ("Lane front end",      "g_port[p].u_frontend",     r"g_port\[\d+\]\.u_frontend\.",     None),
    ("Lane FIFO",           "g_port[p].u_fifo",         r"g_port\[\d+\]\.u_fifo\.",         None),
    ("Port buffer",         "g_port[p].u_buffer",       r"g_port\[\d+\]\.u_buffer\.",       None),
    ("SRAM read capture",   "u_port*_ram_*, u_rng_ram", r"u_(port\d+_ram_[ab]|rng_ram)\.",  None),
    ("Decoder read ports",  "u_decoder.g_read_port[p]", r"u_decoder\.g_read_port\[\d+\]\.", None),
    ("Decoder scheduler",   "u_decoder.u_scheduler",    r"u_decoder\.u_scheduler\.",        None),
    ("Syndrome stage",      "u_decoder.u_syndrome",     r"u_decoder\.u_syndrome\.",         None),
    ("Key equation stage",  "u_decoder.u_key_equation", r"u_decoder\.u_key_equation\.",     None),
    ("Chien and Forney",    "u_decoder.u_chien_forney", r"u_decoder\.u_chien_forney\.",     None),
    ("Error queue",         "u_decoder.u_error_queue",  r"u_decoder\.u_error_queue\.",      None),
    ("Output stage",        "u_decoder.u_output_stage", r"u_decoder\.u_output_stage\.",     None),
    ("REPORT parser",       "u_parser",                 r"u_parser\.",                      None),
    ("Register bank",       "u_register_bank",          r"u_register_bank\.",               None),
    ("Clock control",       "u_clock_control",          r"u_clock_control\.",               None),
    ("Scan lockup latches", "scan_lockup_*",            r"scan_lockup_\d+_\d+$",            None),
    ("Other named cells",   "any other path",           r"[^.]+\.",                         None),
    ("Clock tree",          "no unit path",             r"",                                "clock_buffer"),
    ("Logic",               "no unit path",             r"",                                None),
]


class ReportError(Exception):
    pass


def zero():
    return {component: 0.0 for component in COMPONENTS}


def add(into, figures):
    for component in COMPONENTS:
        into[component] += figures[component]


# The last pattern is empty and takes any group, so every cell finds a row
def unit_of(name, group):
    return next(index for index, (_, _, pattern, kind) in enumerate(UNITS)
                if re.match(pattern, name) and kind in (None, group))


def read_windows(work):
    path = f"{work}/windows.tsv"
    try:
        with open(path) as handle:
            rows = {row["window"]: row for row in csv.DictReader(handle, delimiter="\t")}
        return {name: (int(rows[name]["start_ns"]), int(rows[name]["end_ns"])) for name, _, _ in WINDOWS}
    except (OSError, KeyError, ValueError) as error:
        raise ReportError(f"no window times in {path} ({error})")


def read_window(work, name):
    prefix = f"{work}/{name}"
    try:
        with open(f"{prefix}_power.log") as handle:
            log = handle.read()
        with open(f"{prefix}_groups.json") as handle:
            report = json.load(handle)
        with open(f"{prefix}_cells.json") as handle:
            cell_power = json.load(handle)
        with open(f"{prefix}_cells.tsv") as handle:
            cell_groups = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, ValueError) as error:
        raise ReportError(f"{name} window ({error})")

    annotated = re.search(r"^\s*saif\s+(\d+)\s*$", log, flags=re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", log, flags=re.M)
    netlist = re.search(r"^power_report: netlist (\S+)$", log, flags=re.M)
    parasitics = re.search(r"^power_report: (parasitics from \S+|no parasitics)", log, flags=re.M)
    if not annotated or not unannotated:
        raise ReportError(f"no activity annotation in {prefix}_power.log")
    if not netlist or not parasitics:
        raise ReportError(f"no netlist or parasitics line in {prefix}_power.log")

    groups = {}
    for group in REPORT_GROUPS:
        if group not in report:
            raise ReportError(f"group {group} missing from {prefix}_groups.json")
        groups[group] = {component: float(report[group][component]) * 1e3 for component in COMPONENTS}

    # report_power escapes brackets in names, get_full_name does not
    power = {}
    for entry in cell_power:
        power[re.sub(r"\\(.)", r"\1", entry["name"])] = {
            component: float(entry[component]) * 1e3 for component in COMPONENTS}
    if len(power) != len(cell_groups):
        raise ReportError(f"{len(power)} cells with power against {len(cell_groups)} classified")

    figures = {
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
        "netlist": netlist.group(1),
        "parasitics": parasitics.group(1),
        "groups": {group: zero() for group in CELL_GROUPS + ["macro"]},
        "counts": {group: 0 for group in CELL_GROUPS + ["macro"]},
        "units": [zero() for _ in UNITS],
        "unit_counts": [0 for _ in UNITS],
        "cells": zero(),
    }
    for row in cell_groups:
        cell, group = row["cell"], row["group"]
        if cell not in power or group not in figures["groups"]:
            raise ReportError(f"cell {cell} of group {group} has no power")
        add(figures["groups"][group], power[cell])
        figures["counts"][group] += 1
        if group != "macro":
            unit = unit_of(cell, group)
            add(figures["units"][unit], power[cell])
            figures["unit_counts"][unit] += 1
            add(figures["cells"], power[cell])

    # The cells must add up to the tool's own group totals
    sums = {group: zero() for group in REPORT_GROUPS}
    for group, _, report_group in GROUPS:
        add(sums[report_group], figures["groups"][group])
    add(sums["Macro"], figures["groups"]["macro"])
    add(sums["Total"], figures["cells"])
    add(sums["Total"], figures["groups"]["macro"])
    for group in REPORT_GROUPS:
        for component in COMPONENTS:
            expected = groups[group][component]
            if abs(sums[group][component] - expected) > SUM_TOLERANCE * max(abs(groups["Total"]["total"]), 1e-9):
                raise ReportError(f"{name} window: {group} {component} adds up to "
                                  f"{sums[group][component]:.6f} mW, reported {expected:.6f} mW")
    return figures


def milliwatts(value, width):
    # Negative internal power of a quiet cell can round to -0.0000
    return f"{round(value, 4) + 0.0:{width}.4f}"


def view_lines(windows, figures, verdict):
    idle, full = figures["idle"], figures["full"]
    lines = [
        "brx power at tt_025C_1v80",
        f"  netlist     {idle['netlist']}",
        f"  parasitics  {idle['parasitics'].replace('parasitics from ', '')}",
        "  activity    SAIF of each window, from the testbench's workload run on the netlist",
        "",
        "Windows",
        f"  {'window':10s} {'start ns':>9s} {'end ns':>9s}  traffic",
    ]
    for name, label, traffic in WINDOWS:
        start, end = windows[name]
        lines.append(f"  {label:10s} {start:9d} {end:9d}  {traffic}")

    heading = " ".join(f"{component:>9s}" for component in COMPONENTS)
    lines += [
        "",
        "Power by group, mW",
        f"  {'':32s} {WINDOWS[0][1]:^39s}   {WINDOWS[1][1]:^39s}",
        f"  {'':32s} {heading}   {heading}",
    ]

    def row(label, left, right):
        values = "   ".join(" ".join(milliwatts(side[component], 9) for component in COMPONENTS)
                            for side in (left, right))
        return f"  {label:32s} {values}"

    for group, label, _ in GROUPS:
        lines.append(row(label, idle["groups"][group], full["groups"][group]))
    lines.append(row("Standard cells", idle["cells"], full["cells"]))
    lines.append(row("SRAMs, estimate", idle["groups"]["macro"], full["groups"]["macro"]))

    lines += [
        "",
        "Standard-cell power by unit, mW",
        f"  {'unit':22s} {'instance path':26s} {'cells':>6s} {'idle':>9s} {'full load':>10s}",
    ]
    for index, (label, path, _, _) in enumerate(UNITS):
        lines.append(f"  {label:22s} {path:26s} {idle['unit_counts'][index]:6d} "
                     f"{milliwatts(idle['units'][index]['total'], 9)} "
                     f"{milliwatts(full['units'][index]['total'], 10)}")
    lines.append(f"  {'Standard cells':22s} {'':26s} {sum(idle['unit_counts']):6d} "
                 f"{milliwatts(idle['cells']['total'], 9)} {milliwatts(full['cells']['total'], 10)}")

    lines += [
        "",
        "Activity annotation",
        f"  {'':22s} {'idle':>9s} {'full load':>10s}",
        f"  {'pins annotated':22s} {idle['annotated']:9d} {full['annotated']:10d}",
        f"  {'pins unannotated':22s} {idle['unannotated']:9d} {full['unannotated']:10d}",
        "",
        "SRAM power rests on the typical-only Liberty view of the macro and is an estimate.",
        "The idle ratio counts standard cells only.",
        verdict,
    ]
    return [line.rstrip() for line in lines]


def table_rows(windows, figures):
    rows = [["window", "start_ns", "end_ns", "section", "item", "cells",
             "internal_mw", "switching_mw", "leakage_mw", "total_mw"]]
    for name, _, _ in WINDOWS:
        window = figures[name]
        start, end = windows[name]

        def add_row(section, item, count, values):
            rows.append([name, start, end, section, item, count] + [f"{values[c]:.6f}" for c in COMPONENTS])

        for group, _, _ in GROUPS:
            add_row("group", group, window["counts"][group], window["groups"][group])
        add_row("group", "standard_cells", sum(window["unit_counts"]), window["cells"])
        add_row("sram_estimate", "macro", window["counts"]["macro"], window["groups"]["macro"])
        for index, (label, _, _, _) in enumerate(UNITS):
            add_row("unit", re.sub(r"\W+", "_", label.lower()), window["unit_counts"][index], window["units"][index])
    return rows


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: power_summary.py WORK_DIR [VIEW_PREFIX]")
        return 2
    work = arguments[0]
    try:
        windows = read_windows(work)
        figures = {name: read_window(work, name) for name, _, _ in WINDOWS}
    except (ReportError, KeyError, TypeError, ValueError) as error:
        print(f"power_summary: FAIL, report unreadable ({error})")
        return 1
    idle, full = figures["idle"], figures["full"]

    # Figures that cannot be trusted leave no view behind
    faults = []
    for key in ("netlist", "parasitics"):
        if idle[key] != full[key]:
            faults.append(f"the windows differ in {key}")
    for name, label, _ in WINDOWS:
        window = figures[name]
        if window["annotated"] == 0 or window["unannotated"] > 0:
            faults.append(f"{label.lower()} activity covers {window['annotated']} pins, "
                          f"{window['unannotated']} without")
    if full["cells"]["total"] <= 0.0:
        faults.append("no full-load power")
    if faults:
        print(f"power_summary: FAIL, {'; '.join(faults)}")
        return 1

    # A release with a power target of its own names it in POWER_FULL_LIMIT_MW
    try:
        full_limit = float(os.environ["POWER_FULL_LIMIT_MW"]) if os.environ.get("POWER_FULL_LIMIT_MW") else None
    except ValueError:
        print(f"power_summary: FAIL, POWER_FULL_LIMIT_MW={os.environ['POWER_FULL_LIMIT_MW']} is no number")
        return 1
    ratio = idle["cells"]["total"] / full["cells"]["total"]
    misses = []
    if ratio > IDLE_LIMIT:
        misses.append(f"idle at {100 * ratio:.1f}% of full load")
    if full_limit is not None and full["cells"]["total"] > full_limit:
        misses.append(f"full load {full['cells']['total']:.3f} mW over {full_limit:.2f} mW")
    limits = f"at most {100 * IDLE_LIMIT:.0f}% allowed"
    if full_limit is not None:
        limits += f", full load at most {full_limit:.2f} mW"
    verdict = (f"power_summary: idle {idle['cells']['total']:.3f} mW is {100 * ratio:.1f}% of full load "
               f"{full['cells']['total']:.3f} mW, {limits}: "
               + (f"FAIL, {'; '.join(misses)}" if misses else "PASS"))
    lines = view_lines(windows, figures, verdict)
    print("\n".join(lines))

    if len(arguments) == 2:
        with open(f"{arguments[1]}.txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(f"{arguments[1]}.tsv", "w", newline="") as handle:
            csv.writer(handle, delimiter="\t", lineterminator="\n").writerows(table_rows(windows, figures))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
