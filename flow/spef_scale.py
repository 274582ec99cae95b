#!/usr/bin/env python3
# Scale the capacitances of a SPEF file
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("spef")
    args = parser.parse_args()
    if args.factor <= 0:
        sys.exit(f"spef scale: factor {args.factor} is not positive")

    # Scale each net's total and every ground and coupling capacitance
    section = None
    nets = 0
    values = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"spef scale: cannot read {line.strip()}")
                    words[2] = f"{float(words[2]) * args.factor:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC"):
                    section = keyword
                elif keyword == "*END":
                    section = None
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"spef scale: cannot read capacitance line {line.strip()}")
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                values += 1
            out.write(line)
    if nets == 0:
        sys.exit(f"spef scale: {args.spef} holds no nets")
    print(f"spef scale: {nets} nets and {values} capacitances times {args.factor} in {args.out}")


if __name__ == "__main__":
    main()
