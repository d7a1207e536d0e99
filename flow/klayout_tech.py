#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for lef in args.lef:
        if not Path(lef).is_file():
            sys.exit(f"missing LEF: {lef}")
    text = Path(args.tech).read_text()
    # KLayout resolves relative LEF paths from the DEF's folder, and a GDS streamed with missing
    # LEFs loses its vias with only a warning, so every path is made absolute.
    entries = "".join(f"<lef-files>{Path(lef).resolve()}</lef-files>" for lef in args.lef)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda _: entries, text, count=1)
    if count != 1:
        sys.exit(f"{args.tech} has no lef-files entry")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
