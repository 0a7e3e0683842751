# Transaction comparison of two port traces

CORE_COLUMNS = ("rst_n", "agg_valid", "agg_ready", "agg_data", "upd_valid", "upd_ready", "upd_data", "fill_valid",
                "fill_ready", "fill_data", "fill_level", "fill_last")
APB_COLUMNS = ("apb_rst_n", "apb_psel", "apb_penable", "apb_pready", "apb_pwrite", "apb_paddr", "apb_pwdata",
               "apb_prdata", "apb_pslverr")
RESET = "reset"

# Bits that the engine reads, from the interface's field tables. The bench fills the ignored bits from its random
# stream, so they are left out: an aggressor reads bits 74:0, an add bits 63:48, 47:32, 16, 14:8 and 0, a cancel
# bits 47:32, 14:8 and 0.
AGGRESSOR_MASK = (1 << 75) - 1
ADD_MASK = (0xFFFF << 48) | (0xFFFF << 32) | (1 << 16) | (0x7F << 8) | 1
CANCEL_MASK = (0xFFFF << 32) | (0x7F << 8) | 1


class TraceError(Exception):
    pass


def read_trace(path, wanted):
    """Yield (cycle, values) for each line of a trace, values keyed by the wanted columns."""
    with open(path) as handle:
        header = handle.readline().split()
        missing = [name for name in wanted if name not in header]
        if header[:2] != ["cycle", "time_ns"] or missing:
            raise TraceError(f"{path} lacks the columns {' '.join(missing) or 'cycle time_ns'}; "
                             "trace the inputs too")
        positions = [header.index(name) for name in wanted]
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "end":
                return
            if len(fields) != len(header):
                raise TraceError(f"cannot read line '{line.strip()}' of {path}")
            yield int(fields[0]), {name: fields[index] for name, index in zip(wanted, positions)}
    raise TraceError(f"{path} ends without its end mark")


class CoreRecord:
    def __init__(self):
        self.accepted = []
        self.beats = []
        self.aggressors = []
        self.waits = []


def read_core(path):
    """Accepted transfers, fill beats taken and the latencies of one clk trace."""
    record = CoreRecord()
    pending = []
    offers = {"agg": None, "upd": None, "fill": None}
    in_reset = False
    for cycle, values in read_trace(path, CORE_COLUMNS):

        # Drop what the core reset withdraws, as the bench does, and mark the reset in both sequences
        if values["rst_n"] != "1":
            if not in_reset:
                record.accepted.append((RESET, cycle))
                record.beats.append((RESET, cycle))
            in_reset = True
            pending = []
            offers = dict.fromkeys(offers)
            continue
        in_reset = False

        # Note the first cycle of each offer, since valid stays high from one offer to the next
        for port in offers:
            if values[f"{port}_valid"] != "1":
                offers[port] = None
            elif offers[port] is None:
                offers[port] = cycle

        # Take the transfers of this edge, an update first as the engine does
        if values["upd_valid"] == "1" and values["upd_ready"] == "1":
            data = int(values["upd_data"], 16)
            data &= CANCEL_MASK if data & 1 else ADD_MASK
            record.accepted.append((("update", f"{data:024x}"), cycle))
            record.waits.append(cycle - offers["upd"])
            offers["upd"] = None
        if values["agg_valid"] == "1" and values["agg_ready"] == "1":
            data = int(values["agg_data"], 16) & AGGRESSOR_MASK
            record.accepted.append((("aggressor", f"{data:032x}"), cycle))
            record.waits.append(cycle - offers["agg"])
            offers["agg"] = None
            latency = {"number": len(record.aggressors), "id": values["agg_data"][-8:], "accepted": cycle,
                       "first": None, "summary": None}
            record.aggressors.append(latency)
            pending.append(latency)

        # Time each aggressor's first beat and summary beat from the cycle that the beat was first offered in
        if values["fill_valid"] != "1" or values["fill_ready"] != "1":
            continue
        beat = (values["fill_data"], values["fill_level"], values["fill_last"])
        record.beats.append((beat, cycle))
        if pending:
            owner = pending[0]
            if owner["first"] is None:
                owner["first"] = offers["fill"] - owner["accepted"]
            if values["fill_last"] == "1":
                owner["summary"] = offers["fill"] - owner["accepted"]
                pending.pop(0)
        offers["fill"] = None
    return record


def read_apb(path):
    """Completed APB accesses of one apb_clk trace, by word address since bits 1:0 are ignored."""
    accesses = []
    in_reset = False
    for cycle, values in read_trace(path, APB_COLUMNS):
        if values["apb_rst_n"] != "1":
            if not in_reset:
                accesses.append((RESET, cycle))
            in_reset = True
            continue
        in_reset = False
        if values["apb_psel"] == "1" and values["apb_penable"] == "1" and values["apb_pready"] == "1":
            address = f"{int(values['apb_paddr'], 16) & 0xFFC:03x}"
            if values["apb_pwrite"] == "1":
                access = ("write", address, values["apb_pwdata"], values["apb_pslverr"])
            else:
                access = ("read", address, values["apb_prdata"], values["apb_pslverr"])
            accesses.append((access, cycle))
    return accesses


def describe_transfer(transfer):
    if transfer == RESET:
        return "the core reset"
    kind, data = transfer
    return f"{kind} {data}"


def describe_access(access):
    if access == RESET:
        return "the APB reset"
    kind, address, data, error = access
    return f"{kind} of {address} with data {data} and pslverr {error}"


def describe_beats(reference, candidate, labels):
    if reference == RESET or candidate == RESET:
        shown = ["the core reset" if beat == RESET else "a beat" for beat in (reference, candidate)]
        return f"{shown[0]} in {labels[0]} and {shown[1]} in {labels[1]}"
    parts = []
    for index, name in ((2, "fill_last"), (1, "fill_level")):
        if reference[index] != candidate[index]:
            parts.append(f"{name} is {reference[index]} in {labels[0]} and {candidate[index]} in {labels[1]}")
    width = len(reference[0])
    for entry in range(width // 8):
        low = width - 8 * (entry + 1)
        words = [reference[0][low:low + 8], candidate[0][low:low + 8]]
        if words[0] == words[1]:
            continue

        # Show a fill entry as its quantity and handle, and a summary beat's words as they are
        if reference[2] == "1" and candidate[2] == "1":
            parts.append(f"fill_data word {entry} is {words[0]} in {labels[0]} and {words[1]} in {labels[1]}")
        else:
            shown = [f"qty {word[:4]} handle {word[4:]}" for word in words]
            parts.append(f"fill_data entry {entry} is {shown[0]} in {labels[0]} and {shown[1]} in {labels[1]}")
    return ", ".join(parts)


def compare_sequence(name, clock, reference, candidate, labels, describe):
    """Describe the first difference of two sequences of (item, cycle), or return None."""
    for index, (left, right) in enumerate(zip(reference, candidate)):
        if left[0] != right[0]:
            return (f"{name} {index} differs ({clock} cycle {left[1]} in {labels[0]}, {right[1]} in {labels[1]}): "
                    f"{describe(left[0], right[0])}")
    if len(reference) != len(candidate):
        shorter = min(len(reference), len(candidate))
        return (f"{name} count: {len(reference)} in {labels[0]}, {len(candidate)} in {labels[1]}, "
                f"the first {shorter} equal")
    return None


def compare_transactions(reference_prefix, candidate_prefix, labels, bound):
    """Return (problems, summary, worst) for one run: worst is the largest latency difference in cycles.

    Raise TraceError where a trace cannot be read."""
    try:
        cores = [read_core(f"{prefix}.clk") for prefix in (reference_prefix, candidate_prefix)]
        accesses = [read_apb(f"{prefix}.apb_clk") for prefix in (reference_prefix, candidate_prefix)]
    except OSError as error:
        raise TraceError(f"{error.strerror}: {error.filename}") from error

    # Compare the three sequences in order
    problems = []
    checks = (("accepted transfer", "clk", cores[0].accepted, cores[1].accepted,
               lambda left, right: f"{describe_transfer(left)} in {labels[0]}, {describe_transfer(right)} in {labels[1]}"),
              ("fill beat", "clk", cores[0].beats, cores[1].beats,
               lambda left, right: describe_beats(left, right, labels)),
              ("APB access", "apb_clk", accesses[0], accesses[1],
               lambda left, right: f"{describe_access(left)} in {labels[0]}, {describe_access(right)} in {labels[1]}"))
    for name, clock, reference, candidate, describe in checks:
        message = compare_sequence(name, clock, reference, candidate, labels, describe)
        if message:
            problems.append(message)

    # Pair the transfers in order and take the largest change of a latency: the wait for ready, and the first and
    # summary beats of each aggressor
    changes = []
    if not problems:
        for index, (left, right) in enumerate(zip(cores[0].waits, cores[1].waits)):
            changes.append((right - left, f"accepted transfer {index} waited {left} cycles for ready in {labels[0]}, "
                                          f"{right} in {labels[1]}"))
        for left, right in zip(cores[0].aggressors, cores[1].aggressors):
            for beat in ("first", "summary"):
                if left[beat] is not None and right[beat] is not None:
                    changes.append((right[beat] - left[beat],
                                    f"aggressor {left['number']} (id {left['id']}): {beat} beat offered {left[beat]} "
                                    f"cycles after acceptance in {labels[0]}, {right[beat]} in {labels[1]}"))
    worst, worst_text = max(changes, key=lambda change: abs(change[0]), default=(None, ""))
    if worst is not None and abs(worst) > bound:
        problems.append(f"latency difference {worst:+d} cycles, over the bound of {bound}: {worst_text}")

    reads = sum(1 for access, _ in accesses[0] if access != RESET and access[0] == "read")
    transfers = sum(1 for transfer, _ in cores[0].accepted if transfer != RESET)
    beats = sum(1 for beat, _ in cores[0].beats if beat != RESET)
    summary = f"{transfers} accepted transfers, {beats} fill beats, {reads} APB reads"
    return problems, summary, worst
