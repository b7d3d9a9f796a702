#!/usr/bin/env python3
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ("signoff/hbf_slice.limits.toml", "signoff/hbf_top.limits.toml")
RATIO = 1.3

# The units' sum may differ from the cells' figure by rounding only.
UNIT_TOLERANCE = 0.005


class CheckError(Exception):
    pass


def stated_power():
    stated = {}
    for name in LIMITS:
        path = ROOT / name
        if not path.exists():
            raise CheckError(f"{name} is missing")
        with open(path, "rb") as handle:
            stated.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    if not stated:
        raise CheckError("no macro_mw in the limits files")
    return stated


def read_result(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    figures = {}
    srams = {}
    units = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) == 2:
                figures[words[0]] = float(words[1])
            elif len(words) == 4 and words[0] == "sram":
                srams[words[1]] = (int(words[2]), float(words[3]))
            elif len(words) == 5 and words[0] == "unit":
                units[words[1]] = (float(words[2]), int(words[3]), float(words[4]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number} is not a figure: {line}")
    if "logic_mw" not in figures or not srams or not units:
        raise CheckError(f"{path} lacks the cell power, the SRAM accesses or the units")
    unit_mw = sum(mw for mw, _, _ in units.values())
    if abs(unit_mw - figures["logic_mw"]) > UNIT_TOLERANCE * figures["logic_mw"]:
        raise CheckError(f"{path}: the units add up to {unit_mw:.1f} mW, the cells to {figures['logic_mw']:.1f} mW")
    return figures, srams, units


# SRAM POWER
# Sign-off counts every SRAM at its stated power whatever its activity, so the verdict does too. The
# figure with SRAM power scaled by the share of accessed cycles is printed beside it.
def total(run, stated, scaled):
    figures, srams, _ = run
    memory = 0.0
    for master, (count, share) in srams.items():
        if master not in stated:
            raise CheckError(f"no stated power for {master}")
        memory += count * stated[master] * (share if scaled else 1.0)
    return figures["logic_mw"] + memory, memory


def print_units(sustained, virus):
    names = list(dict.fromkeys(list(sustained[2]) + list(virus[2])))
    print(f"     {'unit':<14} {'sustained mW':>12} {'virus mW':>9} {'ratio':>6} {'toggles sustained':>18} {'virus':>6}")
    short = []
    for name in names:
        quiet_mw, _, quiet_rate = sustained[2].get(name, (0.0, 0, 0.0))
        busy_mw, _, busy_rate = virus[2].get(name, (0.0, 0, 0.0))
        ratio = f"{busy_mw / quiet_mw:6.2f}" if quiet_mw > 0 else "     -"
        print(f"     {name:<14} {quiet_mw:12.2f} {busy_mw:9.2f} {ratio} {quiet_rate:18.3f} {busy_rate:6.3f}")
        if busy_mw < quiet_mw:
            short.append(name)
    print(f"     units that draw less in the virus run: {', '.join(short) if short else 'none'}")


def main():
    if len(sys.argv) != 3:
        print("FAIL power-ratio: usage: power_ratio.py SUSTAINED.power VIRUS.power")
        return 2
    try:
        stated = stated_power()
        sustained = read_result(Path(sys.argv[1]))
        virus = read_result(Path(sys.argv[2]))
        sustained_mw, sustained_memory = total(sustained, stated, False)
        virus_mw, virus_memory = total(virus, stated, False)
        scaled_ratio = total(virus, stated, True)[0] / total(sustained, stated, True)[0]
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power-ratio: {error}")
        return 1
    print_units(sustained, virus)
    ratio = virus_mw / sustained_mw
    verdict = "ok  " if ratio >= RATIO else "FAIL"
    print(f"{verdict} power-ratio: virus {virus_mw:.1f} mW ({virus[0]['logic_mw']:.1f} cells, {virus_memory:.1f} SRAMs) "
          f"against sustained {sustained_mw:.1f} mW ({sustained[0]['logic_mw']:.1f} cells, {sustained_memory:.1f} SRAMs), "
          f"ratio {ratio:.2f} (at least {RATIO}) with every SRAM at its stated power; {scaled_ratio:.2f} with SRAM power by access")
    return 0 if ratio >= RATIO else 1


if __name__ == "__main__":
    sys.exit(main())
