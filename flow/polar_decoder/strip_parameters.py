#!/usr/bin/env python3
# ============================================================================
# strip_parameters.py
# Parameter overrides removed from hard-block instances
# ============================================================================

# slang hands a black box the generate parameters of its elaboration, and
# OpenROAD's netlist reader takes no parameters on a cell from a library.

import re
import sys

netlist, blocks = sys.argv[1], sys.argv[2:]
with open(netlist) as handle:
    text = handle.read()
pattern = re.compile(r"^(\s*(?:%s))\s*#\(.*?\)\s*(\w+\s*\()" % "|".join(map(re.escape, blocks)),
                     re.MULTILINE | re.DOTALL)
text, count = pattern.subn(r"\1 \2", text)
with open(netlist, "w") as handle:
    handle.write(text)
print(f"strip_parameters: {count} instances in {netlist}")
