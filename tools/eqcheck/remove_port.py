import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"module\s+mud\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# the port becomes a plain wire, so the chain's last flip-flop still has a net to drive
text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output {port} in the netlist")
# taps and other cells without pins have no function to compare
text = re.sub(r"^\s*TAPCELL_\w+\s+\w+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
sys.stdout.write(text)
