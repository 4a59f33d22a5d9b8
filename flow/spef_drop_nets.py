#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list.

Usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt

NETS.txt holds one net name a line, as the database names it. Names are
compared without their escape characters. A stage that
edits nets after extraction reads the copy, so the edited nets keep the
estimates that the stage gives them and every other net keeps its extracted
values. Every listed name must be a net of the SPEF file, and every *D_NET
block must end with *END, or the script stops with an error.
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, list_file = sys.argv[1:]
    with open(list_file) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}

    names = {}
    drop = set()
    dropped = set()
    in_map = False
    skipping = False
    in_net = False
    kept = 0
    with open(source) as src, open(target, "w") as out:
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    name = unescape(fields[1])
                    names[fields[0]] = name
                    if name in wanted:
                        drop.add(fields[0])
                    out.write(line)
                    continue
                if fields:
                    in_map = False
                else:
                    out.write(line)
                    continue
            if line.startswith("*D_NET"):
                if in_net:
                    sys.exit(f"spef_drop_nets: *D_NET inside a net block: {line.strip()}")
                in_net = True
                key = line.split()[1]
                name = names.get(key, unescape(key))
                skipping = key in drop or name in wanted
                if skipping:
                    dropped.add(name)
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                if not in_net:
                    sys.exit("spef_drop_nets: *END outside a net block")
                in_net = False
                skipping = False
    if in_net:
        sys.exit("spef_drop_nets: the last net block has no *END")
    missing = wanted - dropped
    if missing:
        sys.exit(f"spef_drop_nets: {len(missing)} listed nets not in {source}, such as {sorted(missing)[0]}")
    print(f"spef_drop_nets: {len(dropped)} nets dropped, {kept} kept")


if __name__ == "__main__":
    main()
