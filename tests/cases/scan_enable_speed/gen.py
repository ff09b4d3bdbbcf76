#!/usr/bin/env python3
# =============================================================================
# gen.py : small case of the final netlist's pattern for the simulator's speed
# =============================================================================
#
# Writes to stdout a module of N flip-flops in one scan chain, each with the
# multiplexer (d & ~se) | (previous & se) in front of it as the sign-off
# command's flattened final netlist has, clocked through a latch clock gate
# ("gated") or straight from the clock ("free"), or the same flip-flops with
# no multiplexer ("plain"). Usage: gen.py N gated|free scan|plain

import sys

count = int(sys.argv[1])
gated = sys.argv[2] == "gated"
scan = sys.argv[3] == "scan"
lines = ["`timescale 1ns/1ps",
         "module dut(input wire clk, input wire en, input wire se, input wire [7:0] din, output wire [7:0] dout);",
         "logic st; always_latch if (~clk) st = en | se;",
         "wire gclk = %s;" % ("clk & st" if gated else "clk")]
for i in range(count):
    source = "din[%d]" % (i % 8) if i < 8 else "q%d ^ q%d" % (i - 8, i - 5)
    data = "((%s) & ~se) | (q%d & se)" % (source, i - 1 if i else count - 1) if scan else "(%s)" % source
    lines.append("logic q%d; always @(posedge gclk) q%d <= %s;" % (i, i, data))
lines.append("assign dout = {%s};" % ", ".join("q%d" % (count - 1 - k) for k in range(8)))
lines.append("endmodule")
print("\n".join(lines))
