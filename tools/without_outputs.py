import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

module = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
if not module:
    sys.exit(f"{source}: no module {top} with a port list")
names = [name.strip() for name in module.group(1).split(",")]
body = module.group(2)

for port in ports:
    if port not in names:
        sys.exit(f"{source}: {top} has no port {port}")
    names.remove(port)
    declaration = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
    body, count = re.subn(declaration, r"\1wire\2" + port + ";", body, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: {port} is not declared as one output of {top}")

header = ",\n    ".join(names)
text = text[:module.start(1)] + header + text[module.end(1):module.start(2)] + body + text[module.end(2):]
open(target, "w").write(text)
