import gzip, re, glob, os

def load_functions(paths):
    """cell -> {output pin: python expression over input pin names}"""
    funcs = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for cm in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            cell = cm.group(1)
            start = cm.end()
            nxt = text.find('\n  cell (', start)
            nxt2 = re.search(r'\n\s*cell\s*\(', text[start:])
            end = start + nxt2.start() if nxt2 else len(text)
            body = text[start:end]
            for pm in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin = pm.group(1)
                seg = body[pm.end():pm.end() + 3000]
                fm = re.search(r'\bfunction\s*:\s*"([^"]+)"', seg.split('\n    pin')[0] if False else seg)
                dm = re.search(r'direction\s*:\s*"?(\w+)"?', seg)
                if dm and dm.group(1) == 'output' and fm:
                    funcs.setdefault(cell, {})[pin] = fm.group(1)
    return funcs

def to_python(expr):
    e = expr.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return e

def kit_libs(flow_home):
    base = os.path.join(flow_home, 'platforms/asap7/lib/NLDM')
    paths = []
    for vt in ('LVT', 'RVT', 'SLVT'):
        for kind in ('AO', 'OA', 'SIMPLE', 'INVBUF'):
            paths += glob.glob(os.path.join(base, 'asap7sc7p5t_%s_%s_SS_*.lib*' % (kind, vt)))
    return paths
