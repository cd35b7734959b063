import json
import os
import re

from pyosys import libyosys as ys

work = os.environ["MITER_WORK"]
gold_list = os.environ["MITER_GOLD"]
gate_list = os.environ["MITER_GATE"]
gate_model = os.environ["MITER_CLOCK_GATE"]
macro_libs = os.environ["MITER_MACRO_LIBS"].split()
start_file = os.environ.get("MITER_START", "")
invariant_file = os.environ.get("MITER_INVARIANT", "")
base_steps = int(os.environ.get("MITER_BASE_STEPS", "3"))

# Start constraints: reachable-state facts of both designs, as Verilog expressions over
# gold.NAME and gate.NAME.
start_rules = []
if start_file:
    for line in open(start_file):
        line = line.split("#")[0].strip()
        if line:
            start_rules.append(line)

# Invariant: "PATTERN if CONDITION" pairs the matching gate registers with their gold
# partners only under the condition, and any other line is a fact over both designs.
holds = []
facts = []
lemmas = []
if invariant_file:
    for line in open(invariant_file):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\S+)\s+if\s+(.+)", line)
        if match:
            holds.append((match.group(1), match.group(2)))
        elif line.startswith("lemma "):
            lemmas.append(line[len("lemma "):])
        else:
            facts.append(line)

# A trailing index selects a bit, and an inner one names an instance of an array.
signal_pattern = re.compile(r"\b(gold|gate)\.([A-Za-z_][A-Za-z0-9_]*(?:(?:\[\d+\])*\.[A-Za-z_][A-Za-z0-9_]*)*)")
watched = {"gold": set(), "gate": set()}
offsets = {"gold": {}, "gate": {}}
for rule in start_rules + facts + lemmas + [condition for _, condition in holds]:
    for side, name in signal_pattern.findall(rule):
        watched[side].add(name)
for _, condition in holds:
    assert "gate." not in condition, f"a hold condition reads the gate: {condition}"

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def sources(file_list):
    names = []
    for line in open(file_list):
        line = line.split("//")[0].strip()
        if line and not line.endswith("clock_gate.sv"):
            names.append(line)
    return names + [gate_model]


def synchronous_loads(module):
    # The asynchronous resets act at the clock edge in the proof, alike in both designs.
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind not in ("$aldff", "$aldffe"):
            continue
        name = cell.name.str()
        clock = cell.getPort(ys.IdString("\\CLK"))
        data = cell.getPort(ys.IdString("\\D"))
        q = cell.getPort(ys.IdString("\\Q"))
        load = cell.getPort(ys.IdString("\\ALOAD"))
        value = cell.getPort(ys.IdString("\\AD"))
        if not cell.getParam(ys.IdString("\\ALOAD_POLARITY")).as_bool():
            load = module.Not(ys.IdString(name + "$load"), load)
        polarity = cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool()
        enable = None
        if kind == "$aldffe":
            enable = cell.getPort(ys.IdString("\\EN"))
            if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                enable = module.Not(ys.IdString(name + "$enable"), enable)
        module.remove(cell)
        data = module.Mux(ys.IdString(name + "$data"), data, value, load)
        if enable is None:
            module.addDff(ys.IdString(name), clock, data, q, polarity)
        else:
            enable = module.Or(ys.IdString(name + "$open"), enable, load)
            module.addDffe(ys.IdString(name), clock, enable, data, q, polarity, True)


# EACH DESIGN
# The clock gates become enables of their flops, and each SRAM macro becomes ports.
for side, file_list in (("gold", gold_list), ("gate", gate_list)):
    for lib in macro_libs:
        run(f"read_liberty -lib {lib}")
    run("read_slang --ignore-assertions --allow-use-before-declare --top anteater " + " ".join(sources(file_list)))
    run("hierarchy -top anteater")
    run("proc")
    run("flatten")
    run("memory -nomap")
    run("opt_clean")
    run("formalff -declockgate")
    synchronous_loads(design.top_module())
    run("opt_clean")
    run("expose -evert t:RM_IHPSG13*")
    top = design.top_module()
    for name in sorted(watched[side]):
        wire = top.wire(ys.IdString("\\" + name))
        if wire is not None and (wire.port_input or wire.port_output):
            watched[side].discard(name)
            continue
        if wire is not None:
            offsets[side][name] = wire.start_offset
        run("expose w:" + name.replace("[", "\\[").replace("]", "\\]"))
    run("hierarchy -top anteater")
    run(f"rename anteater {side}")
    run(f"write_json {work}/{side}.json")
    run(f"design -stash {side}")

run("design -copy-from gold -as gold gold")
run("design -copy-from gate -as gate gate")

# MITER
ports = json.load(open(f"{work}/gold.json"))["modules"]["gold"]["ports"]
gate_ports = json.load(open(f"{work}/gate.json"))["modules"]["gate"]["ports"]
side_ports = {"gold": ports, "gate": gate_ports}
for side in ("gold", "gate"):
    for name in watched[side]:
        assert name in side_ports[side], f"{side}.{name} not found"
ports = {k: v for k, v in ports.items() if k not in watched["gold"]}
assert {k: (v["direction"], len(v["bits"])) for k, v in ports.items()} == \
       {k: (v["direction"], len(v["bits"])) for k, v in gate_ports.items() if k not in watched["gate"]}, "port lists differ"


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def verilog(rule):
    # An exposed port counts its bits from 0, whatever the range of its wire.
    def spelled(match):
        side, name, index = match.groups()
        text = f"{side}_{local(name)}"
        if index is not None:
            text += f"[{int(index) - offsets[side].get(name, 0)}]"
        return text
    return re.sub(signal_pattern.pattern + r"(?:\[(\d+)\])?", spelled, rule)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def width(name):
    bits = len(ports[name]["bits"])
    return f"[{bits - 1}:0] " if bits > 1 else ""


held = {"scan_en": "1'b0", "test_mode": "1'b0"}
macros = sorted({name.split(".u_macro.")[0] for name in ports if ".u_macro." in name})
inputs = [n for n, p in ports.items() if p["direction"] == "input" and ".u_macro." not in n and n not in held]
outputs = [n for n, p in ports.items() if p["direction"] == "output"]

lines = ["module miter ("]
declarations = [f"  input logic {width(n)}{n}" for n in inputs]
declarations += [f"  input logic {width(m + '.u_macro.A_DOUT')}read_{local(m)}" for m in macros]
lines.append(",\n".join(declarations))
lines.append(");")
lines.append("")
for side in ("gold", "gate"):
    for n in outputs:
        lines.append(f"  logic {width(n)}{side}_{local(n)};")
for m in macros:
    lines.append(f"  logic {width(m + '.u_macro.A_DOUT')}dout_{local(m)};")
for side in ("gold", "gate"):
    for n in sorted(watched[side]):
        bits = len(side_ports[side][n]["bits"])
        lines.append(f"  logic {f'[{bits - 1}:0] ' if bits > 1 else ''}{side}_{local(n)};")
lines.append("")

# Both designs read the same macro output, which moves only at an edge with MEN and REN.
for m in macros:
    pin = local(m + ".u_macro.")
    lines.append(f"  always_ff @(posedge clk_core) if (gold_{pin}A_MEN & gold_{pin}A_REN) dout_{local(m)} <= read_{local(m)};")
lines.append("")

for side in ("gold", "gate"):
    connections = []
    for n, p in ports.items():
        if n in held:
            connections.append(f"    .{escaped(n)}({held[n]})")
        elif n.endswith(".A_DOUT"):
            connections.append(f"    .{escaped(n)}(dout_{local(n.split('.u_macro.')[0])})")
        elif p["direction"] == "input":
            connections.append(f"    .{escaped(n)}({n})")
        else:
            connections.append(f"    .{escaped(n)}({side}_{local(n)})")
    for n in sorted(watched[side]):
        connections.append(f"    .{escaped(n)}({side}_{local(n)})")
    lines.append(f"  {side} {side} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

# CHECKS


def check(name):
    gold = f"gold_{local(name)}"
    gate = f"gate_{local(name)}"
    if name == "cv_tdata":
        return "gold_cv_tvalid", gold, gate
    if ".u_macro." in name:
        pin = local(name.split(".u_macro.")[0] + ".u_macro.")
        if name.endswith(".A_ADDR"):
            return f"gold_{pin}A_MEN", gold, gate
        if name.endswith(".A_BM"):
            return f"gold_{pin}A_MEN & gold_{pin}A_WEN", gold, gate
        if name.endswith(".A_DIN"):
            return f"gold_{pin}A_MEN & gold_{pin}A_WEN", f"({gold} & gold_{pin}A_BM)", f"({gate} & gold_{pin}A_BM)"
    return "1'b1", gold, gate


for number, rule in enumerate(start_rules):
    text = verilog(rule)
    lines.append(f"  always_comb begin")
    lines.append(f"    if ($initstate) begin")
    lines.append(f"      start_{number}: assume ({text});")
    lines.append(f"    end")
    lines.append(f"  end")
lines.append("")

if not invariant_file:
    # Resets stay released: a state after a reset is a start state, and the bench and the
    # four-state runs cover the reset itself.
    lines.append("  always_comb begin")
    for reset in ("rst_core_n", "rst_fab_n", "rst_fs_n"):
        lines.append(f"    released_{reset}: assume ({reset});")
    lines.append("  end")
    lines.append("")
else:
    # INVARIANT
    # The step assumes the invariant at its first state and asserts it at the next. The
    # base starts from a common state with every reset low for its first steps, and
    # asserts the invariant once they have acted.
    lines.append(f"  logic [3:0] proof_step = 4'd0;")
    lines.append(f"  always_ff @(posedge clk_core) if (proof_step != 4'd15) proof_step <= proof_step + 4'd1;")
    lines.append(f"  logic proof_base;")
    lines.append(f"  (* keep *) logic proof_check;")
    lines.append(f"  assign proof_check = proof_base ? proof_step >= 4'd{base_steps} : proof_step != 4'd0;")
    for number, (_, condition) in enumerate(holds):
        lines.append(f"  (* keep *) logic hold_{number};")
        lines.append(f"  assign hold_{number} = {verilog(condition)};")
    lines.append("  always_comb begin")
    lines.append(f"    if (proof_base && proof_step < 4'd{base_steps}) reset_held: assume (!rst_core_n && !rst_fab_n && !rst_fs_n);")
    for number, fact in enumerate(facts):
        lines.append(f"    if (!proof_base && proof_step == 4'd0) fact_{number}_start: assume ({verilog(fact)});")
        lines.append(f"    if (proof_check) fact_{number}: assert ({verilog(fact)});")
    # A lemma is a fact of release 1.3 alone. The step assumes it, and the base and the
    # lemma proof assert it.
    for number, lemma in enumerate(lemmas):
        lines.append(f"    if (!proof_base && proof_step == 4'd0) lemma_{number}_start: assume ({verilog(lemma)});")
        lines.append(f"    if (proof_base && proof_check) lemma_{number}: assert ({verilog(lemma)});")
    lines.append("  end")
    lines.append("")

checks = []
lines.append("  always_comb begin")
for n in outputs:
    label = "check_" + local(n)
    condition, gold, gate = check(n)
    checks.append((label, n, condition))
    if invariant_file:
        # Before the resets have acted, the base has no claim on the outputs.
        condition = f"(!proof_base || proof_check) && ({condition})"
    lines.append(f"    if ({condition}) {label}: assert ({gold} == {gate});")
lines.append("  end")
lines.append("")
lines.append("endmodule")
open(f"{work}/miter.sv", "w").write("\n".join(lines) + "\n")
with open(f"{work}/checks.txt", "w") as out:
    for label, name, condition in checks:
        out.write(f"{label}\t{name}\t{condition}\n")

run(f"read_verilog -formal -sv {work}/miter.sv")
run("hierarchy -top miter")
run("proc")
run("flatten")
run("opt_clean")

# REGISTER PAIRS
# Every flop bit of the gate pairs with the gold bit of the same name, through any alias.
module = design.top_module()
parent = {}


def key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else ("const", str(bit.data))


def find(item):
    parent.setdefault(item, item)
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


for left, right in module.connections():
    for a, b in zip(left.bits(), right.bits()):
        parent[find(key(a))] = find(key(b))

flop_types = {"$dff", "$dffe", "$aldff", "$aldffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce"}
flop_bits = {"gold": {}, "gate": {}}
for cell in module.cells_.values():
    if cell.type.str() in flop_types:
        for bit in cell.getPort(ys.IdString("\\Q")).bits():
            wire = bit.wire.name.str()
            side = "gold" if wire.startswith("\\gold.") else "gate" if wire.startswith("\\gate.") else None
            if side:
                flop_bits[side][find(key(bit))] = bit

aliases = {"gold": {}, "gate": {}}
for wire in module.wires_.values():
    name = wire.name.str()
    for side in ("gold", "gate"):
        if name.startswith(f"\\{side}."):
            short = name[len(side) + 2:]
            for index in range(wire.width):
                root = find((name, index))
                if root in flop_bits[side]:
                    aliases[side].setdefault(root, set()).add((short, index))

gate_by_name = {}
for root, names in aliases["gate"].items():
    for entry in names:
        gate_by_name[entry] = root

pairs = []
unpaired_gold = []
for root, names in aliases["gold"].items():
    partner = next((gate_by_name[entry] for entry in sorted(names) if entry in gate_by_name), None)
    if partner is None:
        unpaired_gold.append(min(names))
    else:
        pairs.append((flop_bits["gold"][root], flop_bits["gate"][partner]))
paired_gate = {key(b) for _, b in pairs}
unpaired_gate = [min(names) for root, names in aliases["gate"].items() if key(flop_bits["gate"][root]) not in paired_gate]


def words(entries):
    grouped = {}
    for name, index in entries:
        grouped.setdefault(name, []).append(index)
    return sorted(f"{name} ({len(indices)})" for name, indices in grouped.items())


with open(f"{work}/pairs.txt", "w") as out:
    out.write(f"paired {len(pairs)} flop bits\n")
    out.write(f"gold only {len(unpaired_gold)}: " + ", ".join(words(unpaired_gold)) + "\n")
    out.write(f"gate only {len(unpaired_gate)}: " + ", ".join(words(unpaired_gate)) + "\n")

# ONE CLOCK
run("opt_clean")
run("formalff -clk2ff -ff2anyinit")
module = design.top_module()

if invariant_file:
    # PROOF MODELS
    # The step model starts from any state in which the paired registers agree, each
    # held bank only under its condition, and the facts hold. The base model starts
    # from a common state, as the bounded check does, with the gate's own registers free.
    def named(bit):
        return (bit.wire.name.str(), bit.offset)

    def bit_of(module, entry):
        return ys.SigSpec(module.wire(ys.IdString(entry[0]))).extract(entry[1], 1)

    # Only * is special in a pattern, so that brackets name array instances.
    hold_patterns = [re.compile(re.escape(pattern).replace("\\*", ".*")) for pattern, _ in holds]
    hold_of = {}
    for gold_bit, gate_bit in pairs:
        names = aliases["gate"][find(key(gate_bit))] | aliases["gold"][find(key(gold_bit))]
        spelled = [f"{name}[{index}]" for name, index in names] + [name for name, _ in names]
        hold_of[named(gate_bit)] = next((number for number, pattern in enumerate(hold_patterns)
                                         if any(pattern.fullmatch(name) for name in spelled)), None)
    for number, (pattern, _) in enumerate(holds):
        assert number in hold_of.values(), f"no register matches {pattern}"
    pair_names = [(named(gold_bit), named(gate_bit), min(aliases["gold"][find(key(gold_bit))]))
                  for gold_bit, gate_bit in pairs]
    with open(f"{work}/holds.txt", "w") as out:
        for number, (pattern, condition) in enumerate(holds):
            count = sum(1 for value in hold_of.values() if value == number)
            out.write(f"hold_{number}\t{count} bits\t{pattern} if {condition}\n")
    run("design -save proof")

    for model in ("step", "base"):
        run("design -load proof")
        module = design.top_module()
        module.connect(ys.SigSpec(module.wire(ys.IdString("\\proof_base"))), ys.SigSpec(ys.Const(int(model == "base"), 1)))
        start = module.Initstate(ys.IdString("$proof_start"))
        partner = {gate: gold for gold, gate, _ in pair_names}
        flop_cells = [cell for cell in module.cells_.values() if cell.type.str() in ("$ff", "$anyinit")]
        for number, cell in enumerate(flop_cells):
            q = cell.getPort(ys.IdString("\\Q"))
            bits = q.bits()
            if not bits or bits[0].wire is None:
                continue
            if not bits[0].wire.name.str().startswith("\\gate."):
                continue
            raw = module.addWire(ys.IdString(f"$proof_raw{number}"), q.size())
            first = ys.SigSpec()
            for offset, bit in enumerate(bits):
                own = ys.SigSpec(raw).extract(offset, 1)
                gold = partner.get(named(bit))
                if gold is None:
                    first.append(own)
                elif model == "base" or hold_of[named(bit)] is None:
                    first.append(bit_of(module, gold))
                else:
                    hold = ys.SigSpec(module.wire(ys.IdString(f"\\hold_{hold_of[named(bit)]}")))
                    first.append(module.Mux(ys.IdString(f"$proof_hold{number}_{offset}"), own, bit_of(module, gold), hold))
            cell.setPort(ys.IdString("\\Q"), ys.SigSpec(raw))
            module.addMux(ys.IdString(f"$proof_share{number}"), ys.SigSpec(raw), first, start, q)

        # Each register word is asserted once, with its hold as the enable.
        check = ys.SigSpec(module.wire(ys.IdString("\\proof_check")))
        groups = {}
        for gold, gate, (word, _) in pair_names:
            groups.setdefault((word, hold_of[gate]), []).append((gold, gate))
        for number, ((word, hold), members) in enumerate(sorted(groups.items(), key=lambda item: (item[0][0], item[0][1] is not None, item[0][1] or 0))):
            gold_word = ys.SigSpec()
            gate_word = ys.SigSpec()
            for gold, gate in members:
                gold_word.append(bit_of(module, gold))
                gate_word.append(bit_of(module, gate))
            enable = check
            if hold is not None:
                enable = module.And(ys.IdString(f"$proof_enable{number}"), check,
                                    ys.SigSpec(module.wire(ys.IdString(f"\\hold_{hold}"))))
            same = module.Eq(ys.IdString(f"$proof_same{number}"), gold_word, gate_word)
            label = "pair_" + local(word) + (f"_if_{hold}" if hold is not None else "")
            module.addAssert(ys.IdString("\\" + label), same, enable)
        run("opt_clean")
        run(f"write_rtlil {work}/{model}.il")
else:
    # COMMON START
    # At the first step every gate flop bit that has a gold partner reads the gold bit, so
    # both copies share their start and the solver merges the logic they have in common. A
    # flop that only the gate has opens clock gates alone, so it starts open.
    start = module.Initstate(ys.IdString("$miter_start"))
    partner = {key(gate_bit): gold_bit for gold_bit, gate_bit in pairs}
    flop_cells = [cell for cell in module.cells_.values() if cell.type.str() in ("$ff", "$anyinit")]
    for number, cell in enumerate(flop_cells):
        q = cell.getPort(ys.IdString("\\Q"))
        bits = q.bits()
        if not bits or bits[0].wire is None or not bits[0].wire.name.str().startswith("\\gate."):
            continue
        raw = module.addWire(ys.IdString(f"$miter_raw{number}"), q.size())
        shared = ys.SigSpec()
        for bit in bits:
            gold_bit = partner.get(key(bit))
            if gold_bit is not None:
                shared.append(ys.SigSpec(gold_bit.wire).extract(gold_bit.offset, 1))
            else:
                shared.append(ys.SigSpec(ys.Const(1, 1)))
        cell.setPort(ys.IdString("\\Q"), ys.SigSpec(raw))
        module.addMux(ys.IdString(f"$miter_share{number}"), ys.SigSpec(raw), shared, start, q)
    run("opt_clean")
    run(f"write_rtlil {work}/miter.il")
