#!/usr/bin/env python3
# ============================================================================
# fill_layers.py
# Metal fill settings without the named layers
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="platform fill settings")
    parser.add_argument("--drop", nargs="+", required=True, help="layers left unfilled")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = json.loads(Path(args.config).read_text())
    layers = settings.get("layers")
    if not isinstance(layers, dict):
        sys.exit(f"fill_layers: no layer table in {args.config}")
    for name in args.drop:
        if name not in layers:
            sys.exit(f"fill_layers: {args.config} has no layer {name}")
        del layers[name]

    text = json.dumps(settings, indent=4) + "\n"
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if not out.is_file() or out.read_text() != text:
        out.write_text(text)
    print(f"fill_layers: {out} fills {', '.join(layers)}")


if __name__ == "__main__":
    main()
