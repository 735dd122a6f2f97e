import re
import sys

# Every eighth standard cell of the ECO DEF moved one site to the east, which
# puts 12.5% of the frozen cells beyond the direct replacements.
path = sys.argv[1] if len(sys.argv) > 1 else "build/jiujiang_pic_eco/final.def"
site = 480
placed = re.compile(r"^(\s*- \S+ sg13g2_(?!fill_|decap_)\S+ .*?\+ PLACED \( )(\d+)( \d+ \) \S+ ;)$")
with open(path) as source:
    lines = source.read().split("\n")
moved = 0
seen = 0
for number, line in enumerate(lines):
    match = placed.match(line)
    if not match:
        continue
    seen += 1
    if seen % 8 == 0:
        lines[number] = f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}"
        moved += 1
if moved == 0:
    sys.exit(f"{path}: no standard cell moved")
with open(path, "w") as target:
    target.write("\n".join(lines))
print(f"moved {moved} of {seen} cells")
