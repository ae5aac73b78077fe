#!/usr/bin/env python3
"""Scale the resistance and capacitance of a SPEF file by one factor.

Usage: scale_spef.py INPUT OUTPUT FACTOR

Sign-off times the slow corner at maximum RC and the fast corner at minimum
RC, which for this kit lie about 11 to 12% either side of the nominal
extraction rules (the sign-off command's help, section timing). The flow
extracts once with the nominal rules and writes one copy of the SPEF for
each corner with every resistance and capacitance, coupling included,
multiplied by the corner's factor. Exits non-zero on a line it cannot read.
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as fin, open(target + ".tmp", "w") as fout:
        for number, line in enumerate(fin, 1):
            stripped = line.strip()
            if stripped.startswith("*D_NET"):
                fields = stripped.split()
                if len(fields) != 3:
                    sys.exit(f"{source}:{number}: cannot read {stripped!r}")
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
                section = None
            elif stripped in ("*CAP", "*RES"):
                section = stripped
            elif stripped.startswith("*"):
                section = None
            elif section and stripped:
                fields = stripped.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"{source}:{number}: cannot read {stripped!r}")
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            fout.write(line)
    if scaled == 0:
        sys.exit(f"{source}: no resistance or capacitance found")
    import os
    os.replace(target + ".tmp", target)
    print(f"scale_spef: {scaled} values of {source} times {factor} in {target}")


if __name__ == "__main__":
    main()
