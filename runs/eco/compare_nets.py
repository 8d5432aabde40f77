#!/usr/bin/env python3
"""Compare the wiring of every net between two DEF files."""

import argparse
import re
import sys


def read_nets(path):
    """Return {net: (sorted wiring elements, sorted pins)} from the NETS section."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("END NETS", start.end())
    body = text[start.end():end]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        tokens = statement[1:].split()
        name = tokens[0]
        pins, wiring = [], []
        position = 1
        while position < len(tokens) and tokens[position] == "(":
            pins.append(" ".join(tokens[position + 1:position + 3]))
            position += 4
        rest = tokens[position:]
        if "+" in rest:
            for kind in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if kind in rest:
                    rest = rest[rest.index(kind):]
                    wiring = wiring_elements(rest)
                    break
        nets[name] = (sorted(wiring), sorted(pins))
    return nets


def wiring_elements(tokens):
    """Split a routing statement into layer pieces with '*' expanded."""
    pieces, piece = [], []
    for token in tokens[1:]:
        if token in ("NEW", "+"):
            if piece:
                pieces.append(piece)
            piece = []
            continue
        piece.append(token)
    if piece:
        pieces.append(piece)
    elements = []
    for piece in pieces:
        if piece[0] in ("USE", "PROPERTY", "WEIGHT", "SOURCE", "NONDEFAULTRULE", "SHAPE", "MASK"):
            continue
        layer = piece[0]
        points, extras = [], []
        x = y = None
        index = 1
        while index < len(piece):
            token = piece[index]
            if token == "(":
                fields = piece[index + 1:piece.index(")", index)]
                x = x if fields[0] == "*" else int(fields[0])
                y = y if fields[1] == "*" else int(fields[1])
                points.append((x, y, *fields[2:]))
                index = piece.index(")", index) + 1
            else:
                extras.append(token)
                index += 1
        for first, second in zip(points, points[1:]):
            elements.append((layer, "segment", tuple(sorted([first, second]))))
        if len(points) == 1:
            elements.append((layer, "point", points[0], tuple(extras)))
        elif extras:
            elements.append((layer, "end", points[-1], tuple(extras)))
    return [repr(element) for element in elements]


def read_names(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", help="file with the names of the nets that the ECO rerouted")
    parser.add_argument("--moved", help="file with the names of the other nets that the router moved")
    parser.add_argument("--report", help="file for the names of the nets whose wiring differs")
    arguments = parser.parse_args()

    print(f"compare: reading {arguments.before}", flush=True)
    before = read_nets(arguments.before)
    print(f"compare: reading {arguments.after}", flush=True)
    after = read_nets(arguments.after)
    changed = read_names(arguments.changed)
    moved = read_names(arguments.moved)

    differ = sorted(name for name in before.keys() & after.keys() if before[name][0] != after[name][0])
    listed = changed | moved
    outside = [name for name in differ if name not in listed]
    moved_differ = [name for name in differ if name in moved]
    compared = [name for name in before.keys() & after.keys() if name not in listed]
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    if arguments.report:
        with open(arguments.report, "w") as handle:
            for name in differ:
                kind = "changed" if name in changed else "moved" if name in moved else "unlisted"
                handle.write(f"{name} {kind}\n")

    print(f"compare: {len(before)} nets before, {len(after)} after, {len(added)} added, {len(removed)} removed")
    print(f"compare: {len(changed)} changed nets and {len(moved)} moved nets listed, {len(differ)} nets with different wiring")
    print(f"compare: {len(moved_differ)} of the {len(moved)} moved nets differ")
    print(f"compare: {len(compared)} unlisted nets compared, "
          f"{len(compared) - len(outside)} identical, {len(outside)} different")
    for name in outside[:20]:
        print(f"compare: wiring of {name} differs, and the stage did not list it")
    if outside:
        print("compare: FAIL")
        return 1
    print("compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
