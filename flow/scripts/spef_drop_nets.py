# ==============================================================================
# spef_drop_nets.py : SPEF copy without the named nets
# ==============================================================================

# Usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt
# NETS.txt holds one net name a line, as OpenDB names it. A name matches with
# its backslashes taken off on both sides. The script fails on a file without
# a name map or without nets, and prints how many nets it dropped.

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt")
    source, target, listing = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    in_map = False
    seen_map = False
    nets = 0
    dropped = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                seen_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            if line.startswith("*D_NET"):
                nets += 1
                key = line.split()[1]
                skipping = names.get(key, plain(key)) in wanted
                if skipping:
                    dropped += 1
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if not seen_map or nets == 0:
        sys.exit(f"spef_drop_nets: {source} has no name map or no nets")
    print(f"spef_drop_nets: {dropped} of {nets} nets dropped, {len(wanted)} named")


if __name__ == "__main__":
    main()
