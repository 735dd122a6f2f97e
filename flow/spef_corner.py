#!/usr/bin/env python3
import argparse
import sys

# The extraction rules of the kit are nominal. As at sign-off, the slow
# corner takes their capacitance times 1.12 and the fast corner times 0.88;
# resistance stays.
SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(SCALE))
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    args = parser.parse_args()
    scale = SCALE[args.corner]

    nets = 0
    caps = 0
    section = None
    with open(args.spef_in) as source, open(args.spef_out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                if len(words) != 3:
                    sys.exit(f"spef: unparsed net line: {line.strip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * scale:.6g}\n"
                nets += 1
                section = None
            elif words[:1] in (["*CONN"], ["*RES"], ["*END"]):
                section = None
            elif words[:1] == ["*CAP"]:
                section = "cap"
            elif section == "cap" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"spef: unparsed capacitance line: {line.strip()}")
                line = " ".join(words[:-1] + [f"{float(words[-1]) * scale:.6g}"]) + "\n"
                caps += 1
            target.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"spef: {args.spef_in} holds no nets or capacitances")
    print(f"spef: {args.corner}, {nets} nets and {caps} capacitances times {scale}")


if __name__ == "__main__":
    main()
