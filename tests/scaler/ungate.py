#!/usr/bin/env python3
# Scaler with its clock gates turned into enables

import re
import sys

src, dst, name = sys.argv[1:4]
text = open(src).read()
if "module fde_scaler (" not in text:
    sys.exit(f"ungate: no module fde_scaler in {src}")
text = text.replace("module fde_scaler (", f"module {name} (", 1)

# Replace each gate by its enable, which the latch samples just ahead of the rising edge
gates = re.findall(r"    fde_clock_gate (\w+) \(\n\s*\.clk\(clk\),\n\s*\.enable\((.*?)\),\n\s*\.test_enable\(scan_en\),\n\s*\.gated_clk\((\w+)\)\n\s*\);\n", text, re.S)
for inst, expr, clock in gates:
    text = re.sub(r"    fde_clock_gate " + inst + r" \(.*?\);\n", f"    wire {clock}_enable = {expr};\n", text, count=1, flags=re.S)
    text = text.replace(f"    wire {clock};\n", "")
    # Load a plain block only while the enable is high
    text = text.replace(f"always @(posedge {clock}) begin", f"always @(posedge clk) if ({clock}_enable) begin")
    # Hold a block with reset when the enable is low, after its reset branch
    while True:
        i = text.find(f"always @(posedge {clock} or negedge reset_n) begin")
        if i < 0: break
        text = text[:i] + "always @(posedge clk or negedge reset_n) begin" + text[i + len(f"always @(posedge {clock} or negedge reset_n) begin"):]
        j = text.index("\n        end else", i)
        text = text[:j] + f"\n        end else if (!{clock}_enable) begin" + "\n        end else" + text[j + len("\n        end else"):]
if not gates or "fde_clock_gate" in text or re.search(r"posedge clock_", text):
    sys.exit(f"ungate: cannot turn every gate of {src} into an enable")
open(dst, "w").write(text)
print(f"ungate: {name} has {len(gates)} gates")
