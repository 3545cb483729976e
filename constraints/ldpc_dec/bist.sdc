# Top level, memory BIST mode

# The BIST runs in the functional configuration at full speed, with every port still timed, so this mode takes the
# functional constraints as they are.
source constraints/ldpc_dec/func.sdc
