#!/usr/bin/env python3
# Copy a SPEF without the nets that an ECO changed

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF, leaving out the listed nets")
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    args = parser.parse_args()

    # Compare names without their escapes, which the database and SPEF place differently
    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}

    index = {}
    in_map = False
    kept = 0
    dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    index[fields[0]] = fields[1].strip()
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                token = line.split()[1]
                skipping = index.get(token, token).replace("\\", "") in names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"SPEF: {kept} nets kept, {dropped} of {len(names)} listed nets left out of {args.spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
