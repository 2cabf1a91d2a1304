"""Directed ordering cases: reading the case files and checking their expectations."""

from dataclasses import dataclass, field

from mpa_model import NUM_PORTS, PORT_NAMES, Backend, Config, Model

LAST_CYCLE = 1 << 30


class CaseError(Exception):
    pass


@dataclass
class Case:
    path: str
    backend: Backend = field(default_factory=Backend)
    requests: list = field(default_factory=list)
    refreshes: list = field(default_factory=list)
    enables: list = field(default_factory=list)
    stalls: list = field(default_factory=list)
    aging: dict = field(default_factory=dict)
    expects: list = field(default_factory=list)


def parse_reference(text, line_number):
    port, _, tag = text.partition(":")
    if port not in PORT_NAMES or not tag:
        raise CaseError(f"line {line_number}: bad request reference {text!r}")
    return port, int(tag, 0)


def parse_port_or_reference(text, line_number):
    if ":" in text:
        return parse_reference(text, line_number)
    if text not in PORT_NAMES:
        raise CaseError(f"line {line_number}: bad port {text!r}")
    return text, None


def parse_case(path):
    case = Case(path)
    with open(path) as handle:
        lines = handle.readlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        try:
            if keyword == "backend" and len(words) == 4:
                case.backend = Backend(int(words[1]), int(words[2]), int(words[3]))
            elif keyword == "req" and len(words) == 7:
                cycle, port, level, kind, address, tag = words[1:]
                if port not in PORT_NAMES or level not in ("rt", "be") or kind not in ("rd", "wr"):
                    raise CaseError(f"line {number}: bad request {line!r}")
                case.requests.append((int(cycle), PORT_NAMES.index(port), level == "rt",
                                      kind == "wr", int(address, 16), int(tag, 0)))
            elif keyword == "burst" and len(words) == 9:
                cycle, port, level, kind, address, tag, count, stride = words[1:]
                if port not in PORT_NAMES or level not in ("rt", "be") or kind not in ("rd", "wr"):
                    raise CaseError(f"line {number}: bad burst {line!r}")
                for index in range(int(count)):
                    case.requests.append((int(cycle), PORT_NAMES.index(port), level == "rt", kind == "wr",
                                          int(address, 16) + index * int(stride, 16), int(tag, 0) + index))
            elif keyword == "refresh" and len(words) == 3:
                case.refreshes.append((int(words[1]), int(words[2])))
            elif keyword == "enable" and len(words) == 3:
                mask = int(words[2], 16)
                if mask > 0xFF:
                    raise CaseError(f"line {number}: bad port mask {words[2]!r}")
                case.enables.append((int(words[1]), mask))
            elif keyword == "stall" and len(words) == 4:
                cycle, channel, length = (int(word) for word in words[1:])
                if channel not in (0, 1) or length < 1:
                    raise CaseError(f"line {number}: bad stall {line!r}")
                case.stalls.append((cycle, channel, length))
            elif keyword == "aging" and len(words) == 3:
                limit = int(words[2])
                if words[1] not in PORT_NAMES or not 0 <= limit <= 1023:
                    raise CaseError(f"line {number}: bad aging limit {line!r}")
                case.aging[PORT_NAMES.index(words[1])] = limit
            elif keyword == "expect" and len(words) == 4 and words[1] in ("order", "after_done"):
                case.expects.append((words[1], parse_reference(words[2], number),
                                     parse_reference(words[3], number)))
            elif keyword == "expect" and len(words) == 3 and words[1] == "max_latency":
                case.expects.append(("max_latency", int(words[2])))
            elif keyword == "expect" and len(words) == 4 and words[1] == "latency":
                case.expects.append(("latency", parse_port_or_reference(words[2], number), int(words[3])))
            else:
                raise CaseError(f"line {number}: cannot read {line!r}")
        except ValueError as error:
            raise CaseError(f"line {number}: {error}") from error
    if not case.requests:
        raise CaseError("no requests")
    if not case.expects:
        raise CaseError("no expectations")
    return case


def case_config(case):
    # PORT_ENABLE takes effect at the cycle of its write here, and a few cycles later in the testbench.
    disabled = []
    enables = sorted(case.enables)
    for index, (first, mask) in enumerate(enables):
        last = enables[index + 1][0] - 1 if index + 1 < len(enables) else LAST_CYCLE
        disabled.extend((port, first, last) for port in range(NUM_PORTS) if not mask >> port & 1)
    stalls = tuple((channel, cycle, cycle + length - 1) for cycle, channel, length in case.stalls)
    aging = tuple(case.aging.get(port, 128) for port in range(NUM_PORTS))
    return Config(disabled=tuple(disabled), stalls=stalls, aging_limits=aging)


def run_case(case, **model_options):
    model_options.setdefault("config", case_config(case))
    model = Model(backend=case.backend, **model_options)
    for cycle, port, real_time, write, address, tag in case.requests:
        model.add_request(port, real_time, write, address, tag, cycle)
    for cycle, channel in case.refreshes:
        model.add_refresh(cycle, channel)

    # the run may end 20,000 cycles after the last thing the case schedules
    scheduled = [r[0] for r in case.requests] + [e[0] for e in case.enables] + \
        [r[0] for r in case.refreshes] + [s[0] + s[2] for s in case.stalls]
    model.run(limit=max(scheduled, default=0) + 20000)
    return model


def check_case(case, model):
    problems = list(model.errors)
    by_name = {}
    for request in model.requests:
        if request.name in by_name:
            problems.append(f"request {request.name} is named twice")
        by_name[request.name] = request
        if request.presented is None:
            problems.append(f"{request.name} never presented")

    def lookup(reference):
        name = f"{reference[0]}:{reference[1]}"
        if name not in by_name:
            raise CaseError(f"expectation names unknown request {name}")
        return by_name[name]

    for expect in case.expects:
        if expect[0] == "latency":
            (port, tag), bound = expect[1], expect[2]
            chosen = [lookup((port, tag))] if tag is not None else \
                [r for r in model.requests if r.port == PORT_NAMES.index(port)]
            for request in chosen:
                if request.presented is not None and request.presented - request.accepted > bound:
                    problems.append(f"{request.name} latency {request.presented - request.accepted} "
                                    f"exceeds {bound}")
            continue
        if expect[0] == "max_latency":
            for request in model.requests:
                if request.presented is None:
                    continue
                latency = request.presented - request.accepted
                if latency > expect[1]:
                    problems.append(f"{request.name} latency {latency} exceeds {expect[1]}")
            continue
        first, second = lookup(expect[1]), lookup(expect[2])
        if first.presented is None or second.presented is None:
            continue
        if expect[0] == "order" and not first.presented < second.presented:
            problems.append(f"order: {first.name} presented at {first.presented}, "
                            f"{second.name} at {second.presented}")
        if expect[0] == "after_done":
            if first.write:
                problems.append(f"after_done: {first.name} is a write and has no read-done")
            elif first.done is None or not second.presented > first.done:
                problems.append(f"after_done: {second.name} presented at {second.presented}, "
                                f"{first.name} read-done at {first.done}")
    return problems


def print_trace(model):
    print(f"{'request':10} {'kind':6} {'ch':>2} {'bank':>4} {'accept':>6} {'stamp':>5} "
          f"{'window':>6} {'present':>7} {'done':>5} {'latency':>7}")
    for r in sorted(model.requests, key=lambda r: (r.presented is None, r.presented or 0)):
        kind = ("rt " if r.real_time else "be ") + ("wr" if r.write else "rd")
        latency = "" if r.presented is None else r.presented - r.accepted
        print(f"{r.name:10} {kind:6} {r.channel:>2} {r.bank:>4} {str(r.accepted):>6} {str(r.stamp):>5} "
              f"{str(r.entered):>6} {str(r.presented):>7} {str(r.done or ''):>5} {latency:>7}")


def run_case_file(path, trace=False, **model_options):
    try:
        case = parse_case(path)
        model = run_case(case, **model_options)
        if trace:
            print_trace(model)
        return check_case(case, model)
    except CaseError as error:
        return [f"{path}: {error}"]
