import re
import sys

# Bank 0 is turned from MY to R0, so that its pins face the core's west edge.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
turned, count = re.subn(r"(- u_bank0\.u_ram fakeram_256x128 .*?\) )FN( ;)", r"\1N\2", text)
if count != 1:
    sys.exit(f"{source}: bank 0 is not placed MY, so it cannot be turned")
open(target, "w").write(turned)
