#!/usr/bin/env python3
import re
import sys

source, target, top, port = sys.argv[1:]
text = open(source).read()

start = re.search(r'^\s*module\s+' + re.escape(top) + r'\s*\(', text, re.MULTILINE)
if not start:
    sys.exit(f'drop_port: no module {top} in {source}')
end = text.index(');', start.end())
names = [name.strip() for name in text[start.end():end].split(',')]
if port not in names:
    sys.exit(f'drop_port: {top} has no port {port}')
header = text[:start.end()] + ',\n    '.join(name for name in names if name != port)

body_end = text.index('endmodule', end)
body, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;',
                      lambda match: 'wire ' + (match.group(1) or '') + port + ';',
                      text[end:body_end], count=1)
if count != 1:
    sys.exit(f'drop_port: no output declaration of {port} in {top}')

with open(target, 'w') as out:
    out.write(header + body + text[body_end:])
