"""Netlist change of an ECO, from the base and the patched synthesis.

Run inside OpenROAD (openroad -python). ABC maps every module afresh when
any module changes, so the two syntheses differ in structure even where the
RTL did not change. Nets are therefore matched by function: both netlists
are simulated on the same random values of their registers, macros and
input ports (which keep their names), with the cells' Liberty functions.
A net of the patched synthesis whose values equal those of a base net, or
their complement, carries that signal.

A register whose input differs from the base register's is changed. The
gates in front of it, back to nets that the base already carries, are the
logic to add. Base nets are found in the routed database by the gate that
drives them. The sign-off command's equivalence check proves the result.

The change is written as tab-separated lines:
    cell NAME MASTER                    a cell to add
    connect NAME PIN NET                an input or output of a new cell
    register NAME PIN NET               a register pin to move to NET
NET is 'new:NAME' for a net that the change adds, 'net:NAME' for a net of
the routed database, or 'tie:MASTER' for a constant from a new tie cell.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--base-synth", required=True)
parser.add_argument("--eco-synth", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="eco1_")
parser.add_argument("--patterns", type=int, default=8000)
args = parser.parse_args()

# The database knows no cell functions, so flops, latches and clock gates are
# told by the kit's cell names, and gates get their functions from Liberty.
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
INVERTER = "INVx1_ASAP7_75t_R"
TIES = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
LIBERTY = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
MASK = (1 << args.patterns) - 1
random.seed(1)


def fail(message):
    print(f"derive_change: {message}")
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_register(inst):
    master = inst.getMaster()
    return master.getName().startswith(SEQUENTIAL) or master.getType() == "BLOCK"


def signal_terms(inst, io):
    terms = [iterm for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io]
    return sorted(terms, key=lambda iterm: iterm.getMTerm().getName())


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


# CELL FUNCTIONS
# Each output pin's function, as a Python expression on the input pins.
functions = {}
cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]+)"')
for path in sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as library:
        for line in library:
            found = cell_pattern.match(line)
            if found:
                cell = found.group(1)
                continue
            found = pin_pattern.match(line)
            if found:
                pin = found.group(1)
                continue
            found = function_pattern.match(line)
            if found and cell and pin:
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")


# SIMULATION
# Registers, macros and ports keep their names (Yosys appends the flop type
# to a register's name, and that type can change with the logic in front),
# so both netlists get the same random values there.
register_suffix = re.compile(r"\$_[A-Z0-9_]+$")
seeds = {}
support_bits = {}


# The patterns come in blocks in which a bit is 1 with a chance of 1/2,
# 1/16, 15/16, 1/256 or 255/256, so that wide ANDs and ORs (a zero test of
# gamma, say) take both values too. In the first twelve blocks every bit has
# the same chance, 1/2 in eight of them, so that one value of a count (a
# response space of exactly 3, say) turns up several times. In the other
# 28 each register or port picks its own chance for all of its bits, so
# that a full count meets a state in its middle (the carry of
# iterations_done + gamma_ahead, say).
DENSITIES = ((0, 1), (0, 4), (1, 4), (0, 8), (1, 8))
FIXED = (0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3, 4)
BLOCKS = 40
BLOCK = args.patterns // BLOCKS
if BLOCK * BLOCKS != args.patterns:
    fail(f"--patterns must be a multiple of {BLOCKS}")
bus_density = {}


def biased(ones, draws):
    value = random.getrandbits(BLOCK)
    for _ in range(draws - 1):
        value = (value | random.getrandbits(BLOCK)) if ones else (value & random.getrandbits(BLOCK))
    return value


def seed(key):
    if key not in seeds:
        bus = (re.sub(r"\[[0-9]+\]", "", key[0]), key[1])
        if bus not in bus_density:
            bus_density[bus] = [random.randrange(len(DENSITIES)) for _ in range(BLOCKS)]
        value = 0
        for block in range(BLOCKS):
            density = DENSITIES[FIXED[block]] if block < len(FIXED) else DENSITIES[bus_density[bus][block]]
            value = (value << BLOCK) | biased(*density)
        seeds[key] = value
        support_bits[key] = 1 << len(support_bits)
    return seeds[key]


def simulate(block):
    """Values of every net, and the registers and ports that each depends on."""
    values = {}
    support = {}
    for inst in block.getInsts():
        if is_register(inst):
            name = register_suffix.sub("", inst.getName())
            for iterm in signal_terms(inst, "OUTPUT"):
                if iterm.getNet() is not None:
                    key = (name, iterm.getMTerm().getName())
                    values[iterm.getNet().getName()] = seed(key)
                    support[iterm.getNet().getName()] = support_bits[key]
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT":
            key = ("port", bterm.getName())
            values[bterm.getNet().getName()] = seed(key)
            support[bterm.getNet().getName()] = support_bits[key]
    gates = [inst for inst in block.getInsts() if not is_register(inst)]
    pending = gates
    while pending:
        waiting = []
        for inst in pending:
            master = inst.getMaster().getName()
            inputs = {}
            depends = 0
            for iterm in signal_terms(inst, "INPUT"):
                net = iterm.getNet()
                if net is None:
                    inputs[iterm.getMTerm().getName()] = 0
                elif net.getName() in values:
                    inputs[iterm.getMTerm().getName()] = values[net.getName()]
                    depends |= support[net.getName()]
                else:
                    break
            else:
                for iterm in signal_terms(inst, "OUTPUT"):
                    pin = iterm.getMTerm().getName()
                    if master.startswith("TIEHI"):
                        value = MASK
                    elif master.startswith("TIELO"):
                        value = 0
                    elif master in functions and pin in functions[master]:
                        value = eval(functions[master][pin], {}, inputs) & MASK
                    else:
                        fail(f"no Liberty function for {master}/{pin}")
                    if iterm.getNet() is not None:
                        values[iterm.getNet().getName()] = value
                        support[iterm.getNet().getName()] = depends
                continue
            waiting.append(inst)
        if len(waiting) == len(pending):
            fail(f"{len(waiting)} gates of {block.getName()} are in a loop or undriven")
        pending = waiting
    return values, support


base = load(args.base_synth)
eco = load(args.eco_synth)
routed = load(args.routed)
base_values, base_support = simulate(base)
eco_values, eco_support = simulate(eco)

# A value of the base stands for its nets, the first driven by a gate other
# than a buffer where there is one. The complement of a value is found too.
# A base net is taken for a net of the patched synthesis only if it depends
# on no register or port that the other does not, so that a signal that the
# patterns seldom set is not taken for another.
carriers = {}
for name, value in base_values.items():
    net = base.findNet(name)
    source = driver(net)
    rank = 1 if source is not None and source.getInst().getMaster().getName().startswith(("BUF", "INV")) else 0
    carriers.setdefault(value, []).append((rank, name, base_support[name]))


def carrier(value, depends):
    found = [(support != depends, rank, name) for rank, name, support in carriers.get(value, [])
             if support & ~depends == 0]
    return min(found)[2] if found else None


# A net that takes one value on nearly every pattern is matched on too little
# evidence: the high carries of a count are 0 on every pattern, and a first
# version tied them to 0. Such a net is a constant only where a tie cell
# drives it, and is otherwise copied from the patched synthesis. The
# evidence must also come from the blocks in which every bit has a chance of
# 1/2, since the biased blocks set whole buses alike: the tie test of the
# forward rounding (a 16-bit zero test of a sum) was 1 only there, and was
# matched to an unrelated sequencer net.
EVIDENCE = 8
UNIFORM = ((1 << (8 * BLOCK)) - 1) << ((BLOCKS - 8) * BLOCK)


def base_signal(value, depends, tied=None):
    """The base net that carries value, and whether it carries its complement."""
    if value == 0 or value == MASK:
        if tied is None or tied == (1 if value else 0):
            return ("const", 1 if value else 0)
        return None
    ones = bin(value).count("1")
    if min(ones, args.patterns - ones) < EVIDENCE:
        return None
    uniform_ones = bin(value & UNIFORM).count("1")
    if min(uniform_ones, 8 * BLOCK - uniform_ones) < EVIDENCE:
        return None
    name = carrier(value, depends)
    if name is not None:
        return (name, 0)
    name = carrier(value ^ MASK, depends)
    if name is not None:
        return (name, 1)
    return None


# CHANGED REGISTERS
base_registers = {}
for inst in base.getInsts():
    if is_register(inst):
        base_registers[register_suffix.sub("", inst.getName())] = inst
changes = []
for inst in eco.getInsts():
    if not is_register(inst):
        continue
    base_inst = base_registers.get(register_suffix.sub("", inst.getName()))
    if base_inst is None:
        fail(f"register {inst.getName()} is new; the change adds no register")
    for iterm in signal_terms(inst, "INPUT"):
        pin = iterm.getMTerm().getName()
        base_net = base_inst.findITerm(pin).getNet()
        if (iterm.getNet() is None) != (base_net is None):
            fail(f"{inst.getName()}/{pin} is connected in one synthesis only")
        if iterm.getNet() is None:
            continue
        if eco_values[iterm.getNet().getName()] != base_values[base_net.getName()]:
            changes.append((base_inst.getName(), pin, iterm.getNet()))
for bterm in eco.getBTerms():
    if bterm.getIoType() == "OUTPUT":
        base_net = base.findBTerm(bterm.getName()).getNet()
        if eco_values[bterm.getNet().getName()] != base_values[base_net.getName()]:
            fail(f"output {bterm.getName()} changes; the change moves no port")


# ROUTED NETS
# A base net is the output of a gate, register, macro or port, which keep
# their names in the routed database; synthesis buffers were removed there,
# so their input stands for them.
def routed_net(name):
    net = base.findNet(name)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return routed.findBTerm(bterm.getName()).getNet().getName()
    source = driver(net)
    inst = routed.findInst(source.getInst().getName())
    if inst is not None:
        return inst.findITerm(source.getMTerm().getName()).getNet().getName()
    if source.getInst().getMaster().getName().startswith("BUF"):
        return routed_net(source.getInst().findITerm("A").getNet().getName())
    return None


cells = []
connections = []
references = {}


def new_name(name):
    head, _, tail = name.rpartition("/")
    return (head + "/" if head else "") + args.prefix + tail.strip("_\\").replace("\\", "")


def add_inverter(reference):
    name = f"{args.prefix}inverter_{len(cells)}"
    cells.append((name, INVERTER))
    connections.append((name, "A", reference))
    connections.append((name, "Y", "new:" + name))
    return "new:" + name


def base_reference(signal):
    if signal in references:
        return references[signal]
    name, inverted = signal
    if name == "const":
        reference = "tie:" + TIES[inverted]
    else:
        routed_name = routed_net(name)
        if routed_name is None:
            return None
        reference = "net:" + routed_name
        if inverted:
            reference = add_inverter(reference)
    references[signal] = reference
    return reference


def tie_value(net):
    """0 or 1 where a tie cell drives net in the patched synthesis, else -1."""
    source = driver(net)
    if source is not None:
        master = source.getInst().getMaster().getName()
        if master.startswith("TIEHI"):
            return 1
        if master.startswith("TIELO"):
            return 0
    return -1


def reference(net):
    value = eco_values[net.getName()]
    signal = base_signal(value, eco_support[net.getName()], tie_value(net))
    if signal is not None:
        found = base_reference(signal)
        if found is not None:
            return found
    if ("new", net.getName()) in references:
        return references[("new", net.getName())]
    source = driver(net)
    if source is None or is_register(source.getInst()):
        fail(f"net {net.getName()} of the patched synthesis has no base match and no gate to copy")
    inst = source.getInst()
    if inst.getMaster().getName().startswith("BUF"):
        return reference(inst.findITerm("A").getNet())
    name = new_name(inst.getName())
    if routed.findInst(name) is not None:
        fail(f"cell name {name} is taken in the routed database")
    result = "new:" + new_name(net.getName())
    references[("new", net.getName())] = result
    cells.append((name, inst.getMaster().getName()))
    for iterm in signal_terms(inst, "INPUT"):
        if iterm.getNet() is not None:
            connections.append((name, iterm.getMTerm().getName(), reference(iterm.getNet())))
    connections.append((name, source.getMTerm().getName(), result))
    return result


# SMALL CHANGES
# Where a register's new input equals its old one except under a select S
# of the patched synthesis, under which it equals a net X, the input is
# rebuilt as S ? X : old from one AO22 cell. S and X are sought in the
# register's fan-in in the patched synthesis, and the identity is checked on
# every pattern.
def fan_in(net, limit=2000):
    found = {}
    stack = [net]
    while stack and len(found) < limit:
        net = stack.pop()
        if net.getName() in found:
            continue
        found[net.getName()] = net
        source = driver(net)
        if source is None or is_register(source.getInst()):
            continue
        for iterm in signal_terms(source.getInst(), "INPUT"):
            if iterm.getNet() is not None:
                stack.append(iterm.getNet())
    return list(found.values())


def new_cells_for(net):
    """Cells that reference() would add for net, counted without adding them."""
    count = 0
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        value = eco_values[net.getName()]
        if net.getName() in seen or ("new", net.getName()) in references:
            continue
        seen.add(net.getName())
        signal = base_signal(value, eco_support[net.getName()], tie_value(net))
        if signal is not None and (signal[0] == "const" or routed_net(signal[0])):
            continue
        source = driver(net)
        if source is None or is_register(source.getInst()):
            return 10 ** 6
        count += 1
        for iterm in signal_terms(source.getInst(), "INPUT"):
            if iterm.getNet() is not None:
                stack.append(iterm.getNet())
    return count


def select_inverted(reference_name):
    key = ("not", reference_name)
    if key not in references:
        references[key] = add_inverter(reference_name)
    return references[key]


moves = []
for register, pin, net in changes:
    routed_inst = routed.findInst(register)
    if routed_inst is None:
        fail(f"register {register} is not in the routed database")
    target = eco_values[net.getName()]
    old_net = base_registers[register_suffix.sub("", register)].findITerm(pin).getNet()
    difference = target ^ base_values[old_net.getName()]
    cone = fan_in(net)
    best = None
    for select in cone:
        covering = eco_values[select.getName()]
        if difference & ~covering & MASK or covering == MASK:
            continue
        # Where the select is 1 the source must follow the target on enough
        # patterns of both values, or any net that is 0 there would do.
        inside = target & covering
        if min(bin(inside).count("1"), bin(covering & ~inside).count("1")) < EVIDENCE:
            continue
        if min(bin(inside & UNIFORM).count("1"), bin(covering & ~inside & UNIFORM).count("1")) < EVIDENCE:
            continue
        for source in cone:
            if (eco_values[source.getName()] ^ target) & covering:
                continue
            cost = new_cells_for(select) + new_cells_for(source)
            if best is None or cost < best[0]:
                best = (cost, select, source)
    full = new_cells_for(net)
    if best is not None and best[0] + 2 < full:
        _, select, source = best
        select_reference = reference(select)
        name = new_name(register.split("$")[0].replace("[", "_").replace("]", "") + "_select")
        cells.append((name, "AO22x1_ASAP7_75t_R"))
        connections.append((name, "A1", select_reference))
        connections.append((name, "A2", reference(source)))
        connections.append((name, "B1", select_inverted(select_reference)))
        connections.append((name, "B2", "net:" + routed_inst.findITerm(pin).getNet().getName()))
        connections.append((name, "Y", "new:" + name))
        moves.append((register, pin, "new:" + name))
    else:
        moves.append((register, pin, reference(net)))

with open(args.out, "w") as out:
    for name, master in cells:
        out.write(f"cell\t{name}\t{master}\n")
    for name, pin, net in connections:
        out.write(f"connect\t{name}\t{pin}\t{net}\n")
    for register, pin, net in moves:
        out.write(f"register\t{register}\t{pin}\t{net}\n")

print(f"derive_change: {len(functions)} cell functions, {args.patterns} random patterns")
print(f"derive_change: {len(moves)} register pins move, {len(cells)} cells to add")
for master, count in sorted(Counter(master for _, master in cells).items()):
    print(f"derive_change:   {count:4d} {master}")
for register, pin, net in moves:
    print(f"derive_change: register {register}/{pin} <- {net}")
