# ---------------------------------------------------------------------------
# saif_window.py  SAIF of a run cut down to its dump window
# ---------------------------------------------------------------------------
# python3 scripts/saif_window.py IN.saif OUT.saif START_NS END_NS

import re
import sys

UNITS_PER_NS = {"1fs": 1e6, "1ps": 1e3, "10ps": 1e2, "100ps": 1e1, "1ns": 1.0}


def main(arguments):
    if len(arguments) != 4:
        print("usage: saif_window.py IN.saif OUT.saif START_NS END_NS")
        return 2
    source, target = arguments[:2]
    start_ns, end_ns = (int(value) for value in arguments[2:])
    with open(source) as handle:
        text = handle.read()

    scale = re.search(r"\(TIMESCALE\s+(\S+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration or scale.group(1) not in UNITS_PER_NS:
        print(f"saif_window: FAIL, {source} has no readable TIMESCALE or DURATION")
        return 1
    units = UNITS_PER_NS[scale.group(1)]
    start = round(start_ns * units)
    end = round(end_ns * units)

    # The simulator counts toggles and high time from the dump on, but its
    # duration and low time from time zero. The run must stop at the window's
    # end, and the time before the window comes off both.
    if int(duration.group(1)) != end:
        print(f"saif_window: FAIL, {source} lasts {duration.group(1)} units, the window ends at {end}")
        return 1
    text = text.replace(duration.group(0), f"(DURATION {end - start})", 1)
    negative = 0

    def shift(match):
        nonlocal negative
        low = int(match.group(1)) - start
        if low < 0:
            negative += 1
            low = 0
        return f"(T0 {low})"

    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    if negative:
        print(f"saif_window: FAIL, {negative} nets were low for less time than the window's start")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"saif_window: {target} covers {start_ns} to {end_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
