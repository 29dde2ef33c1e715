#!/usr/bin/env python3
"""Pass a check's report when every MISS line in it has an own row in signoff/pending."""

import re
import sys
from pathlib import Path


def key_of(check, text):
    words = []
    for word in text.split():
        if re.search(r"\d", word) and not word.startswith("u_"):
            break
        words.append(word)
    return check + "." + re.sub(r"[^a-z0-9]+", "_", " ".join(words).lower()).strip("_")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: listed_misses.py CHECK REPORT...")
    check = sys.argv[1]
    rows = {}
    for line in Path("signoff/pending").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()

    unlisted = 0
    for report in sys.argv[2:]:
        path = Path(report)
        if not path.is_file() or not path.read_text().strip():
            print(f"{check}: report {report} is missing or empty")
            unlisted += 1
            continue
        level = path.parent.parent.name
        lines = path.read_text().splitlines()
        closing = [re.fullmatch(r"\S+ \S+: (\d+) misses", line) for line in lines[-1:]]
        misses = sum(line.startswith("MISS ") for line in lines)
        if not closing or not closing[0] or int(closing[0][1]) != misses:
            print(f"{check}: report {report} does not end with its count of {misses} misses")
            unlisted += 1
            continue
        for line in lines:
            if not line.startswith("MISS "):
                continue
            key = key_of(f"{check}.{level}", line[5:])
            if key in rows:
                print(f"listed {key}: {line[5:]}")
            else:
                print(f"UNLISTED {key}: {line[5:]}")
                unlisted += 1
    print(f"{check}: {unlisted} unlisted misses")
    sys.exit(1 if unlisted else 0)


if __name__ == "__main__":
    main()
