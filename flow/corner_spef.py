"""Corner SPEF of the routed design, from the nominal extraction, by a factor on capacitance."""

import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    nets = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                section = keyword
            elif section == "*CAP" and keyword[0] != "*":
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if not nets:
        sys.exit(f"corner_spef: no net in {source}")
    print(f"corner_spef: {target}, {nets} nets at {factor} times nominal capacitance")


if __name__ == "__main__":
    main()
