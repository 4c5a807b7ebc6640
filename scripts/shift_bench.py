#!/usr/bin/env python3
# Scan shift testbench generator

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_groups  # noqa: E402
import scandef_chains  # noqa: E402

PERIOD_NS = 8
HOLD_PERIODS = 6

# Latches and clock gates are modelled here, because Yosys gives no model for
# the clock gates and models the latches with blocking assignments. Every
# state element updates with non-blocking assignments so that a flop clocked on
# the edge that opens a latch still takes the latch's old output.
OWN_MODELS = {
    'sg13g2_dllrq_1': '''
module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output reg Q);
  always @(posedge D or negedge D or posedge GATE_N or negedge GATE_N
           or posedge RESET_B or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule
''',
    'sg13g2_dllr_1': '''
module sg13g2_dllr_1 (input D, input GATE_N, input RESET_B, output reg Q, output Q_N);
  always @(posedge D or negedge D or posedge GATE_N or negedge GATE_N
           or posedge RESET_B or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
  assign Q_N = ~Q;
endmodule
''',
    'sg13g2_dlhq_1': '''
module sg13g2_dlhq_1 (input D, input GATE, output reg Q);
  always @(posedge D or negedge D or posedge GATE or negedge GATE)
    if (GATE) Q <= D;
endmodule
''',
    'sg13g2_dlhr_1': '''
module sg13g2_dlhr_1 (input D, input GATE, input RESET_B, output reg Q, output Q_N);
  always @(posedge D or negedge D or posedge GATE or negedge GATE
           or posedge RESET_B or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
  assign Q_N = ~Q;
endmodule
''',
    'sg13g2_dlhrq_1': '''
module sg13g2_dlhrq_1 (input D, input GATE, input RESET_B, output reg Q);
  always @(posedge D or negedge D or posedge GATE or negedge GATE
           or posedge RESET_B or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule
''',
    'sg13g2_lgcp_1': '''
module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @(posedge CLK or negedge CLK or posedge GATE or negedge GATE)
    if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule
''',
    'sg13g2_slgcp_1': '''
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(posedge CLK or negedge CLK or posedge GATE or negedge GATE
           or posedge SCE or negedge SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
''',
    'sg13g2_sighold': '''
module sg13g2_sighold (inout SH);
endmodule
''',
}

SRAM_CORE = 'ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v'

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>.)
''', re.S | re.X)


class BenchError(Exception):
    pass


def say(message):
    print(f'shift_bench: {message}', flush=True)


# Netlist reading

def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        token = match.group()
        if kind == 'escaped':
            yield ('name', token[1:])
        else:
            yield (kind, token)


class Netlist:
    def __init__(self):
        self.ports = []
        self.port_range = {}
        self.port_direction = {}
        self.instances = {}


def read_netlist(path, top):
    with open(path, encoding='utf-8') as handle:
        tokens = list(verilog_tokens(handle.read()))
    netlist = Netlist()
    i = 0
    found = False
    while i < len(tokens):
        if tokens[i] == ('name', 'module') and tokens[i + 1][1] == top:
            found = True
            break
        i += 1
    if not found:
        raise BenchError(f"module '{top}' is not in {path}")
    i += 2

    # Header port list
    if tokens[i][1] == '(':
        while tokens[i][1] != ')':
            if tokens[i][0] == 'name':
                netlist.ports.append(tokens[i][1])
            i += 1
    while tokens[i][1] != ';':
        i += 1
    i += 1

    # Module items
    while i < len(tokens) and tokens[i] != ('name', 'endmodule'):
        kind, word = tokens[i]
        end = i
        while end < len(tokens) and tokens[end][1] != ';':
            end += 1
        statement = tokens[i:end]
        i = end + 1
        if word in ('input', 'output', 'inout'):
            read_declaration(netlist, statement)
        elif word in ('wire', 'assign', 'supply0', 'supply1', 'tri'):
            continue
        elif kind == 'name':
            read_instance(netlist, statement, path)
        else:
            raise BenchError(f"{path}: cannot read statement starting '{word}'")
    return netlist


def read_declaration(netlist, statement):
    direction = statement[0][1]
    j = 1
    width = None
    if j < len(statement) and statement[j][1] == '[':
        close = next(k for k in range(j, len(statement)) if statement[k][1] == ']')
        numbers = [t[1] for t in statement[j + 1:close] if t[0] == 'number']
        width = (int(numbers[0]), int(numbers[1]))
        j = close + 1
    for kind, word in statement[j:]:
        if kind == 'name' and word not in ('wire', 'reg', 'logic'):
            netlist.port_direction[word] = direction
            netlist.port_range[word] = width
            if word not in netlist.ports:
                netlist.ports.append(word)


def read_instance(netlist, statement, path):
    master = statement[0][1]
    j = 1
    if statement[j][1] == '#':
        depth = 0
        j += 1
        while True:
            if statement[j][1] == '(':
                depth += 1
            elif statement[j][1] == ')':
                depth -= 1
                if depth == 0:
                    break
            j += 1
        j += 1
    if statement[j][0] != 'name':
        raise BenchError(f"{path}: instance of '{master}' has no name")
    name = statement[j][1]
    pins = {}
    k = j + 1
    while k < len(statement):
        if statement[k][1] == '.' and statement[k + 1][0] == 'name':
            pin = statement[k + 1][1]
            depth = 0
            m = k + 2
            text = []
            while m < len(statement):
                word = statement[m][1]
                if word == '(':
                    depth += 1
                    if depth == 1:
                        m += 1
                        continue
                elif word == ')':
                    depth -= 1
                    if depth == 0:
                        break
                text.append(word)
                m += 1
            pins[pin] = ' '.join(text)
            k = m
        k += 1
    netlist.instances[name] = (master, pins)


# Verilog names

def identifier(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def signal(port):
    return identifier('port_' + port)


def port_bit(netlist, name):
    if name in netlist.port_direction:
        return signal(name)
    match = re.fullmatch(r'(.*)\[(\d+)\]', name)
    if match and match.group(1) in netlist.port_direction:
        return f'{signal(match.group(1))}[{match.group(2)}]'
    raise BenchError(f"port '{name}' is not on the netlist's top module")


def port_bits(netlist, names):
    bits = []
    for name in names:
        if netlist.port_range.get(name):
            msb, lsb = netlist.port_range[name]
            bits.extend(f'{name}[{k}]' for k in range(min(msb, lsb), max(msb, lsb) + 1))
        elif name in netlist.port_direction:
            bits.append(name)
        else:
            port_bit(netlist, name)
            bits.append(name)
    return bits


def base_port(name, netlist):
    if name in netlist.port_direction:
        return name
    match = re.fullmatch(r'(.*)\[(\d+)\]', name)
    if match and match.group(1) in netlist.port_direction:
        return match.group(1)
    raise BenchError(f"port '{name}' is not on the netlist's top module")


# Cell models

def strip_liberty(source, target, drop):
    with open(source, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
    pieces = []
    pos = 0
    while True:
        match = pattern.search(text, pos)
        if not match:
            pieces.append(text[pos:])
            break
        depth = 0
        j = match.end() - 1
        while True:
            if text[j] == '{':
                depth += 1
            elif text[j] == '}':
                depth -= 1
                if depth == 0:
                    break
            j += 1
        pieces.append(text[pos:match.start()])
        if match.group(1) not in drop:
            pieces.append(text[match.start():j + 1])
        pos = j + 1
    with open(target, 'w', encoding='utf-8') as handle:
        handle.write(''.join(pieces))


def build_models(args, masters, out_dir):
    given = {}
    for path in args.model:
        with open(path, encoding='utf-8', errors='replace') as handle:
            for name in re.findall(r'^\s*module\s+([\w$]+)', handle.read(), re.M):
                given[name] = path
    own = {name: text for name, text in OWN_MODELS.items() if name not in given}

    # Run Yosys on copies without the cells that are modelled elsewhere or have no function
    dropped = set(OWN_MODELS) | set(given)
    logic_libs = []
    for path in args.liberty:
        library = liberty_groups.read_cells([path])
        kept = [name for name, info in library.items()
                if name not in dropped and (info.has_function or not info.outputs)]
        dropped.update(name for name in library if name not in kept)
        if kept:
            logic_libs.append(path)
    commands = []
    for index, path in enumerate(logic_libs):
        copy = os.path.join(out_dir, f'liberty_{index}.lib')
        strip_liberty(path, copy, dropped)
        commands.append(f'read_liberty -ignore_miss_func {copy}')
    models = os.path.join(out_dir, 'cells_liberty.v')
    script = '; '.join(commands + [f'write_verilog -noattr {models}'])
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if result.returncode != 0:
        raise BenchError('yosys could not model the Liberty cells: ' + result.stderr.strip()[-400:])
    with open(models, encoding='utf-8') as handle:
        modelled = set(re.findall(r'^module\s+([\w$]+)', handle.read(), re.M))

    own_file = os.path.join(out_dir, 'cells_own.v')
    with open(own_file, 'w', encoding='utf-8') as handle:
        handle.write('// Latch and clock gate models, written by shift_bench.py\n')
        for name in sorted(own):
            handle.write(own[name])
    files = [models, own_file] + sorted(set(given.values()))

    # Take each SRAM model from the kit, with its behavioural core
    kit_dir = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2/verilog')
    kit_files = []
    for master in sorted(masters):
        if master in modelled or master in own or master in given:
            continue
        candidate = os.path.join(kit_dir, master + '.v')
        if not (master.startswith('RM_IHPSG13') and os.path.exists(candidate)):
            raise BenchError(f"no model for master '{master}'")
        kit_files.append(candidate)
    if kit_files:
        core = os.path.join(os.environ.get('PDK_ROOT', ''), SRAM_CORE)
        if not os.path.exists(core):
            raise BenchError(f'SRAM behavioural core not found at {core}')
        kit_files.append(core)
    say(f'cell models: {len(modelled)} from Liberty, {len(own)} own, {len(given)} given, '
        f'{len(kit_files)} kit files')
    for name in sorted(set(OWN_MODELS) & set(given)):
        say(f'{name} is modelled by {given[name]}')
    return files + kit_files


# Testbench

SCRAMBLE = '''
  function automatic bit scramble(int chain, int position);
    logic [31:0] h;
    h = chain * 32'h9e3779b1 ^ position * 32'h85ebca77 ^ SEED;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    return h[3] ^ h[17];
  endfunction
'''


def write_testbench(path, args, netlist, chains, flops, exceptions, held):
    longest = max(len(chain) for chain in chains)
    window = 2 * max(longest, args.max_length) + 8
    code_bits = max(1, math.ceil(math.log2(longest + 1)))
    patterns = code_bits + 2
    scan_in_ports = {base_port(chain.scan_in, netlist) for chain in chains}
    fixed = {args.scan_enable: "1'b1", args.test_mode: "1'b1", args.test_clock: "1'b0"}

    lines = []
    add = lines.append
    add('// Shift testbench, written by shift_bench.py from the SCANDEF; do not edit')
    add('`timescale 1ns/1ps')
    add('module shift_tb;')
    add(f'  localparam int CHAINS = {len(chains)};')
    add(f'  localparam int FLOPS = {len(flops)};')
    add(f'  localparam int LONGEST = {longest};')
    add(f'  localparam int MAX_LENGTH = {args.max_length};')
    add(f'  localparam int WINDOW = {window};')
    add(f'  localparam int CODE_BITS = {code_bits};')
    add(f'  localparam int PATTERNS = {patterns};')
    add(f"  localparam logic [31:0] SEED = 32'd{args.seed};")
    add('')

    # Declare the ports
    functional = []
    for port in netlist.ports:
        direction = netlist.port_direction.get(port)
        width = netlist.port_range.get(port)
        span = f' [{width[0]}:{width[1]}]' if width else ''
        bits = abs(width[0] - width[1]) + 1 if width else 1
        name = signal(port)
        if direction == 'input':
            add(f'  logic{span} {name};')
            if port not in fixed and port not in scan_in_ports and port not in held:
                functional.append((name, bits))
        else:
            add(f'  wire{span} {name};')
    connections = ', '.join(f'.{identifier(p)}({signal(p)})' for p in netlist.ports)
    add(f'  {identifier(args.top)} dut ({connections});')
    add('')

    # Chain tables
    add('  string chain_name [CHAINS] = \'{' + ', '.join(f'"{c.name}"' for c in chains) + '};')
    add('  string chain_ports [CHAINS] = \'{'
        + ', '.join(f'"{c.scan_in} -> {c.scan_out}"' for c in chains) + '};')
    add('  int length [CHAINS] = \'{' + ', '.join(str(len(c)) for c in chains) + '};')
    add('  bit excepted [CHAINS] = \'{'
        + ', '.join('1' if c.name in exceptions else '0' for c in chains) + '};')
    add('  string exception [CHAINS] = \'{'
        + ', '.join('"' + exceptions.get(c.name, '').replace('"', "'") + '"' for c in chains) + '};')
    add('  int flop_chain [FLOPS] = \'{' + ', '.join(str(f[0]) for f in flops) + '};')
    add('  int flop_position [FLOPS] = \'{' + ', '.join(str(f[1]) for f in flops) + '};')
    add('  string flop_name [FLOPS] = \'{'
        + ', '.join('"' + f[2].replace('\\', '\\\\') + '"' for f in flops) + '};')
    add('  wire [FLOPS-1:0] flop_q;')
    for index, (_, _, name, pin) in enumerate(flops):
        add(f'  assign flop_q[{index}] = dut.{identifier(name)}.{pin};')
    add('')

    # Scan port access
    add('  function automatic bit scan_out_bit(int chain);')
    add('    case (chain)')
    for index, chain in enumerate(chains):
        add(f'      {index}: return {port_bit(netlist, chain.scan_out)};')
    add("      default: return 1'b0;")
    add('    endcase')
    add('  endfunction')
    add('')
    add('  task automatic drive_scan_in(int chain, bit value);')
    add('    case (chain)')
    for index, chain in enumerate(chains):
        add(f'      {index}: {port_bit(netlist, chain.scan_in)} = value;')
    add('      default: ;')
    add('    endcase')
    add('  endtask')
    add('')

    # Functional activity
    add("  logic [63:0] random_state = 64'h9e3779b97f4a7c15 ^ {32'd0, SEED};")
    add('  function automatic logic [63:0] next_random();')
    add('    random_state = random_state ^ (random_state << 13);')
    add('    random_state = random_state ^ (random_state >> 7);')
    add('    random_state = random_state ^ (random_state << 17);')
    add('    return random_state;')
    add('  endfunction')
    add('')
    add('  task automatic shake();')
    for name, bits in functional:
        words = ', '.join(['next_random()'] * math.ceil(bits / 64))
        add(f"    {name} = {bits}'({{{words}}});")
    add('  endtask')
    add('')
    add('  task automatic hold_inputs();')
    for port, value in sorted(held.items()):
        add(f"    {signal(port)} = {value};")
    for port, value in fixed.items():
        add(f'    {signal(port)} = {value};')
    add('  endtask')
    add(SCRAMBLE)

    # Expected values of the pattern loads
    add('  function automatic bit expected(int pattern, int chain, int position);')
    add('    if (pattern < CODE_BITS) return 1\'((position >> pattern) & 1);')
    add('    if (pattern == CODE_BITS) return scramble(chain, position);')
    add('    return !scramble(chain, position);')
    add('  endfunction')
    add('')

    add(BENCH_BODY.replace('TEST_CLOCK', signal(args.test_clock)))
    add('endmodule')
    with open(path, 'w', encoding='utf-8') as handle:
        handle.write('\n'.join(lines) + '\n')
    return functional


BENCH_BODY = r'''
  int errors = 0;
  int printed = 0;
  string first_failure = "";
  int measured [CHAINS];

  task automatic fail(string message);
    errors++;
    if (first_failure == "") first_failure = message;
    if (printed < 40) begin
      $display("shift_tb: error: %s", message);
      printed++;
    end
  endtask

  // One shift period: strobe and drive at its start, test clock high from 2 to 6 ns
  task automatic shift_period();
    #1 shake();
    #1 TEST_CLOCK = 1'b1;
    #1 shake();
    #2 shake();
    #1 TEST_CLOCK = 1'b0;
    #1 shake();
    #1;
  endtask

  task automatic measure(bit background);
    int seen [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      drive_scan_in(c, background);
      seen[c] = 0;
      measured[c] = -1;
    end
    repeat (WINDOW) shift_period();
    for (int c = 0; c < CHAINS; c++)
      if (scan_out_bit(c) != background)
        fail($sformatf("%s: scan-out does not settle to %0d after %0d shift cycles",
                       chain_name[c], background, WINDOW));
    for (int k = 0; k <= WINDOW; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k > 0 && scan_out_bit(c) != background) begin
          if (seen[c] == 0) measured[c] = k;
          seen[c]++;
        end
        drive_scan_in(c, k == 0 ? !background : background);
      end
      shift_period();
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (seen[c] == 0)
        fail($sformatf("%s: a marker of %0d never reached scan-out within %0d shift cycles",
                       chain_name[c], !background, WINDOW));
      else if (seen[c] > 1)
        fail($sformatf("%s: a marker of %0d showed at scan-out in %0d shift cycles, not one",
                       chain_name[c], !background, seen[c]));
    end
  endtask

  task automatic peek(int pattern, string when);
    int wrong = 0;
    for (int i = 0; i < FLOPS; i++) begin
      bit want = expected(pattern, flop_chain[i], flop_position[i]);
      if (flop_q[i] !== want) begin
        wrong++;
        fail($sformatf("%s: %s at position %0d holds %0d %s, expected %0d (pattern %0d)",
                       chain_name[flop_chain[i]], flop_name[i], flop_position[i],
                       flop_q[i], when, want, pattern));
      end
    end
    $display("shift_tb: pattern %0d %s: %0d of %0d scan cells wrong", pattern, when, wrong, FLOPS);
  endtask

  // Shift one pattern in while the previous one comes out at scan-out
  task automatic exchange(int load, int unload);
    int wrong = 0;
    for (int k = 0; k < LONGEST; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int load_position = LONGEST - 1 - k;
        if (unload >= 0 && k < length[c]) begin
          bit want = expected(unload, c, length[c] - 1 - k);
          if (scan_out_bit(c) !== want) begin
            wrong++;
            fail($sformatf("%s: bit from position %0d of pattern %0d came out as %0d",
                           chain_name[c], length[c] - 1 - k, unload, !want));
          end
        end
        drive_scan_in(c, load >= 0 && load_position < length[c]
                         ? expected(load, c, load_position) : 1'b0);
      end
      shift_period();
    end
    if (unload >= 0)
      $display("shift_tb: pattern %0d unloaded: %0d bits wrong at scan-out", unload, wrong);
  endtask

  initial begin
    int longest_free;
    int shortest_free;
    hold_inputs();
    shake();
    for (int c = 0; c < CHAINS; c++) drive_scan_in(c, 1'b0);
    $display("shift_tb: %0d chains, %0d scan cells, longest %0d, limit %0d",
             CHAINS, FLOPS, LONGEST, MAX_LENGTH);

    // Measure each length with a one and a zero marker
    for (int background = 0; background < 2; background++) begin
      $display("shift_tb: flushing with %0d and timing a marker", background);
      measure(background[0]);
      for (int c = 0; c < CHAINS; c++) begin
        $display("shift_tb: %s (%s): %0d shift cycles, %0d scan cells in the SCANDEF",
                 chain_name[c], chain_ports[c], measured[c], length[c]);
        if (measured[c] >= 0 && measured[c] != length[c])
          fail($sformatf("%s: shifts in %0d cycles but the SCANDEF lists %0d scan cells",
                         chain_name[c], measured[c], length[c]));
      end
    end

    // Check the limit and the balance
    longest_free = -1;
    shortest_free = 1 << 30;
    for (int c = 0; c < CHAINS; c++) begin
      if (excepted[c]) begin
        $display("shift_tb: %s is excepted from the limit and balance: %s", chain_name[c], exception[c]);
        continue;
      end
      if (measured[c] > MAX_LENGTH)
        fail($sformatf("%s: %0d scan cells, over the limit of %0d", chain_name[c], measured[c], MAX_LENGTH));
      if (measured[c] > longest_free) longest_free = measured[c];
      if (measured[c] < shortest_free) shortest_free = measured[c];
    end
    if (longest_free - shortest_free > 1) begin
      string list = "";
      for (int c = 0; c < CHAINS; c++)
        if (!excepted[c] && (measured[c] == longest_free || measured[c] == shortest_free))
          list = {list, $sformatf(" %s=%0d", chain_name[c], measured[c])};
      fail($sformatf("lengths differ by %0d, more than one:%s", longest_free - shortest_free, list));
    end

    // Load each pattern, peek at every scan cell, hold with the test clock stopped, peek again
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      exchange(pattern, pattern - 1);
      peek(pattern, "after loading");
      for (int k = 0; k < HOLD_PERIODS * PERIOD_NS; k++) #1 shake();
      peek(pattern, "after functional activity with the test clock stopped");
    end
    exchange(-1, PATTERNS - 1);

    if (errors == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL: %s (%0d errors)", first_failure, errors);
    $finish;
  end
'''.replace('HOLD_PERIODS', str(HOLD_PERIODS)).replace('PERIOD_NS', str(PERIOD_NS))


# Main

def parse_arguments(argv):
    parser = argparse.ArgumentParser(description='Generate and run a zero-delay scan shift testbench.')
    parser.add_argument('--scandef', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--scan-in', required=True, nargs='+', help='bus name or list of ports')
    parser.add_argument('--scan-out', required=True, nargs='+', help='bus name or list of ports')
    parser.add_argument('--scan-enable', required=True)
    parser.add_argument('--test-mode', required=True)
    parser.add_argument('--test-clock', required=True)
    parser.add_argument('--max-length', required=True, type=int)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--model', nargs='*', default=[], help='extra Verilog models')
    parser.add_argument('--exception', action='append', default=[], metavar='CHAIN=REASON',
                        help='chain excused from the limit and the balance, with the reason')
    parser.add_argument('--hold', action='append', default=[], metavar='PORT=VALUE:REASON',
                        help='functional input held at a constant, with the reason')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    parser.add_argument('--run', action='store_true')
    return parser.parse_args(argv)


def generate(args):
    os.makedirs(args.out, exist_ok=True)

    chains = scandef_chains.read_chains(args.scandef)
    if not chains:
        raise BenchError('the SCANDEF holds no chain')
    say(f'{args.scandef}: {len(chains)} chains, {sum(len(c) for c in chains)} scan cells')

    netlist = read_netlist(args.netlist, args.top)
    say(f'{args.netlist}: {len(netlist.instances)} instances, {len(netlist.ports)} ports')
    cells = liberty_groups.read_cells(args.liberty)
    scan_masters = liberty_groups.scan_cells(cells)

    # Pair the scan ports by index and match them to the chains
    scan_in = port_bits(netlist, args.scan_in)
    scan_out = port_bits(netlist, args.scan_out)
    if len(scan_in) != len(scan_out):
        raise BenchError(f'{len(scan_in)} scan-in ports but {len(scan_out)} scan-out ports')
    pairs = dict(zip(scan_in, scan_out))
    used = set()
    for chain in chains:
        if chain.scan_in not in pairs:
            raise BenchError(f'{chain.name} starts at {chain.scan_in}, which is no scan-in port')
        if pairs[chain.scan_in] != chain.scan_out:
            raise BenchError(f'{chain.name} runs from {chain.scan_in} to {chain.scan_out}, '
                             f'but {chain.scan_in} pairs with {pairs[chain.scan_in]}')
        if chain.scan_in in used:
            raise BenchError(f'two chains start at {chain.scan_in}')
        used.add(chain.scan_in)
    for port in scan_in:
        if port not in used:
            raise BenchError(f'no chain starts at {port}')
    for port in (args.scan_enable, args.test_mode, args.test_clock):
        if netlist.port_direction.get(port) != 'input':
            raise BenchError(f"'{port}' is not an input port of {args.top}")

    # Check every element against the netlist and Liberty
    flops = []
    for index, chain in enumerate(chains):
        for position, (name, pin_in, pin_out) in enumerate(chain.cells):
            plain = scandef_chains.plain_name(name)
            if plain not in netlist.instances:
                raise BenchError(f"{chain.name}: '{plain}' is not in the netlist")
            master = netlist.instances[plain][0]
            info = scan_masters.get(master)
            if info is None:
                raise BenchError(f"{chain.name}: '{plain}' is a {master}, not a scan cell")
            if pin_in != info.scan_in or pin_out != info.scan_out:
                raise BenchError(f"{chain.name}: '{plain}' lists ( IN {pin_in} ) ( OUT {pin_out} ), "
                                 f'but {master} shifts from {info.scan_in} to {info.scan_out}')
            flops.append((index, position, plain, pin_out))
    listed = {f[2] for f in flops}
    unchained = sorted(name for name, (master, _) in netlist.instances.items()
                       if master in scan_masters and name not in listed)
    if unchained:
        say(f'{len(unchained)} scan cells of the netlist are on no chain: '
            + ', '.join(unchained[:8]) + (' ...' if len(unchained) > 8 else ''))

    # Read the exceptions and held inputs
    exceptions = {}
    names = {c.name for c in chains}
    for item in args.exception:
        chain, _, reason = item.partition('=')
        if chain not in names or not reason.strip():
            raise BenchError(f"exception '{item}' must be CHAIN=REASON with a chain of the SCANDEF")
        exceptions[chain] = reason.strip()
        say(f'exception for {chain}: {reason.strip()}')
    held = {}
    for item in args.hold:
        match = re.fullmatch(r"([^=]+)=([0-9]+'[bhd][0-9a-fA-F_]+|[01]):(.+)", item)
        if not match or netlist.port_direction.get(match.group(1)) != 'input':
            raise BenchError(f"hold '{item}' must be PORT=VALUE:REASON with an input port")
        held[match.group(1)] = match.group(2)
        say(f'{match.group(1)} held at {match.group(2)}: {match.group(3).strip()}')

    masters = {master for master, _ in netlist.instances.values()}
    files = build_models(args, masters, args.out)
    bench = os.path.join(args.out, 'shift_tb.sv')
    functional = write_testbench(bench, args, netlist, chains, flops, exceptions, held)
    say(f'testbench {bench}: {len(flops)} scan cells, {len(functional)} functional inputs driven at random')

    # Write the run script
    netlist_path = os.path.abspath(args.netlist)
    sources = ' '.join(shlex.quote(os.path.abspath(f)) for f in [bench] + files + [netlist_path])
    script = os.path.join(args.out, 'run.sh')
    with open(script, 'w', encoding='utf-8') as handle:
        handle.write(RUN_SCRIPT.format(sources=sources, seed=args.seed))
    os.chmod(script, 0o755)
    say(f'run script {script}')
    return script


RUN_SCRIPT = '''#!/bin/sh
# Shift testbench run, written by shift_bench.py
cd "$(dirname "$0")" || exit 1
echo "run.sh: building with Verilator"

# Compile the model unoptimised, because its build takes far longer than its short run
verilator --binary --timing -j 0 -O2 --x-assign unique --x-initial unique \\
  --output-split 4000 --output-split-cfuncs 4000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \\
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY \\
  +define+FUNCTIONAL --top-module shift_tb -Mdir obj {sources} > build.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 build.log
  echo "SHIFT FAIL: the Verilator build failed, see build.log"
  exit 1
fi
echo "run.sh: running"
obj/Vshift_tb +verilator+rand+reset+2 +verilator+seed+{seed} 2>&1 | tee sim.log
verdict=$(grep -E '^SHIFT (PASS|FAIL)' sim.log | tail -1)
if [ -z "$verdict" ]; then
  echo "SHIFT FAIL: the simulation ended without a verdict"
  exit 1
fi
[ "$verdict" = "SHIFT PASS" ]
'''


def main(argv):
    args = parse_arguments(argv)
    try:
        script = generate(args)
    except (BenchError, scandef_chains.ScandefError, liberty_groups.LibertyError, OSError) as error:
        print(f'SHIFT FAIL: {error}', flush=True)
        return 1
    if not args.run:
        return 0
    say('building and running')
    return subprocess.run([script]).returncode


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
