#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_wrapper.py
# One-instance wrapper of the block and its constraints
# ----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="routed netlist, for the port list")
parser.add_argument("--sdc", required=True, help="func hand-off SDC of the corner")
parser.add_argument("--model", required=True, help="Liberty model, whose header gives the reference arrivals")
parser.add_argument("--cell", default="txe_top", help="module of the netlist")
parser.add_argument("--model-cell", help="cell of the Liberty model, by default the module's name")
parser.add_argument("--verilog", required=True)
parser.add_argument("--out-sdc", required=True)
parser.add_argument("--clock-slew", type=float, help="ns, slew at both clock ports in place of the SDC's")
parser.add_argument("--flat-sdc", help="the same budgets, counted from the clock ports, for the routed netlist")
args = parser.parse_args()
model_cell = args.model_cell or args.cell

# Ports of the block
ports = []
with open(args.netlist) as netlist:
    in_top = False
    for line in netlist:
        if line.startswith(f"module {args.cell} "):
            in_top = True
        elif in_top and line.startswith("endmodule"):
            break
        elif in_top:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
if not ports:
    sys.exit(f"model_wrapper: no ports of {args.cell} in {args.netlist}")

with open(args.verilog, "w") as out:
    out.write("module txe_wrapper (\n    " + ",\n    ".join(name for _, _, name in ports) + ");\n")
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    out.write(f"  {model_cell} u_txe (\n    ")
    out.write(",\n    ".join(f".{name}({name})" for _, _, name in ports))
    out.write(");\nendmodule\n")

# Reference arrivals inside the block, by clock, as the model's header states them
reference = {}
header = open(args.model).read().split("*/", 1)[0]
for clock, early, late in re.findall(r"^\s+(\w+)\s+\S+\s+early (-?[0-9.]+) ns, late (-?[0-9.]+) ns$", header, re.M):
    reference[clock] = (float(early), float(late))
if not reference:
    sys.exit(f"model_wrapper: no reference arrivals in the header of {args.model}")

# Commands of the hand-off SDC, continuation lines joined
commands = []
pending = ""
for line in open(args.sdc):
    line = line.rstrip("\n")
    if line.startswith("#") or not line.strip():
        continue
    if line.endswith("\\"):
        pending += line[:-1] + " "
        continue
    commands.append(pending + line)
    pending = ""

delay = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay "
                   r"-reference_pin \[get_pins \{[^}]+\}\] (.*)$")

# A changed clock slew replaces the SDC's slews at the clock ports
clock_ports = re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]$", "\n".join(commands), re.M)
if args.clock_slew is not None:
    if sorted(clock_ports) != ["axil_clk", "clk"]:
        sys.exit(f"model_wrapper: clocks on {clock_ports} in {args.sdc}, not clk and axil_clk")
    commands = [command for command in commands
                if not re.match(r"^set_input_transition .*\[get_ports \{(%s)\}\]$" % "|".join(clock_ports), command)]
    commands += [f"set_input_transition {args.clock_slew:.6f} [get_ports {{{port}}}]" for port in clock_ports]

kept = []
flat = []
for command in commands:
    word = command.split()[0]
    match = delay.match(command)
    if match:
        # The budget counts from the reference register, which the model
        # reaches through its clock pin and the arrival measured inside. The
        # timer takes a reference pin's late arrival for max delays and its
        # early one for min delays, at inputs and outputs alike.
        kind, value, clock, side, target = match.groups()
        early, late = reference[clock]
        arrival = late if side == "-max" else early
        value = float(value) + arrival if kind == "set_input_delay" else float(value) - arrival
        clock_pin = "clk" if clock == "clk" else "axil_clk"
        kept.append(f"{kind} {value:.6f} -clock [get_clocks {{{clock}}}] {side} -add_delay "
                    f"-reference_pin [get_pins {{u_txe/{clock_pin}}}] {target}")
        flat.append(f"{kind} {value:.6f} -clock [get_clocks {{{clock}}}] {side} -add_delay {target}")
        continue
    flat.append(command)
    if word == "current_design":
        continue
    if "get_cells" in command or "get_pins" in command:
        continue
    kept.append(command)

# The routed netlist takes the same fixed budgets, so that a clock slew that
# moves its tree moves its port timing as it would at the top. Without a
# reference pin the budgets count from the clock edge at the port.
if args.flat_sdc:
    with open(args.flat_sdc, "w") as out:
        out.write("\n".join(flat) + "\n")

# The model's arcs already carry the derates, so only the port drivers get them
kept.append(f"set_timing_derate -early 1.0 -cell_delay [get_lib_cells {{*/{model_cell}}}]")
kept.append(f"set_timing_derate -late 1.0 -cell_delay [get_lib_cells {{*/{model_cell}}}]")

with open(args.out_sdc, "w") as out:
    out.write("\n".join(kept) + "\n")
print(f"model_wrapper: {len(ports)} ports, {len(kept)} constraints")
