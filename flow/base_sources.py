#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import subprocess
import sys


class SourceError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode != 0:
        raise SourceError(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout


# A pattern of the design description matches as glob does: each part of
# the path on its own, so that * never crosses a folder.
def matches(path, pattern):
    parts = path.split("/")
    pattern_parts = pattern.split("/")
    return len(parts) == len(pattern_parts) and all(
        fnmatch.fnmatchcase(part, wanted) for part, wanted in zip(parts, pattern_parts))


def design_files(commit, design):
    description_path = f"designs/{design}.json"
    try:
        description = json.loads(git("show", f"{commit}:{description_path}"))
    except json.JSONDecodeError as error:
        raise SourceError(f"{commit}:{description_path} is no design description: {error}")
    tracked = git("ls-tree", "-r", "--name-only", commit).decode().split("\n")
    files = []
    for pattern in description.get("files", []):
        found = sorted(path for path in tracked if matches(path, pattern))
        if not found:
            raise SourceError(f"{commit}:{description_path}: {pattern} matches no file of the commit")
        files += found
    if not files:
        raise SourceError(f"{commit}:{description_path} lists no source")
    return description_path, files


def write_if_changed(path, content):
    if os.path.isfile(path):
        with open(path, "rb") as stream:
            if stream.read() == content:
                return False
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".new", "wb") as stream:
        stream.write(content)
    os.replace(path + ".new", path)
    return True


def main():
    parser = argparse.ArgumentParser(description="The RTL of a design as one commit holds it, taken from git.")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, help="where the sources are written, as in the tree")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--list", action="store_true", help="print the paths of the design's sources in the folder")
    action.add_argument("--write", action="store_true", help="write the sources, each only where its content moved")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.folder)

    try:
        git("rev-parse", "--verify", "--quiet", f"{arguments.commit}^{{commit}}")
    except SourceError:
        print(f"base sources: commit {arguments.commit} is not in this repository", file=sys.stderr)
        return 1
    try:
        description_path, files = design_files(arguments.commit, arguments.design)
        if arguments.list:
            print(" ".join(os.path.join(folder, path) for path in files))
            return 0
        changed = 0
        for path in [description_path] + files:
            changed += write_if_changed(os.path.join(folder, path), git("show", f"{arguments.commit}:{path}"))
    except (SourceError, OSError) as error:
        print(f"base sources: {error}", file=sys.stderr)
        return 1
    if changed:
        print(f"base sources: {changed} of {len(files) + 1} files of {arguments.design} written from {arguments.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
