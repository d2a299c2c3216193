#!/usr/bin/env python3
"""Self-test layouts of the spare cell check"""

import argparse
import copy
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
import check_spares  # noqa: E402

UNITS = 1000
SITE = 480
ROW_HEIGHT = 3780
ROW_X = 10080
ROW_Y = 10080
ROW_COUNT = 100
ROW_SITES = 2458
DIE = (1200000, 400000)
TOP = "spares_block"
SYNTH_CELLS = 1200
HALO = 10000

# Cells of the small LEF: size in um, class, input and output pins
CELLS = {
    "sg13g2_nand2_1": (1.92, "CORE", ("A", "B"), ("Y",)),
    "sg13g2_nor2_1": (1.92, "CORE", ("A", "B"), ("Y",)),
    "sg13g2_xor2_1": (3.84, "CORE", ("A", "B"), ("X",)),
    "sg13g2_a21oi_1": (2.4, "CORE", ("A1", "A2", "B1"), ("Y",)),
    "sg13g2_mux2_1": (4.8, "CORE", ("A0", "A1", "S"), ("X",)),
    "sg13g2_inv_1": (1.44, "CORE", ("A",), ("Y",)),
    "sg13g2_buf_1": (1.92, "CORE", ("A",), ("X",)),
    "sg13g2_buf_4": (3.84, "CORE", ("A",), ("X",)),
    "sg13g2_dfrbp_1": (13.92, "CORE", ("D", "CLK", "RESET_B"), ("Q", "Q_N")),
    "sg13g2_sdfrbpq_1": (16.8, "CORE", ("D", "CLK", "RESET_B", "SCD", "SCE"), ("Q",)),
    "sg13g2_tielo": (1.92, "CORE", (), ("L_LO",)),
    "sg13g2_tiehi": (1.92, "CORE", (), ("L_HI",)),
    "sg13g2_fill_1": (0.48, "CORE SPACER", (), ()),
    "sg13g2_decap_4": (1.92, "CORE SPACER", (), ()),
    "sg13g2_antennanp": (1.44, "CORE ANTENNACELL", ("A",), ()),
}
MACRO = ("RAM_TEST", 100.0, 60.0, ("CLK", "D"), ("Q",))
MACRO_AT = (400320, 300000)

# Spare groups: left end of the lower row, and the row number
GROUP_AT = ((190080, 37), (590400, 37), (990240, 37))
LOWER_ROW = ("nand2_a", "nand2_b", "nor2_a", "nor2_b", "xor2", "aoi21", "mux2", "tie_a", "tie_b")
UPPER_ROW = ("inv_a", "inv_b", "buf4", "dff", "tie_c")
TIE_OF_ROLE = {"nand2_a": "tie_a", "nand2_b": "tie_a", "nor2_a": "tie_a", "nor2_b": "tie_a",
               "xor2": "tie_b", "aoi21": "tie_b", "mux2": "tie_b",
               "inv_a": "tie_c", "inv_b": "tie_c", "buf4": "tie_c", "dff": "tie_c"}


class Block:
    def __init__(self):
        self.instances = {}
        self.pins = {}
        self.ports = []
        self.uses = {"clk": "CLOCK", "clk_root": "CLOCK"}
        self.routed = set()
        self.loose = set()
        self.loose_nets = set()

    def add(self, name, master, x, row, pins=None):
        y = ROW_Y + row * ROW_HEIGHT
        orient = "FS" if row % 2 == 0 else "N"
        self.instances[name] = [master, x, y, orient, "PLACED"]
        self.pins[name] = dict(pins or {})

    def remove(self, name):
        del self.instances[name]
        del self.pins[name]

    def nets(self):
        nets = {}
        for port, _direction in self.ports:
            nets.setdefault(port, []).append(("PIN", port))
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                nets.setdefault(net, []).append((name, pin))
        return nets


def good_block():
    block = Block()
    block.ports = [("clk", "input"), ("rst_n", "input"), ("scan_en", "input"), ("scan_in[0]", "input"),
                   ("scan_out[0]", "output")]
    block.instances["u_ram"] = [MACRO[0], MACRO_AT[0], MACRO_AT[1], "N", "FIXED"]
    block.pins["u_ram"] = {"CLK": "clk_root", "D": "n_data", "Q": "n_ram"}

    # Logic around each group, a scan chain of two flops and its clock
    block.add("clkbuf_0", "sg13g2_buf_4", 300000, 30, {"A": "clk", "X": "clk_root"})
    block.add("u_flop_0", "sg13g2_sdfrbpq_1", 150240, 30,
              {"D": "n_data", "CLK": "clk_root", "RESET_B": "rst_n", "SCD": "scan_in[0]", "SCE": "scan_en",
               "Q": "chain_0"})
    block.add("u_flop_1", "sg13g2_sdfrbpq_1", 640320, 45,
              {"D": "n_ram", "CLK": "clk_root", "RESET_B": "rst_n", "SCD": "chain_0", "SCE": "scan_en",
               "Q": "chain_1"})
    block.add("u_scan_buffer", "sg13g2_buf_1", 1040160, 40, {"A": "chain_1", "X": "scan_out[0]"})
    block.add("u_nand", "sg13g2_nand2_1", 250080, 20, {"A": "chain_0", "B": "one", "Y": "n_data"})
    block.add("u_tie", "sg13g2_tiehi", 260160, 20, {"L_HI": "one"})
    block.add("u_inv_west", "sg13g2_inv_1", 80160, 50, {"A": "chain_0", "Y": "n_west"})
    block.add("u_inv_east", "sg13g2_inv_1", 1120320, 50, {"A": "chain_1", "Y": "n_east"})
    block.add("u_inv_middle", "sg13g2_inv_1", 680160, 55, {"A": "n_west", "Y": "n_middle"})
    block.add("antenna_0", "sg13g2_antennanp", 252000, 20, {"A": "n_data"})
    block.add("decap_0", "sg13g2_decap_4", 600000, 80)
    block.add("fill_0", "sg13g2_fill_1", 1180320, 98)
    block.routed = {"n_data", "chain_0"}

    for number, (x, row) in enumerate(GROUP_AT):
        group = f"spare_g{number:03d}"
        for roles, offset in ((LOWER_ROW, 0), (UPPER_ROW, 1)):
            left = x
            for role in roles:
                master = check_spares.SPARE_ROLES.get(role) or check_spares.TIE_ROLES[role]
                name = f"{group}_{role}"
                if role in check_spares.TIE_ROLES:
                    pins = {CELLS[master][3][0]: name}
                else:
                    pins = {pin: f"{group}_{TIE_OF_ROLE[role]}" for pin in CELLS[master][2]}
                block.add(name, master, left, row + offset, pins)
                left += round(CELLS[master][0] * UNITS)
    return block


def write_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "SITE CoreSite", "  CLASS CORE ;", "  SIZE 0.48 BY 3.78 ;", "END CoreSite", ""]
    shapes = [(name, width, 3.78, kind, inputs, outputs) for name, (width, kind, inputs, outputs) in CELLS.items()]
    shapes.append((MACRO[0], MACRO[1], MACRO[2], "BLOCK", MACRO[3], MACRO[4]))
    for name, width, height, kind, inputs, outputs in shapes:
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width:g} BY {height:g} ;"]
        pins = [(pin, "INPUT", "SIGNAL") for pin in inputs] + [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
        pins += [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
        for pin, direction, use in pins:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                      "    PORT", "      LAYER Metal1 ;", "        RECT 0 0 0.2 0.2 ;", "    END", f"  END {pin}"]
        lines += [f"END {name}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(block, cut_short=False):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {TOP} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROW_COUNT):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {ROW_X} {ROW_Y + row * ROW_HEIGHT} {orient} "
                     f"DO {ROW_SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(block.instances)} ;")
    for name, (master, x, y, orient, status) in sorted(block.instances.items()):
        lines.append(f"    - {def_name(name)} {master} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(block.ports)} ;")
    for port, direction in block.ports:
        lines.append(f"    - {def_name(port)} + NET {def_name(port)} + DIRECTION {direction.upper()} "
                     f"+ USE {block.uses.get(port, 'SIGNAL')} ;")
    lines.append("END PINS")
    x0, y0 = MACRO_AT
    x1, y1 = x0 + round(MACRO[1] * UNITS), y0 + round(MACRO[2] * UNITS)
    lines += ["BLOCKAGES 2 ;",
              f"    - PLACEMENT RECT ( {x0 - HALO} {y0 - HALO} ) ( {x1 + HALO} {y1 + HALO} ) ;",
              f"    - PLACEMENT + SOFT RECT ( {x1 + HALO} {y0} ) ( {x1 + 5 * HALO} {y1} ) ;",
              "END BLOCKAGES"]
    nets = block.nets()
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in sorted(nets.items()):
        text = " ".join(f"( {def_name(name)} {pin} )" for name, pin in connections)
        use = block.uses.get(net, "SIGNAL")
        if net in block.routed:
            lines += [f"    - {def_name(net)} {text} + USE {use}",
                      "      + ROUTED Metal2 ( 250320 85000 ) ( * 95000 )",
                      "      NEW Metal3 ( 250320 95000 ) ( 260000 * ) ;"]
        else:
            lines.append(f"    - {def_name(net)} {text} + USE {use} ;")
    lines.append("END NETS")
    if not cut_short:
        lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def verilog_name(name):
    return f"\\{name} " if "[" in name and not name.startswith("scan_") else name


def write_netlist(block):
    ports = [port for port, _direction in block.ports]
    buses = sorted({port.split("[")[0] for port in ports})
    lines = [f"module {TOP} ({', '.join(buses)});"]
    for port, direction in block.ports:
        base = port.split("[")[0]
        lines.append(f" {direction} {'[0:0] ' if '[' in port else ''}{base};")
    for net in sorted(block.nets()):
        if net not in ports:
            lines.append(f" wire {verilog_name(net)};")
    lines.append("")
    for name, (master, *_rest) in sorted(block.instances.items()):
        if master in CELLS and CELLS[master][1] != "CORE":
            continue
        connections = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in block.pins[name].items())
        lines.append(f" {master} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_synth():
    lines = [f"module {TOP} (clk, rst_n);", " input clk;", " input rst_n;"]
    lines += [f" wire n{index};" for index in range(SYNTH_CELLS + 1)]
    lines += [f" sg13g2_inv_1 u{index} (.A(n{index}), .Y(n{index + 1}));" for index in range(SYNTH_CELLS)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_dont_touch(block):
    spares = [name for name in block.instances if name.startswith("spare_")]
    nets = sorted({net for name in spares for net in block.pins[name].values()})
    lines = [f"design {TOP}"]
    lines += [f"instance {name} {0 if name in block.loose else 1}" for name in spares]
    lines += [f"net {net} {0 if net in block.loose_nets else 1}" for net in nets]
    lines.append(f"end {len(spares)} {len(nets)}")
    return "\n".join(lines) + "\n"


def files_of(block, cut_short=False):
    return {"block.def": write_def(block, cut_short), "block.v": write_netlist(block),
            "dont_touch.txt": write_dont_touch(block)}


def bad_cases(good):
    cases = {}

    def case(name, expect, cut_short=False, netlist_edit=None):
        block = copy.deepcopy(good)
        cases[name] = (block, expect, cut_short, netlist_edit)
        return block

    block = case("spares_short", "spare_g001 lacks spare_g001_xor2")
    block.remove("spare_g001_xor2")

    block = case("spares_untied", "spare_g002_mux2 input S is not connected")
    del block.pins["spare_g002_mux2"]["S"]

    block = case("spares_chain", "spare_g000_buf4 is on scan chain 0")
    block.pins["u_scan_buffer"]["X"] = "chain_2"
    block.pins["spare_g000_buf4"] = {"A": "chain_2", "X": "scan_out[0]"}

    block = case("spares_reach", "worst u_inv_far at 416.6 um from spare_g002")
    block.add("u_inv_far", "sg13g2_inv_1", 1180320, 97, {"A": "n_east", "Y": "n_far"})

    block = case("spares_halo", "spare_g001_dff at (395.52, 293.58) overlaps macro u_ram")
    block.instances["spare_g001_dff"][1:4] = [395520, ROW_Y + 75 * ROW_HEIGHT, "N"]

    block = case("spares_clock", "spare_g001_inv_a A is on net clk_root")
    block.pins["spare_g001_inv_a"]["A"] = "clk_root"

    block = case("spares_count", "count: FAIL, 11 spare cells, fewer than 1% of the 1200 synthesized cells")
    for name in [name for name in block.instances if name.startswith(("spare_g001", "spare_g002"))]:
        block.remove(name)

    block = case("spares_grid", "spare_g002_inv_b at (991.92, 153.72) is not on a row's site grid")
    block.instances["spare_g002_inv_b"][1] += SITE // 2

    block = case("spares_output", "spare_g000_inv_a output Y is on net n_spare")
    block.pins["spare_g000_inv_a"]["Y"] = "n_spare"
    block.pins["u_inv_middle"]["A"] = "n_spare"

    block = case("spares_scan_flop", "spare_g000_dff is a scan flop (sg13g2_sdfrbpq_1)")
    block.instances["spare_g000_dff"][0] = "sg13g2_sdfrbpq_1"
    block.pins["spare_g000_dff"] = {pin: "spare_g000_tie_c" for pin in CELLS["sg13g2_sdfrbpq_1"][2]}

    case("spares_netlist", "spare_g000_nor2_a B is on spare_g000_tie_b in the netlist, spare_g000_tie_a in the DEF",
         netlist_edit=("spare_g000_nor2_a", "B", "spare_g000_tie_b"))

    case("spares_cut_short", "has no END DESIGN", cut_short=True)

    block = case("spares_dont_touch", "spare_g001_aoi21 has no dont_touch in the database")
    block.loose.add("spare_g001_aoi21")

    block = case("spares_dont_touch_net", "net spare_g002_tie_b has no dont_touch in the database")
    block.loose_nets.add("spare_g002_tie_b")

    block = case("spares_used", "spare_g000_inv_a is named as used and drives nothing")
    block.used = ["spare_g000_inv_a"]

    block = case("spares_reach_pending", "1 logic cell beyond 200 um of every complete group, worst u_inv_far at "
                 "416.6 um from spare_g002, more than the pending row lists")
    block.add("u_inv_far", "sg13g2_inv_1", 1180320, 97, {"A": "n_east", "Y": "n_far"})
    block.pending = "spares_distance  1 logic cell beyond 200 um of every complete group, worst 400.0 um\n"
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the self-test cases of the spare cell check.")
    parser.add_argument("--out", default=os.path.dirname(HERE), help="folder of the cases")
    args = parser.parse_args()

    good = good_block()
    good_files = dict(files_of(good), **{"cells.lef": write_lef(), "synth.v": write_synth()})
    outputs = {"spares_good": good_files}
    for name, (block, expect, cut_short, netlist_edit) in bad_cases(good).items():
        files = files_of(block, cut_short)
        if netlist_edit:
            instance, pin, net = netlist_edit
            netlist_block = copy.deepcopy(block)
            netlist_block.pins[instance][pin] = net
            files["block.v"] = write_netlist(netlist_block)
        files = {file: text for file, text in files.items() if text != good_files[file]}
        if getattr(block, "pending", None):
            files["pending"] = block.pending
        if getattr(block, "used", None):
            files["used.txt"] = "".join(name + "\n" for name in block.used)
        files["expect"] = expect + "\n"
        outputs[name] = files

    for case_name, files in outputs.items():
        folder = os.path.join(args.out, case_name)
        os.makedirs(folder, exist_ok=True)
        for file, text in files.items():
            with open(os.path.join(folder, file), "w") as handle:
                handle.write(text)
        print(f"spare cases: wrote {case_name}: {', '.join(sorted(files))}")


if __name__ == "__main__":
    main()
