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
import os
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
    parser.add_argument("--record", action="append", required=True,
                        help="release record with a table of sums; several may be given, and a compared file "
                             "whose label two records give different sums fails")
    parser.add_argument("--file", nargs=2, action="append", metavar=("LABEL", "PATH"), required=True,
                        help="a row's label in the record and the built file to compare")
    args = parser.parse_args()

    sums = {}
    misses = 0
    for record in args.record:
        try:
            found = record_sums(record)
        except OSError as error:
            print("MISS  record %s: %s" % (record, error))
            return 1
        wanted = {label for label, _ in args.file}
        for label, value in found.items():
            if label in wanted and label in sums and sums[label] != value:
                print("MISS  %s: %s gives %s, an earlier record %s" % (label, record, value, sums[label]))
                misses += 1
            sums.setdefault(label, value)

    for label, path in args.file:
        expected = sums.get(label)
        if expected is None:
            print("MISS  %s: no row in %s" % (label, ", ".join(args.record)))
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
    equal = sum(1 for label, path in args.file if label in sums and os.path.isfile(path)
                and file_sum(path).startswith(sums[label]))
    print("DEF sums: %d of %d equal the record" % (equal, len(args.file)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
