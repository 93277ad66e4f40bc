#!/usr/bin/python3
# The driver of one instance pin changed to a cell of another function

import re
import sys

source, target, instance, pin = sys.argv[1:5]
text = open(source).read()
swaps = [("BUF", "INVx3_ASAP7_75t_R"), ("INV", "BUFx2_ASAP7_75t_R"), ("OR2", "AND2x2_ASAP7_75t_R"),
         ("AND2", "OR2x2_ASAP7_75t_R")]

# Read the net on the pin, then the instance whose output drives that net
cells = list(re.finditer(r"^(\s*)(\S+)(\s+)(\\?\S+)(\s*\()(.*?)\);", text, re.M | re.S))
net = None
for cell in cells:
    if cell.group(4).lstrip("\\") == instance:
        found = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", cell.group(6))
        net = found.group(1).strip() if found else None
if net is None:
    sys.exit(f"no pin {instance}/{pin} found")
driver = None
for cell in cells:
    if re.search(r"\.Y\(" + re.escape(net) + r"\)", cell.group(6)):
        driver = cell
if driver is None:
    sys.exit(f"no driver of {net} found")

# Give the driver the master of the other function
master = driver.group(2)
new = next((other for prefix, other in swaps if master.startswith(prefix)), None)
if new is None:
    sys.exit(f"no swap known for {master}")
text = text[:driver.start(2)] + new + text[driver.end(2):]
print(f"{driver.group(4).lstrip(chr(92))} ({master}) driving {instance}/{pin} is now {new}")
open(target, "w").write(text)
