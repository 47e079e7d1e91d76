#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of one net.

Usage: spef_drop_net.py IN.spef NET OUT.spef

Writes OUT.spef equal to IN.spef except that the *D_NET section of NET, from
its *D_NET line to its *END line, is left out. The net is found by its name or
by its name-map index. Exits 1 if the net is not in the name map or has no
section, or if the copy would equal the input, so that a bad input for a check
is never silently a good one.
"""

import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    source, net, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # The name map: *NAME_MAP, then "*index name" lines up to the next section
    index = None
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                if fields[1] == net:
                    index = fields[0]
                    break
                continue
            break
    keys = {net} if index is None else {net, index}

    kept = []
    dropped = 0
    skipping = False
    for line in lines:
        fields = line.split()
        if not skipping and len(fields) >= 2 and fields[0] == "*D_NET" and fields[1] in keys:
            skipping = True
            dropped += 1
            continue
        if skipping:
            if fields[:1] == ["*END"]:
                skipping = False
            continue
        kept.append(line)

    if skipping:
        print(f"FAIL the section of {net} has no *END in {source}", file=sys.stderr)
        return 1
    if dropped != 1:
        print(f"FAIL {dropped} sections of {net} (name-map index {index}) in {source}, not one",
              file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(kept))
    print(f"wrote {target}: {source} without the parasitics of {net} ({index or 'not in the name map'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
