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


def write(name, chained, resized):
    lines = ["VERSION 5.8 ;", "DESIGN dambulla_pta ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(cells)} ;"]
    for index, (cell, kind) in enumerate(cells):
        master = "inv_2" if cell == resized else MASTERS[kind]
        lines.append(f"    - {cell} sky130_fd_sc_hd__{master} + PLACED ( {index * 5000} 0 ) N ;")
    lines.append("END COMPONENTS")
    nets = {}
    for column, line in GROUPS:
        nets[f"spare_{column}_{line}_low"] = [(f"spare_{column}_{line}_{kind}", INPUT[kind]) for kind in KINDS]
    # A chain of spares, each driving the next, is one change.
    for index, (cell, kind) in enumerate(cells[:chained]):
        nets[f"spare_{cell.split('_')[1]}_0_low"].remove((cell, INPUT[kind]))
        previous = f"eco_link_{index - 1}" if index else "upstream"
        nets.setdefault(previous, []).append((cell, INPUT[kind]))
        nets.setdefault(f"eco_link_{index}", []).append((cell, OUTPUT[kind]))
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(os.path.join(out, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


write("spares_base.def", 0, None)
write("spares_respin.def", 31, "spare_3_0_inv")
