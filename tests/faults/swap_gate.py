#!/usr/bin/python3
# One gate of a netlist changed to another master

import re
import sys

source, target, instance, master = sys.argv[1:5]
text = open(source).read()

# Change the master of the named instance, keeping its pins
pattern = re.compile(r"^(\s*)(\S+)(\s+" + re.escape(instance) + r"\s*\()", re.M)
text, count = pattern.subn(lambda match: match.group(1) + master + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"no instance {instance} found")
print(f"{instance} is now {master}")
open(target, "w").write(text)
