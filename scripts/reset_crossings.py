# Reset-domain crossing check

import argparse
import collections
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

DESCRIPTION = """\
Find every register or clock gate whose next state a reset can change while it
asserts, without also clearing it. Yosys reads the sources, flattens the design
from --top, holds the tied ports at their values and maps it to single-bit gates
and flip-flops (no ABC). The netlist is written to DIR/netlist.json and judged
by the rules below. The report is DIR/reset_crossings.txt."""

EPILOG = """\
inputs:
  FILES are read with read_slang, or with read_verilog -sv when read_slang is
  missing (the report then says so under its title). --cells files are read and
  flattened with the RTL, except sg13g2_slgcp_1, which stays a clock gate (GATE,
  SCE and CLK in, GCLK out). --blackbox files are read with read_verilog -lib
  after their specify blocks are removed, since the Verilog frontend does not
  parse every timing check. --tie holds every bit of an input port of the top
  at 0 or 1 before synthesis. File names must not contain white space.

netlist model:
  A register's data pins are D, its enable and its synchronous reset, and its
  asynchronous clear, set or load enable are its clear pins. A latch is a
  register clocked by its enable. A clock domain is the root of the clock net,
  traced through buffers, inverters, muxes with a constant select and clock
  gates (GCLK to CLK) to a port or a register output. Gates are evaluated in
  three values, so a gate whose constant inputs decide its output is a
  constant, and an input that cannot change the output (the other input of a
  mux with a constant select, for example) carries nothing. A register's
  enable held inactive hides its D pin in the same way. Blackbox outputs count
  as register outputs and blackbox inputs are not judged.

rules:
  A reset source is a register output or input port in the fan-in of a clear
  pin, and C(X) is the set of registers that X clears. Its asserted value makes
  a clear pin active where the pin's other sources leave it inactive when X is
  at the other value; X must have one such value on every pin it reaches.
  Rule A: every source is a register with no clear or set of its own, on the
  clock of every register it clears, with one asserted value.
  Rule B: X and its synchroniser stages (registers with no clear, followed back
  from X's D pin through buffers) are held at the asserted value, and the
  constants are propagated. A sink in X's domain (a register not in C(X) and
  no synchroniser, with a clear of its own or driving a register or clock gate
  of another domain, or a clock gate that clocks such a register or a register
  with a clear) violates rule B when the support of its data pins, enable and
  clock gate GATE holds the output of a register in C(X). A clock gate is
  judged for X only when it clocks such a register that X does not clear,
  and a register or gate behind a GATE held at 0 is not judged. Only
  GATE is judged, not SCE. The stage walk stops at a register with a clear,
  not at a clock domain, so a synchroniser fed by another domain's
  synchroniser takes those stages too. The domain of a source that is no
  register is every domain of C(X).

report:
  # reset crossings: TOP
  ## resets
  <source> clock <root> asserted <0|1> stages <n> clears <count>
  ## rule A: resets that do not assert on a clock edge
  <source>: <reason>
  ## rule B: registers reached by a reset that does not clear them
  <sink> (resets <its own sources or none>) reached by <source> through <register>
  ## not judged
  data registers <n>, clock crossings <n>, blackbox inputs <n>, synchronisers <n>
  RESET CROSSINGS PASS | RESET CROSSINGS FAIL: <a> rule A, <b> rule B

  A source that is no register has clock none, and one with no single asserted
  value has asserted none. Data registers are registers with no clear that
  drive nothing of another domain and are no synchronisers. Clock crossings
  are the sinks in another domain than the reset's that the reset reaches,
  each counted once. Blackbox inputs are counted in bits.

exit status:
  0 when the check passes, 1 when it finds a violation, 2 when it cannot run: a
  missing tool or file, a Yosys error, an unknown cell kind or pin, a clock
  with no root, a combinational loop, a clear pin with too many sources, or no
  register. On status 2 the report holds the title and the reason.

example:
  $PYTHON_EXE scripts/reset_crossings.py --top mesh_router --out build/reset_crossings \\
      --tie test_mode=0 --tie scan_en=0 --cells blocks/router/tb/kit_cells.sv \\
      --blackbox $FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \\
      --synchronisers '*sync_ff*' blocks/router/rtl/*.sv
"""

CLOCK_GATE = "sg13g2_slgcp_1"
REGISTER_ATTRIBUTE = "reset_crossings_register"
YOSYS_SECONDS = 1800
MAX_CLEAR_SOURCES = 20
MAX_ENUMERATED_INPUTS = 16


class CheckError(Exception):
    pass


def progress(message):
    print(f"reset_crossings: {message}", flush=True)


# Gate functions on bit vectors, inputs in pin order, mask of ones last
def mux(a, b, s, m):
    return ((a & ~s) | (b & s)) & m


def mux_tree(data, selects, m):
    level = list(data)
    for s in selects:
        level = [mux(level[i], level[i + 1], s, m) for i in range(0, len(level), 2)]
    return level[0]


GATES = {
    "$_BUF_": ("A", lambda a, m: a),
    "$_NOT_": ("A", lambda a, m: ~a & m),
    "$_AND_": ("AB", lambda a, b, m: a & b),
    "$_NAND_": ("AB", lambda a, b, m: ~(a & b) & m),
    "$_OR_": ("AB", lambda a, b, m: a | b),
    "$_NOR_": ("AB", lambda a, b, m: ~(a | b) & m),
    "$_XOR_": ("AB", lambda a, b, m: a ^ b),
    "$_XNOR_": ("AB", lambda a, b, m: ~(a ^ b) & m),
    "$_ANDNOT_": ("AB", lambda a, b, m: a & ~b & m),
    "$_ORNOT_": ("AB", lambda a, b, m: (a | ~b) & m),
    "$_MUX_": ("ABS", mux),
    "$_NMUX_": ("ABS", lambda a, b, s, m: ~mux(a, b, s, m) & m),
    "$_AOI3_": ("ABC", lambda a, b, c, m: ~((a & b) | c) & m),
    "$_OAI3_": ("ABC", lambda a, b, c, m: ~((a | b) & c) & m),
    "$_AOI4_": ("ABCD", lambda a, b, c, d, m: ~((a & b) | (c & d)) & m),
    "$_OAI4_": ("ABCD", lambda a, b, c, d, m: ~((a | b) & (c | d)) & m),
    "$_MUX4_": ("ABCDST", lambda *v: mux_tree(v[0:4], v[4:6], v[6])),
    "$_MUX8_": ("ABCDEFGHSTU", lambda *v: mux_tree(v[0:8], v[8:11], v[11])),
    "$_MUX16_": ("ABCDEFGHIJKLMNOPSTUV", lambda *v: mux_tree(v[0:16], v[16:20], v[20])),
}

# Flip-flop and latch kinds by cell name, whose letters are polarities and reset values
REGISTER_KINDS = [
    (r"\$_DFF_([NP])_", "plain"),
    (r"\$_DFF_([NP])([NP])([01])_", "clear"),
    (r"\$_DFFE_([NP])([NP])_", "enable"),
    (r"\$_DFFE_([NP])([NP])([01])([NP])_", "clear_enable"),
    (r"\$_DFFSR_([NP])([NP])([NP])_", "set_clear"),
    (r"\$_DFFSRE_([NP])([NP])([NP])([NP])_", "set_clear_enable"),
    (r"\$_SDFF_([NP])([NP])([01])_", "sync"),
    (r"\$_SDFFE_([NP])([NP])([01])([NP])_", "sync_enable"),
    (r"\$_SDFFCE_([NP])([NP])([01])([NP])_", "enable_sync"),
    (r"\$_ALDFF_([NP])([NP])_", "load"),
    (r"\$_ALDFFE_([NP])([NP])([NP])_", "load_enable"),
    (r"\$_DLATCH_([NP])_", "latch"),
    (r"\$_DLATCH_([NP])([NP])([01])_", "latch_clear"),
    (r"\$_DLATCHSR_([NP])([NP])([NP])_", "latch_set_clear"),
]


def level(letter):
    return 1 if letter in ("P", "1") else 0


def register_shape(kind_name, letters):
    """Return the clock pin, the data pins, the next-state function and the clear pins."""
    if kind_name == "plain":
        return "C", ("D",), lambda d, q, m: d, []
    if kind_name == "clear":
        return "C", ("D",), lambda d, q, m: d, [("R", level(letters[1]), int(letters[2]))]
    if kind_name == "enable":
        e_on = level(letters[1])
        return "C", ("D", "E"), enable_function(e_on), []
    if kind_name == "clear_enable":
        e_on = level(letters[3])
        return "C", ("D", "E"), enable_function(e_on), [("R", level(letters[1]), int(letters[2]))]
    if kind_name == "set_clear":
        return "C", ("D",), lambda d, q, m: d, set_clear(letters)
    if kind_name == "set_clear_enable":
        e_on = level(letters[3])
        return "C", ("D", "E"), enable_function(e_on), set_clear(letters)
    if kind_name == "sync":
        r_on, value = level(letters[1]), int(letters[2])
        return "C", ("D", "R"), \
            lambda d, r, q, m: mux(d, m if value else 0, r if r_on else ~r & m, m), []
    if kind_name == "sync_enable":
        r_on, value, e_on = level(letters[1]), int(letters[2]), level(letters[3])
        return "C", ("D", "E", "R"), lambda d, e, r, q, m: mux(
            mux(q, d, e if e_on else ~e & m, m), m if value else 0, r if r_on else ~r & m, m), []
    if kind_name == "enable_sync":
        r_on, value, e_on = level(letters[1]), int(letters[2]), level(letters[3])
        return "C", ("D", "E", "R"), lambda d, e, r, q, m: mux(
            q, mux(d, m if value else 0, r if r_on else ~r & m, m), e if e_on else ~e & m, m), []
    if kind_name == "load":
        return "C", ("D",), lambda d, q, m: d, [("L", level(letters[1]), "AD")]
    if kind_name == "load_enable":
        e_on = level(letters[2])
        return "C", ("D", "E"), enable_function(e_on), [("L", level(letters[1]), "AD")]
    if kind_name == "latch":
        return "E", ("D",), lambda d, q, m: d, []
    if kind_name == "latch_clear":
        return "E", ("D",), lambda d, q, m: d, [("R", level(letters[1]), int(letters[2]))]
    if kind_name == "latch_set_clear":
        return "E", ("D",), lambda d, q, m: d, set_clear(letters)
    raise CheckError(f"register kind {kind_name} has no shape")


def set_clear(letters):
    return [("S", level(letters[1]), 1), ("R", level(letters[2]), 0)]


def enable_function(e_on):
    return lambda d, e, q, m: mux(q, d, e if e_on else ~e & m, m)


def parse_register_type(cell_type):
    for pattern, kind_name in REGISTER_KINDS:
        found = re.fullmatch(pattern, cell_type)
        if found:
            return kind_name, found.groups()
    return None


# Three-valued evaluation, cached by gate kind and input values
TERNARY_CACHE = {}


def ternary(key, function, states):
    """Return (output or None, indices of inputs that can change the output)."""
    cached = TERNARY_CACHE.get((key, states))
    if cached is not None:
        return cached
    unknown = [i for i, state in enumerate(states) if state is None]
    if len(unknown) > MAX_ENUMERATED_INPUTS:
        cached = (None, tuple(unknown))
    else:
        outputs = []
        values = list(states)
        for assignment in range(1 << len(unknown)):
            for bit, index in enumerate(unknown):
                values[index] = (assignment >> bit) & 1
            outputs.append(function(*values, 1))
        if len(set(outputs)) == 1:
            cached = (outputs[0], ())
        else:
            live = tuple(index for bit, index in enumerate(unknown)
                         if any(outputs[a] != outputs[a ^ (1 << bit)] for a in range(len(outputs))))
            cached = (None, live)
    TERNARY_CACHE[(key, states)] = cached
    return cached


class Gate:
    __slots__ = ("name", "kind", "function", "inputs", "output", "order")

    def __init__(self, name, kind, function, inputs, output):
        self.name = name
        self.kind = kind
        self.function = function
        self.inputs = inputs
        self.output = output
        self.order = 0


class Register:
    __slots__ = ("name", "cell", "kind", "clock", "q", "data_pins", "data_nets", "next_state",
                 "clears", "load_data", "root", "gates", "resets", "crosses", "synchroniser",
                 "stuck")

    def __init__(self, cell, kind):
        self.cell = cell
        self.kind = kind
        self.name = None
        self.clock = None
        self.q = None
        self.data_pins = ()
        self.data_nets = ()
        self.next_state = None
        self.clears = []
        self.load_data = None
        self.root = None
        self.gates = []
        self.resets = set()
        self.crosses = False
        self.synchroniser = False
        self.stuck = None


class ClockGate:
    __slots__ = ("name", "gate_net", "clock", "output", "root", "upstream", "registers")

    def __init__(self, name, gate_net, clock, output):
        self.name = name
        self.gate_net = gate_net
        self.clock = clock
        self.output = output
        self.root = None
        self.upstream = []
        self.registers = []


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path, encoding="utf-8") as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path} cannot be read: {error}") from None
        modules = design.get("modules", {})
        if top not in modules:
            raise CheckError(f"{path} holds no module {top}")
        module = modules[top]
        self.blackbox_types = {name for name, body in modules.items()
                               if name != CLOCK_GATE and is_blackbox(body)}
        self.size = 2 + max(highest_bit(module), 1)
        self.drivers = {}
        self.names = {}
        self.register_names = {}
        self.gates = []
        self.registers = []
        self.clock_gates = []
        self.blackbox_inputs = 0
        self.port_bits = {}
        self.read_names(module)
        self.net_bits = {name: body.get("bits", [])
                         for name, body in module.get("netnames", {}).items()}
        self.read_ports(module)
        self.read_cells(module)
        self.order_gates()

    def net(self, bit):
        """Map a JSON bit to a net number: 0 and 1 are the constants, x and z are free."""
        if isinstance(bit, int):
            return bit
        if bit in ("0", "1"):
            return int(bit)
        if bit in ("x", "z"):
            self.size += 1
            return self.size - 1
        raise CheckError(f"netlist bit {bit!r} cannot be parsed")

    def read_names(self, module):
        for name, body in module.get("netnames", {}).items():
            if body.get("hide_name"):
                continue
            bits = body.get("bits", [])
            marked = REGISTER_ATTRIBUTE in body.get("attributes", {})
            offset = int(body.get("offset", 0))
            upto = bool(body.get("upto", 0))
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1 and offset == 0:
                    label = name
                else:
                    index = offset + (len(bits) - 1 - position if upto else position)
                    label = f"{name}[{index}]"
                self.names.setdefault(bit, []).append(label)
                if marked:
                    self.register_names.setdefault(bit, []).append(label)

    def read_ports(self, module):
        for name, body in module.get("ports", {}).items():
            bits = body.get("bits", [])
            if body.get("direction") != "input":
                continue
            offset = int(body.get("offset", 0))
            upto = bool(body.get("upto", 0))
            for position, bit in enumerate(bits):
                net = self.net(bit)
                if net < 2:
                    continue
                if len(bits) == 1 and offset == 0:
                    label = name
                else:
                    index = offset + (len(bits) - 1 - position if upto else position)
                    label = f"{name}[{index}]"
                self.port_bits[net] = label
                self.drive(net, ("port", label))

    def drive(self, net, driver):
        if net < 2:
            raise CheckError(f"a constant is driven by {describe(driver)}")
        if net in self.drivers:
            raise CheckError(f"net {self.label(net)} has two drivers: "
                             f"{describe(self.drivers[net])} and {describe(driver)}")
        self.drivers[net] = driver

    def label(self, net):
        if net < 2:
            return str(net)
        names = self.names.get(net)
        return min(names, key=name_rank) if names else f"net {net}"

    def pins(self, name, cell, wanted):
        connections = cell.get("connections", {})
        missing = [pin for pin in wanted if pin not in connections]
        extra = [pin for pin in connections if pin not in wanted]
        if missing or extra:
            raise CheckError(f"cell {name} of kind {cell.get('type')} has pins "
                             f"{sorted(connections)}, expected {sorted(wanted)}")
        result = {}
        for pin in wanted:
            bits = connections[pin]
            if len(bits) != 1:
                raise CheckError(f"pin {pin} of cell {name} is {len(bits)} bits wide")
            result[pin] = self.net(bits[0])
        return result

    def read_cells(self, module):
        for name, cell in sorted(module.get("cells", {}).items()):
            kind = cell.get("type", "")
            if kind == "$scopeinfo":
                continue
            if kind in GATES:
                inputs, function = GATES[kind]
                nets = self.pins(name, cell, list(inputs) + ["Y"])
                gate = Gate(name, kind, function, tuple(nets[pin] for pin in inputs), nets["Y"])
                self.drive(gate.output, ("gate", gate))
                self.gates.append(gate)
                continue
            parsed = parse_register_type(kind)
            if parsed:
                self.read_register(name, cell, *parsed)
                continue
            if kind == CLOCK_GATE:
                nets = self.pins(name, cell, ["GATE", "SCE", "CLK", "GCLK"])
                gate = ClockGate(name, nets["GATE"], nets["CLK"], nets["GCLK"])
                self.drive(gate.output, ("clock gate", gate))
                self.clock_gates.append(gate)
                continue
            if kind in self.blackbox_types:
                self.read_blackbox(name, cell)
                continue
            raise CheckError(f"cell {name} is of unknown kind {kind}")

    def read_register(self, name, cell, kind_name, letters):
        register = Register(name, cell.get("type"))
        clock_pin, data_pins, next_state, clears = register_shape(kind_name, letters)
        wanted = [clock_pin, "Q"] + list(data_pins) + [pin for pin, _, _ in clears]
        if kind_name.startswith("load"):
            wanted.append("AD")
        nets = self.pins(name, cell, wanted)
        register.clock = nets[clock_pin]
        register.q = nets["Q"]
        register.data_pins = data_pins
        register.data_nets = tuple(nets[pin] for pin in data_pins)
        register.next_state = next_state
        register.clears = [(pin, nets[pin], active, value) for pin, active, value in clears]
        if kind_name.startswith("load"):
            register.load_data = nets["AD"]
        marked = self.register_names.get(register.q)
        others = self.names.get(register.q)
        if marked:
            register.name = min(marked, key=name_rank)
        elif others:
            register.name = min(others, key=name_rank)
        else:
            register.name = name
        self.drive(register.q, ("register", register))
        self.registers.append(register)

    def read_blackbox(self, name, cell):
        directions = cell.get("port_directions", {})
        for pin, bits in cell.get("connections", {}).items():
            direction = directions.get(pin)
            if direction == "input":
                self.blackbox_inputs += len(bits)
            elif direction == "output":
                for position, bit in enumerate(bits):
                    label = f"{name}.{pin}" if len(bits) == 1 else f"{name}.{pin}[{position}]"
                    self.drive(self.net(bit), ("blackbox", label))
            else:
                raise CheckError(f"pin {pin} of blackbox {name} has direction {direction}")

    def order_gates(self):
        """Sort the gates so that each comes after the gates that drive it."""
        waiting = {}
        users = collections.defaultdict(list)
        for gate in self.gates:
            count = 0
            for net in gate.inputs:
                driver = self.drivers.get(net)
                if driver and driver[0] == "gate":
                    users[net].append(gate)
                    count += 1
            waiting[id(gate)] = count
        ready = collections.deque(gate for gate in self.gates if waiting[id(gate)] == 0)
        order = []
        while ready:
            gate = ready.popleft()
            gate.order = len(order)
            order.append(gate)
            for user in users.get(gate.output, ()):
                waiting[id(user)] -= 1
                if waiting[id(user)] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = sorted(gate.name for gate in self.gates if waiting[id(gate)] > 0)
            raise CheckError(f"combinational loop through {len(stuck)} gates, "
                             f"for example {stuck[0]}")
        self.gates = order
        self.fanout = collections.defaultdict(list)
        for gate in self.gates:
            for index, net in enumerate(gate.inputs):
                self.fanout[net].append((gate, index))

    def propagate(self, fixed):
        """Return net values (0, 1 or None) with the fixed nets held."""
        values = [None] * self.size
        values[0] = 0
        values[1] = 1
        for net, value in fixed.items():
            values[net] = value
        for gate in self.gates:
            if gate.output in fixed:
                continue
            states = tuple(values[net] for net in gate.inputs)
            if None in states:
                values[gate.output] = ternary(gate.kind, gate.function, states)[0]
            else:
                values[gate.output] = gate.function(*states, 1)
        return values

    def live_inputs(self, gate, values):
        states = tuple(values[net] for net in gate.inputs)
        if None not in states:
            return ()
        return ternary(gate.kind, gate.function, states)[1]


def highest_bit(module):
    """Return the highest net number, so that free bits can be numbered above it."""
    highest = 0
    groups = [body.get("bits", []) for body in module.get("netnames", {}).values()]
    groups += [body.get("bits", []) for body in module.get("ports", {}).values()]
    for cell in module.get("cells", {}).values():
        groups.extend(cell.get("connections", {}).values())
    for bits in groups:
        for bit in bits:
            if isinstance(bit, int) and bit > highest:
                highest = bit
    return highest


def is_blackbox(body):
    value = body.get("attributes", {}).get("blackbox")
    return value is not None and int(str(value), 2 if set(str(value)) <= {"0", "1"} else 10) != 0


def name_rank(name):
    return (name.count("."), len(name), name)


def describe(driver):
    kind, item = driver
    if kind in ("port", "blackbox"):
        return f"{kind} {item}"
    return f"{kind} {item.name}"


class Check:
    def __init__(self, netlist, patterns):
        self.netlist = netlist
        self.patterns = patterns
        self.held = {}
        self.base = netlist.propagate(self.held)
        self.settle_registers()
        self.trace_clocks()
        self.find_resets()
        self.find_crossing_drivers()
        self.rule_a = {}
        self.rule_b = set()
        self.crossings = set()
        self.source_lines = []

    def settle_registers(self):
        """Drop clear pins held inactive, and hold registers whose clear is held active."""
        netlist = self.netlist
        if not netlist.registers:
            raise CheckError("the netlist holds no register")
        changed = True
        while changed:
            changed = False
            for register in netlist.registers:
                if register.stuck is not None:
                    continue
                for pin, net, on, value in register.clears:
                    if self.base[net] == on:
                        if value == "AD":
                            value = self.base[register.load_data]
                        register.stuck = pin
                        self.held[register.q] = value
                        progress(f"register {register.name} is held by its {pin} pin "
                                 f"and is taken as a constant {value}")
                        changed = True
                        break
            if changed:
                self.base = netlist.propagate(self.held)
        netlist.registers = [register for register in netlist.registers if register.stuck is None]
        if not netlist.registers:
            raise CheckError("the netlist holds no register that is not held in reset")
        for register in netlist.registers:
            register.synchroniser = any(fnmatch.fnmatchcase(register.name, pattern)
                                        for pattern in self.patterns)
            register.clears = [(pin, net, on) for pin, net, on, _ in register.clears
                               if self.base[net] is None]
            if register.load_data is not None and register.clears \
                    and self.base[register.load_data] is None:
                raise CheckError(f"register {register.name} loads a non-constant value "
                                 f"asynchronously, which the check does not model")
        for pattern in self.patterns:
            if not any(register.synchroniser and fnmatch.fnmatchcase(register.name, pattern)
                       for register in netlist.registers):
                progress(f"warning: synchroniser pattern {pattern} matches no register")

    def trace_clocks(self):
        netlist = self.netlist
        memo = {}

        def trace(net, owner):
            path = []
            gates = []
            seen = set()
            while True:
                if net in memo:
                    root, tail = memo[net]
                    gates.extend(tail)
                    break
                if net in seen:
                    raise CheckError(f"the clock of {owner} runs in a loop")
                seen.add(net)
                path.append((net, len(gates)))
                driver = netlist.drivers.get(net)
                kind = driver[0] if driver else None
                if kind == "port" or kind == "register":
                    root = net
                    break
                if kind == "clock gate":
                    gates.append(driver[1])
                    net = driver[1].clock
                    continue
                if kind == "gate":
                    gate = driver[1]
                    if gate.kind in ("$_BUF_", "$_NOT_"):
                        net = gate.inputs[0]
                        continue
                    if gate.kind in ("$_MUX_", "$_NMUX_") and self.base[gate.inputs[2]] is not None:
                        net = gate.inputs[self.base[gate.inputs[2]]]
                        continue
                    raise CheckError(f"the clock of {owner} has no root: it is driven by "
                                     f"{gate.kind} {gate.name}")
                what = "a constant" if net < 2 else (describe(driver) if driver else "nothing")
                raise CheckError(f"the clock of {owner} has no root: it is driven by {what}")
            for visited, depth in path:
                memo[visited] = (root, gates[depth:])
            return root, gates

        for gate in netlist.clock_gates:
            gate.root, gate.upstream = trace(gate.clock, gate.name)
        for register in netlist.registers:
            register.root, register.gates = trace(register.clock, register.name)
            for gate in register.gates:
                gate.registers.append(register)
        self.root_names = {}
        for net in {register.root for register in netlist.registers} | \
                {gate.root for gate in netlist.clock_gates}:
            driver = netlist.drivers[net]
            self.root_names[net] = driver[1] if driver[0] == "port" else driver[1].name

    def cone(self, net):
        """Return the gates and the leaf nets of a net's fan-in through live inputs."""
        netlist = self.netlist
        gates = {}
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.base[current] is not None:
                continue
            seen.add(current)
            driver = netlist.drivers.get(current)
            if driver and driver[0] == "gate":
                gate = driver[1]
                gates[gate.order] = gate
                for index in netlist.live_inputs(gate, self.base):
                    stack.append(gate.inputs[index])
            else:
                leaves.add(current)
        return [gates[order] for order in sorted(gates)], leaves

    def source_name(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] in ("port", "blackbox"):
            return driver[1]
        return driver[1].name

    def asserted_values(self, net, active):
        """Return {source net: set of asserted values} for one clear pin."""
        gates, leaves = self.cone(net)
        leaves = sorted(leaves)
        if len(leaves) > MAX_CLEAR_SOURCES:
            raise CheckError(f"clear net {self.netlist.label(net)} has {len(leaves)} sources, "
                             f"more than the {MAX_CLEAR_SOURCES} the check enumerates")
        width = 1 << len(leaves)
        ones = (1 << width) - 1
        table = {0: 0, 1: ones}
        patterns = []
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = 0
            for start in range(block, width, 2 * block):
                pattern |= ((1 << block) - 1) << start
            table[leaf] = pattern
            patterns.append(pattern)
        # Give an input that cannot change its gate's output any value
        for gate in gates:
            inputs = [table.get(net_in, 0) if self.base[net_in] is None else
                      (ones if self.base[net_in] else 0) for net_in in gate.inputs]
            table[gate.output] = gate.function(*inputs, ones)
        on = table[net] if active else ~table[net] & ones
        result = {}
        for index, leaf in enumerate(leaves):
            if self.netlist.drivers.get(leaf) is None:
                continue
            block = 1 << index
            high = patterns[index]
            low = ~high & ones
            on_high = (on & high) >> block
            on_low = on & low
            values = set()
            if on_high & ~on_low & low:
                values.add(1)
            if on_low & ~on_high & low:
                values.add(0)
            result[leaf] = values
        return result

    def find_resets(self):
        netlist = self.netlist
        memo = {}
        self.cleared = collections.defaultdict(list)
        self.assertions = collections.defaultdict(list)
        for register in netlist.registers:
            for pin, net, active in register.clears:
                key = (net, active)
                if key not in memo:
                    memo[key] = self.asserted_values(net, active)
                for source, values in memo[key].items():
                    register.resets.add(source)
                    self.assertions[source].append((register, pin, values))
            for source in register.resets:
                self.cleared[source].append(register)
        self.sources = sorted(self.cleared, key=self.source_name)
        progress(f"{len(self.sources)} reset sources clear "
                 f"{sum(1 for register in netlist.registers if register.resets)} registers")

    def find_crossing_drivers(self):
        """Mark registers that drive a register or clock gate of another domain."""
        netlist = self.netlist
        domains = collections.defaultdict(set)
        for register in netlist.registers:
            for net in register.data_nets + tuple(net for _, net, _ in register.clears):
                domains[net].add(register.root)
        for gate in netlist.clock_gates:
            domains[gate.gate_net].add(gate.root)
        for gate in reversed(netlist.gates):
            reached = domains.get(gate.output)
            if not reached:
                continue
            for index in netlist.live_inputs(gate, self.base):
                domains[gate.inputs[index]].update(reached)
        for register in netlist.registers:
            register.crosses = bool(domains.get(register.q, set()) - {register.root})

    def resets_label(self, sources):
        if not sources:
            return "none"
        return ", ".join(sorted(self.source_name(source) for source in sources))

    def judge(self):
        for source in self.sources:
            self.judge_source(source)

    def judge_source(self, source):
        netlist = self.netlist
        name = self.source_name(source)
        cleared = self.cleared[source]
        driver = netlist.drivers[source]
        reasons = []

        # Find the asserted value
        found_values = set()
        split = False
        for register, pin, pin_values in self.assertions[source]:
            if len(pin_values) != 1:
                split = True
            found_values |= pin_values
        asserted = found_values.pop() if len(found_values) == 1 and not split else None
        if asserted is None:
            reasons.append("no single asserted value over the clear pins it reaches")

        # Check the source itself
        if driver[0] == "port":
            reasons.append("input port")
            domains = {register.root for register in cleared}
            clock = "none"
        elif driver[0] == "register":
            own = driver[1]
            clock = self.root_names[own.root]
            domains = {own.root}
            if own.clears:
                reasons.append(f"register with an asynchronous clear or set of its own "
                               f"(resets {self.resets_label(own.resets)})")
            others = sorted((register for register in cleared if register.root != own.root),
                            key=lambda register: register.name)
            if others:
                reasons.append(f"clears {len(others)} registers on another clock, "
                               f"for example {others[0].name} on "
                               f"{self.root_names[others[0].root]}")
        else:
            reasons.append(f"{driver[0]} output")
            domains = {register.root for register in cleared}
            clock = "none"
        if reasons:
            self.rule_a[name] = "; ".join(reasons)

        stages = self.stages(source) if driver[0] == "register" else []
        self.source_lines.append(
            f"{name} clock {clock} asserted {'none' if asserted is None else asserted} "
            f"stages {len(stages)} clears {len(cleared)}")
        if asserted is None:
            progress(f"reset {name}: rule B not judged, it has no single asserted value")
            return
        progress(f"analysing reset {name}: asserted {asserted}, {len(stages)} stages, "
                 f"clears {len(cleared)} registers")

        # Hold the reset and its stages asserted
        fixed = dict(self.held)
        fixed[source] = asserted
        for stage in stages:
            fixed[stage.q] = asserted
        values = netlist.propagate(fixed)
        reached = self.reach(cleared, values)
        members = set(id(register) for register in cleared)

        # Judge the registers
        found = 0
        for register in netlist.registers:
            if id(register) in members or register.synchroniser:
                continue
            if not register.clears and not register.crosses:
                continue
            nets = self.judged_register_nets(register, values)
            if nets is None:
                continue
            hit = self.first_hit(nets, reached)
            if hit is None:
                continue
            if register.root in domains:
                self.rule_b.add(f"{register.name} (resets {self.resets_label(register.resets)}) "
                                f"reached by {name} through {hit}")
                found += 1
            else:
                self.crossings.add(register.name)

        # Judge the clock gates
        for gate in netlist.clock_gates:
            # A gate counts for X only through a judged register behind it that X does not clear
            judged = [register for register in gate.registers
                      if not register.synchroniser and (register.clears or register.crosses)]
            if not any(id(register) not in members for register in judged):
                continue
            if all(register.clears for register in judged):
                label = self.resets_label(set.intersection(*(register.resets for register in judged)))
            else:
                label = "none"
            nets = [gate.gate_net] + [upstream.gate_net for upstream in gate.upstream]
            if any(values[net] == 0 for net in nets):
                continue
            hit = self.first_hit(nets, reached)
            if hit is None:
                continue
            if gate.root in domains:
                self.rule_b.add(f"{gate.name} (resets {label}) reached by {name} through {hit}")
                found += 1
            else:
                self.crossings.add(gate.name)
        progress(f"reset {name}: {found} sinks reached in its domain")

    def stages(self, source):
        """Follow the source's D pin back through buffers over registers with no clear."""
        netlist = self.netlist
        register = netlist.drivers[source][1]
        stages = [register]
        seen = {id(register)}
        while True:
            net = register.data_nets[0]
            driver = netlist.drivers.get(net)
            while driver and driver[0] == "gate" and driver[1].kind == "$_BUF_":
                net = driver[1].inputs[0]
                driver = netlist.drivers.get(net)
            if not driver or driver[0] != "register":
                break
            register = driver[1]
            if register.clears or id(register) in seen:
                break
            stages.append(register)
            seen.add(id(register))
        return stages

    def reach(self, cleared, values):
        """Spread the outputs of the cleared registers forward through live gate inputs."""
        netlist = self.netlist
        reached = {}
        queue = collections.deque()
        for register in sorted(cleared, key=lambda register: register.name):
            if values[register.q] is None and register.q not in reached:
                reached[register.q] = register.name
                queue.append(register.q)
        while queue:
            net = queue.popleft()
            for gate, index in netlist.fanout.get(net, ()):
                if gate.output in reached or values[gate.output] is not None:
                    continue
                if index in netlist.live_inputs(gate, values):
                    reached[gate.output] = reached[net]
                    queue.append(gate.output)
        return reached

    def judged_register_nets(self, register, values):
        """Return the nets that can change the register's next state, or None if it is gated off."""
        gate_nets = [gate.gate_net for gate in register.gates]
        if any(values[net] == 0 for net in gate_nets):
            return None
        states = tuple(values[net] for net in register.data_nets) + (None,)
        live = ternary(("register", register.kind), register.next_state, states)[1]
        nets = [register.data_nets[index] for index in live if index < len(register.data_nets)]
        return nets + gate_nets

    @staticmethod
    def first_hit(nets, reached):
        hits = [reached[net] for net in nets if net in reached]
        return min(hits) if hits else None

    def counts(self):
        netlist = self.netlist
        data = sum(1 for register in netlist.registers
                   if not register.clears and not register.crosses and not register.synchroniser)
        synchronisers = sum(1 for register in netlist.registers if register.synchroniser)
        return data, len(self.crossings), netlist.blackbox_inputs, synchronisers


def write_report(path, top, check=None, error=None, note=None):
    lines = [f"# reset crossings: {top}"]
    if note:
        lines.append(f"# {note}")
    if error is not None:
        lines.append(f"RESET CROSSINGS ERROR: {error}")
    else:
        lines.append("## resets")
        lines.extend(sorted(check.source_lines))
        lines.append("## rule A: resets that do not assert on a clock edge")
        lines.extend(sorted(f"{source}: {reason}" for source, reason in check.rule_a.items()))
        lines.append("## rule B: registers reached by a reset that does not clear them")
        lines.extend(sorted(check.rule_b))
        lines.append("## not judged")
        data, crossings, blackbox_inputs, synchronisers = check.counts()
        lines.append(f"data registers {data}, clock crossings {crossings}, "
                     f"blackbox inputs {blackbox_inputs}, synchronisers {synchronisers}")
        if check.rule_a or check.rule_b:
            lines.append(f"RESET CROSSINGS FAIL: {len(check.rule_a)} rule A, "
                         f"{len(check.rule_b)} rule B")
        else:
            lines.append("RESET CROSSINGS PASS")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines[-1]


def strip_module(text, module):
    """Remove one module's definition from Verilog text."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"\bmodule\s+" + re.escape(module) + r"\b.*?\bendmodule\b", "", text, flags=re.S)


def strip_specify(text):
    return re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)


def write_inputs(args, out):
    """Write the clock gate stub, the cell models without it and the blackbox stubs."""
    stub = os.path.join(out, "clock_gate_stub.v")
    with open(stub, "w", encoding="utf-8") as handle:
        handle.write(f"// Generated by scripts/reset_crossings.py\n"
                     f"(* blackbox *)\nmodule {CLOCK_GATE} (output GCLK, input GATE, "
                     f"input SCE, input CLK);\nendmodule\n")
    libraries = [stub]
    for index, path in enumerate(args.blackbox):
        target = os.path.join(out, f"blackbox_{index}.v")
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_specify(handle.read())
        with open(target, "w", encoding="utf-8") as handle:
            handle.write(f"// Generated by scripts/reset_crossings.py from {path}\n{text}")
        libraries.append(target)
    cells = []
    for index, path in enumerate(args.cells):
        target = os.path.join(out, f"cells_{index}.sv")
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_module(handle.read(), CLOCK_GATE)
        with open(target, "w", encoding="utf-8") as handle:
            handle.write(f"// Generated by scripts/reset_crossings.py from {path}\n{text}")
        cells.append(target)
    return libraries, cells


def yosys_script(args, out, libraries, cells, slang):
    sources = " ".join(cells + [os.path.abspath(path) for path in args.files])
    lines = [f"read_verilog -lib {path}" for path in libraries]
    if slang:
        options = "".join(f" -G {param}" for param in args.param)
        options += "".join(f" -I {os.path.abspath(folder)}" for folder in args.include)
        lines.append(f"read_slang --top {args.top}{options} {sources}")
        lines.append(f"hierarchy -check -top {args.top}")
    else:
        options = "".join(f" -I{os.path.abspath(folder)}" for folder in args.include)
        lines.append(f"read_verilog -sv{options} {sources}")
        chparams = "".join(" -chparam {} {}".format(*param.split("=", 1)) for param in args.param)
        lines.append(f"hierarchy -check -top {args.top}{chparams}")
    lines += ["proc", "flatten", f"cd {args.top}"]
    for port, value in args.tie:
        lines += [f"select -assert-count 1 i:{port}",
                  f"delete -input w:{port}",
                  f"connect -set {port} {'-1' if value == '1' else '0'}"]
    lines += ["select -set flops t:$*dff* t:$*dlatch* %u t:$_*DFF* %u t:$_DLATCH* %u",
              f"setattr -set {REGISTER_ATTRIBUTE} 1 @flops %x:+[Q] w:* %i",
              "cd ..",
              "opt", "memory", "opt", "techmap", "opt",
              "check -assert",
              "stat",
              f"write_json {os.path.join(out, 'netlist.json')}"]
    path = os.path.join(out, "reset_crossings.ys")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("# Generated by scripts/reset_crossings.py\n" + "\n".join(lines) + "\n")
    return path


def run_yosys(script, out):
    log = os.path.join(out, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {YOSYS_SECONDS} s, see {log}") from None
    if result.returncode != 0:
        try:
            with open(log, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError:
            text = ""
        errors = [line.strip() for line in (text + result.stdout).splitlines()
                  if re.search(r"\berror\b", line, re.I)]
        detail = errors[0] if errors else f"exit status {result.returncode}"
        raise CheckError(f"yosys failed: {detail} (see {log})")


def has_read_slang():
    result = subprocess.run(["yosys", "-Q", "-p", "help read_slang"], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=60)
    return result.returncode == 0 and "No such command" not in result.stdout


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        prog="reset_crossings.py", description=DESCRIPTION, epilog=EPILOG,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, metavar="DIR", help="output folder")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE",
                        help="parameter of the top module")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=0|1",
                        help="hold an input port of the top at a constant")
    parser.add_argument("--cells", action="append", default=[], metavar="FILE.sv",
                        help="simulation models of kit cells")
    parser.add_argument("--blackbox", action="append", default=[], metavar="FILE.v",
                        help="Verilog model of a macro, read as a blackbox")
    parser.add_argument("--synchronisers", action="append", default=[], metavar="PATTERN",
                        help="glob pattern on register names of synchroniser stages")
    parser.add_argument("--include", action="append", default=[], metavar="DIR",
                        help="include folder")
    parser.add_argument("files", nargs="+", metavar="FILES", help="SystemVerilog sources")
    args = parser.parse_args(argv)
    ties = []
    for item in args.tie:
        found = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)=([01])", item)
        if not found:
            parser.error(f"--tie {item}: expected PORT=0 or PORT=1")
        ties.append(found.groups())
    args.tie = ties
    for item in args.param:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*=\S+", item):
            parser.error(f"--param {item}: expected NAME=VALUE")
    return args


def main(argv):
    started = time.time()
    try:
        args = parse_arguments(argv)
    except SystemExit as stop:
        return 0 if stop.code == 0 else 2
    out = args.out
    report = os.path.join(out, "reset_crossings.txt")
    try:
        os.makedirs(out, exist_ok=True)
        for name in ("reset_crossings.txt", "netlist.json"):
            if os.path.exists(os.path.join(out, name)):
                os.remove(os.path.join(out, name))
    except OSError as error:
        print(f"reset_crossings: error: {out}: {error}", file=sys.stderr)
        return 2
    note = None
    try:
        # Check the inputs
        if shutil.which("yosys") is None:
            raise CheckError("yosys is not on the PATH")
        for path in args.files + args.cells + args.blackbox:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is not a file")
            if re.search(r"\s", os.path.abspath(path)):
                raise CheckError(f"{path}: file names with white space are not supported")
        for folder in args.include:
            if not os.path.isdir(folder):
                raise CheckError(f"{folder} is not a folder")

        # Synthesise
        slang = has_read_slang()
        if not slang:
            note = "read with read_verilog -sv, because this Yosys has no read_slang"
            progress(f"warning: {note}")
        progress(f"reading {len(args.files)} sources, {len(args.cells)} cell files and "
                 f"{len(args.blackbox)} blackboxes")
        libraries, cells = write_inputs(args, out)
        script = yosys_script(args, out, libraries, cells, slang)
        progress(f"synthesising {args.top} with yosys ({script})")
        run_yosys(script, out)

        # Analyse
        progress("reading the netlist")
        netlist = Netlist(os.path.join(out, "netlist.json"), args.top)
        for port, value in args.tie:
            bits = netlist.net_bits.get(port)
            if not bits or any(bit != value for bit in bits):
                raise CheckError(f"port {port} is not held at {value} in the netlist")
        progress(f"netlist: {len(netlist.registers)} registers, {len(netlist.gates)} gates, "
                 f"{len(netlist.clock_gates)} clock gates, {netlist.blackbox_inputs} blackbox "
                 f"input bits")
        check = Check(netlist, args.synchronisers)
        check.judge()
    except CheckError as error:
        write_report(report, args.top, error=str(error), note=note)
        print(f"reset_crossings: error: {error}", file=sys.stderr)
        return 2
    verdict = write_report(report, args.top, check=check, note=note)
    progress(f"report written to {report} in {time.time() - started:.1f} s")
    print(verdict, flush=True)
    return 1 if verdict.startswith("RESET CROSSINGS FAIL") else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
