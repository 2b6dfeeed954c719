#!/usr/bin/env python3
"""Writes the netlist and script that time one spare gate with 20 um of wire on each side."""

import sys

# role, cell, input taken by the path, other inputs with their non-controlling values
SPARES = [
    ("inv", "INVx1", "A", {}),
    ("nand2", "NAND2x1", "A", {"B": 1}),
    ("nor2", "NOR2x1", "A", {"B": 0}),
    ("aoi21", "AOI21x1", "A1", {"A2": 1, "B": 0}),
    ("oai21", "OAI21x1", "A1", {"A2": 0, "B": 1}),
    ("select", "AO22x1", "A1", {"A2": 1, "B1": 0, "B2": 0}),
    ("buffer", "BUFx2", "A", {}),
]

out = sys.argv[1]
lines = ["module spare_floor (clk, d);", "  input clk;", "  input d;"]
ties = []
for role, cell, pin, others in SPARES:
    for other, value in others.items():
        ties.append((f"{role}_{other}", value))
for name, _ in ties:
    lines.append(f"  input {name};")
lines.append("  wire launch_q;")
lines.append("  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));")
for role, cell, pin, others in SPARES:
    lines.append(f"  wire {role}_direct, {role}_near, {role}_far, {role}_unused_a, {role}_unused_b;")
    lines.append(f"  INVx1_ASAP7_75t_R {role}_plain (.A(launch_q), .Y({role}_direct));")
    lines.append(f"  DFFHQNx1_ASAP7_75t_R {role}_reference (.CLK(clk), .D({role}_direct), .QN({role}_unused_a));")
    lines.append(f"  INVx1_ASAP7_75t_R {role}_driver (.A(launch_q), .Y({role}_near));")
    pins = [f".{pin}({role}_near)"] + [f".{other}({role}_{other})" for other in others]
    output = "Y"
    lines.append(f"  {cell}_ASAP7_75t_R {role}_spare ({', '.join(pins)}, .{output}({role}_far));")
    lines.append(f"  DFFHQNx1_ASAP7_75t_R {role}_capture (.CLK(clk), .D({role}_far), .QN({role}_unused_b));")
lines.append("endmodule")
open(f"{out}/spare_floor.v", "w").write("\n".join(lines) + "\n")

# 20 um of signal wire at the platform's estimate per um, lumped, on each side of the spare
wire_ff = 20 * 0.173323
script = [
    "foreach lib $env(LIBERTY_FILES) { read_liberty $lib }",
    f"read_verilog {out}/spare_floor.v",
    "link_design spare_floor",
    "create_clock -name core_clk -period 1000 [get_ports clk]",
    "set_input_transition 40 [all_inputs]",
]
for name, value in ties:
    script.append(f"set_case_analysis {value} [get_ports {name}]")
for role, *_ in SPARES:
    script.append(f"set_load {wire_ff:.3f} [get_nets {role}_near]")
    script.append(f"set_load {wire_ff:.3f} [get_nets {role}_far]")
# the slack that the detour costs, setup time of the capturing flop included
for role, *_ in SPARES:
    script.append(f"set plain [get_property [find_timing_paths -to [get_pins {role}_reference/D]] slack]")
    script.append(f"set spare [get_property [find_timing_paths -to [get_pins {role}_capture/D]] slack]")
    script.append(f"puts [format \"SPARE {role} %.1f\" [expr {{$plain - $spare}}]]")
open(f"{out}/spare_floor.tcl", "w").write("\n".join(script) + "\n")
