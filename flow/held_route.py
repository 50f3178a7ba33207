#!/usr/bin/env python3
"""Route an ECO's changed nets with every other net of the routed DEF held as special wiring."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = WIRING | {"SHIELD"}
SPECIAL_PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NOT_HANDLED = {"SUBNET", "SHIELDNET", "VPIN", "RECT", "POLYGON", "VIA"}
WIRING_START = re.compile(r"(?<!\S)\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)(?!\S)")

# Keep-out around clock wires, in database units added to each side of their wires on the clock layers.
# A held net carries no non-default rule, so without it the router may lay a new wire on the track next to a
# clock wire, at minimum spacing, and the coupling moves the clock's insertion. Each keep-out makes the held
# shape wider than the layer's minimum width, so the wide-metal spacing of the technology (72 nm on M4 to M7)
# applies from its edge: the router then leaves the two tracks on each side of a clock wire free.
CLOCK_KEEPOUT = {"M4": 1, "M5": 1, "M6": 40, "M7": 40}


class DefError(Exception):
    pass


# Technology

def read_technology(lef_path):
    """Default width of each routing layer, in microns, and the routing layers of each via."""
    text = Path(lef_path).read_text()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r"^\s*NONDEFAULTRULE\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", "", text, flags=re.M | re.S)
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and width:
            widths[match.group(1)] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
        vias[match.group(1)] = [layer for layer in layers if layer in widths]
    if not widths:
        raise DefError(f"{lef_path} defines no routing layer with a width")
    return widths, vias


class Design:
    """Units, vias and non-default rules that the wiring of a DEF refers to."""

    def __init__(self, lef_path):
        self.lef_widths, self.vias = read_technology(lef_path)
        self.units = None
        self.widths = {}
        self.rules = {}

    def set_units(self, words):
        self.units = int(words[3])
        self.widths = {layer: round(width * self.units) for layer, width in self.lef_widths.items()}

    def add_def_via(self, words):
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
        self.vias[words[1]] = sorted({layer for layer in layers if layer in self.widths})

    def add_rule(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    def width(self, layer, rule):
        if layer not in self.widths:
            raise DefError(f"layer {layer} is no routing layer of the technology LEF")
        if rule is not None:
            if rule not in self.rules:
                raise DefError(f"non-default rule {rule} is not in the DEF")
            return self.rules[rule].get(layer, self.widths[layer])
        return self.widths[layer]

    def other_layer(self, via, layer):
        layers = [name for name in self.vias.get(via, []) if name != layer]
        if len(layers) != 1:
            raise DefError(f"via {via} does not lead from {layer} to one other routing layer")
        return layers[0]


# Reading

def statements(lines):
    """Group the lines of a DEF section into statements, each a list of lines."""
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []
    if statement:
        raise DefError(f"statement without its closing ';': {statement[0].strip()[:80]}")


class Net:
    """One statement of NETS or SPECIALNETS: its connections, other options and wiring."""

    def __init__(self, lines, special):
        self.lines = lines
        self.special = special
        words = " ".join(lines).split()
        if len(words) < 3 or words[0] != "-" or words[-1] != ";":
            raise DefError(f"unreadable net statement: {lines[0].strip()[:80]}")
        self.name = words[1]
        self.connections = []
        self.options = []
        self.rule = None
        self.wiring = []
        self.extra = []

        # Options begin at each '+', except those inside special wiring
        end = len(words) - 1
        starts = [index for index, word in enumerate(words) if word == "+"]
        if special:
            starts = [index for index in starts if words[index + 1] not in SPECIAL_PATH_OPTIONS]
        starts.append(end)
        self._read_connections(words, 2, starts[0])
        for start, stop in zip(starts, starts[1:]):
            keyword = words[start + 1]
            if keyword in SPECIAL_WIRING:
                self.wiring.append(words[start + 1:stop])
            elif keyword == "SYNTHESIZED":
                self.connections[-1] += " + SYNTHESIZED"
                self._read_connections(words, start + 2, stop)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                self.extra.append(words[start + 1:stop])
            elif keyword in NOT_HANDLED:
                raise DefError(f"net {self.name}: '+ {keyword}' is not handled")
            else:
                if keyword == "NONDEFAULTRULE":
                    self.rule = words[start + 2]
                self.options.append(words[start:stop])

    def _read_connections(self, words, index, stop):
        while index < stop:
            if words[index] != "(":
                raise DefError(f"net {self.name}: unexpected '{words[index]}'")
            close = words.index(")", index)
            self.connections.append(" ".join(words[index:close + 1]))
            index = close + 1

    @property
    def clock(self):
        return self.rule is not None or any(option[1:3] == ["USE", "CLOCK"] for option in self.options)

    @property
    def routed(self):
        return any(len(wiring) > 1 for wiring in self.wiring)

    def connection_keys(self):
        return sorted(" ".join(item.replace("+ SYNTHESIZED", "").split()) for item in self.connections)


def read_net_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    if not names:
        raise DefError(f"{path} lists no net")
    return names


def read_def(path, design):
    """Walk a DEF once: lines outside the net sections as ('line', line), each net as ('net', Net).

    Units, vias and non-default rules go into the design on the way, ahead of the nets that use them.
    """
    section = None
    block = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.set_units(words)
                elif len(words) == 3 and words[0] in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
                    section = words[0]
                    block = []
                yield "line", line
                continue
            if line.startswith("END ") and line.split()[1:2] == [section]:
                if block and section in ("NETS", "SPECIALNETS"):
                    raise DefError(f"{path}: {section} ends inside the statement of {block[0].strip()[:60]}")
                for statement in statements(block):
                    words = " ".join(statement).split()
                    if section == "VIAS":
                        design.add_def_via(words)
                    else:
                        design.add_rule(words)
                section = None
                block = []
                yield "line", line
                continue
            if section in ("VIAS", "NONDEFAULTRULES"):
                block.append(line)
                yield "line", line
                continue
            block.append(line)
            if line.rstrip().endswith(";"):
                yield "net", Net(block, section == "SPECIALNETS")
                block = []
    if design.units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")


# Geometry
# Shapes are kept in doubled database units, so that half widths stay whole: a wire or patch is
# (layer, left, bottom, right, top) and a via ("via", name, orientation, x, y).

def point(words, index, last):
    """Read '( x y [ext] )' at words[index]; '*' repeats the last point's value."""
    if words[index + 3] == ")":
        x, y, extension, close = words[index + 1], words[index + 2], None, index + 3
    else:
        x, y, extension, close = words[index + 1], words[index + 2], int(words[index + 3]), index + 4
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    return (x, y), extension, close + 1


def segment_box(start, end, width, start_extension, end_extension, layer, net):
    """Rectangle of a wire segment; the extensions past its ends are in doubled units."""
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise DefError(f"net {net}: diagonal wire on {layer} from {start} to {end}")
    if (x1, y1) > (x2, y2):
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        start_extension, end_extension = end_extension, start_extension
    if x1 == x2 and y1 != y2:
        return (layer, 2 * x1 - width, 2 * y1 - start_extension, 2 * x1 + width, 2 * y2 + end_extension)
    return (layer, 2 * x1 - start_extension, 2 * y1 - width, 2 * x2 + end_extension, 2 * y1 + width)


def regular_shapes(net, design):
    """Shapes of a net's regular wiring, each wire end extended by half its width as the DEF reads it."""
    shapes = []
    for wiring in net.wiring:
        if wiring[0] not in WIRING:
            raise DefError(f"net {net.name}: '+ {wiring[0]}' in regular wiring")
        index = 1
        count = len(wiring)
        while index < count:
            if wiring[index] == "NEW":
                index += 1
            layer = wiring[index]
            index += 1
            rule = net.rule
            if wiring[index] == "TAPER":
                rule = None
                index += 1
            elif wiring[index] == "TAPERRULE":
                rule = wiring[index + 1]
                index += 2
            if wiring[index] in ("STYLE", "MASK"):
                raise DefError(f"net {net.name}: {wiring[index]} in regular wiring is not handled")
            width = design.width(layer, rule)
            last = None
            last_extension = width
            while index < count and wiring[index] != "NEW":
                word = wiring[index]
                if word == "(":
                    here, extension, index = point(wiring, index, last)
                    extension = width if extension is None else 2 * extension
                    if last is not None:
                        shapes.append(segment_box(last, here, width, last_extension, extension, layer, net.name))
                    last, last_extension = here, extension
                elif word == "RECT":
                    left, bottom, right, top = (int(value) for value in wiring[index + 2:index + 6])
                    shapes.append((layer, 2 * (last[0] + left), 2 * (last[1] + bottom),
                                   2 * (last[0] + right), 2 * (last[1] + top)))
                    index += 7
                elif word == "VIRTUAL":
                    last, _, index = point(wiring, index + 1, last)
                    last_extension = width
                elif word == "MASK":
                    raise DefError(f"net {net.name}: MASK in regular wiring is not handled")
                else:
                    orient = "N"
                    index += 1
                    if index < count and wiring[index] in ORIENTS:
                        orient = wiring[index]
                        index += 1
                    shapes.append(("via", word, orient, last[0], last[1]))
                    if index < count and wiring[index] == "(":
                        layer = design.other_layer(word, layer)
                        width = design.width(layer, rule)
                        last_extension = width
    return shapes


def special_shapes(net, design):
    """Shapes of a net's special wiring, whose wire ends are not extended unless a point says so."""
    shapes = []
    for wiring in net.wiring:
        index = 2 if wiring[0] == "SHIELD" else 1
        count = len(wiring)
        while index < count:
            if wiring[index] == "NEW":
                index += 1
            layer, width = wiring[index], int(wiring[index + 1])
            index += 2
            last = None
            last_extension = 0
            while index < count and wiring[index] != "NEW":
                word = wiring[index]
                if word == "+":
                    index += 3
                elif word == "MASK":
                    index += 2
                elif word == "(":
                    here, extension, index = point(wiring, index, last)
                    extension = 0 if extension is None else 2 * extension
                    if last is not None:
                        shapes.append(segment_box(last, here, width, last_extension, extension, layer, net.name))
                    last, last_extension = here, extension
                else:
                    via = [word]
                    index += 1
                    while index < count and wiring[index] not in ("(", "NEW", "+"):
                        via.append(wiring[index])
                        index += 1
                    if len(via) == 1 or via[1] not in ORIENTS:
                        via.insert(1, "N")
                    shapes.append(("via", *via, last[0], last[1]))
                    if index < count and wiring[index] == "(":
                        layer = design.other_layer(word, layer)
                        last_extension = 0
    for extra in net.extra:
        if extra[0] == "RECT":
            x1, y1, x2, y2 = (int(word) for word in extra[-8:] if word not in ("(", ")"))
            shapes.append((extra[1], 2 * min(x1, x2), 2 * min(y1, y2), 2 * max(x1, x2), 2 * max(y1, y2)))
        else:
            shapes.append(tuple(extra))
    return shapes


def held_shapes(net, design):
    """Shapes of a regular net as the scratch DEF holds them: clock wires with their keep-out."""
    shapes = regular_shapes(net, design)
    if not net.clock:
        return shapes
    held = []
    for shape in shapes:
        keepout = 2 * CLOCK_KEEPOUT.get(shape[0], 0)
        if shape[0] == "via" or not keepout:
            held.append(shape)
            continue
        layer, left, bottom, right, top = shape
        held.append((layer, left - keepout, bottom - keepout, right + keepout, top + keepout))
    return held


def fingerprint(shapes, connections):
    """Digest of a net's shapes, taken as a set, and of its connections."""
    text = repr(sorted(map(repr, set(shapes)))) + repr(connections)
    return hashlib.sha1(text.encode()).hexdigest()


def write_atomic(path, write):
    """Write next to the final name and move the file there only once it is complete."""
    temporary = Path(str(path) + ".partial")
    try:
        with open(temporary, "w") as handle:
            write(handle)
        os.replace(temporary, path)
    finally:
        if temporary.exists():
            temporary.unlink()


# Prepare

def statement_head(net, options):
    lines = []
    line = f"    - {net.name}"
    for item in net.connections + [" ".join(option) for option in options]:
        if len(line) + len(item) > 120:
            lines.append(line)
            line = "     "
        line += " " + item
    lines.append(line)
    return lines


def special_text(net, shapes, design):
    """A held net as a SPECIALNETS statement, each wire a path of its real width."""
    lines = statement_head(net, [option for option in net.options if option[1] != "NONDEFAULTRULE"])
    rectangles = []
    keyword = "      + ROUTED "
    for shape in shapes:
        if shape[0] == "via":
            _, via, orient, x, y = shape
            orient = "" if orient == "N" else f" {orient}"
            layer = (design.vias.get(via) or ["M1"])[0]
            lines.append(f"{keyword}{layer} 0 ( {x} {y} ) {via}{orient}")
            keyword = "      NEW "
            continue
        layer, left, bottom, right, top = shape
        if left % 2 or bottom % 2 or right % 2 or top % 2:
            raise DefError(f"net {net.name}: a shape on {layer} ends half-way between database units")
        left, bottom, right, top = left // 2, bottom // 2, right // 2, top // 2
        width_x, width_y = right - left, top - bottom
        # A path of odd width would be rounded where it is read, so such shapes go in as rectangles.
        if min(width_x, width_y) % 2:
            rectangles.append(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
            continue
        if width_x >= width_y:
            y = (bottom + top) // 2
            lines.append(f"{keyword}{layer} {width_y} ( {left} {y} ) ( {right} {y} )")
        else:
            x = (left + right) // 2
            lines.append(f"{keyword}{layer} {width_x} ( {x} {bottom} ) ( {x} {top} )")
        keyword = "      NEW "
    lines.extend(rectangles)
    return "\n".join(lines) + " ;\n"


def prepare(args):
    design = Design(args.lef)
    wanted = set(read_net_list(args.nets))
    kept_special = []
    changed = []
    held = 0
    expected = None

    # SPECIALNETS comes first, so its count is taken from the NETS header and checked at the end.
    # The supply nets wait in memory until then, and every other net streams through.
    def write(handle):
        nonlocal held, expected
        for kind, item in read_def(args.def_file, design):
            if kind == "net":
                net = item
                if net.special:
                    if net.name in wanted:
                        raise DefError(f"listed net {net.name} is a special net")
                    if expected is not None:
                        raise DefError(f"{args.def_file} has SPECIALNETS after NETS")
                    kept_special.append(net)
                elif net.name in wanted:
                    changed.append(net)
                else:
                    handle.write(special_text(net, held_shapes(net, design), design))
                    held += 1
                continue
            words = item.split()
            if words[:1] == ["SPECIALNETS"] or words[:2] == ["END", "SPECIALNETS"]:
                continue
            if words[:1] == ["NETS"]:
                expected = int(words[1]) - len(wanted)
                handle.write(f"SPECIALNETS {len(kept_special) + expected} ;\n")
                for net in kept_special:
                    handle.writelines(net.lines)
                continue
            if words[:2] == ["END", "NETS"]:
                handle.write("END SPECIALNETS\n")
                handle.write(f"NETS {len(changed)} ;\n")
                for net in changed:
                    handle.write("\n".join(statement_head(net, net.options)) + " ;\n")
            handle.write(item)
        missing = wanted - {net.name for net in changed}
        if missing:
            raise DefError(f"listed nets not in {args.def_file}: {' '.join(sorted(missing))}")
        if held != expected:
            raise DefError(f"{args.def_file} holds {held + len(changed)} nets, against its NETS header")

    write_atomic(args.out, write)
    print(f"prepare: {held} nets held as special wiring, {len(changed)} left to route, "
          f"{len(kept_special)} special nets kept")


# Splice

def wiring_start(net, source):
    """The statement's text, and the offset of the line where its wiring begins or None."""
    text = "".join(net.lines)
    match = WIRING_START.search(text)
    if not match:
        return text, None
    start = text.rfind("\n", 0, match.start()) + 1
    if text[start:match.start()].strip():
        raise DefError(f"net {net.name}: its wiring does not begin a line in {source}")
    return text, start


def read_routed(routed, lef, wanted):
    """New wiring and connections of the listed nets, and a digest of every other net."""
    design = Design(lef)
    prints = {}
    wiring = {}
    connections = {}
    for kind, net in read_def(routed, design):
        if kind != "net":
            continue
        if net.name in wanted:
            if net.special:
                raise DefError(f"listed net {net.name} is special in {routed}")
            text, start = wiring_start(net, routed)
            wiring[net.name] = text[start:] if start is not None and net.routed else None
            connections[net.name] = net.connection_keys()
        elif net.special:
            prints[net.name] = fingerprint(special_shapes(net, design), net.connection_keys())
        else:
            raise DefError(f"unlisted net {net.name} was left to the router in {routed}")
    missing = wanted - set(wiring)
    if missing:
        raise DefError(f"listed nets not in {routed}: {' '.join(sorted(missing))}")
    return prints, wiring, connections


def splice(args):
    wanted = set(read_net_list(args.nets))
    design = Design(args.lef)
    patched_prints = {}
    listed = []
    unrouted = []
    spliced = []

    # The routed scratch DEF is read in a second process while the patched one streams through here.
    # Every line of the patched DEF is copied as it is, but for the listed nets' wiring.
    def write(handle, routed):
        for kind, item in read_def(args.def_file, design):
            if kind == "line":
                handle.write(item)
                continue
            net = item
            if net.name not in wanted:
                shapes = special_shapes(net, design) if net.special else held_shapes(net, design)
                patched_prints[net.name] = fingerprint(shapes, net.connection_keys())
                handle.writelines(net.lines)
                continue
            listed.append(net.name)
            _, routed_wiring, routed_connections = routed.result()
            if net.connection_keys() != routed_connections[net.name]:
                raise DefError(f"listed net {net.name} has other connections in {args.routed}")
            wiring = routed_wiring[net.name]
            if wiring is None:
                if len(net.connections) > 1:
                    unrouted.append(net.name)
                handle.writelines(net.lines)
                continue
            text, start = wiring_start(net, args.def_file)
            if start is None:
                head = text.rstrip()
                head = head[:-1].rstrip() + "\n"
            else:
                head = text[:start]
            new = Net((head + wiring).splitlines(keepends=True), False)
            if new.options != net.options or new.connections != net.connections:
                raise DefError(f"net {net.name}: options after its wiring in {args.def_file}")
            handle.write(head + wiring)
            spliced.append(net.name)

        routed_prints = routed.result()[0]
        problems = []
        absent = wanted - set(listed)
        if absent:
            problems.append(f"listed nets not in {args.def_file}: {' '.join(sorted(absent))}")
        moved = sorted(name for name in patched_prints.keys() | routed_prints.keys()
                       if patched_prints.get(name) != routed_prints.get(name))
        if moved:
            problems.append(f"{len(moved)} unlisted nets differ from {args.def_file}: {' '.join(moved[:20])}")
        if unrouted:
            problems.append(f"{len(unrouted)} listed nets left unrouted: {' '.join(unrouted)}")
        if problems:
            raise DefError("; ".join(problems))

    with concurrent.futures.ProcessPoolExecutor(max_workers=1) as pool:
        routed = pool.submit(read_routed, args.routed, args.lef, wanted)
        write_atomic(args.out, lambda handle: write(handle, routed))
    print(f"splice: {len(spliced)} nets spliced into {args.out}, every other net's wiring as in {args.def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare", help="write the scratch DEF, every unlisted net special")
    prepare_parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    prepare_parser.add_argument("--nets", required=True, help="changed nets, one a line")
    prepare_parser.add_argument("--out", required=True, help="scratch DEF for the router")
    prepare_parser.add_argument("--lef", default=str(TECH_LEF), help="technology LEF")
    splice_parser = commands.add_parser("splice", help="copy the changed nets' new wiring into the patched DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    splice_parser.add_argument("--routed", required=True, help="scratch DEF after routing")
    splice_parser.add_argument("--nets", required=True, help="changed nets, one a line")
    splice_parser.add_argument("--out", required=True, help="patched DEF with the new wiring")
    splice_parser.add_argument("--lef", default=str(TECH_LEF), help="technology LEF")
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        else:
            splice(args)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"held_route {args.command}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
