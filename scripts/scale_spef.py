"""Scale every wire capacitance of a SPEF file, resistance unchanged."""
import sys

# usage: scale_spef.py FACTOR IN.spef OUT.spef
factor = float(sys.argv[1])
nets = 0
caps = 0
section = None
with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END", "*D_NET"):
                section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            caps += 1
        target.write(line)

if nets == 0 or caps == 0:
    sys.exit(f"scale_spef: no nets or capacitances in {sys.argv[2]}")
print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {factor}")
