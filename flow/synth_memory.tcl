# Register arrays as flops

# Map the arrays word by word before synthesis
# Yosys otherwise widens the zone unit's 32-word ring buffers into two
# 160-bit words, and their flops lose the RTL's word names, which the
# register-by-register comparison with the RTL pairs by.
memory -nowiden
