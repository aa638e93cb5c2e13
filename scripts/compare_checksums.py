#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\w+) ([0-9a-f]{64}) (\S+)$")
PREFIX = 12


class Unreadable(Exception):
    pass


def read(path):
    file = Path(path)
    if not file.is_file():
        raise Unreadable(f"{path}: no such file")
    lines = file.read_text().splitlines()
    if not lines:
        raise Unreadable(f"{path}: empty")
    stages = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
        stage, digest, name = match.groups()
        files = stages.setdefault(stage, {})
        if name in files:
            raise Unreadable(f"{path}:{number}: {name} listed twice for {stage}")
        files[name] = digest
    return stages


def main():
    if len(sys.argv) != 3:
        print("usage: compare_checksums.py RELEASED REBUILT")
        return 2
    released_path, rebuilt_path = sys.argv[1:]
    try:
        released = read(released_path)
        rebuilt = read(rebuilt_path)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"cannot compare: {error}")
        return 2

    # stages in flow order, as the released file lists them, then any the release lacks
    order = list(released) + [stage for stage in rebuilt if stage not in released]
    first = None
    for stage in order:
        ours = released.get(stage, {})
        theirs = rebuilt.get(stage, {})
        differences = []
        for name in list(ours) + [name for name in theirs if name not in ours]:
            if name not in theirs:
                differences.append(f"  {name}: released {ours[name][:PREFIX]}, missing in the rebuild")
            elif name not in ours:
                differences.append(f"  {name}: not in the release, rebuilt {theirs[name][:PREFIX]}")
            elif ours[name] != theirs[name]:
                differences.append(f"  {name}: released {ours[name][:PREFIX]}, rebuilt {theirs[name][:PREFIX]}")
        if differences:
            print(f"{stage} differs")
            print("\n".join(differences))
            first = first or stage
        else:
            print(f"{stage} equal")

    if first:
        print(f"rebuild differs from the released checksums at {first} (first)")
        return 1
    print("rebuild matches the released checksums")
    return 0


if __name__ == "__main__":
    sys.exit(main())
