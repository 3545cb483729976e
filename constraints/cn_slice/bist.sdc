# Slice, memory BIST mode

# The slice's BIST engine runs in the functional configuration at full speed, so this mode takes the functional
# constraints as they are.
source constraints/cn_slice/func.sdc
