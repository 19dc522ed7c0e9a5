#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import hashlib
import os
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "mbist", "shift"]


def expected(top, part, mask_list):
    views = {}
    for cell, level in ((top, "top"), (part, "partition")):
        views[f"{cell}.gds"] = ("GDS", level, "-")
        views[f"{cell}.lef"] = ("LEF abstract", level, "-")
        for corner in CORNERS:
            views[f"{cell}_{corner}.lib"] = ("Liberty", level, corner)
            views[f"{cell}_{corner}.spef"] = ("SPEF", level, corner)
        for mode in MODES:
            views[f"{cell}_{mode}.sdc"] = ("SDC", level, mode)
    views[f"{top}_flat.v"] = ("Verilog netlist", "top and partition", "-")
    views["pin_order.rst"] = ("pin order", "top and partition", "-")
    if mask_list:
        views["mask_list.txt"] = ("mask list against the released top", "top", "-")
    return views


# Name the commit that built the views
# Views from a checkout with changes could not be rebuilt from any commit, so
# the manifest is refused there. Record the sign-off figures after the
# hand-off, or set their file aside while it runs.
def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                            check=True).stdout
    if status.strip():
        for line in status.splitlines():
            print(f"manifest: changed in the checkout: {line[3:]}")
        return None
    return head


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", default="naivasha_htf")
    parser.add_argument("--part", default="htf_part")
    parser.add_argument("--mask-list", action="store_true",
                        help="a metal-only change's hand-off, which carries its mask list")
    args = parser.parse_args()

    # Compare the folder with the expected views
    views = expected(args.top, args.part, args.mask_list)
    present = {name for name in os.listdir(args.folder) if name != "MANIFEST.tsv"}
    missing = sorted(set(views) - present)
    unknown = sorted(present - set(views))
    for name in missing:
        print(f"manifest: missing {name}")
    for name in unknown:
        print(f"manifest: not a view: {name}")
    if missing or unknown:
        print("manifest: FAIL, nothing written")
        return 1

    # Refuse parasitics that are the same at every corner
    digests = {name: digest(os.path.join(args.folder, name)) for name in views}
    for cell in (args.top, args.part):
        spefs = [f"{cell}_{corner}.spef" for corner in CORNERS]
        if len({digests[name] for name in spefs}) < len(spefs):
            print(f"manifest: FAIL, the SPEF files of {cell} are the same at two corners")
            return 1

    # Write one row for each view
    revision = commit()
    if revision is None:
        print("manifest: FAIL, the checkout has changes, so no commit built these views; nothing written")
        return 1
    rows = [("file", "view", "level", "corner_or_mode", "bytes", "sha256", "commit")]
    for name in sorted(views, key=lambda name: (views[name][1], views[name][0], name)):
        path = os.path.join(args.folder, name)
        rows.append((name, *views[name], str(os.path.getsize(path)), digests[name], revision))
    out = os.path.join(args.folder, "MANIFEST.tsv")
    with open(out, "w") as stream:
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows) - 1} views at {revision}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
