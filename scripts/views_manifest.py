#!/usr/bin/env python3
"""Write the manifest of the hand-off views: each file's SHA-256 and the commit."""

import hashlib
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    views = pathlib.Path(sys.argv[1])
    manifest = views / "MANIFEST"
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                             check=True).stdout.splitlines()
    files = sorted(path for path in views.rglob("*") if path.is_file() and path != manifest)

    lines = ["# Hand-off views of FrontageRoad-GBS, listed by scripts/views_manifest.py",
             f"# commit {commit}",
             "# tree clean" if not changes else f"# tree not clean, {len(changes)} paths differ from the commit:"]
    lines += [f"#   {change}" for change in changes]
    lines += [f"{sha256(path)}  {path.relative_to(views)}" for path in files]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"views: {manifest} lists {len(files)} files at {commit[:12]}"
          + ("" if not changes else f", tree not clean ({len(changes)} paths)"))


if __name__ == "__main__":
    main()
