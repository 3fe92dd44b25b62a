#!/usr/bin/env python3
"""Manifest of the hand-off views: each file with its checksum, database and commit."""

import argparse
import hashlib
import sys
from pathlib import Path


def fail(message):
    print(f"handoff manifest: {message}")
    sys.exit(1)


def checksum(path):
    if not path.is_file():
        fail(f"missing {path}")
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--state", type=Path, required=True,
                        help="file with the lines 'commit SHA' and 'tree clean|modified'")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar="NAME SOURCE FILE", help="a level, its database folder and its views")
    arguments = parser.parse_args()

    state = {}
    for line in arguments.state.read_text().splitlines():
        key, _, value = line.partition(" ")
        state[key] = value
    if not state.get("commit") or state.get("tree") not in ("clean", "modified"):
        fail(f"{arguments.state} gives no commit and tree state")

    rows = [("file", "sha256", "level", "database", "database_sha256", "commit", "tree")]
    folder = arguments.out.parent
    for name, source, *files in arguments.level:
        if not files:
            fail(f"level {name} lists no files")
        database = Path(source) / "6_final.odb"
        database_sum = checksum(database)
        for file in map(Path, files):
            rows.append((str(file.relative_to(folder)), checksum(file), name, str(database), database_sum,
                         state["commit"], state["tree"]))

    temporary = arguments.out.with_suffix(".tmp")
    temporary.write_text("".join("\t".join(row) + "\n" for row in rows))
    temporary.replace(arguments.out)
    print(f"wrote {arguments.out}: {len(rows) - 1} files, commit {state['commit'][:7]}, tree {state['tree']}")


if __name__ == "__main__":
    main()
