#!/usr/bin/env python3
# Compare two draw logs of the testbench

import argparse
import re
import sys
from collections import Counter

LOG_LINE = re.compile(r"^(\d+)\.(\d{3}) (\w+) (?:(draw) ([0-9a-f]{8})|(update|aggressor|apb) ((?:\w+=[0-9a-f]+,)*\w+=[0-9a-f]+))$")
END_LINE = re.compile(r"^# end (\d+\.\d{3}) draws (\d+) state ([0-9a-f]{16})$")


class LogError(Exception):
    pass


def read_log(path):
    entries = []
    end = None
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise LogError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        entry = LOG_LINE.match(line)
        if entry:
            if end is not None:
                raise LogError(f"{path}:{number}: a line after the end line")
            time_ps = int(entry.group(1)) * 1000 + int(entry.group(2))
            kind = entry.group(4) or entry.group(6)
            value = entry.group(5) or entry.group(7)
            entries.append((time_ps, entry.group(3), kind, value))
            continue
        finish = END_LINE.match(line)
        if finish:
            end = int(finish.group(2))
            continue
        if line == "# time_ns process kind value":
            continue
        raise LogError(f"{path}:{number}: unparsed line: {line!r}")

    # A log without its end line is from a run that crashed or was cut off
    if end is None:
        raise LogError(f"{path}: no end line, the run did not finish")
    count = sum(1 for entry in entries if entry[2] == "draw")
    if end != count:
        raise LogError(f"{path}: the end line counts {end} draws, the log holds {count}")
    if count == 0:
        raise LogError(f"{path}: no draws")
    return entries


def ns(time_ps):
    return f"{time_ps // 1000}.{time_ps % 1000:03d}"


def time_steps(entries):
    steps = {}
    for time_ps, process, kind, value in entries:
        steps.setdefault(time_ps, []).append((process, kind, value))
    return steps


def draws_of(step):
    return [(process, value) for process, kind, value in step if kind == "draw"]


def process_order(step):
    order = []
    for process, _ in draws_of(step):
        if not order or order[-1] != process:
            order.append(process)
    return order


def shared_steps(steps):
    return sorted(time_ps for time_ps, step in steps.items() if len(set(process_order(step))) > 1)


# Print the lines of a time step around line `centre` of it
def show_step(label, time_ps, step, centre, limit):
    print(f"  {label} at {ns(time_ps)} ns, {len(draws_of(step))} draws by {' '.join(process_order(step)) or 'none'}:")
    start = max(0, min(centre - limit // 2, len(step) - limit))
    if start > 0:
        print(f"    ... {start} lines")
    for index in range(start, min(start + limit, len(step))):
        process, kind, value = step[index]
        print(f"    {index:3d} {process:<13} {kind:<9} {value}")
    if start + limit < len(step):
        print(f"    ... {len(step) - start - limit} lines")


def main():
    parser = argparse.ArgumentParser(description="Find the first line at which two draw logs of the bench depart.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--limit", type=int, default=12, help="lines shown of the departing time step")
    arguments = parser.parse_args()
    first_label, second_label = arguments.labels

    # Read both logs
    try:
        first = read_log(arguments.first)
        second = read_log(arguments.second)
    except LogError as error:
        print(f"compare_draws: ERROR, {error}")
        return 2
    print(f"compare_draws: {first_label} has {len(first)} lines to {ns(first[-1][0])} ns, "
          f"{second_label} {len(second)} to {ns(second[-1][0])} ns")

    # Keep the time steps before the earlier of the two last ones, since $finish can end a time step early
    window_end = min(first[-1][0], second[-1][0])
    first = [entry for entry in first if entry[0] < window_end]
    second = [entry for entry in second if entry[0] < window_end]
    if not first or not second:
        print(f"compare_draws: ERROR, no lines before {ns(window_end)} ns")
        return 2
    first_steps = time_steps(first)
    second_steps = time_steps(second)
    first_shared = shared_steps(first_steps)
    second_shared = shared_steps(second_steps)
    print(f"compare_draws: window before {ns(window_end)} ns, time steps where several processes draw: "
          f"{len(first_shared)} in {first_label}, {len(second_shared)} in {second_label}")

    # Find the first line that differs in time, process, kind or value
    departure = first_difference(first, second, lambda entry: entry)
    if departure is None:
        print(f"compare_draws: all {len(first_shared)} shared time steps have the same process order")
        print(f"compare_draws: PASS, the logs are the same over {len(first)} lines")
        return 0
    time_ps = departure_time(first, second, departure)
    before = [step for step in first_shared if step < time_ps]
    print(f"compare_draws: {len(before)} shared time steps before the first departure, all in the same process order")
    if before:
        print(f"compare_draws: the last of them at {ns(before[-1])} ns: {' '.join(process_order(first_steps[before[-1]]))}")
    print(f"compare_draws: first departure at {ns(time_ps)} ns, line {departure} of the window")
    show_departure(first_label, second_label, time_ps, first_steps, second_steps, arguments.limit)

    # Find where the stimulus itself departs, whichever process took each draw
    stimulus = first_difference(first, second, lambda entry: (entry[0], entry[2], entry[3]))
    swapped = [step for step in sorted(set(first_steps) & set(second_steps))
               if (stimulus is None or step < departure_time(first, second, stimulus))
               and [line[0] for line in first_steps[step]] != [line[0] for line in second_steps[step]]]
    if swapped:
        print(f"compare_draws: {len(swapped)} time steps with the processes in another order before the stimulus "
              f"departs, at {' '.join(ns(step) for step in swapped)} ns")
    if stimulus is None:
        print("compare_draws: apart from which process took each draw, the logs are the same")
    elif stimulus != departure:
        stimulus_ps = departure_time(first, second, stimulus)
        print(f"compare_draws: the stimulus departs at {ns(stimulus_ps)} ns, line {stimulus} of the window")
        show_departure(first_label, second_label, stimulus_ps, first_steps, second_steps, arguments.limit)
    print(f"compare_draws: FAIL, the logs depart at {ns(time_ps)} ns")
    return 1


def first_difference(first, second, key):
    index = next((index for index, pair in enumerate(zip(first, second)) if key(pair[0]) != key(pair[1])), None)
    if index is None and len(first) != len(second):
        index = min(len(first), len(second))
    return index


def departure_time(first, second, index):
    return min(log[index][0] for log in (first, second) if index < len(log))


# Show one time step of both logs and name the kind of departure
def show_departure(first_label, second_label, time_ps, first_steps, second_steps, limit):
    first_step = first_steps.get(time_ps, [])
    second_step = second_steps.get(time_ps, [])
    centre = next((index for index, pair in enumerate(zip(first_step, second_step)) if pair[0] != pair[1]),
                  min(len(first_step), len(second_step)))
    show_step(first_label, time_ps, first_step, centre, limit)
    show_step(second_label, time_ps, second_step, centre, limit)
    first_draws = draws_of(first_step)
    second_draws = draws_of(second_step)
    first_count = Counter(process for process, _ in first_draws)
    second_count = Counter(process for process, _ in second_draws)
    if first_draws == second_draws:
        print("compare_draws: the time step has the same draws in both, so the same values went into different "
              "fields of what was offered")
    elif first_count == second_count:
        print(f"compare_draws: the same number of draws per process, taken in the order "
              f"{' '.join(process_order(first_step))} in {first_label} and "
              f"{' '.join(process_order(second_step))} in {second_label}")
    else:
        print(f"compare_draws: the draws per process differ: {dict(first_count)} in {first_label}, "
              f"{dict(second_count)} in {second_label}")


if __name__ == "__main__":
    sys.exit(main())
