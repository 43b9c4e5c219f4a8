#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def moved(path, source):
    return f"{source}/{path}" if path.startswith("rtl/") else path


def main():
    parser = argparse.ArgumentParser(
        description="Write a level's design file for the ECO: every RTL path names the patched copy of the RTL.")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/")
    parser.add_argument("--out", required=True, help="folder for the written design files")
    parser.add_argument("designs", nargs="+", help="design files of the release (designs/LEVEL.json)")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.designs:
        design = json.loads(Path(name).read_text())
        design["files"] = [moved(path, arguments.source) for path in design["files"]]
        bench = design.get("bench") or {}
        if bench.get("files"):
            bench["files"] = [moved(path, arguments.source) for path in bench["files"]]
        for path in design["files"] + bench.get("files", []):
            if not Path(path).is_file():
                raise SystemExit(f"eco_design: {name} names {path}, which is missing")
        (out / Path(name).name).write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco_design: wrote {out / Path(name).name}")


if __name__ == "__main__":
    main()
