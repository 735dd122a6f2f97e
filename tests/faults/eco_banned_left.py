import re
import sys

# A banned master put back on the first replacement cell, in the ECO DEF and
# netlist of the build.
build = sys.argv[1] if len(sys.argv) > 1 else "build/jiujiang_pic_eco"
for path in (f"{build}/final.def", f"{build}/final.v"):
    with open(path) as source:
        text = source.read()
    text, count = re.subn(r"\bsg13g2_and2_1(\s+\S+_eco0\b)", r"sg13g2_nand4_1\1", text, count=1)
    if count != 1:
        sys.exit(f"{path}: no replacement cell to damage")
    with open(path, "w") as target:
        target.write(text)
