#!/usr/bin/env python3
# ============================================================================
# summary.py  Antenna marker table and verdict from the deck
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from datetime import datetime

# ----------------------------------------------------------------------------
# Rules of the kit's antenna deck
# ----------------------------------------------------------------------------

# Rule name, layer, the net property that holds the marker's ratio (none
# for rules without one) and the judgement: "metal" markers stand up to
# METAL_ACCEPTED, "any" marker fails. The strict copy never sets the diode
# flag, so an Ant.e or Ant.f marker means that the deck was not the copy.
METAL_LIMIT    = 200.0
METAL_ACCEPTED = 220.0
VIA_LIMIT      = 20.0

METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS   = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
          ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

RULES = [
    ("Ant.a", "GatPoly", None, "any"),
    ("Ant.c", "Cont",    None, "any"),
]
RULES += [(f"Ant.b_{layer}", layer, ratio, "metal") for layer, ratio in METALS]
RULES += [(f"Ant.e_{layer}", layer, ratio, "any") for layer, ratio in METALS]
RULES += [(f"Ant.d_{layer}", layer, ratio, "any") for layer, ratio in VIAS]
RULES += [(f"Ant.f_{layer}", layer, ratio, "any") for layer, ratio in VIAS]
RULES += [
    ("Ant.g", "Activ", None, "any"),
    ("Ant.h", "Activ", None, "any"),
    ("Ant.i", "Activ", None, "any"),
]

# The check's margin is set against these limits of the kit.
EXPECTED_LIMITS = {rule: METAL_LIMIT for rule, _, _, _ in RULES if rule.startswith("Ant.b_")}
EXPECTED_LIMITS.update({rule: VIA_LIMIT for rule, _, _, _ in RULES if rule.startswith("Ant.d_")})

WORST_COUNT = 20

# ----------------------------------------------------------------------------
# Deck log
# ----------------------------------------------------------------------------

LOG_LINE   = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}): Memory Usage \(\d+K\) : ?(.*)$")
LOG_HEADER = re.compile(r"^# Logfile created on ")
RULE_RUN   = re.compile(r"^Executing (?:rule )?(Ant\.\S+)$")
LOG_TIME   = "%Y-%m-%d %H:%M:%S %z"

# ----------------------------------------------------------------------------
# Report values of one marker
# ----------------------------------------------------------------------------

# KLayout writes the net properties of each marker into the report as
# values such as "[#sum_m1_m3] float: 399.99", so no edit of the deck is
# needed for the ratio.
PROPERTY    = re.compile(r"^\[#(\w+)\] \w+: (.*)$")
SHAPE       = re.compile(r"^(polygon|box|edge|edge-pair|path): (.*)$")
POINT       = re.compile(r"(-?[0-9.]+(?:e[+-]?\d+)?),(-?[0-9.]+(?:e[+-]?\d+)?)")
DESCRIBED   = re.compile(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$")


class Unreadable(Exception):
    pass


def read_log(path):
    run = {"rules": [], "first": None, "last": None}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"deck log {path}: {error}")

    for number, line in enumerate(lines, 1):
        match = LOG_LINE.match(line)
        if not match:
            if LOG_HEADER.match(line):
                continue
            raise Unreadable(f"deck log line {number} not parsed: {line[:80]}")
        stamp = datetime.strptime(match.group(1), LOG_TIME)
        run["first"] = run["first"] or stamp
        run["last"] = stamp
        if found := RULE_RUN.match(match.group(2)):
            run["rules"].append(found.group(1))

    if run["first"] is None:
        raise Unreadable(f"deck log {path} is empty")
    return run


def marker_place(text):
    points = [(float(x), float(y)) for x, y in POINT.findall(text)]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path, top, known):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"report {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Unreadable(f"report {path} is not a KLayout report database")
    if (root.findtext("top-cell") or "").strip() != top:
        raise Unreadable(f"report {path} is of cell {root.findtext('top-cell')}, not {top}")

    limits = {}
    for category in root.find("categories").iter("category"):
        name = (category.findtext("name") or "").strip()
        if name not in known:
            raise Unreadable(f"rule {name or '(unnamed)'} in report is not classified")
        if found := DESCRIBED.search((category.findtext("description") or "").strip()):
            limits[name] = float(found.group(1))

    markers = []
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in known:
            raise Unreadable(f"marker of rule {rule or '(unnamed)'} is not classified")
        marker = {"rule": rule, "cell": (item.findtext("cell") or "").strip(), "place": None, "values": {}}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if found := PROPERTY.match(text):
                marker["values"][found.group(1)] = found.group(2).strip()
            elif SHAPE.match(text) and marker["place"] is None:
                marker["place"] = marker_place(text)
        if marker["place"] is None:
            raise Unreadable(f"marker of {rule} in {marker['cell'] or '(no cell)'} has no shape")
        markers.append(marker)
    return limits, markers


def marker_ratio(marker, key):
    text = marker["values"].get(key)
    try:
        return float(text)
    except (TypeError, ValueError):
        x, y = marker["place"]
        raise Unreadable(f"marker of {marker['rule']} at ({x:.3f}, {y:.3f}) in {marker['cell']} "
                         f"has no readable {key} value")


def format_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header, ["-" * width for width in widths]] + rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", default="check-antenna")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--markers", required=True)
    args = parser.parse_args()
    check = args.check

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    table = {rule: (layer, key, kind) for rule, layer, key, kind in RULES}
    try:
        run = read_log(args.log)
        limits, markers = read_report(args.report, args.top, set(table))
        for rule, expected in EXPECTED_LIMITS.items():
            if rule not in limits:
                raise Unreadable(f"report gives no limit for {rule}")
            if abs(limits[rule] - expected) > 1e-6:
                raise Unreadable(f"report gives limit {limits[rule]:g} for {rule}, the check is set for {expected:g}")
        for marker in markers:
            _, key, kind = table[marker["rule"]]
            marker["ratio"] = marker_ratio(marker, key) if key else None
            marker["limit"] = limits.get(marker["rule"])
            stands = kind == "metal" and marker["ratio"] <= METAL_ACCEPTED
            marker["result"] = "standing" if stands else "FAIL"
    except Unreadable as error:
        print(f"{check}: FAIL: {error}")
        return 1

    problems = []
    unclassified = sorted(set(run["rules"]) - set(table))
    if unclassified:
        problems.append(f"rules not classified: {', '.join(unclassified)}")

    # ------------------------------------------------------------------------
    # Rule table
    # ------------------------------------------------------------------------

    rows = []
    over = []
    failed = []
    standing = 0
    for rule, layer, key, kind in RULES:
        found = [marker for marker in markers if marker["rule"] == rule]
        ratios = [marker["ratio"] for marker in found if marker["ratio"] is not None]
        limit = limits.get(rule)

        if rule not in run["rules"]:
            result = "not run"
            problems.append(f"rule {rule} did not run")
        elif not found:
            result = "-"
        elif any(marker["result"] == "FAIL" for marker in found):
            result = "FAIL"
            (over if kind == "metal" else failed).append(f"{rule} ({len(found)})")
        else:
            result = "standing"
            standing += len(found)
        rows.append([rule, layer, "-" if limit is None else f"{limit:g}", str(len(found)),
                     f"{max(ratios):.2f}" if ratios else "-", result])

    if failed:
        problems.insert(0, f"markers of {', '.join(failed)}")
    if over:
        problems.insert(0, f"metal markers over ratio {METAL_ACCEPTED:g}: {', '.join(over)}")

    # ------------------------------------------------------------------------
    # Markers
    # ------------------------------------------------------------------------

    # Markers without a ratio come first, then the rest by ratio over the
    # rule's limit.
    def load(marker):
        if marker["ratio"] is None or not marker["limit"]:
            return float("inf")
        return marker["ratio"] / marker["limit"]

    markers.sort(key=lambda marker: (-load(marker), marker["rule"], marker["cell"], marker["place"]))
    marker_rows = [[marker["rule"],
                    "-" if marker["ratio"] is None else f"{marker['ratio']:.2f}",
                    "-" if marker["limit"] is None else f"{marker['limit']:g}",
                    marker["result"], marker["cell"],
                    f"{marker['place'][0]:.3f}", f"{marker['place'][1]:.3f}"] for marker in markers]
    marker_header = ["rule", "ratio", "limit", "result", "cell", "x um", "y um"]

    try:
        with open(args.markers, "w", encoding="utf-8") as handle:
            handle.write(f"Antenna markers of {args.top}, {len(markers)} in all\n\n")
            handle.write("\n".join(format_table(marker_header, marker_rows)) + "\n")
    except OSError as error:
        print(f"{check}: FAIL: marker list {args.markers}: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    seconds = (run["last"] - run["first"]).total_seconds()
    lines = [
        f"Antenna rules of {args.top}",
        "",
        f"GDS         {args.gds}",
        f"Report      {args.report}",
        f"Markers     {args.markers}",
        f"Deck time   {seconds:.0f} s",
        "",
        *format_table(["rule", "layer", "limit", "markers", "worst", "result"], rows),
        "",
        "Metal ratios are cumulative from Metal1 and count a level only where no diffusion is joined",
        f"at that level. Markers from {METAL_LIMIT:g} to {METAL_ACCEPTED:g} stand and are listed; any other "
        f"marker fails.",
        "The strict deck sets no diode flag, so Ant.e and Ant.f stay empty.",
        "Locations are the centres of the marked gates, in um of the named cell.",
        "",
    ]
    if markers:
        shown = min(WORST_COUNT, len(markers))
        lines += [f"Worst {shown} of {len(markers)} markers", "", *format_table(marker_header, marker_rows[:shown]), ""]

    if problems:
        verdict = f"{check}: FAIL: {'; '.join(problems)}"
    elif standing:
        verdict = (f"{check}: PASS, {len(RULES)} rules ran, {standing} metal markers of ratio "
                   f"{METAL_LIMIT:g} to {METAL_ACCEPTED:g} listed")
    else:
        verdict = f"{check}: PASS, {len(RULES)} rules ran without markers"
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    try:
        with open(args.summary, "w", encoding="utf-8") as handle:
            handle.write(text)
    except OSError as error:
        print(f"{check}: FAIL: summary {args.summary}: {error}")
        return 1
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
