import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.children = []


def parse(path):
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S).replace('\\\n', ' ')
    top = Group('file', path)
    stack = [top]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise ValueError(f'{path}:{line}: cannot read "{text[position:position + 40].strip()}"')
        close, kind, arguments, opening, attribute, value = match.groups()
        if close:
            stack.pop()
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
        elif opening == '{':
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif kind:
            stack[-1].complex[kind] = arguments
        else:
            stack[-1].attributes[attribute] = value.strip('"')
        position = match.end()
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    return top


def pins(group):
    for child in group.children:
        if child.kind == 'pin':
            yield child
        elif child.kind in ('bus', 'bundle'):
            yield from pins(child)


def clock_to_output(path):
    """{(pin, related pin, timing type, early or late, table): [values]} of every output's clock arc"""
    arcs = {}
    for library in parse(path).children:
        for cell in library.children:
            if cell.kind != 'cell':
                continue
            for pin in pins(cell):
                if pin.attributes.get('direction') != 'output':
                    continue
                for timing in pin.children:
                    kind = timing.attributes.get('timing_type', '')
                    if timing.kind != 'timing' or kind not in ('rising_edge', 'falling_edge'):
                        continue
                    # the model gives the early times in the group that has an sdf_cond
                    side = 'early' if 'sdf_cond' in timing.attributes else 'late'
                    for table in timing.children:
                        if table.kind not in ('cell_rise', 'cell_fall'):
                            continue
                        values = [float(number) for number in re.findall(r'[-\d.eE+]+', table.complex.get('values', ''))]
                        if not values:
                            raise ValueError(f'{path}: {pin.name} {table.kind} has no values')
                        key = (pin.name, timing.attributes.get('related_pin', ''), kind, side, table.kind)
                        if key in arcs:
                            raise ValueError(f'{path}: {" ".join(key)} is given twice')
                        arcs[key] = values
    return arcs


def compare(slow_path, fast_path):
    slow = clock_to_output(slow_path)
    fast = clock_to_output(fast_path)
    if not slow:
        return [f'{slow_path}: no clock-to-output arc'], slow, fast
    problems = []
    for key, slow_values in sorted(slow.items()):
        if key not in fast:
            problems.append(f'{fast_path}: no arc {" ".join(key)}')
            continue
        fast_values = fast[key]
        if max(fast_values) >= max(slow_values) or min(fast_values) >= min(slow_values):
            problems.append(f'{" ".join(key)}: fast {min(fast_values)} to {max(fast_values)} ps, '
                            f'slow {min(slow_values)} to {max(slow_values)} ps')
    for key in sorted(set(fast) - set(slow)):
        problems.append(f'{slow_path}: no arc {" ".join(key)}')
    return problems, slow, fast


def main():
    parser = argparse.ArgumentParser(description='fast timing models must have shorter clock-to-output arcs than slow ones')
    parser.add_argument('models', nargs='+', help='pairs of slow and fast Liberty files')
    arguments = parser.parse_args()
    if len(arguments.models) % 2:
        parser.error('give the models in pairs, slow then fast')

    failed = 0
    for slow_path, fast_path in zip(arguments.models[::2], arguments.models[1::2]):
        try:
            problems, slow, fast = compare(slow_path, fast_path)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        if problems:
            failed += 1
            print(f'FAIL {slow_path} against {fast_path}: {len(problems)} problems')
            for problem in problems[:10]:
                print(f'  {problem}')
            continue
        late = sorted(key for key in slow if key[3:] == ('late', 'cell_rise'))
        pin, related, kind, side, table = (late or sorted(slow))[0]
        key = (pin, related, kind, side, table)
        print(f'ok {fast_path}: {len(slow)} clock-to-output tables below {slow_path}, such as {pin} from '
              f'{related} ({kind}, {side} {table}), least {min(fast[key])} ps fast and {min(slow[key])} ps slow, '
              f'most {max(fast[key])} ps fast and {max(slow[key])} ps slow')
    print(f'liberty corners: {len(arguments.models) // 2 - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
