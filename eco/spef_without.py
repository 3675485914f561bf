#!/usr/bin/env python3
"""Copy of a SPEF file without the nets that the patch changed.

The ECO's repair sessions read release 1.1's extraction for the nets that it
left alone, and placement estimates for the rest: a net that gained pins keeps
none of its old wires.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, names_file, target = sys.argv[1:4]
    with open(names_file) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    index = {}
    kept = 0
    left_out = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    index[words[0]] = plain(words[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                name = line.split()[1]
                skipping = index.get(name, plain(name)) in dropped
                if skipping:
                    left_out += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(dropped) - left_out
    print(f"spef_without: {kept} nets kept, {left_out} left out, {missing} changed nets not in the extraction")


if __name__ == "__main__":
    main()
