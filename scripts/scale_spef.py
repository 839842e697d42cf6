"""Scale the wire capacitance, and optionally the resistance, of a SPEF file."""
import sys

# usage: scale_spef.py CAP_FACTOR [RES_FACTOR] IN.spef OUT.spef
if len(sys.argv) == 5:
    cap_factor, res_factor = float(sys.argv[1]), float(sys.argv[2])
else:
    cap_factor, res_factor = float(sys.argv[1]), 1.0
source_name, target_name = sys.argv[-2], sys.argv[-1]

nets = 0
caps = 0
resistors = 0
section = None
with open(source_name) as source, open(target_name, "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                fields[-1] = f"{float(fields[-1]) * cap_factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END", "*D_NET"):
                section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * cap_factor:.6g}"
            line = " ".join(fields) + "\n"
            caps += 1
        elif section == "*RES" and len(fields) == 4:
            fields[-1] = f"{float(fields[-1]) * res_factor:.6g}"
            line = " ".join(fields) + "\n"
            resistors += 1
        target.write(line)

if nets == 0 or caps == 0:
    sys.exit(f"scale_spef: no nets or capacitances in {source_name}")
print(f"scale_spef: {nets} nets, {caps} capacitances times {cap_factor}, {resistors} resistances times {res_factor}")
