#!/usr/bin/env python3
# ------------------------------------------------------------------
# tx_probe.py
# Netlist and placement of one probed transmit group
# ------------------------------------------------------------------

# Writes probe_top.v and place_cells.tcl for one transmit group with
# register-launched lanes (record R21). The ports sit where the floorplan
# of release 1.2 puts group 3: 68 west-edge pins between 42.605 and
# 3.7 um, receive first, on the 48 nm M4 track grid. Each is placed at
# the lower edge of its release 1.2 pin, 12 nm below the track.

import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--rise-register", default="SDFHx1")
parser.add_argument("--fall-register", default="SDFLx1")
parser.add_argument("--lane-cell", default="XOR2x2")
parser.add_argument("--swap-pins", action="store_true")
parser.add_argument("--port-buffer", default="BUFx6f", help="empty: the lane cell drives the port")
parser.add_argument("--rise-inverter", default="")
parser.add_argument("--fall-inverter", default="")
parser.add_argument("--scan-links", action="store_true", help="each register's SI on the previous register's QN")
parser.add_argument("--block-columns", type=int, default=0, help="0: registers in a line beside their lanes")
parser.add_argument("--clock-chain", default="AND2x2,BUFx4f,BUFx4f,BUFx6f",
                    help="cells from the leaf to tx_fclk3; CELL@PIN puts the clock on PIN, /PIN=0|1 ties a pin")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# Port places
group_top = 42.605
pitch = (3.7 - group_top) / 68
names = ["tx_fclk3", "tx_valid3"] + [f"tx_data3[{bit}]" for bit in range(32)]
ports = []
for index, name in enumerate(names):
    raw = group_top + (index + 34 + 0.5) * pitch
    ports.append((name, round(round((raw - 0.012) / 0.048) * 0.048, 3)))
lanes = sorted([port for port in ports if port[0] != "tx_fclk3"])
fclk_y = dict(ports)["tx_fclk3"]


def slvt(cell):
    return f"{cell}_ASAP7_75t_SL"


# Shared clock path and ties
lines = ["module probe_top (input core_clk, input [32:0] hi, input [32:0] lo, output tx_fclk3, "
         "output tx_valid3, output [31:0] tx_data3);",
         "  wire t0, t1, t2, leaf, lo_tie, hi_tie;",
         f"  {slvt('TIELOx1')} u_tielo (.L(lo_tie));",
         f"  {slvt('TIEHIx1')} u_tiehi (.H(hi_tie));",
         f"  {slvt('BUFx16f')} u_root (.A(core_clk), .Y(t0));",
         f"  {slvt('BUFx16f')} u_chain1 (.A(t0), .Y(t1));",
         f"  {slvt('BUFx16f')} u_chain2 (.A(t1), .Y(t2));",
         f"  {slvt('BUFx16f')} u_leaf (.A(t2), .Y(leaf));"]
places = []
left = 2.7

# Lanes
for lane, (name, port_y) in enumerate(lanes):
    lines.append(f"  wire qa{lane}, qb{lane}, da{lane}, db{lane}, ln{lane};")
    rise_scan = f"qb{lane - 1}" if args.scan_links and lane > 0 else "lo_tie"
    fall_scan = f"qa{lane}" if args.scan_links else "lo_tie"
    lines.append(f"  {slvt(args.rise_register)} u_a{lane} (.CLK(leaf), .D(da{lane}), .SE(lo_tie), "
                 f".SI({rise_scan}), .QN(qa{lane}));")
    lines.append(f"  {slvt(args.fall_register)} u_b{lane} (.CLK(leaf), .D(db{lane}), .SE(lo_tie), "
                 f".SI({fall_scan}), .QN(qb{lane}));")
    lines.append(f"  XNOR2x1_ASAP7_75t_L u_da{lane} (.A(hi[{lane}]), .B(qb{lane}), .Y(da{lane}));")
    lines.append(f"  XNOR2x1_ASAP7_75t_L u_db{lane} (.A(lo[{lane}]), .B(qa{lane}), .Y(db{lane}));")
    rise_input, fall_input = f"qa{lane}", f"qb{lane}"
    if args.rise_inverter:
        lines.append(f"  wire qai{lane};")
        lines.append(f"  {slvt(args.rise_inverter)} u_ia{lane} (.A(qa{lane}), .Y(qai{lane}));")
        rise_input = f"qai{lane}"
    if args.fall_inverter:
        lines.append(f"  wire qbi{lane};")
        lines.append(f"  {slvt(args.fall_inverter)} u_ib{lane} (.A(qb{lane}), .Y(qbi{lane}));")
        fall_input = f"qbi{lane}"
    pin_a, pin_b = (fall_input, rise_input) if args.swap_pins else (rise_input, fall_input)
    lane_net = f"ln{lane}" if args.port_buffer else name
    lines.append(f"  {slvt(args.lane_cell)} u_x{lane} (.A({pin_a}), .B({pin_b}), .Y({lane_net}));")
    if args.port_buffer:
        lines.append(f"  {slvt(args.port_buffer)} u_p{lane} (.A(ln{lane}), .Y({name}));")

    row_y = port_y - 0.3
    if args.port_buffer:
        places.append((f"u_p{lane}", left, row_y))
    places.append((f"u_x{lane}", left + 0.6, row_y))
    if args.rise_inverter:
        places.append((f"u_ia{lane}", left + 1.3, row_y))
    if args.fall_inverter:
        places.append((f"u_ib{lane}", left + 1.3, row_y + 0.27))
    places.append((f"u_a{lane}", left + 1.3, row_y))
    places.append((f"u_b{lane}", left + 1.3, row_y + 0.27))
    places.append((f"u_da{lane}", left + 2.8, row_y))
    places.append((f"u_db{lane}", left + 2.8, row_y + 0.27))

# Registers in a block around the leaf, in the order of their ports,
# with two places in the middle row left for the leaf and the gate
middle_y = sum(port_y for _, port_y in lanes) / len(lanes)
if args.block_columns:
    columns = args.block_columns
    order = sorted(range(len(lanes)), key=lambda lane: lanes[lane][1])
    registers = []
    for lane in order:
        registers += [f"u_a{lane}", f"u_b{lane}"]
    rows = (len(registers) + 2 + columns - 1) // columns
    bottom_y = middle_y - rows * 0.27 / 2
    places = [place for place in places if not place[0].startswith(("u_a", "u_b", "u_d"))]
    middle_row = rows // 2
    slots = [(row, column) for row in range(rows) for column in range(columns)
             if not (row == middle_row and column in (columns // 2 - 1, columns // 2))]
    for name, (row, column) in zip(registers, slots):
        places.append((name, left + 0.8 + 1.75 * column, bottom_y + 0.27 * row))
    for lane in range(len(lanes)):
        places.append((f"u_da{lane}", left + 0.8 + 1.75 * columns + 0.5, bottom_y + 0.27 * (lane % rows)))
        places.append((f"u_db{lane}", left + 0.8 + 1.75 * columns + 1.2, bottom_y + 0.27 * (lane % rows)))
    leaf_x, leaf_y = left + 0.8 + 1.75 * (columns // 2 - 1), bottom_y + 0.27 * middle_row
else:
    leaf_x, leaf_y = left + 3.6, middle_y
places.append(("u_leaf", leaf_x, leaf_y))
places.append(("u_chain2", leaf_x + 4, middle_y))
places.append(("u_chain1", leaf_x + 12, middle_y))
places.append(("u_root", leaf_x + 20, middle_y))

# Forwarded clock from the leaf
cells = args.clock_chain.split(",")
node = "leaf"
chain_y = middle_y + 0.3
for index, spec in enumerate(cells):
    last = index == len(cells) - 1
    output = "tx_fclk3" if last else f"c{index}"
    if not last:
        lines.append(f"  wire c{index};")
    cell, *ties = spec.split("/")
    input_pin = "A"
    if "@" in cell:
        cell, input_pin = cell.split("@")
    pins = [f".{input_pin}({node})"]
    if index == 0 and not ties:
        pins.append(".B(hi_tie)")
    for tie in ties:
        pin, value = tie.split("=")
        pins.append(f".{pin}({'hi_tie' if value == '1' else 'lo_tie'})")
    lines.append(f"  {slvt(cell)} u_c{index} ({', '.join(pins)}, .Y({output}));")
    node = output
    if last:
        places.append((f"u_c{index}", left, fclk_y - 0.3))
    else:
        fraction = index / max(1, len(cells) - 1)
        chain_x = leaf_x + 1.3 if index == 0 else left + 0.8 + 1.75 * max(args.block_columns, 2) + 2.0
        places.append((f"u_c{index}", chain_x, chain_y + fraction * (fclk_y - chain_y)))
lines.append("endmodule")

with open(f"{args.out}/probe_top.v", "w") as netlist:
    netlist.write("\n".join(lines) + "\n")
with open(f"{args.out}/place_cells.tcl", "w") as script:
    for name, x, y in places:
        script.write(f"place_cell {name} {x:.3f} {y:.3f}\n")
with open(f"{args.out}/ports.txt", "w") as table:
    for name, port_y in ports:
        table.write(f"{name} {port_y}\n")
