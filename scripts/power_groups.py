#!/usr/bin/env python3
"""Power of a per-instance table by group: SRAMs, repeaters, clock tree, flops, hold cells, logic."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

# Commands that insert each repeater name prefix, from the flow's scripts and
# logs. The stage counts come from the stage databases when --stages is given.
PREFIX_SOURCES = {
    "place": "global placement, timing-driven repair_design (kept buffers)",
    "wire": "repair_design, long wires (every stage that repairs)",
    "load_slew": "repair_design, slew and load",
    "max_cap": "repair_design, capacitance",
    "fanout": "repair_design, fanout",
    "input": "buffer_ports at placement",
    "output": "buffer_ports at placement",
    "rebuffer": "repair_timing -setup",
    "split": "repair_timing -setup, load splitting",
    "hold": "repair_timing -hold",
    "wire_split": "closing round, split of long routed wires",
    "clock_reach": "clock tree stage, far-sink split of nets driven by any clkbuf",
    "(synthesis)": "synthesis",
}

GROUPS = ["sram", "repeater", "clock", "flop", "hold", "logic", "tap", "fill", "diode"]
GROUP_TITLES = {
    "sram": "SRAMs",
    "repeater": "repeaters",
    "clock": "clock tree",
    "flop": "flops",
    "hold": "hold delay cells",
    "logic": "other logic",
    "tap": "taps",
    "fill": "fill and decap",
    "diode": "antenna diodes",
}


def fail(message):
    print(f"FAIL  {message}")
    print("power groups: FAIL")
    sys.exit(1)


def prefix_of(name):
    if "." in name or "/" in name:
        return "(rtl)"
    if re.match(r"^_\d+_$", name):
        return "(synthesis)"
    match = re.match(r"^([A-Za-z_]*?[A-Za-z])_?\d", name)
    return match.group(1) if match else "(other)"


def master_of(cell):
    return cell.replace("sky130_fd_sc_hd__", "")


def read_classes(path):
    classes = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "class", "level", "kind"} <= set(rows.fieldnames):
            fail(f"{path} has no class table header")
        for row in rows:
            if row["class"] not in GROUPS:
                fail(f"{path}: unknown class {row['class']} for {row['instance']}")
            classes[row["instance"]] = row
    if not classes:
        fail(f"{path} classifies no instance")
    return classes


def read_stages(folder):
    """First stage in which each instance appears, from one name list a stage."""
    first = {}
    try:
        order = [line.strip() for line in open(f"{folder}/order.txt") if line.strip()]
    except OSError as error:
        fail(f"stage lists: {error}")
    for stage in order:
        try:
            for line in open(f"{folder}/{stage}.txt"):
                name = line.split()[0]
                first.setdefault(name, stage)
        except OSError as error:
            fail(f"stage lists: {error}")
    return order, first


def table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    lines = [title, ""]
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(widths[k]) if k == 0 else str(value).rjust(widths[k]) for k, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("classes", help="class table of the same database (flow/power_classes.tcl)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power added to each instance of a macro, as the sign-off configuration's [power] macro_mw")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro instance")
    parser.add_argument("--total", type=float, help="total of the table in mW as its own run reported it, before macro additions")
    parser.add_argument("--signoff-report", help="sign-off report.json of the run that wrote the table, whose power figures must agree")
    parser.add_argument("--stages", help="folder of stage name lists (order.txt and one STAGE.txt each)")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed mismatch of totals in mW")
    args = parser.parse_args()

    macro_mw = {}
    if args.limits:
        try:
            with open(args.limits, "rb") as handle:
                macro_mw.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"limits: {error}")
    for entry in args.macro_mw:
        cell, _, value = entry.partition("=")
        macro_mw[cell] = float(value)

    classes = read_classes(args.classes)
    stage_order, first_stage = read_stages(args.stages) if args.stages else ([], {})

    # Read and check every row
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    groups = collections.defaultdict(lambda: [0, 0.0])
    repeater_prefix = collections.defaultdict(lambda: [0, 0.0])
    repeater_master = collections.defaultdict(lambda: [0, 0.0])
    repeater_stage = collections.defaultdict(lambda: [0, 0.0])
    clock_master = collections.defaultdict(lambda: [0, 0.0])
    clock_level = collections.defaultdict(lambda: [0, 0.0])
    clock_kind = collections.defaultdict(lambda: [0, 0.0])
    errors = []
    seen = set()
    table_sum = 0.0
    parts_sum = [0.0, 0.0, 0.0]
    added = 0.0
    with open(args.instances, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            fail(f"{args.instances}: header {header} is not {columns}")
        for line_number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                errors.append(f"line {line_number}: {len(row)} fields")
                continue
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                errors.append(f"line {line_number}: unreadable power in {row}")
                continue
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                errors.append(f"line {line_number}: {name} parts add to {internal + switching + leakage:.6e} W, total says {total:.6e} W")
            if name in seen:
                errors.append(f"line {line_number}: {name} listed twice")
            seen.add(name)
            info = classes.get(name)
            if info is None:
                errors.append(f"line {line_number}: {name} ({cell}) has no class")
                continue
            if info["cell"] != cell:
                errors.append(f"line {line_number}: {name} is {cell} in the table and {info['cell']} in the classes")
            table_sum += total
            parts_sum[0] += internal
            parts_sum[1] += switching
            parts_sum[2] += leakage
            milliwatts = total * 1e3
            if cell in macro_mw:
                milliwatts += macro_mw[cell]
                added += macro_mw[cell]
            group = info["class"]
            groups[group][0] += 1
            groups[group][1] += milliwatts
            master = master_of(cell)
            if group == "repeater":
                prefix = prefix_of(name)
                for bucket, key in ((repeater_prefix, prefix), (repeater_master, master)):
                    bucket[key][0] += 1
                    bucket[key][1] += milliwatts
                if args.stages:
                    stage = first_stage.get(name, "(not in the stage lists)")
                    repeater_stage[stage][0] += 1
                    repeater_stage[stage][1] += milliwatts
            elif group == "clock":
                for bucket, key in ((clock_master, master), (clock_level, int(info["level"])), (clock_kind, info["kind"])):
                    bucket[key][0] += 1
                    bucket[key][1] += milliwatts

    missing = [name for name, info in classes.items() if name not in seen]
    if missing:
        errors.append(f"{len(missing)} classified instances missing from the table, first {missing[0]}")

    # Totals
    group_sum = sum(value[1] for value in groups.values())
    table_mw = table_sum * 1e3 + added
    if abs(group_sum - table_mw) > args.tolerance:
        errors.append(f"groups add to {group_sum:.4f} mW, the table to {table_mw:.4f} mW")
    if args.total is not None and abs(table_sum * 1e3 - args.total) > args.tolerance:
        errors.append(f"the table adds to {table_sum * 1e3:.4f} mW, its run reported {args.total:.4f} mW")
    figures = {}
    if args.signoff_report:
        try:
            figures = json.load(open(args.signoff_report))["figures"]
            reported = figures["power_mw"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"sign-off report {args.signoff_report}: {error}")
        if abs(table_mw - reported) > args.tolerance:
            errors.append(f"the table with macro additions adds to {table_mw:.4f} mW, sign-off reported power_mw {reported:.4f}")

    out = []
    rows = [[GROUP_TITLES[g], f"{groups[g][0]:,}", f"{groups[g][1]:.2f}"] for g in GROUPS if groups[g][0]]
    rows.append(["total", f"{sum(v[0] for v in groups.values()):,}", f"{group_sum:.2f}"])
    out.append(table("Groups", ["group", "instances", "mW"], rows))
    if figures:
        names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw", "workload_ns"]
        rows = [[name, f"{figures[name]:.2f}" if name in figures else "not reported"] for name in names]
        out.append(table("Sign-off's own figures", ["figure", "value"], rows))
    if added:
        out.append(f"SRAMs include {added:.1f} mW added by macro ({', '.join(f'{c} {m} mW each' for c, m in macro_mw.items())}).\n")
    out.append(f"Internal {parts_sum[0] * 1e3:.2f} mW, switching {parts_sum[1] * 1e3:.2f} mW, leakage {parts_sum[2] * 1e3:.3f} mW.\n")

    buf_1 = sum(count for master, (count, _) in repeater_master.items() if master in ("buf_1", "clkbuf_1"))
    out.append(f"Repeaters: {groups['repeater'][0]:,} buffers, {buf_1:,} of them buf_1 or clkbuf_1.\n")
    rows = [[p, f"{c:,}", f"{mw:.3f}", PREFIX_SOURCES.get(p, "")] for p, (c, mw) in sorted(repeater_prefix.items(), key=lambda item: -item[1][1])]
    out.append(table("Repeaters by name prefix", ["prefix", "count", "mW", "inserted by"], rows))
    if args.stages:
        rows = [[s, f"{repeater_stage[s][0]:,}", f"{repeater_stage[s][1]:.3f}"] for s in stage_order + ["(not in the stage lists)"] if repeater_stage[s][0]]
        out.append(table("Repeaters by the stage that inserted them", ["stage", "count", "mW"], rows))
    rows = [[m, f"{c:,}", f"{mw:.3f}"] for m, (c, mw) in sorted(repeater_master.items(), key=lambda item: -item[1][1])]
    out.append(table("Repeaters by master", ["master", "count", "mW"], rows))

    rows = [[k, f"{c:,}", f"{mw:.3f}"] for k, (c, mw) in sorted(clock_kind.items())]
    out.append(table("Clock tree by kind", ["kind", "count", "mW"], rows))
    rows = [[str(level), f"{c:,}", f"{mw:.3f}"] for level, (c, mw) in sorted(clock_level.items())]
    out.append(table("Clock tree by level from the clk port", ["level", "count", "mW"], rows))
    rows = [[m, f"{c:,}", f"{mw:.3f}"] for m, (c, mw) in sorted(clock_master.items(), key=lambda item: -item[1][1])]
    out.append(table("Clock tree by master", ["master", "count", "mW"], rows))

    print("\n".join(out))
    if errors:
        for error in errors[:20]:
            print(f"FAIL  {error}")
        if len(errors) > 20:
            print(f"FAIL  {len(errors) - 20} more")
        print("power groups: FAIL")
        return 1
    print("power groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
