#!/usr/bin/env python3
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ("signoff/hbf_slice.limits.toml", "signoff/hbf_top.limits.toml")
RATIO = 1.3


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
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) == 2:
                figures[words[0]] = float(words[1])
            elif len(words) == 4 and words[0] == "sram":
                srams[words[1]] = (int(words[2]), float(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number} is not a figure: {line}")
    if "logic_mw" not in figures or not srams:
        raise CheckError(f"{path} lacks the cell power or the SRAM accesses")
    return figures, srams


# SRAM POWER
# The stated power of an SRAM is taken as its power when it is accessed in every cycle, and scales
# with the share of cycles in which it is accessed. The figure with every SRAM at its stated power
# whatever the workload is printed beside it.
def total(figures, srams, stated, scaled):
    memory = 0.0
    for master, (count, share) in srams.items():
        if master not in stated:
            raise CheckError(f"no stated power for {master}")
        memory += count * stated[master] * (share if scaled else 1.0)
    return figures["logic_mw"] + memory, memory


def main():
    if len(sys.argv) != 3:
        print("FAIL power-ratio: usage: power_ratio.py SUSTAINED.power VIRUS.power")
        return 2
    try:
        stated = stated_power()
        sustained = read_result(Path(sys.argv[1]))
        virus = read_result(Path(sys.argv[2]))
        sustained_mw, sustained_memory = total(*sustained, stated, True)
        virus_mw, virus_memory = total(*virus, stated, True)
        flat_ratio = total(*virus, stated, False)[0] / total(*sustained, stated, False)[0]
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power-ratio: {error}")
        return 1
    ratio = virus_mw / sustained_mw
    verdict = "ok  " if ratio >= RATIO else "FAIL"
    print(f"{verdict} power-ratio: virus {virus_mw:.1f} mW ({virus[0]['logic_mw']:.1f} cells, {virus_memory:.1f} SRAMs) "
          f"against sustained {sustained_mw:.1f} mW ({sustained[0]['logic_mw']:.1f} cells, {sustained_memory:.1f} SRAMs), "
          f"ratio {ratio:.2f} (at least {RATIO}); {flat_ratio:.2f} with every SRAM at its stated power in both")
    return 0 if ratio >= RATIO else 1


if __name__ == "__main__":
    sys.exit(main())
