#!/usr/bin/python3
# Clock period cut in a constraints file

import re
import sys

source, target, cut = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

# Shorten the period, whether set in a variable or on create_clock
text, variables = re.subn(r"^(set period )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - cut}", text, flags=re.M)
text, literals = re.subn(r"(create_clock -name clk_core -period )(\d+)",
                         lambda m: f"{m.group(1)}{int(m.group(2)) - cut}", text)
if variables + literals == 0:
    sys.exit(f"no clk_core period in {source}")
open(target, "w").write(text)
print(f"cut the clk_core period by {cut} ps")
