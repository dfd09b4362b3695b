#!/usr/bin/env python3
# ==============================================================================
# bank_schedule.py : posterior bank and check-message access schedule
# ==============================================================================
# Writes rtl/ldpc_sched_pkg.sv when run as a script.

import argparse
import sys
from pathlib import Path

import code_tables

LAYERS = 4
CHECKS = 48
DEGREE = 10
BANKS = 4
SLOT = 14
CIRCULANT = 48
MSG_MACROS = 6
MSG_WORDS = 256
MSG_ENTRIES = 8
CNU_MAX = 2

# ------------------------------------------------------------------------------
# Check-node unit ports, in slot cycles
# ------------------------------------------------------------------------------
POST_ARRIVAL = (8, 10)
NEW_LIST_HELD = (52, 65)
MSG_OUT_FIRST = 39

# ------------------------------------------------------------------------------
# Pipeline around the memories
# ------------------------------------------------------------------------------
# posterior read: address register, macro, output register, crossbar register
READ_LATENCY = 3
# posterior write: the crossbar register takes the list one cycle before the command
WRITE_LATENCY = 1
# message read: address register, macro, output register
MSG_READ_LATENCY = 2
# message write: data register one cycle before the command
MSG_WRITE_LATENCY = 1
# sched computes every command two cycles before the macro sees it
SCHED_LEAD = 2

MSG_READ_CYCLE = 0 - MSG_READ_LATENCY
MSG_WRITE_CYCLE = MSG_OUT_FIRST + MSG_WRITE_LATENCY
FIRST_SLOT = SCHED_LEAD - MSG_READ_CYCLE

# write command cycles free of reads for a bank with up to three edges
WRITE_ORDER = (53, 57, 58)

LOOP_LIMIT = 64
ITERATION_LIMIT = {1: 2950, 2: 1600}


def bank_of(tables, layer, edge):
    return tables["columns"][layer][edge] % BANKS


def symbol_of(tables, layer, check, edge):
    column = tables["columns"][layer][edge]
    shift = tables["shift"][layer][column]
    return CIRCULANT * column + (check + shift) % CIRCULANT


def build_schedule(tables):
    read_cycle = [[[0] * DEGREE for _ in range(LAYERS)] for _ in range(CNU_MAX)]
    write_cycle = [[[0] * DEGREE for _ in range(LAYERS)] for _ in range(CNU_MAX)]
    for unit in range(CNU_MAX):
        for layer in range(LAYERS):
            for bank in range(BANKS):
                edges = [j for j in range(DEGREE) if bank_of(tables, layer, j) == bank]
                if len(edges) > len(WRITE_ORDER):
                    raise SystemExit(f"layer {layer} bank {bank}: {len(edges)} edges, at most 3 fit a slot")
                for rank, edge in enumerate(edges):
                    read_cycle[unit][layer][edge] = POST_ARRIVAL[0] - READ_LATENCY + rank
                    write_cycle[unit][layer][edge] = WRITE_ORDER[rank]

    # macro pair r of CNU group u; rotation by check / 6 keeps checks six
    # slots apart (one CNU three slots on) in different macros
    msg_macro = []
    msg_row = []
    for check in range(CHECKS):
        unit_check = check // 2
        rotation = (unit_check + unit_check // 3) % 3
        msg_macro.append(2 * rotation + check % 2)
        msg_row.append(check // 6)

    return {
        "read_cycle": read_cycle,
        "write_cycle": write_cycle,
        "msg_macro": msg_macro,
        "msg_row": msg_row,
    }


def derived(schedule):
    reads = [c for u in schedule["read_cycle"] for l in u for c in l]
    writes = [c for u in schedule["write_cycle"] for l in u for c in l]
    return {
        "first_read": min(reads),
        "last_read": max(reads),
        "last_write": max(writes),
    }


def layer_cycles(schedule, cnu_count):
    period = SLOT // cnu_count
    last_write = derived(schedule)["last_write"]
    return period * (CHECKS - 1) + FIRST_SLOT + last_write - SCHED_LEAD + 1


# ------------------------------------------------------------------------------
# Cycle simulation
# ------------------------------------------------------------------------------
class Conflicts:
    def __init__(self):
        self.faults = []

    def add(self, text):
        if len(self.faults) < 40:
            print("FAULT", text)
        self.faults.append(text)


def check_tables(tables, schedule, faults):
    facts = derived(schedule)
    for unit in range(CNU_MAX):
        for layer in range(LAYERS):
            reads = schedule["read_cycle"][unit][layer]
            writes = schedule["write_cycle"][unit][layer]
            if min(reads) != facts["first_read"] or max(reads) != facts["last_read"]:
                faults.add(f"cnu {unit} layer {layer}: read window differs from the common one")
            if max(writes) != facts["last_write"]:
                faults.add(f"cnu {unit} layer {layer}: last write differs from the common one")
            for edge in range(DEGREE):
                arrival = reads[edge] + READ_LATENCY
                if not POST_ARRIVAL[0] <= arrival <= POST_ARRIVAL[1]:
                    faults.add(f"cnu {unit} layer {layer} edge {edge}: list arrives at cycle {arrival}")
                taken = writes[edge] - WRITE_LATENCY
                if not NEW_LIST_HELD[0] <= taken <= NEW_LIST_HELD[1]:
                    faults.add(f"cnu {unit} layer {layer} edge {edge}: new list taken at cycle {taken}")

    words = set()
    for layer in range(LAYERS):
        for check in range(CHECKS):
            for entry in range(MSG_ENTRIES):
                macro = schedule["msg_macro"][check]
                address = (layer * 8 + schedule["msg_row"][check]) * MSG_ENTRIES + entry
                if not 0 <= macro < MSG_MACROS or not 0 <= address < MSG_WORDS:
                    faults.add(f"message word of layer {layer} check {check} out of range")
                if (macro, address) in words:
                    faults.add(f"message word {macro}:{address} used twice")
                words.add((macro, address))


def simulate(tables, schedule, cnu_count, iterations, faults):
    period = SLOT // cnu_count
    length = layer_cycles(schedule, cnu_count)
    use = {}
    symbol_log = {}
    loops = []
    message_ports = {}

    def claim(cycle, resource, text):
        key = (cycle, resource)
        if key in use:
            faults.add(f"cnu_count {cnu_count}: {resource} at cycle {cycle}: {use[key]} and {text}")
        else:
            use[key] = text

    def port(cycle, unit, kind, text):
        key = (cycle, unit, kind)
        if key in message_ports:
            faults.add(f"cnu_count {cnu_count}: cnu {unit} {kind} port at cycle {cycle}: {message_ports[key]} and {text}")
        else:
            message_ports[key] = text

    layer_start = 0
    iteration_first = None
    iteration_lengths = []
    last_slot_of_unit = {}
    for iteration in range(iterations):
        for layer in range(LAYERS):
            for check in range(CHECKS):
                unit = check % cnu_count
                slot = layer_start + FIRST_SLOT + period * check
                if layer == 0 and check == 0:
                    iteration_first = slot
                previous = last_slot_of_unit.get(unit)
                if previous is not None and slot - previous < SLOT:
                    faults.add(f"cnu {unit} slots {slot - previous} cycles apart")
                last_slot_of_unit[unit] = slot
                tag = f"L{layer} c{check} it{iteration}"

                # check messages, read in every iteration here to cover the worst case
                macro = schedule["msg_macro"][check]
                for entry in range(MSG_ENTRIES):
                    cycle = slot + MSG_READ_CYCLE + entry
                    claim(cycle, f"msg{macro}", f"read {tag} e{entry}")
                    port(cycle, unit, "read", tag)
                    if cycle + MSG_READ_LATENCY != slot + entry:
                        faults.add(f"{tag}: old entry {entry} misses its cycle")
                    cycle = slot + MSG_WRITE_CYCLE + entry
                    claim(cycle, f"msg{macro}", f"write {tag} e{entry}")
                    port(cycle, unit, "write", tag)

                # posterior lists
                first_read = None
                last_write = None
                for edge in range(DEGREE):
                    bank = bank_of(tables, layer, edge)
                    symbol = symbol_of(tables, layer, check, edge)
                    read = slot + schedule["read_cycle"][unit][layer][edge]
                    write = slot + schedule["write_cycle"][unit][layer][edge]
                    claim(read, f"bank{bank}", f"read {tag} j{edge}")
                    claim(write, f"bank{bank}", f"write {tag} j{edge}")
                    symbol_log.setdefault(symbol, []).append((read, "read", tag))
                    symbol_log.setdefault(symbol, []).append((write, "write", tag))
                    first_read = read if first_read is None else min(first_read, read)
                    last_write = write if last_write is None else max(last_write, write)
                loops.append(last_write - first_read + 1)
                if layer == LAYERS - 1 and check == CHECKS - 1:
                    iteration_lengths.append(last_write - iteration_first + 1)
            layer_start += length

    # every read of a symbol follows the write of the layer before
    for symbol, events in symbol_log.items():
        events.sort()
        expect = "read"
        for cycle, kind, tag in events:
            if kind != expect:
                faults.add(f"cnu_count {cnu_count}: symbol {symbol} {kind} at cycle {cycle} ({tag}) out of order")
                break
            expect = "write" if kind == "read" else "read"

    if max(loops) > LOOP_LIMIT:
        faults.add(f"cnu_count {cnu_count}: posterior loop {max(loops)} cycles, limit {LOOP_LIMIT}")
    if max(iteration_lengths) > ITERATION_LIMIT[cnu_count]:
        faults.add(f"cnu_count {cnu_count}: iteration {max(iteration_lengths)} cycles, limit {ITERATION_LIMIT[cnu_count]}")
    return max(loops), max(iteration_lengths), length


# ------------------------------------------------------------------------------
# Package
# ------------------------------------------------------------------------------
def table_lines(name, values, indent="    "):
    lines = []
    for unit in range(CNU_MAX):
        rows = []
        for layer in range(LAYERS):
            rows.append(indent + "  '{" + ", ".join(f"{v:2d}" for v in values[unit][layer]) + "}")
        lines.append(indent + "'{\n" + ",\n".join(rows) + "\n" + indent + "}")
    return f"  localparam int {name} [{CNU_MAX}][{LAYERS}][{DEGREE}] = '{{\n" + ",\n".join(lines) + "\n  };"


def package_text(schedule):
    facts = derived(schedule)
    rule = "// " + "=" * 78
    lines = [
        rule,
        "// ldpc_sched_pkg.sv : access schedule, generated by model/bank_schedule.py",
        rule,
        "// Generated file. Edit model/bank_schedule.py and run it again.",
        "",
        "package ldpc_sched_pkg;",
        "",
        "  // timeline, in slot cycles",
        f"  localparam int SCHED_LEAD       = {SCHED_LEAD};",
        f"  localparam int READ_LATENCY     = {READ_LATENCY};",
        f"  localparam int FIRST_SLOT       = {FIRST_SLOT};",
        f"  localparam int MSG_READ_CYCLE   = {MSG_READ_CYCLE};",
        f"  localparam int MSG_WRITE_CYCLE  = {MSG_WRITE_CYCLE};",
        f"  localparam int FIRST_READ_CYCLE = {facts['first_read']};",
        f"  localparam int LAST_READ_CYCLE  = {facts['last_read']};",
        f"  localparam int LAST_WRITE_CYCLE = {facts['last_write']};",
        "",
        "  // posterior read command cycle, by CNU, layer and edge",
        table_lines("READ_CYCLE", schedule["read_cycle"]),
        "",
        "  // posterior write command cycle, by CNU, layer and edge",
        table_lines("WRITE_CYCLE", schedule["write_cycle"]),
        "",
        "  // message macro and row of each check",
    ]
    for name, values in (("MSG_MACRO", schedule["msg_macro"]), ("MSG_ROW", schedule["msg_row"])):
        rows = []
        for start in range(0, CHECKS, 12):
            rows.append("    " + ", ".join(f"3'd{v}" for v in values[start:start + 12]))
        lines.append(f"  localparam logic [2:0] {name} [{CHECKS}] = '{{")
        lines.append(",\n".join(rows))
        lines.append("  };")
        lines.append("")
    lines.append("endpackage")
    lines.append("")
    return "\n".join(lines)


def plant(schedule, kind):
    if kind == "bank":
        # second edge of a two-edge bank takes the write cycle of the first
        for layer in range(LAYERS):
            for bank in range(BANKS):
                edges = [j for j in range(DEGREE) if bank_of(code_tables.tables(), layer, j) == bank]
                if len(edges) == 2:
                    for unit in range(CNU_MAX):
                        schedule["write_cycle"][unit][layer][edges[1]] = schedule["write_cycle"][unit][layer][edges[0]]
                    print(f"planted: layer {layer} bank {bank} edges {edges} write in one cycle")
                    return
    if kind == "msg":
        schedule["msg_macro"] = [check % MSG_MACROS for check in range(CHECKS)]
        print("planted: message macro = check mod 6")


def main():
    parser = argparse.ArgumentParser(description="posterior bank and message schedule")
    parser.add_argument("--check", action="store_true", help="simulate and compare the committed package")
    parser.add_argument("--plant", choices=["bank", "msg"], help="seed a known conflict, so that the run must fail")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "rtl" / "ldpc_sched_pkg.sv"))
    args = parser.parse_args()

    tables = code_tables.tables()
    schedule = build_schedule(tables)
    if args.plant:
        plant(schedule, args.plant)

    faults = Conflicts()
    check_tables(tables, schedule, faults)
    for cnu_count in (1, 2):
        loop, iteration, length = simulate(tables, schedule, cnu_count, 2, faults)
        print(f"cnu_count {cnu_count}: layer {length} cycles, iteration {iteration} cycles, posterior loop {loop} cycles")

    if faults.faults:
        print(f"{len(faults.faults)} schedule faults")
        return 1

    text = package_text(schedule)
    path = Path(args.output)
    if args.check:
        if not path.exists() or path.read_text() != text:
            print(f"{path} is stale: run model/bank_schedule.py")
            return 1
        print("schedule clean, package current")
        return 0
    if not args.plant:
        path.write_text(text)
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
