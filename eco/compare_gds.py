#!/usr/bin/env python3
# ==============================================================================
# compare_gds.py : two GDS files compared record by record, header dates aside
# ==============================================================================
#
# The GDS writer puts the time of writing into every library and structure
# header (BGNLIB, BGNSTR), so two streams of one layout never agree byte for
# byte.  This compares every record of the two files and counts the date
# bytes apart.  It exits 0 only if every other record is equal.

import argparse
import sys

BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    found = []
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"GDS COMPARE FAIL: {path}: unreadable record at byte {offset}")
        found.append((data[offset + 2], data[offset + 3], data[offset + 4:offset + length]))
        offset += length
        if found[-1][0] == ENDLIB:
            break
    else:
        raise SystemExit(f"GDS COMPARE FAIL: {path}: no end of library")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = records(args.first), records(args.second)
    if len(first) != len(second):
        print(f"GDS COMPARE FAIL: {len(first)} against {len(second)} records")
        return 1
    headers = date_bytes = other = 0
    for (kind_a, type_a, body_a), (kind_b, type_b, body_b) in zip(first, second):
        if kind_a == kind_b and kind_a in (BGNLIB, BGNSTR) and len(body_a) == len(body_b):
            headers += 1
            date_bytes += sum(a != b for a, b in zip(body_a, body_b))
        elif (kind_a, type_a, body_a) != (kind_b, type_b, body_b):
            other += 1
    verdict = "PASS" if other == 0 else "FAIL"
    print(f"GDS COMPARE {verdict}: {len(first)} records, {headers} dated headers with {date_bytes} date bytes "
          f"apart, {other} other records apart")
    return 0 if other == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
