#!/usr/bin/env python3
# Copy of a netlist whose control bit u_regs.esr_en_q has its reset pin tied high
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^ sg13g2_\w+ \\u_regs\.esr_en_q\S* +\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit("plant_fault: no register u_regs.esr_en_q in the netlist")
cell = match.group(0)
faulty, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", cell)
if count != 1:
    sys.exit(f"plant_fault: u_regs.esr_en_q has {count} reset pins")
with open(sys.argv[2], "w") as out:
    out.write(text[:match.start()] + faulty + text[match.end():])
print(f"plant_fault: reset pin of {cell.split()[1]} tied high")
