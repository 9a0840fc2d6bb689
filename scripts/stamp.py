#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(set(sys.argv[2:])):
        path = Path(name)
        if not path.is_file():
            # Make reads stdout only, so name the missing input there as a prerequisite that no rule makes.
            print(f"missing-input/{name}")
            sys.exit(f"stamp.py: input {name} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    text = digest.hexdigest() + "\n"

    # Touch the stamp only on a new digest, so that make redoes a stage when its inputs'
    # content changes and not when a fresh checkout gives them new dates.
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
    print(stamp)


if __name__ == "__main__":
    main()
