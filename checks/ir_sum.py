#!/usr/bin/env python3
"""Static IR drop of a tile and the top added per rail, against the 2.5% limit."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.5


def fail(message):
    print(f"FAIL ir_sum: {message}")
    sys.exit(1)


# Drop per rail from a report: the ir check's item drop/NET ("0.41 % (at most 2) ..."), else the
# level's ir_drop_pct figure for every rail.
def drops(path):
    if not path.exists():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    ir = report.get("checks", {}).get("ir", {})
    rails = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            fail(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')!r}")
        rails[item["name"][len("drop/"):]] = float(match.group(1))
    if not rails:
        figure = report.get("figures", {}).get("ir_drop_pct")
        if isinstance(figure, dict):
            figure = figure.get("value")
        if figure is None:
            fail(f"{path} has no ir_drop_pct (verdict {report.get('verdict')}, ir {ir.get('status', 'not run')})")
        rails["*"] = float(figure)
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=Path, default=Path("build/signoff/gtr_tile/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/gtr_top/report.json"))
    parser.add_argument("--plant", choices=["over"], default=os.environ.get("PLANT") or None,
                        help="judge made-up reports in which each level meets its own limit and the sum does not")
    arguments = parser.parse_args()
    if arguments.plant == "over":
        folder = Path("build/checks/ir_plant")
        folder.mkdir(parents=True, exist_ok=True)
        for name, share in (("tile", 0.5), ("top", 2.1)):
            items = [{"name": f"drop/{net}", "status": "pass", "text": f"{share} % (at most {share})"}
                     for net in ("VDD", "VSS")]
            planted = {"verdict": "PASS", "figures": {"ir_drop_pct": share}, "checks": {"ir": {"items": items}}}
            (folder / f"{name}.json").write_text(json.dumps(planted))
        arguments.tile, arguments.top = folder / "tile.json", folder / "top.json"
        print(f"planted: tile 0.5% and top 2.1% in {folder}")
    tile = drops(arguments.tile)
    top = drops(arguments.top)

    rails = sorted((set(tile) | set(top)) - {"*"}) or ["*"]
    misses = []
    for rail in rails:
        tile_pct = tile.get(rail, tile.get("*"))
        top_pct = top.get(rail, top.get("*"))
        if tile_pct is None or top_pct is None:
            fail(f"rail {rail} is in only one of the reports")
        total = tile_pct + top_pct
        name = "every rail" if rail == "*" else rail
        print(f"{name}: tile {tile_pct:.2f}% + top {top_pct:.2f}% = {total:.2f}%")
        if total > LIMIT_PCT:
            misses.append(f"{name} {total:.2f}%")
    if misses:
        fail(f"over {LIMIT_PCT}%: {', '.join(misses)}")
    print(f"PASS ir_sum: tile and top within {LIMIT_PCT}% on {', '.join(rails)}")


if __name__ == "__main__":
    main()
