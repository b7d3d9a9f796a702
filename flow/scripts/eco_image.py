"""Picture of an ECO on a routed level: where its cells went.

Reads the start and final DEFs of the level and draws the die outline, the cells that the ECO added
(red), those that it placed again (yellow) and the places of the cells that it removed (cyan), over
the start's other cells in grey, each as a square at its origin. The DEF gives no cell sizes, so
macros show only as the areas that no cell covers. Fill, tap and decap cells are left out. Run with
a Python that has KLayout's module:

    python eco_image.py --start START.def --final FINAL.def --image OUT.png
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Units, die box and {name: (master, x, y)} of a DEF's placed components."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place:
            cells[name.replace("\\", "")] = (master, int(place.group(2)), int(place.group(3)))
    if not cells:
        sys.exit(f"eco_image: no placed component in {path}")
    return units, die, cells


def is_filler(master):
    return "FILLER" in master.upper() or master.startswith("TAPCELL") or "DECAP" in master.upper()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    units, die, start = read_def(args.start)
    _, _, final = read_def(args.final)
    # Half a square's side: a small mark for the start's cells, larger ones for the ECO's
    size = int(0.27 * units)
    added = [n for n in final if n not in start and not is_filler(final[n][0])]
    removed = [n for n in start if n not in final and not is_filler(start[n][0])]
    moved = [n for n in final if n in start and final[n][1:] != start[n][1:] and not is_filler(final[n][0])]
    other = [n for n in start if n in final and n not in moved and not is_filler(start[n][0])]
    print(f"eco_image: {len(added)} added, {len(moved)} placed again, {len(removed)} removed")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {
        "die": (layout.layer(1, 0), 0xffffff),
        "other": (layout.layer(2, 0), 0x505050),
        "removed": (layout.layer(3, 0), 0x00e0ff),
        "moved": (layout.layer(4, 0), 0xffe000),
        "added": (layout.layer(5, 0), 0xff2020),
    }
    top.shapes(layers["die"][0]).insert(db.Box(*die))
    marks = {"other": (other, final, size // 2), "removed": (removed, start, size * 3),
             "moved": (moved, final, size * 3), "added": (added, final, size * 2)}
    for key, (names, table, half) in marks.items():
        shapes = top.shapes(layers[key][0])
        for name in names:
            _, x, y = table[name]
            shapes.insert(db.Box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for key, (index, color) in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if key == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()
