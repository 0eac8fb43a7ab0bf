#!/usr/bin/env python3
"""Copy the hand-off views of both levels into one folder and write its manifest."""

import argparse
import glob
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

VIEWS = {
    "gds": "GDS",
    "lef": "LEF abstract",
    "lib": "Liberty timing model",
    "netlist": "netlist with scan",
    "spef": "SPEF",
    "sdc": "SDC as the timer resolved it on the final layout",
}


# Each corner's library conditions and the extraction that its timing reads
CORNERS = {
    "slow": ("slow_1p08V_125C", "maximum RC (nominal capacitance x 1.12)"),
    "typ": ("typ_1p20V_25C", "nominal RC"),
    "fast": ("fast_1p32V_m40C", "minimum RC (nominal capacitance x 0.88)"),
}


def corner_of(entry):
    """Corner and extraction of a timing view or SPEF, by the corner that ends its name; the SDC is resolved at slow."""
    if entry["view"] == "sdc":
        return CORNERS["slow"]
    if entry["view"] not in ("lib", "spef"):
        return ("", "")
    corner = Path(entry["source"]).stem.rsplit("_", 1)[-1]
    if corner not in CORNERS:
        raise ValueError(f"{entry['source']} names no corner")
    return CORNERS[corner]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()
    return f"{head}+changes" if changed else head


def signed_hashes(folder, level):
    report = Path(folder) / level / "report.json"
    if not report.is_file():
        return {}
    return json.loads(report.read_text()).get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=4, action="append", required=True, metavar=("LEVEL", "VIEW", "STAGE", "PATH"))
    parser.add_argument("--top-inputs", required=True, help="the top's stamp of the partition views it read")
    parser.add_argument("--checks", required=True, help="glob of the Liberty check results")
    parser.add_argument("--signoff", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    tree = commit()
    entries = [dict(level=level, view=view, stage=stage, source=path) for level, view, stage, path in args.file]
    errors = []

    # The top must have read exactly the partition views that are handed off.
    top_inputs = Path(args.top_inputs)
    if not top_inputs.is_file():
        print(f"handoff: FAIL, {top_inputs} is missing")
        return 1
    read_by_top = {}
    for line in top_inputs.read_text().splitlines():
        digest, path = line.split(maxsplit=1)
        read_by_top[path] = digest
    listed = {entry["source"] for entry in entries}
    for path in read_by_top:
        if path not in listed:
            name = Path(path).stem
            view = "lef" if path.endswith(".lef") else "lib"
            entries.append(dict(level="clu_part", view=view, stage="views_" + name.removeprefix("clu_part_"), source=path))

    for entry in entries:
        source = Path(entry["source"])
        if not source.is_file():
            errors.append(f"{source} is missing")
            continue
        target = out / entry["level"] / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        entry["sha256"] = sha256(source)
        if sha256(target) != entry["sha256"]:
            errors.append(f"the copy of {source} differs from it")
        entry["file"] = str(target.relative_to(out))
        try:
            entry["corner"], entry["extraction"] = corner_of(entry)
        except ValueError as error:
            errors.append(str(error))
            entry["corner"], entry["extraction"] = "", ""
        recorded = read_by_top.get(entry["source"])
        entry["top"] = "" if recorded is None else ("read" if recorded == entry["sha256"] else "other")
        if entry["top"] == "other":
            errors.append(f"the top read another {source} than the one handed off")
        signed = signed_hashes(args.signoff, entry["level"]).get(entry["source"])
        entry["signoff"] = "" if signed is None else ("same" if signed == entry["sha256"] else "other")

    checks = []
    for path in sorted(glob.glob(args.checks)):
        lines = [line for line in Path(path).read_text().splitlines() if line.startswith("lib: ")]
        checks.append((Path(path).stem.removeprefix("check_lib_"), lines))
    if not checks:
        errors.append("no Liberty check results")

    with open(out / "manifest.tsv", "w") as manifest:
        manifest.write("level\tview\tfile\tsource\tstage\tcorner\textraction\tcommit\tsha256\tread by the top\t"
                       "signed off\n")
        for entry in entries:
            if "sha256" in entry:
                manifest.write("\t".join([entry["level"], entry["view"], entry["file"], entry["source"], entry["stage"],
                                          entry["corner"], entry["extraction"], tree, entry["sha256"], entry["top"],
                                          entry["signoff"]]) + "\n")

    with open(out / "README.txt", "w") as readme:
        readme.write(f"Enns-CLU hand-off, packed at commit {tree} from the final stages "
                     f"{', '.join(sorted({entry['stage'] for entry in entries if entry['view'] == 'gds'}))}.\n\n")
        readme.write("Every file is a copy of its source in the build, and manifest.tsv gives the SHA-256 of both,\n"
                     "which are equal. The column 'read by the top' marks the partition views that the top's layout\n"
                     "read, with the same hash. The column 'signed off' marks files whose hash the last sign-off run\n"
                     "of the level recorded ('same') or recorded with another content ('other').\n\n")
        readme.write("Parasitics: each level has a SPEF for each corner, made as the sign-off makes them: one extraction\n"
                     "with the kit's rules and cut resistances, its capacitance scaled by 1.12 for the slow corner\n"
                     "(maximum RC) and by 0.88 for the fast one (minimum RC). Each Liberty view was written from its\n"
                     "corner's SPEF, and the manifest names the corner and extraction of every timing file.\n\n")
        readme.write("Files:\n")
        for entry in entries:
            if "sha256" in entry:
                where = f", {entry['corner']} on {entry['extraction']}" if entry["corner"] else ""
                readme.write(f"  {entry['file']:40} {VIEWS[entry['view']]}, from {entry['stage']}{where}\n")
        readme.write("\nLiberty models against the sign-off at the ports:\n")
        for name, lines in checks:
            for line in lines:
                readme.write(f"  {name}: {line.removeprefix('lib: ')}\n")

    for error in errors:
        print(f"handoff: FAIL, {error}")
    if errors:
        return 1
    print(f"handoff: {len(entries)} files in {out}, commit {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
