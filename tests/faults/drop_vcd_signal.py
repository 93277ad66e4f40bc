#!/usr/bin/python3
# Trace with one signal left out of its header

import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
path = name.split(".")

# Drop the one declaration whose scopes and name match
scope = []
dropped = 0
with open(source, errors="replace") as reader, open(target, "w") as writer:
    in_header = True
    for line in reader:
        if in_header:
            words = line.split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and scope + [words[4]] == path:
                dropped += 1
                continue
            elif words[:1] == ["$enddefinitions"]:
                in_header = False
        writer.write(line)

if dropped != 1:
    sys.exit(f"{name} declared {dropped} times in {source}")
print(f"{target}: {name} left out")
