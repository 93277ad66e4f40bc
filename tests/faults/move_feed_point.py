#!/usr/bin/python3
# One feed point moved off its strap

import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()

# Move the first VDD point east
match = re.search(r'\["M7", ([0-9.]+), ([0-9.]+)\]', text)
if not match:
    sys.exit(f"no feed point in {source}")
moved = f'["M7", {float(match.group(1)) + shift:.3f}, {match.group(2)}]'
text = text[:match.start()] + moved + text[match.end():]
open(target, "w").write(text)
print(f"moved the feed point at x = {match.group(1)} um by {shift} um")
