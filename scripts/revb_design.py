#!/usr/bin/env python3
"""Writes a design description whose source paths point into a patched copy of the tree."""

import argparse
import json
import sys
from pathlib import Path


def rewrite(value, source, roots, moved):
    if isinstance(value, dict):
        return {key: rewrite(item, source, roots, moved) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, source, roots, moved) for item in value]
    if isinstance(value, str) and value.split("/", 1)[0] in roots and "/" in value:
        path = f"{source}/{value}"
        moved.append(path)
        return path
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="design description to start from")
    parser.add_argument("out", type=Path)
    parser.add_argument("--source", required=True, help="folder that holds the patched copies")
    parser.add_argument("--roots", nargs="+", default=["rtl", "tb", "model"],
                        help="top folders whose paths move into the copy")
    args = parser.parse_args()

    try:
        design = json.loads(args.design.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"revb_design: cannot read {args.design}: {error}")

    source = args.source.rstrip("/")
    moved = []
    result = rewrite(design, source, set(args.roots), moved)

    # every moved path must be in the copy
    missing = [path for path in moved if not Path(path).is_file()]
    if missing:
        sys.exit("revb_design: not in the copy: " + " ".join(missing))
    if not any(path.startswith(f"{source}/") for path in result.get("files", [])):
        sys.exit(f"revb_design: no design file of {args.design} moved into {source}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(result, indent=2) + "\n")
    print(f"revb_design: {len(moved)} paths moved into {source}, wrote {args.out}")


if __name__ == "__main__":
    main()
