#!/usr/bin/env python3
"""Write a copy of a netlist with a buffer between one bank SRAM output and its capture register."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
bus = re.search(r"\\u_bank0\.u_sram\.u_sram\s*\(.*?\.A_DOUT\(\{\s*([^,\s]+)", text, re.S)
if not bus:
    sys.exit("insert_buffer: no A_DOUT bus of u_bank0 found")
net = bus.group(1)
load = re.search(r"\.D\(" + re.escape(net) + r"\)", text)
if not load:
    sys.exit(f"insert_buffer: no D pin on {net}")
text = text[:load.start()] + ".D(bad_buffered)" + text[load.end():]
end = text.rindex("endmodule")
text = text[:end] + f" wire bad_buffered;\n sg13g2_buf_1 bad_buffer (.A({net}),\n    .X(bad_buffered));\n" + text[end:]
Path(target).write_text(text)
