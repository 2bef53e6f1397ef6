# Routed DEF with no four wires of a net ending at one point, rewritten in place
#
# The router writes each net's wire as short segments. Where four segments of one net on one layer
# end at the same point, two across and two along, the DEF reader's wire ordering can split the
# net into two trees, and the extractor then gives part of it no resistance to its driver, although
# the shapes connect (run r14c: net39702, one of six such nets). Each such crossing is written as
# two straight segments through the point instead. The shapes, and so the layout, stay exactly as
# they were, and every other net is left alone.
import re
import sys

def_file = sys.argv[1]

via_layers = {"via1": ("Metal1", "Metal2"), "via2": ("Metal2", "Metal3"), "via3": ("Metal3", "Metal4"),
              "via4": ("Metal4", "Metal5"), "topvia1": ("Metal5", "TopMetal1"), "topvia2": ("TopMetal1", "TopMetal2")}
point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def via_of(name):
    for prefix, layers in via_layers.items():
        if name.lower().startswith(prefix):
            return layers
    return None


def parse_path(text):
    """Layer, points and the via or patch that ends the path, or None for anything else."""
    words = text.split(None, 1)
    if len(words) < 2:
        return None
    layer, rest = words
    points = []
    last = None
    position = 0
    while True:
        match = point_pattern.match(rest, position)
        if not match:
            break
        x, y, extension = match.groups()
        x = last[0] if x == "*" else x
        y = last[1] if y == "*" else y
        if not (x.lstrip("-").isdigit() and y.lstrip("-").isdigit()):
            return None
        last = (x, y)
        points.append((x, y, extension))
        position = match.end()
        while position < len(rest) and rest[position] == " ":
            position += 1
    tail = rest[position:].strip()
    if not points or len(points) > 2:
        return None
    if tail and not (len(points) == 1 and (re.fullmatch(r"\S+", tail) and via_of(tail) or tail.startswith("RECT"))):
        return None
    if len(points) == 2 and tail:
        return None
    return {"layer": layer, "points": points, "tail": tail}


def merged_crossings(paths):
    """The paths with every crossing of four plain segments written as two, or None if none."""
    changed = False
    while True:
        ends = {}
        for index, path in enumerate(paths):
            if len(path["points"]) != 2 or path["tail"] or any(point[2] for point in path["points"]):
                continue
            for x, y, _ in path["points"]:
                ends.setdefault((path["layer"], x, y), []).append(index)
        for (layer, x, y), indices in ends.items():
            if len(indices) != 4:
                continue
            across = [index for index in indices if all(point[1] == y for point in paths[index]["points"])]
            along = [index for index in indices if all(point[0] == x for point in paths[index]["points"])]
            if len(across) != 2 or len(along) != 2:
                continue
            joined = []
            for pair, axis in ((across, 0), (along, 1)):
                coordinates = sorted({int(point[axis]) for index in pair for point in paths[index]["points"]})
                low, high = str(coordinates[0]), str(coordinates[-1])
                points = [(low, y, None), (high, y, None)] if axis == 0 else [(x, low, None), (x, high, None)]
                joined.append({"layer": layer, "points": points, "tail": ""})
            paths = [path for index, path in enumerate(paths) if index not in indices] + joined
            changed = True
            break
        else:
            return paths if changed else None


def write_path(path):
    points = " ".join(f"( {x} {y}{' ' + extension if extension else ''} )" for x, y, extension in path["points"])
    return f"{path['layer']} {points}{' ' + path['tail'] if path['tail'] else ''}"


lines = open(def_file).read().split("\n")
output = []
rewritten = []
index = 0
in_nets = False
while index < len(lines):
    line = lines[index]
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    if not (in_nets and line.startswith("    - ")):
        output.append(line)
        index += 1
        continue

    # One net: its lines up to the closing semicolon
    statement = [line]
    while not statement[-1].rstrip().endswith(";"):
        index += 1
        statement.append(lines[index])
    index += 1
    routed = [number for number, text in enumerate(statement) if text.strip().startswith("+ ROUTED")]
    if not routed:
        output.extend(statement)
        continue
    first = routed[0]
    body = statement[first:]
    if not all(text.strip().startswith(("+ ROUTED", "NEW")) for text in body):
        output.extend(statement)
        continue
    texts = []
    for text in body:
        text = text.strip().rstrip(";").strip()
        texts.append(text[len("+ ROUTED"):].strip() if text.startswith("+ ROUTED") else text[len("NEW"):].strip())
    paths = [parse_path(text) for text in texts]
    ordered = None if None in paths else merged_crossings(paths)
    if ordered is None:
        output.extend(statement)
        continue
    name = statement[0].split()[1]
    rewritten.append(name)
    indent = body[0][:len(body[0]) - len(body[0].lstrip())]
    new_body = [f"{indent}+ ROUTED {write_path(ordered[0])}"]
    new_body += [f"{indent}NEW {write_path(path)}" for path in ordered[1:]]
    new_body[-1] += " ;"
    output.extend(statement[:first] + new_body)

if rewritten:
    with open(def_file, "w") as handle:
        handle.write("\n".join(output))
print(f"def_paths: {len(rewritten)} nets with crossings rewritten{': ' + ' '.join(rewritten[:20]) if rewritten else ''}")
