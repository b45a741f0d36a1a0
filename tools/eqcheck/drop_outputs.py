import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.lstrip("\\").split("[")[0] not in names]
if len(kept) == len(ports):
    sys.exit(f"none of {' '.join(names)} is a port of {source}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for name in names:
    text, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\g<1>{name};", text)
    if count != 1:
        sys.exit(f"found {count} declarations of output {name} in {source}")
open(target, "w").write(text)
