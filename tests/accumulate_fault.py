import re
import sys
from pathlib import Path

# copy of a netlist with one more register in the loop of one accumulator bit, for the check's fault run
source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
text = Path(source).read_text()

start = text.find(f"\\{register}$")
if start < 0:
    sys.exit(f"no register {register} in {source}")
end = text.index(");", start)
instance = text[start:end]
clock = re.search(r"\.CLK\(([^)]*)\)", instance).group(1)
data = re.search(r"\.D\(([^)]*)\)", instance).group(1)
reset = re.search(r"\.RESET_B\(([^)]*)\)", instance).group(1)
instance = instance.replace(f".D({data})", ".D(fault_stage)")

top = text.rfind("module churr_demod(", 0, start)
header_end = text.index(";", top) + 1
extra = (f"\n  wire fault_stage;\n  sg13g2_dfrbpq_1 fault_register (.CLK({clock}), .D({data}), .Q(fault_stage), "
         f".RESET_B({reset}));\n")
text = text[:header_end] + extra + text[header_end:start] + instance + text[end:]
Path(target).write_text(text)
