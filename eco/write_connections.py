#!/usr/bin/env python3
# Patch writer for release 1.3

# Reads release 1.2's final netlist and DEF, finds the nets that the change
# of release 1.3 connects to, chooses spares near them, and writes the patch
# that flow/meco.tcl applies. The functions are those of the synthesized
# release 1.3 RTL, mapped by hand onto the spare kinds:
#   blocks_sent = block_end_seen & ~block_end, where release 1.2 has
#     block_end & ~block_end_seen: the inputs of that NAND2B swap.
#   replaced <= (apply & cfg_pending) | (replaced & ~(clear & w_data[13])):
#     D = INV(AOI22(apply, cfg_pending, replaced, NAND2(clear, w_data[13]))),
#     with the spare gate opened by the control reset, high in function.
#   irq_enable[13] <= w_data[13] on the IRQ_ENABLE write: a spare flop
#     whose gate takes the enable of the existing IRQ_ENABLE gate.
#   irq <= old | (replaced & irq_enable[13]): INV(AOI21(replaced,
#     irq_enable[13], old)).
#   rdata_next[13] = old | (error & replaced) | (irq_enable & irq_enable[13]):
#     NAND2(NOR2(old, 0), AOI22(error, replaced, irq_enable, irq_enable[13])),
#     with the address decodes that bit 12 uses. Both decodes imply a
#     register read, so the window term of the old bit stays as it is.
#   REVISION bit 0: its reading gate moves from the tie-low to the tie-high.
# usage: write_connections.py NETLIST.v DESIGN.def > eco/meco_connections.tcl
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}


def odb_name(name):
    # Escaped Verilog names keep their brackets escaped in the database.
    if name.startswith("\\"):
        name = name[1:]
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_places(path):
    places = {}
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text[start:end]):
        name, master, x, y = match.groups()
        places[name] = (int(x) / 1000.0, int(y) / 1000.0)
    return places


def read_upper_nets(path):
    # Nets with wiring above Metal3, which a reconnection would take away.
    text = open(path).read()
    start = text.index("\nNETS ")
    upper = set()
    for match in re.finditer(r"\n    - (\S+) (.*?);(?=\n)", text[start:], re.S):
        if re.search(r"\b(Metal4|Metal5|TopMetal1|TopMetal2)\b", match.group(2)):
            upper.add(match.group(1))
    return upper


def fail(message):
    print(f"write_connections: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def one(items, what):
    if len(items) != 1:
        fail(f"{what}: found {len(items)}, expected 1")
    return items[0]


def main():
    if len(sys.argv) != 3:
        print("usage: write_connections.py NETLIST.v DESIGN.def", file=sys.stderr)
        return 2
    cells, drivers, loads = read_netlist(sys.argv[1])
    places = read_places(sys.argv[2])
    upper = read_upper_nets(sys.argv[2])

    def cell(fragment):
        return one([name for name in cells if fragment in name], fragment)

    def pin_net(name, pin):
        net = cells[name][1].get(pin)
        if not net:
            fail(f"{name}/{pin} is open")
        return net

    def place(name):
        return places[odb_name(name)]

    # Nets of release 1.2
    sent_gate = one([name for name, (master, pins) in cells.items()
                     if set(pins.values()) >= {"\\u_port.block_end", "\\u_port.block_end_seen"}
                     and master == "sg13g2_nand2b_1"], "NAND2B of block_end and block_end_seen")
    if cells[sent_gate][1]["A_N"] != "\\u_port.block_end_seen":
        fail(f"{sent_gate}: A_N is not block_end_seen")
    apply_enable = pin_net(cell("u_control.u_apply_gate.u_cell"), "GATE")
    clear_enable = pin_net(cell("u_control.u_clear_gate.u_cell"), "GATE")
    irq_enable_enable = pin_net(cell("u_control.u_irq_enable_gate.u_cell"), "GATE")
    irq_flop = cell("u_control.irq$")
    rdata_flop = cell("u_control.s_axil_rdata[13]$")
    # w_data[13] straight from its register. The delayed copy that the
    # staging registers take also drives the order table's data input, whose
    # slew limit a longer wire would break.
    write_data = pin_net(cell("u_control.window_write_data[13]$"), "Q")
    pending = "cfg_pending"
    if pending not in drivers:
        fail("no net cfg_pending")

    # Address decodes of bit 12: the gates that pair them with the flags
    # and enables of bit 12 in the read multiplexer.
    def partner(source, cone_root):
        cone = set()
        stack = [cone_root]
        while stack:
            net = stack.pop()
            if net not in drivers:
                continue
            name, pin = drivers[net]
            master = cells[name][0]
            if name in cone or "$_" in name or master.startswith(("sg13g2_sdf", "sg13g2_tie")):
                continue
            cone.add(name)
            stack.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUTS)
        for name, pin in loads.get(source, []):
            if name not in cone:
                continue
            master, pins = cells[name]
            if master not in ("sg13g2_a22oi_1", "sg13g2_a221oi_1"):
                continue
            pairs = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
            return pins[pairs[pin]]
        fail(f"no decode found beside {source}")

    rdata12 = pin_net(cell("u_control.s_axil_rdata[12]$"), "D")
    error_decode = partner("\\u_control.error_flags[12]", rdata12)
    irq_enable_decode = partner("\\u_control.irq_enable[12]", rdata12)

    revision_reader = one(loads.get("\\u_control.u_revision.g_bit[0].low", []), "reader of REVISION bit 0")

    # Spares. REPLACED goes to the control-band cluster nearest the APPLY
    # gate, where its inputs are, IRQ_ENABLE[13] to the next nearest to the
    # IRQ_ENABLE gate, whose enable its own gate takes, and the interrupt
    # and read logic to the one nearest the interrupt register.
    clusters = sorted({re.match(r"(spare_north_\d+)_", name).group(1) for name in cells
                       if name.startswith("spare_north_")})

    def distance(point, other):
        return abs(point[0] - other[0]) + abs(point[1] - other[1])

    def nearest(anchor, exclude=()):
        ranked = sorted((distance(place(name + "_nand0"), place(anchor)), name)
                        for name in clusters if name not in exclude)
        return ranked[0][1]

    first = nearest(cell("u_control.u_apply_gate.u_cell"))
    second = nearest(cell("u_control.u_irq_enable_gate.u_cell"), exclude=(first,))
    third = nearest(irq_flop)
    select = second if third == first else third

    # Of a cluster's two flops, use the one whose scan hop has no wiring
    # above Metal3.
    def flop(cluster):
        for index in (0, 1):
            name = f"{cluster}_flop{index}"
            if odb_name(pin_net(name, "Q")) not in upper:
                return name
        return f"{cluster}_flop0"

    replaced_flop = flop(first)
    enable_flop = flop(second)

    # Take a signal from the buffered copy whose loads lie nearest the
    # cluster that uses it, so that its driver takes no long new wire.
    def nearest_copy(root, cluster):
        copies = []
        stack = [root]
        while stack:
            net = stack.pop()
            spots = [place(name) for name, pin in loads.get(net, []) if odb_name(name) in places]
            # leave the library's fanout limit of 8 room for the new load
            if spots and len(loads.get(net, [])) < 8:
                copies.append((min(distance(spot, place(cluster + "_nand0")) for spot in spots), net))
            stack.extend(cells[name][1]["X"] for name, pin in loads.get(net, [])
                         if cells[name][0].startswith("sg13g2_buf"))
        return sorted(copies)[0][1]

    pending = nearest_copy(pending, first)
    control_reset = nearest_copy(pin_net(replaced_flop, "RESET_B"), first)

    out = []
    emit = out.append
    emit("# Release 1.3 patch on release 1.2's database")
    emit(f"# Written by eco/write_connections.py from release 1.2's final netlist and DEF; spares of {first}, {second} and {third}")
    emit("")

    emit("# count a block on the take of its last beat")
    emit(f"connect {{{odb_name(sent_gate)}}} A_N {{net {{u_port.block_end}}}}")
    emit(f"connect {{{odb_name(sent_gate)}}} B {{net {{u_port.block_end_seen}}}}")
    emit("")

    def net(name):
        return f"{{net {{{odb_name(name)}}}}}"

    emit("# REPLACED")
    emit(f"use_spare {replaced_flop} sg13g2_sdfrbp_1 \"REPLACED flag\"")
    emit(f"use_spare {first}_gate0 sg13g2_slgcp_1 \"REPLACED clock, open out of control reset\"")
    emit(f"use_spare {first}_nand0 sg13g2_nand2_1 \"clear of REPLACED, active low\"")
    emit(f"use_spare {first}_aoi1 sg13g2_a22oi_1 \"next REPLACED, active low\"")
    emit(f"use_spare {first}_inv0 sg13g2_inv_1 \"next REPLACED\"")
    emit(f"connect {first}_gate0 GATE {net(control_reset)}")
    emit(f"connect {first}_nand0 A {net(clear_enable)}")
    emit(f"connect {first}_nand0 B {net(write_data)}")
    emit(f"connect {first}_nand0 Y {{new {first}_replaced_clear_n}}")
    emit(f"connect {first}_aoi1 A1 {net(apply_enable)}")
    emit(f"connect {first}_aoi1 A2 {net(pending)}")
    emit(f"connect {first}_aoi1 B1 {{pin {replaced_flop} Q}}")
    emit(f"connect {first}_aoi1 B2 {{new {first}_replaced_clear_n}}")
    emit(f"connect {first}_aoi1 Y {{new {first}_replaced_next_n}}")
    emit(f"connect {first}_inv0 A {{new {first}_replaced_next_n}}")
    emit(f"connect {first}_inv0 Y {{new {first}_replaced_next}}")
    emit(f"connect {replaced_flop} D {{new {first}_replaced_next}}")
    emit("")

    emit("# IRQ_ENABLE[13]")
    emit(f"use_spare {enable_flop} sg13g2_sdfrbp_1 \"IRQ_ENABLE[13]\"")
    emit(f"use_spare {second}_gate0 sg13g2_slgcp_1 \"IRQ_ENABLE[13] clock, on IRQ_ENABLE writes\"")
    emit(f"connect {second}_gate0 GATE {net(irq_enable_enable)}")
    emit(f"connect {enable_flop} D {net(write_data)}")
    emit("")

    irq_old = pin_net(irq_flop, "D")
    emit("# irq")
    emit(f"use_spare {third}_aoi0 sg13g2_a21oi_1 \"irq terms, active low\"")
    emit(f"use_spare {third}_inv1 sg13g2_inv_1 \"irq terms\"")
    emit(f"connect {third}_aoi0 A1 {{pin {replaced_flop} Q}}")
    emit(f"connect {third}_aoi0 A2 {{pin {enable_flop} Q}}")
    emit(f"connect {third}_aoi0 B1 {net(irq_old)}")
    emit(f"connect {third}_aoi0 Y {{new {third}_irq_next_n}}")
    emit(f"connect {third}_inv1 A {{new {third}_irq_next_n}}")
    emit(f"connect {third}_inv1 Y {{new {third}_irq_next}}")
    emit(f"connect {{{odb_name(irq_flop)}}} D {{new {third}_irq_next}}")
    emit("")

    rdata_old = pin_net(rdata_flop, "D")
    emit("# read data bit 13")
    emit(f"use_spare {select}_aoi1 sg13g2_a22oi_1 \"ERROR[13] and IRQ_ENABLE[13] reads, active low\"")
    emit(f"use_spare {third}_nor0 sg13g2_nor2_1 \"other sources of bit 13, active low; B stays tied low\"")
    emit(f"use_spare {third}_nand1 sg13g2_nand2_1 \"read data bit 13\"")
    emit(f"connect {select}_aoi1 A1 {net(error_decode)}")
    emit(f"connect {select}_aoi1 A2 {{pin {replaced_flop} Q}}")
    emit(f"connect {select}_aoi1 B1 {net(irq_enable_decode)}")
    emit(f"connect {select}_aoi1 B2 {{pin {enable_flop} Q}}")
    emit(f"connect {select}_aoi1 Y {{new {select}_read13_n}}")
    emit(f"connect {third}_nor0 A {net(rdata_old)}")
    emit(f"connect {third}_nor0 Y {{new {third}_read13_old_n}}")
    emit(f"connect {third}_nand1 A {{new {select}_read13_n}}")
    emit(f"connect {third}_nand1 B {{new {third}_read13_old_n}}")
    emit(f"connect {third}_nand1 Y {{new {third}_read13}}")
    emit(f"connect {{{odb_name(rdata_flop)}}} D {{new {third}_read13}}")
    emit("")

    reader, reader_pin = revision_reader
    emit("# REVISION 0x0103")
    emit(f"connect {{{odb_name(reader)}}} {reader_pin} {{net {{u_control.u_revision.g_bit\\[0\\].high}}}}")
    # Every existing net keeps within the fanout limit of 8 with its new
    # loads; the pins that leave a net are not counted off, to stay safe.
    added = {}
    for line in out:
        match = re.match(r"connect \S+ (\w+) \{net \{(.+)\}\}$", line)
        if match and match.group(1) not in OUTPUTS:
            added[match.group(2)] = added.get(match.group(2), 0) + 1
    verilog = {odb_name(name): name for name in set(drivers) | set(loads)}
    for name, count in added.items():
        total = len(loads.get(verilog.get(name, name), [])) + count
        if total > 8:
            fail(f"net {name} would have {total} loads, over the fanout limit of 8")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
