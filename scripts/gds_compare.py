#!/usr/bin/env python3
import argparse
import sys

# A rebuild of the same layout changes only the modification and access dates of these records.
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the file")
        kind = data[position + 2]
        body = data[position + 4:position + length]
        if kind in DATED:
            if len(body) != 24:
                raise ValueError(f"{path}: {DATED[kind]} at byte {position} has {len(body)} bytes of dates, not 24")
            body = bytes(24)
        yield position, kind, data[position + 3], body
        position += length
        if kind == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare two GDS files with their dates masked.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args(argv)
    try:
        first = list(records(args.first))
        second = list(records(args.second))
    except (OSError, ValueError) as error:
        print(f"gds_compare: {error}")
        return 2
    if not first or first[0][1] != 0x00:
        print(f"gds_compare: {args.first} does not begin with a HEADER record")
        return 2
    dated = sum(1 for record in first if record[1] in DATED)
    for (offset_a, kind_a, type_a, body_a), (offset_b, kind_b, type_b, body_b) in zip(first, second):
        if (kind_a, type_a, body_a) != (kind_b, type_b, body_b):
            print(f"gds_compare: differ at record of type 0x{kind_a:02x} (byte {offset_a} of {args.first}) and "
                  f"0x{kind_b:02x} (byte {offset_b} of {args.second})")
            return 1
    if len(first) != len(second):
        print(f"gds_compare: {len(first)} records against {len(second)}")
        return 1
    print(f"gds_compare: equal in all {len(first)} records with the dates of {dated} BGNLIB and BGNSTR records masked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
