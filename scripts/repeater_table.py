#!/usr/bin/env python3
"""Repeaters and their power by net class, from flow/lp/repeater_classes.tcl and a per-instance power table."""

import argparse
import collections
import csv
import re
import sys

from power_groups import table

CLASS_COLUMNS = ["instance", "master", "class", "driver", "loads", "net_loads", "endpoints"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

REPEATER_CLASSES = {
    "bank_a_write_data": "bank A write data (din0)",
    "bank_b_write_data": "bank B write data (din0)",
    "bank_a_address": "bank A address and selects",
    "bank_b_address": "bank B address and selects",
    "bank_ab_address": "address and selects of both banks",
    "bank_a_read_data": "bank A read data (dout1, capture_a on)",
    "bank_b_read_data": "bank B read data (dout1, capture_b on)",
    "crc_input_a": "CRC inputs, u_ingress_a",
    "crc_input_b": "CRC inputs, u_ingress_b",
    "crc_input_ab": "CRC inputs, both sides",
    "ingress_control": "ingress control, 32 loads or more",
    "release_data": "release data",
    "scan": "scan",
    "reset": "resets",
    "input_ports": "input ports to their registers",
    "other_fanout": "other nets, 32 loads or more",
    "other": "other nets",
    "unloaded": "no load",
}
OTHER_CLASSES = {
    "clock_tree": "clock tree (not repeaters)",
    "hold_delay": "hold delay cells (not repeaters)",
}


def fail(message):
    print(f"FAIL  {message}")
    print("repeater table: FAIL")
    sys.exit(1)


def read_rows(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: header {header} is not {columns}")
        for line_number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"{path} line {line_number}: {len(row)} fields where {len(columns)} were expected")
            yield line_number, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("classes", help="class table (flow/lp/repeater_classes.tcl, repeaters.tsv)")
    parser.add_argument("power", help="per-instance power table of the same database")
    args = parser.parse_args()

    # Classes
    classes = {}
    for line_number, row in read_rows(args.classes, CLASS_COLUMNS):
        name, master, net_class = row[0], row[1], row[2]
        if net_class not in REPEATER_CLASSES and net_class not in OTHER_CLASSES:
            fail(f"{args.classes} line {line_number}: unknown class '{net_class}'")
        if name in classes:
            fail(f"{args.classes} line {line_number}: {name} listed twice")
        classes[name] = (master, net_class)
    if not any(net_class in REPEATER_CLASSES for _, net_class in classes.values()):
        fail(f"{args.classes} lists no repeater")

    # Power of every instance
    power = {}
    table_mw = 0.0
    for line_number, row in read_rows(args.power, POWER_COLUMNS):
        try:
            internal, switching, leakage, total = (float(value) for value in row[2:])
        except ValueError:
            fail(f"{args.power} line {line_number}: unreadable power in {row}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{args.power} line {line_number}: {row[0]} parts do not add to its total")
        power[row[0]] = (row[1], total * 1e3)
        table_mw += total * 1e3

    # Join
    sums = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (master, net_class) in classes.items():
        if name not in power:
            fail(f"{name} ({net_class}) is not in {args.power}")
        cell, milliwatts = power[name]
        if cell != master:
            fail(f"{name} is {master} in the classes and {cell} in the power table")
        entry = sums[net_class]
        entry[0] += 1
        entry[1] += milliwatts
        if re.match(r"^place\d", name):
            entry[2] += 1
            entry[3] += milliwatts

    repeater_count = sum(sums[c][0] for c in REPEATER_CLASSES)
    repeater_mw = sum(sums[c][1] for c in REPEATER_CLASSES)
    rows = []
    for net_class, title in REPEATER_CLASSES.items():
        count, milliwatts, place_count, place_mw = sums[net_class]
        if count:
            rows.append([title, f"{count:,}", f"{milliwatts:.2f}", f"{100 * milliwatts / repeater_mw:.1f}",
                         f"{place_count:,}", f"{place_mw:.2f}"])
    rows.append(["all repeaters", f"{repeater_count:,}", f"{repeater_mw:.2f}", "100.0",
                 f"{sum(sums[c][2] for c in REPEATER_CLASSES):,}", f"{sum(sums[c][3] for c in REPEATER_CLASSES):.2f}"])
    for net_class, title in OTHER_CLASSES.items():
        count, milliwatts, _, _ = sums[net_class]
        if count:
            rows.append([title, f"{count:,}", f"{milliwatts:.2f}", "", "", ""])
    header = ["net class", "count", "mW", "% of repeater mW", "place* count", "place* mW"]
    print(table("Repeaters by net class", header, rows))

    # How the repeaters are counted
    repeaters = [(name, master) for name, (master, net_class) in classes.items() if net_class in REPEATER_CLASSES]
    ports = sum(1 for name, _ in repeaters if re.match(r"^(input|output)\d", name))
    hold = sum(1 for name, _ in repeaters if re.match(r"^hold\d", name))
    synthesis = sum(1 for name, _ in repeaters if re.match(r"^_\d+_$", name))
    inverters = sum(1 for _, master in repeaters if re.search(r"__(clk)?inv_\d+$", master))
    print("Counted: the buffers outside the clock tree and outside the RTL's own cells (the SRAM pin drivers),")
    print("as in the power tables' repeater group, and any inverter that the flow inserted there.")
    print(f"Among them: port buffers {ports:,}, hold repair's buffers {hold:,}, synthesis's buffers {synthesis:,},")
    print(f"inverters {inverters:,}. The place* columns are placement repair's.")
    print("Each repeater is classed by its own net: the real driver before it and the real loads after it,")
    print("through buffers and inverters.")
    print()
    print(f"classes {args.classes}")
    print(f"power   {args.power} ({len(power):,} instances, {table_mw:.2f} mW without macro additions)")
    print("repeater table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
