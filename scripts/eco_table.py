#!/usr/bin/env python3
"""Writes runs/eco.csv, one row an ECO round, from the round's own check and its sign-off runs."""
import argparse
import csv
import json
import os
import re
import sys

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MODES = ("func", "shift")


class Missing(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise Missing(f"no report {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Missing(f"unreadable report {path}: {error}")
    if "checks" not in report or "figures" not in report:
        raise Missing(f"{path} has no checks or figures")
    return report


def check(report, name, path):
    if name not in report["checks"]:
        raise Missing(f"{path} has no check {name}")
    return report["checks"][name]


def item(report, check_name, item_name, path):
    for entry in check(report, check_name, path)["items"]:
        if entry["name"] == item_name:
            return entry
    raise Missing(f"{path} has no item {check_name}:{item_name}")


def figure(report, name, path):
    if name not in report["figures"]:
        raise Missing(f"{path} has no figure {name}")
    return float(report["figures"][name])


def negative_total(entry, path):
    """Sum of the negative slack of one slack item, 0 when it passes."""
    if entry["status"] == "pass":
        return 0.0
    match = re.search(r"endpoints miss, by ([0-9.eE+-]+) ns in all", entry["text"])
    if not match:
        raise Missing(f"{path}: cannot read the total from '{entry['text']}'")
    return -float(match.group(1))


def pins_over(entry, path):
    match = re.match(r"(\d+) pins over", entry["text"])
    if not match:
        raise Missing(f"{path}: cannot read a pin count from '{entry['text']}'")
    return int(match.group(1))


def round_row(eco, number):
    folder = os.path.join(eco, f"round_{number}")
    row = {"round": number}

    timing_path = os.path.join(folder, "signoff_timing", "report.json")
    timing = read_report(timing_path)
    row["period_ns"] = figure(timing, "period_clk_ns", timing_path)
    for mode in MODES:
        for short, corner in CORNERS.items():
            row[f"setup_wns_{mode}_{short}_ns"] = round(figure(timing, f"setup_slack_{mode}_{corner}_ns", timing_path), 3)
            total = sum(negative_total(item(timing, "slack", f"{kind}/{mode}/{corner}", timing_path), timing_path)
                        for kind in ("setup", "output_setup"))
            row[f"setup_tns_{mode}_{short}_ns"] = round(total, 3)
    for mode in MODES:
        for short, corner in CORNERS.items():
            row[f"hold_wns_{mode}_{short}_ns"] = round(figure(timing, f"hold_slack_{mode}_{corner}_ns", timing_path), 3)
    for limit in ("slew", "capacitance"):
        for short, corner in CORNERS.items():
            row[f"{limit}_pins_{short}"] = pins_over(item(timing, "electrical", f"{limit}/func/{corner}", timing_path), timing_path)

    check_path = os.path.join(folder, "check.txt")
    if not os.path.isfile(check_path):
        raise Missing(f"no check {check_path}")
    with open(check_path) as file:
        text = file.read()
    every = re.search(r"^instances touched in all rounds (\d+) \(([0-9.]+)%\)", text, re.M)
    own = re.search(r"^instances touched in this round (\d+):", text, re.M)
    verdict = re.search(r"^eco check: (PASS|FAIL)", text, re.M)
    if not (every and own and verdict):
        raise Missing(f"{check_path} lacks the touched counts or the verdict")
    row["touched_round"] = int(own.group(1))
    row["touched_all"] = int(every.group(1))
    row["touched_all_pct"] = float(every.group(2))
    row["eco_check"] = verdict.group(1).lower()

    logic_path = os.path.join(folder, "signoff_logic", "report.json")
    logic = read_report(logic_path)
    row["equiv"] = check(logic, "equiv", logic_path)["status"]
    rtl = check(logic, "rtl", logic_path)
    row["rtl"] = rtl["status"]
    # Compare points that the RTL check decided by simulation, not proof
    if "notes" not in rtl:
        raise Missing(f"{logic_path}: the rtl check has no notes list")
    simulated = 0
    for note in rtl["notes"]:
        if note.startswith("not a full proof"):
            match = re.match(r"not a full proof: (\d+) of \d+ compare points", note)
            if not match:
                raise Missing(f"{logic_path}: cannot read the note '{note}'")
            simulated = int(match.group(1))
    row["rtl_points_simulated"] = simulated
    row["frozen"] = check(logic, "frozen", logic_path)["status"]

    decks_path = os.path.join(folder, "signoff_decks", "report.json")
    decks = read_report(decks_path)
    row["drc"] = check(decks, "drc", decks_path)["status"]
    row["drc_violations"] = int(figure(decks, "drc_violations", decks_path))
    row["lvs"] = check(decks, "lvs", decks_path)["status"]
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", default="build/eco", help="the ECO build folder")
    parser.add_argument("--rounds", nargs="+", type=int, required=True)
    parser.add_argument("--out", default="runs/eco.csv")
    args = parser.parse_args()

    try:
        rows = {number: round_row(args.eco, number) for number in args.rounds}
    except Missing as error:
        sys.exit(f"eco_table: {error}")

    # Rounds not named here keep their rows
    if os.path.isfile(args.out):
        with open(args.out, newline="") as file:
            for old in csv.DictReader(file):
                number = int(old["round"])
                rows.setdefault(number, old)

    fields = list(next(iter(rows[number] for number in args.rounds)).keys())
    with open(args.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields)
        writer.writeheader()
        for number in sorted(rows):
            writer.writerow(rows[number])
    print(f"eco_table: wrote {len(rows)} rounds to {args.out}")


if __name__ == "__main__":
    main()
