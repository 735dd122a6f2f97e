"""Count the markers of the kit's antenna deck and fail on any, or on a run that did not finish."""
import argparse
import collections
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

LAST_RULE = "Executing rule Ant.i"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the deck's marker database (.lyrdb)")
    parser.add_argument("--log", required=True, help="the deck's log")
    args = parser.parse_args()

    # RUN FINISHED
    log = Path(args.log)
    if not log.is_file():
        sys.exit(f"antenna: no log {log}")
    if LAST_RULE not in log.read_text(errors="replace"):
        sys.exit(f"antenna: the deck stopped before its last rule ({log})")

    # MARKERS
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna: no readable report: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        sys.exit("antenna: the report has no categories or items")
    counts = collections.Counter(item.findtext("category", "").strip("'") for item in items)
    for rule, count in sorted(counts.items()):
        print(f"{rule:24} {count}")
    total = sum(counts.values())
    print(f"antenna: {total} markers in {len(categories)} rule categories")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
