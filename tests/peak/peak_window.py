#!/usr/bin/env python3
# Busiest stretch of order bank reads over the bench's runs

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from fractions import Fraction

TRACE_HEADER = ["cycle", "rise_ns", "fall_ns", "bank_read", "bank_write", "header_read"]


class Failure(Exception):
    pass


def say(message):
    print(f"peak_window: {message}", flush=True)


def run_name(index, plusargs):
    words = []
    for argument in plusargs.split():
        key, _, value = argument.lstrip("+").partition("=")
        words.append(value if key == "test" else f"{key}{value}")
    return f"{index:02d}_" + "_".join(re.sub(r"\W", "", word) for word in words)


def signoff_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def read_plusargs(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        plusargs = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the bench's runs from {path}: {error}")
    if not plusargs or not all(isinstance(entry, str) and entry.strip() for entry in plusargs):
        raise Failure(f"{path} lists no runs, or an empty one")
    return plusargs


def run_bench(program, prefix, plusargs, extra, timeout):
    for stale in glob.glob(prefix + ".*"):
        os.remove(stale)
    command = program + plusargs.split() + extra + [f"+bank_trace={prefix}"]
    start = time.monotonic()
    with open(prefix + ".log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {timeout} s"
    with open(prefix + ".exit", "w") as handle:
        handle.write(f"{status}\n")
    return time.monotonic() - start


def check_log(prefix):
    """The run passes when it exits 0 and prints BENCH PASS, with no BENCH FAIL and no error."""
    try:
        status = open(prefix + ".exit").read().strip()
        lines = open(prefix + ".log", errors="replace").read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the run's log or exit status: {error}")
    if status != "0":
        raise Failure(f"exit status {status}")
    if any(line.startswith("BENCH FAIL") for line in lines):
        raise Failure("the bench printed BENCH FAIL")
    if any(re.match(r"^%?(Error|Fatal)", line) for line in lines):
        raise Failure("the simulator reported an error")
    # The simulator's own closing report follows the bench's last line, each of its lines led by "- "
    printed = [line.strip() for line in lines[1:] if line.strip() and not line.startswith("- ")]
    if not printed or printed[-1] != "BENCH PASS":
        raise Failure("the run does not end in BENCH PASS")


def read_trace(path, lanes):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the trace: {error}")
    if len(lines) < 3 or lines[0] != f"lanes {lanes}":
        raise Failure(f"{path} does not begin with 'lanes {lanes}'")
    if lines[1].split() != TRACE_HEADER:
        raise Failure(f"{path} has no header line")
    mask = (1 << lanes) - 1
    cycles = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split()
        if fields and fields[0] == "end":
            if len(fields) != 2 or fields[1] != str(len(cycles)) or number != len(lines):
                raise Failure(f"{path} line {number}: bad end mark '{line}'")
            return cycles
        try:
            if len(fields) != len(TRACE_HEADER) or int(fields[0]) != len(cycles):
                raise ValueError
            rise_ns, fall_ns = float(fields[1]), float(fields[2])
            reads, writes, header = int(fields[3], 16), int(fields[4], 16), int(fields[5])
            if reads & ~mask or writes & ~mask or header not in (0, 1) or not rise_ns < fall_ns:
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number} is unparsed: '{line}'")
        cycles.append((rise_ns, fall_ns, reads, writes, header))
    raise Failure(f"{path} stops at cycle {len(cycles)} without its end mark")


def busiest(counts, minimum):
    """The stretch of at least minimum cycles with the highest mean, as (reads, first, last).

    Ties go to the longer stretch, then to the earlier one. The best start for each end lies on the lower convex
    hull of the prefix sums, where its slope to the end is largest.
    """
    prefix = [0]
    for count in counts:
        prefix.append(prefix[-1] + count)
    best = None
    hull = []

    def cross(origin, first, second):
        return ((first - origin) * (prefix[second] - prefix[origin])
                - (second - origin) * (prefix[first] - prefix[origin]))

    for end in range(minimum, len(counts) + 1):
        start = end - minimum
        while len(hull) >= 2 and cross(hull[-2], hull[-1], start) <= 0:
            hull.pop()
        hull.append(start)

        # Find the hull point of steepest slope to the end, taking the earlier one of a tie
        low, high = 0, len(hull) - 1
        while low < high:
            middle = (low + high) // 2
            if cross(hull[middle], hull[middle + 1], end) > 0:
                low = middle + 1
            else:
                high = middle
        start = hull[low]
        key = (Fraction(prefix[end] - prefix[start], end - start), end - start, -start)
        if best is None or key > best[0]:
            best = (key, prefix[end] - prefix[start], start, end - 1)
    if best is None:
        raise Failure(f"the run has {len(counts)} cycles, fewer than {minimum}")
    return best[1:]


def analyse(folder, name, plusargs, lanes, minimum):
    prefix = os.path.join(folder, name)
    check_log(prefix)
    cycles = read_trace(prefix + ".reads", lanes)
    counts = [bin(reads).count("1") for _, _, reads, _, _ in cycles]
    reads, first, last = busiest(counts, minimum)
    return {
        "name": name,
        "plusargs": plusargs,
        "cycles": cycles,
        "counts": counts,
        "bank_reads": sum(counts),
        "header_reads": sum(header for *_, header in cycles),
        "bank_writes": sum(bin(writes).count("1") for _, _, _, writes, _ in cycles),
        "window": (reads, first, last),
    }


def window_figures(run, lanes):
    reads, first, last = run["window"]
    cycles = run["cycles"]
    if first == 0:
        raise Failure(f"{run['name']}: the stretch starts at cycle 0, before any falling edge")
    length = last - first + 1
    span = cycles[first:last + 1]
    return {
        "first": first,
        "last": last,
        "length": length,
        "bank_reads": reads,
        "reads_per_cycle": reads / length,
        "header_reads": sum(header for *_, header in span),
        "bank_writes": sum(bin(writes).count("1") for _, _, _, writes, _ in span),
        "per_bank": [sum(reads_mask >> lane & 1 for _, _, reads_mask, _, _ in span) for lane in range(lanes)],
        "from_ns": cycles[first - 1][1],
        "to_ns": cycles[last][1],
        "first_rise_ns": cycles[first][0],
        "last_rise_ns": cycles[last][0],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design json whose bench lists the runs")
    parser.add_argument("--program", help="the bench built with the bank read trace")
    parser.add_argument("--folder", required=True, help="folder of the runs' logs and traces")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--plusargs", default="", help="plusargs added to every run, last")
    parser.add_argument("--min-cycles", type=int, default=1000)
    parser.add_argument("--reference", default="+test=workload", help="run whose mean is reported beside")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--no-run", action="store_true", help="read the logs and traces already in the folder")
    parser.add_argument("--output", help="file for the summary")
    arguments = parser.parse_args()

    try:
        runs = read_plusargs(arguments.design)
        names = [run_name(index, plusargs) for index, plusargs in enumerate(runs, start=1)]
        say(f"{len(runs)} runs from {arguments.design}, {arguments.lanes} banks, stretches of at least "
            f"{arguments.min_cycles} cycles")
        if arguments.reference not in runs:
            raise Failure(f"{arguments.design} has no run {arguments.reference}")

        # Run the bench once for each entry
        if not arguments.no_run:
            if not arguments.program:
                raise Failure("give --program, or --no-run")
            os.makedirs(arguments.folder, exist_ok=True)
            program = shlex.split(arguments.program)
            extra = arguments.plusargs.split()
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                jobs = {pool.submit(run_bench, program, os.path.join(arguments.folder, name), plusargs, extra,
                                    arguments.timeout): name for name, plusargs in zip(names, runs)}
                for job in concurrent.futures.as_completed(jobs):
                    say(f"ran {jobs[job]} in {job.result():.1f} s")

        # Read every run; one that cannot be read stops the whole result
        results = []
        failed = []
        for name, plusargs in zip(names, runs):
            try:
                result = analyse(arguments.folder, name, plusargs, arguments.lanes, arguments.min_cycles)
            except Failure as error:
                say(f"{name} ({plusargs}): FAIL, {error}")
                failed.append(name)
                continue
            if result["bank_reads"] == 0:
                say(f"{name} ({plusargs}): no bank read in {len(result['cycles'])} cycles")
            results.append(result)
            reads, first, last = result["window"]
            say(f"{name} ({plusargs}): BENCH PASS, {len(result['cycles'])} cycles, {result['bank_reads']} bank reads "
                f"({result['bank_reads'] / len(result['cycles']):.4f} a cycle), {result['header_reads']} header "
                f"reads; busiest {last - first + 1} cycles {first} to {last} at {reads / (last - first + 1):.4f}")
        if failed:
            raise Failure(f"{len(failed)} of {len(runs)} runs failed or could not be read: {' '.join(failed)}")

        reference = next(result for result in results if result["plusargs"] == arguments.reference)
        if reference["bank_reads"] == 0:
            raise Failure(f"the run {arguments.reference} shows no bank read, so the trace sees no bank")
        best = max(results, key=lambda result: (Fraction(result["window"][0], result["window"][2]
                                                         - result["window"][1] + 1),
                                                result["window"][2] - result["window"][1]))
        figures = window_figures(best, arguments.lanes)
        if figures["bank_reads"] == 0:
            raise Failure("no run reads a bank")
    except Failure as error:
        say(f"FAIL: {error}")
        return 1

    # Summary
    workload_cycles = len(reference["cycles"])
    lines = [
        f"run {best['name']} ({best['plusargs']}), sign-off workload \"{signoff_name(best['plusargs'])}\"",
        f"cycles {figures['first']} to {figures['last']} ({figures['length']} cycles), rising edges "
        f"{figures['first_rise_ns']:.3f} to {figures['last_rise_ns']:.3f} ns",
        f"from_ns {figures['from_ns']:.3f}",
        f"to_ns {figures['to_ns']:.3f}",
        f"window_ns {figures['to_ns'] - figures['from_ns']:.3f}",
        f"bank_reads {figures['bank_reads']} ({figures['reads_per_cycle']:.4f} a cycle, "
        f"{figures['reads_per_cycle'] / arguments.lanes:.4f} a bank and cycle)",
        f"bank_reads_by_bank {' '.join(str(count) for count in figures['per_bank'])}",
        f"header_reads {figures['header_reads']} ({figures['header_reads'] / figures['length']:.4f} a cycle)",
        f"bank_writes {figures['bank_writes']} ({figures['bank_writes'] / figures['length']:.4f} a cycle)",
        f"reference {reference['name']} ({reference['plusargs']}), {workload_cycles} cycles to "
        f"{reference['cycles'][-1][1]:.3f} ns",
        f"reference_bank_reads {reference['bank_reads']} ({reference['bank_reads'] / workload_cycles:.4f} a cycle, "
        f"{reference['bank_reads'] / workload_cycles / arguments.lanes:.4f} a bank and cycle)",
        f"reference_header_reads {reference['header_reads']} ({reference['header_reads'] / workload_cycles:.4f} "
        f"a cycle)",
        f"reference_bank_writes {reference['bank_writes']} ({reference['bank_writes'] / workload_cycles:.4f} a cycle)",
    ]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(f"# Written by tests/peak/peak_window.py from {arguments.folder}\n")
            handle.write(text)
        say(f"wrote {arguments.output}")
    for line in lines:
        say(line)
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
