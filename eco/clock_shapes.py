#!/usr/bin/env python3
# Clock wires of a routed DEF as rectangles and vias, one a line
#
# clock_shapes.py ROUTED.def TECH.lef OUT.txt [HELD_NETS.txt]
# The ECO places its new cells clear of these shapes, since the router holds every clock wire and a
# pin under one has no way in. The signal nets named in HELD_NETS are held as well, and their
# shapes are written too, and again with their net's name in OUT.txt.held.
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def nondefault_widths(lines):
    """Each non-default rule's widths, from the DEF."""
    rules = {}
    rule = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            break
        match = re.match(r"\s*-\s+(\S+)\s*$", line)
        if match:
            rule = rules.setdefault(match.group(1), {})
        match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule is not None:
            rule[match.group(1)] = int(match.group(2))
    return rules


def lef_widths(path):
    """Default widths of the routing layers, from the technology LEF."""
    widths = {}
    layer = None
    routing = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and routing and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def rectangle(layer, x1, y1, x2, y2):
    return f"{layer} {x1} {y1} {x2} {y2}"


def shapes(name, lines, widths, rules):
    """Rectangles of a net's regular wiring as 'layer x1 y1 x2 y2', and vias as 'via x y'."""
    text = " ".join(line.strip() for line in lines)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    rule = rules[rule.group(1)] if rule else {}
    if "+ ROUTED" not in text:
        return []
    wiring = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    wiring = re.split(r"\+ (?!ROUTED)", wiring)[0]
    out = []
    for statement in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] == "TAPER":
            taper = True
            tokens.pop(0)
        width = widths[layer] if taper else rule.get(layer, widths[layer])
        half = width // 2
        points = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("(") and POINT.fullmatch(token):
                x, y = POINT.fullmatch(token).groups()
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                if points:
                    (x1, y1), (x2, y2) = points[-1], (x, y)
                    if x1 != x2 and y1 != y2:
                        sys.exit(f"held_wires: diagonal wire in {name}: {statement.strip()}")
                    out.append(rectangle(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                points.append((x, y))
            elif token == "RECT":
                box = [int(v) for v in tokens[index + 1].strip("()").split()]
                x, y = points[-1]
                out.append(rectangle(layer, x + box[0], y + box[1], x + box[2], y + box[3]))
                index += 1
            elif re.fullmatch(r"[A-Za-z]\w*", token) and points and index == len(tokens) - 1:
                x, y = points[-1]
                out.append(f"{token} {x} {y}")
            else:
                sys.exit(f"held_wires: unparsed wiring in {name}: {statement.strip()}")
            index += 1
    return out


def main(def_path, lef, out_path, held_path=None):
    held = set()
    if held_path:
        held = {name.replace("\\", "") for name in open(held_path).read().split()}
    lines = open(def_path).read().split("\n")
    widths = lef_widths(lef)
    rules = nondefault_widths(lines)
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    count = 0
    with open(out_path, "w") as out, open(out_path + ".held", "w") as held_out:
        entry = None
        for line in lines[start + 1:]:
            if line.startswith("END NETS"):
                break
            entry = [line] if entry is None else entry + [line]
            if not line.rstrip().endswith(";"):
                continue
            name = entry[0].split()[1]
            clock = "+ USE CLOCK" in " ".join(entry)
            if clock or name.replace("\\", "") in held:
                for shape in shapes(name, entry, widths, rules):
                    out.write(shape + "\n")
                    if not clock:
                        held_out.write(f"{name} {shape}\n")
                    count += 1
            entry = None
    print(f"clock_shapes: {count} shapes of clock wires and {len(held)} held nets")


if __name__ == "__main__":
    main(*sys.argv[1:5])
