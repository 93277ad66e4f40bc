#!/usr/bin/python3
# Scan enable stuck low on one flop

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the enable of the first chain flop that is no spare
for match in re.finditer(r"^ SDFHx\d_ASAP7_75t_\w+ (\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    if match.group(1).lstrip("\\").startswith("spare_"):
        continue
    body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(2), count=1)
    text = text[:match.start(2)] + body + text[match.end(2):]
    print(f"tied SE of {match.group(1)} low")
    break
else:
    sys.exit("no scan flop found")

open(target, "w").write(text)
