"""Scale the resistance and capacitance of a SPEF file by one factor.

The flow extracts with the platform's nominal rules. Sign-off times the slow corner with its
maximum RC and the fast corner with its minimum RC, about 11% either side of nominal, so the
ECO stage times each corner on a copy of the nominal SPEF scaled this way.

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
            elif head in ("*CAP", "*RES"):
                section = head
            elif head in ("*CONN", "*END", "*NAME_MAP", "*PORTS"):
                section = None
            sink.write(line)
            continue
        if section in ("*CAP", "*RES") and len(fields) in (3, 4):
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
        sys.exit("scale_spef: no net, capacitance or resistance found in " + sys.argv[1])
    print("scale_spef: %d values scaled by %g" % (scaled, factor))


if __name__ == "__main__":
    main()
