# ============================================================================
# bench.py : flush testbench written from a chain trace
# ============================================================================

import argparse
import json
import math
import random

CLOCKS = {"lclk", "lclk0", "lclk1", "lclk2", "lclk3", "cclk", "hclk"}
PERIOD = 10.0

# Four hclk cycles at 4 ns, the flow's multicycle on scan_en at the slowest clock
SETTLE = 4 * 4.0

# scan_en change to the next edge, one pulse dropped
LEAD = 18.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length-offset", type=int, default=0,
                        help="added to every traced length, a bad input for the check")
    parser.add_argument("--scan-enable-lead", type=float, default=LEAD,
                        help="ns from a scan_en change to the next clock edge, the pulses in between "
                             "dropped; under %g, or a whole number of %g ns periods (at an edge), is a "
                             "bad input for the protocol check" % (SETTLE, PERIOD))
    args = parser.parse_args()
    if not 0 < args.scan_enable_lead <= 10 * PERIOD:
        parser.error("--scan-enable-lead must be above 0 and at most %g" % (10 * PERIOD))

    # scan_en changes AFTER past a rising edge, and the next SKIP pulses are dropped
    skip = math.ceil(args.scan_enable_lead / PERIOD - 1e-9) - 1
    after = round((skip + 1) * PERIOD - args.scan_enable_lead, 4)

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
            elif port == "scan_en":
                parts.append("scan_enable")
            elif port.endswith("_n"):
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
    lines.append("  localparam real    PERIOD  = %.1f;" % PERIOD)
    lines.append("  localparam real    SETTLE  = %.4f;" % SETTLE)
    lines.append("  localparam real    LEAD    = %.4f;" % args.scan_enable_lead)
    lines.append("  localparam real    AFTER   = %.4f;" % after)
    lines.append("  localparam integer SKIP    = %d;" % skip)
    lines.append("")
    lines.append("  reg                clock = 1'b0;")
    lines.append("  reg                scan_enable = 1'b0;")
    lines.append("  reg  [CHAINS-1:0]  chain_in = {CHAINS{1'b0}};")
    lines.append("  wire [CHAINS-1:0]  chain_out;")
    lines.append("  reg  [CHAINS-1:0]  pattern [0:TOTAL-1];")
    for wire in wires:
        lines.append("  wire               %s;" % wire)
    lines.append("")
    lines.append("  // every clock at the 10 ns shift period, pulses dropped around scan_en changes")
    lines.append("  integer skip = 0;")
    lines.append("")
    lines.append("  always begin")
    lines.append("    #(PERIOD / 2);")
    lines.append("    if (skip > 0)")
    lines.append("      skip = skip - 1;")
    lines.append("    else")
    lines.append("      clock = 1'b1;")
    lines.append("    #(PERIOD / 2) clock = 1'b0;")
    lines.append("  end")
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
    lines.append("  // scan_en protocol")
    lines.append("  integer edges = 0;")
    lines.append("  integer changes = 0;")
    lines.append("  integer checked = 0;")
    lines.append("  integer waiting = 0;")
    lines.append("  integer violations = 0;")
    lines.append("  real    last_edge = 0.0;")
    lines.append("  real    changed_at = 0.0;")
    lines.append("  real    since_edge = 0.0;")
    lines.append("  real    before_edge = 0.0;")
    lines.append("  real    least_since = 1.0e9;")
    lines.append("  real    least_before = 1.0e9;")
    lines.append("")
    lines.append("  // The value set at time 0 is the start, not a change.")
    lines.append("  always @(scan_enable)")
    lines.append("    if ($realtime > 0.0) begin")
    lines.append("      changes = changes + 1;")
    lines.append("      waiting = waiting + 1;")
    lines.append("      changed_at = $realtime;")
    lines.append("      since_edge = (edges > 0) ? $realtime - last_edge : PERIOD;")
    lines.append("      if (since_edge < least_since)")
    lines.append("        least_since = since_edge;")
    lines.append("      if (since_edge == 0.0) begin")
    lines.append("        violations = violations + 1;")
    lines.append("        $display(\"FAIL scan_en changed to %b at %.3f ns, at a clock edge, inside its hold window\",")
    lines.append("                 scan_enable, $realtime);")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("  // One clock drives every clock port, so its edges are those of every clock.")
    lines.append("  always @(posedge clock) begin")
    lines.append("    if (waiting > 0) begin")
    lines.append("      checked = checked + waiting;")
    lines.append("      waiting = 0;")
    lines.append("      before_edge = $realtime - changed_at;")
    lines.append("      if (before_edge < least_before)")
    lines.append("        least_before = before_edge;")
    lines.append("      $display(\"scan_en %b from %.3f ns, %.3f ns after the clock edge before, %.3f ns before the next\",")
    lines.append("               scan_enable, changed_at, since_edge, before_edge);")
    lines.append("      if (before_edge == 0.0) begin")
    lines.append("        violations = violations + 1;")
    lines.append("        $display(\"FAIL scan_en changed to %b at %.3f ns, at a clock edge, inside its hold window\",")
    lines.append("                 scan_enable, changed_at);")
    lines.append("      end else if (before_edge < SETTLE) begin")
    lines.append("        violations = violations + 1;")
    lines.append("        $display(\"FAIL scan_en changed to %b at %.3f ns, %.3f ns before the clock edge at %.3f ns, under the %.3f ns (four hclk cycles, the slowest clock) it must settle\",")
    lines.append("                 scan_enable, changed_at, before_edge, $realtime, SETTLE);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    edges = edges + 1;")
    lines.append("    last_edge = $realtime;")
    lines.append("  end")
    lines.append("")
    lines.append("  // after the next rising edge, change scan_en LEAD ahead of the following one")
    lines.append("  task scan_enable_to;")
    lines.append("    input value;")
    lines.append("    begin")
    lines.append("      @(posedge clock);")
    lines.append("      skip = SKIP;")
    lines.append("      #(AFTER) scan_enable = value;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  integer shift;")
    lines.append("")
    lines.append("  // The first edge captures with scan_en low. Shift edge j + 1 takes in")
    lines.append("  // bit j, which leaves after shift edge j + length.")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"%s\", pattern);" % args.pattern)
    lines.append("    chain_in = pattern[0];")
    lines.append("    scan_enable_to(1'b1);")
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
    lines.append("")
    lines.append("    // capture and one shift edge, for the protocol check only")
    lines.append("    scan_enable_to(1'b0);")
    lines.append("    scan_enable_to(1'b1);")
    lines.append("    @(posedge clock);")
    lines.append("    @(negedge clock);")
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
    lines.append("      $display(\"%s scan_en changes %0d, checked %0d, violations %0d, least %.3f ns before an edge (at least %.3f), least %.3f ns after one\",")
    lines.append("               (changes > 0 && checked == changes && violations == 0) ? \"PROTOCOL PASS\" : \"PROTOCOL FAIL\",")
    lines.append("               changes, checked, violations, least_before, SETTLE, least_since);")
    lines.append("      $display(\"RESULT chains %0d, failing %0d, edges %0d\", CHAINS, failures, TOTAL);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
