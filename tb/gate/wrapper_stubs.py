#!/usr/bin/env python3
"""Empty modules with the ports of the device wrappers, read as blackboxes."""

import re
import sys

HEADER = re.compile(r"^module\s+(\w+)\s*(?:#\s*\([^)]*\)\s*)?\((.*?)\);", re.S | re.M)

for path in sys.argv[1:]:
    with open(path) as source:
        match = HEADER.search(source.read())
    if not match:
        sys.exit(f"{path}: no module header")
    print(f"module {match[1]} ({match[2]});\nendmodule\n")
