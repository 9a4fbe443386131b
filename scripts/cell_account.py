#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# PHYSICAL-ONLY CELLS
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_KINDS = [
    ("row ends", re.compile(r"^PHY_EDGE_ROW_"), re.compile(r"^TAPCELL")),
    ("taps", re.compile(r"^TAP_TAPCELL_ROW_"), re.compile(r"^TAPCELL")),
    ("decap", re.compile(r"^FILLER_"), re.compile(r"^DECAP")),
    ("fill", re.compile(r"^FILLER_"), re.compile(r"^FILLER")),
]

# BLOCK INSTANCES
BLOCK_KINDS = [
    ("SRAM macros", re.compile(r"^(fakeram|fakeregfile)_\d+x\d+$")),
    ("slice instances", re.compile(r"^flt_slice$")),
]

# CELL CLASSES
# Rules are tried in this order and the first match wins. A rule tests the instance name, the
# master or, for the clock tree, whether the cell drives a net of the tree.
SYNTHESIS = "synthesized logic"
SCAN = "scan flops"
CLOCK = "clock tree"
PORTS = "port buffers"
STRIPS = "planned repeaters"
SETUP = "setup repair"
SLEW = "slew repair"
HOLD = "hold repair"
ECO = "ECO cells"
CLASSES = [SYNTHESIS, SCAN, CLOCK, PORTS, STRIPS, SETUP, SLEW, HOLD, ECO]

RULES = [
    (SCAN, "scan flops (SDFH)", "master", re.compile(r"^SDFH")),
    (SCAN, "non-scan flops and latches", "master", re.compile(r"^(DFF|DHL|DLL)")),
    (SCAN, "scan multiplexers (__scan_mux)", "name", re.compile(r"__scan_mux$")),
    (SCAN, "scan inverters (__scan_inv)", "name", re.compile(r"__scan_inv$")),
    (CLOCK, "clock gates (ICG)", "master", re.compile(r"^ICG")),
    (CLOCK, "tree buffers (clkbuf)", "name", re.compile(r"^clkbuf_")),
    (CLOCK, "dummy loads (clkload)", "name", re.compile(r"^clkload\d+$")),
    (CLOCK, "macro clock buffers (clock_macro)", "name", re.compile(r"^clock_macro_")),
    (CLOCK, "leaf delay buffers (trim_clock)", "name", re.compile(r"^trim_clock\d+$")),
    (CLOCK, "other drivers of clock nets", "clock", None),
    (PORTS, "input buffers (input)", "name", re.compile(r"^input\d+$")),
    (PORTS, "output buffers (output)", "name", re.compile(r"^output\d+$")),
    (STRIPS, "strip repeaters (strip_rep)", "name", re.compile(r"^strip_rep\d+$")),
    (SETUP, "rebuffering (rebuffer)", "name", re.compile(r"^rebuffer\d+$")),
    (SETUP, "load splitting (split)", "name", re.compile(r"^split\d+$")),
    (SETUP, "gate cloning (clone)", "name", re.compile(r"^clone\d+$")),
    (SETUP, "logic rebuild (remap)", "name", re.compile(r"^remap\d+$")),
    (SLEW, "slew (load_slew)", "name", re.compile(r"^load_slew\d+$")),
    (SLEW, "capacitance (max_cap)", "name", re.compile(r"^max_cap\d+$")),
    (SLEW, "wire length (max_length)", "name", re.compile(r"^max_length\d+$")),
    (SLEW, "long wires (wire)", "name", re.compile(r"^wire\d+$")),
    (SLEW, "fanout (fanout)", "name", re.compile(r"^fanout\d+$")),
    (HOLD, "hold buffers (hold)", "name", re.compile(r"^hold\d+$")),
    (ECO, "patch cells (eco_fence_cell, eco_status_cell)", "name", re.compile(r"^eco_(fence|status)_cell\d+$")),
    (SYNTHESIS, "tie cells", "master", re.compile(r"^TIE(HI|LO)")),
    (SYNTHESIS, "numbered cells (_N_)", "name", re.compile(r"^_\d+_$")),
    (SYNTHESIS, "named cells (hierarchical)", "name", re.compile(r"^[A-Za-z_][\w\\\[\]]*\.[\w.\\\[\]$]+$")),
]

ALWAYS_SHOWN = {"non-scan flops and latches", "clock gates (ICG)"}

# HOLD PATH ENDS
# A hold buffer's path runs on through buffers and inverters of the repair classes only, so port
# buffers and planned repeaters end it like any other load.
REPAIR = {HOLD, SETUP, SLEW}
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
SLICE_SCAN_PIN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
HOLD_ROWS = ["scan-in pin only", "scan pins and ports only", "D pin", "macro pin", "other"]

# NET CLASSES AT THE TOP
# Most nets carry synthesis numbers, so a repair cell is judged by the names around it: the driver
# behind its chain of repair buffers, and the slice pins and ports at its ends. The first of scan,
# strips, response, request and slice ports that fits is taken, else hub logic.
NET_CLASSES = ["request buses", "response buses", "strips", "slice ports", "scan", "hub logic"]
SCAN_NAME = re.compile(r"^(scan_|test_mode)")
REQUEST_NAME = re.compile(r"_req_|^lk\d_in_|^up_in_|(key|tag|bucket|index)(_q)?\\\[")
RESPONSE_NAME = re.compile(r"rsp")


class AccountError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise AccountError(f"{path}: {error.strerror}")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                macros[macro] = {"class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "CLASS" and pin is None and macros[macro]["class"] is None:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "DIRECTION" and pin is not None:
                if len(words) < 2:
                    raise AccountError(f"{path}:{number}: unread DIRECTION line")
                macros[macro]["pins"][pin] = words[1]
    return macros


def section(text, keyword, path):
    start = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    if not start:
        raise AccountError(f"{path}: no {keyword} section")
    end = text.find(f"\nEND {keyword}", start.end())
    if end < 0:
        raise AccountError(f"{path}: {keyword} section has no END")
    statements = [item for item in text[start.end():end].split(";") if item.strip()]
    if len(statements) != int(start.group(1)):
        raise AccountError(f"{path}: {keyword} declares {start.group(1)} but lists {len(statements)}")
    return statements


CONNECTIONS = re.compile(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(?:\+|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\w+")


def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise AccountError(f"{path}: no DESIGN statement")

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 3 or not PLACEMENT.search(statement):
            raise AccountError(f"{path}: unread or unplaced component '{' '.join(words)[:100]}'")
        if words[1] in components:
            raise AccountError(f"{path}: component {words[1]} is listed twice")
        components[words[1]] = words[2]

    # Power pins are left out of the port table because their nets are special nets.
    ports = {}
    if re.search(r"^PINS\s+\d+\s*;", text, re.M):
        for statement in section(text, "PINS", path):
            words = statement.split()
            if words[0] != "-" or len(words) < 2:
                raise AccountError(f"{path}: unread pin '{' '.join(words)[:100]}'")
            direction = DIRECTION.search(statement)
            ports[words[1]] = direction.group(1) if direction else None

    nets = {}
    clock_nets = set()
    for statement in section(text, "NETS", path):
        match = CONNECTIONS.match(statement)
        if not match:
            raise AccountError(f"{path}: unread net '{' '.join(statement.split()[:12])[:160]}'")
        pins = CONNECTION.findall(match.group(2))
        nets[match.group(1)] = pins
        if re.search(r"\+\s*USE\s+CLOCK\b", statement):
            clock_nets.add(match.group(1))
    return design.group(1), components, ports, nets, clock_nets


def read_netlist(path, design):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\S", text)
    modules = {}
    name = None
    statement = []
    for token in tokens:
        if token == "module" and name is None and not statement:
            name = ""
            continue
        if name == "":
            name = token
            modules[name] = {}
            statement = ["module"]
            continue
        if token == "endmodule":
            name, statement = None, []
            continue
        if name is None:
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                                     "supply1", "tri", "parameter", "localparam", "defparam"):
            continue
        if len(words) < 3 or words[2] not in ("(", "#"):
            raise AccountError(f"{path}: unread statement '{' '.join(words[:8])}' in module {name}")
        instance = words[1][1:] if words[1].startswith("\\") else words[1]
        modules[name][instance] = words[0]
    if design not in modules:
        raise AccountError(f"{path}: no module {design}")
    return modules[design]


# CLASSIFICATION
def physical_kind(name, master):
    for kind, name_rule, master_rule in PHYSICAL_KINDS:
        if name_rule.match(name) and master_rule.match(master):
            return kind
    return None


def classify(name, master, drives_clock):
    for cell_class, subclass, test, rule in RULES:
        if test == "master" and rule.search(master):
            return cell_class, subclass
        if test == "name" and rule.search(name):
            return cell_class, subclass
        if test == "clock" and drives_clock:
            return cell_class, subclass
    return None


def pin_direction(instance, pin, components, macros, ports):
    if instance == "PIN":
        direction = ports.get(pin)
    else:
        macro = macros.get(components.get(instance, ""))
        direction = macro["pins"].get(pin) if macro else None
    if direction not in ("INPUT", "OUTPUT", "INOUT"):
        raise AccountError(f"direction of pin {instance}/{pin} is unknown")
    return direction


def connectivity(components, macros, ports, nets):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in components:
                raise AccountError(f"net {net} connects to {instance}, which is no component")
            direction = pin_direction(instance, pin, components, macros, ports)

            # A top-level input port drives its net and an output port loads it.
            if instance == "PIN":
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
            if direction in ("OUTPUT", "INOUT"):
                drivers[net].append((instance, pin))
                if instance != "PIN":
                    outputs[instance].append(net)
            if direction in ("INPUT", "INOUT"):
                loads[net].append((instance, pin))
                if instance != "PIN":
                    inputs[instance].append(net)
    return drivers, loads, outputs, inputs


# HOLD PATHS
def end_kind(instance, pin, components, blocks):
    if instance == "PIN":
        return "scan port" if SCAN_OUT_PORT.match(pin) else "other"
    master = components[instance]
    if master.startswith("SDFH") and pin == "SI":
        return "scan-in pin"
    if instance.endswith("__scan_mux") and pin == "B1":
        return "scan-in pin"
    if re.match(r"^(SDFH|DFF)", master) and pin == "D":
        return "D pin"
    if blocks.get(instance) == "slice instances":
        return "scan port" if SLICE_SCAN_PIN.match(pin) else "macro pin"
    if blocks.get(instance) == "SRAM macros":
        return "macro pin"
    return "other"


def path_ends(start, sorted_cells, components, blocks, outputs, loads, through):
    ends = set()
    seen = {start}
    stack = [start]
    while stack:
        cell = stack.pop()
        for net in outputs[cell]:
            for instance, pin in loads[net]:
                passes = (instance in sorted_cells and sorted_cells[instance][0] in through
                          and BUFFER_MASTER.match(components[instance]))
                if passes:
                    if instance not in seen:
                        seen.add(instance)
                        stack.append(instance)
                else:
                    ends.add((instance, pin))
    return ends, seen


# A functional hold buffer counts under the first of D pin, macro pin and other among its ends.
def hold_split(holds, sorted_cells, components, blocks, outputs, loads):
    rows = Counter()
    mixed = 0
    for cell in holds:
        ends, _ = path_ends(cell, sorted_cells, components, blocks, outputs, loads, REPAIR)
        if not ends:
            raise AccountError(f"hold buffer {cell} reaches no load")
        kinds = {end_kind(instance, pin, components, blocks) for instance, pin in ends}
        if kinds == {"scan-in pin"}:
            rows["scan-in pin only"] += 1
        elif kinds <= {"scan-in pin", "scan port"}:
            rows["scan pins and ports only"] += 1
        else:
            rows[next(kind for kind in ("D pin", "macro pin", "other") if kind in kinds)] += 1
            if kinds & {"scan-in pin", "scan port"}:
                mixed += 1
    return rows, mixed


# REPAIR BY NET AT THE TOP
def source_names(cell, sorted_cells, components, blocks, inputs, drivers):
    names, passed, from_slice = [], set(), False
    while BUFFER_MASTER.match(components[cell]) and len(inputs[cell]) == 1:
        net = inputs[cell][0]
        names.append(net)
        driver = drivers[net][0] if drivers[net] else None
        if driver is None:
            break
        instance, pin = driver
        if instance == "PIN" or instance in blocks:
            names.append(pin)
            from_slice = instance in blocks
            break
        if sorted_cells.get(instance, ("",))[0] not in REPAIR | {STRIPS} or instance in passed:
            names.append(instance)
            break
        passed.add(instance)
        cell = instance
    return names, passed, from_slice


def net_class(cell, sorted_cells, components, blocks, inputs, outputs, drivers, loads):
    names, passed, from_slice = source_names(cell, sorted_cells, components, blocks, inputs, drivers)
    ends, forward = path_ends(cell, sorted_cells, components, blocks, outputs, loads, REPAIR | {STRIPS})
    passed |= forward
    kinds = {end_kind(instance, pin, components, blocks) for instance, pin in ends}
    slice_pins = [pin for instance, pin in ends if blocks.get(instance) == "slice instances"]
    names += slice_pins + [pin for instance, pin in ends if instance == "PIN"]
    if (kinds and kinds <= {"scan-in pin", "scan port"}) or any(SCAN_NAME.search(name) for name in names):
        return "scan"
    if any(sorted_cells.get(instance, ("",))[0] == STRIPS for instance in passed):
        return "strips"
    if any(RESPONSE_NAME.search(name) for name in names):
        return "response buses"
    if any(REQUEST_NAME.search(name) for name in names):
        return "request buses"
    if slice_pins or from_slice:
        return "slice ports"
    return "hub logic"


# REPORT
def table_rows(counts, total, physical, block_counts, hold_rows, mixed):
    rows = [("class", "sub-class", "count", "share")]

    def share(count):
        return f"{100.0 * count / total:.1f}%" if total else "n/a"

    for cell_class in CLASSES:
        subclasses = counts.get(cell_class, Counter())
        count = sum(subclasses.values())
        rows.append((cell_class, "", str(count), share(count)))
        for rule_class, subclass, _, _ in RULES:
            if rule_class == cell_class and (subclasses[subclass] or subclass in ALWAYS_SHOWN):
                rows.append(("", subclass, str(subclasses[subclass]), share(subclasses[subclass])))
        if cell_class == HOLD:
            for row in HOLD_ROWS:
                rows.append(("", f"ends at {row}", str(hold_rows[row]), share(hold_rows[row])))
            rows.append(("", "functional that also reach a scan end", str(mixed), share(mixed)))
    rows.append(("total placed cells", "", str(total), share(total)))
    rows.append(("physical-only (not counted)", "", str(sum(physical.values())), ""))
    for kind, _, _ in PHYSICAL_KINDS:
        rows.append(("", kind, str(physical[kind]), ""))
    rows.append(("blocks (not counted)", "", str(sum(block_counts.values())), ""))
    for kind, _ in BLOCK_KINDS:
        if block_counts[kind]:
            rows.append(("", kind, str(block_counts[kind]), ""))
    return rows


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print(f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:>{widths[2]}}  {row[3]:>{widths[3]}}".rstrip())


def write_rst(path, title, tables):
    lines = []
    for caption, rows in tables:
        lines += [f".. list-table:: {caption}", "   :header-rows: 1", ""]
        for row in rows:
            lines.append("   * - " + (row[0] or " "))
            lines += [f"     - {cell or ' '}" for cell in row[1:]]
        lines.append("")
    try:
        open(path, "w").write(f"{title}\n{'=' * len(title)}\n\n" + "\n".join(lines))
    except OSError as error:
        raise AccountError(f"{path}: {error.strerror}")


def account(args):
    macros = read_lef(args.lef)
    design, components, ports, nets, clock_nets = read_def(args.def_path)
    drivers, loads, outputs, inputs = connectivity(components, macros, ports, nets)

    # Sort every component
    faults = []
    physical = Counter()
    block_counts = Counter()
    blocks = {}
    sorted_cells = {}
    counts = defaultdict(Counter)
    for name, master in components.items():
        if master not in macros:
            faults.append(f"master {master} of {name} is in no LEF")
            continue
        if PHYSICAL_MASTER.match(master):
            kind = physical_kind(name, master)
            if kind is None:
                faults.append(f"physical cell {name} ({master}) has a name that no rule sorts")
            else:
                physical[kind] += 1
            continue
        if macros[master]["class"] == "BLOCK":
            kind = next((kind for kind, rule in BLOCK_KINDS if rule.match(master)), None)
            if kind is None:
                faults.append(f"block {name} ({master}) is neither an SRAM macro nor a slice")
            else:
                block_counts[kind] += 1
                blocks[name] = kind
            continue
        drives_clock = any(net in clock_nets for net in outputs[name])
        result = classify(name, master, drives_clock)
        if result is None:
            faults.append(f"cell {name} ({master}) matches no rule")
            continue
        sorted_cells[name] = result
        counts[result[0]][result[1]] += 1
    if faults:
        return design, None, faults

    # Netlist against layout
    if args.netlist:
        netlist = read_netlist(args.netlist, design)
        logical = {name.replace("\\", "") for name in list(sorted_cells) + list(blocks)}
        listed = {name for name, master in netlist.items() if not PHYSICAL_MASTER.match(master)}
        for name in sorted(logical - listed)[:20]:
            faults.append(f"{name} is placed but not in the netlist")
        for name in sorted(listed - logical)[:20]:
            faults.append(f"{name} is in the netlist but not placed")
        if logical != listed:
            faults.append(f"netlist and layout differ: {len(logical - listed)} placed only, "
                          f"{len(listed - logical)} in the netlist only")
            return design, None, faults

    if not sorted_cells:
        return design, None, ["no placed cell to sort"]

    holds = [name for name, result in sorted_cells.items() if result[0] == HOLD]
    hold_rows, mixed = hold_split(holds, sorted_cells, components, blocks, outputs, loads)
    total = len(sorted_cells)
    tables = [("Placed cells by class",
               table_rows(counts, total, physical, block_counts, hold_rows, mixed))]

    if block_counts["slice instances"]:
        by_net = defaultdict(Counter)
        for name, (cell_class, _) in sorted_cells.items():
            if cell_class in (SETUP, SLEW):
                kind = net_class(name, sorted_cells, components, blocks, inputs, outputs, drivers, loads)
                by_net[kind][cell_class] += 1
        rows = [("net class", "setup repair", "slew repair", "share")]
        repairs = sum(sum(row.values()) for row in by_net.values())
        for kind in NET_CLASSES:
            count = sum(by_net[kind].values())
            share = f"{100.0 * count / repairs:.1f}%" if repairs else "n/a"
            rows.append((kind, str(by_net[kind][SETUP]), str(by_net[kind][SLEW]), share))
        tables.append(("Setup and slew repair by net class", rows))
    return design, tables, faults


def main():
    parser = argparse.ArgumentParser(description="Sort the placed cells of one level into classes.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeatable")
    parser.add_argument("--netlist", help="netlist of the same level")
    parser.add_argument("--out", help="also write the tables as reStructuredText list-tables")
    args = parser.parse_args()

    try:
        design, tables, faults = account(args)
        if tables and args.out:
            write_rst(args.out, f"Cell account of {design}", tables)
    except AccountError as error:
        print(f"FAIL: {error}")
        return 1

    if tables:
        print(f"cell account of {design} from {args.def_path}")
        for caption, rows in tables:
            print()
            print(caption.lower())
            print_table(rows)
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if len(faults) > 50:
        print(f"FAIL: {len(faults) - 50} more faults")
    print("cell account: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
