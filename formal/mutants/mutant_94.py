import pathlib
import sys

# a_offered out of the reset, behind a parameter so that the miter holds both arbiters
CHANGES = [
    ("module hbf_store_arb\n  import hbf_pkg::*;\n(",
     "module hbf_store_arb\n  import hbf_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n)\n("),
    ("      a_offered <= '0;\n",
     "      a_offered <= MUTANT ? {a_offered[0], a_gnt} : '0;\n"),
]

if len(sys.argv) != 3:
    sys.exit("usage: mutant_94.py RTL_FOLDER OUT_FOLDER")

rtl, out = (pathlib.Path(arg) for arg in sys.argv[1:])
text = (rtl / "hbf_store_arb.sv").read_text()

for old, new in CHANGES:
    if text.count(old) != 1:
        sys.exit(f"hbf_store_arb.sv: '{old.strip()}' found {text.count(old)} times")
    text = text.replace(old, new)

out.mkdir(parents=True, exist_ok=True)
(out / "hbf_store_arb.sv").write_text(text)
