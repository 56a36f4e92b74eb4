import os
import sys

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

KINDS = ["flop", "mux_0", "mux_1", "and", "nand", "nor", "xor", "inv", "inv_strong"]
MASTERS = {"flop": "sdfrtp_1", "mux_0": "mux2_1", "mux_1": "mux2_1", "and": "and2_1", "nand": "nand2_1",
           "nor": "nor2_1", "xor": "xor2_1", "inv": "inv_1", "inv_strong": "inv_8"}
INPUT = {"flop": "D", "mux_0": "A0", "mux_1": "A0", "and": "A", "nand": "A", "nor": "A", "xor": "A", "inv": "A",
         "inv_strong": "A"}
OUTPUT = {"flop": "Q", "mux_0": "X", "mux_1": "X", "and": "X", "nand": "Y", "nor": "Y", "xor": "X", "inv": "Y",
          "inv_strong": "Y"}
GROUPS = [(column, 0) for column in range(4)]
cells = [(f"spare_{column}_{line}_{kind}", kind) for column, line in GROUPS for kind in KINDS]
# Columns of the groups whose flops each spare gate clocks
REGIONS = {"spare_gate_0_0": [0, 1], "spare_gate_1_0": [2, 3]}


def spares(resized=None):
    return [(cell, "inv_2" if cell == resized else MASTERS[kind]) for cell, kind in cells]


def tie_nets():
    return {f"spare_{column}_{line}_low": [(f"spare_{column}_{line}_{kind}", INPUT[kind]) for kind in KINDS]
            for column, line in GROUPS}


def move(nets, cell, pin, net):
    for pins in nets.values():
        if (cell, pin) in pins:
            pins.remove((cell, pin))
    nets.setdefault(net, []).append((cell, pin))


def write(name, components, nets):
    lines = ["# Written by tests/cases/respin_spares_bad.py", "VERSION 5.8 ;", "DESIGN dambulla_pta ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    for index, (cell, master) in enumerate(components):
        lines.append(f"    - {cell} sky130_fd_sc_hd__{master} + PLACED ( {index * 5000} 0 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(os.path.join(out, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHANGE OF 31 SPARES AND A RESIZED SPARE
# A chain of spares, each driving the next, is one change.
def chained(count):
    nets = tie_nets()
    for index, (cell, kind) in enumerate(cells[:count]):
        move(nets, cell, INPUT[kind], f"eco_link_{index - 1}" if index else "upstream")
        move(nets, cell, OUTPUT[kind], f"eco_link_{index}")
    return nets


write("spares_base.def", spares(), chained(0))
write("spares_respin.def", spares("spare_3_0_inv"), chained(31))


# SPARE GATE OPENED BY A TIE HIGH
# The flop, inverter and spare_gate_0_0 make a proper change; spare_gate_1_0 is opened by its own tie cell's
# HI while no changed flop hangs behind it.
def gated():
    components = spares() + [("u_write_bit", "dfrtp_1"), ("clkbuf_0_clk_core", "clkbuf_8")]
    nets = tie_nets()
    nets["clk_core"] = [("PIN", "clk_core"), ("clkbuf_0_clk_core", "A")]
    nets["clknet_0_clk_core"] = [("clkbuf_0_clk_core", "X")]
    nets["scan_en"] = [("PIN", "scan_en")]
    nets["station_write"] = [("u_write_bit", "Q")]
    for gate, columns in REGIONS.items():
        buffer = f"clkbuf_0_{gate}_clock"
        components += [(f"{gate}_tie", "conb_1"), (gate, "sdlclkp_1"), (buffer, "clkbuf_4")]
        nets["clknet_0_clk_core"].append((gate, "CLK"))
        nets["scan_en"].append((gate, "SCE"))
        nets[f"{gate}_low"] = [(f"{gate}_tie", "LO"), (gate, "GATE")]
        nets[f"{gate}_clock"] = [(gate, "GCLK"), (buffer, "A")]
        nets[f"clknet_0_{gate}_clock"] = [(buffer, "X")] + [(f"spare_{column}_0_flop", "CLK") for column in columns]
    return components, nets


components, nets = gated()
write("gated_base.def", components, nets)
move(nets, "spare_0_0_flop", "D", "station_write")
move(nets, "spare_0_0_flop", "Q", "eco_enable")
move(nets, "spare_0_0_inv", "A", "eco_enable")
move(nets, "spare_0_0_inv", "Y", "eco_enable_n")
move(nets, "spare_gate_0_0", "GATE", "eco_enable_n")
move(nets, "spare_gate_1_0_tie", "HI", "spare_gate_1_0_high")
move(nets, "spare_gate_1_0", "GATE", "spare_gate_1_0_high")
write("tie_high_respin.def", components, nets)
