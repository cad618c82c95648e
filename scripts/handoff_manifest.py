#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--source", required=True, help="folder of the routed database")
    parser.add_argument("--run", required=True, help="name of the run in the run table")
    parser.add_argument("--skip", default="work", help="subfolder of scratch files, left out")
    arguments = parser.parse_args()

    # Record what the views came from
    changes = git("status", "--porcelain").splitlines()
    source_def = os.path.join(arguments.source, "lora_delta.final.def")
    if not os.path.isfile(source_def):
        print(f"FAIL missing {source_def}", flush=True)
        sys.exit(1)
    manifest = {
        "design": "lora_delta",
        "run": arguments.run,
        "commit": git("rev-parse", "HEAD"),
        "dirty": bool(changes),
        "changed_paths": len(changes),
        "source": arguments.source,
        "source_def_sha256": sha256(source_def),
        "files": [],
    }

    # Hash every view
    for folder, subfolders, files in os.walk(arguments.views):
        subfolders[:] = sorted(name for name in subfolders
                               if os.path.relpath(os.path.join(folder, name), arguments.views) != arguments.skip)
        for name in sorted(files):
            path = os.path.relpath(os.path.join(folder, name), arguments.views)
            if path == "manifest.json":
                continue
            manifest["files"].append({"path": path, "bytes": os.path.getsize(os.path.join(folder, name)),
                                      "sha256": sha256(os.path.join(folder, name))})

    with open(os.path.join(arguments.views, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    state = f"with {len(changes)} changed paths" if changes else "clean"
    print(f"manifest of {len(manifest['files'])} files, commit {manifest['commit'][:12]} ({state}), "
          f"run {arguments.run}, from {source_def}", flush=True)
    for entry in manifest["files"]:
        print(f"  {entry['sha256'][:16]}  {entry['bytes']:>11}  {entry['path']}", flush=True)


if __name__ == "__main__":
    main()
