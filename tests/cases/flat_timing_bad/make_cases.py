"""Writes a two-level design for the flat timing check: a small block placed twice in a small
top, each level with its own netlist and parasitics. One net inside the block carries
CAP_FF of capacitance, so a short clock period fails setup inside every copy. The option
--block-spef-design renames the block's nets in its parasitics, which then match nothing."""

import argparse
import pathlib

CELL = "_ASAP7_75t_R"

BLOCK = f"""module mini_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire loaded;
  wire inverted;
  wire held;
  DFFHQNx1{CELL} u_launch (.CLK(clk), .D(d), .QN(loaded));
  INVx1{CELL} u_load (.A(loaded), .Y(inverted));
  DFFHQNx1{CELL} u_capture (.CLK(clk), .D(inverted), .QN(held));
  INVx1{CELL} u_drive (.A(held), .Y(q));
endmodule
"""

TOP = f"""module mini_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire clock;
  wire registered;
  wire middle;
  BUFx2{CELL} u_clock (.A(clk), .Y(clock));
  DFFHQNx1{CELL} u_input (.CLK(clock), .D(d), .QN(registered));
  mini_block u_block0 (.clk(clock), .d(registered), .q(middle));
  mini_block u_block1 (.clk(clock), .d(middle), .q(q));
endmodule
"""

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "tests"
*PROGRAM "make_cases.py"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

"""


def net(name, pins, cap_ff):
    """One D_NET with its capacitance split over the pins and a resistor chain between them."""
    lines = [f"*D_NET {name} {cap_ff:.3f}", "*CONN"]
    for kind, pin, direction in pins:
        lines.append(f"{kind} {pin} {direction}")
    lines.append("*CAP")
    for index, (_, pin, _) in enumerate(pins, 1):
        lines.append(f"{index} {pin} {cap_ff / len(pins):.3f}")
    lines.append("*RES")
    for index in range(1, len(pins)):
        lines.append(f"{index} {pins[index - 1][1]} {pins[index][1]} 0.100")
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def block_spef(cap_ff, prefix):
    text = HEADER.format(design="mini_block")
    text += "*PORTS\nclk I\nd I\nq O\n\n"
    text += net(prefix + "loaded", [("*I", "u_launch:QN", "O"), ("*I", "u_load:A", "I")], cap_ff)
    text += net(prefix + "inverted", [("*I", "u_load:Y", "O"), ("*I", "u_capture:D", "I")], 0.5)
    text += net(prefix + "held", [("*I", "u_capture:QN", "O"), ("*I", "u_drive:A", "I")], 0.5)
    text += net(prefix + "clk", [("*P", "clk", "I"), ("*I", "u_launch:CLK", "I"), ("*I", "u_capture:CLK", "I")], 1.0)
    text += net(prefix + "d", [("*P", "d", "I"), ("*I", "u_launch:D", "I")], 0.5)
    text += net(prefix + "q", [("*I", "u_drive:Y", "O"), ("*P", "q", "O")], 0.5)
    return text


def top_spef():
    text = HEADER.format(design="mini_top")
    text += "*PORTS\nclk I\nd I\nq O\n\n"
    text += net("clock", [("*I", "u_clock:Y", "O"), ("*I", "u_input:CLK", "I"),
                          ("*I", "u_block0:clk", "I"), ("*I", "u_block1:clk", "I")], 2.0)
    text += net("registered", [("*I", "u_input:QN", "O"), ("*I", "u_block0:d", "I")], 0.5)
    text += net("middle", [("*I", "u_block0:q", "O"), ("*I", "u_block1:d", "I")], 0.5)
    text += net("clk", [("*P", "clk", "I"), ("*I", "u_clock:A", "I")], 0.5)
    text += net("d", [("*P", "d", "I"), ("*I", "u_input:D", "I")], 0.5)
    text += net("q", [("*I", "u_block1:q", "O"), ("*P", "q", "O")], 0.5)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--cap-ff", type=float, default=0.5)
    parser.add_argument("--block-spef-design", default="")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "mini_block.v").write_text(BLOCK)
    (out / "mini_top.v").write_text(TOP)
    prefix = arguments.block_spef_design + "_" if arguments.block_spef_design else ""
    (out / "mini_block.spef").write_text(block_spef(arguments.cap_ff, prefix))
    (out / "mini_top.spef").write_text(top_spef())
    (out / "mini_top.sdc").write_text(
        f"create_clock -name clk -period {arguments.period_ps} [get_ports clk]\n"
        "set_input_delay 150 -clock clk [get_ports d]\n"
        "set_output_delay 0 -clock clk [get_ports q]\n")


if __name__ == "__main__":
    main()
