# ---------------------------------------------------------------------------
# power_summary.py  Idle against full-load standard-cell power
# ---------------------------------------------------------------------------
# python3 scripts/power_summary.py IDLE.json IDLE.log FULL.json FULL.log

import json
import re
import sys

IDLE_LIMIT = 0.15
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
UNANNOTATED_LIMIT = 0.01


def window(report_path, log_path):
    with open(report_path) as handle:
        groups = json.load(handle)
    with open(log_path) as handle:
        log = handle.read()
    annotated = re.search(r"^\s*saif\s+(\d+)", log, flags=re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", log, flags=re.M)
    if not annotated or not unannotated:
        raise ValueError(f"no activity annotation in {log_path}")
    figures = {group: groups[group]["total"] * 1e3 for group in CELL_GROUPS + ["Macro"]}
    figures["cells"] = sum(figures[group] for group in CELL_GROUPS)
    figures["annotated"] = int(annotated.group(1))
    figures["unannotated"] = int(unannotated.group(1))
    return figures


def main(arguments):
    if len(arguments) != 4:
        print("usage: power_summary.py IDLE.json IDLE.log FULL.json FULL.log")
        return 2
    try:
        idle = window(arguments[0], arguments[1])
        full = window(arguments[2], arguments[3])
    except (OSError, ValueError, KeyError) as error:
        print(f"power_summary: FAIL, report unreadable ({error})")
        return 1

    print(f"{'power, mW, tt_025C_1v80':26s} {'idle':>9s} {'full load':>10s}")
    for group in CELL_GROUPS:
        print(f"  {group:24s} {idle[group]:9.3f} {full[group]:10.3f}")
    print(f"  {'standard cells':24s} {idle['cells']:9.3f} {full['cells']:10.3f}")
    print(f"  {'SRAMs (not counted)':24s} {idle['Macro']:9.3f} {full['Macro']:10.3f}")
    print(f"  {'pins annotated':24s} {idle['annotated']:9d} {full['annotated']:10d}")
    print(f"  {'pins unannotated':24s} {idle['unannotated']:9d} {full['unannotated']:10d}")

    failures = []
    for name, figures in (("idle", idle), ("full load", full)):
        pins = figures["annotated"] + figures["unannotated"]
        if pins == 0 or figures["unannotated"] > UNANNOTATED_LIMIT * pins:
            failures.append(f"{name} activity covers {figures['annotated']} of {pins} pins")
    if full["cells"] <= 0.0:
        failures.append("no full-load power")
        ratio = float("inf")
    else:
        ratio = idle["cells"] / full["cells"]
    print(f"power_summary: idle {idle['cells']:.3f} mW is {100 * ratio:.1f}% of full load {full['cells']:.3f} mW, "
          f"at most {100 * IDLE_LIMIT:.0f}% allowed")
    if ratio > IDLE_LIMIT:
        failures.append(f"idle at {100 * ratio:.1f}% of full load")
    if failures:
        print(f"power_summary: FAIL, {'; '.join(failures)}")
        return 1
    print("power_summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
