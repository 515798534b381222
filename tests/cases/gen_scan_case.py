# ============================================================================
# gen_scan_case.py : small stitched netlists for the scan flush
# ============================================================================

import argparse
import os
import random
import re

LANE_LENGTHS = [37, 41, 29, 53]
TOP_LANE_FLOPS = [2, 3, 2, 4]
CORE_LENGTHS = [23, 19, 31, 17]
HOST_LENGTH = 13


class Writer:
    def __init__(self, name, ports, seed):
        self.name = name
        self.ports = ports
        self.wires = []
        self.cells = []
        self.assigns = []
        self.count = 0
        self.random = random.Random(seed)

    def net(self, hint):
        self.count += 1
        name = "_%05d_%s" % (self.count, re.sub(r"\W", "_", hint))
        self.wires.append(name)
        return name

    def cell(self, kind, name, pins):
        self.cells.append((kind, name, pins))

    def buffer(self, source, hint, invert=False):
        out = self.net(hint)
        kind = "INVx1_ASAP7_75t_R" if invert else "BUFx2_ASAP7_75t_R"
        self.cell(kind, "\\%s.buf%d " % (hint, self.count), [("A", source), ("Y", out)])
        return out

    def gate(self, clock, enable, scan_en, hint):
        gated = self.net(hint + "_gclk")
        self.cell("ICGx1_ASAP7_75t_R", "\\%s.u_icg " % hint,
                  [("CLK", clock), ("ENA", enable), ("SE", scan_en), ("GCLK", gated)])
        return gated

    # A chain of flops whose D pins take NAND2 of two earlier outputs, so
    # the functional logic toggles during shift like in the real netlist.
    def chain(self, prefix, length, scan_in, clock, scan_en, inverters=(), buffers=(), cut=None):
        previous = scan_in
        outputs = []
        for stage in range(length):
            if stage in inverters:
                previous = self.buffer(previous, "%s_si%d" % (prefix, stage), invert=True)
            if stage in buffers:
                previous = self.buffer(previous, "%s_si%d" % (prefix, stage))
            data = self.net("%s_d%d" % (prefix, stage))
            if len(outputs) >= 2:
                a, b = self.random.sample(outputs, 2)
                self.cell("NAND2xp5_ASAP7_75t_R", "\\%s.nand%d " % (prefix, stage),
                          [("A", a), ("B", b), ("Y", data)])
            else:
                self.cell("TIELOx1_ASAP7_75t_R", "\\%s.tie%d " % (prefix, stage), [("L", data)])
            q = self.net("%s_q%d" % (prefix, stage))
            # a cut stage takes SI from its own D, as before stitching
            scan_source = data if stage == cut else previous
            self.cell("SDFHx1_ASAP7_75t_R", "\\%s.q_reg[%d] " % (prefix, stage),
                      [("CLK", clock), ("D", data), ("QN", q), ("SE", scan_en), ("SI", scan_source)])
            outputs.append(q)
            previous = q
        return previous, outputs

    def text(self):
        lines = ["module %s (%s);" % (self.name, ",\n    ".join(name for kind, width, name in self.ports))]
        for kind, width, name in self.ports:
            span = "[%d:0] " % (width - 1) if width > 1 else ""
            lines.append(" %s %s%s;" % (kind, span, name))
        lines.append("")
        for wire in self.wires:
            lines.append(" wire %s;" % wire)
        lines.append("")
        for kind, name, pins in self.cells:
            body = ",\n    ".join(".%s(%s)" % pin for pin in pins)
            lines.append(" %s %s (%s);" % (kind, name, body))
        for left, right in self.assigns:
            lines.append(" assign %s = %s;" % (left, right))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def lane(fault=None):
    ports = [("input", 1, "lclk"), ("input", 1, "rst_n"), ("input", 18, "smp_data"),
             ("input", 1, "smp_valid"), ("input", 1, "scan_en"), ("input", 4, "scan_in"),
             ("output", 4, "scan_out"), ("output", 1, "llr_valid")]
    writer = Writer("sova_lane", ports, seed=11)
    root = writer.buffer("lclk", "clkbuf")
    scan_en = writer.buffer("scan_en", "se")
    enable = writer.net("enable")
    writer.cell("AND2x2_ASAP7_75t_R", "\\u_ctrl.enable ", [("A", "smp_valid"), ("B", "rst_n"), ("Y", enable)])
    last = None
    for k, length in enumerate(LANE_LENGTHS):
        gate_se = scan_en
        if fault == "gated" and k == 1:
            gate_se = writer.net("tie_se")
            writer.cell("TIELOx1_ASAP7_75t_R", "\\u_ctrl.tie_se ", [("L", gate_se)])
        clock = writer.gate(root, enable, gate_se, "g_slice[%d]" % k) if k < 3 else root
        leaf = writer.buffer(clock, "clkleaf%d" % k)
        inverters = (5, 17) if k == 1 else ()
        buffers = (8,) if k == 2 else ()
        cut = 10 if fault == "cut" and k == 2 else None
        tail, outputs = writer.chain("u_chain%d" % k, length, "scan_in[%d]" % k, leaf, scan_en,
                                     inverters, buffers, cut)
        out = writer.buffer(tail, "so%d" % k)
        writer.assigns.append(("scan_out[%d]" % k, out))
        last = outputs[-1]
    writer.assigns.append(("llr_valid", last))
    return writer.text()


def top(fault=None):
    ports = []
    for n in range(4):
        ports += [("input", 1, "lclk%d" % n), ("input", 1, "lrst%d_n" % n)]
    ports += [("input", 1, "cclk"), ("input", 1, "crst_n"), ("input", 1, "hclk"), ("input", 1, "hrst_n"),
              ("input", 1, "scan_en"), ("input", 16, "scan_lane_in"), ("output", 16, "scan_lane_out"),
              ("input", 4, "scan_core_in"), ("output", 4, "scan_core_out"),
              ("input", 1, "scan_host_in"), ("output", 1, "scan_host_out"), ("output", 1, "ahb_irq")]
    writer = Writer("sova_top", ports, seed=23)
    scan_en = writer.buffer("scan_en", "se")
    for n in range(4):
        clock = writer.buffer("lclk%d" % n, "lclk%d_buf" % n)
        lane_in = []
        for k in range(4):
            tail, outputs = writer.chain("u_lane_if%d.k%d" % (n, k), TOP_LANE_FLOPS[k],
                                         "scan_lane_in[%d]" % (4 * n + k), clock, scan_en)
            lane_in.append(tail)
        lane_out = [writer.net("lane%d_so%d" % (n, k)) for k in range(4)]
        valid = writer.net("lane%d_valid" % n)
        writer.cell("sova_lane", "u_lane%d" % n, [
            ("lclk", "lclk%d" % n), ("rst_n", "lrst%d_n" % n), ("smp_data", "18'h00000"),
            ("smp_valid", "1'b0"), ("scan_en", scan_en),
            ("scan_in", "{%s}" % ", ".join(lane_in if fault == "swapped" and n == 1 else reversed(lane_in))),
            ("scan_out", "{%s}" % ", ".join(reversed(lane_out))), ("llr_valid", valid)])
        for k in range(4):
            out = writer.buffer(lane_out[k], "lane%d_out%d" % (n, k))
            writer.assigns.append(("scan_lane_out[%d]" % (4 * n + k), out))
    core_root = writer.buffer("cclk", "cclk_buf")
    enable = writer.net("bank_enable")
    writer.cell("TIELOx1_ASAP7_75t_R", "\\u_core.tie_enable ", [("L", enable)])
    for k, length in enumerate(CORE_LENGTHS):
        clock = writer.gate(core_root, enable, scan_en, "u_core.g_bank[%d]" % k) if k % 2 else core_root
        tail, outputs = writer.chain("u_core.k%d" % k, length, "scan_core_in[%d]" % k, clock, scan_en,
                                     inverters=(3,) if k == 0 else ())
        writer.assigns.append(("scan_core_out[%d]" % k, tail))
    host_root = writer.buffer("hclk", "hclk_buf")
    tail, outputs = writer.chain("u_host", HOST_LENGTH, "scan_host_in", host_root, scan_en)
    writer.assigns.append(("scan_host_out", tail))
    writer.assigns.append(("ahb_irq", outputs[0]))
    return writer.text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    files = {
        "scan_lane.v": lane(),
        "scan_lane_cut.v": lane("cut"),
        "scan_lane_gated.v": lane("gated"),
        "scan_top.v": top(),
        "scan_top_swapped.v": top("swapped"),
    }
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("// Generated by gen_scan_case.py\n")
            handle.write(text)


if __name__ == "__main__":
    main()
