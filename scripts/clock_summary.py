# ---------------------------------------------------------------------------
# clock_summary.py  Clock latency and skew against the targets
# ---------------------------------------------------------------------------
# python3 scripts/clock_summary.py CORNER.tsv...

import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CORE_REGIONS = ["u_gate_port0", "u_gate_port1", "u_gate_port2", "u_gate_port3", "u_gate_dec", "u_gate_rpt"]
LANES = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]

# ---------------------------------------------------------------------------
# Targets, ns, at every corner
# ---------------------------------------------------------------------------
TARGETS = [("core_clk insertion", "core_clk/insertion", 3.5),
           ("core_clk skew", "core_clk/skew", 0.6)]
TARGETS += [(f"core_clk pin to {region}", f"core_clk/{region}/gate", 1.2) for region in CORE_REGIONS]
for lane in LANES:
    TARGETS += [(f"{lane} insertion", f"{lane}/insertion", 3.0),
                (f"{lane} skew", f"{lane}/skew", 0.5)]
TARGETS += [("reg_clk skew", "reg_clk/skew", 0.6)]


def main(paths):
    figures = {}
    for path in paths:
        try:
            with open(path) as handle:
                for line in handle:
                    corner, item, value = line.split("\t")
                    figures[(corner, item)] = float(value)
        except (OSError, ValueError) as error:
            print(f"clock_summary: FAIL, {path} unreadable ({error})")
            return 1

    missing = [corner for corner in CORNERS if (corner, "core_clk/insertion") not in figures]
    misses = 0
    print(f"{'target':28s} {'limit':>6s}  " + "  ".join(f"{corner:>12s}" for corner in CORNERS) + "  status")
    for name, item, limit in TARGETS:
        values = [figures.get((corner, item)) for corner in CORNERS]
        failed = any(value is None or value > limit for value in values)
        misses += failed
        cells = "  ".join(f"{value:12.3f}" if value is not None else f"{'-':>12s}" for value in values)
        print(f"{name:28s} {limit:6.2f}  {cells}  {'FAIL' if failed else 'ok'}")

    print()
    print("Sink arrivals by region, min to max, ns (enable flip-flops left out)")
    for clock in ["core_clk"] + LANES + ["reg_clk"]:
        regions = sorted({item.split("/")[1] for corner, item in figures
                          if item.startswith(clock + "/") and item.endswith("/sinks") and item.count("/") == 2})
        for region in regions:
            spans = []
            for corner in CORNERS:
                low = figures.get((corner, f"{clock}/{region}/min"))
                high = figures.get((corner, f"{clock}/{region}/max"))
                spans.append(f"{low:5.2f} to {high:5.2f}" if low is not None else f"{'-':>14s}")
            sinks = figures.get((CORNERS[0], f"{clock}/{region}/sinks"), 0)
            print(f"  {clock:9s} {region:14s} {int(sinks):6d} sinks  " + "  ".join(spans))

    if missing:
        print(f"clock_summary: FAIL, no figures for {', '.join(missing)}")
        return 1
    if misses:
        print(f"clock_summary: FAIL, {misses} of {len(TARGETS)} targets missed at one corner or more")
        return 1
    print(f"clock_summary: PASS, {len(TARGETS)} targets met at {len(CORNERS)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
