#!/usr/bin/env python3
import hashlib
import os
import sys

stamps_path = sys.argv[1]
folders = sys.argv[2:]

seen = {}
if os.path.exists(stamps_path):
    with open(stamps_path) as stamps:
        for line in stamps:
            digest, mtime, path = line.rstrip("\n").split(" ", 2)
            seen[path] = (digest, int(mtime))

current = {}
for folder in folders:
    for root, _, names in os.walk(folder):
        for name in sorted(names):
            path = os.path.join(root, name)
            with open(path, "rb") as source:
                digest = hashlib.sha256(source.read()).hexdigest()
            mtime = os.stat(path).st_mtime_ns
            # An unchanged file gets its old date back, so that make redoes
            # only the stages whose inputs changed in content.
            if path in seen and seen[path][0] == digest:
                mtime = seen[path][1]
                os.utime(path, ns=(mtime, mtime))
            current[path] = (digest, mtime)

os.makedirs(os.path.dirname(stamps_path), exist_ok=True)
with open(stamps_path + ".new", "w") as stamps:
    for path in sorted(current):
        digest, mtime = current[path]
        stamps.write(f"{digest} {mtime} {path}\n")
os.replace(stamps_path + ".new", stamps_path)
