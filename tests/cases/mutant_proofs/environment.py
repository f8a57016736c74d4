"""Writes the environment and comparison around a miter of the design and a mutant"""

import os
import re
import sys

# Usage: environment.py MITER.il CASE.patch > harness.sv
miter_file, case_file = sys.argv[1], sys.argv[2]

# Environment, in steps of half a cclk period
RESET_STEPS = 12
PCLK_LEVEL_STEPS = 10
CRST_STEPS = 8
PRST_PCLK_EDGES = 4

ports = []
module = None
for line in open(miter_file):
    if line.startswith("module "):
        module = line.split()[1]
    if module == "\\miter" and line.startswith("  wire") and ("input" in line or "output" in line):
        words = line.split()
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        ports.append((words[-1][1:], width, "input" if "input" in words else "output"))

compares = [line.split()[1:] for line in open(case_file) if line.startswith("Compare: ")]
answers = [int(line.split()[1]) for line in open(case_file) if line.startswith("Answer: ")]


def name(net):
    return "\\" + net + " "


# Functional use: no shift, and the reset synchronizers in use
held = {"in_scan_en": "1'b0", "in_test_mode": "1'b0"}
made = {"in_cclk": "cclk", "in_pclk": "pclk", "in_crst_n": "crst_n", "in_prst_n": "prst_n"}
during_reset = {"in_lrst_n": "1'b0", "in_lclk": "{16{phase[1]}}"}

lines = ["module harness ("]
inputs = [(net, width) for net, width, direction in ports if direction == "input" and net not in held]
lines.append(",\n".join("  input [%d:0] %s" % (width - 1, name("free_" + net)) for net, width in inputs) + ",")
lines.append("  output bad")
lines.append(");")
lines.append("""
  // Reset phase: all resets low while every clock runs
  reg [6:0] phase = 0;
  wire reset_phase = phase != {reset};
  always @($global_clock) if (reset_phase) phase <= phase + 7'd1;

  // cclk toggles in every step
  reg cclk = 0;
  always @($global_clock) cclk <= !cclk;

  // pclk holds each level for {pclk} steps at least
  reg pclk = 0;
  reg [4:0] pclk_age = {pclk_last};
  wire pclk_next = reset_phase ? phase[0] : pclk_age != {pclk_last} ? pclk : {free_pclk};
  always @($global_clock) begin
    pclk <= pclk_next;
    pclk_age <= pclk_next != pclk ? 5'd0 : pclk_age == {pclk_last} ? pclk_age : pclk_age + 5'd1;
  end

  // crst_n stays low for {crst} steps, prst_n for {prst} rising edges of pclk
  reg crst_n = 0;
  reg [4:0] crst_age = 0;
  wire crst_next = reset_phase ? 1'b0 : !crst_n && crst_age != {crst_last} ? 1'b0 : {free_crst};
  always @($global_clock) begin
    crst_n <= crst_next;
    crst_age <= crst_next ? 5'd0 : crst_age == {crst_last} ? crst_age : crst_age + 5'd1;
  end

  reg prst_n = 0;
  reg [2:0] prst_edges = 0;
  wire prst_next = reset_phase ? 1'b0 : !prst_n && prst_edges != {prst} ? 1'b0 : {free_prst};
  always @($global_clock) begin
    prst_n <= prst_next;
    prst_edges <= prst_next ? 3'd0 : pclk_next && !pclk && prst_edges != {prst} ? prst_edges + 3'd1 : prst_edges;
  end
""".format(reset=RESET_STEPS, pclk=PCLK_LEVEL_STEPS, pclk_last=PCLK_LEVEL_STEPS - 1, crst=CRST_STEPS,
           crst_last=CRST_STEPS - 1, prst=PRST_PCLK_EDGES, free_pclk=name("free_in_pclk"),
           free_crst=name("free_in_crst_n"), free_prst=name("free_in_prst_n")))

# Cut slices answer a bank request within the given number of cycles: sram_done is free until the
# request has been held that long, and then high. The count advances with each rising edge of cclk.
# A capture read stays unbounded, as the slice's own case bounds bank requests only.
answered = {}
for answer in answers:
    slices = sorted(net[3:-len(".sram_done")] for net, width, direction in ports
                    if direction == "input" and net.startswith("in_") and net.endswith(".u_slice.sram_done"))
    for index, instance in enumerate(slices):
        request = "(%s && !%s)" % (name("out_gold_" + instance + ".sram_req"), name("out_gold_" + instance + ".sram_capture"))
        lines.append("  reg [4:0] answer_age%d = 0;" % index)
        lines.append("  always @($global_clock) if (!cclk) answer_age%d <= !%s ? 5'd0 : answer_age%d == %d ? answer_age%d : answer_age%d + 5'd1;"
                     % (index, request, index, answer, index, index))
        answered["in_" + instance + ".sram_done"] = "%s || %s && answer_age%d == %d" % (
            name("free_in_" + instance + ".sram_done"), request, index, answer)
    if not slices:
        sys.exit("no cut slice to answer")

outputs = {}
connections = []
for net, width, direction in ports:
    if direction == "output":
        lines.append("  wire [%d:0] %s;" % (width - 1, name("out_" + net)))
        connections.append(".%s(%s)" % (name(net), name("out_" + net)))
        outputs[net] = width
    elif net in held:
        connections.append(".%s(%s)" % (name(net), held[net]))
    elif net in made:
        connections.append(".%s(%s)" % (name(net), made[net]))
    elif net in answered:
        connections.append(".%s(%s)" % (name(net), answered[net]))
    elif net in during_reset:
        connections.append(".%s(reset_phase ? %s : %s)" % (name(net), during_reset[net], name("free_" + net)))
    else:
        connections.append(".%s(%s)" % (name(net), name("free_" + net)))
lines.append("  miter u_miter (" + ", ".join(connections) + ");")

gold = lambda net: name("out_gold_" + net)
gate = lambda net: name("out_gate_" + net)
differences = []

# Named points: "strict NET" in every step, "masked NET USE..." where one USE (a list joined by &) holds
if compares:
    for words in compares:
        if words[0] == "strict":
            differences.append("%s != %s" % (gold(words[1]), gate(words[1])))
        elif words[0] == "masked":
            uses = " || ".join("(" + " && ".join("(|%s)" % gold(net) for net in use.split("&")) + ")"
                               for use in words[2:])
            differences.append("(%s) && %s != %s" % (uses, gold(words[1]), gate(words[1])))
        else:
            sys.exit("unknown compare: " + " ".join(words))

# Otherwise the top's outputs and partition pins in every step, and each macro's pins as the macro
# takes them at a rising edge of its clock pin: ce, then address and we with ce, then data with we
else:
    macros = sorted({match.group(1) for net in outputs for match in [re.match(r"gold_(.*u_macro)\.clk$", net)] if match})
    for net in outputs:
        if net.startswith("gold_") and not any(net[5:].startswith(macro + ".") for macro in macros):
            differences.append("%s != %s" % (gold(net[5:]), gate(net[5:])))
    for index, macro in enumerate(macros):
        before = {}
        for side, out in (("gold", gold), ("gate", gate)):
            for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in"):
                register = "macro%d_%s_%s" % (index, side, pin)
                lines.append("  reg [%d:0] %s = 0;" % (outputs["%s_%s.%s" % (side, macro, pin)] - 1, register))
                lines.append("  always @($global_clock) %s <= %s;" % (register, out(macro + "." + pin)))
                before[side, pin] = register
        edge = "%s && !%s" % (gold(macro + ".clk"), before["gold", "clk"])
        differences.append("%s != %s" % (gold(macro + ".clk"), gate(macro + ".clk")))
        same = lambda pin: "%s == %s" % (before["gold", pin], before["gate", pin])
        differences.append("(%s) && !(%s && (!%s || %s && %s && (!%s || %s)))" % (
            edge, same("ce_in"), before["gold", "ce_in"], same("addr_in"), same("we_in"),
            before["gold", "we_in"], same("wd_in")))

if not differences:
    sys.exit("nothing to compare")
lines.append("  assign bad = !reset_phase && (\n    " + " ||\n    ".join("(%s)" % d for d in differences) + ");")
lines.append("endmodule")
print("\n".join(lines))
