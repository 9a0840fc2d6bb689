#!/usr/bin/env python3
import argparse
import re
import sys

FILL_PREFIX = "sg13g2_fill"


def components(path):
    text = open(path).read()
    if "END COMPONENTS" not in text:
        sys.exit(f"check_released: FAIL, no COMPONENTS section in {path}")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for statement in section.split(";")[1:]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            sys.exit(f"check_released: FAIL, cannot read the placement of {words[1]} in {path}")
        if not words[2].startswith(FILL_PREFIX):
            cells[words[1]] = (words[2], match.group(2), match.group(3), match.group(4))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Compare every cell of a start DEF with its place and master in a later DEF.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix that every added cell must carry")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    added = sorted(set(final) - set(start))
    foreign = [name for name in added if not name.startswith(args.prefix)]
    for name in removed[:20]:
        print(f"removed: {name}")
    for name in changed[:20]:
        print(f"moved or resized: {name} {' '.join(start[name])} -> {' '.join(final[name])}")
    for name in foreign[:20]:
        print(f"added without the prefix: {name}")
    print(f"cells: {len(start)} at the start, {len(removed)} removed, {len(changed)} moved or resized, "
          f"{len(added)} added ({len(foreign)} without the prefix {args.prefix})")
    if removed or changed or foreign:
        print("check_released: FAIL")
        return 1
    print("check_released: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
