#!/usr/bin/env python3
"""Before-and-after table of the Vt-recovery ECO, from the figures that vt_report.tcl writes."""

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import textwrap

FLAVORS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
CHECKS = [("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")]
TILES = 8
SRAMS = 8
SRAM = "fakeram_256x64"

ACTIVITY = (
    "Leakage is OpenSTA's report_power at the TT corner (TT libraries, 0.7 V, 25 C) without an "
    "activity file: every input toggles 0.1 times per period of the fastest clock with a duty of "
    "0.5, OpenSTA's default, and the activity is propagated through the logic. Leakage depends on "
    "it only through the state-dependent leakage tables of the cells."
)


class ReportError(Exception):
    pass


def read_figures(folder):
    path = pathlib.Path(folder) / "figures.txt"
    if not path.is_file():
        raise ReportError(f"missing {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}:{number}: unparsed line: {line!r}")
        figures[words[0]] = words[1]
    needed = ["design", "database", "database_sha256", "constraints", "cells_other"]
    needed += [f"cells_{flavor}" for flavor, _ in FLAVORS]
    needed += [f"{check}_{corner}_ps" for check, corner in CHECKS]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    try:
        for key in list(figures):
            if key.startswith(("cells_", "instances_")):
                figures[key] = int(figures[key])
            elif key.endswith("_ps"):
                figures[key] = float(figures[key])
    except ValueError as error:
        raise ReportError(f"{path}: {error}") from None
    figures["power"] = read_power(pathlib.Path(folder) / "power.json")
    return figures


# report_power writes instance names with their Verilog escapes (gen_tile\[0\].u_tile), which
# are not JSON escapes, so a backslash that starts none is doubled before parsing.
def read_json(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    text = re.sub(r'\\(["\\/bfnrtu])|\\',
                  lambda match: match.group(0) if match.group(1) else "\\\\", path.read_text())
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: unparsed power report: {error}") from None


def read_power(path):
    report = read_json(path)
    try:
        return {group: float(report[group]["leakage"]) * 1e3 for group in ("Total", "Macro")}
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{path}: no leakage of Total and Macro") from None


def instance_leakage(folder, master, expected):
    path = pathlib.Path(folder) / f"power_{master}.json"
    report = read_json(path)
    try:
        leakages = [float(entry["leakage"]) * 1e3 for entry in report]
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{path}: no leakage for each instance") from None
    if len(leakages) != expected:
        raise ReportError(f"{path}: {len(leakages)} instances of {master}, expected {expected}")
    return sum(leakages)


# A stage's stamp (vt.sum, 9_views.sum) names the database that the stage started from, with the
# hash of its content; a database that differs from it belongs to another build.
def check_stamp(stamp, figures):
    if not stamp.is_file():
        return {"stamp": str(stamp), "checked": False}
    first = stamp.read_text().splitlines()[:1]
    words = first[0].split() if first else []
    if len(words) != 2 or not words[1].endswith("6_final.odb"):
        raise ReportError(f"{stamp}: unparsed first line")
    if words[0] != figures["database_sha256"]:
        raise ReportError(
            f"{stamp} names {words[1]} with another content than {figures['database']}, so the "
            "two come from different builds"
        )
    return {"stamp": str(stamp), "checked": True}


def stamp_sentence(pairing, claim):
    if pairing["checked"]:
        return f"{claim[0].upper()}{claim[1:]}, as ``{pairing['stamp']}`` records."
    return f"Whether {claim} is not known, since ``{pairing['stamp']}`` is missing."


# The top's stage stamps list the tile views that the stage read, so the views read here must
# have the content of one of them at each corner.
def check_top_views(figures):
    database_dir = pathlib.Path(figures["database"]).parent
    listed = {}
    for stamp in sorted(database_dir.glob("*.sum")):
        for line in stamp.read_text().splitlines():
            words = line.split()
            name = pathlib.Path(words[1]).name if len(words) == 2 else ""
            if re.fullmatch(r"gtr_tile_(SS|TT|FF)\.lib", name):
                listed.setdefault(name, set()).add(words[0])
    if not listed:
        return {"stamp": str(database_dir / "*.sum"), "checked": False}
    for corner in ("SS", "TT", "FF"):
        view = pathlib.Path(figures["tile_views"]) / f"gtr_tile_{corner}.lib"
        content = hashlib.sha256(view.read_bytes()).hexdigest()
        if content not in listed.get(view.name, set()):
            raise ReportError(
                f"{figures['database']} was built with another {view.name} than {view}")
    return {"stamp": str(database_dir / "*.sum"), "checked": True}


def level_figures(figures, tile):
    logic = figures["cells_other"] + sum(figures[f"cells_{flavor}"] for flavor, _ in FLAVORS)
    if logic == 0:
        raise ReportError(f"{figures['database']}: no logic cells")
    result = {
        "database": figures["database"],
        "database_sha256": figures["database_sha256"],
        "logic_cells": logic,
        "cells_without_vt": figures["cells_other"],
    }
    for flavor, name in FLAVORS:
        count = figures[f"cells_{flavor}"]
        result[f"{name.lower()}_cells"] = count
        result[f"{name.lower()}_pct"] = 100.0 * count / logic
    for check, corner in CHECKS:
        result[f"{check}_wns_{corner.lower()}_ps"] = figures[f"{check}_{corner}_ps"]

    power = figures["power"]
    if tile is None:
        result["leakage_tt_mw"] = power["Total"]
        return result

    # Top: the SRAMs and tiles by instance, the own cells as the rest
    if figures.get("instances_gtr_tile") != TILES or figures.get(f"instances_{SRAM}") != SRAMS:
        raise ReportError(f"{figures['database']}: expected {TILES} tiles and {SRAMS} SRAMs")
    tiles_view = instance_leakage(figures["folder"], "gtr_tile", TILES)
    srams = instance_leakage(figures["folder"], SRAM, SRAMS)
    if abs(tiles_view + srams - power["Macro"]) > 1e-6 + 1e-4 * power["Macro"]:
        raise ReportError(
            f"{figures['database']}: tiles and SRAMs leak {tiles_view + srams:.6f} mW, "
            f"the macro group {power['Macro']:.6f} mW"
        )
    own = power["Total"] - power["Macro"]
    tiles = TILES * tile["power"]["Total"]
    result.update({
        "tile_views": figures.get("tile_views"),
        "tile_database": tile["database"],
        "leakage_tt_mw_views": power["Total"],
        "leakage_tt_mw_own": own,
        "leakage_tt_mw_tiles_view": tiles_view,
        "leakage_tt_mw_tiles": tiles,
        "leakage_tt_mw_srams": srams,
        "leakage_tt_mw": own + tiles + srams,
    })
    return result


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return head + (" with local changes" if dirty else "")


def signed(value, digits, unit=""):
    return f"{value:+.{digits}f}{unit}"


def table_rows(level, before, after):
    rows = [("logic cells", str(before["logic_cells"]), str(after["logic_cells"]),
             signed(after["logic_cells"] - before["logic_cells"], 0))]
    for _, name in FLAVORS:
        key = name.lower()
        rows.append((
            f"{name} cells",
            f"{before[key + '_cells']} ({before[key + '_pct']:.1f}%)",
            f"{after[key + '_cells']} ({after[key + '_pct']:.1f}%)",
            f"{signed(after[key + '_cells'] - before[key + '_cells'], 0)} "
            f"({signed(after[key + '_pct'] - before[key + '_pct'], 1)} points)",
        ))
    if before["cells_without_vt"] or after["cells_without_vt"]:
        rows.append(("macros (no Vt, counted among the cells)", str(before["cells_without_vt"]),
                     str(after["cells_without_vt"]), ""))

    def leakage(label, key):
        change = after[key] - before[key]
        percent = f" ({100.0 * change / before[key]:+.1f}%)" if before[key] else ""
        rows.append((label, f"{before[key]:.4f}", f"{after[key]:.4f}", f"{change:+.4f}{percent}"))

    if level == "gtr_top":
        leakage("leakage at TT, own cells (mW)", "leakage_tt_mw_own")
        leakage("leakage at TT, eight tiles (mW)", "leakage_tt_mw_tiles")
        leakage("leakage at TT, eight SRAMs (mW, est.)", "leakage_tt_mw_srams")
        leakage("leakage at TT, total (mW, est.)", "leakage_tt_mw")
    else:
        leakage("leakage at TT (mW)", "leakage_tt_mw")
    mark = ", est." if level == "gtr_top" else ""
    for check, corner in CHECKS:
        key = f"{check}_wns_{corner.lower()}_ps"
        rows.append((f"{check} WNS at {corner} (ps{mark})", f"{before[key]:+.1f}",
                     f"{after[key]:+.1f}", signed(after[key] - before[key], 1)))
    return rows


def rst_text(level, report):
    before, after = report["before"], report["after"]
    title = f"{level}: Vt recovery, before and after"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"Generated by ``make vt-report`` (flow/scripts/vt_report.tcl in OpenROAD, formatted by "
        f"flow/scripts/vt_report.py) at commit {report['commit'] or 'unknown'}. Do not edit it by "
        f"hand.",
        "",
        f"Before: ``{before['database']}``. After: ``{after['database']}``. "
        + stamp_sentence(report["pairing"], "the recovery started from this before database"),
        "",
        f"Timing is read with the extracted SPEF of each corner (read_spef -corner) and the "
        f"sign-off functional-mode constraints ``{report['constraints']}``, with the clocks "
        f"propagated and 5% OCV. Cells are counted as the recovery ECO counts them: fill, taps "
        f"and decaps are left out, and shares are of the remaining cells.",
        "",
        ACTIVITY,
        "",
    ]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [("figure", "before", "after", "change")] + table_rows(level, before, after):
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    lines.append("")
    if level == "gtr_top":
        views = [before["leakage_tt_mw_tiles_view"], after["leakage_tt_mw_tiles_view"]]
        if views == [0, 0]:
            from_views = (
                "The tile's views carry no leakage, so report_power gives the eight tiles nothing, "
                f"and its totals ({before['leakage_tt_mw_views']:.4f} mW before, "
                f"{after['leakage_tt_mw_views']:.4f} mW after) hold only the own cells and the "
                "SRAMs."
            )
        else:
            from_views = (
                f"From their views, report_power gives the eight tiles {views[0]:.4f} mW before "
                f"and {views[1]:.4f} mW after."
            )
        lines += [
            "Figures marked est. rest on the typical-only ``fakeram_256x64`` model, whose leakage "
            "and timing (with a 10% derate) serve every corner, or on the tile's abstract Liberty "
            "views, which time the top.",
            "",
            f"{from_views} The tiles' row is eight times the leakage of the tile database behind "
            f"the views, read in the same way: ``{before['tile_database']}`` before and "
            f"``{after['tile_database']}`` after. "
            + stamp_sentence(report["tile_views_pairing"]["before"],
                             "the views before were written from that tile database")
            + " "
            + stamp_sentence(report["tile_views_pairing"]["after"],
                             "the views after were written from that tile database")
            + " "
            + stamp_sentence(report["top_views_pairing"]["before"],
                             "the top before was built with these views")
            + " "
            + stamp_sentence(report["top_views_pairing"]["after"],
                             "the top after was built with these views"),
            "",
        ]
    if before["cells_without_vt"]:
        lines += [
            "The recovery ECO counts the macros among the cells, so the shares here do too.",
            "",
        ]
    text = []
    for line in lines:
        text += textwrap.wrap(line, 100, break_on_hyphens=False) if len(line) > 100 else [line]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["gtr_tile", "gtr_top"])
    parser.add_argument("--before", required=True, help="figures of the closed database")
    parser.add_argument("--after", required=True, help="figures of the recovered database")
    parser.add_argument("--tile-before", help="figures of the tile database inside the top before")
    parser.add_argument("--tile-after", help="figures of the tile database inside the top after")
    parser.add_argument("--out", required=True, help="output path without .rst or .json")
    args = parser.parse_args()

    try:
        sides = {}
        for side in ("before", "after"):
            figures = read_figures(getattr(args, side))
            figures["folder"] = getattr(args, side)
            if figures["design"] != args.level:
                raise ReportError(f"{getattr(args, side)} holds figures of {figures['design']}")
            tile = None
            if args.level == "gtr_top":
                tile_folder = getattr(args, f"tile_{side}")
                if not tile_folder:
                    raise ReportError(f"the top needs --tile-{side}")
                tile = read_figures(tile_folder)
                if tile["design"] != "gtr_tile":
                    raise ReportError(f"{tile_folder} holds figures of {tile['design']}")
            sides[side] = (figures, tile)
        before, after = sides["before"][0], sides["after"][0]
        pairing = check_stamp(pathlib.Path(after["database"]).parent / "vt.sum", before)
        views = {}
        built = {}
        for side, (figures, tile) in sides.items():
            if tile:
                if "tile_views" not in figures:
                    raise ReportError(f"{figures['folder']}: no tile_views")
                folder = pathlib.Path(figures["tile_views"]).parent
                if folder != pathlib.Path(tile["database"]).parent:
                    raise ReportError(f"the top {side} was timed with views from {folder}, and its "
                                      f"tile figures are of {tile['database']}")
                views[side] = check_stamp(folder / "9_views.sum", tile)
                built[side] = check_top_views(figures)
        constraints = {figures["constraints"] for figures, _ in sides.values()}
        if len(constraints) != 1:
            raise ReportError(f"before and after were read with {sorted(constraints)}")
        report = {
            "level": args.level,
            "generated_by": "make vt-report: flow/scripts/vt_report.tcl, flow/scripts/vt_report.py",
            "commit": commit(),
            "pairing": pairing,
            "tile_views_pairing": views or None,
            "top_views_pairing": built or None,
            "constraints": constraints.pop(),
            "parasitics": "extracted SPEF of each corner, read_spef -corner",
            "leakage_corner": "TT",
            "activity": ACTIVITY,
            "estimates": [],
            "before": level_figures(*sides["before"]),
            "after": level_figures(*sides["after"]),
        }
        if args.level == "gtr_top":
            report["estimates"] = ["leakage_tt_mw_srams", "leakage_tt_mw", "leakage_tt_mw_views"]
            report["estimates"] += [f"{check}_wns_{corner.lower()}_ps" for check, corner in CHECKS]
        text = rst_text(args.level, report)
    except ReportError as error:
        print(f"vt_report: {error}", file=sys.stderr)
        return 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".json").write_text(json.dumps(report, indent=2) + "\n")
    out.with_suffix(".rst").write_text(text + "\n")
    print(f"vt_report: wrote {out.with_suffix('.rst')} and {out.with_suffix('.json')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
