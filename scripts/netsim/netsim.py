"""Shared steps of the netlist simulations: netlist, cell models, harness, Icarus runs and verdicts."""
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MACRO_MODEL = os.path.join(ROOT, "sim", "fakeregfile_64x64.sv")
TOP = "mpa"

# Inputs that are not 0 when idle
IDLE_ONES = ("ahb_hready", "ch0_cmd_ready", "ch1_cmd_ready",
             "arb_rst_n", "port_rst_n", "low_rst_n", "hresetn")


class CheckError(Exception):
    """A step that could not run, which fails the check."""


class Verdicts:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.items = 0

    def item(self, name, ok, detail):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    def finish(self):
        ok = self.failures == 0 and self.items > 0
        passed = self.items - self.failures
        print(f"{self.name} {'PASS' if ok else 'FAIL'}: {passed} of {self.items} items pass", flush=True)
        return 0 if ok else 1


def run(command, log, timeout, env=None):
    """Runs a tool with its output in a log; a non-zero exit or a time-out raises."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=os.path.dirname(log))
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return time.time() - started


def netlist_for(design, work):
    """The design's netlist: a Verilog file as given, or written from a database by OpenROAD."""
    if not os.path.isfile(design):
        raise CheckError(f"{design} does not exist")
    if not design.endswith(".odb"):
        return os.path.abspath(design)
    netlist = os.path.join(work, os.path.basename(design)[:-4] + ".v")
    env = dict(os.environ, NETSIM_DB=os.path.abspath(design), NETSIM_NETLIST=netlist)
    seconds = run(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(HERE, "write_netlist.tcl")],
                  os.path.join(work, "write_netlist.log"), 600, env)
    print(f"netlist: {netlist} from {design} ({seconds:.0f} s)", flush=True)
    return netlist


def cell_models(work):
    models = os.path.join(work, "asap7_cells.v")
    run([sys.executable, os.path.join(HERE, "cell_models.py"), models],
        os.path.join(work, "cell_models.log"), 120)
    return models


# Netlist reading

OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out")

# Escaped names, names, sized constants, bit and range selects, comments, punctuation
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    """Ports, instances and nets of the top module of a flat netlist."""

    def __init__(self, path):
        self.path = path
        self.ports = []
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            self._parse(handle.read())

    def _tokens(self, text):
        for match in TOKEN.finditer(text):
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*"):
                continue
            if token.startswith("\\"):
                token = token[1:]
            yield token.replace(" ", "")

    def _parse(self, text):
        tokens = list(self._tokens(text))
        position = 0

        def net_at(index):
            name = tokens[index]
            if index + 1 < len(tokens) and re.fullmatch(r"\[\d+\]", tokens[index + 1]):
                return name + tokens[index + 1], index + 2
            return name, index + 1

        try:
            while tokens[position] != "module" or tokens[position + 1] != TOP:
                position += 1
        except IndexError:
            raise CheckError(f"{self.path} has no module {TOP}")
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                width = 1
                names = []
                for token in tokens[position + 1:end]:
                    bits = re.fullmatch(r"\[(\d+):(\d+)\]", token)
                    if bits:
                        width = abs(int(bits.group(1)) - int(bits.group(2))) + 1
                    elif token != ",":
                        names.append(token)
                if keyword != "wire":
                    self.ports += [(keyword, name, width) for name in names]
                position = end + 1
            elif keyword == "assign":
                left, position = net_at(position + 1)
                if tokens[position] != "=":
                    raise CheckError(f"{self.path}: unparsed assign to {left}")
                right, position = net_at(position + 1)
                if tokens[position] != ";":
                    raise CheckError(f"{self.path}: unparsed assign to {left}")
                self.aliases[left] = right
                position += 1
            else:
                cell, name = tokens[position], tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise CheckError(f"{self.path}: unparsed statement at {cell} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        raise CheckError(f"{self.path}: unparsed connection of {name}")
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    if tokens[position + 3] == "{":
                        position += 4
                        bits = []
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            bit, position = net_at(position)
                            bits.append(bit)
                        net = bits
                        position += 1
                    else:
                        net, position = net_at(position + 3)
                    if tokens[position] != ")":
                        raise CheckError(f"{self.path}: unparsed connection {name}/{pin}")
                    pins[pin] = net
                    position += 1
                if tokens[position + 1] != ";":
                    raise CheckError(f"{self.path}: unparsed end of {name}")
                self.instances[name] = (cell, pins)
                position += 2

    def drivers(self):
        """Cell outputs on each net, by the output pin names of the kit and the queue macro."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and isinstance(net, str):
                    found.setdefault(self.canonical(net), []).append(f"{name} ({cell})")
        return found

    def port(self, name):
        for direction, port, width in self.ports:
            if port == name:
                return direction, width
        return None

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def write_harness(netlist, path):
    """Declarations of every top port, idle inputs, and the instance of the design under test."""
    lines = ["// Generated by scripts/netsim/netsim.py from the netlist's ports; do not edit"]
    for direction, name, width in netlist.ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = f"{width}'b1" if name in IDLE_ONES else "'0"
            lines.append(f"logic {vector}{name} = {value};")
        else:
            lines.append(f"wire {vector}{name};")
    connections = ",\n  ".join(f".{name}({name})" for _, name, _ in netlist.ports)
    lines.append(f"{TOP} dut (\n  {connections}\n);")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(work, bench, netlist_path, models, timeout, runs=(("sim", ()),)):
    """Compiles the bench with the netlist in Icarus, runs it once for each set of plusargs, all at once,
    and returns the lines that each run printed."""
    binary = os.path.join(work, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", os.path.splitext(os.path.basename(bench))[0],
               "-I", work, bench, netlist_path, models, MACRO_MODEL]
    log = os.path.join(work, "compile.log")
    seconds = run(command, log, timeout)
    with open(log) as handle:
        warnings = handle.read().splitlines()
    if warnings:
        raise CheckError(f"Icarus reported {len(warnings)} lines, the first: {warnings[0]}")
    print(f"compiled in {seconds:.0f} s", flush=True)

    started = time.time()
    jobs = []
    for name, plusargs in runs:
        log = os.path.join(work, f"{name}.log")
        handle = open(log, "w")
        jobs.append((log, handle, subprocess.Popen(["vvp", "-n", binary, *plusargs], stdout=handle,
                                                   stderr=subprocess.STDOUT, cwd=work)))
    outputs = []
    problems = []
    for log, handle, process in jobs:
        try:
            code = process.wait(timeout=max(1, timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        handle.close()
        if code is None:
            problems.append(f"vvp timed out after {timeout} s, see {log}")
        elif code != 0:
            problems.append(f"vvp exited with {code}, see {log}")
        with open(log) as text:
            outputs.append((log, text.read().splitlines()))
    if problems:
        raise CheckError("; ".join(problems))
    runs_note = f" ({len(jobs)} runs at once)" if len(jobs) > 1 else ""
    print(f"simulated in {time.time() - started:.0f} s{runs_note}", flush=True)
    return outputs


def bench_lines(lines, prefixes, log):
    """The bench's result lines; a line of any other kind is a failure."""
    results = []
    finished = False
    for line in lines:
        if line.startswith("DONE"):
            finished = True
        elif line.split(" ", 1)[0] in prefixes:
            results.append(line.split())
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(1ps\)", line):
            continue
        else:
            raise CheckError(f"unparsed line in {log}: {line}")
    if not finished:
        raise CheckError(f"the bench stopped before its end, see {log}")
    return results
