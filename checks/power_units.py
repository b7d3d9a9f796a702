#!/usr/bin/env python3
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

USAGE = "usage: power_units.py CELLS LIBRARY.v TOP.v SLICE.v"

# UNITS
# Cells are placed in units by the names that synthesis and the clock tree gave them. The rest,
# buffers and logic without a register name, take the unit of the nearest named cell that they
# drive, or failing that of the nearest that drives them. Each slice copy counts in the slice units.
TOP_UNITS = (
    ("u_ingest.", "ingest"),
    ("u_qr.", "qr"),
    ("u_beam.", "beam"),
    ("u_regs.", "regs_reset"),
    ("u_reset.", "regs_reset"),
    ("u_arb_", "arbiters"),
    ("west_", "top_ports"),
    ("sym_ready", "top_ports"),
    ("chain_", "top_ports"),
    ("clkbuf", "top_clock"),
)
SLICE_UNITS = (
    ("g_column[", "slice_columns"),
    ("u_store.", "slice_store"),
    ("u_coef.", "slice_coef"),
    ("u_ctrl.", "slice_ctrl"),
    ("reset_n", "slice_ctrl"),
    ("clkbuf", "slice_clock"),
)
ORDER = list(dict.fromkeys(unit for _, unit in TOP_UNITS + SLICE_UNITS)) + ["unplaced"]

# Outputs of the cells that the library netlist does not hold.
EXTRA_OUTPUTS = {"fakeram_256x128": {"rd_out"}, "fakeram7_256x256": {"rd_out"}}


class CheckError(Exception):
    pass


def strip(name):
    return name.replace("\\", "").strip()


def modules(text):
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        yield match.group(1), match.group(2)


def library_outputs(path):
    outputs = {}
    for name, body in modules(path.read_text()):
        outputs[name] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
    outputs.update(EXTRA_OUTPUTS)
    return outputs


def instances(body):
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3)):
            for net in nets.strip("{}").split(","):
                if net.strip():
                    pins.append((pin, strip(net)))
        yield match.group(1), strip(match.group(2)), pins


def read_level(path, module):
    text = path.read_text()
    for name, body in modules(text):
        if name == module:
            ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
            return list(instances(body)), ports
    raise CheckError(f"{path} holds no module {module}")


# Labels the cells of one level and returns {instance: unit}.
def label_level(cells, prefixes, outputs):
    unit = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for master, name, pins in cells:
        for prefix, label in prefixes:
            if name.startswith(prefix):
                unit[name] = label
                break
        if master.startswith("ICG"):
            master_outputs = {"GCLK"}
        elif master in outputs:
            master_outputs = outputs[master]
        else:
            raise CheckError(f"no pin directions for {master}")
        for pin, net in pins:
            (drivers if pin in master_outputs else loads)[net].append(name)
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            for sink in loads.get(net, ()):
                fanout[source].add(sink)
                fanin[sink].add(source)

    for edges in (fanin, fanout):
        queue = deque(name for name in unit)
        while queue:
            name = queue.popleft()
            for other in edges[name]:
                if other not in unit:
                    unit[other] = unit[name]
                    queue.append(other)
    return unit


def main():
    if len(sys.argv) != 5:
        print(f"FAIL power-ratio: {USAGE}")
        return 2
    cells_path, library, top_path, slice_path = map(Path, sys.argv[1:])
    try:
        for path in (cells_path, library, top_path, slice_path):
            if not path.exists():
                raise CheckError(f"{path} is missing")
        outputs = library_outputs(library)
        slice_cells, slice_ports = read_level(slice_path, "hbf_slice")
        outputs["hbf_slice"] = slice_ports
        top_cells, _ = read_level(top_path, "hbf_top")
        copies = [name for master, name, _ in top_cells if master == "hbf_slice"]
        if not copies:
            raise CheckError(f"{top_path} holds no hbf_slice")
        unit = label_level(top_cells, TOP_UNITS, outputs)
        slice_unit = label_level(slice_cells, SLICE_UNITS, outputs)
        for copy in copies:
            for name, label in slice_unit.items():
                unit[f"{copy}/{name}"] = label

        power = defaultdict(float)
        flops = defaultdict(int)
        toggles = defaultdict(float)
        for number, line in enumerate(cells_path.read_text().splitlines(), 1):
            words = line.split("\t")
            if len(words) != 3:
                raise CheckError(f"{cells_path} line {number} is not a cell: {line}")
            name = strip(words[0])
            label = unit.get(name, "unplaced")
            power[label] += float(words[1])
            if words[2]:
                flops[label] += 1
                toggles[label] += float(words[2])
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL power-ratio: {error}")
        return 1

    for label in ORDER:
        if label in power:
            rate = toggles[label] / flops[label] if flops[label] else 0.0
            print(f"unit {label} {power[label]:.4f} {flops[label]} {rate:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
