#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated on the same random values at their registers, macros and input
ports. Every register, macro or output port whose inputs differ is changed. Its fan-in cone is
rebuilt from the new netlist's gates, down to nets whose values the routed netlist already
has (or their complement, through an inverter), and the old cone's gates that drive nothing
any more are removed. The result is a Tcl file of database edits and a summary.
"""
import argparse, json, os, random, re, sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist as vparse, liberty_functions as libfunc

# Values are 64 groups of 256 patterns. In each group every boundary signal is set with its own
# probability, so that wide AND and OR terms (a table entry that is valid, unblocked and eligible)
# are seen both ways.
GROUPS = 64
GROUP_WIDTH = 256
WIDTH = GROUPS * GROUP_WIDTH
MASK = (1 << WIDTH) - 1
# A bias is the number of random words ANDed (1/2, 1/4, 1/8, 1/32), complemented for the high side
BIASES = (1, 1, 2, 3, 5, -2, -3, -5)

def biased_value():
    value = 0
    for group in range(GROUPS):
        bias = random.choice(BIASES)
        word = (1 << GROUP_WIDTH) - 1
        for _ in range(abs(bias)):
            word &= random.getrandbits(GROUP_WIDTH)
        if bias < 0:
            word ^= (1 << GROUP_WIDTH) - 1
        value = (value << GROUP_WIDTH) | word
    return value
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L', 'rd_out'}
CLOCK_PINS = {'CLK', 'clk'}
SCAN_PINS = {'SE', 'SI'}

def sequential(cell):
    return cell.startswith(('DFF', 'SDF', 'ICG', 'fakeram', 'ASYNC'))

def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')

def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)

class Netlist:
    def __init__(self, path, functions, values):
        self.ports, self.insts, assigns = vparse.parse(path)
        if assigns:
            raise SystemExit('%s: assign statements are not handled' % path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('<port>', name, 0)
            else:
                self.loads.setdefault(name, []).append(('<port>', name, 0))
        for inst, (cell, pins) in self.insts.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (inst, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin, bit))
        self.values = values
        self.memo = {}

    def boundary(self, key):
        if key not in self.values:
            self.values[key] = biased_value()
        return self.values[key]

    def value(self, net):
        memo = self.memo
        stack = [net]
        while stack:
            n = stack[-1]
            if n in memo:
                stack.pop()
                continue
            src = self.driver.get(n)
            if src is None:
                memo[n] = self.boundary('undriven:' + n)
                stack.pop()
                continue
            inst, pin, bit = src
            if inst == '<port>':
                memo[n] = self.boundary('port:' + pin)
                stack.pop()
                continue
            cell, pins = self.insts[inst]
            if sequential(cell):
                memo[n] = self.boundary('reg:%s/%s[%d]' % (register_key(inst), pin, bit))
                stack.pop()
                continue
            if cell.startswith('TIEHI'):
                memo[n] = MASK
                stack.pop()
                continue
            if cell.startswith('TIELO'):
                memo[n] = 0
                stack.pop()
                continue
            inputs = [(p, nets[0]) for p, nets in pins.items() if p not in OUTPUT_PINS]
            missing = [x for _, x in inputs if x not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                raise SystemExit('no function for %s/%s' % (cell, pin))
            env = {p: memo[x] for p, x in inputs}
            memo[n] = eval(function, {}, env) & MASK
            stack.pop()
        return memo[net]

def compile_functions(raw):
    out = {}
    for cell, pins in raw.items():
        out[cell] = {pin: compile(libfunc.to_python(f).strip(), cell, 'eval') for pin, f in pins.items()}
    return out

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME'))
    parser.add_argument('--scan-cell', default='SDFHx1_ASAP7_75t_L', help='scan flop that replaces a new register')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cones', help='file of register name patterns whose cones are copied whole')
    args = parser.parse_args()
    random.seed(args.seed)

    functions = compile_functions(libfunc.load_functions(libfunc.kit_libs(args.flow_home)))
    values = {}
    old = Netlist(args.routed, functions, values)
    new = Netlist(args.synth, functions, values)

    # Registers by their RTL names
    old_regs = {register_key(n): n for n, (c, _) in old.insts.items() if sequential(c)}
    new_regs = {register_key(n): n for n, (c, _) in new.insts.items() if sequential(c)}
    removed_regs = sorted(set(old_regs) - set(new_regs))
    added_regs = sorted(set(new_regs) - set(old_regs))

    # Known values of the routed netlist; ~x is bitwise complement within MASK
    def known_nets():
        table = {}
        for net in list(old.driver):
            src = old.driver[net]
            if src[0] != '<port>' and old.insts[src[0]][0].startswith(('CKINV', 'BUFx12', 'BUFx24')):
                continue
            if 'clk' in net and net.startswith('clknet'):
                continue
            v = old.value(net)
            table.setdefault(v, net)
        return table
    known = known_nets()

    # Registers that the RTL change reaches. Their cones are copied whole down to registers and ports:
    # values of the two netlists can agree on every pattern and still differ in a rare state (a full
    # queue with a rebuild in the same cycle), so no routed net is taken for a net of these cones.
    patterns = []
    if args.cones:
        patterns = [re.compile(line.split('#')[0].strip()) for line in open(args.cones) if line.split('#')[0].strip()]
    forced = {key for key in new_regs if any(p.fullmatch(key) for p in patterns)}
    for p in patterns:
        if not any(p.fullmatch(key) for key in new_regs):
            raise SystemExit('cone pattern %s matches no register' % p.pattern)

    sinks = []
    for key, name in new_regs.items():
        cell, pins = new.insts[name]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for bit, net in enumerate(nets):
                if key in old_regs:
                    oname = old_regs[key]
                    onets = old.insts[oname][1].get(pin)
                    if onets is not None and old.value(onets[bit]) == new.value(net) and key not in forced:
                        continue
                sinks.append((key, pin, bit, net))
    outside = sorted({key for key, pin, bit, net in sinks if patterns and key not in forced and key not in added_regs})
    if outside:
        raise SystemExit('registers outside the cone list change: %s' % ', '.join(outside[:20]))
    port_sinks = [p for p, d in new.ports.items() if d == 'output' and not p.startswith('scan_out') and old.value(p) != new.value(p)]
    if port_sinks:
        raise SystemExit('output ports change: %s' % port_sinks[:10])

    # Rebuild cones
    edits = []
    added = []
    counter = [0]
    built = {}

    def new_name(prefix):
        counter[0] += 1
        return '%s_%d' % (prefix, counter[0])

    whole_built = {}

    def build(net, whole=False):
        v = new.value(net)
        if whole:
            return build_whole(net)
        if v in known:
            return known[v]
        if v in built:
            return built[v]
        inverse = MASK ^ v
        if inverse in known:
            inst = new_name('eco_inv')
            out = inst + '_y'
            edits.append(('cell', inst, 'INVx1_ASAP7_75t_R'))
            edits.append(('net', out))
            edits.append(('connect', inst, 'A', known[inverse]))
            edits.append(('connect', inst, 'Y', out))
            added.append(inst)
            built[v] = out
            return out
        inst_old, pin, bit = new.driver[net]
        if inst_old == '<port>':
            raise SystemExit('port %s not found in the routed netlist' % pin)
        cell, pins = new.insts[inst_old]
        if sequential(cell):
            key = register_key(inst_old)
            if key in added_regs:
                return 'reg:' + key
            raise SystemExit('register %s output has no match' % inst_old)
        inst = new_name('eco_cell')
        edits.append(('cell', inst, cell))
        added.append(inst)
        outputs = {}
        for p, nets in pins.items():
            if p in OUTPUT_PINS:
                out = inst + '_' + p.lower()
                edits.append(('net', out))
                edits.append(('connect', inst, p, out))
                outputs[p] = out
                built[new.value(nets[0])] = out
        for p, nets in pins.items():
            if p not in OUTPUT_PINS:
                edits.append(('connect', inst, p, build(nets[0])))
        return outputs[pin]

    def build_whole(net):
        if net in whole_built:
            return whole_built[net]
        inst_old, pin, bit = new.driver[net]
        if inst_old == '<port>':
            whole_built[net] = pin
            return pin
        cell, pins = new.insts[inst_old]
        if sequential(cell):
            key = register_key(inst_old)
            if key in added_regs:
                return 'reg:' + key
            oname = old_regs[key]
            onet = old.insts[oname][1][pin][bit]
            if 'clk' in onet:
                raise SystemExit('register output %s/%s is a clock' % (oname, pin))
            whole_built[net] = onet
            return onet
        if cell.startswith(('TIEHI', 'TIELO')):
            v = new.value(net)
            whole_built[net] = known[v]
            return known[v]
        inst = new_name('eco_cell')
        edits.append(('cell', inst, cell))
        added.append(inst)
        outputs = {}
        for p, nets in pins.items():
            if p in OUTPUT_PINS:
                out = inst + '_' + p.lower()
                edits.append(('net', out))
                edits.append(('connect', inst, p, out))
                outputs[p] = out
                whole_built[nets[0]] = out
        for p, nets in pins.items():
            if p not in OUTPUT_PINS:
                edits.append(('connect', inst, p, build_whole(nets[0])))
        return outputs[pin]

    # new registers first, so that cones can read their outputs
    reg_nets = {}
    for key in added_regs:
        cell, pins = new.insts[new_regs[key]]
        if not cell.startswith('DFFHQN'):
            raise SystemExit('new register %s is a %s' % (key, cell))
        # The database keeps the brackets of a register's name escaped, as the synthesized netlist's
        # escaped identifiers give them; an unescaped name would read as a bus bit.
        name = escaped(new_regs[key])
        edits.append(('cell', name, args.scan_cell))
        out = 'eco_' + re.sub(r'\W', '_', key) + '_qn'
        edits.append(('net', out))
        edits.append(('connect', name, 'QN', out))
        built[new.value(pins['QN'][0])] = out
        reg_nets['reg:' + key] = out
        added.append(name)

    rewired = []
    for key, pin, bit, net in sinks:
        target = build(net, whole=key in forced or key in added_regs)
        target = reg_nets.get(target, target)
        if key in old_regs:
            inst = old_regs[key]
            old_net = old.insts[inst][1][pin][bit]
            rewired.append((inst, pin, old_net, target))
            edits.append(('disconnect', inst, pin))
            edits.append(('connect', inst, pin, target))
        else:
            edits.append(('connect', escaped(new_regs[key]), pin, target))
    edits = [(e[0], e[1], e[2], reg_nets.get(e[3], e[3])) if e[0] == 'connect' else e for e in edits]

    # Dead gates of the old cones
    fanout = {net: len(old.loads.get(net, [])) for net in old.driver}
    for inst, pin, old_net, _ in rewired:
        fanout[old_net] -= 1
    for e in edits:
        if e[0] == 'connect' and e[3] in fanout and not e[3].startswith('eco_'):
            fanout[e[3]] += 1
    removed = []
    work = [r[2] for r in rewired]
    while work:
        net = work.pop()
        if fanout.get(net, 1) > 0:
            continue
        src = old.driver.get(net)
        if src is None or src[0] == '<port>':
            continue
        inst = src[0]
        cell, pins = old.insts[inst]
        if sequential(cell) or inst in removed:
            continue
        if any(fanout.get(n[0], 0) > 0 for p, n in pins.items() if p in OUTPUT_PINS):
            continue
        removed.append(inst)
        for p, nets in pins.items():
            if p not in OUTPUT_PINS:
                fanout[nets[0]] -= 1
                work.append(nets[0])
    for inst in removed:
        edits.append(('delete', inst))

    with open(args.tcl, 'w') as f:
        f.write('# Generated by scripts/eco_patch.py from %s and %s\n' % (args.routed, args.synth))
        for e in edits:
            f.write('eco_%s %s\n' % (e[0], ' '.join('{%s}' % x for x in e[1:])))
    summary = {
        'changed_inputs': len(sinks), 'registers_rewired': sorted({r[0] for r in rewired}),
        'registers_added': [new_regs[k] for k in added_regs], 'registers_removed': removed_regs,
        'cells_added': len(added), 'cells_removed': len(removed), 'removed': removed,
        'added': added,
    }
    json.dump(summary, open(args.summary, 'w'), indent=1)
    print('changed register inputs %d, registers rewired %d, added %d, removed %d; cells added %d, removed %d'
          % (len(sinks), len(summary['registers_rewired']), len(added_regs), len(removed_regs), len(added), len(removed)))

if __name__ == '__main__':
    main()
