# Registers that ECO 2 changes, by their names in the new synthesis
# The rounding constant of every shift from 49 up is now that of 48, which
# differs from the old one only in bits 47 and 48. In the carry-save tree those
# bits reach only the sum bits 47 and 48 and the carry bit 48.
changed u_requant.sum1[47]$_SDFF_PP0_
changed u_requant.sum1[48]$_SDFF_PP0_
changed u_requant.carry1[48]$_SDFF_PP0_
# "renamed": flops that synthesis names after numbered nets. The database holds
# them under release 1.1's numbers, and no cone of this patch reaches them.
renamed _137784_
renamed _137785_
renamed _137786_
