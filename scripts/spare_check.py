#!/usr/bin/env python3
# ==============================================================
# spare_check.py   Spare groups and REVISION ties of a DEF
# ==============================================================
"""Usage: spare_check.py DEF --lef LEF... --chains CHAINS.txt
                      --summary SPARES.txt --reach UM --partner UM

SPARES.txt is the spare stage's own count of what it placed. Prints the
groups, cells, area, worst reach and partner distances, and exits 1 on
any miss.
"""
import argparse
import math
import re
import sys

# Members of a group: name, master, level of the inputs
MIX = (
    ("inv0", "INVx2_ASAP7_75t_R", "lo"),
    ("inv1", "INVx2_ASAP7_75t_R", "lo"),
    ("buf0", "BUFx4_ASAP7_75t_R", "lo"),
    ("nand0", "NAND2x1_ASAP7_75t_R", "hi"),
    ("nand1", "NAND2x1_ASAP7_75t_R", "hi"),
    ("nor0", "NOR2x1_ASAP7_75t_R", "lo"),
    ("nor1", "NOR2x1_ASAP7_75t_R", "lo"),
    ("aoi0", "AOI22x1_ASAP7_75t_R", "hi"),
    ("oai0", "OAI22x1_ASAP7_75t_R", "lo"),
    ("xor0", "XOR2x1_ASAP7_75t_R", "lo"),
    ("ff0", "SDFHx1_ASAP7_75t_R", "lo"),
    ("ff1", "SDFHx1_ASAP7_75t_R", "lo"),
)
TIES = {"hi": ("tiehi", "TIEHIx1_ASAP7_75t_R", "H"), "lo": ("tielo", "TIELOx1_ASAP7_75t_R", "L")}
TYPES = sorted({master for _, master, _ in MIX})
MEMBERS = {name: (master, level) for name, master, level in MIX}
MEMBERS.update({name: (master, None) for name, master, _ in TIES.values()})

SPARE = re.compile(r"^(spare_x\d+_y\d+)_(\w+)$")
REV_TIE = re.compile(r"^u_reg\.g_rev\[(\d+)\]\.u_rev_tie\.g_(lo|hi)\.u_tie$")
PARTNER = re.compile(r"^rev_partner_(\d+)$")
REV_BITS = 8
CLOCK_PORT = "clk_core"
PASS_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV|ICG)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SWAPPED = {"E", "W", "FE", "FW"}


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------
# LEF: sizes, classes and pins
# --------------------------------------------------------------
def read_lefs(paths):
    cells, name, pin = {}, None, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    cells[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    cells[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    cells[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name, pin = None, None
    return cells


# --------------------------------------------------------------
# DEF: units, components, pins and signal nets
# --------------------------------------------------------------
def statements(lines):
    """Yield each '- ...;' statement of a section as one string."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise ValueError(f"statement without ';' before {stripped}")
            return
        if not text and not stripped.startswith("-"):
            if stripped:
                raise ValueError(f"unparsed line: {stripped[:80]}")
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError("section without END")


def read_def(path):
    layout = {"units": None, "components": {}, "nets": {}, "pins": {}}
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "COMPONENTS":
                for text in statements(design):
                    match = COMPONENT.match(text)
                    if not match:
                        raise ValueError(f"unparsed component: {text[:80]}")
                    name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
                    place = PLACEMENT.search(rest)
                    if not place:
                        raise ValueError(f"component {name} is not placed")
                    layout["components"][name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
            elif words[0] == "PINS":
                for text in statements(design):
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    layout["pins"][plain(text.split()[1])] = direction.group(1) if direction else None
            elif words[0] == "NETS":
                for text in statements(design):
                    head = text.split(" + ", 1)[0]
                    net = plain(head.split()[1])
                    pins = [(plain(inst), pin) for inst, pin in CONNECTION.findall(head)]
                    layout["nets"][net] = pins
    for key in ("units", "components", "nets"):
        if not layout[key]:
            raise ValueError(f"no {key} in {path}")
    return layout


def read_summary(path):
    figures = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    for name in ("spare_groups", "spare_cells", "revision_partners"):
        if not figures.get(name, "").isdigit():
            raise ValueError(f"{path} has no {name}")
    return {name: int(value) for name, value in figures.items() if value.isdigit()}


def read_chains(path):
    chained = set()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chained.add(plain(fields[3]))
    if not chained:
        raise ValueError(f"{path} lists no flip-flops")
    return chained


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
class Check:
    def __init__(self, layout, cells, args):
        self.layout, self.cells, self.args = layout, cells, args
        self.units = layout["units"]
        self.misses = 0
        self.net_of = {}
        for net, pins in layout["nets"].items():
            for pin in pins:
                self.net_of[pin] = net
        for master, *_ in layout["components"].values():
            if master not in cells:
                raise ValueError(f"no LEF for master {master}")

    def miss(self, text):
        print(f"MISS: {text}")
        self.misses += 1

    def centre(self, name):
        master, x, y, orient = self.layout["components"][name]
        width, height = self.cells[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def area(self, name):
        width, height = self.cells[self.layout["components"][name][0]]["size"]
        return width * height

    def pins_of(self, name, direction):
        master = self.layout["components"][name][0]
        return [pin for pin, view in self.cells[master]["pins"].items()
                if view["direction"] == direction and view["use"] not in ("POWER", "GROUND")]

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout["pins"].get(pin), "INOUT")
        master = self.layout["components"][inst][0]
        return self.cells[master]["pins"].get(pin, {}).get("direction")

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.layout["nets"].get(net, [])
                   if self.direction(inst, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def clock_root(self, net):
        for _ in range(64):
            found = self.driver(net)
            if not found:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin
            master = self.layout["components"][inst][0]
            if not PASS_CELL.match(master):
                return None
            view = self.cells[master]["pins"]
            inputs = [name for name in self.pins_of(inst, "INPUT") if view[name]["use"] == "CLOCK"]
            inputs = inputs or self.pins_of(inst, "INPUT")
            net = self.net_of.get((inst, inputs[0])) if len(inputs) == 1 else None
            if net is None:
                return None
        return None

    # Groups and their mix
    def groups(self):
        groups = {}
        for name in self.layout["components"]:
            match = SPARE.match(name)
            if match:
                groups.setdefault(match.group(1), {})[match.group(2)] = name
        if not groups:
            self.miss("no spare group in the layout")
        for group, members in sorted(groups.items()):
            for member, name in sorted(members.items()):
                if member not in MEMBERS:
                    self.miss(f"{name} is no member of the group mix")
            for member, (master, _) in MEMBERS.items():
                if member not in members:
                    self.miss(f"{group} has no {member}")
                elif self.layout["components"][members[member]][0] != master:
                    self.miss(f"{members[member]} is {self.layout['components'][members[member]][0]}, not {master}")
        self.group_members = groups
        return groups

    # Inputs on the group's own tie net, outputs open
    def connections(self):
        for group, members in sorted(self.group_members.items()):
            tie_nets = {}
            for level, (member, _, pin) in TIES.items():
                net = f"{group}_{level}"
                tie_nets[level] = net
                if member not in members:
                    continue
                if self.net_of.get((members[member], pin)) != net:
                    self.miss(f"{members[member]}/{pin} does not drive {net}")
                if self.driver(net) != (members[member], pin):
                    self.miss(f"{net} is not driven by {members[member]}/{pin} alone")
                for inst, other in self.layout["nets"].get(net, []):
                    if (inst, other) == (members[member], pin):
                        continue
                    match = SPARE.match(inst)
                    expected = match and match.group(1) == group and MEMBERS.get(match.group(2), (None, None))[1] == level
                    if not expected:
                        self.miss(f"{net} reaches {inst}/{other}, outside the group's {level} inputs")
            for member, name in sorted(members.items()):
                if member not in MEMBERS or MEMBERS[member][1] is None:
                    continue
                level = MEMBERS[member][1]
                for pin in self.pins_of(name, "INPUT"):
                    net = self.net_of.get((name, pin))
                    if net is None:
                        self.miss(f"{name}/{pin} is open")
                    elif pin == "CLK":
                        if self.clock_root(net) != CLOCK_PORT:
                            self.miss(f"{name}/CLK on {net} is not on the {CLOCK_PORT} tree")
                    elif net != tie_nets[level]:
                        self.miss(f"{name}/{pin} is on {net}, not {tie_nets[level]}")
                for pin in self.pins_of(name, "OUTPUT"):
                    net = self.net_of.get((name, pin))
                    if net and len(self.layout["nets"][net]) > 1:
                        self.miss(f"{name}/{pin} drives {net}")

    # Spare flip-flops out of the chains
    def scan(self, chained):
        unknown = sorted(chained - set(self.layout["components"]))
        if unknown:
            self.miss(f"{len(unknown)} chain flops are not in the layout, first {unknown[0]}")
        chain_nets = set()
        for name in chained:
            for pin in ("SI", "QN"):
                if (name, pin) in self.net_of:
                    chain_nets.add(self.net_of[(name, pin)])
        for net, pins in self.layout["nets"].items():
            if any(inst == "PIN" and pin.startswith(("scan_in", "scan_out")) for inst, pin in pins):
                chain_nets.add(net)
        flops = 0
        for members in self.group_members.values():
            for member in ("ff0", "ff1"):
                if member not in members:
                    continue
                name = members[member]
                flops += 1
                if name in chained:
                    self.miss(f"{name} is in a scan chain")
                for pin in ("SI", "QN"):
                    if self.net_of.get((name, pin)) in chain_nets:
                        self.miss(f"{name}/{pin} is on the chain net {self.net_of[(name, pin)]}")
        return flops

    # Reach of every logic cell to a spare of each type
    def reach(self):
        logic = []
        for name, (master, *_) in self.layout["components"].items():
            if self.cells[master]["class"] != "CORE" or SPARE.match(name) or PARTNER.match(name):
                continue
            logic.append((name, self.centre(name)))
        if not logic:
            self.miss("no logic cell in the layout")
            return {}
        bucket = self.args.reach
        worst = {}
        self.beyond = set()
        for master in TYPES:
            grid = {}
            spares = []
            for members in self.group_members.values():
                for member, name in members.items():
                    if self.layout["components"][name][0] == master and MEMBERS.get(member, ("",))[0] == master:
                        x, y = self.centre(name)
                        spares.append((x, y))
                        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
            if not spares:
                self.miss(f"no spare {master}")
                continue
            far, far_cell, beyond = 0.0, None, 0
            for name, (x, y) in logic:
                column, row = int(x // bucket), int(y // bucket)
                near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        for point in grid.get((column + dx, row + dy), [])]
                distance = min((math.hypot(x - px, y - py) for px, py in near), default=math.inf)
                # A spare outside the 3x3 buckets lies at least one bucket
                # away, so only a cell with none nearer needs the full search.
                if distance > bucket:
                    distance = min(math.hypot(x - px, y - py) for px, py in spares)
                if distance > self.args.reach:
                    beyond += 1
                    self.beyond.add(name)
                if distance > far:
                    far, far_cell = distance, name
            worst[master] = (far, far_cell, beyond, len(spares))
            if beyond:
                self.miss(f"{beyond} logic cells have no spare {master} within {self.args.reach:g} um, "
                          f"worst {far_cell} at {far:.2f} um")
        self.logic_cells = len(logic)
        return worst

    # REVISION ties and their partners
    def revision(self):
        ties, partners = {}, {}
        for name in self.layout["components"]:
            match = REV_TIE.match(name)
            if match:
                ties.setdefault(int(match.group(1)), []).append((name, match.group(2)))
            match = PARTNER.match(name)
            if match:
                partners[int(match.group(1))] = name
        distances = {}
        for bit in range(REV_BITS):
            if len(ties.get(bit, [])) != 1:
                self.miss(f"REVISION bit {bit} has {len(ties.get(bit, []))} tie cells, not 1")
                continue
            name, level = ties[bit][0]
            _, master, pin = TIES[level]
            if self.layout["components"][name][0] != master:
                self.miss(f"{name} is {self.layout['components'][name][0]}, not {master}")
            net = self.net_of.get((name, pin))
            loads = [(inst, other) for inst, other in self.layout["nets"].get(net, [])
                     if inst != "PIN" and self.direction(inst, other) == "INPUT"]
            if net is None or self.driver(net) != (name, pin) or not loads:
                self.miss(f"REVISION bit {bit}: {name}/{pin} drives no read logic")
            other_level = "hi" if level == "lo" else "lo"
            _, partner_master, partner_pin = TIES[other_level]
            partner = partners.get(bit)
            if partner is None:
                self.miss(f"REVISION bit {bit} has no partner rev_partner_{bit}")
                continue
            if self.layout["components"][partner][0] != partner_master:
                self.miss(f"{partner} is {self.layout['components'][partner][0]}, not {partner_master}")
            partner_net = self.net_of.get((partner, partner_pin))
            if partner_net and len(self.layout["nets"][partner_net]) > 1:
                self.miss(f"{partner}/{partner_pin} drives {partner_net}")
            (x, y), (px, py) = self.centre(name), self.centre(partner)
            distances[bit] = (math.hypot(x - px, y - py), name, partner)
            if distances[bit][0] > self.args.partner:
                self.miss(f"{partner} lies {distances[bit][0]:.2f} um from {name}, over {self.args.partner:g} um")
        for bit in sorted(set(partners) - set(range(REV_BITS))):
            self.miss(f"{partners[bit]} has no REVISION bit")
        return distances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--partner", type=float, required=True)
    args = parser.parse_args()

    try:
        cells = read_lefs(args.lef)
        layout = read_def(args.def_file)
        chained = read_chains(args.chains)
        placed = read_summary(args.summary)
        check = Check(layout, cells, args)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"spare_check: FAIL, {error}")

    groups = check.groups()
    check.connections()
    flops = check.scan(chained)
    worst = check.reach()
    distances = check.revision()

    # Figures, against the spare stage's
    counts, area = {}, 0.0
    for members in groups.values():
        for name in members.values():
            master = layout["components"][name][0]
            counts[master] = counts.get(master, 0) + 1
            area += check.area(name)
    partners = sum(1 for name in layout["components"] if PARTNER.match(name))
    for label, found in (("spare_groups", len(groups)), ("spare_cells", sum(counts.values())),
                         ("revision_partners", partners)):
        if found != placed[label]:
            check.miss(f"{found} {label.replace('_', ' ')} in the layout, {placed[label]} placed by the spare stage")
    partner_area = sum(check.area(name) for _, _, name in distances.values())
    print(f"{'spare groups':<28} {len(groups):>8}")
    for master in sorted(counts):
        print(f"{master:<28} {counts[master]:>8}")
    print(f"{'spare cells':<28} {sum(counts.values()):>8}")
    print(f"{'spare area um2':<28} {area:>8.1f}")
    print(f"{'partner area um2':<28} {partner_area:>8.1f}")
    print(f"{'spare flops out of scan':<28} {flops:>8}")
    print(f"{'chained flops':<28} {len(chained):>8}")
    print(f"worst reach of {getattr(check, 'logic_cells', 0)} logic cells, limit {args.reach:g} um")
    for master in TYPES:
        if master in worst:
            far, cell, beyond, spares = worst[master]
            print(f"  {master:<26} {far:>8.2f} um  {spares:>4} spares  {beyond:>6} beyond  {cell}")
    kinds = {}
    for name in getattr(check, "beyond", ()):
        kind = re.sub(r"[\d_]+$", "", name.split(".")[0]) or "_N_"
        kinds[kind] = kinds.get(kind, 0) + 1
    if kinds:
        print("cells beyond the reach by name: " +
              ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:8]))
    print(f"REVISION partners, limit {args.partner:g} um")
    for bit, (distance, tie, partner) in sorted(distances.items()):
        print(f"  bit {bit}  {distance:>6.2f} um  {partner} beside {tie}")

    if check.misses:
        print(f"spare_check: FAIL, {check.misses} misses")
        sys.exit(1)
    print("spare_check: pass")


if __name__ == "__main__":
    main()
