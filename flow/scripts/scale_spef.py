"""Scale the capacitances of a SPEF file by one factor.

The flow extracts with the platform's nominal rules. Sign-off times the slow corner with its
maximum RC and the fast corner with its minimum RC, which it takes as the nominal capacitance
times 1.12 and 0.88, so the ECO stage times each corner on a copy of the nominal SPEF scaled
this way. Resistances are left as they are.

    python3 scale_spef.py IN OUT FACTOR
"""
import sys


def scale_file(source, sink, factor):
    section = None
    scaled = 0
    for line in source:
        fields = line.split()
        if not fields:
            sink.write(line)
            continue
        head = fields[0]
        if head.startswith("*"):
            if head == "*D_NET" and len(fields) == 3:
                fields[2] = "%.6g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
                scaled += 1
                section = None
            elif head == "*CAP":
                section = head
            elif head in ("*RES", "*CONN", "*END", "*NAME_MAP", "*PORTS"):
                section = None
            sink.write(line)
            continue
        if section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
            scaled += 1
        sink.write(line)
    return scaled


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    factor = float(sys.argv[3])
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as sink:
        scaled = scale_file(source, sink, factor)
    if scaled == 0:
        sys.exit("scale_spef: no net or capacitance found in " + sys.argv[1])
    print("scale_spef: %d values scaled by %g" % (scaled, factor))


if __name__ == "__main__":
    main()
