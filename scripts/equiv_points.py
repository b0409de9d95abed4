#!/usr/bin/env python3
"""Lists the compare points that a sign-off run's rtl check left to random cycles."""
import argparse
import csv
import json
import os
import re
import sys

# Descriptor layout of weald_queue_mgr: {push_start, push_length, push_crc, 1'b0, cycle_count}
DESCRIPTOR_BITS = 61
START_LSB = 52
RING_DEPTH_LOG2 = 6

BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)\w*$")
POINT_LINE = re.compile(r"undecided (\w+) (\S+)$")
NOTE = re.compile(r"not a full proof: (\d+) of (\d+) compare points rest on (\d+) random cycles")
COUNT = re.compile(r"^(\d+) of (\d+) ")


class Failure(Exception):
    pass


def read_rtl_check(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    rtl = report.get("checks", {}).get("rtl")
    if rtl is None or rtl.get("status") in (None, "not run"):
        raise Failure(f"{path} has no rtl check")

    totals = {}
    for entry in rtl["items"]:
        match = COUNT.match(entry["text"])
        if match:
            totals[entry["name"]] = int(match.group(2))
    for name in ("outputs", "registers", "clocks", "resets", "macros"):
        if name not in totals:
            raise Failure(f"{path}: rtl has no count for {name}")

    # A complete proof has no note on random cycles
    notes = [NOTE.search(note) for note in rtl["notes"]]
    notes = [note for note in notes if note]
    if len(notes) > 1:
        raise Failure(f"{path}: rtl has {len(notes)} notes on random cycles")
    if not notes:
        return report["name"], rtl["status"], 0, sum(totals.values()), 0
    simulated, points, cycles = (int(value) for value in notes[0].groups())
    if points != sum(totals.values()):
        raise Failure(f"{path}: {points} compare points in the note, {sum(totals.values())} in the items")
    return report["name"], rtl["status"], simulated, points, cycles


def read_points(run):
    path = os.path.join(run, "rtl", "points.txt")
    try:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file if line.strip()]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    points = []
    for number, line in enumerate(lines, 1):
        match = POINT_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        points.append(match.groups())
    return points


def describe(name):
    """Unit, side, queue, descriptor entry, field and the value every push writes."""
    match = re.fullmatch(r"u_queue_([ab])\.g_queue\[(\d+)\]\.entry\[(\d+)\]", name)
    if match:
        side, queue, bit = match.group(1), int(match.group(2)), int(match.group(3))
        entry, field_bit = divmod(bit, DESCRIPTOR_BITS)
        if field_bit < START_LSB:
            return ("queue manager", side, queue, entry, f"descriptor bit {field_bit}", "")
        start_bit = field_bit - START_LSB
        value = (queue >> (start_bit - RING_DEPTH_LOG2)) & 1 if start_bit >= RING_DEPTH_LOG2 else ""
        return ("queue manager", side, queue, entry, f"start slot bit {start_bit}", value)
    match = re.fullmatch(r"push_queue_([ab])\[(\d+)\]", name)
    if match:
        return ("ingress", match.group(1), "", "", f"queue number bit {match.group(2)}", 0)
    return ("", "", "", "", "", "")


def read_netlist(run):
    """Flops by the register name they keep, and each net's driver."""
    path = os.path.join(run, "layout", "final.v")
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    flops = {}
    drivers = {}
    for cell, instance, body in re.findall(r"(sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
        if "Q" in pins and "D" in pins:
            flops[instance.lstrip("\\").split("$")[0]] = (cell, pins["D"])
    if not flops:
        raise Failure(f"{path}: no flop found")
    return flops, drivers


def source(net, drivers):
    while net in drivers and BUFFER_CELL.match(drivers[net][0]):
        net = drivers[net][1]["A"]
    cell = drivers[net][0].replace("sky130_fd_sc_hd__", "") if net in drivers else "port"
    return net.lstrip("\\"), cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder with report.json, rtl/ and layout/")
    parser.add_argument("--csv", help="write the points here")
    args = parser.parse_args()

    try:
        design, status, simulated, total, cycles = read_rtl_check(args.run)
        points = read_points(args.run)
        if len(points) != simulated:
            raise Failure(f"{len(points)} points listed, {simulated} in the rtl note")
        flops, drivers = read_netlist(args.run)
    except Failure as error:
        print(f"equiv_points: FAIL {error}", file=sys.stderr)
        return 1

    rows = []
    for kind, name in points:
        unit, side, queue, entry, field, value = describe(name)
        cell, d_net = flops.get(name, ("", ""))
        d_source, d_cell = source(d_net, drivers) if d_net else ("", "")
        rows.append({
            "point": name, "kind": kind, "unit": unit, "side": side, "queue": queue,
            "entry": entry, "field": field, "value_written": value,
            "final_cell": cell.replace("sky130_fd_sc_hd__", ""), "d_source": d_source, "d_source_cell": d_cell,
        })

    # Summary
    print(f"{design}: rtl {status}, {simulated} of {total} compare points on {cycles} random cycles")
    groups = {}
    for row in rows:
        key = (row["unit"] or "unknown", row["side"], row["field"])
        groups.setdefault(key, []).append(row)
    for (unit, side, field), members in sorted(groups.items()):
        queues = sorted({str(row["queue"]) for row in members if row["queue"] != ""})
        kept = sum(1 for row in members if row["final_cell"])
        values = sorted({str(row["value_written"]) for row in members})
        print(f"  {len(members):3d}  {unit}, side {side}, {field}"
              + (f", queues {' '.join(queues)}" if queues else "")
              + f", written value {'/'.join(values)}, {kept} kept as flops in the final netlist")

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=list(rows[0]) if rows else ["point"])
            writer.writeheader()
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
