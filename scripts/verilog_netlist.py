import re

def _unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name

def parse(path):
    """Flat gate-level netlist: (ports {bit: dir}, insts {name: (cell, {pin: [nets]})}, assigns [(lhs, rhs)])"""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index('module '):text.rindex('endmodule')]
    ports, insts, assigns = {}, {}, []
    statements = body.split(';')
    for statement in statements[1:]:
        s = statement.strip()
        if not s:
            continue
        m = re.match(r'(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$', s)
        if m:
            kind, msb, lsb, name = m.groups()
            name = _unescape(name)
            if kind == 'wire':
                continue
            if msb is None:
                ports[name] = kind
            else:
                lo, hi = sorted((int(msb), int(lsb)))
                for bit in range(lo, hi + 1):
                    ports['%s[%d]' % (name, bit)] = kind
            continue
        if s.startswith('assign'):
            lhs, rhs = s[len('assign'):].split('=')
            assigns.append((_unescape(lhs), _unescape(rhs)))
            continue
        m = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', s, re.S)
        if not m:
            raise ValueError('unparsed statement: ' + s[:120])
        cell, name, conns = m.groups()
        pins = {}
        for pm in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', conns):
            pin, expr = pm.groups()
            if expr.startswith('{'):
                nets = [_unescape(n) for n in expr[1:-1].split(',')]
            elif expr == '':
                nets = []
            else:
                nets = [_unescape(expr)]
            pins[pin] = nets
        insts[_unescape(name)] = (cell, pins)
    return ports, insts, assigns
