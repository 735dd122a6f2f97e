import re
import sys

# A banned master put back on the first replacement cell, in the ECO DEF
# (name before master) and netlist (master before name) of the build.
build = sys.argv[1] if len(sys.argv) > 1 else "build/jiujiang_pic_eco"
patterns = {
    f"{build}/final.def": (r"^(\s*- \S+_eco0 )sg13g2_and2_1\b", r"\1sg13g2_nand4_1"),
    f"{build}/final.v": (r"^(\s*)sg13g2_and2_1(\s+\S+_eco0\b)", r"\1sg13g2_nand4_1\2"),
}
for path, (pattern, replacement) in patterns.items():
    with open(path) as source:
        text = source.read()
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: no replacement cell to damage")
    with open(path, "w") as target:
        target.write(text)
