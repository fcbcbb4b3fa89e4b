#!/usr/bin/env python3
"""Compare the feed points in a sign-off configuration with those read from the layout."""

import argparse
import sys
import tomllib


def points(table, label):
    sources = table.get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{label} holds no sources")
    return {net: {(layer, round(x, 3), round(y, 3)) for layer, x, y in rows} for net, rows in sources.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--layout", required=True, help="feed points written from the layout")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as handle:
            config = points(tomllib.load(handle).get("power", {}), args.config)
        with open(args.layout, "rb") as handle:
            layout = points(tomllib.load(handle), args.layout)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL feed points: {error}")
        return 1

    failed = False
    for net in sorted(set(config) | set(layout)):
        stated = config.get(net, set())
        found = layout.get(net, set())
        print(f"{net}: {len(stated)} in the configuration, {len(found)} on the layout's straps")
        for point in sorted(stated - found)[:5]:
            print(f"  FAIL {net} point {point} lies under no pad strap of the layout")
        for point in sorted(found - stated)[:5]:
            print(f"  FAIL {net} point {point} of the layout is missing from the configuration")
        failed = failed or stated != found
    print("FAIL feed points" if failed else "PASS feed points")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
