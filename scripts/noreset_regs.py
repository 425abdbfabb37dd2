#!/usr/bin/env python3
# ==============================================================
# noreset_regs.py   Registers of the RTL and whether each has a reset
# ==============================================================
"""usage: noreset_regs.py DESIGN_JSON WORK_DIR OUT LIB...

Reads the RTL files that DESIGN_JSON names and elaborates each module
that they define on its own, with the Liberty files LIB as black boxes
(the cells and macros that the RTL instantiates). Yosys turns the
processes into flip-flops (read_slang, proc), and nothing else changes
the netlist, so each flip-flop keeps the name of the variable it drives.

A register has a reset when, with every input port of the module whose
name holds "rst" at its active level (low for a name ending in "_n")
and every other input, register and cell output unknown, its data input
is a known constant (for a synchronizer stage, the reset input's
own level). It has none when no bit of the data input is then
known. Each register declared in the module itself (its always blocks
lie within the module's text) is listed once, with its width and one
of:

  reset   its data input is a constant while the module is in reset
  none    no bit of its data input is known while the module is in reset
  memory  an array that is written and that Yosys keeps as a memory,
          which has no reset

Registers of an instance below the module are listed under the
instance's own module. Arrays that are only read (tables) are not
registers. OUT gets one line per register, "module register width
kind", sorted; the names drop the indices of their generate blocks and
elements.

The script exits 1 if Yosys fails, if a module gives no netlist, if a
register has bits of both kinds or a data input that is constant with
the reset inactive too, or if a flip-flop kind other than a plain one
(an asynchronous reset, a latch) is found, since each of those would
need a rule of its own.
"""
import json
import os
import re
import subprocess
import sys
import threading

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
SRC = re.compile(r"^(.*):(\d+)\.\d+")
INDEX = re.compile(r"\[[^\]]*\]")
X = None


def fail(message):
    sys.exit(f"noreset_regs: {message}")


def read_design(path):
    try:
        return json.load(open(path))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the file list of {path}: {error}")


def modules_of(files):
    """(module, file, first line, last line) of every module of the files."""
    found = []
    for path in files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in MODULE.finditer(text):
            first = text.count("\n", 0, match.start()) + 1
            last = text.count("\n", 0, match.end()) + 1
            found.append((match.group(1), path, first, last))
    return found


def elaborate(module, files, libs, work):
    out = os.path.join(work, f"{module}.json")
    log = os.path.join(work, f"{module}.log")
    script = "".join(f"read_liberty -lib {lib}\n" for lib in libs)
    script += f"read_slang --top {module} {' '.join(files)}\n"
    script += f"hierarchy -top {module}\nproc\nwrite_json {out}\n"
    script_path = os.path.join(work, f"{module}.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        run = subprocess.run(["yosys", "-q", "-s", script_path], stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(out):
        fail(f"yosys failed on module {module}, see {log}")
    try:
        return json.load(open(out))["modules"][module]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no netlist of module {module} in {out}: {error}")


# --------------------------------------------------------------
# Three-valued evaluation of the word-level cells
# --------------------------------------------------------------

def to_int(bits, signed):
    if any(b is X for b in bits):
        return X
    value = sum(b << i for i, b in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def to_bits(value, width):
    if value is X:
        return [X] * width
    return [(value >> i) & 1 for i in range(width)]


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if (signed and bits) else 0
    return bits + [fill] * (width - len(bits))


def b_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if (a == 1 and b == 1) else X


def b_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if (a == 0 and b == 0) else X


def b_xor(a, b):
    return X if (a is X or b is X) else a ^ b


def b_not(a):
    return X if a is X else 1 - a


def reduce_or(bits):
    value = 0
    for b in bits:
        value = b_or(value, b)
    return value


def reduce_and(bits):
    value = 1
    for b in bits:
        value = b_and(value, b)
    return value


def choose(select, zero, one):
    if select == 0:
        return list(zero)
    if select == 1:
        return list(one)
    return [a if a == b else X for a, b in zip(zero, one)]


ARITH = {
    "$add": lambda a, b: a + b, "$sub": lambda a, b: a - b, "$mul": lambda a, b: a * b,
    "$lt": lambda a, b: int(a < b), "$le": lambda a, b: int(a <= b),
    "$gt": lambda a, b: int(a > b), "$ge": lambda a, b: int(a >= b),
}


class Evaluator:
    def __init__(self, mod, fixed):
        self.mod = mod
        self.fixed = fixed
        self.driver = {}
        for name, cell in mod["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.cell_values = {}
        self.visiting = set()

    def bit(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if not isinstance(bit, int):
            return X
        if bit in self.fixed:
            return self.fixed[bit]
        if bit not in self.driver:
            return X
        name, port, index = self.driver[bit]
        values = self.cell(name)
        if values is X or port not in values:
            return X
        return values[port][index]

    def bits(self, cell, port):
        return [self.bit(b) for b in cell["connections"].get(port, [])]

    def cell(self, name):
        if name in self.cell_values:
            return self.cell_values[name]
        if name in self.visiting:
            return X
        self.visiting.add(name)
        values = self.compute(self.mod["cells"][name])
        self.visiting.discard(name)
        self.cell_values[name] = values
        return values

    def compute(self, cell):
        kind = cell["type"]
        p = {k: (int(v, 2) if isinstance(v, str) and v and set(v) <= {"0", "1"} else v)
             for k, v in cell.get("parameters", {}).items()}
        if not kind.startswith("$") or "dff" in kind or kind.startswith("$mem") or "latch" in kind:
            return X
        y_width = p.get("Y_WIDTH", p.get("WIDTH", 0))
        a_signed = bool(p.get("A_SIGNED", 0))
        b_signed = bool(p.get("B_SIGNED", 0))
        a = self.bits(cell, "A")
        b = self.bits(cell, "B")
        if kind in ("$buf", "$pos"):
            return {"Y": extend(a, y_width, a_signed)}
        if kind == "$not":
            return {"Y": [b_not(v) for v in extend(a, y_width, a_signed)]}
        if kind in ("$and", "$or", "$xor", "$xnor"):
            signed = a_signed and b_signed
            a, b = extend(a, y_width, signed), extend(b, y_width, signed)
            op = {"$and": b_and, "$or": b_or, "$xor": b_xor, "$xnor": lambda u, v: b_not(b_xor(u, v))}[kind]
            return {"Y": [op(u, v) for u, v in zip(a, b)]}
        if kind in ("$reduce_or", "$reduce_bool"):
            return {"Y": extend([reduce_or(a)], y_width, False)}
        if kind == "$reduce_and":
            return {"Y": extend([reduce_and(a)], y_width, False)}
        if kind in ("$reduce_xor", "$reduce_xnor"):
            value = 0
            for v in a:
                value = b_xor(value, v)
            if kind == "$reduce_xnor":
                value = b_not(value)
            return {"Y": extend([value], y_width, False)}
        if kind == "$logic_not":
            return {"Y": extend([b_not(reduce_or(a))], y_width, False)}
        if kind == "$logic_and":
            return {"Y": extend([b_and(reduce_or(a), reduce_or(b))], y_width, False)}
        if kind == "$logic_or":
            return {"Y": extend([b_or(reduce_or(a), reduce_or(b))], y_width, False)}
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            width = max(len(a), len(b))
            signed = a_signed and b_signed
            a, b = extend(a, width, signed), extend(b, width, signed)
            if any(u is not X and v is not X and u != v for u, v in zip(a, b)):
                equal = 0
            elif all(u is not X and v is not X for u, v in zip(a, b)):
                equal = 1
            else:
                equal = X
            value = equal if kind in ("$eq", "$eqx") else b_not(equal)
            return {"Y": extend([value], y_width, False)}
        if kind == "$mux":
            return {"Y": choose(self.bits(cell, "S")[0], a, b)}
        if kind == "$bwmux":
            s = self.bits(cell, "S")
            return {"Y": [choose(sv, [u], [v])[0] for u, v, sv in zip(a, b, s)]}
        if kind == "$pmux":
            s = self.bits(cell, "S")
            width = p["WIDTH"]
            if all(v == 0 for v in s):
                return {"Y": a}
            hot = [i for i, v in enumerate(s) if v == 1]
            if len(hot) == 1 and all(v == 0 for i, v in enumerate(s) if i != hot[0]):
                return {"Y": b[hot[0] * width:(hot[0] + 1) * width]}
            options = [a] + [b[i * width:(i + 1) * width] for i, v in enumerate(s) if v != 0]
            return {"Y": [col[0] if all(c == col[0] for c in col) else X for col in zip(*options)]}
        if kind == "$bmux":
            s = self.bits(cell, "S")
            width = p["WIDTH"]
            index = to_int(s, False)
            if index is not X:
                return {"Y": a[index * width:(index + 1) * width]}
            options = [a[i * width:(i + 1) * width] for i in range(len(a) // width)]
            return {"Y": [col[0] if all(c == col[0] for c in col) else X for col in zip(*options)]}
        if kind == "$demux":
            s = self.bits(cell, "S")
            width = p["WIDTH"]
            index = to_int(s, False)
            slices = 1 << len(s)
            if index is not X:
                return {"Y": [v if i == index else 0 for i in range(slices) for v in a]}
            return {"Y": [0 if v == 0 else X for _ in range(slices) for v in a]}
        if kind in ARITH:
            signed = a_signed and b_signed
            u, v = to_int(a, signed), to_int(b, signed)
            if u is X or v is X:
                return {"Y": [X] * y_width}
            return {"Y": to_bits(ARITH[kind](u, v), y_width)}
        if kind == "$neg":
            u = to_int(a, a_signed)
            return {"Y": to_bits(X if u is X else -u, y_width)}
        if kind in ("$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"):
            amount = to_int(b, b_signed)
            if amount is X:
                return {"Y": [X] * y_width}
            if kind in ("$shl", "$sshl"):
                a = extend(a, y_width, a_signed)
                return {"Y": ([0] * amount + a)[:y_width]}
            if kind in ("$shr", "$sshr"):
                fill = a[-1] if (kind == "$sshr" and a_signed and a) else 0
                out = a[amount:] + [fill] * y_width
                return {"Y": out[:y_width]}
            fill = X if kind == "$shiftx" else 0
            out = []
            for i in range(y_width):
                j = i + amount
                out.append(a[j] if 0 <= j < len(a) else fill)
            return {"Y": out}
        return X


def base_name(cell_name):
    return INDEX.sub("", cell_name[len("$driver$"):])


def registers(module, mod, path, first, last):
    inputs = {port: info for port, info in mod["ports"].items() if info["direction"] == "input"}
    reset_ports = [port for port in inputs if "rst" in port]

    def fixed_for(active):
        fixed = {}
        for port in reset_ports:
            level = (0 if port.endswith("_n") else 1) if active else (1 if port.endswith("_n") else 0)
            for bit in inputs[port]["bits"]:
                if isinstance(bit, int):
                    fixed[bit] = level
        return fixed

    in_reset = Evaluator(mod, fixed_for(True))
    running = Evaluator(mod, fixed_for(False))
    found = {}
    outside = set()
    written = set()
    for name, cell in mod["cells"].items():
        kind = cell["type"]
        src = SRC.match(cell.get("attributes", {}).get("src", ""))
        if kind == "$memwr_v2":
            written.add(cell["parameters"]["MEMID"].lstrip("\\"))
        if kind.startswith("$mem") or not kind.startswith("$"):
            continue
        if kind != "$dff" and ("dff" in kind or "latch" in kind or kind in ("$sr", "$aldff")):
            fail(f"{module}: flip-flop kind {kind} ({name}), which the listing does not classify")
        if kind != "$dff":
            continue
        if not name.startswith("$driver$") or not src:
            fail(f"{module}: flip-flop {name} without the variable it drives or its source line")
        file_ok = os.path.realpath(src.group(1)) == os.path.realpath(path)
        own = file_ok and first <= int(src.group(2)) <= last
        register = base_name(name)
        if not own:
            outside.add(register.split(".")[0])
            continue
        d = cell["connections"]["D"]
        held = [in_reset.bit(b) for b in d]
        free = [running.bit(b) for b in d]
        if all(v is not X for v in held):
            if all(v is not X for v in free) and held == free:
                fail(f"{module}: register {register} has a constant data input")
            kind_name = "reset"
        elif all(v is X for v in held):
            kind_name = "none"
        else:
            fail(f"{module}: register {register} has bits with and without reset")
        entry = found.setdefault(register, [kind_name, 0])
        if entry[0] != kind_name:
            fail(f"{module}: register {register} has parts with and without reset")
        entry[1] += len(d)
    for memid in sorted(written):
        if memid.split(".")[0] in outside:
            continue
        width = 0
        for cell in mod["cells"].values():
            if cell["type"] == "$memwr_v2" and cell["parameters"]["MEMID"].lstrip("\\") == memid:
                width = int(cell["parameters"]["WIDTH"], 2)
        found[INDEX.sub("", memid)] = ["memory", width * memory_size(mod, memid)]
    return found


def memory_size(mod, memid):
    info = mod.get("memories", {}).get("\\" + memid) or mod.get("memories", {}).get(memid)
    if info and "size" in info:
        return int(info["size"])
    return 1


def main():
    if len(sys.argv) < 5:
        fail(__doc__.splitlines()[0])
    design_json, work, out = sys.argv[1:4]
    libs = sys.argv[4:]
    files = read_design(design_json)
    os.makedirs(work, exist_ok=True)
    lines = []
    for module, path, first, last in modules_of(files):
        mod = elaborate(module, files, libs, work)
        for name, (kind, width) in sorted(registers(module, mod, path, first, last).items()):
            lines.append(f"{module} {name} {width} {kind}")
    with open(out, "w") as handle:
        handle.write("".join(line + "\n" for line in sorted(lines)))
    counts = {}
    for line in lines:
        kind = line.split()[3]
        counts[kind] = counts.get(kind, 0) + 1
    print(f"noreset_regs: {len(lines)} registers in {len(set(l.split()[0] for l in lines))} modules: "
          + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)))


if __name__ == "__main__":
    # the evaluation recurses along the data cones
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = {"code": 1}

    def run():
        try:
            main()
            outcome["code"] = 0
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code, file=sys.stderr)
            outcome["code"] = 0 if stop.code in (None, 0) else 1

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome["code"])
