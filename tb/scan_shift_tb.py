#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

CHAIN_LINE = re.compile(r'scan_in\[(\d+)\]\s*->\s*scan_out\[(\d+)\]\s+(?:(\w+)\s+)?(\d+) flops'
                        r'(?:\s+(inverting|non-inverting))?')
TOTAL_LINE = re.compile(r'total (\d+) flops in (\d+) chains')
PORT_LINE = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;')
MARGIN = 64


class Failure(Exception):
    pass


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f'chain report {path}: {error.strerror}')
    chains = {}
    total = None
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if not match:
            total = TOTAL_LINE.match(line.strip()) or total
            continue
        chain_in, chain_out, domain, length, polarity = match.groups()
        if chain_in != chain_out:
            raise Failure(f'{path}: scan_in[{chain_in}] ends on scan_out[{chain_out}]')
        length = int(length)
        inverting = length % 2 == 1 if polarity is None else polarity == 'inverting'
        chains[int(chain_in)] = {'length': length, 'inverting': inverting, 'domain': domain or 'clk'}
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Failure(f'{path}: no numbered chain list found')
    flops = sum(chain['length'] for chain in chains.values())
    if not total or (int(total[1]), int(total[2])) != (flops, len(chains)):
        raise Failure(f'{path}: {len(chains)} chains of {flops} flops disagree with its total line')
    return chains


def read_ports(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'netlist {path}: {error.strerror}')
    start = re.search(rf'^module\s+{re.escape(module)}\s*\(', text, re.M)
    if not start:
        raise Failure(f'netlist {path}: no module {module}')
    ports = {}
    for line in text[start.end():].splitlines():
        match = PORT_LINE.match(line)
        if match:
            direction, high, low, name = match.groups()
            ports[name] = (direction, 1 if high is None else abs(int(high) - int(low)) + 1)
        elif line.strip().startswith(('wire', 'endmodule')) or re.match(r'\s*\w+\s+\\?\S+\s*\(', line):
            break
    if 'scan_in' not in ports or 'scan_out' not in ports:
        raise Failure(f'netlist {path}: {module} has no scan_in and scan_out')
    return ports


def expected_chains(args, ports):
    chains = read_chains(args.chains)
    for chain in chains.values():
        chain['name'] = ''
    width = ports['scan_in'][1]
    if args.tile_chains:
        tile = read_chains(args.tile_chains)
        passed = width - len(chains)
        if passed <= 0 or passed % len(tile):
            raise Failure(f'{width} scan ports do not hold {len(chains)} own chains and whole tiles of {len(tile)}')
        for index in range(passed):
            copy = dict(tile[index % len(tile)])
            copy['name'] = f'g_tile[{index // len(tile)}].u_tile chain {index % len(tile)}'
            chains[len(chains)] = copy
    if len(chains) != width:
        raise Failure(f'{len(chains)} chains listed for {width} scan ports')
    return chains


def write_testbench(args):
    ports = read_ports(args.netlist, args.top)
    chains = expected_chains(args, ports)
    clocks = sorted({chain['domain'] for chain in chains.values()})
    for clock in clocks:
        if ports.get(clock, ('',))[0] != 'input':
            raise Failure(f'{args.top} has no clock input {clock}')
    width = len(chains)
    cycles = max(chain['length'] for chain in chains.values()) + 2 * MARGIN

    generator = random.Random(1)
    with open(f'{args.out}/stream.txt', 'w') as stream:
        for _ in range(cycles):
            stream.write(f'{generator.getrandbits(width):0{width}b}\n')
    with open(f'{args.out}/expected.txt', 'w') as expected:
        for index, chain in chains.items():
            expected.write(f"{index} {chain['length']} {int(chain['inverting'])} {chain['domain']} {chain['name']}\n")

    # Every clock port takes the one shift clock, since no chain leaves its
    # domain. Other inputs are held low, and resets at their inactive level.
    connections = []
    for name, (direction, size) in ports.items():
        if name in clocks:
            value = 'clk'
        elif name in ('scan_in', 'scan_out'):
            value = name
        elif name == 'scan_en':
            value = "1'b1"
        elif direction != 'input':
            continue
        elif re.search(r'(^|_)(rst|reset)_n$', name):
            value = f"{size}'b{'1' * size}"
        else:
            value = f"{size}'b0"
        connections.append(f'    .{name}({value})')
    connections = ',\n'.join(connections)
    folder = os.path.abspath(args.out)

    with open(f'{args.out}/scan_shift_tb.sv', 'w') as testbench:
        testbench.write(f'''module scan_shift_tb;
  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stream [0:{cycles - 1}];
  integer trace;

  {args.top} dut (
{connections}
  );

  // scan_out is sampled before each rising edge, so sample n follows n edges
  initial begin
    $readmemb("{folder}/stream.txt", stream);
    trace = $fopen("{folder}/trace.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stream[cycle];
      #5 $fdisplay(trace, "%b", scan_out);
      clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
''')
    print(f'testbench: {width} chains, clocks {" ".join(clocks)}, {cycles} cycles')


def check(args):
    def rows(path):
        try:
            return [line.strip() for line in open(path) if line.strip()]
        except OSError as error:
            raise Failure(f'{path}: {error.strerror}')

    # rows are written MSB first, so chain n is character width-1-n
    stream = rows(f'{args.out}/stream.txt')
    trace = rows(f'{args.out}/trace.txt')
    expected = [line.split(None, 4) for line in rows(f'{args.out}/expected.txt')]
    width = len(stream[0]) if stream else 0
    if not stream or len(trace) != len(stream) or any(len(row) != width for row in trace):
        raise Failure(f'trace holds {len(trace)} rows for {len(stream)} cycles')
    for index, length in args.wrong_length:
        expected[index][1] = str(length)

    passed = failed = 0
    for fields in expected:
        index, length, inverting, domain = int(fields[0]), int(fields[1]), fields[2] == '1', fields[3]
        column = width - 1 - index
        sent = [row[column] for row in stream]
        seen = [row[column] for row in trace]
        flip = {'0': '1', '1': '0'} if inverting else {'0': '0', '1': '1'}
        label = (f'scan_in[{index}] -> scan_out[{index}]  {domain:<7} {length:4d} flops  '
                 f'{"inverting" if inverting else "non-inverting":<13}')
        if len(fields) > 4:
            label += f'  ({fields[4]})'

        flushed = range(min(length, len(seen)), len(seen))
        unknown = [cycle for cycle in flushed if seen[cycle] not in '01']
        wrong = [cycle for cycle in flushed if seen[cycle] in '01' and seen[cycle] != flip[sent[cycle - length]]]
        if len(seen) - length < MARGIN:
            result = f'FAIL, only {len(seen) - length} cycles after the flush'
        elif unknown:
            result = f'FAIL, X on scan_out from cycle {unknown[0]} ({len(unknown)} cycles)'
        elif wrong:
            result = f'FAIL, {len(wrong)} of {len(seen) - length} bits wrong, first at cycle {wrong[0]}'
            result += measure(sent, seen)
        else:
            result = f'pass, {len(seen) - length} bits'
        print(f'{label}  {result}')
        if result.startswith('pass'):
            passed += 1
        else:
            failed += 1

    print(f'scan shift: {"PASS" if failed == 0 else "FAIL"}, {passed} chains passed, {failed} failed')
    return failed == 0


def measure(sent, seen):
    for delay in range(len(seen) - MARGIN):
        for inverting in (False, True):
            if all(seen[cycle] in '01' and (seen[cycle] != sent[cycle - delay]) == inverting
                   for cycle in range(delay, len(seen))):
                return f', output matches {delay} stages {"inverting" if inverting else "non-inverting"}'
    return ', no length matches'


def break_links(args):
    text = open(args.netlist).read()
    cells = {}
    loads = {}
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\?\S+)\s*\(([^;]*)\);', text, re.M):
        pins = dict(re.findall(r'\.(\w+)\((\\?\S+?)\s*\)', body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # scan flops in shift order, through buffers and inverters between them
    def chain(net):
        flops = []
        while net:
            found = []
            pending = [net]
            while pending:
                for name, pin in loads.get(pending.pop(), []):
                    master, pins = cells[name]
                    if master.startswith('SDFH') and pin == 'SI':
                        found.append(name)
                    elif re.match(r'(BUF|HB|INV)', master) and pin == 'A' and 'Y' in pins:
                        pending.append(pins['Y'])
            if len(found) != 1 or found[0] in flops:
                break
            flops.append(found[0])
            net = cells[found[0]][1].get('QN')
        return flops

    def reconnect(name, net):
        nonlocal text
        pattern = re.compile(rf'(^\s*\w+\s+{re.escape(name)}\s*\([^;]*?\.SI\()[^)]*?(\s*\))', re.M)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), text, 1)
        if count != 1:
            raise Failure(f'{args.netlist}: SI of {name} not found')

    # chain 0 loses a stage in its middle and chain 1 is left open at its start
    bypassed = chain('scan_in[0]')
    opened = chain('scan_in[1]')
    if len(bypassed) < 3 or not opened:
        raise Failure(f'{args.netlist}: chains 0 and 1 not traced')
    middle = len(bypassed) // 2
    reconnect(bypassed[middle], cells[bypassed[middle - 1]][1]['SI'])
    reconnect(opened[0], "1'bx")
    open(args.out_netlist, 'w').write(text)
    print(f'chain 0: {bypassed[middle - 1]} bypassed, chain 1: SI of {opened[0]} left unknown')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['testbench', 'check', 'break'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--netlist')
    parser.add_argument('--top')
    parser.add_argument('--chains')
    parser.add_argument('--tile-chains')
    parser.add_argument('--out-netlist')
    parser.add_argument('--wrong-length', nargs=2, type=int, action='append', default=[],
                        metavar=('CHAIN', 'LENGTH'))
    args = parser.parse_args()
    try:
        if args.action == 'testbench':
            write_testbench(args)
        elif args.action == 'check':
            return 0 if check(args) else 1
        else:
            break_links(args)
    except Failure as error:
        print(f'scan shift: FAIL, {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
