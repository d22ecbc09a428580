#!/usr/bin/env python3
"""A small stitched block and top with their chain files, whole or with one chain broken."""

# The block has two chains: one on core_clk through a clock gate, a buffer and an
# inverter, with flops of all three thresholds, and one on axi_clk. The top passes both
# through the block and has a chain of its own. The broken copy feeds the third flop of
# the block's first chain from the first, so that chain is one flop short.

import argparse
import json
from pathlib import Path

BLOCK = """module scanchk_block (core_clk, axi_clk, core_rst_n, scan_en, scan_in, scan_out, data_in, data_out);
 input core_clk;
 input axi_clk;
 input core_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire gated_clk;
 wire chain0_in;
 wire q0;
 wire q1;
 wire q1_inverted;
 wire q2;
 wire q3;
 wire p0;
 wire p1;
 wire p2;
 wire d0;
 wire d1;
 wire enable;

 AND2x2_ASAP7_75t_R data_gate (.A(data_in), .B(core_rst_n), .Y(d0));
 INVx1_ASAP7_75t_R data_invert (.A(q0), .Y(d1));
 OR2x2_ASAP7_75t_L enable_gate (.A(data_in), .B(q3), .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_in[0]), .Y(chain0_in));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(core_clk), .D(d0), .SE(scan_en), .SI(chain0_in), .QN(q0));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(gated_clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_SL scan_invert (.A(q1), .Y(q1_inverted));
 SDFHx2_ASAP7_75t_SL flop2 (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(SECOND_LINK), .QN(q2));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(core_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
 BUFx2_ASAP7_75t_R out_buffer (.A(q3), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R axi_flop0 (.CLK(axi_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(p0));
 SDFHx1_ASAP7_75t_R axi_flop1 (.CLK(axi_clk), .D(p0), .SE(scan_en), .SI(p0), .QN(p1));
 SDFHx1_ASAP7_75t_R axi_flop2 (.CLK(axi_clk), .D(p1), .SE(scan_en), .SI(p1), .QN(p2));
 BUFx2_ASAP7_75t_R axi_buffer (.A(p2), .Y(scan_out[1]));
 XOR2xp5_ASAP7_75t_R data_mix (.A(p2), .B(q2), .Y(data_out));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
"""

TOP = """module scanchk_top (core_clk, axi_clk, core_rst_n, scan_en, scan_in, scan_out, data_in, data_out);
 input core_clk;
 input axi_clk;
 input core_rst_n;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input data_in;
 output data_out;

 wire block_out;
 wire t0;
 wire t1;

 scanchk_block u_block (.core_clk(core_clk), .axi_clk(axi_clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]), .data_in(data_in), .data_out(block_out));
 SDFHx1_ASAP7_75t_R top_flop0 (.CLK(core_clk), .D(block_out), .SE(scan_en), .SI(scan_in[2]), .QN(t0));
 SDFHx1_ASAP7_75t_R top_flop1 (.CLK(core_clk), .D(t0), .SE(scan_en), .SI(t0), .QN(t1));
 BUFx2_ASAP7_75t_R top_buffer (.A(t1), .Y(scan_out[2]));
 INVx1_ASAP7_75t_R data_invert (.A(t1), .Y(data_out));
endmodule
"""

BLOCK_CHAINS = {
    "level": "scanchk_block",
    "chains": [
        {"scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "clock": "core_clk", "length": 4,
         "inversions": 5, "output_inverted": True, "flops": ["flop0", "flop1", "flop2", "flop3"]},
        {"scan_in": "scan_in[1]", "scan_out": "scan_out[1]", "clock": "axi_clk", "length": 3,
         "inversions": [1, 1, 1], "flops": ["axi_flop0", "axi_flop1", "axi_flop2"]},
    ],
}

TOP_CHAINS = {
    "level": "scanchk_top",
    "chains": [
        {"scan_in": "scan_in[2]", "scan_out": "scan_out[2]", "clock": "core_clk", "length": 2,
         "inversions": 2, "output_inverted": False, "flops": ["top_flop0", "top_flop1"]},
    ],
    "blocks": [
        {"scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "instance": "u_block", "chain": 0},
        {"scan_in": "scan_in[1]", "scan_out": "scan_out[1]", "instance": "u_block", "chain": 1},
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    for case, link in (("good", "q1_inverted"), ("broken", "q0")):
        folder = args.out / case
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "scanchk_block.v").write_text(BLOCK.replace("SECOND_LINK", link))
        (folder / "scanchk_top.v").write_text(TOP)
        (folder / "scanchk_block.json").write_text(json.dumps(BLOCK_CHAINS, indent=1) + "\n")
        (folder / "scanchk_top.json").write_text(json.dumps(TOP_CHAINS, indent=1) + "\n")
    print(f"scan shift cases in {args.out}")


if __name__ == "__main__":
    main()
