#!/usr/bin/env python3
"""Plain-name copy of a routed SPEF"""

import argparse
import re
import sys

TOKEN = re.compile(r"\*(\d+)")


def fail(message):
    sys.exit(f"buffers_spef: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="routed SPEF with a name map")
    parser.add_argument("output", help="SPEF with every name written out and couplings grounded")
    args = parser.parse_args()

    with open(args.spef) as stream:
        lines = stream.read().split("\n")
    print(f"buffers_spef: read {len(lines)} lines of {args.spef}", flush=True)

    # Read the name map
    names = {}
    index = 0
    header = []
    while index < len(lines) and lines[index].strip() != "*NAME_MAP":
        header.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"{args.spef} has no *NAME_MAP section")
    index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
            key, _, name = line.partition(" ")
            if not key[1:].isdigit() or not name:
                fail(f"line {index + 1}: unreadable name map entry '{line}'")
            names[key[1:]] = name
        elif line.strip():
            break
        index += 1
    if not names:
        fail(f"{args.spef} has an empty name map")

    def expand(text, line_number):
        def replace(match):
            key = match.group(1)
            if key not in names:
                fail(f"line {line_number}: *{key} is not in the name map")
            return names[key]
        return TOKEN.sub(replace, text)

    # Write the nets with plain names
    # A coupling is kept as a ground capacitance on the net's own node, which
    # is how the timer counts couplings read from a file.
    nets = 0
    couplings = 0
    with open(args.output, "w") as out:
        out.write("\n".join(header) + "\n")
        own = None
        pins = set()
        section = None
        while index < len(lines):
            line = lines[index]
            index += 1
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(f"line {index}: unreadable '{line}'")
                own = words[1]
                pins = set()
                section = "net"
                nets += 1
                out.write(expand(line, index) + "\n")
                continue
            if line.startswith(("*CONN", "*CAP", "*RES", "*END", "*PORTS")):
                section = line.split()[0]
                out.write(line + "\n")
                continue
            if section == "*CONN" and line.startswith(("*I ", "*P ")):
                pins.add(line.split()[1])
            elif section == "*CAP" and line.strip():
                words = line.split()
                if len(words) == 4:
                    first, second = words[1], words[2]
                    if first.startswith(own + ":") or first in pins:
                        node = first
                    elif second.startswith(own + ":") or second in pins:
                        node = second
                    else:
                        fail(f"line {index}: coupling '{line}' has no node of net {own}")
                    line = f"{words[0]} {node} {words[3]}"
                    couplings += 1
                elif len(words) != 3:
                    fail(f"line {index}: unreadable capacitance '{line}'")
            out.write(expand(line, index) + "\n")
    if nets == 0:
        fail(f"{args.spef} has no *D_NET")
    print(f"buffers_spef: wrote {nets} nets to {args.output}, {couplings} couplings grounded", flush=True)


if __name__ == "__main__":
    main()
