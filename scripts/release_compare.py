#!/usr/bin/env python3
import difflib
import re
import sys
from pathlib import Path


SHOWN = 20


class Unreadable(Exception):
    pass


def show(lines):
    print("\n".join(lines[:SHOWN]))
    if len(lines) > SHOWN:
        print(f"  ... {len(lines) - SHOWN} more lines")


def read_lines(path):
    file = Path(path)
    if not file.is_file():
        raise Unreadable(f"{path}: no such file")
    return file.read_text().splitlines()


# report lines that must be the same on both layouts
def compare_lines(label, pattern, release_path, eco_path):
    selected = re.compile(pattern)
    release = [line.rstrip() for line in read_lines(release_path) if selected.search(line)]
    eco = [line.rstrip() for line in read_lines(eco_path) if selected.search(line)]
    for path, lines in ((release_path, release), (eco_path, eco)):
        if not lines:
            raise Unreadable(f"{path}: no line matches {pattern}")
    if release == eco:
        print(f"PASS {label}: {len(eco)} lines equal to release 1.2")
        return 0
    changes = []
    matcher = difflib.SequenceMatcher(a=release, b=eco, autojunk=False)
    for tag, release_first, release_last, eco_first, eco_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        changes += [f"  release 1.2: {line}" for line in release[release_first:release_last]]
        changes += [f"  ECO 1:       {line}" for line in eco[eco_first:eco_last]]
    print(f"FAIL {label}: differs from release 1.2")
    show(changes)
    return 1


def read_listing(path):
    listing = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if not fields[0].startswith("spare_"):
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
        if fields[0] in listing:
            raise Unreadable(f"{path}:{number}: {fields[0]} listed twice")
        listing[fields[0]] = fields[1:]
    if not listing:
        raise Unreadable(f"{path}: empty")
    return listing


def read_gates(path):
    names = set()
    for line in read_lines(path):
        fields = line.split("#")[0].split()
        if fields:
            names.add(fields[0])
    if not names:
        raise Unreadable(f"{path}: no gate")
    return names


# spare listing: a line may differ only for a cell that the patch names
def compare_listing(label, release_path, eco_path, gates_path):
    release = read_listing(release_path)
    eco = read_listing(eco_path)
    patch = read_gates(gates_path)
    missing = sorted(set(release) - set(eco))
    added = sorted(set(eco) - set(release))
    used = sorted(name for name in patch if name in release)
    changed = [name for name in sorted(set(release) & set(eco)) if release[name] != eco[name]]
    unused = [name for name in changed if name not in patch]
    summary = (f"{len(eco)} spare cells, {len(used)} used by the patch; {len(changed) - len(unused)} used and "
               f"{len(unused)} unused differ from release 1.2, {len(missing)} missing, {len(added)} added")
    if not unused and not missing and not added:
        print(f"PASS {label}: {summary}")
        return 0
    print(f"FAIL {label}: {summary}")
    lines = [f"  {name}: in release 1.2 only" for name in missing] + [f"  {name}: in ECO 1 only" for name in added]
    for name in unused:
        lines.append(f"  release 1.2: {name} {' '.join(release[name])}")
        lines.append(f"  ECO 1:       {name} {' '.join(eco[name])}")
    show(lines)
    return 1


def main():
    commands = {"lines": compare_lines, "listing": compare_listing}
    if len(sys.argv) != 6 or sys.argv[1] not in commands:
        print("usage: release_compare.py lines LABEL PATTERN RELEASE ECO")
        print("       release_compare.py listing LABEL RELEASE ECO GATES")
        return 2
    command = commands[sys.argv[1]]
    try:
        return command(*sys.argv[2:])
    except (Unreadable, OSError, UnicodeDecodeError, re.error) as error:
        print(f"FAIL {sys.argv[2]}: cannot compare: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
