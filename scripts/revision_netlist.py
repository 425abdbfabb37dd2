#!/usr/bin/env python3
# ==============================================================
# revision_netlist.py   REVISION metal edits simulated on a netlist
# ==============================================================
"""Metal edits of the REVISION bits, read back through the register port.

usage: revision_netlist.py check --sim CMD --cells CELLS.v [--model FILE]... NETLIST OUT_DIR
       revision_netlist.py swap NETLIST OUT.v BIT BIT

check exits 1 when a read differs or a tie, partner or load is missing,
and 2 when the simulation cannot run. swap writes a bad netlist, with the
loads of two bits exchanged.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

BITS = 8
ID_VALUE = 0x4F475250
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
PARTNER_MASTER = "TIEHIx1_ASAP7_75t_R"
RUN_SECONDS = 900

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<other>\S)
)""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


def tie_name(bit):
    return f"u_reg.g_rev[{bit}].u_rev_tie.g_lo.u_tie"


def net_name(bit):
    return f"u_reg.g_rev[{bit}].u_rev_tie.o"


def partner_name(bit):
    return f"rev_partner_{bit}"


def partner_net(bit):
    return f"rev_partner_{bit}_o"


def written(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# --------------------------------------------------------------
# Netlist reading
# --------------------------------------------------------------
class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end

    @property
    def ident(self):
        if self.kind == "escaped":
            return self.text[1:]
        if self.kind == "name":
            return self.text
        return None


class Connection:
    def __init__(self, pin, opening, tokens):
        self.pin = pin
        self.opening = opening
        self.tokens = tokens


class Instance:
    def __init__(self, master, opening, connections):
        self.master = master
        self.opening = opening
        self.connections = connections


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.masters = {}
        self.connected = set()
        self.instances = {}
        self.assigns = []
        self.declared = set()
        self.header_end = None
        self.modules = 0
        self.references = {}
        self.read()

    def tokens(self):
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if not match or match.end() == position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind is None or kind == "comment":
                continue
            yield Token(kind, match.group(kind), match.start(kind), match.end(kind))
        if self.text[position:].strip():
            raise NetlistError(f"{self.path}: cannot read past offset {position}")

    def read(self):
        statement = []
        for token in self.tokens():
            statement.append(token)
            if token.text == ";" and token.kind == "other":
                self.statement(statement)
                statement = []
            elif token.text == "endmodule" and token.kind == "name":
                statement = []
        if statement:
            raise NetlistError(f"{self.path}: statement without an end at offset {statement[0].start}")
        if self.modules != 1:
            raise NetlistError(f"{self.path}: {self.modules} modules, expected one flat module")

    def statement(self, tokens):
        head = tokens[0].text
        if head == "module":
            self.modules += 1
            self.header_end = tokens[-1].end
            return
        if head in DECLARATIONS:
            for token in tokens[1:]:
                if token.ident is not None:
                    self.declared.add(token.ident)
            return
        if head == "assign":
            equal = next((i for i, t in enumerate(tokens) if t.text == "="), None)
            if equal is None:
                raise NetlistError(f"{self.path}: assign without '=' at offset {tokens[0].start}")
            self.assigns.append((tokens[1:equal], tokens[equal + 1:-1]))
            for token in tokens[1:-1]:
                self.note(token, ("assign", len(self.assigns) - 1))
            return
        try:
            self.instance(tokens)
        except IndexError:
            raise NetlistError(f"{self.path}: unread statement at offset {tokens[0].start}")

    def instance(self, tokens):
        if len(tokens) < 4 or tokens[0].ident is None or tokens[1].ident is None or tokens[2].text != "(":
            raise NetlistError(f"{self.path}: unread statement at offset {tokens[0].start}: "
                               f"{self.text[tokens[0].start:tokens[0].start + 80]!r}")
        master = tokens[0].ident
        name = tokens[1].ident
        connections = []
        index = 3
        while tokens[index].text != ")":
            if tokens[index].text == ",":
                index += 1
                continue
            if tokens[index].text != "." or tokens[index + 2].text != "(":
                raise NetlistError(f"{self.path}: {name}: connection by position at offset {tokens[index].start}")
            pin = tokens[index + 1].ident
            opening = tokens[index + 2]
            depth = 1
            inner = []
            index += 3
            while True:
                token = tokens[index]
                if token.text == "(":
                    depth += 1
                elif token.text == ")":
                    depth -= 1
                    if depth == 0:
                        break
                inner.append(token)
                index += 1
            connections.append(Connection(pin, opening, inner))
            index += 1
        if tokens[index + 1].text != ";":
            raise NetlistError(f"{self.path}: {name}: text after the connections")
        if name in self.masters:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.masters[name] = master
        if connections:
            self.connected.add(master)
        if name.startswith(("u_reg.g_rev[", "rev_partner_")):
            self.instances[name] = Instance(master, tokens[2], connections)
        for connection in connections:
            for token in connection.tokens:
                self.note(token, ("pin", name, connection.pin))

    def note(self, token, place):
        ident = token.ident
        if ident is not None and ident.startswith(("u_reg.g_rev[", "rev_partner_")):
            self.references.setdefault(ident, []).append((token, place))


def cell_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)", line)
            if found and module:
                outputs[module].add(found.group(1))
    return outputs


# --------------------------------------------------------------
# Ties, partners and loads of each bit
# --------------------------------------------------------------
class Bit:
    def __init__(self, netlist, bit, outputs):
        self.bit = bit
        self.tie = netlist.instances.get(tie_name(bit))
        self.partner = netlist.instances.get(partner_name(bit))
        if self.tie is None:
            raise NetlistError(f"bit {bit}: no tie {tie_name(bit)}")
        if self.tie.master != TIE_MASTER:
            raise NetlistError(f"bit {bit}: tie is {self.tie.master}, expected {TIE_MASTER}")
        if self.partner is None:
            raise NetlistError(f"bit {bit}: no partner {partner_name(bit)}")
        if self.partner.master != PARTNER_MASTER:
            raise NetlistError(f"bit {bit}: partner is {self.partner.master}, expected {PARTNER_MASTER}")

        self.driver = None
        self.loads = []
        for token, place in netlist.references.get(net_name(bit), []):
            if place[0] == "assign":
                left, _ = netlist.assigns[place[1]]
                if token in left:
                    raise NetlistError(f"bit {bit}: {net_name(bit)} is driven by an assign")
                self.loads.append((token, "assign"))
                continue
            _, instance, pin = place
            if instance == tie_name(bit) and pin == "L":
                self.driver = token
                continue
            master = netlist.masters[instance]
            if outputs is not None:
                if master not in outputs:
                    raise NetlistError(f"bit {bit}: load {instance} is a {master}, which has no model")
                if pin in outputs[master]:
                    raise NetlistError(f"bit {bit}: {instance} pin {pin} also drives {net_name(bit)}")
            self.loads.append((token, f"{instance}/{pin}"))
        if self.driver is None:
            raise NetlistError(f"bit {bit}: {tie_name(bit)} pin L does not drive {net_name(bit)}")
        if not self.loads:
            raise NetlistError(f"bit {bit}: {net_name(bit)} has no load")

        # The partner's output must be free in the netlist as it is
        self.partner_pin = None
        for connection in self.partner.connections:
            if connection.pin != "H":
                raise NetlistError(f"bit {bit}: partner pin {connection.pin} is connected")
            self.partner_pin = connection
        if self.partner_pin and self.partner_pin.tokens:
            text = " ".join(token.text for token in self.partner_pin.tokens)
            raise NetlistError(f"bit {bit}: partner output H is connected to {text}")
        if partner_net(bit) in netlist.declared:
            raise NetlistError(f"bit {bit}: net {partner_net(bit)} is already in the netlist")


def bits_of(netlist, outputs):
    return [Bit(netlist, bit, outputs) for bit in range(BITS)]


# --------------------------------------------------------------
# Edits
# --------------------------------------------------------------
def apply(text, changes, note):
    for start, end, replacement in sorted(changes, key=lambda change: change[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return note + text


def metal_edit(netlist, bit):
    changes = [(bit.driver.start, bit.driver.end, "")]
    for token, _ in bit.loads:
        changes.append((token.start, token.end, partner_net(bit.bit)))
    if bit.partner_pin is None:
        separator = "" if not bit.partner.connections else ", "
        changes.append((bit.partner.opening.end, bit.partner.opening.end,
                        f".H({partner_net(bit.bit)}){separator}"))
    elif bit.partner_pin.tokens:
        changes.append((bit.partner_pin.tokens[0].start, bit.partner_pin.tokens[-1].end, partner_net(bit.bit)))
    else:
        changes.append((bit.partner_pin.opening.end, bit.partner_pin.opening.end, partner_net(bit.bit)))
    changes.append((netlist.header_end, netlist.header_end, f"\n  wire {partner_net(bit.bit)};"))
    note = (f"// {os.path.basename(netlist.path)} with REVISION bit {bit.bit} moved from its tie to "
            f"{partner_name(bit.bit)}, written by scripts/revision_netlist.py\n")
    return apply(netlist.text, changes, note)


def swap_loads(netlist, first, second):
    changes = []
    for one, other in ((first, second), (second, first)):
        for token, _ in one.loads:
            name = written(net_name(other.bit))
            if token.kind == "escaped":
                name = name.rstrip()
            changes.append((token.start, token.end, name))
    note = (f"// {os.path.basename(netlist.path)} with the loads of REVISION bits {first.bit} and "
            f"{second.bit} exchanged, written by scripts/revision_netlist.py\n")
    return apply(netlist.text, changes, note)


# --------------------------------------------------------------
# Register-port bench
# --------------------------------------------------------------
BENCH = """// revision_tb.sv, written by scripts/revision_netlist.py
`timescale 1ns/1ps

module revision_tb;

  logic         clk_core   = 1'b0;
  logic         clk_tx     = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_tx_n   = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         reg_req    = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         sch_cand_ready;
  logic         sch_res_valid;
  logic [63:0]  sch_res_data;
  logic         chw_ready;
  logic         txb_out_valid;
  logic [287:0] txb_out_data;
  logic [7:0]   scan_out;

  opah_grp dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_tx(clk_tx), .rst_tx_n(rst_tx_n),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .sch_cand_valid(1'b0), .sch_cand_ready(sch_cand_ready), .sch_cand_data(34'd0),
    .sch_res_valid(sch_res_valid), .sch_res_ready(1'b1), .sch_res_data(sch_res_data),
    .chw_valid(1'b0), .chw_ready(chw_ready), .chw_addr(12'd0), .chw_data(128'd0),
    .reg_req(reg_req), .reg_we(1'b0), .reg_addr(reg_addr), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .txb_in_valid(1'b0), .txb_in_data(288'd0), .txb_out_valid(txb_out_valid), .txb_out_data(txb_out_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // Clocks
  initial begin
    #0.2;
    forever #0.47165 clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #0.5 clk_tx = ~clk_tx;
  end

  initial begin
    #0.61;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // One four-phase read
  task automatic read_register(input logic [11:0] address);
    int edges;

    @(negedge clk_reg);
    reg_addr = address;
    reg_req  = 1'b1;
    edges    = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 40);
    if (reg_ack === 1'b1)
      $display("READ %h %h", address, reg_rdata);
    else
      $display("READ %h none", address);

    @(negedge clk_reg);
    reg_req = 1'b0;
    edges   = 0;
    while (reg_ack !== 1'b0 && edges < 40) begin
      @(posedge clk_reg);
      edges++;
    end
  endtask

  // Resets from power-up, released at falling edges
  initial begin
    repeat (6) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_tx);
    rst_tx_n = 1'b1;
    repeat (6) @(posedge clk_reg);

    read_register(12'h000);
    read_register(12'h003);
    $display("REVISION BENCH END");
    $finish;
  end

  initial begin
    #2us;
    $display("REVISION BENCH TIMEOUT");
    $finish;
  end

endmodule
"""


class CannotRun(Exception):
    pass


def simulate(command, bench, netlist, cells, models, folder):
    log_path = os.path.join(folder, "sim.log")
    words = shlex.split(command) + ["--top", "revision_tb", bench, netlist, cells] + models
    with open(os.path.join(folder, "sim.log.cmd"), "w") as script:
        script.write(" ".join(shlex.quote(word) for word in words) + "\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=folder, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"no end within {RUN_SECONDS} s, see {log_path}")
    except OSError as error:
        raise CannotRun(f"cannot start the simulator: {error}")
    seconds = time.time() - start
    text = open(log_path, errors="replace").read()
    if result.returncode != 0 or "REVISION BENCH END" not in text:
        raise CannotRun(f"simulation exit {result.returncode} without the bench's end, see {log_path}")
    reads = dict(re.findall(r"^READ ([0-9a-fA-FxXzZ]{3}) (\S+)$", text, re.M))
    if set(reads) != {"000", "003"}:
        raise CannotRun(f"reads of ID and REVISION missing from {log_path}")
    return reads["000"].lower(), reads["003"].lower(), seconds


def check(arguments):
    for path in [arguments.netlist, arguments.cells] + arguments.model:
        if not os.path.isfile(path):
            print(f"revision_netlist: missing {path}")
            return 2
    if not shlex.split(arguments.sim):
        print("revision_netlist: no simulator command")
        return 2

    try:
        netlist = Netlist(arguments.netlist)
        known = cell_outputs([arguments.cells] + arguments.model)
        bits = bits_of(netlist, known)
    except NetlistError as error:
        print(f"revision_netlist: {error}")
        return 1
    loads = " ".join(str(len(bit.loads)) for bit in bits)
    print(f"revision_netlist: {arguments.netlist}: {BITS} ties with partners, loads by bit {loads}")

    out = os.path.abspath(arguments.out_dir)
    os.makedirs(out, exist_ok=True)
    bench = os.path.join(out, "revision_tb.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH)
    cells = os.path.abspath(arguments.cells)
    models = [os.path.abspath(path) for path in arguments.model]

    # Cells without a model, such as decap, get an empty one when no instance of them has a
    # connection, so they cannot change what the netlist does. Any other missing model stops the check.
    missing = sorted(set(netlist.masters.values()) - set(known))
    connected = [master for master in missing if master in netlist.connected]
    if connected:
        print(f"revision_netlist: no model for {', '.join(connected)}")
        return 2
    if missing:
        physical = os.path.join(out, "physical_cells.v")
        with open(physical, "w") as handle:
            handle.write("// Empty models of unconnected cells, written by scripts/revision_netlist.py\n")
            for master in missing:
                handle.write(f"module {master};\nendmodule\n")
        models.append(physical)
        print(f"revision_netlist: empty models for the unconnected {', '.join(missing)}")

    # Unedited, then one copy per bit
    cases = [("unedited", None, 0)] + [(f"bit {bit.bit}", bit, 1 << bit.bit) for bit in bits]
    failures = 0
    print(f"{'netlist':<10} {'ID':<9} {'REVISION':<9} {'expected':<9} {'result':<6} {'seconds':>7}")
    for label, bit, expected in cases:
        folder = os.path.join(out, label.replace(" ", "_"))
        os.makedirs(folder, exist_ok=True)
        if bit is None:
            netlist_path = os.path.abspath(arguments.netlist)
        else:
            netlist_path = os.path.join(folder, os.path.basename(arguments.netlist))
            with open(netlist_path, "w") as handle:
                handle.write(metal_edit(netlist, bit))
        try:
            identity, revision, seconds = simulate(arguments.sim, bench, netlist_path, cells, models, folder)
        except CannotRun as error:
            print(f"{label:<10} cannot run: {error}")
            print("REVISION NETLIST FAIL: a simulation did not run")
            return 2
        good = identity == f"{ID_VALUE:08x}" and revision == f"{expected:08x}"
        print(f"{label:<10} {identity:<9} {revision:<9} {expected:08x}  {'pass' if good else 'FAIL':<6} "
              f"{seconds:7.1f}")
        if identity != f"{ID_VALUE:08x}":
            print(f"{label}: ID reads {identity}, expected {ID_VALUE:08x}")
        if revision != f"{expected:08x}":
            print(f"{label}: REVISION reads {revision}, expected {expected:08x}")
        if good and bit is not None:
            # the copies are large; a failing one is kept to be looked at
            os.remove(netlist_path)
        failures += not good

    if failures:
        print(f"REVISION NETLIST FAIL: {failures} of {len(cases)} netlists read wrong")
        return 1
    print(f"REVISION NETLIST PASS: {len(cases)} of {len(cases)} netlists read as expected")
    return 0


def swap(arguments):
    try:
        netlist = Netlist(arguments.netlist)
        chosen = []
        for bit in (arguments.first, arguments.second):
            if not 0 <= bit < BITS or bit in [one.bit for one in chosen]:
                print(f"revision_netlist: bits must be two of 0..{BITS - 1}")
                return 2
            chosen.append(Bit(netlist, bit, None))
    except NetlistError as error:
        print(f"revision_netlist: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(swap_loads(netlist, *chosen))
    print(f"revision_netlist: {arguments.out}: loads of bits {arguments.first} and {arguments.second} exchanged")
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].removeprefix("usage: "))
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--sim", required=True)
    run.add_argument("--cells", required=True)
    run.add_argument("--model", action="append", default=[])
    run.add_argument("netlist")
    run.add_argument("out_dir")
    bad = commands.add_parser("swap")
    bad.add_argument("netlist")
    bad.add_argument("out")
    bad.add_argument("first", type=int)
    bad.add_argument("second", type=int)
    arguments = parser.parse_args()
    if arguments.command == "check":
        return check(arguments)
    return swap(arguments)


if __name__ == "__main__":
    sys.exit(main())
