#!/usr/bin/env python3
"""Synchronizer MTBF"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from multiprocessing import Pool
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
CELL_NETLIST = KIT / "netlist" / "asap7sc7p5t_28_{flavour}.sp"
MODEL_CARD = KIT / "models" / "ngspice" / "7nm_{process}.pm"
OSDI_MODEL = KIT / "models" / "osdi" / "bsimcmg.osdi"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Corners: supply, temperature, model card and time simulated after the clock
# edge. The cooler runs need longer, because tau of the RVT cells grows as the
# die cools.
CORNERS = {
    "ss0": {"vdd": 0.63, "temp": 0, "process": "SS", "window": 900e-12},
    "ss25": {"vdd": 0.63, "temp": 25, "process": "SS", "window": 900e-12},
    "ss60": {"vdd": 0.63, "temp": 60, "process": "SS", "window": 900e-12},
    "ss": {"vdd": 0.63, "temp": 100, "process": "SS", "window": 700e-12},
    "tt": {"vdd": 0.70, "temp": 25, "process": "TT", "window": 500e-12},
}
SIGNOFF_CORNER = "ss"
SLOW_CORNERS = ["ss0", "ss25", "ss60", "ss"]
COLDEST_CORNER = "ss0"

# Stimulus, in seconds and farads. The data edge is a tanh with the clock
# ramp's 10-90% time (24 ps), because a PWL corner a few attoseconds from a
# time point stops the simulator on a timestep too small.
RAMP = 30e-12
DATA_SCALE = 0.8 * RAMP / (2 * math.atanh(0.8))
LOAD = 3e-15
FIRST_EDGE = 20e-12
FALLING_EDGE = 150e-12
TEST_EDGE = 300e-12
TIME_STEP = 0.1e-12
NOMINAL_OFFSET = 120e-12
LATE_OFFSET = -60e-12
BISECTION_FLOOR = 5e-19
SHUNT = 1e12
SETTLING = 20e-12
SETUP_PUSHOUT = 1.10
SETUP_STEPS = 10

# Fit window on the distance from the metastable point. Above it clock-to-Q
# is still leaving its nominal value, and below it the simulator's own
# tolerances start to move the outcome.
FIT_HIGH = 1e-14
FIT_LOW = 1e-17
GRID_PER_DECADE = 3
MIN_FIT_POINTS = 8
MIN_FIT_DECADES = 2.5
MIN_RAISED_DECADES = 2.0
MIN_R_SQUARED = 0.998

# Timing of the crossings
APB_PERIOD = 1 / 100e6
AGING = 1.06
UNCERTAINTY = 37e-12
TEN_YEARS = 3.156e8
SLICES = 12
REQUIRED_FACTOR = 1000
MIN_TEMPERATURE_CHANGE = 0.05

# xfer_req rises at the apb_clk edge after a setup phase and falls at the
# third edge after that, once the rise of xfer_ack has passed both stages of
# u_ack_sync. It rises again at the third edge after its fall at the
# earliest, once the fall of xfer_ack has passed them too. xfer_ack follows
# each edge of xfer_req once, so each toggles at most twice in six cycles.
HANDSHAKE_CYCLES = 6
HANDSHAKE_RATE = 2 / (HANDSHAKE_CYCLES * APB_PERIOD)

# A reset pin must stay low for 40 ns and has no minimum time high, so the
# fastest pulse train that the interface allows toggles a reset level twice
# in 40 ns. core_reset is rst_n's level retimed in clk and toggles as often.
RESET_LENGTH = 40e-9
RESET_RATE = 2 / RESET_LENGTH
SYNCHRONIZERS = [
    ("u_regs.u_request_sync", "clk", HANDSHAKE_RATE, "xfer_req"),
    ("u_apb_slave.u_ack_sync", "apb_clk", HANDSHAKE_RATE, "xfer_ack"),
    ("u_apb_slave.u_core_reset_sync", "apb_clk", RESET_RATE, "core_reset"),
    ("u_core_reset.u_sync", "clk", RESET_RATE, "rst_n"),
    ("u_apb_reset.u_sync", "apb_clk", RESET_RATE, "apb_rst_n"),
]
STAGE_CELLS = [f"SDFHx{size}_ASAP7_75t_{flavour}" for flavour in ("R", "SL") for size in range(1, 5)]
DIRECTIONS = ("rise", "fall")


def progress(text):
    print(f"mtbf: {text}", flush=True)


def fail(text):
    print(f"mtbf: {text}", flush=True)
    print("mtbf: FAIL", flush=True)
    sys.exit(1)


class CharacterizationError(Exception):
    pass


class ConvergenceError(CharacterizationError):
    pass


# Netlist preparation

def read_cell_block(cell):
    match = CELL_NAME.match(cell)
    if not match:
        raise CharacterizationError(f"{cell} is not a kit standard cell")
    path = Path(str(CELL_NETLIST).format(flavour=match.group(2)))
    lines = path.read_text().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("* Design:") and line.split()[-1] == cell]
    if not starts:
        raise CharacterizationError(f"{cell} is not in {path}")

    # Join continuation lines and drop comments, up to the cell's own .ends
    statements = []
    for line in lines[starts[0]:]:
        line = line.split("$", 1)[0].rstrip()
        if not line.strip() or line.startswith("*"):
            continue
        if line.startswith("+"):
            statements[-1] += " " + line[1:]
            continue
        statements.append(line)
        opening = f".subckt {cell.lower()} "
        if line.lower().startswith(".ends") and any(s.lower().startswith(opening) for s in statements):
            return statements
    raise CharacterizationError(f"{cell} has no end in {path}")


def flatten_cell(cell):
    """Flatten the extracted cell and merge the nodes of its wire resistors.

    The extraction's wire resistors (up to about 100 ohm, some of 1e-5 ohm on
    attofarad nodes) force sub-femtosecond steps, and a run then takes hours.
    They are shorted and every capacitance is kept, since the transistors'
    kilohm resistance sets the latch's time constant.
    """
    subcircuits = {}
    for statement in read_cell_block(cell):
        tokens = statement.split()
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            name = tokens[1].lower()
            subcircuits[name] = ([t.lower() for t in tokens[2:]], [])
            current = subcircuits[name][1]
        elif keyword == ".ends":
            current = None
        else:
            current.append(tokens)
    ports, body = subcircuits.pop(cell.lower())

    devices = []
    capacitors = []
    resistors = []

    def walk(statements, node_of, prefix):
        for tokens in statements:
            kind = tokens[0][0].lower()
            if kind == "m":
                devices.append(([node_of(n.lower()) for n in tokens[1:5]], tokens[5],
                                [p for p in tokens[6:] if not p.lower().startswith("w=")]))
            elif kind == "c":
                capacitors.append((node_of(tokens[1].lower()), node_of(tokens[2].lower()), tokens[3]))
            elif kind == "r":
                resistors.append((node_of(tokens[1].lower()), node_of(tokens[2].lower())))
            elif kind == "x":
                inner_ports, inner_body = subcircuits[tokens[-1].lower()]
                outer = dict(zip(inner_ports, [node_of(n.lower()) for n in tokens[1:-1]]))
                instance = prefix + tokens[0].lower()
                walk(inner_body, lambda n, outer=outer, instance=instance: outer.get(n, f"{instance}:{n}"),
                     instance + ".")
            else:
                raise CharacterizationError(f"{cell}: unexpected element {tokens[0]}")

    walk(body, lambda n: n, "")

    # Merge resistor ends, keeping port names
    parent = {}

    def root(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    for first, second in resistors:
        first, second = root(first), root(second)
        if first == second:
            continue
        if first in ports and second in ports:
            raise CharacterizationError(f"{cell}: ports {first} and {second} are joined by wire")
        if second in ports:
            first, second = second, first
        parent[second] = first

    names = {}

    def node_name(node):
        node = root(node)
        if node in ports:
            return node
        return names.setdefault(node, f"n{len(names) + 1}")

    lines = [f".subckt {cell} {' '.join(ports)}"]
    for index, (nodes, model, parameters) in enumerate(devices):
        lines.append(f"N{index} {' '.join(node_name(n) for n in nodes)} {model} {' '.join(parameters)}")
    for index, (first, second, value) in enumerate(capacitors):
        first, second = node_name(first), node_name(second)
        if first != second:
            lines.append(f"C{index} {first} {second} {value}")
    lines.append(".ends")
    return ports, "\n".join(lines) + "\n"


# Simulation

def deck_text(job, offset):
    corner = CORNERS[job["corner"]]
    vdd = corner["vdd"]
    rise = job["direction"] == "rise"
    low, high = (0, vdd) if rise else (vdd, 0)
    data_time = TEST_EDGE - offset
    stop = TEST_EDGE + corner["window"]
    clock = (f"0 0 {FIRST_EDGE - RAMP / 2:.6e} 0 {FIRST_EDGE + RAMP / 2:.6e} {vdd} "
             f"{FALLING_EDGE - RAMP / 2:.6e} {vdd} {FALLING_EDGE + RAMP / 2:.6e} 0 "
             f"{TEST_EDGE - RAMP / 2:.6e} 0 {TEST_EDGE + RAMP / 2:.6e} {vdd}")
    swing = high - low
    ties = "\n".join(f"V{pin.upper()} {pin} 0 0" for pin in job["ports"] if pin in ("se", "si"))
    pins = " ".join(job["ports"])
    edge = "fall" if rise else "rise"
    return f"""* {job['cell']} metastability at {job['corner'].upper()}
.include {str(MODEL_CARD).format(process=corner['process'])}
.include {job['netlist']}
.temp {corner['temp']}
.options method=gear{f" rshunt={SHUNT:.0e}" if job.get("shunted") else ""}
VVDD vdd 0 {vdd}
VVSS vss 0 0
{ties}
VCLK clk 0 PWL({clock})
BD d 0 V={low}+{swing}*0.5*(1+tanh((time-{data_time:.21e})/{DATA_SCALE:.6e}))
CLOAD qn 0 {LOAD:.3e}
XDUT {pins} {job['cell']}
.tran {TIME_STEP:.3e} {stop:.6e}
.meas tran clock_to_q trig v(clk) val={vdd / 2} rise=2 targ v(qn) val={vdd / 2} {edge}=1 td={TEST_EDGE - RAMP:.6e}
.meas tran final_qn find v(qn) at={stop - 2e-12:.6e}
.end
"""


def simulate(job, offset):
    deck = Path(job["folder"]) / f"{job['name']}.sp"
    deck.write_text(deck_text(job, offset))
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=job["folder"], capture_output=True, text=True)
    except OSError as error:
        raise CharacterizationError(f"{job['name']}: the simulator did not start: {error}")
    final = re.search(r"^final_qn\s*=\s*(\S+)", result.stdout, re.M)
    delay = re.search(r"^clock_to_q\s*=\s*(\S+)", result.stdout, re.M)
    if result.returncode != 0 or not final:
        (Path(job["folder"]) / f"{job['name']}.log").write_text(result.stdout + result.stderr)
        if "operating point could not be simulated" in result.stdout + result.stderr:
            raise ConvergenceError(f"{job['name']}: no operating point at offset {offset:.6e} s")
        raise CharacterizationError(f"{job['name']}: simulation failed at offset {offset:.6e} s")
    vdd = CORNERS[job["corner"]]["vdd"]
    final_qn = float(final.group(1))
    captured = final_qn < vdd / 2 if job["direction"] == "rise" else final_qn > vdd / 2
    clock_to_q = float(delay.group(1)) if delay else None
    if captured and clock_to_q is None:
        raise CharacterizationError(f"{job['name']}: QN moved without a crossing at offset {offset:.6e} s")
    job["points"].append([offset, clock_to_q, captured])
    return captured, clock_to_q


def characterize(job):
    job["points"] = []

    # Take clock-to-Q with the data well ahead of the clock
    captured, nominal = simulate(job, NOMINAL_OFFSET)
    if not captured:
        raise CharacterizationError(f"{job['name']}: data {NOMINAL_OFFSET * 1e12:.0f} ps ahead was not captured")
    captured, _ = simulate(job, LATE_OFFSET)
    if captured:
        raise CharacterizationError(f"{job['name']}: data {-LATE_OFFSET * 1e12:.0f} ps late was captured")

    # Bisect the offset down to the metastable point
    late, early = LATE_OFFSET, NOMINAL_OFFSET
    while early - late > BISECTION_FLOOR:
        middle = (late + early) / 2
        if middle in (late, early):
            break
        captured, _ = simulate(job, middle)
        if captured:
            early = middle
        else:
            late = middle
    metastable = (late + early) / 2

    # Fill the fit window with points spaced evenly in the logarithm
    steps = round(math.log10(FIT_HIGH / FIT_LOW) * GRID_PER_DECADE)
    for step in range(steps + 1):
        simulate(job, metastable + FIT_HIGH * 10 ** (-step / GRID_PER_DECADE))

    # Bisect for the offset at which clock-to-Q grows by the setup push-out
    late, early = metastable, NOMINAL_OFFSET
    for _ in range(SETUP_STEPS):
        middle = (late + early) / 2
        captured, delay = simulate(job, middle)
        if captured and delay <= SETUP_PUSHOUT * nominal:
            early = middle
        else:
            late = middle

    return {"cell": job["cell"], "corner": job["corner"], "direction": job["direction"],
            "signature": job["signature"], "clock_to_q": nominal, "setup": early, "metastable": metastable,
            "bracket": bracket_width(job["points"], metastable), "points": job["points"]}


def bracket_width(points, metastable):
    captured = [p[0] for p in points if p[2] and p[0] >= metastable]
    missed = [p[0] for p in points if not p[2] and p[0] <= metastable]
    return min(captured) - max(missed)


def run_job(job):
    try:
        try:
            result = characterize(job)
        except ConvergenceError:
            # Start again with a shunt on every node where the operating point fails, as it does for SDFHx2_R at
            # 0 C. The shunt's picoamperes are far below the latch's currents.
            job["shunted"] = True
            result = characterize(job)
            result["shunt"] = SHUNT
    except CharacterizationError as error:
        return job, None, str(error)
    Path(job["result"]).write_text(json.dumps(result, indent=1))
    return job, result, None


# Cells of the synchronizers

def stage_cells(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+\\?([\w.\[\]]+)\.(sync_stage[12])\S*\s*\(")
    stages = {}
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match:
            stages.setdefault(match.group(2), {})[match.group(3)] = match.group(1)
    missing = [name for name, *_ in SYNCHRONIZERS if set(stages.get(name, {})) != {"sync_stage1", "sync_stage2"}]
    if missing:
        raise CharacterizationError(f"{netlist} lacks the stages of {', '.join(missing)}")
    return {name: {"stage1": [stages[name]["sync_stage1"]], "stage2": [stages[name]["sync_stage2"]]}
            for name, *_ in SYNCHRONIZERS}


def command_characterize(arguments):
    folder = Path(arguments.folder)
    runs = folder / "runs"
    cells_folder = folder / "cells"
    runs.mkdir(parents=True, exist_ok=True)
    cells_folder.mkdir(parents=True, exist_ok=True)

    # Take every SDFH cell of R and SL, and any other stage cell of the given layouts
    cells = set(STAGE_CELLS)
    for netlist in arguments.netlist or []:
        try:
            stages = stage_cells(netlist)
        except (CharacterizationError, OSError) as error:
            fail(str(error))
        found = {cell for entry in stages.values() for cell in entry["stage1"] + entry["stage2"]}
        progress(f"stage cells of {netlist}: {', '.join(sorted(found))}")
        cells |= found
    cells = sorted(cells)
    progress(f"cells: {', '.join(cells)}")

    # Load the compact model for every run
    (runs / ".spiceinit").write_text(f"osdi {OSDI_MODEL}\nset num_threads=1\n")

    # Flatten each cell's extracted netlist
    ports = {}
    for cell in cells:
        try:
            ports[cell], text = flatten_cell(cell)
        except (CharacterizationError, OSError) as error:
            fail(str(error))
        if not {"clk", "d", "qn"} <= set(ports[cell]):
            fail(f"{cell} has no CLK, D and QN pins")
        (cells_folder / f"{cell}.sp").write_text(text)

    # Build one job per cell, corner and data edge, and reuse those already run
    jobs = []
    results = []
    for corner in CORNERS:
        for cell in cells:
            for direction in DIRECTIONS:
                name = f"{corner}_{cell}_{direction}"
                job = {"name": name, "cell": cell, "corner": corner, "direction": direction,
                       "ports": ports[cell], "netlist": str((cells_folder / f"{cell}.sp").resolve()),
                       "folder": str(runs), "result": str(runs / f"{name}.json")}
                # Sign the deck without its folder, so that a run is kept wherever it was made
                settings = [deck_text(dict(job, netlist=f"{cell}.sp"), 0.0),
                            (cells_folder / f"{cell}.sp").read_text(), NOMINAL_OFFSET, LATE_OFFSET,
                            BISECTION_FLOOR, FIT_HIGH, FIT_LOW, GRID_PER_DECADE, SETUP_PUSHOUT, SETUP_STEPS]
                job["signature"] = hashlib.sha256(json.dumps(settings).encode()).hexdigest()[:16]
                try:
                    kept = json.loads(Path(job["result"]).read_text())
                except (OSError, ValueError):
                    kept = None
                if kept and kept.get("signature") == job["signature"]:
                    results.append(kept)
                else:
                    jobs.append(job)
    progress(f"{len(results)} characterizations reused, {len(jobs)} to run on {arguments.jobs} processes")

    # Run the jobs side by side
    errors = []
    with Pool(arguments.jobs) as pool:
        for done, (job, result, error) in enumerate(pool.imap_unordered(run_job, jobs), 1):
            if error:
                errors.append(error)
                progress(f"[{done}/{len(jobs)}] {job['name']}: {error}")
                continue
            results.append(result)
            progress(f"[{done}/{len(jobs)}] {job['name']}: clock-to-Q {result['clock_to_q'] * 1e12:.1f} ps, "
                     f"{len(result['points'])} runs")
    if errors:
        fail(f"{len(errors)} characterizations failed")

    (folder / "characterization.json").write_text(json.dumps(
        {"cells": cells, "corners": CORNERS, "results": results}, indent=1))
    progress(f"wrote {folder / 'characterization.json'}")


# Fit and MTBF

def fit(result, low, high, simulated):
    """Fit clock-to-Q against the logarithm of the distance from the metastable point.

    T0 is the width of the data window, both sides of the metastable point
    together, in which stage 1 still has not settled a resolution time after
    its nominal clock-to-Q: window = T0 * exp(-t_r / tau).
    """
    name = f"{result['corner']} {result['cell']} {result['direction']}"
    metastable = result["metastable"]
    if result["bracket"] > low / 10:
        raise CharacterizationError(f"{name}: metastable point known to {result['bracket']:.1e} s only, refused")
    needed = MIN_FIT_DECADES
    while True:
        samples = {}
        for offset, delay, captured in result["points"]:
            distance = offset - metastable
            if captured and low * 0.999 <= distance <= high * 1.001:
                samples[f"{distance:.4e}"] = (math.log(distance), delay)
        points = list(samples.values())
        decades = (max(p[0] for p in points) - min(p[0] for p in points)) / math.log(10) if points else 0
        if len(points) < MIN_FIT_POINTS or decades < needed - 0.01:
            raise CharacterizationError(f"{name}: {len(points)} points over {decades:.1f} decades, "
                                        f"fewer than {MIN_FIT_POINTS} over {needed:.1f}, fit refused")
        count = len(points)
        mean_x = sum(p[0] for p in points) / count
        mean_y = sum(p[1] for p in points) / count
        sxx = sum((p[0] - mean_x) ** 2 for p in points)
        sxy = sum((p[0] - mean_x) * (p[1] - mean_y) for p in points)
        syy = sum((p[1] - mean_y) ** 2 for p in points)
        slope = sxy / sxx
        tau = -slope
        t0 = mean_y - slope * mean_x
        r_squared = sxy * sxy / (sxx * syy)
        if tau > 0 and r_squared >= MIN_R_SQUARED:
            break

        # Drop the points nearest the metastable point, where the simulator's tolerances scatter clock-to-Q,
        # one grid step at a time
        raised = low * 10 ** (1 / GRID_PER_DECADE)
        if math.log10(high / raised) < MIN_RAISED_DECADES - 0.01:
            raise CharacterizationError(f"{name}: tau {tau * 1e12:.2f} ps with R^2 {r_squared:.4f}, fit refused")
        low = raised
        needed = MIN_RAISED_DECADES
    window = 2 * math.exp((t0 - result["clock_to_q"]) / tau)

    # Refuse a run whose slowest resolution did not fit in the simulated time
    slowest = t0 - tau * math.log(BISECTION_FLOOR) + SETTLING
    if slowest > simulated:
        raise CharacterizationError(f"{name}: resolution {BISECTION_FLOOR:.0e} s from the metastable point takes "
                                    f"{slowest * 1e12:.0f} ps, more than the {simulated * 1e12:.0f} ps simulated")
    return {"tau": tau, "t0": t0, "window": window, "points": count, "decades": decades, "low": low,
            "r_squared": r_squared, "clock_to_q": result["clock_to_q"], "setup": result["setup"],
            "shunt": result.get("shunt")}


def log_sum(values):
    top = max(values)
    return top + math.log(sum(math.exp(v - top) for v in values))


def scientific(log_value):
    exponent = math.floor(log_value / math.log(10))
    mantissa = math.exp(log_value - exponent * math.log(10))
    return f"{mantissa:.2f}e{exponent:+d}"


def temperature(corner):
    return CORNERS[corner]["temp"]


def corner_label(corner):
    settings = CORNERS[corner]
    return f"{settings['process']} {settings['vdd']:.2f} V {settings['temp']} C"


def notes(figures, low):
    text = ""
    if figures["shunt"]:
        text += f"  shunt {SHUNT:.0e} ohm"
    if figures["low"] > low * 1.001:
        text += f"  fit from {figures['low']:.1e} s"
    return text


def load_fits(path, low, high):
    try:
        data = json.loads(Path(path).read_text())
        results = data["results"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no characterization: {error}")
    fits = {}
    try:
        for result in results:
            if result["corner"] not in CORNERS:
                fail(f"{result['corner']} is not a known corner")
            simulated = CORNERS[result["corner"]]["window"]
            fits.setdefault(result["corner"], {}).setdefault(result["cell"], {})[result["direction"]] = \
                fit(result, low, high, simulated)
    except CharacterizationError as error:
        fail(str(error))
    for corner in SLOW_CORNERS:
        if corner not in fits:
            fail(f"{corner_label(corner)} was not characterized")
    for corner, entry in fits.items():
        for cell, directions in entry.items():
            if set(directions) != set(DIRECTIONS):
                fail(f"{corner_label(corner)} {cell}: a data edge was not characterized")
            if corner in SLOW_CORNERS and any(cell not in fits[other] for other in SLOW_CORNERS):
                fail(f"{cell} was not characterized at every slow temperature")
    return fits


def check_temperature(fits):
    """Refuse a model card whose tau does not move with temperature, and tau that is not monotonic in it."""
    coldest = fits[COLDEST_CORNER]
    hottest = fits[SIGNOFF_CORNER]
    order = sorted(SLOW_CORNERS, key=temperature)
    flat = []
    turning = []
    for cell in sorted(hottest):
        cold_tau = max(coldest[cell][d]["tau"] for d in DIRECTIONS)
        hot_tau = max(hottest[cell][d]["tau"] for d in DIRECTIONS)
        if abs(cold_tau - hot_tau) < MIN_TEMPERATURE_CHANGE * hot_tau:
            flat.append(f"{cell} ({cold_tau * 1e12:.2f} and {hot_tau * 1e12:.2f} ps)")
        taus = [max(fits[corner][cell][d]["tau"] for d in DIRECTIONS) for corner in order]
        steps = [later - earlier for earlier, later in zip(taus, taus[1:])]
        if any(step > 0 for step in steps) and any(step < 0 for step in steps):
            turning.append(cell)
    if flat:
        fail(f"tau moves less than {MIN_TEMPERATURE_CHANGE:.0%} between {temperature(COLDEST_CORNER)} C and "
             f"{temperature(SIGNOFF_CORNER)} C, so the model card does not follow temperature: {', '.join(flat)}")
    if turning:
        fail(f"tau is not monotonic in temperature, so the temperatures run do not bound it: {', '.join(turning)}")
    progress(f"tau moves by at least {MIN_TEMPERATURE_CHANGE:.0%} between {temperature(COLDEST_CORNER)} C and "
             f"{temperature(SIGNOFF_CORNER)} C and monotonically between, for every cell")


def clock_paths(check):
    """Launch and capture clock arrivals at the stages, and the longer branch after their common pin."""
    launch_path = check["source_clock_path"]
    capture_path = check["target_clock_path"]
    common = 0
    for launch, capture in zip(launch_path, capture_path):
        if launch["pin"] != capture["pin"]:
            break
        common += 1
    if common == 0:
        fail(f"{check['startpoint']}: the clock paths share no pin")
    branch = max(launch_path[-1]["arrival"] - launch_path[common - 1]["arrival"],
                 capture_path[-1]["arrival"] - capture_path[common - 1]["arrival"])
    return launch_path[-1], capture_path[-1], branch


def read_check(folder, name, stages):
    path = Path(folder) / f"{name}.json"
    try:
        check = json.loads(path.read_text())["checks"][0]
        launch, capture, branch = clock_paths(check)
        output = check["source_path"][0]
        figures = {"between": check["data_arrival_time"] - output["arrival"],
                   "skew": capture["arrival"] + check["crpr"] - launch["arrival"],
                   "branch": branch, "slack": check["slack"],
                   "clock_to_q": output["arrival"] - launch["arrival"]}
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"no path between the stages of {name} in {folder}: {error}")
    if [launch["cell"]] != stages[name]["stage1"] or [capture["cell"]] != stages[name]["stage2"]:
        fail(f"{name}: the timed path has {launch['cell']} and {capture['cell']}, "
             f"the netlist {stages[name]['stage1']} and {stages[name]['stage2']}")
    return figures


def read_clocks(folder):
    clocks = {}
    try:
        for line in (Path(folder) / "clocks").read_text().splitlines():
            clock, period = line.split()
            clocks[clock] = float(period) * 1e-12
    except (OSError, ValueError) as error:
        fail(f"no clock periods in {folder}: {error}")
    return clocks


def table_delays(folder, name):
    try:
        text = (Path(folder) / f"{name}.dcalc").read_text()
    except OSError as error:
        fail(f"no Liberty delay of {name}: {error}")
    delays = [float(value) * 1e-12 for value in re.findall(r"^Delay = (\S+)", text, re.M)]
    if len(delays) != 2:
        fail(f"{name}: {len(delays)} clock-to-QN delays in the Liberty report, not 2")
    return delays


def synchronizer_rate(first, second, period, data_rate, between, skew):
    """Natural logarithm of the failure rate, with the figures behind it.

    Each data edge direction takes half of the toggles. The aging derate
    scales stage 1's clock-to-Q, stage 2's setup and tau alike. A clock
    skew in favour of the path is not counted.
    """
    clock_rate = 1 / period
    setup = max(second[d]["setup"] for d in DIRECTIONS)
    available = period - UNCERTAINTY - between + min(skew, 0.0) - AGING * setup
    terms = []
    resolutions = []
    for direction in DIRECTIONS:
        figures = first[direction]
        resolution = available - AGING * figures["clock_to_q"]
        resolutions.append(resolution)
        terms.append(math.log(clock_rate * data_rate / 2 * figures["window"])
                     - resolution / (AGING * figures["tau"]))
    return log_sum(terms), {"setup": AGING * setup, "resolution": min(resolutions), "between": between,
                            "skew": min(skew, 0.0),
                            "clock_to_q": AGING * max(first[d]["clock_to_q"] for d in DIRECTIONS),
                            "tau": AGING * max(first[d]["tau"] for d in DIRECTIONS),
                            "window": max(first[d]["window"] for d in DIRECTIONS)}


def cooling(fits, corner):
    """Spread of the stage cells' clock-to-Q at a corner against the slow corner's 100 C.

    The paths between the stages and the clock tree are timed with the kit's
    Liberty at 100 C only. The spread of the characterized cells' clock-to-Q
    stands in for their change, taken against the path on each side.
    """
    ratios = [fits[corner][cell][d]["clock_to_q"] / fits[SIGNOFF_CORNER][cell][d]["clock_to_q"]
              for cell in fits[SIGNOFF_CORNER] for d in DIRECTIONS]
    return min(ratios), max(ratios)


def command_report(arguments):
    low, high = arguments.fit_window
    fits = load_fits(arguments.characterization or Path(arguments.folder) / "characterization.json", low, high)
    period = arguments.period * 1e-9

    # Tabulate every cell, corner and data edge
    print()
    print(f"Stage characterization (QN load {LOAD * 1e15:.0f} fF, {RAMP * 1e12:.0f} ps ramps, fit over "
          f"{low:.0e} to {high:.0e} s from the metastable point, without aging)")
    header = f"{'corner':17} {'cell':20} {'data':4} {'clk-QN ps':>9} {'setup ps':>8} {'tau ps':>7} " \
             f"{'T0 s':>9} {'points':>6} {'R^2':>8}"
    print(header)
    print("-" * len(header))
    for corner in CORNERS:
        for cell in sorted(fits.get(corner, {})):
            for direction in DIRECTIONS:
                f = fits[corner][cell][direction]
                print(f"{corner_label(corner):17} {cell:20} {direction:4} {f['clock_to_q'] * 1e12:9.1f} "
                      f"{f['setup'] * 1e12:8.1f} {f['tau'] * 1e12:7.2f} {f['window']:9.2e} {f['points']:6d} "
                      f"{f['r_squared']:8.5f}{notes(f, low)}")
    print()
    check_temperature(fits)

    # Read the stage cells from the layout
    try:
        stages = stage_cells(arguments.netlist)
    except (CharacterizationError, OSError) as error:
        fail(str(error))
    for name, entry in stages.items():
        for cell in entry["stage1"] + entry["stage2"]:
            if cell not in fits[SIGNOFF_CORNER]:
                fail(f"{name}: {cell} was not characterized")

    # Take the delay between the stages from the layout's timing, or as given
    if arguments.between_stages_ps is not None:
        source = f"{arguments.between_stages_ps:.0f} ps between the stages and no skew, given"
        paths = {name: {"between": arguments.between_stages_ps * 1e-12, "skew": 0.0, "branch": 0.0, "slack": None}
                 for name, *_ in SYNCHRONIZERS}
    elif arguments.paths:
        source = f"delay between the stages and skew from {arguments.paths}"
        paths = {name: read_check(arguments.paths, name, stages) for name, *_ in SYNCHRONIZERS}
        clocks = read_clocks(arguments.paths)
        if abs(clocks.get("clk", 0.0) - period) > 0.1e-12:
            fail(f"the layout's constraints give clk a period of {clocks.get('clk', 0.0) * 1e9:.4f} ns, "
                 f"not {arguments.period:.4f} ns")
        if abs(clocks.get("apb_clk", 0.0) - APB_PERIOD) > 0.1e-12:
            fail(f"the layout's constraints give apb_clk a period of {clocks.get('apb_clk', 0.0) * 1e9:.4f} ns")
    else:
        fail("no timing between the stages: give the layout's paths or a delay")
    clock_periods = {"clk": period, "apb_clk": APB_PERIOD}

    print(f"Layout {arguments.netlist}, clk period {arguments.period:.4f} ns, apb_clk {APB_PERIOD * 1e9:.1f} ns")
    header = f"{'synchronizer':30} {'clock':7} {'data':10} {'toggles/s':>9} {'stage 1':20} {'stage 2':20} " \
             f"{'STA slack ps':>12}"
    print(header)
    print("-" * len(header))
    for name, domain, data_rate, signal in SYNCHRONIZERS:
        slack = paths[name]["slack"]
        print(f"{name:30} {domain:7} {signal:10} {data_rate:9.3g} {stages[name]['stage1'][0]:20} "
              f"{stages[name]['stage2'][0]:20} {'-' if slack is None else f'{slack * 1e12:.1f}':>12}")
    print(f"xfer_req and xfer_ack: {HANDSHAKE_CYCLES} apb_clk cycles a round trip of the handshake; "
          f"resets: twice in {RESET_LENGTH * 1e9:.0f} ns, the shortest reset pulse allowed")

    # Resolve every synchronizer at each temperature of the slow corner
    order = sorted(SLOW_CORNERS, key=temperature)
    rows = {}
    for corner in order:
        fastest, slowest = cooling(fits, corner)
        stretch = max(1.0, slowest)
        allowance = max(1.0 - fastest, slowest - 1.0, 0.0)
        for name, domain, data_rate, signal in SYNCHRONIZERS:
            first = stages[name]["stage1"][0]
            second = stages[name]["stage2"][0]
            path = paths[name]
            between = path["between"] * stretch
            skew = path["skew"] - allowance * path["branch"]
            rate, detail = synchronizer_rate(fits[corner][first], fits[corner][second], clock_periods[domain],
                                             data_rate, between, skew)
            if detail["resolution"] <= 0:
                fail(f"{name}: no resolution time is left at {temperature(corner)} C "
                     f"({detail['resolution'] * 1e12:.1f} ps)")
            rows[corner, name] = (rate, detail)

    print()
    print(f"Resolution time at SS 0.63 V (clock-to-Q, setup and tau x{AGING}, uncertainty "
          f"{UNCERTAINTY * 1e12:.0f} ps; {source}, at 100 C, stretched below it by the cells' spread)")
    header = f"{'synchronizer':30} {'temp':>4} {'clk-QN':>6} {'setup':>5} {'between':>7} {'skew':>6} " \
             f"{'t_r ps':>7} {'tau ps':>6} {'T0 s':>8} {'MTBF s':>10}"
    print(header)
    print("-" * len(header))
    for name, *_ in SYNCHRONIZERS:
        for corner in order:
            rate, detail = rows[corner, name]
            print(f"{name:30} {temperature(corner):4d} {detail['clock_to_q'] * 1e12:6.1f} "
                  f"{detail['setup'] * 1e12:5.1f} {detail['between'] * 1e12:7.1f} {detail['skew'] * 1e12:6.1f} "
                  f"{detail['resolution'] * 1e12:7.1f} {detail['tau'] * 1e12:6.2f} {detail['window']:8.2e} "
                  f"{scientific(-rate):>10}")

    # Add the failure rates of the block, then of the chip's slices
    print()
    print(f"MTBF = exp(t_r / tau) / (T0 f_clk f_data), each data edge taking half of f_data; "
          f"ten-year duty {TEN_YEARS:.4g} s")
    header = f"{'temp':>4} {'block s':>10} {'chip of ' + str(SLICES) + ', s':>13} {'chip/10 years':>13}  worst"
    print(header)
    print("-" * len(header))
    blocks = {}
    misses = []
    for corner in order:
        block = log_sum([rows[corner, name][0] for name, *_ in SYNCHRONIZERS])
        chip = block + math.log(SLICES)
        blocks[corner] = block
        chip_factor = -chip - math.log(TEN_YEARS)
        shares = sorted(((math.exp(rows[corner, name][0] - block), name) for name, *_ in SYNCHRONIZERS),
                        reverse=True)
        worst = ", ".join(f"{name} {share:.1%}" for share, name in shares if share >= 0.01)
        print(f"{temperature(corner):4d} {scientific(-block):>10} {scientific(-chip):>13} "
              f"{scientific(chip_factor):>13}  {worst}")
        if chip_factor < math.log(REQUIRED_FACTOR):
            misses.append(f"at {temperature(corner)} C the chip reaches {scientific(chip_factor)} times the "
                          f"ten-year duty, under {REQUIRED_FACTOR}: {worst}")

    # Show what each characterized cell would give on both stages of every synchronizer here
    print()
    print(f"Chip of {SLICES} over ten years with one cell on both stages of every synchronizer "
          f"(estimate: this layout's wire and skew kept)")
    header = f"{'cell':20} " + " ".join(f"{temperature(corner):>7d} C" for corner in order)
    print(header)
    print("-" * len(header))
    for cell in sorted(fits[SIGNOFF_CORNER]):
        factors = []
        for corner in order:
            fastest, slowest = cooling(fits, corner)
            allowance = max(1.0 - fastest, slowest - 1.0, 0.0)
            rates = [synchronizer_rate(fits[corner][cell], fits[corner][cell], clock_periods[domain], data_rate,
                                       paths[name]["between"] * max(1.0, slowest),
                                       paths[name]["skew"] - allowance * paths[name]["branch"])[0]
                     for name, domain, data_rate, signal in SYNCHRONIZERS]
            factors.append(-(log_sum(rates) + math.log(SLICES)) - math.log(TEN_YEARS))
        print(f"{cell:20} " + " ".join(f"{scientific(factor):>9}" for factor in factors))

    # Show the hold margin between the stages at the fast corner
    if arguments.hold:
        print()
        print(f"Hold between the stages at the fast corner (FF 0.77 V 0 C, unaged) from {arguments.hold}")
        header = f"{'synchronizer':30} {'stage 1':20} {'table clk-QN rise/fall':>22} {'timed clk-QN':>12} " \
                 f"{'hold slack':>10} {'after stage 2':>13}"
        print(header)
        print("-" * len(header))
        for name, *_ in SYNCHRONIZERS:
            check = read_check(arguments.hold, name, stages)
            rise, fall = table_delays(arguments.hold, name)
            try:
                after = json.loads((Path(arguments.hold) / f"{name}.after.json").read_text())["checks"][0]["slack"]
            except (OSError, ValueError, KeyError, IndexError) as error:
                fail(f"no hold check after stage 2 of {name}: {error}")
            print(f"{name:30} {stages[name]['stage1'][0]:20} {f'{rise * 1e12:.1f}/{fall * 1e12:.1f} ps':>22} "
                  f"{check['clock_to_q'] * 1e12:9.1f} ps {check['slack'] * 1e12:7.1f} ps {after * 1e12:10.1f} ps")

    # Hold the block to the ten-year duty at 100 C, and the chip at every temperature where required
    print()
    block_factor = -blocks[SIGNOFF_CORNER] - math.log(TEN_YEARS)
    print(f"block MTBF at {temperature(SIGNOFF_CORNER)} C is {scientific(block_factor)} times the ten-year duty; "
          f"it must reach {REQUIRED_FACTOR}")
    if block_factor < math.log(REQUIRED_FACTOR):
        fail(f"block MTBF is {scientific(block_factor)} times the ten-year duty, under {REQUIRED_FACTOR}")
    for miss in misses:
        progress(miss)
    if arguments.required:
        if misses:
            fail(f"the chip of {SLICES} misses {REQUIRED_FACTOR} times the ten-year duty at "
                 f"{len(misses)} of {len(order)} temperatures")
        progress(f"the chip of {SLICES} reaches {REQUIRED_FACTOR} times the ten-year duty from "
                 f"{temperature(order[0])} C to {temperature(order[-1])} C")
    elif misses:
        progress(f"the chip target from {temperature(order[0])} C to {temperature(order[-1])} C is stated only "
                 f"for this layout, and missed")
    print("mtbf: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("characterize")
    run.add_argument("--netlist", action="append")
    run.add_argument("--folder", required=True)
    run.add_argument("--jobs", type=int, default=4)
    report = commands.add_parser("report")
    report.add_argument("--folder", required=True)
    report.add_argument("--characterization")
    report.add_argument("--netlist", required=True)
    report.add_argument("--period", type=float, required=True)
    report.add_argument("--paths")
    report.add_argument("--hold")
    report.add_argument("--required", action="store_true")
    report.add_argument("--between-stages-ps", type=float)
    report.add_argument("--fit-window", type=float, nargs=2, default=(FIT_LOW, FIT_HIGH))
    arguments = parser.parse_args()
    if arguments.command == "characterize":
        command_characterize(arguments)
    else:
        command_report(arguments)


if __name__ == "__main__":
    main()
