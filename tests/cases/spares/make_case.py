#!/usr/bin/env python3
import argparse
from pathlib import Path

UNITS = 1000
ROW_HEIGHT = 0.27
ROW_START = 1.08
ROWS = 12
SITE = 0.054
DIE = (80.0, 4.32)

# pins of the cells used here, inputs then outputs
PINS = {
    "NAND2x1": (["A", "B"], ["Y"]),
    "NOR2x1": (["A", "B"], ["Y"]),
    "NOR2x2": (["A", "B"], ["Y"]),
    "INVx1": (["A"], ["Y"]),
    "AOI21x1": (["A1", "A2", "B"], ["Y"]),
    "OAI21x1": (["A1", "A2", "B"], ["Y"]),
    "AO22x1": (["A1", "A2", "B1", "B2"], ["Y"]),
    "BUFx2": (["A"], ["Y"]),
    "SDFHx1": (["D", "SE", "SI", "CLK"], ["QN"]),
    "ICGx1": (["ENA", "SE", "CLK"], ["GCLK"]),
    "ICGx2": (["ENA", "SE", "CLK"], ["GCLK"]),
    "TIELOx1": ([], ["L"]),
    "TIEHIx1": ([], ["H"]),
}
WIDTHS = {"NAND2x1": 0.324, "NOR2x1": 0.324, "NOR2x2": 0.54, "INVx1": 0.162, "AOI21x1": 0.432, "OAI21x1": 0.432,
          "AO22x1": 0.486, "BUFx2": 0.27, "SDFHx1": 1.35, "ICGx1": 0.972, "ICGx2": 1.026, "TIELOx1": 0.162,
          "TIEHIx1": 0.162, "TAPCELL": 0.108, "FILLER": 0.108}
GROUP = [("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("inv", "INVx1", 2), ("aoi21", "AOI21x1", 1),
         ("oai21", "OAI21x1", 1), ("select", "AO22x1", 1), ("buffer", "BUFx2", 1), ("flop", "SDFHx1", 1),
         ("tie_low", "TIELOx1", 1), ("tie_high", "TIEHIx1", 1), ("gate", "ICGx1", 1)]

FAULTS = {
    "role_count": "fault role count: group 00 nand2: 1 of 2 cells",
    "wrong_cell": "fault wrong cell: spare_00_nor2_0 is NOR2x2_ASAP7_75t_L",
    "not_fixed": "fault not fixed: spare_01_flop_0 is PLACED",
    "input_off_tie": "fault input off tie net: spare_00_aoi21_0 B is on net scan_enable",
    "tie_foreign": "fault foreign pin on tie net: group 01 net spare_01_tie has reg_b/SE",
    "loaded_output": "fault loaded output: spare_01_buffer_0 Y drives net spare_01_buffer_0_y, shared with reg_b/D",
    "bad_name": "fault name outside convention: spare_1_inv_0",
    "register_far": "fault register too far: reg_b (SDFHx1_ASAP7_75t_R) is 44.39 um from group 01",
    "tie_open": "fault no tie net: group 00: 1 tie_low cells with 0 output nets",
    "odd_gate": "fault role count: group 01 gate: 1 of 0 cells",
    "extra_group": "fault extra group: group 02 is beyond the 2 groups of the level (cells: 1)",
    "truncated": "NETS has no END",
    "no_components": "has no COMPONENTS section",
    "no_nets": "has no NETS section",
    "unknown_master": "master NAND9x1_ASAP7_75t_R of logic_0 is in no LEF given",
    "no_registers": "no registers in",
    "no_spares": "no spares in",
}

# a metal-only fix in the fix list's form: reg_b takes the NAND of state_a and enable, and
# reg_a's scan input the AND of enable and the inverse of state_b, from a select whose B
# inputs stay tied low and the escaped NAND with both inputs on one net
FIX = [
    ("spare_00_nand2_0", "A", "state_a"),
    ("spare_00_nand2_0", "B", "enable"),
    ("spare_00_nand2_0", "Y", "fix_next_b"),
    ("reg_b", "D", "fix_next_b"),
    ("spare_01_nand2_0", "A", "state_b"),
    ("spare_01_nand2_0", "B", "state_b"),
    ("spare_01_nand2_0", "Y", "fix_state_b_n"),
    ("spare_01_select_0", "A1", "fix_state_b_n"),
    ("spare_01_select_0", "A2", "enable"),
    ("spare_01_select_0", "Y", "fix_scan_a"),
    ("reg_a", "SI", "fix_scan_a"),
]

# faults of the fixed case, each checked with its own copy of the list
FIX_FAULTS = {
    "used_tied": "fault used spare tied: spare_00_nand2_0 B is on the tie net spare_00_tie, listed on enable",
    "unlisted_loaded": "fault loaded output: spare_00_nor2_0 Y drives net spare_00_nor2_0_y, shared with logic_0/B",
    "used_off_net": "fault used pin off its net: spare_00_nand2_0 B is on net scan_enable, listed on enable",
    "used_unloaded": "fault used output unloaded: spare_00_nand2_0 Y drives net fix_next_b and reaches no pin",
    "chain_unloaded": "fault used output unloaded: spare_01_nand2_0 Y drives net fix_state_b_n and reaches no pin",
    "used_input_open": "fault input off tie net: spare_01_select_0 B2 is unconnected, not on spare_01_tie",
    "used_absent": "fault used spare absent: spare_00_nand2_2 is in the fix list and not in the layout",
    "used_no_pin": "fault used pin absent: spare_00_nand2_0 (NAND2x1_ASAP7_75t_L) has no pin C",
    "used_far": "fault register too far: reg_b (SDFHx1_ASAP7_75t_R) is 20.10 um from group 01",
    "list_unparsed": "not an instance, a pin and a net: spare_00_nand2_0 A",
    "list_twice": "spare_00_nand2_0 B is listed on enable and on state_a",
}


class Case:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.truncated = False

    def place(self, name, master, row, x, status="PLACED"):
        kind = master.split("_")[0]
        self.components[name] = [master, status, x, row]
        return x + WIDTHS[kind]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))

    def move(self, instance, pin, net):
        # a fix line names instances as the check reports them, without escapes
        instance = next(name for name in self.components if name.replace("\\", "") == instance)
        self.disconnect(instance, pin)
        self.connect(net, instance, pin)
        for name in [name for name, connections in self.nets.items() if not connections]:
            del self.nets[name]

    def remove(self, instance):
        del self.components[instance]
        for connections in self.nets.values():
            connections[:] = [connection for connection in connections if connection[0] != instance]

    def write(self, path, comment):
        lines = [f"# {comment}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mac_tile ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {round(DIE[0] * UNITS)} {round(DIE[1] * UNITS)} ) ;"]
        sites = round((DIE[0] - 2 * ROW_START) / SITE)
        for row in range(ROWS):
            orient = "N" if row % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{row} asap7sc7p5t {round(ROW_START * UNITS)} {self.row_y(row)} {orient} "
                         f"DO {sites} BY 1 STEP {round(SITE * UNITS)} 0 ;")
        if self.components is not None:
            lines.append(f"COMPONENTS {len(self.components)} ;")
            for name, (master, status, x, row) in self.components.items():
                orient = "N" if row % 2 == 0 else "FS"
                lines.append(f"    - {name} {master} + {status} ( {round(x * UNITS)} {self.row_y(row)} ) {orient} ;")
            lines.append("END COMPONENTS")
        lines += ["PINS 3 ;",
                  "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;",
                  "    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;",
                  "    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL ;",
                  "END PINS"]
        if self.nets is not None:
            lines.append(f"NETS {len(self.nets)} ;")
            for name, connections in self.nets.items():
                pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
                # long nets wrap like the router's DEF, and one carries a short route
                if len(connections) > 4:
                    middle = len(connections) // 2
                    pins = pins.replace(f" ( {connections[middle][0]} ", f"\n      ( {connections[middle][0]} ", 1)
                route = ""
                if name == "clk":
                    route = "\n      + ROUTED M2 ( 1000 1500 ) ( 2000 * )\n      NEW M1 ( 1000 1500 ) VIA12"
                lines.append(f"    - {name} {pins} + USE SIGNAL{route} ;")
            if self.truncated:
                del lines[-2:]
            else:
                lines += ["END NETS", "END DESIGN"]
        else:
            lines.append("END DESIGN")
        Path(path).write_text("\n".join(lines) + "\n")

    @staticmethod
    def row_y(row):
        return round((ROW_START + row * ROW_HEIGHT) * UNITS)


def spare_group(case, group, suffix, x, escaped=()):
    start = x
    row = 1
    tie = f"spare_{group:02d}_tie"
    for role, cell, count in GROUP:
        if role == "gate" and group % 2:
            continue
        for index in range(count):
            name = f"spare_{group:02d}_{role}_{index}"
            if name in escaped:
                name = name.replace("_0", "\\_0")
            if x > start + 3.5:
                row, x = row + 1, start
            x = case.place(name, cell + suffix, row, x, "FIXED") + SITE
            inputs, outputs = PINS[cell]
            for pin in inputs:
                case.connect(tie, name, pin)
            if role == "tie_low":
                case.connect(tie, name, "L")
            elif outputs and index == 0:
                # some outputs carry a net of their own, the others none
                case.connect(f"{name}_{outputs[0].lower()}".replace("\\", ""), name, outputs[0])


def build():
    case = Case()
    for row in range(ROWS):
        case.place(f"TAP_{row}", "TAPCELL_ASAP7_75t_R", row, ROW_START)
    case.place("FILLER_5_0", "FILLER_ASAP7_75t_R", 5, 20.0)
    spare_group(case, 0, "_ASAP7_75t_L", 4.32)
    # one name carries escapes, which the check strips
    spare_group(case, 1, "_ASAP7_75t_SL", 30.24, escaped=("spare_01_nand2_0",))

    case.place("reg_a", "SDFHx1_ASAP7_75t_R", 6, 10.8)
    case.place("reg_b", "SDFHx1_ASAP7_75t_R", 7, 38.88)
    case.place("clock_gate", "ICGx2_ASAP7_75t_R", 9, 21.6)
    case.place("logic_0", "NAND2x1_ASAP7_75t_R", 6, 9.72)
    case.connect("clk", "PIN", "clk")
    case.connect("clk", "clock_gate", "CLK")
    case.connect("enable", "PIN", "enable")
    case.connect("enable", "clock_gate", "ENA")
    case.connect("enable", "logic_0", "A")
    case.connect("gated_clk", "clock_gate", "GCLK")
    case.connect("gated_clk", "reg_a", "CLK")
    case.connect("gated_clk", "reg_b", "CLK")
    case.connect("scan_enable", "PIN", "scan_enable")
    for instance in ("clock_gate", "reg_a", "reg_b"):
        case.connect("scan_enable", instance, "SE")
    case.connect("next_a", "logic_0", "Y")
    case.connect("next_a", "reg_a", "D")
    case.connect("state_a", "reg_a", "QN")
    case.connect("state_a", "reg_b", "D")
    case.connect("state_a", "reg_b", "SI")
    case.connect("state_a", "logic_0", "B")
    case.connect("state_b", "reg_b", "QN")
    case.connect("state_b", "reg_a", "SI")
    return case


def apply(case, fault):
    if fault == "role_count":
        case.remove("spare_00_nand2_1")
    elif fault == "wrong_cell":
        case.components["spare_00_nor2_0"][0] = "NOR2x2_ASAP7_75t_L"
    elif fault == "not_fixed":
        case.components["spare_01_flop_0"][1] = "PLACED"
    elif fault == "input_off_tie":
        case.disconnect("spare_00_aoi21_0", "B")
        case.connect("scan_enable", "spare_00_aoi21_0", "B")
    elif fault == "tie_foreign":
        case.disconnect("reg_b", "SE")
        case.connect("spare_01_tie", "reg_b", "SE")
    elif fault == "loaded_output":
        case.disconnect("reg_b", "D")
        case.connect("spare_01_buffer_0_y", "reg_b", "D")
    elif fault == "bad_name":
        case.place("spare_1_inv_0", "INVx1_ASAP7_75t_R", 3, 50.0, "FIXED")
    elif fault == "register_far":
        case.components["reg_b"][2] = 75.6
    elif fault == "tie_open":
        case.disconnect("spare_00_tie_low_0", "L")
    elif fault == "odd_gate":
        case.place("spare_01_gate_0", "ICGx1_ASAP7_75t_SL", 3, 33.0, "FIXED")
        for pin in PINS["ICGx1"][0]:
            case.connect("spare_01_tie", "spare_01_gate_0", pin)
    elif fault == "extra_group":
        case.place("spare_02_inv_0", "INVx1_ASAP7_75t_R", 3, 50.0, "FIXED")
    elif fault == "truncated":
        case.truncated = True
    elif fault == "no_components":
        case.components = None
    elif fault == "no_nets":
        case.nets = None
    elif fault == "unknown_master":
        case.components["logic_0"][0] = "NAND9x1_ASAP7_75t_R"
    elif fault == "no_registers":
        for name in ("reg_a", "reg_b", "clock_gate"):
            case.remove(name)
    elif fault == "no_spares":
        for name in [name for name in case.components if name.replace("\\", "").startswith("spare_")]:
            case.remove(name)
        for name in [name for name, connections in case.nets.items() if not connections]:
            del case.nets[name]


def fixed():
    case = build()
    for line in FIX:
        case.move(*line)
    return case


def write_list(path, fix, comment):
    lines = [f"# {comment}"] + [" ".join(line) if isinstance(line, tuple) else line for line in fix]
    Path(path).write_text("\n".join(lines) + "\n")


def apply_fixed(fault):
    fix = list(FIX)
    case = fixed()
    if fault == "used_tied":
        case.move("spare_00_nand2_0", "B", "spare_00_tie")
    elif fault == "unlisted_loaded":
        case.move("logic_0", "B", "spare_00_nor2_0_y")
    elif fault == "used_off_net":
        case.move("spare_00_nand2_0", "B", "scan_enable")
    elif fault == "used_unloaded":
        case.move("reg_b", "D", "state_a")
    elif fault == "chain_unloaded":
        case.move("reg_a", "SI", "state_b")
    elif fault == "used_input_open":
        case.disconnect("spare_01_select_0", "B2")
    elif fault == "used_absent":
        fix.append(("spare_00_nand2_2", "A", "enable"))
    elif fault == "used_no_pin":
        fix.append(("spare_00_nand2_0", "C", "enable"))
    elif fault == "used_far":
        # reg_b is 19.91 um from the centre of all of group 01 and 20.10 um from that of the
        # cells that a fix with the group's buffer leaves
        buffered = [("spare_01_buffer_0", "A", "state_a"), ("spare_01_buffer_0", "Y", "fix_scan_b"),
                    ("reg_b", "SI", "fix_scan_b")]
        for line in buffered:
            case.move(*line)
        fix += buffered
        case.components["reg_b"][2] = 51.084
    elif fault == "list_unparsed":
        fix.append("spare_00_nand2_0 A")
    elif fault == "list_twice":
        fix.append(("spare_00_nand2_0", "B", "state_a"))
    return case, fix


def main():
    parser = argparse.ArgumentParser(description="Small tile DEF with two spare groups, whole or with one fault.")
    parser.add_argument("--out", required=True, help="the whole case, or with --faults a folder")
    parser.add_argument("--faults", action="store_true", help="write one DEF for each fault into --out")
    parser.add_argument("--fix", help="write the case with a metal-only fix to --out and its fix list here")
    args = parser.parse_args()
    comment = "two spare groups of the tile convention beside three registers, from make_case.py"
    if args.fix:
        fixed().write(args.out, "the two-group case with a metal-only fix on three spares, from make_case.py")
        write_list(args.fix, FIX, "fix list of the two-group case, from make_case.py")
        return
    if not args.faults:
        build().write(args.out, comment)
        return
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for fault, expected in FAULTS.items():
        case = build()
        apply(case, fault)
        case.write(Path(args.out) / f"{fault}.def", f"expect: {expected}")
    for fault, expected in FIX_FAULTS.items():
        case, fix = apply_fixed(fault)
        case.write(Path(args.out) / f"{fault}.def", f"expect: {expected}")
        write_list(Path(args.out) / f"{fault}.txt", fix, f"fix list of the {fault} fault, from make_case.py")


if __name__ == "__main__":
    main()
