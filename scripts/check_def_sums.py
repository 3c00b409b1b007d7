#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_def_sums.py : routed DEFs against the SHA-256 sums of a release record
# ---------------------------------------------------------------------------
"""Compares built files with the SHA-256 sums that a release record lists.

The record is a reStructuredText file with a table whose rows name a file
and give the first hex digits of its SHA-256 sum, as the release 1.1 record
does. Each --file LABEL PATH names a row by its label (the text before the
sum) and the built file to compare with it. A row that is not found, a sum
that is not hex, a file that is missing or a sum that differs fails.
"""

import argparse
import hashlib
import re
import sys

ROW = re.compile(r"^(\S.*?)\s{2,}([0-9a-fA-F]{8,64})\s*$")


def record_sums(path):
    sums = {}
    with open(path) as text:
        for line in text:
            found = ROW.match(line.rstrip("\n"))
            if found:
                sums[found.group(1).strip()] = found.group(2).lower()
    return sums


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="release record with the table of sums")
    parser.add_argument("--file", nargs=2, action="append", metavar=("LABEL", "PATH"), required=True,
                        help="a row's label in the record and the built file to compare")
    args = parser.parse_args()

    try:
        sums = record_sums(args.record)
    except OSError as error:
        print("MISS  record %s: %s" % (args.record, error))
        return 1

    misses = 0
    for label, path in args.file:
        expected = sums.get(label)
        if expected is None:
            print("MISS  %s: no row in %s" % (label, args.record))
            misses += 1
            continue
        try:
            actual = file_sum(path)
        except OSError as error:
            print("MISS  %s: %s" % (label, error))
            misses += 1
            continue
        if actual.startswith(expected):
            print("pass  %s: %s begins %s as recorded" % (label, path, expected))
        else:
            print("MISS  %s: %s has %s, the record %s" % (label, path, actual[:len(expected)], expected))
            misses += 1
    print("DEF sums: %d of %d equal the record" % (len(args.file) - misses, len(args.file)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
