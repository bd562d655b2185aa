# ---------------------------------------------------------------------------
# clock_summary.py  Clock latency and skew by gate and domain
# ---------------------------------------------------------------------------
# python3 scripts/clock_summary.py [--table OUT.tsv] CORNER.tsv...
# Exit 0 when every target is met, 1 when one is missed, 2 without figures.

import argparse
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# ---------------------------------------------------------------------------
# Limits, ns, at every corner
# ---------------------------------------------------------------------------
# "gate" bounds the arrival at each clock gate of the domain, "insertion" the
# latest sink and "skew" the spread of the sinks over all regions.
LIMITS = {
    "core_clk": {"insertion": 3.5, "skew": 0.6, "gate": 1.2},
    "rx_clk0":  {"insertion": 3.0, "skew": 0.5},
    "rx_clk1":  {"insertion": 3.0, "skew": 0.5},
    "rx_clk2":  {"insertion": 3.0, "skew": 0.5},
    "rx_clk3":  {"insertion": 3.0, "skew": 0.5},
    "reg_clk":  {"skew": 0.6},
}

# Regional and lane gates by region name, as the per-corner report files
# its sinks
REGIONS = {
    "core_clk": ["u_gate_port0", "u_gate_port1", "u_gate_port2", "u_gate_port3", "u_gate_dec", "u_gate_rpt"],
    "rx_clk0":  ["u_gate_rx0"],
    "rx_clk1":  ["u_gate_rx1"],
    "rx_clk2":  ["u_gate_rx2"],
    "rx_clk3":  ["u_gate_rx3"],
}

COLUMNS = ["corner", "kind", "name", "clock", "region", "sinks", "gate", "gate_limit", "arrival_min", "arrival_max",
           "insertion", "insertion_limit", "skew", "skew_limit", "status"]


def read_figures(paths):
    figures = {}
    notes = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    notes.append(line[1:].strip())
                    continue
                corner, item, value = line.rstrip("\n").split("\t")
                figures[(corner, item)] = float(value)
    return figures, notes


# Leaf items read CLOCK/leaf/REGION/INSTANCE/FIELD, and the instance may
# hold any character but a tab.
def leaf_gates(figures, corner, clock):
    leaves = {}
    for (item_corner, item), value in figures.items():
        if item_corner != corner or not item.startswith(f"{clock}/leaf/"):
            continue
        region, rest = item[len(clock) + 6:].split("/", 1)
        instance, field = rest.rsplit("/", 1)
        leaves.setdefault((region, instance), {})[field] = value
    return leaves


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def region_label(region):
    return "ungated" if region == "ungated" else region.removeprefix("u_gate_").upper()


def check(value, limit, name, failures):
    if limit is not None and value is None:
        failures.append(f"{name} missing")
    elif limit is not None and value > limit:
        failures.append(name)


# A domain without gates gets its domain row only.
def corner_rows(figures, corner):
    clocks = list(LIMITS) + sorted({item.split("/")[0] for c, item in figures if c == corner} - set(LIMITS))
    region_rows = []
    leaf_rows = []
    domain_rows = []
    for clock in clocks:
        limits = LIMITS.get(clock, {})
        regions = sorted({item.split("/")[1] for c, item in figures
                          if c == corner and item.startswith(clock + "/") and item.endswith("/sinks")
                          and item.count("/") == 2},
                         key=lambda region: (region == "ungated", region))
        lows = []
        highs = []
        absent = [region for region in REGIONS.get(clock, []) if region not in regions]
        for region in absent:
            region_rows.append({
                "corner": corner, "kind": "region", "name": region_label(region), "clock": clock,
                "region": region_label(region), "sinks": None, "gate": None, "gate_limit": limits.get("gate"),
                "arrival_min": None, "arrival_max": None, "insertion": None, "insertion_limit": None,
                "skew": None, "skew_limit": None, "failures": ["region missing"]})
        for region in regions:
            low = figures[(corner, f"{clock}/{region}/min")]
            high = figures[(corner, f"{clock}/{region}/max")]
            lows.append(low)
            highs.append(high)
            gate = figures.get((corner, f"{clock}/{region}/gate"))
            failures = []
            if region != "ungated":
                check(gate, limits.get("gate"), "gate", failures)
            region_rows.append({
                "corner": corner, "kind": "region", "name": region_label(region), "clock": clock,
                "region": region_label(region), "sinks": int(figures[(corner, f"{clock}/{region}/sinks")]), "gate": gate,
                "gate_limit": limits.get("gate") if region != "ungated" else None,
                "arrival_min": low, "arrival_max": high, "insertion": None, "insertion_limit": None,
                "skew": high - low, "skew_limit": None, "failures": failures})
        if regions == ["ungated"]:
            region_rows.pop()

        # Leaf gates have no limit of their own, because their banks count in
        # the region and domain figures.
        for (region, instance), fields in sorted(leaf_gates(figures, corner, clock).items(),
                                                 key=lambda entry: (entry[0][0] == "ungated", entry[0][0],
                                                                    natural(entry[0][1]))):
            failures = [f"{field} missing" for field in ("gate", "sinks") if field not in fields]
            leaf_rows.append({
                "corner": corner, "kind": "leaf", "name": instance, "clock": clock, "region": region_label(region),
                "sinks": int(fields["sinks"]) if "sinks" in fields else None, "gate": fields.get("gate"),
                "gate_limit": None, "arrival_min": fields.get("min"), "arrival_max": fields.get("max"),
                "insertion": None, "insertion_limit": None,
                "skew": fields["max"] - fields["min"] if "min" in fields else None, "skew_limit": None,
                "failures": failures})

        insertion = figures.get((corner, f"{clock}/insertion"))
        skew = figures.get((corner, f"{clock}/skew"))
        failures = []
        check(insertion, limits.get("insertion"), "insertion", failures)
        check(skew, limits.get("skew"), "skew", failures)
        sinks = figures.get((corner, f"{clock}/sinks"))
        domain_rows.append({
            "corner": corner, "kind": "domain", "name": clock, "clock": clock, "region": None,
            "sinks": int(sinks) if sinks is not None else None, "gate": None, "gate_limit": None,
            "arrival_min": min(lows) if lows else None, "arrival_max": max(highs) if highs else None,
            "insertion": insertion, "insertion_limit": limits.get("insertion"),
            "skew": skew, "skew_limit": limits.get("skew"),
            "failures": failures})
    return region_rows, leaf_rows, domain_rows


def number(value, width=6, places=3):
    return f"{value:{width}.{places}f}" if value is not None else f"{'-':>{width}s}"


def limit(value):
    return number(value, places=2)


def status(row):
    return "FAIL " + ", ".join(row["failures"]) if row["failures"] else "ok"


def sink_count(row):
    return f"{row['sinks']:6d}" if row["sinks"] is not None else f"{'-':>6s}"


def span(row):
    if row["arrival_min"] is None:
        return f"{'-':>14s}"
    return f"{row['arrival_min']:5.3f} .. {row['arrival_max']:5.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="tab-separated copy of the rows")
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()

    try:
        figures, notes = read_figures(arguments.paths)
    except (OSError, ValueError) as error:
        print(f"clock_summary: FAIL, figures unreadable ({error})")
        return 2

    print("Clock arrivals in ns at the clock pins of registers, latches and SRAMs, without")
    print("derates. A region holds the sinks behind its regional or lane gate, leaf gates")
    print("included. The flip-flop behind each regional and lane gate's enable stands at the")
    print("root by design, so it is left out of the arrival ranges and skews, but counted in")
    print("the insertion delay. Leaf gates are listed with their banks and have no limit.")
    for note in notes:
        print(f"  {note}")

    rows = []
    targets = set()
    missing = []
    leaves = set()
    for corner in CORNERS:
        if (corner, "core_clk/insertion") not in figures:
            missing.append(corner)
            continue
        region_rows, leaf_rows, domain_rows = corner_rows(figures, corner)
        rows += region_rows + leaf_rows + domain_rows
        leaves.update(row["name"] for row in leaf_rows)
        for row in region_rows + domain_rows:
            targets.update((row["name"], item) for item in ("gate", "insertion", "skew")
                           if row[f"{item}_limit"] is not None)

        print()
        print(f"Corner {corner}")
        print()
        print(f"{'Region':10s} {'Clock':9s} {'Sinks':>6s}  {'Pin to gate':>11s} {'Limit':>6s}  "
              f"{'Arrivals':>16s}  {'Skew':>6s}  Status")
        for row in region_rows:
            print(f"{row['name']:10s} {row['clock']:9s} {sink_count(row)}  {number(row['gate'], 11)} "
                  f"{limit(row['gate_limit'])}  {span(row):>16s}  {number(row['skew'])}  {status(row)}")
        print()
        if leaf_rows:
            width = max(len("Leaf gate"), *(len(row["name"]) for row in leaf_rows))
            print(f"{'Leaf gate':{width}s} {'Clock':9s} {'Region':10s} {'Sinks':>6s}  {'Pin to gate':>11s}  "
                  f"{'Arrivals':>16s}  {'Skew':>6s}  Status")
            for row in leaf_rows:
                print(f"{row['name']:{width}s} {row['clock']:9s} {row['region']:10s} {sink_count(row)}  "
                      f"{number(row['gate'], 11)}  {span(row):>16s}  {number(row['skew'])}  {status(row)}")
        else:
            print("No leaf gates")
        print()
        print(f"{'Domain':10s} {'Sinks':>6s}  {'Arrivals':>16s}  {'Insertion':>9s} {'Limit':>6s}  "
              f"{'Skew':>6s} {'Limit':>6s}  Status")
        for row in domain_rows:
            print(f"{row['name']:10s} {sink_count(row)}  {span(row):>16s}  {number(row['insertion'], 9)} "
                  f"{limit(row['insertion_limit'])}  {number(row['skew'])} {limit(row['skew_limit'])}  {status(row)}")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                row = dict(row, status=status(row))
                cells = []
                for column in COLUMNS:
                    value = row[column]
                    cells.append("" if value is None else f"{value:.4f}" if isinstance(value, float) else str(value))
                handle.write("\t".join(cells) + "\n")

    print()
    misses = {(row["name"], item) for row in rows for item in row["failures"]}
    missing += sorted({f"{name} {item.split()[0]}" for name, item in misses if item.endswith(" missing")})
    if missing:
        print(f"clock_summary: FAIL, no figures for {', '.join(missing)}")
        return 2
    if misses:
        print(f"clock_summary: FAIL, {len(misses)} of {len(targets)} targets missed at one corner or more")
        return 1
    print(f"clock_summary: PASS, {len(targets)} targets met at {len(CORNERS)} corners, {len(leaves)} leaf gates listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
