"""Turn one output port of a flat netlist into a plain wire, for a scan netlist that eqcheck compares without it."""

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
head, bracket, body = text.partition(");")
head, listed = re.subn(rf"\n\s*{re.escape(port)},?(?=\n)", "", head, count=1)
if not listed:
    # A port list written in lines of several names
    head, listed = re.subn(rf",\s*{re.escape(port)}\b(?=\s*(,|$))", "", head, count=1)
body, declared = re.subn(rf"\boutput\s+(\[[^\]]+\]\s+)?{re.escape(port)};", r"wire \1" + port + ";", body, count=1)
if not (listed and declared):
    sys.exit(f"drop_port: {port} is not an output port of {source}")
open(target, "w").write(head + bracket + body)
