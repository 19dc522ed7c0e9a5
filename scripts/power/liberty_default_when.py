"""Liberty copy whose default internal power groups leave out the conditioned states"""

import re
import sys

# OpenSTA adds an input pin's default internal power group at full weight on
# top of its conditional groups, which about doubles a flop's clock pin
# energy. The copy gives each such default group the complement of the
# conditions as its own when.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def block_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


# Collect the edits pin by pin
edits = []
for match in re.finditer(r"(?<![\w])pin \(\"?(\w+)\"?\) \{", text):
    end = block_end(match.start())
    groups = []
    position = match.start()
    while True:
        found = text.find("internal_power () {", position, end)
        if found < 0:
            break
        body = text[found:block_end(found)]
        when = re.search(r'when : "([^"]*)";', body)
        related = re.search(r"related_pin :", body)
        groups.append((found, when.group(1) if when else None, related is not None))
        position = found + len(body)
    conditions = [when for _, when, related in groups if when and not related]
    defaults = [found for found, when, related in groups if when is None and not related]
    if conditions and len(defaults) == 1:
        others = " + ".join(f"({condition})" for condition in conditions)
        edits.append((defaults[0] + len("internal_power () {"), f'\n        when : "!({others})";'))

if not edits:
    sys.exit(f"liberty: no default internal power group found in {source}")

# Apply them from the end
for position, line in sorted(edits, reverse=True):
    text = text[:position] + line + text[position:]
open(target, "w").write(text)
print(f"liberty: {len(edits)} default groups conditioned, written to {target}")
