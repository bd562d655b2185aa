# ---------------------------------------------------------------------------
# eco2_bad_inputs.py  Faulty copies of an ECO result for the checks
# ---------------------------------------------------------------------------
# python3 eco/eco2_bad_inputs.py def FINAL.def CHANGES.json WINDOWS OUT_DIR
# $PYTHON_EXE eco/eco2_bad_inputs.py gds FINAL.gds OUT.gds

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def write_copy(design, replaced, path):
    with open(path, "w") as channel:
        position = 0
        for first, last, lines in sorted(replaced):
            channel.writelines(design.lines[position:first])
            channel.writelines(lines)
            position = last + 1
        channel.writelines(design.lines[position:])
    print(f"eco2_bad_inputs: wrote {path}")


def bad_defs(final_path, changes_path, windows_path, out_dir):
    from eco2_layout import Def
    design = Def(final_path)
    with open(changes_path) as channel:
        changes = json.load(channel)["nets"]
    with open(windows_path) as channel:
        window = [int(value) for value in channel.readline().split()]
    os.makedirs(out_dir, exist_ok=True)

    # A held net in the first area with one met1 wire moved up by a track
    for name, (first, last) in design.nets.items():
        if name in changes:
            continue
        lines = design.lines[first:last + 1]
        for offset, line in enumerate(lines):
            match = re.match(r"(\s+(?:NEW|\+ ROUTED) met1 \( )(\d+) (\d+)( \) \( \d+ \* \).*)", line)
            if match and window[0] < int(match.group(2)) < window[2] and window[1] < int(match.group(3)) < window[3]:
                moved = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 340}{match.group(4)}\n"
                changed = lines[:offset] + [moved] + lines[offset + 1:]
                write_copy(design, [(first, last, changed)], os.path.join(out_dir, "moved_held.def"))
                print(f"eco2_bad_inputs: net {name}: {line.strip()} moved by 0.34 um")
                break
        else:
            continue
        break

    # A changed net with a via to met4 and a met4 wire added
    routed = [name for name, entry in changes.items() if entry["route"] == "full"]
    name = routed[0]
    first, last = design.nets[name]
    net = design.net(name)
    point = re.search(r"\( (\d+) (\d+) \)", net.statements[0].text)
    x, y = int(point.group(1)), int(point.group(2))
    lines = list(design.lines[first:last + 1])
    lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + "\n"
    lines += [f"      NEW met3 ( {x} {y} ) M3M4_PR\n", f"      NEW met4 ( {x} {y} ) ( * {y + 2000} ) ;\n"]
    write_copy(design, [(first, last, lines)], os.path.join(out_dir, "upper_added.def"))
    print(f"eco2_bad_inputs: net {name}: via to met4 and 2 um of met4 added")

    # A new net with its longest wire taken out
    lines = list(design.lines[first:last + 1])
    wires = [(index, line) for index, line in enumerate(lines) if re.search(r"\) \( [\d*]+ [\d*]+ \)", line)]

    def length(line):
        values = re.findall(r"\( ([\d*]+) ([\d*]+) \)", line)
        (x1, y1), (x2, y2) = values[0], values[1]
        return abs(int(x2) - int(x1)) if x2 != "*" else abs(int(y2) - int(y1))

    index, line = max(wires, key=lambda item: length(item[1]))
    if line.strip().startswith("+ ROUTED"):
        lines[index + 1] = lines[index + 1].replace("NEW", "+ ROUTED", 1)
    elif index == len(lines) - 1:
        lines[index - 1] = lines[index - 1].rstrip() + " ;\n"
    del lines[index]
    write_copy(design, [(first, last, lines)], os.path.join(out_dir, "open.def"))
    print(f"eco2_bad_inputs: net {name}: {line.strip()} taken out")


def bad_gds(final_path, out_path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(final_path)
    top = layout.top_cell()
    index = layout.find_layer(db.LayerInfo(71, 20))
    shape = next(iter(top.shapes(index).each()))
    before = str(shape)
    shape.transform(db.Trans(db.Vector(460, 0)))
    layout.write(out_path)
    print(f"eco2_bad_inputs: met4 shape {before} moved by 0.46 um into {out_path}")


if __name__ == "__main__":
    if sys.argv[1] == "def":
        bad_defs(*sys.argv[2:6])
    elif sys.argv[1] == "gds":
        bad_gds(*sys.argv[2:4])
    else:
        sys.exit(f"eco2_bad_inputs: unknown kind {sys.argv[1]}")
