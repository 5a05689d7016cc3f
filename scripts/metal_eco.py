#!/usr/bin/env python3
"""Metal-only ECO on a routed DEF: pin moves, kept wiring and spliced new branches.

edit    applies the pin moves of an edit list to the routed DEF. A pin that
        leaves a net takes with it the wiring that served it alone, and every
        other shape of the net stays. It writes the edited DEF, the scratch DEF
        in which every other net is special so that the router can't move it,
        and the layers of each touched net before and after.
splice  takes the new wiring of the routed scratch DEF into the edited DEF.
"""

import argparse
import collections
import re
import sys

ROUTING = [f"M{index}" for index in range(1, 10)]
CUTS = {f"V{index}": (f"M{index}", f"M{index + 1}") for index in range(1, 9)}


def fail(message):
    sys.exit(f"FAIL metal eco: {message}")


# LEF
# Widths of the routing layers, the shapes of the library's vias and the pin
# shapes of the cells, in microns.
class Library:
    def __init__(self):
        self.width = {}
        self.vias = {}
        self.pins = {}
        self.sizes = {}

    def read(self, path):
        layer = macro = pin = via = None
        in_port = False
        port_layer = None
        with open(path) as handle:
            for raw in handle:
                line = raw.split("#")[0].strip()
                if not line:
                    continue
                words = line.rstrip(";").split()
                if not words:
                    continue
                key = words[0]
                if key == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer = words[1]
                elif key == "WIDTH" and layer in ROUTING and layer not in self.width:
                    self.width[layer] = float(words[1])
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif key == "VIA" and macro is None:
                    via = words[1]
                    self.vias[via] = []
                elif via is not None and key == "LAYER":
                    port_layer = words[1]
                elif via is not None and key == "RECT":
                    self.vias[via].append((port_layer, tuple(float(value) for value in words[1:5])))
                elif via is not None and key == "END" and words[1:] == [via]:
                    via = None
                elif key == "MACRO":
                    macro = words[1]
                    self.pins[macro] = collections.defaultdict(list)
                elif macro is not None and key == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro is not None and key == "PIN":
                    pin = words[1]
                elif macro is not None and key == "PORT":
                    in_port = True
                elif in_port and key == "LAYER":
                    port_layer = words[1]
                elif in_port and key == "RECT":
                    self.pins[macro][pin].append((port_layer, tuple(float(value) for value in words[1:5])))
                elif in_port and key == "POLYGON":
                    values = [float(value) for value in words[1:]]
                    xs, ys = values[0::2], values[1::2]
                    self.pins[macro][pin].append((port_layer, (min(xs), min(ys), max(xs), max(ys))))
                elif in_port and key == "END":
                    in_port = False
                elif macro is not None and key == "END" and words[1:] == [pin]:
                    pin = None
                elif macro is not None and key == "END" and words[1:] == [macro]:
                    macro = None


def read_library(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# DEF
# The file is kept as text. Nets are parsed only where an edit touches them or
# where the scratch DEF needs their shapes.
class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = 1000
        self.components = {}
        self.def_vias = {}
        self.nets_start = self.nets_end = None
        self.net_spans = {}
        section = None
        index = 0
        current = None
        while index < len(self.lines):
            line = self.lines[index]
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(stripped.split()[3])
            elif re.match(r"^(VIAS|COMPONENTS|NETS|SPECIALNETS|PINS) ", stripped) and section is None:
                section = stripped.split()[0]
                if section == "NETS":
                    self.nets_start = index
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                if section == "NETS":
                    self.nets_end = index
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                statement = stripped
                while not statement.rstrip().endswith(";"):
                    index += 1
                    statement += " " + self.lines[index].strip()
                words = statement.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if place:
                    self.components[unescape(words[1])] = (words[2], int(place.group(2)), int(place.group(3)),
                                                           place.group(4))
            elif section == "VIAS" and stripped.startswith("- "):
                statement = stripped
                while not statement.rstrip().endswith(";"):
                    index += 1
                    statement += " " + self.lines[index].strip()
                self.def_vias[statement.split()[1]] = statement
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    self.net_spans[current] = [index, index]
                if current is not None:
                    self.net_spans[current][1] = index
                    if stripped.endswith(";"):
                        current = None
            index += 1
        if self.nets_start is None or self.nets_end is None:
            fail(f"{path} has no NETS section")

    def statement(self, net):
        if net not in self.net_spans:
            fail(f"net {net} is not in the DEF")
        first, last = self.net_spans[net]
        return " ".join(line.strip() for line in self.lines[first:last + 1])


# Names stay as the DEF writes them, escapes included.
def unescape(name):
    return name


def escape(name):
    return name


# A net statement: its pins, its options and its wiring as pieces. A piece is
# one segment, via or patch, with its layer, its text and its rectangles.
class Net:
    def __init__(self, name, statement, design, library):
        self.name = name
        self.design = design
        self.library = library
        body = statement.strip()
        if not body.startswith("- ") or not body.endswith(";"):
            fail(f"net {name}: statement not understood")
        body = body[2:-1].strip()
        body = body[len(body.split()[0]):].strip()
        self.pins = []
        while body.startswith("("):
            close = body.index(")")
            words = body[1:close].split()
            self.pins.append((unescape(words[0]), words[1]))
            body = body[close + 1:].strip()
        self.options = []
        self.pieces = []
        parts = re.split(r"(?=\+ )", body)
        for part in parts:
            part = part.strip()
            if not part:
                continue
            if part.startswith("+ ROUTED"):
                self.read_wiring(part[len("+ ROUTED"):])
            else:
                self.options.append(part)

    def read_wiring(self, text):
        for path in re.split(r"\bNEW\b", text):
            tokens = path.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            if layer not in ROUTING:
                fail(f"net {self.name}: wiring on {layer} not understood")
            position = 1
            taper = False
            if position < len(tokens) and tokens[position] == "TAPER":
                taper = True
                position += 1
            points = []
            last = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    last = (x, y)
                    points.append((x, y, extension))
                    position = close + 1
                elif token == "RECT":
                    close = tokens.index(")", position)
                    offsets = [int(value) for value in tokens[position + 2:close]]
                    x, y = last
                    self.add_piece(layer, f"{layer} ( {x} {y} ) RECT ( {' '.join(map(str, offsets))} )",
                                   [(layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))],
                                   {"kind": "rect", "point": (x, y), "offsets": offsets})
                    points = []
                    position = close + 1
                elif token == "MASK":
                    fail(f"net {self.name}: MASK in wiring not understood")
                else:
                    via = token
                    x, y = last
                    self.add_via(layer, via, x, y)
                    layer = self.via_top(via, layer)
                    points = [(x, y, None)]
                    position += 1
                if len(points) == 2:
                    self.add_segment(layer, points[0], points[1], taper)
                    points = [points[1]]

    def via_shapes(self, via):
        scale = self.design.units
        if via in self.library.vias:
            return [(layer, tuple(round(value * scale) for value in box)) for layer, box in self.library.vias[via]]
        if via in self.design.def_vias:
            statement = self.design.def_vias[via]
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
            if shapes:
                return shapes
        fail(f"net {self.name}: via {via} has no shapes that the script reads")

    def via_top(self, via, layer):
        metals = sorted({shape_layer for shape_layer, _ in self.via_shapes(via) if shape_layer in ROUTING},
                        key=ROUTING.index)
        if layer not in metals or len(metals) != 2:
            fail(f"net {self.name}: via {via} does not join {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def add_via(self, layer, via, x, y):
        shapes = [(shape_layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                  for shape_layer, box in self.via_shapes(via)]
        self.add_piece(layer, f"{layer} ( {x} {y} ) {via}", shapes, {"kind": "via", "point": (x, y), "via": via})

    def add_segment(self, layer, start, end, taper):
        half = round(self.library.width[layer] * self.design.units / 2)
        (x1, y1, ext1), (x2, y2, ext2) = start, end
        if x1 > x2 or y1 > y2:
            (x1, y1, ext1), (x2, y2, ext2) = (x2, y2, ext2), (x1, y1, ext1)
        ext1 = half if ext1 is None else ext1
        ext2 = half if ext2 is None else ext2
        if x1 == x2:
            box = (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
        elif y1 == y2:
            box = (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
        else:
            fail(f"net {self.name}: diagonal wire")
        text = f"{layer}{' TAPER' if taper else ''} ( {start[0]} {start[1]}{'' if start[2] is None else ' ' + str(start[2])} ) " \
               f"( {end[0]} {end[1]}{'' if end[2] is None else ' ' + str(end[2])} )"
        self.add_piece(layer, text, [(layer, box)], {"kind": "segment", "points": (start, end), "taper": taper})

    def add_piece(self, layer, text, shapes, form=None):
        self.pieces.append({"layer": layer, "text": text, "shapes": shapes, "form": form or {}})

    def layers(self, pieces=None):
        found = set()
        for piece in self.pieces if pieces is None else pieces:
            found.update(layer for layer, _ in piece["shapes"] if layer in ROUTING or layer in CUTS)
        return found

    def text(self):
        pins = " ".join(f"( {escape(inst)} {pin} )" if inst != "PIN" else f"( PIN {pin} )" for inst, pin in self.pins)
        lines = [f"    - {escape(self.name)} {pins}"]
        lines += [f"      {option}" for option in self.options]
        for index, piece in enumerate(self.pieces):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {piece['text']}")
        lines[-1] += " ;"
        return "\n".join(lines)


# Pin shapes of placed cells, in database units
def transform(box, orient, x, y, width, height):
    x1, y1, x2, y2 = box
    if orient == "N":
        result = (x1, y1, x2, y2)
    elif orient == "FS":
        result = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        result = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        result = (width - x2, y1, width - x1, y2)
    else:
        fail(f"orientation {orient} not understood")
    return (x + result[0], y + result[1], x + result[2], y + result[3])


def pin_shapes(design, library, inst, pin):
    if inst == "PIN":
        return []
    if inst not in design.components:
        fail(f"component {inst} is not placed in the DEF")
    master, x, y, orient = design.components[inst]
    if master not in library.pins or pin not in library.pins[master]:
        fail(f"{master} has no pin {pin} in the LEF")
    scale = design.units
    width, height = (round(value * scale) for value in library.sizes[master])
    return [(layer, transform(tuple(round(value * scale) for value in box), orient, x, y, width, height))
            for layer, box in library.pins[master][pin]]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def shapes_touch(first, second):
    return any(layer_a == layer_b and touch(box_a, box_b) for layer_a, box_a in first for layer_b, box_b in second)


# Wiring that served removed pins alone
# Nodes are pieces and pins. A piece lies on the paths among a set of pins
# where its block of the wiring graph lies on the block-cut tree's paths among
# them. The branch of a removed pin is what lies on the paths among all the
# pins and not on those among the remaining ones. A patch or stub off the
# paths goes with the branch that it hangs from, and stays otherwise.
def prune(net, remaining, removed):
    # A net left with one pin needs no wiring at all, not even its pin's via.
    if removed and len(remaining) < 2:
        return []
    pins = remaining + removed
    nodes = list(range(len(net.pieces))) + [("pin", index) for index in range(len(pins))]
    shapes = {index: piece["shapes"] for index, piece in enumerate(net.pieces)}
    for index, pin in enumerate(pins):
        shapes[("pin", index)] = pin
    adjacent = {node: set() for node in nodes}
    for position, first in enumerate(nodes):
        for second in nodes[position + 1:]:
            if shapes_touch(shapes[first], shapes[second]):
                adjacent[first].add(second)
                adjacent[second].add(first)
    blocks = biconnected_blocks(nodes, adjacent)

    def on_paths(terminals):
        pieces = set()
        for block in steiner_blocks(blocks, terminals):
            pieces.update(node for node in blocks[block] if not isinstance(node, tuple))
        return pieces

    every = on_paths([("pin", index) for index in range(len(pins))])
    rest = on_paths([("pin", index) for index in range(len(remaining))])
    branch = every - rest
    gone = set(branch)
    off_paths = {node for node in nodes if not isinstance(node, tuple) and node not in every}
    seen = set()
    for start in off_paths:
        if start in seen:
            continue
        component = {start}
        frontier = [start]
        while frontier:
            current = frontier.pop()
            for neighbour in adjacent[current]:
                if neighbour in off_paths and neighbour not in component:
                    component.add(neighbour)
                    frontier.append(neighbour)
        seen |= component
        anchors = {neighbour for node in component for neighbour in adjacent[node]} - component
        if anchors and anchors <= branch:
            gone |= component

    # A drop that lands on a wire of the kept paths, such as a via from a tie
    # net's rail to a removed pin, closes a ring with that wire and so lies
    # in a kept block. It goes too where the remaining pins stay joined as
    # they were without it.
    remaining_nodes = [("pin", index) for index in range(len(remaining))]
    removed_nodes = {("pin", len(remaining) + index) for index in range(len(removed))}

    def groups(without):
        label = {}
        for start in remaining_nodes:
            if start in label:
                continue
            label[start] = start
            frontier = [start]
            while frontier:
                current = frontier.pop()
                for neighbour in adjacent[current]:
                    if neighbour in without or neighbour in removed_nodes or neighbour in label:
                        continue
                    label[neighbour] = start
                    frontier.append(neighbour)
        return {node: label[node] for node in remaining_nodes}

    reference = groups(gone)
    changed = True
    while changed:
        changed = False
        for node in nodes:
            if isinstance(node, tuple) or node in gone:
                continue
            if any(neighbour in remaining_nodes for neighbour in adjacent[node]):
                continue
            if not any(neighbour in removed_nodes or neighbour in gone for neighbour in adjacent[node]):
                continue
            if groups(gone | {node}) == reference:
                gone.add(node)
                changed = True
    return [piece for index, piece in enumerate(net.pieces) if index not in gone]


def biconnected_blocks(nodes, adjacent):
    index = {}
    low = {}
    stack = []
    blocks = []
    counter = [0]
    for root in nodes:
        if root in index:
            continue
        index[root] = low[root] = counter[0]
        counter[0] += 1
        if not adjacent[root]:
            blocks.append({root})
            continue
        work = [(root, None, iter(adjacent[root]))]
        while work:
            node, parent, neighbours = work[-1]
            advanced = False
            for neighbour in neighbours:
                if neighbour not in index:
                    index[neighbour] = low[neighbour] = counter[0]
                    counter[0] += 1
                    stack.append((node, neighbour))
                    work.append((neighbour, node, iter(adjacent[neighbour])))
                    advanced = True
                    break
                elif neighbour != parent and index[neighbour] < index[node]:
                    stack.append((node, neighbour))
                    low[node] = min(low[node], index[neighbour])
            if advanced:
                continue
            work.pop()
            if parent is not None:
                low[parent] = min(low[parent], low[node])
                if low[node] >= index[parent]:
                    block = set()
                    while stack:
                        edge = stack.pop()
                        block.update(edge)
                        if edge == (parent, node):
                            break
                    blocks.append(block)
    return blocks


def steiner_blocks(blocks, terminals):
    # Block-cut tree: blocks joined through shared nodes
    membership = collections.defaultdict(set)
    for number, block in enumerate(blocks):
        for node in block:
            membership[node].add(number)
    tree = collections.defaultdict(set)
    for node, numbers in membership.items():
        if len(numbers) > 1:
            for number in numbers:
                tree[("block", number)].add(("cut", node))
                tree[("cut", node)].add(("block", number))
    marked = set()
    for terminal in terminals:
        for number in membership[terminal]:
            marked.add(("block", number))
    vertices = set(tree) | marked
    # Peel leaves that hold no terminal
    degree = {vertex: len(tree[vertex]) for vertex in vertices}
    removed = set()
    queue = [vertex for vertex in vertices if degree[vertex] <= 1 and vertex not in marked]
    while queue:
        vertex = queue.pop()
        if vertex in removed:
            continue
        removed.add(vertex)
        for neighbour in tree[vertex]:
            if neighbour in removed:
                continue
            degree[neighbour] -= 1
            if degree[neighbour] <= 1 and neighbour not in marked:
                queue.append(neighbour)
    keep = {vertex[1] for vertex in vertices - removed if vertex[0] == "block"}
    # A lone terminal keeps only its own block
    return keep


def connected(net, pin_nodes):
    nodes = [piece["shapes"] for piece in net.pieces] + pin_nodes
    seen = {len(net.pieces)} if pin_nodes else set()
    frontier = list(seen)
    while frontier:
        current = frontier.pop()
        for other in range(len(nodes)):
            if other not in seen and shapes_touch(nodes[current], nodes[other]):
                seen.add(other)
                frontier.append(other)
    return all(len(net.pieces) + index in seen for index in range(len(pin_nodes)))


# Edit list: INSTANCE PIN FROM_NET TO_NET, with - for no net
def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4:
                fail(f"{path}:{number}: want INSTANCE PIN FROM TO")
            edits.append(tuple(words))
    return edits


def edit(arguments):
    library = read_library(arguments.lef)
    design = Design(arguments.def_file)
    edits = read_edits(arguments.edits)

    touched = []
    for inst, pin, source, target in edits:
        for net in (source, target):
            if net != "-" and net not in touched:
                touched.append(net)
    nets = {}
    before = {}
    for name in touched:
        if name in design.net_spans:
            nets[name] = Net(name, design.statement(name), design, library)
        else:
            nets[name] = Net(name, f"- {name} + USE SIGNAL ;", design, library)
        before[name] = (sorted(nets[name].layers(), key=layer_order), len(nets[name].pieces))

    # Pin moves
    for inst, pin, source, target in edits:
        if source != "-":
            if (inst, pin) not in nets[source].pins:
                fail(f"{inst}/{pin} is not on {source}")
            nets[source].pins.remove((inst, pin))
        if target != "-":
            if any((inst, pin) in net.pins for net in nets.values()):
                fail(f"{inst}/{pin} would be on two nets")
            nets[target].pins.append((inst, pin))

    # Wiring that served only a removed pin goes, and every other shape stays.
    removed_layers = {}
    report = []
    for name, net in nets.items():
        pin_nodes = [pin_shapes(design, library, inst, pin) for inst, pin in net.pins]
        cut_nodes = [pin_shapes(design, library, inst, pin) for inst, pin, source, _ in edits if source == name]
        pruned = prune(net, pin_nodes, cut_nodes)
        gone = [piece for piece in net.pieces if piece not in pruned]
        removed_layers[name] = sorted(net.layers(gone), key=layer_order)
        net.pieces = pruned
        open_now = len(net.pins) > 1 and not connected(net, pin_nodes)
        report.append((name, before[name], removed_layers[name], len(gone), len(net.pieces), open_now))

    # Edited DEF: the touched nets rewritten in place, new ones before END NETS
    output = []
    written = set()
    index = 0
    lines = design.lines
    spans = {first: (name, last) for name, (first, last) in design.net_spans.items() if name in nets}
    new_nets = [name for name in nets if name not in design.net_spans]
    while index < len(lines):
        if index == design.nets_start:
            count = int(lines[index].split()[1]) + len(new_nets)
            output.append(f"NETS {count} ;")
        elif index in spans:
            name, last = spans[index]
            output.append(nets[name].text())
            written.add(name)
            index = last
        elif index == design.nets_end:
            for name in new_nets:
                output.append(nets[name].text())
            output.append(lines[index])
        else:
            output.append(lines[index])
        index += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))

    with open(arguments.report, "w") as handle:
        handle.write("# net  layers in the start  layers of removed wiring  pieces removed  pieces kept  open\n")
        for name, (layers, count), gone_layers, gone, kept, open_now in report:
            handle.write(f"{name}  {','.join(layers) or '-'}  {','.join(gone_layers) or '-'}  {gone}  {kept}  "
                         f"{'open' if open_now else 'joined'}\n")
    high = [name for name, _, gone_layers, _, _, _ in report if any(layer_order(layer) >= layer_order("V5")
                                                                    for layer in gone_layers)]
    if high:
        fail(f"wiring removed on V5 or above from {', '.join(high)}")
    print(f"PASS metal eco edit: {len(edits)} pin moves on {len(nets)} nets, {arguments.out}")
    with open(arguments.route_nets, "w") as handle:
        for name, *_rest, open_now in report:
            if open_now:
                handle.write(f"{name}\n")


def layer_order(layer):
    order = []
    for index in range(1, 10):
        order += [f"M{index}", f"V{index}"]
    return order.index(layer) if layer in order else -1


# Scratch DEF: every net but those to route becomes special, its shapes
# special wires, so the router takes them as fixed.
def scratch(arguments):
    library = read_library(arguments.lef)
    design = Design(arguments.def_file)
    with open(arguments.route_nets) as handle:
        route = [line.strip() for line in handle if line.strip()]
    for name in route:
        if name not in design.net_spans:
            fail(f"net {name} to route is not in the edited DEF")
    held = []
    for name in design.net_spans:
        if name in route:
            continue
        net = Net(name, design.statement(name), design, library)
        held.append(net)
    output = []
    index = 0
    lines = design.lines
    special_start = next(number for number, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = next(number for number, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    while index < len(lines):
        line = lines[index]
        if index == special_start:
            output.append(f"SPECIALNETS {int(line.split()[1]) + len(held)} ;")
        elif index == special_end:
            for net in held:
                output.append(special_text(net))
            output.append(line)
        elif index == design.nets_start:
            output.append(f"NETS {len(route)} ;")
            for name in route:
                first, last = design.net_spans[name]
                output.extend(lines[first:last + 1])
            index = design.nets_end
            output.append(lines[index])
        else:
            output.append(line)
        index += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"PASS metal eco scratch: {len(route)} nets to route, {len(held)} held as special, {arguments.out}")


def special_text(net):
    pins = " ".join(f"( {escape(inst)} {pin} )" if inst != "PIN" else f"( PIN {pin} )" for inst, pin in net.pins)
    use = next((option for option in net.options if option.startswith("+ USE")), "+ USE SIGNAL")
    lines = [f"    - {escape(net.name)} {pins} {use}"]
    vias = []
    for piece in net.pieces:
        via = re.fullmatch(r"(\w+) \( (-?\d+) (-?\d+) \) (\w+)", piece["text"])
        if via:
            vias.append(f"{via.group(1)} 0 ( {via.group(2)} {via.group(3)} ) {via.group(4)}")
        else:
            layer, box = piece["shapes"][0]
            lines.append(f"      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    for index, text in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {text}")
    lines[-1] += " ;"
    return "\n".join(lines)


# Splice: the routed scratch DEF gives each routed net its wiring. The router
# may join or split the segments that it keeps, so the kept wiring is held by
# area: every kept shape must lie within the routed wiring of its layer, and
# wiring outside the kept shapes may not lie above the highest layer allowed.
def covered(box, boxes):
    inside = [(max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))
              for other in boxes]
    inside = [part for part in inside if part[0] < part[2] and part[1] < part[3]]
    xs = sorted({value for part in inside for value in (part[0], part[2])} | {box[0], box[2]})
    ys = sorted({value for part in inside for value in (part[1], part[3])} | {box[1], box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right <= box[0] or left >= box[2] or top <= box[1] or bottom >= box[3]:
                continue
            if not any(part[0] <= left and right <= part[2] and part[1] <= bottom and top <= part[3] for part in inside):
                return False
    return True


def by_layer(pieces):
    layers = collections.defaultdict(list)
    for piece in pieces:
        for layer, box in piece["shapes"]:
            layers[layer].append(box)
    return layers


def splice(arguments):
    library = read_library(arguments.lef)
    edited = Design(arguments.def_file)
    routed = Design(arguments.routed)
    with open(arguments.route_nets) as handle:
        route = [line.strip() for line in handle if line.strip()]
    top = layer_order(arguments.top_layer)
    problems = []
    nets = {}
    summary = []
    for name in route:
        kept = Net(name, edited.statement(name), edited, library)
        result = Net(name, routed.statement(name), routed, library)
        if sorted(kept.pins) != sorted(result.pins):
            problems.append(f"{name}: the router changed its pins")
        routed_layers = by_layer(result.pieces)
        kept_layers = by_layer(kept.pieces)
        lost = [(layer, box) for layer, boxes in kept_layers.items() for box in boxes
                if not covered(box, routed_layers.get(layer, []))]
        if lost:
            problems.append(f"{name}: the router took away kept wiring on "
                            f"{','.join(sorted({layer for layer, _ in lost}, key=layer_order))}")
        new = [piece for piece in result.pieces
               if not all(covered(box, kept_layers.get(layer, [])) for layer, box in piece["shapes"])]
        high = sorted((layer for layer in kept.layers(new) if layer_order(layer) > top), key=layer_order)
        if high:
            problems.append(f"{name}: new wiring on {','.join(high)}")
        kept.pieces = result.pieces
        pin_nodes = [pin_shapes(edited, library, inst, pin) for inst, pin in kept.pins]
        if not connected(kept, pin_nodes):
            problems.append(f"{name}: still open after the splice")
        nets[name] = kept
        summary.append(f"{name}  {len(new)} new pieces on {','.join(sorted(kept.layers(new), key=layer_order)) or '-'}")
    output = []
    index = 0
    spans = {edited.net_spans[name][0]: name for name in route}
    while index < len(edited.lines):
        if index in spans:
            name = spans[index]
            output.append(nets[name].text())
            index = edited.net_spans[name][1]
        else:
            output.append(edited.lines[index])
        index += 1
    with open(arguments.report, "w") as handle:
        handle.write("# net  new wiring\n" + "\n".join(summary) + "\n")
    if problems:
        fail("; ".join(problems))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"PASS metal eco splice: {len(route)} nets, kept wiring whole, new wiring at {arguments.top_layer} or below, "
          f"{arguments.out}")


# Edit script for the router's database: the pin moves, new nets, and the
# wiring of every routed net as the spliced DEF gives it, so that the layout
# keeps the start database's order of cells, nets and pins.
def script(arguments):
    library = read_library(arguments.lef)
    design = Design(arguments.def_file)
    edits = read_edits(arguments.edits)
    with open(arguments.route_nets) as handle:
        route = [line.strip() for line in handle if line.strip()]
    out = ["# Written by scripts/metal_eco.py from the edit list and the spliced DEF",
           "set block [ord::get_db_block]", "set tech [[ord::get_db] getTech]",
           "proc eco_net {name} {",
           "    set net [$::block findNet $name]",
           "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }",
           "    return $net",
           "}",
           "# Spares and their tie nets are dont_touch, which holds their pins too;",
           "# the hold is lifted for the edit and put back after it.",
           "set eco_held {}",
           "proc eco_free {object} {",
           "    if {[$object isDoNotTouch]} { $object setDoNotTouch 0; lappend ::eco_held $object }",
           "}",
           "proc eco_iterm {inst pin} {",
           "    set cell [$::block findInst $inst]",
           "    if {$cell eq \"NULL\"} { error \"no instance $inst\" }",
           "    eco_free $cell",
           "    set iterm [$cell findITerm $pin]",
           "    if {$iterm eq \"NULL\"} { error \"no pin $inst/$pin\" }",
           "    return $iterm",
           "}"]
    for inst, pin, source, target in edits:
        out.append(f"set iterm [eco_iterm {{{inst}}} {pin}]")
        if source != "-":
            out.append(f"if {{[[$iterm getNet] getName] ne {{{source}}}}} {{ error \"{inst}/{pin} is not on {source}\" }}")
            out.append("eco_free [$iterm getNet]")
            out.append("$iterm disconnect")
        if target != "-":
            out.append(f"eco_free [eco_net {{{target}}}]")
            out.append(f"$iterm connect [eco_net {{{target}}}]")
    touched = sorted({net for _, _, source, target in edits for net in (source, target) if net != "-"})
    for name in touched:
        net = Net(name, design.statement(name), design, library)
        out.append(f"set net [eco_net {{{name}}}]")
        out.append("eco_free $net")
        out.append("if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }")
        if not net.pieces:
            continue
        out.append("set wire [odb::dbWire_create $net]")
        out.append("set encoder [odb::dbWireEncoder]")
        out.append("$encoder begin $wire")
        for piece in net.pieces:
            form = piece["form"]
            layer = piece["layer"]
            out.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
            if form["kind"] == "segment":
                if form["taper"]:
                    fail(f"net {name}: tapered wiring is not written")
                for x, y, extension in form["points"]:
                    out.append(f"$encoder addPoint {x} {y}" + ("" if extension is None else f" {extension}"))
            elif form["kind"] == "via":
                x, y = form["point"]
                out.append(f"$encoder addPoint {x} {y}")
                if form["via"] in library.vias:
                    out.append(f"$encoder addTechVia [$tech findVia {form['via']}]")
                else:
                    out.append(f"$encoder addVia [$block findVia {form['via']}]")
            else:
                x, y = form["point"]
                out.append(f"$encoder addPoint {x} {y}")
                out.append(f"$encoder addRect {' '.join(map(str, form['offsets']))}")
        out.append("$encoder end")
    out.append("foreach object $eco_held { $object setDoNotTouch 1 }")
    out.append(f"puts \"metal eco: {len(edits)} pin moves, wiring of {len(touched)} nets\"")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"PASS metal eco script: {len(edits)} pin moves, {len(touched)} nets, {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    edit_command = commands.add_parser("edit")
    edit_command.add_argument("--def", dest="def_file", required=True)
    edit_command.add_argument("--lef", action="append", required=True)
    edit_command.add_argument("--edits", required=True)
    edit_command.add_argument("--out", required=True)
    edit_command.add_argument("--report", required=True)
    edit_command.add_argument("--route-nets", required=True)
    scratch_command = commands.add_parser("scratch")
    scratch_command.add_argument("--def", dest="def_file", required=True)
    scratch_command.add_argument("--lef", action="append", required=True)
    scratch_command.add_argument("--route-nets", required=True)
    scratch_command.add_argument("--out", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--def", dest="def_file", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--lef", action="append", required=True)
    splice_command.add_argument("--route-nets", required=True)
    splice_command.add_argument("--top-layer", default="M5")
    splice_command.add_argument("--out", required=True)
    splice_command.add_argument("--report", required=True)
    script_command = commands.add_parser("script")
    script_command.add_argument("--def", dest="def_file", required=True, help="the spliced DEF")
    script_command.add_argument("--lef", action="append", required=True)
    script_command.add_argument("--edits", required=True)
    script_command.add_argument("--route-nets", required=True)
    script_command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"edit": edit, "scratch": scratch, "splice": splice, "script": script}[arguments.command](arguments)


if __name__ == "__main__":
    main()
