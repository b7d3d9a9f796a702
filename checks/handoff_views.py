#!/usr/bin/env python3
import hashlib
import json
import os
import re
import sys
from pathlib import Path

USAGE = """usage: handoff_views.py layout LEVEL GDS LEF NETLIST LIBERTY... [--block GDS] --label-map LYT
       handoff_views.py figures REPORT MODE CORNER DEF GDS
       handoff_views.py manifest HANDOFF"""

SUPPLIES = {"VDD", "VSS"}


class Check:
    def __init__(self, name):
        self.name = name
        self.failed = False

    def result(self, good, text):
        print(f"{'ok  ' if good else 'FAIL'} {self.name}: {text}")
        self.failed = self.failed or not good

    def agree(self, what, expected, found, expected_name, found_name):
        lost = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if lost or extra:
            text = f"{what} of the {expected_name} and the {found_name} differ"
            if lost:
                text += f", {len(lost)} missing from the {found_name} ({', '.join(lost[:3])})"
            if extra:
                text += f", {len(extra)} only in the {found_name} ({', '.join(extra[:3])})"
            self.result(False, text)
        else:
            self.result(True, f"{len(expected)} {what} of the {expected_name} agree with the {found_name}")


# TEXT VIEWS
def lef_pins(path, level):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", text, re.S | re.M)
    if not macro:
        return None
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[name] = direction.group(1).lower() if direction else "none"
    return pins


def netlist_ports(path, level):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(level)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module.group(1), re.M):
        bits = [None]
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits = range(min(high, low), max(high, low) + 1)
        for name in (word.strip() for word in names.split(",")):
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction
    return ports


def liberty_pins(path, level):
    text = Path(path).read_text()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(level)}"?\s*\)\s*{{', text, re.M)
    if not cell:
        return None, None
    body = text[cell.end():]
    pins = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*{\s*direction\s*:\s*(\w+)', body, re.M):
        pins[name] = direction
    supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', body, re.M))
    return pins, supplies


# LAYOUT
def label_layers(lyt):
    # The kit's stream map gives the layer and datatype of each metal's pin labels.
    text = Path(lyt).read_text()
    pairs = re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", text)
    return {metal: (int(layer), int(datatype)) for metal, layer, datatype in pairs}


def layout(args):
    import klayout.db as db

    level, gds, lef, netlist = args[:4]
    rest = args[4:]
    block = None
    lyt = None
    libs = []
    while rest:
        word = rest.pop(0)
        if word == "--block":
            block = rest.pop(0)
        elif word == "--label-map":
            lyt = rest.pop(0)
        else:
            libs.append(word)
    check = Check(f"handoff layout {level}")
    for path in [gds, lef, netlist, lyt] + libs + ([block] if block else []):
        if not path or not Path(path).is_file():
            check.result(False, f"{path} is missing")
            return 1

    # GDS
    stream = db.Layout()
    stream.read(gds)
    tops = [cell.name for cell in stream.top_cells()]
    check.result(tops == [level], f"GDS top cell {', '.join(tops)}")
    top = stream.cell(level)
    if top is None:
        return 1
    gds_box = top.dbbox()

    # LEF, read by KLayout for the outline and the pin shapes
    abstract = db.Layout()
    abstract.read(lef)
    macro = abstract.cell(level)
    if macro is None:
        check.result(False, f"no macro {level} in {lef}")
        return 1
    outline = abstract.find_layer("OUTLINE")
    lef_box = db.DBox()
    if outline is not None:
        for shape in macro.shapes(outline).each():
            lef_box += shape.dbbox()
    same = abs(gds_box.left - lef_box.left) < 0.001 and abs(gds_box.bottom - lef_box.bottom) < 0.001 and \
        abs(gds_box.right - lef_box.right) < 0.001 and abs(gds_box.top - lef_box.top) < 0.001
    check.result(same, f"outline of the GDS {gds_box} and of the LEF {lef_box} (um)")

    # Pin labels of the LEF and where their shapes lie
    lef_shapes = {}
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        if not info.name.endswith(".LABEL"):
            continue
        metal = info.name.split(".")[0]
        pin_layer = abstract.find_layer(f"{metal}.PIN")
        for shape in macro.shapes(index).each(db.Shapes.STexts):
            point = shape.text_dpos
            boxes = lef_shapes.setdefault((shape.text_string, metal), [])
            if pin_layer is not None:
                probe = db.DBox(point, point)
                for found in macro.begin_shapes_rec_touching(pin_layer, probe).each():
                    boxes.append(found.shape().dbbox().transformed(found.dtrans()))

    # Pin labels of the GDS, each inside a LEF shape of its pin on the same metal
    gds_labels = {}
    for metal, (number, datatype) in label_layers(lyt).items():
        index = stream.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            gds_labels.setdefault(shape.text_string, []).append((metal, shape.text_dpos))
    check.agree("pins", sorted({name for name, _ in lef_shapes}), sorted(gds_labels), "LEF", "GDS labels")
    misplaced = []
    for name, places in gds_labels.items():
        for metal, point in places:
            boxes = lef_shapes.get((name, metal), [])
            if not any(box.enlarged(0.001, 0.001).contains(point) for box in boxes):
                misplaced.append(f"{name} on {metal} at {point}")
    check.result(not misplaced, f"{sum(len(places) for places in gds_labels.values())} GDS labels lie on their LEF pins"
                 + (f", {len(misplaced)} do not ({', '.join(misplaced[:3])})" if misplaced else ""))

    # Names and directions of the LEF, the netlist and every Liberty view
    pins = lef_pins(lef, level)
    signals = {name: direction for name, direction in (pins or {}).items() if name not in SUPPLIES}
    check.result(bool(signals) and SUPPLIES <= set(pins or {}), f"LEF macro {level} with {len(signals)} signal pins "
                 f"and supplies {', '.join(sorted(SUPPLIES & set(pins or {})))}")
    ports = netlist_ports(netlist, level)
    if ports is None:
        check.result(False, f"no module {level} in {netlist}")
    else:
        check.agree("ports and directions", [f"{n} {d}" for n, d in signals.items()],
                    [f"{n} {d}" for n, d in ports.items()], "LEF", "netlist")
    for lib in libs:
        lib_pins, supplies = liberty_pins(lib, level)
        if lib_pins is None:
            check.result(False, f"no cell {level} in {lib}")
            continue
        check.agree("pins and directions", [f"{n} {d}" for n, d in signals.items()],
                    [f"{n} {d}" for n, d in lib_pins.items()], "LEF", f"Liberty {Path(lib).name}")
        check.result(SUPPLIES <= supplies, f"supply pins of {Path(lib).name}: {', '.join(sorted(supplies))}")

    # The slices inside the top's GDS are the slice's own layout: the same shapes of its own, the same
    # placements and the same geometry in every cell below it. The merge may repeat shapes in a cell.
    if block:
        own = db.Layout()
        own.read(block)
        name = own.top_cell().name
        inner = stream.cell(name)
        if inner is None:
            check.result(False, f"no cell {name} in the GDS")
        else:
            copies = sum(1 for instance in top.each_inst() if instance.cell.name == name)
            differences = compare_cells(own, own.top_cell(), stream, inner)
            check.result(copies > 0 and not differences, f"{copies} instances of {name}, whose layout in the GDS "
                         + (f"differs from {Path(block).name}: {'; '.join(differences[:3])}" if differences
                            else f"equals {Path(block).name}"))
    return 1 if check.failed else 0


def xor_layers(first, first_cell, second, second_cell, recursive):
    import klayout.db as db

    differences = []
    for index in first.layer_indexes():
        info = first.get_info(index)
        other = second.find_layer(info.layer, info.datatype)
        if recursive:
            mine = db.Region(first_cell.begin_shapes_rec(index))
            theirs = db.Region(second_cell.begin_shapes_rec(other)) if other is not None else db.Region()
        else:
            mine = db.Region(first_cell.shapes(index))
            theirs = db.Region(second_cell.shapes(other)) if other is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            differences.append(f"{first_cell.name} on {info.layer}/{info.datatype}")
    return differences


def compare_cells(first, first_cell, second, second_cell):
    differences = xor_layers(first, first_cell, second, second_cell, False)
    placements = [sorted(f"{instance.cell.name} {instance.dcplx_trans}" for instance in cell.each_inst())
                  for cell in (first_cell, second_cell)]
    if placements[0] != placements[1]:
        differences.append(f"instances of {first_cell.name}")
    for child in first_cell.each_child_cell():
        cell = first.cell(child)
        other = second.cell(cell.name)
        if other is None:
            differences.append(f"no cell {cell.name}")
        else:
            differences += xor_layers(first, cell, second, other, True)
    return differences


# SIGN-OFF FIGURES
def figures(args):
    path, mode, corner, def_path, gds = args
    if not Path(path).is_file():
        print(f"no report {path}")
        return 1
    data = json.loads(Path(path).read_text())
    inputs = data.get("inputs", {})
    level = Path(gds).stem
    # The run read the final DEF and the GDS beside it. An ECO's run also read its start's DEF (its
    # frozen check) from another folder, so only the files of the final DEF's own folder count. The
    # run names them under the project's build folder, which may be a link: the path is made absolute
    # without following links.
    folder = Path(os.path.abspath(def_path)).parent.as_posix()
    for suffix, file in (("6_final.def", def_path), ("6_final.gds", gds)):
        keys = [key for key in inputs if f"/asap7/{level}/" in key and key.endswith(suffix)
                and folder.endswith("/" + Path(key).parent.as_posix())]
        if not keys or not Path(file).is_file() or inputs[keys[0]] != hashlib.sha256(Path(file).read_bytes()).hexdigest():
            print(f"the run of {path} did not judge {file}")
            return 1
    found = data.get("figures", {})
    values = []
    for kind in ("setup", "hold"):
        name = f"{kind}_slack_{mode}_{corner}_ns"
        if name not in found:
            print(f"no report figure {name} in {path}")
            return 1
        values.append(f"{found[name] * 1000:.3f}")
    print(" ".join(values))
    return 0


# MANIFEST
def manifest(args):
    handoff = Path(args[0])
    check = Check("handoff manifest")
    table = handoff / "manifest.tsv"
    if not table.is_file():
        check.result(False, f"{table} is missing")
        return 1
    listed = set()
    bad = []
    for line in table.read_text().splitlines()[1:]:
        name, size, digest, command = (line.split("\t") + ["", "", ""])[:4]
        listed.add(name)
        path = handoff / name
        if not command:
            bad.append(f"{name} has no command")
        elif not path.is_file():
            bad.append(f"{name} is missing")
        elif path.stat().st_size != int(size) or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            bad.append(f"{name} changed")
    present = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file() and path != table}
    bad += [f"{name} is not listed" for name in sorted(present - listed)]
    check.result(not bad and listed, f"{len(listed)} files listed" + (f", {len(bad)} wrong: {'; '.join(bad[:3])}" if bad else
                                                                    ", each with its size, SHA-256 and command"))
    return 1 if check.failed else 0


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    action, args = sys.argv[1], sys.argv[2:]
    if action == "layout" and len(args) >= 5:
        return layout(args)
    if action == "figures" and len(args) == 5:
        return figures(args)
    if action == "manifest" and len(args) == 1:
        return manifest(args)
    sys.exit(USAGE)


if __name__ == "__main__":
    sys.exit(main())
