#!/usr/bin/env python3
"""Floorplan view of a candidate layout against the reference DEF."""

import argparse
import os
import re
import subprocess
import sys
from fractions import Fraction

SRAM_PATTERN = re.compile(r"^sky130_sram_")


class Unreadable(Exception):
    pass


def statements(lines):
    """Yield the tokens of each statement up to its closing semicolon."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        while ";" in tokens:
            end = tokens.index(";")
            yield tokens[:end]
            tokens = tokens[end + 1:]
    if tokens:
        raise Unreadable(f"statement without a closing semicolon: {' '.join(tokens[:8])}")


def points(tokens, start):
    """Read '( x y )' groups from start, returning the points and the next index."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unreadable(f"point not understood: {' '.join(tokens[index:index + 4])}")
        found.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return found, index


def parse_pin(tokens, scale):
    """One PINS statement: name, net, flags and ports of shapes and placement."""
    name = tokens[1]
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"pin {name}: token {tokens[index]} not understood")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            extra = []
            while index < len(tokens) and tokens[index] not in ("(", "+"):
                extra.append(tokens[index])
                index += 1
            corners, index = points(tokens, index)
            corners = tuple((scale(x), scale(y)) for x, y in corners)
            port["shapes"].append((keyword, layer, " ".join(extra), corners))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            corners, index = points(tokens, index)
            if port is None or len(corners) != 1 or index >= len(tokens):
                raise Unreadable(f"pin {name}: placement not understood")
            x, y = corners[0]
            port["placement"] = (keyword, scale(x), scale(y), tokens[index])
            index += 1
        else:
            raise Unreadable(f"pin {name}: keyword {keyword} not understood")
    return name, pin


SKIPPED_SECTIONS = ("NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES",
                    "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS")


def parse_def(path, macro_pattern):
    """Design name, die area, pins and macro placements of a DEF file."""
    header = []
    sections = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("PINS", "COMPONENTS") + SKIPPED_SECTIONS:
                    section = words[0]
                    body = [line]
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header.append(line)
            elif words[0] == "END" and words[1:2] == [section]:
                if section in ("PINS", "COMPONENTS"):
                    sections[section] = body
                section = None
            elif section in ("PINS", "COMPONENTS"):
                body.append(line)
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")

    view = {"design": None, "units": None, "die": None, "pins": {}, "macros": {}}
    die_tokens = None
    for tokens in statements(header):
        if tokens[0] == "DESIGN":
            view["design"] = tokens[1]
        elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            view["units"] = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            die_tokens = tokens
    if view["units"] is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if die_tokens is None:
        raise Unreadable(f"{path}: no DIEAREA")
    scale = scaler(view["units"])
    corners, index = points(die_tokens, 1)
    if index != len(die_tokens) or len(corners) < 2:
        raise Unreadable(f"{path}: DIEAREA not understood")
    view["die"] = tuple((scale(x), scale(y)) for x, y in corners)

    for name in ("PINS", "COMPONENTS"):
        if name not in sections:
            raise Unreadable(f"{path}: no {name} section")
    pin_statements = list(statements(sections["PINS"]))
    declared = int(pin_statements[0][1])
    if declared != len(pin_statements) - 1:
        raise Unreadable(f"{path}: PINS declares {declared} pins and lists {len(pin_statements) - 1}")
    for tokens in pin_statements[1:]:
        if tokens[0] != "-":
            raise Unreadable(f"{path}: pin statement {' '.join(tokens[:4])} not understood")
        name, pin = parse_pin(tokens, scale)
        if name in view["pins"]:
            raise Unreadable(f"{path}: pin {name} given twice")
        view["pins"][name] = pin

    for tokens in statements(sections["COMPONENTS"][1:]):
        if len(tokens) < 3 or tokens[0] != "-":
            raise Unreadable(f"{path}: component statement {' '.join(tokens[:4])} not understood")
        name, master = tokens[1], tokens[2]
        if not macro_pattern.search(master):
            continue
        placement = None
        for index, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and tokens[index - 1] == "+":
                corners, after = points(tokens, index + 1)
                if len(corners) != 1 or after >= len(tokens):
                    raise Unreadable(f"{path}: component {name}: placement not understood")
                placement = (token, scale(corners[0][0]), scale(corners[0][1]), tokens[after])
        view["macros"][name] = (master, placement)
    return view


def scaler(units):
    def scale(value):
        try:
            return Fraction(int(value), units)
        except ValueError:
            raise Unreadable(f"coordinate {value} is not an integer")
    return scale


def micron(value):
    return f"{float(value):.3f}"


def show_points(corners):
    return " ".join(f"({micron(x)}, {micron(y)})" for x, y in corners)


def show_placement(placement):
    if placement is None:
        return "none"
    status, x, y, orient = placement
    return f"{status} ({micron(x)}, {micron(y)}) {orient}"


def show_shape(shape):
    kind, layer, extra, corners = shape
    words = [kind, layer] + ([extra] if extra else []) + [show_points(corners)]
    return " ".join(words)


def port_key(port):
    return (repr(port["placement"]), repr(sorted(port["shapes"])))


def compare(candidate, reference):
    """Every difference between the two views, one line each."""
    differences = []
    if candidate["die"] != reference["die"]:
        differences.append(f"die area {show_points(candidate['die'])}, reference {show_points(reference['die'])}")

    names = sorted(set(candidate["pins"]) | set(reference["pins"]))
    for name in names:
        if name not in candidate["pins"]:
            differences.append(f"pin {name} is missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name} is not in the reference")
            continue
        got = candidate["pins"][name]
        want = reference["pins"][name]
        for field in ("net", "special", "direction", "use"):
            if got[field] != want[field]:
                differences.append(f"pin {name}: {field} {got[field]}, reference {want[field]}")
        if len(got["ports"]) != len(want["ports"]):
            differences.append(f"pin {name}: {len(got['ports'])} ports, reference {len(want['ports'])}")
            continue
        # Ports in a stable order, since a writer may list them in any
        got_ports = sorted(got["ports"], key=port_key)
        want_ports = sorted(want["ports"], key=port_key)
        for number, (got_port, want_port) in enumerate(zip(got_ports, want_ports), 1):
            where = f"pin {name}" if len(want["ports"]) == 1 else f"pin {name} port {number}"
            if got_port["placement"] != want_port["placement"]:
                differences.append(f"{where}: placed {show_placement(got_port['placement'])}, "
                                   f"reference {show_placement(want_port['placement'])}")
            got_shapes = sorted(got_port["shapes"])
            want_shapes = sorted(want_port["shapes"])
            if got_shapes == want_shapes:
                continue
            extra = [shape for shape in got_shapes if shape not in want_shapes]
            lost = [shape for shape in want_shapes if shape not in got_shapes]
            for shape in lost[:3]:
                differences.append(f"{where}: shape {show_shape(shape)} is missing")
            for shape in extra[:3]:
                differences.append(f"{where}: shape {show_shape(shape)} is not in the reference")
            if len(lost) + len(extra) > 6 or len(got_shapes) != len(want_shapes):
                differences.append(f"{where}: {len(got_shapes)} shapes, reference {len(want_shapes)}, "
                                   f"{len(lost)} missing and {len(extra)} new")

    names = sorted(set(candidate["macros"]) | set(reference["macros"]))
    for name in names:
        if name not in candidate["macros"]:
            differences.append(f"SRAM {name} is missing")
            continue
        if name not in reference["macros"]:
            differences.append(f"SRAM {name} is not in the reference")
            continue
        got_master, got_placement = candidate["macros"][name]
        want_master, want_placement = reference["macros"][name]
        if got_master != want_master:
            differences.append(f"SRAM {name}: master {got_master}, reference {want_master}")
        if got_placement != want_placement:
            differences.append(f"SRAM {name}: placed {show_placement(got_placement)}, "
                               f"reference {show_placement(want_placement)}")
    return differences


def write_def(database, work):
    """DEF of an OpenROAD database, written by OpenROAD into the work folder."""
    os.makedirs(work, exist_ok=True)
    output = os.path.join(work, os.path.basename(database).rsplit(".", 1)[0] + ".def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_def {{{output}}}\n")
    log = os.path.join(work, "write_def.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(output) or os.path.getsize(output) == 0:
        raise Unreadable(f"openroad could not write a DEF of {database} (status {status}, see {log})")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("candidate", help="candidate DEF, or an OpenROAD database (.odb)")
    parser.add_argument("--reference", default="build/eco/final/final.def", help="reference DEF")
    parser.add_argument("--work", default="build/handoff/pin_compare", help="folder for the DEF of a database")
    parser.add_argument("--macros", default=SRAM_PATTERN.pattern, help="masters compared as macros (regular expression)")
    arguments = parser.parse_args()

    macro_pattern = re.compile(arguments.macros)
    try:
        for path in (arguments.candidate, arguments.reference):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Unreadable(f"{path} is missing or empty")
        candidate_def = arguments.candidate
        if candidate_def.endswith(".odb"):
            candidate_def = write_def(candidate_def, arguments.work)
        reference = parse_def(arguments.reference, macro_pattern)
        candidate = parse_def(candidate_def, macro_pattern)
    except (Unreadable, OSError, ValueError, IndexError) as problem:
        print(f"FAIL {problem}")
        print("pin compare: FAIL, the comparison did not run")
        return 1
    if not reference["pins"] or not reference["macros"]:
        print(f"FAIL the reference {arguments.reference} has {len(reference['pins'])} pins and {len(reference['macros'])} SRAMs")
        print("pin compare: FAIL, the comparison did not run")
        return 1

    supplies = sum(1 for pin in reference["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    print(f"reference {arguments.reference}: design {reference['design']}, die {show_points(reference['die'])}, "
          f"{len(reference['pins'])} pins ({supplies} supply), {len(reference['macros'])} SRAMs")
    print(f"candidate {candidate_def}: design {candidate['design']}, die {show_points(candidate['die'])}, "
          f"{len(candidate['pins'])} pins, {len(candidate['macros'])} SRAMs")
    differences = compare(candidate, reference)
    for line in differences:
        print(f"DIFF {line}")
    if differences:
        print(f"pin compare: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print("pin compare: PASS, die area, every pin and every SRAM equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
