# ============================================================================
# bench.py : flush testbench written from a chain trace
# ============================================================================

import argparse
import json
import random

CLOCKS = {"lclk", "lclk0", "lclk1", "lclk2", "lclk3", "cclk", "hclk"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length-offset", type=int, default=0,
                        help="added to every traced length, a bad input for the check")
    args = parser.parse_args()

    trace = json.load(open(args.trace))
    level = trace["level"]
    chains = trace["chains"]
    count = len(chains)
    lengths = [chain["length"] + args.length_offset for chain in chains]
    longest = max(lengths)
    pattern_bits = longest + 100
    total = longest + pattern_bits

    # one line per shift edge, chain 0 in the rightmost digit
    generator = random.Random(args.seed)
    with open(args.pattern, "w") as handle:
        for step in range(total):
            handle.write("".join(str(generator.getrandbits(1)) for _ in range(count)) + "\n")

    inputs = {chain["in"]: index for index, chain in enumerate(chains)}
    outputs = {chain["out"]: index for index, chain in enumerate(chains)}
    direction = trace["direction"]
    ranges = trace["ranges"]

    connections = []
    wires = []
    for port in trace["ports"]:
        if port in ranges:
            msb, lsb = ranges[port]
            step = -1 if msb >= lsb else 1
            bits = ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]
        else:
            bits = [port]
        parts = []
        for position, bit in enumerate(bits):
            if direction[port] == "output":
                if bit in outputs:
                    parts.append("chain_out[%d]" % outputs[bit])
                else:
                    wires.append("open_%s_%d" % (port, position))
                    parts.append(wires[-1])
            elif bit in inputs:
                parts.append("chain_in[%d]" % inputs[bit])
            elif port in CLOCKS:
                parts.append("clock")
            elif port == "scan_en" or port.endswith("_n"):
                parts.append("1'b1")
            else:
                parts.append("1'b0")
        connections.append("    .%s ({%s})" % (port, ", ".join(parts)))
    ports = connections

    lines = []
    lines.append("// " + "-" * 76)
    lines.append("// tb_scan.v")
    lines.append("// Scan flush of %s, written by bench.py" % level)
    lines.append("// " + "-" * 76)
    lines.append("")
    lines.append("`timescale 1ns / 1ps")
    lines.append("")
    lines.append("module tb_scan;")
    lines.append("")
    lines.append("  localparam integer CHAINS  = %d;" % count)
    lines.append("  localparam integer TOTAL   = %d;" % total)
    lines.append("  localparam integer PATTERN = %d;" % pattern_bits)
    lines.append("")
    lines.append("  reg                clock = 1'b0;")
    lines.append("  reg  [CHAINS-1:0]  chain_in = {CHAINS{1'b0}};")
    lines.append("  wire [CHAINS-1:0]  chain_out;")
    lines.append("  reg  [CHAINS-1:0]  pattern [0:TOTAL-1];")
    for wire in wires:
        lines.append("  wire               %s;" % wire)
    lines.append("")
    lines.append("  // every clock at the 10 ns shift period")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")
    lines.append("  %s dut (" % level)
    lines.append(",\n".join(ports))
    lines.append("  );")
    lines.append("")
    for index, chain in enumerate(chains):
        lines.append("  integer compared_%d = 0;" % index)
        lines.append("  integer wrong_%d = 0;" % index)
        lines.append("  integer unknown_%d = 0;" % index)
        lines.append("  integer first_%d = -1;" % index)
    lines.append("")
    lines.append("  integer shift;")
    lines.append("")
    lines.append("  // Bit j enters before edge j + 1 and leaves after edge j + length.")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"%s\", pattern);" % args.pattern)
    lines.append("    chain_in = pattern[0];")
    lines.append("    for (shift = 1; shift <= TOTAL; shift = shift + 1) begin")
    lines.append("      @(posedge clock);")
    lines.append("      @(negedge clock);")
    for index, chain in enumerate(chains):
        length = lengths[index]
        parity = chain["parity"]
        lines.append("      if (shift >= %d && shift < %d) begin" % (length, length + pattern_bits))
        lines.append("        compared_%d = compared_%d + 1;" % (index, index))
        lines.append("`ifndef VERILATOR")
        lines.append("        if (chain_out[%d] === 1'bx || chain_out[%d] === 1'bz)" % (index, index))
        lines.append("          unknown_%d = unknown_%d + 1;" % (index, index))
        lines.append("`endif")
        lines.append("        if (chain_out[%d] !== (pattern[shift - %d][%d] ^ 1'b%d)) begin" % (index, length, index, parity))
        lines.append("          if (wrong_%d == 0)" % index)
        lines.append("            first_%d = shift;" % index)
        lines.append("          wrong_%d = wrong_%d + 1;" % (index, index))
        lines.append("        end")
        lines.append("      end")
    lines.append("      if (shift % 1000 == 0)")
    lines.append("        $display(\"edge %0d at %0t\", shift, $time);")
    lines.append("      if (shift < TOTAL)")
    lines.append("        chain_in = pattern[shift];")
    lines.append("    end")
    lines.append("    report;")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  integer failures;")
    lines.append("")
    lines.append("  task report;")
    lines.append("    begin")
    lines.append("      failures = 0;")
    for index, chain in enumerate(chains):
        name = "%s -> %s" % (chain["in"], chain["out"])
        lines.append("      if (wrong_%d != 0 || compared_%d != PATTERN)" % (index, index))
        lines.append("        failures = failures + 1;")
        lines.append("      $display(\"%%s %-40s length %5d parity %0d compared %%0d wrong %%0d unknown %%0d first wrong edge %%0d\","
                     % (name, lengths[index], chain["parity"]))
        lines.append("               (wrong_%d == 0 && compared_%d == PATTERN) ? \"PASS\" : \"FAIL\","
                     % (index, index))
        lines.append("               compared_%d, wrong_%d, unknown_%d, first_%d);" % (index, index, index, index))
    lines.append("      $display(\"RESULT chains %0d, failing %0d, edges %0d\", CHAINS, failures, TOTAL);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
