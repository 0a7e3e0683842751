#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Kinds by cell alone, then by instance name and cell, in this order
CELL_KINDS = [
    ("macros", re.compile(r"^fake(ram|regfile)\w*$")),
    ("fillers and taps", re.compile(r"^(FILLER|FILLERxp5|TAPCELL)_ASAP7")),
    ("tie cells", re.compile(r"^TIE(HI|LO)x1_ASAP7")),
    ("clock gates", re.compile(r"^ICGx\w+_ASAP7")),
    ("flops", re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|DLL)\w*_ASAP7")),
]
NAMED_KINDS = [
    ("clock buffers and inverters", re.compile(r"^clkbuf_\w+$"), re.compile(r"^(BUF|INV|CKINVDC)\w*_ASAP7")),
    ("hold buffers", re.compile(r"^hold\d+$"), re.compile(r"^(HB|BUF)\w*_ASAP7")),
    ("repair buffers", re.compile(r"^(load_slew|input|output|rebuffer|inv_)\d+$"), re.compile(r"^(HB|BUF|INV)\w*_ASAP7")),
    ("logic", re.compile(r"^(_\d+_|u_[a-z_]+|\d+)$"), STANDARD_CELL),
]
REGISTER_FORMS = {"DFF": "no enable", "DFFE": "enable", "SDFF": "synchronous reset",
                  "SDFFE": "synchronous reset and enable"}
KIND_ORDER = ["clock buffers and inverters", "clock gates", "flops", "hold buffers", "repair buffers", "logic",
              "macros", "tie cells", "spare cells", "fillers and taps"]


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    print("power_breakdown: FAIL", file=sys.stderr)
    sys.exit(1)


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr)


def leaf_name(instance):
    return instance.rsplit(".", 1)[-1]


def kind_of(instance, cell):
    if leaf_name(instance).startswith("spare_"):
        return "spare cells"
    for kind, cell_pattern in CELL_KINDS:
        if cell_pattern.match(cell):
            return kind
    # Cells that ECO 1's repair added carry its prefix
    name = leaf_name(instance)
    if name.startswith("eco1_"):
        name = name[len("eco1_"):]
    for kind, name_pattern, cell_pattern in NAMED_KINDS:
        if name_pattern.match(name) and cell_pattern.match(cell):
            return kind
    return None


def flavour_of(cell):
    match = STANDARD_CELL.match(cell)
    return FLAVOURS[match.group(2)] if match else None


def unit_of(instance, kind):
    if "." in instance:
        return instance.split(".", 1)[0]
    return f"top level, {kind}"


def table(headers, rows):
    """Simple reStructuredText table"""
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{1e3 * watts:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "--"


def read_report(run_dir):
    path = run_dir / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the power figures {', '.join(missing)}")
    progress(f"read {path} ({report.get('name')}, verdict {report.get('verdict')})")
    return report


def read_instances(run_dir):
    path = run_dir / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail(f"{path} does not begin with the header {' '.join(TABLE_HEADER)}")
    rows = []
    unparsed = []
    unknown = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_HEADER):
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            unparsed.append(f"line {number}: {line!r}")
            continue
        instance, cell = fields[0], fields[1]
        kind = kind_of(instance, cell)
        if kind is None or (kind == "fillers and taps" and any(values)):
            unknown.append(f"line {number}: {instance} ({cell})")
            continue
        rows.append((instance, cell, kind, *values))
    if unparsed:
        fail(f"{path} has unparsed rows ({len(unparsed)}), such as " + "; ".join(unparsed[:3]))
    if unknown:
        fail(f"{path} has rows that fit no kind of cell ({len(unknown)}), such as " + "; ".join(unknown[:3]))
    progress(f"read {path} ({len(rows)} instances)")
    return rows


def read_activity(run_dir):
    path = run_dir / "activity" / "activity.tcl"
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        handle = path.open()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number} is unparsed: {line.strip()!r}")
    if not activity:
        fail(f"{path} sets no activity")
    progress(f"read {path} ({len(activity)} pins)")
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"the power run gives no activity for {pin}")
    return activity[pin][0]


def form_of(instance):
    match = re.search(r"\$_(S?DFFE?)_\w*$", instance)
    return REGISTER_FORMS[match.group(1)] if match else "other"


def register_of(instance):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+$", "", instance))


def power_tables(report, rows, activity, clock, macro_estimate_mw):
    figures = report["figures"]
    macros = [row for row in rows if row[2] == "macros"]
    estimates_mw = macro_estimate_mw * len(macros)
    controlled_mw = figures["power_mw"] - estimates_mw
    table_mw = 1e3 * sum(row[6] for row in rows)
    macro_liberty_mw = 1e3 * sum(row[6] for row in macros)

    # Check that the table and the report come from one run
    if abs(table_mw - controlled_mw) > 0.01:
        fail(f"the instances give {table_mw:.3f} mW against the report's {figures['power_mw']:.3f} mW less "
             f"{estimates_mw:.1f} mW of macro estimates")
    if abs(macro_liberty_mw + estimates_mw - figures["macro_power_mw"]) > 0.01:
        fail(f"the macros give {macro_liberty_mw:.3f} mW by Liberty and {estimates_mw:.1f} mW estimated against the "
             f"report's macro power of {figures['macro_power_mw']:.3f} mW")
    out = []

    # Group
    group_rows = []
    for label, name in [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
                        ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw")]:
        group_rows.append([label, f"{figures[name]:.3f}", share(figures[name], controlled_mw)])
    group_rows.append(["macros by Liberty", f"{macro_liberty_mw:.3f}", share(macro_liberty_mw, controlled_mw)])
    group_rows.append([f"macro estimates ({len(macros)} x {macro_estimate_mw:g} mW)", f"{estimates_mw:.3f}", "--"])
    group_rows.append(["total", f"{figures['power_mw']:.3f}", "--"])
    group_rows.append(["controlled by the design", f"{controlled_mw:.3f}", "100.0%"])
    out.append("Power by group (mW). Internal, switching and leakage add up to the part that the design controls, "
               "and so do the clock network, sequential, combinational and the macros by Liberty.")
    out.append("")
    out.append(table(["group", "mW", "share"], group_rows))

    # Unit
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, cell, kind, internal, switching, leakage, total in rows:
        if kind == "fillers and taps":
            continue
        entry = units[unit_of(instance, kind)]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value
    unit_rows = [[unit, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                  share(1e3 * entry[4], controlled_mw)]
                 for unit, entry in sorted(units.items(), key=lambda item: -item[1][4])]
    out.append("")
    out.append("Power by unit (mW), fillers and taps left out. Synthesis flattens the logic and names its cells "
               "at the top level, so a unit holds its flops, instantiated cells and macros.")
    out.append("")
    out.append(table(["unit", "cells", "internal", "switching", "leakage", "total", "share"], unit_rows))

    # Kind
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, cell, kind, internal, switching, leakage, total in rows:
        entry = kinds[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value
    kind_rows = [[kind, f"{kinds[kind][0]:,}", mw(kinds[kind][1]), mw(kinds[kind][2]), mw(kinds[kind][3]),
                  mw(kinds[kind][4]), share(1e3 * kinds[kind][4], controlled_mw)]
                 for kind in KIND_ORDER if kind in kinds]
    out.append("")
    out.append("Power by kind of cell (mW)")
    out.append("")
    out.append(table(["kind", "cells", "internal", "switching", "leakage", "total", "share"], kind_rows))

    # Flops clocked in every cycle
    clock_rate = pin_activity(activity, clock)
    cycles = clock_rate / 2.0
    registers = defaultdict(lambda: [0, 0, 0.0, 0.0])
    drives = defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    forms = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance, cell, kind, internal, switching, leakage, total in rows:
        if kind != "flops":
            continue
        drive = STANDARD_CELL.match(cell).group(1)
        drives[drive][0] += 1
        drives[drive][4] += total
        form = forms[form_of(instance)]
        if pin_activity(activity, f"{instance}.CLK") < 0.99 * clock_rate:
            form[1] += 1
            form[3] += total
            continue
        form[0] += 1
        form[2] += total
        toggles = pin_activity(activity, f"{instance}.QN") / cycles
        entry = registers[register_of(instance)]
        entry[0] += 1
        entry[2] += total
        entry[3] += toggles
        drives[drive][1] += 1
        if toggles < 0.01:
            entry[1] += 1
            drives[drive][2] += internal / cycles
            drives[drive][3] += 1
    ungated = [sum(entry[column] for entry in registers.values()) for column in range(3)]
    flops = sum(entry[0] for entry in drives.values())
    by_unit = defaultdict(lambda: [0, 0, 0.0])
    for register, entry in registers.items():
        unit = by_unit[register.split(".", 1)[0]]
        for index in range(3):
            unit[index] += entry[index]
    unit_rows = [[unit, f"{entry[0]:,}", f"{entry[1]:,}", mw(entry[2])]
                 for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][2])]
    unit_rows.append(["all", f"{ungated[0]:,}", f"{ungated[1]:,}", mw(ungated[2])])
    out.append("")
    out.append(f"Flops whose clock pin toggles in every cycle of {clock} ({ungated[0]:,} of {flops:,} flops), "
               f"by unit. A quiet flop's output toggles in under 1% of the cycles.")
    out.append("")
    out.append(table(["unit", "flops", "quiet", "mW"], unit_rows))
    form_rows = [[name, f"{forms[name][0]:,}", mw(forms[name][2]), f"{forms[name][1]:,}", mw(forms[name][3])]
                 for name in list(REGISTER_FORMS.values()) + ["other"] if name in forms]
    out.append("")
    out.append("Flops by the form of their register in the netlist, clocked in every cycle or gated")
    out.append("")
    out.append(table(["register form", "every cycle", "mW", "gated", "mW"], form_rows))
    register_rows = [[register, f"{entry[0]:,}", f"{entry[1]:,}", mw(entry[2]), f"{entry[3] / entry[0]:.4f}"]
                     for register, entry in sorted(registers.items(), key=lambda item: -item[1][2])[:15]]
    out.append("")
    out.append("The largest of those registers, with the mean toggles of their outputs in a cycle")
    out.append("")
    out.append(table(["register", "flops", "quiet", "mW", "toggles"], register_rows))

    # Flop drive
    drive_rows = [[drive, f"{entry[0]:,}", f"{entry[1]:,}", f"{1e15 * entry[2] / entry[3]:.3f}" if entry[3] else "--",
                   mw(entry[4])] for drive, entry in sorted(drives.items())]
    out.append("")
    out.append("Flops by drive. The energy is the internal energy in a cycle of a quiet flop that is clocked in "
               "every cycle, which is almost all its clock pin's.")
    out.append("")
    out.append(table(["flop", "flops", "clocked every cycle", "fJ a cycle", "mW"], drive_rows))

    # Macro clocks
    macro_rows = []
    for instance, cell, kind, internal, switching, leakage, total in sorted(macros):
        pins = sorted(name for name in activity if name.startswith(instance + ".") and name.endswith("clk"))
        if not pins:
            fail(f"the power run gives no clock pin of {instance}")
        running = ", ".join(f"{leaf_name(pin)} {100.0 * activity[pin][0] / clock_rate:.1f}%" for pin in pins)
        macro_rows.append([instance, cell, running, mw(internal), mw(leakage), mw(total)])
    out.append("")
    out.append(f"Macros by Liberty (mW), with the share of {clock} cycles in which each clock pin toggles")
    out.append("")
    out.append(table(["instance", "cell", "clocks", "internal", "leakage", "total"], macro_rows))
    return out


def read_leakage(path, rows):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or len(header) < 3:
        fail(f"{path} does not begin with the header instance cell leakage_CORNER_w ...")
    corners = [re.sub(r"^leakage_(\w+)_w$", r"\1", name) for name in header[2:]]
    known = {row[0]: row[1] for row in rows}
    leakage = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} is unparsed: {line!r}")
        instance, cell = fields[0], fields[1]
        if known.get(instance) != cell:
            fail(f"{path} line {number}: {instance} ({cell}) is not in the power run's table, so the layout is not "
                 f"the one that the run judged")
        leakage.append((instance, cell, kind_of(instance, cell), values))
    if len(leakage) != len(known):
        fail(f"{path} has {len(leakage)} instances against the power run's {len(known)}")
    progress(f"read {path} ({len(leakage)} instances, corners {' '.join(corners)})")
    return corners, leakage


def leakage_tables(report, corners, leakage):
    out = []
    by_flavour = defaultdict(lambda: [0] + [0.0] * len(corners))
    by_kind = defaultdict(lambda: [0] + [0.0] * len(corners))
    for instance, cell, kind, values in leakage:
        if kind == "fillers and taps":
            continue
        flavour = flavour_of(cell) or kind
        for group in (by_flavour[flavour], by_kind[kind]):
            group[0] += 1
            for index, value in enumerate(values, start=1):
                group[index] += value
    totals = [sum(values[index] for _, _, _, values in leakage) for index in range(len(corners))]
    headers = ["cells"] + [f"{corner} (mW)" for corner in corners]

    def rows_of(groups, order):
        rows = []
        for name in order:
            if name in groups:
                entry = groups[name]
                rows.append([name, f"{entry[0]:,}"] + [mw(value) for value in entry[1:]])
        rows.append(["total", f"{sum(entry[0] for entry in groups.values()):,}"] + [mw(value) for value in totals])
        return rows

    out.append("")
    out.append(f"Leakage by threshold voltage, fillers and taps left out. Sign-off's leakage figure is "
               f"{report['figures']['leakage_power_mw']:.3f} mW.")
    out.append("")
    out.append(table(["flavour"] + headers, rows_of(by_flavour, ["SLVT", "LVT", "RVT", "macros"])))
    out.append("")
    out.append("Leakage by kind of cell")
    out.append("")
    out.append(table(["kind"] + headers, rows_of(by_kind, KIND_ORDER)))
    return out


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, unit and kind of cell")
    parser.add_argument("run", type=Path, help="sign-off run folder, with report.json, power/ and activity/")
    parser.add_argument("--macro-estimate-mw", type=float, default=3.0,
                        help="estimate that sign-off adds to each macro instance")
    parser.add_argument("--clock", default="clk", help="port of the clock whose cycles are counted")
    parser.add_argument("--leakage", type=Path, help="leakage table of the run's layout at other corners")
    parser.add_argument("--output", type=Path, help="file for the tables; standard output if not given")
    args = parser.parse_args()

    report = read_report(args.run)
    rows = read_instances(args.run)
    activity = read_activity(args.run)
    out = power_tables(report, rows, activity, args.clock, args.macro_estimate_mw)
    if args.leakage:
        corners, leakage = read_leakage(args.leakage, rows)
        out += leakage_tables(report, corners, leakage)
    text = "\n".join(out) + "\n"
    if args.output:
        args.output.write_text(text)
        progress(f"wrote {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
