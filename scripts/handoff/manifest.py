#!/usr/bin/env python3
# ============================================================================
# manifest.py
# Size, SHA-256 and commit of every hand-off file
# ============================================================================

import hashlib
import os
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    folder, out_name = sys.argv[1], sys.argv[2]
    source = commit()
    rows = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.abspath(path) == os.path.abspath(out_name):
                continue
            rows.append((os.path.relpath(path, folder), os.path.getsize(path), digest(path)))
    if not rows:
        sys.exit(f"manifest: {folder} holds no file")
    with open(out_name, "w") as out:
        out.write(f"# Hand-off files of Sumas-IRC, commit {source}\n")
        out.write("# file\tbytes\tsha256\tcommit\n")
        for path, size, sha in sorted(rows):
            out.write(f"{path}\t{size}\t{sha}\t{source}\n")
    print(f"manifest: {len(rows)} files, commit {source}")


if __name__ == "__main__":
    main()
