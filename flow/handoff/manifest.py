#!/usr/bin/env python3
"""Writes the manifest of a level's hand-off folder: each file with its size and SHA-256, the commit the files
were built from, and the sign-off run that judged that commit's layout."""

import argparse
import hashlib
import pathlib
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the sign-off run of the layout, as runs/ names it")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    state = "with uncommitted changes" if changed else "clean"

    lines = [
        f"# hand-off of {args.folder.name}, written by flow/handoff/manifest.py",
        f"# commit {commit} ({state}), sign-off run {args.run}",
        "# file\tbytes\tsha256",
    ]
    for path in sorted(args.folder.iterdir()):
        if path.name == "manifest.tsv" or not path.is_file():
            continue
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{path.name}\t{path.stat().st_size}\t{digest.hexdigest()}")
    (args.folder / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(lines) - 3} files, commit {commit} ({state}), run {args.run}")


if __name__ == "__main__":
    main()
