#!/usr/bin/env python3
import csv
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PITCH = 50.0
NETS = ("VDD", "VSS")
EXACT = 0.001


class CheckError(Exception):
    pass


# CONFIGURATION
# Included files add up, so their tables are merged, arrays of tables (goals) are joined, and any
# other key given twice is an error.
def merge(into, table, source):
    for key, value in table.items():
        if key in into and isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, source)
        elif key in into and isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif key in into:
            raise CheckError(f"{source} sets {key} again")
        else:
            into[key] = value


def read_config(path, seen=()):
    if path in seen:
        raise CheckError(f"{path} includes itself")
    if not path.exists():
        raise CheckError(f"{path} is missing")
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    config = {}
    for name in [table.pop("include")] if isinstance(table.get("include"), str) else table.pop("include", []):
        merge(config, read_config(ROOT / name, seen + (path,)), name)
    merge(config, table, path.name)
    return config


# BUMP MAP AND DIE
def read_bumps(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    bumps = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames != ["bump", "net", "x_um", "y_um", "landing_um"]:
            raise CheckError(f"{path} has the columns {rows.fieldnames}")
        for row in rows:
            try:
                bumps.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"]), float(row["landing_um"])))
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {rows.line_num} is not a bump: {row}")
    if not bumps:
        raise CheckError(f"{path} lists no bump")
    return bumps


def read_die(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x1, y1, x2, y2 = (int(value) for value in found.groups())
                return (x2 - x1) / units, (y2 - y1) / units
    raise CheckError(f"{path} gives no units and die area")


def axis(values, length, landing, name):
    positions = sorted(set(values))
    steps = [b - a for a, b in zip(positions, positions[1:])]
    if any(abs(step - PITCH) > EXACT for step in steps):
        raise CheckError(f"bump {name} positions are not {PITCH:g} um apart: {positions}")
    # The outer bumps must keep their landings inside the die and leave no room for another row.
    for margin in (positions[0], length - positions[-1]):
        if margin < landing / 2 - EXACT or margin >= (PITCH + landing) / 2:
            raise CheckError(f"bump {name} margin of {margin:.3f} um to the die edge is outside "
                             f"{landing / 2:g} to {(PITCH + landing) / 2:g} um")
    return positions


def check(config_path, bumps_path, def_path):
    config = read_config(config_path)
    bumps = read_bumps(bumps_path)
    width, height = read_die(def_path)

    # GRID
    landings = {bump[4] for bump in bumps}
    if len(landings) != 1:
        raise CheckError(f"bump landings differ: {sorted(landings)}")
    landing = landings.pop()
    columns = axis([bump[2] for bump in bumps], width, landing, "x")
    rows = axis([bump[3] for bump in bumps], height, landing, "y")
    grid = {}
    for name, net, x, y, _ in bumps:
        if net not in NETS:
            raise CheckError(f"bump {name} is on {net}")
        key = (round((x - columns[0]) / PITCH), round((y - rows[0]) / PITCH))
        if key in grid:
            raise CheckError(f"bumps {grid[key][0]} and {name} share a place")
        grid[key] = (name, net)
    if len(grid) != len(columns) * len(rows):
        raise CheckError(f"{len(grid)} bumps on a grid of {len(columns)} x {len(rows)}")

    # CHECKERBOARD
    for (i, j), (name, net) in grid.items():
        for other in ((i + 1, j), (i, j + 1)):
            if other in grid and grid[other][1] == net:
                raise CheckError(f"bumps {name} and {grid[other][0]} are neighbours on {net}")

    # SOURCES
    power = config.get("power", {})
    sources = power.get("sources")
    if not sources:
        raise CheckError(f"{config_path} gives no power.sources")
    layer = config.get("routing", {}).get("top_supply_layer")
    if not layer:
        raise CheckError(f"{config_path} gives no routing.top_supply_layer")
    for net in sources:
        if net not in NETS:
            raise CheckError(f"power.sources names {net}, which has no bumps")
    nets_of = dict(grid.values())
    fed = {name: 0 for name in nets_of}
    counts = {}
    for net in NETS:
        points = sources.get(net, [])
        counts[net] = len(points)
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise CheckError(f"power.sources.{net} holds {point}, not [layer, x, y]")
            point_layer, x, y = point[0], float(point[1]), float(point[2])
            if point_layer != layer:
                raise CheckError(f"source of {net} at ({x:.3f}, {y:.3f}) is on {point_layer}, not {layer}")
            under = [name for name, bump_net, bx, by, _ in bumps
                     if abs(x - bx) <= landing / 2 + EXACT and abs(y - by) <= landing / 2 + EXACT]
            if not under:
                raise CheckError(f"source of {net} at ({x:.3f}, {y:.3f}) lies on no bump landing")
            bump_net = nets_of[under[0]]
            if bump_net != net:
                raise CheckError(f"source of {net} at ({x:.3f}, {y:.3f}) lies on {under[0]}, a {bump_net} bump")
            fed[under[0]] += 1
    starved = [name for name, count in fed.items() if count == 0]
    if starved:
        raise CheckError(f"{len(starved)} bumps have no source, such as {', '.join(sorted(starved)[:4])}")

    nets = list(nets_of.values())
    return (f"{len(columns)} x {len(rows)} bumps at {PITCH:g} um over a {width:.1f} x {height:.1f} um die, "
            f"{nets.count('VDD')} VDD and {nets.count('VSS')} VSS as a checkerboard, "
            f"{counts['VDD']} VDD and {counts['VSS']} VSS sources each on a {landing:g} um landing of its own net, "
            f"{min(fed.values())} to {max(fed.values())} a bump")


def main():
    if len(sys.argv) != 4:
        print("FAIL bumps: usage: bump_check.py CONFIG.toml BUMPS.csv LAYOUT.def")
        return 2
    try:
        text = check(*(Path(argument) for argument in sys.argv[1:]))
    except CheckError as error:
        print(f"FAIL bumps: {error}")
        return 1
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL bumps: {error}")
        return 1
    print(f"ok   bumps: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
