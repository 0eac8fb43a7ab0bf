#!/usr/bin/env python3
"""Cut one instance out of a simulator's SAIF as the file's only top instance, with names as the layout has them."""
import argparse
import re
import sys


# Flat netlists keep their hierarchy in escaped names, which the layout database stores with the brackets escaped.
def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("scope", help="instance path with '/', such as clu_power_tb/dut/u_part0")
    parser.add_argument("output")
    parser.add_argument("--leaf", action="append", default=[],
                        help="child instance kept as a leaf cell with its ports' nets alone, such as u_part0")
    args = parser.parse_args()

    want = args.scope.split("/")
    path = []
    header = True
    inside = None
    skipping = None
    leaf = None
    done = False
    with open(args.saif) as source, open(args.output, "w") as out:
        for line in source:
            stripped = line.strip()
            indent = len(line) - len(line.lstrip(" "))
            if skipping is not None:
                if stripped == ")" and indent == skipping:
                    skipping = None
                continue
            if inside is not None:
                if stripped.startswith("(INSTANCE ") and leaf is not None and indent > leaf:
                    skipping = indent
                    continue
                if stripped == ")" and indent == leaf:
                    leaf = None
                if stripped.startswith("(INSTANCE "):
                    name = stripped.split()[1]
                    line = line.replace(name, escaped(name), 1)
                    if name in args.leaf:
                        leaf = indent
                out.write(line[inside - 1:] if len(line) > inside else line)
                if stripped == ")" and indent == inside:
                    out.write(")\n")
                    done = True
                    break
                continue
            if stripped.startswith("(INSTANCE "):
                header = False
                del path[indent - 1:]
                path.append(stripped.split()[1])
                if path == want:
                    inside = indent
                    out.write(" (INSTANCE %s\n" % escaped(path[-1]))
                continue
            if header:
                out.write(line)
    if not done:
        sys.exit("saif_scope: no complete instance %s in %s" % (args.scope, args.saif))


if __name__ == "__main__":
    main()
