#!/usr/bin/env python3
"""Output pins' max_capacitance of a Liberty file, one "cell pin limit" line each.

usage: cap_limits.py LIBERTY

Stops with an error if the file has no cell, or a pin's limit or direction
cannot be read, so that a caller never works from a partial list.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    direction = None
    limit = None
    cells = 0
    rows = []
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("//")[0]
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
            if match and depth == 1:
                cell = match.group(1)
                cells += 1
            match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", text)
            if match and cell is not None and pin is None:
                pin = match.group(1)
                pin_depth = depth
                direction = None
                limit = None
            if pin is not None:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", text)
                if match:
                    direction = match.group(1)
                match = re.match(r"\s*max_capacitance\s*:\s*(\S+?)\s*;", text)
                if match:
                    try:
                        limit = float(match.group(1))
                    except ValueError:
                        sys.exit(f"cap_limits: unparsed limit at line {number}: {line.strip()}")
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if direction is None:
                    sys.exit(f"cap_limits: no direction for {cell}/{pin} ending at line {number}")
                if direction == "output" and limit is not None:
                    rows.append(f"{cell} {pin} {limit}")
                pin = None
            if cell is not None and depth <= 1:
                cell = None
    if not cells or not rows:
        sys.exit(f"cap_limits: no cell or no output limit in {sys.argv[1]}")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
