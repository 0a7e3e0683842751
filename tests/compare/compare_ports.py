#!/usr/bin/env python3
# Port comparison over the bench's runs

import argparse
import concurrent.futures
import glob
import itertools
import os
import re
import shlex
import subprocess
import sys
import time

from port_transactions import TraceError, compare_transactions


def say(message):
    print(f"compare: {message}", flush=True)


def run_name(index, plusargs):
    words = []
    for argument in plusargs.split():
        key, _, value = argument.lstrip("+").partition("=")
        words.append(value if key == "test" else f"{key}{value}")
    return f"{index:02d}_" + "_".join(re.sub(r"\W", "", word) for word in words)


def read_runs(path):
    runs = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                runs.append(line)
    return runs


class Side:
    def __init__(self, label, program, folder):
        self.label = label
        self.program = shlex.split(program)
        self.folder = folder


def run_bench(side, program, name, plusargs, extra, timeout):
    prefix = os.path.join(side.folder, name)
    for stale in glob.glob(prefix + ".*"):
        os.remove(stale)
    command = program + plusargs.split() + extra + [f"+port_trace={prefix}"]
    start = time.monotonic()
    with open(prefix + ".log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
            ending = None
        except subprocess.TimeoutExpired:
            status = None
            ending = f"timed out after {timeout} s"
    seconds = time.monotonic() - start
    with open(prefix + ".log", errors="replace") as log:
        passed = any(line.strip() == "BENCH PASS" for line in log)
    if ending is None:
        if status != 0:
            ending = f"exit status {status}"
        elif not passed:
            ending = "no BENCH PASS"
        else:
            ending = "BENCH PASS"
    say(f"{side.label} {name}: {ending} in {seconds:.1f} s")
    return ending == "BENCH PASS", ending


def trace_clocks(prefix):
    clocks = [path.rsplit(".", 1)[1] for path in glob.glob(prefix + ".*")]
    return sorted((clock for clock in clocks if clock != "log"), key=lambda clock: (len(clock), clock))


def compare_trace(reference_path, candidate_path, labels):
    """Return (cycles, message, time_ns): message is None when the traces agree."""
    clock = reference_path.rsplit(".", 1)[1]
    never = float("inf")
    with open(reference_path) as reference, open(candidate_path) as candidate:
        reference_header = reference.readline().split()
        candidate_header = candidate.readline().split()
        if reference_header[:2] != ["cycle", "time_ns"]:
            return 0, f"the {clock} trace of {labels[0]} has no header", never
        if reference_header != candidate_header:
            return 0, (f"the {clock} port lists differ: {' '.join(reference_header[2:])} in {labels[0]}, "
                       f"{' '.join(candidate_header[2:])} in {labels[1]}"), never
        columns = reference_header[1:]
        cycles = 0
        for reference_line, candidate_line in itertools.zip_longest(reference, candidate):
            if reference_line is None or candidate_line is None:
                short = labels[0] if reference_line is None else labels[1]
                return cycles, f"the {clock} trace of {short} stops at cycle {cycles} without its end mark", never
            reference_fields = reference_line.split()
            candidate_fields = candidate_line.split()
            for fields, label in ((reference_fields, labels[0]), (candidate_fields, labels[1])):
                if not fields:
                    return cycles, f"the {clock} trace of {label} has an empty line at cycle {cycles}", never
                if fields[0] == "end":
                    if len(fields) != 2 or fields[1] != str(cycles):
                        return cycles, f"the {clock} trace of {label} has a bad end mark '{' '.join(fields)}'", never
                elif len(fields) != len(columns) + 1 or fields[0] != str(cycles):
                    return cycles, f"cannot read line '{' '.join(fields)}' of the {clock} trace of {label}", never
            if reference_fields == candidate_fields:
                if reference_fields[0] == "end":
                    return cycles, None, never
                cycles += 1
                continue
            if reference_fields[0] == "end" or candidate_fields[0] == "end":
                ended = labels[0] if reference_fields[0] == "end" else labels[1]
                running = candidate_fields if reference_fields[0] == "end" else reference_fields
                return cycles, f"{ended} ends at {clock} cycle {cycles}, while the other runs on", float(running[1])
            differing = [index for index in range(len(columns))
                         if reference_fields[index + 1] != candidate_fields[index + 1]]
            first = differing[0]
            message = (f"first difference at {clock} cycle {cycles} ({reference_fields[1]} ns): {columns[first]} is "
                       f"{reference_fields[first + 1]} in {labels[0]} and {candidate_fields[first + 1]} in {labels[1]}")
            others = [columns[index] for index in differing[1:]]
            if others:
                message += f" (also {', '.join(others)})"
            return cycles, message, float(reference_fields[1])
    return cycles, f"the {clock} traces end without their end marks", never


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="file of plusargs, one run a line")
    parser.add_argument("--plusargs", default="", help="plusargs added to every run")
    parser.add_argument("--side", nargs=3, action="append", required=True, metavar=("LABEL", "PROGRAM", "FOLDER"),
                        help="reference first, then the build under test")
    parser.add_argument("--extra-run", nargs=3, action="append", default=[],
                        metavar=("PLUSARGS", "REFERENCE_PROGRAM", "PROGRAM"),
                        help="a run on other builds of the two sides, after the runs of --runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--latency-bound", type=int, metavar="CYCLES",
                        help="compare a run that differs in some cycle again by its transactions, allowing each "
                             "transfer's wait for ready and each aggressor's first and summary beats to move by at "
                             "most CYCLES; the traces must hold the inputs")
    arguments = parser.parse_args()
    if len(arguments.side) != 2:
        parser.error("give --side twice, the reference first")

    sides = [Side(*side) for side in arguments.side]
    labels = [side.label for side in sides]
    for side in sides:
        os.makedirs(side.folder, exist_ok=True)
    runs = read_runs(arguments.runs)
    if not runs:
        say(f"FAIL: {arguments.runs} lists no runs")
        return 1

    # Give every run the program of each side, the default one or that of its extra build
    programs = [[side.program for side in sides] for _ in runs]
    for plusargs, *extra_programs in arguments.extra_run:
        runs.append(plusargs)
        programs.append([shlex.split(program) for program in extra_programs])
    for run_programs in programs:
        for side, program in zip(sides, run_programs):
            if not os.access(program[0], os.X_OK):
                say(f"FAIL: no program {program[0]} for {side.label}")
                return 1
    names = [run_name(index + 1, plusargs) for index, plusargs in enumerate(runs)]
    extra = arguments.plusargs.split()

    # Run every run on both sides
    start = time.monotonic()
    say(f"{len(runs)} runs on {labels[0]} and {labels[1]}, {arguments.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {(side_index, run_index): pool.submit(run_bench, side, programs[run_index][side_index],
                                                        names[run_index], runs[run_index], extra, arguments.timeout)
                   for run_index in range(len(runs)) for side_index, side in enumerate(sides)}
        results = {key: future.result() for key, future in futures.items()}

    # Compare the traces of each run, clock by clock
    bound = arguments.latency_bound
    failed = 0
    totals = {}
    table = []
    by_transactions = []
    for run_index, name in enumerate(names):
        problems = []
        counts = []
        held = None
        latency = None
        for side_index, side in enumerate(sides):
            passed, ending = results[(side_index, run_index)]
            if not passed:
                problems.append(f"{side.label} ended with {ending}")
        reference_prefix = os.path.join(sides[0].folder, name)
        candidate_prefix = os.path.join(sides[1].folder, name)
        clocks = trace_clocks(reference_prefix)
        candidate_clocks = trace_clocks(candidate_prefix)
        if not clocks:
            problems.append(f"{labels[0]} wrote no trace")
        elif clocks != candidate_clocks:
            problems.append(f"trace files differ: {' '.join(clocks)} in {labels[0]}, "
                            f"{' '.join(candidate_clocks) or 'none'} in {labels[1]}")
        else:
            differences = []
            for clock in clocks:
                cycles, message, time_ns = compare_trace(f"{reference_prefix}.{clock}", f"{candidate_prefix}.{clock}",
                                                         labels)
                counts.append(f"{cycles} {clock}")
                totals[clock] = totals.get(clock, 0) + cycles
                if message:
                    differences.append((time_ns, message))
            differences = [message for _, message in sorted(differences)]

            # Without a bound every cycle must match; with one, a run that differs is compared by its transactions
            if not differences:
                held = f"cycle-exact, {', '.join(counts)} cycles equal" if bound is not None else None
            elif bound is None:
                problems = differences + problems
            else:
                try:
                    transaction_problems, summary, worst = compare_transactions(reference_prefix, candidate_prefix,
                                                                                labels, bound)
                    heading = "transactions differ"
                except TraceError as error:
                    transaction_problems, summary, worst = [str(error)], "", None
                    heading = "transactions not compared"
                if transaction_problems:
                    problems = [f"{heading}: {'; '.join(transaction_problems)}",
                                f"not cycle-exact: {differences[0]}"] + problems
                else:
                    worst_text = ("no transfer to time" if worst is None
                                  else f"worst latency difference {worst:+d} cycles, bound {bound}")
                    held = f"transactions equal ({summary}), {worst_text}; not cycle-exact: {differences[0]}"
                    latency = 0 if worst is None else worst
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        result = verdict
        if bound is not None and not problems:
            result = "PASS cycle-exact" if latency is None else f"PASS transactions, {latency:+d}"
            if latency is not None:
                by_transactions.append(latency)
        table.append((name, runs[run_index], counts, result))
        if problems:
            detail = "; ".join(([held] if held else []) + problems)
        else:
            detail = held or f"{', '.join(counts)} cycles equal"
        say(f"{name} ({runs[run_index]}): {verdict}, {detail}")

    # Print the summary table
    print()
    print(f"{'run':<24} {'plusargs':<24} {'cycles compared':<28} result")
    for name, plusargs, counts, result in table:
        print(f"{name:<24} {plusargs:<24} {', '.join(counts):<28} {result}")
    print()
    seconds = time.monotonic() - start
    summed = ", ".join(f"{cycles} {clock}" for clock, cycles in totals.items()) or "no"
    if failed:
        say(f"FAIL, {failed} of {len(runs)} runs differ or did not finish ({summed} cycles compared, {seconds:.0f} s)")
        return 1
    if by_transactions:
        worst = max(by_transactions, key=abs)
        say(f"PASS, {len(runs)} runs, {len(runs) - len(by_transactions)} cycle-exact, {len(by_transactions)} equal "
            f"in their transactions with a worst latency difference of {worst:+d} cycles, bound {bound} "
            f"({seconds:.0f} s)")
        return 0
    say(f"PASS, {len(runs)} runs, {summed} cycles compared, every output equal in every cycle ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
