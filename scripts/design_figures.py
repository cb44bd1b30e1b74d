#!/usr/bin/env python3
"""Vt mix, utilization and cell count of a shadow_sampler DEF."""

import argparse
import os
import re
import sys

PLANNED_CELLS = 50000
LEF_FILES = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef")
SLVT_SUFFIX = "_ASAP7_75t_SL"


class InputError(Exception):
    pass


def read_masters(paths):
    """Class and size in microns of every macro and site of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"] and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise InputError(f"LEF macro {name} has no class or size")
    return masters


def read_def(path):
    design = {"units": None, "rows": [], "components": []}
    inside = False
    ended = False
    expected = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    design["units"] = int(match.group(1))
                match = re.match(r"\s*ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if match:
                    design["rows"].append(match.groups())
                match = re.match(r"\s*COMPONENTS (\d+) ;", line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if line.strip().startswith("END COMPONENTS"):
                ended = True
                break
            statement += " " + line.strip()
            if statement.endswith(";"):
                words = statement.split()
                placed = re.search(r"\+ (PLACED|FIXED|COVER) ", statement) is not None
                design["components"].append((words[2], placed))
                statement = ""
    if design["units"] is None or not design["rows"] or not ended:
        raise InputError(f"{path}: no units, rows or complete COMPONENTS section")
    if len(design["components"]) != expected:
        raise InputError(f"{path}: {len(design['components'])} components, {expected} announced")
    return design


def core_area(design, masters):
    """Area of the box around all rows, in square microns."""
    units = design["units"]
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in masters:
            raise InputError(f"rows on the unknown site {site}")
        site_width, site_height = masters[site]["size"]
        x, y = int(x) / units, int(y) / units
        width = (int(columns) - 1) * int(step_x) / units + site_width
        height = (int(rows) - 1) * int(step_y) / units + site_height
        boxes.append((x, y, x + width, y + height))
    x1 = min(box[0] for box in boxes)
    y1 = min(box[1] for box in boxes)
    x2 = max(box[2] for box in boxes)
    y2 = max(box[3] for box in boxes)
    return (x2 - x1) * (y2 - y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="floorplan, placed or final DEF")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of the cells")
    parser.add_argument("--utilization-target", type=float, required=True,
                        help="percent of the core that the configuration's floorplan was sized for")
    parser.add_argument("--sram", default="fakeram_256x64", help="SRAM macro of the build")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        masters = read_masters([os.path.join(arguments.platform, "lef", name) for name in LEF_FILES + (arguments.sram + ".lef",)])
        design = read_def(arguments.def_file)
        core = core_area(design, masters)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"design figures: cannot read the input: {type(error).__name__}: {error}")
        print("DESIGN FIGURES FAIL")
        return 1

    # Cell groups
    cells = slvt = taps = fill = macros = unplaced = 0
    used_area = 0.0
    unknown = set()
    for master_name, placed in design["components"]:
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        area = master["size"][0] * master["size"][1]
        kind = master["class"]
        if kind.startswith("CORE SPACER"):
            fill += 1
            continue
        used_area += area
        if kind.startswith("BLOCK"):
            macros += 1
        elif kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            taps += 1
        else:
            cells += 1
            slvt += master_name.endswith(SLVT_SUFFIX)
            unplaced += not placed
    if unknown or cells == 0:
        print(f"design figures: no LEF for {', '.join(sorted(unknown)[:5]) or 'any cell'}")
        print("DESIGN FIGURES FAIL")
        return 1

    share = 100.0 * slvt / cells
    utilization = 100.0 * used_area / core
    print(f"design figures of {os.path.basename(arguments.def_file)}")
    print(f"  standard cells: {cells:,} ({cells - unplaced:,} placed) against the planned "
          f"{PLANNED_CELLS:,} ({100.0 * cells / PLANNED_CELLS:.1f}%), "
          f"besides {taps:,} taps, {fill:,} fill and decap cells and {macros} macros")
    print(f"  SLVT share: {slvt:,} of {cells:,} cells, {share:.1f}% (limit {arguments.slvt_limit:g}%; "
          f"{100.0 * slvt / (cells + taps):.1f}% with the taps counted)")
    print(f"  utilization: {utilization:.1f}% of the {core:,.0f} um2 core by cells, taps and macros "
          f"(target {arguments.utilization_target:g}% at the floorplan)")
    if share > arguments.slvt_limit:
        print("DESIGN FIGURES FAIL")
        return 1
    print("DESIGN FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
