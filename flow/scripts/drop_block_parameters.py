#!/usr/bin/env python3
"""Copy a netlist without the parameter overrides that synthesis writes on black boxes.

OpenSTA's Verilog reader takes no parameters, and a hardened block has none left.
    drop_block_parameters.py MODULE INPUT OUTPUT
"""
import re
import sys

module, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(r"\b(%s) #\(.*?\)\s+(\S+) \(" % re.escape(module), r"\1 \2 (", text, flags=re.S)
with open(target, "w") as handle:
    handle.write(text)
print(f"drop_block_parameters: {count} instances of {module}")
